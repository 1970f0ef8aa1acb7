# Detailed routing

source flow/common.tcl

load_stage_corners 8_grt

set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_CLOCK_LAYERS)

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -output_drc $reports/9_route_drc.rpt \
  -verbose 1

set faults [finish_route]
puts "router markers left: $faults"
set opens [check_wiring]
puts "wiring faults: $opens"
check_antennas -report_file $reports/9_route_antennas.rpt

write_db $results/9_route.odb
