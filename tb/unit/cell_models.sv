// Behavioural stand-ins for the kit cells and the SRAM macro, for unit simulation only.
module sky130_fd_sc_hd__mux2_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
  assign X = S ? A1 : A0;
endmodule

module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);
  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);
  logic [31:0] memory [0:511];
  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [8:0]  addr1_q;

  // INPUT LATCHING
  always_ff @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always_ff @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // ARRAY ACCESS ON THE FALLING EDGE
  always_ff @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int i = 0; i < 4; i++) begin
        if (wmask0_q[i]) begin
          memory[addr0_q][8*i +: 8] <= din0_q[8*i +: 8];
        end
      end
    end
    if (!csb0_q && web0_q) begin
      dout0 <= memory[addr0_q];
    end
  end

  always_ff @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= memory[addr1_q];
    end
  end
endmodule
