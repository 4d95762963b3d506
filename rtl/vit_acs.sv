// ============================================================================
// vit_acs.sv : 64-state add-compare-select array
// ============================================================================

module vit_acs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            step_valid,
  input  logic            step_restart,
  input  logic            step_pad,
  input  logic [3:0][4:0] branch,
  output logic            row_valid,
  output logic            row_pad,
  output logic [63:0]     decisions
);

  localparam int STATES    = 64;
  localparam int QUADRANTS = 4;

  // Coded bits {first, second} of the branch from a predecessor with input bit b
  function automatic logic [1:0] branch_code(input int b, input int predecessor);
    logic [6:0] r;
    r = 7'((b << 6) | predecessor);
    return {^(r & 7'o171), ^(r & 7'o133)};
  endfunction

  logic                 add_valid;
  logic                 add_pad;
  logic                 add_restart;
  logic [QUADRANTS-1:0] clk_add;
  logic [QUADRANTS-1:0] clk_select;
  logic [9:0]           metric [STATES];

  // --------------------------------------------------------------------------
  // Step pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid   <= 1'b0;
      add_pad     <= 1'b0;
      add_restart <= 1'b0;
      row_valid   <= 1'b0;
      row_pad     <= 1'b0;
    end else begin
      add_valid <= step_valid;
      row_valid <= add_valid;
      if (step_valid) begin
        add_pad     <= step_pad;
        add_restart <= step_restart;
      end
      if (add_valid) begin
        row_pad <= add_pad;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates, one pair per quadrant of 16 states
  // --------------------------------------------------------------------------

  for (genvar q = 0; q < QUADRANTS; q++) begin : g_quadrant
    clock_gate u_gate_add (
      .clk     (clk),
      .en      (step_valid),
      .scan_en (scan_en),
      .gclk    (clk_add[q])
    );

    clock_gate u_gate_select (
      .clk     (clk),
      .en      (add_valid),
      .scan_en (scan_en),
      .gclk    (clk_select[q])
    );
  end

  // --------------------------------------------------------------------------
  // Butterflies
  // --------------------------------------------------------------------------

  // New states n and n + 32 share the predecessors 2(n mod 32) and 2(n mod 32) + 1.
  // A frame starts with metric 0 in state 0 and 256 in every other state.
  for (genvar n = 0; n < STATES; n++) begin : g_state
    localparam int         PRED_0 = (n % 32) * 2;
    localparam int         PRED_1 = PRED_0 + 1;
    localparam logic [1:0] CODE_0 = branch_code(n / 32, PRED_0);
    localparam logic [1:0] CODE_1 = branch_code(n / 32, PRED_1);
    localparam logic [9:0] START  = n == 0 ? 10'd0 : 10'd256;

    acs_unit #(
      .START (START)
    ) u_acs (
      .clk_add    (clk_add[n / 16]),
      .clk_select (clk_select[n / 16]),
      .rst_n      (rst_n),
      .restart    (add_restart),
      .metric_0   (metric[PRED_0]),
      .metric_1   (metric[PRED_1]),
      .branch_0   (branch[CODE_0]),
      .branch_1   (branch[CODE_1]),
      .metric     (metric[n]),
      .decision   (decisions[n])
    );
  end

endmodule
