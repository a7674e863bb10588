// Configuration port. Commands are registered at the pins and executed in the next
// cycle, ahead of any traffic on the memories. Read data comes back three cycles after
// the command, and the clear command writes zeros to all ten memories, one row a cycle.
module tile_config
  import am_pkg::*;
(
  input  logic                  clk,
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

  // The lookups and the road port wait while a command uses the memories. The flag is
  // decoded ahead of the command register, so that it leaves a register directly.
  logic command_access;

  // The command register follows the reset pin rather than the reset register, so a
  // command in the first cycle after reset is taken.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      command_valid <= 1'b0;
      command_access <= 1'b0;
    end else begin
      command_valid <= cfg_valid;
      command_access <= cfg_valid && cfg_addr[13:10] < CFG_MEM_DEF0 + 4'd4 && (!cfg_write || cfg_addr[1:0] == 2'd3);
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

  // staging register
  logic [95:0] staging;

  always_ff @(posedge clk) begin
    if (reset) begin
      staging <= '0;
    end else if (stage_write) begin
      staging[32*command_word +: 32] <= command_data;
    end
  end

  // clear of all ten memories
  logic       clearing;
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b0;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      clearing <= clear_row != 8'hff;
    end else if (clear_start) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end
  end

  // memory access
  always_comb begin
    if (clearing) begin
      memory_select = '1;
      memory_write = 1'b1;
      memory_row = clear_row;
      memory_data = '0;
    end else begin
      memory_select = (row_write || row_read) ? memory_decoded : '0;
      memory_write = row_write;
      memory_row = command_row;
      memory_data = {command_data, staging};
    end
  end

  assign busy = clearing || command_access;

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

  // read response
  logic        response_valid;
  logic        response_memory;
  logic [3:0]  response_source;
  logic [1:0]  response_word;
  logic [31:0] response_status;
  logic [31:0] response_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= command_valid && !command_write;
    end
  end

  always_ff @(posedge clk) begin
    response_memory <= memory_known;
    response_source <= command_memory;
    response_word <= command_word;
    response_status <= '0;
    if (command_memory == CFG_MEM_STATUS && command_word == 2'd0) begin
      if (command_row == 8'd0) begin
        response_status <= dropped_count;
      end else if (command_row == 8'd1) begin
        response_status <= sent_count;
      end
    end
  end

  always_comb begin
    response_data = response_status;
    for (int m = 0; m < 10; m++) begin
      if (response_memory && response_source == 4'(m)) begin
        response_data = memory_read_data[m][32*response_word +: 32];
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
