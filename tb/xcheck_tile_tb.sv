// Four-state reset check of am_tile: no unknown control output after the minimum reset
`timescale 1ns/1ps

module xcheck_tile_tb;

  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 100;

  logic clk = 1'b0;

  always #0.37035 clk = ~clk;

  // idle inputs, reset unknown until it falls just after the start
  logic        rst_n;
  logic [5:0]  bc_stop;
  logic        road_valid;
  logic        road_last;
  logic        road_parity;
  logic [10:0] road_pattern;
  logic [5:0]  road_mask;
  logic [63:0] road_definition;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic        scan_out;

  am_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .bc_lane         (84'b0),
    .bc_stop         (bc_stop),
    .road_valid      (road_valid),
    .road_last       (road_last),
    .road_parity     (road_parity),
    .road_pattern    (road_pattern),
    .road_mask       (road_mask),
    .road_definition (road_definition),
    .road_ready      (1'b1),
    .cfg_valid       (1'b0),
    .cfg_write       (1'b0),
    .cfg_addr        (14'b0),
    .cfg_wdata       (32'b0),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (1'b0),
    .scan_in         (1'b0),
    .scan_out        (scan_out)
  );

  // Every control output must be known in every cycle after the release. Road data only
  // counts while road_valid is high, and cfg_rdata must read zero without cfg_rvalid.
  int failures = 0;
  int misses [string];
  int first_miss [string];

  task automatic check(input string name, input logic [63:0] value, input int cycle);
    if ($isunknown(value)) begin
      failures++;
      if (!misses.exists(name)) begin
        misses[name] = 0;
        first_miss[name] = cycle;
        $display("cycle %0d after reset: %s = %b", cycle, name, value);
      end
      misses[name]++;
    end
  endtask

  initial begin
    #0.1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check("bc_stop", 64'(bc_stop), cycle);
      check("road_valid", 64'(road_valid), cycle);
      check("road_last", 64'(road_last), cycle);
      check("cfg_rvalid", 64'(cfg_rvalid), cycle);
      if (cfg_rvalid !== 1'b1) begin
        check("cfg_rdata", 64'(cfg_rdata), cycle);
        if (!$isunknown(cfg_rdata) && cfg_rdata != '0) begin
          check("cfg_rdata not zero", 64'bx, cycle);
        end
      end
      if (road_valid === 1'b1) begin
        check("road_parity", 64'(road_parity), cycle);
        check("road_pattern", 64'(road_pattern), cycle);
        check("road_mask", 64'(road_mask), cycle);
      end
    end

    foreach (misses[name]) begin
      $display("%s: FAIL in %0d of %0d cycles, first cycle %0d", name, misses[name], IDLE_CYCLES, first_miss[name]);
    end
    if (failures != 0) begin
      $error("tile reset check: %0d unknown or wrong control outputs", failures);
    end else begin
      $display("tile reset check: PASS, control outputs known for %0d cycles after reset", IDLE_CYCLES);
    end
    $finish;
  end

endmodule
