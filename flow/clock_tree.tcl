# Own upper levels of clk_core's tree, split from the top down

# The tree builder joins its leaf buffers in twos, one clkbuf_8 or clkbuf_16
# a level at 0.35 to 0.5 ns each at ss: clk_core's registers sat nine to
# eleven levels below the root gate (run 009). Above the builder's leaf
# buffers the tree is rebuilt here from clock inverters, which take 0.1 to
# 0.45 ns a level. From the top, the leaf buffers are cut into parts of
# equal count, halves across the longer side of their box, in twos where the
# wires are long and in fours below, so that every path passes the same
# number of levels. Each bottom group gets an inverter at its middle and
# each higher node inverters at the middle of its children's box, which
# gives its branches lengths as near equal as the box allows; branches that
# together load one inverter over the limit are shared out among several,
# side by side. The count of inversions down to the registers is even.
#
# The root gate then stands beside its scan mux at the clock pin and drives
# a trunk of its own to the top node (own_tree_gate_trunks), so that its
# light load keeps it fast and the trunk's last stage drives the top
# inverters; the port's trunk feeds the twin alone. With no offset the gate
# stays beside the top node behind a clkbuf_16, since its own edge into the
# top inverters read 0.40 ns at ss (run 010's trials).
#
# The leaf buffers can be replaced by clock inverters (OWN_TREE_LEAF), which
# saves a level; on run 010's trials that loaded single branches to 0.45 to
# 0.57 pF and read 0.44 ns of slew, so the buffers stay.

proc own_tree_pin_cap {iterm} {
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::own_tree_caps($key)]} {
    set pins [get_lib_pins -quiet "*/$key"]
    if {[llength $pins] == 0} {
      error "own tree: no library pin $key"
    }
    set ::own_tree_caps($key) [get_property [lindex $pins 0] capacitance]
  }
  return $::own_tree_caps($key)
}

proc own_tree_master_cap {master_name pin} {
  set pins [get_lib_pins -quiet "*/$master_name/$pin"]
  if {[llength $pins] == 0} {
    error "own tree: no library pin $master_name/$pin"
  }
  get_property [lindex $pins 0] capacitance
}

# Length of a rectilinear spanning tree over points {x y}
proc own_tree_wire {points} {
  if {[llength $points] < 2} {
    return 0.0
  }
  set first [lindex $points 0]
  set outside [lrange $points 1 end]
  set best {}
  foreach point $outside {
    lappend best [expr {abs([lindex $point 0] - [lindex $first 0]) + abs([lindex $point 1] - [lindex $first 1])}]
  }
  set total 0.0
  while {[llength $outside] > 0} {
    set index 0
    set shortest [lindex $best 0]
    for {set k 1} {$k < [llength $best]} {incr k} {
      if {[lindex $best $k] < $shortest} {
        set shortest [lindex $best $k]
        set index $k
      }
    }
    set total [expr {$total + $shortest}]
    set added [lindex $outside $index]
    set outside [lreplace $outside $index $index]
    set best [lreplace $best $index $index]
    for {set k 0} {$k < [llength $outside]} {incr k} {
      set point [lindex $outside $k]
      set distance [expr {abs([lindex $point 0] - [lindex $added 0]) + abs([lindex $point 1] - [lindex $added 1])}]
      if {$distance < [lindex $best $k]} {
        lset best $k $distance
      }
    }
  }
  return $total
}

# Nodes are {iterm x y cap}
proc own_tree_middle {nodes} {
  set sx 0.0
  set sy 0.0
  foreach node $nodes {
    set sx [expr {$sx + [lindex $node 1]}]
    set sy [expr {$sy + [lindex $node 2]}]
  }
  scan_clock_clear [expr {$sx / [llength $nodes]}] [expr {$sy / [llength $nodes]}]
}

