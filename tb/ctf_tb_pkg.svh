// Stimulus, record collection and comparison for the top-level testbench
package ctf_tb_pkg;

  import ctf_pkg::*;
  import ctf_model::*;

  // Integer copies of the register map and operations, for arithmetic on addresses
  localparam int ADDRESS_BIN = int'(REG_BIN);
  localparam int ADDRESS_CONFIG_BUSY = int'(REG_CONFIG_BUSY);
  localparam int ADDRESS_EMPTY0 = int'(REG_EMPTY0);
  localparam int ADDRESS_GROUP_BASE = int'(REG_GROUP_BASE);
  localparam int ADDRESS_ID = int'(REG_ID);
  localparam int ADDRESS_MIN_LENGTH = int'(REG_MIN_LENGTH);
  localparam int ADDRESS_OFFSET0 = int'(REG_OFFSET0);
  localparam int ADDRESS_OFFSET1 = int'(REG_OFFSET1);
  localparam int ADDRESS_OVERFLOW = int'(REG_OVERFLOW);
  localparam int ADDRESS_PAD_WINDOW = int'(REG_PAD_WINDOW);
  localparam int ADDRESS_PEAK_THRESHOLD = int'(REG_PEAK_THRESHOLD);
  localparam int ADDRESS_PHASE0 = int'(REG_PHASE0);
  localparam int ADDRESS_PHASE1 = int'(REG_PHASE1);
  localparam int ADDRESS_RESTARTS = int'(REG_RESTARTS);
  localparam int ADDRESS_SKIPPED = int'(REG_SKIPPED);
  localparam int ADDRESS_STAGE_BINS = int'(REG_STAGE_BINS);
  localparam int ADDRESS_STAGE_BUSY = int'(REG_STAGE_BUSY);
  localparam int ADDRESS_TIME_WINDOW = int'(REG_TIME_WINDOW);
  localparam int ADDRESS_TRACKLETS = int'(REG_TRACKLETS);
  localparam int GROUP_BAD_CONFIG = int'(GREG_BAD_CONFIG);
  localparam int GROUP_DROPPED = int'(GREG_DROPPED);
  localparam int GROUP_FRAMING = int'(GREG_FRAMING);
  localparam int GROUP_THRESHOLD = int'(GREG_THRESHOLD);
  localparam int OPERATION_NONE = int'(OP_NONE);
  localparam int OPERATION_READ = int'(OP_READ);
  localparam int OPERATION_WRITE = int'(OP_WRITE);

  // Own generator, so that a run repeats whatever the simulator does with $urandom
  class ctf_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % longint'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function real span(real low, real high);
      return low + (high - low) * uniform();
    endfunction

    function int poisson(real mean);
      real limit;
      real product;
      int count;
      limit = $exp(-mean);
      product = uniform();
      count = 0;
      while (product > limit) begin
        product *= uniform();
        count++;
      end
      return count;
    endfunction
  endclass

  // Charge on every row and pad of each model bin, before pedestals and noise
  class ctf_scene;
    int capacity;
    int signal [];
    bit quiet [];
    bit dead [ROWS][PADS];
    int first_live;
    int last_live;
    int track_count;
    ctf_random random;

    function new(int capacity, ctf_random random);
      this.capacity = capacity;
      this.random = random;
      signal = new[capacity * ROWS * PADS];
      quiet = new[capacity * GROUPS];
      foreach (signal[i]) signal[i] = 0;
      foreach (quiet[i]) quiet[i] = 0;
      foreach (dead[r, p]) dead[r][p] = 0;
      first_live = capacity;
      last_live = -1;
      track_count = 0;
    endfunction

    function bit inside_scene(int bin);
      return bin >= 0 && bin < capacity;
    endfunction

    function int value(int bin, int row, int pad);
      if (!inside_scene(bin) || pad < 0 || pad >= PADS || dead[row][pad]) return 0;
      return signal[(bin * ROWS + row) * PADS + pad];
    endfunction

    function void add(int bin, int row, int pad, int amount);
      int index;
      if (!inside_scene(bin) || pad < 0 || pad >= PADS || amount <= 0) return;
      index = (bin * ROWS + row) * PADS + pad;
      signal[index] = signal[index] + amount > 1023 ? 1023 : signal[index] + amount;
    endfunction

    function void set_quiet(int group, int from_bin, int to_bin);
      for (int bin = from_bin; bin <= to_bin; bin++) begin
        if (inside_scene(bin)) quiet[bin * GROUPS + group] = 1;
      end
    endfunction

    function void set_quiet_all(int from_bin, int to_bin);
      for (int g = 0; g < GROUPS; g++) set_quiet(g, from_bin, to_bin);
    endfunction

    function bit is_quiet(int bin, int group);
      if (!inside_scene(bin) || bin < first_live || bin > last_live) return 1;
      return quiet[bin * GROUPS + group];
    endfunction

    function void live(int from_bin, int to_bin);
      if (from_bin < first_live) first_live = from_bin;
      if (to_bin > last_live) last_live = to_bin;
    endfunction

    // Gaussian spread over pads and a skewed pulse over three bins
    function void deposit(int bin, int row, real pad_position, int amplitude, real skew);
      int centre;
      real fraction;
      real time_weight [3];
      centre = $rtoi(pad_position + 0.5);
      if (pad_position < 0.0) centre = 0;
      fraction = pad_position - centre;
      time_weight[0] = 0.3 + 0.3 * skew;
      time_weight[1] = 1.0;
      time_weight[2] = 0.3 - 0.3 * skew;
      for (int dt = -1; dt <= 1; dt++) begin
        for (int dp = -1; dp <= 1; dp++) begin
          real distance;
          real weight;
          distance = dp - fraction;
          weight = $exp(-distance * distance / 0.72) * time_weight[dt + 1];
          add(bin + dt, row, centre + dp, $rtoi(amplitude * weight));
        end
      end
    endfunction

    // A track leaves one cluster on each row it crosses, until it leaves the pads
    function void add_track(real start_bin, real time_slope, real start_pad, real pad_slope,
                            int first_row, int last_row, int amplitude);
      for (int row = first_row; row <= last_row; row++) begin
        real pad_position;
        int bin;
        pad_position = start_pad + pad_slope * (row - first_row);
        if (pad_position < -0.4 || pad_position > PADS - 0.6) break;
        bin = $rtoi($floor(start_bin + time_slope * (row - first_row) + 0.5));
        deposit(bin, row, pad_position, $rtoi(amplitude * random.span(0.75, 1.25)), random.span(-0.5, 0.5));
      end
      track_count++;
    endfunction

    // Tracks that cross adjacent rows inside the given slopes, at a mean rate per bin
    function void add_tracks(int from_bin, int to_bin, real rate, real time_slope_limit, real pad_slope_limit);
      add_track_set(from_bin, to_bin, rate, -time_slope_limit, time_slope_limit, pad_slope_limit, 15, 0);
    endfunction

    // Short tracks cross short_length rows from a random first row; the others mostly cross all rows
    function void add_track_set(int from_bin, int to_bin, real rate, real slope_low, real slope_high,
                                real pad_slope_limit, int short_percent, int short_length);
      for (int bin = from_bin; bin <= to_bin; bin++) begin
        int count;
        count = random.poisson(rate);
        for (int i = 0; i < count; i++) begin
          int first_row;
          int last_row;
          real slope;
          real start;
          first_row = 0;
          last_row = ROWS - 1;
          if (random.below(100) < short_percent) begin
            if (short_length > 0) begin
              first_row = random.between(0, ROWS - short_length);
              last_row = first_row + short_length - 1;
            end else begin
              first_row = random.between(0, 4);
              last_row = random.between(first_row + 2, ROWS - 1);
            end
          end
          slope = random.span(slope_low, slope_high);
          start = bin + random.span(0.0, 0.5);

          // A falling track starts later, so that no row lands before from_bin
          if (slope < 0.0) start -= slope * (last_row - first_row);
          add_track(start, slope, random.span(0.0, PADS - 1.0), random.span(-pad_slope_limit, pad_slope_limit),
                    first_row, last_row, random.between(150, 350));
        end
      end
      live(from_bin - 1, to_bin + 2 + ROWS * 2);
    endfunction

    // One sharp peak with small neighbours, for hand-made cases
    function void add_peak(int bin, int row, int pad, int amplitude);
      add(bin, row, pad, amplitude);
      add(bin, row, pad - 1, amplitude / 4);
      add(bin, row, pad + 1, amplitude / 5);
      add(bin - 1, row, pad, amplitude / 6);
      add(bin + 1, row, pad, amplitude / 7);
      live(bin - 1, bin + 1);
    endfunction
  endclass

  typedef enum int {FRAME_DATA, FRAME_CONFIG, FRAME_IDLE, FRAME_CUSTOM} ctf_frame_kind;

  // Sixteen beats as sent on one link
  class ctf_frame;
    ctf_frame_kind kind;
    int group;
    int index;
    int model_bin;
    bit quiet;
    ctf_raw_frame raw;
    ctf_ingest_state ingest;
    bit valid [BEATS];
    bit first [BEATS];
    logic [BEAT_W-1:0] beat [BEATS];

    function new(ctf_frame_kind kind);
      this.kind = kind;
      quiet = 0;
      raw = null;
      ingest = null;
      for (int k = 0; k < BEATS; k++) begin
        valid[k] = kind != FRAME_IDLE;
        first[k] = kind == FRAME_DATA && k == 0;
        beat[k] = '0;
      end
    endfunction

    function void fill_from_raw();
      for (int k = 0; k < BEATS; k++) beat[k] = raw.beat(k);
    endfunction
  endclass

  // Frames of one link group, from the scene or placed by the run
  class ctf_stream;
    int group;
    int shift;
    int noise_limit;
    ctf_scene scene;
    ctf_random random;
    ctf_ingest_state belief;
    ctf_frame placed [int];
    ctf_frame sent [int];
    ctf_frame by_bin [int];

    function new(int group, ctf_scene scene, ctf_random random);
      this.group = group;
      this.scene = scene;
      this.random = random;
      shift = 0;
      noise_limit = 0;
      belief = new();
    endfunction

    function int model_bin(int index);
      return index + shift;
    endfunction

    function void set_belief(ctf_ingest_state state);
      belief = state.copy();
    endfunction

    function void place(ctf_frame frame);
      placed[frame.index] = frame;
    endfunction

    // Quiet frames are all zero, so that any pedestal or threshold gives zero
    function ctf_frame data_frame(int bin);
      ctf_frame frame = new(FRAME_DATA);
      frame.raw = new();
      frame.quiet = scene.is_quiet(bin, group);
      for (int r = 0; r < ROWS_PER_GROUP; r++) begin
        for (int p = 0; p < PADS; p++) begin
          int row;
          int raw;
          row = ROWS_PER_GROUP * group + r;
          raw = 0;
          if (!frame.quiet && !scene.dead[row][p]) begin
            raw = belief.pedestal[PADS * r + p] + random.between(0, noise_limit) + scene.value(bin, row, p);
            if (raw > 1023) raw = 1023;
          end
          frame.raw.sample[r][p] = raw;
        end
      end
      frame.fill_from_raw();
      return frame;
    endfunction

    function ctf_frame fetch(int index);
      ctf_frame frame;
      int bin;
      bin = model_bin(index);
      if (placed.exists(index)) frame = placed[index];
      else frame = data_frame(bin);
      frame.group = group;
      frame.index = index;
      frame.model_bin = bin;
      frame.ingest = belief;
      sent[index] = frame;
      by_bin[bin] = frame;
      return frame;
    endfunction
  endclass

  // Bins of some groups that the core does not bind; either end may lie anywhere in a range the spec allows
  class ctf_outage;
    string name;
    bit groups [GROUPS];
    int absent_low;
    int absent_high;
    int present_low;
    int present_high;
    int first_absent;
    int first_present;

    function new(string name, bit group0, bit group1, int absent_low, int absent_high,
                 int present_low, int present_high);
      this.name = name;
      groups[0] = group0;
      groups[1] = group1;
      this.absent_low = absent_low;
      this.absent_high = absent_high;
      this.present_low = present_low;
      this.present_high = present_high;
      first_absent = absent_low;
      first_present = present_low;
    endfunction

    function bit covers(int group, int bin);
      return groups[group] && bin >= first_absent && bin < first_present;
    endfunction
  endclass

  // Bins with one time base and one set of core settings
  class ctf_segment;
    int first_bin;
    int last_bin;
    ctf_settings settings;
    ctf_finder finder;
    int delta;
    int votes;

    function new(int first_bin, ctf_settings settings);
      this.first_bin = first_bin;
      last_bin = first_bin;
      this.settings = settings.copy();
      finder = null;
      delta = 0;
      votes = 0;
    endfunction
  endclass

  // Expected tracklet with the model bins it covers
  class ctf_expected;
    logic [63:0] word;
    int first_bin;
    int last_bin;
    bit excluded;
    bit tolerated;
  endclass

  class ctf_word_list;
    logic [63:0] word [$];

    function void add(logic [63:0] value);
      word.push_back(value);
    endfunction
  endclass

  class ctf_number_list;
    int value [$];

    function void add(int number);
      value.push_back(number);
    endfunction
  endclass

  // Every record from the merger port, and the comparison with the model
  class ctf_scoreboard;
    ctf_stream stream [GROUPS];
    ctf_segment segment [$];
    ctf_outage outage [$];
    int exclude_low [$];
    int exclude_high [$];
    int tolerate_low [$];
    int tolerate_high [$];
    ctf_word_list tracklet [STAGES];
    logic [63:0] status [$];
    int lost [STAGES];
    int missing;
    int unexpected;
    int matched;
    int excluded;
    int report_limit;

    function new(ctf_stream stream0, ctf_stream stream1);
      stream[0] = stream0;
      stream[1] = stream1;
      report_limit = 12;
      foreach (lost[k]) lost[k] = 0;
      foreach (tracklet[k]) tracklet[k] = new();
    endfunction

    function void begin_segment(int first_bin, ctf_settings settings);
      ctf_segment next = new(first_bin, settings);
      segment.push_back(next);
    endfunction

    function void add_outage(ctf_outage entry);
      outage.push_back(entry);
    endfunction

    function void exclude(int low, int high);
      exclude_low.push_back(low);
      exclude_high.push_back(high);
    endfunction

    function void tolerate(int low, int high);
      tolerate_low.push_back(low);
      tolerate_high.push_back(high);
    endfunction

    function void take_tracklet(logic [63:0] record);
      int stage;
      stage = tracklet_stage(record);
      tracklet[stage].add(record);
    endfunction

    function int received(int stage);
      return tracklet[stage].word.size();
    endfunction

    function bit bin_present(int group, int bin);
      ctf_frame frame;
      if (!stream[group].by_bin.exists(bin)) return 0;
      frame = stream[group].by_bin[bin];
      if (frame.kind != FRAME_DATA) return 0;
      foreach (outage[i]) if (outage[i].covers(group, bin)) return 0;
      return 1;
    endfunction

    // Rebuilds the segments that meet bins low to high, or all of them when low > high
    function void build_finders(int last_bin, int low, int high);
      foreach (segment[s]) begin
        ctf_segment part = segment[s];
        part.last_bin = s + 1 < segment.size() ? segment[s + 1].first_bin - 1 : last_bin;
        if (low <= high && part.finder != null && (part.last_bin < low || part.first_bin > high)) continue;
        part.finder = new(part.settings);
        for (int bin = part.first_bin; bin <= part.last_bin; bin++) begin
          bit present [GROUPS];
          int corrected [ROWS][PADS];
          foreach (corrected[r, p]) corrected[r][p] = 0;
          for (int g = 0; g < GROUPS; g++) begin
            present[g] = bin_present(g, bin);
            if (present[g]) begin
              ctf_frame frame = stream[g].by_bin[bin];
              for (int r = 0; r < ROWS_PER_GROUP; r++) begin
                for (int p = 0; p < PADS; p++) begin
                  corrected[ROWS_PER_GROUP * g + r][p] = frame.ingest.correct(frame.raw.sample[r][p], PADS * r + p);
                end
              end
            end
          end
          part.finder.add_bin(present, corrected);
        end
        part.finder.run();
      end
    endfunction

    // The core's bins are the model's plus one unknown shift per segment, found by vote
    function void align();
      foreach (segment[s]) begin
        ctf_number_list bins_of [logic [63:0]];
        int vote [256];
        ctf_segment part = segment[s];
        foreach (vote[v]) vote[v] = 0;
        for (int k = 0; k < STAGES; k++) begin
          foreach (part.finder.tracklets[k].item[i]) begin
            ctf_tracklet entry = part.finder.tracklets[k].item[i];
            logic [63:0] key;
            key = without_bin(entry.record(0));
            if (!bins_of.exists(key)) bins_of[key] = new();
            bins_of[key].add(part.first_bin + entry.first_bin);
          end
        end
        for (int k = 0; k < STAGES; k++) begin
          foreach (tracklet[k].word[i]) begin
            logic [63:0] key;
            key = without_bin(tracklet[k].word[i]);
            if (bins_of.exists(key)) begin
              ctf_number_list candidates = bins_of[key];
              foreach (candidates.value[j]) begin
                int shift;
                shift = (int'(tracklet[k].word[i][55:48]) - candidates.value[j]) & 255;
                vote[shift] = vote[shift] + 1;
              end
            end
          end
        end
        part.delta = 0;
        part.votes = 0;
        foreach (vote[v]) begin
          if (vote[v] > part.votes) begin
            part.votes = vote[v];
            part.delta = v;
          end
        end
      end
    endfunction

    function bit in_ranges(int low, int high, int range_low [$], int range_high [$]);
      foreach (range_low[i]) if (high >= range_low[i] && low <= range_high[i]) return 1;
      return 0;
    endfunction

    function void expected_list(int stage, ref ctf_expected list [$]);
      list.delete();
      foreach (segment[s]) begin
        ctf_segment part = segment[s];
        foreach (part.finder.tracklets[stage].item[i]) begin
          ctf_tracklet entry = part.finder.tracklets[stage].item[i];
          ctf_expected expected = new();
          expected.first_bin = part.first_bin + entry.first_bin;
          expected.last_bin = part.first_bin + entry.last_bin;
          expected.word = entry.record(part.first_bin + part.delta);
          expected.excluded = in_ranges(expected.first_bin, expected.last_bin, exclude_low, exclude_high);
          expected.tolerated = in_ranges(expected.last_bin, expected.last_bin, tolerate_low, tolerate_high);
          list.push_back(expected);
        end
      end
    endfunction

    // Longest common subsequence of the expected and received lists of one stage
    function void compare_stage(int stage, bit report);
      ctf_expected list [$];
      int length [];
      int rows;
      int columns;
      int pair_expected [$];
      int pair_received [$];
      int i;
      int j;
      expected_list(stage, list);
      rows = list.size();
      columns = tracklet[stage].word.size();
      length = new[(rows + 1) * (columns + 1)];
      for (i = rows; i >= 0; i--) begin
        for (j = columns; j >= 0; j--) begin
          int here;
          here = i * (columns + 1) + j;
          if (i == rows || j == columns) length[here] = 0;
          else if (list[i].word == tracklet[stage].word[j]) length[here] = length[here + columns + 2] + 1;
          else length[here] = length[here + columns + 1] > length[here + 1] ? length[here + columns + 1] : length[here + 1];
        end
      end
      i = 0;
      j = 0;
      while (i < rows && j < columns) begin
        if (list[i].word == tracklet[stage].word[j]) begin
          pair_expected.push_back(i);
          pair_received.push_back(j);
          i++;
          j++;
        end else if (length[(i + 1) * (columns + 1) + j] >= length[i * (columns + 1) + j + 1]) begin
          i++;
        end else begin
          j++;
        end
      end
      matched += pair_expected.size();

      // Expected but not received
      begin
        int next_pair;
        next_pair = 0;
        for (i = 0; i < rows; i++) begin
          if (next_pair < pair_expected.size() && pair_expected[next_pair] == i) begin
            next_pair++;
          end else if (list[i].excluded) begin
            excluded++;
          end else if (list[i].tolerated) begin
            lost[stage]++;
          end else begin
            missing++;
            if (report && missing + unexpected <= report_limit) begin
              $display("ERROR stage %0d misses %s (model bins %0d to %0d)", stage, record_text(list[i].word),
                       list[i].first_bin, list[i].last_bin);
            end
          end
        end
      end

      // Received but not expected: allowed only next to an excluded tracklet
      begin
        int next_pair;
        next_pair = 0;
        for (j = 0; j < columns; j++) begin
          if (next_pair < pair_received.size() && pair_received[next_pair] == j) begin
            next_pair++;
          end else begin
            int low;
            int high;
            bit allowed;
            low = next_pair > 0 ? pair_expected[next_pair - 1] : 0;
            high = next_pair < pair_expected.size() ? pair_expected[next_pair] : rows - 1;
            allowed = 0;
            for (int e = low; e <= high && e < rows; e++) if (list[e].excluded) allowed = 1;
            if (allowed) begin
              excluded++;
            end else begin
              unexpected++;
              if (report && missing + unexpected <= report_limit) begin
                $display("ERROR stage %0d sent %s, which the model does not have (received as number %0d)",
                         stage, record_text(tracklet[stage].word[j]), j);
              end
            end
          end
        end
      end
    endfunction

    function int compare(int last_bin, bit report, int low = 1, int high = 0);
      build_finders(last_bin, low, high);
      align();
      missing = 0;
      unexpected = 0;
      matched = 0;
      excluded = 0;
      foreach (lost[k]) lost[k] = 0;
      for (int k = 0; k < STAGES; k++) compare_stage(k, report);
      return missing + unexpected;
    endfunction

    // Tries both ends of each outage together, over and over until nothing improves
    function int resolve(int last_bin);
      int best;
      bit improved;
      best = compare(last_bin, 0);
      improved = 1;
      for (int pass = 0; pass < 4 && best > 0 && improved; pass++) begin
        improved = 0;
        foreach (outage[i]) begin
          int kept_absent;
          int kept_present;
          kept_absent = outage[i].first_absent;
          kept_present = outage[i].first_present;
          for (int absent = outage[i].absent_low; absent <= outage[i].absent_high; absent++) begin
            for (int present = outage[i].present_low; present <= outage[i].present_high; present++) begin
              int trial;
              if (absent == kept_absent && present == kept_present) continue;
              outage[i].first_absent = absent;
              outage[i].first_present = present;
              trial = compare(last_bin, 0, outage[i].absent_low - 2, outage[i].present_high + 2);
              if (trial < best) begin
                best = trial;
                kept_absent = absent;
                kept_present = present;
                improved = 1;
              end
            end
          end
          outage[i].first_absent = kept_absent;
          outage[i].first_present = kept_present;
          void'(compare(last_bin, 0, outage[i].absent_low - 2, outage[i].present_high + 2));
        end
      end
      return compare(last_bin, 1);
    endfunction

    function int model_overflow(int row);
      int count;
      count = 0;
      foreach (segment[s]) count += segment[s].finder.overflow[row];
      return count;
    endfunction

    function int model_clusters();
      int count;
      count = 0;
      foreach (segment[s]) for (int r = 0; r < ROWS; r++) count += segment[s].finder.cluster_count(r);
      return count;
    endfunction

    function int model_tracklets(int stage);
      int count;
      count = 0;
      foreach (segment[s]) count += segment[s].finder.tracklets[stage].item.size();
      return count;
    endfunction
  endclass

  // One command of a configuration frame and what the bench expects of its record
  class ctf_command;
    int op;
    int address;
    logic [31:0] data;
    int tag;
    int expect_error;
    bit check_data;
    logic [31:0] expect_data;
    bit done;
    bit error;
    logic [31:0] result;
    real done_ns;

    function new(int op, int address, logic [31:0] data);
      this.op = op;
      this.address = address;
      this.data = data;
      tag = 0;
      expect_error = -1;
      check_data = 0;
      expect_data = '0;
      done = 0;
      error = 0;
      result = '0;
      done_ns = 0.0;
    endfunction

    function void expect_value(bit error_flag, logic [31:0] value);
      expect_error = int'(error_flag);
      check_data = 1;
      expect_data = error_flag ? 32'd0 : value;
    endfunction
  endclass

endpackage
