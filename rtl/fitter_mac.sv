// Six multiply-accumulates of one constants row, saturated to 16 bits.
// The row and its coordinates are registered first, then each 16x16 product is formed as
// two 16x8 halves, the halves are summed in pairs of layers, and the last stage adds the
// offset. The value appears four cycles after the row is on the memory's read data.
module fitter_mac (
  input  logic         clk,
  input  logic [127:0] row,
  input  logic [95:0]  coordinate,
  output logic [15:0]  value
);

  logic [5:0][15:0]        coefficient;
  logic [15:0]             offset_row;
  logic [5:0][15:0]        coordinate_row;
  logic [5:0][23:0]        product_low;
  logic [5:0][23:0]        product_high;
  logic [15:0]             offset_product;
  logic [2:0][33:0]        pair_sum;
  logic [15:0]             offset_pair;
  logic signed [35:0]      accumulator;
  logic                    unused_bits;

  assign unused_bits = ^{row[127:112], accumulator[15:0]};

  // row and coordinates off the memory
  always_ff @(posedge clk) begin
    coefficient <= row[95:0];
    offset_row <= row[111:96];
    coordinate_row <= coordinate;
  end

  // coefficient times coordinate bytes
  always_ff @(posedge clk) begin
    for (int l = 0; l < 6; l++) begin
      product_low[l] <= 24'($signed(coefficient[l]) * $signed({1'b0, coordinate_row[l][7:0]}));
      product_high[l] <= 24'($signed(coefficient[l]) * $signed({1'b0, coordinate_row[l][15:8]}));
    end
    offset_product <= offset_row;
  end

  // products summed in layer pairs
  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      pair_sum[j] <= 34'($signed(product_low[2*j]))
                   + 34'($signed({product_high[2*j], 8'd0}))
                   + 34'($signed(product_low[2*j+1]))
                   + 34'($signed({product_high[2*j+1], 8'd0}));
    end
    offset_pair <= offset_product;
  end

  // offset and the three pairs
  always_ff @(posedge clk) begin
    accumulator <= 36'($signed({offset_pair, 16'd0}))
                 + 36'($signed(pair_sum[0]))
                 + 36'($signed(pair_sum[1]))
                 + 36'($signed(pair_sum[2]));
  end

  // floor of acc / 2^16, saturated
  always_comb begin
    if (accumulator[35:31] == 5'b00000 || accumulator[35:31] == 5'b11111) begin
      value = accumulator[31:16];
    end else if (accumulator[35]) begin
      value = 16'h8000;
    end else begin
      value = 16'h7fff;
    end
  end

endmodule
