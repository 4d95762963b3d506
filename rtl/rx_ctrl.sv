// ============================================================================
// rx_ctrl.sv : receiver state machine and coded symbol stream
// ============================================================================

module rx_ctrl
  import bbrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_cs,
  input  logic        smp_valid,
  input  logic        search_done,
  input  logic        search_found,
  input  logic        sym_valid,
  input  logic [3:0]  sym_soft,
  input  logic        sym_neg,
  input  logic        sym_weak,
  input  logic        len_valid,
  input  logic [15:0] len_value,
  input  logic        cfg_pending,
  output logic        cfg_apply,
  output logic        search_start,
  output logic        rake_stop,
  output logic        loop_clear,
  output logic        loop_enable,
  output logic        drain,
  output logic [1:0]  cs_state,
  output logic        dsym_valid,
  output logic [3:0]  dsym_soft,
  output logic        dsym_first,
  output logic        dsym_last
);

  localparam logic [1:0] T_NONE  = 2'd0;
  localparam logic [1:0] T_LAST  = 2'd1;
  localparam logic [1:0] T_HELD  = 2'd2;
  localparam logic [1:0] T_ERASE = 2'd3;

  // Number of ones in a 16-bit word, saturated at 3
  function automatic logic [1:0] ones_sat3(input logic [15:0] value);
    logic [1:0] level [31];
    logic [2:0] sum;
    for (int i = 0; i < 16; i++) begin
      level[i] = {1'b0, value[i]};
    end
    for (int i = 0; i < 15; i++) begin
      sum         = {1'b0, level[2*i]} + {1'b0, level[2*i+1]};
      level[16+i] = sum[2] ? 2'd3 : sum[1:0];
    end
    return level[30];
  endfunction

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [1:0]  state;
  logic        cs_seen;
  logic        start_pulse;
  logic        stop_pulse;
  logic        loss_armed;
  logic [4:0]  loss_count;
  logic        drain_on;
  logic [2:0]  drain_count;
  logic [7:0]  hold_count;
  logic [8:0]  flush_count;

  logic [14:0] sfd;
  logic [10:0] trk_count;
  logic [3:0]  strong_run;
  logic        sfd_skip;
  logic        sfd_open;
  logic        flip;
  logic [13:0] dat_count;
  logic [13:0] end_count;
  logic        len_known;
  logic        held_valid;
  logic [3:0]  held_soft;
  logic        held_first;
  logic [1:0]  tail;

  logic in_search;
  logic in_track;
  logic in_data;
  logic passed;

  assign in_search = (state == ST_SEARCH);
  assign in_track  = (state == ST_TRACK);
  assign in_data   = (state == ST_DATA);

  // --------------------------------------------------------------------------
  // SFD hunt in track
  // --------------------------------------------------------------------------

  logic [15:0] sfd_next;
  logic [1:0]  diff_ones;
  logic [1:0]  diff_zeros;
  logic        trk_sym;
  logic        trk_armed;
  logic        sfd_window;
  logic        preamble;
  logic        sfd_match;
  logic        sfd_found;
  logic        sfd_inverted;
  logic        trk_restart;
  logic        trk_timeout;

  assign sfd_next   = {sfd, sym_neg};
  assign diff_ones  = ones_sat3(sfd_next ^ SFD_PATTERN);
  assign diff_zeros = ones_sat3(~(sfd_next ^ SFD_PATTERN));
  // A window needs sixteen symbols with Re Z outside -64 to 63, so silence
  // and noise make none
  assign preamble   = ((sfd_next == 16'h0000) | (sfd_next == 16'hFFFF)) & ~sym_weak & (strong_run == 4'd15);

  // A frame's SFD completes 12 symbols after its last preamble window when
  // the decisions are right, so the SFD is hunted only after a preamble
  // window of this track and on symbols up to 63 of the count (the window
  // sets the count to 16). A track placed on a coded stream or on noise
  // makes no window and takes no SFD.
  // An SFD within the last frame's flush is ignored, since its first coded
  // symbol would reach the decoder during the pad and the output stage ahead
  // of the last frame's status word. The frame's coded data follows, so no
  // SFD is taken again before the next preamble window.
  assign trk_sym      = in_track & sym_valid;
  assign trk_armed    = trk_count >= 11'd15;
  assign sfd_window   = sfd_open & (trk_count < 11'd63);
  assign sfd_match    = trk_sym & sfd_window & ((diff_ones != 2'd3) | (diff_zeros != 2'd3));
  assign sfd_found    = sfd_match & (flush_count == 9'd0) & ~sfd_skip;
  assign sfd_inverted = (diff_zeros != 2'd3);
  assign trk_restart  = trk_sym & trk_armed & preamble;
  assign trk_timeout  = trk_sym & (trk_count == 11'd1023) & ~preamble;

  // --------------------------------------------------------------------------
  // Frame end in data
  // --------------------------------------------------------------------------

  logic        dat_sym;
  logic [13:0] count_next;
  logic        len_in_range;
  logic        len_bad;
  logic        end_by_count;
  logic        end_by_len;
  logic        carrier_loss;
  logic        frame_end;
  logic [13:0] end_from_len;

  assign dat_sym      = in_data & sym_valid;
  assign count_next   = dat_count + 14'(dat_sym);
  assign len_in_range = (len_value >= 16'(LEN_MIN)) & (len_value <= 16'(LEN_MAX));
  assign len_bad      = in_data & len_valid & ~len_in_range;
  assign end_by_count = dat_sym & len_known & (count_next == end_count);
  assign end_by_len   = in_data & len_valid & len_in_range & (count_next >= end_from_len);
  assign carrier_loss = in_data & loss_armed & (loss_count == 5'd24);
  assign frame_end    = end_by_count | end_by_len | len_bad | carrier_loss;
  assign end_from_len = {len_value[9:0], 4'b0000} + 14'd108;

  // --------------------------------------------------------------------------
  // State transitions
  // --------------------------------------------------------------------------

  logic       to_search;
  logic       to_idle;
  logic       to_track;
  logic       to_data;
  logic [1:0] state_next;

  always_comb begin
    to_search = 1'b0;
    to_idle   = 1'b0;
    to_track  = 1'b0;
    to_data   = 1'b0;

    case (state)
      ST_IDLE: begin
        to_search = cs_seen & (hold_count == 8'd0);
      end

      ST_SEARCH: begin
        if (~cs_seen) begin
          to_idle = 1'b1;
        end else if (cfg_pending) begin
          to_search = 1'b1;
        end else if (search_done & search_found & passed) begin
          to_track = 1'b1;
        end else if (search_done) begin
          to_search = 1'b1;
        end
      end

      ST_TRACK: begin
        if (~cs_seen) begin
          to_idle = 1'b1;
        end else if (cfg_pending) begin
          to_search = 1'b1;
        end else if (sfd_found) begin
          to_data = 1'b1;
        end else if (trk_timeout) begin
          to_search = 1'b1;
        end
      end

      // A bad length leaves the rest of the frame on the air, which the
      // receiver lets pass in idle for 256 cycles before it searches.
      default: begin
        if (end_by_count | end_by_len) begin
          to_search = 1'b1;
        end else if (len_bad | carrier_loss) begin
          to_idle = 1'b1;
        end
      end
    endcase

    state_next = state;
    if (to_search) begin
      state_next = ST_SEARCH;
    end else if (to_idle) begin
      state_next = ST_IDLE;
    end else if (to_track) begin
      state_next = ST_TRACK;
    end else if (to_data) begin
      state_next = ST_DATA;
    end
  end

  assign cfg_apply = to_search & cfg_pending;

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  logic drain_inject;

  assign drain_inject = drain_on & ~smp_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= ST_IDLE;
      cs_seen     <= 1'b0;
      start_pulse <= 1'b0;
      stop_pulse  <= 1'b0;
      loss_armed  <= 1'b0;
      loss_count  <= 5'd0;
      drain_on    <= 1'b0;
      drain_count <= 3'd0;
      hold_count  <= 8'd0;
      flush_count <= 9'd0;
      passed      <= 1'b0;
    end else begin
      state       <= state_next;
      cs_seen     <= smp_cs;
      start_pulse <= to_search;
      stop_pulse  <= to_idle;

      // The first search over the threshold may straddle the start of the
      // preamble, so the search after it places the fingers
      if (to_search | to_idle | to_track) begin
        passed <= to_search & in_search & search_done & search_found & ~cfg_pending;
      end

      // Cycle D: the first cycle in data with the carrier seen low
      if (in_data & ~cs_seen & ~loss_armed) begin
        loss_armed  <= 1'b1;
        loss_count  <= 5'd1;
        drain_on    <= 1'b1;
        drain_count <= 3'd0;
      end else begin
        if (loss_armed) begin
          loss_count <= loss_count + 5'd1;
        end
        if (drain_inject) begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd5) begin
            drain_on <= 1'b0;
          end
        end
      end

      if (state_next != ST_DATA) begin
        loss_armed <= 1'b0;
      end

      // Idle after a bad length
      if (len_bad) begin
        hold_count <= 8'd255;
      end else if (hold_count != 8'd0) begin
        hold_count <= hold_count - 8'd1;
      end

      // Decoder flush after every frame end. The pad, the last traceback and
      // the status word take at most 397 cycles after the end.
      if (frame_end) begin
        flush_count <= 9'd399;
      end else if (flush_count != 9'd0) begin
        flush_count <= flush_count - 9'd1;
      end
    end
  end

  assign search_start = start_pulse;
  assign loop_clear   = start_pulse;
  assign rake_stop    = stop_pulse;
  assign loop_enable  = state[1];
  assign drain        = drain_on;
  assign cs_state     = state;

  // --------------------------------------------------------------------------
  // Symbol path
  // --------------------------------------------------------------------------

  logic       gclk_sym;
  logic [3:0] neg_soft;
  logic [3:0] flip_soft;

  clock_gate u_gate_sym (
    .clk     (clk),
    .en      (sym_valid | len_valid | search_done | loss_armed | (tail != T_NONE) | dsym_valid),
    .scan_en (scan_en),
    .gclk    (gclk_sym)
  );

  // -(-8) saturates to 7
  assign neg_soft  = (sym_soft == 4'b1000) ? 4'b0111 : (4'b0000 - sym_soft);
  assign flip_soft = flip ? neg_soft : sym_soft;

  always_ff @(posedge gclk_sym or negedge rst_n) begin
    if (!rst_n) begin
      sfd        <= 15'h0;
      trk_count  <= 11'd0;
      strong_run <= 4'd0;
      sfd_skip   <= 1'b0;
      sfd_open   <= 1'b0;
      flip       <= 1'b0;
      dat_count  <= 14'd0;
      end_count  <= 14'd0;
      len_known  <= 1'b0;
      held_valid <= 1'b0;
      held_soft  <= 4'h0;
      held_first <= 1'b0;
      tail       <= T_NONE;
      dsym_valid <= 1'b0;
      dsym_soft  <= 4'h0;
      dsym_first <= 1'b0;
      dsym_last  <= 1'b0;
    end else begin
      dsym_valid <= 1'b0;
      dsym_first <= 1'b0;
      dsym_last  <= 1'b0;

      // Track: symbols counted from 1, back to 16 on each preamble window
      if (to_track) begin
        strong_run <= 4'd0;
      end else if (trk_sym) begin
        strong_run <= sym_weak ? 4'd0 : strong_run + 4'(strong_run != 4'd15);
      end

      if (to_track) begin
        trk_count <= 11'd0;
        sfd_skip  <= 1'b0;
        sfd_open  <= 1'b0;
      end else if (trk_restart) begin
        sfd       <= sfd_next[14:0];
        trk_count <= 11'd16;
        sfd_skip  <= 1'b0;
        sfd_open  <= 1'b1;
      end else if (trk_sym) begin
        sfd       <= sfd_next[14:0];
        trk_count <= trk_count + 11'd1;
        if (sfd_match & ~sfd_found) begin
          sfd_skip <= 1'b1;
        end
      end

      if (to_data) begin
        flip       <= sfd_inverted;
        dat_count  <= 14'd0;
        len_known  <= 1'b0;
        held_valid <= 1'b0;
      end

      if (in_data & len_valid & len_in_range) begin
        len_known <= 1'b1;
        end_count <= end_from_len;
      end

      // Each coded symbol is held until the next one arrives or the frame
      // ends, so the end can be marked on a symbol already received.
      if (dat_sym) begin
        dat_count  <= count_next;
        held_valid <= 1'b1;
        held_soft  <= flip_soft;
        held_first <= (dat_count == 14'd0);
        if (held_valid) begin
          dsym_valid <= 1'b1;
          dsym_soft  <= held_soft;
          dsym_first <= held_first;
        end
      end

      // An odd count is completed with an erasure
      if (frame_end & (count_next != 14'd0)) begin
        tail <= count_next[0] ? T_HELD : T_LAST;
      end

      case (tail)
        T_LAST: begin
          dsym_valid <= 1'b1;
          dsym_soft  <= held_soft;
          dsym_first <= held_first;
          dsym_last  <= 1'b1;
          held_valid <= 1'b0;
          tail       <= T_NONE;
        end

        T_HELD: begin
          dsym_valid <= 1'b1;
          dsym_soft  <= held_soft;
          dsym_first <= held_first;
          held_valid <= 1'b0;
          tail       <= T_ERASE;
        end

        T_ERASE: begin
          dsym_valid <= 1'b1;
          dsym_soft  <= 4'h0;
          dsym_last  <= 1'b1;
          tail       <= T_NONE;
        end

        default: begin
        end
      endcase
    end
  end

endmodule
