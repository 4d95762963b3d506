// ============================================================================
// bbrx_pkg.sv : BBRX shared constants
// ============================================================================

package bbrx_pkg;

  // Frame format
  localparam logic [15:0] SFD_PATTERN   = 16'h0F59;
  localparam int          LEN_MIN       = 32;
  localparam int          LEN_MAX       = 512;

  // Configuration defaults
  localparam logic [1:0]  DEF_SF_SEL     = 2'd2;
  localparam logic        DEF_CAPTURE    = 1'b0;
  localparam logic [15:0] DEF_CODE       = 16'h1308;
  localparam logic [2:0]  DEF_T_KP       = 3'd3;
  localparam logic [2:0]  DEF_T_KI       = 3'd4;
  localparam logic [2:0]  DEF_C_KP       = 3'd2;
  localparam logic [2:0]  DEF_C_KI       = 3'd4;
  localparam logic [3:0]  DEF_SOFT_SHIFT = 4'd8;
  localparam logic [16:0] DEF_THRESHOLD  = 17'd480;

  // Receiver states
  localparam logic [1:0]  ST_IDLE   = 2'd0;
  localparam logic [1:0]  ST_SEARCH = 2'd1;
  localparam logic [1:0]  ST_TRACK  = 2'd2;
  localparam logic [1:0]  ST_DATA   = 2'd3;

endpackage
