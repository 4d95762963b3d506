// ============================================================================
// out_buffer.sv : output buffer write side and frame admission
// ============================================================================

module out_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mac_rst_core,
  input  logic        ev_start,
  input  logic        ev_word,
  input  logic        ev_close,
  input  logic [31:0] ev_data,
  input  logic [15:0] cur_length,
  input  logic        cur_len_error,
  output logic [9:0]  wr_gray,
  input  logic [9:0]  rd_gray,
  input  logic        clk_mac,
  input  logic        mac_rst_n,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        rd_status
);

  localparam logic [1:0] F_IDLE  = 2'd0;
  localparam logic [1:0] F_WRITE = 2'd1;
  localparam logic [1:0] F_SKIP  = 2'd2;

  // --------------------------------------------------------------------------
  // Read pointer from clk_mac
  // --------------------------------------------------------------------------

  logic [9:0] rd_gray_sync;
  logic [9:0] rd_bin_next;
  logic [9:0] rd_bin;

  sync_2ff #(
    .STAGES (3),
    .WIDTH  (10)
  ) u_rd_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      rd_bin_next[i] = ^(rd_gray_sync >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin <= 10'h0;
    end else if (mac_rst_core) begin
      rd_bin <= 10'h0;
    end else begin
      rd_bin <= rd_bin_next;
    end
  end

  // --------------------------------------------------------------------------
  // Admission, overflow and drop count
  // --------------------------------------------------------------------------

  logic        gclk_wr;
  logic        wq_valid;
  logic [8:0]  wq_addr;
  logic [31:0] wq_data;
  logic        wq_mark;
  logic [9:0]  wr_ptr;
  logic [1:0]  fstate;
  logic [7:0]  dropped;

  // Held open through the clear from a MAC reset
  clock_gate u_gate_wr (
    .clk     (clk),
    .en      (ev_start | ev_word | ev_close | wq_valid | mac_rst_core),
    .scan_en (scan_en),
    .gclk    (gclk_wr)
  );

  logic [9:0]  used;
  logic        room_frame;
  logic        last_free;
  logic        abort;
  logic        write_now;
  logic        write_mark;
  logic [31:0] write_data;
  logic        drop_inc;
  logic        drop_clear;
  logic [1:0]  fstate_next;
  logic [31:0] overflow_word;

  assign used       = wr_ptr - rd_bin;
  assign room_frame = ~used[9] & (used[8:0] != 9'h1FF);
  assign last_free  = (used == 10'h1FF);
  assign abort      = mac_rst_core & (fstate == F_WRITE);

  assign overflow_word = {dropped, 3'b000, 1'b0, 1'b0, 1'b1, cur_len_error, 1'b0, cur_length};

  always_comb begin
    write_now   = 1'b0;
    write_mark  = 1'b0;
    write_data  = ev_data;
    drop_inc    = 1'b0;
    drop_clear  = 1'b0;
    fstate_next = fstate;

    if (abort) begin
      // Frame cut by a MAC reset: no status word, counted
      drop_inc    = 1'b1;
      fstate_next = ev_close ? F_IDLE : F_SKIP;
    end else if (ev_start) begin
      if (room_frame & ~mac_rst_core) begin
        fstate_next = F_WRITE;
      end else begin
        drop_inc    = 1'b1;
        fstate_next = F_SKIP;
      end
    end else if (ev_word & (fstate == F_WRITE)) begin
      // The last free word is kept for the status word
      write_now = 1'b1;
      if (last_free) begin
        write_mark  = 1'b1;
        write_data  = overflow_word;
        drop_clear  = 1'b1;
        fstate_next = F_SKIP;
      end
    end else if (ev_close) begin
      if (fstate == F_WRITE) begin
        write_now   = 1'b1;
        write_mark  = 1'b1;
        write_data  = {dropped, ev_data[23:0]};
        drop_clear  = 1'b1;
      end
      fstate_next = F_IDLE;
    end
  end

  always_ff @(posedge gclk_wr or negedge rst_n) begin
    if (!rst_n) begin
      fstate   <= F_IDLE;
      dropped  <= 8'h0;
      wr_ptr   <= 10'h0;
      wr_gray  <= 10'h0;
      wq_valid <= 1'b0;
      wq_addr  <= 9'h0;
      wq_data  <= 32'h0;
      wq_mark  <= 1'b0;
    end else begin
      fstate   <= fstate_next;
      wq_valid <= write_now;

      if (drop_inc & (dropped != 8'hFF)) begin
        dropped <= dropped + 8'h1;
      end else if (drop_clear) begin
        dropped <= 8'h0;
      end

      if (write_now) begin
        wq_addr <= wr_ptr[8:0];
        wq_data <= write_data;
        wq_mark <= write_mark;
      end

      // The pointer is published a cycle after the word reaches the macro
      if (mac_rst_core) begin
        wr_ptr  <= 10'h0;
        wr_gray <= 10'h0;
      end else begin
        wr_ptr  <= wr_ptr + 10'(write_now);
        wr_gray <= wr_ptr ^ (wr_ptr >> 1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer macros, address bit 8 selects the macro
  // --------------------------------------------------------------------------

  logic [1:0]  ram_wr_en;
  logic [1:0]  ram_rd_en;
  logic [63:0] ram_rd_data;
  logic        rd_sel;

  assign ram_wr_en[0] = wq_valid & ~wq_addr[8];
  assign ram_wr_en[1] = wq_valid & wq_addr[8];
  assign ram_rd_en[0] = rd_en & ~rd_addr[8];
  assign ram_rd_en[1] = rd_en & rd_addr[8];

  out_ram u_out_ram [1:0] (
    .clk_a   (clk),
    .wr_en   (ram_wr_en),
    .wr_addr (wq_addr[7:0]),
    .wr_data (wq_data),
    .clk_b   (clk_mac),
    .rd_en   (ram_rd_en),
    .rd_addr (rd_addr[7:0]),
    .rd_data (ram_rd_data)
  );

  // --------------------------------------------------------------------------
  // Status markers
  // --------------------------------------------------------------------------

  // One flag per buffer word marks the status words, because all 32 data bits
  // of a payload or capture word are in use. A flag is written with its word
  // and read through the same pointer handshake, so the flags need no reset.
  logic [511:0] marker;

  for (genvar g = 0; g < 16; g++) begin : g_marker
    logic gclk_mark;

    clock_gate u_gate_mark (
      .clk     (clk),
      .en      (wq_valid & (wq_addr[8:5] == 4'(g))),
      .scan_en (scan_en),
      .gclk    (gclk_mark)
    );

    logic [31:0] flags;

    always_ff @(posedge gclk_mark) begin
      for (int i = 0; i < 32; i++) begin
        if (wq_addr[4:0] == 5'(i)) begin
          flags[i] <= wq_mark;
        end
      end
    end

    assign marker[32*g+:32] = flags;
  end

  // --------------------------------------------------------------------------
  // Read port on clk_mac
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      rd_sel    <= 1'b0;
      rd_status <= 1'b0;
    end else if (rd_en) begin
      rd_sel    <= rd_addr[8];
      rd_status <= marker[rd_addr];
    end
  end

  assign rd_data = rd_sel ? ram_rd_data[63:32] : ram_rd_data[31:0];

endmodule
