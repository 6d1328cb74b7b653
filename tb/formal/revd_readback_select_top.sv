// Rev D's table access against a mutant whose readback select bank has its gate's clock pin inverted.
module revd_readback_select_top (
  input  logic             clk,
  input  logic             rst_n_in,
  input  logic             load_valid,
  input  logic [3:0]       load_table,
  input  logic [8:0]       load_addr,
  input  logic [31:0]      load_data,
  input  logic             readback_start_in,
  input  logic [3:0]       readback_table_in,
  input  logic [8:0]       readback_addr,
  input  logic [9:0]       readback_count,
  input  logic             readback_room,
  input  logic             ram_grant,
  input  logic [9:0][31:0] ram_rdata
);

  // ENVIRONMENT
  // rst_n is low up to the first rising edge, and like the readback command it changes only at a rising
  // edge of clk: the units' reset comes from the reset synchronizer's last flop and the command from the
  // response link's registers. The link starts no readback while one is active (the readback credit
  // proof shows this for rev A's units).
  logic initial_cycle = 1'b1;
  logic reset_done = 1'b0;
  logic       rst_n;
  logic       readback_start;
  logic [3:0] readback_table;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    reset_done <= !initial_cycle;
    rst_n <= rst_n_in;
    readback_start <= readback_start_in;
    readback_table <= readback_table_in;
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n && !rst_n_in);
    end
`ifndef NO_START_RULE
    assume (!(readback_start && u_revd.readback_active));
`endif
  end

  // UNITS
  logic             revd_load_ready, mutant_load_ready;
  logic             revd_load_pending, mutant_load_pending;
  logic             revd_read_taken, mutant_read_taken;
  logic             revd_readback_data_valid, mutant_readback_data_valid;
  logic [31:0]      revd_readback_data, mutant_readback_data;
  logic [9:0]       revd_ram_request, mutant_ram_request;
  logic             revd_ram_we, mutant_ram_we;
  logic [8:0]       revd_ram_addr, mutant_ram_addr;
  logic [31:0]      revd_ram_wdata, mutant_ram_wdata;

  table_access u_revd (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .load_valid(load_valid), .load_table(load_table), .load_addr(load_addr), .load_data(load_data),
    .load_ready(revd_load_ready), .load_pending(revd_load_pending),
    .readback_start(readback_start), .readback_table(readback_table), .readback_addr(readback_addr),
    .readback_count(readback_count), .readback_room(readback_room), .read_taken(revd_read_taken),
    .readback_data_valid(revd_readback_data_valid), .readback_data(revd_readback_data),
    .ram_request(revd_ram_request), .ram_we(revd_ram_we), .ram_addr(revd_ram_addr),
    .ram_wdata(revd_ram_wdata), .ram_grant(ram_grant & (|revd_ram_request)), .ram_rdata(ram_rdata)
  );

  table_access_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .load_valid(load_valid), .load_table(load_table), .load_addr(load_addr), .load_data(load_data),
    .load_ready(mutant_load_ready), .load_pending(mutant_load_pending),
    .readback_start(readback_start), .readback_table(readback_table), .readback_addr(readback_addr),
    .readback_count(readback_count), .readback_room(readback_room), .read_taken(mutant_read_taken),
    .readback_data_valid(mutant_readback_data_valid), .readback_data(mutant_readback_data),
    .ram_request(mutant_ram_request), .ram_we(mutant_ram_we), .ram_addr(mutant_ram_addr),
    .ram_wdata(mutant_ram_wdata), .ram_grant(ram_grant & (|revd_ram_request)), .ram_rdata(ram_rdata)
  );

  // COMPARED OUTPUTS
  always_comb begin
    if (reset_done) begin
      assert (mutant_load_ready == revd_load_ready);
      assert (mutant_read_taken == revd_read_taken);
      assert (mutant_readback_data_valid == revd_readback_data_valid);
      assert (mutant_ram_request == revd_ram_request);
      assert (mutant_load_pending == revd_load_pending);
      // Banks without a reset start from any value in each copy, so the words count only where they
      // are used: the returned word while it is valid, the RAM port while it requests, and the write word
      // while it writes.
      if (revd_readback_data_valid) begin
        assert (mutant_readback_data == revd_readback_data);
      end
      if (|revd_ram_request) begin
        assert (mutant_ram_we == revd_ram_we);
        assert (mutant_ram_addr == revd_ram_addr);
        if (revd_ram_we) begin
          assert (mutant_ram_wdata == revd_ram_wdata);
        end
      end
    end
  end

`ifndef NO_LEMMAS
  // LEMMAS
  // The two select banks differ only from the falling edge of a start cycle to the next rising edge,
  // where the mutant already holds the new table. Every other register is equal.
  always_comb begin
    if (initial_cycle) begin
      assert (!reset_done);
    end
    if (!initial_cycle && !reset_done) begin
      assert (!rst_n);
    end
    if (reset_done) begin
      assert (u_mutant.readback_select == u_revd.readback_select
              || (readback_start && u_mutant.readback_select == (10'd1 << readback_table)));
      if (rst_n && readback_start && !clk) begin
        assert (u_mutant.readback_select == (10'd1 << readback_table));
      end
      assert (u_mutant.readback_active == u_revd.readback_active);
      assert (u_mutant.readback_next == u_revd.readback_next);
      assert (u_mutant.readback_remaining == u_revd.readback_remaining);
      assert (u_mutant.ram_request == u_revd.ram_request);
      assert (u_mutant.read_taken == u_revd.read_taken);
      assert (u_mutant.return_stage1 == u_revd.return_stage1);
      assert (u_mutant.return_stage2 == u_revd.return_stage2);
      assert (u_mutant.return_stage3 == u_revd.return_stage3);
      assert (u_mutant.readback_data_valid == u_revd.readback_data_valid);
      // Every other gate's latch is open while clk is low, and is then equal in both copies. The
      // mutant's select gate latch is open while clk is high, and its enable changes only at a rising
      // edge, so it holds the enable; the original's holds it while clk is low.
      if (!clk) begin
        assert (u_mutant.u_readback_progress_gate.u_gate.enable_latched
                == u_revd.u_readback_progress_gate.u_gate.enable_latched);
        assert (u_mutant.u_ram_request_gate.u_gate.enable_latched == u_revd.u_ram_request_gate.u_gate.enable_latched);
        assert (u_mutant.u_ram_address_gate.u_gate.enable_latched == u_revd.u_ram_address_gate.u_gate.enable_latched);
        assert (u_mutant.u_ram_write_data_gate.u_gate.enable_latched
                == u_revd.u_ram_write_data_gate.u_gate.enable_latched);
        assert (u_mutant.u_readback_data_gate.u_gate.enable_latched
                == u_revd.u_readback_data_gate.u_gate.enable_latched);
        assert (u_revd.u_readback_select_gate.u_gate.enable_latched == (!rst_n || readback_start));
      end
      assert (u_mutant.u_readback_select_gate.u_gate.enable_latched == (!rst_n || readback_start));
    end
  end
`endif

endmodule
