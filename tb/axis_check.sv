// ============================================================================
// axis_check.sv : AXI4-Stream protocol checker
// ============================================================================

`timescale 1ns/1ps

module axis_check #(
  parameter string NAME  = "stream",
  parameter int    WIDTH = 32
) (
  input logic             clk,
  input logic             rst_n,
  input logic             enable,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] data,
  input logic             last,
  input logic             user
);

  logic             held_valid = 1'b0;
  logic             held_ready = 1'b0;
  logic [WIDTH-1:0] held_data  = '0;
  logic             held_last  = 1'b0;
  logic             held_user  = 1'b0;
  bit               held       = 1'b0;
  bit               reset_seen = 1'b0;
  longint           beats      = 0;
  int               errors     = 0;
  string            first_error = "";
  realtime          first_time  = 0.0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
      first_time = $realtime;
    end
    if (errors <= 10) begin
      $display("ERROR %s at %0t", message, $time);
    end
  endfunction

  // A reset pulse between two samples lifts the hold rule
  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  // Sampled half a cycle ahead of the edge that moves the word
  always @(negedge clk) begin
    if (enable && rst_n === 1'b1) begin
      if ($isunknown(valid) || $isunknown(ready)) begin
        fail($sformatf("%s: valid or ready unknown", NAME));
      end
      if (valid === 1'b1 && $isunknown({data, last, user})) begin
        fail($sformatf("%s: data, last or user unknown while valid", NAME));
      end
      if (held && !reset_seen && held_valid && !held_ready) begin
        if (valid !== 1'b1) begin
          fail($sformatf("%s: valid fell before the word %h moved", NAME, held_data));
        end else if (data !== held_data || last !== held_last || user !== held_user) begin
          fail($sformatf("%s: word changed from %h to %h while stalled", NAME, held_data, data));
        end
      end
      if (valid === 1'b1 && ready === 1'b1) begin
        beats++;
      end
      held_valid = valid;
      held_ready = ready;
      held_data  = data;
      held_last  = last;
      held_user  = user;
      held       = 1'b1;
    end else begin
      held = 1'b0;
    end
    reset_seen = 1'b0;
  end

endmodule
