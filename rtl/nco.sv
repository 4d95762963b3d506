// ============================================================================
// nco.sv : carrier phase accumulator and lane phases
// ============================================================================

module nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        row_valid,
  input  logic        inc_load,
  input  logic [11:0] inc_value,
  input  logic        kick_valid,
  input  logic [15:0] kick,
  output logic [23:0] phase
);

  logic        gclk;
  logic        enable;
  logic [15:0] acc;
  logic [11:0] inc;
  logic [5:0]  lane_phase [1:3];

  assign enable = clear | row_valid | inc_load | kick_valid;

  clock_gate u_gate (
    .clk     (clk),
    .en      (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  logic [11:0] inc_next;
  logic [15:0] inc_next_wide;
  logic [15:0] step_term;
  logic [15:0] kick_term;
  logic [15:0] acc_sum;
  logic [15:0] sum_1;
  logic [15:0] sum_2;
  logic [15:0] sum_3;

  assign inc_next      = clear ? 12'd0 : (inc_load ? inc_value : inc);
  assign inc_next_wide = 16'($signed(inc_next));

  assign step_term = (kick_valid | row_valid) ? 16'($signed({inc, 2'b00})) : 16'd0;
  assign kick_term = kick_valid ? kick : 16'd0;

  // The lane sums repeat the acc sum so that each is one adder tree
  assign acc_sum = acc + step_term + kick_term;
  assign sum_1   = acc + step_term + kick_term + inc_next_wide;
  assign sum_2   = acc + step_term + kick_term + (inc_next_wide << 1);
  assign sum_3   = acc + step_term + kick_term + inc_next_wide + (inc_next_wide << 1);

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // Lanes 1 to 3 keep acc + c*inc of the new acc and inc, so the derotator
  // reads its phases straight from flops. Only the table index bits are held.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc           <= '0;
      inc           <= '0;
      lane_phase[1] <= '0;
      lane_phase[2] <= '0;
      lane_phase[3] <= '0;
    end else begin
      acc           <= clear ? 16'd0 : acc_sum;
      inc           <= inc_next;
      lane_phase[1] <= clear ? 6'd0 : sum_1[15:10];
      lane_phase[2] <= clear ? 6'd0 : sum_2[15:10];
      lane_phase[3] <= clear ? 6'd0 : sum_3[15:10];
    end
  end

  assign phase[5:0]   = acc[15:10];
  assign phase[11:6]  = lane_phase[1];
  assign phase[17:12] = lane_phase[2];
  assign phase[23:18] = lane_phase[3];

endmodule
