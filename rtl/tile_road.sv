// Road port. A round-robin arbiter takes roads of the oldest unfinished event from the
// four bank queues, reads each road's definition on the way, and sends the event's last
// word once every bank has passed it and its roads are out. The port is driven by an
// output register with a skid register behind it, and road_ready only selects what the
// output register and the skid's valid bit load next.
module tile_road
  import am_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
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
  logic        port_last;
  logic        skid_valid;

  // Two words may be on their way through the definition read, so a new one starts
  // only while the output register, the skid register and the read hold one word at
  // most. A word then leaves every third cycle at best, which is far above the
  // fitter's rate of one road in six cycles over eight tiles.
  assign space = 3'(port_valid) + 3'(skid_valid) + 3'(read_valid) + 3'(fetch_valid) <= 3'd1;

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

  // oldest event, advanced by its last word
  logic oldest_clk;

  clock_gate u_oldest_gate (
    .clk         (clk),
    .enable      (reset || send_last),
    .test_enable (scan_en),
    .gated_clk   (oldest_clk)
  );

  always_ff @(posedge oldest_clk) begin
    if (reset) begin
      oldest <= '0;
    end else begin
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
      .scan_en    (scan_en),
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

  // skid register behind the output register
  logic [WORD_BITS-1:0] skid_word;
  logic [WORD_BITS-1:0] fill_word;
  logic [WORD_BITS-1:0] hold_word;
  logic        fill_valid;
  logic        fill_last;
  logic        port_load;
  logic        skid_take;
  logic        skid_put;

  assign port_load = !port_valid || road_ready;
  assign skid_take = port_load && skid_valid;
  assign skid_put = fetch_valid && !(port_load && !skid_valid);

  // The fetched word is written to the skid register even when it goes straight to
  // the output register. The skid is free then, and the write stays off road_ready.
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= read_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (skid_put != skid_take) begin
      skid_valid <= skid_put;
    end
  end

  // Both choices of the output register are formed ahead of road_ready, which then
  // only selects between them, so the port input sees one multiplexer level.
  assign fill_valid = skid_valid || fetch_valid;
  assign fill_word = skid_valid ? skid_word : read_word;
  assign hold_word = port_valid ? port_word : fill_word;
  assign fill_last = fill_valid && fill_word[WORD_BITS-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= road_ready ? fill_valid : port_valid || fill_valid;
    end
  end

  // The word's own marker has no reset, so a qualified copy drives road_last.
  always_ff @(posedge clk) begin
    if (reset) begin
      port_last <= 1'b0;
    end else begin
      port_last <= road_ready ? fill_last : port_valid ? port_last : fill_last;
    end
  end

  always_ff @(posedge clk) begin
    port_word <= road_ready ? fill_word : hold_word;
  end

  assign road_valid = port_valid;
  assign road_last = port_last;
  assign road_parity = port_word[WORD_BITS-2];
  assign road_pattern = port_word[WORD_BITS-3 -: ID_BITS];
  assign road_mask = port_word[DEF_BITS +: 6];
  assign road_definition = port_word[DEF_BITS-1:0];

  // roads sent, counted a cycle late so that road_ready only meets the output register
  always_ff @(posedge clk) begin
    if (reset) begin
      road_sent <= 1'b0;
    end else begin
      road_sent <= port_valid && road_ready && !road_last;
    end
  end

endmodule
