// Pad-row cluster and tracklet finder: two link ingest paths, eight row
// engines and banks, seven link stages and the tracklet buffer to the merger,
// plus the far finder's pass-through. Each of the four domains has its own
// clock controller and reset synchronizer.
module ctf
  import ctf_pkg::*;
(
  // Link groups
  input  logic                clk_fe0,
  input  logic                rst_fe0_n,
  input  logic                fe0_valid,
  input  logic                fe0_first,
  input  logic [BEAT_W-1:0]   fe0_data,
  input  logic                clk_fe1,
  input  logic                rst_fe1_n,
  input  logic                fe1_valid,
  input  logic                fe1_first,
  input  logic [BEAT_W-1:0]   fe1_data,

  // Core
  input  logic                clk_core,
  input  logic                rst_core_n,

  // Merger output
  input  logic                clk_mrg,
  input  logic                rst_mrg_n,
  output logic                mrg_valid,
  output logic [63:0]         mrg_data,
  input  logic                mrg_ready,

  // Far finder's pass-through
  input  logic [127:0]        pt_in_data,
  input  logic [3:0]          pt_in_ctrl,
  output logic [127:0]        pt_out_data,
  output logic [3:0]          pt_out_ctrl,

  // Clock stop handshakes
  input  logic                stop_req_core,
  output logic                stop_ack_core,
  input  logic                stop_req_fe0,
  output logic                stop_ack_fe0,
  input  logic                stop_req_fe1,
  output logic                stop_ack_fe1,
  input  logic                stop_req_mrg,
  output logic                stop_ack_mrg,

  // Scan
  input  logic                clk_scan,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [31:0]         scan_in,
  output logic [31:0]         scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Clocks and resets
  logic core_clk_free;
  logic core_clk;
  logic core_rst_n;
  logic core_drain;
  logic core_clean;
  logic core_resume;
  logic core_flush;
  logic core_ack;

  logic mrg_clk_free;
  logic mrg_clk;
  logic mrg_rst_n;
  logic mrg_drain;
  logic mrg_clean;
  logic mrg_resume;
  logic mrg_ack;

  logic [GROUPS-1:0] fe_clk_free;
  logic [GROUPS-1:0] fe_clk;
  logic [GROUPS-1:0] fe_rst_n;
  logic [GROUPS-1:0] fe_drain;
  logic [GROUPS-1:0] fe_clean;
  logic [GROUPS-1:0] fe_resume;
  logic [GROUPS-1:0] fe_ack;
  logic [GROUPS-1:0] fe_heartbeat;
  logic [GROUPS-1:0] fe_hold;
  logic [GROUPS-1:0] fe_sub_ack;
  logic [GROUPS-1:0] fe_present;
  logic [GROUPS-1:0] link_present;
  logic [GROUPS-1:0] link_lost;

  logic [GROUPS-1:0] rst_fe_pin_n;
  logic [GROUPS-1:0] stop_req_fe;

  assign rst_fe_pin_n = {rst_fe1_n, rst_fe0_n};
  assign stop_req_fe = {stop_req_fe1, stop_req_fe0};

  ctf_clock_ctrl u_core_clock (
    .clk_in     (clk_core),
    .clk_scan   (clk_scan),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n),
    .stop_req   (stop_req_core),
    .hold       (1'b0),
    .clean      (core_clean),
    .clk_free   (core_clk_free),
    .clk_gated  (core_clk),
    .drain      (core_drain),
    .resume     (core_resume),
    .flush      (core_flush),
    .stop_ack   (core_ack),
    .heartbeat  ()
  );

  ctf_reset_sync u_core_reset (
    .clk        (core_clk_free),
    .rst_in_n   (rst_core_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_n)
  );

  assign stop_ack_core = core_ack;

  ctf_clock_ctrl u_mrg_clock (
    .clk_in     (clk_mrg),
    .clk_scan   (clk_scan),
    .test_mode  (test_mode),
    .rst_n      (mrg_rst_n),
    .stop_req   (stop_req_mrg),
    .hold       (1'b0),
    .clean      (mrg_clean),
    .clk_free   (mrg_clk_free),
    .clk_gated  (mrg_clk),
    .drain      (mrg_drain),
    .resume     (mrg_resume),
    .flush      (),
    .stop_ack   (mrg_ack),
    .heartbeat  ()
  );

  ctf_reset_sync u_mrg_reset (
    .clk        (mrg_clk_free),
    .rst_in_n   (rst_mrg_n),
    .test_mode  (test_mode),
    .rst_out_n  (mrg_rst_n)
  );

  assign stop_ack_mrg = mrg_ack;

  // Peer reset indications, each released on the receiving clock
  logic mrg_clear_core_n;
  logic core_clear_mrg_n;
  logic [GROUPS-1:0] fe_clear_core_n;
  logic [GROUPS-1:0] core_clear_fe_n;

  ctf_reset_sync u_mrg_clear_core (
    .clk        (core_clk_free),
    .rst_in_n   (mrg_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (mrg_clear_core_n)
  );

  ctf_reset_sync u_core_clear_mrg (
    .clk        (mrg_clk_free),
    .rst_in_n   (core_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_clear_mrg_n)
  );

  // Link groups: clock, reset, ingest and FIFO
  logic [GROUPS-1:0]             fifo_rd_en;
  logic [GROUPS-1:0]             fifo_rd_flush;
  logic [GROUPS-1:0][FIFO_W-1:0] fifo_rd_data;
  logic [GROUPS-1:0]             fifo_rd_empty;
  logic [GROUPS-1:0][4:0]        fifo_rd_level;

  logic [GROUPS-1:0][1:0]        chan_req_tag;
  logic [GROUPS-1:0]             chan_req_write;
  logic [GROUPS-1:0][7:0]        chan_req_addr;
  logic [GROUPS-1:0][31:0]       chan_req_wdata;
  logic [GROUPS-1:0][1:0]        chan_ack_tag;
  logic [GROUPS-1:0][31:0]       chan_ack_rdata;

  logic [GROUPS-1:0]             fe_valid_pin;
  logic [GROUPS-1:0]             fe_first_pin;
  logic [GROUPS-1:0][BEAT_W-1:0] fe_data_pin;

  assign fe_valid_pin = {fe1_valid, fe0_valid};
  assign fe_first_pin = {fe1_first, fe0_first};
  assign fe_data_pin = {fe1_data, fe0_data};

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                wr_en;
    logic [FIFO_W-1:0]   wr_data;
    logic                wr_full;

    ctf_clock_ctrl u_clock (
      .clk_in     (g == 0 ? clk_fe0 : clk_fe1),
      .clk_scan   (clk_scan),
      .test_mode  (test_mode),
      .rst_n      (fe_rst_n[g]),
      .stop_req   (stop_req_fe[g]),
      .hold       (fe_hold[g]),
      .clean      (fe_clean[g]),
      .clk_free   (fe_clk_free[g]),
      .clk_gated  (fe_clk[g]),
      .drain      (fe_drain[g]),
      .resume     (fe_resume[g]),
      .flush      (),
      .stop_ack   (fe_ack[g]),
      .heartbeat  (fe_heartbeat[g])
    );

    ctf_reset_sync u_reset (
      .clk        (fe_clk_free[g]),
      .rst_in_n   (rst_fe_pin_n[g]),
      .test_mode  (test_mode),
      .rst_out_n  (fe_rst_n[g])
    );

    ctf_reset_sync u_fe_clear_core (
      .clk        (core_clk_free),
      .rst_in_n   (fe_rst_n[g]),
      .test_mode  (test_mode),
      .rst_out_n  (fe_clear_core_n[g])
    );

    ctf_reset_sync u_core_clear_fe (
      .clk        (fe_clk_free[g]),
      .rst_in_n   (core_rst_n),
      .test_mode  (test_mode),
      .rst_out_n  (core_clear_fe_n[g])
    );

    // The core's finding that this link's clock was lost, released on the
    // link clock once the core sees it again. It comes from a core register,
    // which shifts in scan mode, so test_mode keeps it off the reset pins.
    ctf_reset_sync u_present (
      .clk        (fe_clk_free[g]),
      .rst_in_n   (~link_lost[g] | test_mode),
      .test_mode  (test_mode),
      .rst_out_n  (fe_present[g])
    );

    ctf_ingest #(.GROUP(g)) u_ingest (
      .clk          (fe_clk[g]),
      .clk_free     (fe_clk_free[g]),
      .rst_n        (fe_rst_n[g]),
      .peer_clear_n (core_clear_fe_n[g]),
      .present      (fe_present[g]),
      .drain        (fe_drain[g]),
      .resume       (fe_resume[g]),
      .clean        (fe_clean[g]),
      .fe_valid     (fe_valid_pin[g]),
      .fe_first     (fe_first_pin[g]),
      .fe_data      (fe_data_pin[g]),
      .wr_en        (wr_en),
      .wr_data      (wr_data),
      .wr_full      (wr_full),
      .req_tag      (chan_req_tag[g]),
      .req_write    (chan_req_write[g]),
      .req_addr     (chan_req_addr[g]),
      .req_wdata    (chan_req_wdata[g]),
      .ack_tag      (chan_ack_tag[g]),
      .ack_rdata    (chan_ack_rdata[g])
    );

    ctf_afifo u_fifo (
      .wr_clk          (fe_clk[g]),
      .wr_rst_n        (fe_rst_n[g]),
      .wr_peer_clear_n (core_clear_fe_n[g]),
      .wr_en           (wr_en),
      .wr_data         (wr_data),
      .wr_full         (wr_full),
      .rd_clk          (core_clk),
      .rd_rst_n        (core_rst_n),
      .rd_peer_clear_n (fe_clear_core_n[g]),
      .rd_en           (fifo_rd_en[g]),
      .rd_flush        (fifo_rd_flush[g]),
      .rd_data         (fifo_rd_data[g]),
      .rd_empty        (fifo_rd_empty[g]),
      .rd_level        (fifo_rd_level[g])
    );
  end

  // A link's acknowledge also comes from the core side while its clock is absent
  assign stop_ack_fe0 = fe_ack[0] | fe_sub_ack[0];
  assign stop_ack_fe1 = fe_ack[1] | fe_sub_ack[1];

  // Configuration
  logic [SAMPLE_W-1:0]  peak_threshold;
  logic signed [5:0]    pad_lo;
  logic signed [5:0]    pad_hi;
  logic signed [2:0]    dt_lo;
  logic signed [2:0]    dt_hi;
  logic [3:0]           min_length;
  logic [GROUPS-1:0][4:0] group_offset;

  logic                 cfg_valid;
  logic [1:0]           cfg_kind;
  logic [BEAT_W-1:0]    cfg_data;

  logic                 readback_valid;
  logic [63:0]          readback_data;
  logic                 readback_ready;

  // Feed
  logic [GROUPS-1:0]              ev_beat;
  logic [GROUPS-1:0]              ev_close;
  logic [GROUPS-1:0]              ev_ok;
  logic [GROUPS-1:0][BIN_W-1:0]   ev_bin;
  logic [GROUPS-1:0][3:0]         ev_index;
  logic [GROUPS-1:0][BEAT_W-1:0]  ev_samples;
  logic                           feed_clean;
  logic [BIN_W-1:0]               bin_now;
  logic [GROUPS-1:0][4:0]         marker_phase;
  logic [GROUPS-1:0][15:0]        empty_count;
  logic [GROUPS-1:0][15:0]        aborted_count;
  logic [15:0]                    restart_count;
  logic                           status_valid;
  logic [63:0]                    status_data;
  logic                           status_ready;

  ctf_feed u_feed (
    .clk            (core_clk),
    .clk_free       (core_clk_free),
    .rst_n          (core_rst_n),
    .drain          (core_drain),
    .resume         (core_resume),
    .flush          (core_flush),
    .clean          (feed_clean),
    .offset         (group_offset),
    .dt_lo          (dt_lo),
    .dt_hi          (dt_hi),
    .fifo_rd_en     (fifo_rd_en),
    .fifo_rd_flush  (fifo_rd_flush),
    .fifo_rd_data   (fifo_rd_data),
    .fifo_rd_empty  (fifo_rd_empty),
    .fifo_rd_level  (fifo_rd_level),
    .heartbeat      (fe_heartbeat),
    .link_clear_n   (fe_clear_core_n),
    .stop_req_fe    (stop_req_fe),
    .link_present   (link_present),
    .link_lost      (link_lost),
    .sub_ack        (fe_sub_ack),
    .hold           (fe_hold),
    .ev_beat        (ev_beat),
    .ev_close       (ev_close),
    .ev_ok          (ev_ok),
    .ev_bin         (ev_bin),
    .ev_index       (ev_index),
    .ev_samples     (ev_samples),
    .cfg_valid      (cfg_valid),
    .cfg_kind       (cfg_kind),
    .cfg_data       (cfg_data),
    .bin_now        (bin_now),
    .marker_phase   (marker_phase),
    .empty_count    (empty_count),
    .aborted_count  (aborted_count),
    .restart_count  (restart_count),
    .status_valid   (status_valid),
    .status_data    (status_data),
    .status_ready   (status_ready)
  );

  // Rows: engine and bank
  logic [ROWS-1:0]                 engine_clean;
  logic [ROWS-1:0][15:0]           overflow_count;
  logic [ROWS-1:0]                 seed_rd_en;
  logic [ROWS-1:0][8:0]            seed_rd_addr;
  logic [ROWS-1:0]                 seed_rd_grant;
  logic [ROWS-1:0][31:0]           seed_rd_data;
  logic [ROWS-1:0][BIN_W-1:0]      seed_cnt_bin;
  logic [ROWS-1:0][COUNT_W-1:0]    seed_cnt;
  logic [ROWS-1:0]                 cand_rd_en;
  logic [ROWS-1:0][8:0]            cand_rd_addr;
  logic [ROWS-1:0][31:0]           cand_rd_data;
  logic [ROWS-1:0][4:0][BIN_W-1:0] cand_cnt_bin;
  logic [ROWS-1:0][4:0][COUNT_W-1:0] cand_cnt;
  logic [ROWS-1:0][BIN_W-1:0]      written_bin;
  logic [ROWS-1:0]                 written_valid;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic                 wr_en;
    logic [8:0]           wr_addr;
    logic [31:0]          wr_data;
    logic                 cnt_we;
    logic [BIN_W-1:0]     cnt_bin;
    logic [COUNT_W-1:0]   cnt_value;

    ctf_row_engine #(.ROW(r)) u_engine (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .peak_threshold (peak_threshold),
      .ev_beat        (ev_beat[r / ROWS_PER_GROUP]),
      .ev_close       (ev_close[r / ROWS_PER_GROUP]),
      .ev_ok          (ev_ok[r / ROWS_PER_GROUP]),
      .ev_bin         (ev_bin[r / ROWS_PER_GROUP]),
      .ev_index       (ev_index[r / ROWS_PER_GROUP]),
      .ev_samples     (ev_samples[r / ROWS_PER_GROUP]),
      .wr_en          (wr_en),
      .wr_addr        (wr_addr),
      .wr_data        (wr_data),
      .cnt_we         (cnt_we),
      .cnt_bin        (cnt_bin),
      .cnt_value      (cnt_value),
      .overflow_count (overflow_count[r]),
      .clean          (engine_clean[r])
    );

    ctf_bank u_bank (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .wr_en          (wr_en),
      .wr_addr        (wr_addr),
      .wr_data        (wr_data),
      .cnt_we         (cnt_we),
      .cnt_bin        (cnt_bin),
      .cnt_value      (cnt_value),
      .written_bin    (written_bin[r]),
      .written_valid  (written_valid[r]),
      .seed_rd_en     (seed_rd_en[r]),
      .seed_rd_addr   (seed_rd_addr[r]),
      .seed_rd_grant  (seed_rd_grant[r]),
      .seed_rd_data   (seed_rd_data[r]),
      .seed_cnt_bin   (seed_cnt_bin[r]),
      .seed_cnt       (seed_cnt[r]),
      .cand_rd_en     (cand_rd_en[r]),
      .cand_rd_addr   (cand_rd_addr[r]),
      .cand_rd_data   (cand_rd_data[r]),
      .cand_cnt_bin   (cand_cnt_bin[r]),
      .cand_cnt       (cand_cnt[r])
    );
  end

  // Row 0 has no candidate reader and row ROWS-1 no seed reader
  assign cand_rd_en[0] = 1'b0;
  assign cand_rd_addr[0] = '0;
  assign cand_cnt_bin[0] = '0;
  assign seed_rd_en[ROWS-1] = 1'b0;
  assign seed_rd_addr[ROWS-1] = '0;
  assign seed_cnt_bin[ROWS-1] = '0;

  // Link stages
  logic [STAGES-1:0]              stage_clean;
  logic [STAGES-1:0][BIN_W-1:0]   done_bin;
  logic [STAGES-1:0]              done_valid;
  logic [STAGES-1:0][BIN_W-1:0]   tab_rd_bin;
  logic [STAGES-1:0][2:0]         tab_rd_slot;
  logic [STAGES-1:0]              tab_rd_claimed;
  logic [STAGES-1:0][20:0]        tab_rd_chain;
  logic [STAGES-1:0]              trk_valid;
  logic [STAGES-1:0][63:0]        trk_data;
  logic [STAGES-1:0]              trk_ready;
  logic [STAGES-1:0][15:0]        skipped_count;
  logic [STAGES-1:0][31:0]        stage_bins;
  logic [STAGES-1:0][31:0]        stage_busy;
  logic [STAGES-1:0][31:0]        tracklet_count;

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    ctf_link_stage #(.STAGE(k)) u_stage (
      .clk              (core_clk),
      .rst_n            (core_rst_n),
      .drain            (core_drain),
      .clean            (stage_clean[k]),
      .pad_lo           (pad_lo),
      .pad_hi           (pad_hi),
      .dt_lo            (dt_lo),
      .dt_hi            (dt_hi),
      .min_length       (min_length),
      .seed_written_bin   (written_bin[k]),
      .seed_written_valid (written_valid[k]),
      .seed_rd_en       (seed_rd_en[k]),
      .seed_rd_addr     (seed_rd_addr[k]),
      .seed_rd_grant    (seed_rd_grant[k]),
      .seed_rd_data     (seed_rd_data[k]),
      .seed_cnt_bin     (seed_cnt_bin[k]),
      .seed_cnt         (seed_cnt[k]),
      .cand_written_bin   (written_bin[k + 1]),
      .cand_written_valid (written_valid[k + 1]),
      .cand_rd_en       (cand_rd_en[k + 1]),
      .cand_rd_addr     (cand_rd_addr[k + 1]),
      .cand_rd_data     (cand_rd_data[k + 1]),
      .cand_cnt_bin     (cand_cnt_bin[k + 1]),
      .cand_cnt         (cand_cnt[k + 1]),
      .prev_done_bin    (k == 0 ? {BIN_W{1'b0}} : done_bin[k == 0 ? 0 : k - 1]),
      .prev_done_valid  (k == 0 ? 1'b0 : done_valid[k == 0 ? 0 : k - 1]),
      .prev_tab_rd_bin  (tab_rd_bin[k]),
      .prev_tab_rd_slot (tab_rd_slot[k]),
      .prev_tab_claimed (k == 0 ? 1'b0 : tab_rd_claimed[k == 0 ? 0 : k - 1]),
      .prev_tab_chain   (k == 0 ? 21'd0 : tab_rd_chain[k == 0 ? 0 : k - 1]),
      .next_done_bin    (k == STAGES - 1 ? {BIN_W{1'b0}} : done_bin[k == STAGES - 1 ? k : k + 1]),
      .next_done_valid  (k == STAGES - 1 ? 1'b0 : done_valid[k == STAGES - 1 ? k : k + 1]),
      .tab_rd_bin       (k == STAGES - 1 ? {BIN_W{1'b0}} : tab_rd_bin[k == STAGES - 1 ? k : k + 1]),
      .tab_rd_slot      (k == STAGES - 1 ? 3'd0 : tab_rd_slot[k == STAGES - 1 ? k : k + 1]),
      .tab_rd_claimed   (tab_rd_claimed[k]),
      .tab_rd_chain     (tab_rd_chain[k]),
      .done_bin         (done_bin[k]),
      .done_valid       (done_valid[k]),
      .trk_valid        (trk_valid[k]),
      .trk_data         (trk_data[k]),
      .trk_ready        (trk_ready[k]),
      .skipped_count    (skipped_count[k]),
      .bins_count       (stage_bins[k]),
      .busy_count       (stage_busy[k]),
      .tracklet_count   (tracklet_count[k])
    );
  end

  // Configuration and read-back
  logic config_clean;
  logic [GROUPS-1:0] fe_stopped_core;

  for (genvar g = 0; g < GROUPS; g++) begin : g_fe_state
    ctf_sync u_fe_ack_sync (
      .clk    (core_clk_free),
      .rst_n  (core_rst_n),
      .d      (fe_ack[g]),
      .q      (fe_stopped_core[g])
    );
  end

  ctf_config u_config (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .drain          (core_drain),
    .clean          (config_clean),
    .cfg_valid      (cfg_valid),
    .cfg_kind       (cfg_kind),
    .cfg_data       (cfg_data),
    .peak_threshold (peak_threshold),
    .pad_lo         (pad_lo),
    .pad_hi         (pad_hi),
    .dt_lo          (dt_lo),
    .dt_hi          (dt_hi),
    .min_length     (min_length),
    .group_offset   (group_offset),
    .bin_now        (bin_now),
    .marker_phase   (marker_phase),
    .empty_count    (empty_count),
    .aborted_count  (aborted_count),
    .restart_count  (restart_count),
    .overflow_count (overflow_count),
    .skipped_count  (skipped_count),
    .stage_bins     (stage_bins),
    .stage_busy     (stage_busy),
    .tracklet_count (tracklet_count),
    .link_present   (link_present),
    .fe_stopped     (fe_stopped_core),
    .fe_clear_n     (fe_clear_core_n),
    .req_tag        (chan_req_tag),
    .req_write      (chan_req_write),
    .req_addr       (chan_req_addr),
    .req_wdata      (chan_req_wdata),
    .ack_tag        (chan_ack_tag),
    .ack_rdata      (chan_ack_rdata),
    .readback_valid (readback_valid),
    .readback_data  (readback_data),
    .readback_ready (readback_ready)
  );

  // Tracklet writer and buffer
  logic        buf_wr_en;
  logic [63:0] buf_wr_data;
  logic        buf_wr_full;
  logic        writer_clean;

  ctf_tracklet_writer u_writer (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .clean          (writer_clean),
    .trk_valid      (trk_valid),
    .trk_data       (trk_data),
    .trk_ready      (trk_ready),
    .readback_valid (readback_valid),
    .readback_data  (readback_data),
    .readback_ready (readback_ready),
    .status_valid   (status_valid),
    .status_data    (status_data),
    .status_ready   (status_ready),
    .wr_en          (buf_wr_en),
    .wr_data        (buf_wr_data),
    .wr_full        (buf_wr_full)
  );

  ctf_tracklet_buffer u_tracklet_buffer (
    .wr_clk          (core_clk),
    .wr_rst_n        (core_rst_n),
    .wr_peer_clear_n (mrg_clear_core_n),
    .wr_en           (buf_wr_en),
    .wr_data         (buf_wr_data),
    .wr_full         (buf_wr_full),
    .rd_clk          (mrg_clk),
    .rd_clk_free     (mrg_clk_free),
    .rd_rst_n        (mrg_rst_n),
    .rd_peer_clear_n (core_clear_mrg_n),
    .rd_drain        (mrg_drain),
    .rd_clean        (mrg_clean),
    .mrg_valid       (mrg_valid),
    .mrg_data        (mrg_data),
    .mrg_ready       (mrg_ready)
  );

  assign core_clean = feed_clean & (&engine_clean) & (&stage_clean) & config_clean & writer_clean;

  // Pass-through, on the ungated merger clock
  ctf_passthrough u_passthrough (
    .clk          (mrg_clk_free),
    .pt_in_data   (pt_in_data),
    .pt_in_ctrl   (pt_in_ctrl),
    .pt_out_data  (pt_out_data),
    .pt_out_ctrl  (pt_out_ctrl)
  );

endmodule
