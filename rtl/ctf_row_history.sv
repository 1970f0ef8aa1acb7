// Sample history of one pad row and the window of the two pads under test.
// Three buffers take turns as the arriving bin T, as T - 1 and as T - 2, and a
// close rotates their roles instead of copying samples. Each buffer is a
// 16-deep shift register of pad pairs that shifts on every beat, the older two
// feeding their last pair back in, so the same pair of all three bins sits at
// fixed taps and the window needs no read multiplexer.
module ctf_row_history
  import ctf_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ev_beat,
  input  logic                          ev_close,
  input  logic                          ev_ok,
  input  logic [BIN_W-1:0]              ev_bin,
  input  logic [3:0]                    ev_index,
  input  logic [BEAT_W-1:0]             ev_samples,
  output logic                          test_valid,
  output logic                          test_close,
  output logic                          test_live,
  output logic [BIN_W-1:0]              test_bin,
  output logic [3:0]                    test_pair,
  output logic [2:0][3:0][SAMPLE_W-1:0] window,
  output logic                          bin_open
);

  localparam int PAIRS = PADS / 2;
  localparam int PAIR_W = 2 * SAMPLE_W;
  localparam int FIRST_SLOT = 2 * (ROW % ROWS_PER_GROUP);

  logic [PAIR_W-1:0] pair_in;

  assign pair_in = ev_samples[FIRST_SLOT * SAMPLE_W +: PAIR_W];

  // Buffer roles
  logic [1:0] arrive;
  logic [1:0] prev_buffer;
  logic [2:0] full;

  always_comb begin
    case (arrive)
      2'd1: prev_buffer = 2'd2;
      2'd2: prev_buffer = 2'd0;
      default: prev_buffer = 2'd1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive <= 2'd0;
      full <= 3'b000;
      bin_open <= 1'b0;
    end else if (ev_close) begin
      arrive <= prev_buffer;
      for (int b = 0; b < 3; b++) begin
        if (arrive == 2'(b)) begin
          full[b] <= ev_ok;
        end
      end
      bin_open <= 1'b0;
    end else if (ev_beat) begin
      bin_open <= 1'b1;
    end
  end

  // Bin buffers, pair 0 at the input end
  logic [2:0][PAIRS-1:0][PAIR_W-1:0] pairs;
  logic [2:0][PAIR_W-1:0]            incoming;
  logic [2:0][3:0][SAMPLE_W-1:0]     taps;

  for (genvar b = 0; b < 3; b++) begin : g_buffer
    assign incoming[b] = (arrive == b) ? pair_in : pairs[b][PAIRS-1];

    always_ff @(posedge clk) begin
      if (ev_beat) begin
        pairs[b] <= {pairs[b][PAIRS-2:0], incoming[b]};
      end
    end

    // Pads 2j - 1 to 2j + 2 around pair j, which is the newest stored pair
    assign taps[b][0] = pairs[b][1][PAIR_W-1:SAMPLE_W];
    assign taps[b][1] = pairs[b][0][SAMPLE_W-1:0];
    assign taps[b][2] = pairs[b][0][PAIR_W-1:SAMPLE_W];
    assign taps[b][3] = incoming[b][SAMPLE_W-1:0];
  end

  // Window capture
  logic                          take;
  logic                          left_edge;
  logic [2:0][3:0][SAMPLE_W-1:0] window_next;
  logic                          older_full;

  assign take = ev_close | (ev_beat & (ev_index != 4'd0));
  assign left_edge = ev_beat & (ev_index == 4'd1);

  always_comb begin
    case (arrive)
      2'd1: begin
        window_next = {taps[1], taps[0], taps[2]};
        older_full = full[0] & full[2];
      end
      2'd2: begin
        window_next = {taps[2], taps[1], taps[0]};
        older_full = full[1] & full[0];
      end
      default: begin
        window_next = {taps[0], taps[2], taps[1]};
        older_full = full[2] & full[1];
      end
    endcase
    for (int t = 0; t < 3; t++) begin
      if (left_edge) begin
        window_next[t][0] = '0;
      end
      if (ev_close) begin
        window_next[t][3] = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
      test_close <= 1'b0;
      test_live <= 1'b0;
    end else begin
      test_valid <= take;
      test_close <= ev_close;
      test_live <= older_full & (ev_ok | ~ev_close);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      window <= window_next;
      test_bin <= ev_bin - 1'b1;
      test_pair <= ev_close ? 4'd15 : ev_index - 1'b1;
    end
  end

endmodule
