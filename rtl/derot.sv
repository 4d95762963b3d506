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
  // Quarter-wave tables, S[i] = floor(127 sin(2 pi i / 64) + 0.5)
  // --------------------------------------------------------------------------

  // S[i] and C[i] = S[i + 16] for i = 0 to 15. Since S[i + 32] = -S[i] for
  // every entry, the quadrant of the phase only swaps and negates them.
  function automatic logic [6:0] sine(input logic [3:0] index);
    case (index)
      4'd0:    sine = 7'd0;
      4'd1:    sine = 7'd12;
      4'd2:    sine = 7'd25;
      4'd3:    sine = 7'd37;
      4'd4:    sine = 7'd49;
      4'd5:    sine = 7'd60;
      4'd6:    sine = 7'd71;
      4'd7:    sine = 7'd81;
      4'd8:    sine = 7'd90;
      4'd9:    sine = 7'd98;
      4'd10:   sine = 7'd106;
      4'd11:   sine = 7'd112;
      4'd12:   sine = 7'd117;
      4'd13:   sine = 7'd122;
      4'd14:   sine = 7'd125;
      default: sine = 7'd126;
    endcase
  endfunction

  function automatic logic [6:0] cosine(input logic [3:0] index);
    case (index)
      4'd0:    cosine = 7'd127;
      4'd1:    cosine = 7'd126;
      4'd2:    cosine = 7'd125;
      4'd3:    cosine = 7'd122;
      4'd4:    cosine = 7'd117;
      4'd5:    cosine = 7'd112;
      4'd6:    cosine = 7'd106;
      4'd7:    cosine = 7'd98;
      4'd8:    cosine = 7'd90;
      4'd9:    cosine = 7'd81;
      4'd10:   cosine = 7'd71;
      4'd11:   cosine = 7'd60;
      4'd12:   cosine = 7'd49;
      4'd13:   cosine = 7'd37;
      4'd14:   cosine = 7'd25;
      default: cosine = 7'd12;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Radix-4 Booth terms
  // --------------------------------------------------------------------------

  // Digit of bits {b(2k+1), b(2k), b(2k-1)} as {negative, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    booth_digit[0] = bits[1] ^ bits[0];
    booth_digit[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    booth_digit[2] = bits[2];
  endfunction

  // Term of a digit and a table value. A negative term is the inverted
  // magnitude, and the +1 of the negation is bit 9, added on its own.
  function automatic logic [9:0] booth_term(input logic [2:0] digit, input logic [6:0] value);
    logic [8:0] magnitude;
    magnitude  = ({9{digit[0]}} & {2'b00, value}) | ({9{digit[1]}} & {1'b0, value, 1'b0});
    booth_term = {digit[2], magnitude ^ {9{digit[2]}}};
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1: NCO sums
  // --------------------------------------------------------------------------

  logic gclk_s1;
  logic s1_valid;

  clock_gate u_gate_s1 (
    .clk     (clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .gclk    (gclk_s1)
  );

  // X = I*C + Q*S and Y = Q*C - I*S are taken at the phase advanced by one
  // quarter per turn. They equal the turned sums of the on-time sample, so
  // they are rounded as they stand. Bits 5:0 cannot change the rounded value
  // and are not kept.
  logic signed [7:0] sum_x [4];
  logic signed [7:0] sum_y [4];
  logic        [5:0] mid_i [4];
  logic        [5:0] mid_q [4];
  logic        [1:0] s1_quarter;
  logic        [1:0] s1_move;

  for (genvar c = 0; c < 4; c++) begin : g_product
    logic        [1:0]  turn;
    logic        [3:0]  fine;
    logic        [6:0]  cos_v;
    logic        [6:0]  sin_v;
    logic               cos_neg;
    logic               sin_neg;
    logic        [6:0]  on_i;
    logic        [6:0]  on_q;
    logic        [2:0]  digit_i  [3];
    logic        [2:0]  digit_q  [3];
    logic        [9:0]  term_x   [6];
    logic        [9:0]  term_y   [6];
    logic signed [13:0] full_x;
    logic signed [13:0] full_y;

    assign turn = 2'(c) + quarter + phase[6*c+5 -: 2];
    assign fine = phase[6*c+3 -: 4];

    // Quarter turn and phase quadrant together: turns 0 to 3 give (C, S),
    // (-S, C), (-C, -S) and (S, -C)
    assign cos_v   = turn[0] ? sine(fine) : cosine(fine);
    assign sin_v   = turn[0] ? cosine(fine) : sine(fine);
    assign cos_neg = turn[1] ^ turn[0];
    assign sin_neg = turn[1];

    // Booth digits of the on-time sample, a zero below bit 0
    assign on_i = {y_i[6*c+5 -: 6], 1'b0};
    assign on_q = {y_q[6*c+5 -: 6], 1'b0};

    for (genvar k = 0; k < 3; k++) begin : g_digit
      assign digit_i[k] = booth_digit(on_i[2*k+2 -: 3]);
      assign digit_q[k] = booth_digit(on_q[2*k+2 -: 3]);

      assign term_x[2*k]   = booth_term(digit_i[k] ^ {cos_neg, 2'b00}, cos_v);
      assign term_x[2*k+1] = booth_term(digit_q[k] ^ {sin_neg, 2'b00}, sin_v);
      assign term_y[2*k]   = booth_term(digit_q[k] ^ {cos_neg, 2'b00}, cos_v);
      assign term_y[2*k+1] = booth_term(digit_i[k] ^ {~sin_neg, 2'b00}, sin_v);
    end

    always_comb begin
      full_x = '0;
      full_y = '0;
      for (int t = 0; t < 6; t++) begin
        full_x = full_x + ((14'($signed(term_x[t][8:0])) + 14'(term_x[t][9])) <<< (2 * (t / 2)));
        full_y = full_y + ((14'($signed(term_y[t][8:0])) + 14'(term_y[t][9])) <<< (2 * (t / 2)));
      end
    end

    always_ff @(posedge gclk_s1 or negedge rst_n) begin
      if (!rst_n) begin
        sum_x[c] <= '0;
        sum_y[c] <= '0;
        mid_i[c] <= '0;
        mid_q[c] <= '0;
      end else begin
        sum_x[c] <= full_x[13:6];
        sum_y[c] <= full_y[13:6];
        mid_i[c] <= z_i[6*c+5 -: 6];
        mid_q[c] <= z_q[6*c+5 -: 6];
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
  // Stage 2: rounding, saturation, mid-chip quarter turn and output row
  // --------------------------------------------------------------------------

  logic gclk_s2;

  clock_gate u_gate_s2 (
    .clk     (clk),
    .en      (s1_valid),
    .scan_en (scan_en),
    .gclk    (gclk_s2)
  );

  for (genvar c = 0; c < 4; c++) begin : g_round
    logic        [1:0] turn;
    logic signed [6:0] zi;
    logic signed [6:0] zq;
    logic signed [6:0] rot_i;
    logic signed [6:0] rot_q;
    logic signed [8:0] up_i;
    logic signed [8:0] up_q;
    logic signed [7:0] rnd_i;
    logic signed [7:0] rnd_q;
    logic signed [6:0] sat_i;
    logic signed [6:0] sat_q;

    // (X + 64) >> 7 from bits 13:6
    assign up_i = 9'(sum_x[c]) + 9'sd1;
    assign up_q = 9'(sum_y[c]) + 9'sd1;

    assign rnd_i = up_i[8:1];
    assign rnd_q = up_q[8:1];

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

    // Mid-chip lane, multiplied by j^(-turn)
    assign turn = 2'(c) + s1_quarter;
    assign zi   = 7'($signed(mid_i[c]));
    assign zq   = 7'($signed(mid_q[c]));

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

    always_ff @(posedge gclk_s2 or negedge rst_n) begin
      if (!rst_n) begin
        fe_on_i[7*c+6 -: 7]  <= '0;
        fe_on_q[7*c+6 -: 7]  <= '0;
        fe_mid_i[7*c+6 -: 7] <= '0;
        fe_mid_q[7*c+6 -: 7] <= '0;
      end else begin
        fe_on_i[7*c+6 -: 7]  <= sat_i;
        fe_on_q[7*c+6 -: 7]  <= sat_q;
        fe_mid_i[7*c+6 -: 7] <= rot_i;
        fe_mid_q[7*c+6 -: 7] <= rot_q;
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
