// Unit test of the clock root and stop controller
`timescale 1ns / 1ps

module ctf_clock_ctrl_tb;

  // Clocks
  logic clk_in = 1'b0;
  logic clk_scan = 1'b0;
  logic clock_running = 1'b1;

  always begin
    #5;
    if (clock_running) begin
      clk_in = ~clk_in;
    end
  end

  always #20 clk_scan = ~clk_scan;

  // Device under test and its reset synchronizer
  logic test_mode = 1'b0;
  logic rst_pin_n;
  logic stop_req = 1'b0;
  logic hold = 1'b0;
  logic clean = 1'b0;
  logic rst_n;
  logic clk_free;
  logic clk_gated;
  logic drain;
  logic resume;
  logic flush;
  logic stop_ack;
  logic heartbeat;

  ctf_clock_ctrl dut (
    .clk_in    (clk_in),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .stop_req  (stop_req),
    .hold      (hold),
    .clean     (clean),
    .clk_free  (clk_free),
    .clk_gated (clk_gated),
    .drain     (drain),
    .resume    (resume),
    .flush     (flush),
    .stop_ack  (stop_ack),
    .heartbeat (heartbeat)
  );

  ctf_reset_sync u_reset (
    .clk       (clk_free),
    .rst_in_n  (rst_pin_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // Gated edges and what the gated logic sees at each. After a gap in the
  // gated clock, the first edge must see resume unless the gap held a reset,
  // and flush only where the gap was a stop requested during reset.
  int gated_edges = 0;
  int resume_edges = 0;
  int flush_edges = 0;
  int edges_at_free = 0;
  logic gap = 1'b0;
  logic reset_gap = 1'b1;
  logic resume_check = 1'b1;
  logic flush_due = 1'b0;

  always @(posedge clk_gated) begin
    gated_edges++;
    if (resume) begin
      resume_edges++;
    end
    if (flush) begin
      flush_edges++;
    end
    if (resume_check && resume !== (gap && !reset_gap)) begin
      fail($sformatf("resume %b at a gated edge, gap %b, reset in gap %b", resume, gap, reset_gap));
    end
    if (resume_check && flush !== (gap && flush_due)) begin
      fail($sformatf("flush %b at a gated edge, gap %b, stop from reset %b", flush, gap, flush_due));
    end
    if (gap) begin
      flush_due = 1'b0;
    end
    gap = 1'b0;
    reset_gap = 1'b0;
  end

  // Flush is one free cycle wide, never with resume
  int flush_pulses = 0;
  logic flush_last = 1'b0;

  always @(posedge clk_free) begin
    #1;
    if (flush && flush_last) begin
      fail("flush longer than one cycle");
    end
    if (flush && resume) begin
      fail("flush and resume together");
    end
    if (!rst_n && flush) begin
      fail("flush not 0 in reset");
    end
    if (flush && !flush_last) begin
      flush_pulses++;
    end
    flush_last = flush;
  end

  always @(posedge clk_free) begin
    #1;
    if (gated_edges == edges_at_free) begin
      gap = 1'b1;
    end
    if (!rst_n) begin
      reset_gap = 1'b1;
    end
    edges_at_free = gated_edges;
  end

  // Pulse widths of the gated clock in functional mode
  realtime gated_rise = 0;
  logic width_check = 1'b1;

  always @(posedge clk_gated) begin
    gated_rise = $realtime;
  end

  always @(negedge clk_gated) begin
    if (width_check && !test_mode && ($realtime - gated_rise) < 4.9) begin
      fail("short high pulse on the gated clock");
    end
  end

  // Heartbeat toggles on every free edge out of reset
  logic heartbeat_last = 1'b0;
  logic rst_n_last = 1'b0;

  always @(posedge clk_free) begin
    #1;
    if (rst_n_last && rst_n && heartbeat == heartbeat_last) begin
      fail("heartbeat did not toggle");
    end
    if (!rst_n && heartbeat) begin
      fail("heartbeat not 0 in reset");
    end
    heartbeat_last = heartbeat;
    rst_n_last = rst_n;
  end

  // Gate closes only at an edge with drain and clean, in reset or on a hold
  logic close_allowed = 1'b1;
  int edges_before = 0;
  logic gate_was_open = 1'b0;
  logic close_check = 1'b0;

  always @(posedge clk_free) begin
    logic allowed;
    allowed = drain && clean;
    #1;
    if (close_check && gate_was_open && gated_edges == edges_before && !close_allowed && rst_n
        && !hold) begin
      fail("gate closed without drain and clean");
    end
    gate_was_open = (gated_edges != edges_before);
    edges_before = gated_edges;
    close_allowed = allowed;
  end

  // Steps on the free clock, sampling one unit after the edge
  task automatic step(input int count = 1);
    repeat (count) @(posedge clk_free);
    #1;
  endtask

  task automatic expect_outputs(input logic drain_value, input logic ack_value, input string where);
    if (drain !== drain_value || stop_ack !== ack_value) begin
      fail($sformatf("%s: drain %b stop_ack %b, expected %b %b", where, drain, stop_ack,
                     drain_value, ack_value));
    end
  endtask

  task automatic expect_running(input int cycles, input string where);
    int start;
    start = gated_edges;
    step(cycles);
    if (gated_edges - start != cycles) begin
      fail($sformatf("%s: %0d gated edges in %0d cycles", where, gated_edges - start, cycles));
    end
  endtask

  task automatic expect_stopped(input int cycles, input string where);
    int start;
    start = gated_edges;
    step(cycles);
    if (gated_edges != start) begin
      fail($sformatf("%s: %0d gated edges while stopped", where, gated_edges - start));
    end
  endtask

  // Stop at a clean point and check the edge of every step
  task automatic stop_cleanly(input int dirty_cycles);
    int edges;
    @(negedge clk_free);
    stop_req = 1'b1;
    clean = 1'b0;
    for (int i = 0; i < 4 && !drain; i++) begin
      step();
    end
    if (!drain) begin
      fail("drain did not rise within three edges of the request");
    end
    expect_running(dirty_cycles, "draining, not clean");
    expect_outputs(1'b1, 1'b0, "draining");
    @(negedge clk_free);
    clean = 1'b1;
    step();
    edges = gated_edges;
    expect_outputs(1'b1, 1'b0, "edge that closes the gate");
    step();
    expect_outputs(1'b1, 1'b1, "edge after the gate closed");
    if (gated_edges != edges) begin
      fail("gated edge after the gate closed");
    end
    expect_stopped(8, "stopped");
  endtask

  // Restart and check resume at the first gated edge
  task automatic restart();
    int resumes;
    resumes = resume_edges;
    @(negedge clk_free);
    stop_req = 1'b0;
    clean = 1'b0;
    for (int i = 0; i < 4 && stop_ack; i++) begin
      step();
    end
    if (stop_ack) begin
      fail("stop_ack did not fall within three edges");
    end
    expect_outputs(1'b0, 1'b0, "restart edge");
    if (!resume || flush) begin
      fail($sformatf("resume %b flush %b at the restart edge", resume, flush));
    end
    step();
    if (resume) begin
      fail("resume longer than one cycle");
    end
    if (resume_edges != resumes + 1) begin
      fail("resume not seen at exactly one gated edge");
    end
    expect_running(6, "after restart");
  endtask

  initial begin
    // Resets asserted at time zero, as an edge, so every clear sees them
    rst_pin_n = '0;

    // Reset
    step(20);
    if (gated_edges != 0) begin
      fail("gated edges in reset");
    end
    expect_outputs(1'b0, 1'b0, "in reset");
    @(negedge clk_free);
    rst_pin_n = 1'b1;
    wait (rst_n);
    step();
    expect_running(10, "after reset");
    if (resume_edges != 0) begin
      fail("resume after reset");
    end
    close_check = 1'b1;

    // Stop and restart
    stop_cleanly(5);
    restart();
    stop_cleanly(0);
    restart();

    // Request withdrawn before the clean point
    @(negedge clk_free);
    stop_req = 1'b1;
    wait (drain);
    step(3);
    @(negedge clk_free);
    stop_req = 1'b0;
    wait (!drain);
    step();
    expect_running(5, "withdrawn request");
    expect_outputs(1'b0, 1'b0, "withdrawn request");

    // Reset while the request is held: no gate opening after the release
    stop_cleanly(2);
    @(negedge clk_free);
    rst_pin_n = 1'b0;
    step(20);
    expect_outputs(1'b0, 1'b0, "reset while stopped");
    @(negedge clk_free);
    rst_pin_n = 1'b1;
    wait (rst_n);
    step();
    expect_outputs(1'b1, 1'b1, "first edge after the release with a request");
    expect_stopped(10, "released with a request");
    flush_due = 1'b1;
    @(negedge clk_free);
    stop_req = 1'b0;
    wait (!stop_ack);
    if (!flush) begin
      fail("flush not raised at the end of a stop kept through reset");
    end
    step();
    expect_running(6, "opened after a reset");
    if (flush_edges != 1 || flush_pulses != 1) begin
      fail($sformatf("%0d flush pulses, %0d seen gated, after a stop kept through reset", flush_pulses,
                     flush_edges));
    end

    // Request raised during reset
    #3;
    rst_pin_n = 1'b0;
    step(8);
    stop_req = 1'b1;
    step(12);
    #2;
    rst_pin_n = 1'b1;
    wait (rst_n);
    step();
    expect_outputs(1'b1, 1'b1, "request raised in reset");
    expect_stopped(10, "request raised in reset");
    flush_due = 1'b1;
    stop_req = 1'b0;
    wait (!stop_ack);
    if (!flush || resume) begin
      fail($sformatf("flush %b resume %b at the end of a stop requested in reset", flush, resume));
    end
    step();
    expect_running(6, "opened after a reset with request");
    if (flush_edges != 2 || flush_pulses != 2) begin
      fail($sformatf("%0d flush pulses, %0d seen gated, after a stop requested in reset", flush_pulses,
                     flush_edges));
    end

    // Reset in mid-run, no request
    #2;
    rst_pin_n = 1'b0;
    #1;
    expect_stopped(18, "reset in mid-run");
    rst_pin_n = 1'b1;
    wait (rst_n);
    step();
    expect_running(8, "after a reset in mid-run");

    // Hold while running closes the gate at once
    #2;
    hold = 1'b1;
    #0.5;
    expect_stopped(6, "held while running");
    expect_outputs(1'b1, 1'b0, "held without request");
    stop_req = 1'b1;
    step(4);
    expect_outputs(1'b1, 1'b1, "held with request");
    stop_req = 1'b0;
    step(4);
    hold = 1'b0;
    wait (!drain);
    step();
    expect_running(6, "after hold");

    // Hold while the clock is absent, stopped high and then low
    for (int level = 0; level < 2; level++) begin
      wait (clk_in == (level == 0));
      #1;
      clock_running = 1'b0;
      #30;
      hold = 1'b1;
      stop_req = 1'b1;
      #100;
      clock_running = 1'b1;
      expect_stopped(10, "clock back, still held");
      stop_req = 1'b0;
      step(4);
      expect_stopped(2, "request gone, still held");
      hold = 1'b0;
      wait (!drain);
      step();
      expect_running(6, "released hold");
    end

    // Random requests and clean points
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk_free);
      clean = ($urandom_range(0, 3) == 0);
      if ($urandom_range(0, 40) == 0) begin
        stop_req = ~stop_req;
      end
      if (stop_ack && !drain) begin
        fail("stop_ack without drain");
      end
    end
    @(negedge clk_free);
    stop_req = 1'b0;
    step(10);
    if (flush_pulses != 2) begin
      fail($sformatf("%0d flush pulses without a reset", flush_pulses - 2));
    end

    // Scan: both branches follow the scan clock
    close_check = 1'b0;
    width_check = 1'b0;
    resume_check = 1'b0;
    stop_req = 1'b1;
    clean = 1'b1;
    step(10);
    test_mode = 1'b1;
    #100;
    begin
      int start_gated;
      int start_scan;
      start_gated = gated_edges;
      start_scan = 0;
      repeat (10) begin
        @(posedge clk_scan);
        start_scan++;
      end
      #1;
      if (gated_edges - start_gated != start_scan) begin
        fail($sformatf("test mode: %0d gated edges for %0d scan edges", gated_edges - start_gated,
                       start_scan));
      end
      if (!rst_n) begin
        fail("test mode does not hold the reset off");
      end
    end

    if (errors == 0) begin
      $display("PASS ctf_clock_ctrl_tb");
    end else begin
      $display("FAIL ctf_clock_ctrl_tb (%0d errors)", errors);
    end
    $finish;
  end

endmodule
