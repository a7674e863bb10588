// APB slave. Each transfer is handed to the core by one four-phase request and
// acknowledge. Address, data and direction are held while the request is up,
// and the core holds its response while the acknowledge is up. After a reset
// of this side no request starts until the core has dropped its acknowledge.
module apb_slave (
  input  logic        apb_pclk,
  input  logic        reset_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [23:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // crossing to the core
  output logic        request,
  output logic        request_write,
  output logic [21:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    DONE
  } state_t;

  state_t state;
  logic   ready;
  logic   acknowledge_sync;
  logic   unused_byte_address;

  assign unused_byte_address = ^apb_paddr[1:0];

  sync_cell u_acknowledge_sync (
    .clk     (apb_pclk),
    .data_in (acknowledge),
    .data_out(acknowledge_sync)
  );

  // masked by the reset until the register has seen a clock edge
  assign apb_pready = ready && reset_n;

  always_ff @(posedge apb_pclk) begin
    if (!reset_n) begin
      state <= IDLE;
      request <= 1'b0;
      ready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel && !acknowledge_sync) begin
            state <= WAIT_ACK;
            request <= 1'b1;
          end
        end

        WAIT_ACK: begin
          if (acknowledge_sync && apb_psel && apb_penable) begin
            state <= DONE;
            request <= 1'b0;
            ready <= 1'b1;
            apb_prdata <= response_rdata;
            apb_pslverr <= response_error;
          end
        end

        default: begin
          state <= IDLE;
          ready <= 1'b0;
          apb_prdata <= '0;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

  // request fields, stable while the request is up
  always_ff @(posedge apb_pclk) begin
    if (state == IDLE) begin
      request_write <= apb_pwrite;
      request_address <= apb_paddr[23:2];
      request_wdata <= apb_pwdata;
    end
  end

endmodule
