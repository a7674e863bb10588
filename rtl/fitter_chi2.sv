// Chi-square of the constraint term, min(floor(t*t / 256), 65535), four cycles after t.
// Any |t| of 4096 or more saturates, so only a 12-bit square is built, from 6-bit halves,
// and each 6x6 product from two 6x3 products a cycle earlier.
module fitter_chi2 (
  input  logic        clk,
  input  logic [15:0] term,
  output logic [15:0] chi2
);

  logic [15:0] magnitude;
  logic [11:0] low_magnitude;
  logic        saturated;
  logic [8:0]  high_high;
  logic [8:0]  high_low;
  logic [8:0]  cross_high;
  logic [8:0]  cross_low;
  logic [8:0]  low_high;
  logic [8:0]  low_low;
  logic        saturated_part;
  logic [11:0] high_square;
  logic [11:0] cross_product;
  logic [11:0] low_square;
  logic        saturated_product;
  logic [23:0] square;
  logic        unused_square;

  assign magnitude = term[15] ? 16'(-term) : term;

  // magnitude
  always_ff @(posedge clk) begin
    low_magnitude <= magnitude[11:0];
    saturated <= magnitude[15:12] != 4'd0;
  end

  // 6x3 parts
  always_ff @(posedge clk) begin
    high_high <= low_magnitude[11:6] * low_magnitude[11:9];
    high_low <= low_magnitude[11:6] * low_magnitude[8:6];
    cross_high <= low_magnitude[11:6] * low_magnitude[5:3];
    cross_low <= low_magnitude[11:6] * low_magnitude[2:0];
    low_high <= low_magnitude[5:0] * low_magnitude[5:3];
    low_low <= low_magnitude[5:0] * low_magnitude[2:0];
    saturated_part <= saturated;
  end

  // partial squares
  always_ff @(posedge clk) begin
    high_square <= {high_high, 3'd0} + 12'(high_low);
    cross_product <= {cross_high, 3'd0} + 12'(cross_low);
    low_square <= {low_high, 3'd0} + 12'(low_low);
    saturated_product <= saturated_part;
  end

  assign square = {high_square, 12'd0} + {5'd0, cross_product, 7'd0} + {12'd0, low_square};

  assign unused_square = ^square[7:0];

  // scale and clamp
  always_ff @(posedge clk) begin
    if (saturated_product) begin
      chi2 <= 16'hffff;
    end else begin
      chi2 <= square[23:8];
    end
  end

endmodule
