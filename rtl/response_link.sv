// Reply assembly and the registered response link port.
module response_link
  import psd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_valid,
  input  logic [31:0] request_header,
  output logic        request_ready,
  input  logic        seq_idle,
  output logic        readback_busy,

  input  logic [31:0] status_word1,
  input  logic [31:0] status_word2,

  output logic        readback_start,
  output logic [3:0]  readback_table,
  output logic [8:0]  readback_addr,
  output logic [9:0]  readback_count,
  output logic        readback_room,
  input  logic        read_taken,
  input  logic        readback_data_valid,
  input  logic [31:0] readback_data,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data
);

  localparam int unsigned DEPTH = 8;

  typedef enum logic [2:0] {
    R_IDLE,
    R_HEADER,
    R_WORD1,
    R_WORD2,
    R_READ
  } reply_state_t;

  // REPLY FIFO
  logic [31:0] fifo_word [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fifo_count;
  logic        push;
  logic [31:0] push_word;
  logic        pop;
  logic        fifo_full;

  assign fifo_full = fifo_count == 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_word[write_pointer] <= push_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, push} - {3'd0, pop};
    end
  end

  // OUTPUT REGISTER
  assign pop = (~rsp_valid | rsp_ready) & (fifo_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_data <= 32'd0;
    end else if (~rsp_valid | rsp_ready) begin
      rsp_valid <= fifo_count != 4'd0;
      if (fifo_count != 4'd0) begin
        rsp_data <= fifo_word[read_pointer];
      end
    end
  end

  // REPLY SEQUENCE
  reply_state_t state;
  logic [31:0]  header;
  logic [31:0]  word1;
  logic [31:0]  word2;
  logic [9:0]   remaining;
  logic         is_status;

  assign is_status = request_header[25:23] == OP_STATUS;
  assign request_ready = (state == R_IDLE) & request_valid & (is_status | seq_idle);
  assign readback_busy = state != R_IDLE;

  always_comb begin
    push = 1'b0;
    push_word = readback_data;
    case (state)
      R_HEADER: begin
        push = ~fifo_full;
        push_word = header;
      end
      R_WORD1: begin
        push = ~fifo_full;
        push_word = word1;
      end
      R_WORD2: begin
        push = ~fifo_full;
        push_word = word2;
      end
      R_READ: begin
        push = readback_data_valid;
      end
      default: begin
        push = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= R_IDLE;
      header <= 32'd0;
      word1 <= 32'd0;
      word2 <= 32'd0;
      remaining <= 10'd0;
      readback_start <= 1'b0;
      readback_table <= 4'd0;
      readback_addr <= 9'd0;
      readback_count <= 10'd0;
    end else begin
      readback_start <= 1'b0;
      case (state)
        R_IDLE: begin
          if (request_ready) begin
            header <= request_header;
            word1 <= status_word1;
            word2 <= status_word2;
            remaining <= request_header[9:0];
            state <= R_HEADER;
          end
        end

        R_HEADER: begin
          if (push) begin
            if (header[25:23] == OP_STATUS) begin
              state <= R_WORD1;
            end else if (remaining == 10'd0) begin
              state <= R_IDLE;
            end else begin
              readback_start <= 1'b1;
              readback_table <= header[22:19];
              readback_addr <= header[18:10];
              readback_count <= remaining;
              state <= R_READ;
            end
          end
        end

        R_WORD1: begin
          if (push) begin
            state <= R_WORD2;
          end
        end

        R_WORD2: begin
          if (push) begin
            state <= R_IDLE;
          end
        end

        R_READ: begin
          if (push) begin
            remaining <= remaining - 10'd1;
            if (remaining == 10'd1) begin
              state <= R_IDLE;
            end
          end
        end

        default: state <= R_IDLE;
      endcase
    end
  end

  // READ CREDIT
  // The room flag is a cycle old when the table engine sees it, so the
  // read taken in the cycle before is counted as if already in the FIFO.
  logic [3:0] outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
      readback_room <= 1'b0;
    end else begin
      outstanding <= outstanding + {3'd0, read_taken} - {3'd0, readback_data_valid & (state == R_READ)};
      readback_room <= ({1'b0, fifo_count} + {1'b0, outstanding} + {4'd0, read_taken} + 5'd1) < 5'(DEPTH);
    end
  end

endmodule
