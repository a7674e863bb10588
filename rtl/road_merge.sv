// Road merge: a skid register per tile, two 4:1 arbiters with output registers
// and a 2:1 arbiter into the fitter's input register. The tile number is added
// at the skid registers.
module road_merge
  import am_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_n,
  input  logic         current_parity,

  // tile road ports
  input  logic [7:0]   road_valid,
  input  logic [7:0]   road_last,
  input  logic [7:0]   road_parity,
  input  logic [87:0]  road_pattern,
  input  logic [511:0] road_definition,
  output logic [7:0]   road_ready,

  // fitter input
  output logic         fitter_valid,
  output logic         fitter_last,
  output logic [2:0]   fitter_tile,
  output logic [10:0]  fitter_pattern,
  output logic [63:0]  fitter_definition,
  input  logic         fitter_ready,

  // Empty when the merge holds no word of the fitter's event. Words of a
  // later event parked in the tile skid registers never compete for a grant.
  output logic         empty
);

  localparam int WIDTH = 80;
  localparam int PARITY_BIT = 78;

  logic [7:0]       skid_valid;
  logic [8*WIDTH-1:0] skid_data;
  logic [7:0]       skid_ready;
  logic [7:0]       skid_fitter_event;
  logic [9:0]       parity_copy;
  logic [1:0]       group_valid;
  logic [2*WIDTH-1:0] group_data;
  logic [1:0]       group_ready;
  logic [1:0]       group_held;
  logic [1:0]       stage_valid;
  logic [2*WIDTH-1:0] stage_data;
  logic [1:0]       stage_ready;
  logic [WIDTH-1:0] final_data;
  logic             unused_parity;

  // Each arbiter input compares against its own copy of the fitter's parity, one cycle late,
  // so the fitter's register does not drive the whole spine and every copy can sit beside its
  // skid register. The lag is safe because the parity only toggles once every tile has sent its
  // last word of the event, so no word of the old parity is left to pass in that cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parity_copy <= '0;
    end else begin
      parity_copy <= {10{current_parity}};
    end
  end

  // tile skid registers
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_tile
    logic [WIDTH-1:0] road_word;

    assign road_word = {
      road_last[tile],
      road_parity[tile],
      3'(tile),
      road_pattern[ID_BITS*tile +: ID_BITS],
      road_definition[DEF_BITS*tile +: DEF_BITS]
    };

    // The tile outputs cross the tile boundary here, so these keep the free clock.
    skid_buffer #(
      .WIDTH(WIDTH)
    ) u_skid (
      .clk      (clk),
      .scan_en  (scan_en),
      .reset_n  (reset_n),
      .in_valid (road_valid[tile]),
      .in_data  (road_word),
      .in_ready (road_ready[tile]),
      .out_valid(skid_valid[tile]),
      .out_data (skid_data[WIDTH*tile +: WIDTH]),
      .out_ready(skid_ready[tile])
    );

    assign skid_fitter_event[tile] = skid_valid[tile] && (skid_data[WIDTH*tile+PARITY_BIT] == current_parity);
  end

  // 4:1 arbiters, tiles 0 to 3 and 4 to 7
  for (genvar group = 0; group < 2; group++) begin : g_group
    merge_arbiter #(
      .INPUTS    (4),
      .WIDTH     (WIDTH),
      .PARITY_BIT(PARITY_BIT)
    ) u_arbiter (
      .clk           (clk),
      .reset_n       (reset_n),
      .current_parity(parity_copy[4*group +: 4]),
      .in_valid      (skid_valid[4*group +: 4]),
      .in_data       (skid_data[4*WIDTH*group +: 4*WIDTH]),
      .in_ready      (skid_ready[4*group +: 4]),
      .out_valid     (group_valid[group]),
      .out_data      (group_data[WIDTH*group +: WIDTH]),
      .out_ready     (group_ready[group])
    );

    skid_buffer #(
      .WIDTH(WIDTH),
      .GATED(1'b1)
    ) u_output (
      .clk      (clk),
      .scan_en  (scan_en),
      .reset_n  (reset_n),
      .in_valid (group_valid[group]),
      .in_data  (group_data[WIDTH*group +: WIDTH]),
      .in_ready (group_ready[group]),
      .out_valid(stage_valid[group]),
      .out_data (stage_data[WIDTH*group +: WIDTH]),
      .out_ready(stage_ready[group])
    );

    assign group_held[group] = stage_valid[group] || !group_ready[group];
  end

  // 2:1 arbiter into the fitter's input register
  merge_arbiter #(
    .INPUTS    (2),
    .WIDTH     (WIDTH),
    .PARITY_BIT(PARITY_BIT)
  ) u_final (
    .clk           (clk),
    .reset_n       (reset_n),
    .current_parity(parity_copy[9:8]),
    .in_valid      (stage_valid),
    .in_data       (stage_data),
    .in_ready      (stage_ready),
    .out_valid     (fitter_valid),
    .out_data      (final_data),
    .out_ready     (fitter_ready)
  );

  assign unused_parity = final_data[PARITY_BIT];
  assign fitter_last = final_data[79];
  assign fitter_tile = final_data[77:75];
  assign fitter_pattern = final_data[74:64];
  assign fitter_definition = final_data[63:0];
  assign empty = !(|skid_fitter_event) && !(|group_held);

endmodule
