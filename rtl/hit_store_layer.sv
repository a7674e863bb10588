// Hit store of one layer. Incoming words wait in a 16-word queue and are stored
// one at a time by read-modify-write of the directory and hit-list SRAMs, both
// split into halves by event parity. The fitter's lookups take priority on both
// memories, so every store step that needs a memory waits for a cycle the
// lookup pipeline leaves free. Directory rows not written since their half was
// released read as empty through one valid register per row.
module hit_store_layer
  import am_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_n,

  // words from station S2
  input  logic        word_valid,
  input  logic [9:0]  word_ss,
  input  logic [5:0]  word_fine,
  input  logic        word_empty,
  input  logic        word_last,
  input  logic        word_parity,
  output logic        stop,

  // fitter lookup, answered four cycles after lookup_valid
  input  logic        lookup_valid,
  input  logic        lookup_parity,
  input  logic [9:0]  lookup_ss,
  output logic        result_hit,
  output logic [3:0]  result_count,
  output logic [47:0] result_fine,

  // half control
  input  logic        release_valid,
  input  logic        release_parity,
  output logic [1:0]  end_of_event,
  output logic        drop
);

  typedef enum logic [2:0] {
    IDLE,
    DIR_READ,
    DIR_WAIT,
    DECIDE,
    LIST_WAIT,
    LIST_WRITE
  } state_t;

  // input queue
  logic [15:0][18:0] queue;
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [4:0]  queue_count;
  logic [4:0]  queue_count_next;
  logic        queue_pop;
  logic [18:0] queue_head;

  // store pipeline
  state_t      state;
  logic [9:0]  current_ss;
  logic [5:0]  current_fine;
  logic        current_last;
  logic        current_parity;
  logic [7:0]  current_row_group;
  logic        current_row_valid;
  logic [63:0] directory_row;
  logic [7:0]  directory_entry;
  logic [6:0]  list_row_index;
  logic [63:0] list_row;
  logic [3:0]  list_count;
  logic [1:0][7:0] next_free;
  logic [255:0] row_valid;
  logic        store_done;

  // lookup pipeline
  logic [3:1]  lookup_stage;
  logic        lookup_parity_2;
  logic [2:0]  lookup_entry_1;
  logic [7:0]  lookup_row_1;
  logic [7:0]  lookup_entry_2;
  logic [7:0]  lookup_group_2;
  logic        lookup_hit_3;

  // memory ports
  logic        directory_enable;
  logic        directory_write;
  logic [7:0]  directory_address;
  logic [63:0] directory_write_data;
  logic [63:0] directory_read_data;
  logic        list_enable;
  logic        list_write;
  logic [7:0]  list_address;
  logic [63:0] list_write_data;
  logic [63:0] list_read_data;

  logic        list_busy;
  logic        directory_step;
  logic        list_step;
  logic        new_superstrip;
  logic        store_write;

  // gated clocks
  logic [15:0] queue_entry_clk;
  logic [1:0]  half_clk;
  logic        current_clk;
  logic        row_group_clk;
  logic        directory_row_clk;
  logic        list_row_clk;
  logic        lookup_first_clk;
  logic        lookup_second_clk;
  logic        result_clk;

  // input queue
  assign queue_head = queue[queue_read];
  assign queue_pop = (state == IDLE) && (queue_count != 5'd0);

  always_comb begin
    queue_count_next = queue_count;
    if (word_valid && !queue_pop) begin
      queue_count_next = queue_count + 5'd1;
    end else if (queue_pop && !word_valid) begin
      queue_count_next = queue_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      stop <= 1'b1;
    end else begin
      if (word_valid) begin
        queue_write <= queue_write + 4'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 4'd1;
      end
      queue_count <= queue_count_next;
      stop <= queue_count_next >= 5'd8;
    end
  end

  // queue entries, one gate each, loaded on a write of the entry
  for (genvar entry = 0; entry < 16; entry++) begin : g_queue_entry
    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (word_valid && queue_write == 4'(entry)),
      .test_enable(scan_en),
      .gated_clk  (queue_entry_clk[entry])
    );

    always_ff @(posedge queue_entry_clk[entry]) begin
      queue[entry] <= {word_parity, word_last, word_empty, word_fine, word_ss};
    end
  end

  // The lookup holds the directory in its first cycle and the hit list in its
  // third, and the store steps around those cycles.
  assign list_busy = lookup_stage[2];
  assign list_count = list_row[51:48];
  assign new_superstrip = !directory_entry[7];
  assign directory_step = (state == DIR_READ) && !lookup_valid;
  assign list_step = ((state == DECIDE) && !(new_superstrip && lookup_valid) && !list_busy)
                  || ((state == LIST_WRITE) && !list_busy);

  always_comb begin
    store_done = 1'b0;
    drop = 1'b0;
    case (state)
      DECIDE: begin
        if (new_superstrip && next_free[current_parity][7]) begin
          store_done = 1'b1;
          drop = 1'b1;
        end else if (new_superstrip) begin
          store_done = list_step;
        end
      end
      LIST_WRITE: begin
        if (list_count[3]) begin
          store_done = 1'b1;
          drop = 1'b1;
        end else begin
          store_done = list_step;
        end
      end
      default: begin
      end
    endcase
  end

  assign current_row_valid = current_row_group[current_ss[5:3]];
  assign store_write = (state == DECIDE) && store_done && !drop;

  // store sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      end_of_event <= 2'b00;
    end else begin
      case (state)
        IDLE: begin
          if (queue_pop && queue_head[16] && queue_head[17]) begin
            end_of_event[queue_head[18]] <= 1'b1;
          end else if (queue_pop && !queue_head[16]) begin
            state <= DIR_READ;
          end
        end

        DIR_READ: begin
          if (directory_step) begin
            state <= DIR_WAIT;
          end
        end

        DIR_WAIT: begin
          state <= DECIDE;
        end

        DECIDE: begin
          if (store_done) begin
            state <= IDLE;
          end else if (!new_superstrip && list_step) begin
            state <= LIST_WAIT;
          end
        end

        LIST_WAIT: begin
          state <= LIST_WRITE;
        end

        default: begin
          if (store_done) begin
            state <= IDLE;
          end
        end
      endcase

      if (store_done && current_last) begin
        end_of_event[current_parity] <= 1'b1;
      end

      if (release_valid) begin
        end_of_event[release_parity] <= 1'b0;
      end
    end
  end

  // row valid bits and free pointer of each half, loaded on a reset, a store or a release
  for (genvar half = 0; half < 2; half++) begin : g_half
    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (!reset_n
                || (store_write && current_parity == 1'(half))
                || (release_valid && release_parity == 1'(half))),
      .test_enable(scan_en),
      .gated_clk  (half_clk[half])
    );

    // Each half is written through a fixed part-select. A row index into the whole
    // vector makes synthesis load all 256 bits on both gated clocks, and one half's
    // update is then lost when both halves load in the same cycle.
    always_ff @(posedge half_clk[half]) begin
      if (!reset_n || (release_valid && release_parity == 1'(half))) begin
        next_free[half] <= '0;
        row_valid[128*half +: 128] <= '0;
      end else begin
        row_valid[128*half +: 128] <= row_valid[128*half +: 128] | (128'd1 << current_ss[9:3]);
        next_free[half] <= next_free[half] + 8'd1;
      end
    end
  end

  // current word, loaded on a pop
  clock_gate u_current_gate (
    .clk        (clk),
    .enable     (queue_pop),
    .test_enable(scan_en),
    .gated_clk  (current_clk)
  );

  always_ff @(posedge current_clk) begin
    {current_parity, current_last, current_ss} <= {queue_head[18], queue_head[17], queue_head[9:0]};
    current_fine <= queue_head[15:10];
  end

  // The row's valid bit is picked in two steps: the group of eight rows while the
  // directory is addressed, then the row while it is read.
  clock_gate u_row_group_gate (
    .clk        (clk),
    .enable     (state == DIR_READ),
    .test_enable(scan_en),
    .gated_clk  (row_group_clk)
  );

  always_ff @(posedge row_group_clk) begin
    current_row_group <= row_valid[{current_parity, current_ss[9:6], 3'b000} +: 8];
  end

  // directory row, loaded in DIR_WAIT
  clock_gate u_directory_row_gate (
    .clk        (clk),
    .enable     (state == DIR_WAIT),
    .test_enable(scan_en),
    .gated_clk  (directory_row_clk)
  );

  always_ff @(posedge directory_row_clk) begin
    directory_row <= current_row_valid ? directory_read_data : 64'd0;
    directory_entry <= current_row_valid ? directory_read_data[8*current_ss[2:0] +: 8] : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      list_row_index <= directory_entry[6:0];
    end
  end

  // hit-list row, loaded in LIST_WAIT
  clock_gate u_list_row_gate (
    .clk        (clk),
    .enable     (state == LIST_WAIT),
    .test_enable(scan_en),
    .gated_clk  (list_row_clk)
  );

  always_ff @(posedge list_row_clk) begin
    list_row <= list_read_data;
  end

  // lookup sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_stage <= '0;
    end else begin
      lookup_stage <= {lookup_stage[2:1], lookup_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_stage[2]) begin
      lookup_hit_3 <= lookup_entry_2[7] && lookup_group_2[lookup_row_1[2:0]];
    end
  end

  // The second step reads lookup_row_1 a cycle after the directory, so a new lookup
  // must not follow within two cycles. The fitter keeps one lookup outstanding. The
  // check runs from a reset with scan_en low until the next shift.
`ifndef SYNTHESIS
  logic reset_acted;

  initial begin
    reset_acted = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_acted <= 1'b0;
    end else if (!reset_n) begin
      reset_acted <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && reset_acted && !scan_en) begin
      assert (!(lookup_valid && lookup_stage[1])) else $error("lookup during the row-valid pick");
    end
  end
`endif

  // lookup stage 1
  clock_gate u_lookup_first_gate (
    .clk        (clk),
    .enable     (lookup_valid),
    .test_enable(scan_en),
    .gated_clk  (lookup_first_clk)
  );

  always_ff @(posedge lookup_first_clk) begin
    lookup_entry_1 <= lookup_ss[2:0];
    lookup_row_1 <= {lookup_parity, lookup_ss[9:3]};
  end

  // lookup stage 2
  clock_gate u_lookup_second_gate (
    .clk        (clk),
    .enable     (lookup_stage[1]),
    .test_enable(scan_en),
    .gated_clk  (lookup_second_clk)
  );

  // The row's valid bit is picked from the registered row, so the fitter's far
    // lookup register drives no 256-way select, and in two steps: the group of eight
    // rows while the directory is read, then the row while the hit list is read. The
    // bits cannot change in between: stores and releases then touch the other half
    // only. The hit list is read at the unmasked entry, which is harmless, since the
  // answer of an invalid row is zero.
  always_ff @(posedge lookup_second_clk) begin
    lookup_parity_2 <= lookup_row_1[7];
    lookup_group_2 <= row_valid[{lookup_row_1[7:3], 3'b000} +: 8];
    lookup_entry_2 <= directory_read_data[8*lookup_entry_1 +: 8];
  end

  // lookup answer, loaded in stage 3
  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (lookup_stage[3]),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_hit <= lookup_hit_3 && list_read_data[51:48] != 4'd0;
    result_count <= lookup_hit_3 ? list_read_data[51:48] : 4'd0;
    result_fine <= lookup_hit_3 ? list_read_data[47:0] : 48'd0;
  end

  // directory port
  always_comb begin
    directory_enable = lookup_valid || directory_step;
    directory_write = 1'b0;
    directory_address = {lookup_parity, lookup_ss[9:3]};
    directory_write_data = directory_row;
    for (int e = 0; e < 8; e++) begin
      if (current_ss[2:0] == 3'(e)) begin
        directory_write_data[8*e +: 8] = {1'b1, next_free[current_parity][6:0]};
      end
    end
    if (!lookup_valid) begin
      directory_address = {current_parity, current_ss[9:3]};
      if (store_write) begin
        directory_enable = 1'b1;
        directory_write = 1'b1;
      end
    end
  end

  // hit-list port
  always_comb begin
    list_enable = list_busy || (list_step && !drop);
    list_write = !list_busy && !drop && (state == LIST_WRITE || new_superstrip);
    list_address = {lookup_parity_2, lookup_entry_2[6:0]};
    list_write_data = list_row;
    list_write_data[63:48] = {12'd0, list_count + 4'd1};
    for (int k = 0; k < 8; k++) begin
      if (list_count[2:0] == 3'(k)) begin
        list_write_data[6*k +: 6] = current_fine;
      end
    end
    if (!list_busy) begin
      if (state == LIST_WRITE) begin
        list_address = {current_parity, list_row_index};
      end else begin
        list_address = {current_parity, directory_entry[6:0]};
      end
      if (state == DECIDE && new_superstrip) begin
        list_address = {current_parity, next_free[current_parity][6:0]};
        list_write_data = {12'd0, 4'd1, 42'd0, current_fine};
      end
    end
  end

  sram_256x64 u_directory (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (directory_enable),
    .write     (directory_write),
    .address   (directory_address),
    .write_data(directory_write_data),
    .read_data (directory_read_data)
  );

  sram_256x64 u_list (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (list_enable),
    .write     (list_write),
    .address   (list_address),
    .write_data(list_write_data),
    .read_data (list_read_data)
  );

endmodule
