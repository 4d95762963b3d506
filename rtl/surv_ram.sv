// ============================================================================
// surv_ram.sv : survivor bank, 64x64 SRAM with read register
// ============================================================================

module surv_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_en,
  input  logic        read_en,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        read_done;
  logic        gclk;
  logic [63:0] dout;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  // Delay select high, BIST port idle, every bit written
  RM_IHPSG13_1P_64x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (write_en | read_en),
    .A_WEN       (write_en),
    .A_REN       (read_en),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  // The macro output arrives late in the cycle, so it goes straight into a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_en;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (read_done),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

endmodule
