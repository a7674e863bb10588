// Four-state check of every clock gate's latch after a reset of the minimum length
`timescale 1ns/1ps

package gate_latches_pkg;
  bit checking;
  int gates;
  int checked;
  int failing;
endpackage

// bound into every gate cell
module gate_latch_check (
  input logic clk,
  input logic latched,
  input logic gated_clk
);

  import gate_latches_pkg::*;

  int edges = 0;
  int unknowns = 0;

  initial gates++;

  // Sample a little after each rising edge, when the latch has closed and the gated
  // clock has followed it. A netlist runs without delays, so 50 ps is plenty.
  always @(posedge clk) begin
    if (checking) begin
      #0.05;
      if (edges == 0) begin
        checked++;
      end
      edges++;
      if ($isunknown({latched, gated_clk})) begin
        if (unknowns == 0) begin
          failing++;
          if (failing <= 10) begin
            $display("FAIL %m: latch %b, gated clock %b in cycle %0d after reset", latched, gated_clk, edges);
          end
        end
        unknowns++;
      end
    end
  end

endmodule

module gate_latches_tb #(
  parameter int ENGINE = 0,
  parameter int CORE_RESET_CYCLES = ENGINE ? 48 : 8,
  parameter int APB_RESET_CYCLES = 4,
  parameter int GATES = ENGINE ? 214 + 8 * 377 : 377,
  parameter int CHECK_CYCLES = 200
);

  import gate_latches_pkg::*;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  always #0.37035 clk = ~clk;

  always #5 apb_pclk = ~apb_pclk;

  // idle inputs, resets unknown until they fall just after the start
  logic rst_n;
  logic apb_presetn;

  if (ENGINE) begin : g_engine
    am_engine dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .hit_valid   (6'b0),
      .hit_data    (192'b0),
      .hit_ready   (),
      .track_valid (),
      .track_data  (),
      .track_ready (1'b1),
      .apb_pclk    (apb_pclk),
      .apb_presetn (apb_presetn),
      .apb_psel    (1'b0),
      .apb_penable (1'b0),
      .apb_pwrite  (1'b0),
      .apb_paddr   (24'b0),
      .apb_pwdata  (32'b0),
      .apb_prdata  (),
      .apb_pready  (),
      .apb_pslverr (),
      .scan_en     (1'b0),
      .scan_in     (10'b0),
      .scan_out    ()
    );
  end else begin : g_tile
    am_tile dut (
      .clk             (clk),
      .rst_n           (rst_n),
      .bc_lane         (84'b0),
      .bc_stop         (),
      .road_valid      (),
      .road_last       (),
      .road_parity     (),
      .road_pattern    (),
      .road_mask       (),
      .road_definition (),
      .road_ready      (1'b1),
      .cfg_valid       (1'b0),
      .cfg_write       (1'b0),
      .cfg_addr        (14'b0),
      .cfg_wdata       (32'b0),
      .cfg_rvalid      (),
      .cfg_rdata       (),
      .scan_en         (1'b0),
      .scan_in         (1'b0),
      .scan_out        ()
    );
  end

  // The resets fall at 0.1 ns rather than start low, so that the reset synchronizers
  // see a falling edge. Every gate runs on clk, so checking starts when rst_n rises.
  initial begin
    #0.1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
  end

  initial begin
    #0.1;
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
  end

  initial begin
    #0.1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    $display("gates bound %0d, expected %0d, checked %0d, reset %0d cycles, checked for %0d cycles",
             gates, GATES, checked, CORE_RESET_CYCLES, CHECK_CYCLES);
    if (failing != 0) begin
      $display("gate latches: FAIL, %0d of %0d gates unknown after reset", failing, gates);
      $error("gate latches: %0d gates unknown", failing);
    end else if (gates != GATES || checked != GATES) begin
      $display("gate latches: FAIL, %0d gates bound and %0d checked, %0d expected", gates, checked, GATES);
      $error("gate latches: wrong count of gates");
    end else begin
      $display("gate latches: PASS, %0d gates known after reset", checked);
    end
    $finish;
  end

endmodule
