// Self-checking testbench of am_tile, driven by the cases in tests/cases/tile_*
`timescale 1ns/1ps

module am_tile_tb;
  import am_pkg::*;

  localparam int MAX_LANE_WORDS = 16384;
  localparam int MAX_ROAD_WORDS = 16384;
  localparam int MAX_CONFIG_LINES = 65536;
  localparam int MAX_EVENTS = 4096;
  localparam int STALL_LIMIT = 20000;
  localparam int MESSAGE_LIMIT = 40;
  localparam int WRAP_EVENTS = 65536;

  // configuration memory codes
  localparam logic [3:0] MEMORY_CLEAR = 4'd14;
  localparam logic [3:0] MEMORY_STATUS = 4'd15;

  // clock
  real period_ns = 0.7407;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // design under test
  logic        rst_n = 1'b1;
  logic [83:0] bc_lane = '0;
  logic [5:0]  bc_stop;
  logic        road_valid;
  logic        road_last;
  logic        road_parity;
  logic [10:0] road_pattern;
  logic [5:0]  road_mask;
  logic [63:0] road_definition;
  logic        road_ready = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [13:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic        scan_in = 1'b0;
  logic        scan_out;

  // The inputs reach the tile a little after the clock edge. Driven on the edge
  // itself, they would race a netlist's clock tree in a simulation without delays.
  localparam real INPUT_DELAY_NS = 0.05;

  logic        dut_rst_n;
  logic [83:0] dut_bc_lane;
  logic        dut_road_ready;
  logic        dut_cfg_valid;
  logic        dut_cfg_write;
  logic [13:0] dut_cfg_addr;
  logic [31:0] dut_cfg_wdata;
  logic        dut_scan_in;

  assign #(INPUT_DELAY_NS) dut_rst_n = rst_n;
  assign #(INPUT_DELAY_NS) dut_bc_lane = bc_lane;
  assign #(INPUT_DELAY_NS) dut_road_ready = road_ready;
  assign #(INPUT_DELAY_NS) dut_cfg_valid = cfg_valid;
  assign #(INPUT_DELAY_NS) dut_cfg_write = cfg_write;
  assign #(INPUT_DELAY_NS) dut_cfg_addr = cfg_addr;
  assign #(INPUT_DELAY_NS) dut_cfg_wdata = cfg_wdata;
  assign #(INPUT_DELAY_NS) dut_scan_in = scan_in;

  am_tile dut (
    .clk             (clk),
    .rst_n           (dut_rst_n),
    .bc_lane         (dut_bc_lane),
    .bc_stop         (bc_stop),
    .road_valid      (road_valid),
    .road_last       (road_last),
    .road_parity     (road_parity),
    .road_pattern    (road_pattern),
    .road_mask       (road_mask),
    .road_definition (road_definition),
    .road_ready      (dut_road_ready),
    .cfg_valid       (dut_cfg_valid),
    .cfg_write       (dut_cfg_write),
    .cfg_addr        (dut_cfg_addr),
    .cfg_wdata       (dut_cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (1'b0),
    .scan_in         (dut_scan_in),
    .scan_out        (scan_out)
  );

  // result bookkeeping
  int errors = 0;
  int cycle = 0;
  int progress_cycle = 0;
  int max_cycles = 2000000;
  string test_name = "basic";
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

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  logic [31:0] lane_random = 32'h2545_F491;
  logic [31:0] road_random = 32'h9E37_79B9;
  logic [31:0] scan_random = 32'h6A09_E667;

  // case data
  logic [31:0] meta [0:15];
  logic [13:0] lanes0 [0:MAX_LANE_WORDS-1];
  logic [13:0] lanes1 [0:MAX_LANE_WORDS-1];
  logic [13:0] lanes2 [0:MAX_LANE_WORDS-1];
  logic [13:0] lanes3 [0:MAX_LANE_WORDS-1];
  logic [13:0] lanes4 [0:MAX_LANE_WORDS-1];
  logic [13:0] lanes5 [0:MAX_LANE_WORDS-1];
  logic [83:0] expected_roads [0:MAX_ROAD_WORDS-1];
  logic [31:0] config_lines [0:MAX_CONFIG_LINES-1];
  int          config_commands = 0;
  int          lane_count [6] = '{0, 0, 0, 0, 0, 0};
  int          road_words = 0;
  int          case_events = 0;
  int          event_first [0:MAX_EVENTS-1];
  int          event_end [0:MAX_EVENTS-1];

  // The ten memories rebuilt from the configuration: the bin tables give the number of
  // IDs each word implies, and every row is the expected data of a read.
  logic [127:0] memory_rows [0:10*256-1];

  function automatic logic [13:0] case_lane_word(input int layer, input int index);
    case (layer)
      0: return lanes0[index];
      1: return lanes1[index];
      2: return lanes2[index];
      3: return lanes3[index];
      4: return lanes4[index];
      default: return lanes5[index];
    endcase
  endfunction

  task automatic load_case(input string name);
    string folder;
    string file_name;
    int index;
    logic [95:0] staging;
    logic [13:0] address;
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
    for (int i = 0; i <= 9; i++) begin
      if (meta[i] === '1 || $isunknown(meta[i])) begin
        fail($sformatf("%s line %0d is missing", file_name, i));
        finish_run();
      end
    end
    config_commands = meta[0];
    for (int layer = 0; layer < LAYERS; layer++) begin
      lane_count[layer] = meta[1 + layer];
      if (lane_count[layer] > MAX_LANE_WORDS) begin
        fail($sformatf("case %s layer %0d is larger than the bench arrays", name, layer));
        finish_run();
      end
    end
    road_words = meta[7];
    case_events = meta[8];
    if (2 * config_commands > MAX_CONFIG_LINES || road_words > MAX_ROAD_WORDS || case_events > MAX_EVENTS) begin
      fail($sformatf("case %s is larger than the bench arrays", name));
      finish_run();
    end

    file_name = {folder, "config.hex"};
    if (!file_exists(file_name)) begin
      fail({"missing case file ", file_name});
      finish_run();
    end
    $readmemh(file_name, config_lines);
    file_name = {folder, "roads.hex"};
    if (!file_exists(file_name)) begin
      fail({"missing case file ", file_name});
      finish_run();
    end
    $readmemh(file_name, expected_roads);
    if (road_words > 0 && $isunknown(expected_roads[road_words - 1])) begin
      fail({file_name, " is shorter than meta.hex says"});
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      file_name = $sformatf("%slanes%0d.hex", folder, layer);
      if (!file_exists(file_name)) begin
        fail({"missing case file ", file_name});
        finish_run();
      end
      case (layer)
        0: $readmemh(file_name, lanes0);
        1: $readmemh(file_name, lanes1);
        2: $readmemh(file_name, lanes2);
        3: $readmemh(file_name, lanes3);
        4: $readmemh(file_name, lanes4);
        default: $readmemh(file_name, lanes5);
      endcase
      if (lane_count[layer] > 0 && $isunknown(case_lane_word(layer, lane_count[layer] - 1))) begin
        fail({file_name, " is shorter than meta.hex says"});
      end
    end

    // expected events, each closed by its last word
    index = 0;
    for (int word = 0; word < road_words; word++) begin
      if (expected_roads[word][83]) begin
        event_end[index] = word;
        event_first[index] = (index == 0) ? 0 : event_end[index - 1] + 1;
        index++;
      end
    end
    if (index != case_events) begin
      fail($sformatf("roads.hex closes %0d events, meta.hex expects %0d", index, case_events));
    end

    // memory rows, with the tile's staging rule
    foreach (memory_rows[i]) begin
      memory_rows[i] = '0;
    end
    staging = '0;
    for (int command = 0; command < config_commands; command++) begin
      address = config_lines[2 * command][13:0];
      if (address[1:0] != 2'd3) begin
        staging[32 * address[1:0] +: 32] = config_lines[2 * command + 1];
      end else if (address[13:10] <= 4'd9) begin
        memory_rows[int'(address[13:10]) * 256 + int'(address[9:2])] = {config_lines[2 * command + 1], staging};
      end
    end
    $display("case %s: %0d configuration commands, %0d lane words on layer 0, %0d road words, %0d events",
             name, config_commands, lane_count[0], road_words, case_events);
  endtask

  // IDs that the lookup of one superstrip emits, bank by bank: every used entry with
  // the hit's tag along the chain from the home row.
  int bank_updates [4] = '{0, 0, 0, 0};

  function automatic int lookup_ids(input int layer, input logic [9:0] superstrip, input bit count_banks);
    logic [1:0] tag;
    logic [7:0] row;
    logic [127:0] entries;
    int used;
    int ids;
    logic [12:0] entry;
    tag = superstrip[9:8];
    row = superstrip[7:0] ^ {tag, tag, tag, tag};
    ids = 0;
    for (int hop = 0; hop < 256; hop++) begin
      entries = memory_rows[layer * 256 + int'(row)];
      used = int'(entries[127:124]);
      if (used > 9) begin
        used = 9;
      end
      for (int slot = 0; slot < used; slot++) begin
        entry = entries[13 * slot +: 13];
        if (entry[12:11] == tag) begin
          ids++;
          if (count_banks) begin
            bank_updates[entry[1:0]]++;
          end
        end
      end
      if (entries[123:117] == 7'd0) begin
        break;
      end
      row = row + {1'b0, entries[123:117]};
    end
    return ids;
  endfunction

  // ---------------------------------------------------------------------------
  // Lane stream: the case played case_passes times, with padding_events empty events
  // after the first pass (wrap run). Events are numbered over the whole stream, so
  // the case needs an even number of events to be played again with its parities.
  // ---------------------------------------------------------------------------

  int case_passes = 1;
  int padding_events = 0;

  function automatic int stream_length(input int layer);
    return case_passes * lane_count[layer] + padding_events;
  endfunction

  function automatic logic [13:0] stream_word(input int layer, input int index);
    logic [13:0] word;
    int event_number;
    if (index >= lane_count[layer] && index < lane_count[layer] + padding_events) begin
      event_number = case_events + index - lane_count[layer];
      word = '0;
      word[LANE_VALID] = 1'b1;
      word[LANE_LAST] = 1'b1;
      word[LANE_EMPTY] = 1'b1;
      word[LANE_PARITY] = event_number[0];
      return word;
    end
    if (index >= lane_count[layer]) begin
      index -= padding_events;
    end
    return case_lane_word(layer, index % lane_count[layer]);
  endfunction

  function automatic int stream_events();
    return case_passes * case_events + padding_events;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset tracking. Outputs are judged only after a reset edge has acted.
  // ---------------------------------------------------------------------------

  // Every tile port is registered, rst_n included, so the reset reaches the output
  // registers at the second edge.
  bit outputs_valid = 1'b0;
  bit reset_acted = 1'b0;
  int reset_low_edges = 0;
  int cycles_since_release = 0;
  int stop_run_after_release = 0;
  bit stop_run_open = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      outputs_valid <= 1'b1;
      reset_acted <= 1'b1;
      reset_low_edges <= reset_low_edges + 1;
      cycles_since_release <= 0;
      stop_run_after_release <= 0;
      stop_run_open <= 1'b1;
    end else begin
      reset_acted <= 1'b0;
      reset_low_edges <= 0;
      cycles_since_release <= cycles_since_release + 1;
      if (stop_run_open) begin
        if (bc_stop === 6'h3F) begin
          stop_run_after_release <= stop_run_after_release + 1;
        end else begin
          stop_run_open <= 1'b0;
        end
      end
    end
    if (reset_low_edges >= 2) begin
      if (bc_stop !== 6'h3F) begin
        fail($sformatf("bc_stop is %b during reset", bc_stop));
      end
      if (road_valid !== 1'b0 || cfg_rvalid !== 1'b0) begin
        fail("road_valid or cfg_rvalid is not low during reset");
      end
    end
    if (outputs_valid && !reset_acted && $isunknown({bc_stop, road_valid, cfg_rvalid})) begin
      fail("control output unknown after reset");
    end
  end

  // Scan input noise. The functional mode holds scan_en low, so nothing may capture
  // scan_in there. The bench drives a new random bit on every clock with the enable
  // low, and a netlist whose flops captured it would miss the model.
  always @(posedge clk) begin
    scan_random = xorshift(scan_random);
    scan_in <= scan_random[0];
  end

  // ---------------------------------------------------------------------------
  // Lane driver. A word may go on a lane in cycle c only when bc_stop of that layer
  // was low in cycle c - stop_delay. With the tile's queue holding 8 words in the
  // cycle before its stop register rises, the words on the pin from two cycles
  // before the stop on enter the queue afterwards, so a delay of 6 sends the 8 words
  // that the queue has room for. The engine's own loop has a delay of 5.
  // ---------------------------------------------------------------------------

  int stop_delay = 6;
  int send_percent = 100;
  bit lanes_on = 1'b0;
  logic [5:0] stop_history [0:15];
  int lane_index [6] = '{0, 0, 0, 0, 0, 0};
  int lane_events_sent [6] = '{0, 0, 0, 0, 0, 0};
  int updates_sent = 0;
  int event_updates [0:WRAP_EVENTS+2*MAX_EVENTS-1];
  int first_send_cycle = -1;
  int last_event_sent_cycle = -1;

  initial begin
    foreach (stop_history[i]) begin
      stop_history[i] = 6'h3F;
    end
  end

  always @(posedge clk) begin
    int slowest;
    logic [83:0] lanes;
    logic [13:0] word;
    logic [31:0] random_value;
    int ids;
    int updates;
    updates = 0;
    if (!rst_n || reset_acted) begin
      bc_lane <= '0;
      foreach (stop_history[i]) begin
        stop_history[i] <= 6'h3F;
      end
    end else begin
      for (int i = 15; i > 0; i--) begin
        stop_history[i] <= stop_history[i - 1];
      end
      stop_history[0] <= bc_stop;
      slowest = lane_events_sent[0];
      for (int layer = 1; layer < LAYERS; layer++) begin
        if (lane_events_sent[layer] < slowest) begin
          slowest = lane_events_sent[layer];
        end
      end
      lanes = '0;
      for (int layer = 0; layer < LAYERS; layer++) begin
        lane_random = xorshift(lane_random);
        random_value = lane_random;
        // the engine admits event e+1 on a layer once every layer has sent e
        if (lanes_on && lane_index[layer] < stream_length(layer) && lane_events_sent[layer] == slowest &&
            !stop_history[stop_delay - 2][layer] && int'(random_value % 100) < send_percent) begin
          word = stream_word(layer, lane_index[layer]);
          lanes[14 * layer +: 14] = word;
          lane_index[layer] <= lane_index[layer] + 1;
          if (first_send_cycle < 0) begin
            first_send_cycle <= cycle;
          end
          if (!word[LANE_EMPTY]) begin
            ids = lookup_ids(layer, word[9:0], 1'b1);
            updates += ids;
            event_updates[lane_events_sent[layer]] = event_updates[lane_events_sent[layer]] + ids;
          end
          if (word[LANE_LAST]) begin
            lane_events_sent[layer] <= lane_events_sent[layer] + 1;
            last_event_sent_cycle <= cycle;
          end
          progress_cycle <= cycle;
        end
      end
      bc_lane <= lanes;
    end
    updates_sent <= updates_sent + updates;
  end

  // ---------------------------------------------------------------------------
  // Road sink and per-event set comparison
  // ---------------------------------------------------------------------------

  int ready_mode = 0;
  int ready_hold = 0;
  int ready_release_cycle = -1;
  int queue_hold = 400;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [82:0] previous_word = '0;
  logic [82:0] received [$];
  int expected_event = 0;
  int roads_since_reset = 0;
  int event_done_cycle [0:WRAP_EVENTS+2*MAX_EVENTS-1];

  function automatic string road_text(input logic [82:0] word);
    return $sformatf("last %0d parity %0d pattern %0d mask %b definition %h", word[82], word[81], word[80:70],
                     word[69:64], word[63:0]);
  endfunction

  // Expected event k of the stream, as an index range in roads.hex; padding events
  // have no roads.
  function automatic int case_event_of(input int stream_event);
    if (stream_event >= case_events && stream_event < case_events + padding_events) begin
      return -1;
    end
    if (stream_event >= case_events) begin
      stream_event -= padding_events;
    end
    return stream_event % case_events;
  endfunction

  task automatic compare_event(input int stream_event, input logic [82:0] last_word);
    int case_event;
    int first;
    int count;
    bit used [];
    bit found;
    logic [83:0] expected;
    logic parity;
    case_event = case_event_of(stream_event);
    if (case_event < 0) begin
      first = 0;
      count = 0;
      parity = stream_event[0];
    end else begin
      first = event_first[case_event];
      count = event_end[case_event] - first;
      parity = expected_roads[event_end[case_event]][82];
    end
    if (last_word !== {1'b1, parity, 81'd0}) begin
      fail($sformatf("event %0d last word %s, expected parity %0d and zeros", stream_event, road_text(last_word), parity));
    end
    used = new[count];
    foreach (received[i]) begin
      found = 1'b0;
      for (int j = 0; j < count && !found; j++) begin
        expected = expected_roads[first + j];
        if (!used[j] && received[i][81] === expected[82] && received[i][80:70] === expected[81:71] &&
            received[i][63:0] === expected[63:0]) begin
          used[j] = 1'b1;
          found = 1'b1;
          if ($countones(received[i][69:64]) != 5 || (received[i][69:64] & ~expected[70:65]) != 6'd0) begin
            fail($sformatf("event %0d road %0d mask %b, needs five bits inside %b", stream_event, received[i][80:70],
                           received[i][69:64], expected[70:65]));
          end
        end
      end
      if (!found) begin
        fail($sformatf("event %0d unexpected road %s", stream_event, road_text(received[i])));
      end
    end
    for (int j = 0; j < count; j++) begin
      if (!used[j]) begin
        expected = expected_roads[first + j];
        fail($sformatf("event %0d missing road %s", stream_event, road_text({expected[83:65], expected[63:0]})));
      end
    end
  endtask

  task automatic receive_road(input logic [82:0] word);
    if (!word[82]) begin
      received.push_back(word);
      roads_since_reset++;
      return;
    end
    if (expected_event >= stream_events()) begin
      fail($sformatf("last word beyond the expected events: %s", road_text(word)));
    end else begin
      compare_event(expected_event, word);
      event_done_cycle[expected_event] = cycle;
      expected_event++;
    end
    received.delete();
  endtask

  always @(posedge clk) begin
    logic [82:0] word;
    word = {road_last, road_parity, road_pattern, road_mask, road_definition};
    if (outputs_valid && !reset_acted && rst_n) begin
      if (previous_valid && !previous_ready) begin
        if (road_valid !== 1'b1 || word !== previous_word) begin
          fail("road word changed or withdrawn before it moved");
        end
      end
      if (road_valid === 1'b1 && road_ready) begin
        receive_road(word);
        progress_cycle <= cycle;
      end
    end
    previous_valid <= road_valid === 1'b1 && rst_n;
    previous_ready <= road_ready;
    previous_word <= word;

    road_random = xorshift(road_random);
    case (ready_mode)
      0: road_ready <= 1'b1;
      1: road_ready <= road_random[1:0] != 2'd0;
      2, 3: begin
        // Held low until the first event is sent and 400 cycles more (mode 3), then
        // long stalls with short open stretches.
        if (ready_mode == 3 && ready_release_cycle < 0) begin
          road_ready <= 1'b0;
          if (lane_events_sent[0] > 0 && lane_events_sent[1] > 0 && lane_events_sent[2] > 0 &&
              lane_events_sent[3] > 0 && lane_events_sent[4] > 0 && lane_events_sent[5] > 0) begin
            ready_release_cycle <= cycle + queue_hold;
          end
        end else if (ready_mode == 3 && cycle < ready_release_cycle) begin
          road_ready <= 1'b0;
        end else if (ready_hold > 0) begin
          ready_hold <= ready_hold - 1;
        end else if (road_ready) begin
          road_ready <= 1'b0;
          ready_hold <= 200 + int'(road_random[9:0]);
        end else begin
          road_ready <= 1'b1;
          ready_hold <= int'(road_random[4:0]);
        end
      end
      // stretches of 1,024 cycles at about one cycle of six, the fitter's pace, and at
      // three of four
      4: road_ready <= cycle % 2048 < 1024 ? road_random[9:2] % 8'd6 == 8'd0 : road_random[1:0] != 2'd0;
      default: road_ready <= 1'b1;
    endcase
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle - progress_cycle > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles (events checked %0d of %0d, lane words sent %0d)", STALL_LIMIT,
                     expected_event, stream_events(), lane_index[0]));
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("run exceeds %0d cycles", max_cycles));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration commands: one every 8 cycles at most, one read outstanding
  // ---------------------------------------------------------------------------

  bit read_outstanding = 1'b0;
  int read_age = 0;
  logic [31:0] read_data = '0;
  bit read_returned = 1'b0;

  always @(posedge clk) begin
    if (outputs_valid && !reset_acted && rst_n) begin
      if (cfg_rvalid === 1'b0 && cfg_rdata !== 32'd0) begin
        fail($sformatf("cfg_rdata is %h while cfg_rvalid is low", cfg_rdata));
      end
      if (read_outstanding) begin
        if (cfg_rvalid === 1'b1) begin
          if (read_age + 1 < 2 || read_age + 1 > 6) begin
            fail($sformatf("read response %0d cycles after the command", read_age + 1));
          end
          read_outstanding <= 1'b0;
          read_data <= cfg_rdata;
          read_returned <= 1'b1;
        end else if (read_age + 1 > 6) begin
          fail("no read response within 6 cycles");
          read_outstanding <= 1'b0;
          read_returned <= 1'b1;
          read_data <= 32'hDEAD_BEEF;
        end
        read_age <= read_age + 1;
      end else if (cfg_rvalid === 1'b1) begin
        fail("cfg_rvalid without a read");
      end
      if (cfg_valid && !cfg_write) begin
        read_outstanding <= 1'b1;
        read_returned <= 1'b0;
        read_age <= 0;
      end
    end
  end

  task automatic cfg_command(input bit write, input logic [13:0] address, input logic [31:0] data);
    @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    @(posedge clk);
    cfg_valid <= 1'b0;
    cfg_write <= 1'b0;
    cfg_wdata <= '0;
    repeat (6) @(posedge clk);
    if (write && address[13:10] == MEMORY_CLEAR) begin
      repeat (260) @(posedge clk);
    end
    progress_cycle = cycle;
  endtask

  task automatic cfg_read(input logic [13:0] address, output logic [31:0] data);
    cfg_command(1'b0, address, 32'd0);
    while (!read_returned) begin
      @(posedge clk);
    end
    data = read_data;
  endtask

  int config_delay = 0;

  task automatic configure();
    logic [31:0] data;
    repeat (config_delay) @(posedge clk);
    cfg_command(1'b1, {MEMORY_CLEAR, 10'd0}, 32'd0);

    // cleared rows read as zero, one word of each memory
    for (int memory = 0; memory <= 9; memory++) begin
      cfg_read({4'(memory), 8'(37 * memory + 11), 2'(memory % 4)}, data);
      if (data !== 32'd0) begin
        fail($sformatf("memory %0d reads %h after the clear command", memory, data));
      end
    end
    for (int command = 0; command < config_commands; command++) begin
      cfg_command(1'b1, config_lines[2 * command][13:0], config_lines[2 * command + 1]);
    end
  endtask

  // A few rows read back: the first and last rows that the configuration writes.
  task automatic check_readback();
    logic [13:0] address;
    logic [31:0] data;
    logic [127:0] row;
    logic [95:0] staging;
    int picked;
    staging = '0;
    picked = 0;
    for (int command = 0; command < config_commands; command++) begin
      address = config_lines[2 * command][13:0];
      if (address[1:0] != 2'd3) begin
        staging[32 * address[1:0] +: 32] = config_lines[2 * command + 1];
      end else if ((command == 3 || command == config_commands - 1) && address[13:10] <= 4'd9) begin
        row = {config_lines[2 * command + 1], staging};
        for (int word = 0; word < 4; word++) begin
          cfg_read({address[13:2], 2'(word)}, data);
          if (data !== row[32 * word +: 32]) begin
            fail($sformatf("read-back of %h word %0d gives %h, expected %h", address, word, data, row[32 * word +: 32]));
          end
        end
        picked++;
      end
    end
    if (picked == 0) begin
      fail("no row to read back");
    end
    cfg_read({4'd13, 8'd0, 2'd0}, data);
    if (data !== 32'd0) begin
      fail($sformatf("read of an undefined memory code gives %h", data));
    end
  endtask

  // Writes to undefined memory codes are ignored, so they leave the staging register
  // alone: a definition row staged around them reads back as staged.
  task automatic check_ignored_writes();
    logic [127:0] row;
    logic [31:0] data;
    row = {32'h3C5A_0F96, 32'hA5C3_1E87, 32'h5A3C_F069, 32'hC396_781E};
    for (int word = 0; word < 3; word++) begin
      cfg_command(1'b1, {4'd6, 8'd201, 2'(word)}, row[32 * word +: 32]);
      cfg_command(1'b1, {4'(10 + word), 8'd201, 2'(word)}, ~row[32 * word +: 32]);
    end
    cfg_command(1'b1, {4'd13, 8'd201, 2'd3}, 32'hFFFF_FFFF);
    cfg_command(1'b1, {4'd6, 8'd201, 2'd3}, row[127:96]);
    for (int word = 0; word < 4; word++) begin
      cfg_read({4'd6, 8'd201, 2'(word)}, data);
      if (data !== row[32 * word +: 32]) begin
        fail($sformatf("row staged around writes to undefined memory codes reads %h in word %0d, expected %h", data,
                       word, row[32 * word +: 32]));
      end
    end
  endtask

  task automatic check_status(input int dropped);
    logic [31:0] data;
    cfg_read({MEMORY_STATUS, 8'd0, 2'd0}, data);
    if (data !== dropped) begin
      fail($sformatf("dropped roads read %0d, expected %0d", data, dropped));
    end
    cfg_read({MEMORY_STATUS, 8'd1, 2'd0}, data);
    if (data !== roads_since_reset) begin
      fail($sformatf("roads sent read %0d, %0d seen at the port", data, roads_since_reset));
    end
  endtask

  // Reads of random rows while the events run. The engine can send them once its enable
  // is cleared, while accepted events are still in the tiles.
  logic [31:0] read_random = 32'h6A09_E667;

  task automatic read_while_running(input int limit);
    logic [3:0] memory;
    logic [7:0] row;
    logic [1:0] word;
    logic [31:0] data;
    logic [31:0] expected;
    int reads;
    reads = 0;
    while (expected_event < stream_events() && reads < limit) begin
      read_random = xorshift(read_random);
      memory = 4'(read_random[7:0] % 8'd10);
      row = read_random[15:8];
      word = read_random[17:16];
      repeat (int'(read_random[19:18])) @(posedge clk);
      cfg_read({memory, row, word}, data);
      expected = memory_rows[int'(memory) * 256 + int'(row)][32 * word +: 32];
      if (data !== expected) begin
        fail($sformatf("read of memory %0d row %0d word %0d while events run gives %h, expected %h", memory, row,
                       word, data, expected));
      end
      reads++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  task automatic apply_reset(input int length);
    @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    lanes_on = 1'b0;
    repeat (length) @(posedge clk);
    #0.1;
    for (int layer = 0; layer < LAYERS; layer++) begin
      lane_index[layer] = 0;
      lane_events_sent[layer] = 0;
    end
    foreach (event_updates[i]) begin
      event_updates[i] = 0;
    end
    expected_event = 0;
    roads_since_reset = 0;
    received.delete();
    rst_n = 1'b1;
  endtask

  task automatic wait_done();
    while (expected_event < stream_events()) begin
      @(posedge clk);
    end
    repeat (200) begin
      @(posedge clk);
      if (road_valid === 1'b1) begin
        fail("road word after the last event");
        break;
      end
    end
  endtask

  // Peak sustained bitmap updates per cycle, measured at the ports. The IDs that each
  // event implies come from the bin tables in the configuration, and an event is
  // finished when its last word leaves the road port (every bank has passed it). Over
  // a window from the last word of event a to that of event b, the updates are those
  // of events a+1 to b. The peak is taken over windows of at least four events, so
  // that the lead of one bank over another at the window edges stays small.
  task automatic report_bitmap_updates(input int events);
    real rate;
    real peak;
    int updates;
    peak = 0.0;
    for (int first = 0; first < events; first++) begin
      updates = 0;
      for (int last = first + 1; last < events; last++) begin
        updates += event_updates[last];
        if (last - first >= 4 && event_done_cycle[last] > event_done_cycle[first]) begin
          rate = real'(updates) / real'(event_done_cycle[last] - event_done_cycle[first]);
          if (rate > peak) begin
            peak = rate;
          end
        end
      end
    end
    if (peak == 0.0) begin
      fail("too few events to measure bitmap updates");
    end
    updates = 0;
    for (int i = 1; i < events; i++) begin
      updates += event_updates[i];
    end
    $display("bitmap updates: %0d IDs by bank %0d %0d %0d %0d, mean %0.3f per cycle over events 1 to %0d",
             updates_sent, bank_updates[0], bank_updates[1], bank_updates[2], bank_updates[3],
             real'(updates) / real'(event_done_cycle[events - 1] - event_done_cycle[0]), events - 1);
    updates = bank_updates[0];
    for (int bank = 1; bank < BANKS; bank++) begin
      if (bank_updates[bank] > updates) begin
        updates = bank_updates[bank];
      end
    end
    $display("the busiest bank bounds the sustained rate at %0.3f", real'(updates_sent) / real'(updates));
    $display("FIGURE bitmap_updates %0.3f", peak);
  endtask

  initial begin
    int seed;
    int repeats;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("stop_delay=%d", stop_delay));
    void'($value$plusargs("queue_hold=%d", queue_hold));
    void'($value$plusargs("config_delay=%d", config_delay));
    if (stop_delay < 2 || stop_delay > 16) begin
      fail("stop_delay must lie in 2 to 16");
      finish_run();
    end
    if ($value$plusargs("seed=%d", seed)) begin
      lane_random = lane_random ^ seed;
      road_random = road_random ^ (seed * 7919);
      scan_random = scan_random ^ (seed * 104729);
    end
    foreach (event_updates[i]) begin
      event_updates[i] = 0;
    end
    case (test_name)
      "basic", "clear", "reset": case_name = "tile_basic";
      "stress": case_name = "tile_stress";
      "forward": case_name = "tile_forward";
      "queue": case_name = "tile_queue";
      "similar": case_name = "tile_similar";
      "chains": case_name = "tile_chains";
      "roads": case_name = "tile_roads";
      "wrap": case_name = "tile_basic";
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s on case %s", test_name, case_name);
    load_case(case_name);

    #0.05;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    configure();

    case (test_name)
      "basic", "similar": begin
        ready_mode = 1;
        send_percent = 75;
        lanes_on = 1'b1;
        wait_done();
        check_status(meta[9]);
        check_readback();
        check_ignored_writes();
      end

      "forward": begin
        ready_mode = 0;
        lanes_on = 1'b1;
        wait_done();
        check_status(meta[9]);
      end

      "queue": begin
        ready_mode = 3;
        lanes_on = 1'b1;
        wait_done();
        check_status(meta[9]);
      end

      "stress": begin
        // the case runs back to back several times for a long measuring stretch
        repeats = 4;
        void'($value$plusargs("repeats=%d", repeats));
        if (case_events % 2 != 0 || repeats < 1 || repeats * case_events > MAX_EVENTS) begin
          fail("the stress case cannot be repeated with its parities");
          finish_run();
        end
        case_passes = repeats;
        ready_mode = 0;
        lanes_on = 1'b1;
        wait_done();
        check_status(repeats * meta[9]);
        report_bitmap_updates(stream_events());
      end

      "chains": begin
        ready_mode = 1;
        send_percent = 75;
        lanes_on = 1'b1;
        read_while_running(4000);
        wait_done();
        check_status(meta[9]);
      end

      "roads": begin
        // the case eight times over, the port slow and fast by turns
        repeats = 8;
        void'($value$plusargs("repeats=%d", repeats));
        if (case_events % 2 != 0 || repeats < 1 || repeats * case_events > MAX_EVENTS) begin
          fail("the roads case cannot be repeated with its parities");
          finish_run();
        end
        case_passes = repeats;
        ready_mode = 4;
        lanes_on = 1'b1;
        wait_done();
        check_status(repeats * meta[9]);
      end

      "clear": begin
        // a case, a short reset between events, and the case again at once: stale
        // bitmap words from the first pass would spoil the second without the clear
        ready_mode = 1;
        lanes_on = 1'b1;
        wait_done();
        apply_reset(4);
        lanes_on = 1'b1;
        @(posedge clk);
        while (stop_run_open) begin
          @(posedge clk);
        end
        if (stop_run_after_release < 64) begin
          fail($sformatf("bc_stop drops %0d cycles after reset, the bitmap clear takes 64", stop_run_after_release));
        end
        wait_done();
        check_status(meta[9]);
      end

      "reset": begin
        ready_mode = 1;
        send_percent = 75;
        lanes_on = 1'b1;
        while (lane_index[0] < lane_count[0] / 2) begin
          @(posedge clk);
        end
        apply_reset(6);
        lanes_on = 1'b1;
        wait_done();
        check_status(meta[9]);
      end

      "wrap": begin
        // the case, empty events up to 65,536, and the case again after the wrap
        if (case_events % 2 != 0) begin
          fail("the wrap run needs a case with an even number of events");
          finish_run();
        end
        padding_events = WRAP_EVENTS - case_events;
        case_passes = 2;
        ready_mode = 0;
        lanes_on = 1'b1;
        wait_done();
        check_status(2 * meta[9]);
      end

      default: ;
    endcase
    finish_run();
  end

endmodule
