// Two-word skid buffer with a registered ready. GATED puts the data registers behind
// clock gates, so it is left off at the ports, which keep the free clock.
module skid_buffer #(
  parameter int WIDTH = 8,
  parameter int SELECT_COPIES = 1,
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int SLICE = (WIDTH + SELECT_COPIES - 1) / SELECT_COPIES;

  logic                     skid_valid;
  logic [SELECT_COPIES-1:0] skid_select;
  logic [WIDTH-1:0]         skid_data;
  logic                     in_take;
  logic                     out_free;

  assign in_ready = !skid_valid;
  assign in_take = in_valid && !skid_valid;
  assign out_free = out_ready || !out_valid;

  // valid bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || in_take;
        skid_valid <= 1'b0;
      end else if (in_take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Copies of skid_valid steer the data registers, one per slice of the word, so a
  // wide word does not hang on one register's buffer chain.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_select <= '0;
    end else begin
      if (out_free) begin
        skid_select <= '0;
      end else if (in_take) begin
        skid_select <= '1;
      end
    end
  end

  // Data is read only behind the valid bits. The skid register loads every
  // accepted word, so out_ready steers the output register alone.
  if (GATED) begin : g_gated
    logic                     out_clk;
    logic [SELECT_COPIES-1:0] skid_clk;

    // output word, loaded while the output is free
    clock_gate u_out_gate (
      .clk        (clk),
      .enable     (out_free),
      .test_enable(scan_en),
      .gated_clk  (out_clk)
    );

    always_ff @(posedge out_clk) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        out_data[bit_index] <= skid_select[bit_index / SLICE] ? skid_data[bit_index] : in_data[bit_index];
      end
    end

    // skid word, one gate per select copy, loaded on a valid word while the skid is empty
    for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_skid
      localparam int LOW = copy * SLICE;
      localparam int HIGH = (copy + 1) * SLICE < WIDTH ? (copy + 1) * SLICE : WIDTH;

      clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (in_valid && !skid_select[copy]),
        .test_enable(scan_en),
        .gated_clk  (skid_clk[copy])
      );

      always_ff @(posedge skid_clk[copy]) begin
        skid_data[HIGH-1:LOW] <= in_data[HIGH-1:LOW];
      end
    end
  end else begin : g_free
    logic unused_scan_en;

    assign unused_scan_en = scan_en;

    always_ff @(posedge clk) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (out_free) begin
          out_data[bit_index] <= skid_select[bit_index / SLICE] ? skid_data[bit_index] : in_data[bit_index];
        end
      end
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (in_valid && !skid_select[bit_index / SLICE]) begin
          skid_data[bit_index] <= in_data[bit_index];
        end
      end
    end
  end

endmodule
