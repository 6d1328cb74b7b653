// Rev B's drive port from reset on free inputs, with the scaled words cut to inputs.
module revb_run_clear_top (
  input  logic        clk,
  input  logic        drv_strobe,
  input  logic [15:0] scale,
  input  logic        running,
  input  logic        abort_active,
  input  logic        start,
  input  logic        frame_end,
  input  logic        commit,
  input  logic        commit_half,
  input  logic        out_gnt,
  input  logic [31:0] out_rdata,
  input  logic [15:0] product_saturated,
  input  logic [15:0] lower_result
);

  logic rst_n;

  initial rst_n = 1'b0;

  always @(posedge clk) begin
    rst_n <= 1'b1;
  end

  drive_port u_drive_port (
    .clk(clk), .rst_n(rst_n), .product_saturated(product_saturated), .lower_result(lower_result),
    .drv_strobe(drv_strobe), .drv_data(), .scale(scale), .running(running),
    .abort_active(abort_active), .start(start), .frame_end(frame_end), .commit(commit),
    .commit_half(commit_half), .out_req(), .out_addr(), .out_gnt(out_gnt), .out_claim(),
    .out_rdata(out_rdata), .half_free(), .committed(), .play_half(), .port_waiting(),
    .clamp_abort()
  );

endmodule
