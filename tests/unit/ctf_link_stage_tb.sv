// Unit testbench of two consecutive link stages against a sequential reference
module ctf_link_stage_tb;
  import ctf_pkg::*;

  parameter int FIRST_STAGE = 0;

  localparam int UPPER_STAGE = FIRST_STAGE + 1;
  localparam bit HAS_PREVIOUS = FIRST_STAGE > 0;
  localparam bit HAS_NEXT = UPPER_STAGE < STAGES - 1;
  localparam int MAX_BINS = 260;
  localparam int LEVELS = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic drain = 1'b0;

  always #5 clk = ~clk;

  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Random numbers (xorshift, so every simulator draws the same case)
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % int'(limit));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic int poisson(input real mean);
    real limit;
    real product;
    int count;
    limit = $exp(-mean);
    product = 1.0;
    count = -1;
    do begin
      count++;
      product = product * (real'(random32() % 1000000) + 0.5) / 1000000.0;
    end while (product > limit);
    return count;
  endfunction

  // Case settings
  logic signed [5:0] pad_lo;
  logic signed [5:0] pad_hi;
  logic signed [2:0] dt_lo;
  logic signed [2:0] dt_hi;
  logic [3:0]        min_length;

  int        case_bins;
  int        case_period;
  int        case_ready_percent;
  int        case_refuse_percent;
  int        case_stall_mode;
  bit        case_drain_pulses;
  bit        case_figure;
  logic [7:0] first_bin;

  // Cluster words by row level (0 = row FIRST_STAGE) and bin index
  int          cluster_count [3][MAX_BINS];
  logic [31:0] cluster_word [3][MAX_BINS][8];

  // Chains: level 0 from the stage below, levels 1 and 2 from the reference
  bit          chain_claimed [3][MAX_BINS][8];
  logic [20:0] chain_value [3][MAX_BINS][8];

  function automatic logic [7:0] bin_of(input int index);
    return 8'(int'(first_bin) + index);
  endfunction

  function automatic int index_of(input logic [7:0] bin, input int near);
    logic [7:0] difference;
    difference = bin - bin_of(near);
    return near + int'($signed(difference));
  endfunction

  function automatic logic [9:0] centroid_of(input logic [31:0] word);
    return 10'(int'(word[31:27]) * 32 + int'($signed(word[26:20])));
  endfunction

  function automatic logic [63:0] expected_tracklet(input logic [20:0] chain, input int last_row,
                                                    input logic [7:0] last_bin, input logic [31:0] word);
    logic [7:0] span;
    span = last_bin - chain[17:10];
    return {2'b00, chain[20:18], 3'(last_row), chain[17:10], span[4:0], chain[9:0], centroid_of(word),
            word[19:13], 3'b000, word[12:0]};
  endfunction

  // Banks of the three rows
  logic [31:0] bank_word [3][64][8];
  logic [3:0]  bank_count [3][64];
  logic [7:0]  written_bin [3];
  logic        written_valid [3];
  int          written_index [3];

  // Stage signals
  logic              seed_rd_en [LEVELS];
  logic [8:0]        seed_rd_addr [LEVELS];
  logic              seed_rd_grant [LEVELS];
  logic [31:0]       seed_rd_data [LEVELS];
  logic [7:0]        seed_cnt_bin [LEVELS];
  logic [3:0]        seed_cnt [LEVELS];
  logic              cand_rd_en [LEVELS];
  logic [8:0]        cand_rd_addr [LEVELS];
  logic [31:0]       cand_rd_data [LEVELS];
  logic [4:0][7:0]   cand_cnt_bin [LEVELS];
  logic [4:0][3:0]   cand_cnt [LEVELS];
  logic [7:0]        prev_done_bin [LEVELS];
  logic              prev_done_valid [LEVELS];
  logic [7:0]        prev_tab_rd_bin [LEVELS];
  logic [2:0]        prev_tab_rd_slot [LEVELS];
  logic              prev_tab_claimed [LEVELS];
  logic [20:0]       prev_tab_chain [LEVELS];
  logic [7:0]        next_done_bin [LEVELS];
  logic              next_done_valid [LEVELS];
  logic [7:0]        tab_rd_bin [LEVELS];
  logic [2:0]        tab_rd_slot [LEVELS];
  logic              tab_rd_claimed [LEVELS];
  logic [20:0]       tab_rd_chain [LEVELS];
  logic [7:0]        done_bin [LEVELS];
  logic              done_valid [LEVELS];
  logic              trk_valid [LEVELS];
  logic [63:0]       trk_data [LEVELS];
  logic              trk_ready [LEVELS];
  logic              clean [LEVELS];
  logic [15:0]       skipped_count [LEVELS];
  logic [31:0]       bins_count [LEVELS];
  logic [31:0]       busy_count [LEVELS];
  logic [31:0]       tracklet_count [LEVELS];

  logic              refuse [LEVELS];

  // Models of the stage below (level 0) and above (level 1)
  logic [7:0]  model_prev_done_bin;
  logic        model_prev_done_valid;
  logic        model_prev_claimed;
  logic [20:0] model_prev_chain;
  logic [7:0]  model_next_done_bin;
  logic        model_next_done_valid;
  logic [7:0]  model_next_rd_bin;
  logic [2:0]  model_next_rd_slot;

  assign prev_done_bin[0] = HAS_PREVIOUS ? model_prev_done_bin : 8'd0;
  assign prev_done_valid[0] = HAS_PREVIOUS ? model_prev_done_valid : 1'b0;
  assign prev_tab_claimed[0] = HAS_PREVIOUS ? model_prev_claimed : 1'b0;
  assign prev_tab_chain[0] = HAS_PREVIOUS ? model_prev_chain : 21'd0;
  assign next_done_bin[0] = done_bin[1];
  assign next_done_valid[0] = done_valid[1];
  assign tab_rd_bin[0] = prev_tab_rd_bin[1];
  assign tab_rd_slot[0] = prev_tab_rd_slot[1];

  assign prev_done_bin[1] = done_bin[0];
  assign prev_done_valid[1] = done_valid[0];
  assign prev_tab_claimed[1] = tab_rd_claimed[0];
  assign prev_tab_chain[1] = tab_rd_chain[0];
  assign next_done_bin[1] = HAS_NEXT ? model_next_done_bin : 8'd0;
  assign next_done_valid[1] = HAS_NEXT ? model_next_done_valid : 1'b0;
  assign tab_rd_bin[1] = HAS_NEXT ? model_next_rd_bin : 8'd0;
  assign tab_rd_slot[1] = HAS_NEXT ? model_next_rd_slot : 3'd0;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    ctf_link_stage #(.STAGE(FIRST_STAGE + level)) u_stage (
      .clk                (clk),
      .rst_n              (rst_n),
      .drain              (drain),
      .clean              (clean[level]),
      .pad_lo             (pad_lo),
      .pad_hi             (pad_hi),
      .dt_lo              (dt_lo),
      .dt_hi              (dt_hi),
      .min_length         (min_length),
      .seed_written_bin   (written_bin[level]),
      .seed_written_valid (written_valid[level]),
      .seed_rd_en         (seed_rd_en[level]),
      .seed_rd_addr       (seed_rd_addr[level]),
      .seed_rd_grant      (seed_rd_grant[level]),
      .seed_rd_data       (seed_rd_data[level]),
      .seed_cnt_bin       (seed_cnt_bin[level]),
      .seed_cnt           (seed_cnt[level]),
      .cand_written_bin   (written_bin[level + 1]),
      .cand_written_valid (written_valid[level + 1]),
      .cand_rd_en         (cand_rd_en[level]),
      .cand_rd_addr       (cand_rd_addr[level]),
      .cand_rd_data       (cand_rd_data[level]),
      .cand_cnt_bin       (cand_cnt_bin[level]),
      .cand_cnt           (cand_cnt[level]),
      .prev_done_bin      (prev_done_bin[level]),
      .prev_done_valid    (prev_done_valid[level]),
      .prev_tab_rd_bin    (prev_tab_rd_bin[level]),
      .prev_tab_rd_slot   (prev_tab_rd_slot[level]),
      .prev_tab_claimed   (prev_tab_claimed[level]),
      .prev_tab_chain     (prev_tab_chain[level]),
      .next_done_bin      (next_done_bin[level]),
      .next_done_valid    (next_done_valid[level]),
      .tab_rd_bin         (tab_rd_bin[level]),
      .tab_rd_slot        (tab_rd_slot[level]),
      .tab_rd_claimed     (tab_rd_claimed[level]),
      .tab_rd_chain       (tab_rd_chain[level]),
      .done_bin           (done_bin[level]),
      .done_valid         (done_valid[level]),
      .trk_valid          (trk_valid[level]),
      .trk_data           (trk_data[level]),
      .trk_ready          (trk_ready[level]),
      .skipped_count      (skipped_count[level]),
      .bins_count         (bins_count[level]),
      .busy_count         (busy_count[level]),
      .tracklet_count     (tracklet_count[level])
    );

    // Bank ports: seeds from row level on port 0, candidates from row level + 1 on port 1
    logic       seed_pending;
    logic [8:0] seed_address;
    logic       cand_pending;
    logic [8:0] cand_address;

    assign seed_rd_grant[level] = seed_rd_en[level] && !refuse[level];
    assign seed_cnt[level] = bank_count[level][seed_cnt_bin[level][5:0]];

    for (genvar j = 0; j < 5; j++) begin : g_count
      assign cand_cnt[level][j] = bank_count[level + 1][cand_cnt_bin[level][j][5:0]];
    end

    always @(posedge clk) begin
      seed_pending <= seed_rd_en[level] && seed_rd_grant[level];
      seed_address <= seed_rd_addr[level];
      if (seed_pending) begin
        seed_rd_data[level] <= bank_word[level][seed_address[8:3]][seed_address[2:0]];
      end
      cand_pending <= cand_rd_en[level];
      cand_address <= cand_rd_addr[level];
      if (cand_pending) begin
        cand_rd_data[level] <= bank_word[level + 1][cand_address[8:3]][cand_address[2:0]];
      end
    end
  end

  // Scoreboard
  logic [63:0] seen_tracklet [LEVELS][$];
  logic [63:0] wanted_tracklet [LEVELS][$];
  bit          skipped [LEVELS][MAX_BINS];
  int          processed_pairs [LEVELS][MAX_BINS];
  int          done_index [LEVELS];
  int          skip_events [LEVELS];
  int          errors = 0;
  bit          running = 1'b0;
  logic [63:0] held_data [LEVELS];
  bit          held [LEVELS];
  bit          drain_clean [LEVELS];
  int          table_reads;
  int          case_release_age;

  // Table reads of the model above, checked against the reference at the end
  int          read_index [$];
  int          read_slot [$];
  bit          read_claimed [$];
  logic [20:0] read_chain [$];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic note_skip(input int level, input int index);
    skipped[level][index] = 1'b1;
    skip_events[level]++;
    if (written_index[level] - index <= 56) begin
      fail($sformatf("stage %0d skipped bin %0d at age %0d", FIRST_STAGE + level, index, written_index[level] - index));
    end
  endtask

  // Progress and handshake monitor, sampled between edges
  task automatic monitor_step();
    if (running) begin
      for (int level = 0; level < LEVELS; level++) begin
        if (held[level] && (!trk_valid[level] || trk_data[level] != held_data[level])) begin
          fail($sformatf("stage %0d changed a tracklet while it was not taken", FIRST_STAGE + level));
        end
        held[level] = trk_valid[level] && !trk_ready[level];
        held_data[level] = trk_data[level];
        if (trk_valid[level] && trk_ready[level]) begin
          seen_tracklet[level].push_back(trk_data[level]);
        end

        if (done_valid[level]) begin
          int index;
          index = index_of(done_bin[level], done_index[level] < 0 ? 0 : done_index[level]);
          if (index != done_index[level]) begin
            if (index != done_index[level] + 1) begin
              fail($sformatf("stage %0d done went from %0d to %0d", FIRST_STAGE + level, done_index[level], index));
            end
            done_index[level] = index;
          end
        end

        if (drain && drain_clean[level] && !clean[level]) begin
          fail($sformatf("stage %0d left its clean point during drain", FIRST_STAGE + level));
        end
        if (drain && drain_clean[level] && (seed_rd_en[level] || cand_rd_en[level])) begin
          fail($sformatf("stage %0d read a bank while clean during drain", FIRST_STAGE + level));
        end
        drain_clean[level] = drain && (drain_clean[level] || clean[level]);
      end
    end
  endtask

  // Service cycles: a bin in process, less the cycles spent waiting for the
  // next bin's readiness with nothing left to issue
  int active_cycles [LEVELS];
  int waiting_cycles [LEVELS];

  task automatic probe_step();
    if (running && g_level[0].u_stage.bins_active != 0) begin
      active_cycles[0]++;
      if (!g_level[0].u_stage.issue_valid && !g_level[0].u_stage.start_ready && g_level[0].u_stage.evaluate
          && !g_level[0].u_stage.take_bin && !g_level[0].u_stage.take_skip) begin
        waiting_cycles[0]++;
      end
    end
    if (running && g_level[1].u_stage.bins_active != 0) begin
      active_cycles[1]++;
      if (!g_level[1].u_stage.issue_valid && !g_level[1].u_stage.start_ready && g_level[1].u_stage.evaluate
          && !g_level[1].u_stage.take_bin && !g_level[1].u_stage.take_skip) begin
        waiting_cycles[1]++;
      end
    end

    // Pairs that committed with their claims, and bins that ended skipped
    if (running && g_level[0].u_stage.commit_now && g_level[0].u_stage.resolve_pair) begin
      processed_pairs[0][index_of(g_level[0].u_stage.resolve_bin, done_index[0] + 1)]++;
    end
    if (running && g_level[1].u_stage.commit_now && g_level[1].u_stage.resolve_pair) begin
      processed_pairs[1][index_of(g_level[1].u_stage.resolve_bin, done_index[1] + 1)]++;
    end
    if (running && g_level[0].u_stage.bin_skipped) begin
      note_skip(0, index_of(g_level[0].u_stage.resolve_bin, done_index[0] + 1));
    end
    if (running && g_level[1].u_stage.bin_skipped) begin
      note_skip(1, index_of(g_level[1].u_stage.resolve_bin, done_index[1] + 1));
    end
  endtask

  // Stage below: a table that is final up to prev_done - dt_lo and holds 8 bins
  int  previous_index = -1;

  task automatic previous_step();
    if (running && HAS_PREVIOUS) begin
      int index;
      int next;
      next = previous_index + 1;
      if (written_index[0] >= next + int'(dt_hi) && chance(60)
          && next + int'(dt_hi) - 8 <= (done_index[0] >= 0 ? done_index[0] : -2)) begin
        previous_index = next;
      end
      model_prev_done_valid = previous_index >= 0;
      model_prev_done_bin = bin_of(previous_index);

      index = index_of(prev_tab_rd_bin[0], done_index[0] < 0 ? 0 : done_index[0]);
      if (index >= 0 && index < MAX_BINS && index - int'(dt_lo) <= previous_index
          && index > previous_index + int'(dt_hi) - 8) begin
        model_prev_claimed = chain_claimed[0][index][prev_tab_rd_slot[0]];
        model_prev_chain = chain_value[0][index][prev_tab_rd_slot[0]];
      end else if (index >= 0 && index <= previous_index + int'(dt_hi) - 8) begin
        model_prev_claimed = 1'b0;
        model_prev_chain = 21'(random32());
      end else begin
        // Not final yet: any answer is wrong
        model_prev_claimed = random32() % 2 == 1;
        model_prev_chain = 21'(random32());
      end
    end
  endtask

  // Stage above: reads each final bin of the upper table, then reports it done
  int  next_index = -1;
  int  next_slot = 0;
  bit  next_reading = 1'b0;

  task automatic next_step();
    if (running && HAS_NEXT) begin
      if (next_reading) begin
        if (next_slot > 0) begin
          read_index.push_back(next_index + 1);
          read_slot.push_back(next_slot - 1);
          read_claimed.push_back(tab_rd_claimed[1]);
          read_chain.push_back(tab_rd_chain[1]);
        end
        if (next_slot >= cluster_count[2][next_index + 1]) begin
          next_reading = 1'b0;
          next_index++;
        end else begin
          model_next_rd_bin = bin_of(next_index + 1);
          model_next_rd_slot = 3'(next_slot);
          next_slot++;
        end
      end else if (done_index[1] >= next_index + 1 - int'(dt_lo) && chance(70)) begin
        next_reading = 1'b1;
        next_slot = 0;
      end
      model_next_done_valid = next_index >= 0;
      model_next_done_bin = bin_of(next_index);
    end
  endtask

  // Backpressure and port refusals
  int stall_until = 0;

  task automatic pressure_step();
    if (running) begin
      for (int level = 0; level < LEVELS; level++) begin
        refuse[level] = chance(case_refuse_percent);
        case (case_stall_mode)
          1: trk_ready[level] = (cycle % 400) >= 300 && chance(case_ready_percent);
          2: trk_ready[level] = int'(cycle) >= stall_until && chance(case_ready_percent);
          default: trk_ready[level] = chance(case_ready_percent);
        endcase
      end
    end
  endtask

  // One fixed order between edges, so every simulator sees the same case.
  // trk_ready is set first because the monitor records the handshake that
  // the next rising edge will make.
  always @(negedge clk) begin
    pressure_step();
    monitor_step();
    probe_step();
    previous_step();
    next_step();
  end

  // The case driver acts just after the models
  task automatic next_cycle();
    @(negedge clk);
    #1;
  endtask

  // Cluster data
  task automatic add_cluster(input int level, input int index, input int pad);
    if (index < 0 || index >= MAX_BINS || pad < 0 || pad > 31) begin
      return;
    end
    for (int j = 0; j < cluster_count[level][index]; j++) begin
      if (int'(cluster_word[level][index][j][31:27]) == pad) begin
        return;
      end
    end
    if (cluster_count[level][index] < 16) begin
      int offset;
      offset = random_range(pad == 0 ? 0 : -16, pad == 31 ? 0 : 15);
      cluster_word[level][index][cluster_count[level][index]] = {5'(pad), 7'(offset), 7'(random_range(-32, 32)),
                                                                 13'(random_range(1, 8191))};
      cluster_count[level][index]++;
    end
  endtask

  // Keep the first 8 clusters of a bin in pad order, as a row engine does
  task automatic sort_clusters();
    for (int level = 0; level < 3; level++) begin
      for (int index = 0; index < MAX_BINS; index++) begin
        for (int a = 1; a < cluster_count[level][index]; a++) begin
          for (int b = a; b > 0; b--) begin
            if (cluster_word[level][index][b][31:27] < cluster_word[level][index][b - 1][31:27]) begin
              logic [31:0] swap;
              swap = cluster_word[level][index][b];
              cluster_word[level][index][b] = cluster_word[level][index][b - 1];
              cluster_word[level][index][b - 1] = swap;
            end
          end
        end
        if (cluster_count[level][index] > 8) begin
          cluster_count[level][index] = 8;
        end
      end
    end
  endtask

  // Tracks cross all eight rows with a fixed pad and bin step per row
  task automatic make_clusters(input real track_rate, input real noise_rate, input int dense,
                               input int seed_percent, input int middle_percent, input int partial_percent,
                               input int step_lo, input int step_hi, input int pad_step_lo, input int pad_step_hi);
    for (int level = 0; level < 3; level++) begin
      for (int index = 0; index < MAX_BINS; index++) begin
        cluster_count[level][index] = 0;
      end
    end

    for (int start = -20; start < case_bins + 30; start++) begin
      int tracks;
      tracks = poisson(track_rate);
      for (int t = 0; t < tracks; t++) begin
        int pad;
        int step;
        int pad_step;
        int top;
        int bottom;
        pad = random_range(0, 31);
        step = random_range(step_lo, step_hi);
        pad_step = random_range(pad_step_lo, pad_step_hi);
        bottom = chance(partial_percent) ? random_range(0, 7) : 0;
        top = chance(partial_percent) ? random_range(bottom, 7) : 7;
        for (int level = 0; level < 3; level++) begin
          int row;
          row = FIRST_STAGE + level;
          if (row >= bottom && row <= top && (level != 0 || chance(seed_percent))
              && (level != 1 || chance(middle_percent))) begin
            add_cluster(level, start + row * step, pad + (row - FIRST_STAGE) * pad_step);
          end
        end
      end
    end

    for (int level = 0; level < 3; level++) begin
      for (int index = 0; index < case_bins + 12; index++) begin
        int noise;
        noise = dense != 0 ? 12 : poisson(noise_rate);
        if ((level == 0 && !chance(seed_percent)) || (level == 1 && !chance(middle_percent))) begin
          noise = 0;
        end
        for (int n = 0; n < noise; n++) begin
          add_cluster(level, index, random_range(0, 31));
        end
      end
    end
    sort_clusters();

    // Chains from the stage below, for row FIRST_STAGE
    for (int index = 0; index < MAX_BINS; index++) begin
      for (int j = 0; j < 8; j++) begin
        chain_claimed[0][index][j] = HAS_PREVIOUS && chance(70);
        chain_value[0][index][j] = {3'(random_range(0, FIRST_STAGE > 0 ? FIRST_STAGE - 1 : 0)),
                                    bin_of(index - random_range(0, 6)), 10'(random_range(0, 992))};
        for (int level = 1; level < 3; level++) begin
          chain_claimed[level][index][j] = 1'b0;
          chain_value[level][index][j] = '0;
        end
      end
    end
  endtask

  // Sequential reference of one stage: one seed at a time, in bin and pad order
  task automatic reference_stage(input int level, input int last_index);
    int stage;
    stage = FIRST_STAGE + level;
    for (int index = 0; index <= last_index; index++) begin
      int pairs;
      pairs = (cluster_count[level][index] + 1) / 2;
      if (!skipped[level][index] && processed_pairs[level][index] != pairs) begin
        fail($sformatf("stage %0d resolved %0d pairs of bin %0d, not %0d", stage, processed_pairs[level][index],
                       index, pairs));
      end
      for (int s = 0; s < cluster_count[level][index] && s < 2 * processed_pairs[level][index]; s++) begin
        logic [31:0] seed;
        logic [20:0] chain;
        int best_index;
        int best_slot;
        int best_distance;
        seed = cluster_word[level][index][s];
        if (stage > 0 && chain_claimed[level][index][s]) begin
          chain = chain_value[level][index][s];
        end else begin
          chain = {3'(stage), bin_of(index), centroid_of(seed)};
        end

        best_index = -1;
        best_slot = -1;
        best_distance = 1000;
        for (int offset = int'(dt_lo); offset <= int'(dt_hi); offset++) begin
          int candidate_index;
          candidate_index = index + offset;
          if (candidate_index < 0 || candidate_index >= MAX_BINS) begin
            continue;
          end
          for (int c = 0; c < cluster_count[level + 1][candidate_index]; c++) begin
            int d;
            int distance;
            if (chain_claimed[level + 1][candidate_index][c]) begin
              continue;
            end
            d = int'(cluster_word[level + 1][candidate_index][c][31:27]) - int'(seed[31:27]);
            if (d < int'(pad_lo) || d > int'(pad_hi)) begin
              continue;
            end
            distance = (d < 0 ? -d : d) + (offset < 0 ? -offset : offset);
            if (distance < best_distance) begin
              best_distance = distance;
              best_index = candidate_index;
              best_slot = c;
            end
          end
        end

        if (best_index >= 0) begin
          chain_claimed[level + 1][best_index][best_slot] = 1'b1;
          chain_value[level + 1][best_index][best_slot] = chain;
          if (stage == STAGES - 1 && 8 - int'(chain[20:18]) >= int'(min_length)) begin
            wanted_tracklet[level].push_back(expected_tracklet(chain, 7, bin_of(best_index),
                                                               cluster_word[level + 1][best_index][best_slot]));
          end
        end else if (stage - int'(chain[20:18]) + 1 >= int'(min_length)) begin
          wanted_tracklet[level].push_back(expected_tracklet(chain, stage, bin_of(index), seed));
        end
      end
    end
  endtask

  // Cycles of the ideal schedule: trip counts, one cycle per bin without
  // seeds, and a wait state where a pair's first candidate lies in the window
  // of the pair just before it
  function automatic int schedule_cycles(input int level, input int last_index);
    int cycles;
    int previous_high;
    bit previous_reads;
    cycles = 0;
    previous_reads = 1'b0;
    previous_high = -100;
    for (int index = 0; index <= last_index; index++) begin
      int pairs;
      int total;
      int first;
      pairs = (cluster_count[level][index] + 1) / 2;
      total = 0;
      first = 100;
      for (int offset = int'(dt_lo); offset <= int'(dt_hi); offset++) begin
        if (index + offset >= 0 && cluster_count[level + 1][index + offset] > 0) begin
          total += cluster_count[level + 1][index + offset];
          if (first == 100) begin
            first = index + offset;
          end
        end
      end
      if (pairs == 0) begin
        cycles++;
        previous_reads = 1'b0;
      end
      for (int p = 0; p < pairs; p++) begin
        cycles += total == 0 ? 1 : total;
        if (total > 0 && previous_reads && first <= previous_high) begin
          cycles++;
        end
        previous_reads = total > 0;
        previous_high = index + int'(dt_hi);
      end
    end
    return cycles;
  endfunction

  // Close one bin of one row, as its engine and bank do
  task automatic close_bin(input int level, input int index);
    logic [5:0] slot;
    slot = 6'(bin_of(index));
    for (int j = 0; j < 8; j++) begin
      bank_word[level][slot][j] = j < cluster_count[level][index] ? cluster_word[level][index][j] : random32();
    end
    bank_count[level][slot] = 4'(cluster_count[level][index]);
    written_bin[level] = bin_of(index);
    written_valid[level] = 1'b1;
    written_index[level] = index;
  endtask

  // Service and schedule cycles per bin of the last case
  real figure [LEVELS];
  real ideal [LEVELS];

  task automatic run_case(input string name);
    int closed;
    int quiet;
    int last_done [LEVELS];
    int bins_done [LEVELS];
    int partly [LEVELS];
    int busy_before [LEVELS];
    int case_errors;
    case_errors = errors;

    running = 1'b0;
    rst_n = 1'b0;
    drain = 1'b0;
    for (int level = 0; level < 3; level++) begin
      for (int slot = 0; slot < 64; slot++) begin
        bank_count[level][slot] = '0;
        for (int j = 0; j < 8; j++) begin
          bank_word[level][slot][j] = random32();
        end
      end
      written_bin[level] = '0;
      written_valid[level] = 1'b0;
      written_index[level] = -1;
    end
    for (int level = 0; level < LEVELS; level++) begin
      seen_tracklet[level].delete();
      wanted_tracklet[level].delete();
      done_index[level] = -1;
      skip_events[level] = 0;
      held[level] = 1'b0;
      drain_clean[level] = 1'b0;
      trk_ready[level] = 1'b0;
      refuse[level] = 1'b0;
      active_cycles[level] = 0;
      waiting_cycles[level] = 0;
      for (int index = 0; index < MAX_BINS; index++) begin
        skipped[level][index] = 1'b0;
        processed_pairs[level][index] = 0;
      end
    end
    read_index.delete();
    read_slot.delete();
    read_claimed.delete();
    read_chain.delete();
    previous_index = -1;
    next_index = -1;
    next_reading = 1'b0;
    model_prev_done_bin = '0;
    model_prev_done_valid = 1'b0;
    model_prev_claimed = 1'b0;
    model_prev_chain = '0;
    model_next_done_bin = '0;
    model_next_done_valid = 1'b0;
    model_next_rd_bin = '0;
    model_next_rd_slot = '0;
    stall_until = 0;
    repeat (4) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();
    running = 1'b1;

    // Bins close one period apart, each row a few cycles after the other
    closed = 0;
    while (closed < case_bins + 8) begin
      int order;
      order = random_below(3);
      for (int n = 0; n < 3; n++) begin
        close_bin((order + n) % 3, closed);
        if (!case_figure) begin
          repeat (random_range(0, 2)) next_cycle();
        end
      end
      closed++;
      if (case_stall_mode == 2 && closed == 12) begin
        stall_until = int'(cycle) + 1000000;
      end
      repeat (case_period) next_cycle();
      if (case_stall_mode == 2 && stall_until > int'(cycle)) begin
        for (int level = 0; level < LEVELS; level++) begin
          if (written_index[level] - done_index[level] >= case_release_age) begin
            stall_until = int'(cycle);
          end
        end
      end
      // Drain until both stages are clean, then hold the clean point a while
      if (case_drain_pulses && closed % 7 == 3) begin
        int wait_cycles;
        drain = 1'b1;
        wait_cycles = 0;
        while (!(drain_clean[0] && drain_clean[1]) && wait_cycles < 200) begin
          next_cycle();
          wait_cycles++;
        end
        if (wait_cycles >= 200) begin
          fail("no clean point within 200 cycles of drain");
        end
        repeat (random_range(0, 30)) next_cycle();
        drain = 1'b0;
        for (int level = 0; level < LEVELS; level++) begin
          drain_clean[level] = 1'b0;
        end
      end
    end

    // Drain the tracklets and wait until both stages stop
    case_ready_percent = 100;
    case_stall_mode = 0;
    quiet = 0;
    last_done[0] = -2;
    last_done[1] = -2;
    while (quiet < 300) begin
      next_cycle();
      if (done_index[0] == last_done[0] && done_index[1] == last_done[1] && !trk_valid[0] && !trk_valid[1]) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      last_done[0] = done_index[0];
      last_done[1] = done_index[1];
    end
    running = 1'b0;
    busy_before[0] = int'(busy_count[0]);
    busy_before[1] = int'(busy_count[1]);
    repeat (10) next_cycle();
    for (int level = 0; level < LEVELS; level++) begin
      if (int'(busy_count[level]) != busy_before[level]) begin
        fail($sformatf("stage %0d still counts busy cycles when idle", FIRST_STAGE + level));
      end
    end

    // Reference over the bins each stage finished
    reference_stage(0, done_index[0]);
    reference_stage(1, done_index[1]);

    for (int level = 0; level < LEVELS; level++) begin
      int stage;
      stage = FIRST_STAGE + level;
      if (done_index[level] < case_bins - 1) begin
        fail($sformatf("stage %0d stopped at bin %0d of %0d", stage, done_index[level], case_bins));
      end
      if (seen_tracklet[level].size() != wanted_tracklet[level].size()) begin
        fail($sformatf("stage %0d sent %0d tracklets, the reference %0d", stage, seen_tracklet[level].size(),
                       wanted_tracklet[level].size()));
      end
      for (int n = 0; n < seen_tracklet[level].size() && n < wanted_tracklet[level].size(); n++) begin
        if (seen_tracklet[level][n] != wanted_tracklet[level][n]) begin
          fail($sformatf("stage %0d tracklet %0d is %h, the reference %h", stage, n, seen_tracklet[level][n],
                         wanted_tracklet[level][n]));
          break;
        end
      end
      if (int'(tracklet_count[level]) != seen_tracklet[level].size()) begin
        fail($sformatf("stage %0d counted %0d tracklets", stage, tracklet_count[level]));
      end
      if (int'(skipped_count[level]) != skip_events[level]) begin
        fail($sformatf("stage %0d counted %0d skipped bins, not %0d", stage, skipped_count[level], skip_events[level]));
      end
      bins_done[level] = int'(bins_count[level]) + int'(skipped_count[level]);
      if (bins_done[level] != done_index[level] + 1) begin
        fail($sformatf("stage %0d counted %0d bins for %0d", stage, bins_done[level], done_index[level] + 1));
      end
      if (int'(busy_before[level]) != active_cycles[level]) begin
        fail($sformatf("stage %0d counted %0d busy cycles, not %0d", stage, busy_count[level], active_cycles[level]));
      end
      figure[level] = real'(active_cycles[level] - waiting_cycles[level]) / real'(done_index[level] + 1);
      ideal[level] = real'(schedule_cycles(level, done_index[level])) / real'(done_index[level] + 1);
      partly[level] = 0;
      for (int index = 0; index <= done_index[level]; index++) begin
        if (skipped[level][index] && processed_pairs[level][index] != 0) begin
          partly[level]++;
        end
      end
    end

    table_reads = 0;
    for (int n = 0; n < read_index.size(); n++) begin
      int index;
      index = read_index[n];
      table_reads++;
      if (read_claimed[n] != chain_claimed[2][index][read_slot[n]]
          || (read_claimed[n] && read_chain[n] != chain_value[2][index][read_slot[n]])) begin
        fail($sformatf("stage %0d table bin %0d slot %0d is %0d %h, the reference %0d %h", UPPER_STAGE, index,
                       read_slot[n], read_claimed[n], read_chain[n], chain_claimed[2][index][read_slot[n]],
                       chain_value[2][index][read_slot[n]]));
        break;
      end
    end

    $display("case %-13s stages %0d,%0d: tracklets %0d,%0d skipped %0d,%0d partly %0d,%0d table reads %0d %s", name,
             FIRST_STAGE, UPPER_STAGE, seen_tracklet[0].size(), seen_tracklet[1].size(), skipped_count[0],
             skipped_count[1], partly[0], partly[1], table_reads, errors == case_errors ? "ok" : "FAILED");
    if (case_figure) begin
      for (int level = 0; level < LEVELS; level++) begin
        real clusters;
        clusters = 0.0;
        for (int index = 0; index <= done_index[level]; index++) begin
          clusters += real'(cluster_count[level][index]);
        end
        $display("  stage %0d: %0.2f clusters per bin, %0.2f cycles per bin, schedule %0.2f", FIRST_STAGE + level,
                 clusters / real'(done_index[level] + 1), figure[level], ideal[level]);
      end
    end
  endtask

  task automatic set_case(input int total_bins, input int period, input int low, input int high, input int pad_low,
                          input int pad_high, input int length);
    case_bins = total_bins;
    case_period = period;
    dt_lo = 3'(low);
    dt_hi = 3'(high);
    pad_lo = 6'(pad_low);
    pad_hi = 6'(pad_high);
    min_length = 4'(length);
    case_ready_percent = 80;
    case_refuse_percent = 15;
    case_stall_mode = 0;
    case_drain_pulses = 1'b0;
    case_figure = 1'b0;
    case_release_age = 58;
    first_bin = 8'(random_range(0, 255));
  endtask

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = seed == 0 ? 32'h1234_5678 : seed;
    end

    // Default windows, random backpressure and drain pulses
    set_case(48, 20, -1, 1, -2, 2, 3);
    case_drain_pulses = 1'b1;
    make_clusters(1.6, 0.4, 0, 100, 100, 30, -1, 1, -1, 1);
    run_case("default");

    // Asymmetric windows with tracks of slope -2 and +2
    set_case(48, 20, -2, 0, -3, 1, 2);
    make_clusters(1.6, 0.4, 0, 100, 100, 30, -2, 0, -3, 1);
    run_case("low window");

    set_case(48, 20, 0, 2, -1, 3, 4);
    make_clusters(1.6, 0.4, 0, 100, 100, 30, 0, 2, -1, 3);
    run_case("high window");

    // Full bins of 8 clusters in the widest window
    set_case(24, 20, -2, 2, -16, 15, 2);
    make_clusters(0.0, 0.0, 1, 100, 100, 0, 0, 0, 0, 0);
    run_case("dense");

    // A sparse middle row: many pairs with empty windows and short tracks
    set_case(48, 20, -1, 1, -2, 2, 2);
    make_clusters(1.6, 0.4, 0, 100, 25, 50, -1, 1, -1, 1);
    run_case("empty windows");

    // Long stretches without trk_ready
    set_case(48, 20, -1, 1, -2, 2, 2);
    case_stall_mode = 1;
    make_clusters(2.0, 0.2, 0, 100, 100, 30, -1, 1, -1, 1);
    run_case("backpressure");

    // A stall that ends just before the stalled bin expires, and one that
    // outlasts it, so that started pairs and whole bins are skipped
    set_case(110, 20, -1, 1, -2, 2, 2);
    case_stall_mode = 2;
    make_clusters(1.6, 0.4, 0, 100, 100, 30, -1, 1, -1, 1);
    run_case("long stall");

    set_case(120, 20, -2, 2, -2, 2, 2);
    case_stall_mode = 2;
    case_release_age = 70;
    make_clusters(1.6, 0.4, 0, 100, 100, 30, -2, 2, -1, 1);
    run_case("skip");

    // Design point for the upper stage, with bins closing a little faster
    // than it takes them. The lower row is light, which keeps the lower stage
    // ahead of the upper one.
    set_case(150, 7, -1, 1, -2, 2, 3);
    case_figure = 1'b1;
    case_ready_percent = 100;
    case_refuse_percent = 5;
    make_clusters(2.0, 0.0, 0, 15, 100, 0, -1, 1, -1, 1);
    run_case("point 3 bins");

    set_case(150, 12, -2, 2, -2, 2, 3);
    case_figure = 1'b1;
    case_ready_percent = 100;
    case_refuse_percent = 5;
    make_clusters(2.0, 0.0, 0, 15, 100, 0, -2, 2, -1, 1);
    run_case("point 5 bins");

    if (errors == 0) begin
      $display("PASS ctf_link_stage_tb stages %0d,%0d", FIRST_STAGE, UPPER_STAGE);
      $finish;
    end else begin
      $display("FAIL ctf_link_stage_tb stages %0d,%0d: %0d errors", FIRST_STAGE, UPPER_STAGE, errors);
      $fatal(1, "link stage mismatch");
    end
  end

  // Watchdog
  initial begin
    #5000000;
    $display("FAIL ctf_link_stage_tb: timeout");
    $fatal(1, "link stage timeout");
  end

endmodule
