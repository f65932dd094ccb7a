include = ["signoff/h2dp.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# About 95,000 cells after routing: every tool gets four times its usual time
patience = 4

[files]
synth = "build/h2dp/synth/h2dp_synth.v"
odb = "build/h2dp/final/6_final.odb"
gds = "build/h2dp/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/h2dp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/h2dp_shift.sdc"]

# Committed hand-off views, held to those that make build-views writes from
# the final database
[[rebuilt]]
committed = "views/h2dp_top.lef"
built = "build/h2dp/views/h2dp_top.lef"

[[rebuilt]]
committed = "views/h2dp_top_slow.lib"
built = "build/h2dp/views/h2dp_top_slow.lib"

[[rebuilt]]
committed = "views/h2dp_top_typ.lib"
built = "build/h2dp/views/h2dp_top_typ.lib"

[[rebuilt]]
committed = "views/h2dp_top_fast.lib"
built = "build/h2dp/views/h2dp_top_fast.lib"

[[rebuilt]]
committed = "views/h2dp_top_func.sdc"
built = "build/h2dp/views/h2dp_top_func.sdc"

[[rebuilt]]
committed = "views/h2dp_top_shift.sdc"
built = "build/h2dp/views/h2dp_top_shift.sdc"

# The kit's main rules only, as a release run of this size takes them. The
# extra rules took over an hour on a die of this area.
[decks]
extra_rules = false

# Scan inputs in functional mode, timed against their chain's clock
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Power activity from the 4K60 workload, with clk_rx at the signed-off period
[power]
workload = "test=workload +rx_ns=13.333"

# Reserved request header bits
[[allow]]
what = "unread_input"
names = ["cfg_req_data[24]", "cfg_req_data[25]", "cfg_req_data[26]", "cfg_req_data[27]"]
reason = "bits 27:24 of a request header are reserved and ignored (interface specification, Configuration packets, Request header)"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_rx_n", "rst_link_n"]
reason = "both resets assert asynchronously and release through reset_sync in each domain, whose two stages and release flops the raw reset clears (plan, Resets and crossings)"

[[crossing]]
scheme = "synchroniser"
from = ["u_video_fifo.wr_gray", "u_video_fifo.rd_gray", "u_video_fifo.line_wr_gray", "u_video_fifo.line_rd_gray", "u_audio_fifo.wr_gray", "u_audio_fifo.rd_gray", "u_sdp_fifo.wr_gray", "u_sdp_fifo.rd_gray", "u_timing.cycle_gray", "u_timing.cycle_count[1]"]
reason = "Gray-coded FIFO pointers and the clk_rx cycle counter into two-flop synchronizers; cycle_count[1] is the Gray counter's bit that synthesis merged with the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_acr_crossing.req_toggle", "u_acr_crossing.req_seen", "u_counts_crossing.req_toggle", "u_counts_crossing.req_seen", "u_timing_crossing.req_toggle", "u_timing_crossing.req_seen", "u_align_lost_event.src_toggle", "u_change_event.src_toggle", "u_deskew_fail_event.src_toggle", "u_overflow_event.src_toggle"]
reason = "request and acknowledge toggles of sync_handshake and the event toggles of sync_pulse into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.hdmi_scramble", "u_packet.avmute", "u_deskew.valid", "u_timing.params_valid", "u_flush.flush_req", "u_flush_req_sync.q", "rx_all_locked"]
reason = "quasi-static levels and the flush request and acknowledge into sync_bit; rx_all_locked is the receive lock level, registered in clk_rx ahead of its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_acr_crossing.held", "u_counts_crossing.held", "u_timing_crossing.held"]
reason = "sync_handshake data, held stable until acknowledged and loaded on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_video_fifo.g_line_entry[*].held"]
reason = "line-start entries, written before the line write pointer that publishes them and read only once the synchronized Gray pointer shows them"
