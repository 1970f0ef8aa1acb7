// Kit clock gates, which the models from Liberty leave out. The enable is
// latched while CLK is low and gates the next high phase; SCE forces it open.

module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_2 (input CLK, input GATE, output GCLK);
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlclkp_4 (input CLK, input GATE, output GCLK);
  reg enable;
  always @(CLK or GATE)
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
