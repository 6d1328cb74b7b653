// Rev C's SRAM wrapper against rev B's from reset, both around the one-word macro model.
module revc_wrapper_top (
  input  logic        clk,
  input  logic        clear,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  input  logic [3:0]  p0_wmask,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr
);

  // WRAPPERS
  logic [31:0] revb_p0_rdata;
  logic [31:0] revb_p1_rdata;
  logic [31:0] revc_p0_rdata;
  logic [31:0] revc_p1_rdata;

  sram_512x32_revb #(.USE_PORT1(1'b1)) u_revb (
    .clk(clk), .clear(clear),
    .p0_en(p0_en), .p0_we(p0_we), .p0_addr(p0_addr), .p0_wdata(p0_wdata), .p0_wmask(p0_wmask),
    .p0_rdata(revb_p0_rdata), .p1_en(p1_en), .p1_addr(p1_addr), .p1_rdata(revb_p1_rdata)
  );

  sram_512x32_revc #(.USE_PORT1(1'b1)) u_revc (
    .clk(clk), .scan_en(1'b0), .clear(clear),
    .p0_en(p0_en), .p0_we(p0_we), .p0_addr(p0_addr), .p0_wdata(p0_wdata), .p0_wmask(p0_wmask),
    .p0_rdata(revc_p0_rdata), .p1_en(p1_en), .p1_addr(p1_addr), .p1_rdata(revc_p1_rdata)
  );

  // RESET
  // Clear is held for the first four rising edges. The macros can still take one access from the random
  // start state at the first edge, so their tracked words are made equal only after the third.
  logic [2:0] reset_count = 3'd0;
  logic       reset_done;

  always_ff @(posedge clk) begin
    if (!reset_done) begin
      reset_count <= reset_count + 3'd1;
    end
  end

  assign reset_done = reset_count == 3'd4;

  logic [8:0] tracked_address;

  always_ff @(posedge clk) begin
    tracked_address <= tracked_address;
  end

  always_comb begin
    assume (u_revb.u_macro.tracked_address == tracked_address);
    assume (u_revc.u_macro.tracked_address == tracked_address);
    if (!reset_done) begin
      assume (clear);
    end
    if (reset_count == 3'd3) begin
      assume (u_revc.u_macro.tracked_word == u_revb.u_macro.tracked_word);
    end
  end

  // COMPARED OUTPUTS
  // An output is compared from the edge at which rev B captures a read of the tracked word, up to its
  // next capture of anything else.
  logic p0_compare = 1'b0;
  logic p1_compare = 1'b0;

  always_ff @(posedge clk) begin
    if (u_revb.p0_read_q) begin
      p0_compare <= reset_done && u_revb.u_macro.dout0_known;
    end
    if (u_revb.g_port1.p1_read_q) begin
      p1_compare <= reset_done && u_revb.u_macro.dout1_known;
    end
  end

  always_comb begin
    if (p0_compare) begin
      assert (revc_p0_rdata == revb_p0_rdata);
    end
    if (p1_compare) begin
      assert (revc_p1_rdata == revb_p1_rdata);
    end
  end

  // INDUCTION LEMMAS
  // These relate the two sides' state after reset, so that the outputs' equality is inductive. Each is
  // proved like the outputs.
  always_comb begin
    assert (reset_count <= 3'd4);
    if (!reset_done) begin
      assert (!p0_compare && !p1_compare);
    end

    if (reset_count >= 3'd1 && !reset_done) begin
      assert (u_revb.p0_csb_q && u_revc.p0_csb_q);
      assert (u_revb.g_port1.p1_csb_q && u_revc.g_port1.p1_csb_q);
      assert (!u_revb.p0_read_q && !u_revc.p0_read_q);
      assert (!u_revb.g_port1.p1_read_q && !u_revc.g_port1.p1_read_q);
    end

    if (reset_count >= 3'd2 && !reset_done) begin
      assert (u_revb.u_macro.csb0_reg && u_revb.u_macro.csb1_reg);
      assert (!u_revc.u_macro.clk0 || u_revc.u_macro.csb0_reg);
      assert (!u_revc.u_macro.clk1 || u_revc.u_macro.csb1_reg);
    end

    if (reset_done) begin
      assert (u_revc.p0_csb_q == u_revb.p0_csb_q);
      assert (u_revc.p0_web_q == u_revb.p0_web_q);
      assert (u_revc.p0_read_q == u_revb.p0_read_q);
      assert (u_revc.g_port1.p1_csb_q == u_revb.g_port1.p1_csb_q);
      assert (u_revc.g_port1.p1_read_q == u_revb.g_port1.p1_read_q);

      if (!u_revb.p0_csb_q) begin
        assert (u_revc.p0_addr_q == u_revb.p0_addr_q);
        assert (u_revc.p0_wdata_q == u_revb.p0_wdata_q);
        assert (u_revc.p0_wmask_q == u_revb.p0_wmask_q);
      end
      if (!u_revb.g_port1.p1_csb_q) begin
        assert (u_revc.g_port1.p1_addr_q == u_revb.g_port1.p1_addr_q);
      end

      if (clk) begin
        assert (!u_revb.u_macro.dout0_known && !u_revb.u_macro.dout1_known);
      end
      if (clk && !u_revb.u_macro.csb0_reg) begin
        assert (u_revc.u_macro.clk0);
      end
      if (u_revc.u_macro.clk0) begin
        assert (u_revc.u_macro.csb0_reg == u_revb.u_macro.csb0_reg);
      end
      if (!u_revb.u_macro.csb0_reg) begin
        assert (!u_revc.u_macro.csb0_reg);
        assert (u_revc.u_macro.web0_reg == u_revb.u_macro.web0_reg);
        assert (u_revc.u_macro.wmask0_reg == u_revb.u_macro.wmask0_reg);
        assert (u_revc.u_macro.addr0_reg == u_revb.u_macro.addr0_reg);
        assert (u_revc.u_macro.din0_reg == u_revb.u_macro.din0_reg);
      end
      if (clk && !u_revb.u_macro.csb1_reg) begin
        assert (u_revc.u_macro.clk1);
      end
      if (u_revc.u_macro.clk1) begin
        assert (u_revc.u_macro.csb1_reg == u_revb.u_macro.csb1_reg);
      end
      if (!u_revb.u_macro.csb1_reg) begin
        assert (!u_revc.u_macro.csb1_reg);
        assert (u_revc.u_macro.addr1_reg == u_revb.u_macro.addr1_reg);
      end

      assert (u_revc.u_macro.tracked_word == u_revb.u_macro.tracked_word);
      if (u_revb.u_macro.dout0_known) begin
        assert (u_revc.u_macro.dout0_known);
        assert (u_revc.u_macro.read0_word == u_revb.u_macro.read0_word);
      end
      if (u_revb.u_macro.dout1_known) begin
        assert (u_revc.u_macro.dout1_known);
        assert (u_revc.u_macro.read1_word == u_revb.u_macro.read1_word);
      end
    end
  end

endmodule
