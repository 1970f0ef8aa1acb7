// Clock root and stop controller of one domain. The root clock passes the
// scan mux and then two gates side by side, the root gate that this
// controller opens and closes and an always-open twin for the logic that must
// run while the domain is stopped. On a stop request the controller raises
// drain, closes the gate at the domain's clean point and acknowledges, and it
// reopens the gate and pulses resume when the request falls. A stop requested
// during reset keeps the gate closed from the release, and its end pulses
// flush in place of resume.
module ctf_clock_ctrl
  import ctf_pkg::*;
(
  input  logic clk_in,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic rst_n,
  input  logic stop_req,
  input  logic hold,
  input  logic clean,
  output logic clk_free,
  output logic clk_gated,
  output logic drain,
  output logic resume,
  output logic flush,
  output logic stop_ack,
  output logic heartbeat
);

  // Clock root
  logic clk_root;
  logic gate_enable;

  ctf_clock_mux u_mux (
    .clk_func    (clk_in),
    .clk_scan    (clk_scan),
    .select_scan (test_mode),
    .clk_out     (clk_root)
  );

  ctf_clock_gate u_gate (
    .clk         (clk_root),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (clk_gated)
  );

  ctf_clock_gate u_twin (
    .clk         (clk_root),
    .enable      (1'b1),
    .test_enable (test_mode),
    .gclk        (clk_free)
  );

  // Request and hold
  logic request;
  logic hold_n;

  // The request synchronizer is kept out of the domain reset, so that a
  // request made during reset is already seen at the first edge after the
  // release and the gate is never opened.
  ctf_sync u_request_sync (
    .clk   (clk_free),
    .rst_n (1'b1),
    .d     (stop_req),
    .q     (request)
  );

  // The hold comes from a core register, which shifts in scan mode, so
  // test_mode keeps it off this synchronizer's reset pins.
  ctf_reset_sync u_hold_sync (
    .clk       (clk_free),
    .rst_in_n  (~hold | test_mode),
    .test_mode (test_mode),
    .rst_out_n (hold_n)
  );

  // Controller
  logic enable;
  logic resume_pending;
  logic enable_next;
  logic drain_next;
  logic stop_ack_next;
  logic resume_next;
  logic flush_next;
  logic resume_pending_next;

  always_comb begin
    enable_next = enable;
    drain_next = drain;
    stop_ack_next = stop_ack;
    resume_next = 1'b0;
    flush_next = 1'b0;
    resume_pending_next = resume_pending;
    if (!hold_n) begin
      enable_next = 1'b0;
      drain_next = 1'b1;
      stop_ack_next = request & ~enable;
      resume_pending_next = 1'b1;
    end else if (!request) begin
      enable_next = 1'b1;
      drain_next = 1'b0;
      stop_ack_next = 1'b0;
      resume_next = ~enable & resume_pending;
      flush_next = ~enable & ~resume_pending & stop_ack;
      resume_pending_next = 1'b0;
    end else begin
      drain_next = 1'b1;
      stop_ack_next = ~enable;
      if (drain && clean && enable) begin
        enable_next = 1'b0;
        resume_pending_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      drain <= 1'b0;
      stop_ack <= 1'b0;
      resume <= 1'b0;
      flush <= 1'b0;
      resume_pending <= 1'b0;
    end else begin
      enable <= enable_next;
      drain <= drain_next;
      stop_ack <= stop_ack_next;
      resume <= resume_next;
      flush <= flush_next;
      resume_pending <= resume_pending_next;
    end
  end

  // A hold closes the gate at once, also while this clock is absent
  assign gate_enable = enable & hold_n;

  // Heartbeat
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      heartbeat <= 1'b0;
    end else begin
      heartbeat <= ~heartbeat;
    end
  end

endmodule
