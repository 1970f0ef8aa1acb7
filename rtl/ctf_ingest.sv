// Link ingest. Beats are registered at the pins, framed by counting valid
// beats from each marker, corrected with the pad's pedestal and the group's
// zero-suppression threshold and written to the FIFO as one word per beat.
// Group 0 also recognizes configuration frames by their key and passes their
// commands on raw, with the check result in the last word. The group
// registers are reached from the core over a tagged request channel on the
// ungated link clock.
module ctf_ingest
  import ctf_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic              clk,
  input  logic              clk_free,
  input  logic              rst_n,
  input  logic              peer_clear_n,
  input  logic              present,
  input  logic              drain,
  input  logic              resume,
  output logic              clean,
  input  logic              fe_valid,
  input  logic              fe_first,
  input  logic [BEAT_W-1:0] fe_data,
  output logic              wr_en,
  output logic [FIFO_W-1:0] wr_data,
  input  logic              wr_full,
  input  logic [1:0]        req_tag,
  input  logic              req_write,
  input  logic [7:0]        req_addr,
  input  logic [31:0]       req_wdata,
  output logic [1:0]        ack_tag,
  output logic [31:0]       ack_rdata
);

  localparam bit CONFIG_ENABLED = (GROUP == 0);
  localparam int PEDESTALS = ROWS_PER_GROUP * PADS;

  logic clear_n;
  logic pipe_clear_n;

  assign clear_n = rst_n & peer_clear_n;

  // From the core's finding that this link's clock was lost until it has seen
  // it again, nothing sampled reaches the FIFO: a loss freezes beats in the
  // pipeline, and they would come out after the return in a later bin.
  assign pipe_clear_n = clear_n & present;

  // Group registers
  logic [SAMPLE_W-1:0] pedestal [PEDESTALS];
  logic [SAMPLE_W-1:0] threshold;
  logic [15:0]         dropped_count;
  logic [15:0]         framing_count;
  logic [15:0]         bad_config_count;

  // Pin registers
  logic              pin_valid;
  logic              pin_first;
  logic [BEAT_W-1:0] pin_data;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      pin_valid <= 1'b0;
      pin_first <= 1'b0;
    end else begin
      pin_valid <= fe_valid;
      pin_first <= fe_first;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= fe_data;
  end

  // Framing
  logic              in_frame;
  logic [3:0]        next_index;
  logic              config_frame;
  logic              write_frame;
  logic [BEAT_W-1:0] check;

  logic beat;
  logic marker_due;
  logic key_match;
  logic check_match;
  logic start_data;
  logic start_config;
  logic continue_frame;
  logic framing_error;
  logic check_beat;
  logic check_failed;

  assign beat = pin_valid & ~resume;
  assign marker_due = in_frame & (next_index == 4'd0);
  assign key_match = CONFIG_ENABLED & (pin_data == CONFIG_KEY);
  assign check_match = (pin_data == check);

  assign start_data = beat & pin_first;
  assign start_config = beat & ~pin_first & marker_due & key_match;
  assign continue_frame = beat & ~pin_first & in_frame & ~marker_due;
  assign framing_error = beat & in_frame & (pin_first ? ~marker_due : (marker_due & ~key_match));
  assign check_beat = continue_frame & config_frame & (next_index == 4'd15);
  assign check_failed = check_beat & ~check_match;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      in_frame <= 1'b0;
      next_index <= '0;
      config_frame <= 1'b0;
    end else if (resume) begin
      in_frame <= 1'b0;
    end else if (start_data | start_config) begin
      in_frame <= 1'b1;
      next_index <= 4'd1;
      config_frame <= start_config;
    end else if (framing_error | check_failed) begin
      in_frame <= 1'b0;
    end else if (continue_frame) begin
      next_index <= next_index + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge pipe_clear_n) begin
    if (!pipe_clear_n) begin
      write_frame <= 1'b0;
    end else if (!resume && (start_data || start_config)) begin
      write_frame <= ~drain;
    end
  end

  // The check covers the key beat, so it starts from the key
  always_ff @(posedge clk) begin
    if (start_config) begin
      check <= pin_data;
    end else if (continue_frame & config_frame) begin
      check <= check ^ pin_data;
    end
  end

  // Framed beat with its pedestals
  logic              framed_valid;
  logic [1:0]        framed_kind;
  logic              framed_start;
  logic [BEAT_W-1:0] framed_data;
  logic [BEAT_W-1:0] framed_pedestal;
  logic [3:0]        lookup_index;
  logic [1:0]        framed_kind_next;
  logic [BEAT_W-1:0] framed_data_next;

  assign lookup_index = pin_first ? 4'd0 : next_index;

  always_comb begin
    if (pin_first) begin
      framed_kind_next = WORD_MARKER;
    end else if (start_config) begin
      framed_kind_next = WORD_CONFIG_END;
    end else if (!config_frame) begin
      framed_kind_next = WORD_DATA;
    end else if (next_index == 4'd15) begin
      framed_kind_next = WORD_CONFIG_END;
    end else begin
      framed_kind_next = WORD_COMMAND;
    end
  end

  always_comb begin
    if (check_beat) begin
      framed_data_next = {{(BEAT_W - 1){1'b0}}, check_match};
    end else if (start_config) begin
      framed_data_next = BEAT_W'(1) << CONFIG_KEY_BIT;
    end else begin
      framed_data_next = pin_data;
    end
  end

  always_ff @(posedge clk or negedge pipe_clear_n) begin
    if (!pipe_clear_n) begin
      framed_valid <= 1'b0;
      framed_kind <= WORD_DATA;
      framed_start <= 1'b0;
    end else begin
      framed_valid <= ((start_data | start_config) & ~drain) | (continue_frame & write_frame);
      framed_kind <= framed_kind_next;
      framed_start <= pin_first | start_config;
    end
  end

  always_ff @(posedge clk) begin
    framed_data <= framed_data_next;
    for (int s = 0; s < SLOTS_PER_BEAT; s++) begin
      framed_pedestal[s * SAMPLE_W +: SAMPLE_W] <= pedestal[{s[2:1], lookup_index, s[0]}];
    end
  end

  // Pedestal subtraction
  logic                      framed_is_data;
  logic                      difference_valid;
  logic [1:0]                difference_kind;
  logic                      difference_start;
  logic [BEAT_W-1:0]         difference;
  logic [SLOTS_PER_BEAT-1:0] difference_positive;
  logic [SAMPLE_W-1:0]       frame_threshold;

  assign framed_is_data = (framed_kind == WORD_DATA) | (framed_kind == WORD_MARKER);

  always_ff @(posedge clk or negedge pipe_clear_n) begin
    if (!pipe_clear_n) begin
      difference_valid <= 1'b0;
      difference_kind <= WORD_DATA;
      difference_start <= 1'b0;
    end else begin
      difference_valid <= framed_valid & ~resume;
      difference_kind <= framed_kind;
      difference_start <= framed_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS_PER_BEAT; s++) begin
      logic [SAMPLE_W-1:0] sample;
      logic [SAMPLE_W-1:0] subtrahend;
      logic [SAMPLE_W:0]   diff;
      sample = framed_data[s * SAMPLE_W +: SAMPLE_W];
      subtrahend = framed_is_data ? framed_pedestal[s * SAMPLE_W +: SAMPLE_W] : '0;
      diff = {1'b0, sample} - {1'b0, subtrahend};
      difference[s * SAMPLE_W +: SAMPLE_W] <= diff[SAMPLE_W-1:0];
      difference_positive[s] <= ~diff[SAMPLE_W] & (|diff[SAMPLE_W-1:0]);
    end
  end

  // A threshold written during a frame applies from the next marker on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_threshold <= '0;
    end else if (framed_valid & (framed_kind == WORD_MARKER)) begin
      frame_threshold <= threshold;
    end
  end

  // Zero suppression
  logic              word_valid;
  logic [1:0]        word_kind;
  logic              word_start;
  logic [BEAT_W-1:0] word_beat;
  logic              difference_is_data;

  assign difference_is_data = (difference_kind == WORD_DATA) | (difference_kind == WORD_MARKER);

  always_ff @(posedge clk or negedge pipe_clear_n) begin
    if (!pipe_clear_n) begin
      word_valid <= 1'b0;
      word_kind <= WORD_DATA;
      word_start <= 1'b0;
    end else begin
      word_valid <= difference_valid & ~resume;
      word_kind <= difference_kind;
      word_start <= difference_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS_PER_BEAT; s++) begin
      logic [SAMPLE_W-1:0] value;
      logic                keep;
      value = difference[s * SAMPLE_W +: SAMPLE_W];
      keep = ~difference_is_data | (difference_positive[s] & (value >= frame_threshold));
      word_beat[s * SAMPLE_W +: SAMPLE_W] <= keep ? value : '0;
    end
  end

  // FIFO write, dropping the rest of a frame that meets a full FIFO
  logic dropping;
  logic drop_word;
  logic drop_counted;

  assign drop_word = word_start ? wr_full : (dropping | wr_full);
  assign drop_counted = word_valid & drop_word & (word_start | ~dropping);
  assign wr_en = word_valid & ~drop_word & ~resume;
  assign wr_data = {word_kind, word_beat};

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      dropping <= 1'b0;
    end else if (word_valid) begin
      dropping <= drop_word;
    end
  end

  // Counters
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      dropped_count <= '0;
      framing_count <= '0;
      bad_config_count <= '0;
    end else begin
      if (drop_counted && dropped_count != 16'hFFFF) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (framing_error && framing_count != 16'hFFFF) begin
        framing_count <= framing_count + 16'd1;
      end
      if (check_failed && bad_config_count != 16'hFFFF) begin
        bad_config_count <= bad_config_count + 16'd1;
      end
    end
  end

  // Request channel
  logic [1:0]  tag_seen;
  logic [1:0]  served_tag;
  logic        answering;
  logic        request_pending;
  logic        writable;
  logic [31:0] register_value;
  logic [31:0] answer;

  ctf_sync_bus #(.WIDTH(2)) u_tag_sync (
    .clk   (clk_free),
    .rst_n (clear_n),
    .d     (req_tag),
    .q     (tag_seen)
  );

  assign request_pending = (tag_seen != ack_tag) & ~answering;
  assign writable = (req_addr[7] == 1'b0) | (req_addr == GREG_THRESHOLD);

  always_comb begin
    if (req_addr[7] == 1'b0) begin
      register_value = {{(32 - SAMPLE_W){1'b0}}, pedestal[req_addr[6:0]]};
    end else begin
      case (req_addr)
        GREG_THRESHOLD:  register_value = {{(32 - SAMPLE_W){1'b0}}, threshold};
        GREG_DROPPED:    register_value = {16'd0, dropped_count};
        GREG_FRAMING:    register_value = {16'd0, framing_count};
        GREG_BAD_CONFIG: register_value = {16'd0, bad_config_count};
        default:         register_value = '0;
      endcase
    end
  end

  assign answer = (req_write & writable) ? {{(32 - SAMPLE_W){1'b0}}, req_wdata[SAMPLE_W-1:0]} : register_value;

  // The answer is in place one cycle before its tag, so the core never takes stale data
  always_ff @(posedge clk_free or negedge clear_n) begin
    if (!clear_n) begin
      ack_tag <= '0;
      served_tag <= '0;
      answering <= 1'b0;
    end else if (request_pending) begin
      served_tag <= tag_seen;
      answering <= 1'b1;
    end else if (answering) begin
      ack_tag <= served_tag;
      answering <= 1'b0;
    end
  end

  // The answer takes no reset: the core may take it in the cycle in which
  // this side's reset is asserted, so it stays as sent.
  always_ff @(posedge clk_free) begin
    if (request_pending) begin
      ack_rdata <= answer;
    end
  end

  // Register writes
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PEDESTALS; i++) begin
        pedestal[i] <= '0;
      end
      threshold <= '0;
    end else if (request_pending & req_write) begin
      if (req_addr[7] == 1'b0) begin
        pedestal[req_addr[6:0]] <= req_wdata[SAMPLE_W-1:0];
      end
      if (req_addr == GREG_THRESHOLD) begin
        threshold <= req_wdata[SAMPLE_W-1:0];
      end
    end
  end

  // Clean point
  logic frame_open;

  assign frame_open = in_frame & write_frame & (next_index != 4'd0);
  assign clean = drain & ~frame_open & ~framed_valid & ~difference_valid & ~word_valid
               & ~answering & (tag_seen == ack_tag);

endmodule
