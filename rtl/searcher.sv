// ============================================================================
// searcher.sv : preamble code-phase search and finger placement
// ============================================================================

module searcher #(
  parameter int NUM_FINGERS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [1:0]               cfg_sf_sel,
  input  logic [15:0]              cfg_code,
  input  logic [16:0]              cfg_threshold,
  input  logic                     search_start,
  input  logic                     rake_stop,
  input  logic                     advance,
  input  logic [1:0]               chunk_k,
  input  logic [1:0]               row_last,
  input  logic [111:0]             line_on_i,
  input  logic [111:0]             line_on_q,
  output logic                     place,
  output logic [NUM_FINGERS-1:0]   place_on,
  output logic [4*NUM_FINGERS-1:0] place_tap,
  output logic [1:0]               place_offset,
  output logic                     search_done,
  output logic                     search_found
);

  localparam int LIST = NUM_FINGERS - 1;

  logic stop;

  assign stop = search_start | rake_stop;

  // --------------------------------------------------------------------------
  // Pass and placement control
  // --------------------------------------------------------------------------

  // Placement timeline, counted in cycles after the last advance of the last
  // pass: sums final at 3, maximum scan 3 to 18, candidate scan 19 to 23,
  // search_done at 24, fingers loaded at its end.
  // A pass loads the row sums of its first SF/4 - 1 line advances and adds
  // the energies of the 32 line advances after them.
  logic       collecting;
  logic       pass;
  logic [5:0] adv_count;
  logic [1:0] fill;
  logic       placing;
  logic [4:0] step;
  logic       take;
  logic       adding;
  logic       pass_end;
  logic       last_adv;

  assign fill     = (cfg_sf_sel == 2'd2) ? 2'd3 : {1'b0, cfg_sf_sel[0]};
  assign take     = advance & collecting & ~stop;
  assign adding   = take & (adv_count >= 6'(fill));
  assign pass_end = take & (adv_count == 6'(fill) + 6'd31);
  assign last_adv = pass_end & ((cfg_sf_sel != 2'd2) | pass);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      pass       <= 1'b0;
      adv_count  <= 6'd0;
    end else if (stop) begin
      collecting <= search_start;
      pass       <= 1'b0;
      adv_count  <= 6'd0;
    end else if (pass_end) begin
      collecting <= ~last_adv;
      pass       <= 1'b1;
      adv_count  <= 6'd0;
    end else if (take) begin
      adv_count <= adv_count + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      placing <= 1'b0;
      step    <= 5'd0;
    end else if (stop) begin
      placing <= 1'b0;
      step    <= 5'd0;
    end else if (last_adv) begin
      placing <= 1'b1;
      step    <= 5'd1;
    end else if (placing) begin
      placing <= (step != 5'd23);
      step    <= step + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Correlator codes
  // --------------------------------------------------------------------------

  // While a row is in the line, k and its age step together, so each
  // correlator gives its chips the same code values for the whole pass and
  // a row's sum can be kept. Lane l of the newest row takes code index
  // l + 8 p + j + 4 (k - 1), modulo SF.
  logic [15:0] code_ext;
  logic [1:0]  rot;
  logic [15:0] code_new;

  always_comb begin
    case (cfg_sf_sel)
      2'd0:    code_ext = {4{cfg_code[3:0]}};
      2'd1:    code_ext = {2{cfg_code[7:0]}};
      default: code_ext = cfg_code;
    endcase
  end

  // k is held at 0 outside the passes, since it steps at every line advance
  // and would toggle the row-sum logic in track and data
  assign rot      = {pass, 1'b0} + (chunk_k & {2{collecting}}) - 2'd1;
  assign code_new = 16'({code_ext, code_ext} >> {rot, 2'b00});

  // Each part of the newest row enters as a 4-bit level, (x + 2) >> 2
  // saturated to -8..7, which keeps the sums linear in the chip amplitude.
  // A chip against a negative code value enters inverted, and the count of
  // those chips completes the negation.
  function automatic logic [3:0] level(input logic [6:0] part);
    logic signed [7:0] value;
    value = (8'(signed'(part)) + 8'sd2) >>> 2;
    if (value > 8'sd7) begin
      level = 4'd7;
    end else if (value < -8'sd8) begin
      level = 4'd8;
    end else begin
      level = value[3:0];
    end
  endfunction

  function automatic logic signed [6:0] row_sum(input logic [15:0] levels,
                                                input logic [3:0]  negate);
    logic signed [4:0] term [4];
    logic signed [5:0] pair [2];
    for (int l = 0; l < 4; l++) begin
      term[l] = 5'(signed'(levels[4*l +: 4] ^ {4{negate[l]}}));
    end
    pair[0] = 6'(term[0]) + 6'(term[1]);
    pair[1] = 6'(term[2]) + 6'(term[3]);
    row_sum = 7'(pair[0]) + 7'(pair[1]) + 7'($countones(negate));
  endfunction

  // The newest row is masked outside the passes, which holds the level and
  // row-sum logic still in track and data
  logic [15:0] new_i;
  logic [15:0] new_q;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      new_i[4*l +: 4] = level(line_on_i[7*(4*row_last + l) +: 7] & {7{collecting}});
      new_q[4*l +: 4] = level(line_on_q[7*(4*row_last + l) +: 7] & {7{collecting}});
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: row sums at the advance
  // --------------------------------------------------------------------------

  logic               gclk_row;
  logic signed [6:0]  row_i [8][4];
  logic signed [6:0]  row_q [8][4];
  logic               row_pass;
  logic               row_valid;
  logic               row_adding;

  clock_gate u_gate_row (
    .clk     (clk),
    .en      (take),
    .scan_en (scan_en),
    .gclk    (gclk_row)
  );

  // Row sums of the newest row and of the three before it. Rows outside the
  // window of SF/4 rows are loaded as 0, so the sum after them needs no
  // select on the spreading factor.
  logic [3:1] row_use;

  assign row_use = {{2{cfg_sf_sel == 2'd2}}, cfg_sf_sel != 2'd0};

  for (genvar j = 0; j < 8; j++) begin : g_row
    logic [3:0] code_j;

    assign code_j = code_new[j +: 4];

    always_ff @(posedge gclk_row or negedge rst_n) begin
      if (!rst_n) begin
        for (int r = 0; r < 4; r++) begin
          row_i[j][r] <= '0;
          row_q[j][r] <= '0;
        end
      end else begin
        row_i[j][0] <= row_sum(new_i, code_j);
        row_q[j][0] <= row_sum(new_q, code_j);
        for (int r = 1; r < 4; r++) begin
          row_i[j][r] <= row_use[r] ? row_i[j][r-1] : 7'sd0;
          row_q[j][r] <= row_use[r] ? row_q[j][r-1] : 7'sd0;
        end
      end
    end
  end

  always_ff @(posedge gclk_row or negedge rst_n) begin
    if (!rst_n) begin
      row_pass <= 1'b0;
    end else begin
      row_pass <= pass;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: correlations
  // --------------------------------------------------------------------------

  logic               gclk_corr;
  logic signed [8:0]  corr_i [8];
  logic signed [8:0]  corr_q [8];
  logic               corr_pass;
  logic               corr_valid;

  clock_gate u_gate_corr (
    .clk     (clk),
    .en      (row_valid),
    .scan_en (scan_en),
    .gclk    (gclk_corr)
  );

  for (genvar j = 0; j < 8; j++) begin : g_corr
    always_ff @(posedge gclk_corr or negedge rst_n) begin
      if (!rst_n) begin
        corr_i[j] <= '0;
        corr_q[j] <= '0;
      end else begin
        corr_i[j] <= 9'(row_i[j][0]) + 9'(row_i[j][1]) + 9'(row_i[j][2]) + 9'(row_i[j][3]);
        corr_q[j] <= 9'(row_q[j][0]) + 9'(row_q[j][1]) + 9'(row_q[j][2]) + 9'(row_q[j][3]);
      end
    end
  end

  always_ff @(posedge gclk_corr or negedge rst_n) begin
    if (!rst_n) begin
      corr_pass <= 1'b0;
    end else begin
      corr_pass <= row_pass;
    end
  end

  // A stop drops the energies still in the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid  <= 1'b0;
      row_adding <= 1'b0;
      corr_valid <= 1'b0;
    end else begin
      row_valid  <= take;
      row_adding <= adding;
      corr_valid <= row_adding & ~stop;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: energy sums E_h, one gate per pass
  // --------------------------------------------------------------------------

  // |C| is (C ^ s) + s for the sign s, so each sum takes both parts and
  // both signs in one addition
  logic [13:0] energy_sum [16];
  logic [13:0] energy     [8];

  for (genvar j = 0; j < 8; j++) begin : g_energy
    logic sign_i;
    logic sign_q;

    assign sign_i    = corr_i[j][8];
    assign sign_q    = corr_q[j][8];
    assign energy[j] = {5'd0, corr_i[j] ^ {9{sign_i}}} + {5'd0, corr_q[j] ^ {9{sign_q}}}
                       + 14'(sign_i) + 14'(sign_q);
  end

  for (genvar p = 0; p < 2; p++) begin : g_pass
    logic        gclk_sum;
    logic [13:0] sum [8];

    clock_gate u_gate_sum (
      .clk     (clk),
      .en      (search_start | (corr_valid & (corr_pass == 1'(p)))),
      .scan_en (scan_en),
      .gclk    (gclk_sum)
    );

    always_ff @(posedge gclk_sum or negedge rst_n) begin
      if (!rst_n) begin
        for (int j = 0; j < 8; j++) begin
          sum[j] <= '0;
        end
      end else if (search_start) begin
        for (int j = 0; j < 8; j++) begin
          sum[j] <= '0;
        end
      end else begin
        for (int j = 0; j < 8; j++) begin
          sum[j] <= sum[j] + energy[j];
        end
      end
    end

    for (genvar j = 0; j < 8; j++) begin : g_hyp
      assign energy_sum[8*p + j] = sum[j];
    end
  end

  // --------------------------------------------------------------------------
  // Placement
  // --------------------------------------------------------------------------

  logic        scanning;
  logic        choosing;
  logic [4:0]  step_next;
  logic [2:0]  cand;
  logic [2:0]  cand_next;
  logic [3:0]  sf_last;
  logic [13:0] best;
  logic [3:0]  best_hyp;
  logic [1:0]  best_phase;
  logic [3:0]  read_hyp;
  logic [3:0]  read_next;
  logic        cand_ok;
  logic [13:0] read_sum;

  assign sf_last    = 4'((5'd4 << cfg_sf_sel) - 5'd1);
  assign scanning   = placing & (step >= 5'd3) & (step <= 5'd18);
  assign choosing   = placing & (step >= 5'd19) & (step <= 5'd23);
  assign step_next  = step + 5'd1;
  assign cand       = 3'(step - 5'd19);
  assign cand_next  = 3'(step_next - 5'd19);
  assign best_phase = best_hyp[1:0];

  // The sum index is registered one step ahead, so the read multiplexer
  // starts from a flop. Candidate v has tap 8 - v and hypothesis
  // 4 floor(h*/4) + 4 - v; the first candidate's index is formed in step
  // 18 with that step's comparison forwarded.
  logic       best_now;
  logic [1:0] group;

  assign best_now  = scanning & (read_hyp <= sf_last) & (read_sum > best);
  assign group     = best_now ? read_hyp[3:2] : best_hyp[3:2];
  assign read_next = (step_next <= 5'd18) ? 4'(step_next - 5'd3)
                                          : ({group, 2'b00} + 4'd4 - 4'(cand_next)) & sf_last;

  // At SF 4 taps 4 and 8 read one hypothesis a symbol apart, and the lower
  // tap takes it, since a later path lies below finger 0. Finger 0 itself
  // takes tap 8 when h* mod 4 is 0, to leave the taps below it free. At SF 8
  // and 16 it keeps the room above it that the drift needs.
  logic top_tap;

  assign top_tap = (best_phase == 2'd0) & (cfg_sf_sel == 2'd0);

  always_comb begin
    cand_ok = (3'(cand) != 3'd4 - 3'(best_phase));
    if (cfg_sf_sel == 2'd0) begin
      cand_ok = cand_ok & (cand != 3'd0);
    end
  end

  assign read_sum = energy_sum[read_hyp];

  // Fingers 1 and up, ordered by falling E_h with the lower h first on a tie
  logic              list_valid [LIST];
  logic [13:0]       list_sum   [LIST];
  logic [3:0]        list_hyp   [LIST];
  logic [3:0]        list_tap   [LIST];
  logic              qualify;
  logic [LIST-1:0]   beats;

  assign qualify = choosing & cand_ok & ({read_sum, 2'b00} >= {2'b00, best});

  always_comb begin
    for (int i = 0; i < LIST; i++) begin
      beats[i] = ~list_valid[i] | (read_sum > list_sum[i]) | ((read_sum == list_sum[i]) & (read_hyp < list_hyp[i]));
    end
  end

  logic gclk_place;

  clock_gate u_gate_place (
    .clk     (clk),
    .en      (placing | search_start),
    .scan_en (scan_en),
    .gclk    (gclk_place)
  );

  always_ff @(posedge gclk_place or negedge rst_n) begin
    if (!rst_n) begin
      read_hyp <= '0;
    end else if (search_start) begin
      read_hyp <= '0;
    end else begin
      read_hyp <= read_next;
    end
  end

  always_ff @(posedge gclk_place or negedge rst_n) begin
    if (!rst_n) begin
      best     <= '0;
      best_hyp <= '0;
    end else if (search_start) begin
      best     <= '0;
      best_hyp <= '0;
    end else if (best_now) begin
      best     <= read_sum;
      best_hyp <= read_hyp;
    end
  end

  // Insertion: an entry that the candidate beats takes the candidate or,
  // below the insertion point, the entry above it
  logic        shift_valid [LIST];
  logic [13:0] shift_sum   [LIST];
  logic [3:0]  shift_hyp   [LIST];
  logic [3:0]  shift_tap   [LIST];

  always_comb begin
    shift_valid[0] = 1'b1;
    shift_sum[0]   = read_sum;
    shift_hyp[0]   = read_hyp;
    shift_tap[0]   = 4'd8 - 4'(cand);
    for (int i = 1; i < LIST; i++) begin
      if (beats[i-1]) begin
        shift_valid[i] = list_valid[i-1];
        shift_sum[i]   = list_sum[i-1];
        shift_hyp[i]   = list_hyp[i-1];
        shift_tap[i]   = list_tap[i-1];
      end else begin
        shift_valid[i] = 1'b1;
        shift_sum[i]   = read_sum;
        shift_hyp[i]   = read_hyp;
        shift_tap[i]   = 4'd8 - 4'(cand);
      end
    end
  end

  always_ff @(posedge gclk_place or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LIST; i++) begin
        list_valid[i] <= 1'b0;
        list_sum[i]   <= '0;
        list_hyp[i]   <= '0;
        list_tap[i]   <= '0;
      end
    end else if (search_start) begin
      for (int i = 0; i < LIST; i++) begin
        list_valid[i] <= 1'b0;
      end
    end else if (qualify) begin
      for (int i = 0; i < LIST; i++) begin
        if (beats[i]) begin
          list_valid[i] <= shift_valid[i];
          list_sum[i]   <= shift_sum[i];
          list_hyp[i]   <= shift_hyp[i];
          list_tap[i]   <= shift_tap[i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  // A search_start in the placement cycle restarts the search instead
  logic done;
  logic found;

  logic last_step;

  assign last_step = placing & (step == 5'd23);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= last_step & ~stop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
    end else if (last_step) begin
      found <= {5'd0, best, 1'b0} >= {2'd0, cfg_threshold, 1'b0} + {3'd0, cfg_threshold};
    end
  end

  assign place        = done & ~search_start;
  assign search_done  = place;
  assign search_found = found;

  always_comb begin
    place_on[0]    = found;
    place_tap[3:0] = top_tap ? 4'd8 : {2'b01, best_phase};
    for (int f = 1; f < NUM_FINGERS; f++) begin
      place_on[f]         = found & list_valid[f-1];
      place_tap[4*f +: 4] = list_tap[f-1];
    end
  end

  assign place_offset = (best_hyp[3:2] - 2'd2) & 2'(sf_last >> 2);

endmodule
