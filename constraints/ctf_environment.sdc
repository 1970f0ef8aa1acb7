# Drivers, loads, derates and limits shared by every mode of ctf

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only (sky130_sram_2kbyte_1rw1r_32x512_8 at
# TT, 1.8 V, 25 C), and the sign-off corners lie far from it in voltage and
# temperature as well as in process. Their arcs are scaled to each corner by
# the kit's own data: the clock-to-output of its flip-flop
# sky130_fd_sc_hd__dfxtp_1 (first table entry) is 2.10 times its typical
# value at ss_100C_1v60 and 0.615 times at ff_n40C_1v95, the largest and the
# smallest of the kit's cells compared (dfxtp, dlxtp, mux2, buf, clkbuf,
# nand2, inv). The kit's other SRAM, whose views span process only, moves
# 1.10 and 0.90 from typical, which the 10% below keeps. Each corner's
# factor times the 10% of a typical-only view gives the late derate at ss
# and the early one at ff on the macro's delays; the other side keeps the
# plain 10%, which is the pessimistic one there. The late factor scales the
# setup checks too. The hold checks keep the typical view's -0.056 ns, since
# a factor below 1 would shrink a positive requirement. A session with both
# corners loaded (the flow's repair from the clock trees on) takes the late
# factor of ss and the early one of ff.
proc ctf_session_corner {} {
  set names {}
  foreach lib [get_libs sky130_fd_sc_hd__*] {
    lappend names [string range [get_name $lib] 17 end]
  }
  foreach var {::SIGNOFF_CORNER ::env(SIGNOFF_CORNER)} {
    if {[info exists $var]} {
      set corner [set $var]
      if {$names ne [list $corner]} {
        error "ctf_environment.sdc: corner $corner with the cell libraries {$names} loaded"
      }
      return $corner
    }
  }
  if {[llength $names] == 1} { return [lindex $names 0] }
  return ""
}
set ctf_sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
switch -- [ctf_session_corner] {
  ss_100C_1v60 { set ctf_sram_derate [list [expr {0.90}] [expr {2.10 * 1.10}]] }
  tt_025C_1v80 { set ctf_sram_derate [list [expr {0.90}] [expr {1.10}]] }
  ff_n40C_1v95 { set ctf_sram_derate [list [expr {0.615 * 0.90}] [expr {1.10}]] }
  "" { set ctf_sram_derate [list [expr {0.615 * 0.90}] [expr {2.10 * 1.10}]] }
  default { error "ctf_environment.sdc: no SRAM derate for corner [ctf_session_corner]" }
}
set_timing_derate -early -cell_delay [lindex $ctf_sram_derate 0] $ctf_sram_cells
set_timing_derate -late -cell_delay [lindex $ctf_sram_derate 1] $ctf_sram_cells
set_timing_derate -late -cell_check [lindex $ctf_sram_derate 1] $ctf_sram_cells

# The SRAMs' Liberty limits their address pins to 0.04 ns, the edge of its
# tables, which no cell can drive. Hold the whole design, those pins included,
# to the 0.5 ns that the macro allows on its other inputs.
set_max_transition 0.5 [current_design]
