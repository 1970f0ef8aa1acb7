# ctf functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 9.980 [get_ports clk_core]
create_clock -name clk_fe0 -period 12.475 [get_ports clk_fe0]
create_clock -name clk_fe1 -period 12.475 [get_ports clk_fe1]
create_clock -name clk_mrg -period 12.475 [get_ports clk_mrg]

set_clock_uncertainty -setup 0.2994 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3743 [get_clocks {clk_fe0 clk_fe1 clk_mrg}]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_core clk_fe0 clk_fe1 clk_mrg}]

# Mode
# test_mode = 0 puts the functional clock on every scan mux and frees the
# synchronized resets; scan_en = 0 keeps every register on its functional input.
# Both are static in this mode, and clk_scan reaches no register.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/ctf_environment.sdc

# Link group 0
set fe0_clock [at_mean_arrival clk_fe0]
set_input_delay {*}$fe0_clock -max 5.6 [get_ports fe0_*]
set_input_delay {*}$fe0_clock -min 0.0 [get_ports fe0_*]

# Link group 1
set fe1_clock [at_mean_arrival clk_fe1]
set_input_delay {*}$fe1_clock -max 5.6 [get_ports fe1_*]
set_input_delay {*}$fe1_clock -min 0.0 [get_ports fe1_*]

# Merger output
set mrg_clock [at_mean_arrival clk_mrg]
set_output_delay {*}$mrg_clock -max 6.2 [get_ports {mrg_valid mrg_data[*]}]
set_output_delay {*}$mrg_clock -min 0.0 [get_ports {mrg_valid mrg_data[*]}]

# mrg_ready comes from a register of the merger on clk_mrg, over the same
# distance as mrg_valid and mrg_data, so it gets the merger's own 6.2 ns.
set_input_delay {*}$mrg_clock -max 6.2 [get_ports mrg_ready]
set_input_delay {*}$mrg_clock -min 0.0 [get_ports mrg_ready]

# Pass-through
set_input_delay {*}$mrg_clock -max 6.8 [get_ports {pt_in_data[*] pt_in_ctrl[*]}]
set_input_delay {*}$mrg_clock -min 0.0 [get_ports {pt_in_data[*] pt_in_ctrl[*]}]
set_output_delay {*}$mrg_clock -max 5.0 [get_ports {pt_out_data[*] pt_out_ctrl[*]}]
set_output_delay {*}$mrg_clock -min 0.0 [get_ports {pt_out_data[*] pt_out_ctrl[*]}]

# Clock stop and resets
source constraints/ctf_async.sdc

# Scan ports
# The chains hold still in this mode, so nothing outside drives scan_in or
# reads scan_out. Bound them to one core period so that the chain ends stay
# constrained.
set_max_delay 9.980 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 9.980 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# Crossings
# Every path between two functional clocks ends at a synchronizer, or at data
# that is held stable until a synchronized qualifier lets it be read. Bound each
# to one core period, the shorter period of every pair, so that Gray-coded bits
# arrive in the order they left and held data settles before its qualifier.
# Hold is not checked between these unrelated clocks.

# Link group 0 and core: FIFO pointers and words, request channel tags and held
# data, heartbeat, acknowledge and hold, peer resets
set_max_delay 9.980 -ignore_clock_latency -from [get_clocks clk_fe0] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fe0] -to [get_clocks clk_core]
set_max_delay 9.980 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe0]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe0]

# Link group 1 and core: the same crossings as group 0
set_max_delay 9.980 -ignore_clock_latency -from [get_clocks clk_fe1] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fe1] -to [get_clocks clk_core]
set_max_delay 9.980 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe1]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe1]

# Core and merger: tracklet buffer Gray pointers and peer resets. The SRAMs are
# written on clk_core and read on clk_mrg, and the path through the array is
# inside the macros, untimed.
set_max_delay 9.980 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mrg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mrg]
set_max_delay 9.980 -ignore_clock_latency -from [get_clocks clk_mrg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_mrg] -to [get_clocks clk_core]