# Leaf buffers (cells of the tree that drive no other cell of it) and the
# sinks on higher nets, and the cells above them, below one root net
proc own_tree_collect {root_net} {
  set upper {}
  set leaves {}
  set todo [list $root_net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [scan_clock_output $inst]
      if {![scan_clock_is_repeater $master] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend leaves $iterm
        continue
      }
      if {[scan_clock_is_inverter $master]} {
        error "own tree: inverter [$inst getName] below [$root_net getName]"
      }
      set below [$output getNet]
      set repeaters 0
      foreach sink [$below getITerms] {
        if {![$sink isOutputSignal] && [scan_clock_is_repeater [[[$sink getInst] getMaster] getName]]} {
          incr repeaters
        }
      }
      if {$repeaters > 0} {
        lappend upper $inst
        lappend todo $below
      } else {
        lappend leaves $iterm
      }
    }
  }
  list $upper $leaves
}

# Parts of equal count: halves across the longer side of the nodes' box,
# halved again for four
proc own_tree_parts {nodes count} {
  if {$count <= 1 || [llength $nodes] < 2} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $nodes]
  set cut [expr {[llength $sorted] / 2}]
  concat [own_tree_parts [lrange $sorted 0 [expr {$cut - 1}]] [expr {$count / 2}]] \
    [own_tree_parts [lrange $sorted $cut end] [expr {$count / 2}]]
}

# The split tree from the top, one fan-out a level: {group NODES} or
# {node CHILD ...}
proc own_tree_split {nodes fanouts} {
  if {[llength $fanouts] == 0 || [llength $nodes] < 2} {
    return [list group $nodes]
  }
  set rest [lrange $fanouts 1 end]
  set children {}
  foreach part [own_tree_parts $nodes [lindex $fanouts 0]] {
    if {[llength $part] > 0} {
      lappend children [own_tree_split $part $rest]
    }
  }
  list node {*}$children
}

