// Link stage, which chains the clusters of row STAGE (seeds) to those of row
// STAGE + 1 (candidates). Seeds are taken two at a time, and each pair runs one
// coalesced loop over its candidate window with one candidate read a cycle.
// Each seed keeps its two closest unclaimed matches, which lets the pair claim
// exactly what two seeds in sequence would. Claim bits are tested two
// iterations before the pair's claims are written, and a pair whose first
// candidate lies in the previous pair's window therefore starts a cycle late.
module ctf_link_stage
  import ctf_pkg::*;
#(
  parameter int STAGE = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          drain,
  output logic                          clean,

  // Windows and length
  input  logic signed [5:0]             pad_lo,
  input  logic signed [5:0]             pad_hi,
  input  logic signed [2:0]             dt_lo,
  input  logic signed [2:0]             dt_hi,
  input  logic [3:0]                    min_length,

  // Seed bank
  input  logic [BIN_W-1:0]              seed_written_bin,
  input  logic                          seed_written_valid,
  output logic                          seed_rd_en,
  output logic [8:0]                    seed_rd_addr,
  input  logic                          seed_rd_grant,
  input  logic [31:0]                   seed_rd_data,
  output logic [BIN_W-1:0]              seed_cnt_bin,
  input  logic [COUNT_W-1:0]            seed_cnt,

  // Candidate bank
  input  logic [BIN_W-1:0]              cand_written_bin,
  input  logic                          cand_written_valid,
  output logic                          cand_rd_en,
  output logic [8:0]                    cand_rd_addr,
  input  logic [31:0]                   cand_rd_data,
  output logic [4:0][BIN_W-1:0]         cand_cnt_bin,
  input  logic [4:0][COUNT_W-1:0]       cand_cnt,

  // Stage below
  input  logic [BIN_W-1:0]              prev_done_bin,
  input  logic                          prev_done_valid,
  output logic [BIN_W-1:0]              prev_tab_rd_bin,
  output logic [2:0]                    prev_tab_rd_slot,
  input  logic                          prev_tab_claimed,
  input  logic [20:0]                   prev_tab_chain,

  // Stage above
  input  logic [BIN_W-1:0]              next_done_bin,
  input  logic                          next_done_valid,
  input  logic [BIN_W-1:0]              tab_rd_bin,
  input  logic [2:0]                    tab_rd_slot,
  output logic                          tab_rd_claimed,
  output logic [20:0]                   tab_rd_chain,

  output logic [BIN_W-1:0]              done_bin,
  output logic                          done_valid,

  // Tracklets
  output logic                          trk_valid,
  output logic [63:0]                   trk_data,
  input  logic                          trk_ready,

  // Counters
  output logic [15:0]                   skipped_count,
  output logic [31:0]                   bins_count,
  output logic [31:0]                   busy_count,
  output logic [31:0]                   tracklet_count
);

  localparam int LAST_STAGE = STAGES - 1;
  localparam int CONTEXTS = 4;
  localparam int CONTEXT_W = $clog2(CONTEXTS);
  localparam int WINDOW = 5;
  localparam logic [2:0] SEED_ROW = 3'(STAGE);
  localparam logic [2:0] CANDIDATE_ROW = 3'(STAGE + 1);
  localparam logic [BIN_W-1:0] SKIP_AGE = BIN_W'(56);

  // Context kinds
  localparam logic [1:0] CONTEXT_PAIR = 2'd0;
  localparam logic [1:0] CONTEXT_EMPTY = 2'd1;
  localparam logic [1:0] CONTEXT_SKIP = 2'd2;

  typedef enum logic [1:0] {
    FETCH_WAIT,
    FETCH_EVALUATE,
    FETCH_SEEDS
  } fetch_state_t;

  typedef struct packed {
    logic [2:0]            first_row;
    logic [BIN_W-1:0]      first_bin;
    logic [CENTROID_W-1:0] first_pad;
  } chain_t;

  // Tracklet fields that vary. The kind and bits 15:13 are added at the port.
  typedef struct packed {
    logic [2:0]            first_row;
    logic [2:0]            last_row;
    logic [BIN_W-1:0]      first_bin;
    logic [4:0]            span;
    logic [CENTROID_W-1:0] first_pad;
    logic [CENTROID_W-1:0] last_pad;
    logic [OFFSET_W-1:0]   time_offset;
    logic [CHARGE_W-1:0]   charge;
  } tracklet_t;

  typedef struct packed {
    logic [5:0]  distance;
    logic [5:0]  index;
    logic [2:0]  position;
    logic [31:0] word;
  } match_t;

  // Bins compare modulo 256
  function automatic logic at_or_after(input logic [BIN_W-1:0] later, input logic [BIN_W-1:0] earlier);
    logic [BIN_W-1:0] difference;
    difference = later - earlier;
    return !difference[BIN_W-1];
  endfunction

  // Window position 0 to 4 is bin offset -2 to +2
  function automatic logic [BIN_W-1:0] offset_bin(input logic [BIN_W-1:0] bin, input logic [2:0] position);
    return bin + BIN_W'(position) - BIN_W'(2);
  endfunction

  function automatic logic [WINDOW-1:0] window_mask(input logic signed [2:0] low, input logic signed [2:0] high);
    logic [WINDOW-1:0] mask;
    for (int j = 0; j < WINDOW; j++) begin
      mask[j] = (j - 2 >= int'(low)) && (j - 2 <= int'(high));
    end
    return mask;
  endfunction

  // Pad centroid from the peak pad and offset fields, bits 31:20
  function automatic logic [CENTROID_W-1:0] centroid(input logic [11:0] position);
    return {position[11:7], 5'd0} + CENTROID_W'($signed(position[6:0]));
  endfunction

  function automatic tracklet_t tracklet(input chain_t chain, input logic [2:0] last_row,
                                         input logic [BIN_W-1:0] last_bin, input logic [31:0] word);
    tracklet_t record;
    record.first_row = chain.first_row;
    record.last_row = last_row;
    record.first_bin = chain.first_bin;
    record.span = 5'(last_bin - chain.first_bin);
    record.first_pad = chain.first_pad;
    record.last_pad = centroid(word[31:20]);
    record.time_offset = word[19:13];
    record.charge = word[12:0];
    return record;
  endfunction

  // Context ring, one entry per pair, empty bin or skipped bin
  logic [CONTEXT_W:0]                           allocate_pointer;
  logic [CONTEXT_W:0]                           issue_pointer;
  logic [CONTEXT_W:0]                           commit_pointer;
  logic [CONTEXTS-1:0][1:0]                     ring_kind;
  logic [CONTEXTS-1:0]                          ring_last;
  logic [CONTEXTS-1:0]                          ring_second;
  logic [CONTEXTS-1:0][5:0]                     ring_total;
  logic [CONTEXTS-1:0][2:0]                     ring_first;
  logic [CONTEXTS-1:0]                          ring_hazard;
  logic [CONTEXTS-1:0][1:0]                     ring_filled;
  logic [CONTEXTS-1:0]                          ring_expired;
  logic [CONTEXTS-1:0]                          ring_skipped;
  logic [CONTEXTS-1:0][BIN_W-1:0]               ring_bin;
  logic [CONTEXTS-1:0][WINDOW-1:0][COUNT_W-1:0] ring_counts;
  logic [CONTEXTS-1:0][1:0]                     ring_chained;
  logic [CONTEXTS-1:0][1:0]                     ring_seed_long;
  logic [CONTEXTS-1:0][1:0]                     ring_candidate_long;
  logic [31:0]                                  ring_word [CONTEXTS][2];
  chain_t                                       ring_chain [CONTEXTS][2];

  logic                                         context_space;
  logic                                         squash;
  logic                                         commit_now;
  logic [CONTEXT_W-1:0]                         start_context;
  logic                                         start_pair;

  assign context_space = (allocate_pointer - commit_pointer) != (CONTEXT_W + 1)'(CONTEXTS);

  // Sequencer
  fetch_state_t                   fetch_state;
  logic [BIN_W-1:0]               seed_bin;
  logic [WINDOW-1:0][BIN_W-1:0]   window_bin;
  logic [COUNT_W-1:0]             bin_seeds;
  logic [2:0]                     seed_slot;
  logic [WINDOW-1:0][COUNT_W-1:0] window_counts;
  logic signed [3:0]              last_reach;
  logic                           last_nonempty;
  logic [CONTEXT_W-1:0]           pair_context;
  logic                           condition_valid;
  logic                           condition_ready;
  logic                           condition_skip;
  logic                           retag_valid;
  logic [BIN_W-1:0]               retag_bin;

  // Windows and length in force for the current seed bin
  logic signed [5:0]              bin_pad_lo;
  logic signed [5:0]              bin_pad_hi;
  logic signed [2:0]              bin_dt_lo;
  logic signed [2:0]              bin_dt_hi;
  logic [3:0]                     bin_min_length;

  // Offsets from the windows, registered to keep one adder per comparison.
  // Entry n is for the bin n after seed_bin.
  logic [1:0][BIN_W-1:0] reach_offset;
  logic [1:0][BIN_W-1:0] previous_offset;
  logic [1:0][BIN_W-1:0] next_room_offset;
  logic [1:0][BIN_W-1:0] own_room_offset;
  logic [BIN_W-1:0]      next_floor;
  logic [BIN_W-1:0]      own_floor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reach_offset <= '0;
      previous_offset <= '0;
      next_room_offset <= '0;
      own_room_offset <= '0;
    end else begin
      for (int n = 0; n < 2; n++) begin
        reach_offset[n] <= BIN_W'(dt_hi) + BIN_W'(n);
        previous_offset[n] <= BIN_W'(n) - BIN_W'(dt_lo);
        next_room_offset[n] <= BIN_W'(dt_hi) + BIN_W'(n) - BIN_W'(TABLE_BINS);
        own_room_offset[n] <= BIN_W'(dt_hi) - BIN_W'(dt_lo) + BIN_W'(n) - BIN_W'(TABLE_BINS);
      end
    end
  end

  // Readiness of seed_bin and of the bin after it. The second set lets the
  // sequencer take the next bin in the cycle after it finishes one.
  logic [1:0]       bin_ready;
  logic [1:0]       bin_skip;

  function automatic logic expired(input logic [BIN_W-1:0] bin);
    logic [BIN_W-1:0] age;
    age = seed_written_bin - bin;
    return !age[BIN_W-1] && age > SKIP_AGE;
  endfunction

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      logic [BIN_W-1:0] bin;
      logic             previous_final;
      logic             next_room;
      logic             own_room;

      bin = seed_bin + BIN_W'(n);
      previous_final = (STAGE == 0)
                       || (prev_done_valid && at_or_after(prev_done_bin, seed_bin + previous_offset[n]));

      // Until the stage above has finished a bin, its first seed bin is at
      // most one before ours, and only rows of older bins may be reused.
      if (STAGE == LAST_STAGE) begin
        next_room = 1'b1;
      end else begin
        next_room = at_or_after(next_done_valid ? next_done_bin : next_floor, seed_bin + next_room_offset[n]);
      end

      // Our own pairs in flight must not share a table row with the new window
      own_room = at_or_after(done_valid ? done_bin : own_floor, seed_bin + own_room_offset[n]);

      bin_ready[n] = at_or_after(seed_written_bin, bin) && cand_written_valid
                     && at_or_after(cand_written_bin, seed_bin + reach_offset[n])
                     && previous_final && next_room && own_room;
      bin_skip[n] = expired(bin) && next_room && own_room;
    end
  end

  // Sequencer decisions
  logic             evaluate;
  logic             take_skip;
  logic             take_bin;
  logic             take_empty;
  logic             seed_request;
  logic             seed_taken;
  logic             last_seed;
  logic             pair_allocate;
  logic             bin_step;
  logic             first_hazard;
  logic [5:0]       count_sum;
  logic [2:0]       count_first;
  logic             count_any;
  logic [WINDOW-1:0] live_mask;

  // A skipped or empty bin takes its context here. A bin with seeds waits for
  // room at its first seed.
  assign evaluate = fetch_state == FETCH_EVALUATE && condition_valid && !drain;
  assign take_skip = evaluate && condition_skip && context_space;
  assign take_bin = evaluate && !condition_skip && condition_ready && (context_space || seed_cnt != '0);
  assign take_empty = take_bin && seed_cnt == '0;
  assign seed_request = fetch_state == FETCH_SEEDS && (seed_slot[0] || context_space) && !drain;
  assign seed_taken = seed_request && seed_rd_grant;
  assign last_seed = {1'b0, seed_slot} + 4'd1 == bin_seeds;
  assign pair_allocate = seed_taken && !seed_slot[0];
  assign bin_step = take_skip || take_empty || (seed_taken && last_seed);
  // The bin before held a pair with candidates up to position last_reach of this window
  assign first_hazard = last_nonempty && $signed({1'b0, count_first}) <= last_reach;
  assign live_mask = window_mask(dt_lo, dt_hi);

  always_comb begin
    count_sum = '0;
    count_first = '0;
    count_any = 1'b0;
    for (int j = WINDOW - 1; j >= 0; j--) begin
      count_sum = count_sum + 6'(window_counts[j]);
      if (window_counts[j] != '0) begin
        count_first = 3'(j);
        count_any = 1'b1;
      end
    end
  end

  assign seed_cnt_bin = seed_bin;
  assign cand_cnt_bin = window_bin;
  assign seed_rd_en = seed_request;
  assign seed_rd_addr = {seed_bin[5:0], seed_slot};
  assign prev_tab_rd_bin = seed_bin;
  assign prev_tab_rd_slot = seed_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_WAIT;
      seed_bin <= '0;
      next_floor <= '0;
      own_floor <= '0;
      window_bin <= '0;
      bin_seeds <= '0;
      seed_slot <= '0;
      window_counts <= '0;
      last_reach <= '0;
      last_nonempty <= 1'b0;
      pair_context <= '0;
      condition_valid <= 1'b0;
      condition_ready <= 1'b0;
      condition_skip <= 1'b0;
      retag_valid <= 1'b0;
      retag_bin <= '0;
      bin_pad_lo <= -6'sd2;
      bin_pad_hi <= 6'sd2;
      bin_dt_lo <= -3'sd1;
      bin_dt_hi <= 3'sd1;
      bin_min_length <= 4'd3;
    end else begin
      // Conditions are a cycle old when used, which is safe because each one
      // only turns true while its bin stays the same.
      condition_ready <= bin_step ? bin_ready[1] : bin_ready[0];
      condition_skip <= bin_step ? bin_skip[1] : bin_skip[0];
      condition_valid <= fetch_state != FETCH_WAIT;

      retag_valid <= take_skip || take_bin;
      retag_bin <= seed_bin;

      if (take_skip || take_bin) begin
        bin_pad_lo <= pad_lo;
        bin_pad_hi <= pad_hi;
        bin_dt_lo <= dt_lo;
        bin_dt_hi <= dt_hi;
        bin_min_length <= min_length;
      end

      if (bin_step) begin
        seed_bin <= seed_bin + BIN_W'(1);
        for (int j = 0; j < WINDOW; j++) begin
          window_bin[j] <= window_bin[j] + BIN_W'(1);
        end
      end

      case (fetch_state)
        FETCH_WAIT: begin
          if (seed_written_valid) begin
            seed_bin <= seed_written_bin;
            next_floor <= seed_written_bin - BIN_W'(2);
            own_floor <= seed_written_bin - BIN_W'(1);
            for (int j = 0; j < WINDOW; j++) begin
              window_bin[j] <= offset_bin(seed_written_bin, 3'(j));
            end
            fetch_state <= FETCH_EVALUATE;
          end
        end

        FETCH_EVALUATE: begin
          if (take_skip || take_empty) begin
            last_nonempty <= 1'b0;
          end else if (take_bin) begin
            bin_seeds <= seed_cnt;
            seed_slot <= '0;
            for (int j = 0; j < WINDOW; j++) begin
              window_counts[j] <= live_mask[j] ? cand_cnt[j] : '0;
            end
            fetch_state <= FETCH_SEEDS;
          end
        end

        FETCH_SEEDS: begin
          if (seed_taken) begin
            seed_slot <= seed_slot + 3'd1;
            if (pair_allocate) begin
              pair_context <= allocate_pointer[CONTEXT_W-1:0];
            end
            if (last_seed) begin
              last_reach <= 4'(bin_dt_hi) + 4'sd1;
              last_nonempty <= count_any;
              fetch_state <= FETCH_EVALUATE;
            end
          end
        end

        default: fetch_state <= FETCH_WAIT;
      endcase
    end
  end

  // Seed fetch. The chain from the stage below comes with the request and the
  // word two cycles later.
  logic         chain_valid;
  logic [CONTEXT_W-1:0] chain_context;
  logic         chain_which;
  logic         chain_claimed;
  chain_t       chain_value;
  logic         loaded_valid;
  logic [CONTEXT_W-1:0] loaded_context;
  logic         loaded_which;

  logic         chain_continues;
  logic [2:0]   chain_first_row;
  logic [3:0]   seed_length;

  always_comb begin
    chain_continues = STAGE != 0 && chain_claimed;
    chain_first_row = chain_continues ? chain_value.first_row : SEED_ROW;
    seed_length = {1'b0, SEED_ROW} - {1'b0, chain_first_row} + 4'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
      chain_context <= '0;
      chain_which <= 1'b0;
      loaded_valid <= 1'b0;
      loaded_context <= '0;
      loaded_which <= 1'b0;
    end else begin
      chain_valid <= seed_taken;
      chain_context <= seed_slot[0] ? pair_context : allocate_pointer[CONTEXT_W-1:0];
      chain_which <= seed_slot[0];
      loaded_valid <= chain_valid;
      loaded_context <= chain_context;
      loaded_which <= chain_which;
    end
  end

  always_ff @(posedge clk) begin
    chain_claimed <= prev_tab_claimed;
    chain_value <= prev_tab_chain;
  end

  // Context allocation and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      ring_kind <= '0;
      ring_last <= '0;
      ring_second <= '0;
      ring_total <= '0;
      ring_first <= '0;
      ring_hazard <= '0;
      ring_filled <= '0;
      ring_expired <= '0;
      ring_skipped <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        ring_expired[c] <= expired(ring_bin[c]);
      end

      if (take_skip || take_empty) begin
        ring_kind[allocate_pointer[CONTEXT_W-1:0]] <= take_skip ? CONTEXT_SKIP : CONTEXT_EMPTY;
        ring_last[allocate_pointer[CONTEXT_W-1:0]] <= 1'b1;
        ring_second[allocate_pointer[CONTEXT_W-1:0]] <= 1'b0;
        ring_total[allocate_pointer[CONTEXT_W-1:0]] <= '0;
        ring_first[allocate_pointer[CONTEXT_W-1:0]] <= '0;
        ring_hazard[allocate_pointer[CONTEXT_W-1:0]] <= 1'b0;
        ring_filled[allocate_pointer[CONTEXT_W-1:0]] <= 2'b11;
        ring_skipped[allocate_pointer[CONTEXT_W-1:0]] <= 1'b0;
        allocate_pointer <= allocate_pointer + 1'b1;
      end else if (pair_allocate) begin
        ring_kind[allocate_pointer[CONTEXT_W-1:0]] <= CONTEXT_PAIR;
        ring_last[allocate_pointer[CONTEXT_W-1:0]] <= {1'b0, seed_slot} + 4'd2 >= bin_seeds;
        ring_second[allocate_pointer[CONTEXT_W-1:0]] <= {1'b0, seed_slot} + 4'd1 < bin_seeds;
        ring_total[allocate_pointer[CONTEXT_W-1:0]] <= count_sum;
        ring_first[allocate_pointer[CONTEXT_W-1:0]] <= count_first;
        ring_hazard[allocate_pointer[CONTEXT_W-1:0]] <= count_any && (seed_slot != '0 || first_hazard);
        ring_filled[allocate_pointer[CONTEXT_W-1:0]] <= 2'b00;
        ring_skipped[allocate_pointer[CONTEXT_W-1:0]] <= 1'b0;
        allocate_pointer <= allocate_pointer + 1'b1;
      end

      if (loaded_valid) begin
        ring_filled[loaded_context][loaded_which] <= 1'b1;
      end

      // A pair whose bin grew too old while it waited is skipped, because the
      // bank may already hold newer bins in its candidate slots.
      if (start_pair) begin
        ring_skipped[start_context] <= ring_kind[start_context] == CONTEXT_PAIR && ring_expired[start_context];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_skip || take_empty || pair_allocate) begin
      ring_bin[allocate_pointer[CONTEXT_W-1:0]] <= seed_bin;
      ring_counts[allocate_pointer[CONTEXT_W-1:0]] <= window_counts;
    end

    if (chain_valid) begin
      ring_chained[chain_context][chain_which] <= chain_continues;
      ring_chain[chain_context][chain_which] <= chain_value;
      ring_seed_long[chain_context][chain_which] <= seed_length >= bin_min_length;
      ring_candidate_long[chain_context][chain_which] <= seed_length + 4'd1 >= bin_min_length;
    end

    if (loaded_valid) begin
      ring_word[loaded_context][loaded_which] <= seed_rd_data;
    end
  end

  // Candidate walk
  logic                           issue_valid;
  logic                           issue_read;
  logic                           issue_first;
  logic                           issue_last;
  logic [CONTEXT_W-1:0]           issue_context;
  logic [2:0]                     issue_position;
  logic [2:0]                     issue_slot;
  logic [5:0]                     issue_remaining;
  logic [8:0]                     issue_address;
  logic [WINDOW-1:0][COUNT_W-1:0] walk_counts;
  logic [5:0]                     walk_base;
  logic                           wait_room;
  logic [1:0]                     queue_count;

  logic [1:0]                     start_words;
  logic                           start_ready;
  logic                           start_read;
  logic                           start_silent;
  logic                           pair_continues;
  logic [3:0]                     slot_plus;
  logic                           slot_more;
  logic [2:0]                     following_position;
  logic [2:0]                     step_position;
  logic [2:0]                     step_slot;

  assign start_context = issue_pointer[CONTEXT_W-1:0];
  // A seed word written at the end of this cycle is in time for the read wait stage
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      start_words[w] = ring_filled[start_context][w]
                       || (loaded_valid && loaded_context == start_context && loaded_which == 1'(w));
    end
  end

  assign start_ready = issue_pointer != allocate_pointer && start_words[0]
                       && (start_words[1] || !ring_second[start_context]);
  assign start_read = ring_kind[start_context] == CONTEXT_PAIR && ring_total[start_context] != '0
                      && !ring_expired[start_context];
  assign pair_continues = issue_valid && !issue_last;

  // A context that can send nothing (an empty or skipped bin, or a pair that
  // has grown too old) starts even while the queue is full. A stage stalled on
  // a full buffer thus keeps skipping its old pairs in order, rather than
  // waiting until its bins are overwritten in the bank.
  assign start_silent = ring_kind[start_context] != CONTEXT_PAIR || ring_expired[start_context];

  // No pair starts right after a pair whose window holds its first candidate
  // (the wait state), because that pair's claims are written a cycle too late.
  assign start_pair = !squash && !pair_continues && start_ready && !drain
                      && !(wait_room && queue_count != '0 && !start_silent)
                      && !(issue_valid && issue_last && issue_read && ring_hazard[start_context]);

  always_comb begin
    slot_plus = {1'b0, issue_slot} + 4'd1;
    // Positions past the window are never issued, and read as empty
    slot_more = slot_plus != (issue_position < 3'(WINDOW) ? walk_counts[issue_position] : '0);
    following_position = issue_position;
    for (int j = WINDOW - 1; j >= 0; j--) begin
      if (3'(j) > issue_position && walk_counts[j] != '0) begin
        following_position = 3'(j);
      end
    end
    step_position = slot_more ? issue_position : following_position;
    step_slot = slot_more ? slot_plus[2:0] : 3'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pointer <= '0;
      issue_valid <= 1'b0;
      issue_read <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_context <= '0;
      issue_position <= '0;
      issue_slot <= '0;
      issue_remaining <= '0;
      issue_address <= '0;
      walk_counts <= '0;
      walk_base <= '0;
      wait_room <= 1'b0;
    end else begin
      wait_room <= squash || (wait_room && queue_count != '0);

      // A failed commit replays from the oldest open context
      if (squash) begin
        issue_valid <= 1'b0;
        issue_pointer <= commit_pointer;
      end else if (pair_continues) begin
        issue_read <= 1'b1;
        issue_first <= 1'b0;
        issue_last <= issue_remaining == 6'd1;
        issue_position <= step_position;
        issue_slot <= step_slot;
        issue_remaining <= issue_remaining - 6'd1;
        issue_address <= {walk_base + 6'(step_position), step_slot};
      end else if (start_pair) begin
        issue_valid <= 1'b1;
        issue_read <= start_read;
        issue_first <= 1'b1;
        issue_last <= !start_read || ring_total[start_context] == 6'd1;
        issue_context <= start_context;
        issue_position <= ring_first[start_context];
        issue_slot <= '0;
        issue_remaining <= start_read ? ring_total[start_context] - 6'd1 : '0;
        issue_address <= {ring_bin[start_context][5:0] - 6'd2 + 6'(ring_first[start_context]), 3'd0};
        walk_counts <= ring_counts[start_context];
        walk_base <= ring_bin[start_context][5:0] - 6'd2;
        issue_pointer <= issue_pointer + 1'b1;
      end else begin
        issue_valid <= 1'b0;
      end
    end
  end

  assign cand_rd_en = issue_valid && issue_read;
  assign cand_rd_addr = issue_address;

  // Read wait stage
  logic             delay_valid;
  logic             delay_read;
  logic             delay_first;
  logic             delay_last;
  logic [CONTEXT_W-1:0] delay_context;
  logic [2:0]       delay_position;
  logic [2:0]       delay_slot;

  logic [2:0]       delay_row;
  logic [2:0]       delay_offset;

  always_comb begin
    delay_row = ring_bin[delay_context][2:0] + delay_position - 3'd2;
    delay_offset = delay_position >= 3'd2 ? delay_position - 3'd2 : 3'd2 - delay_position;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      delay_read <= 1'b0;
      delay_first <= 1'b0;
      delay_last <= 1'b0;
      delay_context <= '0;
      delay_position <= '0;
      delay_slot <= '0;
    end else begin
      delay_valid <= issue_valid && !squash;
      delay_read <= issue_read;
      delay_first <= issue_first;
      delay_last <= issue_last;
      delay_context <= issue_context;
      delay_position <= issue_position;
      delay_slot <= issue_slot;
    end
  end

  // Compare stage
  logic                compare_valid;
  logic                compare_read;
  logic                compare_first;
  logic                compare_last;
  logic                compare_second;
  logic [2:0]          compare_position;
  logic [5:0]          compare_index;
  logic [4:0]          compare_pad [2];
  logic signed [6:0]   compare_low [2];
  logic signed [6:0]   compare_high [2];
  logic signed [6:0]   compare_minus [2];
  logic [5:0]          compare_plus [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_read <= 1'b0;
      compare_first <= 1'b0;
      compare_last <= 1'b0;
      compare_second <= 1'b0;
      compare_position <= '0;
      compare_index <= '0;
    end else begin
      compare_valid <= delay_valid && !squash;
      compare_read <= delay_read;
      compare_first <= delay_first;
      compare_last <= delay_last;
      compare_second <= ring_second[delay_context];
      compare_position <= delay_position;
      compare_index <= {delay_row, delay_slot};
    end
  end

  // Distance |d| + |dt| is split as pad - (seed - |dt|) or (seed + |dt|) - pad
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      compare_pad[s] <= ring_word[delay_context][s][31:27];
      compare_low[s] <= $signed({2'b00, ring_word[delay_context][s][31:27]}) + 7'(bin_pad_lo);
      compare_high[s] <= $signed({2'b00, ring_word[delay_context][s][31:27]}) + 7'(bin_pad_hi);
      compare_minus[s] <= $signed({2'b00, ring_word[delay_context][s][31:27]}) - $signed({4'd0, delay_offset});
      compare_plus[s] <= {1'b0, ring_word[delay_context][s][31:27]} + {3'd0, delay_offset};
    end
  end

  logic [4:0]        candidate_pad;
  logic signed [6:0] candidate_value;
  logic [1:0]        compare_match;
  logic [5:0]        compare_distance [2];
  logic [6:0]        distance_up [2];
  logic [5:0]        distance_down [2];

  always_comb begin
    candidate_pad = cand_rd_data[31:27];
    candidate_value = $signed({2'b00, candidate_pad});
    for (int s = 0; s < 2; s++) begin
      compare_match[s] = compare_read && (s == 0 || compare_second)
                         && candidate_value >= compare_low[s] && candidate_value <= compare_high[s];
      distance_up[s] = candidate_value - compare_minus[s];
      distance_down[s] = compare_plus[s] - {1'b0, candidate_pad};
      compare_distance[s] = candidate_pad >= compare_pad[s] ? distance_up[s][5:0] : distance_down[s];
    end
  end

  // Select stage
  logic             select_valid;
  logic             select_first;
  logic             select_last;
  logic [1:0]       select_match;
  logic [5:0]       select_index;
  logic [2:0]       select_position;
  logic [5:0]       select_distance [2];
  logic [31:0]      select_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_first <= 1'b0;
      select_last <= 1'b0;
      select_match <= '0;
    end else begin
      select_valid <= compare_valid && !squash;
      select_first <= compare_first;
      select_last <= compare_last;
      select_match <= compare_match;
    end
  end

  always_ff @(posedge clk) begin
    select_index <= compare_index;
    select_position <= compare_position;
    select_distance <= compare_distance;
    select_word <= cand_rd_data;
  end

  // Claim and chain table, 8 tagged bins of 8 slots
  logic [TABLE_BINS-1:0]                       table_valid;
  logic [TABLE_BINS-1:0][BIN_W-1:0]            table_tag;
  logic [TABLE_BINS-1:0][CLUSTERS_PER_BIN-1:0] table_claimed;
  chain_t                                      table_chain [TABLE_BINS][CLUSTERS_PER_BIN];

  logic [1:0]       best_valid;
  logic [1:0]       second_valid;
  match_t           best [2];
  match_t           second [2];

  logic             claimed_now;
  match_t           offered [2];
  logic [1:0]       base_best;
  logic [1:0]       base_second;
  logic [1:0]       take_best;
  logic [1:0]       take_second;

  always_comb begin
    claimed_now = table_claimed[select_index[5:3]][select_index[2:0]];
    for (int s = 0; s < 2; s++) begin
      offered[s] = '{distance: select_distance[s], index: select_index, position: select_position, word: select_word};
      base_best[s] = !select_first && best_valid[s];
      base_second[s] = !select_first && second_valid[s];
      take_best[s] = select_match[s] && !claimed_now && (!base_best[s] || select_distance[s] < best[s].distance);
      take_second[s] = select_match[s] && !claimed_now && !take_best[s]
                       && (!base_second[s] || select_distance[s] < second[s].distance);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= '0;
      second_valid <= '0;
    end else if (select_valid && !squash) begin
      for (int s = 0; s < 2; s++) begin
        best_valid[s] <= base_best[s] || take_best[s];
        second_valid[s] <= take_best[s] ? base_best[s] : base_second[s] || take_second[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      for (int s = 0; s < 2; s++) begin
        if (take_best[s]) begin
          best[s] <= offered[s];
          second[s] <= best[s];
        end else if (take_second[s]) begin
          second[s] <= offered[s];
        end
      end
    end
  end

  // Resolve stage
  logic             resolve_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= select_valid && select_last && !squash;
    end
  end

  logic [CONTEXT_W-1:0] resolve_context;
  logic [1:0]       resolve_kind;
  logic [BIN_W-1:0] resolve_bin;
  logic             resolve_pair;
  logic             same_target;
  logic [1:0]       claim;
  match_t           target [2];
  chain_t           seed_chain [2];
  logic [1:0]       emit;
  tracklet_t        record [2];
  logic [1:0]       push_count;
  logic             commit_ok;

  always_comb begin
    resolve_context = commit_pointer[CONTEXT_W-1:0];
    resolve_kind = ring_kind[resolve_context];
    resolve_bin = ring_bin[resolve_context];
    resolve_pair = resolve_kind == CONTEXT_PAIR && !ring_skipped[resolve_context];

    // Seed 1 takes its second best where seed 0 claims its best
    claim[0] = resolve_pair && best_valid[0];
    same_target = claim[0] && best_valid[1] && best[1].index == best[0].index;
    claim[1] = resolve_pair && ring_second[resolve_context] && (same_target ? second_valid[1] : best_valid[1]);
    target[0] = best[0];
    target[1] = same_target ? second[1] : best[1];

    for (int s = 0; s < 2; s++) begin
      if (ring_chained[resolve_context][s]) begin
        seed_chain[s] = ring_chain[resolve_context][s];
      end else begin
        seed_chain[s] = {SEED_ROW, resolve_bin, centroid(ring_word[resolve_context][s][31:20])};
      end

      if (claim[s]) begin
        emit[s] = STAGE == LAST_STAGE && ring_candidate_long[resolve_context][s];
        record[s] = tracklet(seed_chain[s], CANDIDATE_ROW, offset_bin(resolve_bin, target[s].position),
                             target[s].word);
      end else begin
        emit[s] = resolve_pair && (s == 0 || ring_second[resolve_context]) && ring_seed_long[resolve_context][s];
        record[s] = tracklet(seed_chain[s], SEED_ROW, resolve_bin, ring_word[resolve_context][s]);
      end
    end

    push_count = {1'b0, emit[0]} + {1'b0, emit[1]};
    commit_ok = push_count <= 2'd2 - queue_count;
  end

  // A context commits only with room for its tracklets, else it is replayed
  assign commit_now = resolve_valid && commit_ok;
  assign squash = resolve_valid && !commit_ok;

  // Table update
  logic [WINDOW-1:0]            retag_mask;
  logic [WINDOW-1:0][BIN_W-1:0] retag_window;
  logic [WINDOW-1:0]            retag_stale;

  always_comb begin
    retag_mask = window_mask(bin_dt_lo, bin_dt_hi);
    for (int j = 0; j < WINDOW; j++) begin
      retag_window[j] = offset_bin(retag_bin, 3'(j));
      retag_stale[j] = !table_valid[retag_window[j][2:0]] || table_tag[retag_window[j][2:0]] != retag_window[j];
    end
  end

  // A row is cleared when its bin enters the window. Its old bin is then done in
  // the stage above and in every pair of ours still in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= '0;
      table_tag <= '0;
      table_claimed <= '0;
    end else begin
      if (retag_valid) begin
        for (int j = 0; j < WINDOW; j++) begin
          if (retag_mask[j] && retag_stale[j]) begin
            table_valid[retag_window[j][2:0]] <= 1'b1;
            table_tag[retag_window[j][2:0]] <= retag_window[j];
            table_claimed[retag_window[j][2:0]] <= '0;
          end
        end
      end

      if (commit_now) begin
        for (int s = 0; s < 2; s++) begin
          if (claim[s]) begin
            table_claimed[target[s].index[5:3]][target[s].index[2:0]] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_now) begin
      for (int s = 0; s < 2; s++) begin
        if (claim[s]) begin
          table_chain[target[s].index[5:3]][target[s].index[2:0]] <= seed_chain[s];
        end
      end
    end
  end

  assign tab_rd_claimed = table_valid[tab_rd_bin[2:0]] && table_tag[tab_rd_bin[2:0]] == tab_rd_bin
                          && table_claimed[tab_rd_bin[2:0]][tab_rd_slot];
  assign tab_rd_chain = table_chain[tab_rd_bin[2:0]][tab_rd_slot];

  // Tracklet queue, two entries, in seed order
  tracklet_t   front_data;
  logic        back_valid;
  tracklet_t   back_data;
  logic        pop;
  logic [1:0]  keep_count;
  tracklet_t   keep_data;
  logic [1:0]  push_taken;
  tracklet_t   push_first;

  assign trk_data = {KIND_TRACKLET, front_data.first_row, front_data.last_row, front_data.first_bin, front_data.span,
                     front_data.first_pad, front_data.last_pad, front_data.time_offset, 3'b000, front_data.charge};

  assign queue_count = {1'b0, trk_valid} + {1'b0, back_valid};
  assign pop = trk_valid && trk_ready;
  assign push_taken = commit_now ? push_count : 2'd0;

  always_comb begin
    keep_count = queue_count - {1'b0, pop};
    keep_data = pop ? back_data : front_data;
    push_first = emit[0] ? record[0] : record[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      trk_valid <= keep_count != '0 || push_taken != '0;
      back_valid <= keep_count + push_taken >= 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (keep_count != '0) begin
      front_data <= keep_data;
    end else begin
      front_data <= push_first;
    end

    if (keep_count == 2'd1) begin
      back_data <= push_first;
    end else if (keep_count == 2'd0) begin
      back_data <= record[1];
    end
  end

  // Progress and counters
  logic [CONTEXT_W:0] bins_active;
  logic       bin_done;
  logic       bin_skipped;
  logic       pair_skipped;
  logic       skip_in_bin;
  logic       count_skipped;
  logic       count_bin;
  logic       count_busy;
  logic       count_tracklet;

  assign bin_done = commit_now && ring_last[resolve_context];
  assign pair_skipped = commit_now && ring_skipped[resolve_context];
  assign bin_skipped = bin_done && (resolve_kind == CONTEXT_SKIP || pair_skipped || skip_in_bin);

  // A bin with any skipped pair counts as skipped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_in_bin <= 1'b0;
    end else if (bin_done) begin
      skip_in_bin <= 1'b0;
    end else if (pair_skipped) begin
      skip_in_bin <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pointer <= '0;
      done_bin <= '0;
      done_valid <= 1'b0;
      bins_active <= '0;
      count_skipped <= 1'b0;
      count_bin <= 1'b0;
      count_busy <= 1'b0;
      count_tracklet <= 1'b0;
      skipped_count <= '0;
      bins_count <= '0;
      busy_count <= '0;
      tracklet_count <= '0;
    end else begin
      if (commit_now) begin
        commit_pointer <= commit_pointer + 1'b1;
      end

      if (bin_done) begin
        done_bin <= resolve_bin;
        done_valid <= 1'b1;
      end

      bins_active <= bins_active + (CONTEXT_W + 1)'(take_bin)
                     - (CONTEXT_W + 1)'(bin_done && resolve_kind != CONTEXT_SKIP);

      // Counters count a cycle after their event, which keeps the commit
      // decision out of the carry chains. A read may return either value.
      count_skipped <= bin_skipped;
      count_bin <= bin_done && !bin_skipped;
      count_busy <= bins_active != '0;
      count_tracklet <= pop;

      if (count_skipped && skipped_count != '1) begin
        skipped_count <= skipped_count + 16'd1;
      end
      if (count_bin && bins_count != '1) begin
        bins_count <= bins_count + 32'd1;
      end
      if (count_busy && busy_count != '1) begin
        busy_count <= busy_count + 32'd1;
      end
      if (count_tracklet && tracklet_count != '1) begin
        tracklet_count <= tracklet_count + 32'd1;
      end
    end
  end

  // Clean between pairs
  assign clean = !chain_valid && !loaded_valid && !retag_valid && !issue_valid && !delay_valid
                 && !compare_valid && !select_valid && !resolve_valid;

endmodule
