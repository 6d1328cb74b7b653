// Selects the scan clock in test mode and the functional clock otherwise.
module clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic core_clk
);

  sky130_fd_sc_hd__mux2_4 u_mux (
    .A0(clk),
    .A1(scan_clk),
    .S (test_mode),
    .X (core_clk)
  );

endmodule
