// ============================================================================
// reset_x_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 3.76;
  localparam real MAC_HALF_NS  = 5.0;

  logic        clk_core    = 1'b0;
  logic        clk_mac     = 1'b0;
  logic        rst_core_n  = 1'b1;
  logic        rst_mac_n   = 1'b1;
  logic [95:0] smp_data    = '0;
  logic        smp_valid   = 1'b0;
  logic        smp_cs      = 1'b0;
  logic [31:0] dout_tdata;
  logic        dout_tvalid;
  logic        dout_tready = 1'b1;
  logic        dout_tlast;
  logic        dout_tuser;
  logic [31:0] cfg_tdata   = '0;
  logic        cfg_tvalid  = 1'b0;
  logic        cfg_tready;
  logic        cfg_tlast   = 1'b0;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  logic [7:0]  scan_in     = '0;
  logic [7:0]  scan_out;

  bbrx dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_cs      (smp_cs),
    .clk_mac     (clk_mac),
    .rst_mac_n   (rst_mac_n),
    .dout_tdata  (dout_tdata),
    .dout_tvalid (dout_tvalid),
    .dout_tready (dout_tready),
    .dout_tlast  (dout_tlast),
    .dout_tuser  (dout_tuser),
    .cfg_tdata   (cfg_tdata),
    .cfg_tvalid  (cfg_tvalid),
    .cfg_tready  (cfg_tready),
    .cfg_tlast   (cfg_tlast),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #1.97;
    forever #(MAC_HALF_NS) clk_mac = ~clk_mac;
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  bit checking = 1'b0;
  int unknown  = 0;

  // Icarus mis-evaluates $isunknown on a concatenation, so the XOR reduction
  // is used instead
  task automatic check_outputs(string clock);
    if (checking && (^{dout_tvalid, dout_tlast, dout_tuser, cfg_tready, scan_out}) === 1'bx) begin
      unknown++;
      if (unknown <= 10) begin
        $display("UNKNOWN at %0t (%s): dout_tvalid %b dout_tlast %b dout_tuser %b cfg_tready %b scan_out %b",
                 $time, clock, dout_tvalid, dout_tlast, dout_tuser, cfg_tready, scan_out);
      end
    end
  endtask

  always @(negedge clk_core) begin
    check_outputs("clk_core");
  end

  always @(negedge clk_mac) begin
    check_outputs("clk_mac");
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Gives up after 100 cycles, since an unknown cfg_tready never rises
  task automatic send_word(logic [31:0] data, logic last);
    int cycles;
    @(posedge clk_mac);
    #1;
    cfg_tdata  = data;
    cfg_tlast  = last;
    cfg_tvalid = 1'b1;
    @(posedge clk_mac);
    cycles = 0;
    while (cfg_tready !== 1'b1 && cycles < 100) begin
      @(posedge clk_mac);
      cycles++;
    end
    #1;
    cfg_tvalid = 1'b0;
    cfg_tlast  = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    #50000;
    $display("RESET_X FAIL watchdog");
    $finish;
  end

  initial begin
    // Both resets asserted with an edge, so that every asynchronous clear fires
    #1;
    rst_core_n = 1'b0;
    rst_mac_n  = 1'b0;
    repeat (2) @(posedge clk_mac);
    checking = 1'b1;
    repeat (18) @(posedge clk_mac);
    #0.5;
    rst_core_n = 1'b1;
    rst_mac_n  = 1'b1;

    // Idle, then a configuration packet and noise with the carrier up
    repeat (40) @(posedge clk_mac);
    send_word(32'h1308_0001, 1'b0);
    send_word(32'h000B_5262, 1'b0);
    send_word(32'h0000_1000, 1'b1);
    fork
      begin
        repeat (400) begin
          @(posedge clk_core);
          #1;
          smp_valid = 1'b1;
          smp_cs    = 1'b1;
          smp_data  = {$urandom, $urandom, $urandom};
        end
        smp_valid = 1'b0;
        smp_cs    = 1'b0;
      end
      begin
        repeat (100) begin
          @(posedge clk_mac);
          #1;
          dout_tready = ~dout_tready;
        end
      end
    join

    // Each reset alone, then idle
    @(posedge clk_mac);
    #0.5;
    rst_core_n = 1'b0;
    repeat (16) @(posedge clk_mac);
    #0.5;
    rst_core_n = 1'b1;
    repeat (40) @(posedge clk_mac);
    #0.5;
    rst_mac_n = 1'b0;
    repeat (16) @(posedge clk_mac);
    #0.5;
    rst_mac_n = 1'b1;
    repeat (60) @(posedge clk_mac);

    if (unknown == 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL %0d samples with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
