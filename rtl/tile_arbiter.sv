// Round-robin arbiter: the request after the last grant wins. A second request vector
// can be chosen late, because both are arbitrated in parallel.
module tile_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] request_other,
  input  logic             use_other,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] pick;
  logic [WIDTH-1:0] pick_other;

  function automatic logic [WIDTH-1:0] first_after(input logic [WIDTH-1:0] candidates, input logic [WIDTH-1:0] above);
    logic [WIDTH-1:0] masked;
    logic [WIDTH-1:0] order;
    masked = candidates & above;
    order = (|masked) ? masked : candidates;
    return order & ~(order - 1'b1);
  endfunction

  assign pick = first_after(request, above_last);
  assign pick_other = first_after(request_other, above_last);
  assign grant = enable ? (use_other ? pick_other : pick) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      above_last <= '1;
    end else if (|grant) begin
      above_last <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
