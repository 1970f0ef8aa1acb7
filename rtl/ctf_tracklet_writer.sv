// Merges the records of the seven link stages, the configuration unit and the
// feed into the tracklet buffer. A round-robin arbiter grants one source a
// cycle while the buffer has room, and the granted record is registered and
// written in the next cycle. The buffer's wr_full already counts the write
// that is presented, so a grant made while it is 0 always finds a free entry.
module ctf_tracklet_writer
  import ctf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  output logic                     clean,
  input  logic [STAGES-1:0]        trk_valid,
  input  logic [STAGES-1:0][63:0]  trk_data,
  output logic [STAGES-1:0]        trk_ready,
  input  logic                     readback_valid,
  input  logic [63:0]              readback_data,
  output logic                     readback_ready,
  input  logic                     status_valid,
  input  logic [63:0]              status_data,
  output logic                     status_ready,
  output logic                     wr_en,
  output logic [63:0]              wr_data,
  input  logic                     wr_full
);

  localparam int SOURCES = STAGES + 2;

  // Sources, stages first
  logic [SOURCES-1:0]       source_valid;
  logic [SOURCES-1:0][63:0] source_data;

  assign source_valid = {status_valid, readback_valid, trk_valid};
  assign source_data = {status_data, readback_data, trk_data};

  // Round-robin grant
  logic [SOURCES-1:0] above_last;
  logic [SOURCES-1:0] above_valid;
  logic [SOURCES-1:0] pick;
  logic [SOURCES-1:0] grant;

  assign above_valid = source_valid & above_last;

  always_comb begin
    if (|above_valid) begin
      pick = above_valid & (~above_valid + 1'b1);
    end else begin
      pick = source_valid & (~source_valid + 1'b1);
    end
  end

  assign grant = wr_full ? '0 : pick;

  assign trk_ready = grant[STAGES-1:0];
  assign readback_ready = grant[STAGES];
  assign status_ready = grant[STAGES+1];

  // Priority for the next grant
  logic [SOURCES-1:0] above_grant;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      above_grant[i] = seen;
      seen = seen | grant[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (|grant) begin
      above_last <= above_grant;
    end
  end

  // Write register
  logic [63:0] granted_data;

  always_comb begin
    granted_data = '0;
    for (int i = 0; i < SOURCES; i++) begin
      granted_data = granted_data | (source_data[i] & {64{grant[i]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      wr_data <= granted_data;
    end
  end

  // Clean point
  assign clean = ~wr_en & ~(|grant);

endmodule
