// Row engine and bank against a model of the cluster rules
module ctf_row_engine_tb;
  import ctf_pkg::*;

  parameter int ROW = 5;
  parameter int RANDOM_BINS = 4000;
  parameter int SATURATION_BINS = 16600;

  localparam int FIRST_SLOT = 2 * (ROW % ROWS_PER_GROUP);
  localparam int GOOD = 0;
  localparam int EMPTY = 1;
  localparam int ABORTED = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Engine inputs
  logic [SAMPLE_W-1:0] peak_threshold = 10'd20;
  logic                ev_beat = 1'b0;
  logic                ev_close = 1'b0;
  logic                ev_ok = 1'b0;
  logic [BIN_W-1:0]    ev_bin = '0;
  logic [3:0]          ev_index = '0;
  logic [BEAT_W-1:0]   ev_samples = '0;

  // Engine to bank
  logic               wr_en;
  logic [8:0]         wr_addr;
  logic [31:0]        wr_data;
  logic               cnt_we;
  logic [BIN_W-1:0]   cnt_bin;
  logic [COUNT_W-1:0] cnt_value;
  logic [15:0]        overflow_count;
  logic               clean;

  // Bank readers
  logic                     seed_rd_en = 1'b0;
  logic [8:0]               seed_rd_addr = '0;
  logic                     seed_rd_grant;
  logic [31:0]              seed_rd_data;
  logic [BIN_W-1:0]         seed_cnt_bin = '0;
  logic [COUNT_W-1:0]       seed_cnt;
  logic                     cand_rd_en = 1'b0;
  logic [8:0]               cand_rd_addr = '0;
  logic [31:0]              cand_rd_data;
  logic [4:0][BIN_W-1:0]    cand_cnt_bin = '0;
  logic [4:0][COUNT_W-1:0]  cand_cnt;
  logic [BIN_W-1:0]         written_bin;
  logic                     written_valid;

  ctf_row_engine #(.ROW(ROW)) u_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .peak_threshold (peak_threshold),
    .ev_beat        (ev_beat),
    .ev_close       (ev_close),
    .ev_ok          (ev_ok),
    .ev_bin         (ev_bin),
    .ev_index       (ev_index),
    .ev_samples     (ev_samples),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .cnt_we         (cnt_we),
    .cnt_bin        (cnt_bin),
    .cnt_value      (cnt_value),
    .overflow_count (overflow_count),
    .clean          (clean)
  );

  ctf_bank u_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .cnt_we         (cnt_we),
    .cnt_bin        (cnt_bin),
    .cnt_value      (cnt_value),
    .written_bin    (written_bin),
    .written_valid  (written_valid),
    .seed_rd_en     (seed_rd_en),
    .seed_rd_addr   (seed_rd_addr),
    .seed_rd_grant  (seed_rd_grant),
    .seed_rd_data   (seed_rd_data),
    .seed_cnt_bin   (seed_cnt_bin),
    .seed_cnt       (seed_cnt),
    .cand_rd_en     (cand_rd_en),
    .cand_rd_addr   (cand_rd_addr),
    .cand_rd_data   (cand_rd_data),
    .cand_cnt_bin   (cand_cnt_bin),
    .cand_cnt       (cand_cnt)
  );

  // Random numbers, the same in every simulator for one seed
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % $unsigned(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Model of the interface's cluster rules
  int  samples [256][PADS];
  bit  nonempty [256];
  int  threshold_of [256];

  typedef struct {
    int               bin;
    int               count;
    int               extra;
    logic [7:0][31:0] words;
    logic [7:0][4:0]  pads;
    longint           close_time;
  } expect_t;

  expect_t expected [$];
  expect_t last_expect [256];

  function automatic int sample_at(int t, int p);
    if (p < 0 || p >= PADS) begin
      return 0;
    end
    return samples[t & 255][p];
  endfunction

  function automatic int scaled_offset(int moment, int charge);
    if (moment < 0) begin
      return -((32 * -moment) / charge);
    end
    return (32 * moment) / charge;
  endfunction

  // Coverage
  int covered_edge_low = 0;
  int covered_edge_high = 0;
  int covered_plateau = 0;
  int covered_overflow_bins = 0;
  int covered_saturated_charge = 0;
  int covered_negative_offset = 0;
  int covered_close_then_beat = 0;
  int covered_close_then_close = 0;
  int covered_dead_bins = 0;
  int clusters_total = 0;
  int extra_total = 0;

  function automatic expect_t cluster_bin(int b);
    expect_t e;
    int n;
    int threshold;
    e.bin = b & 255;
    e.count = 0;
    e.extra = 0;
    e.words = '0;
    e.pads = '0;
    e.close_time = 0;
    n = 0;
    threshold = threshold_of[b & 255];
    if (!(nonempty[(b - 1) & 255] && nonempty[b & 255] && nonempty[(b + 1) & 255])) begin
      covered_dead_bins++;
      return e;
    end
    for (int p = 0; p < PADS; p++) begin
      int  centre;
      bit  peak;
      bit  tie;
      int  charge;
      int  pad_moment;
      int  time_moment;
      int  pad_offset;
      int  time_offset;
      int  field;
      centre = sample_at(b, p);
      peak = centre > threshold;
      tie = 1'b0;
      charge = 0;
      pad_moment = 0;
      time_moment = 0;
      for (int dt = -1; dt <= 1; dt++) begin
        for (int dp = -1; dp <= 1; dp++) begin
          int neighbour;
          neighbour = sample_at(b + dt, p + dp);
          charge += neighbour;
          pad_moment += dp * neighbour;
          time_moment += dt * neighbour;
          if (dt != 0 || dp != 0) begin
            if (dt < 0 || (dt == 0 && dp < 0)) begin
              peak &= centre >= neighbour;
              tie |= centre == neighbour;
            end else begin
              peak &= centre > neighbour;
            end
          end
        end
      end
      if (peak) begin
        pad_offset = scaled_offset(pad_moment, charge);
        time_offset = scaled_offset(time_moment, charge);
        field = charge > 8191 ? 8191 : charge;
        if (n < 8) begin
          e.words[n] = {5'(p), 7'(pad_offset), 7'(time_offset), 13'(field)};
          e.pads[n] = 5'(p);
        end
        n++;
        covered_edge_low += int'(p == 0);
        covered_edge_high += int'(p == PADS - 1);
        covered_plateau += int'(tie);
        covered_saturated_charge += int'(charge > 8191);
        covered_negative_offset += int'(pad_offset < 0 || time_offset < 0);
      end
    end
    e.count = n > 8 ? 8 : n;
    e.extra = n > 8 ? n - 8 : 0;
    covered_overflow_bins += int'(n > 8);
    clusters_total += n;
    extra_total += e.extra;
    return e;
  endfunction

  // Bank shadow: published rows and their counts
  bit               row_valid [64];
  int               row_bin [64];
  int               row_count [64];
  logic [7:0][31:0] row_words [64];
  int               count_table [64];
  int               expect_written_bin = 0;
  bit               expect_written_valid = 1'b0;
  int               expect_overflow = 0;

  typedef struct {
    int          bin;
    logic [8:0]  addr;
    logic [31:0] data;
  } read_t;

  read_t seed_queue [$];
  read_t cand_queue [$];

  // Checking state
  int errors = 0;
  int counts_checked = 0;
  int words_checked = 0;
  int lookups_checked = 0;
  int closes_sent = 0;
  int counts_dropped = 0;
  int words_lost = 0;
  int latency_min = 1000000;
  int latency_max = 0;
  bit monitor_open = 1'b0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // Stimulus
  int current_bin = 0;
  int last_event = 0;

  task automatic clear_bin(int b);
    for (int p = 0; p < PADS; p++) begin
      samples[b & 255][p] = 0;
    end
  endtask

  // Inputs change just after the rising edge, as from a register
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic drive_idle(int cycles);
    repeat (cycles) begin
      ev_beat = 1'b0;
      ev_close = 1'b0;
      ev_samples = BEAT_W'({random_word(), random_word(), random_word()});
      next_cycle();
      last_event = 0;
    end
  endtask

  task automatic drive_beat(int b, int k);
    logic [BEAT_W-1:0] beat;
    beat = BEAT_W'({random_word(), random_word(), random_word()});
    beat[FIRST_SLOT * SAMPLE_W +: SAMPLE_W] = SAMPLE_W'(samples[b & 255][2 * k]);
    beat[(FIRST_SLOT + 1) * SAMPLE_W +: SAMPLE_W] = SAMPLE_W'(samples[b & 255][2 * k + 1]);
    covered_close_then_beat += int'(last_event == 2);
    ev_beat = 1'b1;
    ev_close = 1'b0;
    ev_bin = BIN_W'(b);
    ev_index = 4'(k);
    ev_samples = beat;
    next_cycle();
    last_event = 1;
  endtask

  // Close of bin b, with a new threshold unless it is below 0
  task automatic drive_close(int b, int kind, int threshold);
    expect_t e;
    nonempty[b & 255] = kind == GOOD;
    if (threshold >= 0) begin
      peak_threshold = SAMPLE_W'(threshold);
      threshold_of[b & 255] = threshold;
    end else begin
      threshold_of[b & 255] = int'(peak_threshold);
    end
    e = cluster_bin(b - 1);
    e.close_time = $time - 1;
    expected.push_back(e);
    last_expect[(b - 1) & 255] = e;
    row_valid[b & 63] = 1'b0;
    covered_close_then_close += int'(last_event == 2);
    ev_beat = 1'b0;
    ev_close = 1'b1;
    ev_ok = kind == GOOD;
    ev_bin = BIN_W'(b);
    ev_samples = BEAT_W'({random_word(), random_word(), random_word()});
    closes_sent++;
    next_cycle();
    last_event = 2;
    // A new threshold must be seen for one more cycle before the next close
    if (threshold >= 0) begin
      drive_idle(1);
    end
  endtask

  task automatic send_bin(int kind, int beat_gap_percent, int close_gap_percent, int threshold);
    int beats;
    beats = kind == GOOD ? 16 : (kind == ABORTED ? 1 + random_below(15) : 0);
    for (int k = 0; k < beats; k++) begin
      if (chance(beat_gap_percent)) begin
        drive_idle(1 + random_below(3));
      end
      drive_beat(current_bin, k);
    end
    if (chance(close_gap_percent)) begin
      drive_idle(1 + random_below(4));
    end
    drive_close(current_bin, kind, threshold);
    if (chance(close_gap_percent)) begin
      drive_idle(1 + random_below(4));
    end
    current_bin = (current_bin + 1) & 255;
  endtask

  // Content of the next bin
  task automatic fill_bin(int mode);
    int b;
    b = current_bin;
    clear_bin(b);
    case (mode)
      0: begin
        for (int p = 0; p < PADS; p++) begin
          samples[b][p] = chance(25) ? 1 + random_below(1023) : 0;
        end
      end
      1: begin
        for (int p = 0; p < PADS; p++) begin
          samples[b][p] = random_below(4);
        end
      end
      2: begin
        int phase;
        phase = random_below(2);
        for (int p = phase; p < PADS; p += 2) begin
          samples[b][p] = 400 + random_below(200);
        end
      end
      3: begin
        for (int p = 0; p < PADS; p++) begin
          samples[b][p] = random_below(1024);
        end
      end
      4: begin
        for (int p = 0; p < PADS; p++) begin
          samples[b][p] = 1000 + random_below(24);
        end
      end
      5: begin
      end
      6: begin
        // Plateaus, sometimes continued from the previous bin
        if (chance(50)) begin
          for (int p = 0; p < PADS; p++) begin
            samples[b][p] = samples[(b - 1) & 255][p];
          end
        end else begin
          for (int blocks = random_below(4); blocks > 0; blocks--) begin
            int start;
            int value;
            start = random_below(PADS);
            value = 20 + random_below(200);
            samples[b][start] = value;
            if (start + 1 < PADS && chance(60)) begin
              samples[b][start + 1] = value;
            end
          end
        end
      end
      default: begin
        for (int p = 0; p < PADS; p++) begin
          samples[b][p] = chance(40) ? random_below(32) : 0;
        end
      end
    endcase
    // Peaks at the row's edges
    if (chance(10)) begin
      samples[b][0] = 100 + random_below(900);
    end
    if (chance(10)) begin
      samples[b][PADS - 1] = 100 + random_below(900);
    end
  endtask

  task automatic send_random_bin(int beat_gap_percent, int close_gap_percent);
    int kind;
    int roll;
    int threshold;
    roll = random_below(100);
    kind = roll < 84 ? GOOD : (roll < 92 ? EMPTY : ABORTED);
    threshold = -1;
    if (chance(3)) begin
      case (random_below(5))
        0: threshold = 0;
        1: threshold = 1;
        2: threshold = 20;
        3: threshold = random_below(64);
        default: threshold = random_below(1024);
      endcase
    end
    fill_bin(random_below(8));
    send_bin(kind, beat_gap_percent, close_gap_percent, threshold);
  endtask

  // Directed bins, back to back
  task automatic send_pattern(int kind, int threshold);
    send_bin(kind, 0, 0, threshold);
  endtask

  function automatic logic [31:0] cluster_word(int pad, int pad_offset, int time_offset, int charge);
    return {5'(pad), 7'(pad_offset), 7'(time_offset), 13'(charge)};
  endfunction

  task automatic expect_pads(int b, int count, int first_pad);
    expect_t e;
    e = last_expect[b & 255];
    if (e.count != count || (count > 0 && int'(e.pads[0]) != first_pad)) begin
      fail($sformatf("model: bin %0d has %0d clusters, first at pad %0d; %0d at pad %0d wanted",
                     b, e.count, e.pads[0], count, first_pad));
    end
  endtask

  task automatic run_directed();
    int base;
    base = current_bin;
    for (int i = 0; i < 2; i++) begin
      clear_bin(current_bin);
      send_pattern(GOOD, 20);
    end
    // Two equal pads, then two equal bins, then a 2 x 2 plateau
    clear_bin(current_bin);
    samples[current_bin][10] = 100;
    samples[current_bin][11] = 100;
    send_pattern(GOOD, -1);
    clear_bin(current_bin);
    send_pattern(GOOD, -1);
    clear_bin(current_bin);
    samples[current_bin][20] = 150;
    send_pattern(GOOD, -1);
    clear_bin(current_bin);
    samples[current_bin][20] = 150;
    send_pattern(GOOD, -1);
    clear_bin(current_bin);
    send_pattern(GOOD, -1);
    for (int i = 0; i < 2; i++) begin
      clear_bin(current_bin);
      samples[current_bin][5] = 200;
      samples[current_bin][6] = 200;
      send_pattern(GOOD, -1);
    end
    clear_bin(current_bin);
    send_pattern(GOOD, -1);
    // Edge pads with offsets
    clear_bin(current_bin);
    samples[current_bin][0] = 300;
    samples[current_bin][1] = 100;
    samples[current_bin][30] = 50;
    samples[current_bin][31] = 301;
    send_pattern(GOOD, -1);
    clear_bin(current_bin);
    send_pattern(GOOD, -1);
    // Sixteen peaks
    clear_bin(current_bin);
    for (int p = 0; p < PADS; p += 2) begin
      samples[current_bin][p] = 500;
    end
    send_pattern(GOOD, -1);
    clear_bin(current_bin);
    send_pattern(GOOD, -1);
    // Charge above 8191
    for (int t = 0; t < 3; t++) begin
      clear_bin(current_bin);
      for (int p = 14; p <= 16; p++) begin
        samples[current_bin][p] = t == 0 ? 1023 : (t == 2 ? 1022 : (p == 16 ? 1022 : 1023));
      end
      send_pattern(GOOD, -1);
    end
    clear_bin(current_bin);
    send_pattern(GOOD, -1);
    // Empty bin, then its neighbours
    send_pattern(EMPTY, -1);
    clear_bin(current_bin);
    samples[current_bin][8] = 400;
    send_pattern(GOOD, -1);
    clear_bin(current_bin);
    samples[current_bin][20] = 400;
    send_pattern(GOOD, -1);
    clear_bin(current_bin);
    send_pattern(GOOD, -1);
    // Aborted frame
    clear_bin(current_bin);
    samples[current_bin][4] = 400;
    send_pattern(ABORTED, -1);
    for (int i = 0; i < 2; i++) begin
      clear_bin(current_bin);
      send_pattern(GOOD, -1);
    end
    // Strictly above the threshold
    clear_bin(current_bin);
    samples[current_bin][3] = 20;
    samples[current_bin][7] = 21;
    send_pattern(GOOD, -1);
    clear_bin(current_bin);
    send_pattern(GOOD, -1);
    // Threshold 0 for one bin
    clear_bin(current_bin);
    samples[current_bin][12] = 1;
    send_pattern(GOOD, 0);
    clear_bin(current_bin);
    send_pattern(GOOD, 20);
    clear_bin(current_bin);
    send_pattern(GOOD, -1);

    expect_pads(base + 2, 1, 11);
    expect_pads(base + 4, 0, 0);
    expect_pads(base + 5, 1, 20);
    expect_pads(base + 7, 0, 0);
    expect_pads(base + 8, 1, 6);
    expect_pads(base + 10, 2, 0);
    if (last_expect[(base + 10) & 255].words[0] != cluster_word(0, 8, 0, 400)
        || last_expect[(base + 10) & 255].words[1] != cluster_word(31, -4, 0, 351)) begin
      fail("model: edge clusters");
    end
    expect_pads(base + 12, 8, 0);
    if (last_expect[(base + 12) & 255].extra != 8) begin
      fail("model: sixteen peaks");
    end
    expect_pads(base + 15, 1, 15);
    if (last_expect[(base + 15) & 255].words[0] != cluster_word(15, 0, 0, 8191)) begin
      fail("model: saturated charge");
    end
    expect_pads(base + 19, 0, 0);
    expect_pads(base + 20, 1, 20);
    expect_pads(base + 22, 0, 0);
    expect_pads(base + 25, 1, 7);
    expect_pads(base + 27, 1, 12);
  endtask

  // Reset, asserted and released away from the clock edges
  task automatic apply_reset();
    @(posedge clk);
    #3;
    rst_n = 1'b0;
    ev_beat = 1'b0;
    ev_close = 1'b0;
    repeat (3) @(posedge clk);
    counts_dropped += expected.size();
    expected.delete();
    seed_queue.delete();
    cand_queue.delete();
    for (int i = 0; i < 256; i++) begin
      nonempty[i] = 1'b0;
    end
    for (int r = 0; r < 64; r++) begin
      row_valid[r] = 1'b0;
      count_table[r] = 0;
    end
    expect_written_valid = 1'b0;
    expect_written_bin = 0;
    expect_overflow = 0;
    monitor_open = 1'b0;
    #3;
    rst_n = 1'b1;
    next_cycle();
    last_event = 0;
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((expected.size() > 0 || seed_queue.size() > 0 || cand_queue.size() > 0) && waited < 1000) begin
      drive_idle(1);
      waited++;
    end
    drive_idle(4);
    if (expected.size() > 0) begin
      fail($sformatf("%0d counts never written", expected.size()));
    end
  endtask

  // Readers: queued words first, otherwise now and then a published word
  typedef struct {
    bit    valid;
    bit    queued;
    read_t entry;
  } issue_t;

  issue_t seed_issue;
  issue_t cand_issue;

  function automatic bit pick_published(output read_t entry);
    for (int tries = 0; tries < 4; tries++) begin
      int r;
      r = random_below(64);
      if (row_valid[r] && row_count[r] > 0) begin
        int s;
        s = random_below(row_count[r]);
        entry.bin = row_bin[r];
        entry.addr = {6'(r), 3'(s)};
        entry.data = row_words[r][s];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit still_published(read_t entry);
    return row_valid[entry.addr[8:3]] && row_bin[entry.addr[8:3]] == entry.bin;
  endfunction

  function automatic logic [BIN_W-1:0] random_lookup_bin();
    return BIN_W'(chance(50) ? expect_written_bin - random_below(8) : random_below(256));
  endfunction

  always @(posedge clk) begin
    read_t entry;
    #1;
    seed_issue.valid = 1'b0;
    cand_issue.valid = 1'b0;
    while (seed_queue.size() > 0 && !still_published(seed_queue[0])) begin
      void'(seed_queue.pop_front());
      words_lost++;
    end
    while (cand_queue.size() > 0 && !still_published(cand_queue[0])) begin
      void'(cand_queue.pop_front());
      words_lost++;
    end
    seed_issue.queued = 1'b0;
    if (rst_n && seed_queue.size() > 0) begin
      seed_issue.valid = 1'b1;
      seed_issue.queued = 1'b1;
      seed_issue.entry = seed_queue[0];
    end else if (rst_n && chance(40) && pick_published(entry)) begin
      seed_issue.valid = 1'b1;
      seed_issue.entry = entry;
    end
    if (rst_n && cand_queue.size() > 0 && chance(80)) begin
      cand_issue.valid = 1'b1;
      cand_issue.entry = cand_queue.pop_front();
    end else if (rst_n && chance(30) && pick_published(entry)) begin
      cand_issue.valid = 1'b1;
      cand_issue.entry = entry;
    end
    seed_rd_en = seed_issue.valid;
    seed_rd_addr = seed_issue.valid ? seed_issue.entry.addr : 9'(random_word());
    cand_rd_en = cand_issue.valid;
    cand_rd_addr = cand_issue.valid ? cand_issue.entry.addr : 9'(random_word());
    seed_cnt_bin = random_lookup_bin();
    for (int j = 0; j < 5; j++) begin
      cand_cnt_bin[j] = random_lookup_bin();
    end
  end

  // Monitor, at the falling edge where everything has settled
  issue_t      seed_flight [2];
  issue_t      cand_flight [2];
  bit          seed_hold_valid = 1'b0;
  bit          cand_hold_valid = 1'b0;
  logic [31:0] seed_hold;
  logic [31:0] cand_hold;

  always @(negedge clk) begin
    if (!rst_n) begin
      seed_flight[0].valid = 1'b0;
      seed_flight[1].valid = 1'b0;
      cand_flight[0].valid = 1'b0;
      cand_flight[1].valid = 1'b0;
      seed_hold_valid = 1'b0;
      cand_hold_valid = 1'b0;
    end else begin
      bit expect_clean;

      // Port 0 grant
      if (seed_rd_grant !== (seed_rd_en & ~wr_en)) begin
        fail("seed grant");
      end
      if (seed_issue.queued && seed_rd_grant) begin
        void'(seed_queue.pop_front());
      end

      // Read data two cycles after the request, held until the next
      if (seed_flight[1].valid) begin
        seed_hold_valid = 1'b1;
        seed_hold = seed_flight[1].entry.data;
        words_checked++;
      end
      if (cand_flight[1].valid) begin
        cand_hold_valid = 1'b1;
        cand_hold = cand_flight[1].entry.data;
        words_checked++;
      end
      if (seed_hold_valid && seed_rd_data !== seed_hold) begin
        fail($sformatf("seed read %h, %h wanted", seed_rd_data, seed_hold));
      end
      if (cand_hold_valid && cand_rd_data !== cand_hold) begin
        fail($sformatf("candidate read %h, %h wanted", cand_rd_data, cand_hold));
      end
      seed_flight[1] = seed_flight[0];
      cand_flight[1] = cand_flight[0];
      seed_flight[0].valid = seed_issue.valid && seed_rd_grant;
      seed_flight[0].entry = seed_issue.entry;
      cand_flight[0] = cand_issue;

      // Count lookups and the last written bin
      if (int'(seed_cnt) != count_table[seed_cnt_bin[5:0]]) begin
        fail($sformatf("seed count of bin %0d", seed_cnt_bin));
      end
      for (int j = 0; j < 5; j++) begin
        if (int'(cand_cnt[j]) != count_table[cand_cnt_bin[j][5:0]]) begin
          fail($sformatf("candidate count %0d of bin %0d", j, cand_cnt_bin[j]));
        end
      end
      lookups_checked++;
      if (written_valid !== expect_written_valid
          || (expect_written_valid && int'(written_bin) != expect_written_bin)) begin
        fail("written bin");
      end

      // No write into a bin that readers may see
      if (wr_en && row_valid[wr_addr[8:3]]) begin
        fail($sformatf("write into published bin %0d", row_bin[wr_addr[8:3]]));
      end

      // Drain state
      expect_clean = expected.size() == 0 && !monitor_open && !ev_beat && !ev_close;
      if (clean !== expect_clean) begin
        fail($sformatf("clean %b, %b wanted", clean, expect_clean));
      end
      if (ev_close) begin
        monitor_open = 1'b0;
      end else if (ev_beat) begin
        monitor_open = 1'b1;
      end

      // Count write, after the bin's last word
      if (cnt_we && wr_en && wr_addr[8:3] == cnt_bin[5:0]) begin
        fail($sformatf("word of bin %0d written with its count", cnt_bin));
      end
      if (cnt_we) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected count of bin %0d", cnt_bin));
        end else begin
          expect_t e;
          int latency;
          int row;
          e = expected.pop_front();
          latency = int'(($time - 5 - e.close_time) / 10);
          latency_min = latency < latency_min ? latency : latency_min;
          latency_max = latency > latency_max ? latency : latency_max;
          expect_overflow = expect_overflow + e.extra > 65535 ? 65535 : expect_overflow + e.extra;
          if (int'(cnt_bin) != e.bin || int'(cnt_value) != e.count) begin
            fail($sformatf("count of bin %0d is %0d, bin %0d count %0d wanted",
                           cnt_bin, cnt_value, e.bin, e.count));
          end
          if (int'(overflow_count) != expect_overflow) begin
            fail($sformatf("overflow count %0d, %0d wanted", overflow_count, expect_overflow));
          end
          counts_checked++;
          row = e.bin & 63;
          row_valid[row] = 1'b1;
          row_bin[row] = e.bin;
          row_count[row] = e.count;
          row_words[row] = e.words;
          count_table[row] = e.count;
          expect_written_bin = e.bin;
          expect_written_valid = 1'b1;
          for (int s = 0; s < e.count; s++) begin
            read_t entry;
            entry.bin = e.bin;
            entry.addr = {6'(row), 3'(s)};
            entry.data = e.words[s];
            if (s % 2 == 0) begin
              seed_queue.push_back(entry);
            end else begin
              cand_queue.push_back(entry);
            end
          end
        end
      end
    end
  end

  // Sequence
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
    end
    for (int i = 0; i < 256; i++) begin
      nonempty[i] = 1'b0;
      threshold_of[i] = 20;
    end
    for (int r = 0; r < 64; r++) begin
      row_valid[r] = 1'b0;
      count_table[r] = 0;
    end
    repeat (3) @(posedge clk);
    #3;
    rst_n = 1'b1;
    next_cycle();

    run_directed();
    drain();

    // Random bins with gaps, back to back now and then, and quiet stretches
    for (int i = 0; i < RANDOM_BINS; i++) begin
      send_random_bin(chance(50) ? 0 : 10, chance(50) ? 0 : 40);
      if (chance(2)) begin
        drive_idle(15 + random_below(20));
      end
      if (i == RANDOM_BINS / 2) begin
        drive_idle(random_below(12));
        apply_reset();
        current_bin = random_below(256);
      end
    end
    drain();

    // Eight lost clusters every other bin until the counter saturates
    for (int i = 0; i < SATURATION_BINS; i++) begin
      clear_bin(current_bin);
      if (i % 2 == 0) begin
        for (int p = 1; p < PADS; p += 2) begin
          samples[current_bin][p] = 600;
        end
      end
      send_bin(GOOD, 0, 0, -1);
    end
    drain();
    if (SATURATION_BINS * 4 > 65535 + 64 && overflow_count != 16'hFFFF) begin
      fail($sformatf("overflow count %0d after saturation", overflow_count));
    end
    if (!clean) begin
      fail("not clean at the end");
    end

    $display("bins closed %0d, counts checked %0d, words checked %0d, lookups %0d",
             closes_sent, counts_checked, words_checked, lookups_checked);
    $display("clusters %0d, lost to overflow %0d, overflow count %0d",
             clusters_total, extra_total, overflow_count);
    $display("close to count write %0d to %0d cycles", latency_min, latency_max);
    $display("peaks at pad 0 %0d, at pad 31 %0d, on plateaus %0d, charge saturated %0d, negative offsets %0d",
             covered_edge_low, covered_edge_high, covered_plateau, covered_saturated_charge,
             covered_negative_offset);
    $display("bins over 8 clusters %0d, bins not tested %0d, close then beat %0d, close then close %0d",
             covered_overflow_bins, covered_dead_bins, covered_close_then_beat, covered_close_then_close);
    if (words_lost > 0) begin
      fail($sformatf("%0d words were reused before they were read", words_lost));
    end
    if (covered_edge_low == 0 || covered_edge_high == 0 || covered_plateau == 0
        || covered_overflow_bins == 0 || covered_saturated_charge == 0 || covered_negative_offset == 0
        || covered_close_then_beat == 0 || covered_close_then_close == 0 || covered_dead_bins == 0) begin
      fail("a case was not covered");
    end
    if (counts_checked + counts_dropped != closes_sent || words_checked == 0) begin
      fail("not every count was checked");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
