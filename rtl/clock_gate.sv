// Latch-based clock gate for one unit, forced open during scan shift.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_1 u_gate (
    .GATE(enable),
    .SCE (test_enable),
    .CLK (clk),
    .GCLK(gated_clk)
  );

endmodule
