# Own trunks from the functional clock ports to their scan muxes

# The clock pins stand on the north edge and the scan muxes near their
# domains, up to 2.2 mm away. The tree builder buffers that way in hops of
# up to 1.2 mm with an inverter as dummy load, which sign-off read at 0.68 ns
# of slew at ss. Each port gets the same kind of trunk as clk_scan instead.
# Every register of a domain is behind its mux, so the trunk moves the whole
# domain and no skew within it.

proc port_clock_trunk {port_name} {
  set ::block [ord::get_db_block]
  set port [$::block findBTerm $port_name]
  set port_net [$port getNet]

  # The builder's buffers and dummy loads go, the muxes return to the port
  lassign [scan_clock_network $port_net] repeaters leaves
  set pins {}
  foreach leaf $leaves {
    lassign $leaf iterm parity
    set inst [$iterm getInst]
    if {![regexp {__mux2i?_} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A0"} {
      error "$port_name reaches [$inst getName]/[[$iterm getMTerm] getName], which is no scan mux's clock input"
    }
    if {$parity % 2 != 0} {
      error "$port_name reaches [$inst getName] inverted"
    }
    lappend pins $iterm
  }
  if {[llength $pins] == 0} {
    error "$port_name reaches no scan mux"
  }
  set old_nets {}
  foreach inst $repeaters {
    set output [scan_clock_output $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend old_nets [$output getNet]
    }
  }
  foreach iterm $pins {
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

  # Root at the port and repeaters along the channel, evenly spaced at no
  # more than a step; the last one drives the muxes. The wire's own delay is
  # a few picoseconds a segment, so each stage costs its driver's delay
  # into the segment's load, and fewer stages give less insertion.
  set box [$port getBBox]
  set root_point [scan_clock_clear [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
    [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  set xs [lmap iterm $pins {lindex [scan_clock_centre [$iterm getInst]] 0}]
  set ys [lmap iterm $pins {lindex [scan_clock_centre [$iterm getInst]] 1}]
  set target [scan_clock_clear [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set way [scan_clock_way $root_point $target]
  set length [scan_clock_way_length $way]
  set step $::env(PORT_CLOCK_STEP)
  set segments [expr {max(1, int(ceil($length / double($step))))}]
  set points {}
  for {set k 1} {$k < $segments} {incr k} {
    lappend points [scan_clock_clear {*}[scan_clock_along $way [expr {$length * $k / $segments}]]]
  }
  set loads [lmap iterm $pins {scan_clock_pin $iterm}]
  foreach point [lreverse $points] {
    set next [scan_clock_insert $::env(PORT_CLOCK_BUFFER) $loads $point port_clock_${port_name}_repeater]
    set loads [list [scan_clock_pin [$next findITerm A]]]
  }
  scan_clock_insert $::env(PORT_CLOCK_BUFFER) $loads $root_point port_clock_${port_name}_root
  puts [format "port clock: %s, %d old cells removed, %d muxes, way %.0f um, %d repeaters" \
    $port_name [llength $repeaters] [llength $pins] $length [llength $points]]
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