proc own_tree_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Builds a split tree's inverters bottom up. Returns the input pins that the
# node's parent drives, with the node's point. The height counts levels from
# the bottom group (1) up. A node stands at the middle of its children's box,
# which gives its branches lengths as near equal as the box allows.
proc own_tree_make {tree tag height} {
  set inverter $::env(OWN_TREE_INVERTER)
  set input_cap [own_tree_master_cap $inverter A]
  if {[lindex $tree 0] eq "group"} {
    set nodes [lindex $tree 1]
    set point [own_tree_middle $nodes]
    set index [incr ::own_tree_index($tag,$height)]
    set inst [scan_clock_cell $inverter own_tree_${tag}_${height}_$index $point \
      [lmap node $nodes {lindex $node 0}]]
    set points [list $point {*}[lmap node $nodes {lrange $node 1 2}]]
    set load [expr {[tcl::mathop::+ 0.0 {*}[lmap node $nodes {lindex $node 3}]] \
      + [own_tree_wire $points] * $::env(OWN_TREE_WIRE_CAP)}]
    lappend ::own_tree_loads($tag,$height) $load
    return [list [list [$inst findITerm A]] $point]
  }
  set children {}
  foreach child [lrange $tree 1 end] {
    lappend children [own_tree_make $child $tag [expr {$height - 1}]]
  }
  set xs [lmap child $children {lindex $child 1 0}]
  set ys [lmap child $children {lindex $child 1 1}]
  set point [scan_clock_clear \
    [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
  set branches {}
  foreach child $children {
    lassign $child pins child_point
    lappend branches [list [expr {[llength $pins] * $input_cap \
      + [own_tree_distance $point $child_point] * $::env(OWN_TREE_WIRE_CAP)}] $pins]
  }
  # Branches packed into as few inverters as the load limit allows, the
  # heaviest first
  set drivers {}
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    lassign $branch load pins
    set placed 0
    for {set k 0} {$k < [llength $drivers]} {incr k} {
      lassign [lindex $drivers $k] total driven
      if {$total + $load <= $::env(OWN_TREE_MAX_LOAD)} {
        lset drivers $k [list [expr {$total + $load}] [concat $driven $pins]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend drivers [list $load $pins]
    }
  }
  set inputs {}
  foreach driver $drivers {
    lassign $driver load driven
    set index [incr ::own_tree_index($tag,$height)]
    set inst [scan_clock_cell $inverter own_tree_${tag}_${height}_$index $point $driven]
    lappend ::own_tree_loads($tag,$height) $load
    lappend inputs [$inst findITerm A]
  }
  if {[llength $drivers] > 1} {
    incr ::own_tree_doubled($tag)
  }
  return [list $inputs $point]
}

proc own_tree_build {gate tag fanouts} {
  set root_net [[scan_clock_output $gate] getNet]
  lassign [own_tree_collect $root_net] upper leaves
  if {[llength $upper] == 0} {
    puts "own tree: $tag, [llength $leaves] leaves and no levels above them, kept"
    return 0
  }
  set old_nets [lmap inst $upper {[scan_clock_output $inst] getNet}]
  set nodes {}
  set direct 0
  set leaf_master $::env(OWN_TREE_LEAF)
  set swapped 0
  foreach iterm $leaves {
    set inst [$iterm getInst]
    if {![scan_clock_is_repeater [[$inst getMaster] getName]]} {
      incr direct
    } elseif {$leaf_master ne "" && [[$inst getMaster] getName] ne $leaf_master} {
      # The leaf buffer gives way to a clock inverter of its own place
      set output [[scan_clock_output $inst] getNet]
      set name [$inst getName]
      set point [scan_clock_centre $inst]
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $leaf_master] $name]
      scan_clock_move $inst $point
      $inst setPlacementStatus PLACED
      [scan_clock_output $inst] connect $output
      set iterm [$inst findITerm A]
      incr swapped
    }
    $iterm disconnect
    lappend nodes [list $iterm {*}[scan_clock_centre [$iterm getInst]] [own_tree_pin_cap $iterm]]
  }
  foreach inst $upper {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  # The fan-outs from the top, the bottom groups taking what is left; the
  # count of inverters on each path must be even
  set depth [llength $fanouts]
  set inversions [expr {$depth + 1 + ($leaf_master ne "" && [scan_clock_is_inverter $leaf_master])}]
  if {$inversions % 2 != 0} {
    error "own tree: $tag would see its clock inverted behind [expr {$depth + 1}] levels"
  }
  set tree [own_tree_split $nodes $fanouts]
  array unset ::own_tree_index $tag,*
  array unset ::own_tree_loads $tag,*
  set ::own_tree_doubled($tag) 0
  lassign [own_tree_make $tree $tag [expr {$depth + 1}]] top_pins top_point

  # The gate beside the top node, at the RTL's size, which the builder had
  # cut for its light load
  scan_clock_move $gate [scan_clock_clear [expr {[lindex $top_point 0] - 6.0}] [lindex $top_point 1]]
  $gate swapMaster [[ord::get_db] findMaster $::env(OWN_TREE_GATE)]
  # A buffer beside the gate drives the top inverters: the gate's own edge
  # into two of them read 0.40 ns at ss on the routed layout
  set buffer [scan_clock_cell $::env(OWN_TREE_GATE_BUFFER) own_tree_${tag}_root $top_point $top_pins]
  [$buffer findITerm A] connect $root_net
  lappend ::own_tree_roots [list $gate $tag $top_point]
  set report {}
  for {set height [expr {$depth + 1}]} {$height >= 1} {incr height -1} {
    set loads $::own_tree_loads($tag,$height)
    lappend report [format "%d at %.3f pF at most" [llength $loads] [tcl::mathfunc::max {*}$loads]]
  }
  puts [format "own tree: %s, %d old cells, %d leaves (%d sinks without a leaf buffer, %d leaf buffers made inverters), %d levels, top at (%.0f, %.0f), %d doubled nodes: %s" \
    $tag [llength $upper] [llength $leaves] $direct $swapped [expr {$depth + 1}] {*}$top_point \
    $::own_tree_doubled($tag) [join $report ", "]]
  return [expr {$depth + 1}]
}

proc own_tree_late {inst} {
  set latest -1e30
  foreach sink [scan_clock_sinks [list [[scan_clock_output $inst] getNet]]] {
    set latest [expr {max($latest, [scan_clock_arrival $sink])}]
  }
  return $latest
}

# A master swap that keeps the cell's protection from repairs
proc own_tree_swap {inst name} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $name]
  $inst setDoNotTouch $kept
}

