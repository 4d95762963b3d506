// ============================================================================
// dout_axis.sv : output buffer read side and output stream
// ============================================================================

module dout_axis (
  input  logic        clk_mac,
  input  logic        mac_rst_n,
  input  logic        scan_en,
  input  logic        core_rst_mac,
  input  logic [9:0]  wr_gray,
  output logic [9:0]  rd_gray,
  output logic        rd_en,
  output logic [8:0]  rd_addr,
  input  logic [31:0] rd_data,
  input  logic        rd_status,
  output logic [31:0] dout_tdata,
  output logic        dout_tvalid,
  input  logic        dout_tready,
  output logic        dout_tlast,
  output logic        dout_tuser
);

  localparam logic [1:0]  R_RUN   = 2'd0;
  localparam logic [1:0]  R_FLUSH = 2'd1;
  localparam logic [1:0]  R_SEND  = 2'd2;
  localparam logic [1:0]  R_HOLD  = 2'd3;

  localparam logic [31:0] CORE_RESET_WORD = 32'h0008_0000;

  // --------------------------------------------------------------------------
  // Write pointer from clk_core
  // --------------------------------------------------------------------------

  logic [9:0] wr_gray_sync;
  logic [9:0] wr_bin_next;
  logic [9:0] wr_bin;
  logic [1:0] rstate;

  sync_2ff #(
    .STAGES (3),
    .WIDTH  (10)
  ) u_wr_sync (
    .clk   (clk_mac),
    .rst_n (mac_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      wr_bin_next[i] = ^(wr_gray_sync >> i);
    end
  end

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      wr_bin <= 10'h0;
    end else if (core_rst_mac | (rstate != R_RUN)) begin
      wr_bin <= 10'h0;
    end else begin
      wr_bin <= wr_bin_next;
    end
  end

  // --------------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------------

  // Three holding places (output register and two skid entries) let reads be
  // issued from registered state alone, so dout_tready does not reach the macro.
  logic [9:0] rd_ptr;
  logic       in_flight;
  logic [1:0] skid_count;
  logic [1:0] held;
  logic       run;

  assign run     = (rstate == R_RUN) & ~core_rst_mac;
  assign held    = 2'(dout_tvalid) + skid_count + 2'(in_flight);
  assign rd_en   = run & (rd_ptr != wr_bin) & (held != 2'd3);
  assign rd_addr = rd_ptr[8:0];

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      rd_ptr    <= 10'h0;
      rd_gray   <= 10'h0;
      in_flight <= 1'b0;
    end else if (~run) begin
      rd_ptr    <= 10'h0;
      rd_gray   <= 10'h0;
      in_flight <= 1'b0;
    end else begin
      rd_ptr    <= rd_ptr + 10'(rd_en);
      rd_gray   <= rd_ptr ^ (rd_ptr >> 1);
      in_flight <= rd_en;
    end
  end

  // --------------------------------------------------------------------------
  // Skid entries
  // --------------------------------------------------------------------------

  logic        gclk_skid;
  logic [32:0] skid [2];
  logic [32:0] arrival;
  logic        arrive;
  logic        pop;
  logic        out_free;

  assign arrival  = {rd_status, rd_data};
  assign arrive   = in_flight & run;
  assign pop      = dout_tvalid & dout_tready;
  assign out_free = ~dout_tvalid | pop;

  clock_gate u_gate_skid (
    .clk     (clk_mac),
    .en      (in_flight | (skid_count != 2'd0)),
    .scan_en (scan_en),
    .gclk    (gclk_skid)
  );

  always_ff @(posedge gclk_skid or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      skid_count <= 2'd0;
      skid[0]    <= 33'h0;
      skid[1]    <= 33'h0;
    end else if (~run) begin
      skid_count <= 2'd0;
    end else if (out_free & (skid_count != 2'd0)) begin
      // Oldest entry moves to the output register
      skid[0] <= skid[1];
      if (arrive) begin
        skid[skid_count[1]] <= arrival;
      end else begin
        skid_count <= skid_count - 2'd1;
      end
    end else if (~out_free & arrive) begin
      skid[skid_count[0]] <= arrival;
      skid_count          <= skid_count + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Output register and core reset sequence
  // --------------------------------------------------------------------------

  // A core reset lets the beat in hand finish, drops every unread word, and
  // sends one status word flagged core reset before the stream stops. A core
  // reset that begins while that word is still due or waiting sends one more,
  // and so does one that begins in the cycle after it is taken.
  logic core_rst_seen;
  logic core_rst_again;
  logic core_rst_rise;

  assign core_rst_rise = core_rst_mac & ~core_rst_seen;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      rstate         <= R_HOLD;
      dout_tvalid    <= 1'b0;
      dout_tdata     <= 32'h0;
      dout_tuser     <= 1'b0;
      core_rst_seen  <= 1'b1;
      core_rst_again <= 1'b0;
    end else begin
      core_rst_seen <= core_rst_mac;
      if (core_rst_rise & ((rstate == R_FLUSH) | (rstate == R_SEND))) begin
        core_rst_again <= 1'b1;
      end

      case (rstate)
        R_RUN: begin
          if (core_rst_mac) begin
            rstate <= R_FLUSH;
            if (pop) begin
              dout_tvalid <= 1'b0;
            end
          end else if (out_free) begin
            if (skid_count != 2'd0) begin
              dout_tvalid <= 1'b1;
              dout_tdata  <= skid[0][31:0];
              dout_tuser  <= skid[0][32];
            end else if (arrive) begin
              dout_tvalid <= 1'b1;
              dout_tdata  <= arrival[31:0];
              dout_tuser  <= arrival[32];
            end else begin
              dout_tvalid <= 1'b0;
            end
          end
        end

        R_FLUSH: begin
          if (out_free) begin
            rstate      <= R_SEND;
            dout_tvalid <= 1'b1;
            dout_tdata  <= CORE_RESET_WORD;
            dout_tuser  <= 1'b1;
          end
        end

        R_SEND: begin
          if (pop & (core_rst_again | core_rst_rise)) begin
            core_rst_again <= 1'b0;
          end else if (pop) begin
            rstate      <= R_HOLD;
            dout_tvalid <= 1'b0;
          end
        end

        default: begin
          if (core_rst_rise) begin
            rstate <= R_FLUSH;
          end else if (~core_rst_mac) begin
            rstate <= R_RUN;
          end
        end
      endcase
    end
  end

  assign dout_tlast = dout_tuser;

endmodule
