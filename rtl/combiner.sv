// ============================================================================
// combiner.sv : finger sum, soft decision and hard decision
// ============================================================================

module combiner
  import bbrx_pkg::*;
#(
  parameter int NUM_FINGERS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [3:0]                 cfg_soft_shift,
  input  logic                       mrc_valid,
  input  logic [NUM_FINGERS-1:0]     operand_en,
  input  logic [24*NUM_FINGERS-1:0]  digits_next,
  input  logic [16*NUM_FINGERS-1:0]  h_next_pos,
  input  logic [16*NUM_FINGERS-1:0]  h_next_neg,
  input  logic [88*NUM_FINGERS-1:0]  parts_im,
  output logic [NUM_FINGERS-1:0]     last_neg_out,
  output logic                       sym_valid,
  output logic [3:0]                 sym_soft,
  output logic                       sym_neg,
  output logic                       sym_weak,
  output logic signed [19:0]         z_im
);

  localparam int TERMS   = 2 * NUM_FINGERS;
  localparam int ROWS    = 5 * TERMS + 1;
  localparam int RE_ROWS = 4 * TERMS + NUM_FINGERS + 1;

  // Sign extension of all Booth parts, whose sign bits arrive inverted
  localparam logic [19:0] SIGN_FIX = 20'(-TERMS * (2**9 + 2**11 + 2**13 + 2**15));

  // --------------------------------------------------------------------------
  // Partial-product rows
  // --------------------------------------------------------------------------

  // Part i of a term starts at bit 2i, so the negation bit of part i - 1
  // fills its free low bits. The last negation bit takes a row of its own.
  function automatic logic [20*ROWS-1:0] arrange(input logic [88*NUM_FINGERS-1:0] parts);
    logic [43:0] term;
    logic [19:0] row;
    arrange = '0;
    for (int t = 0; t < TERMS; t++) begin
      term = parts[44*t +: 44];
      for (int i = 0; i < 4; i++) begin
        row = 20'(term[10*i +: 10]) << (2*i);
        if (i > 0) begin
          row[2*i-2] = term[40 + i - 1];
        end
        arrange[20*(5*t + i) +: 20] = row;
      end
      arrange[20*(5*t + 4) +: 20] = 20'(term[43]) << 6;
    end
    arrange[20*(ROWS-1) +: 20] = SIGN_FIX;
  endfunction

  // The real-part trees take the negation bits of each finger as one word,
  // added up when its digits are loaded, so they have fewer rows and one
  // level less in the loop.
  function automatic logic [20*ROWS-1:0] arrange_re(input logic [88*NUM_FINGERS-1:0] parts,
                                                    input logic [8*NUM_FINGERS-1:0]  negations);
    logic [43:0] term;
    arrange_re = '0;
    for (int t = 0; t < TERMS; t++) begin
      term = parts[44*t +: 44];
      for (int i = 0; i < 4; i++) begin
        arrange_re[20*(4*t + i) +: 20] = 20'(term[10*i +: 10]) << (2*i);
      end
    end
    for (int f = 0; f < NUM_FINGERS; f++) begin
      arrange_re[20*(4*TERMS + f) +: 20] = 20'(negations[8*f +: 8]);
    end
    arrange_re[20*(RE_ROWS-1) +: 20] = SIGN_FIX;
  endfunction

  // Negation bits of a finger's two real-part terms at their weights
  function automatic logic [7:0] negation_word(input logic [23:0] digits);
    negation_word = '0;
    for (int i = 0; i < 4; i++) begin
      negation_word = negation_word + (8'(digits[3*i+2]) << (2*i)) + (8'(digits[12+3*i+2]) << (2*i));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Carry-save sum over the fingers
  // --------------------------------------------------------------------------

  // Wallace reduction of all partial-product rows to a sum and a carry word.
  // Fingers without a symbol present rows that add up to zero.
  function automatic logic [39:0] compress(input logic [20*ROWS-1:0] packed_rows,
                                           input int                  used);
    logic [19:0] row  [ROWS];
    logic [19:0] next [ROWS];
    int          count;
    int          kept;
    logic [19:0] half;
    for (int r = 0; r < ROWS; r++) begin
      row[r]  = packed_rows[20*r +: 20];
      next[r] = '0;
    end
    count = used;
    for (int level = 0; level < 12; level++) begin
      if (count > 2) begin
        kept = 0;
        for (int g = 0; g + 2 < count; g += 3) begin
          half           = row[g] ^ row[g+1];
          next[kept]     = half ^ row[g+2];
          next[kept + 1] = ((row[g] & row[g+1]) | (half & row[g+2])) << 1;
          kept += 2;
        end
        for (int r = count - count % 3; r < count; r++) begin
          next[kept] = row[r];
          kept += 1;
        end
        for (int r = 0; r < ROWS; r++) begin
          row[r] = next[r];
        end
        count = kept;
      end
    end
    compress = {row[1], row[0]};
  endfunction

  // Parallel-prefix adder for the output words
  function automatic logic [19:0] fast_add(input logic [19:0] a,
                                           input logic [19:0] b);
    logic [19:0] gen;
    logic [19:0] prop;
    gen  = a & b;
    prop = a ^ b;
    for (int span = 1; span < 20; span *= 2) begin
      for (int x = 19; x >= span; x--) begin
        gen[x]  = gen[x] | (prop[x] & gen[x-span]);
        prop[x] = prop[x] & prop[x-span];
      end
    end
    fast_add = (a ^ b) ^ {gen[18:0], 1'b0};
  endfunction

  // Generate and propagate of a 4-bit block of a + b
  function automatic logic [1:0] block_carry(input logic [3:0] a,
                                             input logic [3:0] b);
    logic gen;
    logic prop;
    gen  = 1'b0;
    prop = 1'b1;
    for (int i = 0; i < 4; i++) begin
      gen  = (a[i] & b[i]) | ((a[i] ^ b[i]) & gen);
      prop = prop & (a[i] ^ b[i]);
    end
    block_carry = {gen, prop};
  endfunction

  // --------------------------------------------------------------------------
  // Real-part operands
  // --------------------------------------------------------------------------

  // The top bits of both estimates and the Booth digits of every finger are
  // registered here as well, so that the loop from these registers through
  // the trees back to the decision stays inside the combiner. They load with
  // the finger's operands, once per symbol and at placement. The estimate
  // copies then take both new candidates when an update falls in the same
  // cycle (back-to-back symbols at SF 4), zero at placement, and otherwise
  // the chosen estimate in both.
  logic [15:0]             h_pos       [NUM_FINGERS];
  logic [15:0]             h_neg       [NUM_FINGERS];
  logic [23:0]             digits_pos  [NUM_FINGERS];
  logic [23:0]             digits_neg  [NUM_FINGERS];
  logic [8*NUM_FINGERS-1:0] negations;
  logic [NUM_FINGERS-1:0]  gclk_digits;
  logic [88*NUM_FINGERS-1:0] parts_re_pos;
  logic [88*NUM_FINGERS-1:0] parts_re_neg;

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_operand
    clock_gate u_gate_digits (
      .clk     (clk),
      .en      (operand_en[f]),
      .scan_en (scan_en),
      .gclk    (gclk_digits[f])
    );

    always_ff @(posedge gclk_digits[f] or negedge rst_n) begin
      if (!rst_n) begin
        negations[8*f +: 8] <= '0;
      end else begin
        negations[8*f +: 8] <= negation_word(digits_next[24*f +: 24]);
      end
    end

    always_ff @(posedge gclk_digits[f] or negedge rst_n) begin
      if (!rst_n) begin
        h_pos[f] <= '0;
        h_neg[f] <= '0;
      end else begin
        h_pos[f] <= h_next_pos[16*f +: 16];
        h_neg[f] <= h_next_neg[16*f +: 16];
      end
    end

    // Kept apart, one copy for each tree
    (* keep *)
    always_ff @(posedge gclk_digits[f] or negedge rst_n) begin
      if (!rst_n) begin
        digits_pos[f] <= '0;
        digits_neg[f] <= '0;
      end else begin
        digits_pos[f] <= digits_next[24*f +: 24];
        digits_neg[f] <= digits_next[24*f +: 24];
      end
    end

    assign parts_re_pos[88*f +: 88] = {booth_parts(h_pos[f][15:8], digits_pos[f][23:12], 1'b0),
                                       booth_parts(h_pos[f][7:0],  digits_pos[f][11:0],  1'b0)};
    assign parts_re_neg[88*f +: 88] = {booth_parts(h_neg[f][15:8], digits_neg[f][23:12], 1'b0),
                                       booth_parts(h_neg[f][7:0],  digits_neg[f][11:0],  1'b0)};
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  // One tree for each value the previous decision can have given the
  // estimates. The previous decision only picks the sign of the matching sum.
  logic [39:0] pair_re_pos;
  logic [39:0] pair_re_neg;
  logic [39:0] pair_im;
  logic        sign_pos;
  logic        sign_neg;
  logic        decide_neg;
  logic        last_neg;

  assign pair_re_pos = compress(arrange_re(parts_re_pos, negations), RE_ROWS);
  assign pair_re_neg = compress(arrange_re(parts_re_neg, negations), RE_ROWS);
  assign pair_im     = compress(arrange(parts_im), ROWS);

  // The carry into bit 19 is formed from five blocks, whose generate and
  // propagate are kept as nets: left free, synthesis maps the carry as a
  // ripple chain of 19 gates, the longest part of the loop.
  (* keep *) logic [4:0] block_gen_pos;
  (* keep *) logic [4:0] block_prop_pos;
  (* keep *) logic [4:0] block_gen_neg;
  (* keep *) logic [4:0] block_prop_neg;

  for (genvar k = 0; k < 5; k++) begin : g_block
    if (k < 4) begin : g_full
      assign {block_gen_pos[k], block_prop_pos[k]} = block_carry(pair_re_pos[4*k +: 4], pair_re_pos[20 + 4*k +: 4]);
      assign {block_gen_neg[k], block_prop_neg[k]} = block_carry(pair_re_neg[4*k +: 4], pair_re_neg[20 + 4*k +: 4]);
    end else begin : g_top
      // Bits 16 to 18, under a pair that propagates and does not generate
      assign {block_gen_pos[k], block_prop_pos[k]} = block_carry({1'b1, pair_re_pos[18:16]}, {1'b0, pair_re_pos[38:36]});
      assign {block_gen_neg[k], block_prop_neg[k]} = block_carry({1'b1, pair_re_neg[18:16]}, {1'b0, pair_re_neg[38:36]});
    end
  end

  function automatic logic block_sum_carry(input logic [4:0] gen,
                                           input logic [4:0] prop);
    logic carry;
    carry = 1'b0;
    for (int k = 0; k < 5; k++) begin
      carry = gen[k] | (prop[k] & carry);
    end
    block_sum_carry = carry;
  endfunction

  assign sign_pos = pair_re_pos[19] ^ pair_re_pos[39] ^ block_sum_carry(block_gen_pos, block_prop_pos);
  assign sign_neg = pair_re_neg[19] ^ pair_re_neg[39] ^ block_sum_carry(block_gen_neg, block_prop_neg);
  assign decide_neg = last_neg ? sign_neg : sign_pos;

  // The decision registers load only with a symbol in the MRC stage, so that
  // between symbols they keep the fingers' estimate selects on the chosen
  // value. They sit behind a gate like the operand registers, so that both
  // ends of the loop are clocked alike.
  logic gclk_decision;

  clock_gate u_gate_decision (
    .clk     (clk),
    .en      (mrc_valid),
    .scan_en (scan_en),
    .gclk    (gclk_decision)
  );

  always_ff @(posedge gclk_decision or negedge rst_n) begin
    if (!rst_n) begin
      last_neg <= 1'b0;
    end else begin
      last_neg <= decide_neg;
    end
  end

  // One copy for the estimate selects of each finger
  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_last
    (* keep *)
    always_ff @(posedge gclk_decision or negedge rst_n) begin
      if (!rst_n) begin
        last_neg_out[f] <= 1'b0;
      end else begin
        last_neg_out[f] <= decide_neg;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  // Z is held in carry-save form, and its carry chains run in the output
  // cycle, which leaves only the sign in the estimate loop
  logic        gclk_sum;
  logic [39:0] held_re;
  logic [39:0] held_im;

  clock_gate u_gate_sum (
    .clk     (clk),
    .en      (mrc_valid),
    .scan_en (scan_en),
    .gclk    (gclk_sum)
  );

  always_ff @(posedge gclk_sum or negedge rst_n) begin
    if (!rst_n) begin
      held_re <= '0;
      held_im <= '0;
      sym_neg <= 1'b0;
    end else begin
      held_re <= last_neg ? pair_re_neg : pair_re_pos;
      held_im <= pair_im;
      sym_neg <= decide_neg;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= mrc_valid;
    end
  end

  logic signed [19:0] z_re;

  assign z_re = fast_add(held_re[19:0], held_re[39:20]);
  assign z_im = fast_add(held_im[19:0], held_im[39:20]);

  // Weak symbol, Re Z from -64 to 63
  assign sym_weak = (z_re[19:6] == 14'h0000) | (z_re[19:6] == 14'h3FFF);

  // --------------------------------------------------------------------------
  // Soft decision
  // --------------------------------------------------------------------------

  // The soft shift is taken in the output cycle, where the symbol is
  // delivered. S is 6 to 13, split into a fixed 6 and a 3-bit rest. Rounding
  // half up adds bit S-1 to the truncated quotient; a quotient of 7 or more
  // saturates whatever that bit is, so the increment never wraps.
  logic [2:0]         rest;
  logic signed [13:0] quotient;
  logic               half;
  logic [3:0]         soft_value;

  assign rest     = 3'(cfg_soft_shift - 4'd6);
  assign quotient = 14'(z_re >>> 6) >>> rest;
  assign half     = z_re[5'd5 + 5'(rest)];

  always_comb begin
    if (&quotient[13:3]) begin
      soft_value = quotient[3:0] + 4'(half);
    end else if (~(|quotient[13:3]) & (quotient[2:0] != 3'd7)) begin
      soft_value = quotient[3:0] + 4'(half);
    end else if (quotient[13]) begin
      soft_value = 4'h8;
    end else begin
      soft_value = 4'h7;
    end
  end

  assign sym_soft = soft_value;

endmodule
