// Configuration unit: collects the commands of a configuration frame, runs
// them one at a time after the frame's check has passed and returns one
// read-back record for each. Core registers are held or read here, and group
// registers are reached over each link's request channel, where a Gray tag
// marks every access and a late answer to an access that has timed out is
// waited out before the channel is used again.
module ctf_config
  import ctf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           drain,
  output logic                           clean,
  input  logic                           cfg_valid,
  input  logic [1:0]                     cfg_kind,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BEAT_W-1:0]              cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SAMPLE_W-1:0]            peak_threshold,
  output logic signed [5:0]              pad_lo,
  output logic signed [5:0]              pad_hi,
  output logic signed [2:0]              dt_lo,
  output logic signed [2:0]              dt_hi,
  output logic [3:0]                     min_length,
  output logic [GROUPS-1:0][4:0]         group_offset,
  input  logic [BIN_W-1:0]               bin_now,
  input  logic [GROUPS-1:0][4:0]         marker_phase,
  input  logic [GROUPS-1:0][15:0]        empty_count,
  input  logic [GROUPS-1:0][15:0]        aborted_count,
  input  logic [15:0]                    restart_count,
  input  logic [ROWS-1:0][15:0]          overflow_count,
  input  logic [STAGES-1:0][15:0]        skipped_count,
  input  logic [STAGES-1:0][31:0]        stage_bins,
  input  logic [STAGES-1:0][31:0]        stage_busy,
  input  logic [STAGES-1:0][31:0]        tracklet_count,
  input  logic [GROUPS-1:0]              link_present,
  input  logic [GROUPS-1:0]              fe_stopped,
  input  logic [GROUPS-1:0]              fe_clear_n,
  output logic [GROUPS-1:0][1:0]         req_tag,
  output logic [GROUPS-1:0]              req_write,
  output logic [GROUPS-1:0][7:0]         req_addr,
  output logic [GROUPS-1:0][31:0]        req_wdata,
  input  logic [GROUPS-1:0][1:0]         ack_tag,
  input  logic [GROUPS-1:0][31:0]        ack_rdata,
  output logic                           readback_valid,
  output logic [63:0]                    readback_data,
  input  logic                           readback_ready
);

  typedef struct packed {
    logic [1:0]  op;
    logic [7:0]  tag;
    logic [15:0] address;
    logic [31:0] data;
  } command_t;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_EXECUTE,
    STATE_READ,
    STATE_CHANNEL_IDLE,
    STATE_CHANNEL_ISSUE,
    STATE_CHANNEL_WAIT,
    STATE_RECORD
  } state_t;

  typedef enum logic [2:0] {
    READ_LOCAL,
    READ_OVERFLOW,
    READ_SKIPPED,
    READ_BINS,
    READ_BUSY,
    READ_TRACKLETS
  } read_select_t;

  localparam logic [3:0] FRAME_OVERFLOW = 4'd15;

  state_t state;

  // Link state seen by the core, registered once
  logic [GROUPS-1:0] clear_seen;
  logic              present_seen;
  logic              link_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= '0;
      present_seen <= 1'b0;
    end else begin
      clear_seen <= fe_clear_n;
      present_seen <= link_present[0];
    end
  end

  assign link_lost = present_seen & ~link_present[0];

  // Incoming configuration words
  command_t incoming;
  logic     command_word;
  logic     end_word;

  assign incoming.op = cfg_data[79:78];
  assign incoming.tag = cfg_data[77:70];
  assign incoming.address = cfg_data[63:48];
  assign incoming.data = cfg_data[31:0];

  assign command_word = cfg_valid && (cfg_kind == WORD_COMMAND);
  assign end_word = cfg_valid && (cfg_kind == WORD_CONFIG_END);

  // Command buffer, a shift register filled at the tail and run from the head
  command_t   slot [COMMANDS_PER_FRAME];
  command_t   head;
  logic [3:0] collected;
  logic       frame_dropped;
  logic [3:0] remaining;
  logic       busy;
  logic       collect;
  logic       pop;
  logic       start_frame;
  logic       drop_frame;

  assign head = slot[0];
  assign busy = (remaining != 4'd0);
  assign collect = command_word && !busy && (collected < 4'(COMMANDS_PER_FRAME));
  assign start_frame = end_word && cfg_data[0] && !busy && !frame_dropped
                       && (collected == 4'(COMMANDS_PER_FRAME));
  assign drop_frame = end_word && cfg_data[0] && (busy || frame_dropped);

  always_ff @(posedge clk) begin
    if (collect || pop) begin
      for (int i = 0; i < COMMANDS_PER_FRAME - 1; i++) begin
        slot[i] <= slot[i+1];
      end
      slot[COMMANDS_PER_FRAME-1] <= incoming;
    end
  end

  // A reset or loss of link 0 ends the frame being collected, whose end word
  // will never come, so that the next frame starts from an empty buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collected <= '0;
      frame_dropped <= 1'b0;
    end else if (!clear_seen[0] || link_lost || end_word) begin
      collected <= '0;
      frame_dropped <= 1'b0;
    end else if (command_word) begin
      if (busy) begin
        frame_dropped <= 1'b1;
      end else if (collect) begin
        collected <= collected + 4'd1;
      end else begin
        collected <= FRAME_OVERFLOW;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (start_frame) begin
      remaining <= 4'(COMMANDS_PER_FRAME);
    end else if (pop) begin
      remaining <= remaining - 4'd1;
    end
  end

  // Frames dropped while busy
  logic [15:0] busy_drop_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_drop_count <= '0;
    end else if (drop_frame && (busy_drop_count != 16'hFFFF)) begin
      busy_drop_count <= busy_drop_count + 16'd1;
    end
  end

  // Decode of the head command
  logic         head_none;
  logic         head_write;
  logic         group_access;
  logic         group_known;
  logic         group_writable;
  logic         core_known;
  logic         core_writable;
  logic         range_ok;
  logic [31:0]  core_write_value;
  read_select_t core_read_select;

  assign head_none = (head.op != OP_WRITE) && (head.op != OP_READ);
  assign head_write = (head.op == OP_WRITE);
  assign group_access = (head.address[15:9] == REG_GROUP_BASE[15:9]);
  assign group_known = (head.address[7:0] <= GREG_BAD_CONFIG);
  assign group_writable = (head.address[7:0] <= GREG_THRESHOLD);

  always_comb begin
    core_known = 1'b0;
    core_writable = 1'b0;
    core_read_select = READ_LOCAL;
    if (head.address[15:8] == 8'h00) begin
      case (head.address[7:3])
        REG_ID[7:3]: begin
          core_known = (head.address[2:0] == 3'd0);
        end
        REG_PEAK_THRESHOLD[7:3]: begin
          core_known = (head.address[2:0] <= REG_OFFSET1[2:0]);
          core_writable = 1'b1;
        end
        REG_BIN[7:3]: begin
          core_known = 1'b1;
        end
        REG_CONFIG_BUSY[7:3]: begin
          core_known = (head.address[2:0] == REG_CONFIG_BUSY[2:0]);
        end
        REG_OVERFLOW[7:3]: begin
          core_known = (int'(head.address[2:0]) < ROWS);
          core_read_select = READ_OVERFLOW;
        end
        REG_SKIPPED[7:3]: begin
          core_known = (int'(head.address[2:0]) < STAGES);
          core_read_select = READ_SKIPPED;
        end
        REG_STAGE_BINS[7:3]: begin
          core_known = (int'(head.address[2:0]) < STAGES);
          core_read_select = READ_BINS;
        end
        REG_STAGE_BUSY[7:3]: begin
          core_known = (int'(head.address[2:0]) < STAGES);
          core_read_select = READ_BUSY;
        end
        REG_TRACKLETS[7:3]: begin
          core_known = (int'(head.address[2:0]) < STAGES);
          core_read_select = READ_TRACKLETS;
        end
        default: begin
          core_known = 1'b0;
        end
      endcase
    end
  end

  // Range checks and the value a write leaves in its register
  always_comb begin
    range_ok = 1'b1;
    core_write_value = '0;
    case (head.address[7:0])
      REG_PEAK_THRESHOLD[7:0]: begin
        core_write_value[9:0] = head.data[9:0];
      end
      REG_PAD_WINDOW[7:0]: begin
        range_ok = ($signed(head.data[4:0]) <= $signed(head.data[12:8]));
        core_write_value[12:8] = head.data[12:8];
        core_write_value[4:0] = head.data[4:0];
      end
      REG_TIME_WINDOW[7:0]: begin
        range_ok = ($signed(head.data[2:0]) >= -3'sd2)
                   && ($signed(head.data[10:8]) <= 3'sd2)
                   && ($signed(head.data[2:0]) <= $signed(head.data[10:8]));
        core_write_value[10:8] = head.data[10:8];
        core_write_value[2:0] = head.data[2:0];
      end
      REG_MIN_LENGTH[7:0]: begin
        range_ok = (head.data[3:0] >= 4'd2) && (head.data[3:0] <= 4'd8);
        core_write_value[3:0] = head.data[3:0];
      end
      REG_OFFSET0[7:0], REG_OFFSET1[7:0]: begin
        range_ok = (head.data[4:0] < 5'(PHASES));
        core_write_value[4:0] = head.data[4:0];
      end
      default: begin
        range_ok = 1'b1;
      end
    endcase
  end

  // Decoded command, registered
  logic         command_error;
  logic         command_group;
  logic         command_channel;
  logic [31:0]  write_value;
  read_select_t read_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_error <= 1'b0;
      command_group <= 1'b0;
      command_channel <= 1'b0;
      write_value <= '0;
      read_select <= READ_LOCAL;
    end else if (state == STATE_DECODE) begin
      command_group <= head.address[8];
      command_channel <= group_access;
      write_value <= core_write_value;
      read_select <= core_read_select;
      if (group_access) begin
        command_error <= !group_known || (head_write && !group_writable);
      end else begin
        command_error <= !core_known || (head_write && (!core_writable || !range_ok));
      end
    end
  end

  // Core registers
  logic [4:0] pad_lo_field;
  logic [4:0] pad_hi_field;
  logic       core_write;

  assign core_write = (state == STATE_EXECUTE) && !command_error && !command_channel && head_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_threshold <= SAMPLE_W'(20);
      pad_lo_field <= -5'sd2;
      pad_hi_field <= 5'sd2;
      dt_lo <= -3'sd1;
      dt_hi <= 3'sd1;
      min_length <= 4'd3;
      group_offset <= {GROUPS{5'd10}};
    end else if (core_write) begin
      case (head.address[7:0])
        REG_PEAK_THRESHOLD[7:0]: begin
          peak_threshold <= write_value[SAMPLE_W-1:0];
        end
        REG_PAD_WINDOW[7:0]: begin
          pad_lo_field <= write_value[4:0];
          pad_hi_field <= write_value[12:8];
        end
        REG_TIME_WINDOW[7:0]: begin
          dt_lo <= write_value[2:0];
          dt_hi <= write_value[10:8];
        end
        REG_MIN_LENGTH[7:0]: begin
          min_length <= write_value[3:0];
        end
        REG_OFFSET0[7:0]: begin
          group_offset[0] <= write_value[4:0];
        end
        REG_OFFSET1[7:0]: begin
          group_offset[1] <= write_value[4:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign pad_lo = {pad_lo_field[4], pad_lo_field};
  assign pad_hi = {pad_hi_field[4], pad_hi_field};

  // Register read, first level
  logic [31:0] local_value;
  logic [31:0] local_read;
  logic [15:0] overflow_read;
  logic [15:0] skipped_read;
  logic [31:0] bins_read;
  logic [31:0] busy_read;
  logic [31:0] tracklets_read;

  always_comb begin
    local_value = '0;
    case (head.address[7:0])
      REG_ID[7:0]: local_value = ID_VALUE;
      REG_PEAK_THRESHOLD[7:0]: local_value[SAMPLE_W-1:0] = peak_threshold;
      REG_PAD_WINDOW[7:0]: local_value = {19'd0, pad_hi_field, 3'd0, pad_lo_field};
      REG_TIME_WINDOW[7:0]: local_value = {21'd0, dt_hi, 5'd0, dt_lo};
      REG_MIN_LENGTH[7:0]: local_value[3:0] = min_length;
      REG_OFFSET0[7:0]: local_value[4:0] = group_offset[0];
      REG_OFFSET1[7:0]: local_value[4:0] = group_offset[1];
      REG_BIN[7:0]: local_value[BIN_W-1:0] = bin_now;
      REG_PHASE0[7:0]: local_value[4:0] = marker_phase[0];
      REG_PHASE1[7:0]: local_value[4:0] = marker_phase[1];
      REG_EMPTY0[7:0]: local_value[15:0] = empty_count[0];
      REG_EMPTY1[7:0]: local_value[15:0] = empty_count[1];
      REG_ABORTED0[7:0]: local_value[15:0] = aborted_count[0];
      REG_ABORTED1[7:0]: local_value[15:0] = aborted_count[1];
      REG_RESTARTS[7:0]: local_value[15:0] = restart_count;
      REG_CONFIG_BUSY[7:0]: local_value[15:0] = busy_drop_count;
      default: local_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == STATE_EXECUTE) begin
      local_read <= local_value;
      overflow_read <= '0;
      skipped_read <= '0;
      bins_read <= '0;
      busy_read <= '0;
      tracklets_read <= '0;
      for (int r = 0; r < ROWS; r++) begin
        if (int'(head.address[2:0]) == r) begin
          overflow_read <= overflow_count[r];
        end
      end
      for (int k = 0; k < STAGES; k++) begin
        if (int'(head.address[2:0]) == k) begin
          skipped_read <= skipped_count[k];
          bins_read <= stage_bins[k];
          busy_read <= stage_busy[k];
          tracklets_read <= tracklet_count[k];
        end
      end
    end
  end

  // Register read, second level
  logic [31:0] read_value;

  always_comb begin
    case (read_select)
      READ_OVERFLOW: read_value = {16'd0, overflow_read};
      READ_SKIPPED: read_value = {16'd0, skipped_read};
      READ_BINS: read_value = bins_read;
      READ_BUSY: read_value = busy_read;
      READ_TRACKLETS: read_value = tracklets_read;
      default: read_value = local_read;
    endcase
  end

  // Request channels
  logic [GROUPS-1:0][1:0] ack_seen;
  logic [GROUPS-1:0]      channel_load;
  logic [GROUPS-1:0]      channel_advance;

  for (genvar g = 0; g < GROUPS; g++) begin : g_channel
    logic        channel_rst_n;
    logic [1:0]  tag;
    logic        write;
    logic [7:0]  address;
    logic [31:0] write_data;

    // Cleared at once by the link's reset, also while the core is stopped, so
    // that the link never sees a stale tag as a new access after its release.
    assign channel_rst_n = rst_n & fe_clear_n[g];

    ctf_sync_bus #(.WIDTH(2)) u_ack_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (ack_tag[g]),
      .q     (ack_seen[g])
    );

    always_ff @(posedge clk or negedge channel_rst_n) begin
      if (!channel_rst_n) begin
        tag <= 2'b00;
      end else if (channel_advance[g]) begin
        tag <= {tag[0], ~tag[1]};
      end
    end

    // The request takes no reset, since the link may take it in the cycle in
    // which the core's reset is asserted; it stays as sent.
    always_ff @(posedge clk) begin
      if (channel_load[g]) begin
        write <= head_write;
        address <= head.address[7:0];
        write_data <= head.data;
      end
    end

    assign req_tag[g] = tag;
    assign req_write[g] = write;
    assign req_addr[g] = address;
    assign req_wdata[g] = write_data;
  end

  // Command sequence
  logic [5:0]  timer;
  logic [1:0]  expected_tag;
  logic        channel_blocked;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;
  state_t      state_next;

  assign channel_blocked = fe_stopped[command_group] || !clear_seen[command_group]
                           || !link_present[command_group];

  always_comb begin
    state_next = state;
    pop = 1'b0;
    finish = 1'b0;
    finish_error = 1'b0;
    finish_data = '0;
    channel_load = '0;
    channel_advance = '0;
    case (state)
      STATE_IDLE: begin
        if (busy && !drain) begin
          if (head_none) begin
            pop = 1'b1;
          end else begin
            state_next = STATE_DECODE;
          end
        end
      end
      STATE_DECODE: begin
        state_next = STATE_EXECUTE;
      end
      STATE_EXECUTE: begin
        if (command_error || (command_channel && channel_blocked)) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (command_channel) begin
          state_next = STATE_CHANNEL_IDLE;
        end else if (head_write) begin
          finish = 1'b1;
          finish_data = write_value;
        end else begin
          state_next = STATE_READ;
        end
      end
      STATE_READ: begin
        finish = 1'b1;
        finish_data = read_value;
      end
      STATE_CHANNEL_IDLE: begin
        if (!clear_seen[command_group]) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (ack_seen[command_group] == req_tag[command_group]) begin
          channel_load[command_group] = 1'b1;
          state_next = STATE_CHANNEL_ISSUE;
        end else if (timer == 6'd63) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end
      end
      STATE_CHANNEL_ISSUE: begin
        channel_advance[command_group] = 1'b1;
        state_next = STATE_CHANNEL_WAIT;
      end
      STATE_CHANNEL_WAIT: begin
        if (!clear_seen[command_group]) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (ack_seen[command_group] == expected_tag) begin
          finish = 1'b1;
          finish_data = ack_rdata[command_group];
        end else if (timer == 6'd63) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end
      end
      STATE_RECORD: begin
        if (readback_ready) begin
          pop = 1'b1;
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
    if (finish) begin
      state_next = STATE_RECORD;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Time-out, counted from the start of the channel access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (state == STATE_EXECUTE) begin
      timer <= '0;
    end else if (state == STATE_CHANNEL_IDLE || state == STATE_CHANNEL_WAIT) begin
      timer <= timer + 6'd1;
    end
  end

  // The answer is matched against a copy of the tag that the link's reset
  // does not clear, so a channel cleared during the wait never looks answered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_tag <= 2'b00;
    end else if (state == STATE_CHANNEL_ISSUE) begin
      expected_tag <= {req_tag[command_group][0], ~req_tag[command_group][1]};
    end
  end

  // Read-back record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_valid <= 1'b0;
    end else if (finish) begin
      readback_valid <= 1'b1;
    end else if (readback_ready) begin
      readback_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      readback_data <= {KIND_READBACK, finish_error, 5'd0, head.tag, head.address, finish_data};
    end
  end

  assign clean = (state == STATE_IDLE) || (state == STATE_RECORD);

endmodule
