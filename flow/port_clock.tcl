# Scan muxes at the clock pins, and own trunks from them to the root gates

# The clock pins stand on the north edge and the root gates near their
# domains, up to 2.2 mm away. The tree builder buffers that way in hops of
# up to 1.2 mm with an inverter as dummy load, which sign-off read at 0.68 ns
# of slew at ss, and it leaves the scan mux beside the gates, so that clk_scan
# has to cross the block too. Each domain's mux moves beside its clock pin,
# where the floorplan puts it, and drives a trunk of clock inverters to the
# gates. Every register of a domain is behind its mux, so the trunk moves the
# whole domain and no skew within it.

proc port_clock_trunk {port_name} {
  set ::block [ord::get_db_block]
  set port [$::block findBTerm $port_name]
  set port_net [$port getNet]

  # The builder's buffers and dummy loads go, the muxes return to the port
  lassign [scan_clock_network $port_net] repeaters leaves
  set muxes {}
  foreach leaf $leaves {
    lassign $leaf iterm parity
    set inst [$iterm getInst]
    if {![regexp {__mux2i?_} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A0"} {
      error "$port_name reaches [$inst getName]/[[$iterm getMTerm] getName], which is no scan mux's clock input"
    }
    if {$parity % 2 != 0} {
      error "$port_name reaches [$inst getName] inverted"
    }
    lappend muxes $inst
  }
  if {[llength $muxes] == 0} {
    error "$port_name reaches no scan mux"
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

  # The design's own mux keeps the loads of the builder's copies
  set absorbed 0
  set mux [lindex $muxes 0]
  foreach inst $muxes {
    if {![string match clone* [$inst getName]]} {
      set mux $inst
    }
  }
  set loads {}
  foreach inst $muxes {
    set net [[scan_clock_output $inst] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
  }
  set mux_net [[scan_clock_output $mux] getNet]
  foreach iterm $loads {
    $iterm disconnect
  }

  # A lone buffer of the builder's ahead of the gates gives its loads to the
  # trunk
  while {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {![scan_clock_is_repeater $master] || [scan_clock_is_inverter $master]} {
      break
    }
    set net [[scan_clock_output $inst] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr absorbed
  }
  foreach inst $muxes {
    if {$inst ne $mux} {
      set net [[scan_clock_output $inst] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }

  # The mux beside the pin, then inverters evenly spaced at no more than a
  # step to the loads' middle; over an odd count of stages the first is a
  # buffer
  set box [$port getBBox]
  set mux_point [scan_clock_clear [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
    [expr {[lindex $::scan_clock_core 3] - $::env(PORT_CLOCK_INSET)}]]
  scan_clock_move $mux $mux_point
  $mux swapMaster [[ord::get_db] findMaster $::env(PORT_CLOCK_MUX)]
  set xs [lmap iterm $loads {lindex [scan_clock_centre [$iterm getInst]] 0}]
  set ys [lmap iterm $loads {lindex [scan_clock_centre [$iterm getInst]] 1}]
  set target [scan_clock_clear [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set way [scan_clock_way $mux_point $target]
  set length [scan_clock_way_length $way]
  set step $::env(PORT_CLOCK_STEP)
  set segments [expr {max(1, int(ceil($length / double($step))))}]
  set points {}
  for {set k 1} {$k < $segments} {incr k} {
    lappend points [scan_clock_clear {*}[scan_clock_along $way [expr {$length * $k / $segments}]]]
  }
  set nodes $loads
  set index [llength $points]
  foreach point [lreverse $points] {
    set next [scan_clock_cell $::env(PORT_CLOCK_INVERTER) port_clock_${port_name}_stage_$index $point $nodes]
    set nodes [list [$next findITerm A]]
    incr index -1
  }
  set first_cell [expr {$segments % 2 ? $::env(PORT_CLOCK_BUFFER) : $::env(PORT_CLOCK_INVERTER)}]
  set first [scan_clock_cell $first_cell port_clock_${port_name}_stage_0 $mux_point $nodes]
  [$first findITerm A] connect $mux_net
  puts [format "port clock: %s, %d old cells, %d mux copies and %d buffers at the gates removed, %d loads, way %.0f um, %d stages" \
    $port_name [llength $repeaters] [expr {[llength $muxes] - 1}] $absorbed [llength $loads] $length $segments]
}

proc port_clock_trunks {} {
  set ::scan_clock_cells {}
  scan_clock_floorplan
  foreach port_name $::env(PORT_CLOCK_PORTS) {
    port_clock_trunk $port_name
  }
  foreach name $::scan_clock_cells {
    [$::block findInst $name] setDoNotTouch 1
  }
}

# The builder balances each twin against its root gate on the placement
# estimate, through a chain of buffers ahead of the twin. The twin's few
# registers lie far apart, and routing lengthens their wires more than the
# gated branch's: on routed run 009 the core's twin came 0.26 ns later on
# average and set the domain's skew. Once clk_core's gated branch has its own
# levels (flow/clock_tree.tcl) it comes some 1.1 ns earlier than the builder
# had balanced it. After the trees on the placement estimate, and again on
# the global routes, the later branches' chains lose buffers next to their
# gate while that brings the mean arrivals of a domain closer.
proc port_clock_mean {gate} {
  set sinks [scan_clock_sinks [list [[scan_clock_output $gate] getNet]]]
  if {[llength $sinks] == 0} {
    error "port clock: no register behind [$gate getName]"
  }
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [scan_clock_arrival $sink]}]
  }
  list [llength $sinks] [expr {$total / [llength $sinks]}]
}

# The buffer that feeds a gate's clock input alone, if there is one
proc port_clock_chain_end {gate} {
  set net [[$gate findITerm CLK] getNet]
  set sinks 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$sinks != 1 || $driver eq "NULL"} {
    return "NULL"
  }
  set master [[$driver getMaster] getName]
  if {![scan_clock_is_repeater $master] || [scan_clock_is_inverter $master] || [$driver isDoNotTouch]} {
    return "NULL"
  }
  return $driver
}

proc port_clock_balance {estimate} {
  set ::block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp {__sdlclkp_\d+$} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      set mux "NULL"
      for {set hops 0} {$hops < 100 && $net ne "NULL"} {incr hops} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL"} {
          break
        }
        if {[regexp {__mux2i?_} [[$driver getMaster] getName]]} {
          set mux $driver
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$mux eq "NULL"} {
        error "port clock: no scan mux ahead of [$inst getName]"
      }
      dict lappend domains [scan_clock_domain $mux] $inst
    }
  }
  dict for {domain gates} $domains {
    # The branch with the most registers is the reference
    set reference ""
    set most 0
    foreach gate $gates {
      lassign [port_clock_mean $gate] count mean
      if {$count > $most} {
        set most $count
        set reference $gate
        set target $mean
      }
    }
    foreach gate $gates {
      if {$gate eq $reference} {
        continue
      }
      lassign [port_clock_mean $gate] count mean
      for {set removed 0} {$removed < 20} {incr removed} {
        set buffer [port_clock_chain_end $gate]
        if {$buffer eq "NULL"} {
          break
        }
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        set above [[$buffer findITerm A] getNet]
        set before [scan_clock_arrival $clock_pin]
        $clock_pin disconnect
        $clock_pin connect $above
        estimate_parasitics $estimate
        set gain [expr {$before - [scan_clock_arrival $clock_pin]}]
        if {$mean - $target < $gain / 2.0} {
          $clock_pin disconnect
          $clock_pin connect $net
          estimate_parasitics $estimate
          break
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set mean [expr {$mean - $gain}]
        puts [format "port clock: %s, a chain buffer out, %.3f ns earlier" [$gate getName] $gain]
      }
      lassign [port_clock_mean $gate] count mean

      # An early branch gets clock buffers ahead of its gate, one at a time,
      # while each brings its mean closer to the reference's. With own trees
      # on both link branches the twin's short trunk came 0.4 to 0.55 ns
      # early, which set the domain's skew.
      for {set added 0} {$added < 10 && $target - $mean > $::env(PORT_CLOCK_BALANCE_MARGIN)} {incr added} {
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        set index 0
        while {[$::block findInst port_clock_delay_[incr index]] ne "NULL"} {}
        lassign [scan_clock_centre $gate] x y
        set cell [scan_clock_cell $::env(PORT_CLOCK_DELAY_CELL) port_clock_delay_$index \
          [scan_clock_clear $x [expr {$y + 3.0}]] [list $clock_pin]]
        [$cell findITerm A] connect $net
        estimate_parasitics $estimate
        set after [lindex [port_clock_mean $gate] 1]
        if {$after - $target > $target - $mean} {
          set cell_net [[scan_clock_output $cell] getNet]
          $clock_pin disconnect
          $clock_pin connect $net
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $cell_net
          estimate_parasitics $estimate
          break
        }
        puts [format "port clock: %s, a delay buffer in, %.3f ns later" [$gate getName] [expr {$after - $mean}]]
        set mean $after
      }
      puts [format "port clock: %s, %s, mean arrival %.3f ns against %.3f ns at %s" $domain [$gate getName] \
        $mean $target [$reference getName]]
    }
  }
}
