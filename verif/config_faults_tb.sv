// Configuration and reset faults of the engine, one test per run (+test=NAME)
`timescale 1ns/1ps

module config_faults_tb;

  localparam int CORE_RESET_CYCLES = 48;
  localparam int APB_RESET_CYCLES = 4;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int PRINT_LIMIT = 5000;
  localparam realtime CLK_HALF_FUNCTIONAL = 0.37035;
  localparam realtime CLK_HALF_SHIFT = 5.0;

  localparam logic [23:0] ADDRESS_CTRL = 24'h000000;
  localparam logic [23:0] ADDRESS_THRESHOLD = 24'h000004;
  localparam logic [23:0] ADDRESS_STATUS = 24'h000008;
  localparam logic [23:0] ADDRESS_EVENTS = 24'h00001C;
  localparam logic [23:0] ADDRESS_CONSTANTS = 24'h001000;
  localparam logic [23:0] ADDRESS_TILE = 24'h800000;
  localparam logic [23:0] ADDRESS_ALL_TILES = 24'hC00000;

  localparam int CODE_DEFINITION = 6;
  localparam int CODE_CLEAR = 14;
  localparam int MEMORIES = 10;
  localparam int ROWS = 256;

  // tile number of a write to every tile, and target number of the constants memory
  localparam int ALL_TILES = -1;
  localparam int CONSTANTS = 8;

  // clocks
  realtime clk_half = CLK_HALF_FUNCTIONAL;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  always #(clk_half) clk = ~clk;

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
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [23:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  am_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hit_valid   (hit_valid),
    .hit_data    (hit_data),
    .hit_ready   (hit_ready),
    .track_valid (track_valid),
    .track_data  (track_data),
    .track_ready (1'b1),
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // results
  string test_name;
  int failures = 0;
  int checks = 0;
  longint cycle = 0;

  always @(posedge clk) cycle++;

  task automatic fail(input string message);
    failures++;
    if (failures <= PRINT_LIMIT) begin
      $display("FAIL at %t (cycle %0d): %s", $realtime, cycle, message);
    end
    if (failures == PRINT_LIMIT) begin
      $display("further FAIL lines are not printed");
    end
  endtask

  task automatic expect_value(input string name, input logic [31:0] value, input logic [31:0] expected);
    checks++;
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  realtime core_reset_start;

  task automatic core_reset();
    #0.1;
    rst_n = 1'b0;
    core_reset_start = $realtime;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    apb_presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
  endtask

  task automatic power_up();
    #0.1;
    fork
      core_reset();
      apb_reset();
    join
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  event apb_setup;
  bit apb_ended_in_reset;
  realtime apb_end_time;

  task automatic apb_transfer(input bit write, input logic [23:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    -> apb_setup;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT);
    apb_ended_in_reset = rst_n !== 1'b1;
    apb_end_time = $realtime;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    read_data = apb_prdata;
    error = apb_pslverr;
    if (waited >= APB_WAIT_LIMIT) begin
      fail($sformatf("APB transfer to %h gets no apb_pready in %0d cycles", address, APB_WAIT_LIMIT));
      read_data = 'x;
      error = 1'bx;
    end
  endtask

  task automatic apb_write(input logic [23:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_transfer(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %h to %h ends with apb_pslverr %b", data, address, error));
    end
  endtask

  task automatic apb_read(input logic [23:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %h ends with apb_pslverr %b", address, error));
    end
  endtask

  task automatic apb_check(input string name, input logic [23:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    expect_value(name, data, expected);
  endtask

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  function automatic logic [23:0] tile_address(input int tile, input int code, input int row, input int word);
    logic [23:0] base;
    base = tile == ALL_TILES ? ADDRESS_ALL_TILES : ADDRESS_TILE | 24'(tile << 16);
    return base | 24'(code << 12) | 24'(row << 4) | 24'(word << 2);
  endfunction

  function automatic logic [23:0] constants_address(input int row, input int word);
    return ADDRESS_CONSTANTS | 24'(row << 4) | 24'(word << 2);
  endfunction

  task automatic write_row(input logic [23:0] row_address, input logic [127:0] data);
    for (int word = 0; word < 4; word++) begin
      apb_write(row_address | 24'(word << 2), data[32*word +: 32]);
    end
  endtask

  task automatic check_row(input string name, input logic [23:0] row_address, input logic [127:0] expected);
    for (int word = 0; word < 4; word++) begin
      apb_check($sformatf("%s word %0d", name, word), row_address | 24'(word << 2), expected[32*word +: 32]);
    end
  endtask

  // Rows are reached through the memory models, because a sweep over all 2,560 rows of
  // a tile by APB would take far too long. Codes 0 to 5 are the bin tables and 6 to 9
  // the definition banks, and target CONSTANTS is the fitter's constants memory.
  `define CONFIG_FAULTS_ROW(memory) if (write) memory[row] = data; else data = memory[row];

  `define CONFIG_FAULTS_TILE(tile) \
    case (code) \
      0: `CONFIG_FAULTS_ROW(dut.tile.g_layer[0].u_lookup.u_table.u_macro.mem) \
      1: `CONFIG_FAULTS_ROW(dut.tile.g_layer[1].u_lookup.u_table.u_macro.mem) \
      2: `CONFIG_FAULTS_ROW(dut.tile.g_layer[2].u_lookup.u_table.u_macro.mem) \
      3: `CONFIG_FAULTS_ROW(dut.tile.g_layer[3].u_lookup.u_table.u_macro.mem) \
      4: `CONFIG_FAULTS_ROW(dut.tile.g_layer[4].u_lookup.u_table.u_macro.mem) \
      5: `CONFIG_FAULTS_ROW(dut.tile.g_layer[5].u_lookup.u_table.u_macro.mem) \
      6: `CONFIG_FAULTS_ROW(dut.tile.u_road.g_definition[0].u_definition.u_macro.mem) \
      7: `CONFIG_FAULTS_ROW(dut.tile.u_road.g_definition[1].u_definition.u_macro.mem) \
      8: `CONFIG_FAULTS_ROW(dut.tile.u_road.g_definition[2].u_definition.u_macro.mem) \
      default: `CONFIG_FAULTS_ROW(dut.tile.u_road.g_definition[3].u_definition.u_macro.mem) \
    endcase

  function automatic void access_row(input bit write, input int target, input int code, input int row,
                                     inout logic [127:0] data);
    case (target)
      0: `CONFIG_FAULTS_TILE(u_tile0)
      1: `CONFIG_FAULTS_TILE(u_tile1)
      2: `CONFIG_FAULTS_TILE(u_tile2)
      3: `CONFIG_FAULTS_TILE(u_tile3)
      4: `CONFIG_FAULTS_TILE(u_tile4)
      5: `CONFIG_FAULTS_TILE(u_tile5)
      6: `CONFIG_FAULTS_TILE(u_tile6)
      7: `CONFIG_FAULTS_TILE(u_tile7)
      default: `CONFIG_FAULTS_ROW(dut.u_fitter.u_constants.u_macro.mem)
    endcase
  endfunction

  `undef CONFIG_FAULTS_TILE
  `undef CONFIG_FAULTS_ROW

  function automatic logic [127:0] memory_row(input int target, input int code, input int row);
    logic [127:0] data;
    access_row(1'b0, target, code, row, data);
    return data;
  endfunction

  function automatic void set_memory_row(input int target, input int code, input int row, input logic [127:0] data);
    access_row(1'b1, target, code, row, data);
  endfunction

  // ---------------------------------------------------------------------------
  // Hit source, for events that make EVENTS count
  // ---------------------------------------------------------------------------

  logic [31:0] hit_words [6][$];
  int next_tag = 'h40;

  always @(posedge clk) begin
    logic [5:0] valid_next;
    logic [191:0] data_next;
    for (int layer = 0; layer < 6; layer++) begin
      if (hit_valid[layer] && hit_ready[layer] === 1'b1) begin
        void'(hit_words[layer].pop_front());
      end
      valid_next[layer] = hit_words[layer].size() > 0;
      data_next[32*layer +: 32] = valid_next[layer] ? hit_words[layer][0] : 32'd0;
    end
    hit_valid <= valid_next;
    hit_data <= data_next;
  end

  // Each event is one empty word with last set on every layer, so it has no road and
  // leaves as a lone end-of-event word.
  task automatic send_events(input int count);
    logic [31:0] events;
    int polls;
    apb_write(ADDRESS_CTRL, 32'h1);
    repeat (count) begin
      for (int layer = 0; layer < 6; layer++) begin
        hit_words[layer].push_back({2'b11, 14'(next_tag), 16'd0});
      end
      next_tag++;
    end
    polls = 0;
    do begin
      apb_read(ADDRESS_EVENTS, events);
      polls++;
    end while (events !== 32'(count) && polls < 40);
    apb_write(ADDRESS_CTRL, 32'h0);
    expect_value("EVENTS after the events", events, 32'(count));
  endtask

  // ---------------------------------------------------------------------------
  // code14_clear: a row write sent while a code-14 clear runs
  // ---------------------------------------------------------------------------

  localparam int CLEAR_TABLE = 2;
  localparam int CLEAR_ROW = 99;
  localparam logic [127:0] CLEAR_ROW_DATA = {32'h0000_0005, 32'h0000_0300, 32'h0000_0200, 32'h0000_0100};
  localparam int CLEAR_SETTLE_CYCLES = 400;

  function automatic logic [127:0] fill_value(input int tile, input int code, input int row);
    return {4{8'h5C, 8'(tile), 8'(code), 8'(row)}};
  endfunction

  function automatic void fill_tiles();
    for (int tile = 0; tile < 8; tile++) begin
      for (int code = 0; code < MEMORIES; code++) begin
        for (int row = 0; row < ROWS; row++) begin
          set_memory_row(tile, code, row, fill_value(tile, code, row));
        end
      end
    end
  endfunction

  function automatic logic [127:0] after_clear(input int tile, input int code, input int row, input bit cleared);
    if (!cleared) begin
      return fill_value(tile, code, row);
    end
    return code == CLEAR_TABLE && row == CLEAR_ROW ? CLEAR_ROW_DATA : '0;
  endfunction

  // One check per tile, reporting the number of wrong rows and the first two of them.
  task automatic check_tiles(input string round, input int cleared_tile);
    for (int tile = 0; tile < 8; tile++) begin
      bit cleared;
      int wrong;
      string examples;
      cleared = cleared_tile == ALL_TILES || cleared_tile == tile;
      wrong = 0;
      examples = "";
      for (int code = 0; code < MEMORIES; code++) begin
        for (int row = 0; row < ROWS; row++) begin
          logic [127:0] seen;
          logic [127:0] expected;
          seen = memory_row(tile, code, row);
          expected = after_clear(tile, code, row, cleared);
          if (seen !== expected) begin
            wrong++;
            if (wrong <= 2) begin
              examples = {examples, $sformatf(", code %0d row %0d reads %h, expected %h", code, row, seen, expected)};
            end
          end
        end
      end
      checks++;
      if (wrong > 0) begin
        fail($sformatf("%s: tile %0d has %0d wrong rows%s", round, tile, wrong, examples));
      end
    end
  endtask

  // The rows read by APB: the written one, and the ends of table 0 and of definition bank 0.
  task automatic check_cleared_rows(input string round, input int tile);
    int read_tiles [$];
    int codes [2] = '{0, CODE_DEFINITION};
    int rows [2] = '{200, 255};
    if (tile == ALL_TILES) begin
      read_tiles = '{0, 7};
    end else begin
      read_tiles = '{tile};
    end
    foreach (read_tiles[position]) begin
      int target;
      target = read_tiles[position];
      check_row($sformatf("%s: tile %0d code %0d row %0d", round, target, CLEAR_TABLE, CLEAR_ROW),
                tile_address(target, CLEAR_TABLE, CLEAR_ROW, 0), CLEAR_ROW_DATA);
      foreach (codes[which]) begin
        foreach (rows[index]) begin
          string name;
          name = $sformatf("%s: tile %0d code %0d row %0d", round, target, codes[which], rows[index]);
          apb_check({name, " word 0"}, tile_address(target, codes[which], rows[index], 0), 32'd0);
          apb_check({name, " word 3"}, tile_address(target, codes[which], rows[index], 3), 32'd0);
        end
      end
    end
  endtask

  task automatic clear_round(input int tile, input int gap, output bit round_failed);
    string round;
    int failures_before;
    failures_before = failures;
    round = $sformatf("clear of %s, row write %0d cycles later",
                      tile == ALL_TILES ? "every tile" : $sformatf("tile %0d", tile), gap);

    fill_tiles();
    for (int word = 0; word < 3; word++) begin
      apb_write(tile_address(tile, CLEAR_TABLE, CLEAR_ROW, word), CLEAR_ROW_DATA[32*word +: 32]);
    end
    apb_write(tile_address(tile, CODE_CLEAR, 0, 0), 32'd0);
    repeat (gap) @(posedge clk);
    apb_write(tile_address(tile, CLEAR_TABLE, CLEAR_ROW, 3), CLEAR_ROW_DATA[127:96]);
    repeat (CLEAR_SETTLE_CYCLES) @(posedge clk);

    check_cleared_rows(round, tile);
    check_tiles(round, tile);
    round_failed = failures != failures_before;
  endtask

  task automatic clear_sweep(input int tile, input int first, input int last, input int step);
    int failed_gaps [$];
    for (int gap = first; gap <= last; gap += step) begin
      bit round_failed;
      clear_round(tile, gap, round_failed);
      if (round_failed) begin
        failed_gaps.push_back(gap);
      end
    end
    $display("code14_clear %s: gaps %0d to %0d by %0d, %0d rounds failed%s",
             tile == ALL_TILES ? "every tile" : $sformatf("tile %0d", tile), first, last, step, failed_gaps.size(),
             failed_gaps.size() > 0 ? $sformatf(" (gaps %0d to %0d)", failed_gaps[0], failed_gaps[$]) : "");
  endtask

  task automatic test_code14_clear();
    power_up();
    clear_sweep(1, 0, 250, 1);
    clear_sweep(ALL_TILES, 0, 250, 10);
  endtask

  // ---------------------------------------------------------------------------
  // reset_response: a core reset while the APB side waits for a response
  // ---------------------------------------------------------------------------

  localparam int RESPONSE_TILE = 2;
  localparam int RESPONSE_ROW = 9;
  localparam logic [127:0] RESPONSE_ROW_DATA = {32'h2C61_07D3, 32'h9A04_E5B8, 32'h13F2_6C7E, 32'hEFBB_9415};
  localparam int RESPONSE_LAST_DELAY = 110;
  localparam int RESPONSE_EVENTS = 2;

  typedef enum {TILE_READ, EVENTS_READ, REFUSED_WRITE} response_kind_t;

  function automatic string kind_name(input response_kind_t kind);
    case (kind)
      TILE_READ: return "tile 2 row read";
      EVENTS_READ: return "EVENTS read";
      default: return "STATUS write";
    endcase
  endfunction

  // The reset starts delay clk cycles after the setup edge of the transfer.
  task automatic response_round(input response_kind_t kind, input int delay, output bit in_reset, output bit wrong);
    logic [31:0] data;
    logic error;
    bit before_reset;
    string name;
    int failures_before;
    failures_before = failures;

    if (kind == EVENTS_READ) begin
      send_events(RESPONSE_EVENTS);
    end

    fork
      case (kind)
        TILE_READ: apb_transfer(1'b0, tile_address(RESPONSE_TILE, 0, RESPONSE_ROW, 0), 32'd0, data, error);
        EVENTS_READ: apb_transfer(1'b0, ADDRESS_EVENTS, 32'd0, data, error);
        default: apb_transfer(1'b1, ADDRESS_STATUS, 32'h3, data, error);
      endcase
      begin
        @(apb_setup);
        repeat (delay) @(posedge clk);
        core_reset();
      end
    join
    in_reset = apb_ended_in_reset;
    before_reset = apb_end_time < core_reset_start;

    name = $sformatf("%s with rst_n %0d cycles after setup, ended %s rst_n", kind_name(kind), delay,
                     in_reset ? "in" : before_reset ? "before" : "after");
    checks++;
    case (kind)
      TILE_READ: begin
        if (data !== RESPONSE_ROW_DATA[31:0] || error !== 1'b0) begin
          fail($sformatf("%s: reads %h with apb_pslverr %b, expected %h with 0", name, data, error,
                         RESPONSE_ROW_DATA[31:0]));
        end
      end
      // A read executed again after the reset returns the reset value, zero.
      EVENTS_READ: begin
        if (error !== 1'b0 || !(data === RESPONSE_EVENTS || (!in_reset && !before_reset && data === 32'd0))) begin
          fail($sformatf("%s: reads %h with apb_pslverr %b, expected %0d%s with 0", name, data, error,
                         RESPONSE_EVENTS, in_reset || before_reset ? "" : " or 0"));
        end
      end
      default: begin
        if (error !== 1'b1) begin
          fail($sformatf("%s: apb_pslverr %b, expected 1", name, error));
        end
      end
    endcase
    wrong = failures != failures_before;
  endtask

  task automatic response_sweep(input response_kind_t kind);
    int ended_in_reset;
    int wrong_in_reset;
    int wrong_total;
    ended_in_reset = 0;
    wrong_in_reset = 0;
    wrong_total = 0;
    for (int delay = 0; delay <= RESPONSE_LAST_DELAY; delay++) begin
      bit in_reset;
      bit wrong;
      response_round(kind, delay, in_reset, wrong);
      ended_in_reset += in_reset;
      wrong_in_reset += in_reset && wrong;
      wrong_total += wrong;
    end
    $display("reset_response %s: %0d rounds, %0d ended in rst_n (%0d of them wrong), %0d wrong in all",
             kind_name(kind), RESPONSE_LAST_DELAY + 1, ended_in_reset, wrong_in_reset, wrong_total);
  endtask

  task automatic test_reset_response();
    power_up();
    write_row(tile_address(RESPONSE_TILE, 0, RESPONSE_ROW, 0), RESPONSE_ROW_DATA);
    check_row("tile 2 table 0 row 9 before the sweep", tile_address(RESPONSE_TILE, 0, RESPONSE_ROW, 0),
              RESPONSE_ROW_DATA);
    response_sweep(TILE_READ);
    response_sweep(EVENTS_READ);
    response_sweep(REFUSED_WRITE);
  endtask

  // ---------------------------------------------------------------------------
  // reset_staging: a row write repeated after a core reset
  // ---------------------------------------------------------------------------

  localparam int STAGING_ROW = 40;
  localparam logic [127:0] STAGING_DATA = {32'h7318_F728, 32'hCD9F_91C9, 32'hA9EB_A3C7, 32'h5049_5C09};
  localparam int STAGING_LAST_DELAY = 30;

  function automatic logic [23:0] staging_address(input int target, input int word);
    if (target == CONSTANTS) begin
      return constants_address(STAGING_ROW, word);
    end
    return tile_address(target, CODE_DEFINITION, STAGING_ROW, word);
  endfunction

  function automatic string target_name(input int target);
    return target == CONSTANTS ? "constants" : $sformatf("tile %0d code 6", target);
  endfunction

  // A delay below zero puts the reset between the staging writes and the word-3 write.
  task automatic staging_round(input int target, input int delay, output bit wrong);
    string name;
    logic [31:0] ignored;
    logic error;
    int failures_before;
    failures_before = failures;
    name = delay < 0 ? $sformatf("%s row %0d, rst_n before word 3", target_name(target), STAGING_ROW)
                     : $sformatf("%s row %0d, rst_n %0d cycles into word 3", target_name(target), STAGING_ROW, delay);

    set_memory_row(target, CODE_DEFINITION, STAGING_ROW, '0);
    for (int word = 0; word < 3; word++) begin
      apb_write(staging_address(target, word), STAGING_DATA[32*word +: 32]);
    end
    if (delay < 0) begin
      core_reset();
      apb_write(staging_address(target, 3), STAGING_DATA[127:96]);
    end else begin
      fork
        apb_transfer(1'b1, staging_address(target, 3), STAGING_DATA[127:96], ignored, error);
        begin
          @(apb_setup);
          repeat (delay) @(posedge clk);
          core_reset();
        end
      join
      checks++;
      if (error !== 1'b0) begin
        fail($sformatf("%s: word-3 write ends with apb_pslverr %b", name, error));
      end
    end

    check_row(name, staging_address(target, 0), STAGING_DATA);
    checks++;
    if (memory_row(target, CODE_DEFINITION, STAGING_ROW) !== STAGING_DATA) begin
      fail($sformatf("%s: memory holds %h, expected %h", name, memory_row(target, CODE_DEFINITION, STAGING_ROW),
                     STAGING_DATA));
    end
    wrong = failures != failures_before;
  endtask

  task automatic test_reset_staging();
    power_up();
    for (int target = 0; target <= CONSTANTS; target++) begin
      int wrong_rounds;
      wrong_rounds = 0;
      for (int delay = -1; delay <= STAGING_LAST_DELAY; delay++) begin
        bit wrong;
        staging_round(target, delay, wrong);
        wrong_rounds += wrong;
      end
      $display("reset_staging %s: %0d rounds (rst_n before word 3, and 0 to %0d cycles into it), %0d wrong",
               target_name(target), STAGING_LAST_DELAY + 2, STAGING_LAST_DELAY, wrong_rounds);
    end
  endtask

  // ---------------------------------------------------------------------------
  // scan_shift: scan shift, then the functional mode under reset
  // ---------------------------------------------------------------------------

  localparam int SHIFT_CYCLES = 400;
  localparam logic [127:0] SCAN_ROW_DATA = {32'h0BAD_F00D, 32'h1357_9BDF, 32'h2468_ACE0, 32'h8000_0001};

  task automatic test_scan_shift();
    power_up();

    // Shift. The scan chains are stitched after synthesis, so scan_in reaches no
    // register here. The idle APB's address and data carry random values instead, and
    // reach the tiles' command registers, much as shifted data would.
    @(negedge clk);
    clk_half = CLK_HALF_SHIFT;
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(negedge clk);
      scan_in = 10'($urandom);
      apb_pwrite = 1'($urandom);
      apb_paddr = 24'($urandom);
      apb_pwdata = $urandom;
    end

    // functional clocks with both resets
    scan_en = 1'b0;
    scan_in = '0;
    {apb_pwrite, apb_paddr, apb_pwdata} = '0;
    clk_half = CLK_HALF_FUNCTIONAL;
    fork
      core_reset();
      apb_reset();
    join
    $display("scan_shift: %0d shift cycles, then both resets", SHIFT_CYCLES);

    // the engine works
    write_row(tile_address(3, 1, 17, 0), SCAN_ROW_DATA);
    check_row("tile 3 code 1 row 17 after the shift", tile_address(3, 1, 17, 0), SCAN_ROW_DATA);
    write_row(constants_address(5, 0), ~SCAN_ROW_DATA);
    check_row("constants row 5 after the shift", constants_address(5, 0), ~SCAN_ROW_DATA);
    apb_write(ADDRESS_THRESHOLD, 32'h1234);
    apb_check("THRESHOLD after the shift", ADDRESS_THRESHOLD, 32'h1234);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    case (test_name)
      "code14_clear": test_code14_clear();
      "reset_response": test_reset_response();
      "reset_staging": test_reset_staging();
      "scan_shift": test_scan_shift();
      default: fail($sformatf("unknown test '%s', give +test=code14_clear, reset_response, reset_staging or scan_shift",
                              test_name));
    endcase

    if (failures == 0 && checks > 0) begin
      $display("config faults %s: PASS (%0d checks)", test_name, checks);
    end else begin
      $display("config faults %s: FAIL (%0d of %0d checks)", test_name, failures, checks);
      $error("config faults %s: %0d failures", test_name, failures);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("config faults %s: FAIL (no end within 5 ms)", test_name);
    $error("config faults: time limit");
    $finish;
  end

endmodule
