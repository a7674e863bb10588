// Ingress: admits one event at a time on all six layers and issues its words
// into the ingress register, which feeds the broadcast lanes and, through the
// side data, the hit store. An event starts once its hit-store half is free and
// every layer holds a word; words with an older tag than the newest head are
// dropped first. A tag change inside an event closes that layer with an empty
// last word and keeps the new word for the next event.
module ingress
  import am_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         enable,

  // hit streams
  input  logic [5:0]   hit_valid,
  input  logic [191:0] hit_data,
  output logic [5:0]   hit_ready,

  // stop bits and hit-store release, from station S1
  input  logic [5:0]   stop,
  input  logic         release_valid,
  input  logic         release_parity,

  // ingress register
  output logic [83:0]  lane_out,
  output logic [49:0]  side_out,

  // status
  output logic [5:0]   tag_error,
  output logic         idle
);

  typedef enum logic [1:0] {
    WAIT_HEADS,
    CHECK_TAGS,
    STREAM
  } state_t;

  state_t state;

  logic [5:0]  head_valid;
  logic [31:0] head_data [LAYERS];
  logic [13:0] head_tag [LAYERS];
  logic [5:0]  pop;

  logic        event_parity;
  logic [13:0] event_tag;
  logic [1:0]  half_busy;
  logic [5:0]  layer_done;
  logic [35:0] older_pair;
  logic [35:0] older_pair_seen;
  logic [5:0]  equal_first;
  logic [5:0]  equal_first_seen;
  logic [5:0]  older_seen;
  logic        tags_equal_seen;

  logic [5:0]  issue;
  logic [5:0]  cut;
  logic [5:0]  issue_last;
  logic [5:0]  discard;

  logic [5:0]  lane_valid;
  logic [77:0] lane_fields;
  logic [35:0] fine_out;
  logic [13:0] tag_out;
  logic        event_tag_clk;

  // layer buffers
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    ingress_layer u_layer (
      .clk       (clk),
      .reset_n   (reset_n),
      .port_reset_n(port_reset_n),
      .enable    (enable),
      .hit_valid (hit_valid[layer]),
      .hit_data  (hit_data[32*layer +: 32]),
      .hit_ready (hit_ready[layer]),
      .head_valid(head_valid[layer]),
      .head_data (head_data[layer]),
      .pop       (pop[layer])
    );

    assign head_tag[layer] = head_data[layer][HIT_TAG_LSB +: TAG_BITS];
  end

  // tag check over the six heads, pairwise before the register
  always_comb begin
    logic [13:0] difference;
    for (int layer = 0; layer < LAYERS; layer++) begin
      equal_first[layer] = head_tag[layer] == head_tag[0];
      for (int other = 0; other < LAYERS; other++) begin
        difference = head_tag[other] - head_tag[layer];
        older_pair[LAYERS*layer+other] = (difference != 14'd0) && !difference[13];
      end
    end
  end

  always_comb begin
    tags_equal_seen = &equal_first_seen;
    for (int layer = 0; layer < LAYERS; layer++) begin
      older_seen[layer] = |older_pair_seen[LAYERS*layer +: LAYERS];
    end
  end

  // issue decisions
  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      issue[layer] = (state == STREAM) && !layer_done[layer] && head_valid[layer] && !stop[layer];
      cut[layer] = issue[layer] && (head_tag[layer] != event_tag);
      issue_last[layer] = cut[layer] || head_data[layer][HIT_LAST];
      discard[layer] = 1'b0;
      if (state == CHECK_TAGS && !tags_equal_seen) begin
        discard[layer] = older_seen[layer];
        // Tags exactly half the range apart are older than neither, so we drop
        // whatever differs from layer 0 to avoid waiting forever.
        if (older_seen == 6'd0) begin
          discard[layer] = !equal_first_seen[layer];
        end
      end
      pop[layer] = discard[layer] || (issue[layer] && !cut[layer]);
    end
  end

  assign tag_error = discard | cut;
  assign idle = state != STREAM;

  // event control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= WAIT_HEADS;
      event_parity <= 1'b0;
      half_busy <= 2'b00;
      layer_done <= '0;
    end else begin
      if (release_valid) begin
        half_busy[release_parity] <= 1'b0;
      end

      case (state)
        WAIT_HEADS: begin
          if (!half_busy[event_parity] && (&head_valid)) begin
            state <= CHECK_TAGS;
          end
        end

        CHECK_TAGS: begin
          if (tags_equal_seen) begin
            state <= STREAM;
            half_busy[event_parity] <= 1'b1;
            layer_done <= '0;
          end else begin
            state <= WAIT_HEADS;
          end
        end

        default: begin
          layer_done <= layer_done | (issue & issue_last);
          if (&(layer_done | (issue & issue_last))) begin
            state <= WAIT_HEADS;
            event_parity <= !event_parity;
          end
        end
      endcase
    end
  end

  // The heads do not move between WAIT_HEADS and CHECK_TAGS, so the compare
  // results can be registered.
  always_ff @(posedge clk) begin
    older_pair_seen <= older_pair;
    equal_first_seen <= equal_first;
  end

  // event tag, loaded in CHECK_TAGS
  clock_gate u_event_tag_gate (
    .clk        (clk),
    .enable     (state == CHECK_TAGS),
    .test_enable(scan_en),
    .gated_clk  (event_tag_clk)
  );

  always_ff @(posedge event_tag_clk) begin
    event_tag <= head_tag[0];
  end

  // ingress register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      lane_fields[LANE_VALID*layer +: LANE_VALID] <= {
        issue_last[layer],
        cut[layer] || head_data[layer][HIT_EMPTY],
        event_parity,
        cut[layer] ? 10'd0 : head_data[layer][SS_BITS-1:0]
      };
      fine_out[FINE_BITS*layer +: FINE_BITS] <= head_data[layer][HIT_FINE_LSB +: FINE_BITS];
    end
    tag_out <= event_tag;
  end

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      lane_out[LANE_BITS*layer +: LANE_BITS] = {lane_valid[layer], lane_fields[LANE_VALID*layer +: LANE_VALID]};
    end
  end

  assign side_out = {tag_out, fine_out};

endmodule
