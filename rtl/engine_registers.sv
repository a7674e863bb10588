// Engine registers: control, threshold, status and event counters
module engine_registers (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_n,

  // access from the configuration master
  input  logic        write,
  input  logic [2:0]  index,
  input  logic [15:0] wdata,
  output logic [31:0] rdata,
  input  logic        clear_active,

  // control outputs
  output logic        enable,
  output logic [15:0] threshold,

  // status and counting pulses
  input  logic        fitter_idle,
  input  logic        ingress_idle,
  input  logic        fit_drop,
  input  logic [5:0]  hit_drop,
  input  logic [5:0]  tag_error,
  input  logic        track_sent,
  input  logic        end_sent
);

  logic        fitter_idle_seen;
  logic        ingress_idle_seen;
  logic        fit_drop_seen;
  logic [5:0]  hit_drop_seen;
  logic [5:0]  tag_error_seen;
  logic        track_sent_seen;
  logic        end_sent_seen;
  logic [2:0]  hit_drop_sum;
  logic [2:0]  tag_error_sum;
  logic [2:0]  hit_drop_count;
  logic [2:0]  tag_error_count;

  logic [31:0] fit_drops;
  logic [31:0] hit_drops;
  logic [31:0] tag_errors;
  logic [31:0] tracks;
  logic [31:0] events;
  logic        control_clk;

  // The pulses come from the band and the top strip, so they are registered
  // here before they are counted.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fitter_idle_seen <= 1'b1;
      ingress_idle_seen <= 1'b1;
      fit_drop_seen <= 1'b0;
      hit_drop_seen <= '0;
      tag_error_seen <= '0;
      track_sent_seen <= 1'b0;
      end_sent_seen <= 1'b0;
    end else begin
      fitter_idle_seen <= fitter_idle;
      ingress_idle_seen <= ingress_idle;
      fit_drop_seen <= fit_drop;
      hit_drop_seen <= hit_drop;
      tag_error_seen <= tag_error;
      track_sent_seen <= track_sent;
      end_sent_seen <= end_sent;
    end
  end

  // The per-layer pulses are summed into a register of their own before the counters,
  // since the hit store's pulses arrive from the band.
  always_comb begin
    hit_drop_sum = '0;
    tag_error_sum = '0;
    for (int layer = 0; layer < 6; layer++) begin
      hit_drop_sum = hit_drop_sum + {2'd0, hit_drop_seen[layer]};
      tag_error_sum = tag_error_sum + {2'd0, tag_error_seen[layer]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_drop_count <= '0;
      tag_error_count <= '0;
    end else begin
      hit_drop_count <= hit_drop_sum;
      tag_error_count <= tag_error_sum;
    end
  end

  // CTRL.enable and THRESHOLD, loaded on a reset or a write of either. The reset must
  // open the gate, since a reset of clk alone has to return both to their reset values.
  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (!reset_n || (write && (index == 3'd0 || index == 3'd1))),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      threshold <= 16'hFFFF;
    end else if (index == 3'd0) begin
      enable <= wdata[0];
    end else begin
      threshold <= wdata[15:0];
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fit_drops <= '0;
      hit_drops <= '0;
      tag_errors <= '0;
      tracks <= '0;
      events <= '0;
    end else begin
      fit_drops <= fit_drops + {31'd0, fit_drop_seen};
      hit_drops <= hit_drops + {29'd0, hit_drop_count};
      tag_errors <= tag_errors + {29'd0, tag_error_count};
      tracks <= tracks + {31'd0, track_sent_seen};
      events <= events + {31'd0, end_sent_seen};
    end
  end

  // read
  always_comb begin
    case (index)
      3'd0: rdata = {30'd0, clear_active, enable};
      3'd1: rdata = {16'd0, threshold};
      3'd2: rdata = {30'd0, ingress_idle_seen, fitter_idle_seen};
      3'd3: rdata = fit_drops;
      3'd4: rdata = hit_drops;
      3'd5: rdata = tag_errors;
      3'd6: rdata = tracks;
      default: rdata = events;
    endcase
  end

endmodule
