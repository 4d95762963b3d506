// ============================================================================
// combiner.sv : finger sum, soft decision and hard decision
// ============================================================================

module combiner #(
  parameter int NUM_FINGERS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [3:0]                cfg_soft_shift,
  input  logic                      mrc_valid,
  input  logic [17*NUM_FINGERS-1:0] p_re,
  input  logic [17*NUM_FINGERS-1:0] p_im,
  output logic                      decide_neg,
  output logic                      sym_valid,
  output logic [3:0]                sym_soft,
  output logic                      sym_neg,
  output logic signed [19:0]        z_im
);

  // --------------------------------------------------------------------------
  // Sum over the fingers
  // --------------------------------------------------------------------------

  // Fingers that are off present p = 0. The sign goes straight back to the
  // channel estimates in this cycle.
  logic signed [19:0] sum_re;
  logic signed [19:0] sum_im;

  always_comb begin
    sum_re = '0;
    sum_im = '0;
    for (int f = 0; f < NUM_FINGERS; f++) begin
      sum_re = sum_re + 20'($signed(p_re[17*f +: 17]));
      sum_im = sum_im + 20'($signed(p_im[17*f +: 17]));
    end
  end

  assign decide_neg = sum_re[19];

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  logic               gclk_sum;
  logic signed [19:0] z_re;

  clock_gate u_gate_sum (
    .clk     (clk),
    .en      (mrc_valid),
    .scan_en (scan_en),
    .gclk    (gclk_sum)
  );

  always_ff @(posedge gclk_sum or negedge rst_n) begin
    if (!rst_n) begin
      z_re <= '0;
      z_im <= '0;
    end else begin
      z_re <= sum_re;
      z_im <= sum_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= mrc_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Soft decision
  // --------------------------------------------------------------------------

  // The soft shift is taken in the output cycle, where the symbol is
  // delivered, and leaves only the sign in the estimate loop. Rounding half
  // up adds bit S-1 to the truncated quotient; a quotient of 7 or more
  // saturates whatever that bit is, so the increment never wraps.
  logic signed [19:0] quotient;
  logic               half;
  logic signed [3:0]  soft_value;

  assign quotient = z_re >>> cfg_soft_shift;
  assign half     = z_re[5'(cfg_soft_shift) - 5'd1];

  always_comb begin
    if (quotient >= 20'sd7) begin
      soft_value = 4'sd7;
    end else if (quotient < -20'sd8) begin
      soft_value = -4'sd8;
    end else begin
      soft_value = quotient[3:0] + 4'(half);
    end
  end

  assign sym_soft = soft_value;
  assign sym_neg  = z_re[19];

endmodule
