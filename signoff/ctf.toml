include = "signoff/ctf.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder; another run is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/1_synth.v"
def = "$flow/results/final.def"
gds = "$flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctf_shift.sdc"]

# The kit's model prints every access, so the bench uses a quiet one of the
# same timing. The kit's LEF gives the SRAM's inputs no gate area, so the
# flow's run-time copy with 0.06 um2 on each input is the one whose antennas
# are judged.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
lef = "$flow/objects/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and test_mode only selects the scan clock and holds resets off"

# Ports that the specification's limits leave out, and every port while shifting
[[timing.port]]
name = ["mrg_ready"]
modes = ["func"]
input_ns = [0.0, 6.2]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["clk_*", "rst_*", "stop_req_*", "stop_ack_*", "test_mode", "scan_*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["fe0_*", "fe1_*", "pt_in_*", "pt_out_*", "mrg_*"]
modes = ["shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# The SRAMs' 0.04 ns address limit
[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1"]
reason = "the SRAM's Liberty limits its address pins to 0.04 ns, the edge of its tables, which no cell can drive; they are held to the SDC's 0.5 ns design limit instead"

# Clock stop requests from the chip's clock controller
[[crossing]]
scheme = "synchroniser"
from = ["stop_req_core", "stop_req_fe0", "stop_req_fe1", "stop_req_mrg"]
reason = "asynchronous request pins, each taken by a ctf_sync on its domain's free clock, and by the feed's on the core clock for a link"

# Pointers and tags, Gray coded
[[crossing]]
scheme = "synchroniser"
from = ["g_group[*].u_fifo.wr_gray", "g_group[*].u_fifo.rd_gray", "u_tracklet_buffer.wr_gray", "u_tracklet_buffer.rd_gray"]
reason = "Gray pointers of the link FIFOs and the tracklet buffer, one bit changing per push or pop, through ctf_sync_bus"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.g_channel[*].tag", "g_group[*].u_ingest.ack_tag"]
reason = "request channel tags, 2-bit Gray counts, through ctf_sync_bus on the link's free clock and on the core clock"

# Link state seen by the core
[[crossing]]
scheme = "synchroniser"
from = ["g_group[*].u_clock.heartbeat", "g_group[*].u_clock.stop_ack"]
reason = "the link heartbeat toggle and the link acknowledge, levels taken by ctf_sync on the core's free clock"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe0_n", "rst_fe1_n", "rst_mrg_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through a ctf_reset_sync on the domain's free clock"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage", "g_group[*].u_reset.second_stage", "u_mrg_reset.second_stage"]
modes = ["func"]
reason = "peer reset indications: a domain's synchronized reset, released again by a ctf_reset_sync on the receiving side's free clock"

[[crossing]]
scheme = "reset"
from = ["u_feed.g_watch[*].u_watch.hold", "u_feed.g_watch[*].u_watch.lost"]
modes = ["func"]
reason = "the link hold and the lost-clock flag from the core's watcher, each asserted at once and released by a ctf_reset_sync on the link's free clock"

# Held data
[[crossing]]
scheme = "qualified"
from = ["g_group[*].u_fifo.storage"]
reason = "FIFO words, read on the core clock only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_config.g_channel[*].write", "u_config.g_channel[*].address", "u_config.g_channel[*].write_data", "g_group[*].u_ingest.ack_rdata"]
reason = "request channel data, held stable by its sender until the tag that follows it has crossed"
