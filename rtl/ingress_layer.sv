// Ingress buffer of one layer: two hit words with a registered hit_ready
module ingress_layer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,
  input  logic        enable,

  // link side
  input  logic        hit_valid,
  input  logic [31:0] hit_data,
  output logic        hit_ready,

  // head word, removed by pop
  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        pop
);

  logic [31:0] tail_data;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        ready;

  // The ready register holds its power-up value until the first clock edge of
  // the reset, so a port reset, which asserts at once, masks it.
  assign hit_ready = ready && port_reset_n;
  assign push = hit_valid && hit_ready;
  assign head_valid = count != 2'd0;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // occupancy and ready
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
      ready <= 1'b0;
    end else begin
      count <= count_next;
      ready <= enable && (count_next != 2'd2);
    end
  end

  // words
  always_ff @(posedge clk) begin
    if (push && (count_next == 2'd1) && (pop || (count == 2'd0))) begin
      head_data <= hit_data;
    end else if (pop && (count == 2'd2)) begin
      head_data <= tail_data;
    end
    if (push && (count_next == 2'd2 || (pop && count == 2'd2))) begin
      tail_data <= hit_data;
    end
  end

endmodule
