// Chi-square of the constraint term, min(floor(t*t / 256), 65535), three cycles after t.
// Any |t| of 4096 or more saturates, so only a 12-bit square is built, from 6-bit halves.
module fitter_chi2 (
  input  logic        clk,
  input  logic [15:0] term,
  output logic [15:0] chi2
);

  logic [15:0] magnitude;
  logic [11:0] low_magnitude;
  logic        saturated;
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

  // partial squares
  always_ff @(posedge clk) begin
    high_square <= low_magnitude[11:6] * low_magnitude[11:6];
    cross_product <= low_magnitude[11:6] * low_magnitude[5:0];
    low_square <= low_magnitude[5:0] * low_magnitude[5:0];
    saturated_product <= saturated;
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
