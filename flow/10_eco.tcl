# Timing ECO on the routed layout: repair on extracted wires, reroute the
# touched nets, extract again, and keep only rounds that gain

source flow/common.tcl

load_stage_corners 9_route
setup_timing_propagated
add_shift_mode

# The database keeps the floorplan's layer range, which takes in li1, so the
# routing layers of global routing are given again for the rerouted nets.
set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_CLOCK_LAYERS)

# Sign-off's extraction reads data slews about a tenth above the flow's, so
# the ECO repairs data nets to a tighter limit than the constraints' 0.5 ns;
# the limit holds in this stage alone. The tree builder's clock nets are not
# the repair's to change.
set_max_transition $::env(ECO_MAX_SLEW) [current_design]

set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_placement_padding -masters $::env(NPC_PADDED_CELLS) -left 1 -right 1

repair_routed_timing \
  -rounds $::env(ECO_ROUNDS) \
  -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -bottom_routing_layer $::env(DETAILED_ROUTE_MIN_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)]

set faults [finish_route]
puts "router markers left: $faults"
set opens [check_wiring]
puts "wiring faults: $opens"
check_antennas -report_file $reports/10_eco_antennas.rpt

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage 10_eco

write_db $results/10_eco.odb
