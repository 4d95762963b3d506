// ============================================================================
// finger.sv : rake finger with channel estimate and MRC
// ============================================================================

module finger (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          scale_sel,
  input  logic [111:0]        line_on_i,
  input  logic [111:0]        line_on_q,
  input  logic                fe_valid,
  input  logic [1:0]          row_next,
  input  logic [7:0]          move_next,
  input  logic                search_start,
  input  logic                rake_stop,
  input  logic                place,
  input  logic                place_on,
  input  logic [3:0]          place_tap,
  input  logic                sym_acc,
  input  logic                sym_first,
  input  logic                sym_last,
  input  logic [3:0]          chunk_code,
  input  logic                decide_neg,
  output logic                on,
  output logic [3:0]          window,
  output logic                mrc_valid,
  output logic signed [16:0]  p_re,
  output logic signed [16:0]  p_im
);

  // --------------------------------------------------------------------------
  // Tap and window pointer
  // --------------------------------------------------------------------------

  // The tap for the coming advance is settled in the row-write cycle, so the
  // window pointer reaches the multiplexer selects straight from a register.
  // Each row of the line that carries a move is one event, of age 4 q + 3 at
  // the coming advance. The finger takes an event once, oldest first, as soon
  // as its tap is no larger than that age.
  logic       stop;
  logic [3:0] tap;
  logic [2:0] taken;
  logic [2:0] taken_next;
  logic [3:0] tap_moved;
  logic [3:0] tap_next;

  assign stop = search_start | rake_stop;

  always_comb begin
    logic [3:0] seen;
    seen      = {taken, 1'b0};
    tap_moved = tap;
    for (int q = 3; q >= 0; q--) begin
      if ((move_next[2*q +: 2] != 2'b00) & ~seen[q] & (tap_moved <= 4'(4*q + 3))) begin
        tap_moved = move_next[2*q] ? tap_moved - 4'd1 : tap_moved + 4'd1;
        seen[q]   = 1'b1;
      end
    end
    taken_next = seen[2:0];
  end

  assign tap_next = place ? place_tap : tap_moved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      on     <= 1'b0;
      tap    <= 4'd0;
      window <= 4'd0;
      taken  <= 3'd0;
    end else if (stop) begin
      on     <= 1'b0;
    end else if (place) begin
      on     <= place_on;
      tap    <= tap_next;
      window <= {row_next, 2'b00} - tap_next;
      taken  <= 3'd0;
    end else if (fe_valid & on) begin
      tap    <= tap_next;
      window <= {row_next, 2'b00} - tap_next;
      taken  <= taken_next;
    end
  end

  // --------------------------------------------------------------------------
  // Window select, oldest chip in slot 0
  // --------------------------------------------------------------------------

  function automatic logic [27:0] window_chips(input logic [111:0] line,
                                               input logic [3:0]   sel);
    logic [6:0] level3 [16];
    logic [6:0] level2 [16];
    logic [6:0] level1 [16];
    logic [6:0] chip   [16];
    for (int x = 0; x < 16; x++) begin
      chip[x] = line[7*x +: 7];
    end
    for (int x = 0; x < 16; x++) begin
      level3[x] = sel[3] ? chip[(x + 8) % 16] : chip[x];
    end
    for (int x = 0; x < 16; x++) begin
      level2[x] = sel[2] ? level3[(x + 4) % 16] : level3[x];
    end
    for (int x = 0; x < 16; x++) begin
      level1[x] = sel[1] ? level2[(x + 2) % 16] : level2[x];
    end
    for (int i = 0; i < 4; i++) begin
      window_chips[7*i +: 7] = sel[0] ? level1[i + 1] : level1[i];
    end
  endfunction

  // Conditional negation as inversion plus a carry count
  function automatic logic signed [8:0] despread(input logic [27:0] chips,
                                                 input logic [3:0]  code);
    logic signed [8:0] sum;
    sum = 9'(code[0]) + 9'(code[1]) + 9'(code[2]) + 9'(code[3]);
    for (int i = 0; i < 4; i++) begin
      sum = sum + 9'($signed(chips[7*i +: 7] ^ {7{code[i]}}));
    end
    despread = sum;
  endfunction

  logic [27:0]       slot_i;
  logic [27:0]       slot_q;
  logic signed [8:0] chunk_i;
  logic signed [8:0] chunk_q;

  assign slot_i  = window_chips(line_on_i, window);
  assign slot_q  = window_chips(line_on_q, window);
  assign chunk_i = despread(slot_i, chunk_code);
  assign chunk_q = despread(slot_q, chunk_code);

  // --------------------------------------------------------------------------
  // Symbol accumulation
  // --------------------------------------------------------------------------

  logic               gclk_acc;
  logic               acc_en;
  logic signed [10:0] y_i;
  logic signed [10:0] y_q;
  logic               y_valid;

  assign acc_en = sym_acc & on;

  clock_gate u_gate_acc (
    .clk     (clk),
    .en      (acc_en),
    .scan_en (scan_en),
    .gclk    (gclk_acc)
  );

  always_ff @(posedge gclk_acc or negedge rst_n) begin
    if (!rst_n) begin
      y_i <= '0;
      y_q <= '0;
    end else if (sym_first) begin
      y_i <= 11'(chunk_i);
      y_q <= 11'(chunk_q);
    end else begin
      y_i <= y_i + 11'(chunk_i);
      y_q <= y_q + 11'(chunk_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= acc_en & sym_last;
    end
  end

  // --------------------------------------------------------------------------
  // Scaling to 8 bits
  // --------------------------------------------------------------------------

  function automatic logic signed [7:0] scale(input logic signed [10:0] y,
                                              input logic [1:0]         sf_sel);
    logic signed [11:0] rounded;
    logic signed [11:0] shifted;
    case (sf_sel)
      2'd0:    rounded = 12'(y) + 12'sd1;
      2'd1:    rounded = 12'(y) + 12'sd2;
      default: rounded = 12'(y) + 12'sd4;
    endcase
    case (sf_sel)
      2'd0:    shifted = rounded >>> 1;
      2'd1:    shifted = rounded >>> 2;
      default: shifted = rounded >>> 3;
    endcase
    if (shifted > 12'sd127) begin
      scale = 8'sd127;
    end else if (shifted < -12'sd128) begin
      scale = -8'sd128;
    end else begin
      scale = shifted[7:0];
    end
  endfunction

  logic              gclk_scale;
  logic signed [7:0] y8_i;
  logic signed [7:0] y8_q;
  logic              y8_valid;

  clock_gate u_gate_scale (
    .clk     (clk),
    .en      (y_valid),
    .scan_en (scan_en),
    .gclk    (gclk_scale)
  );

  always_ff @(posedge gclk_scale or negedge rst_n) begin
    if (!rst_n) begin
      y8_i <= '0;
      y8_q <= '0;
    end else begin
      y8_i <= scale(y_i, scale_sel);
      y8_q <= scale(y_q, scale_sel);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y8_valid <= 1'b0;
    end else begin
      y8_valid <= y_valid;
    end
  end

  // --------------------------------------------------------------------------
  // MRC operand
  // --------------------------------------------------------------------------

  logic              gclk_operand;
  logic signed [7:0] op_i;
  logic signed [7:0] op_q;

  clock_gate u_gate_operand (
    .clk     (clk),
    .en      (y8_valid),
    .scan_en (scan_en),
    .gclk    (gclk_operand)
  );

  always_ff @(posedge gclk_operand or negedge rst_n) begin
    if (!rst_n) begin
      op_i <= '0;
      op_q <= '0;
    end else begin
      op_i <= y8_i;
      op_q <= y8_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mrc_valid <= 1'b0;
    end else begin
      mrc_valid <= y8_valid;
    end
  end

  // --------------------------------------------------------------------------
  // MRC product p = conj(h) y8
  // --------------------------------------------------------------------------

  // The product, the finger sum and the decision that updates H share one
  // cycle, because at SF 4 the next symbol uses the updated estimate in the
  // following cycle. A finger without a symbol in this stage contributes
  // h = 0. A symbol already despread still completes after the finger is
  // turned off.
  logic signed [11:0] est_i;
  logic signed [11:0] est_q;
  logic signed [7:0]  h_i;
  logic signed [7:0]  h_q;
  logic signed [15:0] prod_ii;
  logic signed [15:0] prod_qq;
  logic signed [15:0] prod_iq;
  logic signed [15:0] prod_qi;

  assign h_i = mrc_valid ? est_i[11:4] : 8'sd0;
  assign h_q = mrc_valid ? est_q[11:4] : 8'sd0;

  assign prod_ii = h_i * op_i;
  assign prod_qq = h_q * op_q;
  assign prod_iq = h_i * op_q;
  assign prod_qi = h_q * op_i;

  assign p_re = 17'(prod_ii) + 17'(prod_qq);
  assign p_im = 17'(prod_iq) - 17'(prod_qi);

  // --------------------------------------------------------------------------
  // Channel estimate, both decisions prepared ahead of the sign
  // --------------------------------------------------------------------------

  function automatic logic signed [11:0] update(input logic signed [11:0] est,
                                                input logic signed [7:0]  y8,
                                                input logic               neg);
    logic signed [13:0] sum;
    if (neg) begin
      sum = 14'(est) - 14'(y8) - 14'(est >>> 4);
    end else begin
      sum = 14'(est) + 14'(y8) - 14'(est >>> 4);
    end
    if (sum > 14'sd2047) begin
      update = 12'sd2047;
    end else if (sum < -14'sd2048) begin
      update = -12'sd2048;
    end else begin
      update = sum[11:0];
    end
  endfunction

  logic signed [11:0] plus_i;
  logic signed [11:0] plus_q;
  logic signed [11:0] minus_i;
  logic signed [11:0] minus_q;
  logic               gclk_est;

  assign plus_i  = update(est_i, op_i, 1'b0);
  assign plus_q  = update(est_q, op_q, 1'b0);
  assign minus_i = update(est_i, op_i, 1'b1);
  assign minus_q = update(est_q, op_q, 1'b1);

  clock_gate u_gate_est (
    .clk     (clk),
    .en      (mrc_valid | place),
    .scan_en (scan_en),
    .gclk    (gclk_est)
  );

  always_ff @(posedge gclk_est or negedge rst_n) begin
    if (!rst_n) begin
      est_i <= '0;
      est_q <= '0;
    end else if (place) begin
      est_i <= '0;
      est_q <= '0;
    end else begin
      est_i <= decide_neg ? minus_i : plus_i;
      est_q <= decide_neg ? minus_q : plus_q;
    end
  end

endmodule
