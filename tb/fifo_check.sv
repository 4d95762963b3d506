// ============================================================================
// fifo_check.sv : decoder FIFO holds one frame at a time
// ============================================================================

`timescale 1ns/1ps

module fifo_check (
  input logic       clk,
  input logic       rst_n,
  input logic       in_valid,
  input logic       in_first,
  input logic       in_last,
  input logic       accept,
  input logic [1:0] pop,
  input logic [2:0] count,
  input logic [1:0] tail_ptr,
  input logic [3:0] entry_last,
  input logic       head_last,
  input logic       next_first,
  input logic       next_last
);

  localparam int SHOWN = 3;

  // ==========================================================================
  // Conditions
  // ==========================================================================

  // One frame at a time: a frame's first symbol is written only into an
  // empty FIFO, and no symbol is written while the FIFO holds a symbol marked
  // last, not even one that leaves in the same cycle. Together they give the
  // third check: a pop of one symbol, which the pairing makes only for a head
  // marked last or ahead of a first symbol, empties the FIFO, so the low bit
  // of the read pointer never matters.
  //
  // Marked last ahead of a first: whenever the entry behind the head is a
  // frame's first symbol, the head is marked last. The pairing depends on
  // next_first only when this fails.

  longint cycles       = 0;
  longint symbols      = 0;
  longint firsts       = 0;
  longint lasts        = 0;
  longint dropped      = 0;
  longint single_pops  = 0;
  longint frames       = 0;
  int     peak         = 0;
  longint first_behind = 0;
  longint after_last   = 0;
  longint single_left  = 0;
  longint next_unended = 0;

  function automatic void report(longint seen, string what);
    if (seen <= SHOWN) begin
      $error("FIFO_CHECK %s at %0t (count %0d, pop %0d)", what, $time, count, pop);
    end
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      cycles++;

      first_into_empty : assert (!(in_valid && in_first) || count == 3'd0)
        else begin
          first_behind++;
          report(first_behind, "first symbol of a frame written behind older entries");
        end

      nothing_after_last : assert (!(in_valid && count != 3'd0) || !entry_last[tail_ptr])
        else begin
          after_last++;
          report(after_last, "symbol written while a symbol marked last is held");
        end

      single_pop_empties : assert (pop != 2'd1 || (count == 3'd1 && !in_valid))
        else begin
          single_left++;
          report(single_left, "pop of one symbol leaves entries behind");
        end

      last_ahead_of_first : assert (!(count >= 3'd2 && next_first) || head_last)
        else begin
          next_unended++;
          report(next_unended, "entry behind the head is a first symbol and the head is not marked last");
        end

      // Tallies, printed as each frame leaves the FIFO
      if (in_valid) begin
        symbols++;
        firsts += longint'(in_first);
        lasts += longint'(in_last);
        dropped += longint'(!accept);
      end
      if (pop == 2'd1) begin
        single_pops++;
      end
      if (int'(count) > peak) begin
        peak = int'(count);
      end
      if ((pop != 2'd0 && head_last) || (pop == 2'd2 && next_last)) begin
        frames++;
        $display("FIFO_CHECK frame %0d left at %0t: %0d symbols, %0d first, %0d last, %0d dropped, peak fill %0d, %0d single pops, %0d cycles checked; violations: first behind entries %0d, symbol after a last %0d, single pop leaving entries %0d, first behind an unmarked head %0d",
                 frames, $time, symbols, firsts, lasts, dropped, peak, single_pops, cycles,
                 first_behind, after_last, single_left, next_unended);
      end
    end
  end

endmodule

bind vit_fifo fifo_check u_fifo_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .in_valid   (in_valid),
  .in_first   (in_first),
  .in_last    (in_last),
  .accept     (accept),
  .pop        (pop),
  .count      (count),
  .tail_ptr   (tail_ptr),
  .entry_last (entry_last),
  .head_last  (head_last),
  .next_first (next_first),
  .next_last  (next_last)
);
