// Input link port, packet decoder and configuration registers.
module link_receiver
  import psd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  output logic        sample_valid,
  output logic [31:0] sample_data,
  input  logic        sample_ready,

  output logic        load_valid,
  output logic [3:0]  load_table,
  output logic [8:0]  load_addr,
  output logic [31:0] load_data,
  input  logic        load_ready,

  output logic        request_valid,   // READBACK or STATUS held
  output logic [31:0] request_header,
  input  logic        request_ready,
  input  logic        readback_busy,

  input  logic        seq_idle,
  output logic        start_request,
  input  logic        start_pulse,
  output logic        abort_pulse,
  output logic        bad_packet,
  output logic [15:0] gain,
  output logic [15:0] alpha,
  output logic [15:0] scale
);

  localparam int unsigned DEPTH = 4;

  typedef enum logic [2:0] {
    ST_SAMPLE,
    ST_HEADER,
    ST_DECODE,
    ST_PAYLOAD,
    ST_GAIN_WORD,
    ST_GAIN_APPLY,
    ST_SCALE_WORD
  } state_t;

  // PORT FLOPS
  logic        in_valid_q;
  logic        in_ready_seen;
  logic [31:0] in_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_ready_seen <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      in_ready_seen <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  // SKID FIFO
  logic [31:0] fifo_word [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fifo_count;
  logic        push;
  logic        pop;
  logic        head_valid;
  logic [31:0] head;

  assign push = in_valid_q & in_ready_seen;
  assign head_valid = fifo_count != 3'd0;
  assign head = fifo_word[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_word[write_pointer] <= in_data_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, push} - {2'd0, pop};
    end
  end

  // Ready is decided one cycle ahead and ignores this cycle's pop, so the
  // word in the port flop and the one that may transfer now both have room.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ({1'b0, fifo_count} + {3'd0, push} + {3'd0, in_ready}) < 4'(DEPTH);
    end
  end

  // HEADER FIELDS
  state_t      state;
  logic [31:0] header_q;
  logic [2:0]  opcode;
  logic [3:0]  table_id;
  logic [8:0]  start_address;
  logic [9:0]  count;
  logic        header_bad;

  assign opcode = header_q[25:23];
  assign table_id = header_q[22:19];
  assign start_address = header_q[18:10];
  assign count = header_q[9:0];

  always_comb begin
    header_bad = header_q[31:26] != HEADER_PATTERN;
    if (opcode == OP_LOAD || opcode == OP_READBACK) begin
      if (table_id > 4'd9 || count > 10'd512) begin
        header_bad = 1'b1;
      end
    end
  end

  // DECODER
  logic        sample_slot_free;
  logic        load_slot_free;
  logic [3:0]  payload_table;
  logic [8:0]  payload_addr;
  logic [9:0]  remaining;
  logic [31:0] gain_word;

  assign sample_slot_free = ~sample_valid | sample_ready;
  assign load_slot_free = ~load_valid | load_ready;

  always_comb begin
    pop = 1'b0;
    case (state)
      ST_SAMPLE: begin
        pop = head_valid & ((head == ESCAPE_WORD) | sample_slot_free);
      end
      ST_HEADER, ST_GAIN_WORD, ST_SCALE_WORD: begin
        pop = head_valid;
      end
      ST_PAYLOAD: begin
        pop = head_valid & load_slot_free;
      end
      default: begin
        pop = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_SAMPLE;
      header_q <= 32'd0;
      sample_valid <= 1'b0;
      sample_data <= 32'd0;
      load_valid <= 1'b0;
      load_table <= 4'd0;
      load_addr <= 9'd0;
      load_data <= 32'd0;
      payload_table <= 4'd0;
      payload_addr <= 9'd0;
      remaining <= 10'd0;
      request_valid <= 1'b0;
      request_header <= 32'd0;
      start_request <= 1'b0;
      abort_pulse <= 1'b0;
      bad_packet <= 1'b0;
      gain_word <= 32'd0;
      gain <= 16'd0;
      alpha <= 16'd0;
      scale <= SCALE_RESET;
    end else begin
      abort_pulse <= 1'b0;

      if (sample_ready) begin
        sample_valid <= 1'b0;
      end
      if (load_ready) begin
        load_valid <= 1'b0;
      end
      if (request_ready) begin
        request_valid <= 1'b0;
      end

      case (state)
        ST_SAMPLE: begin
          if (head_valid) begin
            if (head == ESCAPE_WORD) begin
              state <= ST_HEADER;
            end else if (sample_slot_free) begin
              sample_valid <= 1'b1;
              sample_data <= head;
            end
          end
        end

        ST_HEADER: begin
          if (head_valid) begin
            header_q <= head;
            state <= ST_DECODE;
          end
        end

        ST_DECODE: begin
          if (header_bad) begin
            bad_packet <= 1'b1;
            state <= ST_SAMPLE;
          end else begin
            case (opcode)
              OP_LITERAL: begin
                if (sample_slot_free) begin
                  sample_valid <= 1'b1;
                  sample_data <= ESCAPE_WORD;
                  state <= ST_SAMPLE;
                end
              end

              // A load also waits for a held or running readback so the
              // reply returns the table as it was when requested.
              OP_LOAD: begin
                if (seq_idle && !request_valid && !readback_busy) begin
                  payload_table <= table_id;
                  payload_addr <= start_address;
                  remaining <= count;
                  state <= (count == 10'd0) ? ST_SAMPLE : ST_PAYLOAD;
                end
              end

              OP_READBACK, OP_STATUS: begin
                if (!request_valid) begin
                  request_valid <= 1'b1;
                  request_header <= header_q;
                  state <= ST_SAMPLE;
                end
              end

              OP_SET_GAIN: begin
                state <= ST_GAIN_WORD;
              end

              OP_SET_SCALE: begin
                state <= ST_SCALE_WORD;
              end

              // The sequencer takes the request only while idle and answers
              // with its start pulse, so a frame end cannot slip in between.
              OP_START: begin
                if (start_pulse) begin
                  start_request <= 1'b0;
                  bad_packet <= 1'b0;
                  state <= ST_SAMPLE;
                end else begin
                  start_request <= 1'b1;
                end
              end

              OP_ABORT: begin
                abort_pulse <= 1'b1;
                state <= ST_SAMPLE;
              end
            endcase
          end
        end

        ST_PAYLOAD: begin
          if (head_valid && load_slot_free) begin
            load_valid <= 1'b1;
            load_table <= payload_table;
            load_addr <= payload_addr;
            load_data <= head;
            payload_addr <= payload_addr + 9'd1;
            remaining <= remaining - 10'd1;
            if (remaining == 10'd1) begin
              state <= ST_SAMPLE;
            end
          end
        end

        ST_GAIN_WORD: begin
          if (head_valid) begin
            gain_word <= head;
            state <= ST_GAIN_APPLY;
          end
        end

        ST_GAIN_APPLY: begin
          if (seq_idle) begin
            gain <= gain_word[15:0];
            alpha <= gain_word[31:16];
            state <= ST_SAMPLE;
          end
        end

        ST_SCALE_WORD: begin
          if (head_valid) begin
            scale <= head[15:0];
            state <= ST_SAMPLE;
          end
        end

        default: state <= ST_SAMPLE;
      endcase
    end
  end

endmodule
