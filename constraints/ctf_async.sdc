# Clock stop handshakes and resets, shared by every mode of ctf

# stop_req_* and rst_*_n change with no relation to any clock of the block, and
# each meets a two-flop synchronizer first (a reset through its clear, which
# also reaches the reset tree behind it). Bound these paths to one core period,
# the shortest functional period, so that a request or reset is seen within
# three destination cycles; hold has no meaning for them.
set_max_delay 9.980 -ignore_clock_latency -from [get_ports {stop_req_* rst_core_n rst_fe0_n rst_fe1_n rst_mrg_n}]
set_false_path -hold -from [get_ports {stop_req_* rst_core_n rst_fe0_n rst_fe1_n rst_mrg_n}]

# stop_ack_* go to the chip's clock controller, which takes them with no
# relation to our clocks. Bound the path from each acknowledge register to its
# pin to one core period, with no hold requirement.
set_max_delay 9.980 -ignore_clock_latency -to [get_ports stop_ack_*]
set_false_path -hold -to [get_ports stop_ack_*]
