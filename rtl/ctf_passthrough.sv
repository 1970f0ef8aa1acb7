// Far finder's bus, two register stages
module ctf_passthrough
  import ctf_pkg::*;
(
  input  logic         clk,
  input  logic [127:0] pt_in_data,
  input  logic [3:0]   pt_in_ctrl,
  output logic [127:0] pt_out_data,
  output logic [3:0]   pt_out_ctrl
);

  logic [127:0] stage_data;
  logic [3:0]   stage_ctrl;

  // No reset, so the bus keeps moving through every reset of the block
  always_ff @(posedge clk) begin
    stage_data <= pt_in_data;
    stage_ctrl <= pt_in_ctrl;
    pt_out_data <= stage_data;
    pt_out_ctrl <= stage_ctrl;
  end

endmodule
