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

  // Im Z scaled by 2^-S with rounding half up, then turned by the decision
  logic signed [19:0] quotient;
  logic signed [19:0] scaled;
  logic signed [19:0] turned;
  logic signed [7:0]  err;

  assign quotient = z_im >>> cfg_soft_shift;
  assign scaled   = quotient + 20'(z_im[5'(cfg_soft_shift) - 5'd1]);
  assign turned   = sym_neg ? -scaled : scaled;

  always_comb begin
    if (turned > 20'sd127) begin
      err = 8'sd127;
    end else if (turned < -20'sd128) begin
      err = -8'sd128;
    end else begin
      err = turned[7:0];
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
