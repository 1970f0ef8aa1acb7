# Balanced buffer trees for the large reset nets

# Each reset synchronizer's release must reach every register of its domain
# within one cycle (recovery). Timing-driven placement and repair buffer the
# reset behind the synchronizer's test bypass as chains: the core's reset
# reached its far registers through some 45 buffers in series, about 10 ns
# at ss, and small changes elsewhere moved it by more than its margin
# (run 012). Here the old buffers and inverters below the bypass gate go,
# and the pins they reached are split from the top down into parts of equal
# count, halves across the longer side of their box (as the own clock trees
# do), with one buffer at the middle of each bottom group and buffers at the
# middle of each higher node's children. Branches that together load one
# buffer over the limit are shared out among several, side by side, and long
# branches get repeaters. A buffer beside the bypass gate drives the top;
# pins behind an odd count of inverters get a tree of their own behind an
# inverter there.

# The cell whose output reaches the most pins through repeaters: the
# synchronizer's test bypass gate
proc reset_tree_root {prefix} {
  set flop "NULL"
  foreach inst [$::block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first "$prefix.second_stage" $name] == 0} {
      set flop $inst
    }
  }
  if {$flop eq "NULL"} {
    error "reset tree: no register $prefix.second_stage"
  }
  set best "NULL"
  set most 0
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [scan_clock_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [scan_clock_network [$output getNet]] repeaters leaves
    if {[llength $leaves] > $most} {
      set most [llength $leaves]
      set best $inst
    }
  }
  if {$best eq "NULL"} {
    error "reset tree: $prefix.second_stage drives no gate"
  }
  return $best
}

proc reset_tree_pin_cap {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 0.005
  }
  own_tree_pin_cap $iterm
}

# Whether a straight leg crosses an SRAM
proc reset_tree_leg_blocked {a b} {
  lassign $a ax ay
  lassign $b bx by
  foreach box $::scan_clock_macros {
    lassign $box x0 y0 x1 y1
    if {max($ax, $bx) > $x0 && min($ax, $bx) < $x1 && max($ay, $by) > $y0 && min($ay, $by) < $y1} {
      return 1
    }
  }
  return 0
}

# The way a wire takes between two points: the shortest L or Z of straight
# legs that crosses no SRAM, the Z's middle leg running just past an SRAM's
# edge; else through the channel between the SRAM columns nearest the end
proc reset_tree_way {from to} {
  lassign $from fx fy
  lassign $to tx ty
  set candidates [list [list $from [list $fx $ty] $to] [list $from [list $tx $fy] $to]]
  foreach box $::scan_clock_macros {
    lassign $box x0 y0 x1 y1
    foreach y [list [expr {$y0 - 6}] [expr {$y1 + 6}]] {
      lappend candidates [list $from [list $fx $y] [list $tx $y] $to]
    }
    foreach x [list [expr {$x0 - 6}] [expr {$x1 + 6}]] {
      lappend candidates [list $from [list $x $fy] [list $x $ty] $to]
    }
  }
  set best {}
  set shortest 1e30
  foreach way $candidates {
    set blocked 0
    for {set k 1} {$k < [llength $way]} {incr k} {
      if {[reset_tree_leg_blocked [lindex $way [expr {$k - 1}]] [lindex $way $k]]} {
        set blocked 1
        break
      }
    }
    if {!$blocked && [scan_clock_way_length $way] < $shortest} {
      set shortest [scan_clock_way_length $way]
      set best $way
    }
  }
  if {[llength $best] == 0} {
    return [scan_clock_way $from $to]
  }
  return $best
}

# Buffers every RESET_TREE_STEP along the way from a parent's point to a
# child's, nearest the child first, so that no wire of the tree runs much
# longer. Returns the pins and point that the parent then drives.
proc reset_tree_repeat {pins from to tag height} {
  set step $::env(RESET_TREE_STEP)
  for {set k 0} {$k < 20} {incr k} {
    set way [reset_tree_way $from $to]
    set length [scan_clock_way_length $way]
    if {$length <= 1.5 * $step} {
      break
    }
    set point [scan_clock_clear {*}[scan_clock_along $way [expr {$length - $step}]]]
    if {[scan_clock_way_length [reset_tree_way $from $point]] >= $length - $step / 2.0} {
      break
    }
    set index [incr ::reset_tree_index($tag,$height,repeater)]
    set inst [reset_tree_cell $::env(RESET_TREE_BUFFER) reset_tree_${tag}_${height}_repeater_$index \
      $point $pins]
    set pins [list [$inst findITerm A]]
    set to $point
  }
  list $pins $to
}

