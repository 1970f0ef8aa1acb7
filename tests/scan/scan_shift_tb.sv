// Scan shift check of a gate netlist of ctf
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam time HALF_PERIOD = 20ns;
  localparam time SETTLE = 1ns;

  // Ports of the block
  logic               clk_scan = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;
  wire                mrg_valid;
  wire  [63:0]        mrg_data;
  wire  [127:0]       pt_out_data;
  wire  [3:0]         pt_out_ctrl;
  wire                stop_ack_core;
  wire                stop_ack_fe0;
  wire                stop_ack_fe1;
  wire                stop_ack_mrg;

  ctf dut (
    .clk_fe0       (1'b0),
    .rst_fe0_n     (1'b1),
    .fe0_valid     (1'b0),
    .fe0_first     (1'b0),
    .fe0_data      (80'd0),
    .clk_fe1       (1'b0),
    .rst_fe1_n     (1'b1),
    .fe1_valid     (1'b0),
    .fe1_first     (1'b0),
    .fe1_data      (80'd0),
    .clk_core      (1'b0),
    .rst_core_n    (1'b1),
    .clk_mrg       (1'b0),
    .rst_mrg_n     (1'b1),
    .mrg_valid     (mrg_valid),
    .mrg_data      (mrg_data),
    .mrg_ready     (1'b0),
    .pt_in_data    (128'd0),
    .pt_in_ctrl    (4'd0),
    .pt_out_data   (pt_out_data),
    .pt_out_ctrl   (pt_out_ctrl),
    .stop_req_core (1'b0),
    .stop_ack_core (stop_ack_core),
    .stop_req_fe0  (1'b0),
    .stop_ack_fe0  (stop_ack_fe0),
    .stop_req_fe1  (1'b0),
    .stop_ack_fe1  (stop_ack_fe1),
    .stop_req_mrg  (1'b0),
    .stop_ack_mrg  (stop_ack_mrg),
    .clk_scan      (clk_scan),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Settings
  int pattern_length = 2048;
  int max_length = 100000;
  int flush = 0;
  int unsigned seed = 1;

  // State of each chain
  bit          sent [CHAINS][$];
  int unsigned lfsr [CHAINS];
  int          length [CHAINS];
  int          checked [CHAINS];
  int          errors [CHAINS];
  int          first_error [CHAINS];
  string       fault [CHAINS];
  bit          done [CHAINS];

  // xorshift32, one generator a chain
  function automatic bit next_bit(int chain);
    lfsr[chain] ^= lfsr[chain] << 13;
    lfsr[chain] ^= lfsr[chain] >> 17;
    lfsr[chain] ^= lfsr[chain] << 5;
    return lfsr[chain][0];
  endfunction

  // No chain is longer than the scan flops that the chains found so far
  // leave over
  function automatic int room();
    int flops = max_length;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0) begin
        flops -= length[chain];
      end
    end
    return flops;
  endfunction

  // The chain is idle until the marker comes out: unknown when the flops
  // start unknown, and 0 after a flush with zeros.
  function automatic void observe(int chain, int cycle, logic value);
    if (done[chain]) begin
      return;
    end
    if (length[chain] < 0) begin
      if (flush == 0 ? value === 1'bx : value === 1'b0) begin
        if (cycle > room()) begin
          fault[chain] = $sformatf("no marker within %0d cycles", cycle);
          done[chain] = 1'b1;
        end
      end else if (value === 1'b1 && cycle == 0) begin
        fault[chain] = "scan_in reaches scan_out through no flop";
        done[chain] = 1'b1;
      end else if (value === 1'b1) begin
        length[chain] = cycle;
      end else begin
        fault[chain] = $sformatf("%b at cycle %0d, before any marker", value, cycle);
        done[chain] = 1'b1;
      end
      return;
    end
    if (value !== sent[chain][cycle - length[chain]]) begin
      if (errors[chain] == 0) begin
        first_error[chain] = cycle;
      end
      errors[chain]++;
    end
    checked[chain]++;
    if (checked[chain] == pattern_length) begin
      done[chain] = 1'b1;
    end
  endfunction

  // Inputs change at the falling edge and outputs are read SETTLE later
  task automatic shift();
    #(HALF_PERIOD - SETTLE);
    clk_scan = 1'b1;
    #HALF_PERIOD;
    clk_scan = 1'b0;
  endtask

  initial begin
    int cycle;
    int longest;
    int failing;
    bit value;

    void'($value$plusargs("pattern=%d", pattern_length));
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("flush=%d", flush));
    void'($value$plusargs("seed=%d", seed));

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = (seed * 32'h9e3779b9) ^ (chain * 32'h85ebca6b) | 32'd1;
      length[chain] = -1;
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
      fault[chain] = "";
      done[chain] = 1'b0;
    end

    // Flush, where the flops do not start unknown
    #HALF_PERIOD;
    for (cycle = 0; cycle < flush; cycle++) begin
      scan_in = '0;
      #SETTLE;
      shift();
    end

    // Marker, then the pattern, until every chain has returned it
    cycle = 0;
    forever begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        value = cycle == 0 ? 1'b1 : next_bit(chain);
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end
      #SETTLE;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observe(chain, cycle, scan_out[chain]);
      end
      if (done.and()) begin
        break;
      end
      shift();
      cycle++;
    end

    // Chain table
    longest = 0;
    failing = 0;
    $display("chain  length  checked  errors  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string result;
      if (fault[chain] != "") begin
        result = fault[chain];
      end else if (errors[chain] > 0) begin
        result = $sformatf("first mismatch at cycle %0d", first_error[chain]);
      end else begin
        result = "ok";
      end
      if (result != "ok") begin
        failing++;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      $display("%5d  %6s  %7d  %6d  %s", chain,
               length[chain] < 0 ? "-" : $sformatf("%0d", length[chain]),
               checked[chain], errors[chain], result);
    end
    $display("shifted %0d cycles after a flush of %0d, longest chain %0d, pattern %0d bits",
             cycle + 1, flush, longest, pattern_length);
    if (failing > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failing, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
