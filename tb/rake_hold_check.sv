// ============================================================================
// rake_hold_check.sv : finger and combiner operands hold between symbols
// ============================================================================

`timescale 1ns/1ps

module rake_hold_check #(
  parameter int NUM_FINGERS = 3
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic [1:0]             cfg_sf_sel,
  input logic                   place,
  input logic [NUM_FINGERS-1:0] mrc_valid
);

  localparam int OPERANDS        = 0;
  localparam int ESTIMATES       = 1;
  localparam int DIGIT_COPIES    = 2;
  localparam int ESTIMATE_COPIES = 3;
  localparam int DECISIONS       = 4;
  localparam int GROUPS          = 5;

  localparam int OPERAND_GATE  = 0;
  localparam int ESTIMATE_GATE = 1;
  localparam int COPY_GATE     = 2;
  localparam int DECISION_GATE = 3;
  localparam int GATES         = 4;

  localparam int QUIET_CYCLES = 64;
  localparam int IDLE_CYCLES  = 2048;
  localparam int SHOWN        = 3;

  // ==========================================================================
  // Values held during each cycle
  // ==========================================================================

  // Sampled at the falling edge, when every register of the cycle has settled
  logic [NUM_FINGERS-1:0]       y_valid;
  logic [NUM_FINGERS-1:0][39:0] operand;
  logic [NUM_FINGERS-1:0][47:0] estimate;
  logic [NUM_FINGERS-1:0][55:0] digit_copy;
  logic [NUM_FINGERS-1:0][31:0] estimate_copy;
  logic [NUM_FINGERS:0]         decision;

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_tap
    assign y_valid[f]       = g_finger[f].u_finger.y_valid;
    assign operand[f]       = {g_finger[f].u_finger.op_i, g_finger[f].u_finger.op_q,
                               g_finger[f].u_finger.digits_i, g_finger[f].u_finger.digits_q};
    assign estimate[f]      = {g_finger[f].u_finger.est_pos_i, g_finger[f].u_finger.est_pos_q,
                               g_finger[f].u_finger.est_neg_i, g_finger[f].u_finger.est_neg_q};
    assign digit_copy[f]    = {u_combiner.digits_pos[f], u_combiner.digits_neg[f],
                               u_combiner.negations[8*f +: 8]};
    assign estimate_copy[f] = {u_combiner.h_pos[f], u_combiner.h_neg[f]};
  end

  assign decision = {u_combiner.last_neg_out, u_combiner.last_neg};

  logic [NUM_FINGERS-1:0]       last_y_valid;
  logic [NUM_FINGERS-1:0]       last_mrc_valid;
  logic                         last_place;
  logic [NUM_FINGERS-1:0][39:0] last_operand;
  logic [NUM_FINGERS-1:0][47:0] last_estimate;
  logic [NUM_FINGERS-1:0][55:0] last_digit_copy;
  logic [NUM_FINGERS-1:0][31:0] last_estimate_copy;
  logic [NUM_FINGERS:0]         last_decision;
  bit                           primed = 1'b0;

  // ==========================================================================
  // Gated clock pulses
  // ==========================================================================

  // The estimate copies share the digit copies' gate, so the copy gate
  // counts for both
  int pulses [GATES][NUM_FINGERS];

  initial begin
    for (int k = 0; k < GATES; k++) begin
      for (int f = 0; f < NUM_FINGERS; f++) begin
        pulses[k][f] = 0;
      end
    end
  end

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_pulse
    always @(posedge g_finger[f].u_finger.gclk_operand) begin
      pulses[OPERAND_GATE][f]++;
    end

    always @(posedge g_finger[f].u_finger.gclk_est) begin
      pulses[ESTIMATE_GATE][f]++;
    end

    always @(posedge u_combiner.gclk_digits[f]) begin
      pulses[COPY_GATE][f]++;
    end
  end

  always @(posedge u_combiner.gclk_decision) begin
    pulses[DECISION_GATE][0]++;
  end

  // ==========================================================================
  // Check of each clock edge
  // ==========================================================================

  longint cycles = 0;
  longint symbols [4];
  longint held [GROUPS];
  longint changes [GROUPS];
  longint gate_held [GATES];
  longint gate_empty [GATES];
  int     quiet = 0;
  bit     active = 1'b0;

  initial begin
    for (int s = 0; s < 4; s++) begin
      symbols[s] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      held[g] = 0;
      changes[g] = 0;
    end
    for (int k = 0; k < GATES; k++) begin
      gate_held[k] = 0;
      gate_empty[k] = 0;
    end
  end

  function automatic string group_name(int g);
    case (g)
      OPERANDS:        return "operands";
      ESTIMATES:       return "estimates";
      DIGIT_COPIES:    return "digit copies";
      ESTIMATE_COPIES: return "estimate copies";
      default:         return "decisions";
    endcase
  endfunction

  function automatic string gate_name(int k);
    case (k)
      OPERAND_GATE:  return "operand";
      ESTIMATE_GATE: return "estimate";
      COPY_GATE:     return "copy";
      default:       return "decision";
    endcase
  endfunction

  function automatic string load_name(int g);
    case (g)
      ESTIMATES: return "an update or a placement";
      DECISIONS: return "a symbol in the MRC stage";
      default:   return "a symbol or a placement";
    endcase
  endfunction

  function automatic string finger_name(int g, int f);
    return (g == DECISIONS) ? "" : $sformatf(" of finger %0d", f);
  endfunction

  // Only the first few violations of a group are printed, every one is
  // counted in the summary line
  function automatic void check_value(int g, int f, logic load, logic changed);
    if (!load) begin
      held[g]++;
      if (changed) begin
        changes[g]++;
        if (changes[g] <= SHOWN) begin
          $error("RAKE_HOLD %s%s changed after a cycle without %s at %0t",
                 group_name(g), finger_name(g, f), load_name(g), $time);
        end
      end
    end
  endfunction

  function automatic void check_gate(int k, int g, int f, logic load);
    if (!load) begin
      gate_held[k]++;
      if (pulses[k][f] != 0) begin
        gate_empty[k] += pulses[k][f];
        if (gate_empty[k] <= SHOWN) begin
          $error("RAKE_HOLD %s gate%s pulsed after a cycle without %s at %0t",
                 gate_name(k), finger_name(g, f), load_name(g), $time);
        end
      end
    end
  endfunction

  // A register group loads at the end of a cycle that holds its reason and
  // must hold through every other cycle: the operands and their copies on a
  // new symbol (y_valid) or a placement, the estimates on an update
  // (mrc_valid) or a placement, and the decisions on finger 0's MRC cycle.
  always @(negedge clk) begin
    logic symbol_load;
    logic update_load;

    if (!rst_n) begin
      primed = 1'b0;
    end else begin
      if (primed) begin
        cycles++;
        for (int f = 0; f < NUM_FINGERS; f++) begin
          symbol_load = last_y_valid[f] | last_place;
          update_load = last_mrc_valid[f] | last_place;
          check_value(OPERANDS,        f, symbol_load, operand[f] != last_operand[f]);
          check_value(ESTIMATES,       f, update_load, estimate[f] != last_estimate[f]);
          check_value(DIGIT_COPIES,    f, symbol_load, digit_copy[f] != last_digit_copy[f]);
          check_value(ESTIMATE_COPIES, f, symbol_load, estimate_copy[f] != last_estimate_copy[f]);
          check_gate(OPERAND_GATE,  OPERANDS,     f, symbol_load);
          check_gate(ESTIMATE_GATE, ESTIMATES,    f, update_load);
          check_gate(COPY_GATE,     DIGIT_COPIES, f, symbol_load);
        end
        check_value(DECISIONS, 0, last_mrc_valid[0], decision != last_decision);
        check_gate(DECISION_GATE, DECISIONS, 0, last_mrc_valid[0]);

        if (y_valid[0]) begin
          symbols[cfg_sf_sel]++;
        end

        // Summary once the rake has been quiet for a while, and once early in
        // a run without symbols
        if ((|last_y_valid) || (|last_mrc_valid)) begin
          active = 1'b1;
          quiet = 0;
        end else begin
          quiet++;
        end
        if ((active && quiet == QUIET_CYCLES) || (cycles == IDLE_CYCLES && symbols[0] + symbols[1] + symbols[2] == 0)) begin
          $display("RAKE_HOLD to %0t: %0d/%0d/%0d symbols at SF 4/8/16, %0d cycles; changes in held cycles: operands %0d of %0d, estimates %0d of %0d, digit copies %0d of %0d, estimate copies %0d of %0d, decisions %0d of %0d; gate pulses in held cycles: operand %0d of %0d, estimate %0d of %0d, copy %0d of %0d, decision %0d of %0d",
                   $time, symbols[0], symbols[1], symbols[2], cycles,
                   changes[OPERANDS], held[OPERANDS], changes[ESTIMATES], held[ESTIMATES],
                   changes[DIGIT_COPIES], held[DIGIT_COPIES], changes[ESTIMATE_COPIES], held[ESTIMATE_COPIES],
                   changes[DECISIONS], held[DECISIONS],
                   gate_empty[OPERAND_GATE], gate_held[OPERAND_GATE], gate_empty[ESTIMATE_GATE], gate_held[ESTIMATE_GATE],
                   gate_empty[COPY_GATE], gate_held[COPY_GATE], gate_empty[DECISION_GATE], gate_held[DECISION_GATE]);
          active = 1'b0;
        end
      end
      primed = 1'b1;
    end

    last_y_valid       = y_valid;
    last_mrc_valid     = mrc_valid;
    last_place         = place;
    last_operand       = operand;
    last_estimate      = estimate;
    last_digit_copy    = digit_copy;
    last_estimate_copy = estimate_copy;
    last_decision      = decision;
    for (int k = 0; k < GATES; k++) begin
      for (int f = 0; f < NUM_FINGERS; f++) begin
        pulses[k][f] = 0;
      end
    end
  end

endmodule

bind rake rake_hold_check #(
  .NUM_FINGERS (NUM_FINGERS)
) u_hold_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .cfg_sf_sel (cfg_sf_sel),
  .place      (place),
  .mrc_valid  (mrc_valid)
);