# Builds a split tree's buffers bottom up, as own_tree_make does for clock
# inverters. Returns the input pins that the node's parent drives, with the
# node's point. A bottom group over the load limit is halved until each part
# is within it.
proc reset_tree_make {tree tag height} {
  set buffer $::env(RESET_TREE_BUFFER)
  set input_cap [own_tree_master_cap $buffer A]
  set limit $::env(RESET_TREE_MAX_LOAD)
  if {[lindex $tree 0] eq "group"} {
    set nodes [lindex $tree 1]
    set point [own_tree_middle $nodes]
    set points [list $point {*}[lmap node $nodes {lrange $node 1 2}]]
    set load [expr {[tcl::mathop::+ 0.0 {*}[lmap node $nodes {lindex $node 3}]] \
      + [own_tree_wire $points] * $::env(OWN_TREE_WIRE_CAP)}]
    if {$load > $limit && [llength $nodes] > 1} {
      set inputs {}
      foreach part [own_tree_parts $nodes 2] {
        lappend inputs {*}[lindex [reset_tree_make [list group $part] $tag $height] 0]
      }
      return [list $inputs $point]
    }
    set index [incr ::reset_tree_index($tag,$height)]
    set inst [reset_tree_cell $buffer reset_tree_${tag}_${height}_$index $point \
      [lmap node $nodes {lindex $node 0}]]
    lappend ::reset_tree_loads($tag,$height) $load
    return [list [list [$inst findITerm A]] $point]
  }
  set children {}
  foreach child [lrange $tree 1 end] {
    lappend children [reset_tree_make $child $tag [expr {$height - 1}]]
  }
  set xs [lmap child $children {lindex $child 1 0}]
  set ys [lmap child $children {lindex $child 1 1}]
  set point [scan_clock_clear \
    [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
  set branches {}
  foreach child $children {
    lassign $child pins child_point
    lassign [reset_tree_repeat $pins $point $child_point $tag $height] pins child_point
    lappend branches [list [expr {[llength $pins] * $input_cap \
      + [scan_clock_way_length [reset_tree_way $point $child_point]] * $::env(OWN_TREE_WIRE_CAP)}] $pins]
  }
  set drivers {}
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    lassign $branch load pins
    set placed 0
    for {set k 0} {$k < [llength $drivers]} {incr k} {
      lassign [lindex $drivers $k] total driven
      if {$total + $load <= $limit} {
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
    set index [incr ::reset_tree_index($tag,$height)]
    set inst [reset_tree_cell $buffer reset_tree_${tag}_${height}_$index $point $driven]
    lappend ::reset_tree_loads($tag,$height) $load
    lappend inputs [$inst findITerm A]
  }
  return [list $inputs $point]
}

# A cell centred on a point, driving the given input pins on a signal net
# of its own; its input is left for the caller
proc reset_tree_cell {master_name name point loads} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "reset tree: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  scan_clock_move $inst $point
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  [scan_clock_output $inst] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::reset_tree_made $inst
  return $inst
}

proc reset_tree_build {prefix tag fanouts} {
  set root [reset_tree_root $prefix]
  set root_net [[scan_clock_output $root] getNet]
  lassign [scan_clock_network $root_net] repeaters leaves
  set old_nets {}
  foreach inst $repeaters {
    set output [scan_clock_output $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend old_nets [$output getNet]
    }
  }
  set parts [dict create 0 {} 1 {}]
  foreach leaf $leaves {
    lassign $leaf iterm parity
    set inst [$iterm getInst]
    dict lappend parts [expr {$parity % 2}] \
      [list $iterm {*}[scan_clock_centre $inst] [reset_tree_pin_cap $iterm]]
    $iterm disconnect
  }
  foreach inst $repeaters {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set root_point [scan_clock_centre $root]
  set ::reset_tree_made {}
  dict for {parity nodes} $parts {
    if {[llength $nodes] == 0} {
      continue
    }
    set part_tag ${tag}_$parity
    array unset ::reset_tree_index $part_tag,*
    array unset ::reset_tree_loads $part_tag,*
    set depth [expr {[llength $fanouts] + 1}]
    lassign [reset_tree_make [own_tree_split $nodes $fanouts] $part_tag $depth] top_pins top_point
    lassign [reset_tree_repeat $top_pins $root_point $top_point $part_tag [expr {$depth + 1}]] \
      top_pins
    set first [expr {$parity ? $::env(RESET_TREE_INVERTER) : $::env(RESET_TREE_ROOT_BUFFER)}]
    set root_cell [reset_tree_cell $first reset_tree_${part_tag}_root \
      [scan_clock_clear [expr {[lindex $root_point 0] + 4.0}] [lindex $root_point 1]] $top_pins]
    set top_pins [list [$root_cell findITerm A]]
    foreach iterm $top_pins {
      $iterm connect $root_net
    }
    set report {}
    for {set height $depth} {$height >= 1} {incr height -1} {
      set loads $::reset_tree_loads($part_tag,$height)
      lappend report [format "%d at %.3f pF at most" [llength $loads] [tcl::mathfunc::max {*}$loads]]
    }
    puts [format "reset tree: %s, %d pins%s, %d levels, top at (%.0f, %.0f): %s" \
      $part_tag [llength $nodes] [expr {$parity ? " behind an inverter" : ""}] $depth \
      {*}$top_point [join $report ", "]]
  }
  reset_tree_slew -placement $::env(RESET_TREE_MAX_SLEW) $::env(RESET_TREE_SLEW_ROUNDS)

  # Cells and nets are kept from later repairs, which would otherwise cut the
  # drivers down and string buffers along the wires
  foreach inst $::reset_tree_made {
    $inst setDoNotTouch 1
    [[scan_clock_output $inst] getNet] setDoNotTouch 1
  }
  puts [format "reset tree: %s, %d old buffers and inverters below %s replaced by %d cells" \
    $tag [llength $repeaters] [$root getName] [llength $::reset_tree_made]]
}

# Slew at the loads of each cell of the tree on the given estimate, whose
# wires go round the SRAMs. A cell over the limit takes the larger buffer;
# at that size, loads spread over more than half a step are halved across the
# longer side of their box with a twin beside it, and close ones get a
# repeater halfway along the way to them.
proc reset_tree_slew {parasitics limit rounds} {
  set step $::env(RESET_TREE_STEP)
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics $parasitics
    set over {}
    foreach inst $::reset_tree_made {
      if {[own_tree_load_slew $inst] > $limit} {
        lappend over $inst
      }
    }
    if {[llength $over] == 0} {
      break
    }
    set sized 0
    set split 0
    set repeated 0
    foreach inst $over {
      set master [[$inst getMaster] getName]
      if {$master eq $::env(RESET_TREE_BUFFER)} {
        $inst swapMaster [[ord::get_db] findMaster $::env(RESET_TREE_ROOT_BUFFER)]
        incr sized
        continue
      }
      set loads {}
      foreach iterm [[[scan_clock_output $inst] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [list $iterm {*}[scan_clock_centre [$iterm getInst]]]
        }
      }
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set index [incr ::reset_tree_index(slew)]
      while {[$::block findInst [$inst getName]_twin_$index] ne "NULL"
          || [$::block findInst [$inst getName]_repeater_$index] ne "NULL"} {
        set index [incr ::reset_tree_index(slew)]
      }
      if {[llength $loads] > 1 && $spread > $step / 2.0} {
        set half [lindex [own_tree_parts $loads 2] 1]
        set twin [reset_tree_cell $master [$inst getName]_twin_$index [scan_clock_centre $inst] \
          [lmap load $half {lindex $load 0}]]
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        incr split
      } else {
        set middle [own_tree_middle $loads]
        set way [reset_tree_way [scan_clock_centre $inst] $middle]
        set point [scan_clock_clear {*}[scan_clock_along $way [expr {[scan_clock_way_length $way] / 2.0}]]]
        set repeater [reset_tree_cell $master [$inst getName]_repeater_$index $point \
          [lmap load $loads {lindex $load 0}]]
        [$repeater findITerm A] connect [[scan_clock_output $inst] getNet]
        incr repeated
      }
    }
    puts "reset tree: round $round, [llength $over] cells over $limit ns at their loads ($parasitics), $sized driven up, $split split, $repeated repeated"
  }
  estimate_parasitics $parasitics
}

# The same on later estimates: the global routes read the tree's loads at
# up to 1.8 times the placement estimate (0.52 against 0.28 ns)
proc reset_tree_repair {parasitics limit rounds} {
  set ::block [ord::get_db_block]
  scan_clock_floorplan
  set ::reset_tree_made {}
  foreach inst [$::block getInsts] {
    if {[string match reset_tree_* [$inst getName]]} {
      lappend ::reset_tree_made $inst
    }
  }
  foreach inst $::reset_tree_made {
    $inst setDoNotTouch 0
    [[scan_clock_output $inst] getNet] setDoNotTouch 0
  }
  reset_tree_slew $parasitics $limit $rounds
  foreach inst $::reset_tree_made {
    $inst setDoNotTouch 1
    [[scan_clock_output $inst] getNet] setDoNotTouch 1
  }
}

# RESET_TREE_FANOUTS: each synchronizer's instance path with its fan-outs
# from the top
proc reset_trees {} {
  set ::block [ord::get_db_block]
  scan_clock_floorplan
  set index 0
  dict for {prefix fanouts} $::env(RESET_TREE_FANOUTS) {
    reset_tree_build $prefix $index $fanouts
    incr index
  }
}
