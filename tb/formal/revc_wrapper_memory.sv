// Formal model of the 512x32 SRAM macro that stores only the word at one free address.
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

  // TRACKED WORD
  // The address register only reloads itself, so it holds a free value from the start. The unknown words
  // are nets left undriven, which the proof takes as free inputs at every step (a variable would be tied
  // to x and optimized away). A read of any other address, a port 1 read that meets a write to its
  // address, and dout after a rising edge until the falling edge of a read all show an unknown word.
  logic [8:0]  tracked_address;
  logic [31:0] tracked_word;
  wire  [31:0] unknown0;
  wire  [31:0] unknown1;

  always_ff @(posedge clk0) begin
    tracked_address <= tracked_address;
  end

  // PORT 0 INPUT REGISTERS
  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [8:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        rise0_tag;   // differs from read0_tag after each rising edge
  logic        read0_tag;   // equals rise0_tag while dout0 holds a tracked read
  logic [31:0] read0_word;

  always_ff @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    rise0_tag <= ~read0_tag;
  end

  // PORT 0 WRITE
  always_ff @(negedge clk0) begin
    if (!csb0_reg && !web0_reg && addr0_reg == tracked_address) begin
      for (int i = 0; i < 4; i++) begin
        if (wmask0_reg[i]) begin
          tracked_word[8*i +: 8] <= din0_reg[8*i +: 8];
        end
      end
    end
  end

  // PORT 0 READ
  always_ff @(negedge clk0) begin
    if (!csb0_reg && web0_reg && addr0_reg == tracked_address) begin
      read0_tag <= rise0_tag;
      read0_word <= tracked_word;
    end
  end

  logic dout0_known;

  assign dout0_known = read0_tag == rise0_tag;
  assign dout0 = dout0_known ? read0_word : unknown0;

  // PORT 1 INPUT REGISTERS
  logic        csb1_reg;
  logic [8:0]  addr1_reg;
  logic        rise1_tag;
  logic        read1_tag;
  logic [31:0] read1_word;

  always_ff @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    rise1_tag <= ~read1_tag;
  end

  // PORT 1 READ
  // The kit model writes port 0 and reads port 1 at the same falling edge in either order. A read meets
  // a write when clk0 is still high, with a write of the same address registered, just before clk1 falls.
  logic write_collision;

  assign write_collision = clk0 && !csb0_reg && !web0_reg && addr0_reg == addr1_reg;

  always_ff @(negedge clk1) begin
    if (!csb1_reg && addr1_reg == tracked_address && !write_collision) begin
      read1_tag <= rise1_tag;
      read1_word <= tracked_word;
    end
  end

  logic dout1_known;

  assign dout1_known = read1_tag == rise1_tag;
  assign dout1 = dout1_known ? read1_word : unknown1;

endmodule
