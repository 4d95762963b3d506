// ============================================================================
// viterbi.sv : Viterbi decoder unit
// ============================================================================

module viterbi (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       dsym_valid,
  input  logic [3:0] dsym_soft,
  input  logic       dsym_first,
  input  logic       dsym_last,
  output logic       dec_valid,
  output logic       dec_bit,
  output logic       dec_first,
  output logic       dec_last
);

  logic [1:0]       pop;
  logic [2:0]       count;
  logic [3:0]       head_soft;
  logic             head_first;
  logic             head_last;
  logic [3:0]       next_soft;
  logic             next_first;
  logic             next_last;
  logic             step_valid;
  logic             step_restart;
  logic             step_pad;
  logic [3:0][4:0]  branch;
  logic             row_valid;
  logic             row_pad;
  logic [63:0]      decisions;
  logic [3:0]       ram_write;
  logic [3:0]       ram_read;
  logic [3:0][5:0]  ram_addr;
  logic [3:0][63:0] ram_rdata;

  vit_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (dsym_valid),
    .in_soft      (dsym_soft),
    .in_first     (dsym_first),
    .in_last      (dsym_last),
    .pop          (pop),
    .count        (count),
    .head_soft    (head_soft),
    .head_first   (head_first),
    .head_last    (head_last),
    .next_soft    (next_soft),
    .next_first   (next_first),
    .next_last    (next_last)
  );

  vit_bmu u_bmu (
    .clk          (clk),
    .rst_n        (rst_n),
    .count        (count),
    .head_soft    (head_soft),
    .head_first   (head_first),
    .head_last    (head_last),
    .next_soft    (next_soft),
    .next_first   (next_first),
    .next_last    (next_last),
    .pop          (pop),
    .step_valid   (step_valid),
    .step_restart (step_restart),
    .step_pad     (step_pad),
    .branch       (branch)
  );

  vit_acs u_acs (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .step_valid   (step_valid),
    .step_restart (step_restart),
    .step_pad     (step_pad),
    .branch       (branch),
    .row_valid    (row_valid),
    .row_pad      (row_pad),
    .decisions    (decisions)
  );

  vit_traceback u_traceback (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .row_valid    (row_valid),
    .row_pad      (row_pad),
    .ram_write    (ram_write),
    .ram_read     (ram_read),
    .ram_addr     (ram_addr),
    .ram_rdata    (ram_rdata),
    .dec_valid    (dec_valid),
    .dec_bit      (dec_bit),
    .dec_first    (dec_first),
    .dec_last     (dec_last)
  );

  surv_ram u_surv_ram [3:0] (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_en     (ram_write),
    .read_en      (ram_read),
    .addr         (ram_addr),
    .wdata        (decisions),
    .rdata        (ram_rdata)
  );

endmodule
