// Bin lookup of one layer. A hit word reads its home row from the bin table, and every
// used entry with the hit's tag goes to the crossbar queue of its bank, one ID per bank
// a cycle, so a row with more IDs of one bank simply takes more cycles. Links are
// followed row by row. A word with the last flag puts an end marker into each of the
// four bank queues behind that bank's IDs. The table's inputs come straight from
// registers beside it, so every access is decided one cycle ahead.
module tile_lookup
  import am_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    reset,

  // layer queue head: {last, empty, ss}
  input  logic                    word_valid,
  input  logic [SS_BITS+1:0]      word,
  output logic                    word_pop,

  // crossbar queues of this layer: {marker, ID[10:2]}
  output logic [BANKS-1:0]        push,
  output logic [BANKS-1:0][9:0]   push_data,
  input  logic [BANKS-1:0]        room,

  // configuration access to the bin table
  input  logic                    config_busy,
  input  logic                    config_select,
  input  logic                    config_write,
  input  logic [7:0]              config_row,
  input  logic [127:0]            config_data,
  output logic [127:0]            table_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    FETCH,
    EMIT,
    MARK
  } state_t;

  state_t             state;
  logic [1:0]         tag;
  logic [7:0]         row;
  logic [7:0]         next_row;
  logic [6:0]         link;
  logic [8:0]         ids [9];
  logic [BANKS-1:0][8:0] bank_pending;
  logic [BANKS-1:0][8:0] bank_first;
  logic [BANKS-1:0][8:0] bank_left;
  logic [BANKS-1:0][8:0] bank_fetched;
  logic [BANKS-1:0][3:0] bank_count;
  logic [BANKS-1:0][3:0] bank_fetched_count;
  logic [BANKS-1:0]   bank_finishing;
  logic               row_done;
  logic               linked;
  logic               read_home;
  logic               read_link;
  logic [BANKS-1:0]   marker_due;
  logic [BANKS-1:0]   marker_push;
  logic               markers_done;
  logic [7:0]         home_row;
  logic               word_last;
  logic               word_empty;
  logic [SS_BITS-1:0] word_ss;
  logic [8:0]         entry_match;
  logic [3:0]         entry_count;

  assign word_ss = word[SS_BITS-1:0];
  assign word_empty = word[SS_BITS];
  assign word_last = word[SS_BITS+1];
  assign home_row = word_ss[7:0] ^ {4{word_ss[9:8]}};

  // bin table, its inputs registered
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [6:0]  table_link;
  logic        ahead;
  logic        ahead_next;

  assign table_link = table_data[123:117];
  assign next_row = row + {1'b0, link};

  // While a linked row is emitted, the next row is read in every cycle from the second
  // on, so the read does not wait for the emit decision. Only the read of the last
  // cycle is used, and ahead marks a cycle whose table access is that read rather than
  // a command's. The link is added to the row only behind its register, which keeps
  // the adder off the table's output.
  assign ahead_next = !config_busy && state == EMIT && link != '0 && !read_link;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      ahead <= 1'b0;
    end else begin
      table_enable <= config_select || read_home || ahead_next;
      table_write <= config_select && config_write;
      ahead <= ahead_next;
    end
  end

  always_ff @(posedge clk) begin
    if (config_select) begin
      table_address <= config_row;
    end else if (read_home) begin
      table_address <= home_row;
    end else begin
      table_address <= next_row;
    end
  end

  sram_256x128 u_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (config_data),
    .read_data  (table_data)
  );

  // row decode, right behind the table output
  assign entry_count = table_data[127:124];

  always_comb begin
    for (int e = 0; e < 9; e++) begin
      entry_match[e] = (table_data[13*e+12 -: 2] == tag) && (4'(e) < entry_count);
    end
  end

  // one ID per bank and cycle
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_first[b] = bank_pending[b] & ~(bank_pending[b] - 1'b1);
      bank_left[b] = room[b] ? bank_pending[b] & ~bank_first[b] : bank_pending[b];
      marker_push[b] = marker_due[b] && room[b] && (state == MARK || (state == EMIT && link == '0 && bank_pending[b] == '0));
      push_data[b] = '0;
      if (marker_push[b]) begin
        push_data[b] = 10'h200;
      end
      for (int e = 0; e < 9; e++) begin
        if (bank_first[b][e]) begin
          push_data[b][8:0] = ids[e];
        end
      end
      push[b] = marker_push[b] || (state == EMIT && (|bank_pending[b]) && room[b]);
    end
  end

  // The row is done when every bank sends its last ID in this cycle or has none left.
  // A count per bank answers that without the priority logic of the emit.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_finishing[b] = bank_count[b] == 4'd0 || (room[b] && bank_count[b] == 4'd1);
    end
  end

  assign row_done = &bank_finishing;
  assign markers_done = (marker_due & ~marker_push) == '0;

  // A bank gets its end marker as soon as its own IDs of the last row are out, so a
  // full queue of another bank does not hold it back at the event boundary.
  always_ff @(posedge clk) begin
    if (reset) begin
      marker_due <= '0;
    end else if (state == IDLE && word_valid && word_last && (word_empty || read_home)) begin
      marker_due <= '1;
    end else begin
      marker_due <= marker_due & ~marker_push;
    end
  end

  // sequencing
  always_comb begin
    read_home = 1'b0;
    read_link = 1'b0;
    word_pop = 1'b0;
    case (state)
      IDLE: begin
        if (word_valid) begin
          if (!word_empty) begin
            read_home = !config_busy;
            word_pop = !config_busy;
          end else begin
            word_pop = 1'b1;
          end
        end
      end
      EMIT: begin
        read_link = row_done && ahead;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (read_home) begin
            state <= READ;
          end else if (word_valid && word_empty && word_last) begin
            state <= MARK;
          end
        end
        READ: begin
          state <= FETCH;
        end
        FETCH: begin
          state <= EMIT;
        end
        EMIT: begin
          if (read_link) begin
            state <= FETCH;
          end else if (row_done && link == '0) begin
            state <= markers_done ? IDLE : MARK;
          end
        end
        MARK: begin
          if (markers_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Word in hand. A linked row becomes the row in hand in its fetch cycle, when the
  // link of the row before is still held.
  always_ff @(posedge clk) begin
    linked <= read_link;
  end

  always_ff @(posedge clk) begin
    if (read_home) begin
      tag <= word_ss[9:8];
    end
  end

  // row, loaded on a home read or a linked fetch
  logic row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (read_home || (state == FETCH && linked)),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= read_home ? home_row : next_row;
  end

  // row in hand, its matching IDs sorted by bank and counted
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_fetched_count[b] = '0;
      for (int e = 0; e < 9; e++) begin
        bank_fetched[b][e] = entry_match[e] && table_data[13*e +: 2] == 2'(b);
        bank_fetched_count[b] = bank_fetched_count[b] + 4'(bank_fetched[b][e]);
      end
    end
  end

  // pending IDs per bank, loaded on a reset, a fetch or an emit
  logic pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (reset || state == FETCH || state == EMIT),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset) begin
      bank_pending <= '0;
      bank_count <= '0;
    end else if (state == FETCH) begin
      bank_pending <= bank_fetched;
      bank_count <= bank_fetched_count;
    end else begin
      bank_pending <= bank_left;
      for (int b = 0; b < BANKS; b++) begin
        bank_count[b] <= bank_count[b] - 4'(room[b] && bank_count[b] != 4'd0);
      end
    end
  end

  // ID store and link, loaded on a fetch
  logic fetch_clk;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (state == FETCH),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    for (int e = 0; e < 9; e++) begin
      ids[e] <= table_data[13*e+2 +: 9];
    end
    link <= table_link;
  end

endmodule