# Slew at the far end of an inverter's net, where its loads see it
proc own_tree_load_slew {inst} {
  set output [scan_clock_output $inst]
  set slew [get_property [scan_clock_pin $output] slew_max]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [scan_clock_pin $iterm] slew_max])}]
    }
  }
  return $slew
}

# Early branches take smaller inverters, level by level from the top, while
# that keeps their registers no later than the latest of the gate and the
# edge at the inverter's loads within the slew limit
proc own_tree_even {tag levels {parasitics -placement}} {
  set family $::env(OWN_TREE_INVERTERS)
  for {set k 0} {$k < [llength $family] - 1} {incr k} {
    set smaller([lindex $family $k]) [lindex $family [expr {$k + 1}]]
    set larger([lindex $family [expr {$k + 1}]]) [lindex $family $k]
  }
  set swaps 0
  for {set level $levels} {$level >= 1} {incr level -1} {
    set drivers {}
    for {set index 1} {1} {incr index} {
      set inst [$::block findInst own_tree_${tag}_${level}_$index]
      if {$inst eq "NULL"} {
        break
      }
      lappend drivers $inst
    }
    for {set round 0} {$round < 4} {incr round} {
      estimate_parasitics $parasitics
      set target -1e30
      foreach inst $drivers {
        set late($inst) [own_tree_late $inst]
        set target [expr {max($target, $late($inst))}]
      }
      set tried {}
      foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {$target - $late($inst) > $::env(OWN_TREE_EVEN) && [info exists smaller($master)]} {
          own_tree_swap $inst $smaller($master)
          lappend tried $inst
        }
      }
      if {[llength $tried] == 0} {
        break
      }
      estimate_parasitics $parasitics
      set kept 0
      foreach inst $tried {
        set slew [own_tree_load_slew $inst]
        if {[own_tree_late $inst] > $target || $slew > $::env(OWN_TREE_MAX_SLEW)} {
          own_tree_swap $inst $larger([[$inst getMaster] getName])
        } else {
          incr kept
        }
      }
      incr swaps $kept
      if {$kept == 0} {
        break
      }
    }
  }
  estimate_parasitics $parasitics
  return $swaps
}

# Every own tree evened again, on the given parasitics
proc own_tree_even_all {parasitics} {
  set ::block [ord::get_db_block]
  set levels [dict create]
  foreach inst [$::block getInsts] {
    if {[regexp {^own_tree_(.+)_([0-9]+)_[0-9]+$} [$inst getName] -> tag level]} {
      if {![dict exists $levels $tag] || [dict get $levels $tag] < $level} {
        dict set levels $tag $level
      }
    }
  }
  dict for {tag count} $levels {
    set swaps [own_tree_even $tag $count $parasitics]
    puts "own tree: $tag, $swaps inverters made smaller on early branches ($parasitics)"
  }
}

