// Synchronous reset for the core, with the SRAM enable clear one flop later.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_core_n,
  output logic sram_clear
);

  logic sync1;
  logic sync2;

  // Both edges of the reset pass through the flops because an early
  // assertion could reach SRAM address and enable registers apart.
  always_ff @(posedge clk) begin
    sync1 <= rst_n;
    sync2 <= sync1;
  end

  assign rst_core_n = test_mode ? rst_n : sync2;

  always_ff @(posedge clk) begin
    sram_clear <= ~rst_core_n;
  end

endmodule
