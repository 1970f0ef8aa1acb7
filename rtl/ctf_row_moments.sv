// Charge and moments of a 3 x 3 cluster in two stages: row and column sums
// first, then the charge and the sign and magnitude of each moment.
module ctf_row_moments
  import ctf_pkg::*;
#(
  parameter int MOMENT_W = SAMPLE_W + 2
) (
  input  logic                          clk,
  input  logic [2:0][2:0][SAMPLE_W-1:0] cells,
  output logic [SUM_W-1:0]              charge,
  output logic [MOMENT_W-1:0]           pad_moment,
  output logic                          pad_negative,
  output logic [MOMENT_W-1:0]           time_moment,
  output logic                          time_negative
);

  // Row and column sums
  logic [2:0][MOMENT_W-1:0] row_sum;
  logic [MOMENT_W-1:0]      left_sum;
  logic [MOMENT_W-1:0]      right_sum;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 3; t++) begin
      row_sum[t] <= MOMENT_W'(cells[t][0]) + MOMENT_W'(cells[t][1]) + MOMENT_W'(cells[t][2]);
    end
    left_sum <= MOMENT_W'(cells[0][0]) + MOMENT_W'(cells[1][0]) + MOMENT_W'(cells[2][0]);
    right_sum <= MOMENT_W'(cells[0][2]) + MOMENT_W'(cells[1][2]) + MOMENT_W'(cells[2][2]);
  end

  // Both differences are formed, and the borrow picks the magnitude
  logic [MOMENT_W:0]   pad_forward;
  logic [MOMENT_W-1:0] pad_backward;
  logic [MOMENT_W:0]   time_forward;
  logic [MOMENT_W-1:0] time_backward;

  assign pad_forward = {1'b0, right_sum} - {1'b0, left_sum};
  assign pad_backward = left_sum - right_sum;
  assign time_forward = {1'b0, row_sum[2]} - {1'b0, row_sum[0]};
  assign time_backward = row_sum[0] - row_sum[2];

  always_ff @(posedge clk) begin
    charge <= SUM_W'(row_sum[0]) + SUM_W'(row_sum[1]) + SUM_W'(row_sum[2]);
    pad_negative <= pad_forward[MOMENT_W];
    pad_moment <= pad_forward[MOMENT_W] ? pad_backward : pad_forward[MOMENT_W-1:0];
    time_negative <= time_forward[MOMENT_W];
    time_moment <= time_forward[MOMENT_W] ? time_backward : time_forward[MOMENT_W-1:0];
  end

endmodule
