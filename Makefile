# Implementation flow of ctf

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/config.mk

# Sources
RTL_FILES ?= $(if $(wildcard design.json),\
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),\
  rtl/ctf_pkg.sv $(filter-out rtl/ctf_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SDC_FILE ?= constraints/ctf_func.sdc
SDC_FILES ?= $(SDC_FILE) $(filter-out $(SDC_FILE),$(wildcard constraints/*.sdc))
SHIFT_SDC_FILE ?= constraints/ctf_shift.sdc
export RTL_FILES SDC_FILE SHIFT_SDC_FILE

# Build folders
FLOW_DIR ?= build/flow
export RESULTS_DIR := $(FLOW_DIR)/results
export REPORTS_DIR := $(FLOW_DIR)/reports
export OBJECTS_DIR := $(FLOW_DIR)/objects
LOG_DIR := $(FLOW_DIR)/logs
STAMP_DIR := $(FLOW_DIR)/stamps

# Run-time copies of the SRAM's views and the kit's wire values
export SRAM_LIB := $(OBJECTS_DIR)/$(SRAM_NAME).lib
export SRAM_LEF := $(OBJECTS_DIR)/$(SRAM_NAME).lef
export SET_RC_FILE := $(OBJECTS_DIR)/setRC.tcl
export PNR_SC_LEF := $(OBJECTS_DIR)/sky130_fd_sc_hd.lef

.PHONY: all synth floorplan scan place resize stitch cts grt route eco finish gds views check-views check-views-cases check-clocks check-clocks-cases unit-cells core-size pnr-script \
  check-floorplan check-floorplan-cases image doc-image clean-flow FORCE

all: resize

synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
scan: $(RESULTS_DIR)/3_scan.odb
place: $(RESULTS_DIR)/4_place.odb
resize: $(RESULTS_DIR)/5_resize.odb
stitch: $(RESULTS_DIR)/6_stitch.odb
cts: $(RESULTS_DIR)/7_cts.odb
grt: $(RESULTS_DIR)/8_grt.odb
route: $(RESULTS_DIR)/9_route.odb
eco: $(RESULTS_DIR)/10_eco.odb
finish: $(RESULTS_DIR)/11_finish.odb
gds: $(RESULTS_DIR)/final.gds

$(RESULTS_DIR) $(REPORTS_DIR) $(OBJECTS_DIR) $(LOG_DIR) $(STAMP_DIR):
	mkdir -p $@

# The SRAM's 0.04 ns slew limit on its address and mask pins is met by no
# cell and stops repair, and its LEF has no antenna values.
$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib | $(OBJECTS_DIR)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM_NAME).lef | $(OBJECTS_DIR)
	python3 flow/sram_lef.py $< $@

# The layout tools read the cells' LEF with no gate area on the antenna
# diodes, so that their antenna check reads the ratios as sign-off does.
$(PNR_SC_LEF): $(SC_LEF) flow/cell_lef.py | $(OBJECTS_DIR)
	python3 flow/cell_lef.py $< $@

$(SET_RC_FILE): $(PLATFORM_DIR)/setRC.tcl | $(OBJECTS_DIR)
	cp $< $@

# stamp(stage, files, settings)
# A stage is redone when the content of its inputs changes, not their dates:
# its stamp holds the hashes of its files and the values of its settings,
# and is rewritten only when these differ.
define stamp
$(STAMP_DIR)/$(1).sha: $(2) FORCE | $(STAMP_DIR)
	@{ sha256sum $(2); echo '$(foreach name,$(3),$(name)=$($(name)))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

VIEWS := $(SRAM_LIB) $(SRAM_LEF)
LAYOUT_VIEWS := $(VIEWS) $(PNR_SC_LEF) $(SET_RC_FILE) flow/common.tcl

$(eval $(call stamp,1_synth,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(VIEWS),\
  DESIGN_NAME TECH_LEF SC_LEF SLOW_LIB DONT_USE_CELLS SYNTH_KEEP_MODULES THREADS))
$(eval $(call stamp,2_floorplan,$(RESULTS_DIR)/1_synth.v $(SDC_FILES) flow/2_floorplan.tcl \
  $(PIN_ORDER_FILE) $(LAYOUT_VIEWS),DONT_USE_CELLS PLACE_SITE SRAM_NAME \
  CORE_WIDTH CORE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y SOUTH_LOGIC_HEIGHT CENTRE_HEIGHT \
  MACRO_CHANNEL MACRO_WEST_GAP MACRO_EAST_GAP MACRO_GRID_Y MACRO_TOP_OFFSET MACRO_HALO IO_PLACER_H \
  IO_PLACER_V MIN_ROUTING_LAYER MAX_ROUTING_LAYER POWER_LAYER TAP_CELL_NAME TAP_DISTANCE \
  PDN_RAIL_WIDTH PDN_MET4_WIDTH PDN_MET4_PITCH PDN_MET5_WIDTH PDN_MET5_PITCH))
$(eval $(call stamp,3_scan,$(RESULTS_DIR)/2_floorplan.odb $(SDC_FILES) flow/3_scan.tcl \
  $(LAYOUT_VIEWS),DONT_USE_CELLS TIE_CELL_NAME NPC_PADDED_CELLS))
$(eval $(call stamp,4_place,$(RESULTS_DIR)/3_scan.odb $(SDC_FILES) flow/4_place.tcl \
  $(LAYOUT_VIEWS),DONT_USE_CELLS TIE_CELL_NAME NPC_PADDED_CELLS PLACE_DENSITY GPL_TIMING_DRIVEN \
  GPL_ROUTABILITY_DRIVEN BUFFER_STRIP_BLOCKAGES BUFFER_MACRO_PREFIX))
$(eval $(call stamp,5_resize,$(RESULTS_DIR)/4_place.odb $(SDC_FILES) flow/5_resize.tcl \
  flow/scan_clock.tcl flow/clock_tree.tcl flow/reset_tree.tcl \
  $(LAYOUT_VIEWS),DONT_USE_CELLS TIE_CELL_NAME NPC_PADDED_CELLS SRAM_NAME SRAM_INPUT_BUFFER SETUP_SLACK_MARGIN MAX_REPAIR_UTILIZATION \
  GRT_LAYER_ADJUSTMENTS RESET_TREE_FANOUTS RESET_TREE_BUFFER RESET_TREE_ROOT_BUFFER RESET_TREE_INVERTER RESET_TREE_MAX_LOAD \
  RESET_TREE_STEP RESET_TREE_MAX_SLEW RESET_TREE_SLEW_ROUNDS OWN_TREE_WIRE_CAP))

$(eval $(call stamp,6_stitch,$(RESULTS_DIR)/5_resize.odb $(SDC_FILES) flow/6_stitch.tcl flow/port_buffer.tcl \
  $(LAYOUT_VIEWS),DONT_USE_CELLS TIE_CELL_NAME NPC_PADDED_CELLS SCAN_CHAINS PORT_BUFFER_CELL MAX_REPAIR_UTILIZATION))
$(eval $(call stamp,7_cts,$(RESULTS_DIR)/6_stitch.odb $(SDC_FILES) flow/7_cts.tcl flow/scan_clock.tcl flow/port_clock.tcl flow/clock_tree.tcl \
  $(LAYOUT_VIEWS),DONT_USE_CELLS TIE_CELL_NAME NPC_PADDED_CELLS FAST_LIB CTS_BUFFERS CTS_ROOT_BUFFER \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CTS_LOAD_RATIO CTS_CAP_DERATE CTS_SINK_BUFFER \
  CTS_MAX_SKEW CTS_MAX_SINK_SLEW \
  SCAN_CLOCK_BUFFER SCAN_CLOCK_REACH SCAN_CLOCK_DELAY SCAN_CLOCK_TRIM \
  PORT_CLOCK_PORTS PORT_CLOCK_BUFFER PORT_CLOCK_INVERTER PORT_CLOCK_MUX PORT_CLOCK_STEP PORT_CLOCK_INSET \
  PORT_CLOCK_DELAY_CELL PORT_CLOCK_BALANCE_MARGIN \
  OWN_TREE_MIN_SINKS OWN_TREE_BRANCHES OWN_TREE_INVERTER OWN_TREE_INVERTERS OWN_TREE_GATE OWN_TREE_GATE_BUFFER OWN_TREE_GATE_OFFSET OWN_TREE_LEAF OWN_TREE_FANOUTS OWN_TREE_MAX_LOAD \
  OWN_TREE_WIRE_CAP OWN_TREE_EVEN OWN_TREE_MAX_SLEW \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MAX_REPAIR_UTILIZATION))
$(eval $(call stamp,8_grt,$(RESULTS_DIR)/7_cts.odb $(SDC_FILES) flow/8_grt.tcl flow/scan_clock.tcl flow/port_clock.tcl flow/port_buffer.tcl \
  flow/clock_slew.tcl flow/clock_tree.tcl flow/reset_tree.tcl $(LAYOUT_VIEWS),DONT_USE_CELLS TIE_CELL_NAME NPC_PADDED_CELLS FAST_LIB GRT_SIGNAL_LAYERS GRT_CLOCK_LAYERS \
  GRT_LAYER_ADJUSTMENTS GRT_SETUP_MARGIN HOLD_SLACK_MARGIN MAX_REPAIR_UTILIZATION \
  PORT_CLOCK_DELAY_CELL PORT_CLOCK_BALANCE_MARGIN RESET_TREE_BUFFER RESET_TREE_ROOT_BUFFER RESET_TREE_STEP \
  RESET_TREE_GRT_SLEW RESET_TREE_SLEW_ROUNDS DIODE_CELL ANTENNA_RATIO_MARGIN CLOCK_SLEW_LIMIT CLOCK_SLEW_ROUNDS CLOCK_SPLIT_CELLS))
$(eval $(call stamp,9_route,$(RESULTS_DIR)/8_grt.odb flow/9_route.tcl $(LAYOUT_VIEWS),\
  FAST_LIB GRT_SIGNAL_LAYERS GRT_CLOCK_LAYERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  DETAILED_ROUTE_ITERATIONS DETAILED_ROUTE_MIN_LAYER DIODE_CELL ANTENNA_ROUTED_MARGIN))
$(eval $(call stamp,10_eco,$(RESULTS_DIR)/9_route.odb $(SDC_FILES) flow/10_eco.tcl \
  $(LAYOUT_VIEWS),FAST_LIB NPC_PADDED_CELLS GRT_SIGNAL_LAYERS GRT_CLOCK_LAYERS DETAILED_ROUTE_MIN_LAYER MAX_ROUTING_LAYER \
  ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_MAX_SLEW))
$(eval $(call stamp,11_finish,$(RESULTS_DIR)/10_eco.odb $(SDC_FILES) flow/11_finish.tcl \
  $(LAYOUT_VIEWS),FAST_LIB FILL_CELLS PHYSICAL_CELLS))

# run_stage(stage, command)
define run_stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@$(tool_versions) > $(LOG_DIR)/$(1).log 2>&1
	/usr/bin/time -f '$(1): %e s elapsed, %M kB peak' -a -o $(LOG_DIR)/times.log \
	  $(2) >> $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
	@tail -1 $(LOG_DIR)/times.log
endef

$(RESULTS_DIR)/1_synth.v: $(STAMP_DIR)/1_synth.sha
	$(call run_stage,1_synth,$(run_synth))

$(RESULTS_DIR)/2_floorplan.odb: $(STAMP_DIR)/2_floorplan.sha
	$(call run_stage,2_floorplan,$(call run_pnr,flow/2_floorplan.tcl))

$(RESULTS_DIR)/3_scan.odb: $(STAMP_DIR)/3_scan.sha
	$(call run_stage,3_scan,$(call run_pnr,flow/3_scan.tcl))

$(RESULTS_DIR)/4_place.odb: $(STAMP_DIR)/4_place.sha
	$(call run_stage,4_place,$(call run_pnr,flow/4_place.tcl))

$(RESULTS_DIR)/5_resize.odb: $(STAMP_DIR)/5_resize.sha
	$(call run_stage,5_resize,$(call run_pnr,flow/5_resize.tcl))

$(RESULTS_DIR)/6_stitch.odb: $(STAMP_DIR)/6_stitch.sha
	$(call run_stage,6_stitch,$(call run_pnr,flow/6_stitch.tcl))

$(RESULTS_DIR)/7_cts.odb: $(STAMP_DIR)/7_cts.sha
	$(call run_stage,7_cts,$(call run_pnr,flow/7_cts.tcl))

$(RESULTS_DIR)/8_grt.odb: $(STAMP_DIR)/8_grt.sha
	$(call run_stage,8_grt,$(call run_pnr,flow/8_grt.tcl))

$(RESULTS_DIR)/9_route.odb: $(STAMP_DIR)/9_route.sha
	$(call run_stage,9_route,$(call run_pnr,flow/9_route.tcl))

$(RESULTS_DIR)/10_eco.odb: $(STAMP_DIR)/10_eco.sha
	$(call run_stage,10_eco,$(call run_pnr,flow/10_eco.tcl))

$(RESULTS_DIR)/11_finish.odb: $(STAMP_DIR)/11_finish.sha
	$(call run_stage,11_finish,$(call run_pnr,flow/11_finish.tcl))

# GDS: the DEF merged with the cells' and the SRAM's layouts. Pin shapes are
# copied to the pin datatype, so that wires of the next level meet them.
$(OBJECTS_DIR)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(SRAM_LEF) | $(OBJECTS_DIR)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) --reference-dir $(RESULTS_DIR)

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/11_finish.odb $(OBJECTS_DIR)/klayout.lyt flow/gds_pins.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(RESULTS_DIR)/final.def -rd in_files="$(SC_GDS) $(SRAM_GDS)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$(OBJECTS_DIR)/merged.gds \
	  -rd tech_file=$(OBJECTS_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	$(PYTHON_EXE) flow/gds_pins.py $(OBJECTS_DIR)/merged.gds $@ $(DESIGN_NAME) | tee -a $(LOG_DIR)/gds.log

# Hand-off views of the routed block for the top level. They are written from
# the layout in VIEWS_FROM, which is only read, so that the layout of another
# run can be given without its stages being redone.
VIEWS_FROM ?= $(FLOW_DIR)
VIEWS_DIR ?= $(RESULTS_DIR)/views
VIEWS_RESULTS := $(VIEWS_FROM)/results
VIEWS_OBJECTS := $(VIEWS_FROM)/objects
VIEW_INPUTS := $(VIEWS_RESULTS)/11_finish.odb $(addprefix $(VIEWS_OBJECTS)/,\
  $(notdir $(PNR_SC_LEF) $(SRAM_LEF) $(SRAM_LIB)))
VIEW_SDC := $(OBJECTS_DIR)/$(DESIGN_NAME)_func_views.sdc
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.gds .lef .v _power.v _func.sdc _shift.sdc) \
  $(VIEW_LIBS)

view_env = env THREADS=$(VIEW_THREADS) VIEWS_FROM=$(VIEWS_FROM) VIEWS_DIR=$(VIEWS_DIR) \
  $(foreach name,PNR_SC_LEF SRAM_LEF SRAM_LIB,$(name)=$(VIEWS_OBJECTS)/$(notdir $($(name))))

views: $(VIEW_FILES)

# Their prerequisites are made one at a time, since each Liberty session
# holds about 3 GB.
.NOTPARALLEL: views

$(VIEWS_DIR):
	mkdir -p $@

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(VIEWS_RESULTS)/final.gds | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME).v: $(VIEWS_RESULTS)/11_finish.odb | $(VIEWS_DIR)
	cp $(VIEWS_RESULTS)/final.v $@

# Constraints of each mode as signed off, in one file each
$(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc: $(SDC_FILES) flow/join_sdc.py | $(VIEWS_DIR)
	python3 flow/join_sdc.py $(SDC_FILE) $@

$(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc: $(SDC_FILES) flow/join_sdc.py | $(VIEWS_DIR)
	python3 flow/join_sdc.py $(SHIFT_SDC_FILE) $@

# The timing models' constraints: the functional mode without port drivers
$(VIEW_SDC): $(SDC_FILES) flow/join_sdc.py | $(OBJECTS_DIR)
	python3 flow/join_sdc.py $(SDC_FILE) $@ --drop set_driving_cell

$(eval $(call stamp,12_views,$(VIEW_INPUTS) flow/12_views.tcl,\
  VIEWS_FROM PHYSICAL_CELLS ABSTRACT_EDGE_DETAIL))

$(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME)_power.v &: $(STAMP_DIR)/12_views.sha \
  | $(VIEWS_DIR)
	$(call run_stage,12_views,$(view_env) $(call run_pnr,flow/12_views.tcl))

# One session for each corner, with that corner's library and RC alone
define timing_view
$(eval $(call stamp,12_views_$(1),$(VIEW_INPUTS) $(VIEW_SDC) flow/12_timing_view.tcl \
  flow/common.tcl,VIEWS_FROM VIEW_RC_$(1)))

$(VIEWS_DIR)/$(DESIGN_NAME)_$(1).lib $(VIEWS_DIR)/$(DESIGN_NAME)_$(1).spef &: \
  $(STAMP_DIR)/12_views_$(1).sha | $(VIEWS_DIR)
	$$(call run_stage,12_views_$(1),$(view_env) VIEW_CORNER=$(1) VIEW_SDC=$(VIEW_SDC) \
	  VIEW_RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.$(VIEW_RC_$(1)).calibre \
	  $$(call run_pnr,flow/12_timing_view.tcl))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner))))

# The views read back: each timing model in a session of its own, and the
# abstract's pins against the netlists' ports; and the case of the slow model
# at every corner, which must fail. Both judge the views as they stand.
check-views:
	@test -f $(VIEWS_DIR)/$(DESIGN_NAME).lef || { echo "no views: run make views first"; exit 1; }
	python3 flow/check_views.py --views $(VIEWS_DIR) --name $(DESIGN_NAME) --corners $(VIEW_CORNERS) \
	  --work $(REPORTS_DIR)/views | tee $(REPORTS_DIR)/views_check.rpt

check-views-cases:
	@test -f $(VIEWS_DIR)/$(DESIGN_NAME).lef || { echo "no views: run make views first"; exit 1; }
	tests/cases/views_slow_everywhere.sh $(VIEWS_DIR) $(DESIGN_NAME) $(VIEW_CORNERS)

# Cell count by unit, against the plan's estimates
unit-cells: $(RESULTS_DIR)/1_synth.v
	python3 flow/unit_cells.py $< | tee $(REPORTS_DIR)/1_synth_units.rpt

# Core outline from the synthesized netlist
core-size: $(RESULTS_DIR)/1_synth.v
	python3 flow/core_size.py --netlist $< --lef $(SC_LEF) --lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef \
	  --utilization $(CORE_UTILIZATION) --tap-cell $(TAP_CELL_NAME) --tap-distance $(TAP_DISTANCE)

# Floorplan check on the placed layout, and on the cases that must fail
CHECK_FLOORPLAN = python3 flow/check_floorplan.py --def $(RESULTS_DIR)/5_resize.def \
  --netlist $(RESULTS_DIR)/1_synth.v --config flow/config.mk --pin-order $(PIN_ORDER_FILE) \
  --lef $(SC_LEF) --lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef

check-floorplan: $(RESULTS_DIR)/5_resize.odb
	$(CHECK_FLOORPLAN)

check-floorplan-cases: $(RESULTS_DIR)/5_resize.odb
	@for case in tests/cases/floorplan_*.cfg; do \
	  if $(CHECK_FLOORPLAN) --case $$case > $(REPORTS_DIR)/$$(basename $$case .cfg).rpt; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  else \
	    echo "$$case: failed as it must"; grep FAIL $(REPORTS_DIR)/$$(basename $$case .cfg).rpt; \
	  fi; \
	done

# Pictures of the placed and the routed layout
image: $(REPORTS_DIR)/5_resize.png $(REPORTS_DIR)/final.png

$(REPORTS_DIR)/5_resize.png: $(RESULTS_DIR)/5_resize.odb flow/image.tcl
	IMAGE_DEF=$(RESULTS_DIR)/5_resize.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/image.tcl > $(LOG_DIR)/image_placed.log 2>&1

$(REPORTS_DIR)/final.png: $(RESULTS_DIR)/11_finish.odb flow/image.tcl
	IMAGE_DEF=$(RESULTS_DIR)/final.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/image.tcl > $(LOG_DIR)/image_final.log 2>&1

# The README's picture, made small from the routed one (ImageMagick)
doc-image: $(REPORTS_DIR)/final.png
	convert $< -resize 480x -blur 0x0.6 -colors 16 doc/images/ctf_routed.png

# Clock insertion, skew, recovery and removal in both modes at every corner,
# and the same reports judged against limits that they must fail
CLOCK_STAGE ?= 11_finish
CLOCK_SPEF ?= $(RESULTS_DIR)/final.spef
CHECK_CLOCKS = python3 flow/check_clocks.py --stage $(CLOCK_STAGE) --spef $(CLOCK_SPEF) \
  --lib-dir $(SC_DIR)/lib --out $(REPORTS_DIR)/clocks

# It judges the saved stage as it stands and rebuilds nothing.
check-clocks:
	@test -f $(RESULTS_DIR)/$(CLOCK_STAGE).odb || { echo "no $(CLOCK_STAGE).odb"; exit 1; }
	$(CHECK_CLOCKS) -- $(PNR_EXE) -exit

check-clocks-cases:
	@test -f $(REPORTS_DIR)/clocks/summary.rpt || { echo "no clock reports: run check-clocks first"; exit 1; }
	@if $(CHECK_CLOCKS) --reports-only $$(cat tests/cases/clock_limits_tight.args) -- true \
	    > $(REPORTS_DIR)/clocks_tight.rpt; then \
	  echo "clock limits of tests/cases/clock_limits_tight.args: passed, but must fail"; exit 1; \
	else \
	  echo "clock limits of tests/cases/clock_limits_tight.args: failed as they must"; \
	  grep -c insertion $(REPORTS_DIR)/clocks_tight.rpt; \
	fi

# Any layout script with the flow's settings, for reports and probes
pnr-script:
	$(call run_pnr,$(SCRIPT))

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/reports $(FLOW_DIR)/objects $(FLOW_DIR)/logs $(FLOW_DIR)/stamps

# Scan shift of the routed netlist, and the case that breaks one chain link
scan-shift:
	@test -f $(RESULTS_DIR)/final.v || { echo "no final.v"; exit 1; }
	tests/scan/run_scan_shift.sh $(RESULTS_DIR)/final.v

scan-shift-cases:
	@test -f $(RESULTS_DIR)/final.v || { echo "no final.v"; exit 1; }
	tests/cases/scan_broken_link.sh $(RESULTS_DIR)/final.v

# Equivalence of the routed netlist with the RTL, and the failing case
equivalence:
	@test -f $(RESULTS_DIR)/final.v || { echo "no final.v"; exit 1; }
	$(call equiv_check,$(RESULTS_DIR)/final.v,build/equivalence/final)

equivalence-cases:
	$(call equiv_check_case,$(RESULTS_DIR)/1_synth.v,build/equivalence/swapped_bit)

# Sign-off and continuous integration
SIGNOFF_CONFIG := signoff/ctf.toml
CI_DIR := build/ci
LAYOUT_CHECKS := sdc,constrained,exceptions,macros,placement,grid,routing,antenna,slack

.PHONY: ci ci-function ci-early ci-layout signoff unit-tests scan-shift scan-shift-cases \
  equivalence equivalence-cases

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(CI_DIR)/function

ci-early: $(RESULTS_DIR)/5_resize.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/5_resize.def -j 4 --out $(CI_DIR)/early

# Constraints, macros, placement, supplies, routing, antennas and slack of
# the routed layout; misses count only where signoff/pending lists them
ci-layout: $(RESULTS_DIR)/11_finish.odb
	signoff run $(SIGNOFF_CONFIG) --only $(LAYOUT_CHECKS) -j 4 --out $(CI_DIR)/layout

ci: ci-function finish check-floorplan check-floorplan-cases ci-early ci-layout scan-shift \
  scan-shift-cases equivalence

# Everything from a clean checkout to GDS and the hand-off views, the whole
# sign-off and the project's own checks; it runs outside CI. A failing clock
# or views check does not keep the sign-off from running, but the target
# still fails. The sign-off writes its figures to runs/signoff.csv, to be
# committed.
signoff: gds views check-floorplan check-floorplan-cases scan-shift scan-shift-cases equivalence \
  equivalence-cases image
	status=0; \
	$(MAKE) check-clocks || status=1; \
	$(MAKE) check-clocks-cases || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) check-views-cases || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --record --out build/signoff/ctf || status=1; \
	exit $$status

unit-tests:
	for script in tests/unit/run_*.sh; do bash $$script || exit 1; done
