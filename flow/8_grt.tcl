# Global routing, repair on routed estimates, antenna repair

source flow/common.tcl
source flow/scan_clock.tcl
source flow/port_clock.tcl
source flow/port_buffer.tcl
source flow/clock_slew.tcl
source flow/clock_tree.tcl
source flow/reset_tree.tcl

load_stage_corners 7_cts
setup_timing_propagated
add_shift_mode
set_placement_padding -masters $::env(NPC_PADDED_CELLS) -left 1 -right 1

set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports/8_1_congestion.rpt

estimate_parasitics -global_routing
report_stage 8_1_route

# Antennas first, so that repair sees the loads and repeaters they add. The
# SRAM pins carry the gate area of the run-time LEF, so nets into them are
# judged too.
global_route -start_incremental
port_clock_balance -global_routing
set ::block [ord::get_db_block]
clock_slew_repair $::env(CLOCK_SLEW_LIMIT) $::env(CLOCK_SLEW_ROUNDS)
own_tree_even_all -global_routing
reset_tree_repair -global_routing $::env(RESET_TREE_GRT_SLEW) $::env(RESET_TREE_SLEW_ROUNDS)
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)

# Repairs move cells, so the routes are redone around them
repair_design_all_nets
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) \
  -max_utilization $::env(MAX_REPAIR_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_utilization $::env(MAX_REPAIR_UTILIZATION)
set ::block [ord::get_db_block]
puts "bare ports buffered: [buffer_bare_ports [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]]"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_2_congestion.rpt
check_antennas -report_file $reports/8_grt_antennas.rpt

check_placement -verbose -report_file_name $reports/8_grt_placement.rpt

estimate_parasitics -global_routing
report_stage 8_grt
report_clock_skew -digits 3 > $reports/8_grt_skew.rpt

write_db $results/8_grt.odb
