// Two-word skid buffer with a registered ready
module skid_buffer #(
  parameter int WIDTH = 8,
  parameter int SELECT_COPIES = 1
) (
  input  logic             clk,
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

endmodule
