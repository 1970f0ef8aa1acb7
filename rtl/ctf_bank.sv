// Cluster bank of one row: 64 bins of 8 cluster words in one SRAM, and the
// bins' cluster counts in flops. Port 0 takes the row engine's writes and, in
// the cycles without one, the seed reads; port 1 serves candidate reads.
module ctf_bank
  import ctf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        wr_en,
  input  logic [8:0]                  wr_addr,
  input  logic [31:0]                 wr_data,
  input  logic                        cnt_we,
  input  logic [BIN_W-1:0]            cnt_bin,
  input  logic [COUNT_W-1:0]          cnt_value,
  output logic [BIN_W-1:0]            written_bin,
  output logic                        written_valid,
  input  logic                        seed_rd_en,
  input  logic [8:0]                  seed_rd_addr,
  output logic                        seed_rd_grant,
  output logic [31:0]                 seed_rd_data,
  input  logic [BIN_W-1:0]            seed_cnt_bin,
  output logic [COUNT_W-1:0]          seed_cnt,
  input  logic                        cand_rd_en,
  input  logic [8:0]                  cand_rd_addr,
  output logic [31:0]                 cand_rd_data,
  input  logic [4:0][BIN_W-1:0]       cand_cnt_bin,
  output logic [4:0][COUNT_W-1:0]     cand_cnt
);

  localparam int BIN_INDEX_W = 6;

  // Port 0 sharing
  logic        port0_select;
  logic [8:0]  port0_addr;
  logic [31:0] port0_data;
  logic [31:0] port1_data;

  assign seed_rd_grant = seed_rd_en & ~wr_en;
  assign port0_select = wr_en | seed_rd_en;
  assign port0_addr = wr_en ? wr_addr : seed_rd_addr;

  ctf_sram u_sram (
    .clk0  (clk),
    .cs0   (port0_select),
    .we0   (wr_en),
    .addr0 (port0_addr),
    .din0  (wr_data),
    .dout0 (port0_data),
    .clk1  (clk),
    .cs1   (cand_rd_en),
    .addr1 (cand_rd_addr),
    .dout1 (port1_data)
  );

  // Read data arrive after the falling edge and are registered at the next
  // rising edge, then held until the next read of the same port returns.
  logic seed_returning;
  logic cand_returning;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_returning <= 1'b0;
      cand_returning <= 1'b0;
    end else begin
      seed_returning <= seed_rd_grant;
      cand_returning <= cand_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_returning) begin
      seed_rd_data <= port0_data;
    end
    if (cand_returning) begin
      cand_rd_data <= port1_data;
    end
  end

  // Counts
  logic [BANK_BINS-1:0][COUNT_W-1:0] counts;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counts <= '0;
      written_bin <= '0;
      written_valid <= 1'b0;
    end else if (cnt_we) begin
      counts[cnt_bin[BIN_INDEX_W-1:0]] <= cnt_value;
      written_bin <= cnt_bin;
      written_valid <= 1'b1;
    end
  end

  assign seed_cnt = counts[seed_cnt_bin[BIN_INDEX_W-1:0]];

  for (genvar j = 0; j < 5; j++) begin : g_candidate_count
    assign cand_cnt[j] = counts[cand_cnt_bin[j][BIN_INDEX_W-1:0]];
  end

endmodule
