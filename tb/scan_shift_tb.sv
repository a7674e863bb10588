// Scan shift testbench of a layout netlist, am_tile (ENGINE = 0) or am_engine (ENGINE = 1)
`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int ENGINE = 0
);

  localparam int CHAINS = ENGINE ? 10 : 1;
  localparam int EXTRA_BITS = 256;
  localparam int MAX_LENGTH = 65536;

  // shift mode: every clock at 10 ns
  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // design under test
  if (ENGINE) begin : g_engine
    logic [5:0]   hit_ready;
    logic         track_valid;
    logic [127:0] track_data;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;

    am_engine dut (
      .clk         (clk),
      .rst_n       (1'b1),
      .hit_valid   (6'b0),
      .hit_data    (192'b0),
      .hit_ready   (hit_ready),
      .track_valid (track_valid),
      .track_data  (track_data),
      .track_ready (1'b0),
      .apb_pclk    (clk),
      .apb_presetn (1'b1),
      .apb_psel    (1'b0),
      .apb_penable (1'b0),
      .apb_pwrite  (1'b0),
      .apb_paddr   (24'b0),
      .apb_pwdata  (32'b0),
      .apb_prdata  (apb_prdata),
      .apb_pready  (apb_pready),
      .apb_pslverr (apb_pslverr),
      .scan_en     (1'b1),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );
  end else begin : g_tile
    logic [5:0]  bc_stop;
    logic        road_valid;
    logic        road_last;
    logic        road_parity;
    logic [10:0] road_pattern;
    logic [5:0]  road_mask;
    logic [63:0] road_definition;
    logic        cfg_rvalid;
    logic [31:0] cfg_rdata;

    am_tile dut (
      .clk             (clk),
      .rst_n           (1'b1),
      .bc_lane         (84'b0),
      .bc_stop         (bc_stop),
      .road_valid      (road_valid),
      .road_last       (road_last),
      .road_parity     (road_parity),
      .road_pattern    (road_pattern),
      .road_mask       (road_mask),
      .road_definition (road_definition),
      .road_ready      (1'b0),
      .cfg_valid       (1'b0),
      .cfg_write       (1'b0),
      .cfg_addr        (14'b0),
      .cfg_wdata       (32'b0),
      .cfg_rvalid      (cfg_rvalid),
      .cfg_rdata       (cfg_rdata),
      .scan_en         (1'b1),
      .scan_in         (scan_in[0]),
      .scan_out        (scan_out[0])
    );
  end

  // expected chains, from the netlist trace
  int length [CHAINS];
  int invert [CHAINS];
  int seed = 1;
  int total_cycles = 0;

  initial begin
    int count;

    if (!$value$plusargs("chain_count=%d", count)) begin
      $fatal(1, "no +chain_count: the chain lengths must come from the netlist trace");
    end
    if (count != CHAINS) begin
      $fatal(1, "trace has %0d chains, the netlist's ports %0d", count, CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +chain_length_%0d", chain);
      end
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "no +chain_invert_%0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d: length %0d out of range", chain, length[chain]);
      end
      if (length[chain] + EXTRA_BITS > total_cycles) begin
        total_cycles = length[chain] + EXTRA_BITS;
      end
    end
    void'($value$plusargs("seed=%d", seed));
  end

  // One pseudo-random bit a chain and cycle. The output is sampled and the next bit
  // driven at each falling edge, so the bit driven in cycle n comes out in cycle n + length.
  logic pattern_bits [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int unknowns [CHAINS];

  initial begin
    bit [31:0] state;
    int passed;
    int failed;
    logic expected;

    #1;
    state = 32'(seed) | 32'h8000_0000;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_mismatch[chain] = -1;
      for (int bit_index = 0; bit_index < total_cycles; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern_bits[chain][bit_index] = state[0];
      end
    end

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern_bits[chain][cycle - length[chain]] ^ invert[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if ($isunknown(scan_out[chain])) begin
              unknowns[chain]++;
            end
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern_bits[chain][cycle];
      end
    end

    // one line a chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] >= EXTRA_BITS) begin
        passed++;
        $display("chain %0d: length %0d, %s, %0d bits checked, PASS", chain, length[chain],
                 invert[chain] ? "inverting" : "non-inverting", checked[chain]);
      end else begin
        failed++;
        $display("chain %0d: length %0d, %s, %0d bits checked, FAIL: %0d mismatches (%0d unknown), first at cycle %0d",
                 chain, length[chain], invert[chain] ? "inverting" : "non-inverting", checked[chain],
                 mismatches[chain], unknowns[chain], first_mismatch[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