# The gates of the listed clocks whose branches hold at least the given
# count of registers and SRAM clock pins, each with its port's fan-outs. A
# twin with fewer keeps the builder's tree, and port_clock_balance later
# takes buffers out of the delay chain ahead of whichever branch is late.
proc own_trees {} {
  set ::block [ord::get_db_block]
  set ::scan_clock_cells {}
  scan_clock_floorplan
  set ports [dict keys $::env(OWN_TREE_FANOUTS)]
  set ::own_tree_roots {}
  set branches {}
  foreach inst [$::block getInsts] {
    if {![regexp {__sdlclkp_\d+$} [[$inst getMaster] getName]]} {
      continue
    }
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
      error "own tree: no scan mux ahead of [$inst getName]"
    }
    set domain [scan_clock_domain $mux]
    if {$domain ni $ports} {
      continue
    }
    set count [llength [scan_clock_sinks [list [[scan_clock_output $inst] getNet]]]]
    lappend branches [list $domain $count $inst]
  }
  foreach port $ports {
    set built 0
    foreach branch [lsort -integer -decreasing -index 1 $branches] {
      lassign $branch domain count gate
      if {$domain ne $port || $count < $::env(OWN_TREE_MIN_SINKS)
          || $built >= [dict get $::env(OWN_TREE_BRANCHES) $port]} {
        continue
      }
      set tag ${port}_$built
      set levels [own_tree_build $gate $tag [dict get $::env(OWN_TREE_FANOUTS) $port]]
      if {$levels > 0} {
        set swaps [own_tree_even $tag $levels]
        puts "own tree: $tag, $swaps inverters made smaller on early branches"
      }
      incr built
    }
    if {$built == 0} {
      error "own tree: no branch of $port holds $::env(OWN_TREE_MIN_SINKS) sinks"
    }
  }
  foreach name $::scan_clock_cells {
    [$::block findInst $name] setDoNotTouch 1
  }
}

# The root gate beside its scan mux at the clock pin, where it drives a
# trunk of its own to the top node in place of the buffer beside it. The
# port's trunk then feeds the twin alone.
proc own_tree_gate_trunks {} {
  set ::block [ord::get_db_block]
  set ::scan_clock_cells {}
  scan_clock_floorplan
  foreach root $::own_tree_roots {
    lassign $root gate tag top_point
    set net [[$gate findITerm CLK] getNet]
    set mux "NULL"
    for {set hops 0} {$hops < 20 && $net ne "NULL"} {incr hops} {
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
      error "own tree: no scan mux ahead of [$gate getName]"
    }
    set buffer [$::block findInst own_tree_${tag}_root]
    set top_net [[scan_clock_output $buffer] getNet]
    set loads {}
    foreach iterm [$top_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    # The tree's cells are kept from repairs; they are freed for the rewiring
    # and kept again after it
    set kept [lmap iterm $loads {$iterm getInst}]
    foreach inst [concat $kept [list $buffer $gate]] {
      $inst setDoNotTouch 0
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $top_net
    lassign [scan_clock_centre $mux] mux_x mux_y
    set gate_point [scan_clock_clear $mux_x [expr {$mux_y - $::env(OWN_TREE_GATE_OFFSET)}]]
    scan_clock_move $gate $gate_point
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[scan_clock_output $mux] getNet]

    # Clock inverters evenly spaced at no more than the trunk step, the first
    # a buffer over an odd count, as in the ports' trunks
    set way [scan_clock_way $gate_point $top_point]
    set length [scan_clock_way_length $way]
    set segments [expr {max(1, int(ceil($length / double($::env(PORT_CLOCK_STEP)))))}]
    set nodes $loads
    for {set k [expr {$segments - 1}]} {$k >= 1} {incr k -1} {
      set point [scan_clock_clear {*}[scan_clock_along $way [expr {$length * $k / $segments}]]]
      set next [scan_clock_cell $::env(PORT_CLOCK_INVERTER) own_tree_${tag}_trunk_$k $point $nodes]
      set nodes [list [$next findITerm A]]
    }
    set first_cell [expr {$segments % 2 ? $::env(PORT_CLOCK_BUFFER) : $::env(PORT_CLOCK_INVERTER)}]
    set first [scan_clock_cell $first_cell own_tree_${tag}_trunk_0 \
      [scan_clock_clear [lindex $gate_point 0] [expr {[lindex $gate_point 1] - 4.0}]] $nodes]
    [$first findITerm A] connect [[scan_clock_output $gate] getNet]
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
    puts [format "own tree: %s, root gate beside its mux, trunk of %.0f um in %d stages to the top node" \
      $tag $length $segments]
  }
  foreach name $::scan_clock_cells {
    [$::block findInst $name] setDoNotTouch 1
  }
}
