// ============================================================================
// flush_check.sv : no frame starts within the decoder's flush
// ============================================================================

`timescale 1ns/1ps

module flush_check (
  input logic       clk,
  input logic       rst_n,
  input logic       frame_end,
  input logic       end_symbols,
  input logic       fifo_in_valid,
  input logic       fifo_accept,
  input logic [1:0] bmu_state,
  input logic       pack_valid,
  input logic       pack_first,
  input logic       dec_valid,
  input logic       dec_last,
  input logic       ev_close
);

  localparam logic [1:0] BMU_PAD = 2'd2;
  localparam int         SHOWN   = 3;

  longint cycle        = 0;
  longint frames       = 0;
  longint status_words = 0;
  longint longest      = -1;
  longint longest_at   = 0;
  longint in_pad       = 0;
  longint dropped      = 0;
  longint early_bits   = 0;
  longint early_status = 0;
  longint open_start   = 0;
  longint last_end     = -1;
  bit     bits_due     = 1'b0;
  bit     status_due   = 1'b0;
  longint end_cycles [$];

  function automatic longint violations();
    return in_pad + dropped + early_bits + early_status;
  endfunction

  function automatic void report(longint seen, string what);
    if (seen <= SHOWN) begin
      $display("FLUSH_CHECK violation at %0t, cycle %0d: %s", $time, cycle, what);
    end
  endfunction

  // ==========================================================================
  // Checks, sampled at the falling edge
  // ==========================================================================

  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      bits_due   = 1'b0;
      status_due = 1'b0;
      last_end   = -1;
      end_cycles.delete();
    end else begin

      // Decoder input
      if (fifo_in_valid && bmu_state == BMU_PAD) begin
        in_pad++;
        report(in_pad, "coded symbol written into the decoder FIFO during the pad steps");
      end
      if (fifo_in_valid && !fifo_accept) begin
        dropped++;
        report(dropped, "coded symbol dropped by the full decoder FIFO");
      end

      // Frame end at the receiver, when it sends symbols on
      if (frame_end && end_symbols) begin
        end_cycles.push_back(cycle);
        last_end = cycle;
      end

      // Output stage: the previous frame must be closed
      if (pack_valid && pack_first) begin
        frames++;
        if (bits_due) begin
          early_bits++;
          report(early_bits, $sformatf("first symbol of frame %0d while frame %0d still has decoded bits to come (frame %0d started in cycle %0d, ended %0d cycles ago)",
                                       frames, frames - 1, frames - 1, open_start, cycle - last_end));
        end
        if (status_due) begin
          early_status++;
          report(early_status, $sformatf("first symbol of frame %0d before the status word of frame %0d (frame %0d started in cycle %0d, ended %0d cycles ago)",
                                         frames, frames - 1, frames - 1, open_start, cycle - last_end));
        end
        bits_due   = 1'b1;
        status_due = 1'b1;
        open_start = cycle;
      end
      if (dec_valid && dec_last) begin
        bits_due = 1'b0;
      end

      // Status word: cycles since its frame's end
      if (ev_close) begin
        status_words++;
        status_due = 1'b0;
        if (end_cycles.size() > 0) begin
          if (cycle - end_cycles[0] > longest) begin
            longest    = cycle - end_cycles[0];
            longest_at = status_words;
          end
          void'(end_cycles.pop_front());
        end
      end
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  // The benches end a run with $finish after their verdict, so the summary
  // and the error that fails the run come from the final block. The run
  // goes on after a violation, so that the summary counts all of them.
  final begin
    $display("FLUSH_CHECK frames %0d, status words %0d, longest frame end to status word %0d cycles (status word %0d); symbols in the pad %0d, dropped %0d, starts before the last decoded bit %0d, before the status word %0d; violations %0d",
             frames, status_words, longest, longest_at, in_pad, dropped, early_bits, early_status, violations());
    if (violations() != 0) begin
      $error("FLUSH_CHECK violations %0d", violations());
    end
  end

endmodule

bind bbrx flush_check u_flush_check (
  .clk           (clk_core),
  .rst_n         (rst_n),
  .frame_end     (u_ctrl.frame_end),
  .end_symbols   (u_ctrl.count_next != 14'd0),
  .fifo_in_valid (u_vit.u_fifo.in_valid),
  .fifo_accept   (u_vit.u_fifo.accept),
  .bmu_state     (u_vit.u_bmu.state),
  .pack_valid    (u_out.u_out_pack.dsym_valid),
  .pack_first    (u_out.u_out_pack.dsym_first),
  .dec_valid     (u_out.u_out_pack.dec_valid),
  .dec_last      (u_out.u_out_pack.dec_last),
  .ev_close      (u_out.u_out_pack.ev_close)
);
