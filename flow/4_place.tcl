# Global placement, timing-driven

source flow/common.tcl

load_stage 3_scan
setup_timing

set_placement_padding -masters $::env(NPC_PADDED_CELLS) -left 1 -right 1

# The strips between the buffer SRAMs and the bank rows, and the channel east
# of them, carry every route between the west and the east edge pins on that
# side of the die. Soft blockages keep global placement out of them, as in the
# channels between SRAMs, so that they stay to wires and repair buffers.
if {$::env(BUFFER_STRIP_BLOCKAGES)} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set buffers {}
  set banks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[string first $::env(BUFFER_MACRO_PREFIX) [$inst getName]] == 0} {
      lappend buffers [$inst getBBox]
    } else {
      lappend banks [$inst getBBox]
    }
  }
  if {[llength $buffers] == 0} {
    error "no macro starts with $::env(BUFFER_MACRO_PREFIX)"
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $buffers {$box xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $buffers {$box xMax}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $buffers {$box yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $buffers {$box yMax}]]
  set south [tcl::mathfunc::max {*}[lmap box $banks {expr {[$box yMax] <= $y0 ? [$box yMax] : [$core yMin]}}]]
  set north [tcl::mathfunc::min {*}[lmap box $banks {expr {[$box yMin] >= $y1 ? [$box yMin] : [$core yMax]}}]]
  foreach area [list [list $x0 $south $x1 $y0] [list $x0 $y1 $x1 $north] [list $x1 $south [$core xMax] $north]] {
    set blockage [odb::dbBlockage_create $block {*}$area]
    $blockage setSoft
    puts "soft blockage [lmap value $area {expr {$value / 1000.0}}] um"
  }
}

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
