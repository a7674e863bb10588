// Configuration port. Commands are registered at the pins, decoded into the access
// registers in the next cycle, and the memories take the access from their own input
// registers one cycle later, ahead of any traffic. Read data comes back five cycles
// after the command, and the clear command writes zeros to all ten memories, one row
// a cycle.
module tile_config
  import am_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset,
  input  logic                  port_reset,

  // command port
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [13:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_rvalid,
  output logic [31:0]           cfg_rdata,

  // memory access: bin tables 0 to 5, definitions 6 to 9
  output logic                  busy,
  output logic [9:0]            memory_select,
  output logic                  memory_write,
  output logic [7:0]            memory_row,
  output logic [127:0]          memory_data,
  input  logic [9:0][127:0]     memory_read_data,

  // status events
  input  logic [BANKS-1:0]      dropped,
  input  logic                  road_sent
);

  // command register
  logic        command_valid;
  logic        command_write;
  logic [3:0]  command_memory;
  logic [7:0]  command_row;
  logic [1:0]  command_word;
  logic [31:0] command_data;

  // The command register follows the reset pin rather than the reset register, so a
  // command in the first cycle after reset is taken.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_write <= cfg_write;
    command_memory <= cfg_addr[13:10];
    command_row <= cfg_addr[9:2];
    command_word <= cfg_addr[1:0];
    command_data <= cfg_wdata;
  end

  // decode
  logic       memory_known;
  logic       row_write;
  logic       row_read;
  logic       stage_write;
  logic       clear_start;
  logic [9:0] memory_decoded;

  assign memory_known = command_memory < CFG_MEM_DEF0 + 4'd4;
  assign stage_write = command_valid && command_write && memory_known && command_word != 2'd3;
  assign row_write = command_valid && command_write && memory_known && command_word == 2'd3;
  assign row_read = command_valid && !command_write && memory_known;
  assign clear_start = command_valid && command_write && command_memory == CFG_MEM_CLEAR;
  assign memory_decoded = memory_known ? 10'(1) << command_memory : '0;

  // Staging register, a gate per word. It has no reset, so that a row write
  // executed again after a core reset still finds the words staged before it.
  logic [95:0] staging;

  for (genvar w = 0; w < 3; w++) begin : g_staging
    logic staging_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_write && command_word == 2'(w)),
      .test_enable (scan_en),
      .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      staging[32*w +: 32] <= command_data;
    end
  end

  // clear of all ten memories
  logic       clearing;
  logic [7:0] clear_row;
  logic       clear_clk;

  clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (reset || clearing || clear_start),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (reset) begin
      clearing <= 1'b0;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      clearing <= clear_row != 8'hff;
    end else begin
      clearing <= 1'b1;
      clear_row <= '0;
    end
  end

  // Memory access. The lookups and the road port give the memories up in every cycle
  // where busy is set, because the access registers hold a command's access then.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      memory_select <= '0;
      memory_write <= 1'b0;
    end else if (clearing) begin
      busy <= 1'b1;
      memory_select <= '1;
      memory_write <= 1'b1;
    end else begin
      busy <= row_write || row_read;
      memory_select <= (row_write || row_read) ? memory_decoded : '0;
      memory_write <= row_write;
    end
  end

  always_ff @(posedge clk) begin
    memory_row <= clearing ? clear_row : command_row;
  end

  // The row to write is one register that drives the data pins of all ten memories. It
  // is loaded two cycles before the memories take it and then holds until the next
  // command, and the constraints give these pins two cycles.
  logic row_data_clk;

  clock_gate u_row_data_gate (
    .clk         (clk),
    .enable      (clear_start || row_write),
    .test_enable (scan_en),
    .gated_clk   (row_data_clk)
  );

  always_ff @(posedge row_data_clk) begin
    memory_data <= clear_start ? '0 : {command_data, staging};
  end

  // The memories take a write one cycle after memory_write, from their own enable
  // registers. The two-cycle constraint on the data pins holds only if the row register
  // has not changed since the cycle before. That constraint belongs to the functional
  // mode, so the check runs only from a reset with scan_en low until the next shift.
  // Before the reset, after power-up or a shift, the registers hold arbitrary values,
  // and at the top the reset pipeline reaches the tile a few cycles after the reset pin.
`ifndef SYNTHESIS
  logic reset_acted;

  initial begin
    reset_acted = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_acted <= 1'b0;
    end else if (reset) begin
      reset_acted <= 1'b1;
    end
  end

  write_data_settled: assert property (@(posedge clk) disable iff (reset || !reset_acted || scan_en)
    $past(memory_write) |-> $stable(memory_data))
    else $error("tile configuration: write data changed one cycle before a memory write");
`endif

  // status registers
  logic [31:0] dropped_count;
  logic [31:0] sent_count;
  logic [BANKS-1:0] dropped_delayed;
  logic [2:0]  dropped_now;
  logic [32:0] dropped_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_delayed <= '0;
    end else begin
      dropped_delayed <= dropped;
    end
  end

  always_comb begin
    dropped_now = '0;
    for (int b = 0; b < BANKS; b++) begin
      dropped_now = dropped_now + 3'(dropped_delayed[b]);
    end
  end

  assign dropped_sum = {1'b0, dropped_count} + 33'(dropped_now);

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_count <= '0;
      sent_count <= '0;
    end else begin
      dropped_count <= dropped_sum[32] ? 32'hffff_ffff : dropped_sum[31:0];
      sent_count <= sent_count + 32'(road_sent);
    end
  end

  // read response, in step with the access through the memories' input registers
  logic                  pending_valid;
  logic                  pending_memory;
  logic [3:0]            pending_source;
  logic [1:0]            pending_word;
  logic [31:0]           pending_status;
  logic                  waiting_valid;
  logic                  waiting_memory;
  logic [3:0]            waiting_source;
  logic [1:0]            waiting_word;
  logic [31:0]           waiting_status;
  logic                  response_valid;
  logic [9:0][3:0]       response_pick;
  logic [31:0]           response_status;
  logic [31:0]           response_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      waiting_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      pending_valid <= command_valid && !command_write;
      waiting_valid <= pending_valid;
      response_valid <= waiting_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_memory <= memory_known;
    pending_source <= command_memory;
    pending_word <= command_word;
    pending_status <= '0;
    if (command_memory == CFG_MEM_STATUS && command_word == 2'd0) begin
      if (command_row == 8'd0) begin
        pending_status <= dropped_count;
      end else if (command_row == 8'd1) begin
        pending_status <= sent_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    waiting_memory <= pending_memory;
    waiting_source <= pending_source;
    waiting_word <= pending_word;
    waiting_status <= pending_status;
  end

  // The word to return is picked by a one-hot register, so the read data pass an
  // AND-OR tree alone.
  always_ff @(posedge clk) begin
    response_status <= waiting_status;
    for (int m = 0; m < 10; m++) begin
      for (int w = 0; w < 4; w++) begin
        response_pick[m][w] <= waiting_memory && waiting_source == 4'(m) && waiting_word == 2'(w);
      end
    end
  end

  always_comb begin
    response_data = response_status;
    for (int m = 0; m < 10; m++) begin
      for (int w = 0; w < 4; w++) begin
        response_data = response_data | ({32{response_pick[m][w]}} & memory_read_data[m][32*w +: 32]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= response_valid;
      cfg_rdata <= response_valid ? response_data : '0;
    end
  end

endmodule
