// Small register queue with the head word readable in the same cycle
module fitter_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH+1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH-1:0]        occupied;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0]        entry_clk;

  // Every free entry loads push_data in every cycle, so the tail holds the word in
  // the cycle it is pushed. The load enables are then registers of their own and do
  // not wait for the push decision. A push into a full queue is never made.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (!occupied[index]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      entries[index] <= push_data;
    end
  end

  // pointers, occupancy and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      occupied <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
      for (int index = 0; index < DEPTH; index++) begin
        if (push && write_pointer == POINTER_BITS'(index)) begin
          occupied[index] <= 1'b1;
        end else if (pop && read_pointer == POINTER_BITS'(index)) begin
          occupied[index] <= 1'b0;
        end
      end
    end
  end

  assign head = entries[read_pointer];
  assign empty = count == '0;
  assign full = count == COUNT_BITS'(DEPTH);

  // The checks run from a reset with scan_en low until the next shift, since a shift
  // leaves the registers with arbitrary values until the next reset.
`ifndef SYNTHESIS
  logic reset_acted;

  initial begin
    reset_acted = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_acted <= 1'b0;
    end else if (!rst_n) begin
      reset_acted <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_acted && !scan_en) begin
      assert (!(push && full)) else $error("push into a full queue");
      assert (!(pop && empty)) else $error("pop from an empty queue");
    end
  end
`endif

endmodule
