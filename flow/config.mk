# Settings of the implementation flow, by stage

# Design
export DESIGN_NAME = ctf
export THREADS = 8

# Kit
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
export SC_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
export SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
export TECH_LEF = $(SC_DIR)/techlef/sky130_fd_sc_hd__nom.tlef
export SC_LEF = $(SC_DIR)/lef/sky130_fd_sc_hd.lef
export SLOW_LIB = $(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export PLACE_SITE = unithd
export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1
export TIE_CELL_NAME = sky130_fd_sc_hd__conb_1
# Cells that get a one-site padding at each side before every legalization:
# conb_1 and and2_0 beside some cells break the npc.2 rule (sign-off's DRC
# found 16 such pairs with and2_0 on the first routed layouts).
export NPC_PADDED_CELLS = $(TIE_CELL_NAME) sky130_fd_sc_hd__and2_0
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
  sky130_fd_sc_hd__lpflow_*

# Synthesis
export SYNTH_KEEP_MODULES = ctf_ingest ctf_afifo ctf_feed ctf_row_engine ctf_bank \
  ctf_link_stage ctf_config ctf_tracklet_writer ctf_tracklet_buffer ctf_clock_ctrl \
  ctf_reset_sync ctf_passthrough

# Floorplan
# Core from the first synthesis at 56% (see the flow's README), on the
# site and row grid.
export CORE_UTILIZATION = 56
export CORE_WIDTH = 3690.12
export CORE_HEIGHT = 2458.88
export CORE_MARGIN_X = 10.12
export CORE_MARGIN_Y = 10.88

# Bands from south to north; the bank bands are the SRAM's height
export SOUTH_LOGIC_HEIGHT = 480
export CENTRE_HEIGHT = 664
# The SRAMs block met1 and met2 and most of met3, so nets between the logic
# bands cross the bank rows in the channels or on met4. With 60 um channels
# global routing found 1,228 tracks for 1,792 crossing nets; 200 um channels
# add about 1,100.
export MACRO_CHANNEL = 200
export MACRO_MIN_GAP = 60
# The SRAMs block met4 too, so a bank flush with the west core edge leaves
# the west end of the centre band reachable only through the first channel.
# Nets from there to the outer bands ran 2.5 to 3.3 mm for 0.5 mm of height
# and broke the slew limit. A channel along the west edge takes them.
export MACRO_WEST_GAP = 200
export MACRO_EAST_GAP = 150

# Macro top edges sit 0.8 um above a multiple of 6.9 um, where the SRAM's
# top pins meet the routing grid cleanly.
export MACRO_GRID_Y = 6.9
export MACRO_TOP_OFFSET = 0.8
export MACRO_HALO = 2

export PIN_ORDER_FILE = flow/pin_order.cfg
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export MIN_ROUTING_LAYER = li1
export MAX_ROUTING_LAYER = met4
export POWER_LAYER = met5

export TAP_DISTANCE = 14

export PDN_RAIL_WIDTH = 0.48
export PDN_MET4_WIDTH = 1.6
export PDN_MET4_PITCH = 27.14
export PDN_MET5_WIDTH = 1.6
export PDN_MET5_PITCH = 27.2

# Scan
export SCAN_CHAINS = 32
# Scan ports get a buffer of their own after stitching
export PORT_BUFFER_CELL = sky130_fd_sc_hd__buf_2
# Each SRAM input gets a buffer beside it in placement repair
export SRAM_INPUT_BUFFER = sky130_fd_sc_hd__buf_4

# Global placement
# The placer raises the target to about 0.44 once its own repair has grown
# the netlist; a lower start left the fewest congested edges.
export PLACE_DENSITY = 0.35
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Soft blockages beside the buffer SRAMs, found by this name prefix
export BUFFER_STRIP_BLOCKAGES = 1
export BUFFER_MACRO_PREFIX = u_tracklet_buffer.

# Reset trees (flow/reset_tree.tcl): the core's reset and each link's reset
# get a balanced buffer tree below the synchronizer's test bypass in place of
# the chains that placement's repair builds, in fours from the top: about 29
# registers a bottom buffer on the core (7,500), 20 on a link (1,300). Each
# buffer drives at most 0.15 pF as the tree is split, and no wire of the tree
# runs over 600 um. Then cells whose loads see over 0.30 ns on the placement
# estimate are driven up, split or repeated, in up to six rounds. Repairs
# leave the tree alone.
export RESET_TREE_FANOUTS = u_core_reset {4 4 4 4} g_group[0].u_reset {4 4 4} g_group[1].u_reset {4 4 4}
export RESET_TREE_BUFFER = sky130_fd_sc_hd__buf_12
export RESET_TREE_ROOT_BUFFER = sky130_fd_sc_hd__buf_16
export RESET_TREE_INVERTER = sky130_fd_sc_hd__clkinv_8
export RESET_TREE_MAX_LOAD = 0.15
export RESET_TREE_STEP = 600
export RESET_TREE_MAX_SLEW = 0.30
export RESET_TREE_SLEW_ROUNDS = 6
# The same repair on the global routes, where the tree's loads read up to 1.8
# times the placement estimate; 0.30 ns there leaves room for detailed routing
# and for sign-off's extraction.
export RESET_TREE_GRT_SLEW = 0.30

# Placement repair and timing repair
export SETUP_SLACK_MARGIN = 0.0
export MAX_REPAIR_UTILIZATION = 70

# Congestion estimate after placement, for the report only. li1 is kept to
# short hops between pins.
export GRT_LAYER_ADJUSTMENTS = li1 0.9 met1 0.3 met2 0.2 met3 0.2 met4 0.2

# Clock trees
# The tree builder branches in two at every level, so wide clusters and a
# loose slew aim above the leaves (load ratio) keep its depth down. A hop
# gets a repeater every 500 um: with 1,500 um a hop from the strip south of
# the buffer SRAMs round a bank SRAM read 0.52 ns of slew at sign-off
# (run 011). The sink slew aim at the slow
# corner (4/5 of the limit given) keeps clock pins near 0.13 ns at the typical
# corner, under its 0.15 ns limit. Skew is held well inside the 0.6 ns budget,
# since routing and the fast corner add to it. Each new cell of the tree
# drives at most 0.15 of its capacitance limit (0.15 pF for clkbuf_16, the
# leaf driver too): at 0.25 to 0.33 pF the nets that go round an SRAM row
# read 0.51 to 0.62 ns of slew at sign-off (run 007), while the placement
# estimate that the builder works from read at most 0.42 ns.
export FAST_LIB = $(SC_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export CTS_BUFFERS = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE = 48
export CTS_CLUSTER_DIAMETER = 150
export CTS_BUFFER_DISTANCE = 500
export CTS_LOAD_RATIO = 2.0
export CTS_CAP_DERATE = 0.15
export CTS_SINK_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CTS_MAX_SKEW = 0.35
export CTS_MAX_SINK_SLEW = 0.26

# clk_scan's own trunk: one clkbuf_16 beside the pin drives the four scan
# muxes, which stand within 900 um of it along the north edge. A clock delay
# cell (about 1 ns at ss) and clkbuf_2 (0.16 ns) balance the domains'
# branches in the shift mode.
export SCAN_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_16
export SCAN_CLOCK_REACH = 900
export SCAN_CLOCK_DELAY = sky130_fd_sc_hd__clkdlybuf4s50_2
export SCAN_CLOCK_TRIM = sky130_fd_sc_hd__clkbuf_2

# Each functional clock's scan mux stands beside its pin, 20 um inside the
# north edge, and drives a trunk to its root gates: clock inverters spaced
# evenly at most 1200 um apart (about 0.26 pF of met3 and the next input a
# segment) keep the edge near 0.3 ns at ss, each stage about 0.35 ns against
# 0.5 for a clkbuf_16 into the same load. The tree builder sizes the mux for
# the light load beside the gates; at the pin it takes mux2_8, the same
# function at twice the RTL's mux2_4 drive, which reaches the first stage
# 0.07 ns sooner at ss (0.40 against 0.48 ns into 0.04 pF from Liberty).
export PORT_CLOCK_PORTS = clk_core clk_fe0 clk_fe1 clk_mrg
export PORT_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_16
export PORT_CLOCK_INVERTER = sky130_fd_sc_hd__clkinv_16
export PORT_CLOCK_MUX = sky130_fd_sc_hd__mux2_8
export PORT_CLOCK_STEP = 1200
export PORT_CLOCK_INSET = 20
# A twin branch that comes more than 0.1 ns before its domain's gated branch
# gets clkbuf_2 stages (about 0.2 ns each at ss) ahead of its gate
export PORT_CLOCK_DELAY_CELL = sky130_fd_sc_hd__clkbuf_2
export PORT_CLOCK_BALANCE_MARGIN = 0.10

# Own levels of each tree above the builder's leaf buffers
# (flow/clock_tree.tcl): clock inverters split from the top down, in twos
# where the wires are long and in fours below, one inverter to at most
# 0.20 pF on the placement estimate (met3 at 0.215 fF/um), and inverters of
# early branches made smaller while they stay within 0.04 ns of the latest
# and their loads within 0.35 ns of slew. Each root gate stands 12 um below
# its scan mux and drives a trunk of its own to the top node (with an offset
# of 0 it would stay beside the top node behind a clkbuf_16). The builder's
# leaf buffers stay (OWN_TREE_LEAF empty; naming a clock inverter replaces
# them). Branches with 200 registers or more get an own tree: the largest of
# clk_core and of clk_mrg, and both of each link (its gated and its free
# branch, which an own tree on one alone left 0.74 ns apart); the others
# keep the builder's tree. clk_fe1's leaf buffers lie along the north edge
# and around the bank row's east end, and are split in fours below the top:
# with {2 2 4} a bottom inverter drove 0.39 pF and read 0.51 ns at its
# loads routed, with {2 2 8} one branch came 0.68 ns after the earliest.
# Down to clkinv_1 the early branches can be slowed far enough: with clkinv_4
# the smallest, 29 of clk_fe1's 32 bottom inverters stood at it and the
# domain's skew was 0.64 ns routed, against 0.55 with the two smaller sizes.
export OWN_TREE_INVERTER = sky130_fd_sc_hd__clkinv_16
export OWN_TREE_INVERTERS = sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 \
  sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_1
export OWN_TREE_GATE = sky130_fd_sc_hd__sdlclkp_4
export OWN_TREE_GATE_BUFFER = sky130_fd_sc_hd__clkbuf_16
export OWN_TREE_GATE_OFFSET = 12
export OWN_TREE_LEAF =
export OWN_TREE_FANOUTS = clk_core {2 2 4 4 4} clk_mrg {2 2 4} clk_fe0 {2 2 4} clk_fe1 {2 4 4}
export OWN_TREE_MIN_SINKS = 200
export OWN_TREE_BRANCHES = clk_core 1 clk_mrg 1 clk_fe0 2 clk_fe1 2
export OWN_TREE_MAX_LOAD = 0.20
export OWN_TREE_WIRE_CAP = 0.000215
export OWN_TREE_EVEN = 0.04
export OWN_TREE_MAX_SLEW = 0.35
export HOLD_SLACK_MARGIN = 0.10

# Routing
# Global routes keep off li1, whose resistance is about 80 times met1's, and
# clock nets keep to met3 and met4. The detailed router still reaches pins
# on li1.
export GRT_SIGNAL_LAYERS = met1-met4
export GRT_CLOCK_LAYERS = met3-met4
# Setup margin of the repair on the global routes: the routed ECO could not
# win back a path that global routing had left at +0.04 ns (run 012)
export GRT_SETUP_MARGIN = 0.2
# Clock cells are driven up, or split, until their loads see at most this
# slew on the global routes: sign-off read clock pins at up to 1.36 times the
# flow's routed figure on run 011, and 0.5 / 1.36 is 0.37 ns.
export CLOCK_SLEW_LIMIT = 0.35
export CLOCK_SLEW_ROUNDS = 4
# Only the own tree's bottom inverters and the builder's buffers below its
# root are split: the trunks' single stages are long by design, and a split
# higher up would add a branch of other latency.
export CLOCK_SPLIT_CELLS = ^(own_tree_.*_1_[0-9]+|clkbuf_([1-9]|leaf))
# 30% below the antenna ratios leaves room for the detailed routes, which
# run longer than the global estimate.
# The detailed router keeps to met1 and up as well, reaching down to li1 only
# inside pins. Repair rounds that let it route on li1 left 1.2 mm nets with
# 4 to 5 ns of wire delay.
export DETAILED_ROUTE_MIN_LAYER = met1
export DIODE_CELL = sky130_fd_sc_hd__diode_2
export ANTENNA_RATIO_MARGIN = 30
export ANTENNA_ROUTED_MARGIN = 10
export DETAILED_ROUTE_ITERATIONS = 64

# Timing ECO on the routed layout
# The margins cover the step from the flow's nominal extraction to sign-off's
# maximum and minimum RC, about 11% of the wire part of each path. The core's
# reset reached the far registers through some 35 buffers on run 011, where
# sign-off read recovery 0.27 ns worse than the flow, so setup-type checks
# get 0.35 ns.
export ECO_ROUNDS = 3
export ECO_SETUP_MARGIN = 0.35
export ECO_HOLD_MARGIN = 0.05
# Data nets are held to 0.40 ns of slew: sign-off read a pin at 0.504 ns
# that the flow read at 0.429 (run 009, under a limit of 0.44), a ratio of
# 1.17.
export ECO_MAX_SLEW = 0.40

# Finish
export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 \
  sky130_fd_sc_hd__fill_8
export PHYSICAL_CELLS = $(FILL_CELLS) $(TAP_CELL_NAME)
export SC_GDS = $(SC_DIR)/gds/sky130_fd_sc_hd.gds
export SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# Hand-off views
# Each Liberty corner is written with the RC that sign-off times it with:
# maximum at ss, nominal at tt, minimum at ff.
export VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEW_RC_ss_100C_1v60 = max
VIEW_RC_tt_025C_1v80 = nom
VIEW_RC_ff_n40C_1v95 = min
# A session at one corner holds about 3 GB
VIEW_THREADS = 4
# Edge of the abstract kept as drawn, in um; it takes in the 10.12 um core
# margin where the met5 straps end.
export ABSTRACT_EDGE_DETAIL = 20
