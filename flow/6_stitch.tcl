# Scan stitching by location, scan enable tree and placement repair

source flow/common.tcl

load_stage 5_resize
setup_timing

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Scan flops by domain
# A flop belongs to the functional clock that reaches it through the scan mux
# and root gates.
set domains {clk_core clk_fe0 clk_fe1 clk_mrg}
set domain_flops [dict create]
set seen [dict create]
foreach clock $domains {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      error "[$inst getName] is clocked by two domains"
    }
    dict set seen [$inst getName] $clock
    lappend flops $inst
  }
  dict set domain_flops $clock $flops
}

set unassigned 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $seen [$inst getName]]} {
    puts "no domain: [$inst getName]"
    incr unassigned
  }
}
if {$unassigned > 0} {
  error "$unassigned scan flops have no functional clock"
}

# Chains per domain, in proportion to its flops, at least one each
set total [dict size $seen]
set counts [dict create]
set remainders {}
set given 0
foreach clock $domains {
  set share [expr {double([llength [dict get $domain_flops $clock]]) * $chain_count / $total}]
  set count [expr {max(1, int(floor($share)))}]
  dict set counts $clock $count
  incr given $count
  lappend remainders [list $clock [expr {$share - floor($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $chain_count} {
    break
  }
  dict incr counts [lindex $entry 0]
  incr given
}
if {$given != $chain_count} {
  error "chains given $given, wanted $chain_count"
}

# Units of the order: a synchronizer's first stage travels with its second
# stage, so that no chain ends on a first stage and its output stays short.
proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc make_units {flops} {
  set names [dict create]
  foreach inst $flops {
    dict set names [$inst getName] $inst
  }
  set followers [dict create]
  foreach inst $flops {
    set name [$inst getName]
    if {[string first first_stage $name] < 0} {
      continue
    }
    set second [string map {first_stage second_stage} $name]
    if {![dict exists $names $second]} {
      error "no second stage beside $name"
    }
    dict set followers $second $name
  }
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $followers $name]} {
      continue
    }
    set unit [list $inst]
    if {[string first first_stage $name] >= 0} {
      lappend unit [dict get $names [string map {first_stage second_stage} $name]]
    }
    lappend units [concat [location $inst] [list $unit]]
  }
  return $units
}

# Serpentine order through bands of the given height, west to east in even
# bands, starting from the north when going south
proc serpentine {units band_height southward} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {int($y / $band_height)}]
    if {$southward} {
      set band [expr {-$band}]
    }
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Each chain takes an equal share of its domain's flops in a strip sorted
# west to east. It runs south through the strip's west half and back north
# through its east half, so both ends lie towards the scan pins on the north
# edge.
set chains {}
set chain_domains {}
foreach clock $domains {
  set units [lsort -integer -index 0 [make_units [dict get $domain_flops $clock]]]
  set count [dict get $counts $clock]
  set per_chain [expr {double([llength $units]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {int(round($index * $per_chain))}]
    set last [expr {int(round(($index + 1) * $per_chain)) - 1}]
    set strip [lrange $units $first $last]
    set xs [lmap unit $strip {lindex $unit 0}]
    set ys [lmap unit $strip {lindex $unit 1}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set band_height [expr {max(2720, int(sqrt(double($width) * $height / max(1, [llength $strip])) * 2))}]
    set half [expr {[llength $strip] / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    set order [concat [serpentine $west $band_height 1] [serpentine $east $band_height 0]]
    set flops {}
    foreach unit $order {
      lappend flops {*}[lindex $unit 2]
    }
    lappend chains $flops
    lappend chain_domains $clock
  }
}

# Ports
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Remove buffers and tie cells left driving nothing
proc sweep_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set master [[$driver getMaster] getName]
    if {![regexp {__(buf|conb|clkbuf)_} $master]} {
      return
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc output_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_q"]
    $output connect $net
  }
  return $net
}

# Stitch
set report [open $reports/6_stitch_chains.rpt w]
puts $report [format "%-6s %-8s %7s  %s -> %s" chain domain flops first last]
for {set index 0} {$index < $chain_count} {incr index} {
  set flops [lindex $chains $index]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    set input [$inst findITerm SCD]
    $input disconnect
    $input connect $previous
    set previous [output_net $inst]
  }

  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old ne "NULL"} {
    sweep_driver $old
  }
  puts $report [format "%-6d %-8s %7d  %s -> %s" $index [lindex $chain_domains $index] \
    [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# Scan enable: the port takes over the tie cell's net and its buffers
set tie [$block findInst scan_enable_tie]
set tied [[$tie findITerm LO] getNet]
set enable [port_net scan_en]
foreach iterm [$tied getITerms] {
  if {[$iterm getInst] ne $tie} {
    $iterm disconnect
    $iterm connect $enable
  }
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tied

# Port buffers: the chains reach the scan ports only now. A scan port whose
# net touches any cell other than a buffer gets one beside it.
source flow/port_buffer.tcl

set port_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set buffered 0
for {set index 0} {$index < $chain_count} {incr index} {
  foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    incr buffered [buffer_port [$block findBTerm $name] $port_master]
  }
}
puts "scan ports buffered: $buffered"

# Buffer the scan enable, the chains' long hops and the port nets
estimate_parasitics -placement
repair_design_all_nets

set_placement_padding -masters $::env(NPC_PADDED_CELLS) -left 1 -right 1
detailed_placement
check_placement -verbose -report_file_name $reports/6_stitch_placement.rpt

estimate_parasitics -placement
report_stage 6_stitch

write_db $results/6_stitch.odb
write_verilog $results/6_stitch.v
