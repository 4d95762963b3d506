// ============================================================================
// flush_check.sv : no frame starts within the decoder's flush
// ============================================================================

`timescale 1ns/1ps

// The checks bind into viterbi and out_pack and read only their own
// module's signals, so that a bench of a flattened netlist, which has
// neither module, still builds. They make no check there.

// ============================================================================
// Decoder: no coded symbol during the pad steps, none dropped
// ============================================================================

module flush_check_decoder (
  input logic       clk,
  input logic       rst_n,
  input logic       in_valid,
  input logic       accept,
  input logic [1:0] sequencer
);

  localparam logic [1:0] PAD   = 2'd2;
  localparam int         SHOWN = 3;

  longint cycle   = 0;
  longint symbols = 0;
  longint in_pad  = 0;
  longint dropped = 0;

  always @(negedge clk) begin
    cycle++;
    if (rst_n && in_valid) begin
      symbols++;
      if (sequencer == PAD) begin
        in_pad++;
        if (in_pad <= SHOWN) begin
          $display("FLUSH_CHECK violation at %0t, cycle %0d: coded symbol written into the decoder FIFO during the pad steps",
                   $time, cycle);
        end
      end
      if (!accept) begin
        dropped++;
        if (dropped <= SHOWN) begin
          $display("FLUSH_CHECK violation at %0t, cycle %0d: coded symbol dropped by the full decoder FIFO",
                   $time, cycle);
        end
      end
    end
  end

  final begin
    $display("FLUSH_CHECK decoder: %0d coded symbols, %0d in the pad steps, %0d dropped; violations %0d",
             symbols, in_pad, dropped, in_pad + dropped);
    if (in_pad + dropped != 0) begin
      $error("FLUSH_CHECK decoder violations %0d", in_pad + dropped);
    end
  end

endmodule

// ============================================================================
// Output stage: a frame starts only after the last one has closed
// ============================================================================

module flush_check_output (
  input logic clk,
  input logic rst_n,
  input logic dsym_valid,
  input logic dsym_first,
  input logic dsym_last,
  input logic dec_valid,
  input logic dec_last,
  input logic ev_close
);

  localparam int SHOWN = 3;

  longint cycle        = 0;
  longint frames       = 0;
  longint status_words = 0;
  longint early_bits   = 0;
  longint early_status = 0;
  longint last_symbol  = -1;
  longint longest      = -1;
  bit     bits_due     = 1'b0;
  bit     status_due   = 1'b0;

  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      bits_due    = 1'b0;
      status_due  = 1'b0;
      last_symbol = -1;
    end else begin

      // Frame start
      if (dsym_valid && dsym_first) begin
        frames++;
        if (bits_due) begin
          early_bits++;
          if (early_bits <= SHOWN) begin
            $display("FLUSH_CHECK violation at %0t, cycle %0d: first symbol of frame %0d while frame %0d still has decoded bits to come",
                     $time, cycle, frames, frames - 1);
          end
        end
        if (status_due) begin
          early_status++;
          if (early_status <= SHOWN) begin
            $display("FLUSH_CHECK violation at %0t, cycle %0d: first symbol of frame %0d before the status word of frame %0d",
                     $time, cycle, frames, frames - 1);
          end
        end
        bits_due    = 1'b1;
        status_due  = 1'b1;
        last_symbol = -1;
      end
      if (dsym_valid && dsym_last) begin
        last_symbol = cycle;
      end

      // Frame close: last decoded bit and status word
      if (dec_valid && dec_last) begin
        bits_due = 1'b0;
      end
      if (ev_close) begin
        status_words++;
        status_due = 1'b0;
      end
      if (!bits_due && !status_due && last_symbol >= 0) begin
        if (cycle - last_symbol > longest) begin
          longest = cycle - last_symbol;
        end
        last_symbol = -1;
      end
    end
  end

  final begin
    $display("FLUSH_CHECK output: %0d frames, %0d status words, longest last coded symbol to close %0d cycles, starts before the last decoded bit %0d, before the status word %0d; violations %0d",
             frames, status_words, longest, early_bits, early_status, early_bits + early_status);
    if (early_bits + early_status != 0) begin
      $error("FLUSH_CHECK output violations %0d", early_bits + early_status);
    end
  end

endmodule

bind viterbi flush_check_decoder u_flush_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .in_valid  (dsym_valid),
  .accept    (u_fifo.accept),
  .sequencer (u_bmu.state)
);

bind out_pack flush_check_output u_flush_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .dsym_valid (dsym_valid),
  .dsym_first (dsym_first),
  .dsym_last  (dsym_last),
  .dec_valid  (dec_valid),
  .dec_last   (dec_last),
  .ev_close   (ev_close)
);
