// Core reset carried up the spine, one register per tile row
module reset_pipeline #(
  parameter int STAGES = 4
) (
  input  logic              clk,
  input  logic              reset_in_n,
  output logic [STAGES-1:0] reset_out_n
);

  logic [STAGES-1:0] stage;

  // The stages are the reset itself, so they take no reset of their own.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], reset_in_n};
  end

  assign reset_out_n = stage;

endmodule
