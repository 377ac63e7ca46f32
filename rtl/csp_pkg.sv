package csp_pkg;

  // host request opcodes
  localparam logic [2:0] H2D_STASH = 3'd0;
  localparam logic [2:0] H2D_PREFETCH = 3'd1;
  localparam logic [2:0] H2D_SNP_INV = 3'd2;
  localparam logic [2:0] H2D_SNP_DATA = 3'd3;
  localparam logic [2:0] H2D_SNP_CUR = 3'd4;

  // device requests to the host
  localparam logic [1:0] D2H_RD_SHARED = 2'd0;
  localparam logic [1:0] D2H_RD_OWN = 2'd1;
  localparam logic [1:0] D2H_OWN_NO_DATA = 2'd2;

  // device responses to the host
  localparam logic [1:0] D2H_STASH_ACCEPT = 2'd0;
  localparam logic [1:0] D2H_STASH_DECLINE = 2'd1;
  localparam logic [1:0] D2H_SNOOP_RSP = 2'd2;

  // line states
  localparam logic [1:0] ST_I = 2'd0;
  localparam logic [1:0] ST_S = 2'd1;
  localparam logic [1:0] ST_E = 2'd2;
  localparam logic [1:0] ST_M = 2'd3;

  // engine response status
  localparam logic [1:0] ENG_OK = 2'd0;
  localparam logic [1:0] ENG_CORRECTED = 2'd1;
  localparam logic [1:0] ENG_UNCORRECTABLE = 2'd2;

  // bank request opcodes
  localparam logic [2:0] BK_STASH = 3'd0;
  localparam logic [2:0] BK_PREFETCH = 3'd1;
  localparam logic [2:0] BK_SNP_INV = 3'd2;
  localparam logic [2:0] BK_SNP_DATA = 3'd3;
  localparam logic [2:0] BK_SNP_CUR = 3'd4;
  localparam logic [2:0] BK_ENG_RD = 3'd5;
  localparam logic [2:0] BK_ENG_WR = 3'd6;
  localparam logic [2:0] BK_INSTALL = 3'd7;

  // bank response types
  localparam logic [3:0] RSP_STASH_ACCEPT = 4'd0;
  localparam logic [3:0] RSP_STASH_DECLINE = 4'd1;
  localparam logic [3:0] RSP_SNOOP = 4'd2;
  localparam logic [3:0] RSP_ENG_RD_DATA = 4'd3;
  localparam logic [3:0] RSP_ENG_WR_DONE = 4'd4;
  localparam logic [3:0] RSP_MISS = 4'd5;
  localparam logic [3:0] RSP_PREFETCH_HIT = 4'd6;
  localparam logic [3:0] RSP_INSTALL_DONE = 4'd7;
  localparam logic [3:0] RSP_INSTALL_DROPPED = 4'd8;
  localparam logic [3:0] RSP_INSTALL_REFUSED = 4'd9;

  // inbound credits returned after the tag sweep
  localparam int H2D_REQ_CREDITS = 6;
  localparam int H2D_DATA_CREDITS = 6;
  localparam int H2D_RSP_CREDITS = 4;

  // memory write ids
  localparam int MEM_DECLINE_SLOTS = 16;
  localparam logic [5:0] MEM_ID_DECLINE_BASE = 6'd32;
  localparam int MEM_WAIT_LINES = 3;

endpackage
