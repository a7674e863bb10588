// Broadcast station: one register stage on the lanes, side data, stop bits and release
module bc_station
  import am_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // broadcast up
  input  logic [83:0] lane_in,
  input  logic [49:0] side_in,
  output logic [83:0] lane_out,
  output logic [49:0] side_out,

  // stop bits down
  input  logic [5:0]  tile_stop_in,
  input  logic [5:0]  store_stop_in,
  output logic [5:0]  tile_stop_out,
  output logic [5:0]  store_stop_out,

  // hit-store release down
  input  logic        release_valid_in,
  input  logic        release_parity_in,
  output logic        release_valid_out,
  output logic        release_parity_out
);

  logic [5:0]  lane_valid;
  logic [77:0] lane_fields;

  // Only the lane valid bits are reset. Stops reset to set, so the ingress
  // stays stopped until the tiles and the hit store report after reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= '0;
      tile_stop_out <= '1;
      store_stop_out <= '1;
      release_valid_out <= 1'b0;
    end else begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        lane_valid[layer] <= lane_in[LANE_BITS*layer+LANE_VALID];
      end
      tile_stop_out <= tile_stop_in;
      store_stop_out <= store_stop_in;
      release_valid_out <= release_valid_in;
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      lane_fields[LANE_VALID*layer +: LANE_VALID] <= lane_in[LANE_BITS*layer +: LANE_VALID];
    end
    side_out <= side_in;
    release_parity_out <= release_parity_in;
  end

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      lane_out[LANE_BITS*layer +: LANE_BITS] = {lane_valid[layer], lane_fields[LANE_VALID*layer +: LANE_VALID]};
    end
  end

endmodule
