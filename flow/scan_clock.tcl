# Own trunk of clk_scan to the scan muxes, balanced in the shift mode

# clk_scan is a clock only while shifting, so the tree builder, which works in
# the functional mode, leaves it to the data repairs: sign-off read 0.79 ns of
# slew on their buffers, and the merger's tree 1.44 ns ahead of the scan ports'
# mean arrival. The trunk is rebuilt with repeaters along the SRAM channels,
# and delay cells hold each domain's mean register arrival within one fine
# delay cell of the latest domain's.

proc scan_clock_is_repeater {master} {
  regexp {__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|bufinv|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$} $master
}

proc scan_clock_is_inverter {master} {
  regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master
}

proc scan_clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The buffers and inverters from the port on, and each other input pin that
# the network reaches, with the count of inversions ahead of it
proc scan_clock_network {net} {
  set repeaters {}
  set leaves {}
  set todo [list [list $net 0]]
  while {[llength $todo] > 0} {
    set todo [lassign $todo item]
    lassign $item net parity
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[scan_clock_is_repeater $master]} {
        lappend repeaters $inst
        set output [scan_clock_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend todo [list [$output getNet] [expr {$parity + [scan_clock_is_inverter $master]}]]
        }
      } else {
        lappend leaves [list $iterm $parity]
      }
    }
  }
  list $repeaters $leaves
}

# The functional clock port behind a scan mux's A0 input
proc scan_clock_domain {mux} {
  set net [[$mux findITerm A0] getNet]
  for {set hops 0} {$hops < 100} {incr hops} {
    if {$net eq "NULL"} {
      break
    }
    set ports [$net getBTerms]
    if {[llength $ports] == 1} {
      return [[lindex $ports 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![scan_clock_is_repeater [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan mux [$mux getName]: no clock port found behind A0"
}

proc scan_clock_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# A point clear of the SRAMs: one inside a macro moves to its nearer side
proc scan_clock_clear {x y} {
  foreach box $::scan_clock_macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 4 && $x < $x1 + 4 && $y > $y0 - 4 && $y < $y1 + 4} {
      if {$x - $x0 < $x1 - $x} {
        set x [expr {$x0 - 6}]
      } else {
        set x [expr {$x1 + 6}]
      }
    }
  }
  lassign $::scan_clock_core cx0 cy0 cx1 cy1
  list [expr {min(max($x, $cx0 + 3), $cx1 - 3)}] [expr {min(max($y, $cy0 + 3), $cy1 - 3)}]
}

# The way from the root to a domain's muxes: across to the channel nearest
# the muxes, along it, and across to them
proc scan_clock_way {root target} {
  lassign $root rx ry
  lassign $target tx ty
  set channel [lindex $::scan_clock_channels 0]
  foreach candidate $::scan_clock_channels {
    if {abs($candidate - $tx) < abs($channel - $tx)} {
      set channel $candidate
    }
  }
  list [list $rx $ry] [list $channel $ry] [list $channel $ty] [list $tx $ty]
}

# The point at distance s from the start of a way of straight legs
proc scan_clock_along {way s} {
  set previous [lindex $way 0]
  foreach point [lrange $way 1 end] {
    lassign $previous x0 y0
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$s <= $length} {
      if {$length == 0} {
        return $point
      }
      set share [expr {double($s) / $length}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set s [expr {$s - $length}]
    set previous $point
  }
  return [lindex $way end]
}

proc scan_clock_way_length {way} {
  set total 0.0
  set previous [lindex $way 0]
  foreach point [lrange $way 1 end] {
    set total [expr {$total + abs([lindex $point 0] - [lindex $previous 0]) \
      + abs([lindex $point 1] - [lindex $previous 1])}]
    set previous $point
  }
  return $total
}

proc scan_clock_insert {cell pins location name} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
    -buffer_name $name -net_name $name]
  set db_inst [$::block findInst [get_full_name $inst]]
  lappend ::scan_clock_cells [$db_inst getName]
  return $db_inst
}

# A cell centred on a point, driving the given input pins on a net of its
# own; its input is left for the caller
proc scan_clock_cell {master_name name point loads} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  scan_clock_move $inst $point
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [scan_clock_output $inst] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::scan_clock_cells $name
  return $inst
}

proc scan_clock_move {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * 1000) - [$master getWidth] / 2}] \
    [expr {round($y * 1000) - [$master getHeight] / 2}]
}

