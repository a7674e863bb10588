// Round-robin arbiter of the road merge; passes only words of the fitter's parity,
// with a copy of that parity for each input
module merge_arbiter #(
  parameter int INPUTS = 4,
  parameter int WIDTH = 80,
  parameter int PARITY_BIT = 78
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic [INPUTS-1:0]       current_parity,

  input  logic [INPUTS-1:0]       in_valid,
  input  logic [INPUTS*WIDTH-1:0] in_data,
  output logic [INPUTS-1:0]       in_ready,

  output logic                    out_valid,
  output logic [WIDTH-1:0]        out_data,
  input  logic                    out_ready
);

  localparam int INDEX_BITS = $clog2(INPUTS);

  logic [INPUTS-1:0]     request;
  logic [INPUTS-1:0]     grant;
  logic [INDEX_BITS-1:0] last_grant;
  logic [INDEX_BITS-1:0] grant_index;

  always_comb begin
    for (int index = 0; index < INPUTS; index++) begin
      request[index] = in_valid[index] && (in_data[WIDTH*index+PARITY_BIT] == current_parity[index]);
    end
  end

  // rotate priority past the last grant
  always_comb begin
    logic [INDEX_BITS-1:0] candidate;
    logic                  found;
    grant = '0;
    grant_index = last_grant;
    found = 1'b0;
    for (int offset = 1; offset <= INPUTS; offset++) begin
      candidate = last_grant + INDEX_BITS'(offset);
      if (!found && request[candidate]) begin
        grant[candidate] = 1'b1;
        grant_index = candidate;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    out_data = '0;
    for (int index = 0; index < INPUTS; index++) begin
      if (grant[index]) begin
        out_data = out_data | in_data[WIDTH*index +: WIDTH];
      end
    end
  end

  assign out_valid = |request;
  assign in_ready = grant & {INPUTS{out_ready}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_grant <= '0;
    end else if (out_valid && out_ready) begin
      last_grant <= grant_index;
    end
  end

endmodule
