// ============================================================================
// front_end.sv : timing interpolator and carrier derotator
// ============================================================================

module front_end (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [95:0] smp_data,
  input  logic        smp_valid,
  input  logic        drain,
  input  logic        loop_clear,
  input  logic        loop_enable,
  input  logic        el_valid,
  input  logic [11:0] el_err,
  input  logic        pd_valid,
  input  logic [7:0]  pd_err,
  input  logic [2:0]  cfg_t_kp,
  input  logic [2:0]  cfg_t_ki,
  input  logic [2:0]  cfg_c_kp,
  input  logic [2:0]  cfg_c_ki,
  output logic        fe_valid,
  output logic [27:0] fe_on_i,
  output logic [27:0] fe_on_q,
  output logic [27:0] fe_mid_i,
  output logic [27:0] fe_mid_q,
  output logic [1:0]  fe_move
);

  // --------------------------------------------------------------------------
  // Timing interpolator
  // --------------------------------------------------------------------------

  logic [5:0]  tau;
  logic [1:0]  move;
  logic [1:0]  quarter;
  logic        in_valid;
  logic        row_valid;
  logic [23:0] y_i;
  logic [23:0] y_q;
  logic [23:0] z_i;
  logic [23:0] z_q;
  logic [1:0]  row_move;
  logic [1:0]  row_quarter;

  timing_loop u_timing_loop (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (loop_clear),
    .loop_enable (loop_enable),
    .el_valid    (el_valid),
    .el_err      (el_err),
    .t_kp        (cfg_t_kp),
    .t_ki        (cfg_t_ki),
    .row_taken   (in_valid),
    .tau         (tau),
    .move        (move),
    .quarter     (quarter)
  );

  interp u_interp (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .drain       (drain),
    .tau         (tau),
    .move        (move),
    .quarter     (quarter),
    .in_valid    (in_valid),
    .out_valid   (row_valid),
    .y_i         (y_i),
    .y_q         (y_q),
    .z_i         (z_i),
    .z_q         (z_q),
    .out_move    (row_move),
    .out_quarter (row_quarter)
  );

  // --------------------------------------------------------------------------
  // Carrier derotator
  // --------------------------------------------------------------------------

  logic        inc_load;
  logic [11:0] inc_value;
  logic        kick_valid;
  logic [15:0] kick;
  logic [23:0] phase;

  carrier_loop u_carrier_loop (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (loop_clear),
    .loop_enable (loop_enable),
    .pd_valid    (pd_valid),
    .pd_err      (pd_err),
    .c_kp        (cfg_c_kp),
    .c_ki        (cfg_c_ki),
    .inc_load    (inc_load),
    .inc_value   (inc_value),
    .kick_valid  (kick_valid),
    .kick        (kick)
  );

  nco u_nco (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (loop_clear),
    .row_valid   (row_valid),
    .inc_load    (inc_load),
    .inc_value   (inc_value),
    .kick_valid  (kick_valid),
    .kick        (kick),
    .phase       (phase)
  );

  derot u_derot (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (row_valid),
    .y_i         (y_i),
    .y_q         (y_q),
    .z_i         (z_i),
    .z_q         (z_q),
    .move        (row_move),
    .quarter     (row_quarter),
    .phase       (phase),
    .fe_valid    (fe_valid),
    .fe_on_i     (fe_on_i),
    .fe_on_q     (fe_on_q),
    .fe_mid_i    (fe_mid_i),
    .fe_mid_q    (fe_mid_q),
    .fe_move     (fe_move)
  );

endmodule
