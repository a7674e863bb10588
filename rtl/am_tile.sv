// Pattern tile. Lane words wait in one queue per layer, six bin lookups turn them into
// pattern IDs, and a crossbar of per-layer queues feeds four bitmap banks, which fire
// roads into their own queues. The road port sends the roads event by event, each event
// closed by its last word, and the configuration port loads the ten memories.
module am_tile
  import am_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // broadcast in, stop out
  input  logic [83:0] bc_lane,
  output logic [5:0]  bc_stop,

  // road port
  output logic        road_valid,
  output logic        road_last,
  output logic        road_parity,
  output logic [10:0] road_pattern,
  output logic [5:0]  road_mask,
  output logic [63:0] road_definition,
  input  logic        road_ready,

  // configuration
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [13:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  // scan, stitched after synthesis
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out
);

  // reset register
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // lane input registers
  logic [LAYERS-1:0]                 lane_valid;
  logic [LAYERS-1:0][SS_BITS+1:0]    lane_word;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      if (reset) begin
        lane_valid[l] <= 1'b0;
      end else begin
        lane_valid[l] <= bc_lane[LANE_BITS*l + LANE_VALID];
      end
      lane_word[l] <= {bc_lane[LANE_BITS*l + LANE_LAST], bc_lane[LANE_BITS*l + LANE_EMPTY], bc_lane[LANE_BITS*l +: SS_BITS]};
    end
  end

  // configuration port
  logic                  config_busy;
  logic [9:0]            memory_select;
  logic                  memory_write;
  logic [7:0]            memory_row;
  logic [127:0]          memory_data;
  logic [9:0][127:0]     memory_read_data;
  logic [BANKS-1:0]      dropped;
  logic                  road_sent;

  tile_config u_config (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset            (reset),
    .port_reset       (!rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .busy             (config_busy),
    .memory_select    (memory_select),
    .memory_write     (memory_write),
    .memory_row       (memory_row),
    .memory_data      (memory_data),
    .memory_read_data (memory_read_data),
    .dropped          (dropped),
    .road_sent        (road_sent)
  );

  // Queue sizes. A layer's stop rises at LAYER_STOP words and at most 8 more words
  // arrive before the ingress halts, which fixes LAYER_DEPTH. After the stop falls the
  // next word takes 7 cycles to arrive, and a lookup spends at least 4 cycles on a
  // word with a hit, so the LAYER_STOP - 1 words left keep it busy over that gap.
  localparam int LAYER_STOP = 3;
  localparam int LAYER_DEPTH = LAYER_STOP + 8;
  localparam int CROSS_DEPTH = 8;

  // layer queues and lookups
  logic [LAYERS-1:0]                      word_valid;
  logic [LAYERS-1:0][SS_BITS+1:0]         word;
  logic [LAYERS-1:0]                      word_pop;
  logic [LAYERS-1:0][LAYER_DEPTH-1:0]     layer_occupied;
  logic [LAYERS-1:0][LAYER_DEPTH-1:0]     layer_occupied_next;
  logic [LAYERS-1:0][BANKS-1:0]           cross_push;
  logic [LAYERS-1:0][BANKS-1:0][9:0]      cross_push_data;
  logic [LAYERS-1:0][BANKS-1:0]           cross_room;
  logic [BANKS-1:0][LAYERS-1:0]           cross_valid;
  logic [BANKS-1:0][LAYERS-1:0][9:0]      cross_data;
  logic [BANKS-1:0][LAYERS-1:0]           cross_pop;

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    tile_queue #(
      .DEPTH (LAYER_DEPTH),
      .WIDTH (SS_BITS + 2)
    ) u_queue (
      .clk           (clk),
      .scan_en       (scan_en),
      .reset         (reset),
      .push          (lane_valid[l]),
      .push_data     (lane_word[l]),
      .pop           (word_pop[l]),
      .head_valid    (word_valid[l]),
      .head_data     (word[l]),
      .occupied      (layer_occupied[l]),
      .occupied_next (layer_occupied_next[l])
    );

    tile_lookup u_lookup (
      .clk           (clk),
      .scan_en       (scan_en),
      .reset         (reset),
      .word_valid    (word_valid[l]),
      .word          (word[l]),
      .word_pop      (word_pop[l]),
      .push          (cross_push[l]),
      .push_data     (cross_push_data[l]),
      .room          (cross_room[l]),
      .config_busy   (config_busy),
      .config_select (memory_select[l]),
      .config_write  (memory_write),
      .config_row    (memory_row),
      .config_data   (memory_data),
      .table_data    (memory_read_data[l])
    );

    // crossbar queues of this layer
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic [CROSS_DEPTH-1:0] occupied;
      logic [CROSS_DEPTH-1:0] occupied_next;

      tile_queue #(
        .DEPTH (CROSS_DEPTH),
        .WIDTH (10)
      ) u_cross (
        .clk           (clk),
        .scan_en       (scan_en),
        .reset         (reset),
        .push          (cross_push[l][b]),
        .push_data     (cross_push_data[l][b]),
        .pop           (cross_pop[b][l]),
        .head_valid    (cross_valid[b][l]),
        .head_data     (cross_data[b][l]),
        .occupied      (occupied),
        .occupied_next (occupied_next)
      );

      assign cross_room[l][b] = !occupied[CROSS_DEPTH-1];

      logic unused_cross;
      assign unused_cross = ^{occupied[CROSS_DEPTH-2:0], occupied_next};
    end
  end

  // bitmap banks
  logic [15:0]                oldest;
  logic [BANKS-1:0]           bank_road_valid;
  logic [BANKS-1:0][8:0]      bank_road_id;
  logic [BANKS-1:0][5:0]      bank_road_mask;
  logic [BANKS-1:0]           bank_road_parity;
  logic [BANKS-1:0]           bank_road_pop;
  logic [BANKS-1:0]           bank_passed;
  logic [BANKS-1:0]           bank_clearing;

  for (genvar b = 0; b < BANKS; b++) begin : g_bitmap
    tile_bank u_bank (
      .clk         (clk),
      .scan_en     (scan_en),
      .reset       (reset),
      .head_valid  (cross_valid[b]),
      .head_data   (cross_data[b]),
      .head_pop    (cross_pop[b]),
      .oldest      (oldest),
      .road_valid  (bank_road_valid[b]),
      .road_id     (bank_road_id[b]),
      .road_mask   (bank_road_mask[b]),
      .road_parity (bank_road_parity[b]),
      .road_pop    (bank_road_pop[b]),
      .passed      (bank_passed[b]),
      .clearing    (bank_clearing[b]),
      .dropped     (dropped[b])
    );
  end

  // stop bits
  always_ff @(posedge clk) begin
    for (int l = 0; l < LAYERS; l++) begin
      bc_stop[l] <= reset || (|bank_clearing) || layer_occupied_next[l][LAYER_STOP-1];
    end
  end

  // road port
  tile_road u_road (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset),
    .bank_valid      (bank_road_valid),
    .bank_id         (bank_road_id),
    .bank_mask       (bank_road_mask),
    .bank_parity     (bank_road_parity),
    .bank_passed     (bank_passed),
    .bank_pop        (bank_road_pop),
    .oldest          (oldest),
    .config_busy     (config_busy),
    .config_select   (memory_select[9:6]),
    .config_write    (memory_write),
    .config_row      (memory_row),
    .config_data     (memory_data),
    .definition_data (memory_read_data[9:6]),
    .road_valid      (road_valid),
    .road_last       (road_last),
    .road_parity     (road_parity),
    .road_pattern    (road_pattern),
    .road_mask       (road_mask),
    .road_definition (road_definition),
    .road_ready      (road_ready),
    .road_sent       (road_sent)
  );

  // scan is stitched after synthesis
  assign scan_out = 1'b0;

  logic unused_scan;
  assign unused_scan = scan_en ^ scan_in;

  logic unused_layer;
  assign unused_layer = ^layer_occupied;

endmodule
