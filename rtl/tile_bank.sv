// Bitmap bank. Each cycle one ID is granted round-robin from the six layer queues, its
// bitmap word is read in the next cycle, modified in the cycle after, and written back
// from registers in the third. The two updates ahead of a read may not have written
// their word yet, so a read of either word takes it by forwarding.
// A road fires when a mask goes from four to five layers and waits in the road queue
// with its event count, which tells the road port whether it belongs to the oldest event.
module tile_bank
  import am_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        reset,

  // crossbar queue heads, one per layer: {marker, ID[10:2]}
  input  logic [LAYERS-1:0]           head_valid,
  input  logic [LAYERS-1:0][9:0]      head_data,
  output logic [LAYERS-1:0]           head_pop,

  // road queue head
  input  logic [15:0]                 oldest,
  output logic                        road_valid,
  output logic [8:0]                  road_id,
  output logic [LAYERS-1:0]           road_mask,
  output logic                        road_parity,
  input  logic                        road_pop,

  // event and status
  output logic                        passed,
  output logic                        clearing,
  output logic                        dropped
);

  // event state
  logic [15:0] event_count;
  logic        clear_pending;
  logic [5:0]  clear_word;
  logic        boundary;
  logic [15:0] event_distance;
  logic        near_limit;
  logic        apply_ok;
  logic [LAYERS-1:0] is_marker;
  logic [LAYERS-1:0] marker_head;
  logic [LAYERS-1:0] take_marker;
  logic [LAYERS-1:0] layer_done;
  logic              wrapping;
  logic [LAYERS-1:0] candidates;
  logic [LAYERS-1:0] candidates_next;
  logic [LAYERS-1:0] grant;

  // update pipeline
  logic        granted_valid;
  logic [8:0]  granted_id;
  logic [2:0]  granted_layer;
  logic        granted_first;
  logic        modify_valid;
  logic [8:0]  modify_id;
  logic [2:0]  modify_layer;
  logic [15:0] modify_event;
  logic        modify_first;
  logic        modify_near;
  logic        modify_far;
  logic        fire_valid;
  logic [8:0]  fire_id;
  logic [2:0]  fire_layer;
  logic [15:0] fire_event;
  logic [5:0]  fire_old;

  // road queue
  logic [30:0] queue_head;
  logic        queue_valid;
  logic [15:0] queue_occupied;
  logic [15:0] queue_occupied_next;
  logic [1:0]  in_flight;
  logic        queue_room;
  logic        queue_same_event;
  logic        fire;
  logic [5:0]  fire_mask;

  // boundary and grant
  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      is_marker[l] = head_data[l][9];
    end
  end

  // An end marker at a queue head is taken into the layer's done flag at once, so the
  // IDs of the next event move up behind it. The boundary then costs no cycle, because
  // the bank can already grant an ID of the next event in the cycle that passes it.
  assign marker_head = head_valid & is_marker;
  assign take_marker = marker_head & ~layer_done;
  assign boundary = (&(layer_done | marker_head)) && !clearing && !clear_pending && !near_limit;
  assign wrapping = &event_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      layer_done <= '0;
    end else if (boundary) begin
      layer_done <= '0;
    end else begin
      layer_done <= layer_done | take_marker;
    end
  end

  assign candidates = head_valid & ~is_marker & ~layer_done;
  assign candidates_next = head_valid & ~is_marker & layer_done;
  assign in_flight = 2'(granted_valid) + 2'(modify_valid) + 2'(fire_valid);
  assign queue_room = !queue_occupied[4'd15 - 4'(in_flight)];
  assign queue_same_event = queue_valid && queue_head[30:15] == event_count && !boundary;
  assign apply_ok = !clearing && !clear_pending && (queue_room || queue_same_event) && !(boundary && wrapping);

  tile_arbiter #(
    .WIDTH (LAYERS)
  ) u_arbiter (
    .clk           (clk),
    .reset         (reset),
    .enable        (apply_ok),
    .request       (candidates),
    .request_other (candidates_next),
    .use_other     (boundary),
    .grant         (grant)
  );

  assign head_pop = take_marker | grant;

  // A bank that ran almost 2^16 events ahead of the oldest one would alias its event
  // count, so it holds at the boundary there. The flag lags by three cycles at most,
  // and the margin of 16 events covers that.
  logic [15:0] oldest_seen;

  always_ff @(posedge clk) begin
    oldest_seen <= oldest;
    event_distance <= event_count - oldest_seen;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      near_limit <= 1'b0;
    end else begin
      near_limit <= event_distance[15:4] == 12'hfff;
    end
  end

  // event count, loaded at a boundary
  logic event_clk;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (reset || boundary),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (reset) begin
      event_count <= '0;
    end else begin
      event_count <= event_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= 1'b0;
    end else if (boundary) begin
      clear_pending <= wrapping;
    end else if (clear_pending && !granted_valid && !modify_valid) begin
      clear_pending <= 1'b0;
    end
  end

  // clear after reset and when the event count wraps
  logic clear_start;
  logic clear_clk;

  assign clear_start = clear_pending && !granted_valid && !modify_valid;

  clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (reset || clearing || clear_start),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_word <= '0;
    end else if (clearing) begin
      clear_word <= clear_word + 1'b1;
      clearing <= clear_word != 6'd63;
    end else begin
      clearing <= 1'b1;
      clear_word <= '0;
    end
  end

  // granted ID
  always_ff @(posedge clk) begin
    if (reset) begin
      granted_valid <= 1'b0;
    end else begin
      granted_valid <= |grant;
    end
  end

  // granted ID and layer, loaded on a grant
  logic [8:0] grant_id;
  logic [2:0] grant_layer;
  logic       granted_clk;

  always_comb begin
    grant_id = '0;
    grant_layer = '0;
    for (int l = 0; l < LAYERS; l++) begin
      if (grant[l]) begin
        grant_id = head_data[l][8:0];
        grant_layer = 3'(l);
      end
    end
  end

  clock_gate u_granted_gate (
    .clk         (clk),
    .enable      (|grant),
    .test_enable (scan_en),
    .gated_clk   (granted_clk)
  );

  always_ff @(posedge granted_clk) begin
    granted_id <= grant_id;
    granted_layer <= grant_layer;
  end

  always_ff @(posedge clk) begin
    granted_first <= boundary;
  end

  // bitmap word, written from the write registers
  logic [63:0] read_data;
  logic        write_enable;
  logic        write_valid;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [47:0] written_masks;

  regfile_64x64 u_bitmap (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (granted_valid),
    .read_address  (granted_id[8:3]),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ('1)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= granted_valid;
    end
  end

  // The update one ahead is in the write registers when this one is modified, and the
  // one two ahead writes in the cycle of this read. An ID granted at or after a
  // boundary that they lie before belongs to another event and takes neither word.
  always_ff @(posedge clk) begin
    modify_id <= granted_id;
    modify_layer <= granted_layer;
    modify_event <= event_count;
    modify_first <= granted_first;
    modify_near <= modify_valid && !granted_first && granted_id[8:3] == modify_id[8:3];
    modify_far <= write_valid && !granted_first && !modify_first && granted_id[8:3] == write_address;
  end

  // modify
  logic        tag_match;
  logic [47:0] layer_bit;
  logic [47:0] old_masks;
  logic [47:0] new_masks;
  logic [5:0]  old_slot;

  assign tag_match = read_data[63:48] == modify_event;
  assign layer_bit = 48'(1) << (6 * modify_id[2:0] + modify_layer);

  always_comb begin
    if (modify_near) begin
      old_masks = write_data[47:0];
    end else if (modify_far) begin
      old_masks = written_masks;
    end else if (tag_match) begin
      old_masks = read_data[47:0];
    end else begin
      old_masks = '0;
    end
  end

  assign new_masks = old_masks | layer_bit;
  assign old_slot = old_masks[6*modify_id[2:0] +: 6];

  // write, whole words
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      write_enable <= modify_valid || clearing;
      write_valid <= modify_valid && !clearing;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= clearing ? clear_word : modify_id[8:3];
    write_data <= clearing ? '0 : {modify_event, new_masks};
    written_masks <= write_data[47:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fire_valid <= 1'b0;
    end else begin
      fire_valid <= modify_valid;
    end
  end

  always_ff @(posedge clk) begin
    fire_id <= modify_id;
    fire_layer <= modify_layer;
    fire_event <= modify_event;
    fire_old <= old_slot;
  end

  // fire on the fifth layer
  logic [2:0] old_count;
  logic [5:0] fire_bit;

  always_comb begin
    old_count = '0;
    for (int l = 0; l < LAYERS; l++) begin
      old_count = old_count + 3'(fire_old[l]);
    end
  end

  assign fire_bit = 6'd1 << fire_layer;
  assign fire_mask = fire_old | fire_bit;
  assign fire = fire_valid && old_count == 3'd4 && (fire_old & fire_bit) == '0;
  assign dropped = fire && queue_occupied[15];

  // road queue: {event, mask, ID[10:2]}
  tile_queue #(
    .DEPTH (16),
    .WIDTH (31)
  ) u_roads (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (reset),
    .push          (fire && !queue_occupied[15]),
    .push_data     ({fire_event, fire_mask, fire_id}),
    .pop           (road_pop),
    .head_valid    (queue_valid),
    .head_data     (queue_head),
    .occupied      (queue_occupied),
    .occupied_next (queue_occupied_next)
  );

  assign road_valid = queue_valid && queue_head[30:15] == oldest;
  assign road_id = queue_head[8:0];
  assign road_mask = queue_head[14:9];
  assign road_parity = queue_head[15];

  // The bank has passed the oldest event once no update of it is left in the pipeline.
  assign passed = event_count != oldest
    && !(modify_valid && modify_event == oldest)
    && !(fire_valid && fire_event == oldest);

  logic unused_queue;
  assign unused_queue = ^{queue_occupied_next, event_distance[3:0]};

endmodule
