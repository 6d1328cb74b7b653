module readback_credit (
  input logic        clk,
  input logic        rst_n,

  input logic        load_valid,
  input logic [3:0]  load_table,
  input logic [8:0]  load_addr,
  input logic        ram_grant,

  input logic        request_valid,
  input logic [31:0] request_header,
  input logic        seq_idle,
  input logic        rsp_ready
);

  localparam logic [2:0] OPCODE_READBACK = 3'd2;
  localparam logic [2:0] OPCODE_STATUS   = 3'd7;
  localparam logic [2:0] REPLY_IDLE      = 3'd0;   // codes of the reply state in response_link
  localparam logic [2:0] REPLY_READ      = 3'd4;

  logic        readback_start;
  logic [3:0]  readback_table;
  logic [8:0]  readback_addr;
  logic [9:0]  readback_count;
  logic        readback_room;
  logic        read_taken;
  logic        readback_data_valid;
  logic [31:0] readback_data;
  logic [9:0]  ram_request;

  // ENVIRONMENT
  // A reset first, then every input is free, except that the link receiver forwards only well-formed
  // READBACK and STATUS headers and the RAM owners grant only a waiting request.
  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end
    if (request_valid) begin
      assume (request_header[25:23] == OPCODE_READBACK || request_header[25:23] == OPCODE_STATUS);
      assume (request_header[22:19] <= 4'd9);
      assume (request_header[9:0] <= 10'd512);
    end
  end

  table_access u_table_access (
    .clk                (clk),
    .rst_n              (rst_n),
    .load_valid         (load_valid),
    .load_table         (load_table),
    .load_addr          (load_addr),
    .load_data          (32'd0),
    .load_ready         (),
    .readback_start     (readback_start),
    .readback_table     (readback_table),
    .readback_addr      (readback_addr),
    .readback_count     (readback_count),
    .readback_room      (readback_room),
    .read_taken         (read_taken),
    .readback_data_valid(readback_data_valid),
    .readback_data      (readback_data),
    .ram_request        (ram_request),
    .ram_we             (),
    .ram_addr           (),
    .ram_wdata          (),
    .ram_grant          (ram_grant & (|ram_request)),
    .ram_rdata          ('0)
  );

  response_link u_response_link (
    .clk                (clk),
    .rst_n              (rst_n),
    .request_valid      (request_valid),
    .request_header     (request_header),
    .request_ready      (),
    .seq_idle           (seq_idle),
    .readback_busy      (),
    .status_word1       (32'd0),
    .status_word2       (32'd0),
    .readback_start     (readback_start),
    .readback_table     (readback_table),
    .readback_addr      (readback_addr),
    .readback_count     (readback_count),
    .readback_room      (readback_room),
    .read_taken         (read_taken),
    .readback_data_valid(readback_data_valid),
    .readback_data      (readback_data),
    .rsp_valid          (),
    .rsp_ready          (rsp_ready),
    .rsp_data           ()
  );

  // READ ACCOUNTING
  // Reads between the take and the return, stage by stage, and the words that the reply still owes.
  logic        reading;
  logic [11:0] in_flight;
  logic [11:0] credit;
  logic [11:0] still_owed;
  logic        read_waiting;

  assign reading = u_response_link.state == REPLY_READ;
  assign read_waiting = (|u_table_access.ram_request) & ~u_table_access.ram_we;
  assign in_flight = 12'(read_waiting) + 12'(|u_table_access.return_stage1) + 12'(|u_table_access.return_stage2)
                     + 12'(|u_table_access.return_stage3) + 12'(u_table_access.readback_data_valid);
  assign credit = 12'(u_response_link.fifo_count) + 12'(u_response_link.outstanding) + 12'(read_taken);
  assign still_owed = 12'(u_table_access.readback_remaining) + 12'(u_response_link.outstanding) + 12'(read_taken);

  `ifndef CREDIT_BOUND
  `define CREDIT_BOUND 8
  `endif

  always_comb begin
    if (rst_n && !initial_cycle) begin
      // the bound, and with it bit 4 of the room flag's sum
      assert (credit <= 12'(`CREDIT_BOUND));
      assert (credit + 12'd1 < 12'd16);

      // what makes it inductive
      assert (u_response_link.fifo_count <= 4'd8);
      assert (u_response_link.state == REPLY_IDLE || u_response_link.header[22:19] <= 4'd9);
      assert (!read_taken || read_waiting);
      assert (12'(u_response_link.outstanding) + 12'(read_taken) == in_flight);
      assert (u_table_access.readback_active == (u_table_access.readback_remaining != 10'd0));
      assert (!u_table_access.readback_active || (|u_table_access.readback_select));
      if (!reading) begin
        assert (!u_table_access.readback_active && in_flight == 12'd0);
      end
      if (readback_start) begin
        assert (reading && !u_table_access.readback_active && in_flight == 12'd0);
        assert (readback_count == u_response_link.remaining && readback_count != 10'd0);
        assert (readback_table <= 4'd9);
      end else if (reading) begin
        assert (12'(u_response_link.remaining) == still_owed && still_owed != 12'd0);
        assert (!readback_room || credit <= 12'd6 + 12'(read_taken));
      end

      // the bound is reached, during a readback as well
      cover (credit == 12'd8);
      cover (reading && credit == 12'd7 && u_table_access.readback_data_valid);
    end
  end

endmodule
