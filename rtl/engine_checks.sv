// Latency checks of the broadcast and the road return
module engine_checks
  import am_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         pin_reset_n,
  input  logic         reset_n,

  // broadcast
  input  logic [83:0]  ingress_lane,
  input  logic [671:0] tile_lane,

  // road return
  input  logic [7:0]   road_take,
  input  logic [7:0]   road_parity,
  input  logic         current_parity,
  input  logic         merge_empty,
  input  logic         fitter_valid,
  input  logic         fitter_ready
);

  logic checking;
  logic reset_acted;

  // The synchronized reset is only defined once the pin has been low, so the
  // checks also wait for the pin. They run from a reset with scan_en low until the
  // next shift, since a shift leaves the registers with arbitrary values.
  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_acted <= 1'b0;
    end else if (!reset_n) begin
      reset_acted <= 1'b1;
    end
  end

  assign checking = reset_n && pin_reset_n && reset_acted && !scan_en;

  // Tiles 0 to 3 take the S1 register and tiles 4 to 7 the S2 register. The
  // tile's own input register adds one more cycle.
  for (genvar tile = 0; tile < NUM_TILES; tile++) begin : g_broadcast
    localparam int INPUT_DELAY = (tile < 4) ? 2 : 3;

    assert property (@(posedge clk) disable iff (!checking)
      tile_lane[84*tile +: 84] === $past(ingress_lane, INPUT_DELAY - 1))
      else $error("broadcast: tile %0d lanes are not %0d cycles behind the ingress register", tile, INPUT_DELAY);
  end

  // lone road through the merge
  logic       lone_road;
  logic       road_pending;
  logic [1:0] road_age;
  logic       fitter_take;

  assign lone_road = (road_take != 8'd0) && ((road_take & (road_take - 8'd1)) == 8'd0) && merge_empty && fitter_ready
                  && ((|(road_take & road_parity)) == current_parity);
  assign fitter_take = fitter_valid && fitter_ready;

  always_ff @(posedge clk) begin
    if (!checking) begin
      road_pending <= 1'b0;
      road_age <= 2'd0;
    end else if (lone_road) begin
      road_pending <= 1'b1;
      road_age <= 2'd1;
    end else if (road_pending && (fitter_take || !fitter_ready)) begin
      road_pending <= 1'b0;
    end else if (road_pending) begin
      road_age <= road_age + 2'd1;
    end
  end

  // A road that leaves its tile in cycle t must be taken by cycle t+3, so it
  // is in the fitter's input register by t+4.
  always_ff @(posedge clk) begin
    if (checking && road_pending && road_age == 2'd3 && fitter_ready) begin
      assert (fitter_take)
        else $error("road merge: a lone road took more than 4 cycles to the fitter input register");
    end
  end

endmodule