# Register clock pins and SRAM clock pins behind a net, through buffers,
# gates and clock gates
proc scan_clock_sinks {nets} {
  set sinks {}
  set seen [dict create]
  set todo $nets
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[regexp {^clk\d*$} $pin]} {
          lappend sinks $iterm
        }
      } elseif {[regexp {__s?dlclkp_} $name]} {
        if {$pin eq "CLK"} {
          lappend todo [[$inst findITerm GCLK] getNet]
        }
      } elseif {[regexp {__(s?e?df|edf|dl[xr])\w*_\d+$} $name]} {
        if {$pin in {CLK CLK_N GATE GATE_N}} {
          lappend sinks $iterm
        }
      } else {
        set output [scan_clock_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc scan_clock_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc scan_clock_arrival {iterm} {
  get_property [scan_clock_pin $iterm] arrival_max_rise
}

# The SRAMs' boxes, the core, and the channels: the middles of the gaps
# between the macros' columns, and of the strips beside the outer ones
proc scan_clock_floorplan {} {
  set ::block [ord::get_db_block]
  set ::scan_clock_macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::scan_clock_macros [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
  }
  set core [$::block getCoreArea]
  set ::scan_clock_core [list [expr {[$core xMin] / 1000.0}] [expr {[$core yMin] / 1000.0}] \
    [expr {[$core xMax] / 1000.0}] [expr {[$core yMax] / 1000.0}]]

  set columns [lsort -unique -real -index 0 [lmap box $::scan_clock_macros {list [lindex $box 0] [lindex $box 2]}]]
  set ::scan_clock_channels {}
  set left [lindex $::scan_clock_core 0]
  foreach column $columns {
    lassign $column x0 x1
    if {$x0 > $left} {
      lappend ::scan_clock_channels [expr {($left + $x0) / 2.0}]
    }
    set left [expr {max($left, $x1)}]
  }
  if {$left < [lindex $::scan_clock_core 2]} {
    lappend ::scan_clock_channels [expr {($left + [lindex $::scan_clock_core 2]) / 2.0}]
  }
}

proc scan_clock_trunk {} {
  set ::block [ord::get_db_block]
  set ::scan_clock_cells {}
  set port [$::block findBTerm clk_scan]
  set port_net [$port getNet]

  scan_clock_floorplan

  # The old network goes: every mux input returns to the port's net
  lassign [scan_clock_network $port_net] repeaters leaves
  set groups [dict create]
  foreach leaf $leaves {
    lassign $leaf iterm parity
    set inst [$iterm getInst]
    if {![regexp {__mux2i?_} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A1"} {
      error "clk_scan reaches [$inst getName]/[[$iterm getMTerm] getName], which is no scan mux's test input"
    }
    if {$parity % 2 != 0} {
      error "clk_scan reaches [$inst getName] inverted"
    }
    dict lappend groups [scan_clock_domain $inst] $iterm
  }
  if {[dict size $groups] != 4} {
    error "clk_scan reaches the muxes of [dict size $groups] domains, not 4: [dict keys $groups]"
  }
  set old_nets {}
  foreach inst $repeaters {
    set output [scan_clock_output $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend old_nets [$output getNet]
    }
  }
  foreach leaf $leaves {
    set iterm [lindex $leaf 0]
    $iterm disconnect
    $iterm connect $port_net
  }
  foreach inst $repeaters {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "scan clock: [llength $repeaters] old buffers removed, [llength $leaves] mux inputs"

  # The muxes stand beside their clock pins along the north edge, so one
  # buffer at the port drives them all
  set box [$port getBBox]
  set root_point [scan_clock_clear [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
    [expr {[lindex $::scan_clock_core 3] - $::env(PORT_CLOCK_INSET)}]]
  set root [scan_clock_insert $::env(SCAN_CLOCK_BUFFER) [lmap leaf $leaves {scan_clock_pin [lindex $leaf 0]}] \
    $root_point scan_clock_root]
  dict for {domain pins} $groups {
    foreach iterm $pins {
      lassign [scan_clock_centre [$iterm getInst]] x y
      set distance [expr {abs($x - [lindex $root_point 0]) + abs($y - [lindex $root_point 1])}]
      if {$distance > $::env(SCAN_CLOCK_REACH)} {
        error [format "scan clock: mux %s stands %.0f um from the clk_scan pin" [[$iterm getInst] getName] $distance]
      }
    }
  }

  # Balance the branches in the shift mode, each measured from its muxes'
  # clock input
  set_mode shift
  estimate_parasitics -placement
  set behind [dict create]
  dict for {domain pins} $groups {
    set sinks {}
    foreach iterm $pins {
      lappend sinks {*}[scan_clock_sinks [list [[scan_clock_output [$iterm getInst]] getNet]]]
    }
    if {[llength $sinks] == 0} {
      error "scan clock: no register behind the $domain muxes"
    }
    set start [scan_clock_arrival [lindex $pins 0]]
    set total 0.0
    foreach sink $sinks {
      set total [expr {$total + [scan_clock_arrival $sink]}]
    }
    dict set behind $domain [expr {$total / [llength $sinks] - $start}]
    puts [format "scan clock: %s, %d sinks, %.3f ns behind its muxes, %.3f ns from the port" \
      $domain [llength $sinks] [dict get $behind $domain] [expr {$total / [llength $sinks]}]]
  }
  # A coarse delay cell, then fine ones, each only where it can't overshoot,
  # so that the latest domain stays the target; each cell's delay is as last
  # measured, guessed until its first use
  set cells [list coarse $::env(SCAN_CLOCK_DELAY) fine $::env(SCAN_CLOCK_TRIM)]
  set delays [dict create coarse 1.0 fine 0.3]
  for {set round 0} {$round < 40} {incr round} {
    set means [dict create]
    dict for {domain pins} $groups {
      dict set means $domain [expr {[scan_clock_arrival [lindex $pins 0]] + [dict get $behind $domain]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set worst ""
    set deficit 0.0
    dict for {domain mean} $means {
      if {$latest - $mean > $deficit} {
        set deficit [expr {$latest - $mean}]
        set worst $domain
      }
    }
    if {$deficit >= [dict get $delays coarse]} {
      set kind coarse
    } elseif {$deficit >= [dict get $delays fine]} {
      set kind fine
    } else {
      break
    }
    set pins [dict get $groups $worst]
    set before [scan_clock_arrival [lindex $pins 0]]
    scan_clock_insert [dict get $cells $kind] [lmap iterm $pins {scan_clock_pin $iterm}] \
      [scan_clock_centre [[lindex $pins 0] getInst]] scan_clock_${worst}_delay
    estimate_parasitics -placement
    set added [expr {[scan_clock_arrival [lindex $pins 0]] - $before}]
    if {$added <= 0.0} {
      error "scan clock: a delay cell added $added ns"
    }
    dict set delays $kind $added
    puts [format "scan clock: %s was %.3f ns early; a %s delay cell added %.3f ns" $worst $deficit $kind $added]
  }
  if {$round == 40} {
    error "scan clock: branches not balanced in 40 delay cells"
  }
  dict for {domain pins} $groups {
    puts [format "scan clock: %s, mean arrival %.3f ns at ss in the shift mode" $domain \
      [expr {[scan_clock_arrival [lindex $pins 0]] + [dict get $behind $domain]}]]
  }
  # Later repairs keep the trunk and the muxes as they are
  foreach name $::scan_clock_cells {
    [$::block findInst $name] setDoNotTouch 1
  }
  foreach leaf $leaves {
    [[lindex $leaf 0] getInst] setDoNotTouch 1
  }
  puts "scan clock: [llength $::scan_clock_cells] cells"
  set worst_slew 0.0
  set worst_pin ""
  foreach leaf $leaves {
    set slew [get_property [scan_clock_pin [lindex $leaf 0]] slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name [scan_clock_pin [lindex $leaf 0]]]
    }
  }
  foreach name $::scan_clock_cells {
    foreach iterm [[$::block findInst $name] getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        set slew [get_property [scan_clock_pin $iterm] slew_max]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin [get_full_name [scan_clock_pin $iterm]]
        }
      }
    }
  }
  puts [format "scan clock: worst slew %.3f ns at %s" $worst_slew $worst_pin]
  set_mode func
}
