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

  logic        gclk_s3;
  logic [15:0] tau_acc;
  logic [17:0] tau_diff;
  logic        forward;
  logic        backward;

  clock_gate u_gate_s3 (
    .clk     (clk),
    .en      (valid_s2 | clear),
    .scan_en (scan_en),
    .gclk    (gclk_s3)
  );

  logic        over;
  logic        under;
  logic [7:0]  hold_count;
  logic        last_forward;
  logic        hold_forward;
  logic        hold_backward;
  logic [15:0] tau_next;

  // A move back within 255 updates of a move stops at the wrap point
  // instead. At rest near the wrap, the error noise and the error that each
  // move itself causes would otherwise move the line back and forth.
  assign tau_diff      = {2'b00, tau_acc} - 18'(step);
  assign over          = (tau_diff[17:16] == 2'b01);
  assign under         = tau_diff[17];
  assign hold_forward  = (hold_count != 8'd0) & ~last_forward;
  assign hold_backward = (hold_count != 8'd0) & last_forward;
  assign forward       = valid_s2 & over & ~hold_forward;
  assign backward      = valid_s2 & under & ~hold_backward;

  always_comb begin
    if (over & hold_forward) begin
      tau_next = 16'hFFFF;
    end else if (under & hold_backward) begin
      tau_next = 16'h0000;
    end else begin
      tau_next = tau_diff[15:0];
    end
  end

  always_ff @(posedge gclk_s3 or negedge rst_n) begin
    if (!rst_n) begin
      tau_acc      <= '0;
      quarter      <= '0;
      hold_count   <= '0;
      last_forward <= 1'b0;
    end else if (clear) begin
      tau_acc      <= '0;
      quarter      <= '0;
      hold_count   <= '0;
      last_forward <= 1'b0;
    end else begin
      tau_acc <= tau_next;
      quarter <= quarter - 2'(forward) + 2'(backward);
      if (forward | backward) begin
        hold_count   <= 8'd255;
        last_forward <= forward;
      end else if (hold_count != 8'd0) begin
        hold_count <= hold_count - 8'd1;
      end
    end
  end

  assign tau = tau_acc[15:10];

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
