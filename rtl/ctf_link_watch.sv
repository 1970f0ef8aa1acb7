// Link clock presence and the core side's stop acknowledge for an absent link.
// lost marks a link clock that stopped while the link was out of reset: it
// rises only once a heartbeat edge has been seen since the link's reset was
// last released on the core clock (clear_n), and clear_n low clears it, so a
// link reset, which stops the heartbeat too, never raises it.
module ctf_link_watch (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_n,
  input  logic heartbeat,
  input  logic stop_req,
  output logic present,
  output logic lost,
  output logic sub_ack,
  output logic hold
);

  localparam logic [3:0] ABSENT_AFTER = 4'd8;

  logic       beat_seen;
  logic       beat_last;
  logic       armed;
  logic       request;
  logic [3:0] quiet;
  logic [3:0] quiet_next;

  ctf_sync u_heartbeat_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (heartbeat),
    .q     (beat_seen)
  );

  ctf_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stop_req),
    .q     (request)
  );

  always_comb begin
    if (beat_seen != beat_last) begin
      quiet_next = '0;
    end else if (quiet != ABSENT_AFTER) begin
      quiet_next = quiet + 4'd1;
    end else begin
      quiet_next = quiet;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_last <= 1'b0;
      quiet <= ABSENT_AFTER;
      present <= 1'b0;
      armed <= 1'b0;
      lost <= 1'b0;
      sub_ack <= 1'b0;
      hold <= 1'b0;
    end else begin
      beat_last <= beat_seen;
      quiet <= quiet_next;
      present <= (quiet_next != ABSENT_AFTER);
      armed <= clear_n & (armed | (beat_seen != beat_last));
      lost <= clear_n & (quiet_next == ABSENT_AFTER) & (lost | (present & armed));
      sub_ack <= request & (sub_ack | ~present);
      hold <= (request & ~present) | (hold & (request | ~present));
    end
  end

endmodule
