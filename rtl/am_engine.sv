module am_engine
  import am_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // hit streams, one per layer
  input  logic [5:0]   hit_valid,
  input  logic [191:0] hit_data,
  output logic [5:0]   hit_ready,

  // track stream
  output logic         track_valid,
  output logic [127:0] track_data,
  input  logic         track_ready,

  // APB
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [23:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan, stitched after synthesis
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // resets
  logic         core_reset_n;
  logic         hit_port_reset_n;
  logic         track_port_reset_n;
  logic         apb_reset_n;
  logic [3:0]   row_reset_n;
  logic         bottom_reset_n;
  logic         station1_reset_n;
  logic         config_reset_n;
  logic         registers_reset_n;
  logic         station2_reset_n;
  logic         band_reset_n;
  logic         top_reset_n;

  // broadcast and stop path
  logic [83:0]  ingress_lane;
  logic [49:0]  ingress_side;
  logic [83:0]  s1_lane;
  logic [49:0]  s1_side;
  logic [83:0]  s2_lane;
  logic [49:0]  s2_side;
  logic [5:0]   s1_tile_stop;
  logic [5:0]   s1_store_stop;
  logic [5:0]   s2_tile_stop;
  logic [5:0]   s2_store_stop;
  logic [5:0]   lower_tile_stop;
  logic [5:0]   upper_tile_stop;
  logic [5:0]   store_stop;
  logic         s1_release_valid;
  logic         s1_release_parity;
  logic         s2_release_valid;
  logic         s2_release_parity;

  // tiles
  logic [5:0]   tile_stop [NUM_TILES];
  logic [7:0]   road_valid;
  logic [7:0]   road_last;
  logic [7:0]   road_parity;
  logic [87:0]  road_pattern;
  logic [47:0]  road_mask;
  logic [511:0] road_definition;
  logic [7:0]   road_ready;
  logic [7:0]   tile_cfg_valid;
  logic [7:0]   tile_cfg_write;
  logic [111:0] tile_cfg_address;
  logic [255:0] tile_cfg_wdata;
  logic [7:0]   tile_cfg_rvalid;
  logic [255:0] tile_cfg_rdata;
  logic [671:0] tile_lane;

  // fitter
  logic         fitter_in_valid;
  logic         fitter_in_last;
  logic [2:0]   fitter_in_tile;
  logic [10:0]  fitter_in_pattern;
  logic [63:0]  fitter_in_definition;
  logic         fitter_in_ready;
  logic         current_parity;
  logic [1:0]   half_complete;
  logic [27:0]  half_tag;
  logic [5:0]   lookup_valid;
  logic [5:0]   lookup_parity;
  logic [59:0]  lookup_ss;
  logic         result_valid;
  logic [5:0]   result_hit;
  logic         result_kept;
  logic [2:0]   result_missing;
  logic [23:0]  result_count;
  logic [287:0] result_fine;
  logic         release_valid;
  logic         release_parity;
  logic         fitter_cfg_valid;
  logic         fitter_cfg_write;
  logic [7:0]   fitter_cfg_row;
  logic [1:0]   fitter_cfg_word;
  logic [31:0]  fitter_cfg_wdata;
  logic         fitter_cfg_rvalid;
  logic [31:0]  fitter_cfg_rdata;
  logic         fitter_clear_start;
  logic         fitter_clear_busy;
  logic         fitter_out_valid;
  logic [127:0] fitter_out_data;
  logic         fitter_out_ready;
  logic         track_pipe_valid;
  logic [127:0] track_pipe_data;
  logic         track_pipe_ready;
  logic         fit_drop;
  logic         fitter_idle;
  logic         merge_empty;

  // configuration and status
  logic         apb_request;
  logic         apb_request_write;
  logic [21:0]  apb_request_address;
  logic [31:0]  apb_request_wdata;
  logic         core_acknowledge;
  logic [31:0]  core_response_rdata;
  logic         core_response_error;
  logic         enable;
  logic [15:0]  threshold;
  logic         register_write;
  logic [2:0]   register_index;
  logic [15:0]  register_wdata;
  logic [31:0]  register_rdata;
  logic         clear_active;
  logic         command_valid;
  logic [8:0]   command_select;
  logic         command_write;
  logic [13:0]  command_address;
  logic [31:0]  command_wdata;
  logic         command_clear;
  logic         bus_read_valid;
  logic [31:0]  bus_read_data;
  logic         bus_clear_busy;
  logic [5:0]   tag_error;
  logic         ingress_idle;
  logic [5:0]   hit_drop;
  logic         track_sent;
  logic         end_sent;

  // reset synchronizers, and the tile resets one register per row up the spine
  reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out_n(core_reset_n)
  );

  // Port resets mask hit_ready and track_valid from the moment rst_n falls.
  // Each has its own synchronizer beside its port, so the mask stays off the
  // core reset tree.
  reset_sync u_hit_port_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out_n(hit_port_reset_n)
  );

  reset_sync u_track_port_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out_n(track_port_reset_n)
  );

  reset_sync u_apb_reset (
    .clk        (apb_pclk),
    .reset_in_n (apb_presetn),
    .reset_out_n(apb_reset_n)
  );

  reset_pipeline #(
    .STAGES(4)
  ) u_row_reset (
    .clk        (clk),
    .reset_in_n (core_reset_n),
    .reset_out_n(row_reset_n)
  );

  // One register a region or unit carries the core reset to the bottom strip, the
  // configuration path, the registers, each station, the band and the top strip,
  // so no single net spans the engine within a cycle. Every region is released in
  // the same cycle.
  always_ff @(posedge clk) begin
    bottom_reset_n <= core_reset_n;
    station1_reset_n <= core_reset_n;
    config_reset_n <= core_reset_n;
    registers_reset_n <= core_reset_n;
    station2_reset_n <= core_reset_n;
    band_reset_n <= core_reset_n;
    top_reset_n <= core_reset_n;
  end

  // ingress, bottom strip
  ingress u_ingress (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset_n       (bottom_reset_n),
    .port_reset_n  (hit_port_reset_n),
    .enable        (enable),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .hit_ready     (hit_ready),
    .stop          (s1_tile_stop | s1_store_stop),
    .release_valid (s1_release_valid),
    .release_parity(s1_release_parity),
    .lane_out      (ingress_lane),
    .side_out      (ingress_side),
    .tag_error     (tag_error),
    .idle          (ingress_idle)
  );

  // broadcast stations S1 (between rows 1 and 2) and S2 (band)
  always_comb begin
    lower_tile_stop = '0;
    upper_tile_stop = '0;
    for (int tile = 0; tile < NUM_TILES / 2; tile++) begin
      lower_tile_stop = lower_tile_stop | tile_stop[tile];
      upper_tile_stop = upper_tile_stop | tile_stop[tile+NUM_TILES/2];
    end
  end

  bc_station u_station1 (
    .clk               (clk),
    .reset_n           (station1_reset_n),
    .lane_in           (ingress_lane),
    .side_in           (ingress_side),
    .lane_out          (s1_lane),
    .side_out          (s1_side),
    .tile_stop_in      (s2_tile_stop | lower_tile_stop),
    .store_stop_in     (s2_store_stop),
    .tile_stop_out     (s1_tile_stop),
    .store_stop_out    (s1_store_stop),
    .release_valid_in  (s2_release_valid),
    .release_parity_in (s2_release_parity),
    .release_valid_out (s1_release_valid),
    .release_parity_out(s1_release_parity)
  );

  bc_station u_station2 (
    .clk               (clk),
    .reset_n           (station2_reset_n),
    .lane_in           (s1_lane),
    .side_in           (s1_side),
    .lane_out          (s2_lane),
    .side_out          (s2_side),
    .tile_stop_in      (upper_tile_stop),
    .store_stop_in     (store_stop),
    .tile_stop_out     (s2_tile_stop),
    .store_stop_out    (s2_store_stop),
    .release_valid_in  (release_valid),
    .release_parity_in (release_parity),
    .release_valid_out (s2_release_valid),
    .release_parity_out(s2_release_parity)
  );

  // pattern tiles, 0 to 3 fed by S1 and 4 to 7 by S2
  assign tile_lane = {s2_lane, s2_lane, s2_lane, s2_lane, s1_lane, s1_lane, s1_lane, s1_lane};

  am_tile u_tile0 (
    .clk            (clk),
    .rst_n          (row_reset_n[0]),
    .bc_lane        (tile_lane[0 +: 84]),
    .bc_stop        (tile_stop[0]),
    .road_valid     (road_valid[0]),
    .road_last      (road_last[0]),
    .road_parity    (road_parity[0]),
    .road_pattern   (road_pattern[0 +: 11]),
    .road_mask      (road_mask[0 +: 6]),
    .road_definition(road_definition[0 +: 64]),
    .road_ready     (road_ready[0]),
    .cfg_valid      (tile_cfg_valid[0]),
    .cfg_write      (tile_cfg_write[0]),
    .cfg_addr       (tile_cfg_address[0 +: 14]),
    .cfg_wdata      (tile_cfg_wdata[0 +: 32]),
    .cfg_rvalid     (tile_cfg_rvalid[0]),
    .cfg_rdata      (tile_cfg_rdata[0 +: 32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0]),
    .scan_out       (scan_out[0])
  );

  am_tile u_tile1 (
    .clk            (clk),
    .rst_n          (row_reset_n[0]),
    .bc_lane        (tile_lane[84 +: 84]),
    .bc_stop        (tile_stop[1]),
    .road_valid     (road_valid[1]),
    .road_last      (road_last[1]),
    .road_parity    (road_parity[1]),
    .road_pattern   (road_pattern[11 +: 11]),
    .road_mask      (road_mask[6 +: 6]),
    .road_definition(road_definition[64 +: 64]),
    .road_ready     (road_ready[1]),
    .cfg_valid      (tile_cfg_valid[1]),
    .cfg_write      (tile_cfg_write[1]),
    .cfg_addr       (tile_cfg_address[14 +: 14]),
    .cfg_wdata      (tile_cfg_wdata[32 +: 32]),
    .cfg_rvalid     (tile_cfg_rvalid[1]),
    .cfg_rdata      (tile_cfg_rdata[32 +: 32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1]),
    .scan_out       (scan_out[1])
  );

  am_tile u_tile2 (
    .clk            (clk),
    .rst_n          (row_reset_n[1]),
    .bc_lane        (tile_lane[168 +: 84]),
    .bc_stop        (tile_stop[2]),
    .road_valid     (road_valid[2]),
    .road_last      (road_last[2]),
    .road_parity    (road_parity[2]),
    .road_pattern   (road_pattern[22 +: 11]),
    .road_mask      (road_mask[12 +: 6]),
    .road_definition(road_definition[128 +: 64]),
    .road_ready     (road_ready[2]),
    .cfg_valid      (tile_cfg_valid[2]),
    .cfg_write      (tile_cfg_write[2]),
    .cfg_addr       (tile_cfg_address[28 +: 14]),
    .cfg_wdata      (tile_cfg_wdata[64 +: 32]),
    .cfg_rvalid     (tile_cfg_rvalid[2]),
    .cfg_rdata      (tile_cfg_rdata[64 +: 32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2]),
    .scan_out       (scan_out[2])
  );

  am_tile u_tile3 (
    .clk            (clk),
    .rst_n          (row_reset_n[1]),
    .bc_lane        (tile_lane[252 +: 84]),
    .bc_stop        (tile_stop[3]),
    .road_valid     (road_valid[3]),
    .road_last      (road_last[3]),
    .road_parity    (road_parity[3]),
    .road_pattern   (road_pattern[33 +: 11]),
    .road_mask      (road_mask[18 +: 6]),
    .road_definition(road_definition[192 +: 64]),
    .road_ready     (road_ready[3]),
    .cfg_valid      (tile_cfg_valid[3]),
    .cfg_write      (tile_cfg_write[3]),
    .cfg_addr       (tile_cfg_address[42 +: 14]),
    .cfg_wdata      (tile_cfg_wdata[96 +: 32]),
    .cfg_rvalid     (tile_cfg_rvalid[3]),
    .cfg_rdata      (tile_cfg_rdata[96 +: 32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3]),
    .scan_out       (scan_out[3])
  );

  am_tile u_tile4 (
    .clk            (clk),
    .rst_n          (row_reset_n[2]),
    .bc_lane        (tile_lane[336 +: 84]),
    .bc_stop        (tile_stop[4]),
    .road_valid     (road_valid[4]),
    .road_last      (road_last[4]),
    .road_parity    (road_parity[4]),
    .road_pattern   (road_pattern[44 +: 11]),
    .road_mask      (road_mask[24 +: 6]),
    .road_definition(road_definition[256 +: 64]),
    .road_ready     (road_ready[4]),
    .cfg_valid      (tile_cfg_valid[4]),
    .cfg_write      (tile_cfg_write[4]),
    .cfg_addr       (tile_cfg_address[56 +: 14]),
    .cfg_wdata      (tile_cfg_wdata[128 +: 32]),
    .cfg_rvalid     (tile_cfg_rvalid[4]),
    .cfg_rdata      (tile_cfg_rdata[128 +: 32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4]),
    .scan_out       (scan_out[4])
  );

  am_tile u_tile5 (
    .clk            (clk),
    .rst_n          (row_reset_n[2]),
    .bc_lane        (tile_lane[420 +: 84]),
    .bc_stop        (tile_stop[5]),
    .road_valid     (road_valid[5]),
    .road_last      (road_last[5]),
    .road_parity    (road_parity[5]),
    .road_pattern   (road_pattern[55 +: 11]),
    .road_mask      (road_mask[30 +: 6]),
    .road_definition(road_definition[320 +: 64]),
    .road_ready     (road_ready[5]),
    .cfg_valid      (tile_cfg_valid[5]),
    .cfg_write      (tile_cfg_write[5]),
    .cfg_addr       (tile_cfg_address[70 +: 14]),
    .cfg_wdata      (tile_cfg_wdata[160 +: 32]),
    .cfg_rvalid     (tile_cfg_rvalid[5]),
    .cfg_rdata      (tile_cfg_rdata[160 +: 32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5]),
    .scan_out       (scan_out[5])
  );

  am_tile u_tile6 (
    .clk            (clk),
    .rst_n          (row_reset_n[3]),
    .bc_lane        (tile_lane[504 +: 84]),
    .bc_stop        (tile_stop[6]),
    .road_valid     (road_valid[6]),
    .road_last      (road_last[6]),
    .road_parity    (road_parity[6]),
    .road_pattern   (road_pattern[66 +: 11]),
    .road_mask      (road_mask[36 +: 6]),
    .road_definition(road_definition[384 +: 64]),
    .road_ready     (road_ready[6]),
    .cfg_valid      (tile_cfg_valid[6]),
    .cfg_write      (tile_cfg_write[6]),
    .cfg_addr       (tile_cfg_address[84 +: 14]),
    .cfg_wdata      (tile_cfg_wdata[192 +: 32]),
    .cfg_rvalid     (tile_cfg_rvalid[6]),
    .cfg_rdata      (tile_cfg_rdata[192 +: 32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6]),
    .scan_out       (scan_out[6])
  );

  am_tile u_tile7 (
    .clk            (clk),
    .rst_n          (row_reset_n[3]),
    .bc_lane        (tile_lane[588 +: 84]),
    .bc_stop        (tile_stop[7]),
    .road_valid     (road_valid[7]),
    .road_last      (road_last[7]),
    .road_parity    (road_parity[7]),
    .road_pattern   (road_pattern[77 +: 11]),
    .road_mask      (road_mask[42 +: 6]),
    .road_definition(road_definition[448 +: 64]),
    .road_ready     (road_ready[7]),
    .cfg_valid      (tile_cfg_valid[7]),
    .cfg_write      (tile_cfg_write[7]),
    .cfg_addr       (tile_cfg_address[98 +: 14]),
    .cfg_wdata      (tile_cfg_wdata[224 +: 32]),
    .cfg_rvalid     (tile_cfg_rvalid[7]),
    .cfg_rdata      (tile_cfg_rdata[224 +: 32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7]),
    .scan_out       (scan_out[7])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[9:8] = 2'b00;

  // The fitter reads every layer from the hit store, so the road masks stop here.
  logic unused_inputs;
  assign unused_inputs = ^{scan_in[9:8], road_mask};

  // hit store, band
  hit_store u_hit_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset_n       (band_reset_n),
    .lane          (s2_lane),
    .side          (s2_side),
    .stop          (store_stop),
    .half_complete (half_complete),
    .half_tag      (half_tag),
    .lookup_valid  (lookup_valid),
    .lookup_parity (lookup_parity),
    .lookup_ss     (lookup_ss),
    .result_valid  (result_valid),
    .result_hit    (result_hit),
    .result_kept   (result_kept),
    .result_missing(result_missing),
    .result_count  (result_count),
    .result_fine   (result_fine),
    .release_valid (release_valid),
    .release_parity(release_parity),
    .drop          (hit_drop)
  );

  // road merge, spine and band
  road_merge u_road_merge (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset_n          (band_reset_n),
    .current_parity   (current_parity),
    .road_valid       (road_valid),
    .road_last        (road_last),
    .road_parity      (road_parity),
    .road_pattern     (road_pattern),
    .road_definition  (road_definition),
    .road_ready       (road_ready),
    .fitter_valid     (fitter_in_valid),
    .fitter_last      (fitter_in_last),
    .fitter_tile      (fitter_in_tile),
    .fitter_pattern   (fitter_in_pattern),
    .fitter_definition(fitter_in_definition),
    .fitter_ready     (fitter_in_ready),
    .empty            (merge_empty)
  );

  // fitter, band
  fitter u_fitter (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (band_reset_n),
    .in_valid      (fitter_in_valid),
    .in_last       (fitter_in_last),
    .in_tile       (fitter_in_tile),
    .in_pattern    (fitter_in_pattern),
    .in_definition (fitter_in_definition),
    .in_ready      (fitter_in_ready),
    .current_parity(current_parity),
    .half_complete (half_complete),
    .half_tag      (half_tag),
    .lookup_valid  (lookup_valid),
    .lookup_parity (lookup_parity),
    .lookup_ss     (lookup_ss),
    .result_valid  (result_valid),
    .result_hit    (result_hit),
    .result_kept   (result_kept),
    .result_missing(result_missing),
    .result_count  (result_count),
    .result_fine   (result_fine),
    .release_valid (release_valid),
    .release_parity(release_parity),
    .threshold     (threshold),
    .cfg_valid     (fitter_cfg_valid),
    .cfg_write     (fitter_cfg_write),
    .cfg_row       (fitter_cfg_row),
    .cfg_word      (fitter_cfg_word),
    .cfg_wdata     (fitter_cfg_wdata),
    .cfg_rvalid    (fitter_cfg_rvalid),
    .cfg_rdata     (fitter_cfg_rdata),
    .clear_start   (fitter_clear_start),
    .clear_busy    (fitter_clear_busy),
    .out_valid     (fitter_out_valid),
    .out_data      (fitter_out_data),
    .out_ready     (fitter_out_ready),
    .fit_drop      (fit_drop),
    .idle          (fitter_idle)
  );

  // track pipeline register halfway up the spine, between the band and the top strip
  skid_buffer #(
    .WIDTH(TRACK_BITS),
    .GATED(1'b1)
  ) u_track_pipe (
    .clk      (clk),
    .scan_en  (scan_en),
    .reset_n  (top_reset_n),
    .in_valid (fitter_out_valid),
    .in_data  (fitter_out_data),
    .in_ready (fitter_out_ready),
    .out_valid(track_pipe_valid),
    .out_data (track_pipe_data),
    .out_ready(track_pipe_ready)
  );

  // track output, top strip
  track_output u_track_output (
    .clk        (clk),
    .reset_n    (top_reset_n),
    .port_reset_n(track_port_reset_n),
    .in_valid   (track_pipe_valid),
    .in_data    (track_pipe_data),
    .in_ready   (track_pipe_ready),
    .track_valid(track_valid),
    .track_data (track_data),
    .track_ready(track_ready),
    .track_sent (track_sent),
    .end_sent   (end_sent)
  );

  // APB slave, bottom strip
  apb_slave u_apb_slave (
    .apb_pclk       (apb_pclk),
    .reset_n        (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (apb_request),
    .request_write  (apb_request_write),
    .request_address(apb_request_address),
    .request_wdata  (apb_request_wdata),
    .acknowledge    (core_acknowledge),
    .response_rdata (core_response_rdata),
    .response_error (core_response_error)
  );

  // configuration master and registers, bottom strip
  config_master u_config_master (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset_n        (config_reset_n),
    .request        (apb_request),
    .request_write  (apb_request_write),
    .request_address(apb_request_address),
    .request_wdata  (apb_request_wdata),
    .acknowledge    (core_acknowledge),
    .response_rdata (core_response_rdata),
    .response_error (core_response_error),
    .enable         (enable),
    .register_write (register_write),
    .register_index (register_index),
    .register_wdata (register_wdata),
    .register_rdata (register_rdata),
    .clear_active   (clear_active),
    .command_valid  (command_valid),
    .command_select (command_select),
    .command_write  (command_write),
    .command_address(command_address),
    .command_wdata  (command_wdata),
    .command_clear  (command_clear),
    .read_valid     (bus_read_valid),
    .read_data      (bus_read_data),
    .clear_busy     (bus_clear_busy)
  );

  engine_registers u_registers (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset_n     (registers_reset_n),
    .write       (register_write),
    .index       (register_index),
    .wdata       (register_wdata),
    .rdata       (register_rdata),
    .clear_active(clear_active),
    .enable      (enable),
    .threshold   (threshold),
    .fitter_idle (fitter_idle),
    .ingress_idle(ingress_idle),
    .fit_drop    (fit_drop),
    .hit_drop    (hit_drop),
    .tag_error   (tag_error),
    .track_sent  (track_sent),
    .end_sent    (end_sent)
  );

  // configuration bus up the spine
  config_bus u_config_bus (
    .clk               (clk),
    .reset_n           (config_reset_n),
    .command_valid     (command_valid),
    .command_select    (command_select),
    .command_write     (command_write),
    .command_address   (command_address),
    .command_wdata     (command_wdata),
    .command_clear     (command_clear),
    .read_valid        (bus_read_valid),
    .read_data         (bus_read_data),
    .clear_busy        (bus_clear_busy),
    .tile_valid        (tile_cfg_valid),
    .tile_write        (tile_cfg_write),
    .tile_address      (tile_cfg_address),
    .tile_wdata        (tile_cfg_wdata),
    .tile_rvalid       (tile_cfg_rvalid),
    .tile_rdata        (tile_cfg_rdata),
    .fitter_valid      (fitter_cfg_valid),
    .fitter_write      (fitter_cfg_write),
    .fitter_row        (fitter_cfg_row),
    .fitter_word       (fitter_cfg_word),
    .fitter_wdata      (fitter_cfg_wdata),
    .fitter_clear_start(fitter_clear_start),
    .fitter_rvalid     (fitter_cfg_rvalid),
    .fitter_rdata      (fitter_cfg_rdata),
    .fitter_clear_busy (fitter_clear_busy)
  );

  // latency checks

  engine_checks u_checks (
    .clk           (clk),
    .scan_en       (scan_en),
    .pin_reset_n   (rst_n),
    .reset_n       (bottom_reset_n),
    .ingress_lane  (ingress_lane),
    .tile_lane     (tile_lane),
    .road_take     (road_valid & road_ready),
    .road_parity   (road_parity),
    .current_parity(current_parity),
    .merge_empty   (merge_empty),
    .fitter_valid  (fitter_in_valid),
    .fitter_ready  (fitter_in_ready)
  );

endmodule
