# Clock trees, then setup and hold repair on propagated clocks

source flow/common.tcl
source flow/scan_clock.tcl
source flow/port_clock.tcl
source flow/clock_tree.tcl

load_stage_corners 6_stitch
setup_timing
set_placement_padding -masters $::env(NPC_PADDED_CELLS) -left 1 -right 1

# Each domain's root gate and its twin hang on the scan mux, and the builder
# balances the branches behind them against each other as one tree.
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -max_sink_slew $::env(CTS_MAX_SINK_SLEW) \
  -load_ratio $::env(CTS_LOAD_RATIO) \
  -sink_buffer_max_cap_derate $::env(CTS_CAP_DERATE) \
  -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
  -apply_ndr none

setup_timing_propagated
add_shift_mode

# Own levels above the builder's leaf buffers, scan muxes beside the clock
# pins and trunks from them to the root gates, the twins' delay chains
# trimmed to the new trees, then clk_scan's branches to the muxes, balanced
# in the shift mode
own_trees
port_clock_trunks
if {$::env(OWN_TREE_GATE_OFFSET) > 0} {
  own_tree_gate_trunks
}
estimate_parasitics -placement
port_clock_balance -placement
estimate_parasitics -placement
scan_clock_trunk

estimate_parasitics -placement
report_stage 7_1_tree
report_clock_skew -digits 3 > $reports/7_1_tree_skew.rpt
report_clock_latency -digits 3 > $reports/7_1_tree_latency.rpt

repair_design_all_nets
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -max_utilization $::env(MAX_REPAIR_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_utilization $::env(MAX_REPAIR_UTILIZATION)

detailed_placement
check_placement -verbose -report_file_name $reports/7_cts_placement.rpt

estimate_parasitics -placement
report_stage 7_cts
report_clock_skew -digits 3 > $reports/7_cts_skew.rpt

write_db $results/7_cts.odb
