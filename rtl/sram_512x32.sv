// One 512x32 SRAM macro with registered inputs and registered read data.
module sram_512x32 #(
  parameter bit USE_PORT1 = 1'b0
) (
  input  logic        clk,
  input  logic        clear,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  input  logic [3:0]  p0_wmask,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  // PORT 0 INPUT REGISTERS
  logic        p0_csb_q;
  logic        p0_web_q;
  logic [8:0]  p0_addr_q;
  logic [31:0] p0_wdata_q;
  logic [3:0]  p0_wmask_q;
  logic        p0_read_q;     // macro reads this cycle, data valid at the next edge
  logic [31:0] p0_dout;

  always_ff @(posedge clk) begin
    if (clear) begin
      p0_csb_q <= 1'b1;
      p0_web_q <= 1'b1;
    end else begin
      p0_csb_q <= ~p0_en;
      p0_web_q <= ~p0_we;
    end
  end

  always_ff @(posedge clk) begin
    p0_addr_q <= p0_addr;
    p0_wdata_q <= p0_wdata;
    p0_wmask_q <= p0_wmask;
  end

  // PORT 0 READ CAPTURE
  always_ff @(posedge clk) begin
    if (clear) begin
      p0_read_q <= 1'b0;
    end else begin
      p0_read_q <= ~p0_csb_q & p0_web_q;
    end
  end

  always_ff @(posedge clk) begin
    if (p0_read_q) begin
      p0_rdata <= p0_dout;
    end
  end

  // PORT 1
  logic        macro_clk1;
  logic        macro_csb1;
  logic [8:0]  macro_addr1;
  logic [31:0] p1_dout;

  if (USE_PORT1) begin : g_port1
    logic       p1_csb_q;
    logic [8:0] p1_addr_q;
    logic       p1_read_q;

    always_ff @(posedge clk) begin
      if (clear) begin
        p1_csb_q <= 1'b1;
        p1_read_q <= 1'b0;
      end else begin
        p1_csb_q <= ~p1_en;
        p1_read_q <= ~p1_csb_q;
      end
    end

    always_ff @(posedge clk) begin
      p1_addr_q <= p1_addr;
    end

    always_ff @(posedge clk) begin
      if (p1_read_q) begin
        p1_rdata <= p1_dout;
      end
    end

    assign macro_clk1 = clk;
    assign macro_csb1 = p1_csb_q;
    assign macro_addr1 = p1_addr_q;
  end else begin : g_no_port1
    assign macro_clk1 = 1'b0;
    assign macro_csb1 = 1'b1;
    assign macro_addr1 = 9'd0;
    assign p1_rdata = 32'd0;
  end

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (clk),
    .csb0  (p0_csb_q),
    .web0  (p0_web_q),
    .wmask0(p0_wmask_q),
    .addr0 (p0_addr_q),
    .din0  (p0_wdata_q),
    .dout0 (p0_dout),
    .clk1  (macro_clk1),
    .csb1  (macro_csb1),
    .addr1 (macro_addr1),
    .dout1 (p1_dout)
  );

endmodule
