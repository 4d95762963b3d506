// ============================================================================
// bbrx.sv : BBRX baseband receiver top
// ============================================================================

module bbrx #(
  parameter int NUM_FINGERS = 3
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [95:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_cs,
  input  logic        clk_mac,
  input  logic        rst_mac_n,
  output logic [31:0] dout_tdata,
  output logic        dout_tvalid,
  input  logic        dout_tready,
  output logic        dout_tlast,
  output logic        dout_tuser,
  input  logic [31:0] cfg_tdata,
  input  logic        cfg_tvalid,
  output logic        cfg_tready,
  input  logic        cfg_tlast,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst_n;
  logic mac_rst_n;
  logic core_up_mac;
  logic mac_up_core;
  logic core_rst_mac;
  logic mac_rst_core;

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  reset_sync u_rst_mac (
    .clk       (clk_mac),
    .rst_in_n  (rst_mac_n),
    .test_mode (test_mode),
    .rst_out_n (mac_rst_n)
  );

  // Each reset seen in the other domain, assertion and release synchronized.
  // Both flops start low, so the foreign clear also holds for two cycles
  // after an own reset, which keeps a double reset from looking like a
  // foreign one.
  sync_2ff #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_core_rst_mac (
    .clk   (clk_mac),
    .rst_n (mac_rst_n),
    .d     (rst_n),
    .q     (core_up_mac)
  );

  sync_2ff #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_mac_rst_core (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (mac_rst_n),
    .q     (mac_up_core)
  );

  assign core_rst_mac = ~core_up_mac;
  assign mac_rst_core = ~mac_up_core;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [95:0] stage;
  logic        cfg_req;
  logic        cfg_ack;
  logic        cfg_apply;
  logic        cfg_pending;
  logic [1:0]  cfg_sf_sel;
  logic        cfg_capture;
  logic [15:0] cfg_code;
  logic [2:0]  cfg_t_kp;
  logic [2:0]  cfg_t_ki;
  logic [2:0]  cfg_c_kp;
  logic [2:0]  cfg_c_ki;
  logic [3:0]  cfg_soft_shift;
  logic [16:0] cfg_threshold;

  cfg_rx u_cfg_rx (
    .clk_mac      (clk_mac),
    .mac_rst_n    (mac_rst_n),
    .core_rst_mac (core_rst_mac),
    .cfg_tdata    (cfg_tdata),
    .cfg_tvalid   (cfg_tvalid),
    .cfg_tready   (cfg_tready),
    .cfg_tlast    (cfg_tlast),
    .stage        (stage),
    .cfg_req      (cfg_req),
    .cfg_ack      (cfg_ack)
  );

  cfg_regs u_cfg_regs (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .mac_rst_core   (mac_rst_core),
    .stage          (stage),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_apply      (cfg_apply),
    .cfg_pending    (cfg_pending),
    .cfg_sf_sel     (cfg_sf_sel),
    .cfg_capture    (cfg_capture),
    .cfg_code       (cfg_code),
    .cfg_t_kp       (cfg_t_kp),
    .cfg_t_ki       (cfg_t_ki),
    .cfg_c_kp       (cfg_c_kp),
    .cfg_c_ki       (cfg_c_ki),
    .cfg_soft_shift (cfg_soft_shift),
    .cfg_threshold  (cfg_threshold)
  );

  // --------------------------------------------------------------------------
  // Front end and rake
  // --------------------------------------------------------------------------

  logic        drain;
  logic        loop_clear;
  logic        loop_enable;
  logic        el_valid;
  logic [11:0] el_err;
  logic        pd_valid;
  logic [7:0]  pd_err;
  logic        fe_valid;
  logic [27:0] fe_on_i;
  logic [27:0] fe_on_q;
  logic [27:0] fe_mid_i;
  logic [27:0] fe_mid_q;
  logic [1:0]  fe_move;
  logic        search_start;
  logic        rake_stop;
  logic        search_done;
  logic        search_found;
  logic        sym_valid;
  logic [3:0]  sym_soft;
  logic        sym_neg;
  logic        sym_weak;

  front_end u_fe (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .drain       (drain),
    .loop_clear  (loop_clear),
    .loop_enable (loop_enable),
    .el_valid    (el_valid),
    .el_err      (el_err),
    .pd_valid    (pd_valid),
    .pd_err      (pd_err),
    .cfg_t_kp    (cfg_t_kp),
    .cfg_t_ki    (cfg_t_ki),
    .cfg_c_kp    (cfg_c_kp),
    .cfg_c_ki    (cfg_c_ki),
    .fe_valid    (fe_valid),
    .fe_on_i     (fe_on_i),
    .fe_on_q     (fe_on_q),
    .fe_mid_i    (fe_mid_i),
    .fe_mid_q    (fe_mid_q),
    .fe_move     (fe_move)
  );

  rake #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_rake (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_sf_sel     (cfg_sf_sel),
    .cfg_code       (cfg_code),
    .cfg_soft_shift (cfg_soft_shift),
    .cfg_threshold  (cfg_threshold),
    .fe_valid       (fe_valid),
    .fe_on_i        (fe_on_i),
    .fe_on_q        (fe_on_q),
    .fe_mid_i       (fe_mid_i),
    .fe_mid_q       (fe_mid_q),
    .fe_move        (fe_move),
    .search_start   (search_start),
    .rake_stop      (rake_stop),
    .search_done    (search_done),
    .search_found   (search_found),
    .sym_valid      (sym_valid),
    .sym_soft       (sym_soft),
    .sym_neg        (sym_neg),
    .sym_weak       (sym_weak),
    .el_valid       (el_valid),
    .el_err         (el_err),
    .pd_valid       (pd_valid),
    .pd_err         (pd_err)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic        len_valid;
  logic [15:0] len_value;
  logic [1:0]  cs_state;
  logic        dsym_valid;
  logic [3:0]  dsym_soft;
  logic        dsym_first;
  logic        dsym_last;

  rx_ctrl u_ctrl (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .smp_cs       (smp_cs),
    .smp_valid    (smp_valid),
    .search_done  (search_done),
    .search_found (search_found),
    .sym_valid    (sym_valid),
    .sym_soft     (sym_soft),
    .sym_neg      (sym_neg),
    .sym_weak     (sym_weak),
    .len_valid    (len_valid),
    .len_value    (len_value),
    .cfg_pending  (cfg_pending),
    .cfg_apply    (cfg_apply),
    .search_start (search_start),
    .rake_stop    (rake_stop),
    .loop_clear   (loop_clear),
    .loop_enable  (loop_enable),
    .drain        (drain),
    .cs_state     (cs_state),
    .dsym_valid   (dsym_valid),
    .dsym_soft    (dsym_soft),
    .dsym_first   (dsym_first),
    .dsym_last    (dsym_last)
  );

  // --------------------------------------------------------------------------
  // Viterbi decoder and output stage
  // --------------------------------------------------------------------------

  logic dec_valid;
  logic dec_bit;
  logic dec_first;
  logic dec_last;

  viterbi u_vit (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .dsym_valid (dsym_valid),
    .dsym_soft  (dsym_soft),
    .dsym_first (dsym_first),
    .dsym_last  (dsym_last),
    .dec_valid  (dec_valid),
    .dec_bit    (dec_bit),
    .dec_first  (dec_first),
    .dec_last   (dec_last)
  );

  out_stage u_out (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .dec_valid    (dec_valid),
    .dec_bit      (dec_bit),
    .dec_first    (dec_first),
    .dec_last     (dec_last),
    .dsym_valid   (dsym_valid),
    .dsym_soft    (dsym_soft),
    .dsym_first   (dsym_first),
    .dsym_last    (dsym_last),
    .cfg_capture  (cfg_capture),
    .mac_rst_core (mac_rst_core),
    .len_valid    (len_valid),
    .len_value    (len_value),
    .clk_mac      (clk_mac),
    .mac_rst_n    (mac_rst_n),
    .core_rst_mac (core_rst_mac),
    .dout_tdata   (dout_tdata),
    .dout_tvalid  (dout_tvalid),
    .dout_tready  (dout_tready),
    .dout_tlast   (dout_tlast),
    .dout_tuser   (dout_tuser)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched in the flow, which drives these ports
  assign scan_out = 8'h00;

endmodule
