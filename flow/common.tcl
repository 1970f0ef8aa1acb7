# Shared by the layout stages

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(THREADS)

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(PNR_SC_LEF)
  read_lef $::env(SRAM_LEF)
  read_liberty $::env(SLOW_LIB)
  read_liberty $::env(SRAM_LIB)
}

proc load_stage {name} {
  read_libraries
  read_db $::results/$name.odb
}

# From the clock tree on, hold is repaired at the fast corner. The SRAM has
# a typical view only, which stands in at both corners.
proc load_stage_corners {name} {
  define_corners slow fast
  read_lef $::env(TECH_LEF)
  read_lef $::env(PNR_SC_LEF)
  read_lef $::env(SRAM_LEF)
  read_liberty -corner slow $::env(SLOW_LIB)
  read_liberty -corner slow $::env(SRAM_LIB)
  read_liberty -corner fast $::env(FAST_LIB)
  read_liberty -corner fast $::env(SRAM_LIB)
  read_db $::results/$name.odb
}

# Timing at the slow corner. The constraints carry the uncertainty and the
# on-chip variation (5% on cells and nets, 10% on the SRAM's own arcs).
proc setup_timing {} {
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Behind the clock tree the port budgets count from the tree's mean arrival.
# The scan enable is left free, so that the shift paths are timed too and
# get hold repair.
proc setup_timing_propagated {} {
  set ::clock_tree_built 1
  set_mode func
  setup_timing
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
}

# The shift mode beside the functional one, at both corners. While shifting,
# clk_scan drives every tree through the scan muxes, so the crossings of the
# functional mode become paths of one clock between trees of different
# insertion, and the chain ends meet the scan ports; only this mode's hold
# checks see them. Commands stay in the functional mode. The SRAM's typical
# view serves both corners, as in load_stage_corners.
proc add_shift_mode {} {
  set_mode shift
  define_scene shift_slow -mode shift -liberty [list [file tail [file rootname $::env(SLOW_LIB)]] \
    [sram_library_name]]
  define_scene shift_fast -mode shift -liberty [list [file tail [file rootname $::env(FAST_LIB)]] \
    [sram_library_name]]
  read_sdc $::env(SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_mode func
}

proc sram_library_name {} {
  foreach library [get_libs *] {
    if {[string match "$::env(SRAM_NAME)*" [get_name $library]]} {
      return [get_name $library]
    }
  }
  error "no library of $::env(SRAM_NAME) is read"
}

# Slew and capacitance repair on every net. test_mode is held by case
# analysis in both modes, so repair takes its net for a constant and leaves
# it alone, yet it runs across the die to every scan mux, root gate and reset
# bypass: sign-off found 4 ns of slew on it at ss. Its case is lifted for the
# repair alone, in the functional mode, where it stands at 0.
proc repair_design_all_nets {} {
  unset_case_analysis [get_ports test_mode]
  repair_design -max_utilization $::env(MAX_REPAIR_UTILIZATION)
  set_case_analysis 0 [get_ports test_mode]
}

# Worst setup slack, total negative slack and failing endpoints of each
# clock, and of the reset recovery checks (path group asynchronous)
proc report_clock_slack {file} {
  set out [open $file w]
  puts $out [format "%-14s %9s %10s %8s %9s %8s" group wns_ns tns_ns failing hold_ns failing]
  set groups {}
  foreach clock [get_clocks *] {
    lappend groups [get_name $clock]
  }
  lappend groups asynchronous
  foreach group $groups {
    set row [list $group]
    foreach delay {max min} {
      set wns "-"
      set tns 0.0
      set failing 0
      if {[sta::is_path_group_name $group]} {
        set worst [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1]
        if {[llength $worst] > 0} {
          set wns [format "%.3f" [sta::time_sta_ui [[lindex $worst 0] slack]]]
        }
        foreach path [find_timing_paths -path_group $group -path_delay $delay \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
          set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}]
          incr failing
        }
      }
      lappend row $wns $tns $failing
    }
    lassign $row name wns tns failing hold_wns hold_tns hold_failing
    puts $out [format "%-14s %9s %10.3f %8d %9s %8d" $name $wns $tns $failing $hold_wns $hold_failing]
  }
  close $out
}

proc report_stage {name} {
  report_clock_slack $::reports/${name}_clocks.rpt
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $::reports/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 1 -digits 3 > $::reports/${name}_hold.rpt
  report_design_area > $::reports/${name}_area.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::reports/${name}_electrical.rpt
  if {"shift_slow" in [lmap scene [sta::scenes] {$scene name}]} {
    report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 3 \
      -endpoint_path_count 1 -digits 3 > $::reports/${name}_shift_hold.rpt
  }
}
