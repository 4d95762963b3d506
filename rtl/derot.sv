// ============================================================================
// derot.sv : quarter-turn and NCO derotation of a row
// ============================================================================

module derot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [23:0] y_i,
  input  logic [23:0] y_q,
  input  logic [23:0] z_i,
  input  logic [23:0] z_q,
  input  logic [1:0]  move,
  input  logic [1:0]  quarter,
  input  logic [23:0] phase,
  output logic        fe_valid,
  output logic [27:0] fe_on_i,
  output logic [27:0] fe_on_q,
  output logic [27:0] fe_mid_i,
  output logic [27:0] fe_mid_q,
  output logic [1:0]  fe_move
);

  // --------------------------------------------------------------------------
  // Sine table, S[i] = floor(127 sin(2 pi i / 64) + 0.5)
  // --------------------------------------------------------------------------

  function automatic logic signed [7:0] sine(input logic [5:0] index);
    case (index)
      6'd0:   sine = 8'sd0;
      6'd1:   sine = 8'sd12;
      6'd2:   sine = 8'sd25;
      6'd3:   sine = 8'sd37;
      6'd4:   sine = 8'sd49;
      6'd5:   sine = 8'sd60;
      6'd6:   sine = 8'sd71;
      6'd7:   sine = 8'sd81;
      6'd8:   sine = 8'sd90;
      6'd9:   sine = 8'sd98;
      6'd10:  sine = 8'sd106;
      6'd11:  sine = 8'sd112;
      6'd12:  sine = 8'sd117;
      6'd13:  sine = 8'sd122;
      6'd14:  sine = 8'sd125;
      6'd15:  sine = 8'sd126;
      6'd16:  sine = 8'sd127;
      6'd17:  sine = 8'sd126;
      6'd18:  sine = 8'sd125;
      6'd19:  sine = 8'sd122;
      6'd20:  sine = 8'sd117;
      6'd21:  sine = 8'sd112;
      6'd22:  sine = 8'sd106;
      6'd23:  sine = 8'sd98;
      6'd24:  sine = 8'sd90;
      6'd25:  sine = 8'sd81;
      6'd26:  sine = 8'sd71;
      6'd27:  sine = 8'sd60;
      6'd28:  sine = 8'sd49;
      6'd29:  sine = 8'sd37;
      6'd30:  sine = 8'sd25;
      6'd31:  sine = 8'sd12;
      6'd32:  sine = 8'sd0;
      6'd33:  sine = -8'sd12;
      6'd34:  sine = -8'sd25;
      6'd35:  sine = -8'sd37;
      6'd36:  sine = -8'sd49;
      6'd37:  sine = -8'sd60;
      6'd38:  sine = -8'sd71;
      6'd39:  sine = -8'sd81;
      6'd40:  sine = -8'sd90;
      6'd41:  sine = -8'sd98;
      6'd42:  sine = -8'sd106;
      6'd43:  sine = -8'sd112;
      6'd44:  sine = -8'sd117;
      6'd45:  sine = -8'sd122;
      6'd46:  sine = -8'sd125;
      6'd47:  sine = -8'sd126;
      6'd48:  sine = -8'sd127;
      6'd49:  sine = -8'sd126;
      6'd50:  sine = -8'sd125;
      6'd51:  sine = -8'sd122;
      6'd52:  sine = -8'sd117;
      6'd53:  sine = -8'sd112;
      6'd54:  sine = -8'sd106;
      6'd55:  sine = -8'sd98;
      6'd56:  sine = -8'sd90;
      6'd57:  sine = -8'sd81;
      6'd58:  sine = -8'sd71;
      6'd59:  sine = -8'sd60;
      6'd60:  sine = -8'sd49;
      6'd61:  sine = -8'sd37;
      6'd62:  sine = -8'sd25;
      6'd63:  sine = -8'sd12;
      default: sine = 8'sd0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: NCO products and mid-chip quarter turn
  // --------------------------------------------------------------------------

  logic gclk_s1;
  logic s1_valid;

  clock_gate u_gate_s1 (
    .clk     (clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .gclk    (gclk_s1)
  );

  // Products of the on-time sample before its quarter turn:
  // I*C, Q*S, Q*C and I*S
  logic signed [12:0] prod_ic [4];
  logic signed [12:0] prod_qs [4];
  logic signed [12:0] prod_qc [4];
  logic signed [12:0] prod_is [4];
  logic signed [6:0]  mid_i   [4];
  logic signed [6:0]  mid_q   [4];
  logic        [1:0]  s1_quarter;
  logic        [1:0]  s1_move;

  for (genvar c = 0; c < 4; c++) begin : g_product
    logic        [1:0] turn;
    logic signed [7:0] sin_v;
    logic signed [7:0] cos_v;
    logic signed [5:0] on_i;
    logic signed [5:0] on_q;
    logic signed [6:0] zi;
    logic signed [6:0] zq;
    logic signed [6:0] rot_i;
    logic signed [6:0] rot_q;

    assign sin_v = sine(phase[6*c+5 -: 6]);
    assign cos_v = sine(phase[6*c+5 -: 6] + 6'd16);

    assign on_i = y_i[6*c+5 -: 6];
    assign on_q = y_q[6*c+5 -: 6];

    // Mid-chip lane, multiplied by j^(-turn)
    assign turn = 2'(c) + quarter;
    assign zi   = 7'($signed(z_i[6*c+5 -: 6]));
    assign zq   = 7'($signed(z_q[6*c+5 -: 6]));

    always_comb begin
      case (turn)
        2'd0: begin
          rot_i = zi;
          rot_q = zq;
        end
        2'd1: begin
          rot_i = zq;
          rot_q = -zi;
        end
        2'd2: begin
          rot_i = -zi;
          rot_q = -zq;
        end
        default: begin
          rot_i = -zq;
          rot_q = zi;
        end
      endcase
    end

    always_ff @(posedge gclk_s1 or negedge rst_n) begin
      if (!rst_n) begin
        prod_ic[c] <= '0;
        prod_qs[c] <= '0;
        prod_qc[c] <= '0;
        prod_is[c] <= '0;
        mid_i[c]   <= '0;
        mid_q[c]   <= '0;
      end else begin
        prod_ic[c] <= 13'(on_i) * 13'(cos_v);
        prod_qs[c] <= 13'(on_q) * 13'(sin_v);
        prod_qc[c] <= 13'(on_q) * 13'(cos_v);
        prod_is[c] <= 13'(on_i) * 13'(sin_v);
        mid_i[c]   <= rot_i;
        mid_q[c]   <= rot_q;
      end
    end
  end

  always_ff @(posedge gclk_s1 or negedge rst_n) begin
    if (!rst_n) begin
      s1_quarter <= '0;
      s1_move    <= '0;
    end else begin
      s1_quarter <= quarter;
      s1_move    <= move;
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
  // Stage 2: quarter turn, rounding, saturation and output row
  // --------------------------------------------------------------------------

  logic gclk_s2;

  clock_gate u_gate_s2 (
    .clk     (clk),
    .en      (s1_valid),
    .scan_en (scan_en),
    .gclk    (gclk_s2)
  );

  // With X = I*C + Q*S and Y = Q*C - I*S, the turns 0 to 3 give (X, Y),
  // (Y, -X), (-X, -Y) and (-Y, X). The turn is applied ahead of the rounding
  // so that round half up holds for the rotated value. Each negated product
  // is inverted and its +1 joins the rounding constant.
  for (genvar c = 0; c < 4; c++) begin : g_round
    logic        [1:0]  turn;
    logic signed [12:0] sel_a_i;
    logic signed [12:0] sel_b_i;
    logic signed [12:0] sel_a_q;
    logic signed [12:0] sel_b_q;
    logic               neg_a_i;
    logic               neg_b_i;
    logic               neg_a_q;
    logic               neg_b_q;
    logic signed [12:0] term_a_i;
    logic signed [12:0] term_b_i;
    logic signed [12:0] term_a_q;
    logic signed [12:0] term_b_q;
    logic signed [14:0] up_i;
    logic signed [14:0] up_q;
    logic signed [7:0]  rnd_i;
    logic signed [7:0]  rnd_q;
    logic signed [6:0]  sat_i;
    logic signed [6:0]  sat_q;

    assign turn = 2'(c) + s1_quarter;

    assign sel_a_i = turn[0] ? prod_qc[c] : prod_ic[c];
    assign sel_b_i = turn[0] ? prod_is[c] : prod_qs[c];
    assign sel_a_q = turn[0] ? prod_ic[c] : prod_qc[c];
    assign sel_b_q = turn[0] ? prod_qs[c] : prod_is[c];
    assign neg_a_i = turn[1];
    assign neg_b_i = turn[1] ^ turn[0];
    assign neg_a_q = turn[1] ^ turn[0];
    assign neg_b_q = ~turn[1];

    assign term_a_i = sel_a_i ^ {13{neg_a_i}};
    assign term_b_i = sel_b_i ^ {13{neg_b_i}};
    assign term_a_q = sel_a_q ^ {13{neg_a_q}};
    assign term_b_q = sel_b_q ^ {13{neg_b_q}};

    assign up_i = 15'(term_a_i) + 15'(term_b_i) + 15'd64 + 15'(neg_a_i) + 15'(neg_b_i);
    assign up_q = 15'(term_a_q) + 15'(term_b_q) + 15'd64 + 15'(neg_a_q) + 15'(neg_b_q);

    assign rnd_i = up_i[14:7];
    assign rnd_q = up_q[14:7];

    always_comb begin
      if (rnd_i > 8'sd63) begin
        sat_i = 7'sd63;
      end else if (rnd_i < -8'sd64) begin
        sat_i = -7'sd64;
      end else begin
        sat_i = rnd_i[6:0];
      end
    end

    always_comb begin
      if (rnd_q > 8'sd63) begin
        sat_q = 7'sd63;
      end else if (rnd_q < -8'sd64) begin
        sat_q = -7'sd64;
      end else begin
        sat_q = rnd_q[6:0];
      end
    end

    always_ff @(posedge gclk_s2 or negedge rst_n) begin
      if (!rst_n) begin
        fe_on_i[7*c+6 -: 7]  <= '0;
        fe_on_q[7*c+6 -: 7]  <= '0;
        fe_mid_i[7*c+6 -: 7] <= '0;
        fe_mid_q[7*c+6 -: 7] <= '0;
      end else begin
        fe_on_i[7*c+6 -: 7]  <= sat_i;
        fe_on_q[7*c+6 -: 7]  <= sat_q;
        fe_mid_i[7*c+6 -: 7] <= mid_i[c];
        fe_mid_q[7*c+6 -: 7] <= mid_q[c];
      end
    end
  end

  always_ff @(posedge gclk_s2 or negedge rst_n) begin
    if (!rst_n) begin
      fe_move <= '0;
    end else begin
      fe_move <= s1_move;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_valid <= 1'b0;
    end else begin
      fe_valid <= s1_valid;
    end
  end

endmodule
