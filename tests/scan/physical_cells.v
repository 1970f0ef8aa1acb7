// Tap and fill cells, which have no function and no model from Liberty

module sky130_fd_sc_hd__tapvpwrvgnd_1 ();
endmodule

module sky130_fd_sc_hd__tapvgnd_1 ();
endmodule

module sky130_fd_sc_hd__tapvgnd2_1 ();
endmodule

module sky130_fd_sc_hd__fill_1 ();
endmodule

module sky130_fd_sc_hd__fill_2 ();
endmodule

module sky130_fd_sc_hd__fill_4 ();
endmodule

module sky130_fd_sc_hd__fill_8 ();
endmodule
