# Pad-row cluster and tracklet finder: the specification's limits
kind = "block"
kit = "sky130hd"

# twice the planned 90,000 placed cells, since synthesis settings alone move the count by half
cells = 180000

# Slow corner for setup, recovery and everything else, fast corner for hold too
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

# Functional clocks, 3% setup and 50 ps hold uncertainty
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.980
uncertainty_ns = [0.050, 0.2994]

[[timing.clock]]
name = "clk_fe0"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.050, 0.3743]

[[timing.clock]]
name = "clk_fe1"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.050, 0.3743]

[[timing.clock]]
name = "clk_mrg"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.050, 0.3743]

# Scan shift
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.050, 1.200]

# Link groups
[[timing.port]]
name = "fe0_*"
modes = ["func"]
input_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "fe1_*"
modes = ["func"]
input_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Far finder's bus
[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 6.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Merger output
[[timing.port]]
name = "mrg_*"
modes = ["func"]
output_ns = [0.0, 6.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Throughput of the sustained workload
[[goal]]
figure = "bench_bin_cycles"
max = 16
