// Pipelined restoring divider for floor(2^QUOTIENT_W * dividend / divisor),
// where every dividend is below the divisor. Each stage doubles the remainder,
// subtracts the divisor and keeps the difference where it does not borrow,
// which gives one quotient bit. A new division can start every cycle, and the
// lanes share the divisor, which comes out with the quotients.
module ctf_divider #(
  parameter int LANES = 2,
  parameter int WIDTH = 14,
  parameter int QUOTIENT_W = 5
) (
  input  logic                             clk,
  input  logic [LANES-1:0][WIDTH-1:0]      dividend,
  input  logic [WIDTH-1:0]                 divisor,
  output logic [LANES-1:0][QUOTIENT_W-1:0] quotient,
  output logic [WIDTH-1:0]                 divisor_out
);

  // Remainders and divisors leaving each stage
  logic [LANES-1:0][WIDTH-1:0] remainder [QUOTIENT_W-1];
  logic [WIDTH-1:0]            divisor_stage [QUOTIENT_W];

  for (genvar s = 0; s < QUOTIENT_W; s++) begin : g_step
    logic [LANES-1:0][WIDTH-1:0] remainder_in;
    logic [WIDTH-1:0]            divisor_in;
    logic [LANES-1:0]            fits;
    logic [LANES-1:0][s:0]       bits;

    if (s == 0) begin : g_input
      assign remainder_in = dividend;
      assign divisor_in = divisor;
    end else begin : g_input
      assign remainder_in = remainder[s - 1];
      assign divisor_in = divisor_stage[s - 1];
    end

    always_ff @(posedge clk) begin
      divisor_stage[s] <= divisor_in;
    end

    // Twice the remainder minus the divisor lies within plus and minus the
    // divisor, and one bit above WIDTH holds its sign.
    if (s < QUOTIENT_W - 1) begin : g_remainder
      logic [LANES-1:0][WIDTH:0] trial;

      always_comb begin
        for (int l = 0; l < LANES; l++) begin
          trial[l] = {remainder_in[l], 1'b0} - {1'b0, divisor_in};
          fits[l] = ~trial[l][WIDTH];
        end
      end

      always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
          if (fits[l]) begin
            remainder[s][l] <= trial[l][WIDTH-1:0];
          end else begin
            remainder[s][l] <= {remainder_in[l][WIDTH-2:0], 1'b0};
          end
        end
      end
    end else begin : g_remainder
      always_comb begin
        for (int l = 0; l < LANES; l++) begin
          fits[l] = {remainder_in[l], 1'b0} >= {1'b0, divisor_in};
        end
      end
    end

    // Quotient bits, most significant first
    if (s == 0) begin : g_bits
      always_ff @(posedge clk) begin
        bits <= fits;
      end
    end else begin : g_bits
      always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
          bits[l] <= {g_step[s - 1].bits[l], fits[l]};
        end
      end
    end
  end

  assign quotient = g_step[QUOTIENT_W - 1].bits;
  assign divisor_out = divisor_stage[QUOTIENT_W - 1];

endmodule
