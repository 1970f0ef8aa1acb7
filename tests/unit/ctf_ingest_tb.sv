// Ingest of both groups against a beat-level model of framing and correction
module ctf_ingest_tb;
  import ctf_pkg::*;

  localparam int DUTS = 2;
  localparam int PEDESTALS = ROWS_PER_GROUP * PADS;

  // Clocks
  logic clk_free = 1'b0;
  logic core_clk = 1'b0;
  logic gate_enable = 1'b1;
  logic gate_latch = 1'b1;
  logic clk;

  always #6.2375 clk_free = ~clk_free;
  always #4.99 core_clk = ~core_clk;

  always_latch begin
    if (!clk_free) begin
      gate_latch = gate_enable;
    end
  end

  assign clk = clk_free & gate_latch;

  // Stop controller, as the link's own one behaves
  logic stop_request = 1'b0;
  logic drain = 1'b0;
  logic resume = 1'b0;
  logic rst_n = 1'b1;
  logic peer_clear_n = 1'b1;
  logic present = 1'b1;
  bit   reset_done = 1'b0;
  logic [DUTS-1:0] clean;

  always @(posedge clk_free) begin
    resume <= 1'b0;
    if (stop_request) begin
      drain <= 1'b1;
      if (drain && (&clean) && gate_enable) begin
        gate_enable <= 1'b0;
      end
    end else begin
      drain <= 1'b0;
      if (!gate_enable) begin
        gate_enable <= 1'b1;
        resume <= 1'b1;
      end
    end
  end

  // Pins and FIFO side
  logic              fe_valid = 1'b0;
  logic              fe_first = 1'b0;
  logic [BEAT_W-1:0] fe_data = '0;
  logic              wr_full = 1'b0;
  logic [DUTS-1:0]   wr_en;
  logic [FIFO_W-1:0] wr_data [DUTS];

  // Request channel, common to both units
  logic [1:0]  req_tag = '0;
  logic        req_write = 1'b0;
  logic [7:0]  req_addr = '0;
  logic [31:0] req_wdata = '0;
  logic [1:0]  ack_tag [DUTS];
  logic [31:0] ack_rdata [DUTS];

  for (genvar d = 0; d < DUTS; d++) begin : g_dut
    ctf_ingest #(.GROUP(d)) u_ingest (
      .clk          (clk),
      .clk_free     (clk_free),
      .rst_n        (rst_n),
      .peer_clear_n (peer_clear_n),
      .present      (present),
      .drain        (drain),
      .resume       (resume),
      .clean        (clean[d]),
      .fe_valid     (fe_valid),
      .fe_first     (fe_first),
      .fe_data      (fe_data),
      .wr_en        (wr_en[d]),
      .wr_data      (wr_data[d]),
      .wr_full      (wr_full),
      .req_tag      (req_tag),
      .req_write    (req_write),
      .req_addr     (req_addr),
      .req_wdata    (req_wdata),
      .ack_tag      (ack_tag[d]),
      .ack_rdata    (ack_rdata[d])
    );
  end

  int errors = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endfunction

  // Model of the group registers
  logic [SAMPLE_W-1:0] model_pedestal [PEDESTALS];
  logic [SAMPLE_W-1:0] model_threshold;

  function automatic logic [BEAT_W-1:0] corrected(input logic [BEAT_W-1:0] raw, input int index);
    logic [BEAT_W-1:0] result;
    for (int s = 0; s < SLOTS_PER_BEAT; s++) begin
      int x;
      int p;
      int diff;
      x = int'(raw[s * SAMPLE_W +: SAMPLE_W]);
      p = int'(model_pedestal[32 * (s / 2) + 2 * index + (s % 2)]);
      diff = (x > p) ? x - p : 0;
      result[s * SAMPLE_W +: SAMPLE_W] = (diff > 0 && diff >= int'(model_threshold)) ? SAMPLE_W'(diff) : '0;
    end
    return result;
  endfunction

  // Model of framing, run on the beat that the unit frames at this edge
  typedef struct {
    int                frame;
    logic [FIFO_W-1:0] word;
    bit                full_seen;
  } expected_t;

  expected_t         expected [DUTS][$];
  bit                model_in_frame [DUTS];
  int                model_next [DUTS];
  bit                model_config [DUTS];
  bit                model_write [DUTS];
  logic [BEAT_W-1:0] model_check [DUTS];
  int                model_frame [DUTS];
  int                model_framing [DUTS];
  int                model_bad_config [DUTS];
  int                cut_frames [DUTS];
  int                total_framing [DUTS];
  int                total_bad_config [DUTS];
  int                total_cut [DUTS];
  int                words_checked [DUTS];
  int                frames_written [DUTS];
  int                config_words [DUTS];
  int                key_words [DUTS];
  int                lost_words [DUTS];
  int                lost_markers [DUTS];
  bit                pin_valid_seen;
  bit                pin_first_seen;
  logic [BEAT_W-1:0] pin_data_seen;

  function automatic void model_clear(input int d);
    total_framing[d] += model_framing[d];
    total_bad_config[d] += model_bad_config[d];
    total_cut[d] += cut_frames[d];
    model_in_frame[d] = 1'b0;
    model_next[d] = 0;
    model_framing[d] = 0;
    model_bad_config[d] = 0;
    cut_frames[d] = 0;
    expected[d].delete();
  endfunction

  function automatic void push(input int d, input logic [1:0] kind, input logic [BEAT_W-1:0] beat);
    expected_t item;
    item.frame = model_frame[d];
    item.word = {kind, beat};
    item.full_seen = 1'b0;
    expected[d].push_back(item);
  endfunction

  function automatic void model_beat(input int d, input bit first, input logic [BEAT_W-1:0] data);
    bit marker_due;
    marker_due = model_in_frame[d] && model_next[d] == 0;
    if (first) begin
      if (model_in_frame[d] && !marker_due) begin
        model_framing[d]++;
      end
      model_in_frame[d] = 1'b1;
      model_next[d] = 1;
      model_config[d] = 1'b0;
      model_write[d] = !drain && present;
      model_frame[d]++;
      if (model_write[d]) begin
        push(d, WORD_MARKER, corrected(data, 0));
      end
    end else if (marker_due) begin
      if (d == 0 && data == CONFIG_KEY) begin
        model_next[d] = 1;
        model_config[d] = 1'b1;
        model_write[d] = !drain && present;
        model_check[d] = data;
        model_frame[d]++;
        if (model_write[d]) begin
          push(d, WORD_CONFIG_END, BEAT_W'(1) << CONFIG_KEY_BIT);
        end
      end else begin
        model_framing[d]++;
        model_in_frame[d] = 1'b0;
      end
    end else if (model_in_frame[d]) begin
      int index;
      index = model_next[d];
      model_next[d] = (index + 1) % BEATS;
      if (model_config[d]) begin
        if (index == BEATS - 1) begin
          bit pass;
          pass = (data == model_check[d]);
          if (model_write[d]) begin
            push(d, WORD_CONFIG_END, BEAT_W'(pass));
          end
          if (!pass) begin
            model_bad_config[d]++;
            model_in_frame[d] = 1'b0;
          end
        end else begin
          model_check[d] = model_check[d] ^ data;
          if (model_write[d]) begin
            push(d, WORD_COMMAND, data);
          end
        end
      end else if (model_write[d]) begin
        push(d, WORD_DATA, corrected(data, index));
      end
    end
  endfunction

  // The link clock is lost: the words still in the pipeline and the rest of
  // the frame are never written, while framing goes on. Called with the FIFO
  // never full, so every word still expected is in the pipeline.
  function automatic void lose_link();
    present = 1'b0;
    for (int d = 0; d < DUTS; d++) begin
      foreach (expected[d][i]) begin
        if (expected[d][i].word[FIFO_W-1 -: 2] == WORD_MARKER) begin
          lost_markers[d]++;
        end
      end
      lost_words[d] += expected[d].size();
      expected[d].delete();
      model_write[d] = 1'b0;
    end
  endfunction

  // Skip the rest of a frame that met a full FIFO
  function automatic bit skip_cut_frame(input int d);
    int frame;
    if (expected[d].size() == 0 || !expected[d][0].full_seen) begin
      return 1'b0;
    end
    frame = expected[d][0].frame;
    while (expected[d].size() > 0 && expected[d][0].frame == frame) begin
      void'(expected[d].pop_front());
    end
    cut_frames[d]++;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    for (int d = 0; d < DUTS; d++) begin
      if (!(rst_n && peer_clear_n)) begin
        model_clear(d);
      end else if (resume) begin
        model_in_frame[d] = 1'b0;
      end else if (pin_valid_seen) begin
        model_beat(d, pin_first_seen, pin_data_seen);
      end

      if (wr_full) begin
        for (int i = 0; i < expected[d].size(); i++) begin
          expected[d][i].full_seen = 1'b1;
        end
      end

      if (wr_en[d] && reset_done) begin
        if (wr_full) begin
          fail($sformatf("unit %0d wrote to a full FIFO", d));
        end
        if (!present) begin
          fail($sformatf("unit %0d wrote while the link was not present", d));
        end
        forever begin
          if (expected[d].size() > 0 && expected[d][0].word == wr_data[d]) begin
            if (wr_data[d][FIFO_W-1 -: 2] == WORD_MARKER) begin
              frames_written[d]++;
            end
            if (wr_data[d][FIFO_W-1 -: 2] == WORD_CONFIG_END) begin
              if (wr_data[d][CONFIG_KEY_BIT]) begin
                key_words[d]++;
              end else begin
                config_words[d]++;
              end
            end
            void'(expected[d].pop_front());
            words_checked[d]++;
            break;
          end
          if (!skip_cut_frame(d)) begin
            fail($sformatf("unit %0d wrote %h, expected %s", d, wr_data[d],
                           expected[d].size() > 0 ? $sformatf("%h", expected[d][0].word) : "nothing"));
            break;
          end
        end
      end
    end

    if (!(rst_n && peer_clear_n)) begin
      pin_valid_seen = 1'b0;
    end else begin
      pin_valid_seen = fe_valid;
      pin_first_seen = fe_first;
      pin_data_seen = fe_data;
    end
  end

  // Stimulus, driven at the falling edge
  int gap_percent = 0;

  task automatic beat(input bit valid, input bit first, input logic [BEAT_W-1:0] data);
    @(negedge clk_free);
    fe_valid = valid;
    fe_first = first;
    fe_data = data;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      beat(1'b0, 1'b0, random_beat());
    end
  endtask

  function automatic logic [BEAT_W-1:0] random_beat();
    logic [BEAT_W-1:0] data;
    for (int s = 0; s < SLOTS_PER_BEAT; s++) begin
      data[s * SAMPLE_W +: SAMPLE_W] = ($urandom_range(0, 3) == 0) ? SAMPLE_W'($urandom_range(0, 1023))
                                                                    : SAMPLE_W'($urandom_range(0, 300));
    end
    return data;
  endfunction

  // One valid beat, after random invalid beats that do not count
  task automatic valid_beat(input bit first, input logic [BEAT_W-1:0] data);
    while ($urandom_range(0, 99) < gap_percent) begin
      beat(1'b0, 1'b0, random_beat());
    end
    beat(1'b1, first, data);
  endtask

  task automatic data_frame(input int beats = BEATS, input int marker_at = 0);
    for (int k = 0; k < beats; k++) begin
      valid_beat(k == marker_at, random_beat());
    end
  endtask

  task automatic config_frame(input bit good_key, input bit good_check);
    logic [BEAT_W-1:0] check;
    logic [BEAT_W-1:0] data;
    data = good_key ? CONFIG_KEY : CONFIG_KEY ^ (BEAT_W'(1) << $urandom_range(0, 79));
    check = data;
    valid_beat(1'b0, data);
    for (int k = 1; k < BEATS - 1; k++) begin
      data = {16'($urandom), $urandom, $urandom};
      check = check ^ data;
      valid_beat(1'b0, data);
    end
    valid_beat(1'b0, good_check ? check : check ^ (BEAT_W'(1) << $urandom_range(0, 79)));
  endtask

  // Core side of the request channel
  logic [1:0] ack_seen [DUTS][2];

  always @(posedge core_clk) begin
    for (int d = 0; d < DUTS; d++) begin
      ack_seen[d][0] <= ack_tag[d];
      ack_seen[d][1] <= ack_seen[d][0];
    end
  end

  function automatic logic [1:0] gray_next(input logic [1:0] tag);
    case (tag)
      2'b00: return 2'b01;
      2'b01: return 2'b11;
      2'b11: return 2'b10;
      default: return 2'b00;
    endcase
  endfunction

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata [DUTS]);
    logic [1:0] tag;
    int waited;
    @(posedge core_clk);
    req_write = write;
    req_addr = addr;
    req_wdata = wdata;
    @(posedge core_clk);
    tag = gray_next(req_tag);
    req_tag = tag;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while ((ack_seen[0][1] != tag || ack_seen[1][1] != tag) && waited < 200);
    if (waited >= 200) begin
      fail($sformatf("no answer to the access at %h", addr));
    end
    for (int d = 0; d < DUTS; d++) begin
      rdata[d] = ack_rdata[d];
    end
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata [DUTS];
    access(1'b1, addr, wdata, rdata);
    for (int d = 0; d < DUTS; d++) begin
      if (rdata[d] != {22'd0, wdata[SAMPLE_W-1:0]}) begin
        fail($sformatf("unit %0d answered %h to a write of %h at %h", d, rdata[d], wdata, addr));
      end
    end
    if (addr[7] == 1'b0) begin
      model_pedestal[addr[6:0]] = wdata[SAMPLE_W-1:0];
    end else begin
      model_threshold = wdata[SAMPLE_W-1:0];
    end
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] value [DUTS], input string what);
    logic [31:0] rdata [DUTS];
    access(1'b0, addr, 32'h0, rdata);
    for (int d = 0; d < DUTS; d++) begin
      if (rdata[d] != value[d]) begin
        fail($sformatf("unit %0d %s read %0d, expected %0d", d, what, rdata[d], value[d]));
      end
    end
  endtask

  // The answer data take no reset
  task automatic expect_answer_kept(input logic [31:0] held [DUTS], input string when);
    for (int d = 0; d < DUTS; d++) begin
      if (ack_rdata[d] !== held[d]) begin
        fail($sformatf("unit %0d answer %h, %h before the %s", d, ack_rdata[d], held[d], when));
      end
    end
  endtask

  // Counters against the model, once the pipeline has emptied
  task automatic check_counters(input string when);
    logic [31:0] value [DUTS];
    idle(8);
    for (int d = 0; d < DUTS; d++) begin
      void'(skip_remaining(d));
      value[d] = cut_frames[d];
    end
    expect_register(GREG_DROPPED, value, {"dropped frames ", when});
    for (int d = 0; d < DUTS; d++) begin
      value[d] = model_framing[d];
    end
    expect_register(GREG_FRAMING, value, {"framing errors ", when});
    for (int d = 0; d < DUTS; d++) begin
      value[d] = model_bad_config[d];
    end
    expect_register(GREG_BAD_CONFIG, value, {"bad checks ", when});
  endtask

  function automatic bit skip_remaining(input int d);
    while (expected[d].size() > 0) begin
      if (!skip_cut_frame(d)) begin
        fail($sformatf("unit %0d never wrote %h", d, expected[d][0].word));
        expected[d].delete();
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Sequence
  int seed = 1;
  int clean_wait;

  initial begin
    logic [31:0] rdata [DUTS];
    logic [31:0] value [DUTS];

    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    for (int i = 0; i < PEDESTALS; i++) begin
      model_pedestal[i] = '0;
    end
    model_threshold = '0;

    // Reset, from whatever state the flops start in, longer than 16 link cycles
    repeat (3) @(negedge clk_free);
    rst_n = 1'b0;
    peer_clear_n = 1'b0;
    repeat (20) @(negedge clk_free);
    reset_done = 1'b1;
    rst_n = 1'b1;
    peer_clear_n = 1'b1;
    idle(4);

    // Registers
    for (int i = 0; i < PEDESTALS; i++) begin
      write_register(8'(i), {20'($urandom), 2'b00, 10'($urandom_range(0, 160))});
    end
    write_register(GREG_THRESHOLD, 32'd12);
    for (int i = 0; i < 8; i++) begin
      int pad;
      pad = $urandom_range(0, PEDESTALS - 1);
      value = '{32'(model_pedestal[pad]), 32'(model_pedestal[pad])};
      expect_register(8'(pad), value, "pedestal");
    end
    value = '{32'd0, 32'd0};
    expect_register(8'h84, value, "unknown offset");
    access(1'b1, GREG_FRAMING, 32'h1234, rdata);
    for (int d = 0; d < DUTS; d++) begin
      if (rdata[d] != 32'd0) begin
        fail("a write to a counter did not answer its value");
      end
    end
    expect_register(GREG_FRAMING, value, "counter after a write");

    // Frames back to back, then with invalid beats between
    idle(3);
    repeat (12) data_frame();
    gap_percent = 20;
    repeat (12) data_frame();
    gap_percent = 0;
    check_counters("after plain frames");

    // Framing errors: early marker, missing marker, key while out of frame
    data_frame();
    data_frame(7);
    data_frame(BEATS, 7);
    data_frame();
    data_frame(BEATS, BEATS);
    valid_beat(1'b0, CONFIG_KEY);
    data_frame();
    data_frame();
    check_counters("after framing errors");

    // Configuration frames, which group 1 takes as framing errors
    data_frame();
    config_frame(1'b1, 1'b1);
    data_frame();
    config_frame(1'b0, 1'b1);
    data_frame();
    config_frame(1'b1, 1'b0);
    data_frame();
    config_frame(1'b1, 1'b1);
    config_frame(1'b1, 1'b1);
    data_frame();
    data_frame();
    check_counters("after configuration frames");

    // Full FIFO, short and whole-frame
    fork
      repeat (16) begin
        if ($urandom_range(0, 3) == 0) begin
          config_frame(1'b1, 1'b1);
        end else begin
          data_frame();
        end
      end
      begin
        repeat (3) begin
          repeat ($urandom_range(10, 40)) @(negedge clk_free);
          wr_full = 1'b1;
          repeat ($urandom_range(1, 3)) @(negedge clk_free);
          wr_full = 1'b0;
        end
        repeat (20) @(negedge clk_free);
        wr_full = 1'b1;
        repeat (40) @(negedge clk_free);
        wr_full = 1'b0;
      end
    join
    data_frame();
    check_counters("after a full FIFO");
    if (cut_frames[0] < 3) begin
      fail("too few frames met the full FIFO");
    end

    // New threshold and pedestals between frames
    write_register(GREG_THRESHOLD, 32'd40);
    for (int i = 0; i < 16; i++) begin
      write_register(8'($urandom_range(0, PEDESTALS - 1)), 32'($urandom_range(0, 300)));
    end
    repeat (4) data_frame();

    // Stop in mid-frame: the frame is finished, the next one is not written
    data_frame();
    fork
      repeat (4) data_frame();
      begin
        repeat (6) @(negedge clk_free);
        stop_request = 1'b1;
        clean_wait = 0;
        while (gate_enable) begin
          @(negedge clk_free);
          clean_wait++;
        end
        if (clean_wait > 24) begin
          fail($sformatf("clean took %0d cycles", clean_wait));
        end
      end
    join
    // Group registers answer while the clock is gated
    value = '{32'(model_threshold), 32'(model_threshold)};
    expect_register(GREG_THRESHOLD, value, "threshold while stopped");
    data_frame(BEATS - 5);
    stop_request = 1'b0;
    // The link restarts in mid-frame, so the unit resumes at its first marker
    data_frame(5, BEATS);
    repeat (3) data_frame();
    check_counters("after a stop");

    // Link clock lost with a marker in flight, 1 to 4 cycles after it was
    // sampled. The unit keeps framing, so the frame counts no error, and
    // writing resumes at the next marker after present rises.
    for (int delay = 1; delay <= 4; delay++) begin
      data_frame();
      valid_beat(1'b1, random_beat());
      repeat (delay) begin
        valid_beat(1'b0, random_beat());
      end
      lose_link();
      repeat (6) begin
        valid_beat(1'b0, random_beat());
      end
      present = 1'b1;
      repeat (BEATS - 7 - delay) begin
        valid_beat(1'b0, random_beat());
      end
      data_frame();
    end

    // Lost with a configuration key in flight, and over a marker
    data_frame();
    fork
      config_frame(1'b1, 1'b1);
      begin
        repeat (3) @(negedge clk_free);
        lose_link();
        repeat (5) @(negedge clk_free);
        present = 1'b1;
      end
    join
    data_frame();
    data_frame(BEATS - 2);
    lose_link();
    repeat (2) begin
      valid_beat(1'b0, random_beat());
    end
    data_frame(4);
    present = 1'b1;
    data_frame(BEATS - 4, BEATS);
    repeat (2) data_frame();
    check_counters("after a lost link clock");

    // Core reset clears framing, counters and channel, not the pedestals
    data_frame(9);
    rdata = ack_rdata;
    peer_clear_n = 1'b0;
    req_tag = '0;
    data_frame(7, BEATS);
    expect_answer_kept(rdata, "core reset");
    peer_clear_n = 1'b1;
    data_frame(BEATS, BEATS);
    repeat (3) data_frame();
    check_counters("after a core reset");
    value = '{32'(model_threshold), 32'(model_threshold)};
    expect_register(GREG_THRESHOLD, value, "threshold after a core reset");

    // Link reset clears the pedestals too
    rdata = ack_rdata;
    rst_n = 1'b0;
    req_tag = '0;
    for (int i = 0; i < PEDESTALS; i++) begin
      model_pedestal[i] = '0;
    end
    model_threshold = '0;
    idle(20);
    expect_answer_kept(rdata, "link reset");
    rst_n = 1'b1;
    idle(4);
    value = '{32'd0, 32'd0};
    expect_register(8'h05, value, "pedestal after a link reset");
    repeat (3) data_frame();
    check_counters("after a link reset");

    $display("words checked %0d and %0d, frames written %0d and %0d, config keys %0d and ends %0d",
             words_checked[0], words_checked[1], frames_written[0], frames_written[1],
             key_words[0], config_words[0]);
    $display("lost with the link clock: words %0d and %0d, markers %0d and %0d",
             lost_words[0], lost_words[1], lost_markers[0], lost_markers[1]);
    for (int d = 0; d < DUTS; d++) begin
      model_clear(d);
    end
    $display("framing errors %0d and %0d, bad checks %0d, frames cut %0d and %0d",
             total_framing[0], total_framing[1], total_bad_config[0], total_cut[0], total_cut[1]);
    if (words_checked[0] < 500 || config_words[0] < 3 || key_words[0] < 3) begin
      fail("too little traffic was checked");
    end
    if (key_words[1] != 0 || config_words[1] != 0) begin
      fail("unit 1 wrote configuration words");
    end
    for (int d = 0; d < DUTS; d++) begin
      if (lost_markers[d] < 3) begin
        fail($sformatf("unit %0d had %0d markers in flight at a link loss", d, lost_markers[d]));
      end
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
