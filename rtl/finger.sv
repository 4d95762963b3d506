// ============================================================================
// finger.sv : rake finger with channel estimate and MRC
// ============================================================================

module finger
  import bbrx_pkg::*;
(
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
  input  logic                chunk_first,
  input  logic                chunk_last,
  input  logic [3:0]          chunk_code,
  input  logic                last_neg,
  output logic                on,
  output logic [3:0]          window,
  output logic                mrc_valid,
  output logic                operand_en,
  output logic [23:0]         digits_next,
  output logic [15:0]         h_next_pos,
  output logic [15:0]         h_next_neg,
  output logic [87:0]         parts_im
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

  // --------------------------------------------------------------------------
  // Window register at the advance
  // --------------------------------------------------------------------------

  logic        gclk_window;
  logic        take;
  logic [27:0] slot_i;
  logic [27:0] slot_q;
  logic        slot_valid;

  assign take = sym_acc & on;

  clock_gate u_gate_window (
    .clk     (clk),
    .en      (take),
    .scan_en (scan_en),
    .gclk    (gclk_window)
  );

  always_ff @(posedge gclk_window or negedge rst_n) begin
    if (!rst_n) begin
      slot_i <= '0;
      slot_q <= '0;
    end else begin
      slot_i <= window_chips(line_on_i, window);
      slot_q <= window_chips(line_on_q, window);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= take;
    end
  end

  // --------------------------------------------------------------------------
  // Symbol accumulation
  // --------------------------------------------------------------------------

  logic               gclk_acc;
  logic signed [8:0]  chunk_i;
  logic signed [8:0]  chunk_q;
  logic signed [10:0] y_i;
  logic signed [10:0] y_q;
  logic               y_valid;

  assign chunk_i = despread(slot_i, chunk_code);
  assign chunk_q = despread(slot_q, chunk_code);

  clock_gate u_gate_acc (
    .clk     (clk),
    .en      (slot_valid),
    .scan_en (scan_en),
    .gclk    (gclk_acc)
  );

  always_ff @(posedge gclk_acc or negedge rst_n) begin
    if (!rst_n) begin
      y_i <= '0;
      y_q <= '0;
    end else if (chunk_first) begin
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
      y_valid <= slot_valid & chunk_last;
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

  logic signed [7:0] y8_i;
  logic signed [7:0] y8_q;

  assign y8_i = scale(y_i, scale_sel);
  assign y8_q = scale(y_q, scale_sel);

  // --------------------------------------------------------------------------
  // MRC operand
  // --------------------------------------------------------------------------

  // Radix-4 Booth digits of y8, each as {negative, double, single}. The digit
  // recoding is done here so that only the channel estimate starts a path in
  // the MRC cycle.
  function automatic logic [11:0] booth_digits(input logic signed [7:0] y);
    logic [8:0] bits;
    bits = {y, 1'b0};
    for (int i = 0; i < 4; i++) begin
      booth_digits[3*i+2] = bits[2*i+2];
      booth_digits[3*i+1] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      booth_digits[3*i]   = bits[2*i+1] ^ bits[2*i];
    end
  endfunction

  // The operands hold from one symbol to the next, so the trees behind them
  // see one change per symbol. A placement clears them, so a finger that is
  // placed off adds zero to Z.
  logic              gclk_operand;
  logic signed [7:0] op_i;
  logic signed [7:0] op_q;
  logic [11:0]       digits_i;
  logic [11:0]       digits_q;

  clock_gate u_gate_operand (
    .clk     (clk),
    .en      (operand_en),
    .scan_en (scan_en),
    .gclk    (gclk_operand)
  );

  // The combiner keeps its own copy of the digits for the real part, loaded
  // in the same cycles as these registers
  assign operand_en  = y_valid | place;
  assign digits_next = y_valid ? {booth_digits(y8_q), booth_digits(y8_i)} : 24'd0;

  always_ff @(posedge gclk_operand or negedge rst_n) begin
    if (!rst_n) begin
      op_i     <= '0;
      op_q     <= '0;
      digits_i <= '0;
      digits_q <= '0;
    end else if (y_valid) begin
      op_i     <= y8_i;
      op_q     <= y8_q;
      digits_i <= booth_digits(y8_i);
      digits_q <= booth_digits(y8_q);
    end else begin
      op_i     <= '0;
      op_q     <= '0;
      digits_i <= '0;
      digits_q <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mrc_valid <= 1'b0;
    end else begin
      mrc_valid <= y_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Channel estimate for both previous decisions
  // --------------------------------------------------------------------------

  // H is held as the two values that the previous decision can give it, so
  // the combiner forms the real part for each from its own copies of their
  // top bits, and the decision only picks between two signs. The decision
  // registers load only with a symbol in the MRC stage, so between symbols
  // the select gives the chosen value and both candidates stay as they are.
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

  logic signed [11:0] est_pos_i;
  logic signed [11:0] est_pos_q;
  logic signed [11:0] est_neg_i;
  logic signed [11:0] est_neg_q;
  logic signed [11:0] est_i;
  logic signed [11:0] est_q;
  logic signed [11:0] next_pos_i;
  logic signed [11:0] next_pos_q;
  logic signed [11:0] next_neg_i;
  logic signed [11:0] next_neg_q;
  logic               est_en;
  logic               gclk_est;

  assign est_i = last_neg ? est_neg_i : est_pos_i;
  assign est_q = last_neg ? est_neg_q : est_pos_q;

  // Outside an update only the combiner's copies take the chosen value
  always_comb begin
    if (place) begin
      next_pos_i = '0;
      next_pos_q = '0;
      next_neg_i = '0;
      next_neg_q = '0;
    end else if (mrc_valid) begin
      next_pos_i = update(est_i, op_i, 1'b0);
      next_pos_q = update(est_q, op_q, 1'b0);
      next_neg_i = update(est_i, op_i, 1'b1);
      next_neg_q = update(est_q, op_q, 1'b1);
    end else begin
      next_pos_i = est_i;
      next_pos_q = est_q;
      next_neg_i = est_i;
      next_neg_q = est_q;
    end
  end

  assign est_en     = mrc_valid | place;
  assign h_next_pos = {next_pos_q[11:4], next_pos_i[11:4]};
  assign h_next_neg = {next_neg_q[11:4], next_neg_i[11:4]};

  clock_gate u_gate_est (
    .clk     (clk),
    .en      (est_en),
    .scan_en (scan_en),
    .gclk    (gclk_est)
  );

  always_ff @(posedge gclk_est or negedge rst_n) begin
    if (!rst_n) begin
      est_pos_i <= '0;
      est_pos_q <= '0;
      est_neg_i <= '0;
      est_neg_q <= '0;
    end else begin
      est_pos_i <= next_pos_i;
      est_pos_q <= next_pos_q;
      est_neg_i <= next_neg_i;
      est_neg_q <= next_neg_q;
    end
  end

  // --------------------------------------------------------------------------
  // Imaginary part of the MRC product
  // --------------------------------------------------------------------------

  // Im p = hI yQ - hQ yI as Booth partial products, from the chosen estimate
  assign parts_im = {booth_parts(est_q[11:4], digits_i, 1'b1), booth_parts(est_i[11:4], digits_q, 1'b0)};

endmodule
