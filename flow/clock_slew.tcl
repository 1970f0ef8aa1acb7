# Clock slew on the global routes

# The tree's own cells: the builder's buffers, the own tree's inverters and
# the port trunks' stages
proc clock_slew_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[regexp {^(clkbuf_|own_tree_|port_clock_)} [$inst getName]]
        && [regexp {__clk(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc clock_slew_at_loads {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

# A cell of the largest drive whose loads still see too much hands the far
# half of them, along the longer side of their box, to a copy of itself at
# their middle, on the same input net. Both halves keep the level count.
proc clock_slew_split {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [list $load {*}[[$load getInst] getLocation]]
    }
  }
  if {[llength $loads] < 2 || [$net getBTerms] ne ""} {
    return NULL
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  lassign [$inst getLocation] x y
  set loads [lsort -integer -index $axis $loads]
  set own [expr {$axis == 1 ? $x : $y}]
  set half [expr {[llength $loads] / 2}]
  set low [lrange $loads 0 [expr {$half - 1}]]
  set high [lrange $loads $half end]
  set low_mean [expr {[tcl::mathop::+ {*}[lmap load $low {lindex $load $axis}]] / double([llength $low])}]
  set high_mean [expr {[tcl::mathop::+ {*}[lmap load $high {lindex $load $axis}]] / double([llength $high])}]
  set far [expr {abs($low_mean - $own) > abs($high_mean - $own) ? $low : $high}]

  set name [$inst getName]
  for {set index 1} {[$::block findInst ${name}_split_$index] ne "NULL"} {incr index} {}
  set copy [odb::dbInst_create $::block [$inst getMaster] ${name}_split_$index]
  set copy_net [odb::dbNet_create $::block ${name}_split_${index}_net]
  $copy_net setSigType CLOCK
  set input_net [$input getNet]
  set kept [$input_net isDoNotTouch]
  $input_net setDoNotTouch 0
  [$copy findITerm [[$input getMTerm] getName]] connect $input_net
  $input_net setDoNotTouch $kept
  [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach load $far {
    set iterm [lindex $load 0]
    set load_inst [$iterm getInst]
    set kept [$load_inst isDoNotTouch]
    $load_inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $copy_net
    $load_inst setDoNotTouch $kept
  }
  $net setDoNotTouch $net_kept
  $copy_net setDoNotTouch $net_kept
  set mean_x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]))}]
  set mean_y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]))}]
  $copy setLocation $mean_x $mean_y
  $copy setPlacementStatus PLACED
  $copy setDoNotTouch [$inst isDoNotTouch]
  return $copy
}

# Clock cells whose loads see more than the limit on the global routes take
# the next drive up, or, among the cells that the pattern names, are split
# once at the largest, in rounds with the
# touched nets routed again between them. Clock nets round an SRAM are far
# longer routed than the placement estimate that the tree was built on, and
# sign-off's extraction reads their slew at up to 1.36 times the flow's.
# Called inside an incremental global routing session, and leaves one open.
proc clock_slew_repair {limit rounds} {
  set sizes {1 2 4 8 16}
  set resized 0
  set split 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    set over {}
    foreach inst [clock_slew_cells] {
      set slew [clock_slew_at_loads $inst]
      if {$slew > $limit} {
        lappend over [list $inst $slew]
      }
    }
    puts "clock slew repair, round $round: [llength $over] clock cells over [format %.2f $limit] ns"
    if {[llength $over] == 0} {
      break
    }
    foreach entry $over {
      set inst [lindex $entry 0]
      regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> stem size
      set next [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
      set master [expr {$next eq "" ? "NULL" : [[ord::get_db] findMaster $stem$next]}]
      if {$master ne "NULL"} {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch $kept
        incr resized
      } elseif {[regexp $::env(CLOCK_SPLIT_CELLS) [$inst getName]]
          && [clock_slew_split $inst] ne "NULL"} {
        incr split
      }
    }
    global_route -end_incremental
    global_route -start_incremental
  }
  estimate_parasitics -global_routing
  set left {}
  foreach inst [clock_slew_cells] {
    set slew [clock_slew_at_loads $inst]
    if {$slew > $limit} {
      lappend left [format "%s %.3f" [$inst getName] $slew]
    }
  }
  puts "clock slew repair: $resized steps up, $split splits; still over [format %.2f $limit] ns: [llength $left]"
  foreach entry $left {
    puts "  $entry"
  }
  return $left
}
