// Link clock presence and the core side's stop acknowledge for an absent link
module ctf_link_watch (
  input  logic clk,
  input  logic rst_n,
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
      lost <= 1'b0;
      sub_ack <= 1'b0;
      hold <= 1'b0;
    end else begin
      beat_last <= beat_seen;
      quiet <= quiet_next;
      present <= (quiet_next != ABSENT_AFTER);
      lost <= (quiet_next == ABSENT_AFTER) & (lost | present);
      sub_ack <= request & (sub_ack | ~present);
      hold <= (request & ~present) | (hold & (request | ~present));
    end
  end

endmodule
