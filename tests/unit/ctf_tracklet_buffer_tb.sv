// Unit test of the record path to the merger: writer, buffer, both clock
// controllers and the pass-through, on two asynchronous clocks
`timescale 1ns / 1ps

module ctf_tracklet_buffer_tb;
  import ctf_pkg::*;

  localparam int SOURCES = STAGES + 2;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_mrg = 1'b0;

  always #4.990 clk_core = ~clk_core;
  always #6.2375 clk_mrg = ~clk_mrg;

  // Clock control and resets of both domains
  logic rst_core_pin_n;
  logic rst_mrg_pin_n;
  logic stop_core = 1'b0;
  logic stop_mrg = 1'b0;
  logic core_clk_free;
  logic core_clk;
  logic core_rst_n;
  logic core_drain;
  logic core_ack;
  logic core_clean;
  logic mrg_clk_free;
  logic mrg_clk;
  logic mrg_rst_n;
  logic mrg_drain;
  logic mrg_ack;
  logic mrg_clean;
  logic mrg_clear_core_n;
  logic core_clear_mrg_n;

  ctf_clock_ctrl u_core_clock (
    .clk_in    (clk_core),
    .clk_scan  (1'b0),
    .test_mode (1'b0),
    .rst_n     (core_rst_n),
    .stop_req  (stop_core),
    .hold      (1'b0),
    .clean     (core_clean),
    .clk_free  (core_clk_free),
    .clk_gated (core_clk),
    .drain     (core_drain),
    .resume    (),
    .flush     (),
    .stop_ack  (core_ack),
    .heartbeat ()
  );

  ctf_reset_sync u_core_reset (
    .clk       (core_clk_free),
    .rst_in_n  (rst_core_pin_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  ctf_clock_ctrl u_mrg_clock (
    .clk_in    (clk_mrg),
    .clk_scan  (1'b0),
    .test_mode (1'b0),
    .rst_n     (mrg_rst_n),
    .stop_req  (stop_mrg),
    .hold      (1'b0),
    .clean     (mrg_clean),
    .clk_free  (mrg_clk_free),
    .clk_gated (mrg_clk),
    .drain     (mrg_drain),
    .resume    (),
    .flush     (),
    .stop_ack  (mrg_ack),
    .heartbeat ()
  );

  ctf_reset_sync u_mrg_reset (
    .clk       (mrg_clk_free),
    .rst_in_n  (rst_mrg_pin_n),
    .test_mode (1'b0),
    .rst_out_n (mrg_rst_n)
  );

  ctf_reset_sync u_mrg_clear_core (
    .clk       (core_clk_free),
    .rst_in_n  (mrg_rst_n),
    .test_mode (1'b0),
    .rst_out_n (mrg_clear_core_n)
  );

  ctf_reset_sync u_core_clear_mrg (
    .clk       (mrg_clk_free),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_clear_mrg_n)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) begin
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // Sources on the gated core clock. A record carries its source, a serial
  // number and a payload derived from both.
  logic [STAGES-1:0]       trk_valid;
  logic [STAGES-1:0][63:0] trk_data;
  logic [STAGES-1:0]       trk_ready;
  logic                    readback_valid;
  logic [63:0]             readback_data;
  logic                    readback_ready;
  logic                    status_valid;
  logic [63:0]             status_data;
  logic                    status_ready;

  logic [SOURCES-1:0]       source_valid;
  logic [SOURCES-1:0][63:0] source_data;
  logic [SOURCES-1:0]       source_ready;
  int                       source_sequence [SOURCES];
  int                       source_percent = 20;
  logic                     source_enable = 1'b1;

  function automatic logic [63:0] make_record(input int source, input int serial);
    logic [1:0] kind;
    kind = (source < STAGES) ? KIND_TRACKLET : (source == STAGES) ? KIND_READBACK : KIND_STATUS;
    return {kind, 4'(source), 26'(serial), 32'(serial) * 32'h9E37_79B9 ^ 32'(source)};
  endfunction

  for (genvar i = 0; i < SOURCES; i++) begin : g_source
    always @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        source_valid[i] <= 1'b0;
      end else begin
        if (source_valid[i] && source_ready[i]) begin
          source_valid[i] <= 1'b0;
        end
        if ((!source_valid[i] || source_ready[i]) && !core_drain && source_enable
            && $urandom_range(1, 100) <= source_percent) begin
          source_sequence[i]++;
          source_valid[i] <= 1'b1;
          source_data[i] <= make_record(i, source_sequence[i]);
        end
      end
    end
  end

  assign trk_valid = source_valid[STAGES-1:0];
  assign trk_data = source_data[STAGES-1:0];
  assign readback_valid = source_valid[STAGES];
  assign readback_data = source_data[STAGES];
  assign status_valid = source_valid[STAGES+1];
  assign status_data = source_data[STAGES+1];
  assign source_ready = {status_ready, readback_ready, trk_ready};

  // Writer and buffer
  logic        wr_en;
  logic [63:0] wr_data;
  logic        wr_full;
  logic        mrg_valid;
  logic [63:0] mrg_data;
  logic        mrg_ready = 1'b0;

  ctf_tracklet_writer u_writer (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .clean          (core_clean),
    .trk_valid      (trk_valid),
    .trk_data       (trk_data),
    .trk_ready      (trk_ready),
    .readback_valid (readback_valid),
    .readback_data  (readback_data),
    .readback_ready (readback_ready),
    .status_valid   (status_valid),
    .status_data    (status_data),
    .status_ready   (status_ready),
    .wr_en          (wr_en),
    .wr_data        (wr_data),
    .wr_full        (wr_full)
  );

  ctf_tracklet_buffer dut (
    .wr_clk          (core_clk),
    .wr_rst_n        (core_rst_n),
    .wr_peer_clear_n (mrg_clear_core_n),
    .wr_en           (wr_en),
    .wr_data         (wr_data),
    .wr_full         (wr_full),
    .rd_clk          (mrg_clk),
    .rd_clk_free     (mrg_clk_free),
    .rd_rst_n        (mrg_rst_n),
    .rd_peer_clear_n (core_clear_mrg_n),
    .rd_drain        (mrg_drain),
    .rd_clean        (mrg_clean),
    .mrg_valid       (mrg_valid),
    .mrg_data        (mrg_data),
    .mrg_ready       (mrg_ready)
  );

  // Round robin: a waiting source is granted before any other source twice
  int passed_over [SOURCES];
  int back_to_back = 0;
  logic wr_en_last = 1'b0;

  always @(posedge core_clk) begin
    for (int i = 0; i < SOURCES; i++) begin
      if (!source_valid[i] || source_ready[i] || !core_rst_n) begin
        passed_over[i] = 0;
      end else if (source_ready != '0) begin
        passed_over[i]++;
        if (passed_over[i] > SOURCES - 1) begin
          fail($sformatf("source %0d passed over %0d times", i, passed_over[i]));
        end
      end
    end
    if (wr_en && wr_en_last) begin
      back_to_back++;
    end
    wr_en_last = wr_en;
  end

  // Merger: random readiness, every record checked against its source
  int   ready_percent = 100;
  int   received [SOURCES];
  int   delivered = 0;
  logic gaps_allowed = 1'b0;
  logic held = 1'b0;
  logic [63:0] held_data;

  always @(negedge mrg_clk_free) begin
    mrg_ready = ($urandom_range(1, 100) <= ready_percent);
  end

  always @(posedge mrg_clk_free) begin
    if (held && mrg_rst_n && (!mrg_valid || mrg_data !== held_data)) begin
      fail("output record changed before it was taken");
    end
    held = mrg_valid && !mrg_ready;
    held_data = mrg_data;
    if (mrg_valid && mrg_ready) begin
      int source;
      int serial;
      source = int'(mrg_data[61:58]);
      serial = int'(mrg_data[57:32]);
      delivered++;
      if ($isunknown(mrg_data) || source >= SOURCES || mrg_data != make_record(source, serial)) begin
        fail($sformatf("corrupt record %h", mrg_data));
      end else if (gaps_allowed ? (serial <= received[source]) : (serial != received[source] + 1)) begin
        fail($sformatf("source %0d: record %0d after %0d", source, serial, received[source]));
        received[source] = serial;
      end else begin
        received[source] = serial;
      end
    end
  end

  // Buffer never holds more than its 512 entries
  always @(posedge core_clk) begin
    if (core_rst_n && mrg_clear_core_n && core_clear_mrg_n && mrg_rst_n && dut.peer_clear_seen_n
        && 10'(dut.wr_pointer - dut.rd_pointer) > 10'd512) begin
      fail("buffer holds more than 512 records");
    end
  end

  // Pass-through: the input of two edges before
  logic [131:0] pt_in = '0;
  logic [131:0] pt_out;
  logic [131:0] pt_history [$];

  ctf_passthrough u_passthrough (
    .clk         (mrg_clk_free),
    .pt_in_data  (pt_in[127:0]),
    .pt_in_ctrl  (pt_in[131:128]),
    .pt_out_data (pt_out[127:0]),
    .pt_out_ctrl (pt_out[131:128])
  );

  int pt_words = 0;

  always @(posedge mrg_clk_free) begin
    pt_history.push_back(pt_in);
    if (pt_history.size() > 3) begin
      void'(pt_history.pop_front());
    end
  end

  always @(negedge mrg_clk_free) begin
    if (pt_history.size() >= 2) begin
      pt_words++;
      if (pt_out !== pt_history[pt_history.size() - 2]) begin
        fail("pass-through word is not the input of two edges before");
      end
    end
    pt_in = {$urandom, $urandom, $urandom, $urandom, 4'($urandom)};
  end

  // Helpers
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk_free);
  endtask

  task automatic stop_domain(ref logic request, ref logic ack, input string name);
    int cycles;
    request = 1'b1;
    cycles = 0;
    while (!ack && cycles < 2000) begin
      core_cycles(1);
      cycles++;
    end
    if (!ack) begin
      fail($sformatf("%s stop not acknowledged", name));
    end
  endtask

  task automatic restart_domain(ref logic request, ref logic ack, input string name);
    int cycles;
    request = 1'b0;
    cycles = 0;
    while (ack && cycles < 100) begin
      core_cycles(1);
      cycles++;
    end
    if (ack) begin
      fail($sformatf("%s restart not seen", name));
    end
  endtask

  // Waits until every record made has been delivered, or with gaps allowed
  // until the path is empty, and then takes the sources' counts as received
  task automatic drain_all(input string where);
    int cycles;
    logic done;
    source_enable = 1'b0;
    ready_percent = 100;
    cycles = 0;
    done = 1'b0;
    while (!done && cycles < 20000) begin
      core_cycles(1);
      cycles++;
      done = (source_valid == '0) && !mrg_valid && !wr_en && (dut.wr_pointer == dut.rd_pointer)
             && !dut.read_pending && !dut.read_captured;
      for (int i = 0; i < SOURCES; i++) begin
        done = done && (gaps_allowed || received[i] == source_sequence[i]);
      end
    end
    if (!done) begin
      fail($sformatf("%s: records were not all delivered", where));
    end
    for (int i = 0; i < SOURCES; i++) begin
      received[i] = source_sequence[i];
    end
    source_enable = 1'b1;
  endtask

  task automatic pulse_reset(ref logic pin, input real length);
    pin = 1'b0;
    #(length);
    pin = 1'b1;
  endtask

  // Pointers and read pipeline while the merger is stopped
  int frozen_reads;

  initial begin
    // Resets asserted at time zero, as an edge, so every clear sees them
    rst_core_pin_n = '0;
    rst_mrg_pin_n = '0;
    for (int i = 0; i < SOURCES; i++) begin
      source_sequence[i] = 0;
      received[i] = 0;
      passed_over[i] = 0;
    end
    #250;
    rst_core_pin_n = 1'b1;
    rst_mrg_pin_n = 1'b1;
    wait (core_rst_n && mrg_rst_n && mrg_clear_core_n && core_clear_mrg_n);
    core_cycles(5);
    if ($isunknown({mrg_valid, wr_full, wr_en, core_clean, mrg_clean, source_ready, core_ack, mrg_ack})) begin
      fail("control outputs unknown after reset");
    end

    $display("%0t traffic with backpressure", $time);
    for (int n = 0; n < 6; n++) begin
      source_percent = (n % 2 == 0) ? 5 : 40;
      ready_percent = (n < 3) ? 100 : 30;
      core_cycles(6000);
    end
    drain_all("traffic");

    $display("%0t merger stop fills the buffer", $time);
    source_percent = 30;
    ready_percent = 70;
    core_cycles(200);
    ready_percent = 0;
    core_cycles(50);
    stop_domain(stop_mrg, mrg_ack, "merger");
    frozen_reads = dut.rd_pointer;
    core_cycles(3000);
    if (!wr_full || source_valid == '0) begin
      fail("buffer did not fill while the merger was stopped");
    end
    begin
      int delivered_before;
      delivered_before = delivered;
      ready_percent = 100;
      core_cycles(200);
      if (delivered - delivered_before != 2) begin
        fail($sformatf("%0d records delivered from the output register while the merger was stopped",
                       delivered - delivered_before));
      end
      if (dut.rd_pointer != frozen_reads || !mrg_clean) begin
        fail("reads while the merger was stopped");
      end
    end
    restart_domain(stop_mrg, mrg_ack, "merger");
    begin
      int delivered_before;
      delivered_before = delivered;
      source_enable = 1'b0;
      core_cycles(1000);
      $display("%0t merger rate %0.3f records per merger cycle", $time,
               real'(delivered - delivered_before) / (1000.0 * 9.98 / 12.475));
    end
    drain_all("merger stop");

    $display("%0t core stop, merger drains", $time);
    source_percent = 60;
    ready_percent = 20;
    core_cycles(800);
    stop_domain(stop_core, core_ack, "core");
    begin
      int pointer;
      pointer = dut.wr_pointer;
      ready_percent = 100;
      core_cycles(1500);
      if (dut.wr_pointer != pointer) begin
        fail("writes while the core was stopped");
      end
    end
    restart_domain(stop_core, core_ack, "core");
    drain_all("core stop");

    $display("%0t both stopped, restarted in the other order", $time);
    for (int n = 0; n < 4; n++) begin
      source_percent = 50;
      ready_percent = 50;
      core_cycles(300 + $urandom_range(0, 300));
      if (n % 2 == 0) begin
        stop_domain(stop_core, core_ack, "core");
        stop_domain(stop_mrg, mrg_ack, "merger");
        core_cycles(200);
        restart_domain(stop_core, core_ack, "core");
        core_cycles($urandom_range(10, 200));
        restart_domain(stop_mrg, mrg_ack, "merger");
      end else begin
        stop_domain(stop_mrg, mrg_ack, "merger");
        stop_domain(stop_core, core_ack, "core");
        core_cycles(200);
        restart_domain(stop_mrg, mrg_ack, "merger");
        core_cycles($urandom_range(10, 200));
        restart_domain(stop_core, core_ack, "core");
      end
    end
    drain_all("both stopped");

    $display("%0t merger reset in mid-traffic", $time);
    gaps_allowed = 1'b1;
    source_percent = 40;
    ready_percent = 40;
    core_cycles(700);
    rst_mrg_pin_n = 1'b0;
    #1;
    if (mrg_valid) begin
      fail("mrg_valid not cleared at the merger reset");
    end
    #199;
    rst_mrg_pin_n = 1'b1;
    drain_all("merger reset");

    $display("%0t core reset keeps the output register", $time);
    source_percent = 40;
    ready_percent = 100;
    core_cycles(500);
    ready_percent = 0;
    core_cycles(50);
    begin
      logic [63:0] waiting;
      waiting = mrg_data;
      if (!mrg_valid) begin
        fail("no record waiting before the core reset");
      end
      pulse_reset(rst_core_pin_n, 200.0);
      core_cycles(20);
      if (!mrg_valid || mrg_data != waiting) begin
        fail("record in the output register lost at the core reset");
      end
      ready_percent = 100;
    end
    drain_all("core reset");

    $display("%0t resets of stopped domains", $time);
    source_percent = 40;
    ready_percent = 50;
    core_cycles(300);
    stop_domain(stop_mrg, mrg_ack, "merger");
    pulse_reset(rst_mrg_pin_n, 200.0);
    core_cycles(30);
    if (!mrg_ack || mrg_valid) begin
      fail("merger reset while stopped opened the gate or kept a record");
    end
    restart_domain(stop_mrg, mrg_ack, "merger");
    core_cycles(300);
    stop_domain(stop_core, core_ack, "core");
    pulse_reset(rst_core_pin_n, 200.0);
    core_cycles(30);
    if (!core_ack) begin
      fail("core reset while stopped opened the gate");
    end
    restart_domain(stop_core, core_ack, "core");
    drain_all("resets of stopped domains");

    $display("%0t resets at minimum length, alone and together", $time);
    for (int n = 0; n < 120; n++) begin
      source_percent = $urandom_range(5, 60);
      ready_percent = $urandom_range(10, 100);
      core_cycles($urandom_range(20, 400));
      #($urandom_range(0, 12000) / 1000.0);
      case (n % 3)
        0: pulse_reset(rst_core_pin_n, 200.0);
        1: pulse_reset(rst_mrg_pin_n, 200.0);
        default: begin
          rst_core_pin_n = 1'b0;
          #($urandom_range(0, 12000) / 1000.0);
          rst_mrg_pin_n = 1'b0;
          #200;
          rst_core_pin_n = 1'b1;
          #($urandom_range(0, 12000) / 1000.0);
          rst_mrg_pin_n = 1'b1;
        end
      endcase
      if (n % 8 == 7) begin
        drain_all("random resets");
      end
    end
    drain_all("random resets");

    $display("%0t traffic after the resets", $time);
    gaps_allowed = 1'b0;
    source_percent = 30;
    ready_percent = 60;
    core_cycles(3000);
    drain_all("final traffic");

    if (errors == 0 && delivered > 20000 && pt_words > 50000 && back_to_back > 1000) begin
      $display("PASS ctf_tracklet_buffer_tb (%0d records, %0d pass-through words)", delivered, pt_words);
    end else begin
      $display("FAIL ctf_tracklet_buffer_tb (%0d errors, %0d records)", errors, delivered);
    end
    $finish;
  end

endmodule
