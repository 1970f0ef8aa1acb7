// Self-checking top-level testbench of ctf
`include "ctf_tb_pkg.svh"

module ctf_tb;

  import ctf_pkg::*;
  import ctf_model::*;
  import ctf_tb_pkg::*;

  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_FE0 = 1;
  localparam int DOMAIN_FE1 = 2;
  localparam int DOMAIN_MRG = 3;

  localparam int PEDESTALS_SPARSE = 1;
  localparam int PEDESTALS_FULL = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Pad whose raw samples are always zero, so its pedestal can change during traffic
  localparam int DEAD_PAD = PADS - 1;
  localparam int DEAD_INDEX = PADS * (ROWS_PER_GROUP - 1) + DEAD_PAD;

  // Ports
  logic                clk_core;
  logic                clk_fe0;
  logic                clk_fe1;
  logic                clk_mrg;
  logic                clk_scan;
  logic                rst_core_n;
  logic                rst_fe0_n;
  logic                rst_fe1_n;
  logic                rst_mrg_n;
  logic                fe0_valid;
  logic                fe0_first;
  logic [BEAT_W-1:0]   fe0_data;
  logic                fe1_valid;
  logic                fe1_first;
  logic [BEAT_W-1:0]   fe1_data;
  logic                mrg_valid;
  logic [63:0]         mrg_data;
  logic                mrg_ready;
  logic [127:0]        pt_in_data;
  logic [3:0]          pt_in_ctrl;
  logic [127:0]        pt_out_data;
  logic [3:0]          pt_out_ctrl;
  logic                stop_req_core;
  logic                stop_ack_core;
  logic                stop_req_fe0;
  logic                stop_ack_fe0;
  logic                stop_req_fe1;
  logic                stop_ack_fe1;
  logic                stop_req_mrg;
  logic                stop_ack_mrg;
  logic                test_mode;
  logic                scan_en;
  logic [31:0]         scan_in;
  logic [31:0]         scan_out;

  ctf dut (
    .clk_fe0       (clk_fe0),
    .rst_fe0_n     (rst_fe0_n),
    .fe0_valid     (fe0_valid),
    .fe0_first     (fe0_first),
    .fe0_data      (fe0_data),
    .clk_fe1       (clk_fe1),
    .rst_fe1_n     (rst_fe1_n),
    .fe1_valid     (fe1_valid),
    .fe1_first     (fe1_first),
    .fe1_data      (fe1_data),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_mrg       (clk_mrg),
    .rst_mrg_n     (rst_mrg_n),
    .mrg_valid     (mrg_valid),
    .mrg_data      (mrg_data),
    .mrg_ready     (mrg_ready),
    .pt_in_data    (pt_in_data),
    .pt_in_ctrl    (pt_in_ctrl),
    .pt_out_data   (pt_out_data),
    .pt_out_ctrl   (pt_out_ctrl),
    .stop_req_core (stop_req_core),
    .stop_ack_core (stop_ack_core),
    .stop_req_fe0  (stop_req_fe0),
    .stop_ack_fe0  (stop_ack_fe0),
    .stop_req_fe1  (stop_req_fe1),
    .stop_ack_fe1  (stop_ack_fe1),
    .stop_req_mrg  (stop_req_mrg),
    .stop_ack_mrg  (stop_ack_mrg),
    .clk_scan      (clk_scan),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test;
  int seed;
  real core_period;
  real link_period;
  real merger_period;
  real link_phase [GROUPS];
  real merger_phase;
  int link_jitter_ps;
  real watchdog_ns;
  int errors;
  bit clocks_started;

  ctf_random random;
  ctf_random jitter_random;
  ctf_scene scene;
  ctf_stream stream [GROUPS];
  ctf_scoreboard board;
  ctf_settings settings;

  // Expected register contents
  int core_value [int];
  ctf_ingest_state group_state [GROUPS];
  bit group_blocked [GROUPS];
  int phase_seen [GROUPS];
  int current_shift;
  int group_lead;
  bit x_armed [4];

  // Expected counts of the run
  int expected_framing [GROUPS];
  int framing_slack [GROUPS];
  int expected_bad_check;
  int expected_busy_drop;
  int expected_restarts;
  int restart_gaps [$];
  bit exact_counts;
  bit skips_allowed;
  int dropped_minimum [GROUPS];
  real core_release_ns;
  real counters_read_ns;
  int restart_slack;

  function automatic void error(string text);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // Clocks
  logic link_source [GROUPS];
  bit link_enable [GROUPS];

  assign clk_fe0 = link_source[0] & link_enable[0];
  assign clk_fe1 = link_source[1] & link_enable[1];

  task automatic core_clock();
    longint count;
    count = 0;
    forever begin
      real target;
      count++;
      target = count * core_period / 2.0;
      #(target - $realtime);
      clk_core = ~clk_core;
    end
  endtask

  task automatic link_clock(int group);
    longint count;
    count = 0;
    forever begin
      real target;
      count++;
      target = link_phase[group] + count * link_period / 2.0;
      if (link_jitter_ps > 0) target += jitter_random.between(-link_jitter_ps, link_jitter_ps) / 1000.0;
      #(target - $realtime);
      link_source[group] = ~link_source[group];
    end
  endtask

  task automatic merger_clock();
    longint count;
    count = 0;
    forever begin
      real target;
      count++;
      target = merger_phase + count * merger_period / 2.0;
      #(target - $realtime);
      clk_mrg = ~clk_mrg;
    end
  endtask

  task automatic scan_clock();
    forever begin
      #20.0;
      clk_scan = ~clk_scan;
    end
  endtask

  // Front ends: one beat on each falling edge of the link's own clock
  int link_frame [GROUPS];
  int link_beat [GROUPS];
  int driven_frame [GROUPS];
  int driven_beat [GROUPS];
  ctf_frame link_current [GROUPS];
  logic link_valid [GROUPS];
  logic link_first [GROUPS];
  logic [BEAT_W-1:0] link_data [GROUPS];
  int gap_position [GROUPS][$];

  assign fe0_valid = link_valid[0];
  assign fe0_first = link_first[0];
  assign fe0_data = link_data[0];
  assign fe1_valid = link_valid[1];
  assign fe1_first = link_first[1];
  assign fe1_data = link_data[1];

  // A gap is one cycle with valid low before the given beat, carrying a marker flag and junk that must be ignored
  function automatic void drive_link(int group);
    if (!clocks_started) return;
    if (gap_position[group].size() > 0 && gap_position[group][0] == link_frame[group] * BEATS + link_beat[group]) begin
      void'(gap_position[group].pop_front());
      link_valid[group] = 1'b0;
      link_first[group] = 1'b1;
      link_data[group] = ~link_data[group];
      return;
    end
    if (link_beat[group] == 0) link_current[group] = stream[group].fetch(link_frame[group]);
    link_valid[group] = link_current[group].valid[link_beat[group]];
    link_first[group] = link_current[group].first[link_beat[group]];
    link_data[group] = link_current[group].beat[link_beat[group]];
    driven_frame[group] = link_frame[group];
    driven_beat[group] = link_beat[group];
    if (link_beat[group] == BEATS - 1) begin
      link_beat[group] = 0;
      link_frame[group]++;
    end else begin
      link_beat[group]++;
    end
  endfunction

  always @(negedge link_source[0]) drive_link(0);
  always @(negedge link_source[1]) drive_link(1);

  // Merger port and the records it takes
  int ready_mode;
  int ready_percent;
  bit last_valid;
  bit last_ready;
  logic [63:0] last_data;
  bit merger_reset_seen;
  int records_taken;
  int tracklets_taken;
  real last_tracklet_ns;
  ctf_command pending [int];
  bit forbidden_tag [int];
  bit optional_tag [int];
  int watched_tag [int];

  always @(negedge clk_mrg) begin
    if (ready_mode == READY_ALWAYS) mrg_ready <= 1'b1;
    else if (ready_mode == READY_LOW) mrg_ready <= 1'b0;
    else mrg_ready <= random.below(100) < ready_percent;
  end

  always @(negedge rst_mrg_n) merger_reset_seen = 1;

  always @(posedge clk_mrg) begin
    if (x_armed[DOMAIN_MRG] && mrg_valid === 1'b1 && $isunknown(mrg_data)) begin
      error("mrg_data is unknown while mrg_valid is high");
    end
    if (x_armed[DOMAIN_MRG] && last_valid && !last_ready && !merger_reset_seen && rst_mrg_n === 1'b1) begin
      if (mrg_valid !== 1'b1 || mrg_data !== last_data) begin
        error($sformatf("mrg_valid fell or mrg_data changed before the record moved (%h then %h)", last_data, mrg_data));
      end
    end
    if (mrg_valid === 1'b1 && mrg_ready === 1'b1) take_record(mrg_data);
    last_valid = mrg_valid === 1'b1;
    last_ready = mrg_ready === 1'b1;
    last_data = mrg_data;
    merger_reset_seen = 0;
  end

  function automatic void take_record(logic [63:0] record);
    records_taken++;
    case (record[63:62])
      KIND_TRACKLET: begin
        board.take_tracklet(record);
        tracklets_taken++;
        last_tracklet_ns = $realtime;
      end
      KIND_READBACK: take_readback(record);
      KIND_STATUS: begin
        board.status.push_back(record);
        note($sformatf("record: %s", record_text(record)));
      end
      default: error($sformatf("record of kind 3: %h", record));
    endcase
  endfunction

  function automatic void take_readback(logic [63:0] record);
    int tag;
    ctf_command command;
    tag = int'(record[55:48]);
    if (watched_tag.exists(tag)) begin
      watched_tag[tag]++;
      return;
    end
    if (forbidden_tag.exists(tag)) begin
      error($sformatf("a dropped configuration frame gave a record: %s", record_text(record)));
      return;
    end
    if (!pending.exists(tag)) begin
      if (optional_tag.exists(tag)) return;
      error($sformatf("read-back with no command waiting: %s", record_text(record)));
      return;
    end
    command = pending[tag];
    pending.delete(tag);
    if (int'(record[47:32]) != command.address) begin
      error($sformatf("read-back for address %h carries address %h", command.address, record[47:32]));
    end
    if (record[60:56] != 5'd0) error($sformatf("read-back bits 60:56 not zero: %s", record_text(record)));
    command.done = 1;
    command.done_ns = $realtime;
    command.error = record[61];
    command.result = record[31:0];
    if (record[61] && record[31:0] != 32'd0) error($sformatf("error read-back with data: %s", record_text(record)));
  endfunction

  // Pass-through: a counting pattern, compared two merger cycles later
  logic [131:0] pass_sent [2];
  int pass_driven;
  int pass_count_in;
  int pass_count_out;
  int pass_word;
  int pass_errors;

  // Every bit of the bus both rises and falls within a few words, so a stuck stage bit shows
  function automatic logic [131:0] pass_pattern(int count);
    logic [63:0] value;
    value = 64'(count) * 64'h9E37_79B9_7F4A_7C15;
    value ^= value >> 29;
    value *= 64'hBF58_476D_1CE4_E5B9;
    value ^= value >> 32;
    return {value, ~value[31:0], value[63:32] ^ 32'hA5A5_5A5A, value[2:0] ^ 3'b101, 1'(count % 7 != 3)};
  endfunction

  always @(negedge clk_mrg) begin
    logic [131:0] word;
    if (pass_driven >= 2) begin
      if (x_armed[DOMAIN_MRG] && $isunknown({pt_out_data, pt_out_ctrl})) error("pass-through output is unknown");
      if ({pt_out_data, pt_out_ctrl} !== pass_sent[1]) begin
        pass_errors++;
        if (pass_errors <= 5) error($sformatf("pass-through gave %h, expected %h", {pt_out_data, pt_out_ctrl}, pass_sent[1]));
      end
      if (pt_out_ctrl[0] === 1'b1) pass_count_out++;
    end
    word = pass_pattern(pass_word);
    pass_word++;
    {pt_in_data, pt_in_ctrl} <= word;
    if (word[0]) pass_count_in++;
    pass_sent[1] = pass_sent[0];
    pass_sent[0] = word;
    pass_driven++;
  end

  // Control outputs known from KNOWN_CYCLES cycles of their clock after each reset release. The check counts
  // edges of the output's own clock with its resets high, so it holds after every reset of a run and not only
  // the first. Reports stop after a few, since an unknown output repeats every cycle.
  localparam int KNOWN_CYCLES = 8;
  bit reset_seen [4];
  int released_cycles [4];
  int pass_cycles;
  int unknown_reports;

  always @(negedge rst_core_n) reset_seen[DOMAIN_CORE] = 1;
  always @(negedge rst_fe0_n) reset_seen[DOMAIN_FE0] = 1;
  always @(negedge rst_fe1_n) reset_seen[DOMAIN_FE1] = 1;
  always @(negedge rst_mrg_n) reset_seen[DOMAIN_MRG] = 1;

  function automatic void count_released(int domain, logic reset_n);
    if (reset_n !== 1'b1 || !reset_seen[domain]) released_cycles[domain] = 0;
    else if (released_cycles[domain] < KNOWN_CYCLES) released_cycles[domain]++;
  endfunction

  function automatic bit known_due(int domain);
    return released_cycles[domain] >= KNOWN_CYCLES;
  endfunction

  function automatic void check_known(string name, logic [3:0] value, int width);
    if (!$isunknown(value)) return;
    errors++;
    unknown_reports++;
    if (unknown_reports <= 5) begin
      $error("%s is %s at %0.1f ns, %0d cycles or more after its resets were released", name,
             width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value), $realtime, KNOWN_CYCLES);
    end
  endfunction

  always @(negedge clk_core) begin
    count_released(DOMAIN_CORE, rst_core_n);
    if (known_due(DOMAIN_CORE)) check_known("stop_ack_core", {3'b0, stop_ack_core}, 1);
    if (x_armed[DOMAIN_CORE] && $isunknown(scan_out)) error("scan_out is unknown");
  end

  // A link's acknowledge also comes from the core side, so both of its resets count
  always @(negedge clk_fe0) begin
    count_released(DOMAIN_FE0, rst_fe0_n);
    if (known_due(DOMAIN_FE0) && known_due(DOMAIN_CORE)) check_known("stop_ack_fe0", {3'b0, stop_ack_fe0}, 1);
  end

  always @(negedge clk_fe1) begin
    count_released(DOMAIN_FE1, rst_fe1_n);
    if (known_due(DOMAIN_FE1) && known_due(DOMAIN_CORE)) check_known("stop_ack_fe1", {3'b0, stop_ack_fe1}, 1);
  end

  // The pass-through has no reset; the bench drives its input from the first merger cycle
  always @(negedge clk_mrg) begin
    count_released(DOMAIN_MRG, rst_mrg_n);
    if (known_due(DOMAIN_MRG)) begin
      check_known("mrg_valid", {3'b0, mrg_valid}, 1);
      check_known("stop_ack_mrg", {3'b0, stop_ack_mrg}, 1);
    end
    if (pass_cycles > 3) check_known("pt_out_ctrl", pt_out_ctrl, 4);
    else pass_cycles++;
  end

  int next_tag;
  int counter [int];

  // Sequences of the runs, kept in a class so that the simulator compiles each task once
  class ctf_sequences;

    // The model's bin axis is the frame count of group 0
    function int now_bin();
      return driven_frame[0];
    endfunction

    function int bin_of(int group, int frame);
      return stream[group].model_bin(frame);
    endfunction

    // Waits until the given beat has just been driven
    task wait_beat(int group, int frame, int beat);
      if (driven_frame[group] > frame || (driven_frame[group] == frame && driven_beat[group] >= beat)) begin
        error($sformatf("bench schedule: group %0d is past frame %0d beat %0d", group, frame, beat));
        return;
      end
      do begin
        @(negedge link_source[group]);
        #0.05;
      end while (!(driven_frame[group] == frame && driven_beat[group] == beat));
    endtask

    task wait_frames(int count);
      int target;
      target = driven_frame[0] + count;
      wait_beat(0, target, 0);
    endtask

    // Resets and stop handshakes
    task set_reset(int domain, bit released);
      case (domain)
        DOMAIN_CORE: rst_core_n = released;
        DOMAIN_FE0: rst_fe0_n = released;
        DOMAIN_FE1: rst_fe1_n = released;
        default: rst_mrg_n = released;
      endcase
    endtask

    task set_stop(int domain, bit value);
      case (domain)
        DOMAIN_CORE: stop_req_core = value;
        DOMAIN_FE0: stop_req_fe0 = value;
        DOMAIN_FE1: stop_req_fe1 = value;
        default: stop_req_mrg = value;
      endcase
    endtask

    function logic acknowledge(int domain);
      case (domain)
        DOMAIN_CORE: return stop_ack_core;
        DOMAIN_FE0: return stop_ack_fe0;
        DOMAIN_FE1: return stop_ack_fe1;
        default: return stop_ack_mrg;
      endcase
    endfunction

    function string domain_name(int domain);
      case (domain)
        DOMAIN_CORE: return "core";
        DOMAIN_FE0: return "fe0";
        DOMAIN_FE1: return "fe1";
        default: return "mrg";
      endcase
    endfunction

    task wait_ack(int domain, bit value, real limit_ns);
      real deadline;
      deadline = $realtime + limit_ns;
      while (acknowledge(domain) !== value && $realtime < deadline) #1.0;
      if (acknowledge(domain) !== value) begin
        error($sformatf("stop_ack_%s did not become %0d within %0.0f ns", domain_name(domain), value, limit_ns));
      end
    endtask

    // Holds for the given time, then checks that the acknowledge never changed
    task hold_ack(int domain, bit value, real length_ns);
      real deadline;
      deadline = $realtime + length_ns;
      while ($realtime < deadline) begin
        #5.0;
        if (acknowledge(domain) !== value) begin
          error($sformatf("stop_ack_%s left %0d while held", domain_name(domain), value));
          return;
        end
      end
    endtask

    // Configuration frames
    function ctf_command read_command(int address);
      ctf_command command = new(OPERATION_READ, address, 32'd0);
      return command;
    endfunction

    function ctf_command write_command(int address, logic [31:0] data);
      ctf_command command = new(OPERATION_WRITE, address, data);
      return command;
    endfunction

    // What the register map gives for a command, executed in frame order
    function void predict(ctf_command command);
      int group;
      int offset;
      if (command.expect_error != -1 || command.check_data) return;
      group = group_of_address(command.address);
      offset = command.address & 255;
      if (command.op == OPERATION_WRITE) begin
        if (group >= 0) begin
          if (!group_register_writable(offset) || group_blocked[group]) begin
            command.expect_value(1, 0);
          end else begin
            command.expect_value(0, command.data);
            if (offset == GROUP_THRESHOLD) group_state[group].threshold = int'(command.data);
            else group_state[group].pedestal[offset] = int'(command.data);
          end
        end else if (!core_register_exists(command.address) || !core_register_writable(command.address)) begin
          command.expect_value(1, 0);
        end else if (!value_in_range(command.address, command.data)) begin
          command.expect_value(1, 0);
        end else begin
          command.expect_value(0, command.data);
          core_value[command.address] = int'(command.data);
        end
      end else begin
        if (group >= 0) begin
          if (group_blocked[group]) command.expect_value(1, 0);
          else if (offset == GROUP_THRESHOLD) command.expect_value(0, group_state[group].threshold);
          else if (offset < GROUP_THRESHOLD) command.expect_value(0, group_state[group].pedestal[offset]);
          else command.expect_error = 0;
        end else if (!core_register_exists(command.address)) begin
          command.expect_value(1, 0);
        end else if (command.address == ADDRESS_ID) begin
          command.expect_value(0, ID_VALUE);
        end else if (core_value.exists(command.address)) begin
          command.expect_value(0, core_value[command.address]);
        end else begin
          command.expect_error = 0;
        end
      end
    endfunction

    function ctf_frame command_frame(ctf_command commands [$], bit register_tags);
      ctf_frame frame = new(FRAME_CONFIG);
      frame.beat[0] = CONFIG_KEY;
      for (int k = 1; k < BEATS - 1; k++) begin
        if (k - 1 < commands.size()) begin
          ctf_command command = commands[k - 1];
          command.tag = next_tag;
          next_tag = (next_tag + 1) & 255;
          optional_tag.delete(command.tag);
          frame.beat[k] = command_beat(command.op, command.tag, command.address, command.data);
          if (register_tags && (command.op == OPERATION_READ || command.op == OPERATION_WRITE)) begin
            predict(command);
            pending[command.tag] = command;
          end
        end else begin
          frame.beat[k] = command_beat(OPERATION_NONE, 0, 0, 0);
        end
      end
      frame.beat[BEATS - 1] = frame_check(frame.beat);
      return frame;
    endfunction

    // Sends one frame of commands in place of a group-0 data frame and returns its index
    function int place_frame(ctf_frame frame, int lead);
      frame.index = link_frame[0] + lead;
      stream[0].place(frame);
      return frame.index;
    endfunction

    task wait_commands(ctf_command commands [$], int index, int limit_frames);
      bit all_done;
      do begin
        @(posedge clk_core);
        all_done = 1;
        foreach (commands[i]) if (commands[i].op inside {OPERATION_READ, OPERATION_WRITE} && !commands[i].done) all_done = 0;
      end while (!all_done && driven_frame[0] < index + limit_frames);
      foreach (commands[i]) begin
        ctf_command command = commands[i];
        if (!(command.op inside {OPERATION_READ, OPERATION_WRITE})) continue;
        if (!command.done) begin
          error($sformatf("no read-back for tag %0d address %h", command.tag, command.address));
          pending.delete(command.tag);
          continue;
        end
        if (command.expect_error != -1 && int'(command.error) != command.expect_error) begin
          error($sformatf("address %h: error flag %0d, expected %0d", command.address, command.error, command.expect_error));
        end else if (command.check_data && command.result != command.expect_data) begin
          error($sformatf("address %h: data %h, expected %h", command.address, command.result, command.expect_data));
        end
      end
    endtask

    task run_commands(ctf_command commands [$]);
      ctf_command part [$];
      foreach (commands[i]) begin
        part.push_back(commands[i]);
        if (part.size() == COMMANDS_PER_FRAME || i == commands.size() - 1) begin
          ctf_frame frame;
          int index;
          frame = command_frame(part, 1);
          index = place_frame(frame, 2);
          wait_beat(0, index + 1, 0);
          wait_commands(part, index, 80);
          part.delete();
        end
      end
    endtask

    task read_registers(int addresses [$], ref int values [int]);
      ctf_command commands [$];
      foreach (addresses[i]) commands.push_back(read_command(addresses[i]));
      run_commands(commands);
      foreach (commands[i]) values[commands[i].address] = commands[i].done && !commands[i].error ? int'(commands[i].result) : -1;
    endtask

    // Bring-up: resets, binding phase, settings and pedestals
    task start_clocks();
      clk_core = 1'b0;
      clk_mrg = 1'b0;
      clk_scan = 1'b0;
      link_source[0] = 1'b0;
      link_source[1] = 1'b0;
      clocks_started = 1;
      fork
        core_clock();
        link_clock(0);
        link_clock(1);
        merger_clock();
        scan_clock();
      join_none
    endtask

    task release_all(real length_ns);

      // From a random start a reset net may already be low, which gives no edge to flops behind a closed
      // clock gate. A first pulse takes every synchronizer high, so the pulse under test is an edge everywhere.
      if ($realtime < 1.0) begin
        #1.0;
        for (int d = 0; d < 4; d++) set_reset(d, 1'b0);
        #(length_ns);
        for (int d = 0; d < 4; d++) set_reset(d, 1'b1);
        #(20 * link_period);
      end
      for (int d = 0; d < 4; d++) set_reset(d, 1'b0);
      #(length_ns);
      set_reset(DOMAIN_MRG, 1'b1);
      #0.7;
      set_reset(DOMAIN_CORE, 1'b1);
      core_release_ns = $realtime;
      #1.9;
      set_reset(DOMAIN_FE0, 1'b1);
      #2.3;
      set_reset(DOMAIN_FE1, 1'b1);
      #100.0;
      for (int d = 0; d < 4; d++) x_armed[d] = 1;
    endtask

    function ctf_ingest_state pedestal_plan(int mode, int group);
      ctf_ingest_state state = new();
      if (mode == PEDESTALS_FULL) begin
        foreach (state.pedestal[i]) state.pedestal[i] = random.between(20, 90);
        state.threshold = 8;
      end else begin
        for (int i = 0; i < 10; i++) state.pedestal[random.below(DEAD_INDEX)] = random.between(3, 12);
        state.threshold = 5;
      end
      state.pedestal[DEAD_INDEX] = 55 + group;
      return state;
    endfunction

    function void settings_commands(ref ctf_command commands [$]);
      commands.push_back(write_command(ADDRESS_PEAK_THRESHOLD, settings.peak_threshold));
      commands.push_back(write_command(ADDRESS_PAD_WINDOW, ((settings.pad_hi & 31) << 8) | (settings.pad_lo & 31)));
      commands.push_back(write_command(ADDRESS_TIME_WINDOW, ((settings.dt_hi & 7) << 8) | (settings.dt_lo & 7)));
      commands.push_back(write_command(ADDRESS_MIN_LENGTH, settings.min_length));
    endfunction

    function void core_defaults();
      core_value.delete();
      core_value[ADDRESS_PEAK_THRESHOLD] = 20;
      core_value[ADDRESS_PAD_WINDOW] = 32'h021E;
      core_value[ADDRESS_TIME_WINDOW] = 32'h0107;
      core_value[ADDRESS_MIN_LENGTH] = 3;
      core_value[ADDRESS_OFFSET0] = 10;
      core_value[ADDRESS_OFFSET1] = 10;
    endfunction

    // Centres both groups' markers in their windows and finds which group-1 frame meets which group-0 frame
    task align_groups();
      ctf_command commands [$];
      int phase [GROUPS];
      int offset [GROUPS];
      int difference;
      int shift;
      commands.push_back(read_command(ADDRESS_ID));
      commands.push_back(read_command(ADDRESS_BIN));
      commands.push_back(read_command(ADDRESS_PHASE0));
      commands.push_back(read_command(ADDRESS_PHASE1));
      settings_commands(commands);
      run_commands(commands);
      phase[0] = int'(commands[2].result);
      phase[1] = int'(commands[3].result);
      for (int g = 0; g < GROUPS; g++) begin
        if (phase[g] < 0 || phase[g] >= PHASES) error($sformatf("marker phase of group %0d reads %0d", g, phase[g]));
        offset[g] = (10 - phase[g] + PHASES) % PHASES;
        phase_seen[g] = phase[g];
      end

      // Group 1 ahead: its window of a bin ends group_lead cycles before that of group 0, so offset 1 is offset 0
      // plus the lead. Of the offsets that keep both markers 4 to 15 cycles into their windows, take the most central.
      if (group_lead > 0) begin
        int best;
        best = -1;
        for (int o = 0; o + group_lead < PHASES; o++) begin
          int depth [GROUPS];
          int margin;
          depth[0] = (phase[0] + o) % PHASES;
          depth[1] = (phase[1] + o + group_lead) % PHASES;
          margin = PHASES;
          for (int g = 0; g < GROUPS; g++) begin
            if (depth[g] - 4 < margin) margin = depth[g] - 4;
            if (15 - depth[g] < margin) margin = 15 - depth[g];
          end
          if (margin >= 0 && margin > best) begin
            best = margin;
            offset[0] = o;
            offset[1] = o + group_lead;
          end
        end
        if (best < 0) error($sformatf("bench schedule: no offsets give group 1 a lead of %0d cycles", group_lead));
      end

      // A group's bin is floor((marker cycle + offset) / 20), so compare the two markers' cycles
      difference = (phase[1] - phase[0] + 2 * PHASES) % PHASES;
      if (difference >= PHASES / 2) difference -= PHASES;
      shift = ((phase[0] + difference + offset[1] + PHASES) / PHASES) - ((phase[0] + offset[0] + PHASES) / PHASES);
      stream[1].shift = stream[1].shift + shift - current_shift;
      current_shift = shift;
      note($sformatf("marker phases %0d and %0d, offsets %0d and %0d, group 1 frames shifted by %0d",
                     phase[0], phase[1], offset[0], offset[1], shift));
      commands.delete();
      commands.push_back(write_command(ADDRESS_OFFSET0, offset[0]));
      commands.push_back(write_command(ADDRESS_OFFSET1, offset[1]));
      run_commands(commands);
    endtask

    task check_phases();
      ctf_command commands [$];
      commands.push_back(read_command(ADDRESS_PHASE0));
      commands.push_back(read_command(ADDRESS_PHASE1));
      commands.push_back(read_command(ADDRESS_OFFSET0));
      commands.push_back(read_command(ADDRESS_OFFSET1));
      run_commands(commands);
      for (int g = 0; g < GROUPS; g++) begin
        int moved;
        moved = (int'(commands[g].result) - phase_seen[g] + PHASES) % PHASES;
        if (moved > 1 && moved < PHASES - 1) begin
          error($sformatf("marker phase of group %0d moved from %0d to %0d", g, phase_seen[g], commands[g].result));
        end
      end
    endtask

    task program_pedestals(int mode);
      ctf_command commands [$];
      for (int g = 0; g < GROUPS; g++) begin
        ctf_ingest_state plan;
        plan = pedestal_plan(mode, g);
        commands.push_back(write_command(ADDRESS_GROUP_BASE + 256 * g + GROUP_THRESHOLD, plan.threshold));
        foreach (plan.pedestal[i]) begin
          if (plan.pedestal[i] != 0) commands.push_back(write_command(ADDRESS_GROUP_BASE + 256 * g + i, plan.pedestal[i]));
        end
        stream[g].set_belief(plan);
        stream[g].noise_limit = mode == PEDESTALS_FULL ? 7 : 4;
      end
      run_commands(commands);
    endtask

    // Returns the first model bin that may carry tracks
    task bring_up(int pedestal_mode, real reset_ns, output int first_bin);
      release_all(reset_ns);
      ready_mode = READY_ALWAYS;
      wait_frames(4);
      align_groups();
      program_pedestals(pedestal_mode);
      check_phases();
      first_bin = now_bin() + 3;
      board.begin_segment(first_bin - 2, settings);
    endtask

    // After a core reset: defaults back, bin counter and phase restarted
    task bring_up_core(output int first_bin);
      ctf_command commands [$];
      int values [int];
      core_defaults();
      wait_frames(3);
      commands.push_back(read_command(ADDRESS_PEAK_THRESHOLD));
      commands.push_back(read_command(ADDRESS_PAD_WINDOW));
      commands.push_back(read_command(ADDRESS_TIME_WINDOW));
      commands.push_back(read_command(ADDRESS_MIN_LENGTH));
      commands.push_back(read_command(ADDRESS_OFFSET0));
      commands.push_back(read_command(ADDRESS_OFFSET1));
      commands.push_back(read_command(ADDRESS_RESTARTS));
      commands.push_back(read_command(ADDRESS_CONFIG_BUSY));
      commands.push_back(read_command(ADDRESS_OVERFLOW));
      commands.push_back(read_command(ADDRESS_SKIPPED));
      commands.push_back(read_command(ADDRESS_TRACKLETS + 6));
      commands.push_back(read_command(ADDRESS_BIN));
      run_commands(commands);
      for (int i = 6; i <= 10; i++) begin
        if (commands[i].result != 0) error($sformatf("register %h reads %0d after a core reset", commands[i].address, commands[i].result));
      end
      if (commands[11].result > 40) error($sformatf("bin counter reads %0d soon after a core reset", commands[11].result));
      align_groups();
      check_phases();
      first_bin = now_bin() + 3;
      board.begin_segment(first_bin - 2, settings);
      expected_restarts = 0;
      restart_gaps.delete();
    endtask

    // Final reads, comparison and verdict
    task read_counters();
      int addresses [$];
      counters_read_ns = $realtime;
      for (int a = ADDRESS_EMPTY0; a <= ADDRESS_CONFIG_BUSY; a++) addresses.push_back(a);
      for (int r = 0; r < ROWS; r++) addresses.push_back(ADDRESS_OVERFLOW + r);
      for (int k = 0; k < STAGES; k++) begin
        addresses.push_back(ADDRESS_SKIPPED + k);
        addresses.push_back(ADDRESS_STAGE_BINS + k);
        addresses.push_back(ADDRESS_STAGE_BUSY + k);
        addresses.push_back(ADDRESS_TRACKLETS + k);
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (group_blocked[g]) continue;
        addresses.push_back(ADDRESS_GROUP_BASE + 256 * g + GROUP_DROPPED);
        addresses.push_back(ADDRESS_GROUP_BASE + 256 * g + GROUP_FRAMING);
      end
      if (!group_blocked[0]) addresses.push_back(ADDRESS_GROUP_BASE + GROUP_BAD_CONFIG);
      read_registers(addresses, counter);
    endtask

    task drain_tail();
      int target;
      target = scene.last_live + 40;
      if (target > now_bin()) wait_beat(0, target, 0);
      while ($realtime - last_tracklet_ns < 30 * 20 * core_period) wait_frames(5);
    endtask

    task finish_run();
      int last_bin;
      int failures;
      drain_tail();
      last_bin = now_bin() - 4;
      read_counters();
      wait_frames(4);
      if (pending.size() != 0) error($sformatf("%0d commands still wait for a read-back", pending.size()));
      failures = board.resolve(last_bin);
      if ($test$plusargs("dump")) dump_model();
      foreach (board.outage[i]) begin
        ctf_outage entry = board.outage[i];
        note($sformatf("%s: first bin without a frame %0d, first bin with one %0d", entry.name,
                       entry.first_absent, entry.first_present));
      end
      foreach (board.segment[s]) begin
        note($sformatf("segment from model bin %0d to %0d: core bin = model bin + %0d (mod 256), %0d tracklets agree on it",
                       board.segment[s].first_bin, board.segment[s].last_bin, board.segment[s].delta, board.segment[s].votes));
      end
      note($sformatf("tracklets: %0d matched, %0d missing, %0d unexpected, %0d in excluded bins",
                     board.matched, board.missing, board.unexpected, board.excluded));
      for (int k = 0; k < STAGES; k++) if (board.lost[k] > 0) note($sformatf("stage %0d: %0d tracklets lost to a reset", k, board.lost[k]));
      if (failures > 0) error($sformatf("%0d tracklets differ from the model", failures));
      if (board.matched == 0) error("no tracklet matched the model");
      check_counters();
      note($sformatf("pass-through: %0d valid words in, %0d out, %0d words compared", pass_count_in, pass_count_out, pass_driven - 2));
      if (pass_count_out < pass_count_in - 2 || pass_count_out > pass_count_in) error("pass-through word count differs");
    endtask

    task dump_model();
      for (int k = 0; k < STAGES; k++) $display("stage %0d: model %0d, received %0d", k, board.model_tracklets(k), board.received(k));
      for (int k = 0; k < STAGES; k++) begin
        foreach (board.tracklet[k].word[i]) if (i < 3) $display("DUT stage %0d: %s", k, record_text(board.tracklet[k].word[i]));
      end
      foreach (board.segment[s]) begin
        ctf_finder finder = board.segment[s].finder;
        for (int t = 0; t < finder.bin_count && t < 60; t++) begin
          string line;
          line = $sformatf("bin %0d:", board.segment[s].first_bin + t);
          for (int r = 0; r < ROWS; r++) begin
            line = {line, $sformatf(" |r%0d", r)};
            foreach (finder.clusters[r].bin[t].item[i]) line = {line, $sformatf(" %0d", finder.clusters[r].bin[t].item[i].pad)};
          end
          $display("%s", line);
        end
      end
    endtask

    task check_counters();
      int closed;
      closed = $rtoi((counters_read_ns - core_release_ns) / (PHASES * core_period));
      for (int k = 0; k < STAGES; k++) begin
        int accounted;
        accounted = counter[ADDRESS_STAGE_BINS + k] + counter[ADDRESS_SKIPPED + k];
        note($sformatf("stage %0d: %0d seed bins done and %0d skipped of about %0d closed", k,
                       counter[ADDRESS_STAGE_BINS + k], counter[ADDRESS_SKIPPED + k], closed));

        // Every closed bin is either done or skipped; only a core stop or reset breaks the count
        if (exact_counts && expected_restarts == 0 && (accounted < closed - 20 || accounted > closed + 20)) begin
          error($sformatf("stage %0d accounts for %0d seed bins, but about %0d have closed", k, accounted, closed));
        end
      end
      for (int k = 0; k < STAGES; k++) begin
        if (!skips_allowed && counter[ADDRESS_SKIPPED + k] != 0) error($sformatf("stage %0d skipped %0d bins", k, counter[ADDRESS_SKIPPED + k]));
        if (exact_counts && counter[ADDRESS_TRACKLETS + k] != board.received(k)) begin
          error($sformatf("stage %0d counts %0d tracklets sent, the merger took %0d", k, counter[ADDRESS_TRACKLETS + k], board.received(k)));
        end
        if (counter[ADDRESS_STAGE_BINS + k] <= 0) error($sformatf("stage %0d counts no seed bins done", k));
      end
      for (int r = 0; r < ROWS; r++) begin
        if (exact_counts && counter[ADDRESS_OVERFLOW + r] != board.model_overflow(r)) begin
          error($sformatf("row %0d counts %0d clusters lost to overflow, the model %0d", r, counter[ADDRESS_OVERFLOW + r], board.model_overflow(r)));
        end
      end
      if (counter[ADDRESS_RESTARTS] != expected_restarts) error($sformatf("core restarts read %0d, expected %0d", counter[ADDRESS_RESTARTS], expected_restarts));
      if (board.status.size() != expected_restarts && exact_counts) begin
        error($sformatf("%0d status records, expected %0d", board.status.size(), expected_restarts));
      end
      if (counter[ADDRESS_CONFIG_BUSY] != expected_busy_drop) error($sformatf("busy drops read %0d, expected %0d", counter[ADDRESS_CONFIG_BUSY], expected_busy_drop));
      for (int g = 0; g < GROUPS; g++) begin
        int base;
        if (group_blocked[g]) continue;
        base = ADDRESS_GROUP_BASE + 256 * g;
        if (counter[base + GROUP_FRAMING] < expected_framing[g] || counter[base + GROUP_FRAMING] > expected_framing[g] + framing_slack[g]) begin
          error($sformatf("group %0d framing errors read %0d, expected %0d to %0d", g, counter[base + GROUP_FRAMING],
                          expected_framing[g], expected_framing[g] + framing_slack[g]));
        end
        if (dropped_minimum[g] < 0) begin
          note($sformatf("group %0d dropped %0d frames", g, counter[base + GROUP_DROPPED]));
        end else if (dropped_minimum[g] == 0 && counter[base + GROUP_DROPPED] != 0) begin
          error($sformatf("group %0d dropped %0d frames with the core running", g, counter[base + GROUP_DROPPED]));
        end else if (counter[base + GROUP_DROPPED] < dropped_minimum[g]) begin
          error($sformatf("group %0d dropped frames read %0d, expected at least %0d", g, counter[base + GROUP_DROPPED], dropped_minimum[g]));
        end
      end
      if (!group_blocked[0] && counter[ADDRESS_GROUP_BASE + GROUP_BAD_CONFIG] != expected_bad_check) begin
        error($sformatf("failed checks read %0d, expected %0d", counter[ADDRESS_GROUP_BASE + GROUP_BAD_CONFIG], expected_bad_check));
      end
    endtask

    // The figure comes from the counters' growth while tracks were in flight
    task print_throughput(int first_bin, int last_bin, ref int load_start [int], ref int load_end [int]);
      int stage;
      int bin_total;
      int total;
      real worst;
      bin_total = last_bin - first_bin + 1;
      total = 0;
      for (int k = 0; k < STAGES; k++) total += board.received(k);
      note($sformatf("throughput: %0d clusters and %0d tracklets in %0d bins, %0.2f clusters per row and bin, %0.2f tracklets per bin",
                     board.model_clusters(), total, bin_total, real'(board.model_clusters()) / (ROWS * bin_total), real'(total) / bin_total));
      worst = 0.0;
      stage = 0;
      for (int k = 0; k < STAGES; k++) begin
        int bins_done;
        int busy;
        real cycles;
        bins_done = load_end[ADDRESS_STAGE_BINS + k] - load_start[ADDRESS_STAGE_BINS + k];
        busy = load_end[ADDRESS_STAGE_BUSY + k] - load_start[ADDRESS_STAGE_BUSY + k];
        cycles = bins_done > 0 ? real'(busy) / bins_done : 0.0;
        note($sformatf("stage %0d: %0d seed bins in %0d busy cycles under load, %0.2f cycles per bin", k, bins_done, busy, cycles));
        if (bins_done <= 0) error($sformatf("stage %0d finished no bin under load", k));
        if (cycles > worst) begin
          worst = cycles;
          stage = k;
        end
      end
      note($sformatf("busiest stage %0d takes %0.2f of the 20 core cycles of a bin, so it keeps up with bins at %0.2f MHz (5.01 MHz needed)",
                     stage, worst, 1000.0 / (worst * core_period)));
      $display("FIGURE bin_cycles %0.2f", worst);
      if (worst >= 16.0) error($sformatf("busiest stage takes %0.2f cycles per bin, limit 16", worst));
    endtask

    // Outages named in model bins
    function void add_outage(string name, bit group0, bit group1, int absent_early, int absent_late,
                                       int present_early, int present_late);
      ctf_outage entry = new(name, group0, group1, absent_early, absent_late, present_early, present_late);
      board.add_outage(entry);
    endfunction

    // A link stops at its next frame end and resumes at the first or second marker after the request falls
    task link_stop(int group, int hold_frames);
      int domain;
      int stop_frame;
      int resume_frame;
      domain = group == 0 ? DOMAIN_FE0 : DOMAIN_FE1;
      stop_frame = link_frame[group] + 1;

      // An idle cycle late in the frame, so the link must finish the frame across it before its gate closes
      gap_position[group].push_back(stop_frame * BEATS + 12);
      wait_beat(group, stop_frame, 8);
      set_stop(domain, 1'b1);
      wait_ack(domain, 1'b1, 40 * link_period);
      group_blocked[group] = 1;
      resume_frame = stop_frame + hold_frames;
      wait_beat(group, resume_frame, 6);
      set_stop(domain, 1'b0);
      wait_ack(domain, 1'b0, 10 * link_period);
      group_blocked[group] = 0;
      add_outage($sformatf("stop of link %0d", group), group == 0, group == 1, bin_of(group, stop_frame + 1), bin_of(group, stop_frame + 1),
                 bin_of(group, resume_frame + 1), bin_of(group, resume_frame + 2));
    endtask

    // The core stops at a bin boundary after the frame in progress, and takes the first frame that starts after its restart
    task core_stop(int hold_frames, real hold_ns, output int stop_frame, output int resume_frame);
      real acknowledged_ns;
      stop_frame = link_frame[0] + 1;
      wait_beat(0, stop_frame, 8);
      set_stop(DOMAIN_CORE, 1'b1);
      wait_ack(DOMAIN_CORE, 1'b1, 80 * core_period);
      acknowledged_ns = $realtime;
      if (hold_ns > 0.0) begin
        #(acknowledged_ns + hold_ns - $realtime);
        resume_frame = driven_frame[0];
      end else begin
        resume_frame = stop_frame + hold_frames;
        wait_beat(0, resume_frame, 6);
      end
      set_stop(DOMAIN_CORE, 1'b0);
      wait_ack(DOMAIN_CORE, 1'b0, 10 * core_period);
      count_restart();
      board.begin_segment(stop_frame + 3, settings);
    endtask

    task core_stop_at_config(int hold_frames, output int stop_frame, output int resume_frame);
      ctf_command commands [$];
      ctf_frame frame;
      stop_frame = link_frame[0] + 1;
      commands.push_back(read_command(ADDRESS_ID));
      commands.push_back(read_command(ADDRESS_TIME_WINDOW));
      frame = command_frame(commands, 0);
      foreach (commands[i]) optional_tag[commands[i].tag] = 1;
      frame.index = stop_frame + 1;
      stream[0].place(frame);
      wait_beat(0, stop_frame, BEATS - 1);
      set_stop(DOMAIN_CORE, 1'b1);
      wait_ack(DOMAIN_CORE, 1'b1, 80 * core_period);
      resume_frame = stop_frame + hold_frames;
      wait_beat(0, resume_frame, 6);
      set_stop(DOMAIN_CORE, 1'b0);
      wait_ack(DOMAIN_CORE, 1'b0, 10 * core_period);
      count_restart();
      board.begin_segment(stop_frame + 3, settings);
    endtask

    function void add_core_outage(string name, int stop_frame, int resume_frame, bit strict);
      for (int g = 0; g < GROUPS; g++) begin
        add_outage($sformatf("%s, group %0d", name, g), g == 0, g == 1, stop_frame + 1, stop_frame + 2,
                   resume_frame + 1, (strict ? resume_frame + 1 : resume_frame + 2) + restart_slack);
      end
    endfunction

    // A core restart, with the gap that its status record must give under the windows in force
    function void count_restart();
      expected_restarts++;
      restart_gaps.push_back(settings.restart_gap());
    endfunction

    // Core stops one after another: the first is requested in mid-frame, and each of the others as soon as the
    // acknowledge of the restart before has fallen. Each is held until beat 6 of the frame hold_frames later.
    task core_stops_back_to_back(int count, int hold_frames, output int stop_frame, output int resume_frame);
      stop_frame = link_frame[0] + 1;
      wait_beat(0, stop_frame, 8);
      for (int i = 0; i < count; i++) begin
        set_stop(DOMAIN_CORE, 1'b1);
        wait_ack(DOMAIN_CORE, 1'b1, 200 * core_period);
        resume_frame = link_frame[0] + hold_frames;
        wait_beat(0, resume_frame, 6);
        set_stop(DOMAIN_CORE, 1'b0);
        wait_ack(DOMAIN_CORE, 1'b0, 10 * core_period);
        count_restart();
      end
      board.begin_segment(stop_frame + 3, settings);
    endtask

    // Checks the restart records, in order, against the gap the interface gives for the windows of each restart
    task check_status();
      foreach (board.status[i]) begin
        logic [63:0] record;
        int gap;
        record = board.status[i];
        gap = i < restart_gaps.size() ? restart_gaps[i] : settings.restart_gap();
        if (record[61:56] != STATUS_RESTART) error($sformatf("status code %0d", record[61:56]));
        if (int'(record[47:40]) != gap) error($sformatf("status record %0d skips %0d bins, expected %0d", i, record[47:40], gap));
        if (record[39:0] != 40'd0) error("status record bits 39:0 not zero");
      end
    endtask

    // Busy cycles and bins done of every stage, read during traffic
    task read_stage_load(ref int values [int]);
      int addresses [$];
      for (int k = 0; k < STAGES; k++) begin
        addresses.push_back(ADDRESS_STAGE_BINS + k);
        addresses.push_back(ADDRESS_STAGE_BUSY + k);
      end
      read_registers(addresses, values);
    endtask

    task run_workload(bit wide);
      int first_bin;
      int last_bin;
      int load_start [int];
      int load_end [int];
      if (wide) begin
        settings.dt_lo = -2;
        settings.dt_hi = 2;
      end
      bring_up(wide ? PEDESTALS_SPARSE : PEDESTALS_FULL, 300.0, first_bin);
      read_stage_load(load_start);
      first_bin = now_bin() + 3;

      // Idle cycles inside frames and before a marker; each moves later markers by 1.25 core cycles
      if (wide) begin
        gap_position[1].push_back((first_bin + 20) * BEATS + 5);
        gap_position[0].push_back((first_bin + 30) * BEATS + 9);
        gap_position[1].push_back((first_bin + 40) * BEATS);
      end
      last_bin = first_bin + (wide ? 120 : 150);
      scene.add_tracks(first_bin, last_bin, wide ? 3.8 : 3.9, wide ? 1.8 : 0.8, 1.5);
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      wait_beat(0, last_bin + 8, 0);
      read_stage_load(load_end);
      finish_run();
      print_throughput(first_bin, last_bin, load_start, load_end);
    endtask

    task run_stop_restart();
      int first_bin;
      int stop_frame;
      int resume_frame;
      int merger_frame;
      bring_up(PEDESTALS_SPARSE, 300.0, first_bin);
      scene.add_tracks(first_bin, first_bin + 520, 3.4, 0.8, 1.5);
      ready_mode = READY_RANDOM;
      ready_percent = 95;
      wait_beat(0, first_bin + 25, 0);
      note("stopping link 0");
      link_stop(0, 12);
      wait_frames(25);
      note("stopping link 1");
      link_stop(1, 12);
      wait_frames(25);
      note("stopping the core");
      core_stop(15, 0.0, stop_frame, resume_frame);
      add_core_outage("stop of the core", stop_frame, resume_frame, 0);
      dropped_minimum[0] = 10;
      dropped_minimum[1] = 10;
      wait_frames(25);
      // Long enough to fill the buffer and stall the stages for some 20 bins, short of the skip limit
      note("stopping the merger domain until the buffer is full");
      merger_frame = now_bin();
      set_stop(DOMAIN_MRG, 1'b1);
      wait_ack(DOMAIN_MRG, 1'b1, 40 * merger_period);
      wait_frames(220);
      set_stop(DOMAIN_MRG, 1'b0);
      wait_ack(DOMAIN_MRG, 1'b0, 10 * merger_period);

      // A core stop requested one link cycle before a configuration frame, which the drain may skip or let run
      wait_frames(25);
      note("stopping the core as a configuration frame arrives");
      core_stop_at_config(8, stop_frame, resume_frame);
      add_core_outage("stop of the core at a configuration frame", stop_frame, resume_frame, 0);
      finish_run();
      check_status();
      note($sformatf("stop and restart took %0.0f core cycles", $realtime / core_period));
    endtask

    // A merger stop of 5,700 core cycles at 2 tracklets per bin, the longest that the buffer absorbs, with
    // min_length 8. Only stage 6 sends tracklets then, so it alone stalls on the full buffer while the stages below
    // run on, and every tracklet must still arrive with no bin skipped.
    task run_stall_last_stage();
      int first_bin;
      int pattern_bin;
      int last_bin;
      settings.min_length = 8;
      bring_up(PEDESTALS_SPARSE, 300.0, first_bin);

      // Two tracks over all rows in every bin, with time slopes +1, 0 and -1 in turn and each slope on its own
      // two pads. Row 7 then holds clusters in every third bin only, and the first candidate lies one bin after
      // the seed bin, in it and one bin before it in turn, never at the same window position for two adjacent
      // seed bins.
      pattern_bin = first_bin + 8;
      last_bin = pattern_bin + 340;
      for (int b = pattern_bin; b <= last_bin; b++) begin
        int slope;
        slope = 1 - b % 3;
        for (int i = 0; i < 2; i++) begin
          scene.add_track(b - 6 * slope, slope, 3.0 + 5.0 * (1 - slope) + 15.0 * i, 0.0, 0, ROWS - 1, 260);
        end
      end
      scene.live(pattern_bin - 8, last_bin + 8);
      ready_mode = READY_RANDOM;
      ready_percent = 95;
      wait_beat(0, pattern_bin + 20, 0);

      note("merger stop of 5,700 core cycles with only stage 6 sending");
      set_stop(DOMAIN_MRG, 1'b1);
      #(5700 * core_period);
      if (stop_ack_mrg !== 1'b1) error("stop_ack_mrg did not rise during the merger stop");
      set_stop(DOMAIN_MRG, 1'b0);
      wait_ack(DOMAIN_MRG, 1'b0, 10 * merger_period);
      finish_run();
    endtask

    // Resets a link between two of its markers, releasing it just before the next marker
    task link_reset_at_marker(int group, output int reset_frame);
      int domain;
      ctf_ingest_state cleared;
      domain = group == 0 ? DOMAIN_FE0 : DOMAIN_FE1;
      reset_frame = link_frame[group] + 1;
      wait_beat(group, reset_frame, 8);
      set_reset(domain, 1'b0);
      wait_beat(group, reset_frame + 2, 0);
      set_reset(domain, 1'b1);
      cleared = new();
      stream[group].set_belief(cleared);
      group_state[group].clear();
      add_outage($sformatf("reset of link %0d", group), group == 0, group == 1, bin_of(group, reset_frame), bin_of(group, reset_frame),
                 bin_of(group, reset_frame + 3), bin_of(group, reset_frame + 3));
    endtask

    task check_group_cleared(int group);
      ctf_command commands [$];
      int base;
      base = ADDRESS_GROUP_BASE + 256 * group;
      commands.push_back(read_command(base + GROUP_THRESHOLD));
      commands.push_back(read_command(base + DEAD_INDEX));
      for (int offset = GROUP_DROPPED; offset <= GROUP_BAD_CONFIG; offset++) begin
        ctf_command command = read_command(base + offset);
        command.expect_value(0, 0);
        if (offset == GROUP_BAD_CONFIG && group == 1) command.expect_value(0, 0);
        commands.push_back(command);
      end
      run_commands(commands);
      expected_framing[group] = 0;
      if (group == 0) expected_bad_check = 0;
    endtask

    task run_reset_alone();
      int first_bin;
      int reset_frame;
      int next_bin;
      ctf_command commands [$];
      ctf_frame frame;
      int index;
      logic [63:0] held;
      int late_frame;
      bring_up(PEDESTALS_SPARSE, 300.0, first_bin);
      scene.add_tracks(first_bin, first_bin + 220, 3.4, 0.8, 1.5);
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      exact_counts = 0;

      // Link 0 alone, with a marker in the first cycle after the release
      wait_beat(0, first_bin + 20, 0);
      note("reset of link 0");
      link_reset_at_marker(0, reset_frame);
      wait_frames(3);
      check_group_cleared(0);

      // Link 1 alone, while the core reads its registers
      wait_frames(10);
      note("reset of link 1 during register reads");
      for (int i = 0; i < COMMANDS_PER_FRAME; i++) begin
        ctf_command command = read_command(ADDRESS_GROUP_BASE + 256 + (i < 13 ? i * 9 : GROUP_THRESHOLD));
        commands.push_back(command);
      end
      frame = command_frame(commands, 1);
      foreach (commands[i]) begin
        commands[i].expect_error = -1;
        commands[i].check_data = 0;
      end
      index = place_frame(frame, 2);
      wait_beat(0, index + 1, 2);
      #(4 * core_period * 10);
      late_frame = link_frame[1];
      set_reset(DOMAIN_FE1, 1'b0);
      #250.0;
      set_reset(DOMAIN_FE1, 1'b1);
      begin
        ctf_ingest_state cleared = new();
        stream[1].set_belief(cleared);
      end
      add_outage("reset of link 1", 0, 1, bin_of(1, late_frame - 1), bin_of(1, late_frame),
                 bin_of(1, late_frame + 2), bin_of(1, late_frame + 3));
      wait_commands(commands, index, 80);
      begin
        int stage;
        int error_count;
        stage = 0;
        error_count = 0;
        foreach (commands[i]) begin
          int offset;
          int old_value;
          offset = commands[i].address & 255;
          old_value = offset == GROUP_THRESHOLD ? group_state[1].threshold : group_state[1].pedestal[offset];
          if (commands[i].error) begin
            error_count++;
            if (stage == 2) error($sformatf("read of %h failed after a read that had passed the reset", commands[i].address));
            stage = 1;
          end else if (stage == 0 && commands[i].result == old_value) begin
            stage = 0;
          end else if (commands[i].result == 0) begin
            stage = 2;
          end else begin
            error($sformatf("read of %h gave %0d around the reset of link 1", commands[i].address, commands[i].result));
          end
        end
        note($sformatf("%0d of %0d reads of link 1 ended with the error flag around its reset", error_count, commands.size()));
        if (error_count == 0) error("no read of link 1 met its reset");
      end
      group_state[1].clear();
      check_group_cleared(1);
      commands.delete();

      // Core alone, with a record waiting at the merger and a configuration frame right after the release
      wait_frames(12);
      note("reset of the core");
      ready_mode = READY_LOW;
      wait (mrg_valid === 1'b1);
      #1.0;
      held = mrg_data;
      reset_frame = link_frame[0] + 1;
      scene.set_quiet_all(reset_frame, reset_frame + 40);
      board.tolerate(reset_frame - 60, reset_frame + 2);
      wait_beat(0, reset_frame, 8);
      set_reset(DOMAIN_CORE, 1'b0);
      commands.push_back(read_command(ADDRESS_ID));
      frame = command_frame(commands, 0);
      foreach (commands[i]) forbidden_tag[commands[i].tag] = 1;
      frame.index = reset_frame + 2;
      stream[0].place(frame);
      wait_beat(0, reset_frame + 2, 0);
      set_reset(DOMAIN_CORE, 1'b1);
      if (mrg_valid !== 1'b1 || mrg_data !== held) error("the record waiting at the merger did not survive the core reset");
      wait_frames(4);
      ready_mode = READY_RANDOM;
      wait_frames(4);
      foreach (commands[i]) forbidden_tag.delete(commands[i].tag);
      commands.delete();
      bring_up_core(next_bin);
      scene.add_tracks(next_bin, next_bin + 60, 3.4, 0.8, 1.5);

      // Merger alone, with records waiting in the buffer and mrg_ready in the first cycle after the release
      wait_beat(0, next_bin + 30, 0);
      note("reset of the merger domain");
      ready_mode = READY_LOW;
      wait_frames(6);
      board.tolerate(now_bin() - 60, now_bin() + 2);
      @(negedge clk_mrg);
      set_reset(DOMAIN_MRG, 1'b0);
      #1.0;
      if (mrg_valid !== 1'b0) error("mrg_valid did not fall at the merger reset");
      #249.0;
      @(negedge clk_mrg);
      #1.0;
      set_reset(DOMAIN_MRG, 1'b1);
      ready_mode = READY_ALWAYS;
      mrg_ready <= 1'b1;
      repeat (2) begin
        @(posedge clk_mrg);
        if (mrg_valid !== 1'b0) error("mrg_valid rose within two cycles of the merger reset release");
      end
      ready_mode = READY_RANDOM;
      finish_run();
    endtask

    task run_reset_min();
      int first_bin;
      int next_bin;
      int frame_index;
      bring_up(PEDESTALS_SPARSE, 200.0, first_bin);
      scene.add_tracks(first_bin, first_bin + 240, 3.4, 0.8, 1.5);
      ready_mode = READY_RANDOM;
      ready_percent = 85;
      exact_counts = 0;
      wait_beat(0, first_bin + 12, 0);

      // Link 0 at each cycle of a frame's words
      for (int step = 0; step < 10; step++) begin
        ctf_ingest_state cleared = new();
        frame_index = link_frame[0] + 1;
        wait_beat(0, frame_index, step);
        #(step * 0.61);
        set_reset(DOMAIN_FE0, 1'b0);
        #200.0;
        set_reset(DOMAIN_FE0, 1'b1);
        stream[0].set_belief(cleared);
        group_state[0].clear();
        add_outage($sformatf("reset %0d of link 0", step), 1, 0, frame_index - 1, frame_index, frame_index + 2, frame_index + 3);
        wait_frames(8);
      end
      expected_framing[0] = 0;
      expected_bad_check = 0;

      // Link 1 at each cycle of a request-channel access
      for (int step = 0; step < 6; step++) begin
        ctf_command commands [$];
        ctf_frame frame;
        ctf_ingest_state cleared = new();
        int index;
        for (int i = 0; i < 4; i++) commands.push_back(read_command(ADDRESS_GROUP_BASE + 256 + GROUP_THRESHOLD - i));
        frame = command_frame(commands, 1);
        foreach (commands[i]) begin
          commands[i].expect_error = -1;
          commands[i].check_data = 0;
        end
        index = place_frame(frame, 2);
        wait_beat(0, index + 1, 0);
        #(step * core_period * 1.5 + 6.0);
        frame_index = link_frame[1];
        set_reset(DOMAIN_FE1, 1'b0);
        #200.0;
        set_reset(DOMAIN_FE1, 1'b1);
        stream[1].set_belief(cleared);
        group_state[1].clear();
        add_outage($sformatf("reset %0d of link 1", step), 0, 1, bin_of(1, frame_index - 1), bin_of(1, frame_index),
                   bin_of(1, frame_index + 2), bin_of(1, frame_index + 3));
        wait_commands(commands, index, 80);
        foreach (commands[i]) if (!commands[i].error && commands[i].result != 0) error($sformatf("read of %h gave %0d", commands[i].address, commands[i].result));
        wait_frames(6);
      end
      expected_framing[1] = 0;

      // Merger at each cycle of a record's way out
      for (int step = 0; step < 6; step++) begin
        board.tolerate(now_bin() - 60, now_bin() + 2);
        @(negedge clk_mrg);
        #(step * 2.07);
        set_reset(DOMAIN_MRG, 1'b0);
        #200.0;
        set_reset(DOMAIN_MRG, 1'b1);
        wait_frames(3);
      end

      // Core at each cycle of a request-channel access, seen from its own side
      scene.set_quiet_all(now_bin() + 1, now_bin() + 130);
      board.tolerate(now_bin() - 60, now_bin() + 2);
      for (int step = 0; step < 4; step++) begin
        ctf_command commands [$];
        ctf_command check [$];
        ctf_frame frame;
        int index;
        for (int i = 0; i < 4; i++) commands.push_back(read_command(ADDRESS_GROUP_BASE + 256 + GROUP_THRESHOLD));
        frame = command_frame(commands, 0);
        foreach (commands[i]) optional_tag[commands[i].tag] = 1;
        index = place_frame(frame, 2);
        wait_beat(0, index + 1, 0);
        #(step * core_period * 2.5 + 4.0);
        set_reset(DOMAIN_CORE, 1'b0);
        #200.0;
        set_reset(DOMAIN_CORE, 1'b1);
        bring_up_core(next_bin);
        check.push_back(read_command(ADDRESS_GROUP_BASE + 256 + GROUP_THRESHOLD));
        run_commands(check);
      end

      // Core alone, then all four together
      note("reset of the core");
      scene.set_quiet_all(now_bin() + 1, now_bin() + 40);
      board.tolerate(now_bin() - 60, now_bin() + 2);
      @(negedge clk_core);
      set_reset(DOMAIN_CORE, 1'b0);
      #200.0;
      set_reset(DOMAIN_CORE, 1'b1);
      bring_up_core(next_bin);
      wait_frames(3);
      note("all resets together");
      scene.set_quiet_all(now_bin() + 1, now_bin() + 40);
      board.tolerate(now_bin() - 60, now_bin() + 2);
      for (int g = 0; g < GROUPS; g++) begin
        ctf_ingest_state cleared = new();
        stream[g].set_belief(cleared);
        group_state[g].clear();
      end
      release_all(200.0);
      expected_framing[0] = 0;
      expected_framing[1] = 0;
      bring_up_core(next_bin);
      scene.add_tracks(next_bin, next_bin + 40, 3.4, 0.8, 1.5);
      finish_run();
    endtask

    // Checks that a stop request met by a reset is acknowledged after the release with the gate still closed
    task reset_while_stopped(int domain, bit stop_first);
      if (stop_first) begin
        set_stop(domain, 1'b1);
        wait_ack(domain, 1'b1, 80 * link_period);
      end
      set_reset(domain, 1'b0);
      if (!stop_first) begin
        #60.0;
        set_stop(domain, 1'b1);
      end
      #10.0;
      if (acknowledge(domain) !== 1'b0) begin
        error($sformatf("stop_ack_%s stayed high in reset", domain_name(domain)));
      end
      #240.0;
      set_reset(domain, 1'b1);
      wait_ack(domain, 1'b1, 20 * link_period);
    endtask

    task run_reset_stopped();
      string case_name [2];
      int first_bin;
      int next_bin;
      int frame_index;
      int resume_frame;
      case_name[0] = "while stopped";
      case_name[1] = "with a stop request during it";
      bring_up(PEDESTALS_SPARSE, 300.0, first_bin);
      scene.add_tracks(first_bin, first_bin + 200, 3.4, 0.8, 1.5);
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      exact_counts = 0;

      // Each link: reset while stopped, then a stop request during a reset while running
      for (int g = 0; g < GROUPS; g++) begin
        for (int pass = 0; pass < 2; pass++) begin
          ctf_ingest_state cleared = new();
          int domain;
          domain = g == 0 ? DOMAIN_FE0 : DOMAIN_FE1;
          wait_frames(12);
          note($sformatf("reset of link %0d %s", g, case_name[pass]));
          frame_index = link_frame[g] + 1;
          wait_beat(g, frame_index, 8);
          reset_while_stopped(domain, pass == 0);
          group_blocked[g] = 1;
          stream[g].set_belief(cleared);
          group_state[g].clear();
          hold_ack(domain, 1'b1, 5 * 20 * core_period);
          resume_frame = link_frame[g] + 1;
          wait_beat(g, resume_frame, 6);
          set_stop(domain, 1'b0);
          wait_ack(domain, 1'b0, 10 * link_period);
          group_blocked[g] = 0;
          add_outage($sformatf("link %0d reset %0d", g, pass), g == 0, g == 1, bin_of(g, frame_index), bin_of(g, frame_index + 1 - pass),
                     bin_of(g, resume_frame + 1), bin_of(g, resume_frame + 2));
        end
        expected_framing[g] = 0;
      end
      expected_bad_check = 0;

      // Core: reset while stopped, then with a stop request during the reset; neither is a restart
      for (int pass = 0; pass < 2; pass++) begin
        wait_frames(10);
        note($sformatf("reset of the core %s", case_name[pass]));
        scene.set_quiet_all(now_bin() + 1, now_bin() + 40);
        board.tolerate(now_bin() - 60, now_bin() + 2);
        reset_while_stopped(DOMAIN_CORE, pass == 0);
        hold_ack(DOMAIN_CORE, 1'b1, 3 * 20 * core_period);
        set_stop(DOMAIN_CORE, 1'b0);
        wait_ack(DOMAIN_CORE, 1'b0, 10 * core_period);
        bring_up_core(next_bin);
        scene.add_tracks(next_bin, next_bin + 40, 3.4, 0.8, 1.5);
      end
      if (board.status.size() != 0) error("a core reset gave a restart status record");
      dropped_minimum[0] = 1;
      dropped_minimum[1] = 1;

      // Merger: reset while stopped, then with a stop request during the reset
      for (int pass = 0; pass < 2; pass++) begin
        wait_frames(15);
        note($sformatf("reset of the merger domain %s", case_name[pass]));
        board.tolerate(now_bin() - 60, now_bin() + 12);
        reset_while_stopped(DOMAIN_MRG, pass == 0);
        if (mrg_valid !== 1'b0) error("mrg_valid is high after a merger reset with its gate closed");
        hold_ack(DOMAIN_MRG, 1'b1, 5 * 20 * core_period);
        set_stop(DOMAIN_MRG, 1'b0);
        wait_ack(DOMAIN_MRG, 1'b0, 10 * merger_period);
      end
      finish_run();
    endtask

    // Lets a link clock vanish at mid-frame and come back at mid-frame some frames later, out of step with the beat it lost
    task lose_link(int group, int lost_frames, bit with_request, output int lost_frame, output int back_frame);
      int domain;
      domain = group == 0 ? DOMAIN_FE0 : DOMAIN_FE1;
      lost_frame = link_frame[group] + 1;
      wait_beat(group, lost_frame, 8);
      link_enable[group] = 0;
      group_blocked[group] = 1;
      if (with_request) begin
        #(20 * core_period);
        set_stop(domain, 1'b1);
        wait_ack(domain, 1'b1, 30 * core_period);
      end
      back_frame = lost_frame + lost_frames;
      wait_beat(group, back_frame, 5);
      link_enable[group] = 1;

      // Without a stop the link cannot see the gap, and the marker that follows it is one framing error
      if (!with_request) expected_framing[group]++;
      if (with_request) begin
        hold_ack(domain, 1'b1, 3 * 20 * core_period);
        back_frame = link_frame[group] + 1;
        wait_beat(group, back_frame, 6);
        set_stop(domain, 1'b0);
        wait_ack(domain, 1'b0, 10 * link_period);
      end
      group_blocked[group] = 0;
    endtask

    // Lets a link clock vanish, and requests a stop that is acknowledged from the core side and ends while the clock
    // is still away. The link is held out of frame until the clock returns, out of step with the beat it lost.
    task lose_link_stopped_away(int group, int lost_frames, output int lost_frame, output int back_frame);
      int domain;
      domain = group == 0 ? DOMAIN_FE0 : DOMAIN_FE1;
      lost_frame = link_frame[group] + 1;
      wait_beat(group, lost_frame, 8);
      link_enable[group] = 0;
      group_blocked[group] = 1;
      #(20 * core_period);
      set_stop(domain, 1'b1);
      wait_ack(domain, 1'b1, 30 * core_period);
      hold_ack(domain, 1'b1, 20 * core_period);
      set_stop(domain, 1'b0);
      wait_ack(domain, 1'b0, 30 * core_period);
      back_frame = lost_frame + lost_frames;
      wait_beat(group, back_frame, 5);
      link_enable[group] = 1;
      group_blocked[group] = 0;
    endtask

    task run_link_loss();
      int first_bin;
      int lost_frame;
      int back_frame;
      int stop_frame;
      int resume_frame;
      ctf_command commands [$];
      ctf_frame frame;
      int index;
      int old_pedestal;
      int lost_beat;
      bring_up(PEDESTALS_SPARSE, 300.0, first_bin);
      scene.add_tracks(first_bin, first_bin + 230, 3.4, 0.8, 1.5);
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      wait_beat(0, first_bin + 15, 0);

      // Lost without a request, with an access during the outage
      note("clk_fe1 vanishes");
      fork
        lose_link(1, 10, 0, lost_frame, back_frame);
        begin
          wait_frames(4);
          commands.push_back(read_command(ADDRESS_GROUP_BASE + 256 + GROUP_THRESHOLD));
          run_commands(commands);
          commands.delete();
        end
      join
      add_outage("loss of link 1", 0, 1, bin_of(1, lost_frame), bin_of(1, lost_frame),
                 bin_of(1, back_frame + 1), bin_of(1, back_frame + 2));

      // Lost, then a stop request, acknowledged from the core side
      wait_frames(15);
      note("clk_fe1 vanishes and its stop is requested");
      lose_link(1, 8, 1, lost_frame, back_frame);
      add_outage("loss of link 1 with a stop", 0, 1, bin_of(1, lost_frame), bin_of(1, lost_frame),
                 bin_of(1, back_frame + 1), bin_of(1, back_frame + 2));

      // Lost, with a stop that ends before the clock returns: the link resumes out of frame, so the marker after
      // the return is no framing error
      wait_frames(15);
      note("clk_fe1 vanishes and its stop is requested and released before the clock returns");
      lose_link_stopped_away(1, 8, lost_frame, back_frame);
      add_outage("loss of link 1 with a stop that ended before the return", 0, 1, bin_of(1, lost_frame), bin_of(1, lost_frame),
                 bin_of(1, back_frame + 1), bin_of(1, back_frame + 2));

      // Lost while the core is stopped
      wait_frames(15);
      note("clk_fe1 vanishes while the core is stopped");
      stop_frame = link_frame[0] + 1;
      wait_beat(0, stop_frame, 8);
      set_stop(DOMAIN_CORE, 1'b1);
      wait_ack(DOMAIN_CORE, 1'b1, 80 * core_period);
      lose_link(1, 6, 1, lost_frame, back_frame);
      resume_frame = link_frame[0] + 1;
      wait_beat(0, resume_frame, 6);
      set_stop(DOMAIN_CORE, 1'b0);
      wait_ack(DOMAIN_CORE, 1'b0, 10 * core_period);
      count_restart();
      board.begin_segment(stop_frame + 3, settings);
      add_core_outage("stop of the core", stop_frame, resume_frame, 0);
      add_outage("loss of link 1 with the core stopped", 0, 1, bin_of(1, lost_frame), bin_of(1, lost_frame),
                 bin_of(1, back_frame + 1), bin_of(1, back_frame + 2));
      dropped_minimum[0] = 1;
      dropped_minimum[1] = -1;

      // A pedestal write to link 1, which then vanishes, and a core stop during the outage
      wait_frames(15);
      note("pedestal write to link 1, then clk_fe1 vanishes");
      old_pedestal = group_state[1].pedestal[DEAD_INDEX];
      commands.push_back(write_command(ADDRESS_GROUP_BASE + 256 + DEAD_INDEX, 77));
      for (int i = 0; i < 4; i++) commands.push_back(read_command(ADDRESS_GROUP_BASE + 256 + GROUP_THRESHOLD));
      frame = command_frame(commands, 1);
      foreach (commands[i]) begin
        commands[i].expect_error = -1;
        commands[i].check_data = 0;
      end
      index = place_frame(frame, 2);
      fork
        begin
          wait_beat(0, index + 1, 0);
          #(3 * core_period);
          lost_frame = link_frame[1];
          @(negedge link_source[1]);
          #0.05;
          link_enable[1] = 0;
          lost_beat = driven_beat[1];
          group_blocked[1] = 1;
        end
        wait_commands(commands, index, 40);
      join
      if (!commands[0].error && commands[0].result != 77) error($sformatf("the write to link 1 returned %0d", commands[0].result));
      for (int i = 1; i < commands.size(); i++) begin
        if (!commands[i].error) error($sformatf("read %0d of link 1 passed without its clock", i));
      end
      note($sformatf("the write that met the outage ended with error flag %0d", commands[0].error));
      stop_frame = link_frame[0] + 1;
      wait_beat(0, stop_frame, 8);
      set_stop(DOMAIN_CORE, 1'b1);
      wait_ack(DOMAIN_CORE, 1'b1, 80 * core_period);
      resume_frame = stop_frame + 4;
      wait_beat(0, resume_frame, 6);
      set_stop(DOMAIN_CORE, 1'b0);
      wait_ack(DOMAIN_CORE, 1'b0, 10 * core_period);
      count_restart();
      board.begin_segment(stop_frame + 3, settings);
      add_core_outage("stop of the core during the outage", stop_frame, resume_frame, 0);
      back_frame = link_frame[1] + 1;
      wait_beat(1, back_frame, (lost_beat + BEATS / 2) % BEATS);
      link_enable[1] = 1;
      group_blocked[1] = 0;
      expected_framing[1]++;
      add_outage("loss of link 1 after a write", 0, 1, bin_of(1, lost_frame - 1), bin_of(1, lost_frame),
                 bin_of(1, back_frame + 1), bin_of(1, back_frame + 2));
      wait_frames(3);
      commands.delete();
      commands.push_back(read_command(ADDRESS_GROUP_BASE + 256 + DEAD_INDEX));
      commands[0].expect_error = 0;
      run_commands(commands);
      if (commands[0].result != 77 && commands[0].result != old_pedestal) begin
        error($sformatf("the pedestal written during the outage reads %0d", commands[0].result));
      end
      commands.delete();
      commands.push_back(write_command(ADDRESS_GROUP_BASE + 256 + DEAD_INDEX, old_pedestal));
      run_commands(commands);
      finish_run();
      check_status();
    endtask

    task run_config();
      int first_bin;
      ctf_command commands [$];
      ctf_command second [$];
      ctf_frame frame;
      int index;
      int back_frame;
      bring_up(PEDESTALS_SPARSE, 300.0, first_bin);
      scene.add_tracks(first_bin, first_bin + 230, 3.4, 0.8, 1.5);
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      wait_beat(0, first_bin + 10, 0);

      // Read-back of the map during traffic
      note("register reads during traffic");
      for (int a = ADDRESS_ID; a <= ADDRESS_OFFSET1; a++) if (core_register_exists(a)) commands.push_back(read_command(a));
      for (int a = ADDRESS_BIN; a <= ADDRESS_CONFIG_BUSY; a++) commands.push_back(read_command(a));
      for (int g = 0; g < GROUPS; g++) begin
        commands.push_back(read_command(ADDRESS_GROUP_BASE + 256 * g + GROUP_THRESHOLD));
        commands.push_back(read_command(ADDRESS_GROUP_BASE + 256 * g + DEAD_INDEX));
        for (int p = 0; p < 6; p++) commands.push_back(read_command(ADDRESS_GROUP_BASE + 256 * g + random.below(DEAD_INDEX)));
      end
      run_commands(commands);
      commands.delete();

      // Read after write in one frame
      note("read after write");
      commands.push_back(write_command(ADDRESS_OFFSET0, (core_value[ADDRESS_OFFSET0] + 1) % PHASES));
      commands.push_back(read_command(ADDRESS_OFFSET0));
      commands.push_back(write_command(ADDRESS_OFFSET0, core_value[ADDRESS_OFFSET0]));
      commands.push_back(read_command(ADDRESS_OFFSET0));
      for (int g = 0; g < GROUPS; g++) begin
        int address;
        int old_value;
        address = ADDRESS_GROUP_BASE + 256 * g + DEAD_INDEX;
        old_value = group_state[g].pedestal[DEAD_INDEX];
        commands.push_back(write_command(address, 300 + g));
        commands.push_back(read_command(address));
        commands.push_back(write_command(address, old_value));
        commands.push_back(read_command(address));
      end
      commands.push_back(write_command(ADDRESS_PEAK_THRESHOLD, core_value[ADDRESS_PEAK_THRESHOLD]));
      commands.push_back(read_command(ADDRESS_PEAK_THRESHOLD));
      run_commands(commands);
      if (commands[1].result != (core_value[ADDRESS_OFFSET0] + 1) % PHASES) error("read after write of the offset gave the old value");
      commands.delete();

      // Out-of-range windows and lengths, unknown addresses, read-only registers, empty commands
      note("out-of-range writes and bad addresses");
      commands.push_back(write_command(ADDRESS_PAD_WINDOW, 32'h1D02));
      commands.push_back(write_command(ADDRESS_TIME_WINDOW, 32'h0307));
      commands.push_back(write_command(ADDRESS_TIME_WINDOW, 32'h0105));
      commands.push_back(write_command(ADDRESS_TIME_WINDOW, 32'h0001));
      commands.push_back(write_command(ADDRESS_MIN_LENGTH, 1));
      commands.push_back(write_command(ADDRESS_MIN_LENGTH, 9));
      commands.push_back(read_command(ADDRESS_PAD_WINDOW));
      commands.push_back(read_command(ADDRESS_TIME_WINDOW));
      commands.push_back(read_command(ADDRESS_MIN_LENGTH));
      commands.push_back(write_command(ADDRESS_ID, 1));
      commands.push_back(write_command(ADDRESS_BIN, 1));
      commands.push_back(write_command(ADDRESS_GROUP_BASE + GROUP_FRAMING, 1));
      commands.push_back(write_command(ADDRESS_OFFSET0, PHASES));
      commands.push_back(write_command(ADDRESS_OFFSET1, 31));
      commands.push_back(read_command(ADDRESS_OFFSET0));
      commands.push_back(read_command(ADDRESS_OFFSET1));
      begin
        ctf_command empty = new(OPERATION_NONE, ADDRESS_ID, 0);
        ctf_command other = new(3, ADDRESS_ID, 0);
        commands.push_back(empty);
        commands.push_back(other);
      end
      run_commands(commands);
      commands.delete();
      begin
        int unknown [$] = '{32'h0001, 32'h0016, 32'h001F, 32'h0029, 32'h0038, 32'h0047, 32'h004F, 32'h0057,
                            32'h005F, 32'h0100, 32'h1084, 32'h10FF, 32'h1184, 32'h1200, 32'hFFFF};
        foreach (unknown[i]) commands.push_back(read_command(unknown[i]));
        run_commands(commands);
        commands.delete();
      end

      // A wrong key is a framing error, and the next marker starts a frame
      note("wrong key and failed check");
      frame = new(FRAME_CUSTOM);
      for (int k = 0; k < BEATS; k++) begin
        frame.first[k] = 0;
        frame.beat[k] = {random.next(), 16'h0};
      end
      frame.beat[0] = CONFIG_KEY ^ 80'h1;
      index = place_frame(frame, 2);
      expected_framing[0]++;
      wait_beat(0, index + 3, 0);

      // A failed check drops the frame and counts it
      commands.push_back(read_command(ADDRESS_ID));
      commands.push_back(read_command(ADDRESS_BIN));
      frame = command_frame(commands, 0);
      frame.beat[BEATS - 1] ^= 80'h100;
      foreach (commands[i]) forbidden_tag[commands[i].tag] = 1;
      index = place_frame(frame, 2);
      expected_bad_check++;
      wait_beat(0, index + 8, 0);
      commands.delete();

      // A marker where none is due aborts the frame in progress, data or configuration, and the marker that was due
      // is then a second framing error. Both cost group 0 its bin.
      note("markers inside a data frame and a configuration frame");
      frame = new(FRAME_CUSTOM);
      frame.first[0] = 1;
      frame.first[4] = 1;
      index = place_frame(frame, 2);
      expected_framing[0] += 2;
      wait_beat(0, index + 3, 0);
      commands.push_back(read_command(ADDRESS_ID));
      commands.push_back(read_command(ADDRESS_BIN));
      frame = command_frame(commands, 0);
      frame.first[4] = 1;
      foreach (commands[i]) forbidden_tag[commands[i].tag] = 1;
      index = place_frame(frame, 2);
      expected_framing[0] += 2;
      wait_beat(0, index + 6, 0);
      commands.delete();

      // A frame that arrives while the last one still executes is dropped and counted
      note("configuration frame while busy");
      for (int i = 0; i < COMMANDS_PER_FRAME; i++) commands.push_back(read_command(ADDRESS_GROUP_BASE + 256 + GROUP_THRESHOLD));
      frame = command_frame(commands, 1);
      index = place_frame(frame, 2);
      second.push_back(read_command(ADDRESS_ID));
      frame = command_frame(second, 0);
      foreach (second[i]) forbidden_tag[second[i].tag] = 1;
      frame.index = index + 1;
      stream[0].place(frame);
      expected_busy_drop++;
      wait_beat(0, index + 1, 0);
      wait_commands(commands, index, 80);
      commands.delete();

      // Registers of a stopped link end with the error flag at once
      note("accesses to a stopped link");
      wait_frames(5);
      fork
        link_stop(1, 12);
        begin
          wait_frames(3);
          commands.push_back(read_command(ADDRESS_GROUP_BASE + 256 + GROUP_THRESHOLD));
          commands.push_back(write_command(ADDRESS_GROUP_BASE + 256 + DEAD_INDEX, 99));
          commands.push_back(read_command(ADDRESS_GROUP_BASE + GROUP_THRESHOLD));
          run_commands(commands);
          commands.delete();
        end
      join

      // A configuration frame cut short by the loss of clk_fe0 gives no record and no count. The link takes
      // beats 0 to 6, then beats 10 to 15 of a later frame, and the marker after them is a framing error.
      wait_frames(6);
      note("configuration frame cut short by the loss of clk_fe0");
      commands.push_back(write_command(ADDRESS_PEAK_THRESHOLD, core_value[ADDRESS_PEAK_THRESHOLD] + 1));
      commands.push_back(read_command(ADDRESS_ID));
      frame = command_frame(commands, 0);
      foreach (commands[i]) forbidden_tag[commands[i].tag] = 1;
      index = place_frame(frame, 2);
      wait_beat(0, index, 7);
      link_enable[0] = 0;
      group_blocked[0] = 1;
      back_frame = index + 5;
      wait_beat(0, back_frame, 10);
      link_enable[0] = 1;
      group_blocked[0] = 0;
      expected_framing[0]++;
      add_outage("loss of link 0 in a configuration frame", 1, 0, index + 1, index + 1, back_frame + 1, back_frame + 2);
      wait_frames(4);
      commands.delete();
      commands.push_back(read_command(ADDRESS_PEAK_THRESHOLD));
      run_commands(commands);
      commands.delete();
      finish_run();
    endtask

    // A track of the given slope in bins per row, crossing rows first_row to last_row
    function void add_slope_track(int bin, int slope, int first_row, int last_row);
      scene.add_track(bin, slope, random.span(4.0, 27.0), random.span(-0.8, 0.8), first_row, last_row, 260);
      scene.live(bin - 20, bin + 20);
    endfunction

    task run_asym();
      int first_bin;
      int straight_bin;
      int segment_start;
      int clean_bin;
      ctf_command commands [$];
      settings.dt_lo = -2;
      settings.dt_hi = 0;
      bring_up(PEDESTALS_SPARSE, 300.0, first_bin);

      // Window -2..0: tracks two bins earlier on each row, random tracks inside the window, and a track that ends on row 5
      for (int b = first_bin + 16; b < first_bin + 100; b += 6) add_slope_track(b, -2, 0, ROWS - 1);
      scene.add_track_set(first_bin + 16, first_bin + 100, 0.8, -1.8, 0.0, 1.2, 15, 0);
      clean_bin = first_bin + 130;
      add_slope_track(clean_bin, -1, 0, 5);
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      wait_beat(0, clean_bin + 30, 0);

      // Straight tracks in every bin while the window changes to 0..+2. Both windows link them alike, so the model
      // keeps the old one until they end, but a stage that takes up the new window must not meet claims left in
      // its table rows from eight bins before. At window -2..0 each stage waits for the one below to finish bin
      // T + 2, so the last stage runs well behind, and the tracks start 30 bins before the write.
      straight_bin = now_bin() + 3;
      for (int b = straight_bin; b < straight_bin + 50; b++) scene.add_track(b, 0.0, 3.0 + 6.0 * (b % 5), 0.0, 0, ROWS - 1, 260);
      scene.live(straight_bin - 2, straight_bin + 52);
      wait_beat(0, straight_bin + 30, 0);

      // Window 0..+2
      settings.dt_lo = 0;
      settings.dt_hi = 2;
      commands.delete();
      settings_commands(commands);
      run_commands(commands);
      segment_start = straight_bin + 56;
      board.begin_segment(segment_start, settings);
      for (int b = segment_start + 4; b < segment_start + 90; b += 6) add_slope_track(b, 2, 0, ROWS - 1);
      scene.add_track_set(segment_start + 4, segment_start + 90, 0.8, 0.0, 1.8, 1.2, 15, 0);
      clean_bin = segment_start + 115;
      add_slope_track(clean_bin, 1, 0, 5);
      wait_beat(0, clean_bin + 30, 0);

      // Window 0..0. Straight tracks in every bin fill slot 0 of every table row, so claims left in a row from eight
      // bins before would take their candidates away.
      settings.dt_lo = 0;
      settings.dt_hi = 0;
      commands.delete();
      settings_commands(commands);
      run_commands(commands);
      segment_start = now_bin() + 2;
      board.begin_segment(segment_start, settings);
      for (int b = segment_start + 4; b < segment_start + 44; b++) scene.add_track(b, 0.0, 3.0 + 6.0 * (b % 5), 0.0, 0, ROWS - 1, 260);
      scene.live(segment_start + 2, segment_start + 46);
      scene.add_track_set(segment_start + 4, segment_start + 40, 0.6, -0.2, 0.2, 1.2, 15, 0);
      wait_beat(0, segment_start + 70, 0);

      // Window +1..+1 with group 1 ahead, so stage 3 can take seed bin T once row 4 has closed T + 1 and before row 3
      // does. Tracks of slope 1 start in three bins of four, which leaves every fourth bin of each row empty.
      settings.dt_lo = 1;
      settings.dt_hi = 1;
      commands.delete();
      settings_commands(commands);
      run_commands(commands);
      segment_start = now_bin() + 2;
      board.begin_segment(segment_start, settings);
      for (int b = segment_start + 4; b < segment_start + 44; b++) begin
        if (b % 4 != 0) scene.add_track(b, 1.0, 3.0 + 6.0 * (b % 5), 0.0, 0, ROWS - 1, 260);
      end
      scene.live(segment_start + 2, segment_start + 54);
      wait_beat(0, segment_start + 80, 0);

      // Window +1..+2 with a track of slope 2 in every other bin. Each has a companion of slope 1 over rows 4 to 6
      // that ends on row 6 a bin after it and two pads off, so the companion's last cluster would match the
      // track's cluster on row 7 if the track had not claimed it from the bin before.
      settings.dt_lo = 1;
      settings.dt_hi = 2;
      commands.delete();
      settings_commands(commands);
      run_commands(commands);
      segment_start = now_bin() + 2;
      board.begin_segment(segment_start, settings);
      for (int b = segment_start + 4; b < segment_start + 44; b += 2) begin
        real pad;
        pad = 3.0 + 6.0 * ((b / 2) % 5);
        scene.add_track(b, 2.0, pad, 0.0, 0, ROWS - 1, 260);
        scene.add_track(b + 11, 1.0, pad + 2.0, 0.0, 4, 6, 260);
      end
      scene.live(segment_start + 2, segment_start + 62);
      wait_beat(0, segment_start + 90, 0);

      // Default window with the longest min_length
      settings.set_defaults();
      settings.min_length = 8;
      commands.delete();
      settings_commands(commands);
      run_commands(commands);
      segment_start = now_bin() + 2;
      board.begin_segment(segment_start, settings);
      scene.add_tracks(segment_start + 4, segment_start + 50, 3.4, 0.8, 1.5);
      finish_run();
      check_asym();
    endtask

    // The hand-made tracks must come out whole: eight rows for slopes of 2, rows 0 to 5 for the short one, eight
    // rows for the straight ones at window 0..0 and for those of slope 1 and 2 at windows 1..1 and 1..2, and rows 4
    // to 6 for the companions
    task check_asym();
      int whole [6];
      int straight;
      int sloped;
      int short_ones;
      int companions;
      straight = 0;
      sloped = 0;
      companions = 0;
      short_ones = 0;
      foreach (board.segment[s]) begin
        whole[s] = 0;
        for (int k = 0; k < STAGES; k++) begin
          foreach (board.segment[s].finder.tracklets[k].item[i]) begin
            ctf_tracklet entry = board.segment[s].finder.tracklets[k].item[i];
            int span;
            span = entry.last_bin - entry.first_bin;
            if (entry.first_row == 0 && entry.last_row == ROWS - 1 && (span == 14 || span == -14)) whole[s]++;
            if (entry.first_row == 0 && entry.last_row == 5 && s < 2) short_ones++;
            if (entry.first_row == 0 && entry.last_row == ROWS - 1 && span == 0 && s == 2) straight++;
            if (entry.first_row == 0 && entry.last_row == ROWS - 1 && span == 7 && s == 3) sloped++;
            if (entry.first_row == 4 && entry.last_row == 6 && span == 2 && s == 4) companions++;
          end
        end
      end
      note($sformatf("eight-row tracklets of slope 2: %0d with window -2..0, %0d with window 0..2; six-row tracklets: %0d",
                     whole[0], whole[1], short_ones));
      note($sformatf("eight-row tracklets: %0d straight at window 0..0, %0d of slope 1 at window 1..1, %0d of slope 2 at window 1..2; %0d companions on rows 4 to 6",
                     straight, sloped, whole[4], companions));
      if (whole[0] < 5 || whole[1] < 5) error("too few eight-row tracklets of slope 2 in the model");
      if (short_ones < 2) error("the tracks that end on row 5 gave no tracklet in the model");
      if (straight < 30) error("too few straight eight-row tracklets at window 0..0 in the model");
      if (sloped < 20) error("too few eight-row tracklets of slope 1 at window 1..1 in the model");
      if (whole[4] < 15 || companions < 15) error("too few tracks of slope 2 or companions at window 1..2 came out whole in the model");
    endtask

    task run_overflow();
      int first_bin;
      int burst_bin;
      int segment_start;
      int stop_bin;
      int release_bin;
      ctf_command commands [$];
      bring_up(PEDESTALS_SPARSE, 300.0, first_bin);
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      skips_allowed = 1;

      // Eleven and ten isolated peaks in one bin of one row
      scene.add_tracks(first_bin, first_bin + 10, 1.0, 0.8, 1.5);
      for (int p = 1; p < PADS; p += 3) scene.add_peak(first_bin + 30, 2, p, 200 + 7 * p);
      for (int p = 0; p < 30; p += 3) scene.add_peak(first_bin + 36, 5, p, 180 + 5 * p);

      // A track whose last cluster on row 7 holds more than 8191 counts, so its charge field saturates
      scene.add_track(first_bin + 44, 0.0, 16.0, 0.0, 0, ROWS - 2, 260);
      for (int dt = -1; dt <= 1; dt++) begin
        for (int dp = -1; dp <= 1; dp++) scene.add(first_bin + 44 + dt, ROWS - 1, 16 + dp, dt == 0 && dp == 0 ? 1000 : 915);
      end
      scene.live(first_bin + 40, first_bin + 48);
      wait_beat(0, first_bin + 60, 0);

      // Chain-table burst with the widest window: row 3 full in one bin, row 4 full in five bins, row 2 quiet
      settings.dt_lo = -2;
      settings.dt_hi = 2;
      commands.delete();
      settings_commands(commands);
      run_commands(commands);
      segment_start = now_bin() + 2;
      board.begin_segment(segment_start, settings);
      burst_bin = segment_start + 10;
      for (int i = 0; i < CLUSTERS_PER_BIN; i++) scene.add_peak(burst_bin, 3, 4 * i + 1, 240);
      for (int b = -2; b <= 2; b++) begin
        for (int i = 0; i < CLUSTERS_PER_BIN; i++) scene.add_peak(burst_bin + b, 4, 4 * i + ((b & 1) != 0 ? 2 : 0), 230 + 3 * i);
      end
      for (int i = 0; i < 6; i++) scene.add_track(burst_bin + random.span(-3.0, 3.0), random.span(-0.8, 0.8), random.span(2.0, 29.0),
                                                  random.span(-1.0, 1.0), 5, ROWS - 1, 250);
      wait_beat(0, burst_bin + 30, 0);

      // A merger stop longer than the buffer covers at the design point. With min_length 2 every stage from 1 up
      // sends tracklets, so each of them stalls on the full buffer and must skip. Stage 0 never sends one.
      settings.set_defaults();
      settings.min_length = 2;
      commands.delete();
      settings_commands(commands);
      run_commands(commands);
      segment_start = now_bin() + 2;
      board.begin_segment(segment_start, settings);
      scene.add_tracks(segment_start + 2, segment_start + 580, 3.4, 0.8, 1.5);
      wait_beat(0, segment_start + 20, 0);
      note("merger stop of 9,000 core cycles");
      stop_bin = now_bin();
      set_stop(DOMAIN_MRG, 1'b1);
      wait_ack(DOMAIN_MRG, 1'b1, 40 * merger_period);
      #(9000 * core_period);
      release_bin = now_bin();
      set_stop(DOMAIN_MRG, 1'b0);
      wait_ack(DOMAIN_MRG, 1'b0, 10 * merger_period);
      board.exclude(stop_bin, release_bin + 70);
      exact_counts = 1;
      finish_run();
      begin
        int skipped;
        skipped = 0;
        for (int k = 0; k < STAGES; k++) begin
          skipped += counter[ADDRESS_SKIPPED + k];
          if (k > 0 && counter[ADDRESS_SKIPPED + k] == 0) error($sformatf("stage %0d skipped no bin during a merger stop beyond the buffer's reach", k));
        end
        note($sformatf("%0d seed bins skipped during the merger stop", skipped));
      end
      for (int r = 0; r < ROWS; r++) if (board.model_overflow(r) > 0) note($sformatf("row %0d lost %0d clusters to overflow", r, board.model_overflow(r)));
      if (board.model_overflow(2) != 3 || board.model_overflow(5) != 2) error("the overflow case did not give 3 and 2 lost clusters in the model");
      begin
        int saturated;
        saturated = 0;
        foreach (board.segment[s]) begin
          foreach (board.segment[s].finder.tracklets[STAGES - 1].item[i]) begin
            if (board.segment[s].finder.tracklets[STAGES - 1].item[i].last_charge == 8191) saturated++;
          end
        end
        if (saturated == 0) error("the model has no tracklet whose last charge saturates");
      end
    endtask

    task run_stop_all();
      int first_bin;
      int stop_frame;
      int resume_frame;
      int dense_bin;
      int release_bin;
      logic [63:0] waiting;
      bring_up(PEDESTALS_SPARSE, 300.0, first_bin);
      scene.add_tracks(first_bin, first_bin + 90, 3.4, 0.8, 1.5);
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      wait_beat(0, first_bin + 20, 0);

      // Core, then both links; restart the links first
      note("stop of the core, then both links");
      stop_frame = link_frame[0] + 1;
      wait_beat(0, stop_frame, 8);
      set_stop(DOMAIN_CORE, 1'b1);
      wait_ack(DOMAIN_CORE, 1'b1, 80 * core_period);
      set_stop(DOMAIN_FE0, 1'b1);
      set_stop(DOMAIN_FE1, 1'b1);
      wait_ack(DOMAIN_FE0, 1'b1, 40 * link_period);
      wait_ack(DOMAIN_FE1, 1'b1, 40 * link_period);
      group_blocked[0] = 1;
      group_blocked[1] = 1;
      wait_frames(5);
      set_stop(DOMAIN_FE1, 1'b0);
      wait_ack(DOMAIN_FE1, 1'b0, 10 * link_period);
      set_stop(DOMAIN_FE0, 1'b0);
      wait_ack(DOMAIN_FE0, 1'b0, 10 * link_period);
      group_blocked[0] = 0;
      group_blocked[1] = 0;
      resume_frame = link_frame[0] + 1;
      wait_beat(0, resume_frame, 6);
      set_stop(DOMAIN_CORE, 1'b0);
      wait_ack(DOMAIN_CORE, 1'b0, 10 * core_period);
      count_restart();
      board.begin_segment(stop_frame + 3, settings);
      add_core_outage("stop of everything", stop_frame, resume_frame, 0);
      dropped_minimum[0] = 1;
      dropped_minimum[1] = 1;

      // A merger stop while the merger holds mrg_ready low
      wait_frames(25);
      note("merger stop with mrg_ready low");
      ready_mode = READY_LOW;
      wait (mrg_valid === 1'b1);
      #1.0;
      waiting = mrg_data;
      set_stop(DOMAIN_MRG, 1'b1);
      wait_ack(DOMAIN_MRG, 1'b1, 40 * merger_period);
      if (mrg_valid !== 1'b1 || mrg_data !== waiting) error("the waiting record changed during the merger stop");
      wait_frames(5);
      set_stop(DOMAIN_MRG, 1'b0);
      wait_ack(DOMAIN_MRG, 1'b0, 10 * merger_period);
      ready_mode = READY_RANDOM;

      // Merger stopped until the buffer is full, then a core stop
      wait_frames(20);
      note("merger stopped until the buffer is full, then a core stop");
      set_stop(DOMAIN_MRG, 1'b1);
      wait_ack(DOMAIN_MRG, 1'b1, 40 * merger_period);
      dense_bin = now_bin() + 2;
      scene.add_track_set(dense_bin, dense_bin + 80, 8.0, -0.8, 0.8, 1.5, 100, 3);
      wait_beat(0, dense_bin + 110, 0);
      stop_frame = link_frame[0] + 1;
      wait_beat(0, stop_frame, 8);
      set_stop(DOMAIN_CORE, 1'b1);
      wait_ack(DOMAIN_CORE, 1'b1, 200 * core_period);
      resume_frame = stop_frame + 4;
      wait_beat(0, resume_frame, 6);
      set_stop(DOMAIN_CORE, 1'b0);
      wait_ack(DOMAIN_CORE, 1'b0, 10 * core_period);
      count_restart();
      board.begin_segment(stop_frame + 3, settings);
      add_core_outage("core stop with the buffer full", stop_frame, resume_frame, 0);
      release_bin = now_bin();
      set_stop(DOMAIN_MRG, 1'b0);
      wait_ack(DOMAIN_MRG, 1'b0, 10 * merger_period);
      board.exclude(dense_bin - 5, release_bin + 70);
      skips_allowed = 1;
      exact_counts = 0;

      // Three core stops back to back with stage 1 at its skip limit and no cluster on row 0. At window -2..+2
      // stage 1 reads at least 4 pairs of 40 candidates, one a cycle, for each seed bin while rows 1 and 2 are full,
      // so it falls to the skip limit of 56 bins and its done bin is then at least 57 bins old. Stage 0, which has
      // no seed, waits for table room up to that bin plus 6, at least 50 bins old. A drain starts no new pair, and
      // each restart closes a gap of 6 bins, so every stop ages both stages by 6 while they have only the few
      // cycles from a restart to the next request. After the third restart stage 0's next seed bins are well over
      // 56 bins old; the plan's rule skips such a bin and counts it, also when it holds no seed.
      wait_beat(0, release_bin + 75, 0);
      note("three core stops back to back with stage 1 at its skip limit");
      settings.dt_lo = -2;
      settings.dt_hi = 2;
      begin
        ctf_command commands [$];
        int values [int];
        int heavy_bin;
        int skipped_before;
        settings_commands(commands);
        run_commands(commands);
        board.begin_segment(now_bin() + 2, settings);
        heavy_bin = now_bin() + 6;
        for (int b = heavy_bin; b < heavy_bin + 130; b++) begin
          for (int i = 0; i < CLUSTERS_PER_BIN; i++) begin
            scene.add_peak(b, 1, 4 * i + ((b & 1) != 0 ? 2 : 0), 230 + 3 * i);
            scene.add_peak(b, 2, 4 * i + ((b & 1) != 0 ? 2 : 0), 233 + 3 * i);
          end
        end
        wait_beat(0, heavy_bin + 75, 0);
        read_registers('{ADDRESS_SKIPPED}, values);
        skipped_before = values[ADDRESS_SKIPPED];
        core_stops_back_to_back(3, 2, stop_frame, resume_frame);
        add_core_outage("three core stops back to back", stop_frame, resume_frame, 0);
        finish_run();
        note($sformatf("stage 0 skipped %0d seed bins during the stops back to back", counter[ADDRESS_SKIPPED] - skipped_before));
        if (skipped_before < 0 || counter[ADDRESS_SKIPPED] - skipped_before < 1) begin
          error("stage 0 skipped no seed bin after three core restarts back to back with stage 1 at its skip limit");
        end
      end
      check_status();
    endtask

    task run_core_phase();
      int first_bin;
      int stop_frame;
      int resume_frame;
      int resume_beat;
      link_jitter_ps = 150;
      bring_up(PEDESTALS_SPARSE, 300.0, first_bin);
      scene.add_tracks(first_bin, first_bin + 320, 3.4, 0.8, 1.5);
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      wait_beat(0, first_bin + 25, 0);

      // A stop of 1,010 core periods: the phase keeps counting, so frames bind as before
      note("core stop of 1,010 periods");
      core_stop(0, 1010 * core_period, stop_frame, resume_frame);
      resume_beat = driven_beat[0];
      add_core_outage("stop of 1,010 periods", stop_frame, resume_frame, resume_beat >= 3 && resume_beat <= 12);
      wait_frames(4);
      check_phases();

      // Short stops whose restart falls on every part of a frame, so that a marker meets the end of the restart gap
      for (int step = 0; step < 9; step++) begin
        wait_frames(6);
        core_stop(0, 400.0 + 22.2 * step, stop_frame, resume_frame);
        resume_beat = driven_beat[0];
        add_core_outage($sformatf("stop %0d of the sweep", step), stop_frame, resume_frame, resume_beat >= 3 && resume_beat <= 12);
      end

      // A stop that leaves a stale frame in each FIFO; only frames after the restart count
      wait_frames(30);
      note("core stop with a stale frame in the FIFOs");
      core_stop(4, 0.0, stop_frame, resume_frame);
      add_core_outage("stop with a stale frame", stop_frame, resume_frame, 1);
      dropped_minimum[0] = 1;
      dropped_minimum[1] = 1;
      finish_run();
      check_status();
    endtask

    // A core stop requested in a configuration frame of counter reads, right after a bin of row 5 with ten
    // clusters. The row counts the two past the eighth when the next bin closes, which is the last close before
    // the gate, and the drain holds the frame's commands until the restart.
    task run_stop_overflow_read();
      int first_bin;
      int stop_frame;
      int resume_frame;
      int checked;
      ctf_command commands [$];
      ctf_frame frame;
      bring_up(PEDESTALS_SPARSE, 300.0, first_bin);
      ready_mode = READY_ALWAYS;
      stop_frame = now_bin() + 6;
      resume_frame = stop_frame + 4;
      for (int p = 1; p < 30; p += 3) scene.add_peak(stop_frame - 1, 5, p, 200 + 7 * p);
      scene.add_tracks(resume_frame + 8, resume_frame + 60, 2.5, 0.8, 1.5);

      // The restart count tells which reads ran after the restart
      commands.push_back(read_command(ADDRESS_RESTARTS));
      for (int i = 1; i < COMMANDS_PER_FRAME; i++) commands.push_back(read_command(ADDRESS_OVERFLOW + 5));
      frame = command_frame(commands, 1);
      frame.index = stop_frame;
      stream[0].place(frame);

      note("core stop requested in a configuration frame of counter reads");
      wait_beat(0, stop_frame, 12);
      set_stop(DOMAIN_CORE, 1'b1);
      wait_ack(DOMAIN_CORE, 1'b1, 80 * core_period);
      wait_beat(0, resume_frame, 6);
      set_stop(DOMAIN_CORE, 1'b0);
      wait_ack(DOMAIN_CORE, 1'b0, 10 * core_period);
      count_restart();
      board.begin_segment(stop_frame + 3, settings);
      add_core_outage("stop in a configuration frame", stop_frame, resume_frame, 0);
      dropped_minimum[0] = 1;
      dropped_minimum[1] = 1;
      wait_commands(commands, stop_frame, 40);

      // The gate closes with every row engine idle, so a read after the restart sees the bin's two lost clusters
      checked = 0;
      if (commands[0].done && commands[0].result == 1) begin
        for (int i = 1; i < commands.size(); i++) begin
          checked++;
          if (commands[i].result != 2) begin
            error($sformatf("read %0d of the overflow counter of row 5 after the core restart gave %0d; the two clusters lost in the bin before the stop must be counted before the core's gate closes",
                            i, commands[i].result));
          end
        end
      end
      note($sformatf("the restart count read %0d, and %0d overflow reads ran after the restart", commands[0].result, checked));
      if (checked == 0) error("no overflow read of row 5 ran after the core restart, so the part checked nothing");
      finish_run();
      check_status();
      if (board.model_overflow(5) != 2) error($sformatf("the model counts %0d clusters lost on row 5, expected 2", board.model_overflow(5)));
    endtask

    // One write to a pedestal of link 1, with rst_fe1_n asserted offset_ns after the command beat is driven
    // (offset_ns < 0: no reset). Returns the command and the time of the assertion.
    task write_under_reset(real offset_ns, output ctf_command command, output real beat_ns, output real reset_ns);
      ctf_command commands [$];
      ctf_frame frame;
      int index;
      command = write_command(ADDRESS_GROUP_BASE + 256 + random.below(DEAD_INDEX), random.between(1, 1023));
      commands.push_back(command);
      frame = command_frame(commands, 1);
      command.expect_error = -1;
      command.check_data = 0;
      index = place_frame(frame, 2);
      wait_beat(0, index, 1);
      beat_ns = $realtime;
      reset_ns = -1.0;
      if (offset_ns >= 0.0) begin
        #(offset_ns);
        reset_ns = $realtime;
        set_reset(DOMAIN_FE1, 1'b0);
        #200.0;
        set_reset(DOMAIN_FE1, 1'b1);
      end
      wait_commands(commands, index, 40);
      if (reset_ns >= 0.0) begin
        ctf_ingest_state cleared = new();
        stream[1].set_belief(cleared);
        group_state[1].clear();
      end
    endtask

    task run_ack_reset();
      ctf_command command;
      real beat_ns;
      real reset_ns;
      real answer_ns;
      int tries;
      int landed;
      int flagged;
      int passed;
      real first_pass;
      real offset [int];
      int flag [int];
      release_all(300.0);
      ready_mode = READY_ALWAYS;
      wait_frames(4);

      // Undisturbed access, to find how long the answer takes to reach the merger port
      write_under_reset(-1.0, command, beat_ns, reset_ns);
      if (!command.done || command.error || command.result != command.data) begin
        error($sformatf("undisturbed write to %h ended with error flag %0d and data %h", command.address, command.error, command.result));
        return;
      end
      answer_ns = command.done_ns - beat_ns;
      tries = $rtoi(answer_ns / (core_period / 2.0)) + 2;
      note($sformatf("the answer reaches the merger port %0.1f ns after the command beat; %0d tries", answer_ns, tries));
      wait_frames(2);

      // The reset steps across the access half a core cycle at a time, from the command beat to past the record.
      // The first resets end before the command is issued, the next ones end the access with the error flag and
      // the last ones let it pass, so the sweep has crossed the cycle in which the answer is taken when a pass
      // follows a flagged try. The tries within a core cycle before that pass met the answer on its way in.
      flagged = 0;
      passed = 0;
      first_pass = -1.0;
      for (int step = 0; step < tries; step++) begin
        offset[step] = step * core_period / 2.0;
        write_under_reset(offset[step], command, beat_ns, reset_ns);
        flag[step] = command.done ? int'(command.error) : -1;
        if (!command.done) continue;
        if (command.error) begin
          flagged++;
        end else begin
          passed++;
          if (first_pass < 0.0 && flagged > 0) first_pass = offset[step];
          if (command.result != command.data) begin
            error($sformatf("write of %0d to %h cut by rst_fe1_n %0.1f ns after its command beat ended with the error flag clear and data %0d; an access cut by its link's reset must end with the error flag and data 0, or with the value written",
                            command.data, command.address, reset_ns - beat_ns, command.result));
          end
        end
        wait_frames(3);
      end
      landed = 0;
      foreach (offset[step]) if (flag[step] >= 0 && offset[step] >= first_pass - core_period && offset[step] <= first_pass) landed++;
      note($sformatf("%0d tries: %0d ended with the error flag, %0d without; %0d fell within a core cycle before the first pass after a flagged try (%0.1f ns after the command beat)",
                     tries, flagged, passed, landed, first_pass));
      if (first_pass < 0.0 || landed < 2) error("the resets of link 1 did not cross the cycle in which the core takes the answer");
      if (pending.size() != 0) error($sformatf("%0d commands still wait for a read-back", pending.size()));
    endtask

    // Configuration frames whose key is followed by idle link cycles, so that command 1 is late
    task run_config_late_key();
      ctf_command commands [$];
      int bad_check;
      int idle [3] = '{6, 11, 16};
      release_all(300.0);
      ready_mode = READY_ALWAYS;
      wait_frames(4);
      commands.push_back(read_command(ADDRESS_GROUP_BASE + GROUP_BAD_CONFIG));
      commands[0].expect_value(0, 0);
      run_commands(commands);
      bad_check = int'(commands[0].result);
      foreach (idle[i]) begin
        ctf_frame frame;
        int index;
        int executed;
        commands.delete();
        for (int k = 0; k < COMMANDS_PER_FRAME; k++) commands.push_back(read_command(ADDRESS_ID));
        frame = command_frame(commands, 0);
        foreach (commands[k]) watched_tag[commands[k].tag] = 0;
        index = place_frame(frame, 2);
        repeat (idle[i]) gap_position[0].push_back(index * BEATS + 1);
        wait_beat(0, index + 10, 0);
        executed = 0;
        foreach (commands[k]) begin
          executed += watched_tag[commands[k].tag];
          watched_tag.delete(commands[k].tag);
        end
        if (executed != 0) begin
          error($sformatf("configuration frame with %0d idle link cycles between its key and command 1 gave %0d read-back records; a word more than 4 core cycles late must drop the frame",
                          idle[i], executed));
        end

        // A frame without the gap still executes, and the dropped frame was not counted as a failed check
        commands.delete();
        commands.push_back(read_command(ADDRESS_ID));
        commands.push_back(read_command(ADDRESS_GROUP_BASE + GROUP_BAD_CONFIG));
        commands[1].expect_error = 0;
        run_commands(commands);
        if (commands[1].done && commands[1].result != bad_check) begin
          error($sformatf("failed-check count (group register 083) moved from %0d to %0d after a frame with a late command", bad_check, commands[1].result));
          bad_check = int'(commands[1].result);
        end
      end
      if (pending.size() != 0) error($sformatf("%0d commands still wait for a read-back", pending.size()));
    endtask

    // Model bin of a core bin, taken as the one nearest to the given model bin
    function int model_bin_near(int core_bin, int near_bin);
      int relative;
      relative = (core_bin - board.segment[board.segment.size() - 1].delta - near_bin) & 255;
      if (relative >= 128) relative -= 256;
      return near_bin + relative;
    endfunction

    // Received tracklets with a first or last cluster on the given rows in model bins low to high
    function int tracklets_in_bins(int first_row, int last_row, int low, int high, string reason);
      int found;
      found = 0;
      for (int k = 0; k < STAGES; k++) begin
        foreach (board.tracklet[k].word[i]) begin
          logic [63:0] word;
          int row [2];
          int bin [2];
          word = board.tracklet[k].word[i];
          row[0] = int'(word[61:59]);
          row[1] = int'(word[58:56]);
          bin[0] = model_bin_near(int'(word[55:48]), low);
          bin[1] = bin[0] + signed_field(int'(word[47:43]), 5);
          for (int end_index = 0; end_index < 2; end_index++) begin
            if (row[end_index] >= first_row && row[end_index] <= last_row && bin[end_index] >= low && bin[end_index] <= high) begin
              found++;
              if (found <= 3) error($sformatf("stage %0d sent %s with a cluster of row %0d in model bin %0d; %s",
                                              k, record_text(word), row[end_index], bin[end_index], reason));
              break;
            end
          end
        end
      end
      return found;
    endfunction

    // Each link loses its clock 0 to 3 link cycles after a marker and gets it back on its old grid whole bins later
    task run_link_loss_marker();
      int first_bin;
      int lost_group [$];
      int lost_bin [$];
      int back_bin [$];
      bring_up(PEDESTALS_SPARSE, 300.0, first_bin);
      scene.add_tracks(first_bin, first_bin + 110, 3.4, 0.8, 1.5);
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      wait_beat(0, first_bin + 10, 0);
      for (int loss = 0; loss < 4; loss++) begin
        int group;
        int after;
        int outage_bins;
        int lost_frame;
        int back_frame;
        group = loss % 2;
        after = loss;
        outage_bins = random.between(2, 6);
        lost_frame = link_frame[group] + 1;
        back_frame = lost_frame + outage_bins;

        // Straight tracks over all rows next to the return, where a stale frame would give the lost rows clusters
        add_slope_track(bin_of(group, back_frame) + 1, 0, 0, ROWS - 1);
        add_slope_track(bin_of(group, back_frame) + 2, 0, 0, ROWS - 1);
        note($sformatf("clk_fe%0d stops %0d link cycles after the marker of frame %0d and returns %0d bins later",
                       group, after, lost_frame, outage_bins));

        // The clock is low when the next beat has just been driven, so its last rising edge sampled beat `after`
        wait_beat(group, lost_frame, after + 1);
        link_enable[group] = 0;
        group_blocked[group] = 1;
        wait_beat(group, back_frame, after + 1);
        link_enable[group] = 1;
        group_blocked[group] = 0;

        // The link sees beats on its old grid and may count the marker after the return as a framing error or not.
        // The frame before the lost one ended less than five link cycles before the stop, so it may be aborted too.
        framing_slack[group]++;
        add_outage($sformatf("loss of link %0d after marker", group), group == 0, group == 1,
                   bin_of(group, lost_frame - 1), bin_of(group, lost_frame), bin_of(group, back_frame + 1), bin_of(group, back_frame + 2));
        lost_group.push_back(group);
        lost_bin.push_back(bin_of(group, lost_frame));
        back_bin.push_back(bin_of(group, back_frame));
        wait_frames(14);
      end
      finish_run();

      // From the lost frame's bin to the frame in which the clock returns the lost rows have no frame, so no
      // cluster of theirs lies in those bins
      foreach (lost_group[i]) begin
        void'(tracklets_in_bins(ROWS_PER_GROUP * lost_group[i], ROWS_PER_GROUP * lost_group[i] + ROWS_PER_GROUP - 1,
                                lost_bin[i], back_bin[i],
                                $sformatf("link %0d lost its clock after the marker of model bin %0d and got it back in bin %0d, so no frame of it may be bound in between",
                                          lost_group[i], lost_bin[i], back_bin[i])));
      end
    endtask

    // A core stop requested during rst_core_n, held 3 to 30 bins after the release
    task run_stop_in_reset();
      ctf_command commands [$];
      int phase [GROUPS];
      int cycles;
      int hold;
      int reset_frame;
      int resume_frame;
      real release_ns;
      real open_ns;
      release_all(300.0);
      ready_mode = READY_ALWAYS;
      wait_frames(4);
      commands.push_back(read_command(ADDRESS_PHASE0));
      commands.push_back(read_command(ADDRESS_PHASE1));
      run_commands(commands);
      for (int g = 0; g < GROUPS; g++) phase[g] = int'(commands[g].result);

      // Releasing a whole number of core cycles after the first release keeps the synchronizers' timing, and a
      // count congruent to group 0's phase puts its markers at phase 0, so group phase 10 at the reset offset
      cycles = $rtoi(($realtime + 300.0 - core_release_ns) / core_period) + 1;
      cycles += (phase[0] - cycles % PHASES + PHASES) % PHASES;
      release_ns = core_release_ns + cycles * core_period;
      #(release_ns - 200.0 - random.span(0.0, 60.0) - $realtime);

      // Tracks only in frames that start after the assertion, so nothing from before the reset reaches the merger
      reset_frame = driven_frame[0];
      hold = random.between(3, 30);
      scene.add_tracks(reset_frame + 2, reset_frame + hold + 50, 3.4, 0.8, 1.5);
      for (int b = reset_frame + 2; b <= reset_frame + 4; b++) add_slope_track(b, 0, 0, ROWS - 1);
      board.begin_segment(reset_frame + 1, settings);
      note($sformatf("rst_core_n asserted in frame %0d, stop requested during it, released after %0d core cycles, held %0d bins",
                     reset_frame, cycles, hold));
      set_reset(DOMAIN_CORE, 1'b0);
      #(random.span(1.0, 100.0));
      set_stop(DOMAIN_CORE, 1'b1);
      #(release_ns - $realtime);
      set_reset(DOMAIN_CORE, 1'b1);
      core_release_ns = $realtime;
      core_defaults();
      wait_ack(DOMAIN_CORE, 1'b1, 20 * core_period);
      wait_frames(hold);
      resume_frame = link_frame[0];
      wait_beat(0, resume_frame, 6);
      set_stop(DOMAIN_CORE, 1'b0);
      wait_ack(DOMAIN_CORE, 1'b0, 10 * core_period);
      open_ns = $realtime;
      if (driven_frame[0] != resume_frame) error("bench schedule: stop_ack_core fell after the next marker was driven");
      add_core_outage("stop requested during the core reset", reset_frame, resume_frame, 0);
      dropped_minimum[0] = 1;
      dropped_minimum[1] = 1;

      // The opening is a plain start: no restart, no status record, no gap
      wait_frames(4);
      commands.delete();
      commands.push_back(read_command(ADDRESS_RESTARTS));
      commands.push_back(read_command(ADDRESS_PHASE0));
      commands.push_back(read_command(ADDRESS_PHASE1));
      run_commands(commands);
      if (commands[0].result != 0) error($sformatf("core restarts read %0d after a stop requested during rst_core_n", commands[0].result));
      for (int g = 0; g < GROUPS; g++) begin
        int expected;
        int moved;
        expected = (phase[g] - phase[0] + PHASES) % PHASES;
        moved = (int'(commands[1 + g].result) - expected + PHASES) % PHASES;
        if (moved > 1 && moved < PHASES - 1) begin
          error($sformatf("bench schedule: group %0d's marker phase reads %0d after the release, expected %0d", g, commands[1 + g].result, expected));
        end
      end
      foreach (board.status[i]) error($sformatf("a stop requested during rst_core_n gave a status record: %s", record_text(board.status[i])));
      core_release_ns = open_ns;
      finish_run();
      void'(tracklets_in_bins(0, ROWS - 1, reset_frame + 1, resume_frame + 1,
                              $sformatf("the core's gate opened in model bin %0d, so only frames sampled after it may be bound", resume_frame)));
    endtask

    // Empty-bin counters of both groups
    task read_empty(ref int count [GROUPS]);
      int values [int];
      read_registers('{ADDRESS_EMPTY0, ADDRESS_EMPTY0 + 1}, values);
      for (int g = 0; g < GROUPS; g++) count[g] = values[ADDRESS_EMPTY0 + g];
    endtask

    // Link resets in mid-traffic, each released so that a later marker is sampled on the given rising edge of the
    // link clock after the release. That frame must be bound and processed, so a reset leaves empty only the bins
    // from the one it cut to the one before the marker.
    task run_link_reset_first_beat();
      int edge_plan [12] = '{4, 5, 6, 7, 4, 5, 6, 9, 4, 5, 6, 12};
      int resets;
      int first_bin;
      int empty [GROUPS];
      int lost_total;
      int lost_at [int];
      int tried_at [int];
      string summary;
      resets = 2 * $size(edge_plan);
      bring_up(PEDESTALS_SPARSE, 300.0, first_bin);
      scene.add_tracks(first_bin, first_bin + 10 * resets + 20, 3.4, 0.8, 1.5);
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      wait_beat(0, first_bin + 10, 0);
      read_empty(empty);
      lost_total = 0;
      for (int i = 0; i < resets; i++) begin
        ctf_ingest_state cleared = new();
        int group;
        int domain;
        int marker_edge;
        int slot;
        int assert_beat;
        int reset_frame;
        int marker_frame;
        int count [GROUPS];
        int expected [GROUPS];
        real phase;
        real minimum_ns;
        real release_at;
        real latest;
        real assert_at;
        real start_ns;
        group = i % 2;
        domain = group == 0 ? DOMAIN_FE0 : DOMAIN_FE1;
        marker_edge = edge_plan[i / 2];

        // Each of edges 4 to 6 comes three times on each link, and its six releases fall in six slots of the link cycle
        slot = (i / 2) / 4 * 2 + group;
        phase = 0.08 + 0.84 * (slot + random.uniform()) / 6.0;

        // Positions count link cycles from the negedge that drives beat 0 of the reset frame. The marker of frame
        // m is sampled at (m - reset_frame) * 16 + 0.5 and the release lies marker_edge - 1 + phase cycles before
        // it. The assertion comes at beat 10 or later, ten link cycles after the last beat of the frame before, which
        // the core has then read, so only the frame in progress is cut.
        minimum_ns = 201.0 + random.span(0.0, 40.0);
        reset_frame = link_frame[group] + 1;
        marker_frame = reset_frame;
        do begin
          marker_frame++;
          release_at = (marker_frame - reset_frame) * BEATS + 0.5 - (marker_edge - 1) - phase;
        end while ((release_at - 10.1) * link_period < minimum_ns);
        latest = release_at - minimum_ns / link_period;
        if (latest > 15.8) latest = 15.8;
        assert_at = random.span(10.1, latest);
        assert_beat = $rtoi($floor(assert_at));
        if (assert_at - assert_beat < 0.02) assert_at += 0.02;

        // Straight tracks over all rows, so that the bin after the marker's carries clusters of the reset rows
        add_slope_track(bin_of(group, marker_frame) + 1, 0, 0, ROWS - 1);
        add_slope_track(bin_of(group, marker_frame) + 2, 0, 0, ROWS - 1);
        note($sformatf("reset %0d of link %0d: asserted at beat %0d of frame %0d, held %0.1f ns, released %0.2f link cycles before edge 1, marker of frame %0d on edge %0d",
                       i, group, assert_beat, reset_frame, (release_at - assert_at) * link_period, phase, marker_frame, marker_edge));

        wait_beat(group, reset_frame, assert_beat);
        start_ns = $realtime - 0.05 - assert_beat * link_period;
        #(start_ns + assert_at * link_period - $realtime);
        set_reset(domain, 1'b0);
        #(start_ns + release_at * link_period - $realtime);
        set_reset(domain, 1'b1);
        stream[group].set_belief(cleared);
        group_state[group].clear();
        add_outage($sformatf("reset %0d of link %0d", i, group), group == 0, group == 1,
                   bin_of(group, reset_frame), bin_of(group, reset_frame), bin_of(group, marker_frame), bin_of(group, marker_frame));

        // Between two reads the counters grow by the bins of the reset and by the bin of one configuration frame
        wait_beat(group, marker_frame + 2, 0);
        read_empty(count);
        for (int g = 0; g < GROUPS; g++) expected[g] = (g == 0 ? 1 : 0) + (g == group ? marker_frame - reset_frame : 0);
        if (!tried_at.exists(marker_edge)) begin
          tried_at[marker_edge] = 0;
          lost_at[marker_edge] = 0;
        end
        tried_at[marker_edge]++;
        for (int g = 0; g < GROUPS; g++) begin
          if (count[g] < 0 || empty[g] < 0) begin
            error($sformatf("empty-bin counter of group %0d could not be read after reset %0d", g, i));
          end else if (count[g] - empty[g] != expected[g]) begin
            if (g == group && count[g] - empty[g] == expected[g] + 1) begin
              lost_total++;
              lost_at[marker_edge]++;
              error($sformatf("reset %0d of link %0d: the frame whose marker came on link edge %0d after the release was not bound (group %0d counts %0d empty bins, expected %0d)",
                              i, group, marker_edge, g, count[g] - empty[g], expected[g]));
            end else begin
              error($sformatf("reset %0d of link %0d: group %0d counts %0d empty bins, expected %0d", i, group, g,
                              count[g] - empty[g], expected[g]));
            end
          end
        end
        empty = count;
      end

      summary = "";
      foreach (tried_at[marker_edge]) summary = {summary, $sformatf(", edge %0d: %0d of %0d", marker_edge, lost_at[marker_edge], tried_at[marker_edge])};
      note($sformatf("%0d of %0d link resets lost the frame of their first marker%s", lost_total, resets, summary));
      finish_run();
    endtask

  endclass

  ctf_sequences sequences;

  // Run state: settings, expectations, scene, streams and scoreboard, the same at time 0 and before a folded part
  function automatic void fresh_run_state();
    for (int g = 0; g < GROUPS; g++) begin
      group_state[g] = new();
      group_blocked[g] = 0;
      expected_framing[g] = 0;
      framing_slack[g] = 0;
      dropped_minimum[g] = 0;
      phase_seen[g] = 0;
      gap_position[g].delete();
    end
    expected_bad_check = 0;
    expected_busy_drop = 0;
    expected_restarts = 0;
    restart_gaps.delete();
    exact_counts = 1;
    skips_allowed = 0;
    current_shift = 0;
    core_release_ns = 0.0;
    counters_read_ns = 0.0;
    next_tag = 0;
    pending.delete();
    forbidden_tag.delete();
    optional_tag.delete();
    watched_tag.delete();
    counter.delete();
    ready_mode = READY_LOW;
    ready_percent = 100;
    settings = new();
    sequences.core_defaults();
    scene = new(1400, random);
    scene.dead[ROWS_PER_GROUP - 1][DEAD_PAD] = 1;
    scene.dead[ROWS - 1][DEAD_PAD] = 1;
    stream[0] = new(0, scene, random);
    stream[1] = new(1, scene, random);
    board = new(stream[0], stream[1]);
  endfunction

  // The sign-off takes twelve runs, so these hosts carry the later runs as further parts. Each part starts with
  // a reset of every domain and a fresh run state, and every name still runs alone.
  function automatic void run_parts(string name, ref string parts [$]);
    parts.push_back(name);
    case (name)
      "config": begin
        parts.push_back("ack_reset");
        parts.push_back("config_late_key");
      end
      "reset_alone": parts.push_back("link_reset_first_beat");
      "link_loss": parts.push_back("link_loss_marker");
      "reset_stopped": parts.push_back("stop_in_reset");
      "stop_restart": parts.push_back("stall_last_stage");
      "core_phase": parts.push_back("stop_overflow_read");
      default: ;
    endcase
  endfunction

  task automatic run_part(string name);
    case (name)
      "workload": sequences.run_workload(0);
      "wide": sequences.run_workload(1);
      "stop_restart": sequences.run_stop_restart();
      "reset_alone": sequences.run_reset_alone();
      "reset_min": sequences.run_reset_min();
      "reset_stopped": sequences.run_reset_stopped();
      "link_loss": sequences.run_link_loss();
      "config": sequences.run_config();
      "asym": sequences.run_asym();
      "overflow": sequences.run_overflow();
      "stop_all": sequences.run_stop_all();
      "core_phase": sequences.run_core_phase();
      "ack_reset": sequences.run_ack_reset();
      "config_late_key": sequences.run_config_late_key();
      "link_loss_marker": sequences.run_link_loss_marker();
      "stop_in_reset": sequences.run_stop_in_reset();
      "link_reset_first_beat": sequences.run_link_reset_first_beat();
      "stall_last_stage": sequences.run_stall_last_stage();
      "stop_overflow_read": sequences.run_stop_overflow_read();
      default: error($sformatf("no run named %s", name));
    endcase
  endtask

  // A folded part must find every stop request low and both link clocks running, as at time 0
  function automatic void check_idle_ports(string name);
    if ({stop_req_core, stop_req_fe0, stop_req_fe1, stop_req_mrg} !== 4'b0) error($sformatf("bench schedule: a stop request is still high before part %s", name));
    if (!link_enable[0] || !link_enable[1]) error($sformatf("bench schedule: a link clock is still off before part %s", name));
  endfunction

  // Run selection
  initial begin
    string parts [$];
    errors = 0;
    clocks_started = 0;
    seed = 1;
    test = "workload";
    core_period = 9.98;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    restart_slack = 0;
    void'($value$plusargs("restart_slack=%d", restart_slack));
    link_period = core_period * 1.25;
    merger_period = core_period * 1.25;
    random = new(seed);
    jitter_random = new(seed + 1000);
    // In asym, group 1's frames come seven core cycles ahead of group 0's
    group_lead = test == "asym" ? 7 : 0;
    link_phase[0] = 1.3 + random.span(0.0, 0.5) + group_lead * core_period;
    link_phase[1] = 4.1 + random.span(0.0, 0.5);
    merger_phase = 7.7;
    link_jitter_ps = 0;
    link_enable[0] = 1;
    link_enable[1] = 1;
    for (int g = 0; g < GROUPS; g++) begin
      link_frame[g] = 0;
      link_beat[g] = 0;
      driven_frame[g] = -1;
      driven_beat[g] = BEATS - 1;
      link_valid[g] = 0;
      link_first[g] = 0;
      link_data[g] = '0;
    end
    for (int d = 0; d < 4; d++) begin
      x_armed[d] = 0;
      reset_seen[d] = 0;
      released_cycles[d] = 0;
    end
    pass_cycles = 0;
    unknown_reports = 0;
    last_valid = 0;
    last_ready = 0;
    last_data = '0;
    merger_reset_seen = 0;
    records_taken = 0;
    tracklets_taken = 0;
    last_tracklet_ns = 0.0;
    pass_driven = 0;
    pass_count_in = 0;
    pass_count_out = 0;
    pass_word = 0;
    pass_errors = 0;
    pass_sent[0] = '0;
    pass_sent[1] = '0;
    stop_req_core = 1'b0;
    stop_req_fe0 = 1'b0;
    stop_req_fe1 = 1'b0;
    stop_req_mrg = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b1;
    rst_fe0_n = 1'b1;
    rst_fe1_n = 1'b1;
    rst_mrg_n = 1'b1;
    sequences = new();
    fresh_run_state();
    watchdog_ns = 600000.0;
    if (test == "overflow") watchdog_ns = 900000.0;
    note($sformatf("run %s, seed %0d, core period %0.3f ns", test, seed, core_period));
    sequences.start_clocks();
    fork
      begin
        #(watchdog_ns);
        error($sformatf("watchdog: run %s did not end within %0.0f ns", test, watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    run_parts(test, parts);
    foreach (parts[i]) begin
      int errors_before;

      // Clock counts, pass-through, X checks and the merger handshake run on across parts
      if (i > 0) begin
        check_idle_ports(parts[i]);
        fresh_run_state();
        note($sformatf("part %0d of run %s: %s", i + 1, test, parts[i]));
      end
      errors_before = errors;
      run_part(parts[i]);
      if (parts.size() > 1) note($sformatf("part %s: %0d errors", parts[i], errors - errors_before));
    end
    note($sformatf("%0d records taken, %0d errors, %0.0f core cycles", records_taken, errors, $realtime / core_period));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
