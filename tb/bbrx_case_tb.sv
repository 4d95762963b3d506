// ============================================================================
// bbrx_case_tb.sv : BBRX testbench for cases outside the main bench
// ============================================================================

`timescale 1ns/1ps

module bbrx_case_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real MAC_PERIOD_NS  = 10.0;
  localparam int  RESET_CYCLES   = 16;
  localparam int  SETTLE_CYCLES  = 20;
  localparam int  CFG_RETURN_MAX = 40;
  localparam int  DRAIN_QUIET    = 1500;
  localparam int  DRAIN_LIMIT    = 40000;
  localparam int  FRAME_FLUSH    = 600;
  localparam int  PHASE_CYCLES   = 125;

  localparam logic [31:0] CORE_RESET_WORD = 32'h0008_0000;

  localparam int SC_NONE       = 0;
  localparam int SC_COREWORD   = 1;
  localparam int SC_WORD_SWEEP = 2;
  localparam int SC_WORD_MAC   = 3;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  real         period_ns   = 7.52;
  real         mac_offset  = 1.97;
  logic        clk_core    = 1'b0;
  logic        clk_mac     = 1'b0;
  logic        rst_core_n  = 1'b0;
  logic        rst_mac_n   = 1'b0;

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

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The default offset keeps every clk_mac edge, and the drive points 0.5 ns
  // and 1 ns after it, at least 10 ps clear of the clk_core edges
  initial begin
    void'($value$plusargs("mac_offset_ns=%f", mac_offset));
    #(mac_offset);
    forever begin
      #(MAC_PERIOD_NS / 2.0);
      clk_mac = ~clk_mac;
    end
  end

  // ==========================================================================
  // Checkers
  // ==========================================================================

  bit checks_on = 1'b0;

  frame_tally u_tally ();

  axis_check #(.NAME("dout"), .WIDTH(32)) u_dout_check (
    .clk    (clk_mac),
    .rst_n  (rst_mac_n),
    .enable (checks_on),
    .valid  (dout_tvalid),
    .ready  (dout_tready),
    .data   (dout_tdata),
    .last   (dout_tlast),
    .user   (dout_tuser)
  );

  axis_check #(.NAME("cfg"), .WIDTH(32)) u_cfg_check (
    .clk    (clk_mac),
    .rst_n  (rst_mac_n),
    .enable (checks_on),
    .valid  (cfg_tvalid),
    .ready  (cfg_tready),
    .data   (cfg_tdata),
    .last   (cfg_tlast),
    .user   (1'b0)
  );

  // ==========================================================================
  // Errors and the end of a run
  // ==========================================================================

  int      errors      = 0;
  string   first_error = "";
  realtime first_time  = 0.0;
  string   test_name   = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
      first_time = $realtime;
    end
    if (errors <= 10) begin
      $display("ERROR %s at %0t", message, $time);
    end
  endfunction

  // The verdict gives the earliest error of any checker
  task automatic end_run();
    string   reason;
    realtime time_of;

    reason = first_error;
    time_of = first_time;
    if (u_tally.errors > 0 && (reason == "" || u_tally.first_time < time_of)) begin
      reason = u_tally.first_error;
      time_of = u_tally.first_time;
    end
    if (u_dout_check.errors > 0 && (reason == "" || u_dout_check.first_time < time_of)) begin
      reason = u_dout_check.first_error;
      time_of = u_dout_check.first_time;
    end
    if (u_cfg_check.errors > 0 && (reason == "" || u_cfg_check.first_time < time_of)) begin
      reason = u_cfg_check.first_error;
    end
    $display("COUNTS test=%s dout_beats=%0d cfg_beats=%0d errors=%0d", test_name, u_dout_check.beats,
             u_cfg_check.beats, errors + u_tally.errors + u_dout_check.errors + u_cfg_check.errors);
    if (reason == "") begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", reason);
    end
    $finish;
  endtask

  // ==========================================================================
  // Cycle count
  // ==========================================================================

  longint  core_total = 0;
  longint  case_base  = 0;
  longint  deadline   = 0;
  realtime core_edge  = 0.0;
  realtime case_edge  = 0.0;

  always @(posedge clk_core) begin
    core_total <= core_total + 1;
    core_edge = $realtime;
  end

  // Cycle of the sample word now on the bus, counted from the first line of
  // the case
  function automatic longint rel_cycle();
    return core_total - case_base;
  endfunction

  // Cycle that holds a later time, from the clk_core edge last seen
  function automatic longint cycle_at(realtime when);
    return rel_cycle() + longint'($floor((when - core_edge) / period_ns));
  endfunction

  initial begin
    forever begin
      #(100000.0);
      if (deadline > 0 && core_total > deadline) begin
        fail($sformatf("watchdog: case %s still running at cycle %0d", u_tally.case_name, rel_cycle()));
        end_run();
      end
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  // A case's packet gives the cycle of its last beat, and the bench starts
  // it three clk_mac edges ahead
  typedef struct {
    longint      cycle;
    logic [95:0] words;
  } packet_t;

  longint  meta [string];
  string   meta_text [string];
  packet_t case_packets [$];

  function automatic bit skip_line(string line);
    int i;
    i = 0;
    while (i < line.len() && (line[i] == " " || line[i] == "\t")) begin
      i++;
    end
    return i >= line.len() || line[i] == "#" || line[i] == "\n" || line[i] == "\r";
  endfunction

  task automatic load_meta(string name);
    int     fd;
    string  line;
    string  key;
    string  text;
    longint first;
    longint second;

    meta.delete();
    meta_text.delete();
    fd = $fopen({"tests/cases/", name, ".meta"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: cannot read tests/cases/%s.meta", name, name));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (skip_line(line) || $sscanf(line, "%s %s", key, text) != 2) begin
        continue;
      end
      meta_text[key] = text;
      if ($sscanf(line, "%s %d %d", key, first, second) == 3) begin
        meta[{key, "_first"}] = first;
        meta[{key, "_second"}] = second;
      end
      if ((text[0] >= "0" && text[0] <= "9") || text[0] == "-") begin
        meta[key] = text.atoi();
      end
    end
    $fclose(fd);
  endtask

  // A case without a .cfg file runs with the reset configuration
  task automatic load_cfg(string name);
    int          fd;
    string       line;
    longint      cycle;
    logic [31:0] w0;
    logic [31:0] w1;
    logic [31:0] w2;
    packet_t     packet;

    case_packets.delete();
    fd = $fopen({"tests/cases/", name, ".cfg"}, "r");
    if (fd == 0) begin
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (skip_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%d %h %h %h", cycle, w0, w1, w2) != 4) begin
        fail($sformatf("case %s: bad line in .cfg: %s", name, line));
        break;
      end
      packet.cycle = cycle;
      packet.words = {w2, w1, w0};
      case_packets.push_back(packet);
    end
    $fclose(fd);
  endtask

  function automatic longint meta_value(string key, longint fallback);
    return meta.exists(key) ? meta[key] : fallback;
  endfunction

  // Cycle after the frame's last chip on the bus
  function automatic longint frame_end(int frame);
    return meta_value($sformatf("frame%0d_end", frame), 0);
  endfunction

  // ==========================================================================
  // Sample bus
  // ==========================================================================

  task automatic play_samples(string name);
    int          fd;
    string       line;
    int          repeat_count;
    int          valid;
    int          cs;
    logic [95:0] word;

    fd = $fopen({"tests/cases/", name, ".smp"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: cannot read tests/cases/%s.smp", name, name));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (skip_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%d %d %d %h", repeat_count, valid, cs, word) != 4) begin
        fail($sformatf("case %s: bad line in .smp: %s", name, line));
        break;
      end
      for (int i = 0; i < repeat_count; i++) begin
        smp_valid = valid[0];
        smp_cs    = cs[0];
        smp_data  = word;
        @(posedge clk_core);
        #1;
      end
    end
    $fclose(fd);
    smp_valid = 1'b0;
    smp_cs    = 1'b0;
    smp_data  = '0;
  endtask

  // ==========================================================================
  // MAC side: sampling and handshakes
  // ==========================================================================

  // Outputs are sampled at the falling edge, so the rising edge that follows
  // moves a word exactly when the sampled valid and ready are both high
  logic        s_dout_valid = 1'b0;
  logic [31:0] s_dout_data  = '0;
  logic        s_dout_last  = 1'b0;
  logic        s_dout_user  = 1'b0;
  logic        s_cfg_ready  = 1'b0;

  bit          case_active      = 1'b0;
  longint      dout_words       = 0;
  longint      mac_edges        = 0;
  logic        s_core_rst       = 1'b0;
  logic        s_core_rst_last  = 1'b0;
  longint      delivered_edge [$];
  bit          reset_word_seen  = 1'b0;
  int          core_low_samples = 0;
  bit          after_release    = 1'b0;
  logic [33:0] delivered [$];

  // First clk_mac edge that samples each core reset on the MAC side, with
  // the word on the bus at that edge
  typedef struct {
    longint      edge_index;
    logic        valid;
    logic [32:0] word;
  } reset_seen_t;

  reset_seen_t core_seen [$];

  // Core reset as the MAC side sees it, from the ports alone, so that the
  // bench also builds on a flattened netlist: the core's reset synchronizer
  // (asserted with rst_core_n, released at the second clk_core edge) and two
  // clk_mac flops, which the MAC's own reset clears
  logic [1:0]  core_sync = 2'b00;
  logic [1:0]  mac_sync  = 2'b00;
  logic [1:0]  core_up   = 2'b00;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_sync <= 2'b00;
    end else begin
      core_sync <= {core_sync[0], 1'b1};
    end
  end

  always @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      mac_sync <= 2'b00;
    end else begin
      mac_sync <= {mac_sync[0], 1'b1};
    end
  end

  always @(posedge clk_mac or negedge mac_sync[1]) begin
    if (!mac_sync[1]) begin
      core_up <= 2'b00;
    end else begin
      core_up <= {core_up[0], core_sync[1]};
    end
  end

  packet_t     cfg_queue [$];
  packet_t     cfg_current;
  int          cfg_beat    = -1;
  int          cfg_stall   = -1;

  always @(negedge clk_mac) begin
    s_dout_valid = dout_tvalid;
    s_dout_data  = dout_tdata;
    s_dout_last  = dout_tlast;
    s_dout_user  = dout_tuser;
    s_cfg_ready  = cfg_tready;

    // The sweep counts its offsets from the edge at which the synchronized
    // core reset is first high
    s_core_rst_last = s_core_rst;
    s_core_rst      = ~core_up[1];

    if (checks_on) begin
      if (!test_mode && scan_out !== 8'h00) begin
        fail($sformatf("scan_out is %h in functional mode", scan_out));
      end
      if ($isunknown(cfg_tready) && rst_mac_n) begin
        fail("cfg_tready unknown");
      end

      // Core reset as seen from the MAC side, through two synchronizer flops
      // and one register
      core_low_samples = rst_core_n ? 0 : core_low_samples + 1;
      if (core_low_samples >= 4 && cfg_tready !== 1'b0) begin
        fail("cfg_tready high during the core reset");
      end
      // A core reset that began while the first word was due or waiting owes
      // one more core-reset word, which the tally counts
      if (!rst_core_n && reset_word_seen && dout_tvalid !== 1'b0
          && !(dout_tuser === 1'b1 && dout_tdata === CORE_RESET_WORD)) begin
        fail("dout_tvalid high after the core-reset word while the core is in reset");
      end
      if (after_release && cfg_tready !== 1'b0) begin
        fail("cfg_tready high in the first cycle after a reset");
      end
      after_release = 1'b0;

      // A copied set must be acknowledged
      if (cfg_stall >= 0) begin
        if (cfg_tready === 1'b1) begin
          cfg_stall = -1;
        end else if (rst_core_n && rst_mac_n) begin
          cfg_stall++;
          if (cfg_stall == CFG_RETURN_MAX) begin
            fail($sformatf("cfg_tready still low %0d cycles after a packet at cycle %0d",
                           CFG_RETURN_MAX, rel_cycle()));
          end
        end
      end
    end
  end

  always @(posedge clk_mac) begin
    mac_edges++;
    if (case_active && rst_mac_n && s_core_rst && !s_core_rst_last) begin
      core_seen.push_back('{mac_edges, s_dout_valid, {s_dout_user, s_dout_data}});
    end
    if (rst_mac_n && s_dout_valid && dout_tready) begin
      dout_words++;
      if (!case_active) begin
        fail($sformatf("word %08h outside a case", s_dout_data));
      end else begin
        u_tally.word(s_dout_data, s_dout_last, s_dout_user, rel_cycle());
        delivered.push_back({s_dout_user, s_dout_last, s_dout_data});
        delivered_edge.push_back(mac_edges);
      end
      if (s_dout_user && s_dout_data[19] && !rst_core_n) begin
        reset_word_seen = 1'b1;
      end
    end
    if (!rst_core_n) begin
      cfg_stall = -1;
    end

    if (rst_mac_n && cfg_tvalid && s_cfg_ready) begin
      if (cfg_beat == 2) begin
        if (rel_cycle() != cfg_current.cycle) begin
          fail($sformatf("case %s: packet's last beat in cycle %0d, the case gives %0d",
                         u_tally.case_name, rel_cycle(), cfg_current.cycle));
        end
        cfg_beat = -1;
        cfg_stall = 0;
      end else begin
        cfg_beat++;
      end
    end

    #1;
    if (!rst_mac_n) begin
      cfg_beat = -1;
      cfg_stall = -1;
    end else if (cfg_beat < 0 && cfg_queue.size() > 0
                 && cycle_at($realtime - 1.0 + 3.0 * MAC_PERIOD_NS) >= cfg_queue[0].cycle) begin
      cfg_current = cfg_queue.pop_front();
      cfg_beat = 0;
    end
    cfg_tvalid = cfg_beat >= 0;
    cfg_tdata  = cfg_beat >= 0 ? cfg_current.words[32 * cfg_beat +: 32] : 32'h0;
    cfg_tlast  = cfg_beat == 2;
  end

  always @(posedge rst_core_n) begin
    reset_word_seen = 1'b0;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic wait_core(longint cycle);
    while (rel_cycle() < cycle) begin
      @(posedge clk_core);
    end
    #1;
  endtask

  task automatic set_ready(logic value);
    @(posedge clk_mac);
    #1;
    dout_tready = value;
  endtask

  // The case gives each core reset as "core_resetN ASSERT RELEASE" in cycles.
  // The pin moves half a nanosecond after the clk_mac edge in those cycles,
  // so that the model restarts the receiver in the same cycle as the core.
  task automatic core_reset_at(int index, bit word_due = 1'b1);
    longint assert_cycle;
    longint release_cycle;

    assert_cycle  = meta_value($sformatf("core_reset%0d_first", index), -1);
    release_cycle = meta_value($sformatf("core_reset%0d_second", index), -1);
    if (assert_cycle < 0 || release_cycle < 0) begin
      fail($sformatf("case %s: no core reset %0d in the case", u_tally.case_name, index));
      return;
    end
    wait_core(assert_cycle - 2);
    do begin
      @(posedge clk_mac);
    end while (rel_cycle() < assert_cycle);
    #0.5;
    if (rel_cycle() != assert_cycle) begin
      fail($sformatf("case %s: core reset %0d asserted in cycle %0d, the case gives %0d",
                     u_tally.case_name, index, rel_cycle(), assert_cycle));
    end
    rst_core_n = 1'b0;
    if (word_due) begin
      u_tally.expect_core_reset();
    end
    repeat (RESET_CYCLES) begin
      @(posedge clk_mac);
    end
    #0.5;
    if (rel_cycle() != release_cycle) begin
      fail($sformatf("case %s: core reset %0d released in cycle %0d, the case gives %0d",
                     u_tally.case_name, index, rel_cycle(), release_cycle));
    end
    rst_core_n = 1'b1;
    after_release = 1'b1;
  endtask

  // A MAC reset alone, given as "mac_reset ASSERT RELEASE" and moved like a
  // core reset
  task automatic mac_reset_at();
    longint assert_cycle;
    longint release_cycle;

    assert_cycle  = meta_value("mac_reset_first", -1);
    release_cycle = meta_value("mac_reset_second", -1);
    if (assert_cycle < 0 || release_cycle < 0) begin
      fail($sformatf("case %s: no MAC reset in the case", u_tally.case_name));
      return;
    end
    wait_core(assert_cycle - 2);
    do begin
      @(posedge clk_mac);
    end while (rel_cycle() < assert_cycle);
    #0.5;
    if (rel_cycle() != assert_cycle) begin
      fail($sformatf("case %s: MAC reset asserted in cycle %0d, the case gives %0d",
                     u_tally.case_name, rel_cycle(), assert_cycle));
    end
    rst_mac_n = 1'b0;
    u_tally.mac_reset(rel_cycle());
    repeat (RESET_CYCLES) begin
      @(posedge clk_mac);
    end
    #0.5;
    if (rel_cycle() != release_cycle) begin
      fail($sformatf("case %s: MAC reset released in cycle %0d, the case gives %0d",
                     u_tally.case_name, rel_cycle(), release_cycle));
    end
    rst_mac_n = 1'b1;
    after_release = 1'b1;
  endtask

  // Core-reset word waiting on dout, checked half a cycle ahead of an edge
  task automatic check_word_waiting(string point);
    @(negedge clk_mac);
    if (!(s_dout_valid && s_dout_data == CORE_RESET_WORD && s_dout_user && s_dout_last)) begin
      fail($sformatf("case %s: no core-reset word waiting on dout before %s (tvalid %0d, tdata %08h)",
                     u_tally.case_name, point, s_dout_valid, s_dout_data));
    end
  endtask

  // ==========================================================================
  // Case runner
  // ==========================================================================

  task automatic drain();
    longint limit;
    longint words_seen;
    int     quiet;

    limit = rel_cycle() + DRAIN_LIMIT;
    quiet = 0;
    words_seen = dout_words;
    while (quiet < DRAIN_QUIET && rel_cycle() < limit) begin
      @(posedge clk_core);
      if (s_dout_valid || dout_words != words_seen) begin
        quiet = 0;
        words_seen = dout_words;
      end else begin
        quiet++;
      end
      if (u_tally.strict && u_tally.next_word >= u_tally.exp_data.size() && quiet >= 300) begin
        break;
      end
    end
  endtask

  task automatic check_phase(string name);
    realtime expected;
    realtime offset;

    if (!meta_text.exists("mac_edge_ns")) begin
      return;
    end
    expected = meta_text["mac_edge_ns"].atoreal();
    @(posedge clk_mac);
    offset = $realtime - case_edge;
    offset = offset - MAC_PERIOD_NS * $floor(offset / MAC_PERIOD_NS);
    if (offset < expected - 0.001 || offset > expected + 0.001) begin
      fail($sformatf("case %s: clk_mac edges %0.3f ns after the case's first clk_core edge, modulo the clk_mac period, the case assumes %0.3f ns",
                     name, offset, expected));
    end
  endtask

  task automatic run_case(string name, bit strict, int scenario);
    longint cycles;

    load_meta(name);
    u_tally.load(name, strict);
    u_tally.capture = meta_value("capture", 0) != 0;
    delivered.delete();
    delivered_edge.delete();
    core_seen.delete();

    // Both clocks repeat their phase every PHASE_CYCLES cycles, so a case
    // that starts at such a cycle finds its clk_mac edges where the case
    // generator placed them
    @(posedge clk_core);
    #1;
    while (core_total % PHASE_CYCLES != 0) begin
      @(posedge clk_core);
      #1;
    end
    case_base = core_total;
    case_edge = core_edge;
    cycles = meta_value("cycles", 2000000);
    deadline = core_total + cycles + DRAIN_LIMIT + 5000;
    load_cfg(name);
    foreach (case_packets[i]) begin
      cfg_queue.push_back(case_packets[i]);
    end
    case_active = 1'b1;
    $display("CASE %s: %0d cycles, %0d model frames, %0d words, %0d packets", name, cycles,
             u_tally.frame_head.size(), u_tally.exp_data.size(), case_packets.size());

    fork
      check_phase(name);
      play_samples(name);
      case (scenario)
        SC_COREWORD:   scenario_coreword();
        SC_WORD_SWEEP: scenario_word_sweep();
        SC_WORD_MAC:   scenario_word_mac();
        default: ;
      endcase
    join
    drain();
    u_tally.finish();
    case_active = 1'b0;

    $display("CASE %s: frames=%0d words=%0d status_checked=%0d overflow=%0d dropped=%0d core_reset_words=%0d spurious=%0d cycles=%0d",
             name, u_tally.frames, u_tally.words, u_tally.status_words, u_tally.overflow_frames,
             u_tally.dropped_sum, u_tally.core_reset_words, u_tally.spurious_frames, rel_cycle());
  endtask

  // ==========================================================================
  // Scenario: core resets while the core-reset word waits
  // ==========================================================================

  // dout_tready is low from the start of the case over every reset, so the
  // first core-reset word waits on the bus while each frame is decoded into
  // the buffer behind it. The case's "ready_low 0 LAST" raises ready in
  // cycle LAST, after the core has left the last reset. Every reset after
  // the first begins while that word waits, and together they owe exactly
  // one more core-reset word.
  task automatic scenario_coreword();
    int     resets;
    longint next_reset;
    longint ready_cycle;

    dout_tready = 1'b0;
    resets = int'(meta_value("core_resets", 0));
    ready_cycle = meta_value("ready_low_second", -1);
    if (resets < 2) begin
      fail($sformatf("case %s: the case gives %0d core resets, the scenario needs 2 or more",
                     u_tally.case_name, resets));
      return;
    end
    if (ready_cycle <= meta_value($sformatf("core_reset%0d_second", resets - 1), 0)) begin
      fail($sformatf("case %s: ready_low ends in cycle %0d, not after the last core reset",
                     u_tally.case_name, ready_cycle));
      return;
    end
    for (int index = 1; index < resets; index++) begin
      next_reset = meta_value($sformatf("core_reset%0d_first", index), -1);
      if (next_reset < 0) begin
        fail($sformatf("case %s: no core reset %0d in the case", u_tally.case_name, index));
        return;
      end
      if (frame_end(index - 1) + FRAME_FLUSH > next_reset) begin
        fail($sformatf("case %s: frame %0d ends in cycle %0d, too late to be in the buffer by core reset %0d in cycle %0d",
                       u_tally.case_name, index - 1, frame_end(index - 1), index, next_reset));
        return;
      end
    end

    core_reset_at(0);
    for (int index = 1; index < resets; index++) begin
      wait_core(meta_value($sformatf("core_reset%0d_first", index), 0) - 4);
      check_word_waiting($sformatf("core reset %0d", index));
      core_reset_at(index, index == 1);
    end
    wait_core(ready_cycle);
    set_ready(1'b1);
    $display("COREWORD %0d core resets, the last in cycle %0d, dout_tready high from cycle %0d",
             resets, meta_value($sformatf("core_reset%0d_first", resets - 1), 0), rel_cycle());
  endtask

  // The stream must be exactly two core-reset words and the last frame of
  // the .exp. The frames between the resets are discarded by the next reset.
  task automatic check_coreword();
    int          last;
    logic [33:0] expected [$];

    last = u_tally.frame_head.size() - 1;
    if (last < 0 || u_tally.exp_status(last)[19]) begin
      fail($sformatf("case %s: the .exp ends in no frame", u_tally.case_name));
      return;
    end
    repeat (2) begin
      expected.push_back({2'b11, CORE_RESET_WORD});
    end
    for (int k = 0; k < u_tally.frame_size[last]; k++) begin
      expected.push_back({u_tally.exp_user[u_tally.frame_head[last] + k], u_tally.exp_last[u_tally.frame_head[last] + k],
                          u_tally.exp_data[u_tally.frame_head[last] + k]});
    end
    for (int k = 0; k < expected.size() && k < delivered.size(); k++) begin
      if (delivered[k] !== expected[k]) begin
        fail($sformatf("case %s word %0d: expected %08h tuser %0d tlast %0d, got %08h tuser %0d tlast %0d",
                       u_tally.case_name, k, expected[k][31:0], expected[k][33], expected[k][32],
                       delivered[k][31:0], delivered[k][33], delivered[k][32]));
        return;
      end
    end
    if (delivered.size() != expected.size()) begin
      fail($sformatf("case %s: %0d words delivered, expected %0d (two core-reset words and %0d of the last frame)",
                     u_tally.case_name, delivered.size(), expected.size(), u_tally.frame_size[last]));
    end
  endtask

  // ==========================================================================
  // Scenario: ready sweep around the second core reset
  // ==========================================================================

  localparam int SWEEP_EARLIEST = -15;
  localparam int SWEEP_LATEST   = 12;

  longint segment_edge [$];

  // The case repeats the coreword scenario in segments, one for each
  // "segmentN_offset D". Segment N has core resets 2N and 2N+1 and frames 2N
  // (between the resets) and 2N+1 (after the second). dout_tready is low from
  // the segment's start and rises so that the first core-reset word is taken
  // D clk_mac edges after the first edge that samples the second reset on the
  // MAC side. It falls again once the last frame has been delivered.
  task automatic scenario_word_sweep();
    int     segments;
    int     offset;
    longint second_assert;

    dout_tready = 1'b0;
    segment_edge.delete();
    segments = int'(meta_value("segments", 0));
    if (segments < 1 || meta_value("core_resets", 0) != 2 * segments) begin
      fail($sformatf("case %s: %0d segments and %0d core resets, the scenario needs two resets a segment",
                     u_tally.case_name, segments, meta_value("core_resets", 0)));
      return;
    end
    for (int segment = 0; segment < segments; segment++) begin
      offset = int'(meta_value($sformatf("segment%0d_offset", segment), SWEEP_LATEST + 1));
      if (offset < SWEEP_EARLIEST || offset > SWEEP_LATEST) begin
        fail($sformatf("case %s: segment %0d offset %0d outside %0d .. %0d", u_tally.case_name, segment, offset,
                       SWEEP_EARLIEST, SWEEP_LATEST));
        return;
      end
      if (frame_end(2 * segment) + FRAME_FLUSH > meta_value($sformatf("core_reset%0d_first", 2 * segment + 1), 0)
          || (segment > 0 && frame_end(2 * segment - 1) + FRAME_FLUSH
                             > meta_value($sformatf("core_reset%0d_first", 2 * segment), 0))) begin
        fail($sformatf("case %s: segment %0d leaves a frame too little time before a core reset",
                       u_tally.case_name, segment));
        return;
      end
    end

    for (int segment = 0; segment < segments; segment++) begin
      offset = int'(meta_value($sformatf("segment%0d_offset", segment), 0));
      second_assert = meta_value($sformatf("core_reset%0d_first", 2 * segment + 1), 0);
      if (segment > 0) begin
        wait_core(frame_end(2 * segment - 1) + FRAME_FLUSH);
        set_ready(1'b0);
      end
      segment_edge.push_back(mac_edges);
      core_reset_at(2 * segment);
      wait_core(second_assert - 24);
      check_word_waiting($sformatf("core reset %0d", 2 * segment + 1));
      fork
        core_reset_at(2 * segment + 1);
        ready_at_offset(second_assert, offset);
      join
    end
  endtask

  // The core reset moves its pin after the first clk_mac edge in its cycle
  // (E0). Its first edge on the MAC side is E0 + 3, after the two flops of
  // the synchronizer, so the word is taken at E0 + 3 + offset and dout_tready
  // rises after the edge before.
  task automatic ready_at_offset(longint assert_cycle, int offset);
    realtime cycle_start;
    int      ahead;

    @(posedge clk_mac);
    cycle_start = case_edge + real'(assert_cycle) * period_ns;
    ahead = int'($ceil((cycle_start - $realtime) / MAC_PERIOD_NS));
    if (ahead + 2 + offset < 0) begin
      fail($sformatf("case %s: offset %0d comes too late to be set", u_tally.case_name, offset));
      return;
    end
    repeat (ahead + 2 + offset) begin
      @(posedge clk_mac);
    end
    #1;
    dout_tready = 1'b1;
  endtask

  function automatic string sweep_path(int offset);
    if (offset > 0) begin
      return "first word waiting (R_SEND)";
    end else if (offset == 0) begin
      return "first word taken in that edge";
    end else if (offset == -1) begin
      return "first word taken the edge before (R_HOLD)";
    end
    return "back in R_RUN";
  endfunction

  // Each segment must deliver the first core-reset word, at most a head of
  // the frame between the resets, one more core-reset word and the last
  // frame whole. A word of the head that is taken at or after the edge that
  // sees the second reset must be the beat that was on the bus at that edge.
  task automatic check_word_sweep();
    int          segments;
    int          offset;
    int          between;
    int          last;
    int          first_word;
    int          stop;
    int          position;
    int          head;
    int          late;
    longint      seen;
    longint      second_edge;
    string       problem;
    string       failing;
    reset_seen_t hand;

    segments = int'(meta_value("segments", 0));
    failing = "";
    if (segment_edge.size() != segments || core_seen.size() != 2 * segments
        || u_tally.frame_head.size() != 2 * segments) begin
      fail($sformatf("case %s: %0d segments run, %0d core resets seen on the MAC side, %0d model frames, expected %0d, %0d and %0d",
                     u_tally.case_name, segment_edge.size(), core_seen.size(), u_tally.frame_head.size(),
                     segments, 2 * segments, 2 * segments));
      return;
    end
    first_word = 0;
    for (int segment = 0; segment < segments; segment++) begin
      offset = int'(meta_value($sformatf("segment%0d_offset", segment), 0));
      between = 2 * segment;
      last = 2 * segment + 1;
      hand = core_seen[2 * segment + 1];
      seen = hand.edge_index;
      stop = first_word;
      while (stop < delivered.size()
             && (segment + 1 >= segments || delivered_edge[stop] < segment_edge[segment + 1])) begin
        stop++;
      end
      problem = "";
      position = first_word;
      head = 0;
      late = 0;
      second_edge = -1;

      // First core-reset word, taken at the offset
      if (position >= stop || delivered[position] !== {2'b11, CORE_RESET_WORD}) begin
        problem = "no first core-reset word";
      end else if (delivered_edge[position] - seen != offset) begin
        problem = $sformatf("first word taken %0d edges from the reset, the segment asks %0d",
                            delivered_edge[position] - seen, offset);
      end else begin
        position++;
      end

      // Head of the frame between the resets
      while (problem == "" && position < stop && !delivered[position][33]) begin
        if (head == 0 && delivered[position][31:0] === u_tally.exp_data[u_tally.frame_head[last]]) begin
          problem = $sformatf("no second core-reset word, the last frame %0d follows the first", last);
        end else if (head >= u_tally.frame_size[between] - 1
                     || delivered[position][31:0] !== u_tally.exp_data[u_tally.frame_head[between] + head]) begin
          problem = $sformatf("word %08h after the first core-reset word is not word %0d of frame %0d",
                              delivered[position][31:0], head, between);
        end else if (delivered_edge[position] >= seen) begin
          late++;
          if (late > 1 || !hand.valid || hand.word !== {1'b0, delivered[position][31:0]}) begin
            problem = $sformatf("word %0d of frame %0d taken %0d edges after the reset was seen, not the beat in hand",
                                head, between, delivered_edge[position] - seen);
          end
        end
        head++;
        position++;
      end

      // Second core-reset word, then the last frame whole
      if (problem == "" && position < stop && delivered[position][31:0] === u_tally.exp_status(between)) begin
        problem = $sformatf("the whole frame %0d between the resets delivered", between);
      end else if (problem == "" && (position >= stop || delivered[position] !== {2'b11, CORE_RESET_WORD})) begin
        problem = "no second core-reset word";
      end else if (problem == "") begin
        second_edge = delivered_edge[position];
        position++;
        for (int k = 0; k < u_tally.frame_size[last] && problem == ""; k++) begin
          if (position + k >= stop
              || delivered[position + k] !== {u_tally.exp_user[u_tally.frame_head[last] + k],
                                              u_tally.exp_last[u_tally.frame_head[last] + k],
                                              u_tally.exp_data[u_tally.frame_head[last] + k]}) begin
            problem = $sformatf("word %0d of the last frame %0d missing or wrong", k, last);
          end
        end
        if (problem == "" && position + u_tally.frame_size[last] != stop) begin
          problem = $sformatf("%0d words after the last frame", stop - position - u_tally.frame_size[last]);
        end
      end

      if (problem == "") begin
        $display("WORD_SWEEP offset %0d: %s; %0d words of frame %0d ahead of it (%0d the beat in hand), second word taken %0d edges after the reset was seen, last frame %0d whole",
                 offset, sweep_path(offset), head, between, late, second_edge - seen, last);
      end else begin
        $display("WORD_SWEEP offset %0d: %s; FAIL %s", offset, sweep_path(offset), problem);
        fail($sformatf("case %s offset %0d: %s", u_tally.case_name, offset, problem));
        failing = {failing, $sformatf(" %0d", offset)};
      end
      first_word = stop;
    end
    if (failing != "") begin
      $display("WORD_SWEEP failing offsets:%s", failing);
    end
  endtask

  // ==========================================================================
  // Scenario: MAC reset after the second core reset
  // ==========================================================================

  // The first core-reset word waits and the second is due when the MAC
  // reset alone comes. dout_tready rises from "ready_low 0 LAST" on, after
  // the MAC release.
  task automatic scenario_word_mac();
    longint ready_cycle;

    dout_tready = 1'b0;
    ready_cycle = meta_value("ready_low_second", -1);
    if (meta_value("core_resets", 0) != 2 || ready_cycle <= meta_value("mac_reset_second", 0)
        || meta_value("mac_reset_first", 0) <= meta_value("core_reset1_second", 0)) begin
      fail($sformatf("case %s: the scenario needs two core resets, then a MAC reset, then ready",
                     u_tally.case_name));
      return;
    end
    core_reset_at(0, 1'b0);
    wait_core(meta_value("core_reset1_first", 0) - 4);
    check_word_waiting("core reset 1");
    core_reset_at(1, 1'b0);
    u_tally.restart();
    wait_core(meta_value("mac_reset_first", 0) - 4);
    check_word_waiting("the MAC reset");
    mac_reset_at();
    wait_core(ready_cycle);
    set_ready(1'b1);
    $display("WORD_MAC MAC reset in cycle %0d, dout_tready high from cycle %0d", meta_value("mac_reset_first", 0),
             rel_cycle());
  endtask

  // The MAC reset drops the waiting and the due core-reset words, so the
  // stream is the last frame of the .exp alone
  task automatic check_word_mac();
    int last;
    int resets_words;

    last = u_tally.frame_head.size() - 1;
    if (last < 0) begin
      fail($sformatf("case %s: the .exp ends in no frame", u_tally.case_name));
      return;
    end
    resets_words = 0;
    foreach (delivered[k]) begin
      if (delivered[k] === {2'b11, CORE_RESET_WORD}) begin
        resets_words++;
      end
    end
    for (int k = 0; k < u_tally.frame_size[last] && k < delivered.size(); k++) begin
      if (delivered[k] !== {u_tally.exp_user[u_tally.frame_head[last] + k], u_tally.exp_last[u_tally.frame_head[last] + k],
                            u_tally.exp_data[u_tally.frame_head[last] + k]}) begin
        fail($sformatf("case %s word %0d: expected %08h of the last frame, got %08h tuser %0d", u_tally.case_name, k,
                       u_tally.exp_data[u_tally.frame_head[last] + k], delivered[k][31:0], delivered[k][33]));
        break;
      end
    end
    if (delivered.size() != u_tally.frame_size[last]) begin
      fail($sformatf("case %s: %0d words delivered, expected the %0d of the last frame alone",
                     u_tally.case_name, delivered.size(), u_tally.frame_size[last]));
    end
    $display("WORD_MAC %0d words delivered, %0d of them core-reset words, last frame %0d has %0d", delivered.size(),
             resets_words, last, u_tally.frame_size[last]);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    $display("RUN test=%s period_ns=%0.3f", test_name, period_ns);

    repeat (SETTLE_CYCLES) begin
      @(posedge clk_mac);
    end
    #0.5;
    rst_core_n = 1'b1;
    rst_mac_n  = 1'b1;
    checks_on  = 1'b1;
    repeat (SETTLE_CYCLES) begin
      @(posedge clk_mac);
    end

    case (test_name)
      "longpre", "flushend", "flushcap", "cutlag", "silence", "pulse", "twopath", "wrap",
      "quiet", "echo4", "burst": begin
        run_case(test_name, 1'b1, SC_NONE);
      end
      "coreword", "coreword3": begin
        run_case(test_name, 1'b0, SC_COREWORD);
        check_coreword();
      end
      "coresweep2": begin
        run_case(test_name, 1'b0, SC_WORD_SWEEP);
        check_word_sweep();
      end
      "coreword_mac": begin
        run_case(test_name, 1'b0, SC_WORD_MAC);
        check_word_mac();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    end_run();
  end

endmodule
