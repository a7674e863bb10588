// Reset of each domain alone, in mid-traffic and at its minimum length
`timescale 1ns/1ps

module reset_domains_tb;

  localparam int CORE_RESET_CYCLES = 48;
  localparam int APB_RESET_CYCLES = 4;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int DRAIN_LIMIT = 40000;

  localparam logic [23:0] ADDRESS_CTRL = 24'h000000;
  localparam logic [23:0] ADDRESS_THRESHOLD = 24'h000004;
  localparam logic [23:0] ADDRESS_STATUS = 24'h000008;
  localparam logic [23:0] ADDRESS_FIT_DROPS = 24'h00000C;
  localparam logic [23:0] ADDRESS_HIT_DROPS = 24'h000010;
  localparam logic [23:0] ADDRESS_TAG_ERRORS = 24'h000014;
  localparam logic [23:0] ADDRESS_TRACKS = 24'h000018;
  localparam logic [23:0] ADDRESS_EVENTS = 24'h00001C;
  localparam logic [23:0] ADDRESS_CONSTANTS = 24'h001000;
  localparam logic [23:0] ADDRESS_ALL_TILES = 24'hC00000;
  localparam logic [23:0] ADDRESS_TILE = 24'h800000;

  localparam logic [15:0] THRESHOLD_RESET = 16'hFFFF;
  localparam logic [15:0] THRESHOLD_BEFORE = 16'h0300;
  localparam logic [15:0] THRESHOLD_APB = 16'h0500;

  // patterns
  // Pattern 0 and pattern 1 share every bin row, and pattern 2 has rows of its own.
  // Pattern 1's definition names superstrips that are never hit, so each of its roads
  // is dropped by the fitter. Pattern 2's chi-square lies between the thresholds
  // written by the bench and the reset value, so its tracks show which one is in force.
  localparam int PATTERN_LOW = 0;
  localparam int PATTERN_UNHIT = 1;
  localparam int PATTERN_HIGH = 2;

  function automatic logic [9:0] superstrip_low(int layer);
    return 10'(40 + 3 * layer);
  endfunction

  function automatic logic [9:0] superstrip_high(int layer);
    return 10'(90 + 5 * layer);
  endfunction

  function automatic logic [9:0] superstrip_unhit(int layer);
    return 10'(500 + layer);
  endfunction

  function automatic logic [15:0] offset(bit high, int row);
    logic [15:0] offsets_low [6] = '{16'h0123, 16'hFBAA, 16'h0789, 16'h1000, 16'h7FFF, 16'd100};
    logic [15:0] offsets_high [6] = '{16'h0F0F, 16'h0042, 16'h8001, 16'h0ABC, 16'h1234, 16'd600};
    return high ? offsets_high[row] : offsets_low[row];
  endfunction

  // With every coefficient zero, each parameter is its row's offset.
  function automatic logic [15:0] chi2(bit high);
    int term;
    term = $signed(offset(high, 5));
    return 16'((term * term) / 256);
  endfunction

  function automatic logic [127:0] track_word(int tag, int tile, bit high);
    logic [127:0] word;
    word = '0;
    for (int row = 0; row < 5; row++) begin
      word[16*row +: 16] = offset(high, row);
    end
    word[95:80] = chi2(high);
    word[109:96] = 14'(tag);
    word[112:110] = 3'(tile);
    word[123:113] = 11'(high ? PATTERN_HIGH : PATTERN_LOW);
    word[126:124] = 3'd6;
    return word;
  endfunction

  function automatic logic [127:0] end_word(int tag);
    logic [127:0] word;
    word = '0;
    word[127] = 1'b1;
    word[126:124] = 3'd7;
    word[109:96] = 14'(tag);
    return word;
  endfunction

  // clocks
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  always #0.37035 clk = ~clk;

  // The APB clock starts off phase so that its edges walk across the core clock.
  initial begin
    #3.3;
    forever #5 apb_pclk = ~apb_pclk;
  end

  // design under test
  logic         rst_n = 1'b1;
  logic         apb_presetn = 1'b1;
  logic [5:0]   hit_valid = '0;
  logic [191:0] hit_data = '0;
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
  logic [9:0]   scan_out;

  am_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hit_valid   (hit_valid),
    .hit_data    (hit_data),
    .hit_ready   (hit_ready),
    .track_valid (track_valid),
    .track_data  (track_data),
    .track_ready (track_ready),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (10'b0),
    .scan_out    (scan_out)
  );

  // results
  int failures = 0;
  int checks = 0;
  longint cycle = 0;

  always @(posedge clk) cycle++;

  task automatic fail(input string message);
    failures++;
    if (failures <= 60) begin
      $display("FAIL at %0t ns (cycle %0d): %s", $time, cycle, message);
    end
  endtask

  task automatic expect_value(input string name, input logic [31:0] value, input logic [31:0] expected);
    checks++;
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Event bookkeeping
  // ---------------------------------------------------------------------------

  int next_tag = 'h100;
  bit event_exists [int];
  bit event_cut [int];
  bit event_high_passes [int];
  bit event_done [int];
  int popped_words [int];
  logic [15:0] threshold_now = THRESHOLD_RESET;

  // since the last rst_n
  int last_tag = -1;
  int events_seen = 0;
  int tracks_seen = 0;
  int tracks_low_seen = 0;
  int roads_expected [8];

  // Tracks must not leave between an rst_n and the next enable.
  bit output_quiet = 1'b0;

  function automatic int outstanding_events();
    int count;
    count = 0;
    foreach (event_exists[tag]) begin
      if (!event_done[tag] && !event_cut[tag]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int events_in_flight();
    int count;
    count = 0;
    foreach (event_exists[tag]) begin
      if (!event_done[tag] && popped_words[tag] > 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Hit source
  // ---------------------------------------------------------------------------

  logic [31:0] hit_words [6][$];

  function automatic logic [31:0] hit_word(int tag, logic [9:0] superstrip, bit last);
    return {last, 1'b0, 14'(tag), 6'($urandom_range(63)), superstrip};
  endfunction

  // Each layer carries noise hits that find no bin entry, one hit each of patterns 0
  // and 2 (pattern 1 shares pattern 0's bins), in random order.
  task automatic push_event(input bit overflow = 1'b0, input bit stray = 1'b0);
    int tag;
    tag = next_tag++;
    event_exists[tag] = 1'b1;
    event_cut[tag] = 1'b0;
    event_done[tag] = 1'b0;
    event_high_passes[tag] = chi2(1'b1) <= threshold_now;
    popped_words[tag] = 0;

    for (int layer = 0; layer < 6; layer++) begin
      logic [9:0] superstrips [$];
      superstrips = '{superstrip_low(layer), superstrip_high(layer), 10'(150 + 10 * layer), 10'(151 + 10 * layer)};
      if (overflow && layer == 1) begin
        // one hit more than a superstrip can hold
        repeat (9) superstrips.push_back(10'd240);
      end
      superstrips.shuffle();
      if (stray && layer == 3) begin
        hit_words[layer].push_back({1'b1, 1'b1, 14'(tag - 1), 16'd0});
      end
      foreach (superstrips[index]) begin
        hit_words[layer].push_back(hit_word(tag, superstrips[index], index == superstrips.size() - 1));
      end
    end
  endtask

  // A word is held until it moves, and a new one is offered after a random pause.
  always @(posedge clk) begin
    logic [5:0] valid_next;
    logic [191:0] data_next;
    valid_next = hit_valid;
    data_next = hit_data;
    for (int layer = 0; layer < 6; layer++) begin
      if (hit_valid[layer] && hit_ready[layer] === 1'b1) begin
        int tag;
        tag = hit_data[32*layer + 16 +: 14];
        if (popped_words.exists(tag)) begin
          popped_words[tag]++;
        end
        void'(hit_words[layer].pop_front());
        valid_next[layer] = 1'b0;
      end
      if (!valid_next[layer] && hit_words[layer].size() > 0 && $urandom_range(7) != 0) begin
        valid_next[layer] = 1'b1;
        data_next[32*layer +: 32] = hit_words[layer][0];
      end
    end
    hit_valid <= valid_next;
    hit_data <= data_next;
  end

  // ---------------------------------------------------------------------------
  // Track sink and checker
  // ---------------------------------------------------------------------------

  logic [127:0] event_tracks [$];

  // A cut event lost words to an rst_n, so any of its tracks may be missing and its
  // missing-layer fields are free.
  task automatic close_event(input logic [127:0] word);
    int tag;
    bit seen [8][2];
    int tracks_low [8];
    int tracks_high [8];

    tag = word[109:96];
    if (word !== end_word(tag)) begin
      fail($sformatf("end-of-event word %h is malformed", word));
    end
    if (!event_exists.exists(tag)) begin
      fail($sformatf("end of event for tag %h, which was never sent", tag));
      event_tracks.delete();
      return;
    end
    if (event_done[tag]) begin
      fail($sformatf("second end of event for tag %h", tag));
    end
    if (tag <= last_tag) begin
      fail($sformatf("event %h ends after event %h", tag, last_tag));
    end

    foreach (seen[tile]) begin
      seen[tile] = '{1'b0, 1'b0};
      tracks_low[tile] = 0;
      tracks_high[tile] = 0;
    end
    foreach (event_tracks[index]) begin
      logic [127:0] track;
      logic [127:0] expected;
      int tile;
      bit high;
      track = event_tracks[index];
      tile = track[112:110];
      if (track[109:96] != 14'(tag)) begin
        fail($sformatf("track %h arrives before the end of event %h", track, tag));
        continue;
      end
      if (track[123:113] != PATTERN_LOW && track[123:113] != PATTERN_HIGH) begin
        fail($sformatf("track %h of event %h names pattern %0d", track, tag, track[123:113]));
        continue;
      end
      high = track[123:113] == PATTERN_HIGH;
      expected = track_word(tag, tile, high);
      if (event_cut[tag] && track[126:124] <= 3'd6) begin
        expected[126:124] = track[126:124];
      end
      checks++;
      if (track !== expected) begin
        fail($sformatf("track %h of event %h, expected %h", track, tag, expected));
      end
      if (seen[tile][high]) begin
        fail($sformatf("second track of tile %0d pattern %0d in event %h", tile, track[123:113], tag));
      end
      if (high && !event_cut[tag] && !event_high_passes[tag]) begin
        fail($sformatf("event %h: pattern 2 (chi2 %0d) passed the threshold %h of its time",
                       tag, chi2(1'b1), threshold_now));
      end
      seen[tile][high] = 1'b1;
      if (high) begin
        tracks_high[tile]++;
      end else begin
        tracks_low[tile]++;
      end
    end

    for (int tile = 0; tile < 8; tile++) begin
      if (event_cut[tag]) begin
        roads_expected[tile] += 2 * tracks_low[tile] + tracks_high[tile];
      end else begin
        checks++;
        roads_expected[tile] += 3;
        if (!seen[tile][0]) begin
          fail($sformatf("event %h has no pattern 0 track from tile %0d", tag, tile));
        end
        if (event_high_passes[tag] && !seen[tile][1]) begin
          fail($sformatf("event %h has no pattern 2 track from tile %0d", tag, tile));
        end
      end
      tracks_low_seen += tracks_low[tile];
    end

    tracks_seen += event_tracks.size();
    events_seen++;
    last_tag = tag;
    event_done[tag] = 1'b1;
    event_tracks.delete();
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b1 && track_valid === 1'b1 && track_ready) begin
      if (output_quiet) begin
        fail($sformatf("track word %h leaves after rst_n and before the enable", track_data));
      end
      if (track_data[127]) begin
        close_event(track_data);
      end else begin
        event_tracks.push_back(track_data);
      end
    end
    track_ready <= $urandom_range(1);
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  bit apb_in_access = 1'b0;
  realtime apb_setup_time;

  task automatic apb_transfer(input bit write, input logic [23:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waited;
    @(posedge apb_pclk);
    apb_setup_time = $realtime;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    apb_in_access = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT);
    apb_in_access = 1'b0;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    read_data = apb_prdata;
    error = apb_pslverr;
    if (waited >= APB_WAIT_LIMIT) begin
      fail($sformatf("APB transfer to %h gets no apb_pready in %0d cycles", address, APB_WAIT_LIMIT));
      read_data = 'x;
    end
  endtask

  task automatic apb_write(input logic [23:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_transfer(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %h to %h ends with apb_pslverr", data, address));
    end
  endtask

  task automatic apb_read(input logic [23:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %h ends with apb_pslverr", address));
    end
  endtask

  task automatic apb_check(input string name, input logic [23:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    expect_value(name, data, expected);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  task automatic write_row(input logic [23:0] base, input int row, input logic [127:0] data);
    for (int word = 0; word < 4; word++) begin
      apb_write(base | 24'(row << 4) | 24'(word << 2), data[32*word +: 32]);
    end
  endtask

  function automatic logic [63:0] definition(bit [3:0] subsector, int pattern);
    logic [63:0] value;
    value = {subsector, 60'd0};
    for (int layer = 0; layer < 6; layer++) begin
      case (pattern)
        PATTERN_LOW: value[10*layer +: 10] = superstrip_low(layer);
        PATTERN_HIGH: value[10*layer +: 10] = superstrip_high(layer);
        default:   value[10*layer +: 10] = superstrip_unhit(layer);
      endcase
    end
    return value;
  endfunction

  task automatic clear_memories();
    logic [31:0] control;
    int polls;
    apb_write(ADDRESS_CTRL, 32'h2);
    polls = 0;
    do begin
      apb_read(ADDRESS_CTRL, control);
      polls++;
    end while (control[1] === 1'b1 && polls < 50);
    expect_value("CTRL after the clear", control, 32'h0);
  endtask

  // Bin rows hold entries {tag, ID} of 13 bits from bit 0 and the count in bits 127:124.
  // Every superstrip used is below 256, so its home row is the superstrip and its tag 0.
  task automatic load_memories();
    clear_memories();

    for (int layer = 0; layer < 6; layer++) begin
      logic [23:0] bin_table;
      bin_table = ADDRESS_ALL_TILES | 24'(layer << 12);
      write_row(bin_table, superstrip_low(layer), {4'd2, 98'd0, 13'(PATTERN_UNHIT), 13'(PATTERN_LOW)});
      write_row(bin_table, superstrip_high(layer), {4'd1, 98'd0, 13'd0, 13'(PATTERN_HIGH)});
    end

    // definition memory of bank ID[1:0], row ID[10:3], half ID[2]
    write_row(ADDRESS_ALL_TILES | 24'((6 + PATTERN_LOW) << 12), 0, {64'd0, definition(4'd0, PATTERN_LOW)});
    write_row(ADDRESS_ALL_TILES | 24'((6 + PATTERN_UNHIT) << 12), 0, {64'd0, definition(4'd2, PATTERN_UNHIT)});
    write_row(ADDRESS_ALL_TILES | 24'((6 + PATTERN_HIGH) << 12), 0, {64'd0, definition(4'd1, PATTERN_HIGH)});

    // constants rows subsector * 16 + k: offset in bits 111:96, coefficients zero
    for (int row = 0; row < 6; row++) begin
      write_row(ADDRESS_CONSTANTS, row, {16'd0, offset(1'b0, row), 96'd0});
      write_row(ADDRESS_CONSTANTS, 16 + row, {16'd0, offset(1'b1, row), 96'd0});
    end
  endtask

  // ---------------------------------------------------------------------------
  // Traffic control
  // ---------------------------------------------------------------------------

  bit feeding = 1'b0;

  task automatic feed();
    while (feeding) begin
      if (outstanding_events() < 4) begin
        push_event();
      end
      @(posedge clk);
    end
  endtask

  task automatic drain(input string phase);
    int waited;
    waited = 0;
    while (outstanding_events() > 0 && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding_events() > 0) begin
      fail($sformatf("%s: %0d events still unfinished after %0d cycles", phase, outstanding_events(), waited));
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic check_counters(input string phase, input int tracks, input int events, input int fit_drops,
                                input int hit_drops, input int tag_errors = -1);
    apb_check({phase, " TRACKS"}, ADDRESS_TRACKS, tracks);
    apb_check({phase, " EVENTS"}, ADDRESS_EVENTS, events);
    apb_check({phase, " FIT_DROPS"}, ADDRESS_FIT_DROPS, fit_drops);
    apb_check({phase, " HIT_DROPS"}, ADDRESS_HIT_DROPS, hit_drops);
    if (tag_errors >= 0) begin
      apb_check({phase, " TAG_ERRORS"}, ADDRESS_TAG_ERRORS, tag_errors);
    end
  endtask

  // Tile status: row 0 dropped roads, row 1 roads sent. The engine must be disabled.
  task automatic check_tile_status(input string phase);
    for (int tile = 0; tile < 8; tile++) begin
      logic [23:0] status;
      status = ADDRESS_TILE | 24'(tile << 16) | 24'(15 << 12);
      apb_check($sformatf("%s tile %0d dropped roads", phase, tile), status, 32'd0);
      apb_check($sformatf("%s tile %0d roads sent", phase, tile), status | 24'h10, roads_expected[tile]);
    end
  endtask

  function automatic void restart_count();
    last_tag = -1;
    events_seen = 0;
    tracks_seen = 0;
    tracks_low_seen = 0;
    foreach (roads_expected[tile]) begin
      roads_expected[tile] = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset in mid-traffic
  // ---------------------------------------------------------------------------

  bit polling = 1'b0;
  realtime core_reset_start;
  realtime core_reset_end;
  int polls_across_reset = 0;

  // THRESHOLD reads run back to back across the reset. A read issued before the reset
  // may return either value, and every later one the reset value.
  task automatic poll_threshold();
    while (polling) begin
      realtime start;
      logic [31:0] data;
      bit error;
      apb_transfer(1'b0, ADDRESS_THRESHOLD, 32'd0, data, error);
      start = apb_setup_time;
      checks++;
      if (error !== 1'b0) begin
        fail("THRESHOLD read across rst_n ends with apb_pslverr");
      end else if (rst_n !== 1'b1 && start > core_reset_start) begin
        fail("THRESHOLD read issued in rst_n completes before rst_n rises");
      end else if (start > core_reset_start && core_reset_start > 0) begin
        expect_value("THRESHOLD read issued after rst_n fell", data, 32'(THRESHOLD_RESET));
      end else if (data !== 32'(THRESHOLD_RESET) && data !== 32'(THRESHOLD_BEFORE)) begin
        fail($sformatf("THRESHOLD read in flight at rst_n returns %h", data));
      end
      if (core_reset_start > 0 && (core_reset_end == 0 || start < core_reset_end)) begin
        polls_across_reset++;
        $display("THRESHOLD read issued %s rst_n fell returns %h %s", start < core_reset_start ? "before" : "after",
                 data, rst_n === 1'b1 ? "after rst_n rose" : "in rst_n");
      end
    end
  endtask

  task automatic core_reset_in_traffic(input bit apb_busy);
    int waited;
    int in_flight;
    int queued;

    // Hits move, events are in flight, and the APB read is either in its access phase
    // or between two transfers, so that the next one starts inside the reset.
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!((hit_valid & hit_ready) != 0 && events_in_flight() >= 2 && event_tracks.size() > 0
                 && (apb_busy ? apb_in_access : apb_psel === 1'b0)) && waited < DRAIN_LIMIT);
    if (waited >= DRAIN_LIMIT) begin
      fail("no moment with hits, tracks and an APB read in flight for the core reset");
    end

    feeding = 1'b0;
    in_flight = events_in_flight();
    queued = 0;
    foreach (hit_words[layer]) begin
      queued += hit_words[layer].size();
    end
    $display("rst_n falls at cycle %0d: %0d events in flight, %0d tracks of the oldest received, %s",
             cycle, in_flight, event_tracks.size(),
             $sformatf("hits moving on layers %b, %0d words queued", hit_valid & hit_ready, queued));

    #0.1;
    rst_n = 1'b0;
    core_reset_start = $realtime;
    core_reset_end = 0;
    foreach (event_exists[tag]) begin
      if (!event_done[tag] && popped_words[tag] > 0) begin
        event_cut[tag] = 1'b1;
      end
      if (!event_done[tag]) begin
        event_high_passes[tag] = chi2(1'b1) <= THRESHOLD_RESET;
      end
    end

    // both stream ports fall with rst_n, before any clock edge
    #0.05;
    checks++;
    if (hit_ready !== 6'd0 || track_valid !== 1'b0) begin
      fail($sformatf("at rst_n: hit_ready %b, track_valid %b before the next clock edge", hit_ready, track_valid));
    end
    for (int edge_count = 0; edge_count < CORE_RESET_CYCLES; edge_count++) begin
      @(posedge clk);
      #0.1;
      if (hit_ready !== 6'd0 || track_valid !== 1'b0) begin
        fail($sformatf("in rst_n: hit_ready %b, track_valid %b", hit_ready, track_valid));
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_end = $realtime;
    output_quiet = 1'b1;
    event_tracks.delete();
    restart_count();
  endtask

  // Each round writes CTRL and THRESHOLD away from their reset values and makes every
  // counter nonzero before the reset, so that a missed reset shows.
  task automatic core_reset_round(input bit apb_busy);
    logic [31:0] data;
    logic [23:0] counters [5];
    int target;
    int first_tag;
    int cut;
    int reappeared;

    first_tag = next_tag;
    apb_write(ADDRESS_CTRL, 32'h0);
    apb_write(ADDRESS_THRESHOLD, 32'(THRESHOLD_BEFORE));
    threshold_now = THRESHOLD_BEFORE;
    apb_write(ADDRESS_CTRL, 32'h1);
    push_event(1'b1, 1'b1);
    feeding = 1'b1;
    fork
      feed();
    join_none
    target = events_seen + 3;
    while (events_seen < target) @(posedge clk);
    counters = '{ADDRESS_TRACKS, ADDRESS_EVENTS, ADDRESS_FIT_DROPS, ADDRESS_HIT_DROPS, ADDRESS_TAG_ERRORS};
    foreach (counters[index]) begin
      apb_read(counters[index], data);
      checks++;
      if (data == 0 || $isunknown(data)) begin
        fail($sformatf("counter at %h reads %h before rst_n, so its reset would go unseen", counters[index], data));
      end
    end
    apb_check("CTRL before rst_n", ADDRESS_CTRL, 32'h1);

    polling = 1'b1;
    polls_across_reset = 0;
    core_reset_start = 0;
    core_reset_end = 0;
    fork
      poll_threshold();
      begin
        core_reset_in_traffic(apb_busy);
        threshold_now = THRESHOLD_RESET;
        repeat (12) @(posedge apb_pclk);
        polling = 1'b0;
      end
    join
    $display("rst_n rose after %0d cycles, %0d THRESHOLD reads overlapped it", CORE_RESET_CYCLES, polls_across_reset);

    apb_check("CTRL after rst_n", ADDRESS_CTRL, 32'h0);
    apb_check("THRESHOLD after rst_n", ADDRESS_THRESHOLD, 32'(THRESHOLD_RESET));
    apb_check("STATUS after rst_n", ADDRESS_STATUS, 32'h3);
    check_counters("after rst_n", 0, 0, 0, 0, 0);
    check_tile_status("after rst_n");

    // fresh events after the reset, with pattern 2 now under the threshold
    load_memories();
    output_quiet = 1'b0;
    apb_write(ADDRESS_CTRL, 32'h1);
    repeat (3) push_event();
    drain("after rst_n");
    check_counters("traffic after rst_n", tracks_seen, events_seen, tracks_low_seen, 0);
    apb_read(ADDRESS_TAG_ERRORS, data);
    cut = 0;
    reappeared = 0;
    foreach (event_cut[tag]) begin
      if (event_cut[tag] && tag >= first_tag) begin
        cut++;
        reappeared += event_done[tag];
      end
    end
    $display("after rst_n: %0d events (%0d of %0d cut ones), %0d tracks, TAG_ERRORS %0d from the realignment",
             events_seen, reappeared, cut, tracks_seen, data);
  endtask

  // ---------------------------------------------------------------------------
  // APB reset in mid-transfer
  // ---------------------------------------------------------------------------

  // Round d asserts apb_presetn d apb_pclk edges after the setup edge of a transfer, so
  // the rounds hit the setup phase, the access phase and the handshake's return.
  task automatic apb_reset_round(input int delay);
    logic [31:0] events_before;
    logic [31:0] events_after;

    apb_read(ADDRESS_EVENTS, events_before);

    fork : interrupted_transfer
      begin
        logic [31:0] ignored;
        bit error;
        if (delay % 2 == 0) begin
          apb_transfer(1'b1, ADDRESS_CTRL, 32'h1, ignored, error);
        end else begin
          apb_transfer(1'b0, ADDRESS_EVENTS, 32'd0, ignored, error);
        end
      end
    join_none
    repeat (delay + 1) @(posedge apb_pclk);
    #2.5;
    apb_presetn = 1'b0;
    disable interrupted_transfer;
    apb_in_access = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    repeat (APB_RESET_CYCLES) begin
      @(posedge apb_pclk);
      #0.1;
      checks++;
      if (apb_pready !== 1'b0) begin
        fail($sformatf("round %0d: apb_pready %b in apb_presetn", delay, apb_pready));
      end
    end
    @(negedge apb_pclk);
    apb_presetn = 1'b1;

    // the next transfer completes, and the core kept its registers
    apb_check($sformatf("round %0d THRESHOLD after apb_presetn", delay), ADDRESS_THRESHOLD, 32'(THRESHOLD_APB));
    apb_check($sformatf("round %0d CTRL after apb_presetn", delay), ADDRESS_CTRL, 32'h1);
    apb_read(ADDRESS_EVENTS, events_after);
    checks++;
    if (events_after < events_before) begin
      fail($sformatf("round %0d: EVENTS falls from %0d to %0d over apb_presetn", delay, events_before, events_after));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    // power-on reset, both domains
    #0.1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
    join

    // configuration and a first run with a threshold that refuses pattern 2
    load_memories();
    apb_write(ADDRESS_THRESHOLD, 32'(THRESHOLD_BEFORE));
    apb_check("THRESHOLD written", ADDRESS_THRESHOLD, 32'(THRESHOLD_BEFORE));
    threshold_now = THRESHOLD_BEFORE;
    apb_write(ADDRESS_CTRL, 32'h1);
    apb_check("CTRL written", ADDRESS_CTRL, 32'h1);
    push_event(1'b0, 1'b1);
    push_event(1'b1, 1'b0);
    push_event();
    push_event();
    drain("first run");
    check_counters("first run", 32, 4, 32, 1, 1);
    apb_write(ADDRESS_CTRL, 32'h0);
    check_tile_status("first run");
    apb_check("first run STATUS", ADDRESS_STATUS, 32'h3);
    $display("first run: %0d events, %0d tracks", events_seen, tracks_seen);

    core_reset_round(1'b1);
    core_reset_round(1'b0);

    // apb_presetn alone, during APB and hit traffic
    apb_write(ADDRESS_CTRL, 32'h0);
    apb_write(ADDRESS_THRESHOLD, 32'(THRESHOLD_APB));
    threshold_now = THRESHOLD_APB;
    apb_write(ADDRESS_CTRL, 32'h1);
    feeding = 1'b1;
    fork
      feed();
    join_none
    for (int delay = 0; delay < 8; delay++) begin
      apb_reset_round(delay);
    end
    feeding = 1'b0;
    drain("apb_presetn rounds");
    check_counters("after apb_presetn", tracks_seen, events_seen, tracks_low_seen, 0);
    apb_write(ADDRESS_CTRL, 32'h0);
    check_tile_status("after apb_presetn");
    apb_check("STATUS after apb_presetn", ADDRESS_STATUS, 32'h3);
    $display("apb_presetn rounds: 8, %0d events and %0d tracks since rst_n", events_seen, tracks_seen);

    if (failures == 0) begin
      $display("reset domains: PASS, %0d checks", checks);
    end else begin
      $display("reset domains: FAIL, %0d of %0d checks", failures, checks);
      $error("reset domains: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("reset domains: FAIL, no end within 100 us");
    $error("reset domains: time limit");
    $finish;
  end

endmodule
