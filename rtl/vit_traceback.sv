// ============================================================================
// vit_traceback.sv : survivor banks, traceback and bit reversal
// ============================================================================

module vit_traceback (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             row_valid,
  input  logic             row_pad,
  output logic [3:0]       ram_write,
  output logic [3:0]       ram_read,
  output logic [3:0][5:0]  ram_addr,
  input  logic [3:0][63:0] ram_rdata,
  output logic             dec_valid,
  output logic             dec_bit,
  output logic             dec_first,
  output logic             dec_last
);

  localparam int BANKS = 4;

  // Write side
  logic             clk_write;
  logic [5:0]       wr_row;
  logic [1:0]       wr_bank;
  logic [6:0]       steps [BANKS];
  logic             bank_done;

  // Traceback
  logic             trace_enable;
  logic             clk_trace;
  logic             start;
  logic             trace_active;
  logic [6:0]       trace_step;
  logic [1:0]       merge_bank;
  logic [5:0]       rd_row;
  logic [1:0]       rd_bank;
  logic [6:0]       decode_steps;
  logic             decode_first;
  logic             decode_last;
  logic             rd1_valid;
  logic             rd1_start;
  logic             rd1_decode;
  logic             rd1_end;
  logic [1:0]       rd1_bank;
  logic             rd2_valid;
  logic             rd2_start;
  logic             rd2_decode;
  logic             rd2_end;
  logic [1:0]       rd2_bank;
  logic [5:0]       state;
  logic [5:0]       current;
  logic [63:0]      row_data;
  logic             survivor;

  // Reversal buffer and output
  logic             clk_buffer;
  logic [63:0]      buffer;
  logic             drain_enable;
  logic             clk_drain;
  logic             drain_active;
  logic [5:0]       drain_index;
  logic [6:0]       drain_steps;
  logic             drain_first;
  logic             drain_last;
  logic             drain_final;

  // --------------------------------------------------------------------------
  // Bank writes
  // --------------------------------------------------------------------------

  // Each bank keeps the number of frame steps it holds, 0 for a pad bank.
  // Frames start on row 0 and are followed by pad, so a bank is the frame's
  // first when the bank before holds no frame steps, and its last when the
  // bank after holds none.
  clock_gate u_gate_write (
    .clk     (clk),
    .en      (row_valid),
    .scan_en (scan_en),
    .gclk    (clk_write)
  );

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        steps[b] <= '0;
      end
    end else begin
      if (wr_row == 6'd0) begin
        steps[wr_bank] <= row_pad ? 7'd0 : 7'd1;
      end else if (!row_pad) begin
        steps[wr_bank] <= 7'(wr_row) + 7'd1;
      end
    end
  end

  // The write position leaves reset on the last row of bank 0, where the
  // sequencer's single reset pad step lands. It is clocked without the gate
  // because a simulator applies an asynchronous reset only on a clock edge
  // or a falling reset, and a gated register sees neither during the reset
  // at power-up, so it would start at zero instead of its reset value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_row  <= 6'd63;
      wr_bank <= '0;
    end else if (row_valid) begin
      wr_row <= wr_row + 6'd1;
      if (wr_row == 6'd63) begin
        wr_bank <= wr_bank + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_done <= 1'b0;
    end else begin
      bank_done <= row_valid && wr_row == 6'd63;
    end
  end

  // --------------------------------------------------------------------------
  // Read sequence
  // --------------------------------------------------------------------------

  // After bank P - 1 is complete, read it from row 63 down (merge), then bank
  // P - 2 (decode). Banks are complete at least 128 cycles apart, which is
  // the length of one sequence, so a start never meets a running sequence.
  assign start        = bank_done && steps[wr_bank - 2'd2] != 7'd0;
  assign rd_row       = ~trace_step[5:0];
  assign rd_bank      = merge_bank - 2'(trace_step[6]);
  assign trace_enable = bank_done || trace_active || rd1_valid || rd2_valid;

  clock_gate u_gate_trace (
    .clk     (clk),
    .en      (trace_enable),
    .scan_en (scan_en),
    .gclk    (clk_trace)
  );

  always_ff @(posedge clk_trace or negedge rst_n) begin
    if (!rst_n) begin
      trace_active <= 1'b0;
      trace_step   <= '0;
      merge_bank   <= '0;
      decode_steps <= '0;
      decode_first <= 1'b0;
      decode_last  <= 1'b0;
    end else begin
      if (start) begin
        trace_active <= 1'b1;
        trace_step   <= '0;
        merge_bank   <= wr_bank - 2'd1;
      end else if (trace_active) begin
        trace_step <= trace_step + 7'd1;
        if (trace_step == 7'd127) begin
          trace_active <= 1'b0;
        end
      end

      // Bank flags, taken late enough to survive until the drain starts
      if (trace_active && trace_step == 7'd64) begin
        decode_steps <= steps[rd_bank];
        decode_first <= steps[rd_bank - 2'd1] == 7'd0;
        decode_last  <= steps[merge_bank] == 7'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_port
    assign ram_write[b] = row_valid && wr_bank == 2'(b);
    assign ram_read[b]  = trace_active && rd_bank == 2'(b);
    assign ram_addr[b]  = ram_write[b] ? wr_row : rd_row;
  end

  // --------------------------------------------------------------------------
  // Traceback
  // --------------------------------------------------------------------------

  // Stage 1 matches the macro output, stage 2 the bank's read register
  always_ff @(posedge clk_trace or negedge rst_n) begin
    if (!rst_n) begin
      rd1_valid  <= 1'b0;
      rd1_start  <= 1'b0;
      rd1_decode <= 1'b0;
      rd1_end    <= 1'b0;
      rd1_bank   <= '0;
      rd2_valid  <= 1'b0;
      rd2_start  <= 1'b0;
      rd2_decode <= 1'b0;
      rd2_end    <= 1'b0;
      rd2_bank   <= '0;
      state      <= '0;
    end else begin
      rd1_valid  <= trace_active;
      rd1_start  <= trace_step == 7'd0;
      rd1_decode <= trace_step[6];
      rd1_end    <= trace_step == 7'd127;
      rd1_bank   <= rd_bank;
      rd2_valid  <= rd1_valid;
      rd2_start  <= rd1_start;
      rd2_decode <= rd1_decode;
      rd2_end    <= rd1_end;
      rd2_bank   <= rd1_bank;
      if (rd2_valid) begin
        state <= {current[4:0], survivor};
      end
    end
  end

  // Merge starts in state 0, and each row moves to the chosen predecessor
  assign current  = rd2_start ? 6'd0 : state;
  assign row_data = ram_rdata[rd2_bank];
  assign survivor = row_data[current];

  // --------------------------------------------------------------------------
  // Reversal buffer
  // --------------------------------------------------------------------------

  // Decoded bits arrive from row 63 down, so row r ends in bit r
  clock_gate u_gate_buffer (
    .clk     (clk),
    .en      (rd2_valid && rd2_decode),
    .scan_en (scan_en),
    .gclk    (clk_buffer)
  );

  always_ff @(posedge clk_buffer or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
    end else begin
      buffer <= {buffer[62:0], current[5]};
    end
  end

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  assign drain_enable = drain_active || rd2_valid;
  assign drain_final  = 7'(drain_index) == drain_steps - 7'd1;

  clock_gate u_gate_drain (
    .clk     (clk),
    .en      (drain_enable),
    .scan_en (scan_en),
    .gclk    (clk_drain)
  );

  always_ff @(posedge clk_drain or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_index  <= '0;
      drain_steps  <= '0;
      drain_first  <= 1'b0;
      drain_last   <= 1'b0;
    end else if (rd2_valid && rd2_end) begin
      drain_active <= 1'b1;
      drain_index  <= '0;
      drain_steps  <= decode_steps;
      drain_first  <= decode_first;
      drain_last   <= decode_last;
    end else if (drain_active) begin
      drain_index <= drain_index + 6'd1;
      if (drain_final) begin
        drain_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_bit   <= 1'b0;
      dec_first <= 1'b0;
      dec_last  <= 1'b0;
    end else begin
      dec_valid <= drain_active;
      dec_first <= drain_active && drain_first && drain_index == 6'd0;
      dec_last  <= drain_active && drain_last && drain_final;
      if (drain_active) begin
        dec_bit <= buffer[drain_index];
      end
    end
  end

endmodule
