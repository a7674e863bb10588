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
  logic [18:0] queue [16];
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
  logic [7:0]  next_free [2];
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

  always_ff @(posedge clk) begin
    if (word_valid) begin
      queue[queue_write] <= {word_parity, word_last, word_empty, word_fine, word_ss};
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

  // store sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      end_of_event <= 2'b00;
      next_free[0] <= '0;
      next_free[1] <= '0;
      row_valid <= '0;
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
          if (store_done && !drop) begin
            row_valid[{current_parity, current_ss[9:3]}] <= 1'b1;
            next_free[current_parity] <= next_free[current_parity] + 8'd1;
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
        next_free[release_parity] <= '0;
        if (release_parity) begin
          row_valid[255:128] <= '0;
        end else begin
          row_valid[127:0] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      {current_parity, current_last, current_ss} <= {queue_head[18], queue_head[17], queue_head[9:0]};
      current_fine <= queue_head[15:10];
    end
    // The row's valid bit is picked in two steps: the group of eight rows while the
    // directory is addressed, then the row while it is read.
    if (state == DIR_READ) begin
      current_row_group <= row_valid[{current_parity, current_ss[9:6], 3'b000} +: 8];
    end
    if (state == DIR_WAIT) begin
      directory_row <= current_row_valid ? directory_read_data : 64'd0;
      directory_entry <= current_row_valid ? directory_read_data[8*current_ss[2:0] +: 8] : 8'd0;
    end
    if (state == DECIDE) begin
      list_row_index <= directory_entry[6:0];
    end
    if (state == LIST_WAIT) begin
      list_row <= list_read_data;
    end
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
  // must not follow within two cycles. The fitter keeps one lookup outstanding.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(lookup_valid && lookup_stage[1])) else $error("lookup during the row-valid pick");
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      lookup_entry_1 <= lookup_ss[2:0];
      lookup_row_1 <= {lookup_parity, lookup_ss[9:3]};
    end
    // The row's valid bit is picked from the registered row, so the fitter's far
    // lookup register drives no 256-way select, and in two steps: the group of eight
    // rows while the directory is read, then the row while the hit list is read. The
    // bits cannot change in between: stores and releases then touch the other half
    // only. The hit list is read at the unmasked entry, which is harmless, since the
    // answer of an invalid row is zero.
    if (lookup_stage[1]) begin
      lookup_parity_2 <= lookup_row_1[7];
      lookup_group_2 <= row_valid[{lookup_row_1[7:3], 3'b000} +: 8];
      lookup_entry_2 <= directory_read_data[8*lookup_entry_1 +: 8];
    end
    if (lookup_stage[3]) begin
      result_hit <= lookup_hit_3 && list_read_data[51:48] != 4'd0;
      result_count <= lookup_hit_3 ? list_read_data[51:48] : 4'd0;
      result_fine <= lookup_hit_3 ? list_read_data[47:0] : 48'd0;
    end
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
      if (state == DECIDE && store_done && !drop) begin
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
