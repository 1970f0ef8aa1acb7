# ctf scan shift mode
source /opt/signoff/sdc.tcl

# Clocks
# Only clk_scan runs while shifting. The functional clocks are not created,
# and their ports end at the deselected inputs of the scan muxes.
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]

set_clock_uncertainty -setup 1.200 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.050 [get_clocks clk_scan]

# Mode
# test_mode = 1 puts clk_scan on every clock root, opens the root gates and
# holds the synchronized resets off; scan_en = 1 shifts every chain. Both are
# static while shifting.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/ctf_environment.sdc

# Scan chains
set scan_clock [at_mean_arrival clk_scan]
set_input_delay {*}$scan_clock -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# The tester neither drives the link, merger and pass-through ports nor
# strobes them while shifting, so they have no budget in this mode. Bound them
# to one scan period so that the paths through their registers stay constrained.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {fe0_* fe1_* pt_in_data[*] pt_in_ctrl[*] mrg_ready}]
set_max_delay 40.0 -ignore_clock_latency -to [get_ports {mrg_valid mrg_data[*] pt_out_data[*] pt_out_ctrl[*]}]

# Clock stop and resets
source constraints/ctf_async.sdc
