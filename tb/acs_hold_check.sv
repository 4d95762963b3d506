// ============================================================================
// acs_hold_check.sv : ACS registers and operands hold in empty cycles
// ============================================================================

`timescale 1ns/1ps

module acs_hold_check (
  input logic            clk,
  input logic            rst_n,
  input logic            step_valid,
  input logic            add_valid,
  input logic            add_restart,
  input logic            add_pad,
  input logic [3:0][4:0] branch,
  input logic [3:0]      clk_add,
  input logic [3:0]      clk_select
);

  localparam int STATES    = 64;
  localparam int QUADRANTS = 4;
  localparam int SPACINGS  = 16;

  // ==========================================================================
  // Values held during each cycle
  // ==========================================================================

  // Sampled at the falling edge, when every register of the cycle has settled
  logic [STATES-1:0][9:0] sum_0;
  logic [STATES-1:0][9:0] sum_1;
  logic [STATES-1:0][9:0] metric;
  logic [STATES-1:0]      decision;

  for (genvar n = 0; n < STATES; n++) begin : g_tap
    assign sum_0[n]    = g_state[n].u_acs.sum_0;
    assign sum_1[n]    = g_state[n].u_acs.sum_1;
    assign metric[n]   = g_state[n].u_acs.metric;
    assign decision[n] = g_state[n].u_acs.decision;
  end

  logic [STATES-1:0][9:0] last_sum_0;
  logic [STATES-1:0][9:0] last_sum_1;
  logic [STATES-1:0][9:0] last_metric;
  logic [STATES-1:0]      last_decision;
  logic [3:0][4:0]        last_branch;
  logic                   last_restart;
  logic                   last_pad;
  logic                   last_step;
  logic                   last_add;
  bit                     primed = 1'b0;

  // ==========================================================================
  // Gated clock pulses
  // ==========================================================================

  int add_pulses [QUADRANTS];
  int select_pulses [QUADRANTS];

  for (genvar q = 0; q < QUADRANTS; q++) begin : g_pulse
    initial begin
      add_pulses[q] = 0;
      select_pulses[q] = 0;
    end

    always @(posedge clk_add[q]) begin
      add_pulses[q]++;
    end

    always @(posedge clk_select[q]) begin
      select_pulses[q]++;
    end
  end

  // ==========================================================================
  // Check of each clock edge
  // ==========================================================================

  longint cycles      = 0;
  longint empty       = 0;
  longint since_step  = SPACINGS;
  longint burst       = 0;
  longint spacing [SPACINGS];

  function automatic void report(string what);
    $error("ACS %s at %0t", what, $time);
  endfunction

  // A stage loads at the end of its valid cycle, and its gate stays shut in
  // every other cycle. The adders take the path metrics, which change only
  // after a selection, and the branch metrics, which change only with the
  // step that carries them.
  always @(negedge clk) begin
    if (!rst_n) begin
      primed = 1'b0;
    end else begin
      if (primed) begin
        cycles++;
        if (!last_step && !last_add) begin
          empty++;
        end
        for (int q = 0; q < QUADRANTS; q++) begin
          if (add_pulses[q] != int'(last_step)) begin
            report($sformatf("add gate of quadrant %0d pulsed %0d times after a cycle with step_valid %b",
                             q, add_pulses[q], last_step));
          end
          if (select_pulses[q] != int'(last_add)) begin
            report($sformatf("select gate of quadrant %0d pulsed %0d times after a cycle with add_valid %b",
                             q, select_pulses[q], last_add));
          end
        end
        for (int n = 0; n < STATES; n++) begin
          if (!last_step && (sum_0[n] != last_sum_0[n] || sum_1[n] != last_sum_1[n])) begin
            report($sformatf("sums of state %0d changed after a cycle without a step", n));
          end
          if (!last_add && (metric[n] != last_metric[n] || decision[n] != last_decision[n])) begin
            report($sformatf("metric of state %0d changed after a cycle without a selection", n));
          end
        end
        if (!last_step && (add_restart != last_restart || add_pad != last_pad)) begin
          report("step flags changed after a cycle without a step");
        end
        if (!step_valid && branch != last_branch) begin
          report("branch metrics changed without a step");
        end

        // Step spacing, 2, 4 and 8 cycles at SF 4, 8 and 16, reported at the
        // end of each run of steps
        since_step++;
        if (step_valid) begin
          burst++;
          if (since_step < SPACINGS) begin
            spacing[since_step]++;
          end
          since_step = 0;
        end
        if (since_step == SPACINGS && burst > 0) begin
          $display("ACS_HOLD %0d steps to %0t, %0d/%0d/%0d at 2/4/8 cycles apart; %0d cycles checked, %0d empty",
                   burst, $time, spacing[2], spacing[4], spacing[8], cycles, empty);
          burst = 0;
          for (int s = 0; s < SPACINGS; s++) begin
            spacing[s] = 0;
          end
        end
      end
      primed = 1'b1;
    end

    last_sum_0    = sum_0;
    last_sum_1    = sum_1;
    last_metric   = metric;
    last_decision = decision;
    last_branch   = branch;
    last_restart  = add_restart;
    last_pad      = add_pad;
    last_step     = step_valid;
    last_add      = add_valid;
    for (int q = 0; q < QUADRANTS; q++) begin
      add_pulses[q] = 0;
      select_pulses[q] = 0;
    end
  end

endmodule

bind vit_acs acs_hold_check u_hold_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .step_valid  (step_valid),
  .add_valid   (add_valid),
  .add_restart (add_restart),
  .add_pad     (add_pad),
  .branch      (branch),
  .clk_add     (clk_add),
  .clk_select  (clk_select)
);
