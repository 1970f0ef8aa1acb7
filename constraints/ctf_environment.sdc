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

# The SRAMs have a typical view only, so their own delays get 10% each way in
# place of the 5% that the characterized cells get.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# The SRAMs' Liberty limits their address pins to 0.04 ns, the edge of its
# tables, which no cell can drive. Hold the whole design, those pins included,
# to the 0.5 ns that the macro allows on its other inputs.
set_max_transition 0.5 [current_design]
