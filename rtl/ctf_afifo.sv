// Link to core FIFO, 16 words in flops with Gray pointers across. A flush
// drops every word the read side sees at once; the pointer sent to the write
// side then follows one word a cycle, so its Gray code still changes one bit
// at a time.
module ctf_afifo
  import ctf_pkg::*;
(
  input  logic              wr_clk,
  input  logic              wr_rst_n,
  input  logic              wr_peer_clear_n,
  input  logic              wr_en,
  input  logic [FIFO_W-1:0] wr_data,
  output logic              wr_full,
  input  logic              rd_clk,
  input  logic              rd_rst_n,
  input  logic              rd_peer_clear_n,
  input  logic              rd_en,
  input  logic              rd_flush,
  output logic [FIFO_W-1:0] rd_data,
  output logic              rd_empty,
  output logic [4:0]        rd_level
);

  localparam int DEPTH = 16;

  logic [FIFO_W-1:0] storage [DEPTH];

  logic       wr_clear_n;
  logic [4:0] wr_binary;
  logic [4:0] wr_gray;
  logic [4:0] rd_gray_seen;
  logic [4:0] wr_binary_next;
  logic       wr_push;

  logic       rd_clear_n;
  logic [4:0] rd_binary;
  logic [4:0] rd_binary_gray;
  logic [4:0] rd_sent;
  logic [4:0] rd_gray;
  logic [4:0] wr_gray_seen;
  logic [4:0] wr_binary_seen;
  logic [4:0] rd_binary_next;
  logic [4:0] rd_sent_next;
  logic       rd_pop;
  logic       rd_step;

  // Write side
  assign wr_clear_n = wr_rst_n & wr_peer_clear_n;

  ctf_sync_bus #(.WIDTH(5)) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_clear_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  assign wr_full = (wr_gray == {~rd_gray_seen[4:3], rd_gray_seen[2:0]});
  assign wr_push = wr_en & ~wr_full;
  assign wr_binary_next = wr_binary + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_clear_n) begin
    if (!wr_clear_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_binary[3:0]] <= wr_data;
    end
  end

  // Read side
  assign rd_clear_n = rd_rst_n & rd_peer_clear_n;

  ctf_sync_bus #(.WIDTH(5)) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_clear_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  assign rd_empty = (rd_binary_gray == wr_gray_seen);
  assign rd_pop = rd_en & ~rd_empty & ~rd_flush;
  assign rd_binary_next = rd_binary + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_clear_n) begin
    if (!rd_clear_n) begin
      rd_binary <= '0;
      rd_binary_gray <= '0;
    end else if (rd_flush) begin
      rd_binary <= wr_binary_seen;
      rd_binary_gray <= wr_gray_seen;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_binary_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // Pointer sent to the write side, never ahead of the read pointer
  assign rd_step = rd_pop | (rd_sent != rd_binary);
  assign rd_sent_next = rd_sent + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_clear_n) begin
    if (!rd_clear_n) begin
      rd_sent <= '0;
      rd_gray <= '0;
    end else if (rd_step) begin
      rd_sent <= rd_sent_next;
      rd_gray <= rd_sent_next ^ (rd_sent_next >> 1);
    end
  end

  // Gray to binary of the synchronized write pointer
  for (genvar i = 0; i < 5; i++) begin : g_binary
    assign wr_binary_seen[i] = ^wr_gray_seen[4:i];
  end

  assign rd_level = wr_binary_seen - rd_binary;
  assign rd_data = storage[rd_binary[3:0]];

endmodule
