// latch checker in the RTL model of the gate cell
bind ICGx1_ASAP7_75t_R gate_latch_check u_latch_check (.clk(CLK), .latched(enable_latched), .gated_clk(GCLK));
