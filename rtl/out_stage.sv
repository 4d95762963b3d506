// ============================================================================
// out_stage.sv : output stage unit top
// ============================================================================

module out_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dec_valid,
  input  logic        dec_bit,
  input  logic        dec_first,
  input  logic        dec_last,
  input  logic        dsym_valid,
  input  logic [3:0]  dsym_soft,
  input  logic        dsym_first,
  input  logic        dsym_last,
  input  logic        cfg_capture,
  input  logic        mac_rst_core,
  output logic        len_valid,
  output logic [15:0] len_value,
  input  logic        clk_mac,
  input  logic        mac_rst_n,
  input  logic        core_rst_mac,
  output logic [31:0] dout_tdata,
  output logic        dout_tvalid,
  input  logic        dout_tready,
  output logic        dout_tlast,
  output logic        dout_tuser
);

  logic        crc_valid;
  logic        crc_init;
  logic        crc_update;
  logic        crc_check;
  logic        crc_data;
  logic        crc_bit;
  logic        ev_start;
  logic        ev_word;
  logic        ev_close;
  logic [31:0] ev_data;
  logic [15:0] cur_length;
  logic        cur_len_error;
  logic [9:0]  wr_gray;
  logic [9:0]  rd_gray;
  logic        rd_en;
  logic [8:0]  rd_addr;
  logic [31:0] rd_data;
  logic        rd_status;

  out_pack u_out_pack (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .dec_valid     (dec_valid),
    .dec_bit       (dec_bit),
    .dec_first     (dec_first),
    .dec_last      (dec_last),
    .dsym_valid    (dsym_valid),
    .dsym_soft     (dsym_soft),
    .dsym_first    (dsym_first),
    .dsym_last     (dsym_last),
    .cfg_capture   (cfg_capture),
    .crc_valid     (crc_valid),
    .crc_init      (crc_init),
    .crc_update    (crc_update),
    .crc_check     (crc_check),
    .crc_data      (crc_data),
    .crc_bit       (crc_bit),
    .len_valid     (len_valid),
    .len_value     (len_value),
    .ev_start      (ev_start),
    .ev_word       (ev_word),
    .ev_close      (ev_close),
    .ev_data       (ev_data),
    .cur_length    (cur_length),
    .cur_len_error (cur_len_error)
  );

  crc32 u_crc32 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .bit_valid (crc_valid),
    .init      (crc_init),
    .update    (crc_update),
    .check     (crc_check),
    .data_bit  (crc_data),
    .crc_bit   (crc_bit)
  );

  out_buffer u_out_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .mac_rst_core  (mac_rst_core),
    .ev_start      (ev_start),
    .ev_word       (ev_word),
    .ev_close      (ev_close),
    .ev_data       (ev_data),
    .cur_length    (cur_length),
    .cur_len_error (cur_len_error),
    .wr_gray       (wr_gray),
    .rd_gray       (rd_gray),
    .clk_mac       (clk_mac),
    .mac_rst_n     (mac_rst_n),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .rd_status     (rd_status)
  );

  dout_axis u_dout_axis (
    .clk_mac      (clk_mac),
    .mac_rst_n    (mac_rst_n),
    .scan_en      (scan_en),
    .core_rst_mac (core_rst_mac),
    .wr_gray      (wr_gray),
    .rd_gray      (rd_gray),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .rd_status    (rd_status),
    .dout_tdata   (dout_tdata),
    .dout_tvalid  (dout_tvalid),
    .dout_tready  (dout_tready),
    .dout_tlast   (dout_tlast),
    .dout_tuser   (dout_tuser)
  );

endmodule
