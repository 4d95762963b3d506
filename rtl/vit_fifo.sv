// ============================================================================
// vit_fifo.sv : four-symbol FIFO ahead of the branch metrics
// ============================================================================

module vit_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       in_valid,
  input  logic [3:0] in_soft,
  input  logic       in_first,
  input  logic       in_last,
  input  logic [1:0] pop,
  output logic [2:0] count,
  output logic [3:0] head_soft,
  output logic       head_first,
  output logic       head_last,
  output logic [3:0] next_soft,
  output logic       next_first,
  output logic       next_last
);

  localparam int DEPTH = 4;

  logic             gclk;
  logic [3:0]       entry_soft [DEPTH];
  logic [DEPTH-1:0] entry_first;
  logic [DEPTH-1:0] entry_last;
  logic [1:0]       rd_ptr;
  logic [1:0]       next_ptr;
  logic [1:0]       wr_ptr;
  logic [1:0]       tail_ptr;
  logic             accept;

  assign next_ptr = rd_ptr + 2'd1;
  assign wr_ptr   = rd_ptr + count[1:0];
  assign tail_ptr = wr_ptr - 2'd1;
  assign accept   = count != 3'(DEPTH) || pop != 2'd0;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  clock_gate u_gate (
    .clk     (clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // A symbol that finds the FIFO full is dropped, and its frame end is moved
  // onto the newest entry so that the frame still closes.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_soft[i] <= '0;
      end
      entry_first <= '0;
      entry_last  <= '0;
    end else if (accept) begin
      entry_soft[wr_ptr]  <= in_soft;
      entry_first[wr_ptr] <= in_first;
      entry_last[wr_ptr]  <= in_last;
    end else begin
      entry_last[tail_ptr] <= entry_last[tail_ptr] | in_last;
    end
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr <= '0;
      count  <= '0;
    end else begin
      rd_ptr <= rd_ptr + pop;
      count  <= count - 3'(pop) + 3'(in_valid && accept);
    end
  end

  assign head_soft  = entry_soft[rd_ptr];
  assign head_first = entry_first[rd_ptr];
  assign head_last  = entry_last[rd_ptr];
  assign next_soft  = entry_soft[next_ptr];
  assign next_first = entry_first[next_ptr];
  assign next_last  = entry_last[next_ptr];

endmodule
