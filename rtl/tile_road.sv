// Road port. A round-robin arbiter takes roads of the oldest unfinished event from the
// four bank queues, reads each road's definition on the way, and sends the event's last
// word once every bank has passed it and its roads are out. Words wait in a four-entry
// output queue whose head drives the port, so only that queue sees road_ready.
module tile_road
  import am_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // bank road queues
  input  logic [BANKS-1:0]            bank_valid,
  input  logic [BANKS-1:0][8:0]       bank_id,
  input  logic [BANKS-1:0][5:0]       bank_mask,
  input  logic [BANKS-1:0]            bank_parity,
  input  logic [BANKS-1:0]            bank_passed,
  output logic [BANKS-1:0]            bank_pop,
  output logic [15:0]                 oldest,

  // configuration access to the definition memories
  input  logic                        config_busy,
  input  logic [BANKS-1:0]            config_select,
  input  logic                        config_write,
  input  logic [7:0]                  config_row,
  input  logic [127:0]                config_data,
  output logic [BANKS-1:0][127:0]     definition_data,

  // road port
  output logic                        road_valid,
  output logic                        road_last,
  output logic                        road_parity,
  output logic [ID_BITS-1:0]          road_pattern,
  output logic [5:0]                  road_mask,
  output logic [DEF_BITS-1:0]         road_definition,
  input  logic                        road_ready,
  output logic                        road_sent
);

  localparam int WORD_BITS = 2 + ID_BITS + 6 + DEF_BITS;

  logic [3:0]  queue_occupied;
  logic [3:0]  queue_occupied_next;
  logic        space;
  logic        send_last;
  logic        last_ready;
  logic        read_valid;
  logic        read_last;
  logic        read_parity;
  logic [ID_BITS-1:0] read_pattern;
  logic [5:0]  read_mask;
  logic [1:0]  read_bank;
  logic        fetch_valid;
  logic        fetch_last;
  logic        fetch_parity;
  logic [ID_BITS-1:0] fetch_pattern;
  logic [5:0]  fetch_mask;
  logic [1:0]  fetch_bank;
  logic [BANKS-1:0] grant;
  logic [WORD_BITS-1:0] read_word;
  logic [WORD_BITS-1:0] port_word;
  logic        port_valid;

  // Two words may be on their way through the definition read, so a new one starts
  // only while the output queue and the read hold three words at most.
  assign space = 3'(queue_occupied[0]) + 3'(queue_occupied[1]) + 3'(queue_occupied[2]) + 3'(queue_occupied[3])
    + 3'(read_valid) + 3'(fetch_valid) <= 3'd3;

  tile_arbiter #(
    .WIDTH (BANKS)
  ) u_arbiter (
    .clk           (clk),
    .reset         (reset),
    .enable        (space && !config_busy),
    .request       (bank_valid),
    .request_other ('0),
    .use_other     (1'b0),
    .grant         (grant)
  );

  assign bank_pop = grant;

  // Once every bank has passed the oldest event and none holds a road of it, that stays
  // so, which lets the decision wait in a register for a cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_ready <= 1'b0;
    end else begin
      last_ready <= (&bank_passed) && !(|bank_valid) && !send_last;
    end
  end

  assign send_last = last_ready && space;

  always_ff @(posedge clk) begin
    if (reset) begin
      oldest <= '0;
    end else if (send_last) begin
      oldest <= oldest + 1'b1;
    end
  end

  // granted word
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= (|grant) || send_last;
    end
  end

  always_ff @(posedge clk) begin
    read_last <= send_last;
    read_parity <= oldest[0];
    read_pattern <= '0;
    read_mask <= '0;
    read_bank <= '0;
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b]) begin
        read_parity <= bank_parity[b];
        read_pattern <= {bank_id[b], 2'(b)};
        read_mask <= bank_mask[b];
        read_bank <= 2'(b);
      end
    end
  end

  // definition memories, their inputs registered
  logic [BANKS-1:0]      definition_enable;
  logic [BANKS-1:0]      definition_write;
  logic [BANKS-1:0][7:0] definition_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      definition_enable <= '0;
      definition_write <= '0;
    end else begin
      definition_enable <= config_select | grant;
      definition_write <= config_select & {BANKS{config_write}};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      definition_address[b] <= config_select[b] ? config_row : bank_id[b][8:1];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_definition
    sram_256x128 u_definition (
      .clk        (clk),
      .enable     (definition_enable[b]),
      .write      (definition_write[b]),
      .address    (definition_address[b]),
      .write_data (config_data),
      .read_data  (definition_data[b])
    );
  end

  // word in the read
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_last <= read_last;
    fetch_parity <= read_parity;
    fetch_pattern <= read_pattern;
    fetch_mask <= read_mask;
    fetch_bank <= read_bank;
  end

  logic [127:0] definition_row;
  logic [63:0]  definition;

  assign definition_row = definition_data[fetch_bank];
  assign definition = fetch_pattern[2] ? definition_row[127:64] : definition_row[63:0];
  assign read_word = {fetch_last, fetch_parity, fetch_pattern, fetch_mask, fetch_last ? 64'h0 : definition};

  // output queue
  tile_queue #(
    .DEPTH (4),
    .WIDTH (WORD_BITS)
  ) u_output (
    .clk           (clk),
    .reset         (reset),
    .push          (fetch_valid),
    .push_data     (read_word),
    .pop           (road_ready),
    .head_valid    (port_valid),
    .head_data     (port_word),
    .occupied      (queue_occupied),
    .occupied_next (queue_occupied_next)
  );

  assign road_valid = port_valid;
  // The head entry has no reset, so the marker is qualified by the head's valid bit.
  assign road_last = port_valid && port_word[WORD_BITS-1];
  assign road_parity = port_word[WORD_BITS-2];
  assign road_pattern = port_word[WORD_BITS-3 -: ID_BITS];
  assign road_mask = port_word[DEF_BITS +: 6];
  assign road_definition = port_word[DEF_BITS-1:0];

  // roads sent, counted a cycle late so that road_ready only meets the output queue
  always_ff @(posedge clk) begin
    if (reset) begin
      road_sent <= 1'b0;
    end else begin
      road_sent <= port_valid && road_ready && !road_last;
    end
  end

  logic unused_queue;
  assign unused_queue = ^queue_occupied_next;

endmodule
