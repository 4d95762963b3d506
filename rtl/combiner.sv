// ============================================================================
// combiner.sv : finger sum, soft decision and hard decision
// ============================================================================

module combiner #(
  parameter int NUM_FINGERS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [3:0]                 cfg_soft_shift,
  input  logic                       mrc_valid,
  input  logic [88*NUM_FINGERS-1:0]  parts_re,
  input  logic [88*NUM_FINGERS-1:0]  parts_im,
  output logic                       decide_neg,
  output logic                       sym_valid,
  output logic [3:0]                 sym_soft,
  output logic                       sym_neg,
  output logic signed [19:0]         z_im
);

  localparam int TERMS = 2 * NUM_FINGERS;
  localparam int ROWS  = 5 * TERMS + 1;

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

  // --------------------------------------------------------------------------
  // Carry-save sum over the fingers
  // --------------------------------------------------------------------------

  // Wallace reduction of all partial-product rows to a sum and a carry word.
  // Fingers without a symbol present rows that add up to zero.
  function automatic logic [39:0] compress(input logic [20*ROWS-1:0] packed_rows);
    logic [19:0] row  [ROWS];
    logic [19:0] next [ROWS];
    int          count;
    int          kept;
    logic [19:0] half;
    for (int r = 0; r < ROWS; r++) begin
      row[r]  = packed_rows[20*r +: 20];
      next[r] = '0;
    end
    count = ROWS;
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

  // Sign of a + b from a parallel-prefix carry into bit 19
  function automatic logic sum_sign(input logic [19:0] a,
                                    input logic [19:0] b);
    logic [18:0] gen;
    logic [18:0] prop;
    gen  = a[18:0] & b[18:0];
    prop = a[18:0] ^ b[18:0];
    for (int span = 1; span < 19; span *= 2) begin
      for (int x = 18; x >= span; x--) begin
        gen[x]  = gen[x] | (prop[x] & gen[x-span]);
        prop[x] = prop[x] & prop[x-span];
      end
    end
    sum_sign = a[19] ^ b[19] ^ gen[18];
  endfunction

  logic [39:0] pair_re;
  logic [39:0] pair_im;

  assign pair_re = compress(arrange(parts_re));
  assign pair_im = compress(arrange(parts_im));

  // The sign goes straight back to the channel estimates in this cycle
  assign decide_neg = sum_sign(pair_re[19:0], pair_re[39:20]);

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
      held_re <= pair_re;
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
