// ============================================================================
// delay_line.sv : chip delay line and symbol framing
// ============================================================================

module delay_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   cfg_sf_sel,
  input  logic [15:0]  cfg_code,
  input  logic         search_start,
  input  logic         rake_stop,
  input  logic         place,
  input  logic [1:0]   place_offset,
  input  logic         fe_valid,
  input  logic [27:0]  fe_on_i,
  input  logic [27:0]  fe_on_q,
  input  logic [27:0]  fe_mid_i,
  input  logic [27:0]  fe_mid_q,
  input  logic [1:0]   fe_move,
  output logic [111:0] line_on_i,
  output logic [111:0] line_on_q,
  output logic [111:0] line_mid_i,
  output logic [111:0] line_mid_q,
  output logic [1:0]   row_last,
  output logic [1:0]   row_next,
  output logic [7:0]   move_next,
  output logic         advance,
  output logic [1:0]   chunk_k,
  output logic         sym_acc,
  output logic         chunk_first,
  output logic         chunk_last,
  output logic [3:0]   chunk_code,
  output logic [1:0]   scale_sel
);

  // --------------------------------------------------------------------------
  // Row pointer and line advance
  // --------------------------------------------------------------------------

  logic [1:0] line_move [4];

  assign row_next = fe_valid ? row_last + 2'd1 : row_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_last <= 2'd3;
      advance  <= 1'b0;
    end else begin
      row_last <= row_next;
      advance  <= fe_valid;
    end
  end

  // Move flags by row age as the line will stand at the coming advance
  always_comb begin
    move_next[1:0] = fe_move;
    for (int q = 1; q < 4; q++) begin
      move_next[2*q +: 2] = line_move[2'(row_last + 2'd1 - 2'(q))];
    end
  end

  // --------------------------------------------------------------------------
  // Rows, one gate each
  // --------------------------------------------------------------------------

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic        gclk_row;
    logic        write;
    logic [27:0] on_i;
    logic [27:0] on_q;
    logic [27:0] mid_i;
    logic [27:0] mid_q;
    logic [1:0]  move;

    assign write = fe_valid & (row_next == 2'(r));

    clock_gate u_gate_row (
      .clk     (clk),
      .en      (write),
      .scan_en (scan_en),
      .gclk    (gclk_row)
    );

    always_ff @(posedge gclk_row or negedge rst_n) begin
      if (!rst_n) begin
        on_i  <= '0;
        on_q  <= '0;
        mid_i <= '0;
        mid_q <= '0;
        move  <= '0;
      end else begin
        on_i  <= fe_on_i;
        on_q  <= fe_on_q;
        mid_i <= fe_mid_i;
        mid_q <= fe_mid_q;
        move  <= fe_move;
      end
    end

    assign line_on_i[28*r +: 28]  = on_i;
    assign line_on_q[28*r +: 28]  = on_q;
    assign line_mid_i[28*r +: 28] = mid_i;
    assign line_mid_q[28*r +: 28] = mid_q;
    assign line_move[r]           = move;
  end

  // --------------------------------------------------------------------------
  // Chunk counter k
  // --------------------------------------------------------------------------

  logic [1:0] chunk_mask;
  logic [1:0] k_next;

  always_comb begin
    case (cfg_sf_sel)
      2'd0:    chunk_mask = 2'b00;
      2'd1:    chunk_mask = 2'b01;
      default: chunk_mask = 2'b11;
    endcase
  end

  always_comb begin
    if (search_start) begin
      k_next = 2'd0;
    end else if (advance) begin
      k_next = (chunk_k + 2'd1) & chunk_mask;
    end else begin
      k_next = chunk_k;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_k <= 2'd0;
    end else begin
      chunk_k <= k_next;
    end
  end

  // --------------------------------------------------------------------------
  // Symbol framing
  // --------------------------------------------------------------------------

  // The chunk and the code nibble follow the configuration in force at the
  // advance, so the advance strobe is decoded here from registered state and
  // the chunk fields are registered with it for the despread in the next
  // cycle. A symbol restarts after the previous one completed rather than at
  // chunk 0, which differs only when a new spreading factor meets a symbol in
  // progress.
  logic       stop;
  logic       placed;
  logic       started;
  logic       fresh;
  logic [1:0] offset;
  logic [1:0] chunk;
  logic       last;
  logic       acc_held;
  logic [1:0] scale_first;

  assign stop  = search_start | rake_stop;
  assign chunk = (chunk_k + offset) & chunk_mask;
  assign last  = chunk == chunk_mask;

  assign sym_acc = advance & placed & (started | (chunk == 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      placed  <= 1'b0;
      started <= 1'b0;
      fresh   <= 1'b1;
      offset  <= 2'd0;
    end else if (stop) begin
      placed  <= 1'b0;
      started <= 1'b0;
      fresh   <= 1'b1;
    end else if (place) begin
      placed  <= 1'b1;
      started <= 1'b0;
      fresh   <= 1'b1;
      offset  <= place_offset;
    end else if (sym_acc) begin
      started <= 1'b1;
      fresh   <= last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_held <= 1'b0;
    end else begin
      acc_held <= sym_acc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_first <= 1'b0;
      chunk_last  <= 1'b0;
      chunk_code  <= 4'd0;
    end else if (sym_acc) begin
      chunk_first <= fresh;
      chunk_last  <= last;
      chunk_code  <= cfg_code[4*chunk +: 4];
    end
  end

  // The scaling of y8, two cycles after the advance that completed the
  // symbol, keeps the spreading factor of that advance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_first <= 2'd0;
    end else if (sym_acc & last) begin
      scale_first <= cfg_sf_sel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_sel <= 2'd0;
    end else if (acc_held & chunk_last) begin
      scale_sel <= scale_first;
    end
  end

endmodule
