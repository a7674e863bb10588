// Six multiply-accumulates of one constants row, saturated to 16 bits.
// Every stage adds at most two operands, so each product is built from four 16x4
// nibble products, and the layer products and the offset are summed in a tree of
// two-input adders. The value is registered eight cycles after the row is on the
// memory's read data.
module fitter_mac (
  input  logic         clk,
  input  logic [127:0] row,
  input  logic [95:0]  coordinate,
  output logic [15:0]  value
);

  logic [5:0][15:0]        coefficient;
  logic [15:0]             offset_row;
  logic [5:0][15:0]        coordinate_row;
  logic [5:0][3:0][19:0]   nibble_product;
  logic [15:0]             offset_nibble;
  logic [5:0][23:0]        product_low;
  logic [5:0][23:0]        product_high;
  logic [15:0]             offset_half;
  logic [5:0][31:0]        product;
  logic [15:0]             offset_product;
  logic [2:0][32:0]        pair_sum;
  logic [15:0]             offset_pair;
  logic [33:0]             lower_sum;
  logic [35:0]             upper_sum;
  logic signed [35:0]      accumulator;
  logic                    unused_bits;

  assign unused_bits = ^{row[127:112], accumulator[15:0]};

  // row and coordinates off the memory
  always_ff @(posedge clk) begin
    coefficient <= row[95:0];
    offset_row <= row[111:96];
    coordinate_row <= coordinate;
  end

  // coefficient times coordinate nibbles
  always_ff @(posedge clk) begin
    for (int l = 0; l < 6; l++) begin
      for (int n = 0; n < 4; n++) begin
        nibble_product[l][n] <= 20'($signed(coefficient[l]) * $signed({1'b0, coordinate_row[l][4*n +: 4]}));
      end
    end
    offset_nibble <= offset_row;
  end

  // nibble pairs into byte products
  always_ff @(posedge clk) begin
    for (int l = 0; l < 6; l++) begin
      product_low[l] <= 24'($signed(nibble_product[l][0])) + 24'($signed({nibble_product[l][1], 4'd0}));
      product_high[l] <= 24'($signed(nibble_product[l][2])) + 24'($signed({nibble_product[l][3], 4'd0}));
    end
    offset_half <= offset_nibble;
  end

  // layer products
  always_ff @(posedge clk) begin
    for (int l = 0; l < 6; l++) begin
      product[l] <= 32'($signed(product_low[l])) + 32'($signed({product_high[l], 8'd0}));
    end
    offset_product <= offset_half;
  end

  // layer pairs
  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      pair_sum[j] <= 33'($signed(product[2*j])) + 33'($signed(product[2*j+1]));
    end
    offset_pair <= offset_product;
  end

  // pairs 0 and 1, and pair 2 with the offset
  always_ff @(posedge clk) begin
    lower_sum <= 34'($signed(pair_sum[0])) + 34'($signed(pair_sum[1]));
    upper_sum <= 36'($signed({offset_pair, 16'd0})) + 36'($signed(pair_sum[2]));
  end

  always_ff @(posedge clk) begin
    accumulator <= 36'($signed(lower_sum)) + 36'($signed(upper_sum));
  end

  // floor of acc / 2^16, saturated
  always_ff @(posedge clk) begin
    if (accumulator[35:31] == 5'b00000 || accumulator[35:31] == 5'b11111) begin
      value <= accumulator[31:16];
    end else if (accumulator[35]) begin
      value <= 16'h8000;
    end else begin
      value <= 16'h7fff;
    end
  end

endmodule
