// ============================================================================
// phase_det.sv : decision-directed carrier phase detector
// ============================================================================

module phase_det (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         cfg_soft_shift,
  input  logic               sym_valid,
  input  logic               sym_neg,
  input  logic signed [19:0] z_im,
  output logic               pd_valid,
  output logic [7:0]         pd_err
);

  // Im Z scaled by 2^-S with rounding half up, then turned by the decision.
  // S is 6 to 13 by the range check of the configuration, so the shift is
  // split into a fixed 6 and a 3-bit rest. Rounding and turning share one
  // carry chain, because -(q + b) = ~q + (1 - b).
  logic [2:0]         rest;
  logic signed [13:0] quotient;
  logic               half;
  logic signed [14:0] turned;
  logic [7:0]         err;

  assign rest     = 3'(cfg_soft_shift - 4'd6);
  assign quotient = 14'(z_im >>> 6) >>> rest;
  assign half     = z_im[5'd5 + 5'(rest)];
  assign turned   = 15'($signed(quotient ^ {14{sym_neg}})) + 15'(half ^ sym_neg);

  // Saturation to 8 bits where the bits above bit 7 are not all equal
  always_comb begin
    if ((&turned[14:7]) | ~(|turned[14:7])) begin
      err = turned[7:0];
    end else if (turned[14]) begin
      err = 8'h80;
    end else begin
      err = 8'h7f;
    end
  end

  logic gclk_err;

  clock_gate u_gate_err (
    .clk     (clk),
    .en      (sym_valid),
    .scan_en (scan_en),
    .gclk    (gclk_err)
  );

  always_ff @(posedge gclk_err or negedge rst_n) begin
    if (!rst_n) begin
      pd_err <= '0;
    end else begin
      pd_err <= err;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pd_valid <= 1'b0;
    end else begin
      pd_valid <= sym_valid;
    end
  end

endmodule
