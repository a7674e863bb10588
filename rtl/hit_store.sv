// Hit store: six layer stores, the tag of each half and the lookup handshake
module hit_store
  import am_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_n,

  // broadcast from station S2
  input  logic [83:0]  lane,
  input  logic [49:0]  side,
  output logic [5:0]   stop,

  // fitter side
  output logic [1:0]   half_complete,
  output logic [27:0]  half_tag,
  input  logic [5:0]   lookup_valid,
  input  logic [5:0]   lookup_parity,
  input  logic [59:0]  lookup_ss,
  output logic         result_valid,
  output logic [5:0]   result_hit,
  output logic         result_kept,
  output logic [2:0]   result_missing,
  output logic [23:0]  result_count,
  output logic [287:0] result_fine,
  input  logic         release_valid,
  input  logic         release_parity,

  // capacity drops, one bit per layer
  output logic [5:0]   drop
);

  logic [1:0]   end_of_event [LAYERS];
  logic [5:0]   lane_valid;
  logic [5:0]   lane_parity;
  logic [4:0]   lookup_stage;
  logic [5:0]   layer_hit;
  logic [2:0]   layers_missing;
  logic [2:0]   missing_layer;
  logic [23:0]  layer_count;
  logic [287:0] layer_fine;
  logic [1:0]   tag_clk;
  logic         odd_tag;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    assign lane_valid[layer] = lane[LANE_BITS*layer+LANE_VALID];
    assign lane_parity[layer] = lane[LANE_BITS*layer+LANE_PARITY];

    hit_store_layer u_layer (
      .clk           (clk),
      .scan_en       (scan_en),
      .reset_n       (reset_n),
      .word_valid    (lane_valid[layer]),
      .word_ss       (lane[LANE_BITS*layer +: SS_BITS]),
      .word_fine     (side[FINE_BITS*layer +: FINE_BITS]),
      .word_empty    (lane[LANE_BITS*layer+LANE_EMPTY]),
      .word_last     (lane[LANE_BITS*layer+LANE_LAST]),
      .word_parity   (lane_parity[layer]),
      .stop          (stop[layer]),
      .lookup_valid  (lookup_valid[layer]),
      .lookup_parity (lookup_parity[layer]),
      .lookup_ss     (lookup_ss[SS_BITS*layer +: SS_BITS]),
      .result_hit    (layer_hit[layer]),
      .result_count  (layer_count[4*layer +: 4]),
      .result_fine   (layer_fine[48*layer +: 48]),
      .release_valid (release_valid),
      .release_parity(release_parity),
      .end_of_event  (end_of_event[layer]),
      .drop          (drop[layer])
    );
  end

  // half state
  always_comb begin
    half_complete = 2'b11;
    for (int layer = 0; layer < LAYERS; layer++) begin
      half_complete = half_complete & end_of_event[layer];
    end
  end

  // Every valid lane in one cycle belongs to the same event, so any of them
  // gives the parity that the tag belongs to.
  assign odd_tag = |(lane_valid & lane_parity);

  // tag of each half, loaded on a valid lane of its parity
  for (genvar half = 0; half < 2; half++) begin : g_tag
    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     ((|lane_valid) && odd_tag == 1'(half)),
      .test_enable(scan_en),
      .gated_clk  (tag_clk[half])
    );

    always_ff @(posedge tag_clk[half]) begin
      half_tag[TAG_BITS*half +: TAG_BITS] <= side[49:36];
    end
  end

  // lookup answer
  // The layers' answers are registered once more on their way to the fitter, which
  // sits up to 150 um from the outer columns. The answer then comes in five cycles.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_stage <= '0;
    end else begin
      lookup_stage <= {lookup_stage[3:0], lookup_valid[0]};
    end
  end

  // Whether the road keeps five layers, and its missing layer (6 for none), are found
  // here, so the fitter's record queue takes registered decisions.
  always_comb begin
    layers_missing = '0;
    missing_layer = 3'd6;
    for (int l = 5; l >= 0; l--) begin
      if (!layer_hit[l]) begin
        layers_missing = layers_missing + 1'b1;
        missing_layer = 3'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    result_hit <= layer_hit;
    result_kept <= layers_missing <= 3'd1;
    result_missing <= missing_layer;
    result_count <= layer_count;
    result_fine <= layer_fine;
  end

  assign result_valid = lookup_stage[4];

endmodule
