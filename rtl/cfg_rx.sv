// ============================================================================
// cfg_rx.sv : configuration packet parser and staging
// ============================================================================

module cfg_rx (
  input  logic        clk_mac,
  input  logic        mac_rst_n,
  input  logic        core_rst_mac,
  input  logic [31:0] cfg_tdata,
  input  logic        cfg_tvalid,
  output logic        cfg_tready,
  input  logic        cfg_tlast,
  output logic [95:0] stage,
  output logic        cfg_req,
  input  logic        cfg_ack
);

  // --------------------------------------------------------------------------
  // Acknowledge from clk_core
  // --------------------------------------------------------------------------

  logic ack_sync;

  sync_2ff #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_ack_sync (
    .clk   (clk_mac),
    .rst_n (mac_rst_n),
    .d     (cfg_ack),
    .q     (ack_sync)
  );

  // --------------------------------------------------------------------------
  // Packet parser
  // --------------------------------------------------------------------------

  logic [1:0] word_index;
  logic       discard;
  logic       beat;
  logic       good_end;

  assign beat     = cfg_tvalid & cfg_tready;
  assign good_end = beat & ~discard & (word_index == 2'd2) & cfg_tlast;

  // A packet with tlast early is dropped at that beat; one without tlast on
  // its third word is dropped through the next beat with tlast.
  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      word_index <= 2'd0;
      discard    <= 1'b0;
    end else if (beat) begin
      if (discard) begin
        if (cfg_tlast) begin
          discard <= 1'b0;
        end
      end else if (cfg_tlast) begin
        word_index <= 2'd0;
      end else if (word_index == 2'd2) begin
        word_index <= 2'd0;
        discard    <= 1'b1;
      end else begin
        word_index <= word_index + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staging registers
  // --------------------------------------------------------------------------

  // No reset: the words are read only after a request, and cfg_tready holds
  // them still until the core has acknowledged the copy.
  always_ff @(posedge clk_mac) begin
    if (beat & ~discard & (word_index == 2'd0)) begin
      stage[31:0] <= cfg_tdata;
    end
    if (beat & ~discard & (word_index == 2'd1)) begin
      stage[63:32] <= cfg_tdata;
    end
    if (beat & ~discard & (word_index == 2'd2)) begin
      stage[95:64] <= cfg_tdata;
    end
  end

  // --------------------------------------------------------------------------
  // Request toggle and ready
  // --------------------------------------------------------------------------

  logic ready;

  always_ff @(posedge clk_mac or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      cfg_req <= 1'b0;
      ready   <= 1'b0;
    end else if (core_rst_mac) begin
      cfg_req <= 1'b0;
      ready   <= 1'b0;
    end else begin
      if (good_end) begin
        cfg_req <= ~cfg_req;
      end
      ready <= ~good_end & (cfg_req == ack_sync);
    end
  end

  // Straight from its register, so that the port has one clock-to-output
  // path; ready clears in the cycle after the core reset is seen
  assign cfg_tready = ready;

endmodule
