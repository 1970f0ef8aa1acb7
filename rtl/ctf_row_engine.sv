// Cluster finder of one pad row. While the beats of bin T arrive, the pads of
// bin T - 1 are tested two per cycle against their 3 x 3 neighbourhood, and the
// last two once T closes. Each peak passes the moment sums and the two
// dividers and becomes a cluster word for the bank. A close travels down the
// same pipeline as a token behind its bin's last test, and the count is written
// when the token comes out, so counts follow the order of the closes.
module ctf_row_engine
  import ctf_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [SAMPLE_W-1:0]   peak_threshold,
  input  logic                  ev_beat,
  input  logic                  ev_close,
  input  logic                  ev_ok,
  input  logic [BIN_W-1:0]      ev_bin,
  input  logic [3:0]            ev_index,
  input  logic [BEAT_W-1:0]     ev_samples,
  output logic                  wr_en,
  output logic [8:0]            wr_addr,
  output logic [31:0]           wr_data,
  output logic                  cnt_we,
  output logic [BIN_W-1:0]      cnt_bin,
  output logic [COUNT_W-1:0]    cnt_value,
  output logic [15:0]           overflow_count,
  output logic                  clean
);

  // The centre sample is in the charge but in neither moment, so every
  // moment is below the charge and five quotient bits hold each offset.
  localparam int QUOTIENT_W = 5;
  localparam int MOMENT_W = SAMPLE_W + 2;
  localparam int DEPTH = 2 + QUOTIENT_W;

  // History and window
  logic                          test_valid;
  logic                          test_close;
  logic                          test_live;
  logic [BIN_W-1:0]              test_bin;
  logic [3:0]                    test_pair;
  logic [2:0][3:0][SAMPLE_W-1:0] window;
  logic                          bin_open;

  ctf_row_history #(.ROW(ROW)) u_history (
    .clk        (clk),
    .rst_n      (rst_n),
    .ev_beat    (ev_beat),
    .ev_close   (ev_close),
    .ev_ok      (ev_ok),
    .ev_bin     (ev_bin),
    .ev_index   (ev_index),
    .ev_samples (ev_samples),
    .test_valid (test_valid),
    .test_close (test_close),
    .test_live  (test_live),
    .test_bin   (test_bin),
    .test_pair  (test_pair),
    .window     (window),
    .bin_open   (bin_open)
  );

  // Peak test
  logic                          peak_found;
  logic                          peak_close;
  logic                          peak_ok;
  logic [BIN_W-1:0]              peak_bin;
  logic [4:0]                    peak_pad;
  logic [2:0][2:0][SAMPLE_W-1:0] peak_cells;

  ctf_row_peak u_peak (
    .clk            (clk),
    .rst_n          (rst_n),
    .peak_threshold (peak_threshold),
    .test_valid     (test_valid),
    .test_close     (test_close),
    .test_live      (test_live),
    .test_bin       (test_bin),
    .test_pair      (test_pair),
    .window         (window),
    .peak_found     (peak_found),
    .peak_close     (peak_close),
    .peak_ok        (peak_ok),
    .peak_bin       (peak_bin),
    .peak_pad       (peak_pad),
    .peak_cells     (peak_cells)
  );

  // Moment sums
  logic [SUM_W-1:0]    charge;
  logic [MOMENT_W-1:0] pad_moment;
  logic                pad_negative;
  logic [MOMENT_W-1:0] time_moment;
  logic                time_negative;

  ctf_row_moments #(.MOMENT_W(MOMENT_W)) u_moments (
    .clk           (clk),
    .cells         (peak_cells),
    .charge        (charge),
    .pad_moment    (pad_moment),
    .pad_negative  (pad_negative),
    .time_moment   (time_moment),
    .time_negative (time_negative)
  );

  // Dividers
  logic [1:0][SUM_W-1:0]      dividend;
  logic [1:0][QUOTIENT_W-1:0] quotient;
  logic [SUM_W-1:0]           divided_charge;

  assign dividend[0] = SUM_W'(pad_moment);
  assign dividend[1] = SUM_W'(time_moment);

  ctf_divider #(
    .LANES      (2),
    .WIDTH      (SUM_W),
    .QUOTIENT_W (QUOTIENT_W)
  ) u_divider (
    .clk         (clk),
    .dividend    (dividend),
    .divisor     (charge),
    .quotient    (quotient),
    .divisor_out (divided_charge)
  );

  // Tokens and tags alongside
  logic [DEPTH-1:0]                  stage_found;
  logic [DEPTH-1:0]                  stage_close;
  logic [DEPTH-1:0]                  stage_ok;
  logic [DEPTH-1:0][BIN_W-1:0]       stage_bin;
  logic [DEPTH-1:0][4:0]             stage_pad;
  logic [QUOTIENT_W-1:0][1:0]        stage_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_found <= '0;
      stage_close <= '0;
      stage_ok <= '0;
    end else begin
      stage_found <= {stage_found[DEPTH-2:0], peak_found};
      stage_close <= {stage_close[DEPTH-2:0], peak_close};
      stage_ok <= {stage_ok[DEPTH-2:0], peak_ok};
    end
  end

  always_ff @(posedge clk) begin
    stage_bin <= {stage_bin[DEPTH-2:0], peak_bin};
    stage_pad <= {stage_pad[DEPTH-2:0], peak_pad};
    stage_negative <= {stage_negative[QUOTIENT_W-2:0], {time_negative, pad_negative}};
  end

  // Cluster word
  logic                found;
  logic                closing;
  logic                bin_ok;
  logic [OFFSET_W-1:0] pad_offset;
  logic [OFFSET_W-1:0] time_offset;
  logic [CHARGE_W-1:0] charge_field;
  logic [31:0]         word;

  assign found = stage_found[DEPTH-1];
  assign closing = stage_close[DEPTH-1];
  assign bin_ok = stage_ok[DEPTH-1];

  assign pad_offset = stage_negative[QUOTIENT_W-1][0] ? OFFSET_W'(0) - OFFSET_W'(quotient[0]) : OFFSET_W'(quotient[0]);
  assign time_offset = stage_negative[QUOTIENT_W-1][1] ? OFFSET_W'(0) - OFFSET_W'(quotient[1]) : OFFSET_W'(quotient[1]);
  assign charge_field = divided_charge[SUM_W-1] ? {CHARGE_W{1'b1}} : divided_charge[CHARGE_W-1:0];
  assign word = {stage_pad[DEPTH-1], pad_offset, time_offset, charge_field};

  // Slots, with clusters past the eighth only counted
  logic [3:0] slot;
  logic [3:0] extra;
  logic       write_word;
  logic       lose_word;
  logic [3:0] slot_after;
  logic [3:0] extra_after;

  assign write_word = found & ~slot[3];
  assign lose_word = found & slot[3];
  assign slot_after = slot + 4'(write_word);
  assign extra_after = extra + 4'(lose_word);

  logic count_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      slot <= '0;
      extra <= '0;
      count_pending <= 1'b0;
    end else begin
      wr_en <= write_word;
      count_pending <= closing;
      if (closing) begin
        slot <= '0;
        extra <= '0;
      end else begin
        slot <= slot_after;
        extra <= extra_after;
      end
    end
  end

  logic [BIN_W-1:0]   pending_bin;
  logic [COUNT_W-1:0] pending_value;
  logic [3:0]         pending_extra;

  always_ff @(posedge clk) begin
    wr_addr <= {stage_bin[DEPTH-1][5:0], slot[2:0]};
    wr_data <= word;
    if (closing) begin
      pending_bin <= stage_bin[DEPTH-1];
      pending_value <= bin_ok ? COUNT_W'(slot_after) : '0;
      pending_extra <= bin_ok ? extra_after : '0;
    end
  end

  // Count write, a cycle after the last word
  logic [16:0] overflow_sum;

  assign overflow_sum = {1'b0, overflow_count} + 17'(pending_extra);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_we <= 1'b0;
      overflow_count <= '0;
    end else begin
      cnt_we <= count_pending;
      if (count_pending) begin
        overflow_count <= overflow_sum[16] ? 16'hFFFF : overflow_sum[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_pending) begin
      cnt_bin <= pending_bin;
      cnt_value <= pending_value;
    end
  end

  assign clean = ~(ev_beat | ev_close | bin_open | test_valid | peak_found | peak_close
                   | (|stage_found) | (|stage_close) | wr_en | count_pending | cnt_we);

endmodule
