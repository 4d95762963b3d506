// ============================================================================
// timing_loop.sv : timing loop filter and fraction register
// ============================================================================

module timing_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        loop_enable,
  input  logic        el_valid,
  input  logic [11:0] el_err,
  input  logic [2:0]  t_kp,
  input  logic [2:0]  t_ki,
  input  logic        row_taken,
  output logic [5:0]  tau,
  output logic [1:0]  move,
  output logic [1:0]  quarter
);

  logic take;

  assign take = el_valid & loop_enable;

  // --------------------------------------------------------------------------
  // Stage 1: tint and proportional term
  // --------------------------------------------------------------------------

  logic               gclk_s1;
  logic signed [15:0] tint;
  logic signed [17:0] prop;
  logic               valid_s1;

  clock_gate u_gate_s1 (
    .clk     (clk),
    .en      (take | clear),
    .scan_en (scan_en),
    .gclk    (gclk_s1)
  );

  logic signed [15:0] int_term;
  logic signed [16:0] int_sum;
  logic signed [15:0] int_sat;
  logic signed [17:0] prop_next;

  assign int_term  = $signed({el_err, 4'd0}) >>> t_ki;
  assign int_sum   = 17'(tint) + 17'(int_term);
  assign prop_next = $signed({el_err, 6'd0}) >>> t_kp;

  always_comb begin
    if (int_sum > 17'sd32767) begin
      int_sat = 16'sh7fff;
    end else if (int_sum < -17'sd32768) begin
      int_sat = 16'sh8000;
    end else begin
      int_sat = int_sum[15:0];
    end
  end

  always_ff @(posedge gclk_s1 or negedge rst_n) begin
    if (!rst_n) begin
      tint <= '0;
      prop <= '0;
    end else if (clear) begin
      tint <= '0;
      prop <= '0;
    end else begin
      tint <= int_sat;
      prop <= prop_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= take & ~clear;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: step
  // --------------------------------------------------------------------------

  logic               gclk_s2;
  logic signed [15:0] step;
  logic               valid_s2;

  clock_gate u_gate_s2 (
    .clk     (clk),
    .en      (valid_s1 | clear),
    .scan_en (scan_en),
    .gclk    (gclk_s2)
  );

  logic signed [18:0] step_sum;
  logic signed [15:0] step_sat;

  assign step_sum = 19'(prop) + 19'(tint >>> 4);

  always_comb begin
    if (step_sum > 19'sd32767) begin
      step_sat = 16'sh7fff;
    end else if (step_sum < -19'sd32768) begin
      step_sat = 16'sh8000;
    end else begin
      step_sat = step_sum[15:0];
    end
  end

  always_ff @(posedge gclk_s2 or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (clear) begin
      step <= '0;
    end else begin
      step <= step_sat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1 & ~clear;
    end
  end

  // --------------------------------------------------------------------------
  // Fraction register and whole-chip moves
  // --------------------------------------------------------------------------

  logic               gclk_s3;
  logic signed [17:0] tau_acc;
  logic signed [17:0] tau_diff;
  logic               forward;
  logic               backward;

  clock_gate u_gate_s3 (
    .clk     (clk),
    .en      (valid_s2 | clear),
    .scan_en (scan_en),
    .gclk    (gclk_s3)
  );

  // tau_acc runs up to 1/8 chip (8,192) past either end of the chip before
  // a move, and the interpolator takes it limited to the chip. A loop at
  // rest near the wrap point would otherwise move the line back and forth
  // on its error noise, and each move spoils a symbol and that symbol's
  // error, which drives the next move.
  assign tau_diff = tau_acc - 18'(step);
  assign forward  = valid_s2 & (tau_diff >= 18'sd73728);
  assign backward = valid_s2 & (tau_diff < -18'sd8192);

  always_ff @(posedge gclk_s3 or negedge rst_n) begin
    if (!rst_n) begin
      tau_acc <= '0;
      quarter <= '0;
    end else if (clear) begin
      tau_acc <= '0;
      quarter <= '0;
    end else begin
      if (forward) begin
        tau_acc <= tau_diff - 18'sd65536;
      end else if (backward) begin
        tau_acc <= tau_diff + 18'sd65536;
      end else begin
        tau_acc <= tau_diff;
      end
      quarter <= quarter - 2'(forward) + 2'(backward);
    end
  end

  always_comb begin
    if (tau_acc[17]) begin
      tau = 6'd0;
    end else if (tau_acc[16]) begin
      tau = 6'd63;
    end else begin
      tau = tau_acc[15:10];
    end
  end

  // --------------------------------------------------------------------------
  // Move flag for the next row
  // --------------------------------------------------------------------------

  // Held until the input register presents a word, which is the first one
  // interpolated with the new fraction. Moves in both directions before
  // that word cancel.
  logic [1:0] move_held;
  logic [1:0] move_next;

  assign move_held = row_taken ? 2'b00 : move;

  always_comb begin
    if (forward) begin
      move_next = move_held[1] ? 2'b00 : 2'b01;
    end else if (backward) begin
      move_next = move_held[0] ? 2'b00 : 2'b10;
    end else begin
      move_next = move_held;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move <= 2'b00;
    end else if (clear) begin
      move <= 2'b00;
    end else begin
      move <= move_next;
    end
  end

endmodule
