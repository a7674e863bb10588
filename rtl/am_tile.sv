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

endmodule
