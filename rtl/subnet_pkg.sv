// Partition operation encodings

package subnet_pkg;

  // operand a sources
  localparam logic [2:0] A_J = 3'd0;
  localparam logic [2:0] A_D = 3'd1;
  localparam logic [2:0] A_IMM = 3'd2;
  localparam logic [2:0] A_HPQ = 3'd3;
  localparam logic [2:0] A_HQQ = 3'd4;
  localparam logic [2:0] A_DG = 3'd5;
  localparam logic [2:0] A_BETA = 3'd6;

  // operand b sources
  localparam logic [2:0] B_C = 3'd0;
  localparam logic [2:0] B_IMM = 3'd1;
  localparam logic [2:0] B_RD = 3'd2;
  localparam logic [2:0] B_ALPHA = 3'd3;
  localparam logic [2:0] B_R = 3'd4;
  localparam logic [2:0] B_CJ = 3'd5;
  localparam logic [2:0] B_ONE = 3'd6;

  // operand c sources
  localparam logic [3:0] C_W = 4'd0;
  localparam logic [3:0] C_V = 4'd1;
  localparam logic [3:0] C_RD = 4'd2;
  localparam logic [3:0] C_HOLD = 4'd3;
  localparam logic [3:0] C_HPP = 4'd4;
  localparam logic [3:0] C_T = 4'd5;
  localparam logic [3:0] C_CJ = 4'd6;
  localparam logic [3:0] C_ZERO = 4'd7;
  localparam logic [3:0] C_ONE = 4'd8;

  // result destinations, zero for none
  localparam logic [3:0] DST_T = 4'd1;
  localparam logic [3:0] DST_ALPHA = 4'd2;
  localparam logic [3:0] DST_DEN = 4'd3;
  localparam logic [3:0] DST_BETA = 4'd4;
  localparam logic [3:0] DST_CJ = 4'd5;
  localparam logic [3:0] DST_C = 4'd6;
  localparam logic [3:0] DST_D = 4'd7;
  localparam logic [3:0] DST_W = 4'd8;
  localparam logic [3:0] DST_V = 4'd9;
  localparam logic [3:0] DST_UP = 4'd10;
  localparam logic [3:0] DST_BLOCK = 4'd11;

  // read data uses at the operand stage
  localparam logic [2:0] CAP_NONE = 3'd0;
  localparam logic [2:0] CAP_HPP = 3'd1;
  localparam logic [2:0] CAP_HPQ = 3'd2;
  localparam logic [2:0] CAP_HQQ = 3'd3;
  localparam logic [2:0] CAP_HOLD = 3'd4;
  localparam logic [2:0] CAP_WQUEUE = 3'd5;
  localparam logic [2:0] CAP_BQUEUE = 3'd6;

  // one lane operation
  typedef struct packed {
    logic valid;
    logic [2:0] a_src;
    logic [3:0] a_idx;
    logic a_neg;
    logic [2:0] b_src;
    logic [3:0] b_idx;
    logic [3:0] c_src;
    logic [3:0] c_idx;
    logic [31:0] imm;
    logic [3:0] dst;
    logic [5:0] dst_idx;
    logic [1:0] dst_kind;
    logic dst_neg;
  } lane_op_t;

  // actions of one beat outside the lanes
  typedef struct packed {
    logic [2:0] capture;
    logic capture_half;
    logic [3:0] queue_idx;
    logic [2:0] queue_col;
    logic recip;
    logic voltage;
    logic [2:0] voltage_word;
  } beat_op_t;

  // result of one lane
  typedef struct packed {
    logic valid;
    logic [3:0] dst;
    logic [5:0] dst_idx;
    logic [1:0] dst_kind;
    logic [31:0] value;
  } lane_result_t;

endpackage
