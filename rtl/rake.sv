// ============================================================================
// rake.sv : rake receiver with searcher and fingers
// ============================================================================

module rake #(
  parameter int NUM_FINGERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  cfg_sf_sel,
  input  logic [15:0] cfg_code,
  input  logic [3:0]  cfg_soft_shift,
  input  logic [16:0] cfg_threshold,
  input  logic        fe_valid,
  input  logic [27:0] fe_on_i,
  input  logic [27:0] fe_on_q,
  input  logic [27:0] fe_mid_i,
  input  logic [27:0] fe_mid_q,
  input  logic [1:0]  fe_move,
  input  logic        search_start,
  input  logic        rake_stop,
  output logic        search_done,
  output logic        search_found,
  output logic        sym_valid,
  output logic [3:0]  sym_soft,
  output logic        sym_neg,
  output logic        sym_weak,
  output logic        el_valid,
  output logic [11:0] el_err,
  output logic        pd_valid,
  output logic [7:0]  pd_err
);

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  logic [111:0]             line_on_i;
  logic [111:0]             line_on_q;
  logic [111:0]             line_mid_i;
  logic [111:0]             line_mid_q;
  logic [1:0]               row_last;
  logic [1:0]               row_next;
  logic [7:0]               move_next;
  logic                     advance;
  logic [1:0]               chunk_k;
  logic                     sym_acc;
  logic                     chunk_first;
  logic                     chunk_last;
  logic [3:0]               chunk_code;
  logic [1:0]               scale_sel;
  logic                     place;
  logic [NUM_FINGERS-1:0]   place_on;
  logic [4*NUM_FINGERS-1:0] place_tap;
  logic [1:0]               place_offset;

  delay_line u_delay_line (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_sf_sel   (cfg_sf_sel),
    .cfg_code     (cfg_code),
    .search_start (search_start),
    .rake_stop    (rake_stop),
    .place        (place),
    .place_offset (place_offset),
    .fe_valid     (fe_valid),
    .fe_on_i      (fe_on_i),
    .fe_on_q      (fe_on_q),
    .fe_mid_i     (fe_mid_i),
    .fe_mid_q     (fe_mid_q),
    .fe_move      (fe_move),
    .line_on_i    (line_on_i),
    .line_on_q    (line_on_q),
    .line_mid_i   (line_mid_i),
    .line_mid_q   (line_mid_q),
    .row_last     (row_last),
    .row_next     (row_next),
    .move_next    (move_next),
    .advance      (advance),
    .chunk_k      (chunk_k),
    .sym_acc      (sym_acc),
    .chunk_first  (chunk_first),
    .chunk_last   (chunk_last),
    .chunk_code   (chunk_code),
    .scale_sel    (scale_sel)
  );

  // --------------------------------------------------------------------------
  // Searcher
  // --------------------------------------------------------------------------

  searcher #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_searcher (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_sf_sel    (cfg_sf_sel),
    .cfg_code      (cfg_code),
    .cfg_threshold (cfg_threshold),
    .search_start  (search_start),
    .rake_stop     (rake_stop),
    .advance       (advance),
    .chunk_k       (chunk_k),
    .row_last      (row_last),
    .line_on_i     (line_on_i),
    .line_on_q     (line_on_q),
    .place         (place),
    .place_on      (place_on),
    .place_tap     (place_tap),
    .place_offset  (place_offset),
    .search_done   (search_done),
    .search_found  (search_found)
  );

  // --------------------------------------------------------------------------
  // Fingers
  // --------------------------------------------------------------------------

  logic [NUM_FINGERS-1:0]     finger_on;
  logic [4*NUM_FINGERS-1:0]   finger_window;
  logic [NUM_FINGERS-1:0]     mrc_valid;
  logic [NUM_FINGERS-1:0]     operand_en;
  logic [24*NUM_FINGERS-1:0]  digits_next;
  logic [16*NUM_FINGERS-1:0]  h_next_pos;
  logic [16*NUM_FINGERS-1:0]  h_next_neg;
  logic [88*NUM_FINGERS-1:0]  parts_im;
  logic [NUM_FINGERS-1:0]     last_neg;

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_finger
    finger u_finger (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .scale_sel    (scale_sel),
      .line_on_i    (line_on_i),
      .line_on_q    (line_on_q),
      .fe_valid     (fe_valid),
      .row_next     (row_next),
      .move_next    (move_next),
      .search_start (search_start),
      .rake_stop    (rake_stop),
      .place        (place),
      .place_on     (place_on[f]),
      .place_tap    (place_tap[4*f +: 4]),
      .sym_acc      (sym_acc),
      .chunk_first  (chunk_first),
      .chunk_last   (chunk_last),
      .chunk_code   (chunk_code),
      .last_neg     (last_neg[f]),
      .on           (finger_on[f]),
      .window       (finger_window[4*f +: 4]),
      .mrc_valid    (mrc_valid[f]),
      .operand_en   (operand_en[f]),
      .digits_next  (digits_next[24*f +: 24]),
      .h_next_pos   (h_next_pos[16*f +: 16]),
      .h_next_neg   (h_next_neg[16*f +: 16]),
      .parts_im     (parts_im[88*f +: 88])
    );
  end

  early_late u_early_late (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .line_mid_i  (line_mid_i),
    .line_mid_q  (line_mid_q),
    .on          (finger_on[0]),
    .window      (finger_window[3:0]),
    .sym_acc     (sym_acc),
    .chunk_first (chunk_first),
    .chunk_last  (chunk_last),
    .chunk_code  (chunk_code),
    .el_valid    (el_valid),
    .el_err      (el_err)
  );

  // --------------------------------------------------------------------------
  // Combiner and phase detector
  // --------------------------------------------------------------------------

  logic signed [19:0] z_im;

  combiner #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_combiner (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_soft_shift (cfg_soft_shift),
    .mrc_valid      (mrc_valid[0]),
    .operand_en     (operand_en),
    .digits_next    (digits_next),
    .h_next_pos     (h_next_pos),
    .h_next_neg     (h_next_neg),
    .parts_im       (parts_im),
    .last_neg_out   (last_neg),
    .sym_valid      (sym_valid),
    .sym_soft       (sym_soft),
    .sym_neg        (sym_neg),
    .sym_weak       (sym_weak),
    .z_im           (z_im)
  );

  phase_det u_phase_det (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_soft_shift (cfg_soft_shift),
    .sym_valid      (sym_valid),
    .sym_neg        (sym_neg),
    .z_im           (z_im),
    .pd_valid       (pd_valid),
    .pd_err         (pd_err)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The combiner's decision gate and its operand copies rely on every finger
  // with a symbol in the MRC stage sharing finger 0's mrc_valid
  for (genvar f = 1; f < NUM_FINGERS; f++) begin : g_check_valid
    valid_with_finger_0 : assert property (@(posedge clk) disable iff (!rst_n)
      mrc_valid[f] -> mrc_valid[0]);
  end

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_check
    // Digit copies
    copies_match_operands : assert property (@(posedge clk) disable iff (!rst_n)
      (u_combiner.digits_pos[f] == {g_finger[f].u_finger.digits_q, g_finger[f].u_finger.digits_i})
      && (u_combiner.digits_neg[f] == {g_finger[f].u_finger.digits_q, g_finger[f].u_finger.digits_i}));

    // Placement
    placement_clears : assert property (@(posedge clk) disable iff (!rst_n)
      $past(place) -> (g_finger[f].u_finger.op_i == '0) && (g_finger[f].u_finger.op_q == '0)
                      && (g_finger[f].u_finger.digits_i == '0) && (g_finger[f].u_finger.digits_q == '0)
                      && (g_finger[f].u_finger.est_pos_i == '0) && (g_finger[f].u_finger.est_pos_q == '0)
                      && (g_finger[f].u_finger.est_neg_i == '0) && (g_finger[f].u_finger.est_neg_q == '0)
                      && (u_combiner.digits_pos[f] == '0) && (u_combiner.digits_neg[f] == '0)
                      && (u_combiner.h_pos[f] == '0) && (u_combiner.h_neg[f] == '0)
                      && (u_combiner.negations[8*f +: 8] == '0));

    // A finger without a symbol in an MRC cycle adds zero to Z
    off_finger_adds_zero : assert property (@(posedge clk) disable iff (!rst_n)
      (mrc_valid[0] && !mrc_valid[f]) -> (u_combiner.digits_pos[f] == '0) && (u_combiner.digits_neg[f] == '0));

    // Estimate copies in the MRC cycle. Both hold the chosen estimate, unless
    // their load fell in the update of the symbol before (back-to-back
    // symbols at SF 4), which gives them the two new candidates.
    copies_hold_chosen : assert property (@(posedge clk) disable iff (!rst_n)
      (mrc_valid[f] && !$past(mrc_valid[f]))
      -> (u_combiner.h_pos[f] == {g_finger[f].u_finger.est_q[11:4], g_finger[f].u_finger.est_i[11:4]})
         && (u_combiner.h_neg[f] == {g_finger[f].u_finger.est_q[11:4], g_finger[f].u_finger.est_i[11:4]}));

    copies_hold_candidates : assert property (@(posedge clk) disable iff (!rst_n)
      (mrc_valid[f] && $past(mrc_valid[f]))
      -> (u_combiner.h_pos[f] == {g_finger[f].u_finger.est_pos_q[11:4], g_finger[f].u_finger.est_pos_i[11:4]})
         && (u_combiner.h_neg[f] == {g_finger[f].u_finger.est_neg_q[11:4], g_finger[f].u_finger.est_neg_i[11:4]}));
  end

endmodule
