// Reference model of the cluster and tracklet finder, bin by bin and seed by seed
package ctf_model;

  import ctf_pkg::*;

  // Core settings that the model follows
  class ctf_settings;
    int peak_threshold;
    int pad_lo;
    int pad_hi;
    int dt_lo;
    int dt_hi;
    int min_length;

    function new();
      set_defaults();
    endfunction

    function void set_defaults();
      peak_threshold = 20;
      pad_lo = -2;
      pad_hi = 2;
      dt_lo = -1;
      dt_hi = 1;
      min_length = 3;
    endfunction

    function ctf_settings copy();
      ctf_settings other = new();
      other.peak_threshold = peak_threshold;
      other.pad_lo = pad_lo;
      other.pad_hi = pad_hi;
      other.dt_lo = dt_lo;
      other.dt_hi = dt_hi;
      other.min_length = min_length;
      return other;
    endfunction

    function int restart_gap();
      return dt_hi - dt_lo + 2;
    endfunction
  endclass

  // Pedestals and threshold of one link group
  class ctf_ingest_state;
    int pedestal [ROWS_PER_GROUP * PADS];
    int threshold;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (pedestal[i]) pedestal[i] = 0;
      threshold = 0;
    endfunction

    function ctf_ingest_state copy();
      ctf_ingest_state other = new();
      other.pedestal = pedestal;
      other.threshold = threshold;
      return other;
    endfunction

    function int correct(int raw, int pad_index);
      int difference;
      difference = raw > pedestal[pad_index] ? raw - pedestal[pad_index] : 0;
      if (difference >= threshold && difference > 0) return difference;
      return 0;
    endfunction
  endclass

  // Raw samples of one frame: the group's four rows of 32 pads
  class ctf_raw_frame;
    int sample [ROWS_PER_GROUP][PADS];

    function new();
      foreach (sample[r, p]) sample[r][p] = 0;
    endfunction

    // Slot s of beat k carries pad 2k + (s mod 2) of local row s / 2
    function logic [BEAT_W-1:0] beat(int k);
      logic [BEAT_W-1:0] word;
      word = '0;
      for (int s = 0; s < SLOTS_PER_BEAT; s++) begin
        word[SAMPLE_W*s +: SAMPLE_W] = SAMPLE_W'(sample[s / 2][2 * k + s % 2]);
      end
      return word;
    endfunction
  endclass

  // One cluster of one row and bin, with the chain it belongs to
  class ctf_cluster;
    int row;
    int bin;
    int slot;
    int pad;
    int pad_offset;
    int time_offset;
    int charge;
    bit claimed;
    int first_row;
    int first_bin;
    int first_centroid;

    function int centroid();
      return 32 * pad + pad_offset;
    endfunction

    function logic [31:0] word();
      logic [31:0] value;
      value[31:27] = 5'(pad);
      value[26:20] = 7'(pad_offset);
      value[19:13] = 7'(time_offset);
      value[12:0] = 13'(charge);
      return value;
    endfunction
  endclass

  // Pushes go through methods: Verilator 5.046 keeps one entry when pushing to arr[i].queue directly
  class ctf_cluster_list;
    ctf_cluster item [$];

    function void add(ctf_cluster cluster);
      item.push_back(cluster);
    endfunction
  endclass

  class ctf_cluster_table;
    ctf_cluster_list bin [$];

    function void add(ctf_cluster_list list);
      bin.push_back(list);
    endfunction

    function void clear();
      bin.delete();
    endfunction
  endclass

  // Tracklet in model bins, and its record
  class ctf_tracklet;
    int stage;
    int first_row;
    int last_row;
    int first_bin;
    int last_bin;
    int first_centroid;
    int last_centroid;
    int last_time_offset;
    int last_charge;

    function logic [63:0] record(int bin_shift);
      logic [63:0] value;
      value = '0;
      value[63:62] = KIND_TRACKLET;
      value[61:59] = 3'(first_row);
      value[58:56] = 3'(last_row);
      value[55:48] = 8'(first_bin + bin_shift);
      value[47:43] = 5'(last_bin - first_bin);
      value[42:33] = 10'(first_centroid);
      value[32:23] = 10'(last_centroid);
      value[22:16] = 7'(last_time_offset);
      value[12:0] = 13'(last_charge);
      return value;
    endfunction
  endclass

  class ctf_tracklet_list;
    ctf_tracklet item [$];

    function void add(ctf_tracklet tracklet);
      item.push_back(tracklet);
    endfunction

    function void clear();
      item.delete();
    endfunction
  endclass

  // Record fields
  function automatic logic [63:0] readback_record(bit error, int tag, int address, logic [31:0] data);
    logic [63:0] value;
    value = '0;
    value[63:62] = KIND_READBACK;
    value[61] = error;
    value[55:48] = 8'(tag);
    value[47:32] = 16'(address);
    value[31:0] = error ? 32'd0 : data;
    return value;
  endfunction

  function automatic int tracklet_stage(logic [63:0] record);
    int last_row;
    last_row = int'(record[58:56]);
    return last_row == ROWS - 1 ? STAGES - 1 : last_row;
  endfunction

  function automatic logic [63:0] without_bin(logic [63:0] record);
    logic [63:0] value;
    value = record;
    value[55:48] = '0;
    return value;
  endfunction

  function automatic string record_text(logic [63:0] record);
    case (record[63:62])
      KIND_TRACKLET: return $sformatf("tracklet rows %0d-%0d bins %0d and %0d later, pads %0d/%0d time %0d charge %0d",
                                      record[61:59], record[58:56], record[55:48], $signed(record[47:43]),
                                      record[42:33], record[32:23], $signed(record[22:16]), record[12:0]);
      KIND_READBACK: return $sformatf("read-back tag %0d address %h data %h error %0d",
                                      record[55:48], record[47:32], record[31:0], record[61]);
      KIND_STATUS: return $sformatf("status code %0d bin %0d skipped %0d", record[61:56], record[55:48], record[47:40]);
      default: return $sformatf("record %h of kind 3", record);
    endcase
  endfunction

  // Configuration frame beats
  function automatic logic [BEAT_W-1:0] command_beat(int op, int tag, int address, logic [31:0] data);
    logic [BEAT_W-1:0] word;
    word = '0;
    word[79:78] = 2'(op);
    word[77:70] = 8'(tag);
    word[63:48] = 16'(address);
    word[31:0] = data;
    return word;
  endfunction

  function automatic logic [BEAT_W-1:0] frame_check(logic [BEAT_W-1:0] beats [BEATS]);
    logic [BEAT_W-1:0] check;
    check = '0;
    for (int k = 0; k < BEATS - 1; k++) check ^= beats[k];
    return check;
  endfunction

  // Register map: which addresses exist and which take writes
  function automatic bit core_register_exists(int address);
    if (address inside {32'h0000, [32'h0010:32'h0015], [32'h0020:32'h0028]}) return 1;
    if (address inside {[32'h0030:32'h0037], [32'h0040:32'h0046], [32'h0048:32'h004E]}) return 1;
    if (address inside {[32'h0050:32'h0056], [32'h0058:32'h005E]}) return 1;
    return 0;
  endfunction

  function automatic bit core_register_writable(int address);
    return address inside {[32'h0010:32'h0015]};
  endfunction

  function automatic int group_of_address(int address);
    if (address >= 32'h1000 && address <= 32'h1083) return 0;
    if (address >= 32'h1100 && address <= 32'h1183) return 1;
    return -1;
  endfunction

  function automatic bit group_register_writable(int address);
    return (address & 32'h00FF) <= 32'h0080;
  endfunction

  function automatic int signed_field(int value, int width);
    int field;
    field = value & ((1 << width) - 1);
    return field >= (1 << (width - 1)) ? field - (1 << width) : field;
  endfunction

  // A window or length value is out of range when it breaks the interface's bounds
  function automatic bit value_in_range(int address, logic [31:0] data);
    int low;
    int high;
    case (address)
      32'h0011: begin
        low = signed_field(int'(data[4:0]), 5);
        high = signed_field(int'(data[12:8]), 5);
        return low <= high;
      end
      32'h0012: begin
        low = signed_field(int'(data[2:0]), 3);
        high = signed_field(int'(data[10:8]), 3);
        return low >= -2 && high <= 2 && low <= high;
      end
      32'h0013: return data[3:0] >= 2 && data[3:0] <= 8;
      32'h0014, 32'h0015: return data < PHASES;
      default: return 1;
    endcase
  endfunction

  // Cluster finding and linking over a sequence of bins
  class ctf_finder;
    ctf_settings settings;
    int bin_count;
    bit present [$][GROUPS];
    int sample [$][ROWS][PADS];
    ctf_cluster_table clusters [ROWS];
    int overflow [ROWS];
    ctf_tracklet_list tracklets [STAGES];

    function new(ctf_settings settings);
      this.settings = settings.copy();
      bin_count = 0;
      foreach (overflow[r]) overflow[r] = 0;
      foreach (clusters[r]) clusters[r] = new();
      foreach (tracklets[k]) tracklets[k] = new();
    endfunction

    // One bin of corrected samples; an absent group makes the bin empty for its rows
    function void add_bin(bit group_present [GROUPS], int corrected [ROWS][PADS]);
      bit flags [GROUPS];
      int values [ROWS][PADS];
      flags = group_present;
      values = corrected;
      present.push_back(flags);
      sample.push_back(values);
      bin_count++;
    endfunction

    function int q(int t, int row, int pad);
      if (t < 0 || t >= bin_count || pad < 0 || pad >= PADS) return 0;
      return sample[t][row][pad];
    endfunction

    function bit bin_present(int t, int row);
      if (t < 0 || t >= bin_count) return 0;
      return present[t][row / ROWS_PER_GROUP];
    endfunction

    // The last cell of a plateau in (bin, pad) order is the peak
    function bit is_peak(int t, int row, int pad);
      int value;
      value = q(t, row, pad);
      if (value <= settings.peak_threshold) return 0;
      for (int dt = -1; dt <= 1; dt++) begin
        for (int dp = -1; dp <= 1; dp++) begin
          int neighbour;
          bit earlier;
          if (dt == 0 && dp == 0) continue;
          neighbour = q(t + dt, row, pad + dp);
          earlier = dt < 0 || (dt == 0 && dp < 0);
          if (earlier && value < neighbour) return 0;
          if (!earlier && value <= neighbour) return 0;
        end
      end
      return 1;
    endfunction

    function ctf_cluster make_cluster(int t, int row, int pad);
      ctf_cluster cluster = new();
      int charge_sum;
      int pad_moment;
      int time_moment;
      charge_sum = 0;
      pad_moment = 0;
      time_moment = 0;
      for (int dt = -1; dt <= 1; dt++) begin
        for (int dp = -1; dp <= 1; dp++) begin
          int value;
          value = q(t + dt, row, pad + dp);
          charge_sum += value;
          pad_moment += dp * value;
          time_moment += dt * value;
        end
      end
      cluster.row = row;
      cluster.bin = t;
      cluster.pad = pad;
      cluster.pad_offset = scaled_offset(pad_moment, charge_sum);
      cluster.time_offset = scaled_offset(time_moment, charge_sum);
      cluster.charge = charge_sum > 8191 ? 8191 : charge_sum;
      cluster.claimed = 0;
      return cluster;
    endfunction

    static function int scaled_offset(int moment, int charge_sum);
      int magnitude;
      magnitude = moment < 0 ? -moment : moment;
      magnitude = (32 * magnitude) / charge_sum;
      return moment < 0 ? -magnitude : magnitude;
    endfunction

    // Bin t of a row has clusters only when bins t - 1, t and t + 1 are all non-empty
    function void find_clusters();
      for (int row = 0; row < ROWS; row++) begin
        clusters[row].clear();
        overflow[row] = 0;
        for (int t = 0; t < bin_count; t++) begin
          ctf_cluster_list list = new();
          if (bin_present(t - 1, row) && bin_present(t, row) && bin_present(t + 1, row)) begin
            for (int pad = 0; pad < PADS; pad++) begin
              if (is_peak(t, row, pad)) begin
                if (list.item.size() < CLUSTERS_PER_BIN) begin
                  ctf_cluster cluster = make_cluster(t, row, pad);
                  cluster.slot = list.item.size();
                  list.add(cluster);
                end else begin
                  overflow[row]++;
                end
              end
            end
          end
          clusters[row].add(list);
        end
      end
    endfunction

    function void end_chain(int stage, ctf_cluster last);
      ctf_tracklet tracklet;
      if (last.row - last.first_row + 1 < settings.min_length) return;
      tracklet = new();
      tracklet.stage = stage;
      tracklet.first_row = last.first_row;
      tracklet.last_row = last.row;
      tracklet.first_bin = last.first_bin;
      tracklet.last_bin = last.bin;
      tracklet.first_centroid = last.first_centroid;
      tracklet.last_centroid = last.centroid();
      tracklet.last_time_offset = last.time_offset;
      tracklet.last_charge = last.charge;
      tracklets[stage].add(tracklet);
    endfunction

    // Seeds in bin order, then pad order; each claims its closest free match
    function void link();
      foreach (tracklets[k]) tracklets[k].clear();
      for (int t = 0; t < bin_count; t++) begin
        foreach (clusters[0].bin[t].item[i]) begin
          ctf_cluster cluster = clusters[0].bin[t].item[i];
          start_chain(cluster);
        end
      end
      for (int stage = 0; stage < STAGES; stage++) begin
        for (int t = 0; t < bin_count; t++) begin
          foreach (clusters[stage].bin[t].item[i]) begin
            ctf_cluster seed = clusters[stage].bin[t].item[i];
            ctf_cluster best = null;
            int best_distance = 0;
            if (stage > 0 && !seed.claimed) start_chain(seed);
            for (int b = t + settings.dt_lo; b <= t + settings.dt_hi; b++) begin
              if (b < 0 || b >= bin_count) continue;
              foreach (clusters[stage + 1].bin[b].item[j]) begin
                ctf_cluster candidate = clusters[stage + 1].bin[b].item[j];
                int offset;
                int distance;
                if (candidate.claimed) continue;
                offset = candidate.pad - seed.pad;
                if (offset < settings.pad_lo || offset > settings.pad_hi) continue;
                distance = (offset < 0 ? -offset : offset) + (b > t ? b - t : t - b);
                if (best == null || distance < best_distance) begin
                  best = candidate;
                  best_distance = distance;
                end
              end
            end
            if (best == null) begin
              end_chain(stage, seed);
            end else begin
              best.claimed = 1;
              best.first_row = seed.first_row;
              best.first_bin = seed.first_bin;
              best.first_centroid = seed.first_centroid;
              if (best.row == ROWS - 1) end_chain(stage, best);
            end
          end
        end
      end
    endfunction

    function void start_chain(ctf_cluster cluster);
      cluster.first_row = cluster.row;
      cluster.first_bin = cluster.bin;
      cluster.first_centroid = cluster.centroid();
    endfunction

    function void run();
      find_clusters();
      link();
    endfunction

    function int cluster_count(int row);
      int count;
      count = 0;
      for (int t = 0; t < bin_count; t++) count += clusters[row].bin[t].item.size();
      return count;
    endfunction

    function int tracklet_count();
      int count;
      count = 0;
      foreach (tracklets[k]) count += tracklets[k].item.size();
      return count;
    endfunction
  endclass

endpackage
