# Clock insertion, skew, recovery and removal of one mode at one corner.
# Run by check_clocks.py, one session per mode and corner, so that no
# corner's delays leak into another's.

set results $::env(RESULTS_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set output $::env(CHECK_REPORT)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CHECK_LIB)
read_liberty $::env(SRAM_LIB)
read_db $results/$::env(CHECK_STAGE).odb

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_FILE)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

set out [open $output w]
puts $out "mode $mode corner $corner stage $::env(CHECK_STAGE)"

# Each register and macro clock pin belongs to the tree of the domain whose
# clock port feeds it. The walk goes back through the tree's buffers and
# gates, and through the functional input of every scan mux (copies that
# repair made included), to a port.
set port_trees {clk_core core clk_fe0 fe0 clk_fe1 fe1 clk_mrg mrg}

proc tree_of {iterm} {
  set visited {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set result "unconnected"
      break
    }
    set key [$net getName]
    if {[info exists ::tree_memo($key)]} {
      set result $::tree_memo($key)
      break
    }
    lappend visited $key
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] == 1 && [dict exists $::port_trees [[lindex $ports 0] getName]]} {
        set result [dict get $::port_trees [[lindex $ports 0] getName]]
      } else {
        set result "undriven"
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set next "NULL"
    if {[string match *__mux2_* $master]} {
      set next [$inst findITerm A0]
    } else {
      foreach pin_name {CLK A} {
        set candidate [$inst findITerm $pin_name]
        if {$candidate ne "NULL"} {
          set next $candidate
          break
        }
      }
    }
    if {$next eq "NULL"} {
      set result "through $master"
      break
    }
    set iterm $next
  }
  foreach key $visited {
    set ::tree_memo($key) $result
  }
  return $result
}

# Latest rising arrival (late, derated) at the pins of each tree, and the
# spread of those arrivals
foreach clock [get_clocks *] {
  set name [get_name $clock]
  array unset latest
  array unset earliest
  array unset latest_pin
  array unset earliest_pin
  array unset count
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_clocks [lmap item [get_property $pin clocks] {get_name $item}]
    if {[lsearch -exact $pin_clocks $name] < 0} {
      continue
    }
    if {[llength $pin_clocks] > 1} {
      puts $out "several_clocks $name [get_full_name $pin] $pin_clocks"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      puts $out "unclocked $name [get_full_name $pin]"
      continue
    }
    set tree [tree_of [sta::sta_to_db_pin $pin]]
    if {![info exists count($tree)]} {
      set count($tree) 0
      set latest($tree) -1e30
      set earliest($tree) 1e30
    }
    incr count($tree)
    if {$arrival > $latest($tree)} {
      set latest($tree) $arrival
      set latest_pin($tree) [get_full_name $pin]
    }
    if {$arrival < $earliest($tree)} {
      set earliest($tree) $arrival
      set earliest_pin($tree) [get_full_name $pin]
    }
  }
  if {[array size count] == 0} {
    puts $out "clock $name pins 0"
    continue
  }
  foreach tree [lsort [array names count]] {
    puts $out [format "clock %s:%s pins %d insertion_ns %.4f earliest_ns %.4f skew_ns %.4f latest_pin %s earliest_pin %s" \
      $name [string map {" " _} $tree] $count($tree) $latest($tree) $earliest($tree) \
      [expr {$latest($tree) - $earliest($tree)}] $latest_pin($tree) $earliest_pin($tree)]
  }
}

# Worst recovery and removal slack of the registers each clock captures
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach {check delay} {recovery max removal min} {
    set paths [find_timing_paths -path_group asynchronous -path_delay $delay \
      -to $clock -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $out "$check $name none"
      continue
    }
    set path [lindex $paths 0]
    puts $out [format "%s %s slack_ns %.4f endpoint %s" $check $name \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
}
close $out
