// Engine constants

package hme_pkg;

  // sizes
  localparam int NUM_CONTEXTS = 11;
  localparam int CONTEXT_WIDTH = 4;
  localparam int LIMB_WIDTH = 5;
  localparam int OPERATION_COUNT = 36;
  localparam int PC_WIDTH = 6;
  localparam int REGISTER_WIDTH = 4;

  // working registers
  localparam logic [3:0] REG_H = 4'd0;
  localparam logic [3:0] REG_H0 = 4'd1;
  localparam logic [3:0] REG_MIRR = 4'd2;
  localparam logic [3:0] REG_PHI = 4'd3;
  localparam logic [3:0] REG_Q = 4'd4;
  localparam logic [3:0] REG_K = 4'd5;
  localparam logic [3:0] REG_X = 4'd6;
  localparam logic [3:0] REG_T = 4'd7;
  localparam logic [3:0] REG_R = 4'd8;

  // operand sources, registers keep their own numbers
  localparam logic [4:0] SRC_H = 5'd0;
  localparam logic [4:0] SRC_H0 = 5'd1;
  localparam logic [4:0] SRC_MIRR = 5'd2;
  localparam logic [4:0] SRC_PHI = 5'd3;
  localparam logic [4:0] SRC_Q = 5'd4;
  localparam logic [4:0] SRC_K = 5'd5;
  localparam logic [4:0] SRC_X = 5'd6;
  localparam logic [4:0] SRC_T = 5'd7;
  localparam logic [4:0] SRC_R = 5'd8;
  localparam logic [4:0] SRC_ZERO = 5'd12;
  localparam logic [4:0] SRC_ONE = 5'd13;
  localparam logic [4:0] SRC_TWO = 5'd14;
  localparam logic [4:0] SRC_P0 = 5'd16;
  localparam logic [4:0] SRC_P1 = 5'd17;
  localparam logic [4:0] SRC_P2 = 5'd18;
  localparam logic [4:0] SRC_P3 = 5'd19;
  localparam logic [4:0] SRC_P4 = 5'd20;
  localparam logic [4:0] SRC_P5 = 5'd21;
  localparam logic [4:0] SRC_P6 = 5'd22;
  localparam logic [4:0] SRC_P7 = 5'd23;
  localparam logic [4:0] SRC_P8 = 5'd24;
  localparam logic [4:0] SRC_P9 = 5'd25;
  localparam logic [4:0] SRC_P10 = 5'd26;

  // FP32 constants
  localparam logic [31:0] FP_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_TWO = 32'h4000_0000;

  // operation kinds
  localparam logic [1:0] KIND_FMA = 2'd0;
  localparam logic [1:0] KIND_EXP = 2'd1;
  localparam logic [1:0] KIND_DIVIDE = 2'd2;

  // microcode word
  typedef struct packed {
    logic [4:0] source_a;
    logic [4:0] source_b;
    logic [4:0] source_c;
    logic absolute_a;
    logic negate_b;
    logic negate_c;
    logic [1:0] kind;
    logic [4:0] source_dividend;
    logic [3:0] destination;
  } operation_t;

  // result tag of the exponential and divide units
  localparam int RESULT_TAG_WIDTH = CONTEXT_WIDTH + REGISTER_WIDTH;

  typedef struct packed {
    logic [CONTEXT_WIDTH-1:0] context_index;
    logic [REGISTER_WIDTH-1:0] destination;
  } result_tag_t;

  // sequencer tag on the multiply-add lane
  localparam int SEQ_TAG = 2 + 32 + RESULT_TAG_WIDTH;
  localparam int TAG_KIND_LSB = 32 + RESULT_TAG_WIDTH;
  localparam int TAG_DIVIDEND_LSB = RESULT_TAG_WIDTH;

  typedef struct packed {
    logic [1:0] kind;
    logic [31:0] dividend;
    logic [CONTEXT_WIDTH-1:0] context_index;
    logic [REGISTER_WIDTH-1:0] destination;
  } seq_tag_t;

  // host memory selects of the sequencer
  localparam logic [3:0] SELECT_LIMB_STATE = 4'd0;
  localparam logic [3:0] SELECT_PARAM0 = 4'd1;
  localparam logic [3:0] SELECT_PARAM1 = 4'd2;
  localparam logic [3:0] SELECT_PARAM2 = 4'd3;

endpackage
