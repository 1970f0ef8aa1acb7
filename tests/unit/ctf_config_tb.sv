// Unit test of the configuration unit with a model of both link sides
`timescale 1ns / 1ps

module ctf_config_tb;
  import ctf_pkg::*;

  // Clocks: core and two link clocks that can stop
  logic clk = 1'b0;
  logic [GROUPS-1:0] fe_clk = '0;
  logic [GROUPS-1:0] fe_running = '1;

  always #5 clk = ~clk;

  always begin
    #6.25;
    if (fe_running[0]) begin
      fe_clk[0] = ~fe_clk[0];
    end
  end

  always begin
    #6.15;
    if (fe_running[1]) begin
      fe_clk[1] = ~fe_clk[1];
    end
  end

  // Resets and peer clears, as the top connects them
  logic rst_pin_n;
  logic rst_n;
  logic [GROUPS-1:0] link_rst_pin_n;
  logic [GROUPS-1:0] link_rst_n;
  logic [GROUPS-1:0] fe_clear_n;
  logic [GROUPS-1:0] core_clear_n;

  ctf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  // Device under test
  logic                     drain = 1'b0;
  logic                     clean;
  logic                     cfg_valid = 1'b0;
  logic [1:0]               cfg_kind = WORD_DATA;
  logic [BEAT_W-1:0]        cfg_data = '0;
  logic [SAMPLE_W-1:0]      peak_threshold;
  logic signed [5:0]        pad_lo;
  logic signed [5:0]        pad_hi;
  logic signed [2:0]        dt_lo;
  logic signed [2:0]        dt_hi;
  logic [3:0]               min_length;
  logic [GROUPS-1:0][4:0]   group_offset;
  logic [BIN_W-1:0]         bin_now = 8'hA5;
  logic [GROUPS-1:0][4:0]   marker_phase = {5'd19, 5'd7};
  logic [GROUPS-1:0][15:0]  empty_count = {16'h2222, 16'h1111};
  logic [GROUPS-1:0][15:0]  aborted_count = {16'h4444, 16'h3333};
  logic [15:0]              restart_count = 16'h0055;
  logic [ROWS-1:0][15:0]    overflow_count;
  logic [STAGES-1:0][15:0]  skipped_count;
  logic [STAGES-1:0][31:0]  stage_bins;
  logic [STAGES-1:0][31:0]  stage_busy;
  logic [STAGES-1:0][31:0]  tracklet_count;
  logic [GROUPS-1:0]        link_present = '1;
  logic [GROUPS-1:0]        fe_stopped = '0;
  logic [GROUPS-1:0][1:0]   req_tag;
  logic [GROUPS-1:0]        req_write;
  logic [GROUPS-1:0][7:0]   req_addr;
  logic [GROUPS-1:0][31:0]  req_wdata;
  logic [GROUPS-1:0][1:0]   ack_tag;
  logic [GROUPS-1:0][31:0]  ack_rdata;
  logic                     readback_valid;
  logic [63:0]              readback_data;
  logic                     readback_ready = 1'b1;

  for (genvar r = 0; r < ROWS; r++) begin : g_rows
    assign overflow_count[r] = 16'h3000 + 16'(r);
  end

  for (genvar k = 0; k < STAGES; k++) begin : g_stages
    assign skipped_count[k] = 16'h4000 + 16'(k);
    assign stage_bins[k] = 32'h5000_0000 + 32'(k);
    assign stage_busy[k] = 32'h6000_0000 + 32'(k);
    assign tracklet_count[k] = 32'h7000_0000 + 32'(k);
  end

  ctf_config dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .drain          (drain),
    .clean          (clean),
    .cfg_valid      (cfg_valid),
    .cfg_kind       (cfg_kind),
    .cfg_data       (cfg_data),
    .peak_threshold (peak_threshold),
    .pad_lo         (pad_lo),
    .pad_hi         (pad_hi),
    .dt_lo          (dt_lo),
    .dt_hi          (dt_hi),
    .min_length     (min_length),
    .group_offset   (group_offset),
    .bin_now        (bin_now),
    .marker_phase   (marker_phase),
    .empty_count    (empty_count),
    .aborted_count  (aborted_count),
    .restart_count  (restart_count),
    .overflow_count (overflow_count),
    .skipped_count  (skipped_count),
    .stage_bins     (stage_bins),
    .stage_busy     (stage_busy),
    .tracklet_count (tracklet_count),
    .link_present   (link_present),
    .fe_stopped     (fe_stopped),
    .fe_clear_n     (fe_clear_n),
    .req_tag        (req_tag),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_tag        (ack_tag),
    .ack_rdata      (ack_rdata),
    .readback_valid (readback_valid),
    .readback_data  (readback_data),
    .readback_ready (readback_ready)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // Link side model: registers, request synchronizer and answer
  logic [9:0] link_registers [GROUPS][129];
  int         answer_delay [GROUPS];

  function automatic logic [31:0] read_only_value(input int g, input logic [7:0] offset);
    return 32'h0000_0100 * (g + 1) + {24'd0, offset};
  endfunction

  for (genvar g = 0; g < GROUPS; g++) begin : g_link
    logic [1:0] req_seen;
    logic       channel_rst_n;
    logic       accessed;

    ctf_reset_sync u_link_reset (
      .clk       (fe_clk[g]),
      .rst_in_n  (link_rst_pin_n[g]),
      .test_mode (1'b0),
      .rst_out_n (link_rst_n[g])
    );

    ctf_reset_sync u_clear_core (
      .clk       (clk),
      .rst_in_n  (link_rst_n[g]),
      .test_mode (1'b0),
      .rst_out_n (fe_clear_n[g])
    );

    ctf_reset_sync u_clear_link (
      .clk       (fe_clk[g]),
      .rst_in_n  (rst_n),
      .test_mode (1'b0),
      .rst_out_n (core_clear_n[g])
    );

    assign channel_rst_n = link_rst_n[g] & core_clear_n[g];

    ctf_sync_bus #(.WIDTH(2)) u_req_sync (
      .clk   (fe_clk[g]),
      .rst_n (channel_rst_n),
      .d     (req_tag[g]),
      .q     (req_seen)
    );

    always @(negedge link_rst_n[g]) begin
      for (int i = 0; i < 129; i++) begin
        link_registers[g][i] = '0;
      end
    end

    always @(posedge fe_clk[g] or negedge channel_rst_n) begin
      if (!channel_rst_n) begin
        ack_tag[g] <= 2'b00;
        ack_rdata[g] <= '0;
        accessed <= 1'b0;
      end else if (req_seen != ack_tag[g]) begin
        if (answer_delay[g] > 0) begin
          answer_delay[g]--;
        end else if (!accessed) begin
          if (req_write[g] && req_addr[g] <= GREG_THRESHOLD) begin
            link_registers[g][req_addr[g]] = req_wdata[g][9:0];
          end
          if (req_addr[g] <= GREG_THRESHOLD) begin
            ack_rdata[g] <= {22'd0, link_registers[g][req_addr[g]]};
          end else if (req_addr[g] <= GREG_BAD_CONFIG) begin
            ack_rdata[g] <= read_only_value(g, req_addr[g]);
          end else begin
            ack_rdata[g] <= '0;
          end
          accessed <= 1'b1;
        end else begin
          ack_tag[g] <= req_seen;
          accessed <= 1'b0;
        end
      end
    end

    // Tag moves in Gray steps, fields change only on an idle channel
    logic [1:0]  last_tag;
    logic [40:0] last_fields;

    always @(posedge clk) begin
      if (fe_clear_n[g] && rst_n) begin
        if (req_tag[g] != last_tag && $countones(req_tag[g] ^ last_tag) != 1) begin
          fail($sformatf("group %0d tag jumped from %b to %b", g, last_tag, req_tag[g]));
        end
        if ({req_write[g], req_addr[g], req_wdata[g]} != last_fields && ack_tag[g] != req_tag[g]) begin
          fail($sformatf("group %0d request fields changed during an access", g));
        end
      end
      last_tag <= req_tag[g];
      last_fields <= {req_write[g], req_addr[g], req_wdata[g]};
    end
  end

  // Reference model
  typedef struct packed {
    logic [1:0]  op;
    logic [7:0]  tag;
    logic [15:0] address;
    logic [31:0] data;
  } command_t;

  typedef struct packed {
    logic        error;
    logic [7:0]  tag;
    logic [15:0] address;
    logic [31:0] data;
  } record_t;

  logic [9:0] model_peak = 10'd20;
  logic [4:0] model_pad_lo = 5'h1E;
  logic [4:0] model_pad_hi = 5'd2;
  logic [2:0] model_dt_lo = 3'h7;
  logic [2:0] model_dt_hi = 3'd1;
  logic [3:0] model_length = 4'd3;
  logic [4:0] model_offset [GROUPS] = '{5'd10, 5'd10};
  int         model_busy_drops = 0;
  logic [9:0] model_group [GROUPS][129];
  logic       model_timeout [GROUPS] = '{1'b0, 1'b0};

  record_t expected [$];

  function automatic logic [31:0] core_read(input logic [7:0] offset, output logic known);
    known = 1'b1;
    case (offset)
      8'h00: return ID_VALUE;
      8'h10: return {22'd0, model_peak};
      8'h11: return {19'd0, model_pad_hi, 3'd0, model_pad_lo};
      8'h12: return {21'd0, model_dt_hi, 5'd0, model_dt_lo};
      8'h13: return {28'd0, model_length};
      8'h14: return {27'd0, model_offset[0]};
      8'h15: return {27'd0, model_offset[1]};
      8'h20: return {24'd0, bin_now};
      8'h21: return {27'd0, marker_phase[0]};
      8'h22: return {27'd0, marker_phase[1]};
      8'h23: return {16'd0, empty_count[0]};
      8'h24: return {16'd0, empty_count[1]};
      8'h25: return {16'd0, aborted_count[0]};
      8'h26: return {16'd0, aborted_count[1]};
      8'h27: return {16'd0, restart_count};
      8'h28: return 32'(model_busy_drops);
      default: begin
        if (offset >= 8'h30 && offset < 8'h30 + 8'(ROWS)) begin
          return {16'd0, overflow_count[offset - 8'h30]};
        end
        if (offset >= 8'h40 && offset < 8'h40 + 8'(STAGES)) begin
          return {16'd0, skipped_count[offset - 8'h40]};
        end
        if (offset >= 8'h48 && offset < 8'h48 + 8'(STAGES)) begin
          return stage_bins[offset - 8'h48];
        end
        if (offset >= 8'h50 && offset < 8'h50 + 8'(STAGES)) begin
          return stage_busy[offset - 8'h50];
        end
        if (offset >= 8'h58 && offset < 8'h58 + 8'(STAGES)) begin
          return tracklet_count[offset - 8'h58];
        end
        known = 1'b0;
        return '0;
      end
    endcase
  endfunction

  // Predicts the record of one command and applies it to the model
  function automatic logic predict(input command_t command, output record_t record);
    logic [7:0] offset;
    logic       write;
    logic       known;
    int         g;
    record.tag = command.tag;
    record.address = command.address;
    record.error = 1'b0;
    record.data = '0;
    offset = command.address[7:0];
    write = (command.op == OP_WRITE);
    if (command.op != OP_WRITE && command.op != OP_READ) begin
      return 1'b0;
    end
    if (command.address[15:9] == 7'b0001_000) begin
      g = int'(command.address[8]);
      if (offset > 8'h83 || (write && offset > 8'h80) || fe_stopped[g] || !link_present[g]
          || !link_rst_pin_n[g] || model_timeout[g]) begin
        record.error = 1'b1;
      end else begin
        if (write) begin
          model_group[g][offset] = command.data[9:0];
        end
        if (offset <= 8'h80) begin
          record.data = {22'd0, model_group[g][offset]};
        end else begin
          record.data = read_only_value(g, offset);
        end
      end
    end else if (command.address[15:8] != 8'h00) begin
      record.error = 1'b1;
    end else if (!write) begin
      record.data = core_read(offset, known);
      record.error = !known;
      if (!known) begin
        record.data = '0;
      end
    end else begin
      record.error = 1'b0;
      case (offset)
        8'h10: begin
          model_peak = command.data[9:0];
        end
        8'h11: begin
          if ($signed(command.data[4:0]) <= $signed(command.data[12:8])) begin
            model_pad_lo = command.data[4:0];
            model_pad_hi = command.data[12:8];
          end else begin
            record.error = 1'b1;
          end
        end
        8'h12: begin
          if ($signed(command.data[2:0]) >= -3'sd2 && $signed(command.data[10:8]) <= 3'sd2
              && $signed(command.data[2:0]) <= $signed(command.data[10:8])) begin
            model_dt_lo = command.data[2:0];
            model_dt_hi = command.data[10:8];
          end else begin
            record.error = 1'b1;
          end
        end
        8'h13: begin
          if (command.data[3:0] >= 4'd2 && command.data[3:0] <= 4'd8) begin
            model_length = command.data[3:0];
          end else begin
            record.error = 1'b1;
          end
        end
        8'h14, 8'h15: begin
          if (command.data[4:0] < 5'(PHASES)) begin
            model_offset[offset[0]] = command.data[4:0];
          end else begin
            record.error = 1'b1;
          end
        end
        default: begin
          record.error = 1'b1;
        end
      endcase
      if (!record.error) begin
        record.data = core_read(offset, known);
      end
    end
    return 1'b1;
  endfunction

  // Feed side: configuration words
  int gap_max = 0;

  task automatic send_word(input logic [1:0] kind, input logic [BEAT_W-1:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_kind = kind;
    cfg_data = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_kind = logic'($urandom_range(0, 1)) ? WORD_DATA : WORD_MARKER;
    cfg_data = BEAT_W'({$urandom, $urandom, $urandom});
    repeat ($urandom_range(0, gap_max)) @(negedge clk);
  endtask

  function automatic logic [BEAT_W-1:0] command_beat(input command_t command);
    return {command.op, command.tag, 6'd0, command.address, 16'd0, command.data};
  endfunction

  task automatic send_frame(input command_t commands [COMMANDS_PER_FRAME], input logic check_passed,
                            input logic executes);
    record_t record;
    for (int i = 0; i < COMMANDS_PER_FRAME; i++) begin
      send_word(WORD_COMMAND, command_beat(commands[i]));
    end
    if (executes) begin
      for (int i = 0; i < COMMANDS_PER_FRAME; i++) begin
        if (predict(commands[i], record)) begin
          expected.push_back(record);
        end
      end
    end
    send_word(WORD_CONFIG_END, BEAT_W'({$urandom, $urandom, 15'($urandom), check_passed}));
  endtask

  task automatic wait_done();
    int cycles;
    cycles = 0;
    while ((expected.size() != 0 || dut.busy) && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= 20000) begin
      fail($sformatf("frame did not finish, %0d records outstanding, state %0d remaining %0d collected %0d", expected.size(), dut.state, dut.remaining, dut.collected));
      expected.delete();
    end
    repeat (3) @(posedge clk);
  endtask

  // Read-back checks
  int     records = 0;
  logic   held = 1'b0;
  logic [63:0] held_data;
  longint last_record_cycle = 0;
  longint cycle = 0;
  int offset_errors = 0;

  always @(posedge clk) begin
    cycle++;
    if (held && (!readback_valid || readback_data != held_data)) begin
      fail("read-back record changed before it was taken");
    end
    held = readback_valid && !readback_ready;
    held_data = readback_data;
    if (readback_valid && readback_ready) begin
      records++;
      last_record_cycle = cycle;
      if (readback_data[61] && readback_data[47:33] == 15'h000A) begin
        offset_errors++;
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected record %h", readback_data));
      end else begin
        record_t want;
        want = expected.pop_front();
        if (readback_data != {KIND_READBACK, want.error, 5'd0, want.tag, want.address, want.data}) begin
          fail($sformatf("record %h, expected error %b tag %h address %h data %h", readback_data,
                         want.error, want.tag, want.address, want.data));
        end
      end
    end
  end

  // Backpressure
  int ready_percent = 100;

  always @(negedge clk) begin
    readback_ready = ($urandom_range(1, 100) <= ready_percent);
  end

  // Command helpers
  int next_tag = 1;

  function automatic command_t make(input logic [1:0] op, input logic [15:0] address,
                                    input logic [31:0] data = 32'd0);
    command_t command;
    command.op = op;
    command.tag = 8'(next_tag);
    next_tag = next_tag + 1;
    command.address = address;
    command.data = data;
    return command;
  endfunction

  command_t frame [COMMANDS_PER_FRAME];

  task automatic fill_reads(input logic [15:0] addresses [COMMANDS_PER_FRAME]);
    for (int i = 0; i < COMMANDS_PER_FRAME; i++) begin
      frame[i] = make(OP_READ, addresses[i]);
    end
  endtask

  task automatic check_outputs();
    if (peak_threshold !== model_peak || pad_lo !== 6'($signed(model_pad_lo))
        || pad_hi !== 6'($signed(model_pad_hi)) || dt_lo !== model_dt_lo || dt_hi !== model_dt_hi
        || min_length !== model_length || group_offset[0] !== model_offset[0]
        || group_offset[1] !== model_offset[1]) begin
      fail("configuration outputs differ from the registers");
    end
  endtask

  task automatic link_reset(input int g, input int length);
    link_rst_pin_n[g] = 1'b0;
    for (int i = 0; i < 129; i++) begin
      model_group[g][i] = '0;
    end
    #(length);
    link_rst_pin_n[g] = 1'b1;
    wait (fe_clear_n[g]);
    repeat (4) @(posedge clk);
  endtask

  // Random frame, with commands that the model can always predict
  task automatic random_frame();
    logic [15:0] address;
    logic [1:0]  op;
    logic [31:0] data;
    for (int i = 0; i < COMMANDS_PER_FRAME; i++) begin
      case ($urandom_range(0, 5))
        0: address = 16'h0010 + 16'($urandom_range(0, 5));
        1: address = 16'($urandom_range(0, 16'h60));
        2: address = 16'h1000 + 16'($urandom_range(0, 16'h84));
        3: address = 16'h1100 + 16'($urandom_range(0, 16'h84));
        4: address = 16'h1000 + 16'($urandom_range(0, 4));
        default: address = 16'($urandom);
      endcase
      op = 2'($urandom_range(0, 3));
      data = $urandom;
      if ($urandom_range(0, 1) == 0) begin
        data = {16'd0, 3'd0, 5'($urandom_range(0, 31)), 5'd0, 3'($urandom_range(0, 7))};
      end
      frame[i] = make(op, address, data);
    end
  endtask

  initial begin
    // Resets asserted at time zero, as an edge, so every clear sees them
    rst_pin_n = '0;
    link_rst_pin_n = '0;
    for (int g = 0; g < GROUPS; g++) begin
      answer_delay[g] = 0;
      for (int i = 0; i < 129; i++) begin
        model_group[g][i] = '0;
        link_registers[g][i] = '0;
      end
    end
    #200;
    rst_pin_n = 1'b1;
    link_rst_pin_n = '1;
    wait (rst_n && (&fe_clear_n));
    repeat (5) @(posedge clk);
    check_outputs();
    if ($isunknown({clean, readback_valid, req_tag, req_write, req_addr, req_wdata})) begin
      fail("control outputs unknown after reset");
    end

    // Reset values and status inputs
    $display("%0t %s", $time, "Reset values and status inputs");
    fill_reads('{16'h0000, 16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0014, 16'h0015,
                 16'h0020, 16'h0021, 16'h0022, 16'h0023, 16'h0024, 16'h0025, 16'h0026});
    frame[12] = make(OP_NONE, 16'h0010);
    frame[13] = make(2'd3, 16'h0010);
    send_frame(frame, 1'b1, 1'b1);
    wait_done();
    fill_reads('{16'h0027, 16'h0028, 16'h0030, 16'h0037, 16'h0040, 16'h0046, 16'h0048,
                 16'h004E, 16'h0050, 16'h0056, 16'h0058, 16'h005E, 16'h0033, 16'h0044});
    send_frame(frame, 1'b1, 1'b1);
    wait_done();

    // Addresses outside the map and writes to read-only registers
    $display("%0t %s", $time, "Addresses outside the map and writes to read-only registers");
    fill_reads('{16'h0001, 16'h0016, 16'h0029, 16'h0047, 16'h004F, 16'h0057, 16'h005F,
                 16'h0060, 16'h0100, 16'h1084, 16'h10FF, 16'h1200, 16'hFFFF, 16'h0038});
    send_frame(frame, 1'b1, 1'b1);
    wait_done();
    frame[0] = make(OP_WRITE, 16'h0000, 32'h1);
    frame[1] = make(OP_WRITE, 16'h0020, 32'h1);
    frame[2] = make(OP_WRITE, 16'h0028, 32'h1);
    frame[3] = make(OP_WRITE, 16'h0030, 32'h1);
    frame[4] = make(OP_WRITE, 16'h005E, 32'h1);
    frame[5] = make(OP_WRITE, 16'h1081, 32'h1);
    frame[6] = make(OP_WRITE, 16'h1183, 32'h1);
    frame[7] = make(OP_WRITE, 16'h1090, 32'h1);
    frame[8] = make(OP_READ, 16'h1081);
    frame[9] = make(OP_READ, 16'h1182);
    frame[10] = make(OP_READ, 16'h1183);
    frame[11] = make(OP_READ, 16'h0000);
    frame[12] = make(OP_WRITE, 16'h0040, 32'h1);
    frame[13] = make(OP_WRITE, 16'h2000, 32'h1);
    send_frame(frame, 1'b1, 1'b1);
    wait_done();

    // Writes, range checks and a read after each write in the same frame
    $display("%0t %s", $time, "Writes, range checks and a read after each write in the same frame");
    frame[0] = make(OP_WRITE, 16'h0010, 32'hFFFF_FFFF);
    frame[1] = make(OP_READ, 16'h0010);
    frame[2] = make(OP_WRITE, 16'h0011, 32'h0000_0F10);
    frame[3] = make(OP_WRITE, 16'h0011, 32'h0000_0203);
    frame[4] = make(OP_READ, 16'h0011);
    frame[5] = make(OP_WRITE, 16'h0012, 32'h0000_0206);
    frame[6] = make(OP_WRITE, 16'h0012, 32'h0000_0005);
    frame[7] = make(OP_WRITE, 16'h0012, 32'h0000_0300);
    frame[8] = make(OP_WRITE, 16'h0012, 32'h0000_0001);
    frame[9] = make(OP_READ, 16'h0012);
    frame[10] = make(OP_WRITE, 16'h0013, 32'h0000_0001);
    frame[11] = make(OP_WRITE, 16'h0013, 32'h0000_0009);
    frame[12] = make(OP_WRITE, 16'h0013, 32'hFFFF_FFF8);
    frame[13] = make(OP_READ, 16'h0013);
    send_frame(frame, 1'b1, 1'b1);
    wait_done();
    check_outputs();
    frame[0] = make(OP_WRITE, 16'h0013, 32'h2);
    frame[1] = make(OP_WRITE, 16'h0014, 32'd19);
    frame[2] = make(OP_WRITE, 16'h0015, 32'd0);
    frame[3] = make(OP_WRITE, 16'h0011, 32'h0000_0000);
    frame[4] = make(OP_WRITE, 16'h0012, 32'h0000_0202);
    frame[5] = make(OP_WRITE, 16'h0012, 32'h0000_0606);
    frame[6] = make(OP_READ, 16'h0012);
    frame[7] = make(OP_WRITE, 16'h0011, 32'h0000_1F1F);
    frame[8] = make(OP_READ, 16'h0011);
    frame[9] = make(OP_READ, 16'h0013);
    frame[10] = make(OP_READ, 16'h0014);
    frame[11] = make(OP_READ, 16'h0015);
    frame[12] = make(OP_WRITE, 16'h0010, 32'd0);
    frame[13] = make(OP_READ, 16'h0010);
    send_frame(frame, 1'b1, 1'b1);
    wait_done();
    check_outputs();

    // Offsets take 0 to 19, and 20 to 31 give the error flag with the register kept
    $display("%0t %s", $time, "Offsets of 20 to 31 refused");
    offset_errors = 0;
    frame[0] = make(OP_WRITE, 16'h0014, 32'd20);
    frame[1] = make(OP_READ, 16'h0014);
    frame[2] = make(OP_WRITE, 16'h0014, 32'd31);
    frame[3] = make(OP_WRITE, 16'h0015, 32'd25);
    frame[4] = make(OP_READ, 16'h0015);
    frame[5] = make(OP_WRITE, 16'h0015, 32'd19);
    frame[6] = make(OP_WRITE, 16'h0014, 32'd0);
    frame[7] = make(OP_WRITE, 16'h0014, 32'd21);
    frame[8] = make(OP_READ, 16'h0014);
    frame[9] = make(OP_READ, 16'h0015);
    frame[10] = make(OP_WRITE, 16'h0015, 32'd20);
    frame[11] = make(OP_WRITE, 16'h0014, 32'd10);
    frame[12] = make(OP_WRITE, 16'h0015, 32'd10);
    frame[13] = make(OP_READ, 16'h0015);
    send_frame(frame, 1'b1, 1'b1);
    wait_done();
    check_outputs();
    if (offset_errors != 5) begin
      fail($sformatf("%0d offset writes gave the error flag, expected 5", offset_errors));
    end

    // Group registers over the request channels
    $display("%0t %s", $time, "Group registers over the request channels");
    for (int i = 0; i < COMMANDS_PER_FRAME; i++) begin
      logic [15:0] address;
      address = {7'b0001_000, 1'(i % 2), 8'(i * 9)};
      frame[i] = (i < 7) ? make(OP_WRITE, address, $urandom) : make(OP_READ, {address[15:8], 8'((i - 7) * 9)});
    end
    frame[12] = make(OP_WRITE, 16'h1080, 32'h3FF);
    frame[13] = make(OP_READ, 16'h1180);
    send_frame(frame, 1'b1, 1'b1);
    wait_done();
    fill_reads('{16'h1081, 16'h1082, 16'h1083, 16'h1181, 16'h1182, 16'h1183, 16'h1080,
                 16'h1000, 16'h1012, 16'h1109, 16'h111B, 16'h1084, 16'h1184, 16'h107F});
    send_frame(frame, 1'b1, 1'b1);
    wait_done();

    // Errors at once: stopped, absent and in reset
    $display("%0t %s", $time, "Errors at once: stopped, absent and in reset");
    fe_stopped[1] = 1'b1;
    fill_reads('{16'h1100, 16'h1000, 16'h1180, 16'h1080, 16'h1181, 16'h1081, 16'h1100,
                 16'h1001, 16'h1102, 16'h1003, 16'h1104, 16'h1005, 16'h1106, 16'h1007});
    frame[6] = make(OP_WRITE, 16'h1100, 32'h155);
    send_frame(frame, 1'b1, 1'b1);
    wait_done();
    fe_stopped[1] = 1'b0;
    link_present[0] = 1'b0;
    send_frame(frame, 1'b1, 1'b1);
    wait_done();
    link_present[0] = 1'b1;
    link_rst_pin_n[1] = 1'b0;
    for (int i = 0; i < 129; i++) begin
      model_group[1][i] = '0;
    end
    repeat (5) @(posedge clk);
    send_frame(frame, 1'b1, 1'b1);
    wait_done();
    link_rst_pin_n[1] = 1'b1;
    wait (fe_clear_n[1]);
    repeat (4) @(posedge clk);

    // Time-out on a stopped link clock, then the late answer is discarded
    $display("%0t %s", $time, "Time-out on a stopped link clock, then the late answer is discarded");
    frame[0] = make(OP_WRITE, 16'h1105, 32'h0AA);
    frame[1] = make(OP_READ, 16'h1105);
    frame[2] = make(OP_READ, 16'h1003);
    for (int i = 3; i < COMMANDS_PER_FRAME; i++) begin
      frame[i] = make(OP_NONE, 16'h0);
    end
    send_frame(frame, 1'b1, 1'b1);
    wait_done();
    fe_running[1] = 1'b0;
    model_timeout[1] = 1'b1;
    frame[0] = make(OP_READ, 16'h1105);
    frame[1] = make(OP_READ, 16'h1106);
    frame[2] = make(OP_READ, 16'h0010);
    send_frame(frame, 1'b1, 1'b1);
    begin
      longint start;
      wait (expected.size() == 3);
      start = cycle;
      wait (expected.size() == 2);
      if (cycle - start < 64 || cycle - start > 80) begin
        fail($sformatf("time-out took %0d cycles", cycle - start));
      end
    end
    wait_done();
    model_timeout[1] = 1'b0;
    fe_running[1] = 1'b1;
    repeat (40) @(posedge clk);
    frame[0] = make(OP_WRITE, 16'h1106, 32'h123);
    frame[1] = make(OP_READ, 16'h1105);
    frame[2] = make(OP_READ, 16'h1106);
    send_frame(frame, 1'b1, 1'b1);
    wait_done();

    // A slow answer times out, and the next access waits it out
    $display("%0t %s", $time, "A slow answer times out, and the next access waits it out");
    @(negedge clk);
    answer_delay[0] = 75;
    begin
      record_t record;
      frame[0] = make(OP_READ, 16'h1010);
      frame[1] = make(OP_READ, 16'h1011);
      frame[2] = make(OP_READ, 16'h1012);
      for (int i = 0; i < COMMANDS_PER_FRAME; i++) begin
        send_word(WORD_COMMAND, command_beat(frame[i]));
      end
      model_timeout[0] = 1'b1;
      void'(predict(frame[0], record));
      expected.push_back(record);
      model_timeout[0] = 1'b0;
      void'(predict(frame[1], record));
      expected.push_back(record);
      void'(predict(frame[2], record));
      expected.push_back(record);
      send_word(WORD_CONFIG_END, 80'd1);
    end
    wait_done();

    // A link reset during an access ends it with the error flag
    $display("%0t %s", $time, "A link reset during an access ends it with the error flag");
    @(negedge clk);
    answer_delay[0] = 200;
    frame[0] = make(OP_WRITE, 16'h1005, 32'h155);
    frame[1] = make(OP_READ, 16'h0011);
    frame[2] = make(OP_NONE, 16'h0);
    begin
      record_t record;
      for (int i = 0; i < COMMANDS_PER_FRAME; i++) begin
        send_word(WORD_COMMAND, command_beat(frame[i]));
      end
      send_word(WORD_CONFIG_END, 80'd1);
      record = '{error: 1'b1, tag: frame[0].tag, address: frame[0].address, data: 32'd0};
      expected.push_back(record);
      void'(predict(frame[1], record));
      expected.push_back(record);
    end
    repeat (20) @(posedge clk);
    link_reset(0, 300);
    answer_delay[0] = 0;
    wait_done();
    fill_reads('{16'h1005, 16'h1000, 16'h1080, 16'h1105, 16'h1100, 16'h0011, 16'h1005,
                 16'h1000, 16'h1080, 16'h1105, 16'h1100, 16'h0011, 16'h1005, 16'h1006});
    send_frame(frame, 1'b1, 1'b1);
    wait_done();

    // A frame that arrives while busy is dropped and counted, a failed check is not counted
    $display("%0t %s", $time, "A frame that arrives while busy is dropped and counted, a failed check is not counted");
    ready_percent = 0;
    for (int i = 0; i < COMMANDS_PER_FRAME; i++) begin
      frame[i] = make(OP_READ, 16'h1000 + 16'(i));
    end
    send_frame(frame, 1'b1, 1'b1);
    random_frame();
    send_frame(frame, 1'b1, 1'b0);
    model_busy_drops++;
    random_frame();
    send_frame(frame, 1'b0, 1'b0);
    ready_percent = 100;
    wait_done();
    random_frame();
    send_frame(frame, 1'b0, 1'b0);
    wait_done();
    fill_reads('{16'h0028, 16'h0028, 16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0014,
                 16'h0015, 16'h1080, 16'h1180, 16'h0000, 16'h0028, 16'h1000, 16'h1100});
    send_frame(frame, 1'b1, 1'b1);
    wait_done();

    // A partial frame ends with a link reset, a lost link or an overflow
    $display("%0t %s", $time, "A partial frame ends with a link reset, a lost link or an overflow");
    for (int i = 0; i < 5; i++) begin
      send_word(WORD_COMMAND, command_beat(make(OP_WRITE, 16'h0010, 32'h99)));
    end
    link_reset(0, 300);
    random_frame();
    send_frame(frame, 1'b1, 1'b1);
    wait_done();
    for (int i = 0; i < 9; i++) begin
      send_word(WORD_COMMAND, command_beat(make(OP_WRITE, 16'h0010, 32'h98)));
    end
    link_present[0] = 1'b0;
    repeat (3) @(posedge clk);
    link_present[0] = 1'b1;
    random_frame();
    send_frame(frame, 1'b1, 1'b1);
    wait_done();
    for (int i = 0; i < 20; i++) begin
      send_word(WORD_COMMAND, command_beat(make(OP_WRITE, 16'h0010, 32'h97)));
    end
    send_word(WORD_CONFIG_END, 80'd1);
    wait_done();
    random_frame();
    send_frame(frame, 1'b1, 1'b1);
    wait_done();

    // Drain: the command in progress ends, then nothing starts until drain falls
    $display("%0t %s", $time, "Drain: the command in progress ends, then nothing starts until drain falls");
    for (int i = 0; i < COMMANDS_PER_FRAME; i++) begin
      frame[i] = make(OP_READ, (i % 3 == 0) ? 16'h1100 + 16'(i) : 16'h0000 + 16'(i));
    end
    send_frame(frame, 1'b1, 1'b1);
    wait (records >= 1);
    @(negedge clk);
    drain = 1'b1;
    begin
      int seen;
      repeat (100) @(posedge clk);
      seen = records;
      if (!clean) begin
        fail("not clean while draining");
      end
      repeat (100) @(posedge clk);
      if (records != seen || !clean) begin
        fail("commands ran while draining");
      end
      if (expected.size() == 0) begin
        fail("drain did not hold the frame");
      end
    end
    @(negedge clk);
    drain = 1'b0;
    wait_done();
    if (!clean) begin
      fail("not clean when idle");
    end

    // Random frames with gaps and backpressure
    $display("%0t %s", $time, "Random frames with gaps and backpressure");
    gap_max = 2;
    ready_percent = 60;
    for (int n = 0; n < 40; n++) begin
      random_frame();
      send_frame(frame, 1'b1, 1'b1);
      wait_done();
      check_outputs();
    end

    // Core reset clears the registers and both channels
    $display("%0t %s", $time, "Core reset clears the registers and both channels");
    rst_pin_n = 1'b0;
    #200;
    rst_pin_n = 1'b1;
    model_peak = 10'd20;
    model_pad_lo = 5'h1E;
    model_pad_hi = 5'd2;
    model_dt_lo = 3'h7;
    model_dt_hi = 3'd1;
    model_length = 4'd3;
    model_offset = '{5'd10, 5'd10};
    model_busy_drops = 0;
    wait (rst_n && (&fe_clear_n));
    repeat (5) @(posedge clk);
    check_outputs();
    if (req_tag != '0) begin
      fail("request tags not cleared by the core reset");
    end
    fill_reads('{16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0014, 16'h0015, 16'h0028,
                 16'h1000, 16'h1100, 16'h1080, 16'h1180, 16'h1005, 16'h1105, 16'h1010});
    send_frame(frame, 1'b1, 1'b1);
    wait_done();

    if (errors == 0 && records > 400) begin
      $display("PASS ctf_config_tb (%0d records)", records);
    end else begin
      $display("FAIL ctf_config_tb (%0d errors, %0d records)", errors, records);
    end
    $finish;
  end

endmodule
