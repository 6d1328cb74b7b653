// Table loads and readbacks through port 0 of the ten SRAMs while the loop is idle.
module table_access (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             load_valid,
  input  logic [3:0]       load_table,
  input  logic [8:0]       load_addr,
  input  logic [31:0]      load_data,
  output logic             load_ready,

  input  logic             readback_start,
  input  logic [3:0]       readback_table,
  input  logic [8:0]       readback_addr,
  input  logic [9:0]       readback_count,
  input  logic             readback_room,
  output logic             read_taken,
  output logic             readback_data_valid,
  output logic [31:0]      readback_data,

  output logic [9:0]       ram_request,
  output logic             ram_we,
  output logic [8:0]       ram_addr,
  output logic [31:0]      ram_wdata,
  input  logic             ram_grant,
  input  logic [9:0][31:0] ram_rdata
);

  // READBACK COMMAND
  logic       readback_active;
  logic [9:0] readback_select;
  logic [8:0] readback_next;
  logic [9:0] readback_remaining;
  logic       take_read;
  logic       take_load;

  // Requests go out one at a time and the register refills a cycle after
  // its grant, which keeps the grant off every path into the link.
  assign take_read = ~(|ram_request) & readback_active & readback_room;
  assign take_load = ~(|ram_request) & ~take_read & load_valid;
  assign load_ready = take_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_active <= 1'b0;
      readback_select <= 10'd0;
      readback_next <= 9'd0;
      readback_remaining <= 10'd0;
    end else begin
      if (readback_start) begin
        readback_active <= readback_count != 10'd0;
        readback_select <= 10'd1 << readback_table;
        readback_next <= readback_addr;
        readback_remaining <= readback_count;
      end else if (take_read) begin
        readback_next <= readback_next + 9'd1;
        readback_remaining <= readback_remaining - 10'd1;
        if (readback_remaining == 10'd1) begin
          readback_active <= 1'b0;
        end
      end
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_request <= 10'd0;
      read_taken <= 1'b0;
    end else begin
      read_taken <= take_read;
      if (ram_grant) begin
        ram_request <= 10'd0;
      end
      if (take_read) begin
        ram_request <= readback_select;
      end
      if (take_load) begin
        ram_request <= 10'd1 << load_table;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_read) begin
      ram_we <= 1'b0;
      ram_addr <= readback_next;
    end
    if (take_load) begin
      ram_we <= 1'b1;
      ram_addr <= load_addr;
      ram_wdata <= load_data;
    end
  end

  // READ RETURN
  logic [9:0] return_stage1;
  logic [9:0] return_stage2;
  logic [9:0] return_stage3;
  logic [31:0] selected_word;

  always_comb begin
    selected_word = 32'd0;
    for (int i = 0; i < 10; i++) begin
      selected_word = selected_word | (ram_rdata[i] & {32{return_stage3[i]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_stage1 <= 10'd0;
      return_stage2 <= 10'd0;
      return_stage3 <= 10'd0;
      readback_data_valid <= 1'b0;
      readback_data <= 32'd0;
    end else begin
      return_stage1 <= (ram_grant & ~ram_we) ? ram_request : 10'd0;
      return_stage2 <= return_stage1;
      return_stage3 <= return_stage2;
      readback_data_valid <= |return_stage3;
      if (|return_stage3) begin
        readback_data <= selected_word;
      end
    end
  end

endmodule
