// Peak test of the two pads of a window, and the 3 x 3 cells of the peak
module ctf_row_peak
  import ctf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [SAMPLE_W-1:0]           peak_threshold,
  input  logic                          test_valid,
  input  logic                          test_close,
  input  logic                          test_live,
  input  logic [BIN_W-1:0]              test_bin,
  input  logic [3:0]                    test_pair,
  input  logic [2:0][3:0][SAMPLE_W-1:0] window,
  output logic                          peak_found,
  output logic                          peak_close,
  output logic                          peak_ok,
  output logic [BIN_W-1:0]              peak_bin,
  output logic [4:0]                    peak_pad,
  output logic [2:0][2:0][SAMPLE_W-1:0] peak_cells
);

  // The threshold is taken as a bin's last test leaves, and the whole next
  // bin is tested against that value.
  logic [SAMPLE_W-1:0] threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else if (test_valid & test_close) begin
      threshold <= peak_threshold;
    end
  end

  // Earlier neighbours may be equal, later ones must be smaller
  logic [1:0]          candidate;
  logic [SAMPLE_W-1:0] centre;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      centre = window[1][c + 1];
      candidate[c] = centre > threshold;
      for (int d = 0; d < 3; d++) begin
        candidate[c] &= centre >= window[0][c + d];
        candidate[c] &= centre > window[2][c + d];
      end
      candidate[c] &= centre >= window[1][c];
      candidate[c] &= centre > window[1][c + 2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_found <= 1'b0;
      peak_close <= 1'b0;
      peak_ok <= 1'b0;
    end else begin
      peak_found <= test_valid & test_live & (|candidate);
      peak_close <= test_valid & test_close;
      peak_ok <= test_live;
    end
  end

  // Selected 3 x 3 (two adjacent pads are never both peaks)
  always_ff @(posedge clk) begin
    if (test_valid) begin
      peak_bin <= test_bin;
      peak_pad <= {test_pair, candidate[1]};
      for (int t = 0; t < 3; t++) begin
        for (int d = 0; d < 3; d++) begin
          peak_cells[t][d] <= candidate[1] ? window[t][d + 1] : window[t][d];
        end
      end
    end
  end

endmodule
