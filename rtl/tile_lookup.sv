// Bin lookup of one layer. A hit word reads its home row from the bin table, and every
// used entry with the hit's tag goes to the crossbar queue of its bank, one ID per bank
// a cycle, so a row with more IDs of one bank simply takes more cycles. Links are
// followed row by row. A word with the last flag puts an end marker into each of the
// four bank queues behind that bank's IDs.
module tile_lookup
  import am_pkg::*;
(
  input  logic                    clk,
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

  typedef enum logic [1:0] {
    IDLE,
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
  logic               row_done;
  logic               read_home;
  logic               read_link;
  logic               read_ahead;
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

  // bin table
  logic        table_enable;
  logic [7:0]  table_address;

  // While a linked row is emitted, the next row is read in every cycle, so the read
  // does not wait for the emit decision. Only the read of the last cycle is used.
  assign read_ahead = state == EMIT && link != '0 && !config_busy;
  assign table_enable = config_select || read_home || read_ahead;
  assign table_address = config_select ? config_row : (state == EMIT ? next_row : home_row);

  sram_256x128 u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (config_select && config_write),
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

  assign row_done = bank_left == '0;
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
        read_link = row_done && read_ahead;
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
            state <= FETCH;
          end else if (word_valid && word_empty && word_last) begin
            state <= MARK;
          end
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
      endcase
    end
  end

  // word in hand
  always_ff @(posedge clk) begin
    if (read_home) begin
      tag <= word_ss[9:8];
      row <= home_row;
    end else if (read_link) begin
      row <= next_row;
    end
  end

  // row in hand, its matching IDs sorted by bank
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_pending <= '0;
    end else if (state == FETCH) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int e = 0; e < 9; e++) begin
          bank_pending[b][e] <= entry_match[e] && table_data[13*e +: 2] == 2'(b);
        end
      end
    end else if (state == EMIT) begin
      bank_pending <= bank_left;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FETCH) begin
      for (int e = 0; e < 9; e++) begin
        ids[e] <= table_data[13*e+2 +: 9];
      end
      link <= table_data[123:117];
      next_row <= row + {1'b0, table_data[123:117]};
    end
  end

endmodule
