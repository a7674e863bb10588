// Configuration bus up the spine: one command register per tile row, read data
// ORed back down through one register per row. The fitter's constants port
// hangs off the row-2 stage, which sits at the foot of the band.
module config_bus
  import am_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  // command from the configuration master
  input  logic         command_valid,
  input  logic [8:0]   command_select,
  input  logic         command_write,
  input  logic [13:0]  command_address,
  input  logic [31:0]  command_wdata,
  input  logic         command_clear,

  // read data and clear status to the configuration master
  output logic         read_valid,
  output logic [31:0]  read_data,
  output logic         clear_busy,

  // tiles
  output logic [7:0]   tile_valid,
  output logic [7:0]   tile_write,
  output logic [111:0] tile_address,
  output logic [255:0] tile_wdata,
  input  logic [7:0]   tile_rvalid,
  input  logic [255:0] tile_rdata,

  // fitter constants
  output logic         fitter_valid,
  output logic         fitter_write,
  output logic [7:0]   fitter_row,
  output logic [1:0]   fitter_word,
  output logic [31:0]  fitter_wdata,
  output logic         fitter_clear_start,
  input  logic         fitter_rvalid,
  input  logic [31:0]  fitter_rdata,
  input  logic         fitter_clear_busy
);

  localparam int ROWS = 4;

  logic        up_valid [ROWS];
  logic [8:0]  up_select [ROWS];
  logic        up_write [ROWS];
  logic [13:0] up_address [ROWS];
  logic [31:0] up_wdata [ROWS];
  logic        up_clear [ROWS];

  logic        down_valid [ROWS];
  logic [31:0] down_data [ROWS];
  logic        busy_band;

  // command up
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int row = 0; row < ROWS; row++) begin
        up_valid[row] <= 1'b0;
        up_clear[row] <= 1'b0;
      end
    end else begin
      up_valid[0] <= command_valid;
      up_clear[0] <= command_clear;
      for (int row = 1; row < ROWS; row++) begin
        up_valid[row] <= up_valid[row-1];
        up_clear[row] <= up_clear[row-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    up_select[0] <= command_select;
    up_write[0] <= command_write;
    up_address[0] <= command_address;
    up_wdata[0] <= command_wdata;
    for (int row = 1; row < ROWS; row++) begin
      up_select[row] <= up_select[row-1];
      up_write[row] <= up_write[row-1];
      up_address[row] <= up_address[row-1];
      up_wdata[row] <= up_wdata[row-1];
    end
  end

  // tile k sits in row k/2
  // A tile's valid is registered with its row's command, so the tile pin is driven
  // straight from a flop in that row.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_valid <= '0;
    end else begin
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        if (tile < 2) begin
          tile_valid[tile] <= command_valid && command_select[tile];
        end else begin
          tile_valid[tile] <= up_valid[tile/2-1] && up_select[tile/2-1][tile];
        end
      end
    end
  end

  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    assign tile_write[tile] = up_write[tile/2];
    assign tile_address[14*tile +: 14] = up_address[tile/2];
    assign tile_wdata[32*tile +: 32] = up_wdata[tile/2];
  end

  assign fitter_valid = up_valid[1] && up_select[1][8];
  assign fitter_write = up_write[1];
  assign fitter_row = up_address[1][9:2];
  assign fitter_word = up_address[1][1:0];
  assign fitter_wdata = up_wdata[1];
  assign fitter_clear_start = up_clear[1];

  // read data down
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int row = 0; row < ROWS; row++) begin
        down_valid[row] <= 1'b0;
      end
      busy_band <= 1'b0;
      clear_busy <= 1'b0;
    end else begin
      down_valid[3] <= tile_rvalid[6] || tile_rvalid[7];
      down_valid[2] <= down_valid[3] || tile_rvalid[4] || tile_rvalid[5];
      down_valid[1] <= down_valid[2] || tile_rvalid[2] || tile_rvalid[3] || fitter_rvalid;
      down_valid[0] <= down_valid[1] || tile_rvalid[0] || tile_rvalid[1];
      busy_band <= fitter_clear_busy;
      clear_busy <= busy_band;
    end
  end

  // Tiles drive zero read data without rvalid; the fitter is masked here.
  always_ff @(posedge clk) begin
    down_data[3] <= tile_rdata[32*6 +: 32] | tile_rdata[32*7 +: 32];
    down_data[2] <= down_data[3] | tile_rdata[32*4 +: 32] | tile_rdata[32*5 +: 32];
    down_data[1] <= down_data[2] | tile_rdata[32*2 +: 32] | tile_rdata[32*3 +: 32] | (fitter_rvalid ? fitter_rdata : 32'd0);
    down_data[0] <= down_data[1] | tile_rdata[32*0 +: 32] | tile_rdata[32*1 +: 32];
  end

  assign read_valid = down_valid[0];
  assign read_data = down_data[0];

endmodule
