// Four-state reset check of am_engine: no unknown control output after the minimum resets
`timescale 1ns/1ps

module xcheck_engine_tb;

  localparam int CORE_RESET_CYCLES = 48;
  localparam int APB_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 100;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  always #0.37035 clk = ~clk;

  always #5 apb_pclk = ~apb_pclk;

  // idle inputs, both resets unknown until they fall just after the start
  logic         rst_n;
  logic         apb_presetn;
  logic [5:0]   hit_ready;
  logic         track_valid;
  logic [127:0] track_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [9:0]   scan_out;

  am_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hit_valid   (6'b0),
    .hit_data    (192'b0),
    .hit_ready   (hit_ready),
    .track_valid (track_valid),
    .track_data  (track_data),
    .track_ready (1'b1),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (24'b0),
    .apb_pwdata  (32'b0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (10'b0),
    .scan_out    (scan_out)
  );

  int failures = 0;
  int misses [string];
  int first_miss [string];

  task automatic check(input string name, input logic [63:0] value, input int cycle, input bit must_be_low = 0);
    if ($isunknown(value) || (must_be_low && value != '0)) begin
      failures++;
      if (!misses.exists(name)) begin
        misses[name] = 0;
        first_miss[name] = cycle;
        $display("cycle %0d: %s = %b", cycle, name, value);
      end
      misses[name]++;
    end
  endtask

  // Resets of their minimum length, released apart. They fall at 0.1 ns rather than
  // start low, so that the asynchronous reset synchronizers see a falling edge.
  initial begin
    #0.1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
  end

  initial begin
    #0.1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    #0.1;
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
  end

  // hit_ready and track_valid fall with rst_n, so they are checked during the reset too
  initial begin
    int cycle;

    cycle = 0;
    #0.1;
    while (rst_n !== 1'b1) begin
      @(negedge clk);
      if (rst_n !== 1'b1) begin
        check("hit_ready in reset", 64'(hit_ready), cycle, 1);
        check("track_valid in reset", 64'(track_valid), cycle, 1);
      end
      cycle++;
    end

    // cycles counted from the later release
    wait (apb_presetn === 1'b1);
    for (int idle = 1; idle <= IDLE_CYCLES; idle++) begin
      @(negedge clk);
      check("hit_ready", 64'(hit_ready), idle);
      check("track_valid", 64'(track_valid), idle);
      check("apb_pready", 64'(apb_pready), idle);
      check("apb_pslverr", 64'(apb_pslverr), idle);
      // scan_out is left out: it shows the last register of each chain, a data
      // register that no reset clears, and the interface leaves it undefined outside shift.
    end

    foreach (misses[name]) begin
      $display("%s: FAIL in %0d cycles, first cycle %0d", name, misses[name], first_miss[name]);
    end
    if (failures != 0) begin
      $error("engine reset check: %0d unknown or wrong control outputs", failures);
    end else begin
      $display("engine reset check: PASS, control outputs known for %0d cycles after reset", IDLE_CYCLES);
    end
    $finish;
  end

endmodule
