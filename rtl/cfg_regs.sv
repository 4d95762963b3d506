// ============================================================================
// cfg_regs.sv : configuration copy, range check and fields
// ============================================================================

module cfg_regs
  import bbrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mac_rst_core,
  input  logic [95:0] stage,
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_apply,
  output logic        cfg_pending,
  output logic [1:0]  cfg_sf_sel,
  output logic        cfg_capture,
  output logic [15:0] cfg_code,
  output logic [2:0]  cfg_t_kp,
  output logic [2:0]  cfg_t_ki,
  output logic [2:0]  cfg_c_kp,
  output logic [2:0]  cfg_c_ki,
  output logic [3:0]  cfg_soft_shift,
  output logic [16:0] cfg_threshold
);

  // --------------------------------------------------------------------------
  // Request from clk_mac
  // --------------------------------------------------------------------------

  logic req_sync;
  logic req_seen;
  logic copy;

  sync_2ff #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (req_sync)
  );

  // --------------------------------------------------------------------------
  // Range check
  // --------------------------------------------------------------------------

  logic [1:0]  st_sf_sel;
  logic        st_capture;
  logic [15:0] st_code;
  logic [2:0]  st_t_kp;
  logic [2:0]  st_t_ki;
  logic [2:0]  st_c_kp;
  logic [2:0]  st_c_ki;
  logic [3:0]  st_soft_shift;
  logic [16:0] st_threshold;
  logic        in_range;

  assign st_sf_sel     = stage[1:0];
  assign st_capture    = stage[2];
  assign st_code       = stage[31:16];
  assign st_t_kp       = stage[34:32];
  assign st_t_ki       = stage[38:36];
  assign st_c_kp       = stage[42:40];
  assign st_c_ki       = stage[46:44];
  assign st_soft_shift = stage[51:48];
  assign st_threshold  = stage[80:64];

  assign in_range = (st_sf_sel != 2'd3)
                  & (st_soft_shift >= 4'd6)
                  & (st_soft_shift <= 4'd13);

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  // The staging words are stable from the request toggle until the
  // acknowledge has crossed back, so they are checked and copied directly.
  // The acknowledge toggles with the copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      copy     <= 1'b0;
      cfg_ack  <= 1'b0;
    end else if (mac_rst_core) begin
      req_seen <= 1'b0;
      copy     <= 1'b0;
      cfg_ack  <= 1'b0;
    end else begin
      req_seen <= req_sync;
      copy     <= (req_sync != req_seen) & in_range;
      cfg_ack  <= req_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Pending set
  // --------------------------------------------------------------------------

  logic        gclk_pend;
  logic [1:0]  pd_sf_sel;
  logic        pd_capture;
  logic [15:0] pd_code;
  logic [2:0]  pd_t_kp;
  logic [2:0]  pd_t_ki;
  logic [2:0]  pd_c_kp;
  logic [2:0]  pd_c_ki;
  logic [3:0]  pd_soft_shift;
  logic [16:0] pd_threshold;

  clock_gate u_gate_pend (
    .clk     (clk),
    .en      (copy),
    .scan_en (scan_en),
    .gclk    (gclk_pend)
  );

  always_ff @(posedge gclk_pend or negedge rst_n) begin
    if (!rst_n) begin
      pd_sf_sel     <= DEF_SF_SEL;
      pd_capture    <= DEF_CAPTURE;
      pd_code       <= DEF_CODE;
      pd_t_kp       <= DEF_T_KP;
      pd_t_ki       <= DEF_T_KI;
      pd_c_kp       <= DEF_C_KP;
      pd_c_ki       <= DEF_C_KI;
      pd_soft_shift <= DEF_SOFT_SHIFT;
      pd_threshold  <= DEF_THRESHOLD;
    end else begin
      pd_sf_sel     <= st_sf_sel;
      pd_capture    <= st_capture;
      pd_code       <= st_code;
      pd_t_kp       <= st_t_kp;
      pd_t_ki       <= st_t_ki;
      pd_c_kp       <= st_c_kp;
      pd_c_ki       <= st_c_ki;
      pd_soft_shift <= st_soft_shift;
      pd_threshold  <= st_threshold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
    end else if (copy) begin
      cfg_pending <= 1'b1;
    end else if (cfg_apply) begin
      cfg_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Fields in force
  // --------------------------------------------------------------------------

  logic gclk_apply;

  // Open in reset as well, so that a reset held low from power-up loads the
  // defaults in a two-state simulation, where the reset never has an edge
  clock_gate u_gate_apply (
    .clk     (clk),
    .en      (cfg_pending | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk_apply)
  );

  always_ff @(posedge gclk_apply or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sf_sel     <= DEF_SF_SEL;
      cfg_capture    <= DEF_CAPTURE;
      cfg_code       <= DEF_CODE;
      cfg_t_kp       <= DEF_T_KP;
      cfg_t_ki       <= DEF_T_KI;
      cfg_c_kp       <= DEF_C_KP;
      cfg_c_ki       <= DEF_C_KI;
      cfg_soft_shift <= DEF_SOFT_SHIFT;
      cfg_threshold  <= DEF_THRESHOLD;
    end else if (cfg_apply) begin
      cfg_sf_sel     <= pd_sf_sel;
      cfg_capture    <= pd_capture;
      cfg_code       <= pd_code;
      cfg_t_kp       <= pd_t_kp;
      cfg_t_ki       <= pd_t_ki;
      cfg_c_kp       <= pd_c_kp;
      cfg_c_ki       <= pd_c_ki;
      cfg_soft_shift <= pd_soft_shift;
      cfg_threshold  <= pd_threshold;
    end
  end

endmodule
