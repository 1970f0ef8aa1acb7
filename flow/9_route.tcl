# Detailed routing

source flow/common.tcl

load_stage_corners 8_grt

set_routing_layers -signal $::env(GRT_SIGNAL_LAYERS) -clock $::env(GRT_CLOCK_LAYERS)

detailed_route \
  -bottom_routing_layer $::env(DETAILED_ROUTE_MIN_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -output_drc $reports/9_route_drc.rpt \
  -verbose 1

# Sign-off reads antenna ratios a few percent above the router's, so nets
# within the margin of a limit get another repair and route.
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_ROUTED_MARGIN)
detailed_route \
  -bottom_routing_layer $::env(DETAILED_ROUTE_MIN_LAYER) \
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
