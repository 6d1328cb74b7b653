// Constants shared by the units of the PSD equalization engine.
package psd_pkg;

  // LINK FORMAT
  localparam logic [31:0] ESCAPE_WORD = 32'h8000_8000;
  localparam logic [5:0]  HEADER_PATTERN = 6'b101101;

  // OPCODES
  localparam logic [2:0] OP_LITERAL = 3'd0;
  localparam logic [2:0] OP_LOAD = 3'd1;
  localparam logic [2:0] OP_READBACK = 3'd2;
  localparam logic [2:0] OP_SET_GAIN = 3'd3;
  localparam logic [2:0] OP_SET_SCALE = 3'd4;
  localparam logic [2:0] OP_START = 3'd5;
  localparam logic [2:0] OP_ABORT = 3'd6;
  localparam logic [2:0] OP_STATUS = 3'd7;

  // TABLE IDS
  localparam logic [3:0] TABLE_RING = 4'd0;
  localparam logic [3:0] TABLE_TRANSFORM = 4'd1;
  localparam logic [3:0] TABLE_COEF = 4'd2;
  localparam logic [3:0] TABLE_SPECTRUM0 = 4'd3;
  localparam logic [3:0] TABLE_SPECTRUM1 = 4'd4;
  localparam logic [3:0] TABLE_REFERENCE = 4'd5;
  localparam logic [3:0] TABLE_FACTOR = 4'd6;
  localparam logic [3:0] TABLE_INVERSE0 = 4'd7;
  localparam logic [3:0] TABLE_INVERSE1 = 4'd8;
  localparam logic [3:0] TABLE_OUTPUT = 4'd9;

  // LOOP PHASES
  typedef enum logic [2:0] {
    PHASE_IDLE = 3'd0,
    PHASE_TAIL_STAGE1 = 3'd1,
    PHASE_FORWARD = 3'd2,
    PHASE_SPECTRAL = 3'd3,
    PHASE_SYNTH = 3'd4,
    PHASE_INVERSE = 3'd5,
    PHASE_OVERLAP = 3'd6
  } phase_t;

  // RESET VALUES
  localparam logic [15:0] SCALE_RESET = 16'h0100;
  localparam logic [31:0] XORSHIFT_SEED = 32'h2545_F491;

endpackage
