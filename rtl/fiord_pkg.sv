// Fiord-SLV shared definitions

package fiord_pkg;

  // sizing
  localparam int LANES = 1;
  localparam int SUBNETS = 8;
  localparam int NODES_PER_SUBNET = 16;
  localparam int LINKS = 8;

  // scan chains at each level
  localparam int SUBNET_SCAN_CHAINS = 40;
  localparam int TOP_SCAN_CHAINS = 40;
  localparam int SCAN_CHAINS = SUBNETS * SUBNET_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // frame layout
  localparam int FRAME_EVENT_WORDS = SUBNETS;
  localparam int FRAME_INJECTION_WORDS = 64;
  localparam int FRAME_WORDS = FRAME_EVENT_WORDS + FRAME_INJECTION_WORDS;
  localparam int OUTPUT_WORDS = 64;

  // distributor commands into a partition (dn_kind)
  localparam logic [2:0] DN_EVENT = 3'd0;
  localparam logic [2:0] DN_INJECTION = 3'd1;
  localparam logic [2:0] DN_INV_WRITE = 3'd2;
  localparam logic [2:0] DN_INV_READ = 3'd3;
  localparam logic [2:0] DN_LINK = 3'd4;
  localparam logic [2:0] DN_COMMIT = 3'd5;
  localparam logic [2:0] DN_LIMITS = 3'd6;

  // partition results toward the top (up_kind)
  localparam logic [1:0] UP_Z = 2'd0;
  localparam logic [1:0] UP_E = 2'd1;
  localparam logic [1:0] UP_VOLTAGE = 2'd2;
  localparam logic [1:0] UP_READ = 2'd3;

  // partition step flags (step_flags)
  localparam int FLAG_SINGULAR = 0;
  localparam int FLAG_CANCELLATION = 1;
  localparam int FLAG_DRIFT = 2;
  localparam int FLAG_NON_FINITE = 3;

  // binary32 constants
  localparam logic [31:0] FP_POS_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP_NEG_ZERO = 32'h8000_0000;
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_MINUS_ONE = 32'hBF80_0000;
  localparam logic [31:0] FP_MINUS_TWO = 32'hC000_0000;
  localparam logic [31:0] FP_QNAN = 32'h7FC0_0000;

endpackage
