// Broadcast and road return latency on the layout netlists of am_engine and am_tile
`timescale 1ns/1ps

module latency_netlist_tb #(
  parameter int BROADCAST_LIMIT = 3,
  parameter int ROAD_LIMIT = 4
);

  localparam int RESET_CYCLES = 64;
  localparam int CLEAR_POLLS = 40;
  localparam int WAIT_CYCLES = 40;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  always #0.37035 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  logic         rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [5:0]   hit_valid = '0;
  logic [191:0] hit_data = '0;
  logic [5:0]   hit_ready;
  logic         track_valid;
  logic [127:0] track_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [23:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [9:0]   scan_out;

  am_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hit_valid   (hit_valid),
    .hit_data    (hit_data),
    .hit_ready   (hit_ready),
    .track_valid (track_valid),
    .track_data  (track_data),
    .track_ready (1'b1),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (10'b0),
    .scan_out    (scan_out)
  );

  // Registers watched, by their names in the netlists. The scan flops give only QN.
  logic [5:0] ingress_valid;
  logic [5:0] tile_valid [8];
  logic [7:0] road_out;
  logic       fitter_in;

  assign ingress_valid = ~{dut.\u_ingress.lane_valid[5]$_SDFF_PP0_ .QN, dut.\u_ingress.lane_valid[4]$_SDFF_PP0_ .QN,
                           dut.\u_ingress.lane_valid[3]$_SDFF_PP0_ .QN, dut.\u_ingress.lane_valid[2]$_SDFF_PP0_ .QN,
                           dut.\u_ingress.lane_valid[1]$_SDFF_PP0_ .QN, dut.\u_ingress.lane_valid[0]$_SDFF_PP0_ .QN};

  assign tile_valid[0] = ~{dut.u_tile0.\lane_valid[5]$_SDFF_PP0_ .QN, dut.u_tile0.\lane_valid[4]$_SDFF_PP0_ .QN, dut.u_tile0.\lane_valid[3]$_SDFF_PP0_ .QN,
                           dut.u_tile0.\lane_valid[2]$_SDFF_PP0_ .QN, dut.u_tile0.\lane_valid[1]$_SDFF_PP0_ .QN, dut.u_tile0.\lane_valid[0]$_SDFF_PP0_ .QN};
  assign tile_valid[1] = ~{dut.u_tile1.\lane_valid[5]$_SDFF_PP0_ .QN, dut.u_tile1.\lane_valid[4]$_SDFF_PP0_ .QN, dut.u_tile1.\lane_valid[3]$_SDFF_PP0_ .QN,
                           dut.u_tile1.\lane_valid[2]$_SDFF_PP0_ .QN, dut.u_tile1.\lane_valid[1]$_SDFF_PP0_ .QN, dut.u_tile1.\lane_valid[0]$_SDFF_PP0_ .QN};
  assign tile_valid[2] = ~{dut.u_tile2.\lane_valid[5]$_SDFF_PP0_ .QN, dut.u_tile2.\lane_valid[4]$_SDFF_PP0_ .QN, dut.u_tile2.\lane_valid[3]$_SDFF_PP0_ .QN,
                           dut.u_tile2.\lane_valid[2]$_SDFF_PP0_ .QN, dut.u_tile2.\lane_valid[1]$_SDFF_PP0_ .QN, dut.u_tile2.\lane_valid[0]$_SDFF_PP0_ .QN};
  assign tile_valid[3] = ~{dut.u_tile3.\lane_valid[5]$_SDFF_PP0_ .QN, dut.u_tile3.\lane_valid[4]$_SDFF_PP0_ .QN, dut.u_tile3.\lane_valid[3]$_SDFF_PP0_ .QN,
                           dut.u_tile3.\lane_valid[2]$_SDFF_PP0_ .QN, dut.u_tile3.\lane_valid[1]$_SDFF_PP0_ .QN, dut.u_tile3.\lane_valid[0]$_SDFF_PP0_ .QN};
  assign tile_valid[4] = ~{dut.u_tile4.\lane_valid[5]$_SDFF_PP0_ .QN, dut.u_tile4.\lane_valid[4]$_SDFF_PP0_ .QN, dut.u_tile4.\lane_valid[3]$_SDFF_PP0_ .QN,
                           dut.u_tile4.\lane_valid[2]$_SDFF_PP0_ .QN, dut.u_tile4.\lane_valid[1]$_SDFF_PP0_ .QN, dut.u_tile4.\lane_valid[0]$_SDFF_PP0_ .QN};
  assign tile_valid[5] = ~{dut.u_tile5.\lane_valid[5]$_SDFF_PP0_ .QN, dut.u_tile5.\lane_valid[4]$_SDFF_PP0_ .QN, dut.u_tile5.\lane_valid[3]$_SDFF_PP0_ .QN,
                           dut.u_tile5.\lane_valid[2]$_SDFF_PP0_ .QN, dut.u_tile5.\lane_valid[1]$_SDFF_PP0_ .QN, dut.u_tile5.\lane_valid[0]$_SDFF_PP0_ .QN};
  assign tile_valid[6] = ~{dut.u_tile6.\lane_valid[5]$_SDFF_PP0_ .QN, dut.u_tile6.\lane_valid[4]$_SDFF_PP0_ .QN, dut.u_tile6.\lane_valid[3]$_SDFF_PP0_ .QN,
                           dut.u_tile6.\lane_valid[2]$_SDFF_PP0_ .QN, dut.u_tile6.\lane_valid[1]$_SDFF_PP0_ .QN, dut.u_tile6.\lane_valid[0]$_SDFF_PP0_ .QN};
  assign tile_valid[7] = ~{dut.u_tile7.\lane_valid[5]$_SDFF_PP0_ .QN, dut.u_tile7.\lane_valid[4]$_SDFF_PP0_ .QN, dut.u_tile7.\lane_valid[3]$_SDFF_PP0_ .QN,
                           dut.u_tile7.\lane_valid[2]$_SDFF_PP0_ .QN, dut.u_tile7.\lane_valid[1]$_SDFF_PP0_ .QN, dut.u_tile7.\lane_valid[0]$_SDFF_PP0_ .QN};
  assign road_out[0] = ~dut.u_tile0.\u_road.port_valid$_SDFF_PP0_ .QN;
  assign road_out[1] = ~dut.u_tile1.\u_road.port_valid$_SDFF_PP0_ .QN;
  assign road_out[2] = ~dut.u_tile2.\u_road.port_valid$_SDFF_PP0_ .QN;
  assign road_out[3] = ~dut.u_tile3.\u_road.port_valid$_SDFF_PP0_ .QN;
  assign road_out[4] = ~dut.u_tile4.\u_road.port_valid$_SDFF_PP0_ .QN;
  assign road_out[5] = ~dut.u_tile5.\u_road.port_valid$_SDFF_PP0_ .QN;
  assign road_out[6] = ~dut.u_tile6.\u_road.port_valid$_SDFF_PP0_ .QN;
  assign road_out[7] = ~dut.u_tile7.\u_road.port_valid$_SDFF_PP0_ .QN;

  // The fitter's input register is its input queue: the first entry's occupied flag,
  // or the fill count where the queue keeps no flags.
`ifdef FITTER_QUEUE_OCCUPIED
  assign fitter_in = ~dut.\u_fitter.u_input_queue.occupied[0]$_SDFFE_PP0P_ .QN;
