// ============================================================================
// acs_unit.sv : one add-compare-select state
// ============================================================================

module acs_unit #(
  parameter logic [9:0] START = 10'd256
) (
  input  logic       clk_add,
  input  logic       clk_select,
  input  logic       rst_n,
  input  logic       restart,
  input  logic [9:0] metric_0,
  input  logic [9:0] metric_1,
  input  logic [4:0] branch_0,
  input  logic [4:0] branch_1,
  output logic [9:0] metric,
  output logic       decision
);

  logic [9:0] sum_0;
  logic [9:0] sum_1;
  logic [9:0] difference;
  logic       pick_1;

  // Stage 1: candidates, modulo 1,024
  always_ff @(posedge clk_add or negedge rst_n) begin
    if (!rst_n) begin
      sum_0 <= '0;
      sum_1 <= '0;
    end else begin
      sum_0 <= metric_0 + 10'(branch_0);
      sum_1 <= metric_1 + 10'(branch_1);
    end
  end

  // Stage 2: modular compare and select
  assign difference = sum_1 - sum_0;
  assign pick_1     = difference[9];

  // The last pad step leaves the frame start metric for the next frame
  always_ff @(posedge clk_select or negedge rst_n) begin
    if (!rst_n) begin
      metric   <= '0;
      decision <= 1'b0;
    end else begin
      metric   <= restart ? START : pick_1 ? sum_1 : sum_0;
      decision <= pick_1;
    end
  end

endmodule
