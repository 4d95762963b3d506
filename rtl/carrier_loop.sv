// ============================================================================
// carrier_loop.sv : carrier loop filter, integral and kick
// ============================================================================

module carrier_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        loop_enable,
  input  logic        pd_valid,
  input  logic [7:0]  pd_err,
  input  logic [2:0]  c_kp,
  input  logic [2:0]  c_ki,
  output logic        inc_load,
  output logic [11:0] inc_value,
  output logic        kick_valid,
  output logic [15:0] kick
);

  logic take;

  assign take = pd_valid & loop_enable;

  // --------------------------------------------------------------------------
  // Stage 1: cint and kick
  // --------------------------------------------------------------------------

  logic               gclk_s1;
  logic signed [15:0] cint;
  logic signed [15:0] kick_s1;
  logic               valid_s1;

  clock_gate u_gate_s1 (
    .clk     (clk),
    .en      (take | clear),
    .scan_en (scan_en),
    .gclk    (gclk_s1)
  );

  logic signed [11:0] int_term;
  logic signed [16:0] int_sum;
  logic signed [15:0] int_sat;
  logic signed [15:0] kick_next;

  assign int_term = $signed({pd_err, 4'd0}) >>> c_ki;
  assign int_sum  = 17'(cint) + 17'(int_term);

  always_comb begin
    if (int_sum > 17'sd32767) begin
      int_sat = 16'sh7fff;
    end else if (int_sum < -17'sd32768) begin
      int_sat = 16'sh8000;
    end else begin
      int_sat = int_sum[15:0];
    end
  end

  assign kick_next = $signed({pd_err, 8'd0}) >>> c_kp;

  always_ff @(posedge gclk_s1 or negedge rst_n) begin
    if (!rst_n) begin
      cint    <= '0;
      kick_s1 <= '0;
    end else if (clear) begin
      cint    <= '0;
      kick_s1 <= '0;
    end else begin
      cint    <= int_sat;
      kick_s1 <= kick_next;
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
  // Stage 2: kick, and inc loaded in the NCO
  // --------------------------------------------------------------------------

  logic gclk_s2;

  clock_gate u_gate_s2 (
    .clk     (clk),
    .en      (valid_s1 | clear),
    .scan_en (scan_en),
    .gclk    (gclk_s2)
  );

  always_ff @(posedge gclk_s2 or negedge rst_n) begin
    if (!rst_n) begin
      kick <= '0;
    end else if (clear) begin
      kick <= '0;
    end else begin
      kick <= kick_s1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kick_valid <= 1'b0;
    end else begin
      kick_valid <= valid_s1 & ~clear;
    end
  end

  assign inc_load  = valid_s1;
  assign inc_value = cint[15:4];

endmodule
