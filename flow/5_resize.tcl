# Placement repair, detailed placement and timing repair

source flow/common.tcl
source flow/scan_clock.tcl
source flow/clock_tree.tcl
source flow/reset_tree.tcl

load_stage 4_place
setup_timing
set_placement_padding -masters $::env(NPC_PADDED_CELLS) -left 1 -right 1

# SRAM input buffers. Each SRAM input gets a buffer of its own beside it, so
# that the long wire to it ends on that buffer's larger gate and the pin
# itself sees a few microns of metal: sign-off takes each pin's own gate area
# in its antenna ratios, and the SRAM's gate is small. Tied pins keep their
# tie cells. The buffers are kept through later repairs.
set block [ord::get_db_block]
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_INPUT_BUFFER)]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[regexp {^clk} [$mterm getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {__conb_} [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    set name [regsub -all {[^A-Za-z0-9_]+} "[$inst getName]_[$mterm getName]" _]
    set buffer [odb::dbInst_create $block $sram_buffer ${name}_buffer]
    set inner [odb::dbNet_create $block ${name}_pin]
    $iterm disconnect
    $iterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    # Beside the pin, just outside the macro's nearest edge
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}] \
      [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}]]
    set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
    set step 4000
    switch $side {
      0 { set x [expr {[$macro xMin] - $step}] }
      1 { set x [expr {[$macro xMax] + $step}] }
      2 { set y [expr {[$macro yMin] - $step}] }
      3 { set y [expr {[$macro yMax] + $step}] }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr sram_buffers
  }
}
puts "SRAM input buffers: $sram_buffers"

reset_trees

estimate_parasitics -placement
repair_design_all_nets

# Each tied input gets a tie cell of its own beside it. Repair merges tie
# cells otherwise, and left one 530 um from a clock gate's enable, with a long
# met4 wire that broke the antenna rule; with a separation it no longer
# merges them.
# The tied scan enable stays on its one tie cell, which stitching hands to
# the scan_en port.
set scan_enable [$block findNet scan_enable_tied]
$scan_enable setDoNotTouch 1
repair_tie_fanout -separation 1
$scan_enable setDoNotTouch 0
if {[$block findInst scan_enable_tie] eq "NULL"} {
  error "the scan enable's tie cell is gone"
}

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
