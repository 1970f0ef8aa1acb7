// Frame feed from the two link FIFOs to the row engines. Each group's
// words pass a two-word queue and are bound to the group's own bin by the
// cycle in which the marker leaves the queue; the frame's beats and then one
// close per bin go out through registers, in bin order. On a core restart
// the bin counter skips a gap of empty bins, the FIFOs are flushed and words
// are discarded up to the first marker that is read on time, so no frame
// crosses the stop.
module ctf_feed
  import ctf_pkg::*;
(
  input  logic                           clk,
  input  logic                           clk_free,
  input  logic                           rst_n,
  input  logic                           drain,
  input  logic                           resume,
  input  logic                           flush,
  output logic                           clean,
  input  logic [GROUPS-1:0][4:0]         offset,
  input  logic signed [2:0]              dt_lo,
  input  logic signed [2:0]              dt_hi,
  output logic [GROUPS-1:0]              fifo_rd_en,
  output logic [GROUPS-1:0]              fifo_rd_flush,
  input  logic [GROUPS-1:0][FIFO_W-1:0]  fifo_rd_data,
  input  logic [GROUPS-1:0]              fifo_rd_empty,
  input  logic [GROUPS-1:0][4:0]         fifo_rd_level,
  input  logic [GROUPS-1:0]              heartbeat,
  input  logic [GROUPS-1:0]              link_clear_n,
  input  logic [GROUPS-1:0]              stop_req_fe,
  output logic [GROUPS-1:0]              link_present,
  output logic [GROUPS-1:0]              link_lost,
  output logic [GROUPS-1:0]              sub_ack,
  output logic [GROUPS-1:0]              hold,
  output logic [GROUPS-1:0]              ev_beat,
  output logic [GROUPS-1:0]              ev_close,
  output logic [GROUPS-1:0]              ev_ok,
  output logic [GROUPS-1:0][BIN_W-1:0]   ev_bin,
  output logic [GROUPS-1:0][3:0]         ev_index,
  output logic [GROUPS-1:0][BEAT_W-1:0]  ev_samples,
  output logic                           cfg_valid,
  output logic [1:0]                     cfg_kind,
  output logic [BEAT_W-1:0]              cfg_data,
  output logic [BIN_W-1:0]               bin_now,
  output logic [GROUPS-1:0][4:0]         marker_phase,
  output logic [GROUPS-1:0][15:0]        empty_count,
  output logic [GROUPS-1:0][15:0]        aborted_count,
  output logic [15:0]                    restart_count,
  output logic                           status_valid,
  output logic [63:0]                    status_data,
  input  logic                           status_ready
);

  // Words of a frame arrive every 1 or 2 cycles, so a queue empty for this
  // many cycles means the next word is more than 4 cycles late
  localparam logic [2:0] LATE_LIMIT = 3'd5;

  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_DATA,
    FRAME_DONE,
    FRAME_CONFIG,
    FRAME_SKIP_DATA,
    FRAME_SKIP_CONFIG
  } frame_state_t;

  // Link watchers
  for (genvar g = 0; g < GROUPS; g++) begin : g_watch
    ctf_link_watch u_watch (
      .clk       (clk_free),
      .rst_n     (rst_n),
      .clear_n   (link_clear_n[g]),
      .heartbeat (heartbeat[g]),
      .stop_req  (stop_req_fe[g]),
      .present   (link_present[g]),
      .lost      (link_lost[g]),
      .sub_ack   (sub_ack[g]),
      .hold      (hold[g])
    );
  end

  // Phase, on the ungated clock
  logic [4:0] phase;
  logic       wrap;

  assign wrap = (phase == 5'(PHASES - 1));

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (wrap) begin
      phase <= '0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  // Restart gap
  logic [4:0]       window_span;
  logic [BIN_W-1:0] gap_bins;

  assign window_span = {{2{dt_hi[2]}}, dt_hi} - {{2{dt_lo[2]}}, dt_lo};
  assign gap_bins = {{(BIN_W - 5){window_span[4]}}, window_span} + BIN_W'(2);

  // Restart sequence
  logic [1:0] settle;
  logic       jump_pending;
  logic       jump;
  logic       time_stale;
  logic       words_blocked;

  assign jump = wrap & (jump_pending | resume);
  assign words_blocked = resume | flush | (settle != 2'd0);

  // The FIFO's pointer synchronizers stood still while the clock was
  // gated, so the levels are taken only once they have seen two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      jump_pending <= 1'b0;
      time_stale <= 1'b0;
    end else begin
      if (resume || flush) begin
        settle <= 2'd2;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      jump_pending <= (resume | jump_pending) & ~jump;
      time_stale <= resume | jump_pending | jump;
    end
  end

  // Bin counter
  logic [BIN_W-1:0] bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin <= '0;
    end else if (jump) begin
      bin <= bin + gap_bins;
    end else if (wrap) begin
      bin <= bin + BIN_W'(1);
    end
  end

  assign bin_now = bin;

  // Until the jump the group bins already count in the numbering after the
  // gap. The window before the first wrap is then the gap's last bin, and a
  // group whose window carries over the wrap sees its first live bin early.
  logic             restart_time;
  logic [BIN_W-1:0] gap_last_bin;

  assign restart_time = resume | jump_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_last_bin <= '0;
    end else begin
      gap_last_bin <= bin + {{(BIN_W - 5){window_span[4]}}, window_span} + BIN_W'(1);
    end
  end

  // Group time base, one cycle behind the counters
  logic [4:0]       phase_seen;
  logic [BIN_W-1:0] base_bin;

  assign base_bin = restart_time ? gap_last_bin : bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_seen <= '0;
    end else begin
      phase_seen <= phase;
    end
  end

  // Restart counter and status record
  logic             status_waiting;
  logic [BIN_W-1:0] status_next_bin;
  logic [BIN_W-1:0] status_next_skipped;
  logic [BIN_W-1:0] status_bin;
  logic [BIN_W-1:0] status_skipped;
  logic             status_load;

  assign status_load = status_waiting & (~status_valid | status_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_count <= '0;
      status_waiting <= 1'b0;
      status_next_bin <= '0;
      status_next_skipped <= '0;
      status_valid <= 1'b0;
      status_bin <= '0;
      status_skipped <= '0;
    end else begin
      if (resume && restart_count != 16'hFFFF) begin
        restart_count <= restart_count + 16'd1;
      end
      if (jump) begin
        status_waiting <= 1'b1;
        status_next_bin <= bin + gap_bins;
        status_next_skipped <= gap_bins;
      end else if (status_load) begin
        status_waiting <= 1'b0;
      end
      if (status_load) begin
        status_valid <= 1'b1;
        status_bin <= status_next_bin;
        status_skipped <= status_next_skipped;
      end else if (status_ready) begin
        status_valid <= 1'b0;
      end
    end
  end

  assign status_data = {KIND_STATUS, STATUS_RESTART, status_bin, status_skipped, 40'd0};

  // Per group
  logic [GROUPS-1:0]             quiet_groups;
  logic                          cfg_emit;
  logic [1:0]                    cfg_kind_next;
  logic [BEAT_W-1:0]             cfg_data_next;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    // Group bin
    logic [5:0]       offset_sum;
    logic             carry;
    logic [BIN_W-1:0] group_bin;
    logic             group_in_gap;
    logic             marker_waits;

    assign offset_sum = {1'b0, phase} + {1'b0, offset[g]};
    assign carry = (offset_sum >= 6'(PHASES));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_bin <= '0;
        group_in_gap <= 1'b0;
      end else begin
        group_bin <= base_bin + BIN_W'(carry);
        if (!marker_waits) begin
          group_in_gap <= restart_time & ~carry;
        end
      end
    end

    // Queue
    logic [1:0]        queue_valid;
    logic [FIFO_W-1:0] queue_head;
    logic [FIFO_W-1:0] queue_tail;
    logic              push;
    logic              take;

    assign push = ~fifo_rd_empty[g] & ~queue_valid[1] & ~words_blocked;
    assign fifo_rd_en[g] = push;

    // The words left from before the stop go at once, once the pointer
    // synchronizers have seen two edges
    assign fifo_rd_flush[g] = (settle == 2'd1);

    // After a restart a marker is taken only once the queue has caught up
    // with the FIFO, since a marker read late would be bound to a later bin.
    // This flag and the gap flag are kept while a marker waits at the head
    // behind closes, so the marker is judged as it was when it got there.
    logic caught_up;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        caught_up <= 1'b0;
      end else if (!marker_waits) begin
        caught_up <= (fifo_rd_level[g] <= 5'd1) & ~queue_valid[1];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_valid <= '0;
      end else if (resume || flush) begin
        queue_valid <= '0;
      end else if (take) begin
        queue_valid <= {1'b0, queue_valid[1] | push};
      end else if (push) begin
        queue_valid <= {queue_valid[0], 1'b1};
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        queue_head <= queue_valid[1] ? queue_tail : fifo_rd_data[g];
      end else if (push && !queue_valid[0]) begin
        queue_head <= fifo_rd_data[g];
      end
      if (push && queue_valid[0] && !take) begin
        queue_tail <= fifo_rd_data[g];
      end
    end

    // Binding state
    frame_state_t     state;
    frame_state_t     state_next;
    logic [BIN_W-1:0] next_bin;
    logic [3:0]       frame_index;
    logic [2:0]       wait_count;
    logic             discard_marker;

    logic             head_valid;
    logic [1:0]       head_kind;
    logic [BEAT_W-1:0] head_beat;
    logic             head_key;
    logic [BIN_W-1:0] bin_delta;
    logic             same_bin;
    logic             window_passed;
    logic             overrun;
    logic             late;
    logic             absent;

    assign head_valid = queue_valid[0];
    assign head_kind = queue_head[FIFO_W-1 -: 2];
    assign head_beat = queue_head[BEAT_W-1:0];
    assign head_key = (head_kind == WORD_CONFIG_END) & head_beat[CONFIG_KEY_BIT];
    assign bin_delta = group_bin - next_bin;
    assign same_bin = (bin_delta == '0);
    assign window_passed = ~bin_delta[BIN_W-1] & ~same_bin;
    assign overrun = window_passed & (bin_delta != BIN_W'(1));
    assign late = (wait_count == LATE_LIMIT) & ~head_valid;
    assign absent = ~link_present[g];

    // Actions, at most one event a cycle
    logic              beat_emit;
    logic              close_emit;
    logic              close_ok;
    logic              abort;
    logic              second_marker;
    logic              marker_taken;
    // Group 1 carries no configuration frames, so these are left open there
    /* verilator lint_off UNUSEDSIGNAL */
    logic              config_emit;
    logic [1:0]        config_kind;
    logic [BEAT_W-1:0] config_data;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
      state_next = state;
      take = 1'b0;
      beat_emit = 1'b0;
      close_emit = 1'b0;
      close_ok = 1'b0;
      abort = 1'b0;
      second_marker = 1'b0;
      marker_taken = 1'b0;
      config_emit = 1'b0;
      config_kind = head_kind;
      config_data = head_beat;

      if (state == FRAME_DONE) begin
        close_emit = 1'b1;
        close_ok = 1'b1;
        state_next = FRAME_IDLE;
      end else if (state == FRAME_DATA && (late || absent || overrun)) begin
        abort = 1'b1;
      end else if (state == FRAME_CONFIG && (late || absent)) begin
        config_emit = 1'b1;
        config_kind = WORD_CONFIG_END;
        config_data = '0;
        state_next = FRAME_IDLE;
      end else if (state != FRAME_DATA && window_passed) begin
        close_emit = 1'b1;
      end else if (head_valid && !words_blocked) begin
        if (discard_marker && (head_kind != WORD_MARKER || group_in_gap || !caught_up)) begin
          take = 1'b1;
        end else begin
          case (state)
            FRAME_DATA: begin
              if (head_kind == WORD_DATA) begin
                take = 1'b1;
                beat_emit = 1'b1;
                if (frame_index == 4'd15) begin
                  state_next = FRAME_DONE;
                end
              end else begin
                abort = 1'b1;
              end
            end
            FRAME_CONFIG: begin
              if ((head_kind == WORD_COMMAND || head_kind == WORD_CONFIG_END) && !head_key) begin
                take = 1'b1;
                config_emit = 1'b1;
                if (head_kind == WORD_CONFIG_END) begin
                  state_next = FRAME_IDLE;
                end
              end else begin
                config_emit = 1'b1;
                config_kind = WORD_CONFIG_END;
                config_data = '0;
                state_next = FRAME_IDLE;
              end
            end
            default: begin
              take = 1'b1;
              case (head_kind)
                WORD_MARKER: begin
                  marker_taken = 1'b1;
                  if (drain) begin
                    state_next = FRAME_SKIP_DATA;
                  end else if (same_bin) begin
                    beat_emit = 1'b1;
                    state_next = FRAME_DATA;
                  end else begin
                    second_marker = 1'b1;
                    state_next = FRAME_SKIP_DATA;
                  end
                end
                // Commands with no key before them are the rest of a frame cut short
                WORD_COMMAND: begin
                  state_next = FRAME_SKIP_CONFIG;
                end
                WORD_CONFIG_END: begin
                  if (!head_key) begin
                    state_next = FRAME_IDLE;
                  end else if (g != 0 || drain) begin
                    state_next = FRAME_SKIP_CONFIG;
                  end else begin
                    state_next = FRAME_CONFIG;
                  end
                end
                default: begin
                  if (state == FRAME_SKIP_CONFIG) begin
                    state_next = FRAME_IDLE;
                  end
                end
              endcase
            end
          endcase
        end
      end

      if (abort) begin
        close_emit = 1'b1;
        state_next = FRAME_IDLE;
      end
    end

    assign marker_waits = head_valid & (head_kind == WORD_MARKER) & ~take;

    if (g == 0) begin : g_config
      assign cfg_emit = config_emit;
      assign cfg_kind_next = config_kind;
      assign cfg_data_next = config_data;
    end

    // Counters and marker phase
    logic [4:0]  last_marker_phase;
    logic [15:0] empty_bins;
    logic [15:0] aborted_frames;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_marker_phase <= '0;
        empty_bins <= '0;
        aborted_frames <= '0;
      end else begin
        if (marker_taken) begin
          last_marker_phase <= phase_seen;
        end
        if (close_emit && !close_ok && empty_bins != 16'hFFFF) begin
          empty_bins <= empty_bins + 16'd1;
        end
        if ((abort || second_marker) && aborted_frames != 16'hFFFF) begin
          aborted_frames <= aborted_frames + 16'd1;
        end
      end
    end

    assign marker_phase[g] = last_marker_phase;
    assign empty_count[g] = empty_bins;
    assign aborted_count[g] = aborted_frames;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= FRAME_IDLE;
        next_bin <= '0;
        frame_index <= '0;
        wait_count <= '0;
        discard_marker <= 1'b0;
      end else begin
        if (resume || flush) begin
          state <= FRAME_IDLE;
        end else begin
          state <= state_next;
        end

        if (close_emit) begin
          next_bin <= next_bin + BIN_W'(1);
        end

        if (beat_emit) begin
          frame_index <= (state == FRAME_DATA) ? frame_index + 4'd1 : 4'd1;
        end

        if ((state == FRAME_DATA || state == FRAME_CONFIG) && !head_valid && !resume && !flush) begin
          if (wait_count != LATE_LIMIT) begin
            wait_count <= wait_count + 3'd1;
          end
        end else begin
          wait_count <= '0;
        end

        if (resume || flush) begin
          discard_marker <= 1'b1;
        end else if (marker_taken) begin
          discard_marker <= 1'b0;
        end
      end
    end

    // Event registers
    logic              event_beat;
    logic              event_close;
    logic              event_ok;
    logic [BIN_W-1:0]  event_bin;
    logic [3:0]        event_index;
    logic [BEAT_W-1:0] event_samples;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        event_beat <= 1'b0;
        event_close <= 1'b0;
        event_ok <= 1'b0;
        event_bin <= '0;
        event_index <= '0;
      end else begin
        event_beat <= beat_emit;
        event_close <= close_emit;
        if (beat_emit || close_emit) begin
          event_ok <= close_ok;
          event_bin <= next_bin;
          event_index <= (state == FRAME_DATA) ? frame_index : 4'd0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (beat_emit) begin
        event_samples <= head_beat;
      end
    end

    // Group 1's rows are in the north half, so its events take one more register
    if (g == 0) begin : g_near
      assign ev_beat[g] = event_beat;
      assign ev_close[g] = event_close;
      assign ev_ok[g] = event_ok;
      assign ev_bin[g] = event_bin;
      assign ev_index[g] = event_index;
      assign ev_samples[g] = event_samples;
    end else begin : g_far
      logic              far_beat;
      logic              far_close;
      logic              far_ok;
      logic [BIN_W-1:0]  far_bin;
      logic [3:0]        far_index;
      logic [BEAT_W-1:0] far_samples;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          far_beat <= 1'b0;
          far_close <= 1'b0;
          far_ok <= 1'b0;
          far_bin <= '0;
          far_index <= '0;
        end else begin
          far_beat <= event_beat;
          far_close <= event_close;
          far_ok <= event_ok;
          far_bin <= event_bin;
          far_index <= event_index;
        end
      end

      always_ff @(posedge clk) begin
        if (event_beat) begin
          far_samples <= event_samples;
        end
      end

      assign ev_beat[g] = far_beat;
      assign ev_close[g] = far_close;
      assign ev_ok[g] = far_ok;
      assign ev_bin[g] = far_bin;
      assign ev_index[g] = far_index;
      assign ev_samples[g] = far_samples;
    end

    // Clean point of this group. An event still in group 1's second
    // register reaches the rows at the first edge after the restart.
    logic frame_open;

    assign frame_open = (state == FRAME_DATA) || (state == FRAME_DONE) || (state == FRAME_CONFIG);
    assign quiet_groups[g] = ~frame_open & ~window_passed;
  end

  // Configuration words from group 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_kind <= WORD_DATA;
    end else begin
      cfg_valid <= cfg_emit;
      cfg_kind <= cfg_kind_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_emit) begin
      cfg_data <= cfg_data_next;
    end
  end

  // Clean point
  assign clean = drain & ~resume & ~flush & ~jump_pending & ~time_stale & (settle == 2'd0) & (&quiet_groups);

endmodule
