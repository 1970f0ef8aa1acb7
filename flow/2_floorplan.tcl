# Floorplan: outline, macros, pins, taps and power grid

source flow/common.tcl

read_libraries
read_verilog $results/1_synth.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# Outline
set core_x0 $::env(CORE_MARGIN_X)
set core_y0 $::env(CORE_MARGIN_Y)
set core_x1 [expr {$core_x0 + $::env(CORE_WIDTH)}]
set core_y1 [expr {$core_y0 + $::env(CORE_HEIGHT)}]
set die_x1 [expr {$core_x1 + $::env(CORE_MARGIN_X)}]
set die_y1 [expr {$core_y1 + $::env(CORE_MARGIN_Y)}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer {li1 met1 met2 met3 met4 met5} {
  make_tracks $layer
}

# Macros
set sram_master [[ord::get_db] findMaster $::env(SRAM_NAME)]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)

# Top edge on the 6.9 um grid, nearest to the wanted bottom edge
proc macro_bottom {bottom} {
  set grid $::env(MACRO_GRID_Y)
  set offset $::env(MACRO_TOP_OFFSET)
  set top [expr {$bottom + $::sram_height}]
  set top [expr {round(($top - $offset) / $grid) * $grid + $offset}]
  return [expr {round(($top - $::sram_height) * 200) / 200.0}]
}

# Lower left x of a macro column, from the west core edge on the site grid
proc column_x {column} {
  set pitch [expr {ceil(($::sram_width + $::channel) / $::site_width) * $::site_width}]
  set west [expr {ceil($::env(MACRO_WEST_GAP) / $::site_width) * $::site_width}]
  return [expr {round(($::core_x0 + $west + $column * $pitch) * 200) / 200.0}]
}

set south_bank_y [macro_bottom [expr {$core_y0 + $::env(SOUTH_LOGIC_HEIGHT)}]]
set centre_y [expr {$south_bank_y + $sram_height}]
set north_bank_y [macro_bottom [expr {$centre_y + $::env(CENTRE_HEIGHT)}]]
set buffer_y [macro_bottom [expr {$centre_y + ($north_bank_y - $centre_y - $sram_height) / 2.0}]]

set buffer_hi_x [expr {$core_x1 - $::env(MACRO_EAST_GAP) - $sram_width}]
set buffer_hi_x [expr {$core_x0 + floor(($buffer_hi_x - $core_x0) / $site_width) * $site_width}]
set buffer_lo_x [expr {$buffer_hi_x - $sram_width - $channel}]
set buffer_lo_x [expr {$core_x0 + floor(($buffer_lo_x - $core_x0) / $site_width) * $site_width}]

# Banks 3 to 0 west to east in the south row facing south, banks 4 to 7 in
# the north row mirrored to face north; the buffer sits in the centre.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  set name [$inst getName]
  if {[regexp {g_row\\?\[(\d+)\\?\]\.u_bank} $name -> row]} {
    if {$row < 4} {
      lappend macros [list $name [column_x [expr {3 - $row}]] $south_bank_y R0]
    } else {
      lappend macros [list $name [column_x [expr {$row - 4}]] $north_bank_y MX]
    }
  } elseif {[string match *u_tracklet_buffer.u_sram_lo* $name]} {
    lappend macros [list $name $buffer_lo_x $buffer_y R0]
  } elseif {[string match *u_tracklet_buffer.u_sram_hi* $name]} {
    lappend macros [list $name $buffer_hi_x $buffer_y R0]
  } else {
    error "SRAM $name has no place in the floorplan"
  }
}

set macro_file [open $reports/2_floorplan_macros.rpt w]
foreach macro $macros {
  lassign $macro name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts $macro_file [format "%-45s %-3s %9.3f %9.3f %9.3f %9.3f" $name $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $macro_file

# Channels between macros of one row get soft blockages, so global
# placement leaves them and their mouths to the router and to repair.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
foreach a $boxes {
  foreach b $boxes {
    if {[$a yMin] != [$b yMin] || [$b xMin] <= [$a xMax]} {
      continue
    }
    if {[$b xMin] - [$a xMax] > [to_dbu [expr {2 * $channel}]]} {
      continue
    }
    set blockage [odb::dbBlockage_create $block [$a xMax] [$a yMin] [$b xMin] [$a yMax]]
    $blockage setSoft
  }
}

# Pins
proc edge_region {edge start end} {
  set length [expr {$edge eq "south" || $edge eq "north" ? $::die_x1 : $::die_y1}]
  set side [dict get {south bottom north top west left east right} $edge]
  return [format "%s:%.2f-%.2f" $side [expr {$start * $length}] [expr {$end * $length}]]
}

set pin_file [open $::env(PIN_ORDER_FILE)]
while {[gets $pin_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set names {}
  foreach pattern [lrange $line 3 end] {
    set ports {}
    foreach port [get_ports $pattern] {
      lappend ports [get_name $port]
    }
    lappend names {*}[lsort -dictionary $ports]
  }
  set_io_pin_constraint -pin_names $names -region [edge_region {*}[lrange $line 0 2]] -group -order
}
close $pin_file

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Taps
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# Power grid
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

define_pdn_grid -name core -voltage_domains CORE -pins $::env(POWER_LAYER)
add_pdn_stripe -grid core -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_MET4_WIDTH) \
  -pitch $::env(PDN_MET4_PITCH) -offset [expr {$::env(PDN_MET4_PITCH) / 2.0}]
add_pdn_stripe -grid core -layer $::env(POWER_LAYER) -width $::env(PDN_MET5_WIDTH) \
  -pitch $::env(PDN_MET5_PITCH) -offset [expr {$::env(PDN_MET5_PITCH) / 2.0}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers [list met4 $::env(POWER_LAYER)]

# The met5 straps run over the SRAMs and drop onto their met4 rings
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid sram -layers [list met4 $::env(POWER_LAYER)]

pdngen

write_db $results/2_floorplan.odb

# Timing without wires, as a reference for the later stages
setup_timing
report_stage 2_floorplan
