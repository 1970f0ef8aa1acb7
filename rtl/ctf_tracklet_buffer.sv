// Record buffer between the core and the merger: two 512 x 32 SRAMs side by
// side, written on the core clock and read on the merger clock, with 10-bit
// Gray pointers across. A read is issued only while the two-entry output
// register has room for it and every read already in flight, so a read always
// lands and the pipeline empties within three cycles of a drain. All read
// control runs on the free merger clock, and only the SRAM port and its data
// register use the gated one.
module ctf_tracklet_buffer
  import ctf_pkg::*;
(
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_peer_clear_n,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  output logic        wr_full,
  input  logic        rd_clk,
  input  logic        rd_clk_free,
  input  logic        rd_rst_n,
  input  logic        rd_peer_clear_n,
  input  logic        rd_drain,
  output logic        rd_clean,
  output logic        mrg_valid,
  output logic [63:0] mrg_data,
  input  logic        mrg_ready
);

  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [9:0] wr_gray;
  logic [9:0] rd_gray;

  // Write side
  logic       wr_clear_n;
  logic [9:0] wr_pointer;
  logic [9:0] wr_pointer_next;
  logic [9:0] rd_gray_at_wr;
  logic [9:0] rd_pointer_at_wr;
  logic [9:0] used;
  logic       full;
  logic       almost_full;

  assign wr_clear_n = wr_rst_n & wr_peer_clear_n;

  ctf_sync_bus #(.WIDTH(10)) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_clear_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  assign wr_pointer_next = wr_pointer + {9'd0, wr_en};
  assign used = wr_pointer - rd_pointer_at_wr;

  // Full and one short of full after this cycle's write. Both read as 1 while
  // the side is cleared, so the writer holds its records.
  always_ff @(posedge wr_clk or negedge wr_clear_n) begin
    if (!wr_clear_n) begin
      wr_pointer <= '0;
      wr_gray <= '0;
      rd_pointer_at_wr <= '0;
      full <= 1'b1;
      almost_full <= 1'b1;
    end else begin
      wr_pointer <= wr_pointer_next;
      wr_gray <= wr_pointer_next ^ (wr_pointer_next >> 1);
      rd_pointer_at_wr <= gray_to_binary(rd_gray_at_wr);
      full <= used[9] | (wr_en & (&used[8:0]));
      almost_full <= used[9] | (&used[8:0]) | (wr_en & (used[8:0] == 9'h1FE));
    end
  end

  // The writer registers its grant, so wr_full also counts the write presented now
  assign wr_full = full | (almost_full & wr_en);

  // Memory
  logic        read_issue;
  logic [9:0]  rd_pointer;
  logic [31:0] read_low;
  logic [31:0] read_high;
  logic [31:0] port0_unused_low;
  logic [31:0] port0_unused_high;

  ctf_sram u_sram_lo (
    .clk0  (wr_clk),
    .cs0   (wr_en),
    .we0   (wr_en),
    .addr0 (wr_pointer[8:0]),
    .din0  (wr_data[31:0]),
    .dout0 (port0_unused_low),
    .clk1  (rd_clk),
    .cs1   (read_issue),
    .addr1 (rd_pointer[8:0]),
    .dout1 (read_low)
  );

  ctf_sram u_sram_hi (
    .clk0  (wr_clk),
    .cs0   (wr_en),
    .we0   (wr_en),
    .addr0 (wr_pointer[8:0]),
    .din0  (wr_data[63:32]),
    .dout0 (port0_unused_high),
    .clk1  (rd_clk),
    .cs1   (read_issue),
    .addr1 (rd_pointer[8:0]),
    .dout1 (read_high)
  );

  // Read data arrive after the falling edge, so this register has half a cycle
  logic [63:0] read_data;

  always_ff @(posedge rd_clk) begin
    read_data <= {read_high, read_low};
  end

  // Peer clear and write pointer, on the free clock
  logic       peer_clear_seen_n;
  logic [9:0] wr_gray_at_rd;
  logic [9:0] wr_pointer_at_rd;

  // The core's reset reaches this side through a synchronizer rather than as
  // an asynchronous clear, because the output register must keep its records
  // and would otherwise load from flops that clear at any moment. The write
  // pointer takes one more register than the clear, so a pointer that jumps
  // at the core's reset is never used before the clear is seen.
  ctf_sync u_peer_sync (
    .clk   (rd_clk_free),
    .rst_n (rd_rst_n),
    .d     (rd_peer_clear_n),
    .q     (peer_clear_seen_n)
  );

  ctf_sync_bus #(.WIDTH(10)) u_wr_pointer_sync (
    .clk   (rd_clk_free),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  always_ff @(posedge rd_clk_free or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_pointer_at_rd <= '0;
    end else begin
      wr_pointer_at_rd <= gray_to_binary(wr_gray_at_rd);
    end
  end

  // Read issue
  logic       read_pending;
  logic       read_captured;
  logic       head_valid;
  logic       spare_valid;
  logic [2:0] reserved;
  logic [9:0] rd_pointer_next;

  assign reserved = {2'd0, head_valid} + {2'd0, spare_valid} + {2'd0, read_pending} + {2'd0, read_captured};

  assign read_issue = peer_clear_seen_n & ~rd_drain & (rd_pointer != wr_pointer_at_rd) & (reserved < 3'd2);

  assign rd_pointer_next = rd_pointer + 10'd1;

  always_ff @(posedge rd_clk_free or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_pointer <= '0;
      rd_gray <= '0;
      read_pending <= 1'b0;
      read_captured <= 1'b0;
    end else if (!peer_clear_seen_n) begin
      rd_pointer <= '0;
      rd_gray <= '0;
      read_pending <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      if (read_issue) begin
        rd_pointer <= rd_pointer_next;
        rd_gray <= rd_pointer_next ^ (rd_pointer_next >> 1);
      end
      read_pending <= read_issue;
      read_captured <= read_pending;
    end
  end

  assign rd_clean = ~read_pending & ~read_captured;

  // Output register
  logic        arrive;
  logic        take;
  logic [63:0] spare_data;

  assign arrive = read_captured & peer_clear_seen_n;
  assign take = head_valid & mrg_ready;

  always_ff @(posedge rd_clk_free or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (take) begin
      head_valid <= spare_valid | arrive;
      spare_valid <= spare_valid & arrive;
    end else if (arrive) begin
      head_valid <= 1'b1;
      spare_valid <= head_valid;
    end
  end

  always_ff @(posedge rd_clk_free) begin
    if (take) begin
      if (spare_valid) begin
        mrg_data <= spare_data;
      end else if (arrive) begin
        mrg_data <= read_data;
      end
    end else if (arrive && !head_valid) begin
      mrg_data <= read_data;
    end
  end

  always_ff @(posedge rd_clk_free) begin
    if (arrive && (take ? spare_valid : head_valid)) begin
      spare_data <= read_data;
    end
  end

  assign mrg_valid = head_valid;

endmodule
