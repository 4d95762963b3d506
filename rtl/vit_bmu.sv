// ============================================================================
// vit_bmu.sv : step sequencer and branch metrics
// ============================================================================

module vit_bmu (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [2:0]      count,
  input  logic [3:0]      head_soft,
  input  logic            head_first,
  input  logic            head_last,
  input  logic [3:0]      next_soft,
  input  logic            next_first,
  input  logic            next_last,
  output logic [1:0]      pop,
  output logic            step_valid,
  output logic            step_restart,
  output logic            step_pad,
  output logic [3:0][4:0] branch
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    RUN  = 2'd1,
    PAD  = 2'd2
  } sequencer_state_t;

  localparam logic [3:0] PAD_SOFT     = 4'sd7;
  localparam logic [3:0] ERASURE_SOFT = 4'sd0;

  sequencer_state_t state;
  logic [5:0]       row;
  logic             pad_second;
  logic             have_head;
  logic             unpaired;
  logic             pair_ready;
  logic             close;
  logic             issue_data;
  logic             issue_pad;
  logic             issue;
  logic             issue_last;
  logic             pad_end;
  logic [3:0]       soft_a;
  logic [3:0]       soft_b;
  logic [3:0]       distance_a [2];
  logic [3:0]       distance_b [2];

  // --------------------------------------------------------------------------
  // Symbol pairing
  // --------------------------------------------------------------------------

  // A frame end on the head, or a new frame behind it, leaves the head
  // without a partner. It is completed with an erasure so that the decoder
  // never waits on a symbol that will not come.
  assign have_head  = count != 3'd0;
  assign unpaired   = have_head && (head_last || (count >= 3'd2 && next_first));
  assign pair_ready = unpaired || count >= 3'd2;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // One step in two cycles, so the metrics of a step are back before the next
  // step's additions. A new frame found in the middle of a frame closes it.
  assign close      = state == RUN && have_head && head_first;
  assign issue_data = !step_valid && pair_ready && (state == IDLE || (state == RUN && !head_first));
  assign issue_pad  = !step_valid && state == PAD;
  assign issue      = issue_data || issue_pad;
  assign issue_last = unpaired || next_last;
  assign pad_end    = issue_pad && row == 6'd63 && pad_second;

  always_comb begin
    pop = 2'd0;
    if (issue_data) begin
      pop = unpaired ? 2'd1 : 2'd2;
    end
  end

  // Reset enters the last pad step, whose restart sets the start metrics
  // that the gated metric registers have no reset value for. A whole pad
  // bank here kept the FIFO from draining for 128 cycles, and a frame found
  // that soon after the release lost symbols to the full FIFO.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= PAD;
      row        <= 6'd63;
      pad_second <= 1'b1;
    end else begin
      if (issue) begin
        row <= row + 6'd1;
      end

      // The pad runs to the end of the last step's bank and through one more
      case (state)
        IDLE,
        RUN: begin
          if (close) begin
            state      <= PAD;
            pad_second <= row == 6'd0;
          end else if (issue_data && issue_last) begin
            state      <= PAD;
            pad_second <= row == 6'd63;
          end else if (issue_data) begin
            state <= RUN;
          end
        end
        PAD: begin
          if (pad_end) begin
            state <= IDLE;
          end else if (issue_pad && row == 6'd63) begin
            pad_second <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Branch metrics
  // --------------------------------------------------------------------------

  always_comb begin
    soft_a = head_soft;
    soft_b = unpaired ? ERASURE_SOFT : next_soft;
    if (state == PAD) begin
      soft_a = PAD_SOFT;
      soft_b = PAD_SOFT;
    end
  end

  // Distance to bit 0 is 7 - v and to bit 1 is v + 8, both 0 to 15
  assign distance_a[0] = 4'd7 - soft_a;
  assign distance_a[1] = soft_a + 4'd8;
  assign distance_b[0] = 4'd7 - soft_b;
  assign distance_b[1] = soft_b + 4'd8;

  // Only a new frame follows the pad, so its last step sets the start metrics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid   <= 1'b0;
      step_restart <= 1'b0;
      step_pad     <= 1'b0;
      branch       <= '0;
    end else begin
      step_valid <= issue;
      if (issue) begin
        step_restart <= pad_end;
        step_pad     <= issue_pad;
        for (int code = 0; code < 4; code++) begin
          branch[code] <= 5'(distance_a[code >> 1]) + 5'(distance_b[code & 1]);
        end
      end
    end
  end

endmodule
