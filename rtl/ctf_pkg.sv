package ctf_pkg;

  // Size
  localparam int ROWS = 8;
  localparam int GROUPS = 2;
  localparam int ROWS_PER_GROUP = 4;
  localparam int PADS = 32;
  localparam int BEATS = 16;
  localparam int SLOTS_PER_BEAT = 8;
  localparam int SAMPLE_W = 10;
  localparam int BEAT_W = SAMPLE_W * SLOTS_PER_BEAT;
  localparam int PHASES = 20;
  localparam int BIN_W = 8;
  localparam int BANK_BINS = 64;
  localparam int CLUSTERS_PER_BIN = 8;
  localparam int STAGES = ROWS - 1;
  localparam int TABLE_BINS = 8;

  // Link FIFO word: kind, then the beat
  localparam int FIFO_W = 2 + BEAT_W;
  localparam logic [1:0] WORD_DATA = 2'd0;
  localparam logic [1:0] WORD_MARKER = 2'd1;
  localparam logic [1:0] WORD_COMMAND = 2'd2;
  // A configuration frame's key is written as an end word with bit 1 set
  localparam logic [1:0] WORD_CONFIG_END = 2'd3;

  // Configuration frame
  localparam logic [BEAT_W-1:0] CONFIG_KEY = 80'hC0F1_0000_0000_0000_0000;
  localparam int CONFIG_KEY_BIT = 1;
  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam int COMMANDS_PER_FRAME = 14;

  // Output record kinds, in bits 63:62
  localparam logic [1:0] KIND_TRACKLET = 2'd0;
  localparam logic [1:0] KIND_READBACK = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;
  localparam logic [5:0] STATUS_RESTART = 6'd1;

  // Cluster word fields
  localparam int CHARGE_W = 13;
  localparam int SUM_W = 14;
  localparam int OFFSET_W = 7;
  localparam int CENTROID_W = 10;
  localparam int COUNT_W = 4;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_PEAK_THRESHOLD = 16'h0010;
  localparam logic [15:0] REG_PAD_WINDOW = 16'h0011;
  localparam logic [15:0] REG_TIME_WINDOW = 16'h0012;
  localparam logic [15:0] REG_MIN_LENGTH = 16'h0013;
  localparam logic [15:0] REG_OFFSET0 = 16'h0014;
  localparam logic [15:0] REG_OFFSET1 = 16'h0015;
  localparam logic [15:0] REG_BIN = 16'h0020;
  localparam logic [15:0] REG_PHASE0 = 16'h0021;
  localparam logic [15:0] REG_PHASE1 = 16'h0022;
  localparam logic [15:0] REG_EMPTY0 = 16'h0023;
  localparam logic [15:0] REG_EMPTY1 = 16'h0024;
  localparam logic [15:0] REG_ABORTED0 = 16'h0025;
  localparam logic [15:0] REG_ABORTED1 = 16'h0026;
  localparam logic [15:0] REG_RESTARTS = 16'h0027;
  localparam logic [15:0] REG_CONFIG_BUSY = 16'h0028;
  localparam logic [15:0] REG_OVERFLOW = 16'h0030;
  localparam logic [15:0] REG_SKIPPED = 16'h0040;
  localparam logic [15:0] REG_STAGE_BINS = 16'h0048;
  localparam logic [15:0] REG_STAGE_BUSY = 16'h0050;
  localparam logic [15:0] REG_TRACKLETS = 16'h0058;
  localparam logic [15:0] REG_GROUP_BASE = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'hC7F0_0008;

  // Group register offsets, inside the link domain
  localparam logic [7:0] GREG_THRESHOLD = 8'h80;
  localparam logic [7:0] GREG_DROPPED = 8'h81;
  localparam logic [7:0] GREG_FRAMING = 8'h82;
  localparam logic [7:0] GREG_BAD_CONFIG = 8'h83;

endpackage
