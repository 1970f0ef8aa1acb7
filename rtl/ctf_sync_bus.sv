// Two-flop synchronizers for a Gray-coded bus, one bit changing at a time
module ctf_sync_bus #(
  parameter int WIDTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    ctf_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (d[i]),
      .q     (q[i])
    );
  end

endmodule