`else
  assign fitter_in = ~dut.\u_fitter.u_input_queue.count[0]$_SDFFE_PP0P_ .QN;
`endif

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int failures = 0;

  task automatic fail(input string text);
    $display("FAIL  %s", text);
    failures++;
  endtask

  task automatic apb_write(input logic [23:0] address, input logic [31:0] data);
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    do @(posedge apb_pclk); while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0) fail($sformatf("APB write of %h to %h ended with an error", data, address));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_read(input logic [23:0] address, output logic [31:0] data);
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    do @(posedge apb_pclk); while (apb_pready !== 1'b1);
    data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  logic [31:0] control;
  int start;
  int issued [6];
  int arrival [8][6];
  int road_arrival;

  initial begin
    // resets, then clear every memory and enable the engine
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    apb_presetn <= 1'b1;
    repeat (RESET_CYCLES + 80) @(posedge clk);
    apb_write(24'h000000, 32'h2);
    control = 32'h2;
    for (int poll = 0; poll < CLEAR_POLLS && control[1] !== 1'b0; poll++) apb_read(24'h000000, control);
    if (control[1] !== 1'b0) fail("CTRL.clear did not finish");
    apb_write(24'h000000, 32'h1);
    repeat (8) @(posedge clk);
    if (ingress_valid !== 6'b0 || fitter_in !== 1'b0 || road_out !== 8'b0)
      fail($sformatf("watched registers not idle after reset: ingress %b fitter %b roads %b",
                     ingress_valid, fitter_in, road_out));

    // Road return: tile k's output register is made to hold a road of parity 0 for
    // one cycle, and the fitter's input register must take it. Each tile in turn.
    for (int tile = 0; tile < 8; tile++) begin
      @(posedge clk);
      #0.01;
      start = cycle;
      case (tile)
        0: force dut.u_tile0.\u_road.port_valid$_SDFF_PP0_ .QN = 1'b0;
        1: force dut.u_tile1.\u_road.port_valid$_SDFF_PP0_ .QN = 1'b0;
        2: force dut.u_tile2.\u_road.port_valid$_SDFF_PP0_ .QN = 1'b0;
        3: force dut.u_tile3.\u_road.port_valid$_SDFF_PP0_ .QN = 1'b0;
        4: force dut.u_tile4.\u_road.port_valid$_SDFF_PP0_ .QN = 1'b0;
        5: force dut.u_tile5.\u_road.port_valid$_SDFF_PP0_ .QN = 1'b0;
        6: force dut.u_tile6.\u_road.port_valid$_SDFF_PP0_ .QN = 1'b0;
        default: force dut.u_tile7.\u_road.port_valid$_SDFF_PP0_ .QN = 1'b0;
      endcase
      @(posedge clk);
      #0.01;
      case (tile)
        0: release dut.u_tile0.\u_road.port_valid$_SDFF_PP0_ .QN;
        1: release dut.u_tile1.\u_road.port_valid$_SDFF_PP0_ .QN;
        2: release dut.u_tile2.\u_road.port_valid$_SDFF_PP0_ .QN;
        3: release dut.u_tile3.\u_road.port_valid$_SDFF_PP0_ .QN;
        4: release dut.u_tile4.\u_road.port_valid$_SDFF_PP0_ .QN;
        5: release dut.u_tile5.\u_road.port_valid$_SDFF_PP0_ .QN;
        6: release dut.u_tile6.\u_road.port_valid$_SDFF_PP0_ .QN;
        default: release dut.u_tile7.\u_road.port_valid$_SDFF_PP0_ .QN;
      endcase
      road_arrival = -1;
      for (int wait_cycle = 0; wait_cycle < WAIT_CYCLES && road_arrival < 0; wait_cycle++) begin
        if (fitter_in === 1'b1) road_arrival = cycle;
        else @(negedge clk);
      end
      if (road_arrival < 0) fail($sformatf("road from tile %0d never reached the fitter's input register", tile));
      else begin
        $display("road_return tile %0d: %0d cycles (limit %0d)", tile, road_arrival - start, ROAD_LIMIT);
        if (road_arrival - start > ROAD_LIMIT) fail($sformatf("road return from tile %0d over the limit", tile));
      end
      // The fitter holds the road; a reset empties its queue before the next tile.
      rst_n <= 1'b0;
      repeat (4) @(posedge clk);
      rst_n <= 1'b1;
      repeat (RESET_CYCLES + 80) @(posedge clk);
    end

    // Broadcast: one event of one word a layer, each word with last set
    apb_write(24'h000000, 32'h1);
    repeat (8) @(posedge clk);
    for (int layer = 0; layer < 6; layer++) begin
      hit_data[32*layer +: 32] = {1'b1, 1'b0, 14'd1, 6'd5, 10'(17 + layer)};
    end
    for (int tile = 0; tile < 8; tile++) for (int layer = 0; layer < 6; layer++) arrival[tile][layer] = -1;
    for (int layer = 0; layer < 6; layer++) issued[layer] = -1;
    @(negedge clk);
    hit_valid = 6'h3f;
    fork
      begin
        while (hit_valid !== 6'b0) begin
          @(posedge clk);
          hit_valid = hit_valid & ~hit_ready;
        end
      end
      begin
        for (int wait_cycle = 0; wait_cycle < 4 * WAIT_CYCLES; wait_cycle++) begin
          @(negedge clk);
          for (int layer = 0; layer < 6; layer++) begin
            if (issued[layer] < 0 && ingress_valid[layer] === 1'b1) issued[layer] = cycle;
            for (int tile = 0; tile < 8; tile++) begin
              if (arrival[tile][layer] < 0 && tile_valid[tile][layer] === 1'b1) arrival[tile][layer] = cycle;
            end
          end
        end
      end
    join
    for (int layer = 0; layer < 6; layer++) begin
      if (issued[layer] < 0) fail($sformatf("no word of layer %0d left the ingress register", layer));
    end
    for (int tile = 0; tile < 8; tile++) begin
      for (int layer = 0; layer < 6; layer++) begin
        if (issued[layer] < 0) continue;
        if (arrival[tile][layer] < 0) fail($sformatf("layer %0d never reached tile %0d", layer, tile));
        else if (arrival[tile][layer] - issued[layer] > BROADCAST_LIMIT)
          fail($sformatf("broadcast of layer %0d to tile %0d in %0d cycles, over the limit",
                         layer, tile, arrival[tile][layer] - issued[layer]));
      end
      if (issued[0] >= 0 && arrival[tile][0] >= 0)
        $display("broadcast tile %0d: %0d cycles on layer 0 (limit %0d)", tile, arrival[tile][0] - issued[0], BROADCAST_LIMIT);
    end

    if (failures == 0) $display("latency check: PASS");
    else $error("latency check: FAIL, %0d failures", failures);
    $finish;
  end

endmodule
