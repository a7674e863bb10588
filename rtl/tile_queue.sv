// Shifting queue: the head always sits in entry 0, so it comes straight from a register
module tile_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [DEPTH-1:0] occupied,
  output logic [DEPTH-1:0] occupied_next
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] last_filled;
  logic             take_pop;
  logic             take_push;

  assign take_pop = pop && filled[0];
  assign take_push = push && (!filled[DEPTH-1] || take_pop);

  // write positions
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        first_free[i] = !filled[i];
      end else begin
        first_free[i] = filled[i-1] && !filled[i];
      end
      if (i == DEPTH - 1) begin
        last_filled[i] = filled[i];
      end else begin
        last_filled[i] = filled[i] && !filled[i+1];
      end
    end
  end

  // fill state
  always_comb begin
    occupied_next = filled;
    if (take_pop && !take_push) begin
      occupied_next = filled >> 1;
    end else if (take_push && !take_pop) begin
      occupied_next = filled | first_free;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      filled <= '0;
    end else begin
      filled <= occupied_next;
    end
  end

  // entries, one clock gate each
  logic [WIDTH-1:0] entry_next [DEPTH];
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_clk;

  // A pop shifts every entry below the last one, whether it is filled or not
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1) begin
        entry_load[i] = take_push && (take_pop ? last_filled[i] : first_free[i]);
        entry_next[i] = push_data;
      end else begin
        entry_load[i] = take_pop || (take_push && first_free[i]);
        entry_next[i] = (take_pop && !(take_push && last_filled[i])) ? entry[(i+1) % DEPTH] : push_data;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry[i] <= entry_next[i];
    end
  end

  assign head_valid = filled[0];
  assign head_data = entry[0];
  assign occupied = filled;

endmodule
