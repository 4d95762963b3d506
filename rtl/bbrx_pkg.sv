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

  // Radix-4 Booth partial products of h times a recoded operand. Part i has
  // weight 4^i, 10 bits with the sign bit inverted, and a negation bit of the
  // same weight. The digits are {negative, double, single} per part.
  function automatic logic [43:0] booth_parts(input logic signed [7:0] h,
                                              input logic [11:0]       digits,
                                              input logic              negate);
    logic       neg;
    logic [9:0] part;
    logic [9:0] flipped;
    for (int i = 0; i < 4; i++) begin
      neg     = digits[3*i+2] ^ negate;
      part    = digits[3*i] ? {{2{h[7]}}, h} : (digits[3*i+1] ? {h[7], h, 1'b0} : 10'd0);
      flipped = part ^ {10{neg}};
      booth_parts[10*i +: 10] = {~flipped[9], flipped[8:0]};
      booth_parts[40 + i]     = neg;
    end
  endfunction

endpackage
