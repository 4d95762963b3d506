// ============================================================================
// interp.sv : sample input register and linear interpolator
// ============================================================================

module interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [95:0] smp_data,
  input  logic        smp_valid,
  input  logic        drain,
  input  logic [5:0]  tau,
  input  logic [1:0]  move,
  input  logic [1:0]  quarter,
  output logic        in_valid,
  output logic        out_valid,
  output logic [23:0] y_i,
  output logic [23:0] y_q,
  output logic [23:0] z_i,
  output logic [23:0] z_q,
  output logic [1:0]  out_move,
  output logic [1:0]  out_quarter
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // Loaded straight from the port, so it uses a load enable and no gate
  logic        in_load;
  logic [95:0] in_data;

  assign in_load = smp_valid | drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= in_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
    end else if (in_load) begin
      in_data <= smp_valid ? smp_data : 96'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Sample window
  // --------------------------------------------------------------------------

  // Entries 0 and 1 are the last two samples of the previous valid word
  logic signed [5:0] back_i [2];
  logic signed [5:0] back_q [2];
  logic signed [5:0] win_i  [10];
  logic signed [5:0] win_q  [10];

  assign win_i[0] = back_i[0];
  assign win_i[1] = back_i[1];
  assign win_q[0] = back_q[0];
  assign win_q[1] = back_q[1];

  for (genvar k = 0; k < 8; k++) begin : g_window
    assign win_i[k+2] = in_data[12*k+5 -: 6];
    assign win_q[k+2] = in_data[12*k+11 -: 6];
  end

  // --------------------------------------------------------------------------
  // Stage 1: sample selection and differences
  // --------------------------------------------------------------------------

  logic gclk_s1;

  clock_gate u_gate_s1 (
    .clk     (clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .gclk    (gclk_s1)
  );

  // Last two samples, kept for the next word
  always_ff @(posedge gclk_s1 or negedge rst_n) begin
    if (!rst_n) begin
      back_i[0] <= '0;
      back_i[1] <= '0;
      back_q[0] <= '0;
      back_q[1] <= '0;
    end else begin
      back_i[0] <= win_i[8];
      back_i[1] <= win_i[9];
      back_q[0] <= win_q[8];
      back_q[1] <= win_q[9];
    end
  end

  // Pair p is y of lane p/2 for even p and z of lane p/2 for odd p
  logic signed [5:0] base_i [8];
  logic signed [5:0] base_q [8];
  logic signed [6:0] diff_i [8];
  logic signed [6:0] diff_q [8];
  logic        [4:0] s1_mu;
  logic        [1:0] s1_move;
  logic        [1:0] s1_quarter;
  logic              s1_valid;

  for (genvar p = 0; p < 8; p++) begin : g_pair
    logic signed [5:0] a_i;
    logic signed [5:0] b_i;
    logic signed [5:0] a_q;
    logic signed [5:0] b_q;

    assign a_i = tau[5] ? win_i[p+1] : win_i[p];
    assign b_i = tau[5] ? win_i[p+2] : win_i[p+1];
    assign a_q = tau[5] ? win_q[p+1] : win_q[p];
    assign b_q = tau[5] ? win_q[p+2] : win_q[p+1];

    always_ff @(posedge gclk_s1 or negedge rst_n) begin
      if (!rst_n) begin
        base_i[p] <= '0;
        base_q[p] <= '0;
        diff_i[p] <= '0;
        diff_q[p] <= '0;
      end else begin
        base_i[p] <= a_i;
        base_q[p] <= a_q;
        diff_i[p] <= 7'(b_i) - 7'(a_i);
        diff_q[p] <= 7'(b_q) - 7'(a_q);
      end
    end
  end

  always_ff @(posedge gclk_s1 or negedge rst_n) begin
    if (!rst_n) begin
      s1_mu      <= '0;
      s1_move    <= '0;
      s1_quarter <= '0;
    end else begin
      s1_mu      <= tau[4:0];
      s1_move    <= move;
      s1_quarter <= quarter;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: product, rounding and output
  // --------------------------------------------------------------------------

  logic gclk_s2;

  clock_gate u_gate_s2 (
    .clk     (clk),
    .en      (s1_valid),
    .scan_en (scan_en),
    .gclk    (gclk_s2)
  );

  logic signed [5:0] lerp_i [8];
  logic signed [5:0] lerp_q [8];

  for (genvar p = 0; p < 8; p++) begin : g_lerp
    logic signed [12:0] full_i;
    logic signed [12:0] full_q;

    // a + ((mu*(b-a) + 16) >> 5) as one sum, so the base and the rounding
    // constant join the product's adder tree
    assign full_i = (13'(base_i[p]) <<< 5) + $signed({1'b0, s1_mu}) * 13'(diff_i[p]) + 13'sd16;
    assign full_q = (13'(base_q[p]) <<< 5) + $signed({1'b0, s1_mu}) * 13'(diff_q[p]) + 13'sd16;

    always_ff @(posedge gclk_s2 or negedge rst_n) begin
      if (!rst_n) begin
        lerp_i[p] <= '0;
        lerp_q[p] <= '0;
      end else begin
        lerp_i[p] <= full_i[10:5];
        lerp_q[p] <= full_q[10:5];
      end
    end
  end

  always_ff @(posedge gclk_s2 or negedge rst_n) begin
    if (!rst_n) begin
      out_move    <= '0;
      out_quarter <= '0;
    end else begin
      out_move    <= s1_move;
      out_quarter <= s1_quarter;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s1_valid;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_lane
    assign y_i[6*c+5 -: 6] = lerp_i[2*c];
    assign y_q[6*c+5 -: 6] = lerp_q[2*c];
    assign z_i[6*c+5 -: 6] = lerp_i[2*c+1];
    assign z_q[6*c+5 -: 6] = lerp_q[2*c+1];
  end

endmodule
