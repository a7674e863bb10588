// Configuration master, core side of the APB crossing. It takes one request at
// a time, checks it against the address map and the enable rules, and either
// answers from the engine registers at once or sends one command up the
// configuration bus and waits for its read data. CTRL.clear runs as a separate
// sequence: one clear command to every tile and a clear of the fitter's
// constants, after which tile and constants accesses may proceed again. A
// code-14 write clears tiles too, so bus commands wait out the clear timer after
// either kind of clear.
module config_master
  import am_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_n,

  // crossing from the APB slave
  input  logic        request,
  input  logic        request_write,
  input  logic [21:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  // engine registers
  input  logic        enable,
  output logic        register_write,
  output logic [2:0]  register_index,
  output logic [15:0] register_wdata,
  input  logic [31:0] register_rdata,
  output logic        clear_active,

  // configuration bus
  output logic        command_valid,
  output logic [8:0]  command_select,
  output logic        command_write,
  output logic [13:0] command_address,
  output logic [31:0] command_wdata,
  output logic        command_clear,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  input  logic        clear_busy
);

  // Longest tile clear plus the bus to the top row, with margin.
  localparam logic [8:0] CLEAR_CYCLES = 9'd280;
  localparam logic [3:0] COMMAND_GAP = 4'd8;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    COMMAND,
    WAIT_READ,
    RESPOND,
    HOLD
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        abandoned;
  logic        access_write;
  logic [21:0] access_address;
  logic [31:0] access_wdata;

  logic        is_register;
  logic        is_constants;
  logic        is_tile;
  logic        is_status;
  logic        access_error;
  logic        start_clear;
  logic        tile_clear;

  logic [3:0]  command_gap;
  logic [9:0]  read_timer;
  logic        issue;
  logic        access_issue;
  logic        clear_pending;
  logic [8:0]  clear_timer;
  logic        access_clk;
  logic        response_clk;
  logic        clear_timer_clk;

  sync_cell u_request_sync (
    .clk     (clk),
    .data_in (request),
    .data_out(request_sync)
  );

  // address map
  assign is_register = access_address[21:3] == 19'd0;
  assign is_constants = access_address[21:10] == 12'h001;
  assign is_tile = access_address[21] && (access_address[19:17] == 3'd0);
  assign is_status = access_address[13:10] == CFG_MEM_STATUS;

  always_comb begin
    access_error = 1'b0;
    if (is_register) begin
      if (access_write && access_address[2:1] != 2'd0) begin
        access_error = 1'b1;
      end
      if (access_write && enable && access_address[2:0] == 3'd1) begin
        access_error = 1'b1;
      end
      if (access_write && enable && access_address[2:0] == 3'd0 && access_wdata[1]) begin
        access_error = 1'b1;
      end
    end else if (is_constants) begin
      access_error = enable;
    end else if (is_tile) begin
      if (is_status) begin
        access_error = access_write;
      end else begin
        access_error = enable;
      end
    end else begin
      access_error = 1'b1;
    end
  end

  assign register_index = access_address[2:0];
  assign register_wdata = access_wdata[15:0];
  assign register_write = (state == DECODE) && is_register && access_write && !access_error;
  assign start_clear = register_write && (register_index == 3'd0) && access_wdata[1] && !clear_active;

  // command to the bus
  assign access_issue = (command_gap == 4'd0) && (state == COMMAND) && !clear_active && clear_timer == 9'd0;
  assign tile_clear = access_issue && access_write && is_tile && access_address[13:10] == CFG_MEM_CLEAR;
  assign issue = access_issue || ((command_gap == 4'd0) && clear_pending);
  assign command_valid = issue;
  assign command_clear = (command_gap == 4'd0) && clear_pending;
  assign command_write = clear_pending || access_write;
  assign command_wdata = access_wdata;

  always_comb begin
    command_select = 9'd0;
    command_address = access_address[13:0];
    if (clear_pending) begin
      command_select = 9'h0FF;
      command_address = {CFG_MEM_CLEAR, 10'd0};
    end else if (is_constants) begin
      command_select = 9'h100;
    end else if (access_write && access_address[20]) begin
      command_select = 9'h0FF;
    end else if (!access_address[20]) begin
      command_select[{1'b0, access_address[16:14]}] = 1'b1;
    end else begin
      command_select[0] = 1'b1;
    end
  end

  // request sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      if (!request_sync && state != IDLE && state != HOLD) begin
        abandoned <= 1'b1;
      end

      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (request_sync && !acknowledge) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (is_register || access_error) begin
            state <= RESPOND;
          end else begin
            state <= COMMAND;
          end
        end

        COMMAND: begin
          if (access_issue && access_write) begin
            state <= RESPOND;
          end else if (access_issue) begin
            state <= WAIT_READ;
          end
        end

        WAIT_READ: begin
          if (read_valid || read_timer == 10'd0) begin
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (abandoned || !request_sync) begin
            state <= IDLE;
          end else begin
            state <= HOLD;
            acknowledge <= 1'b1;
          end
        end

        default: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Fields are taken once the synchronized request is seen, which the slave
  // holds stable for as long as the request is up.
  clock_gate u_access_gate (
    .clk        (clk),
    .enable     (state == IDLE),
    .test_enable(scan_en),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= request_write;
    access_address <= request_address;
    access_wdata <= request_wdata;
  end

  // Response, held while the acknowledge is up. It has no reset: a core reset
  // drops the acknowledge at once, and the APB side may still take the response
  // in the next two apb_pclk edges.
  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (state == DECODE
              || state == COMMAND
              || (state == WAIT_READ && (read_valid || read_timer == 10'd0))),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    case (state)
      DECODE: begin
        response_error <= access_error;
        response_rdata <= (access_error || access_write) ? 32'd0 : register_rdata;
      end
      COMMAND: begin
        response_rdata <= '0;
      end
      WAIT_READ: begin
        if (read_valid) begin
          response_rdata <= read_data;
        end else if (read_timer == 10'd0) begin
          response_error <= 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // read time-out and command spacing
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_gap <= '0;
      read_timer <= '0;
    end else begin
      if (issue) begin
        command_gap <= COMMAND_GAP;
      end else if (command_gap != 4'd0) begin
        command_gap <= command_gap - 4'd1;
      end
      if (state != WAIT_READ) begin
        read_timer <= '1;
      end else if (read_timer != 10'd0) begin
        read_timer <= read_timer - 10'd1;
      end
    end
  end

  // clear timer, loaded on a reset, a clear command to the tiles or a count
  clock_gate u_clear_timer_gate (
    .clk        (clk),
    .enable     (!reset_n || command_clear || tile_clear || clear_timer != 9'd0),
    .test_enable(scan_en),
    .gated_clk  (clear_timer_clk)
  );

  always_ff @(posedge clear_timer_clk) begin
    if (!reset_n) begin
      clear_timer <= '0;
    end else if (command_clear || tile_clear) begin
      clear_timer <= CLEAR_CYCLES;
    end else begin
      clear_timer <= clear_timer - 9'd1;
    end
  end

  // clear sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_active <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      if (start_clear) begin
        clear_active <= 1'b1;
        clear_pending <= 1'b1;
      end
      if (command_clear) begin
        clear_pending <= 1'b0;
      end
      if (clear_active && !clear_pending && clear_timer == 9'd0 && !clear_busy) begin
        clear_active <= 1'b0;
      end
    end
  end

endmodule
