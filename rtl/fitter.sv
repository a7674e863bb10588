// Linearized track fitter. Road words queue at the input and, once the hit-store half of
// the current event is complete, each road looks up its six superstrips in the hit store.
// Up to two looked-up roads wait while the sequencer runs the current one, one constants
// row a cycle, six rows a combination, through the multiply-accumulate and chi-square
// pipelines. The best combination of a road becomes a track. The end-of-event token rides
// on the last row of the event's last road, or takes an issue cycle of its own when no road
// of the event is left in the sequencer, so tracks and the end word leave in order while the
// next event is already being looked up and fitted.
module fitter
  import am_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  // roads from the merge
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [2:0]   in_tile,
  input  logic [10:0]  in_pattern,
  input  logic [63:0]  in_definition,
  output logic         in_ready,
  output logic         current_parity,

  // hit store
  input  logic [1:0]   half_complete,
  input  logic [27:0]  half_tag,
  output logic [5:0]   lookup_valid,
  output logic [5:0]   lookup_parity,
  output logic [59:0]  lookup_ss,
  input  logic         result_valid,
  input  logic [5:0]   result_hit,
  input  logic         result_kept,
  input  logic [2:0]   result_missing,
  input  logic [23:0]  result_count,
  input  logic [287:0] result_fine,
  output logic         release_valid,
  output logic         release_parity,

  // configuration
  input  logic [15:0]  threshold,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_row,
  input  logic [1:0]   cfg_word,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  input  logic         clear_start,
  output logic         clear_busy,

  // tracks
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready,

  // status
  output logic         fit_drop,
  output logic         idle
);

  localparam int INPUT_DEPTH = 4;
  localparam int RECORD_DEPTH = 2;
  localparam int OUTPUT_DEPTH = 8;
  localparam int VALUE_SLOT = 9;
  localparam int CHI2_SLOT = 14;
  localparam int LAST_ROW = 5;
  localparam int LAST_COMBINATION = 7;

  typedef struct packed {
    logic        last;
    logic [2:0]  tile;
    logic [10:0] pattern;
    logic [63:0] definition;
  } road_word_t;

  typedef struct packed {
    logic [13:0] tag;
    logic [2:0]  tile;
    logic [10:0] pattern;
    logic [2:0]  missing;
  } track_label_t;

  typedef struct packed {
    logic                 end_of_event;
    logic [3:0]           subsector;
    logic [5:0]           empty;
    logic [5:0][2:0]      limit;
    logic [5:0][9:0]      ss;
    logic [5:0][7:0][5:0] fine;
  } road_fit_t;

  typedef struct packed {
    track_label_t label;
    road_fit_t  fit;
  } road_record_t;

  typedef struct packed {
    logic       row;
    logic       end_of_event;
    logic [2:0] index;
    logic       first;
    logic       last;
  } slot_t;

  function automatic logic [5:0][15:0] coordinates(
    logic [5:0][9:0]      ss,
    logic [5:0]           empty,
    logic [5:0][7:0][5:0] fine,
    logic [5:0][2:0]      hit
  );
    for (int l = 0; l < 6; l++) begin
      coordinates[l] = {ss[l], empty[l] ? 6'b100000 : fine[l][hit[l]]};
    end
  endfunction

  // input queue
  road_word_t input_word;
  road_word_t input_head;
  logic       input_empty;
  logic       input_full;
  logic       input_pop;
  logic [$clog2(INPUT_DEPTH+1)-1:0] input_count;

  assign input_word = '{
    last: in_last,
    tile: in_tile,
    pattern: in_pattern,
    definition: in_definition
  };
  assign in_ready = !input_full;

  fitter_fifo #(
    .WIDTH ($bits(road_word_t)),
    .DEPTH (INPUT_DEPTH)
  ) u_input_queue (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .push      (in_valid && !input_full),
    .push_data (input_word),
    .pop       (input_pop),
    .head      (input_head),
    .empty     (input_empty),
    .full      (input_full),
    .count     (input_count)
  );

  // event control and lookup
  logic [3:0]   tiles_done;
  logic         event_ending;
  logic         event_open;
  logic         lookup_busy;
  logic         result_taken;
  logic         record_landing;
  logic         record_room;
  logic         lookup_start;
  logic         tile_finished;
  logic         end_insert;
  logic [13:0]  event_tag;
  logic [3:0]   lookup_subsector;
  logic [2:0]   lookup_tile;
  logic [10:0]  lookup_pattern;
  logic [13:0]  lookup_tag;
  logic         lookup_request_clk;
  logic         lookup_road_clk;

  road_record_t record_in;
  road_record_t record_head;
  logic         record_push;
  logic         record_pop;
  logic         record_empty;
  logic         record_full;
  logic [$clog2(RECORD_DEPTH+1)-1:0] record_count;

  assign event_ending = tiles_done == 4'(NUM_TILES);
  assign event_open = half_complete[current_parity] && !event_ending;
  assign event_tag = current_parity ? half_tag[27:14] : half_tag[13:0];
  assign result_taken = lookup_busy && result_valid;

  // The hit store answers with the layers that hold hits, whether the road keeps five
  // of them, and which layer is missing, all registered.
  assign record_landing = result_taken && result_kept;

  // A lookup only starts when its result is sure to find room among the waiting records.
  assign record_room = record_count == '0 || (record_count == 1 && !record_landing);
  assign lookup_start = event_open
                     && !input_empty
                     && !input_head.last
                     && (!lookup_busy || result_valid)
                     && record_room;
  assign tile_finished = event_open && !input_empty && input_head.last;
  assign input_pop = lookup_start || tile_finished;
  assign end_insert = event_ending && !lookup_busy && !record_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_parity <= 1'b0;
      tiles_done <= '0;
      lookup_busy <= 1'b0;
      lookup_valid <= '0;
      release_valid <= 1'b0;
      release_parity <= 1'b0;
      fit_drop <= 1'b0;
    end else begin
      lookup_valid <= {6{lookup_start}};
      release_valid <= end_insert;
      fit_drop <= result_taken && !result_kept;

      if (lookup_start) begin
        lookup_busy <= 1'b1;
      end else if (result_taken) begin
        lookup_busy <= 1'b0;
      end

      if (end_insert) begin
        release_parity <= current_parity;
        current_parity <= !current_parity;
        tiles_done <= '0;
      end else if (tile_finished) begin
        tiles_done <= tiles_done + 1'b1;
      end
    end
  end

  // lookup request, loaded on a reset or a lookup start
  clock_gate u_lookup_request_gate (
    .clk        (clk),
    .enable     (!rst_n || lookup_start),
    .test_enable(scan_en),
    .gated_clk  (lookup_request_clk)
  );

  always_ff @(posedge lookup_request_clk) begin
    if (!rst_n) begin
      lookup_parity <= '0;
      lookup_ss <= '0;
    end else begin
      lookup_parity <= {6{current_parity}};
      lookup_ss <= input_head.definition[59:0];
    end
  end

  // road held during the lookup
  clock_gate u_lookup_road_gate (
    .clk        (clk),
    .enable     (lookup_start),
    .test_enable(scan_en),
    .gated_clk  (lookup_road_clk)
  );

  always_ff @(posedge lookup_road_clk) begin
    lookup_subsector <= input_head.definition[63:60];
    lookup_tile <= input_head.tile;
    lookup_pattern <= input_head.pattern;
    lookup_tag <= event_tag;
  end

  // Waiting records. An end token is only inserted while no lookup is outstanding, so
  // the record is selected by lookup_busy, a register, rather than by end_insert.
  always_comb begin
    record_in = '0;
    if (!lookup_busy) begin
      record_in.label.tag = event_tag;
      record_in.fit.end_of_event = 1'b1;
    end else begin
      record_in.label.tag = lookup_tag;
      record_in.label.tile = lookup_tile;
      record_in.label.pattern = lookup_pattern;
      record_in.label.missing = result_missing;
      record_in.fit.subsector = lookup_subsector;
      record_in.fit.empty = ~result_hit;
      record_in.fit.ss = lookup_ss;
      record_in.fit.fine = result_fine;
      for (int l = 0; l < 6; l++) begin
        record_in.fit.limit[l] = result_hit[l] ? 3'(result_count[4*l +: 4] - 4'd1) : 3'd0;
      end
    end
  end

  assign record_push = record_landing || end_insert;

  fitter_fifo #(
    .WIDTH ($bits(road_record_t)),
    .DEPTH (RECORD_DEPTH)
  ) u_record_queue (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .push      (record_push),
    .push_data (record_in),
    .pop       (record_pop),
    .head      (record_head),
    .empty     (record_empty),
    .full      (record_full),
    .count     (record_count)
  );

  // constants memory port
  logic         command_valid;
  logic         command_write;
  logic [7:0]   command_row;
  logic [1:0]   command_word;
  logic [31:0]  command_data;
  logic [95:0]  staging;
  logic         command_access;
  logic         read_waiting;
  logic [1:0]   read_word;
  logic [7:0]   clear_row;
  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [127:0] memory_write_data;
  logic [127:0] memory_read_data;
  logic         memory_taken;
  logic         issue;
  logic [3:0]   subsector;
  logic [2:0]   row_index;
  logic         command_clk;
  logic [2:0]   staging_clk;
  logic         clear_clk;

  // Whether a command takes the memory is registered with it, since it steers the
  // sequencer's issue and so the load enables of every coordinate register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_access <= 1'b0;
    end else begin
      command_valid <= cfg_valid;
      command_access <= cfg_valid && (!cfg_write || cfg_word == 2'd3);
    end
  end

  // command fields, loaded on a valid command
  clock_gate u_command_gate (
    .clk        (clk),
    .enable     (cfg_valid),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= cfg_write;
    command_row <= cfg_row;
    command_word <= cfg_word;
    command_data <= cfg_wdata;
  end

  // Configuration goes first and the clear second, so a read always answers three cycles
  // after its command. The sequencer holds its row while either one has the memory.
  assign memory_taken = command_access || clear_busy;
  assign memory_enable = memory_taken || issue;
  assign memory_write = command_access ? command_write : clear_busy;

  always_comb begin
    if (command_access) begin
      memory_address = command_row;
    end else if (clear_busy) begin
      memory_address = clear_row;
    end else begin
      memory_address = {subsector, 1'b0, row_index};
    end
  end

  assign memory_write_data = command_access ? {command_data, staging} : '0;

  sram_256x128 u_constants (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // staging words, each loaded on a write of its word
  for (genvar w = 0; w < 3; w++) begin : g_staging
    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (command_valid && command_write && command_word == 2'(w)),
      .test_enable(scan_en),
      .gated_clk  (staging_clk[w])
    );

    always_ff @(posedge staging_clk[w]) begin
      staging[32*w +: 32] <= command_data;
    end
  end

  // read response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      read_word <= '0;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      read_waiting <= command_access && !command_write;
      read_word <= command_word;
      cfg_rvalid <= read_waiting;
      cfg_rdata <= read_waiting ? memory_read_data[32*read_word +: 32] : '0;
    end
  end

  // clear, loaded on a reset, a start or a row step
  clock_gate u_clear_gate (
    .clk        (clk),
    .enable     (!rst_n || clear_start || (clear_busy && !command_access)),
    .test_enable(scan_en),
    .gated_clk  (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      clear_row <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_row <= '0;
    end else begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == 8'hff) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // sequencer
  road_fit_t        road;
  logic             fitting;
  logic [2:0]       combination;
  logic [5:0][2:0]  hit_index;
  logic [5:0][2:0]  next_hit_index;
  logic [5:0][2:0]  following_index;
  logic [5:0][15:0] following_coordinate;
  logic [5:0]       layer_wrap;
  logic             final_combination;
  logic             road_finishing;
  logic             take;
  logic             end_ride;
  logic             road_end;
  logic             credit_free;
  logic [5:0][15:0] coordinate;
  track_label_t       label_in;
  slot_t            issue_slot;
  logic             road_clk;
  logic             combination_clk;

  assign issue = fitting && !memory_taken;
  assign subsector = road.subsector;

  always_comb begin
    logic carry;
    carry = 1'b1;
    for (int l = 0; l < 6; l++) begin
      layer_wrap[l] = hit_index[l] == road.limit[l];
      if (!carry) begin
        next_hit_index[l] = hit_index[l];
      end else if (layer_wrap[l]) begin
        next_hit_index[l] = '0;
      end else begin
        next_hit_index[l] = hit_index[l] + 1'b1;
      end
      carry = carry && layer_wrap[l];
    end
  end

  // The next combination's indices, its coordinates and the final flag are registered ahead.
  // They are read only on a row 5 issue, which comes at least five cycles after a take or a
  // change of hit_index, so they have settled by then. This keeps the road register, which
  // spreads towards the hit store, off the sequencer's single-cycle paths.
  always_ff @(posedge clk) begin
    following_index <= next_hit_index;
    following_coordinate <= coordinates(road.ss, road.empty, road.fine, following_index);
    final_combination <= combination == 3'(LAST_COMBINATION) || &layer_wrap;
  end

  assign road_finishing = issue
                       && (road.end_of_event || (row_index == 3'(LAST_ROW) && final_combination));
  assign take = !record_empty && credit_free && (!fitting || road_finishing);

  // An end token behind the road in the sequencer is popped at once and marks that road's
  // last row, so the event boundary costs no issue cycle. The road's own final issue cycle
  // is left to take, because the next road may need the pop then.
  assign end_ride = !record_empty
                 && record_head.fit.end_of_event
                 && credit_free
                 && fitting
                 && !road.end_of_event
                 && !road_end
                 && !road_finishing;
  assign record_pop = take || end_ride;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fitting <= 1'b0;
    end else if (take) begin
      fitting <= 1'b1;
    end else if (road_finishing) begin
      fitting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      road_end <= 1'b0;
    end else if (take) begin
      road_end <= 1'b0;
    end else if (end_ride) begin
      road_end <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      row_index <= '0;
    end else if (issue) begin
      if (row_index == 3'(LAST_ROW)) begin
        row_index <= '0;
      end else begin
        row_index <= row_index + 1'b1;
      end
    end
  end

  // road, loaded on a take
  clock_gate u_road_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (road_clk)
  );

  always_ff @(posedge road_clk) begin
    road <= record_head.fit;
  end

  // combination, loaded on a take or a row 5 issue
  clock_gate u_combination_gate (
    .clk        (clk),
    .enable     (take || (issue && row_index == 3'(LAST_ROW))),
    .test_enable(scan_en),
    .gated_clk  (combination_clk)
  );

  always_ff @(posedge combination_clk) begin
    if (take) begin
      combination <= '0;
      hit_index <= '0;
      coordinate <= coordinates(record_head.fit.ss,
                                record_head.fit.empty,
                                record_head.fit.fine,
                                '0);
    end else begin
      combination <= combination + 1'b1;
      hit_index <= following_index;
      coordinate <= following_coordinate;
    end
  end

  assign issue_slot = '{
    row: issue && !road.end_of_event,
    end_of_event: road_finishing && (road.end_of_event || road_end),
    index: row_index,
    first: combination == '0,
    last: final_combination
  };

  // row slots down the pipeline
  slot_t            slot [1:CHI2_SLOT];
  logic [95:0]      row_coordinate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= CHI2_SLOT; s++) begin
        slot[s] <= '0;
      end
    end else begin
      slot[1] <= issue_slot;
      for (int s = 2; s <= CHI2_SLOT; s++) begin
        slot[s] <= slot[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    row_coordinate <= coordinate;
  end

  // multiply-accumulate, values in slot 9
  logic [15:0]      value;
  logic [4:0][15:0] parameter_value;
  logic [4:0][15:0] combination_parameter;
  logic [15:0]      term;
  logic [15:0]      chi2;
  logic             term_clk;
  logic [4:0]       parameter_clk;

  fitter_mac u_mac (
    .clk        (clk),
    .row        (memory_read_data),
    .coordinate (row_coordinate),
    .value      (value)
  );

  // term and parameters of a combination, loaded on its row 5 value
  clock_gate u_term_gate (
    .clk        (clk),
    .enable     (slot[VALUE_SLOT].row && slot[VALUE_SLOT].index == 3'(LAST_ROW)),
    .test_enable(scan_en),
    .gated_clk  (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term <= value;
    combination_parameter <= parameter_value;
  end

  // parameter values, each loaded on the value of its row
  for (genvar p = 0; p < 5; p++) begin : g_parameter
    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (slot[VALUE_SLOT].row && slot[VALUE_SLOT].index == 3'(p)),
      .test_enable(scan_en),
      .gated_clk  (parameter_clk[p])
    );

    always_ff @(posedge parameter_clk[p]) begin
      parameter_value[p] <= value;
    end
  end

  // chi-square, in slot 14
  fitter_chi2 u_chi2 (
    .clk  (clk),
    .term (term),
    .chi2 (chi2)
  );

  // THRESHOLD only changes while the engine is disabled, so copies two cycles late are safe.
  // Two registers split its wire from the bottom strip and keep it off the output path.
  logic [15:0] threshold_far;
  logic [15:0] threshold_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_far <= 16'hffff;
      threshold_copy <= 16'hffff;
    end else begin
      threshold_far <= threshold;
      threshold_copy <= threshold_far;
    end
  end

  // best combination
  logic [15:0]      best_chi2;
  logic [4:0][15:0] best_parameter;
  logic             combination_done;
  logic             road_done;
  logic             road_judged;
  logic             best_pass;
  logic             end_waiting;
  logic             end_held;
  logic             end_done;
  logic             best_clk;

  assign combination_done = slot[CHI2_SLOT].row && slot[CHI2_SLOT].index == 3'(LAST_ROW);

  // best combination, loaded when a combination beats it
  clock_gate u_best_gate (
    .clk        (clk),
    .enable     (combination_done && (slot[CHI2_SLOT].first || chi2 < best_chi2)),
    .test_enable(scan_en),
    .gated_clk  (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_chi2 <= chi2;
    best_parameter <= combination_parameter;
    best_pass <= chi2 <= threshold_copy;
  end

  // The end word waits one cycle more than a track, so that a token riding on a road's
  // last row leaves behind that road's track and never meets it at the output queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      road_done <= 1'b0;
      road_judged <= 1'b0;
      end_waiting <= 1'b0;
      end_held <= 1'b0;
      end_done <= 1'b0;
    end else begin
      road_done <= combination_done && slot[CHI2_SLOT].last;
      road_judged <= road_done;
      end_waiting <= slot[CHI2_SLOT].end_of_event;
      end_held <= end_waiting;
      end_done <= end_held;
    end
  end

  // labels beside the pipeline
  track_label_t label_head;
  logic       label_pop;
  logic       label_empty;
  logic       label_full;
  logic [$clog2(OUTPUT_DEPTH+1)-1:0] label_count;

  assign label_in = record_head.label;

  fitter_fifo #(
    .WIDTH ($bits(track_label_t)),
    .DEPTH (OUTPUT_DEPTH)
  ) u_label_queue (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .push      (take || end_ride),
    .push_data (label_in),
    .pop       (label_pop),
    .head      (label_head),
    .empty     (label_empty),
    .full      (label_full),
    .count     (label_count)
  );

  // track or end-of-event word
  logic         track_accept;
  logic         track_reject;
  logic         output_push;
  logic [127:0] output_word;
  logic         queue_push;
  logic [127:0] queue_word;
  logic         output_pop;
  logic         output_empty;
  logic         output_full;
  logic [$clog2(OUTPUT_DEPTH+1)-1:0] output_count;

  // The threshold is compared as each combination becomes the best, and the track is judged
  // a cycle after the road is done. The best combination stays in place, since the next
  // road's first combination ends six cycles later at the earliest.
  assign track_accept = road_judged && best_pass;
  assign track_reject = road_judged && !best_pass;
  assign label_pop = road_judged || end_done;
  assign output_push = track_accept || end_done;

  always_comb begin
    output_word = '0;
    output_word[TRACK_TAG_LSB +: TAG_BITS] = label_head.tag;
    if (end_done) begin
      output_word[TRACK_END] = 1'b1;
      output_word[TRACK_MISSING_LSB +: 3] = 3'd7;
    end else begin
      output_word[TRACK_CHI2_LSB-1:0] = best_parameter;
      output_word[TRACK_CHI2_LSB +: 16] = best_chi2;
      output_word[TRACK_TILE_LSB +: 3] = label_head.tile;
      output_word[TRACK_PATTERN_LSB +: ID_BITS] = label_head.pattern;
      output_word[TRACK_MISSING_LSB +: 3] = label_head.missing;
    end
  end

  // The word is registered before the queue, so the threshold compare does not drive the
  // queue's 512 write enables. Its credit is still held, so the queue cannot overflow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_push <= 1'b0;
    end else begin
      queue_push <= output_push;
    end
  end

  always_ff @(posedge clk) begin
    queue_word <= output_word;
  end

  fitter_fifo #(
    .WIDTH (128),
    .DEPTH (OUTPUT_DEPTH)
  ) u_output_queue (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .push      (queue_push),
    .push_data (queue_word),
    .pop       (output_pop),
    .head      (out_data),
    .empty     (output_empty),
    .full      (output_full),
    .count     (output_count)
  );

  assign out_valid = !output_empty;
  assign output_pop = out_valid && out_ready;

  // A road or end token takes a credit when it leaves the record queue and gives it back when
  // its word leaves or its track is rejected, so the output queue never overflows and the
  // pipeline never has to stall on out_ready.
  localparam int CREDIT_BITS = $clog2(OUTPUT_DEPTH+1);

  logic [CREDIT_BITS-1:0] credits_used;
  logic                   credit_popped;
  logic                   credit_rejected;

  assign credit_free = credits_used < CREDIT_BITS'(OUTPUT_DEPTH);

  // Credits come back a cycle late, so the far ready of the track pipeline and the threshold
  // compare stay off the credit counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_popped <= 1'b0;
      credit_rejected <= 1'b0;
      credits_used <= '0;
    end else begin
      credit_popped <= output_pop;
      credit_rejected <= track_reject;
      credits_used <= credits_used
                    + CREDIT_BITS'(take || end_ride)
                    - CREDIT_BITS'(credit_popped)
                    - CREDIT_BITS'(credit_rejected);
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= input_empty
           && !lookup_busy
           && record_empty
           && !fitting
           && credits_used == '0
           && tiles_done == '0
           && !clear_busy;
    end
  end

  logic unused_status;

  assign unused_status = ^{input_count,
                           label_empty,
                           label_full,
                           label_count,
                           output_full,
                           output_count};

endmodule
