// Self-checking testbench of am_engine, driven by the cases in tests/cases/engine_*
`timescale 1ns/1ps

module am_engine_tb;
  import am_pkg::*;

  localparam int MAX_HIT_WORDS = 32768;
  localparam int MAX_TRACK_WORDS = 32768;
  localparam int MAX_CONFIG_LINES = 262144;
  localparam int MAX_EVENTS = 8192;
  localparam int STALL_LIMIT = 20000;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int MESSAGE_LIMIT = 40;

  // register map
  localparam logic [23:0] ADDRESS_CTRL = 24'h000000;
  localparam logic [23:0] ADDRESS_THRESHOLD = 24'h000004;
  localparam logic [23:0] ADDRESS_STATUS = 24'h000008;
  localparam logic [23:0] ADDRESS_FIT_DROPS = 24'h00000C;
  localparam logic [23:0] ADDRESS_HIT_DROPS = 24'h000010;
  localparam logic [23:0] ADDRESS_TAG_ERRORS = 24'h000014;
  localparam logic [23:0] ADDRESS_TRACKS = 24'h000018;
  localparam logic [23:0] ADDRESS_EVENTS = 24'h00001C;
  localparam logic [23:0] ADDRESS_CONSTANTS = 24'h001000;

  // clocks
  real period_ns = 0.7407;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // The APB clock starts off phase so that its edges walk across the core clock.
  initial begin
    #3.3;
    forever begin
      #5.0 apb_pclk = ~apb_pclk;
    end
  end

  // design under test
  logic         rst_n = 1'b1;
  logic         apb_presetn = 1'b1;
  logic [5:0]   hit_valid;
  logic [191:0] hit_data;
  logic [5:0]   hit_ready;
  logic         track_valid;
  logic [127:0] track_data;
  logic         track_ready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [23:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [8:0]   scan_core_in = '0;
  logic         scan_apb_in = 1'b0;
  logic [9:0]   scan_out;

  // The inputs reach the engine a little after the clock edges. Driven on an edge
  // itself, they would race a netlist's clock tree in a simulation without delays.
  localparam real INPUT_DELAY_NS = 0.02;

  logic         dut_rst_n;
  logic [5:0]   dut_hit_valid;
  logic [191:0] dut_hit_data;
  logic         dut_track_ready;
  logic         dut_apb_presetn;
  logic         dut_apb_psel;
  logic         dut_apb_penable;
  logic         dut_apb_pwrite;
  logic [23:0]  dut_apb_paddr;
  logic [31:0]  dut_apb_pwdata;
  logic [9:0]   dut_scan_in;

  assign #(INPUT_DELAY_NS) dut_rst_n = rst_n;
  assign #(INPUT_DELAY_NS) dut_hit_valid = hit_valid;
  assign #(INPUT_DELAY_NS) dut_hit_data = hit_data;
  assign #(INPUT_DELAY_NS) dut_track_ready = track_ready;
  assign #(INPUT_DELAY_NS) dut_apb_presetn = apb_presetn;
  assign #(INPUT_DELAY_NS) dut_apb_psel = apb_psel;
  assign #(INPUT_DELAY_NS) dut_apb_penable = apb_penable;
  assign #(INPUT_DELAY_NS) dut_apb_pwrite = apb_pwrite;
  assign #(INPUT_DELAY_NS) dut_apb_paddr = apb_paddr;
  assign #(INPUT_DELAY_NS) dut_apb_pwdata = apb_pwdata;
  assign #(INPUT_DELAY_NS) dut_scan_in = {scan_apb_in, scan_core_in};

  am_engine dut (
    .clk         (clk),
    .rst_n       (dut_rst_n),
    .hit_valid   (dut_hit_valid),
    .hit_data    (dut_hit_data),
    .hit_ready   (hit_ready),
    .track_valid (track_valid),
    .track_data  (track_data),
    .track_ready (dut_track_ready),
    .apb_pclk    (apb_pclk),
    .apb_presetn (dut_apb_presetn),
    .apb_psel    (dut_apb_psel),
    .apb_penable (dut_apb_penable),
    .apb_pwrite  (dut_apb_pwrite),
    .apb_paddr   (dut_apb_paddr),
    .apb_pwdata  (dut_apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (dut_scan_in),
    .scan_out    (scan_out)
  );

  // result bookkeeping
  int errors = 0;
  int cycle = 0;
  int progress_cycle = 0;
  int max_cycles = 4000000;
  string test_name = "workload";
  string case_name = "";

  task automatic fail(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;

    // hold the caller until the simulator stops, so nothing prints after the verdict
    forever begin
      #1000;
    end
  endtask

  function automatic bit file_exists(input string name);
    int descriptor;
    descriptor = $fopen(name, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // bench random numbers, one stream per clock domain so both simulators agree
  logic [31:0] core_random = 32'h2545_F491;
  logic [31:0] apb_random = 32'h9E37_79B9;
  logic [31:0] scan_core_random = 32'h6A09_E667;
  logic [31:0] scan_apb_random = 32'hBB67_AE85;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic apb_random_next(output logic [31:0] value);
    apb_random = xorshift(apb_random);
    value = apb_random;
  endtask

  // case data
  logic [31:0]  meta [0:15];
  logic [31:0]  hits0 [0:MAX_HIT_WORDS-1];
  logic [31:0]  hits1 [0:MAX_HIT_WORDS-1];
  logic [31:0]  hits2 [0:MAX_HIT_WORDS-1];
  logic [31:0]  hits3 [0:MAX_HIT_WORDS-1];
  logic [31:0]  hits4 [0:MAX_HIT_WORDS-1];
  logic [31:0]  hits5 [0:MAX_HIT_WORDS-1];
  logic [127:0] expected_tracks [0:MAX_TRACK_WORDS-1];
  logic [31:0]  config_lines [0:MAX_CONFIG_LINES-1];
  int           config_writes = 0;
  int           hit_count [6] = '{0, 0, 0, 0, 0, 0};
  int           track_words = 0;
  int           event_total = 0;
  int           event_first [0:MAX_EVENTS-1];
  int           event_end [0:MAX_EVENTS-1];
  logic [15:0]  threshold_value = 16'hFFFF;

  function automatic logic [31:0] hit_word(input int layer, input int index);
    case (layer)
      0: return hits0[index];
      1: return hits1[index];
      2: return hits2[index];
      3: return hits3[index];
      4: return hits4[index];
      default: return hits5[index];
    endcase
  endfunction

  function automatic logic [TAG_BITS-1:0] word_tag(input logic [31:0] word);
    return word[HIT_TAG_LSB +: TAG_BITS];
  endfunction

  // Tag a is older than tag b when (b - a) mod 2^14 lies in 1 to 8191.
  function automatic bit tag_older(input logic [TAG_BITS-1:0] a, input logic [TAG_BITS-1:0] b);
    logic [TAG_BITS-1:0] distance;
    distance = b - a;
    return distance != 0 && distance < 14'd8192;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string file_name;
    int index;
    folder = {"tests/cases/", name, "/"};
    file_name = {folder, "meta.hex"};
    if (!file_exists(file_name)) begin
      fail({"missing case file ", file_name});
      finish_run();
    end
    foreach (meta[i]) begin
      meta[i] = '1;
    end
    $readmemh(file_name, meta);
    for (int i = 0; i <= 13; i++) begin
      if (meta[i] === '1 || $isunknown(meta[i])) begin
        fail($sformatf("%s line %0d is missing", file_name, i));
        finish_run();
      end
    end
    config_writes = meta[0];
    for (int layer = 0; layer < LAYERS; layer++) begin
      hit_count[layer] = meta[1 + layer];
    end
    track_words = meta[7];
    event_total = meta[13];
    if (2 * config_writes > MAX_CONFIG_LINES || track_words > MAX_TRACK_WORDS || event_total > MAX_EVENTS) begin
      fail($sformatf("case %s is larger than the bench arrays", name));
      finish_run();
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (hit_count[layer] > MAX_HIT_WORDS) begin
        fail($sformatf("case %s layer %0d is larger than the bench arrays", name, layer));
        finish_run();
      end
    end

    // every file the bench needs must be there
    file_name = {folder, "config.hex"};
    if (!file_exists(file_name)) begin
      fail({"missing case file ", file_name});
      finish_run();
    end
    $readmemh(file_name, config_lines);
    file_name = {folder, "tracks.hex"};
    if (!file_exists(file_name)) begin
      fail({"missing case file ", file_name});
      finish_run();
    end
    $readmemh(file_name, expected_tracks);
    for (int layer = 0; layer < LAYERS; layer++) begin
      file_name = $sformatf("%shits%0d.hex", folder, layer);
      if (!file_exists(file_name)) begin
        fail({"missing case file ", file_name});
        finish_run();
      end
      case (layer)
        0: $readmemh(file_name, hits0);
        1: $readmemh(file_name, hits1);
        2: $readmemh(file_name, hits2);
        3: $readmemh(file_name, hits3);
        4: $readmemh(file_name, hits4);
        default: $readmemh(file_name, hits5);
      endcase
      if (hit_count[layer] > 0 && $isunknown(hit_word(layer, hit_count[layer] - 1))) begin
        fail($sformatf("%s is shorter than meta.hex says", file_name));
      end
    end
    if (track_words > 0 && $isunknown(expected_tracks[track_words - 1])) begin
      fail({folder, "tracks.hex is shorter than meta.hex says"});
    end

    // expected events, delimited by their end-of-event words
    index = 0;
    for (int word = 0; word < track_words; word++) begin
      if (expected_tracks[word][TRACK_END]) begin
        if (index < MAX_EVENTS) begin
          event_end[index] = word;
          event_first[index] = (index == 0) ? 0 : event_end[index - 1] + 1;
        end
        index++;
      end
    end
    if (index != event_total) begin
      fail($sformatf("tracks.hex holds %0d end-of-event words, meta.hex expects %0d events", index, event_total));
    end
    if (track_words > 0 && !expected_tracks[track_words - 1][TRACK_END]) begin
      fail("tracks.hex does not end with an end-of-event word");
    end

    // threshold that the configuration leaves behind
    for (int write = 0; write < config_writes; write++) begin
      if (config_lines[2 * write][23:0] == ADDRESS_THRESHOLD) begin
        threshold_value = config_lines[2 * write + 1][15:0];
      end
    end
    $display("case %s: %0d configuration writes, %0d hit words on layer 0, %0d track words, %0d events",
             name, config_writes, hit_count[0], track_words, event_total);
  endtask

  // ---------------------------------------------------------------------------
  // Reset tracking. Outputs are judged only after a reset edge has acted.
  // ---------------------------------------------------------------------------

  bit outputs_valid = 1'b0;
  bit core_reset_acted = 1'b0;
  bit hits_allowed = 1'b0;
  int core_reset_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      outputs_valid <= 1'b1;
      core_reset_acted <= 1'b1;
      hits_allowed <= 1'b0;
    end else begin
      core_reset_acted <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Scan input noise. The functional mode's timing treats the chain inputs as
  // quiet because scan_en is held low, so every run drives new random bits on
  // them each cycle of their own clock (chains 0 to 8 on clk, chain 9 on
  // apb_pclk) with the enable low: a capture of any of them misses the model.
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    scan_core_random = xorshift(scan_core_random);
    scan_core_in <= scan_core_random[8:0];
  end

  always @(posedge apb_pclk) begin
    scan_apb_random = xorshift(scan_apb_random);
    scan_apb_in <= scan_apb_random[0];
  end

  // ---------------------------------------------------------------------------
  // Hit source: every layer offers its next word whenever words remain.
  // ---------------------------------------------------------------------------

  bit source_on = 1'b0;
  int hit_index [6] = '{0, 0, 0, 0, 0, 0};
  int hits_accepted = 0;
  int first_accept_cycle = -1;
  int last_accept_cycle = -1;

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      hit_valid[layer] = source_on && (hit_index[layer] < hit_count[layer]);
      hit_data[32 * layer +: 32] = hit_valid[layer] ? hit_word(layer, hit_index[layer]) : 32'd0;
    end
  end

  always @(posedge clk) begin
    int accepted;
    accepted = 0;
    if (outputs_valid) begin
      if (hit_ready !== 6'd0 && (core_reset_acted || !hits_allowed)) begin
        fail($sformatf("hit_ready is %b while the core is in reset or disabled", hit_ready));
      end
      if ($isunknown(hit_ready)) begin
        fail("hit_ready is unknown after reset");
      end
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (hit_valid[layer] && hit_ready[layer] === 1'b1) begin
        hit_index[layer] <= hit_index[layer] + 1;
        if (!hit_word(layer, hit_index[layer])[HIT_EMPTY]) begin
          accepted++;
        end
        if (first_accept_cycle < 0) begin
          first_accept_cycle <= cycle;
        end
        last_accept_cycle <= cycle;
        progress_cycle <= cycle;
      end
    end
    hits_accepted <= hits_accepted + accepted;
  end

  // ---------------------------------------------------------------------------
  // Track sink and per-event set comparison
  // ---------------------------------------------------------------------------

  int ready_mode = 0;
  int ready_hold = 0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [127:0] previous_data = '0;
  logic [127:0] received [$];
  int expected_event = 0;
  int track_words_received = 0;
  int tracks_since_reset = 0;
  int events_since_reset = 0;
  int first_track_cycle = -1;
  int last_track_cycle = -1;
  logic [127:0] first_track_word = '0;
  bit realign_pending = 1'b0;
  bit realign_exact = 1'b0;
  bit realign_none = 1'b0;
  logic [TAG_BITS-1:0] realign_tag = '0;

  function automatic string track_text(input logic [127:0] word);
    return $sformatf("end %0d missing %0d pattern %0d tile %0d tag %0h chi2 %0h p %h", word[TRACK_END],
                     word[TRACK_MISSING_LSB +: 3], word[TRACK_PATTERN_LSB +: 11], word[TRACK_TILE_LSB +: 3],
                     word[TRACK_TAG_LSB +: TAG_BITS], word[TRACK_CHI2_LSB +: 16], word[79:0]);
  endfunction

  task automatic compare_event(input int event_index, input logic [127:0] end_word);
    int first;
    int count;
    bit used [];
    bit found;
    first = event_first[event_index];
    count = event_end[event_index] - first;
    used = new[count];
    if (end_word !== expected_tracks[event_end[event_index]]) begin
      fail($sformatf("event %0d end word %s, expected %s", event_index, track_text(end_word),
                     track_text(expected_tracks[event_end[event_index]])));
    end
    foreach (received[i]) begin
      found = 1'b0;
      for (int j = 0; j < count && !found; j++) begin
        if (!used[j] && received[i] === expected_tracks[first + j]) begin
          used[j] = 1'b1;
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("event %0d unexpected track %s", event_index, track_text(received[i])));
      end
    end
    for (int j = 0; j < count; j++) begin
      if (!used[j]) begin
        fail($sformatf("event %0d missing track %s", event_index, track_text(expected_tracks[first + j])));
      end
    end
  endtask

  task automatic receive_track(input logic [127:0] word);
    logic [127:0] end_pattern;
    track_words_received++;
    if (first_track_cycle < 0) begin
      first_track_cycle = cycle;
      first_track_word = word;
    end
    // The fitter has no road waiting once the last track has left, so the stretch ends
    // at the last track rather than at the end-of-event word that follows it.
    if (!word[TRACK_END]) begin
      last_track_cycle = cycle;
    end
    if (!word[TRACK_END]) begin
      if (word[TRACK_MISSING_LSB +: 3] == 3'd7) begin
        fail($sformatf("track with missing layer 7: %s", track_text(word)));
      end
      received.push_back(word);
      tracks_since_reset++;
      return;
    end

    // end-of-event word: end = 1, missing = 7, the tag, zeros elsewhere
    events_since_reset++;
    end_pattern = '0;
    end_pattern[TRACK_END] = 1'b1;
    end_pattern[TRACK_MISSING_LSB +: 3] = 3'd7;
    end_pattern[TRACK_TAG_LSB +: TAG_BITS] = word[TRACK_TAG_LSB +: TAG_BITS];
    if (word !== end_pattern) begin
      fail($sformatf("malformed end-of-event word %h", word));
    end
    if (realign_pending) begin
      realign_pending = 1'b0;
      if (realign_none) begin
        fail($sformatf("end-of-event word %s after a reset with no event left to send", track_text(word)));
      end else if (word[TRACK_TAG_LSB +: TAG_BITS] !== realign_tag) begin
        fail($sformatf("first event after reset has tag %0h, expected %0h", word[TRACK_TAG_LSB +: TAG_BITS], realign_tag));
      end
      while (expected_event < event_total &&
             expected_tracks[event_end[expected_event]][TRACK_TAG_LSB +: TAG_BITS] !== realign_tag) begin
        expected_event++;
      end
      if (expected_event >= event_total) begin
        fail("no expected event matches the tag after reset");
      end else begin
        if (realign_exact) begin
          compare_event(expected_event, word);
        end else begin
          $display("cycle %0d: event %0h after reset is incomplete, only its end word is checked", cycle, realign_tag);
        end
        expected_event++;
      end
    end else if (expected_event >= event_total) begin
      fail($sformatf("end-of-event word beyond the last expected event: %s", track_text(word)));
    end else begin
      compare_event(expected_event, word);
      expected_event++;
    end
    received.delete();
  endtask

  always @(posedge clk) begin
    if (outputs_valid) begin
      if (core_reset_acted && track_valid !== 1'b0) begin
        fail("track_valid is not low while the core is in reset");
      end else if ($isunknown(track_valid)) begin
        fail("track_valid is unknown after reset");
      end
      if (previous_valid && !previous_ready && !core_reset_acted && rst_n) begin
        if (track_valid !== 1'b1 || track_data !== previous_data) begin
          fail("track word changed or withdrawn before it moved");
        end
      end
      if (track_valid === 1'b1 && track_ready && !core_reset_acted) begin
        receive_track(track_data);
        progress_cycle <= cycle;
      end
    end
    previous_valid <= track_valid === 1'b1;
    previous_ready <= track_ready;
    previous_data <= track_data;

    // track_ready pattern
    core_random = xorshift(core_random);
    case (ready_mode)
      0: track_ready <= 1'b1;
      1: track_ready <= core_random[1:0] != 2'd0;
      3: track_ready <= 1'b0;
      default: begin
        // long stalls with short open stretches
        if (ready_hold > 0) begin
          ready_hold <= ready_hold - 1;
        end else if (track_ready) begin
          track_ready <= 1'b0;
          ready_hold <= 400 + int'(core_random[10:0]);
          progress_cycle <= cycle;
        end else begin
          track_ready <= 1'b1;
          ready_hold <= 10 + int'(core_random[7:0]);
        end
      end
    endcase
  end

  // The port masks act as soon as rst_n falls, before any clock edge.
  always @(negedge rst_n) begin
    #0.05;
    if (outputs_valid && (track_valid !== 1'b0 || hit_ready !== 6'd0)) begin
      fail($sformatf("track_valid %b and hit_ready %b do not fall with rst_n", track_valid, hit_ready));
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle - progress_cycle > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles (hits accepted %0d, events checked %0d of %0d)", STALL_LIMIT,
                     hits_accepted, expected_event, event_total));
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("run exceeds %0d cycles", max_cycles));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  bit apb_abort = 1'b0;
  int apb_last_cycles = 0;
  realtime apb_done_time = 0;

  // One transfer. It starts at the next apb_pclk edge, or back to back in the edge that
  // ended the previous transfer, unless the setup phase is already driven (started = 1).
  // It gives up when apb_abort is raised.
  task automatic apb_transfer(input bit write, input logic [23:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit done,
                              input bit started = 1'b0);
    int waited;
    if (!started) begin
      if (apb_done_time != $realtime) begin
        @(posedge apb_pclk);
      end
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= write;
      apb_paddr <= address;
      apb_pwdata <= data;
    end
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waited = 0;
    done = 1'b0;
    read_data = '0;
    error = 1'b0;
    while (!done && !apb_abort) begin
      @(posedge apb_pclk);
      waited++;
      if (apb_abort) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        done = 1'b1;
        apb_done_time = $realtime;
        read_data = apb_prdata;
        error = apb_pslverr;
        if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
          fail($sformatf("APB response to %h is unknown", address));
        end
      end else if (waited > APB_WAIT_LIMIT) begin
        fail($sformatf("APB transfer to %h gets no apb_pready in %0d cycles", address, APB_WAIT_LIMIT));
        finish_run();
      end
    end
    apb_last_cycles = waited + 1;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (done) begin
      progress_cycle = cycle;
    end
  endtask

  task automatic apb_write(input logic [23:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] read_data;
    bit error;
    bit done;
    if (address == ADDRESS_CTRL && data[0]) begin
      hits_allowed = 1'b1;
    end
    apb_transfer(1'b1, address, data, read_data, error, done);
    if (done && error !== expect_error) begin
      fail($sformatf("write of %h to %h: apb_pslverr %b, expected %b", data, address, error, expect_error));
    end
    if (done && address == ADDRESS_CTRL && !data[0]) begin
      hits_allowed = 1'b0;
    end
  endtask

  task automatic apb_read(input logic [23:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit done;
    apb_transfer(1'b0, address, 32'd0, data, error, done);
    if (done && error !== expect_error) begin
      fail($sformatf("read of %h: apb_pslverr %b, expected %b", address, error, expect_error));
    end
    if (done && error && data !== 32'd0) begin
      fail($sformatf("read of %h errs but returns %h, not zero", address, data));
    end
  endtask

  task automatic apb_check(input logic [23:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %0d (%h), expected %0d (%h)", name, data, data, expected, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  task automatic clear_memories();
    logic [31:0] data;
    int polls;
    apb_write(ADDRESS_CTRL, 32'h2);
    polls = 0;
    do begin
      apb_read(ADDRESS_CTRL, data);
      polls++;
      if (polls > 200) begin
        fail("CTRL.clear does not finish");
        finish_run();
      end
    end while (data[1] !== 1'b0);
  endtask

  // The full configuration of the case. Memory writes are accepted only while disabled.
  task automatic apply_config();
    logic [23:0] address;
    logic [31:0] data;
    for (int write = 0; write < config_writes; write++) begin
      address = config_lines[2 * write][23:0];
      data = config_lines[2 * write + 1];
      apb_write(address, data);
      if (address == ADDRESS_CTRL && data[1]) begin
        clear_wait();
      end
    end
  endtask

  // Tile and constants accesses wait for a running clear. The first read is abandoned
  // by apb_presetn while it waits; the next ones must return the cleared rows.
  task automatic clear_with_waiting_access();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [23:0] address;
    bit error;
    bit done;
    address = readback_address[0];
    apb_write(ADDRESS_CTRL, 32'h2);
    fork
      begin
        apb_transfer(1'b0, address, 32'd0, read_data, error, done);
        if (done) begin
          fail("a tile read during the clear ends before the clear does");
        end
      end
      begin
        repeat (3) @(posedge apb_pclk);
        #1.0;
        apb_abort = 1'b1;
        apb_presetn = 1'b0;
      end
    join
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_abort = 1'b0;
    apb_presetn = 1'b1;
    apb_check(address, 32'd0, "tile row read behind a clear");
    apb_check(24'h001010, 32'd0, "constants row 1 read after a clear");
    clear_wait();
    apb_check({address[23:4], 2'd1, 2'd0}, 32'd0, "tile row word 1 after a clear");
  endtask

  task automatic clear_wait();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDRESS_CTRL, data);
      polls++;
      if (polls > 200) begin
        fail("CTRL.clear does not finish");
        finish_run();
      end
    end while (data[1] !== 1'b0);
  endtask

  // After a core reset only the registers are lost: THRESHOLD and CTRL.enable are
  // written again, without the clear command.
  task automatic apply_register_config(input bit started = 1'b0);
    logic [23:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    bit done;
    bit first;
    first = 1'b1;
    for (int write = 0; write < config_writes; write++) begin
      address = config_lines[2 * write][23:0];
      data = config_lines[2 * write + 1];
      if (address == ADDRESS_CTRL) begin
        data[1] = 1'b0;
      end
      if (address == ADDRESS_CTRL || address == ADDRESS_THRESHOLD) begin
        if (first && started) begin
          // the setup phase was driven together with the reset release
          if (address == ADDRESS_CTRL && data[0]) begin
            hits_allowed = 1'b1;
          end
          apb_transfer(1'b1, address, data, read_data, error, done, 1'b1);
          if (!done || error) begin
            fail($sformatf("first write after reset to %h: done %b error %b", address, done, error));
          end
        end else begin
          apb_write(address, data);
        end
        first = 1'b0;
      end
    end
  endtask

  // Drive the setup phase of the first register write in the same step as a reset release.
  task automatic drive_first_register_setup();
    for (int write = 0; write < config_writes; write++) begin
      if (config_lines[2 * write][23:0] == ADDRESS_CTRL || config_lines[2 * write][23:0] == ADDRESS_THRESHOLD) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = config_lines[2 * write][23:0];
        apb_pwdata = config_lines[2 * write + 1];
        if (apb_paddr == ADDRESS_CTRL) begin
          apb_pwdata[1] = 1'b0;
        end
        return;
      end
    end
    fail("the configuration writes no register");
  endtask

  // Rows written to the tile memories and constants, rebuilt from the configuration
  // with the staging rule (one staging register per tile and one for the constants).
  logic [127:0] definition_rows [0:NUM_TILES*BANKS*256-1];
  logic [95:0]  tile_staging [NUM_TILES];
  logic [95:0]  constants_staging;
  logic [23:0]  readback_address [$];
  logic [127:0] readback_value [$];

  task automatic rebuild_rows();
    logic [23:0] address;
    logic [31:0] data;
    logic [127:0] row;
    logic [3:0] memory;
    int tile_low;
    int tile_high;
    bit first_bin;
    bit first_definition;
    logic [23:0] last_definition;
    logic [127:0] last_definition_value;
    logic [23:0] last_constants;
    logic [127:0] last_constants_value;
    bit have_definition;
    bit have_constants;
    foreach (definition_rows[i]) begin
      definition_rows[i] = '0;
    end
    foreach (tile_staging[i]) begin
      tile_staging[i] = '0;
    end
    constants_staging = '0;
    first_bin = 1'b1;
    have_definition = 1'b0;
    have_constants = 1'b0;
    readback_address.delete();
    readback_value.delete();
    for (int write = 0; write < config_writes; write++) begin
      address = config_lines[2 * write][23:0];
      data = config_lines[2 * write + 1];
      if (address[23]) begin
        memory = address[15:12];
        tile_low = address[22] ? 0 : int'(address[18:16]);
        tile_high = address[22] ? NUM_TILES - 1 : int'(address[18:16]);
        for (int tile = tile_low; tile <= tile_high; tile++) begin
          if (address[3:2] != 2'd3) begin
            tile_staging[tile][32 * address[3:2] +: 32] = data;
          end else begin
            row = {data, tile_staging[tile]};
            if (memory >= 4'd6 && memory <= 4'd9) begin
              definition_rows[(tile * BANKS + int'(memory - 4'd6)) * 256 + int'(address[11:4])] = row;
            end
          end
        end
        if (address[3:2] == 2'd3 && memory <= 4'd9) begin
          // read back from the lowest tile that was written
          if (memory <= 4'd5 && first_bin) begin
            first_bin = 1'b0;
            readback_address.push_back({1'b1, 1'b0, 3'd0, 3'(tile_low), address[15:2], 2'd0});
            readback_value.push_back({data, tile_staging[tile_low]});
          end
          if (memory >= 4'd6) begin
            have_definition = 1'b1;
            last_definition = {1'b1, address[22], 3'd0, 3'(tile_low), address[15:2], 2'd0};
            last_definition_value = {data, tile_staging[tile_low]};
          end
        end
      end else if (address[23:12] == 12'h001) begin
        if (address[3:2] != 2'd3) begin
          constants_staging[32 * address[3:2] +: 32] = data;
        end else begin
          have_constants = 1'b1;
          last_constants = address;
          last_constants_value = {data, constants_staging};
        end
      end
    end
    if (have_definition) begin
      readback_address.push_back(last_definition);
      readback_value.push_back(last_definition_value);
    end
    if (have_constants) begin
      readback_address.push_back(last_constants);
      readback_value.push_back(last_constants_value);
    end
  endtask

  // Read a few rows back with the engine disabled: the last definition row (through the
  // broadcast address when it was written that way), the first bin row and the last
  // constants row.
  task automatic check_readback();
    logic [31:0] data;
    logic [23:0] address;
    if (readback_address.size() == 0) begin
      fail("the configuration writes no row to read back");
    end
    foreach (readback_address[i]) begin
      for (int word = 0; word < 4; word++) begin
        address = readback_address[i];
        address[3:2] = 2'(word);
        apb_read(address, data);
        if (data !== readback_value[i][32 * word +: 32]) begin
          fail($sformatf("read-back of %h gives %h, expected %h", address, data, readback_value[i][32 * word +: 32]));
        end
      end
    end
    $display("read back %0d rows", readback_address.size());
  endtask

  // Status registers of every tile through the tile window: no tile drops a road,
  // and with THRESHOLD at 0xFFFF every road sent ends as a track or a fitter drop.
  task automatic check_tile_status(input int roads);
    logic [31:0] data;
    int sent;
    sent = 0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      apb_read({1'b1, 1'b0, 3'd0, 3'(tile), 4'd15, 8'd0, 2'd0, 2'd0}, data);
      if (data !== 32'd0) begin
        fail($sformatf("tile %0d reports %0d dropped roads", tile, data));
      end
      apb_read({1'b1, 1'b0, 3'd0, 3'(tile), 4'd15, 8'd1, 2'd0, 2'd0}, data);
      sent += int'(data);
    end
    if (threshold_value != 16'hFFFF) begin
      fail("the roads sent can only be predicted with THRESHOLD at 0xFFFF");
    end else if (sent != roads) begin
      fail($sformatf("the tiles report %0d roads sent, expected %0d", sent, roads));
    end
  endtask

  // Tile window rules with the engine disabled: the status code is read only, its
  // other rows and words read zero, codes 10 to 13 pass to the tile and read zero,
  // and a nonzero field in bits 21:19 errs.
  task automatic check_tile_window();
    logic [31:0] data;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      apb_write({1'b1, 1'b0, 3'd0, 3'(tile), 4'd15, 8'd0, 2'd0, 2'd0}, 32'h0000_0001, 1'b1);
      apb_write({1'b1, 1'b0, 3'd0, 3'(tile), 4'd15, 8'd1, 2'd3, 2'd0}, 32'h0000_0001, 1'b1);
    end
    apb_write({1'b1, 1'b1, 3'd0, 3'd0, 4'd15, 8'd0, 2'd0, 2'd0}, 32'h0000_0001, 1'b1);
    apb_check({1'b1, 1'b0, 3'd0, 3'd5, 4'd15, 8'd2, 2'd0, 2'd0}, 32'd0, "tile 5 status row 2");
    apb_check({1'b1, 1'b0, 3'd0, 3'd6, 4'd15, 8'd1, 2'd1, 2'd0}, 32'd0, "tile 6 status row 1 word 1");
    apb_check({1'b1, 1'b0, 3'd0, 3'd2, 4'd15, 8'd0, 2'd2, 2'd0}, 32'd0, "tile 2 status row 0 word 2");
    apb_check({1'b1, 1'b0, 3'd0, 3'd3, 4'd12, 8'd7, 2'd1, 2'd0}, 32'd0, "tile 3 code 12");
    apb_write({1'b1, 1'b0, 3'd0, 3'd4, 4'd11, 8'd3, 2'd3, 2'd0}, 32'hFFFF_FFFF);
    apb_read({1'b1, 1'b0, 3'd2, 3'd0, 4'd0, 8'd0, 2'd0, 2'd0}, data, 1'b1);
    apb_write({1'b1, 1'b0, 3'd4, 3'd1, 4'd6, 8'd0, 2'd0, 2'd0}, 32'd0, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Both resets asserted together and each released after its minimum length: rst_n
  // after 48 clk cycles, apb_presetn after 4 apb_pclk cycles.
  int reset_cycles = 48;

  task automatic reset_both_minimum();
    #0.05;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    fork
      begin
        repeat (reset_cycles) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge apb_pclk);
        #1.0;
        apb_presetn = 1'b1;
      end
    join
  endtask

  // The first tag that the ingress can admit after a core reset: the newest tag of
  // the words that the source offers next, after older words are discarded.
  task automatic predict_realign();
    int index [6];
    logic [TAG_BITS-1:0] newest;
    bit agree;
    bit exhausted;
    for (int layer = 0; layer < LAYERS; layer++) begin
      index[layer] = hit_index[layer];
    end
    realign_none = 1'b0;
    forever begin
      exhausted = 1'b0;
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (index[layer] >= hit_count[layer]) begin
          exhausted = 1'b1;
        end
      end
      if (exhausted) begin
        realign_none = 1'b1;
        break;
      end
      newest = word_tag(hit_word(0, index[0]));
      for (int layer = 1; layer < LAYERS; layer++) begin
        if (tag_older(newest, word_tag(hit_word(layer, index[layer])))) begin
          newest = word_tag(hit_word(layer, index[layer]));
        end
      end
      agree = 1'b1;
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (word_tag(hit_word(layer, index[layer])) != newest) begin
          agree = 1'b0;
          index[layer]++;
        end
      end
      if (agree) begin
        break;
      end
    end
    realign_tag = newest;
    realign_exact = 1'b1;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (index[layer] > 0 && word_tag(hit_word(layer, index[layer] - 1)) == newest) begin
        realign_exact = 1'b0;
      end
    end
    realign_pending = 1'b1;
    received.delete();
    tracks_since_reset = 0;
    events_since_reset = 0;
    $display("cycle %0d: after reset the first event has tag %0h (%s)", cycle, realign_none ? 14'd0 : newest,
             realign_none ? "none left" : (realign_exact ? "complete" : "incomplete"));
  endtask

  // rst_n alone for a given number of cycles in mid-traffic, then the register writes
  // start in the first apb_pclk cycle after the release. With hold_track the reset
  // waits for a track word held on the port, which must fall with rst_n.
  task automatic core_reset_in_traffic(input int length, input bit with_apb = 1'b0, input bit hold_track = 1'b0);
    int previous_mode;
    int waited;
    previous_mode = ready_mode;
    if (hold_track) begin
      ready_mode = 3;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (!(track_valid === 1'b1 && track_ready === 1'b0) && waited < 5000);
      if (waited >= 5000) begin
        fail("no track word is held on the port before the reset");
      end
    end else begin
      @(posedge clk);
    end
    #0.1;
    rst_n = 1'b0;
    ready_mode = previous_mode;
    if (with_apb) begin
      apb_abort = 1'b1;
      apb_presetn = 1'b0;
    end
    repeat (3) @(posedge clk);
    predict_realign();
    fork
      begin
        repeat (length - 3) @(posedge clk);
      end
      begin
        if (with_apb) begin
          repeat (4) @(posedge apb_pclk);
        end
      end
    join
    @(negedge apb_pclk);
    rst_n = 1'b1;
    apb_abort = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (with_apb) begin
      apb_presetn = 1'b1;
    end
    drive_first_register_setup();
    apply_register_config(1'b1);
  endtask

  // rst_n alone for its minimum length with the engine idle and every event checked
  task automatic core_reset_idle();
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (reset_cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    tracks_since_reset = 0;
    events_since_reset = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic wait_events(input int count);
    while (expected_event < count && !(realign_pending && realign_none)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_done();
    wait_events(event_total);
    while (received.size() != 0 || realign_pending) begin
      @(posedge clk);
      if (realign_pending && realign_none) begin
        break;
      end
    end

    // nothing may follow the last end-of-event word
    repeat (400) begin
      @(posedge clk);
      if (track_valid === 1'b1) begin
        fail($sformatf("track word after the last event: %s", track_text(track_data)));
        break;
      end
    end
  endtask

  task automatic check_counters(input bit after_core_reset);
    logic [31:0] data;
    apb_read(ADDRESS_STATUS, data);
    if (data[1:0] !== 2'b11) begin
      fail($sformatf("STATUS reads %h after the case, fitter and ingress should be idle", data));
    end
    if (after_core_reset) begin
      apb_check(ADDRESS_TRACKS, tracks_since_reset, "TRACKS since reset");
      apb_check(ADDRESS_EVENTS, events_since_reset, "EVENTS since reset");
    end else begin
      apb_check(ADDRESS_FIT_DROPS, meta[9], "FIT_DROPS");
      apb_check(ADDRESS_HIT_DROPS, meta[10], "HIT_DROPS");
      apb_check(ADDRESS_TAG_ERRORS, meta[11], "TAG_ERRORS");
      apb_check(ADDRESS_TRACKS, meta[12], "TRACKS");
      apb_check(ADDRESS_EVENTS, meta[13], "EVENTS");
    end
  endtask

  task automatic start_case(input bit access_during_clear = 1'b0);
    source_on = 1'b1;
    if (access_during_clear) begin
      clear_with_waiting_access();
    end else begin
      clear_memories();
    end
    apply_config();
    if (!hits_allowed) begin
      fail("the configuration never sets CTRL.enable");
    end
  endtask

  // Accesses while the engine runs: register reads are served, memory and THRESHOLD
  // writes and memory reads are refused and change nothing.
  task automatic running_accesses();
    logic [31:0] data;
    logic [23:0] address;
    bit error;
    bit done;
    apb_read(ADDRESS_CTRL, data);
    if (data[0] !== 1'b1) begin
      fail($sformatf("CTRL reads %h while enabled", data));
    end
    apb_check(ADDRESS_THRESHOLD, {16'd0, threshold_value}, "THRESHOLD while running");
    apb_read(ADDRESS_STATUS, data);
    apb_read(ADDRESS_EVENTS, data);
    apb_read(ADDRESS_TRACKS, data);

    // refused writes aim at rows that later events use, so an applied write shows in the tracks
    apb_write(ADDRESS_THRESHOLD, 32'd0, 1'b1);
    apb_check(ADDRESS_THRESHOLD, {16'd0, threshold_value}, "THRESHOLD after a refused write");
    foreach (readback_address[i]) begin
      for (int word = 0; word < 4; word++) begin
        address = readback_address[i];
        address[3:2] = 2'(word);
        apb_write(address, ~readback_value[i][32 * word +: 32], 1'b1);
      end
      apb_read(readback_address[i], data, 1'b1);
    end
    apb_write(ADDRESS_EVENTS, 32'h5A5A_5A5A, 1'b1);
    apb_write(24'h000020, 32'd1, 1'b1);
    apb_read(24'h000020, data, 1'b1);
    apb_read(24'h010000, data, 1'b1);
    apb_write(24'h80E000, 32'd0, 1'b1);

    // A clear while enabled errs and leaves the memories alone, which the later
    // tracks show.
    apb_write(ADDRESS_CTRL, 32'h3, 1'b1);
    apb_read(ADDRESS_CTRL, data);
    if (data[1:0] !== 2'b01) begin
      fail($sformatf("CTRL reads %h after a clear while enabled", data));
    end
  endtask

  // apb_presetn alone in each apb_pclk cycle of a register write in turn. The
  // abandoned write may or may not have reached the core, so THRESHOLD holds either
  // value. A read starts in the first cycle after each release and must complete.
  task automatic apb_reset_sweep();
    logic [31:0] data;
    logic [31:0] previous_value;
    logic [31:0] value;
    logic [31:0] read_data;
    bit error;
    bit done;
    int length;

    apb_write(ADDRESS_THRESHOLD, 32'h0000_1234);
    apb_check(ADDRESS_THRESHOLD, 32'h0000_1234, "THRESHOLD");
    length = apb_last_cycles;
    $display("a register write takes %0d apb_pclk cycles", length);
    previous_value = 32'h0000_1234;
    for (int offset = 0; offset <= length + 1; offset++) begin
      value = 32'h0000_2000 + offset;
      fork
        begin
          apb_transfer(1'b1, ADDRESS_THRESHOLD, value, read_data, error, done);
        end
        begin
          @(posedge apb_pclk);
          repeat (offset) @(posedge apb_pclk);
          #1.0;
          apb_abort = 1'b1;
          apb_presetn = 1'b0;
        end
      join
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      repeat (4) @(posedge apb_pclk);
      @(negedge apb_pclk);
      apb_abort = 1'b0;
      apb_presetn = 1'b1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = ADDRESS_THRESHOLD;
      apb_transfer(1'b0, ADDRESS_THRESHOLD, 32'd0, data, error, done, 1'b1);
      if (!done || error || (data !== previous_value && data !== value)) begin
        fail($sformatf("apb_presetn in cycle %0d of a write: read after release gives %h (error %b), expected %h or %h",
                       offset, data, error, previous_value, value));
      end
      previous_value = data;
      apb_write(ADDRESS_THRESHOLD, 32'h0000_1234);
      apb_check(ADDRESS_THRESHOLD, 32'h0000_1234, "THRESHOLD after an APB reset");
      previous_value = 32'h0000_1234;
    end
  endtask

  // apb_presetn alone in each apb_pclk cycle of a tile memory read in turn, which
  // abandons the request while the core waits for the tile. A read of the same word
  // in the first cycle after each release must return it.
  task automatic apb_reset_read_sweep();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [23:0] address;
    bit error;
    bit done;
    int length;
    address = readback_address[0];
    address[3:2] = 2'd0;
    apb_read(address, data);
    length = apb_last_cycles;
    for (int offset = 0; offset <= length + 1; offset++) begin
      fork
        begin
          apb_transfer(1'b0, address, 32'd0, read_data, error, done);
        end
        begin
          @(posedge apb_pclk);
          repeat (offset) @(posedge apb_pclk);
          #1.0;
          apb_abort = 1'b1;
          apb_presetn = 1'b0;
        end
      join
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      repeat (4) @(posedge apb_pclk);
      @(negedge apb_pclk);
      apb_abort = 1'b0;
      apb_presetn = 1'b1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = address;
      apb_transfer(1'b0, address, 32'd0, data, error, done, 1'b1);
      if (!done || error || data !== readback_value[0][31:0]) begin
        fail($sformatf("apb_presetn in cycle %0d of a read of %h: read after release gives %h (error %b), expected %h",
                       offset, address, data, error, readback_value[0][31:0]));
      end
    end
  endtask

  // rst_n alone in a clk cycle of a register write in turn. The write is pending or is
  // executed again after the reset, unless it completed before the reset.
  int reset_step = 1;

  task automatic core_reset_sweep();
    logic [31:0] read_data;
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit done;
    realtime release_time;
    realtime write_done_time;
    int span;
    span = 16 * apb_last_cycles;
    for (int offset = 0; offset < span; offset += reset_step) begin
      value = 32'h0000_3000 + offset;
      release_time = 0;
      fork
        begin
          apb_transfer(1'b1, ADDRESS_THRESHOLD, value, read_data, error, done);
          write_done_time = apb_done_time;
          if (!done || error) begin
            fail($sformatf("write interrupted by rst_n at clk cycle %0d: done %b error %b", offset, done, error));
          end
        end
        begin
          @(posedge apb_pclk);
          repeat (offset) @(posedge clk);
          #0.1;
          rst_n = 1'b0;
          repeat (48) @(posedge clk);
          #0.1;
          rst_n = 1'b1;
          release_time = $realtime;
        end
      join

      // A write that ends before the release was executed before the reset, which
      // restores 0xFFFF. One that ends later must have been executed after it.
      apb_read(ADDRESS_THRESHOLD, data);
      if (write_done_time < release_time ? data !== 32'h0000_FFFF : data !== value) begin
        fail($sformatf("rst_n at clk cycle %0d of a THRESHOLD write leaves %h (write ended %s the release)", offset,
                       data, write_done_time < release_time ? "before" : "after"));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------

  task automatic report_hit_cycles();
    real cycles_per_hit;
    if (hits_accepted == 0 || first_accept_cycle < 0) begin
      fail("no hit accepted, hit_cycles cannot be measured");
      return;
    end
    cycles_per_hit = real'(last_accept_cycle - first_accept_cycle + 1) / (real'(hits_accepted) / real'(LAYERS));
    $display("%0d hits accepted on %0d layers in %0d cycles", hits_accepted, LAYERS,
             last_accept_cycle - first_accept_cycle + 1);
    $display("FIGURE hit_cycles %0.3f", cycles_per_hit);
  endtask

  // Number of fits of one road: n_l hits of the road's superstrip on
  // layer l (at most eight are stored), combinations prod(max(n_l, 1)), at most eight.
  function automatic int road_fits(input logic [127:0] track);
    int tile;
    int pattern;
    logic [127:0] row;
    logic [63:0] definition;
    logic [TAG_BITS-1:0] tag;
    int combinations;
    int stored;
    logic [31:0] word;
    tile = int'(track[TRACK_TILE_LSB +: 3]);
    pattern = int'(track[TRACK_PATTERN_LSB +: 11]);
    tag = track[TRACK_TAG_LSB +: TAG_BITS];
    row = definition_rows[(tile * BANKS + (pattern % 4)) * 256 + pattern / 8];
    definition = ((pattern / 4) % 2 == 1) ? row[127:64] : row[63:0];
    combinations = 1;
    for (int layer = 0; layer < LAYERS; layer++) begin
      stored = 0;
      for (int index = 0; index < hit_count[layer]; index++) begin
        word = hit_word(layer, index);
        if (!word[HIT_EMPTY] && word_tag(word) == tag && word[9:0] == definition[10 * layer +: 10]) begin
          stored++;
        end
      end
      if (stored > 8) begin
        stored = 8;
      end
      if (stored > 1) begin
        combinations = combinations * stored;
      end
      if (combinations > 8) begin
        combinations = 8;
      end
    end
    return combinations;
  endfunction

  // fit_cycles = cycles from the first to the last track on the track port, divided by
  // the fits made in that stretch. The fits are all fits of the case (meta.hex line 14
  // when the case gives it, otherwise the sum of road_fits over the expected tracks)
  // less those of the road whose track leaves first, which finish before the stretch.
  task automatic report_fit_cycles();
    int total_fits;
    int derived_fits;
    int window_fits;
    real cycles_per_fit;
    derived_fits = 0;
    for (int word = 0; word < track_words; word++) begin
      if (!expected_tracks[word][TRACK_END]) begin
        derived_fits += road_fits(expected_tracks[word]);
      end
    end
    if (meta[14] !== '1 && !$isunknown(meta[14])) begin
      total_fits = meta[14];
      $display("fits: %0d from meta.hex, %0d derived from the tracks", total_fits, derived_fits);
    end else begin
      total_fits = derived_fits;
      $display("fits: %0d derived from the tracks", total_fits);
      if (threshold_value != 16'hFFFF) begin
        $display("THRESHOLD is %h, so roads fitted without a track are not counted", threshold_value);
      end
    end
    window_fits = total_fits;
    if (!first_track_word[TRACK_END]) begin
      window_fits -= road_fits(first_track_word);
    end
    if (window_fits <= 0 || first_track_cycle < 0) begin
      fail("no fits in the measured stretch, fit_cycles cannot be measured");
      return;
    end
    cycles_per_fit = real'(last_track_cycle - first_track_cycle) / real'(window_fits);
    $display("%0d fits in %0d cycles", window_fits, last_track_cycle - first_track_cycle);
    $display("FIGURE fit_cycles %0.3f", cycles_per_fit);
  endtask

  // ---------------------------------------------------------------------------
  // Second pass. The source offers the case again from its first word once the first
  // pass is checked. The ingress compares only the waiting words with each other, so
  // the same tags give the same tracks again.
  // ---------------------------------------------------------------------------

  int hit_total = 0;

  task automatic start_second_pass();
    expected_event = 0;
    received.delete();
    for (int layer = 0; layer < LAYERS; layer++) begin
      hit_index[layer] = 0;
    end
  endtask

  // wait until one layer has taken a share (in percent) of its words in this pass
  task automatic wait_hits(input int percent);
    bit reached;
    do begin
      @(posedge clk);
      reached = 1'b0;
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (100 * hit_index[layer] >= percent * hit_count[layer]) begin
          reached = 1'b1;
        end
      end
    end while (!reached);
  endtask

  // apb_presetn alone during a register read in mid-traffic, then a read in the first
  // cycle after the release
  task automatic apb_reset_in_traffic();
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    bit done;
    fork
      begin
        apb_transfer(1'b0, ADDRESS_EVENTS, 32'd0, read_data, error, done);
      end
      begin
        repeat (2) @(posedge apb_pclk);
        #1.0;
        apb_abort = 1'b1;
        apb_presetn = 1'b0;
      end
    join
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_abort = 1'b0;
    apb_presetn = 1'b1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = ADDRESS_THRESHOLD;
    apb_transfer(1'b0, ADDRESS_THRESHOLD, 32'd0, data, error, done, 1'b1);
    if (!done || error || data !== {16'd0, threshold_value}) begin
      fail($sformatf("first read after apb_presetn gives %h (error %b)", data, error));
    end
    apb_read(ADDRESS_CTRL, data);
    if (data[0] !== 1'b1) begin
      fail("CTRL.enable is lost by apb_presetn");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("reset_step=%d", reset_step));
    if ($value$plusargs("seed=%d", seed)) begin
      core_random = core_random ^ seed;
      apb_random = apb_random ^ (seed * 7919);
      scan_core_random = scan_core_random ^ (seed * 104729);
      scan_apb_random = scan_apb_random ^ (seed * 1299709);
    end
    case (test_name)
      "workload": case_name = "engine_nominal";
      "fitsat": case_name = "engine_roads";
      "alias": case_name = "engine_alias";
      "late": case_name = "engine_late";
      "burst": case_name = "engine_burst";
      "tags": case_name = "engine_tags";
      "threshold": case_name = "engine_threshold";
      "refire": case_name = "engine_refire";
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s on case %s", test_name, case_name);
    load_case(case_name);
    rebuild_rows();
    for (int layer = 0; layer < LAYERS; layer++) begin
      hit_total += hit_count[layer];
    end

    // Every run starts with both resets at their minimum lengths, from whatever state
    // the simulator gives. Hits are offered from the first cycle after the reset, and
    // none may be taken before CTRL.enable is written.
    source_on = 1'b1;
    reset_both_minimum();

    case (test_name)
      "workload": begin
        ready_mode = 0;
        start_case();
        wait_done();
        check_counters(1'b0);
        report_hit_cycles();
      end

      "fitsat": begin
        // First a case that fills every bank's road queue, with random back-pressure
        // on the tracks. It runs first so that the tiles meet it from their power-up
        // state. Then the fitter's case from a core reset, with the track port open.
        ready_mode = 1;
        start_case();
        wait_done();
        check_counters(1'b0);
        apb_write(ADDRESS_CTRL, 32'd0);
        check_tile_status(meta[12] + meta[9]);

        load_case("engine_fitsat");
        rebuild_rows();
        start_second_pass();
        first_track_cycle = -1;
        last_track_cycle = -1;
        reset_both_minimum();
        ready_mode = 0;
        start_case();
        wait_done();
        check_counters(1'b0);
        report_fit_cycles();
      end

      "alias": begin
        ready_mode = 1;
        start_case();
        wait_events(event_total / 4);
        running_accesses();
        wait_done();
        check_counters(1'b0);
      end

      "late": begin
        // track back-pressure, then rst_n alone in mid-traffic on a second pass
        ready_mode = 2;
        start_case();
        wait_done();
        check_counters(1'b0);
        ready_mode = 1;
        start_second_pass();
        wait_hits(30);
        core_reset_in_traffic(60, 1'b0, 1'b1);
        wait_done();
        check_counters(1'b1);
      end

      "burst": begin
        // read-back with the engine disabled, then both resets together at their
        // minimum lengths in mid-traffic on a second pass
        ready_mode = 0;
        start_case();
        wait_done();
        check_counters(1'b0);
        apb_write(ADDRESS_CTRL, 32'd0);
        check_readback();
        check_tile_status(meta[12] + meta[9]);
        check_tile_window();
        ready_mode = 1;
        start_second_pass();
        apply_register_config();
        wait_hits(30);
        core_reset_in_traffic(48, 1'b1);
        wait_done();
        check_counters(1'b1);
      end

      "tags": begin
        // accesses behind a clear, long track stalls and accesses while running, then
        // apb_presetn alone in mid-traffic on a second pass, which must not change any result
        ready_mode = 2;
        start_case(1'b1);
        wait_events(event_total / 4);
        running_accesses();
        wait_done();
        check_counters(1'b0);
        ready_mode = 1;
        start_second_pass();
        wait_hits(30);
        apb_reset_in_traffic();
        wait_done();
        apb_check(ADDRESS_TRACKS, 2 * meta[12], "TRACKS after two passes");
        apb_check(ADDRESS_EVENTS, 2 * meta[13], "EVENTS after two passes");
        apb_check(ADDRESS_TAG_ERRORS, 2 * meta[11], "TAG_ERRORS after two passes");
        apb_check(ADDRESS_FIT_DROPS, 2 * meta[9], "FIT_DROPS after two passes");
        apb_check(ADDRESS_HIT_DROPS, 2 * meta[10], "HIT_DROPS after two passes");
      end

      "threshold": begin
        // read-back, each reset in each cycle of a register write in turn, then the
        // case again from the registers' reset state
        ready_mode = 1;
        start_case();
        wait_done();
        check_counters(1'b0);
        apb_write(ADDRESS_CTRL, 32'd0);
        check_readback();
        apb_reset_sweep();
        apb_reset_read_sweep();
        core_reset_sweep();
        apb_write(ADDRESS_THRESHOLD, 32'h0000_FFFF);
        start_second_pass();
        apply_register_config();
        wait_done();
        check_counters(1'b0);
      end

      "refire": begin
        // The event's last bitmap update fires a road and leaves its word in the read
        // registers of the banks, so the pipeline must not take it up again after the
        // core reset that follows. The same event must then give the same tracks.
        ready_mode = 0;
        start_case();
        wait_done();
        check_counters(1'b0);
        core_reset_idle();
        start_second_pass();
        apply_register_config();
        wait_done();
        check_counters(1'b1);
      end

      default: ;
    endcase
    finish_run();
  end

endmodule
