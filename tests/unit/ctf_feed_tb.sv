// Both link paths (ingest, FIFO) and the feed, with jittered link clocks
module ctf_feed_tb;
  import ctf_pkg::*;

  localparam int PEDESTALS = ROWS_PER_GROUP * PADS;
  localparam int ID_BASE = 300;
  localparam int ID_MODULO = 512;
  localparam int CONFIG_GOOD = 1;
  localparam int CONFIG_BAD_KEY = 2;
  localparam int CONFIG_BAD_CHECK = 3;

  int errors = 0;
  bit reset_done = 1'b0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endfunction

  // Clocks. A link clock stops at its low level while it is lost.
  logic              core_clk_free = 1'b0;
  logic [GROUPS-1:0] link_clk = '0;
  logic [GROUPS-1:0] link_running = '1;

  always #4.99 core_clk_free = ~core_clk_free;

  // Each half period is 6.2375 ns on average, with up to 0.2 ns of jitter
  for (genvar g = 0; g < GROUPS; g++) begin : g_link_clock
    initial begin
      #(3.1 * (g + 1));
      forever begin
        case ($urandom_range(0, 4))
          0: #6.0375;
          1: #6.1375;
          2: #6.2375;
          3: #6.3375;
          default: #6.4375;
        endcase
        if (link_running[g] || link_clk[g]) begin
          link_clk[g] = ~link_clk[g];
        end
      end
    end
  end

  // Resets
  logic              rst_core_pin_n = 1'b1;
  logic [GROUPS-1:0] rst_fe_pin_n = '1;
  logic              core_rst_n;
  logic [GROUPS-1:0] fe_rst_n;
  logic [GROUPS-1:0] fe_clear_core_n;
  logic [GROUPS-1:0] core_clear_fe_n;

  ctf_reset_sync u_core_reset (
    .clk       (core_clk_free),
    .rst_in_n  (rst_core_pin_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_reset
    ctf_reset_sync u_fe_reset (
      .clk       (link_clk[g]),
      .rst_in_n  (rst_fe_pin_n[g]),
      .test_mode (1'b0),
      .rst_out_n (fe_rst_n[g])
    );

    ctf_reset_sync u_fe_clear_core (
      .clk       (core_clk_free),
      .rst_in_n  (fe_rst_n[g]),
      .test_mode (1'b0),
      .rst_out_n (fe_clear_core_n[g])
    );

    ctf_reset_sync u_core_clear_fe (
      .clk       (link_clk[g]),
      .rst_in_n  (core_rst_n),
      .test_mode (1'b0),
      .rst_out_n (core_clear_fe_n[g])
    );
  end

  // Stop controllers of the three domains, as the clock controller behaves.
  // Domain 0 and 1 are the links, domain 2 the core.
  localparam int DOMAINS = GROUPS + 1;
  localparam int CORE = GROUPS;

  logic [DOMAINS-1:0] domain_clk_free;
  logic [DOMAINS-1:0] domain_rst_n;
  logic [DOMAINS-1:0] domain_clk;
  logic [DOMAINS-1:0] stop_req = '0;
  logic [DOMAINS-1:0] domain_hold;
  logic [DOMAINS-1:0] domain_clean;
  logic [DOMAINS-1:0] domain_drain;
  logic [DOMAINS-1:0] domain_resume;
  logic [DOMAINS-1:0] domain_flush;
  logic [DOMAINS-1:0] domain_ack;
  logic [GROUPS-1:0]  heartbeat;

  assign domain_clk_free = {core_clk_free, link_clk};
  assign domain_rst_n = {core_rst_n, fe_rst_n};

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    logic request_meta;
    logic request;
    logic hold_meta;
    logic hold_n;
    logic enable;
    logic resume_pending;
    logic gate_latch;

    always @(posedge domain_clk_free[d]) begin
      request_meta <= stop_req[d];
      request <= request_meta;
    end

    always @(posedge domain_clk_free[d] or posedge domain_hold[d]) begin
      if (domain_hold[d]) begin
        hold_meta <= 1'b0;
        hold_n <= 1'b0;
      end else begin
        hold_meta <= 1'b1;
        hold_n <= hold_meta;
      end
    end

    always @(posedge domain_clk_free[d] or negedge domain_rst_n[d]) begin
      if (!domain_rst_n[d]) begin
        enable <= 1'b0;
        domain_drain[d] <= 1'b0;
        domain_ack[d] <= 1'b0;
        domain_resume[d] <= 1'b0;
        domain_flush[d] <= 1'b0;
        resume_pending <= 1'b0;
      end else begin
        domain_resume[d] <= 1'b0;
        domain_flush[d] <= 1'b0;
        if (!hold_n) begin
          enable <= 1'b0;
          domain_drain[d] <= 1'b1;
          domain_ack[d] <= request & ~enable;
          resume_pending <= 1'b1;
        end else if (!request) begin
          enable <= 1'b1;
          domain_drain[d] <= 1'b0;
          domain_ack[d] <= 1'b0;
          domain_resume[d] <= ~enable & resume_pending;
          domain_flush[d] <= ~enable & ~resume_pending & domain_ack[d];
          resume_pending <= 1'b0;
        end else begin
          domain_drain[d] <= 1'b1;
          domain_ack[d] <= ~enable;
          if (domain_drain[d] && domain_clean[d] && enable) begin
            enable <= 1'b0;
            resume_pending <= 1'b1;
          end
        end
      end
    end

    always_latch begin
      if (!domain_clk_free[d]) begin
        gate_latch = enable & hold_n;
      end
    end

    assign domain_clk[d] = domain_clk_free[d] & gate_latch;

    if (d < GROUPS) begin : g_heartbeat
      logic toggle;

      always @(posedge domain_clk_free[d] or negedge domain_rst_n[d]) begin
        if (!domain_rst_n[d]) begin
          toggle <= 1'b0;
        end else begin
          toggle <= ~toggle;
        end
      end

      assign heartbeat[d] = toggle;
    end
  end

  logic core_clk;
  logic others_clean = 1'b1;

  assign core_clk = domain_clk[CORE];
  assign domain_hold[CORE] = 1'b0;

  // Link sources, driven at the falling edge of the link clock
  logic [GROUPS-1:0]             fe_valid;
  logic [GROUPS-1:0]             fe_first;
  logic [GROUPS-1:0][BEAT_W-1:0] fe_data;

  int source_id [GROUPS];
  int source_beat [GROUPS];
  int gap_left [GROUPS];
  int skip_beats [GROUPS];
  bit omit_marker [GROUPS][int];
  int config_mode [int];
  int gap_length [GROUPS][int];
  logic [BEAT_W-1:0] config_beats [int];

  function automatic logic [SAMPLE_W-1:0] raw_sample(input int g, input int id, input int k, input int s);
    int unsigned h;
    if (k == 0 && s == 0) begin
      return SAMPLE_W'(ID_BASE + id % ID_MODULO);
    end
    h = (g + 1) * 32'h9E3779B1 ^ id * 32'h85EBCA77 ^ (k * 8 + s + 1) * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 13);
    return (h % 4 == 0) ? SAMPLE_W'((h >> 4) % 1024) : SAMPLE_W'((h >> 4) % 160);
  endfunction

  function automatic logic [BEAT_W-1:0] raw_beat(input int g, input int id, input int k);
    logic [BEAT_W-1:0] data;
    for (int s = 0; s < SLOTS_PER_BEAT; s++) begin
      data[s * SAMPLE_W +: SAMPLE_W] = raw_sample(g, id, k, s);
    end
    return data;
  endfunction

  // Beat k of configuration frame id is kept under id * BEATS + k
  function automatic void make_config(input int id, input int mode);
    logic [BEAT_W-1:0] check;
    logic [BEAT_W-1:0] data;
    config_mode[id] = mode;
    data = (mode == CONFIG_BAD_KEY) ? CONFIG_KEY ^ (BEAT_W'(1) << $urandom_range(0, 79)) : CONFIG_KEY;
    config_beats[id * BEATS] = data;
    check = data;
    for (int k = 1; k < BEATS - 1; k++) begin
      data = {2'd1, 8'($urandom), 6'd0, 16'h1000 + 16'($urandom_range(0, 127)), 16'd0, $urandom};
      config_beats[id * BEATS + k] = data;
      check = check ^ data;
    end
    data = (mode == CONFIG_BAD_CHECK) ? check ^ (BEAT_W'(1) << $urandom_range(0, 79)) : check;
    config_beats[id * BEATS + BEATS - 1] = data;
  endfunction

  for (genvar g = 0; g < GROUPS; g++) begin : g_source
    logic              valid = 1'b0;
    logic              first = 1'b0;
    logic [BEAT_W-1:0] data = '0;

    assign fe_valid[g] = valid;
    assign fe_first[g] = first;
    assign fe_data[g] = data;

    always @(negedge link_clk[g]) begin
      int id;
      int k;
      if (skip_beats[g] > 0) begin
        source_beat[g] += skip_beats[g];
        source_id[g] += source_beat[g] / BEATS;
        source_beat[g] = source_beat[g] % BEATS;
        skip_beats[g] = 0;
      end
      id = source_id[g];
      k = source_beat[g];
      if (gap_left[g] > 0) begin
        valid <= 1'b0;
        gap_left[g]--;
      end else begin
        valid <= 1'b1;
        if (g == 0 && config_mode.exists(id)) begin
          first <= 1'b0;
          data <= config_beats[id * BEATS + k];
        end else begin
          first <= (k == 0) && !omit_marker[g].exists(id);
          data <= raw_beat(g, id, k);
        end
        if (gap_length[g].exists(id * BEATS + k)) begin
          gap_left[g] = gap_length[g][id * BEATS + k];
        end
        source_beat[g] = (k + 1) % BEATS;
        if (source_beat[g] == 0) begin
          source_id[g]++;
        end
      end
    end
  end

  // Units
  logic [GROUPS-1:0]             fifo_wr_en;
  logic [GROUPS-1:0][FIFO_W-1:0] fifo_wr_data;
  logic [GROUPS-1:0]             fifo_wr_full;
  logic [GROUPS-1:0]             fifo_rd_en;
  logic [GROUPS-1:0]             fifo_rd_flush;
  logic [GROUPS-1:0][FIFO_W-1:0] fifo_rd_data;
  logic [GROUPS-1:0]             fifo_rd_empty;
  logic [GROUPS-1:0][4:0]        fifo_rd_level;
  logic [GROUPS-1:0][1:0]        req_tag = '0;
  logic [GROUPS-1:0]             req_write = '0;
  logic [GROUPS-1:0][7:0]        req_addr = '0;
  logic [GROUPS-1:0][31:0]       req_wdata = '0;
  logic [GROUPS-1:0][1:0]        ack_tag;
  logic [GROUPS-1:0][31:0]       ack_rdata;
  logic [GROUPS-1:0]             link_lost;
  logic [GROUPS-1:0]             fe_present;

  for (genvar g = 0; g < GROUPS; g++) begin : g_path
    ctf_reset_sync u_present (
      .clk       (link_clk[g]),
      .rst_in_n  (~link_lost[g]),
      .test_mode (1'b0),
      .rst_out_n (fe_present[g])
    );

    ctf_ingest #(.GROUP(g)) u_ingest (
      .clk          (domain_clk[g]),
      .clk_free     (link_clk[g]),
      .rst_n        (fe_rst_n[g]),
      .peer_clear_n (core_clear_fe_n[g]),
      .present      (fe_present[g]),
      .drain        (domain_drain[g]),
      .resume       (domain_resume[g]),
      .clean        (domain_clean[g]),
      .fe_valid     (fe_valid[g]),
      .fe_first     (fe_first[g]),
      .fe_data      (fe_data[g]),
      .wr_en        (fifo_wr_en[g]),
      .wr_data      (fifo_wr_data[g]),
      .wr_full      (fifo_wr_full[g]),
      .req_tag      (req_tag[g]),
      .req_write    (req_write[g]),
      .req_addr     (req_addr[g]),
      .req_wdata    (req_wdata[g]),
      .ack_tag      (ack_tag[g]),
      .ack_rdata    (ack_rdata[g])
    );

    ctf_afifo u_fifo (
      .wr_clk          (domain_clk[g]),
      .wr_rst_n        (fe_rst_n[g]),
      .wr_peer_clear_n (core_clear_fe_n[g]),
      .wr_en           (fifo_wr_en[g]),
      .wr_data         (fifo_wr_data[g]),
      .wr_full         (fifo_wr_full[g]),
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

  logic [GROUPS-1:0][4:0]        offset = {5'd10, 5'd10};
  logic signed [2:0]             dt_lo = -3'sd1;
  logic signed [2:0]             dt_hi = 3'sd1;
  logic [GROUPS-1:0]             link_present;
  logic [GROUPS-1:0]             sub_ack;
  logic                          feed_clean;
  logic [GROUPS-1:0]             ev_beat;
  logic [GROUPS-1:0]             ev_close;
  logic [GROUPS-1:0]             ev_ok;
  logic [GROUPS-1:0][BIN_W-1:0]  ev_bin;
  logic [GROUPS-1:0][3:0]        ev_index;
  logic [GROUPS-1:0][BEAT_W-1:0] ev_samples;
  logic                          cfg_valid;
  logic [1:0]                    cfg_kind;
  logic [BEAT_W-1:0]             cfg_data;
  logic [BIN_W-1:0]              bin_now;
  logic [GROUPS-1:0][4:0]        marker_phase;
  logic [GROUPS-1:0][15:0]       empty_count;
  logic [GROUPS-1:0][15:0]       aborted_count;
  logic [15:0]                   restart_count;
  logic                          status_valid;
  logic [63:0]                   status_data;
  logic                          status_ready = 1'b0;

  ctf_feed u_feed (
    .clk            (core_clk),
    .clk_free       (core_clk_free),
    .rst_n          (core_rst_n),
    .drain          (domain_drain[CORE]),
    .resume         (domain_resume[CORE]),
    .flush          (domain_flush[CORE]),
    .clean          (feed_clean),
    .offset         (offset),
    .dt_lo          (dt_lo),
    .dt_hi          (dt_hi),
    .fifo_rd_en     (fifo_rd_en),
    .fifo_rd_flush  (fifo_rd_flush),
    .fifo_rd_data   (fifo_rd_data),
    .fifo_rd_empty  (fifo_rd_empty),
    .fifo_rd_level  (fifo_rd_level),
    .heartbeat      (heartbeat),
    .link_clear_n   (fe_clear_core_n),
    .stop_req_fe    (stop_req[GROUPS-1:0]),
    .link_present   (link_present),
    .link_lost      (link_lost),
    .sub_ack        (sub_ack),
    .hold           (domain_hold[GROUPS-1:0]),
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

  assign domain_clean[CORE] = feed_clean & others_clean;

  // Group registers as the model sees them
  logic [SAMPLE_W-1:0] model_pedestal [GROUPS][PEDESTALS];
  logic [SAMPLE_W-1:0] model_threshold [GROUPS];
  bit                  check_samples [GROUPS];

  function automatic logic [BEAT_W-1:0] corrected(input int g, input logic [BEAT_W-1:0] raw, input int index);
    logic [BEAT_W-1:0] result;
    for (int s = 0; s < SLOTS_PER_BEAT; s++) begin
      int x;
      int p;
      int diff;
      x = int'(raw[s * SAMPLE_W +: SAMPLE_W]);
      p = int'(model_pedestal[g][32 * (s / 2) + 2 * index + (s % 2)]);
      diff = (x > p) ? x - p : 0;
      result[s * SAMPLE_W +: SAMPLE_W] = (diff > 0 && diff >= int'(model_threshold[g])) ? SAMPLE_W'(diff) : '0;
    end
    return result;
  endfunction

  // The marker's first sample names the frame; pad 0 keeps pedestal 0
  function automatic int frame_id(input logic [BEAT_W-1:0] beat, input int after);
    int low;
    int id;
    low = int'(beat[SAMPLE_W-1:0]) - ID_BASE;
    id = after - (after % ID_MODULO) + low;
    while (id <= after) begin
      id += ID_MODULO;
    end
    return id;
  endfunction

  // Frames written to each FIFO
  int written_marker [GROUPS];
  int words_written [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_write_monitor
    always @(posedge domain_clk[g]) begin
      if (fifo_wr_en[g] && !fe_present[g]) begin
        fail($sformatf("group %0d wrote to its FIFO while the link was lost", g));
      end
      if (fifo_wr_en[g] && !fifo_wr_full[g]) begin
        words_written[g]++;
        if (fifo_wr_data[g][FIFO_W-1 -: 2] == WORD_MARKER) begin
          written_marker[g] = frame_id(fifo_wr_data[g][BEAT_W-1:0], written_marker[g] - ID_MODULO / 2);
        end
      end
    end
  end

  // Event checker
  int  delivered [GROUPS][int];
  int  last_delivered [GROUPS];
  int  first_after [GROUPS];
  bit  watch_first [GROUPS];
  int  next_close [GROUPS];
  int  empty_closes [GROUPS];
  int  good_closes [GROUPS];
  int  frame_beats [GROUPS];
  int  frame_bin [GROUPS];
  int  frame_current [GROUPS];
  int  beats_checked = 0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_event_check
    always @(posedge core_clk iff (core_rst_n && reset_done)) begin
      if (ev_beat[g] && ev_close[g]) begin
        fail($sformatf("group %0d beat and close in one cycle", g));
      end
      if (ev_beat[g]) begin
        if (ev_index[g] == 4'd0) begin
          if (frame_beats[g] != 0) begin
            fail($sformatf("group %0d frame started with %0d beats open", g, frame_beats[g]));
          end
          frame_current[g] = frame_id(ev_samples[g], last_delivered[g]);
          frame_bin[g] = int'(ev_bin[g]);
          frame_beats[g] = 0;
          if (int'(ev_bin[g]) != next_close[g] % 256) begin
            fail($sformatf("group %0d frame bound to bin %0d, next close %0d", g, ev_bin[g], next_close[g] % 256));
          end
        end else if (int'(ev_index[g]) != frame_beats[g] || int'(ev_bin[g]) != frame_bin[g]) begin
          fail($sformatf("group %0d beat %0d of bin %0d after %0d beats of bin %0d",
                         g, ev_index[g], ev_bin[g], frame_beats[g], frame_bin[g]));
        end
        if (check_samples[g]) begin
          logic [BEAT_W-1:0] want;
          want = corrected(g, raw_beat(g, frame_current[g], int'(ev_index[g])), int'(ev_index[g]));
          if (ev_samples[g] != want) begin
            fail($sformatf("group %0d frame %0d beat %0d samples %h, expected %h",
                           g, frame_current[g], ev_index[g], ev_samples[g], want));
          end
          beats_checked++;
        end
        frame_beats[g]++;
      end
      if (ev_close[g]) begin
        if (int'(ev_bin[g]) != next_close[g] % 256) begin
          fail($sformatf("group %0d closed bin %0d, expected %0d", g, ev_bin[g], next_close[g] % 256));
        end
        if (frame_beats[g] != 0 && frame_bin[g] != int'(ev_bin[g])) begin
          fail($sformatf("group %0d closed bin %0d with beats of bin %0d", g, ev_bin[g], frame_bin[g]));
        end
        if (ev_ok[g]) begin
          if (frame_beats[g] != BEATS) begin
            fail($sformatf("group %0d good close after %0d beats", g, frame_beats[g]));
          end
          if (frame_current[g] <= last_delivered[g]) begin
            fail($sformatf("group %0d frame %0d after frame %0d", g, frame_current[g], last_delivered[g]));
          end
          delivered[g][frame_current[g]] = next_close[g];
          last_delivered[g] = frame_current[g];
          if (watch_first[g]) begin
            first_after[g] = frame_current[g];
            watch_first[g] = 1'b0;
          end
          good_closes[g]++;
        end else begin
          empty_closes[g]++;
        end
        next_close[g]++;
        frame_beats[g] = 0;
      end
    end
  end

  // A core reset starts the bins and counters again
  always @(negedge core_rst_n) begin
    if (reset_done) begin
      for (int g = 0; g < GROUPS; g++) begin
        next_close[g] = 0;
        frame_beats[g] = 0;
        empty_closes[g] = 0;
      end
    end
  end

  // The bin counter steps by one, and by the gap only once after a resume
  logic [BIN_W-1:0] bin_seen = '0;
  bit               jump_allowed = 1'b0;
  int               bin_jumps = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bin_seen = '0;
      jump_allowed = 1'b0;
    end else if (reset_done) begin
      if (bin_now != bin_seen && bin_now != bin_seen + BIN_W'(1)) begin
        if (jump_allowed) begin
          bin_jumps++;
        end else begin
          fail($sformatf("bin counter jumped from %0d to %0d", bin_seen, bin_now));
        end
        jump_allowed = 1'b0;
      end
      if (domain_resume[CORE]) begin
        jump_allowed = 1'b1;
      end
      bin_seen = bin_now;
    end
  end

  // The lost flag is 0 while link_clear_n is low. It rises with the fall of present only if a heartbeat edge
  // was seen since link_clear_n last rose, and falls with the rise of present. The watcher sees an edge two or
  // three cycles late, so an edge in the few cycles before link_clear_n rises may or may not count.
  logic [GROUPS-1:0] present_last = '0;
  logic [GROUPS-1:0] lost_last = '0;
  logic [GROUPS-1:0] clear_last = '0;
  logic [GROUPS-1:0] heartbeat_last = '0;
  logic [GROUPS-1:0] armed_sure = '0;
  logic [GROUPS-1:0] armed_maybe = '0;
  int                beat_age [GROUPS];
  int                losses [GROUPS];

  always @(posedge core_clk_free) begin
    #1;
    if (!core_rst_n) begin
      if (link_lost != '0) begin
        fail("link lost flag set in reset");
      end
    end else if (reset_done) begin
      for (int g = 0; g < GROUPS; g++) begin
        logic  fall;
        logic  must;
        logic  may;
        string armed;
        fall = present_last[g] && !link_present[g] && !lost_last[g];
        must = (!link_present[g] && lost_last[g]) || (fall && armed_sure[g]);
        may = (!link_present[g] && lost_last[g]) || (fall && armed_maybe[g]);

        // link_clear_n falls at once, so in the cycle of its fall the flag may already be clear
        if (!fe_clear_core_n[g]) begin
          must = 1'b0;
        end
        if (!clear_last[g]) begin
          may = 1'b0;
        end
        if ((link_lost[g] === 1'b1 && !may) || (link_lost[g] !== 1'b1 && must)) begin
          if (armed_sure[g]) begin
            armed = "1";
          end else if (armed_maybe[g]) begin
            armed = "either";
          end else begin
            armed = "0";
          end
          fail($sformatf("group %0d lost flag %b, present %b after %b, link_clear_n %b after %b, armed %s", g,
                         link_lost[g], link_present[g], present_last[g], fe_clear_core_n[g], clear_last[g],
                         armed));
        end
        if (link_lost[g] && !lost_last[g]) begin
          losses[g]++;
        end
      end
    end

    // Heartbeat edges since link_clear_n rose
    for (int g = 0; g < GROUPS; g++) begin
      logic beat;
      beat = heartbeat[g] != heartbeat_last[g];
      if (beat) begin
        beat_age[g] = 0;
      end else if (beat_age[g] < 100) begin
        beat_age[g]++;
      end
      if (!core_rst_n || !fe_clear_core_n[g]) begin
        armed_sure[g] = 1'b0;
        armed_maybe[g] = 1'b0;
      end else if (!clear_last[g]) begin
        armed_sure[g] = beat;
        armed_maybe[g] = beat_age[g] <= 3;
      end else if (beat) begin
        armed_sure[g] = 1'b1;
        armed_maybe[g] = 1'b1;
      end
    end
    present_last = link_present;
    lost_last = link_lost;
    clear_last = fe_clear_core_n;
    heartbeat_last = heartbeat;
  end

  // Flush pulses of the core's controller and of the FIFOs
  int flushes = 0;
  int fifo_flushes [GROUPS];

  always @(posedge core_clk iff (core_rst_n && reset_done)) begin
    if (domain_flush[CORE]) begin
      flushes++;
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (fifo_rd_flush[g]) begin
        fifo_flushes[g]++;
      end
    end
  end

  // Control outputs are known from reset on
  always @(posedge core_clk_free) begin
    if (reset_done && core_rst_n && &fe_rst_n
        && $isunknown({ev_beat, ev_close, cfg_valid, status_valid, feed_clean, fifo_rd_en, link_present, sub_ack,
                       domain_hold[GROUPS-1:0], fifo_wr_en, domain_clean[GROUPS-1:0], ack_tag, fifo_rd_empty,
                       fifo_wr_full, bin_now, restart_count, empty_count, aborted_count})) begin
      fail("a control output is unknown");
    end
  end

  // Configuration words
  logic [1:0]        cfg_log_kind [$];
  logic [BEAT_W-1:0] cfg_log_data [$];

  always @(posedge core_clk iff (core_rst_n && reset_done)) begin
    if (cfg_valid) begin
      cfg_log_kind.push_back(cfg_kind);
      cfg_log_data.push_back(cfg_data);
    end
  end

  // Status records, taken at random
  logic [63:0] status_log [$];
  logic [63:0] status_held;
  bit          status_was_valid = 1'b0;

  always @(posedge core_clk iff (core_rst_n && reset_done)) begin
    if (status_valid && status_was_valid && status_data != status_held) begin
      fail("status record changed while waiting");
    end
    if (status_valid && status_ready) begin
      status_log.push_back(status_data);
    end
    status_was_valid = status_valid && !status_ready;
    status_held = status_data;
    status_ready <= ($urandom_range(0, 3) == 0);
  end

  // Core side of the request channels
  logic [GROUPS-1:0][1:0] ack_meta;
  logic [GROUPS-1:0][1:0] ack_seen;

  always @(posedge core_clk_free) begin
    ack_meta <= ack_tag;
    ack_seen <= ack_meta;
  end

  function automatic logic [1:0] gray_next(input logic [1:0] tag);
    case (tag)
      2'b00: return 2'b01;
      2'b01: return 2'b11;
      2'b11: return 2'b10;
      default: return 2'b00;
    endcase
  endfunction

  task automatic access(input int g, input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    logic [1:0] tag;
    int waited;
    @(posedge core_clk_free);
    req_write[g] = write;
    req_addr[g] = addr;
    req_wdata[g] = wdata;
    @(posedge core_clk_free);
    tag = gray_next(req_tag[g]);
    req_tag[g] = tag;
    waited = 0;
    do begin
      @(posedge core_clk_free);
      waited++;
    end while (ack_seen[g] != tag && waited < 400);
    if (waited >= 400) begin
      fail($sformatf("group %0d gave no answer at %h", g, addr));
    end
    rdata = ack_rdata[g];
  endtask

  task automatic write_register(input int g, input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    access(g, 1'b1, addr, value, rdata);
    if (addr == GREG_THRESHOLD) begin
      model_threshold[g] = value[SAMPLE_W-1:0];
    end else begin
      model_pedestal[g][addr[6:0]] = value[SAMPLE_W-1:0];
    end
  endtask

  task automatic read_register(input int g, input logic [7:0] addr, output int value);
    logic [31:0] rdata;
    access(g, 1'b0, addr, 32'd0, rdata);
    value = int'(rdata);
  endtask

  // Waiting on the links
  task automatic wait_frames(input int g, input int frames);
    int target;
    target = source_id[g] + frames;
    while (source_id[g] < target) begin
      @(posedge core_clk_free);
    end
  endtask

  task automatic wait_beat(input int g, input int k);
    while (source_beat[g] != k) begin
      @(negedge link_clk[g]);
    end
  endtask

  task automatic core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk_free);
  endtask

  // Frame checks
  int base [GROUPS];

  function automatic int bin_offset(input int g, input int id);
    return (delivered[g][id] - id) & 255;
  endfunction

  function automatic void expect_frames(input int g, input int from, input int to, input string what);
    for (int id = from; id <= to; id++) begin
      if (!delivered[g].exists(id)) begin
        fail($sformatf("group %0d frame %0d missing (%s)", g, id, what));
      end else if (bin_offset(g, id) != base[g]) begin
        fail($sformatf("group %0d frame %0d in bin %0d, offset %0d, expected %0d (%s)",
                       g, id, delivered[g][id] & 255, bin_offset(g, id), base[g], what));
      end
    end
  endfunction

  function automatic void expect_lost(input int g, input int id, input string what);
    if (delivered[g].exists(id)) begin
      fail($sformatf("group %0d frame %0d delivered (%s)", g, id, what));
    end
  endfunction

  task automatic expect_counter(input int g, input logic [7:0] addr, input int value, input string what);
    int got;
    read_register(g, addr, got);
    if (got != value) begin
      fail($sformatf("group %0d %s %0d, expected %0d", g, what, got, value));
    end
  endtask

  function automatic void expect_aborted(input int g, input int value, input string what);
    if (int'(aborted_count[g]) != value) begin
      fail($sformatf("group %0d aborted %0d, expected %0d (%s)", g, aborted_count[g], value, what));
    end
  endfunction

  // Offsets that put each marker at group phase 10
  task automatic calibrate(input int g);
    wait_frames(g, 3);
    offset[g] = 5'((30 - int'(marker_phase[g])) % PHASES);
    wait_frames(g, 5);
    base[g] = bin_offset(g, last_delivered[g]);
  endtask

  // Configuration words expected from one frame
  function automatic void expect_config(input int id, input bit pass, inout int position);
    for (int k = 1; k < BEATS; k++) begin
      logic [1:0]        kind;
      logic [BEAT_W-1:0] data;
      kind = (k == BEATS - 1) ? WORD_CONFIG_END : WORD_COMMAND;
      data = (k == BEATS - 1) ? BEAT_W'(pass) : config_beats[id * BEATS + k];
      if (position >= cfg_log_kind.size()) begin
        fail($sformatf("configuration frame %0d: word %0d missing", id, k));
        return;
      end
      if (cfg_log_kind[position] != kind || cfg_log_data[position] != data) begin
        fail($sformatf("configuration frame %0d word %0d: %0d %h, expected %0d %h",
                       id, k, cfg_log_kind[position], cfg_log_data[position], kind, data));
      end
      position++;
    end
  endfunction

  // Core stop and restart
  int bin_at_stop;
  int written_at_restart [GROUPS];
  int source_at_restart [GROUPS];

  // A close still in group 1's second register at the stop comes out just
  // after the restart, so the first new frame is watched for a little later
  int watch_delay = 0;

  always @(posedge core_clk) begin
    if (domain_resume[CORE] || domain_flush[CORE]) begin
      for (int g = 0; g < GROUPS; g++) begin
        written_at_restart[g] = written_marker[g];
        source_at_restart[g] = source_id[g];
      end
      watch_delay = 3;
    end else if (watch_delay > 0) begin
      watch_delay--;
      if (watch_delay == 0) begin
        for (int g = 0; g < GROUPS; g++) begin
          watch_first[g] = 1'b1;
        end
      end
    end
  end

  task automatic core_restart(input int gap, input int stopped_cycles);
    int restarts;
    int statuses;
    int clean_wait;
    restarts = int'(restart_count);
    statuses = status_log.size();
    stop_req[CORE] = 1'b1;
    clean_wait = 0;
    while (!domain_ack[CORE]) begin
      @(posedge core_clk_free);
      clean_wait++;
      others_clean = ($urandom_range(0, 3) != 0);
    end
    others_clean = 1'b1;
    if (clean_wait > 200) begin
      fail($sformatf("core clean took %0d cycles", clean_wait));
    end
    bin_at_stop = int'(bin_now);
    core_cycles(stopped_cycles);
    stop_req[CORE] = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      wait_frames(g, 4);
    end
    if (int'(restart_count) != restarts + 1) begin
      fail("restart not counted");
    end
    if (status_log.size() != statuses + 1) begin
      fail($sformatf("%0d status records after a restart", status_log.size() - statuses));
    end else begin
      logic [63:0] record;
      record = status_log[statuses];
      if (record[63:62] != KIND_STATUS || record[61:56] != STATUS_RESTART || record[39:0] != '0
          || int'(record[47:40]) != gap || int'(record[55:48]) != ((bin_at_stop + gap) & 255)) begin
        fail($sformatf("status record %h after stop in bin %0d with gap %0d", record, bin_at_stop, gap));
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (first_after[g] <= written_at_restart[g]) begin
        fail($sformatf("group %0d frame %0d was in the FIFO at the restart", g, first_after[g]));
      end
      if (first_after[g] > source_at_restart[g] + 7) begin
        fail($sformatf("group %0d resumed only at frame %0d, restarted in frame %0d",
                       g, first_after[g], source_at_restart[g]));
      end
      if (((delivered[g][first_after[g]] - bin_at_stop) & 255) < gap) begin
        fail($sformatf("group %0d frame in bin %0d inside the gap after bin %0d",
                       g, delivered[g][first_after[g]] & 255, bin_at_stop));
      end
      $display("group %0d restarted in frame %0d, first frame after it %0d", g, source_at_restart[g], first_after[g]);
      base[g] = bin_offset(g, last_delivered[g]);
      expect_frames(g, first_after[g], last_delivered[g], "after a core restart");
    end
  endtask

  // Sequence
  int seed = 1;

  initial begin
    int value;
    int framing [GROUPS];
    int aborted [GROUPS];
    int bad_config;
    int from [GROUPS];
    int position;
    int lost;
    int wait_cycles;

    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    for (int g = 0; g < GROUPS; g++) begin
      source_id[g] = 0;
      source_beat[g] = 0;
      gap_left[g] = 0;
      skip_beats[g] = 0;
      written_marker[g] = 0;
      last_delivered[g] = -1;
      next_close[g] = 0;
      for (int i = 0; i < PEDESTALS; i++) begin
        model_pedestal[g][i] = '0;
      end
      model_threshold[g] = '0;
    end

    // Reset, from whatever state the flops start in, longer than 16 cycles
    // of the slowest clock
    core_cycles(5);
    rst_core_pin_n = 1'b0;
    rst_fe_pin_n = '0;
    core_cycles(30);
    reset_done = 1'b1;
    rst_core_pin_n = 1'b1;
    rst_fe_pin_n = '1;
    core_cycles(10);

    // Pedestals and thresholds, then offsets
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 40; i++) begin
        write_register(g, 8'($urandom_range(1, PEDESTALS - 1)), 32'($urandom_range(0, 100)));
      end
      write_register(g, GREG_THRESHOLD, 32'($urandom_range(4, 20)));
    end
    for (int g = 0; g < GROUPS; g++) begin
      wait_frames(g, 2);
      check_samples[g] = 1'b1;
    end
    calibrate(0);
    calibrate(1);

    // Steady traffic with jitter
    for (int g = 0; g < GROUPS; g++) begin
      from[g] = source_id[g] + 1;
      aborted[g] = int'(aborted_count[g]);
    end
    wait_frames(0, 40);
    for (int g = 0; g < GROUPS; g++) begin
      expect_frames(g, from[g], last_delivered[g], "steady");
      expect_aborted(g, aborted[g], "steady");
      if (last_delivered[g] < from[g] + 35) begin
        fail($sformatf("group %0d delivered up to %0d only", g, last_delivered[g]));
      end
    end

    // Missing marker on group 1
    read_register(1, GREG_FRAMING, framing[1]);
    lost = source_id[1] + 2;
    omit_marker[1][lost] = 1'b1;
    from[1] = source_id[1] + 1;
    wait_frames(1, 6);
    expect_lost(1, lost, "missing marker");
    expect_frames(1, from[1], lost - 1, "before a missing marker");
    expect_frames(1, lost + 1, last_delivered[1], "after a missing marker");
    expect_counter(1, GREG_FRAMING, framing[1] + 1, "framing errors after a missing marker");

    // Configuration frames on group 0: good, wrong key, failed check
    read_register(0, GREG_FRAMING, framing[0]);
    read_register(0, GREG_BAD_CONFIG, bad_config);
    lost = source_id[0] + 2;
    make_config(lost, CONFIG_GOOD);
    make_config(lost + 2, CONFIG_BAD_KEY);
    make_config(lost + 4, CONFIG_BAD_CHECK);
    make_config(lost + 6, CONFIG_GOOD);
    make_config(lost + 7, CONFIG_GOOD);
    from[0] = source_id[0] + 1;
    position = cfg_log_kind.size();
    wait_frames(0, 12);
    for (int i = 0; i < 8; i++) begin
      if (i == 1 || i == 3 || i == 5) begin
        expect_frames(0, lost + i, lost + i, "between configuration frames");
      end else begin
        expect_lost(0, lost + i, "configuration frame");
      end
    end
    expect_frames(0, from[0], lost - 1, "before configuration frames");
    expect_frames(0, lost + 8, last_delivered[0], "after configuration frames");
    expect_config(lost, 1'b1, position);
    expect_config(lost + 4, 1'b0, position);
    expect_config(lost + 6, 1'b1, position);
    expect_config(lost + 7, 1'b1, position);
    if (position != cfg_log_kind.size()) begin
      fail($sformatf("%0d configuration words too many", cfg_log_kind.size() - position));
    end
    expect_counter(0, GREG_FRAMING, framing[0] + 1, "framing errors after a wrong key");
    expect_counter(0, GREG_BAD_CONFIG, bad_config + 1, "failed checks");

    // Group 0: a short gap inside a frame is not late, a long one aborts it.
    // Together they shift the link by one bin.
    aborted[0] = int'(aborted_count[0]);
    lost = source_id[0] + 3;
    gap_length[0][(lost - 1) * BEATS + 6] = 3;
    gap_length[0][lost * BEATS + 9] = 13;
    from[0] = source_id[0] + 1;
    wait_frames(0, 8);
    expect_frames(0, from[0], lost - 1, "before a late word");
    expect_lost(0, lost, "late word");
    expect_aborted(0, aborted[0] + 1, "late word");
    base[0] = (base[0] + 1) & 255;
    expect_frames(0, lost + 1, last_delivered[0], "after a late word");

    // Five missing beats are already late, eleven more shift the link back in phase
    aborted[0] = int'(aborted_count[0]);
    lost = source_id[0] + 3;
    gap_length[0][lost * BEATS + 4] = 5;
    gap_length[0][(lost + 2) * BEATS + 11] = 11;
    from[0] = source_id[0] + 1;
    wait_frames(0, 8);
    expect_frames(0, from[0], lost - 1, "before a word 5 beats late");
    expect_lost(0, lost, "word 5 beats late");
    expect_frames(0, lost + 1, lost + 1, "between late words");
    expect_lost(0, lost + 2, "word 11 beats late");
    expect_aborted(0, aborted[0] + 2, "words 5 and 11 beats late");
    base[0] = (base[0] + 1) & 255;
    expect_frames(0, lost + 3, last_delivered[0], "after late words");

    // A frame whose words come slowly but never late overruns its bins
    aborted[0] = int'(aborted_count[0]);
    lost = source_id[0] + 3;
    for (int k = 0; k < BEATS; k++) begin
      gap_length[0][lost * BEATS + k] = 3;
    end
    from[0] = source_id[0] + 1;
    wait_frames(0, 8);
    expect_frames(0, from[0], lost - 1, "before a slow frame");
    expect_lost(0, lost, "slow frame");
    expect_aborted(0, aborted[0] + 1, "slow frame");
    base[0] = (base[0] + 3) & 255;
    expect_frames(0, lost + 1, last_delivered[0], "after a slow frame");

    // A configuration frame that stops in mid-frame is ended with a failed
    // check, and its last commands, which have no key, are skipped
    lost = source_id[0] + 3;
    make_config(lost, CONFIG_GOOD);
    gap_length[0][lost * BEATS + 7] = 32;
    position = cfg_log_kind.size();
    from[0] = source_id[0] + 1;
    wait_frames(0, 8);
    expect_frames(0, from[0], lost - 1, "before a configuration frame cut short");
    expect_lost(0, lost, "configuration frame cut short");
    base[0] = (base[0] + 2) & 255;
    expect_frames(0, lost + 1, last_delivered[0], "after a configuration frame cut short");
    // Commands of beats 1 to 7 and the closing word
    for (int i = 0; i < 8; i++) begin
      logic [1:0]        kind;
      logic [BEAT_W-1:0] data;
      kind = (i == 7) ? WORD_CONFIG_END : WORD_COMMAND;
      data = (i == 7) ? '0 : config_beats[lost * BEATS + i + 1];
      if (position >= cfg_log_kind.size() || cfg_log_kind[position] != kind || cfg_log_data[position] != data) begin
        fail($sformatf("configuration frame cut short: word %0d wrong or missing", i));
      end
      position++;
    end
    if (position != cfg_log_kind.size()) begin
      fail("configuration words after a frame cut short");
    end

    // A configuration frame is timed from its key: a first command 3 beats
    // late is taken, one 13 beats late drops the frame with a failed end and
    // its commands are skipped. Together the gaps shift the link by one bin.
    lost = source_id[0] + 3;
    make_config(lost, CONFIG_GOOD);
    make_config(lost + 2, CONFIG_GOOD);
    gap_length[0][lost * BEATS] = 3;
    gap_length[0][(lost + 2) * BEATS] = 13;
    position = cfg_log_kind.size();
    from[0] = source_id[0] + 1;
    wait_frames(0, 8);
    expect_frames(0, from[0], lost - 1, "before late first commands");
    expect_lost(0, lost, "configuration frame");
    expect_frames(0, lost + 1, lost + 1, "between late first commands");
    expect_lost(0, lost + 2, "configuration frame with a late first command");
    base[0] = (base[0] + 1) & 255;
    expect_frames(0, lost + 3, last_delivered[0], "after a late first command");
    expect_config(lost, 1'b1, position);
    if (position >= cfg_log_kind.size() || cfg_log_kind[position] != WORD_CONFIG_END
        || cfg_log_data[position] != '0) begin
      fail("configuration frame with a late first command not ended with a failed check");
    end
    position++;
    if (position != cfg_log_kind.size()) begin
      fail($sformatf("%0d configuration words after a late first command", cfg_log_kind.size() - position));
    end

    // Group 1 loses its clock in mid-frame and comes back five beats ahead
    aborted[1] = int'(aborted_count[1]);
    read_register(1, GREG_FRAMING, framing[1]);
    wait_beat(1, 6);
    lost = source_id[1];
    @(negedge link_clk[1]);
    link_running[1] = 1'b0;
    core_cycles(6);
    if (!link_present[1]) begin
      fail("group 1 absent 6 cycles after its clock stopped");
    end
    core_cycles(7);
    if (link_present[1]) begin
      fail("group 1 present 13 cycles after its clock stopped");
    end
    if (!link_lost[1] || fe_present[1]) begin
      fail("group 1 not flagged lost 13 cycles after its clock stopped");
    end
    core_cycles(27);
    skip_beats[1] = 37;
    link_running[1] = 1'b1;
    wait_frames(1, 6);
    if (!link_present[1] || link_lost[1] || !fe_present[1]) begin
      fail("group 1 absent or lost after its clock returned");
    end
    expect_lost(1, lost, "lost clock");
    expect_aborted(1, aborted[1] + 1, "lost clock");
    expect_frames(1, lost + 3, last_delivered[1], "after a lost clock");
    expect_counter(1, GREG_FRAMING, framing[1] + 1, "framing errors after a lost clock");
    calibrate(1);

    // Group 1 loses its clock and is asked to stop while it is absent
    aborted[1] = int'(aborted_count[1]);
    wait_beat(1, 4);
    lost = source_id[1];
    @(negedge link_clk[1]);
    link_running[1] = 1'b0;
    core_cycles(14);
    stop_req[1] = 1'b1;
    core_cycles(6);
    if (!sub_ack[1] || !domain_hold[1]) begin
      fail("stop of an absent link not acknowledged from the core side");
    end
    core_cycles(20);
    skip_beats[1] = 0;
    link_running[1] = 1'b1;
    begin
      int writes;
      writes = words_written[1];
      repeat (40) @(posedge link_clk[1]);
      writes = words_written[1] - writes;
      if (writes != 0 || !domain_hold[1] || !sub_ack[1]) begin
        fail($sformatf("held link wrote %0d words, hold %0d", writes, domain_hold[1]));
      end
    end
    stop_req[1] = 1'b0;
    core_cycles(6);
    if (sub_ack[1]) begin
      fail("core side acknowledge stayed after the request fell");
    end
    wait_cycles = 0;
    while (domain_hold[1] && wait_cycles < 40) begin
      core_cycles(1);
      wait_cycles++;
    end
    if (domain_hold[1]) begin
      fail("hold stayed with the link present");
    end
    from[1] = source_id[1];
    watch_first[1] = 1'b1;
    wait_frames(1, 6);
    expect_lost(1, lost, "lost clock under a stop request");
    expect_aborted(1, aborted[1] + 1, "lost clock under a stop request");
    if (first_after[1] > from[1] + 2) begin
      fail($sformatf("group 1 resumed at frame %0d, released in frame %0d", first_after[1], from[1]));
    end
    base[1] = bin_offset(1, first_after[1]);
    expect_frames(1, first_after[1], last_delivered[1], "after a held link");

    // Group 0 stops and restarts while the core runs
    aborted[0] = int'(aborted_count[0]);
    stop_req[0] = 1'b1;
    wait_cycles = 0;
    while (!domain_ack[0]) begin
      @(posedge link_clk[0]);
      wait_cycles++;
    end
    if (wait_cycles > 30) begin
      fail($sformatf("link 0 took %0d cycles to stop", wait_cycles));
    end
    repeat (100) @(posedge link_clk[0]);
    stop_req[0] = 1'b0;
    core_cycles(4);
    from[0] = source_id[0];
    watch_first[0] = 1'b1;
    wait_frames(0, 6);
    expect_aborted(0, aborted[0], "link stop");
    if (first_after[0] > from[0] + 2) begin
      fail($sformatf("group 0 resumed at frame %0d, released in frame %0d", first_after[0], from[0]));
    end
    expect_frames(0, first_after[0], last_delivered[0], "after a link stop");

    // Core stops and restarts, with the default and the widest time window
    core_restart(4, 150);
    dt_lo = -3'sd2;
    dt_hi = 3'sd2;
    core_restart(6, 37);
    dt_lo = -3'sd2;
    dt_hi = 3'sd0;
    core_restart(4, 400);
    dt_lo = 3'sd0;
    dt_hi = 3'sd0;
    repeat (4) begin
      core_restart(2, $urandom_range(1, 30));
    end
    dt_lo = -3'sd1;
    dt_hi = 3'sd1;

    // Group 1 cuts a frame short by 12 beats, so the next marker falls into
    // the same window: the short frame is aborted and the next one discarded
    wait_frames(1, 4);
    aborted[1] = int'(aborted_count[1]);
    wait_beat(1, 4);
    lost = source_id[1];
    skip_beats[1] = 12;
    wait_frames(1, 6);
    expect_frames(1, lost - 3, lost - 1, "before a second marker");
    expect_lost(1, lost, "frame cut short");
    expect_lost(1, lost + 1, "second marker");
    expect_aborted(1, aborted[1] + 2, "second marker");
    base[1] = (base[1] - 1) & 255;
    expect_frames(1, lost + 2, last_delivered[1], "after a second marker");
    calibrate(1);

    // Group 1 is reset in mid-frame
    aborted[1] = int'(aborted_count[1]);
    wait_beat(1, 8);
    rst_fe_pin_n[1] = 1'b0;
    req_tag[1] = '0;
    check_samples[1] = 1'b0;
    core_cycles(25);
    for (int i = 0; i < PEDESTALS; i++) begin
      model_pedestal[1][i] = '0;
    end
    model_threshold[1] = '0;
    rst_fe_pin_n[1] = 1'b1;
    from[1] = source_id[1];
    watch_first[1] = 1'b1;
    wait_frames(1, 6);
    check_samples[1] = 1'b1;
    expect_aborted(1, aborted[1] + 1, "link reset");
    if (first_after[1] > from[1] + 2) begin
      fail($sformatf("group 1 resumed at frame %0d after a reset in frame %0d", first_after[1], from[1]));
    end
    expect_frames(1, first_after[1], last_delivered[1], "after a link reset");
    expect_counter(1, GREG_FRAMING, 0, "framing errors after a link reset");

    // Group 1 loses its clock, is reset while it is absent and gets its clock
    // back during the reset. The clock stays off for two frames' time and the
    // source skips two frames, so the markers keep their bins.
    aborted[1] = int'(aborted_count[1]);
    wait_beat(1, 6);
    lost = source_id[1];
    @(negedge link_clk[1]);
    link_running[1] = 1'b0;
    core_cycles(14);
    if (!link_lost[1]) begin
      fail("group 1 not flagged lost 14 cycles after its clock stopped");
    end
    rst_fe_pin_n[1] = 1'b0;
    req_tag[1] = '0;
    check_samples[1] = 1'b0;
    core_cycles(26);
    skip_beats[1] = 2 * BEATS;
    link_running[1] = 1'b1;
    core_cycles(25);
    for (int i = 0; i < PEDESTALS; i++) begin
      model_pedestal[1][i] = '0;
    end
    model_threshold[1] = '0;
    rst_fe_pin_n[1] = 1'b1;
    from[1] = source_id[1];
    watch_first[1] = 1'b1;
    wait_frames(1, 6);
    check_samples[1] = 1'b1;
    expect_lost(1, lost, "lost clock before a link reset");
    expect_aborted(1, aborted[1] + 1, "lost clock before a link reset");
    if (first_after[1] > from[1] + 2) begin
      fail($sformatf("group 1 resumed at frame %0d after a reset released in frame %0d", first_after[1], from[1]));
    end
    expect_frames(1, first_after[1], last_delivered[1], "after a link reset with the clock lost");
    expect_counter(1, GREG_FRAMING, 0, "framing errors after a link reset with the clock lost");

    // Core stop requested during a core reset. The frames that waited in the
    // FIFOs are flushed, and no restart is counted, no status record sent and
    // no bin skipped.
    wait_frames(0, 2);
    begin
      int statuses;
      int flushes_before;
      int fifo_flushes_before [GROUPS];
      statuses = status_log.size();
      flushes_before = flushes;
      fifo_flushes_before = fifo_flushes;
      rst_core_pin_n = 1'b0;
      req_tag = '0;
      stop_req[CORE] = 1'b1;
      core_cycles(30);
      rst_core_pin_n = 1'b1;
      core_cycles(300);
      if (!domain_ack[CORE] || bin_now != '0 || restart_count != '0 || fifo_wr_full != '1) begin
        fail($sformatf("stopped from reset: ack %b, bin %0d, restarts %0d, FIFOs full %b",
                       domain_ack[CORE], bin_now, restart_count, fifo_wr_full));
      end
      stop_req[CORE] = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        wait_frames(g, 6);
      end
      if (flushes != flushes_before + 1) begin
        fail($sformatf("%0d flush pulses at the end of a stop from reset", flushes - flushes_before));
      end
      if (restart_count != '0) begin
        fail($sformatf("%0d restarts counted after a flush", restart_count));
      end
      if (status_log.size() != statuses) begin
        fail($sformatf("%0d status records after a flush", status_log.size() - statuses));
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (fifo_flushes[g] != fifo_flushes_before[g] + 1) begin
          fail($sformatf("group %0d FIFO flushed %0d times", g, fifo_flushes[g] - fifo_flushes_before[g]));
        end
        if (first_after[g] <= written_at_restart[g]) begin
          fail($sformatf("group %0d frame %0d was in the FIFO at the flush", g, first_after[g]));
        end
        if (first_after[g] > source_at_restart[g] + 3) begin
          fail($sformatf("group %0d resumed only at frame %0d, flushed in frame %0d",
                         g, first_after[g], source_at_restart[g]));
        end
        $display("group %0d flushed in frame %0d, first frame after it %0d in bin %0d",
                 g, source_at_restart[g], first_after[g], delivered[g][first_after[g]]);
        base[g] = bin_offset(g, first_after[g]);
        expect_frames(g, first_after[g], last_delivered[g], "after a flush");
      end
    end

    // Counters
    wait_frames(0, 2);
    for (int g = 0; g < GROUPS; g++) begin
      if (int'(empty_count[g]) != empty_closes[g]) begin
        fail($sformatf("group %0d empty count %0d, %0d empty closes", g, empty_count[g], empty_closes[g]));
      end
    end

    $display("closes %0d good and %0d empty, %0d good and %0d empty",
             good_closes[0], empty_closes[0], good_closes[1], empty_closes[1]);
    $display("beats checked %0d, configuration words %0d, status records %0d, aborted %0d and %0d",
             beats_checked, cfg_log_kind.size(), status_log.size(), aborted_count[0], aborted_count[1]);
    $display("bin jumps %0d, flushes %0d, group 1 losses %0d", bin_jumps, flushes, losses[1]);
    // Group 1 loses its clock three times, and its resets raise no loss
    if (bin_jumps != 7 || flushes != 1 || losses[1] != 3 || losses[0] != 0) begin
      fail("restarts, flushes or link losses not as run");
    end
    if (good_closes[0] < 100 || good_closes[1] < 100) begin
      fail("too few frames delivered");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
