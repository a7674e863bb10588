// Track output stage in the top strip, with registered counting pulses
module track_output
  import am_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,

  // from the fitter
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,

  // track port
  output logic         track_valid,
  output logic [127:0] track_data,
  input  logic         track_ready,

  // one pulse per word sent
  output logic         track_sent,
  output logic         end_sent
);

  logic out_valid;
  logic word_sent;
  logic end_word;
  logic track_middle;
  logic end_middle;

  // masked by the port reset until the output register has seen a clock edge
  assign track_valid = out_valid && port_reset_n;

  skid_buffer #(
    .WIDTH        (TRACK_BITS),
    .SELECT_COPIES(8)
  ) u_skid (
    .clk      (clk),
    .scan_en  (1'b0),
    .reset_n  (reset_n),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_ready (in_ready),
    .out_valid(out_valid),
    .out_data (track_data),
    .out_ready(track_ready)
  );

  // The pulses are registered at the port and twice more on their way down the
  // spine to the counters in the bottom strip.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_sent <= 1'b0;
      track_middle <= 1'b0;
      end_middle <= 1'b0;
      track_sent <= 1'b0;
      end_sent <= 1'b0;
    end else begin
      word_sent <= track_valid && track_ready;
      track_middle <= word_sent && !end_word;
      end_middle <= word_sent && end_word;
      track_sent <= track_middle;
      end_sent <= end_middle;
    end
  end

  always_ff @(posedge clk) begin
    end_word <= track_data[TRACK_END];
  end

endmodule
