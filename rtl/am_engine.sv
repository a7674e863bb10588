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

endmodule
