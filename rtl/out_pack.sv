// ============================================================================
// out_pack.sv : length check, word packing and frame status
// ============================================================================

module out_pack
  import bbrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dec_valid,
  input  logic        dec_bit,
  input  logic        dec_first,
  input  logic        dec_last,
  input  logic        dsym_valid,
  input  logic [3:0]  dsym_soft,
  input  logic        dsym_first,
  input  logic        dsym_last,
  input  logic        cfg_capture,
  output logic        crc_valid,
  output logic        crc_init,
  output logic        crc_update,
  output logic        crc_check,
  output logic        crc_data,
  input  logic        crc_bit,
  output logic        len_valid,
  output logic [15:0] len_value,
  output logic        ev_start,
  output logic        ev_word,
  output logic        ev_close,
  output logic [31:0] ev_data,
  output logic [15:0] cur_length,
  output logic        cur_len_error
);

  localparam logic [1:0] PH_LEN  = 2'd0;
  localparam logic [1:0] PH_PAY  = 2'd1;
  localparam logic [1:0] PH_CRC  = 2'd2;
  localparam logic [1:0] PH_TAIL = 2'd3;

  // --------------------------------------------------------------------------
  // Decoded bit input register
  // --------------------------------------------------------------------------

  logic bit_v;
  logic bit_d;
  logic bit_first;
  logic bit_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_v     <= 1'b0;
      bit_d     <= 1'b0;
      bit_first <= 1'b0;
      bit_last  <= 1'b0;
    end else begin
      bit_v     <= dec_valid;
      bit_d     <= dec_bit;
      bit_first <= dec_valid & dec_first;
      bit_last  <= dec_valid & dec_last;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic        gclk;
  logic        close_pend;
  logic        cap_done;
  logic        dec_done;
  logic        gate_en;

  assign gate_en = bit_v
                 | dsym_valid
                 | close_pend
                 | (cap_done & dec_done)
                 | len_valid
                 | ev_start
                 | ev_word
                 | ev_close;

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [1:0]  phase;
  logic [11:0] count;
  logic        run;
  logic [14:0] len_shift;
  logic [15:0] length;
  logic        len_error;
  logic        match;
  logic        crc_ok;
  logic        loss;
  logic        mode;
  logic [4:0]  bit_pos;
  logic [2:0]  nib_pos;
  logic [31:0] word;

  // --------------------------------------------------------------------------
  // Decoded bit side: length, payload, CRC, tail
  // --------------------------------------------------------------------------

  logic [1:0]  cur_phase;
  logic [11:0] cur_count;
  logic        cur_run;
  logic        phase_end;
  logic [15:0] len_next;
  logic        len_in_range;
  logic        match_next;
  logic        complete;
  logic [31:0] pay_word;
  logic        pay_emit;
  logic [8:0]  len_minus_one;

  assign cur_phase = bit_first ? PH_LEN : phase;
  assign cur_count = bit_first ? 12'd15 : count;
  assign cur_run   = bit_first | run;
  assign phase_end = (cur_count == 12'd0);

  assign len_next      = {bit_d, len_shift};
  assign len_in_range  = (len_next >= 16'(LEN_MIN)) & (len_next <= 16'(LEN_MAX));
  assign len_minus_one = len_next[8:0] - 9'd1;

  assign match_next = match & (bit_d == crc_bit);
  assign complete   = (cur_phase == PH_TAIL) & phase_end;

  assign pay_word = ((bit_pos == 5'd0) ? 32'h0 : word) | (32'(bit_d) << bit_pos);
  assign pay_emit = ~mode & ((bit_pos == 5'd31) | phase_end | bit_last);

  assign crc_valid  = bit_v;
  assign crc_init   = bit_first;
  assign crc_update = bit_v & cur_run & ((cur_phase == PH_LEN) | (cur_phase == PH_PAY));
  assign crc_check  = bit_v & cur_run & (cur_phase == PH_CRC);
  assign crc_data   = bit_d;

  logic len_done;
  logic len_bad;

  assign len_done = bit_v & cur_run & (cur_phase == PH_LEN) & phase_end;
  assign len_bad  = len_done & ~len_in_range;

  // --------------------------------------------------------------------------
  // Soft decision side, capture mode
  // --------------------------------------------------------------------------

  logic        cap_mode;
  logic [2:0]  cur_nib;
  logic [31:0] cap_word;

  assign cap_mode = dsym_first ? cfg_capture : mode;
  assign cur_nib  = dsym_first ? 3'd0 : nib_pos;
  assign cap_word = ((cur_nib == 3'd0) ? 32'h0 : word) | (32'(dsym_soft) << {cur_nib, 2'b00});

  logic cap_in;
  logic close_cap;

  assign cap_in    = dsym_valid & cap_mode;
  assign close_cap = mode & cap_done & dec_done;

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= PH_LEN;
      count      <= 12'd0;
      run        <= 1'b0;
      len_shift  <= 15'h0;
      length     <= 16'h0;
      len_error  <= 1'b0;
      match      <= 1'b0;
      crc_ok     <= 1'b0;
      loss       <= 1'b0;
      mode       <= 1'b0;
      bit_pos    <= 5'd0;
      nib_pos    <= 3'd0;
      word       <= 32'h0;
      cap_done   <= 1'b0;
      dec_done   <= 1'b0;
      close_pend <= 1'b0;
      len_valid  <= 1'b0;
      ev_start   <= 1'b0;
      ev_word    <= 1'b0;
      ev_close   <= 1'b0;
      ev_data    <= 32'h0;
    end else begin
      len_valid  <= 1'b0;
      ev_start   <= 1'b0;
      ev_word    <= 1'b0;
      ev_close   <= 1'b0;
      close_pend <= 1'b0;

      // Frame start clears the status fields
      if (dsym_valid & dsym_first) begin
        mode      <= cfg_capture;
        length    <= 16'h0;
        len_error <= 1'b0;
        crc_ok    <= 1'b0;
        loss      <= 1'b0;
        cap_done  <= 1'b0;
        dec_done  <= 1'b0;
      end

      if (bit_first) begin
        length    <= 16'h0;
        len_error <= 1'b0;
        crc_ok    <= 1'b0;
        loss      <= 1'b0;
        dec_done  <= 1'b0;
      end

      // Decoded bits
      if (bit_v & cur_run) begin
        run <= 1'b1;

        if (phase_end) begin
          count <= 12'd0;
        end else begin
          count <= cur_count - 12'd1;
        end

        case (cur_phase)
          PH_LEN: begin
            len_shift <= len_next[15:1];
            if (phase_end) begin
              len_valid <= 1'b1;
              length    <= len_next;
              if (len_in_range) begin
                phase   <= PH_PAY;
                count   <= {len_minus_one, 3'b111};
                bit_pos <= 5'd0;
              end else begin
                len_error <= 1'b1;
                run       <= 1'b0;
              end
            end else begin
              phase <= PH_LEN;
            end
          end

          PH_PAY: begin
            if (~mode) begin
              word    <= pay_word;
              bit_pos <= bit_pos + 5'd1;
            end
            if (phase_end) begin
              phase <= PH_CRC;
              count <= 12'd31;
              match <= 1'b1;
            end
          end

          PH_CRC: begin
            match <= match_next;
            if (phase_end) begin
              crc_ok <= match_next;
              phase  <= PH_TAIL;
              count  <= 12'd5;
            end
          end

          default: begin
          end
        endcase

        // The decoder ends the frame; a short frame means the carrier was lost
        if (bit_last & ~len_bad) begin
          run  <= 1'b0;
          loss <= ~complete;
          if (~complete) begin
            crc_ok <= 1'b0;
          end
          if (mode) begin
            dec_done <= 1'b1;
          end else begin
            close_pend <= 1'b1;
          end
        end
      end

      // Payload words
      if (bit_v & cur_run & (cur_phase == PH_PAY) & pay_emit) begin
        ev_word <= 1'b1;
        ev_data <= pay_word;
      end

      if (bit_v & bit_first & ~mode) begin
        ev_start <= 1'b1;
      end

      // A bad length closes the frame at once
      if (len_bad) begin
        if (mode) begin
          dec_done <= 1'b1;
        end else begin
          ev_close <= 1'b1;
          ev_data  <= {11'h0, 1'b0, 2'b00, 1'b1, 1'b0, len_next};
        end
      end

      if (close_pend) begin
        ev_close <= 1'b1;
        ev_data  <= {11'h0, loss, 2'b00, len_error, crc_ok, length};
      end

      // Soft decisions, eight to a word
      if (cap_in) begin
        word    <= cap_word;
        nib_pos <= cur_nib + 3'd1;
        if (dsym_first) begin
          ev_start <= 1'b1;
        end
        if ((cur_nib == 3'd7) | dsym_last) begin
          ev_word <= 1'b1;
          ev_data <= cap_word;
        end
        if (dsym_last) begin
          cap_done <= 1'b1;
        end
      end

      if (close_cap) begin
        cap_done <= 1'b0;
        dec_done <= 1'b0;
        ev_close <= 1'b1;
        ev_data  <= {11'h0, loss, 2'b00, len_error, crc_ok, length};
      end
    end
  end

  assign len_value     = length;
  assign cur_length    = length;
  assign cur_len_error = len_error;

endmodule
