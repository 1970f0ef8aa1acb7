# Global placement, timing-driven

source flow/common.tcl

load_stage 3_scan
setup_timing

set_placement_padding -masters $::env(NPC_PADDED_CELLS) -left 1 -right 1

set options {}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_stage 4_place

write_db $results/4_place.odb
