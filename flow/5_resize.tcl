# Placement repair, detailed placement and timing repair

source flow/common.tcl

load_stage 4_place
setup_timing
set_placement_padding -masters $::env(TIE_CELL_NAME) -left 1 -right 1

estimate_parasitics -placement
repair_design -max_utilization $::env(MAX_REPAIR_UTILIZATION)

detailed_placement
optimize_mirroring

estimate_parasitics -placement
report_stage 5_1_repair

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -max_utilization $::env(MAX_REPAIR_UTILIZATION)

detailed_placement
check_placement -verbose -report_file_name $reports/5_resize_placement.rpt

estimate_parasitics -placement
report_stage 5_resize

write_db $results/5_resize.odb
write_def $results/5_resize.def

# Congestion estimate, after the database is saved so that no routes stay in it
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $reports/5_resize_congestion.rpt
