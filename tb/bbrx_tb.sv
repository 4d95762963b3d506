// ============================================================================
// bbrx_tb.sv : BBRX self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module bbrx_tb;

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
  localparam int  SWEEP_CYCLES   = 14;
  localparam int  LONGEST_WORDS  = 129;
  localparam int  PHASE_CYCLES   = 125;

  localparam logic [95:0] DEFAULT_SET = {32'h0000_01E0, 32'h0008_4243, 32'h1308_0002};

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
  string   test_name   = "workload";

  int      total_frames   = 0;
  int      total_words    = 0;
  int      total_status   = 0;
  int      total_overflow = 0;
  int      total_dropped  = 0;
  int      total_resets   = 0;
  int      total_spurious = 0;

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
    $display("COUNTS test=%s frames=%0d words=%0d status_checked=%0d overflow=%0d dropped=%0d core_reset_words=%0d spurious=%0d dout_beats=%0d cfg_beats=%0d errors=%0d",
             test_name, total_frames, total_words, total_status, total_overflow, total_dropped,
             total_resets, total_spurious, u_dout_check.beats, u_cfg_check.beats,
             errors + u_tally.errors + u_dout_check.errors + u_cfg_check.errors);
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
  // it three clk_mac edges ahead. A packet offered by a scenario has no
  // cycle and starts at once.
  typedef struct {
    longint      cycle;
    bit          timed;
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
      packet.timed = 1'b1;
      packet.words = {w2, w1, w0};
      case_packets.push_back(packet);
    end
    $fclose(fd);
  endtask

  function automatic longint meta_value(string key, longint fallback);
    return meta.exists(key) ? meta[key] : fallback;
  endfunction

  function automatic int meta_frames();
    int count;
    count = 0;
    while (meta.exists($sformatf("frame%0d_start", count))) begin
      count++;
    end
    return count;
  endfunction

  function automatic longint frame_start(int frame);
    return meta_value($sformatf("frame%0d_start", frame), 0);
  endfunction

  function automatic longint frame_sf(int frame);
    return meta_value($sformatf("frame%0d_sf", frame), 16);
  endfunction

  // Cycle after the frame's last chip on the bus
  function automatic longint frame_end(int frame);
    return meta_value($sformatf("frame%0d_end", frame), 0);
  endfunction

  // First cycle of the frame's coded stream
  function automatic longint frame_data(int frame);
    longint length;
    length = meta_value($sformatf("frame%0d_len", frame), 512);
    return frame_end(frame) - (108 + 16 * length) * frame_sf(frame) / 4;
  endfunction

  // Model frame that a sent frame becomes, or -1 when the model loses it
  function automatic int exp_frame(int frame);
    int index;
    index = 0;
    for (int j = 0; j < frame; j++) begin
      if (meta_text[$sformatf("frame%0d_expect", j)] != "lost") begin
        index++;
      end
    end
    return meta_text[$sformatf("frame%0d_expect", frame)] == "lost" ? -1 : index;
  endfunction

  // ==========================================================================
  // Sample bus
  // ==========================================================================

  task automatic play_samples(string name, longint stop_cycle);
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
        if (stop_cycle >= 0 && rel_cycle() >= stop_cycle) begin
          break;
        end
        smp_valid = valid[0];
        smp_cs    = cs[0];
        smp_data  = word;
        @(posedge clk_core);
        #1;
      end
      if (stop_cycle >= 0 && rel_cycle() >= stop_cycle) begin
        break;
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
  bit          reset_word_seen  = 1'b0;
  int          core_low_samples = 0;
  bit          after_release    = 1'b0;

  packet_t     cfg_queue [$];
  packet_t     cfg_current;
  int          cfg_beat    = -1;
  int          cfg_packets = 0;
  int          cfg_stall   = -1;
  logic [95:0] mac_set     = DEFAULT_SET;

  always @(negedge clk_mac) begin
    s_dout_valid = dout_tvalid;
    s_dout_data  = dout_tdata;
    s_dout_last  = dout_tlast;
    s_dout_user  = dout_tuser;
    s_cfg_ready  = cfg_tready;

    if (checks_on) begin
      if (!test_mode && scan_out !== 8'h00) begin
        fail($sformatf("scan_out is %h in functional mode", scan_out));
      end
      if ($isunknown(cfg_tready) && rst_mac_n) begin
        fail("cfg_tready unknown");
      end
      if (!rst_mac_n && (dout_tvalid !== 1'b0 || cfg_tready !== 1'b0)) begin
        fail($sformatf("dout_tvalid %b cfg_tready %b during the MAC reset", dout_tvalid, cfg_tready));
      end

      // Core reset as seen from the MAC side, through two synchronizer flops
      // and one register
      core_low_samples = rst_core_n ? 0 : core_low_samples + 1;
      if (core_low_samples >= 4 && cfg_tready !== 1'b0) begin
        fail("cfg_tready high during the core reset");
      end
      if (!rst_core_n && reset_word_seen && dout_tvalid !== 1'b0) begin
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
    if (rst_mac_n && s_dout_valid && dout_tready) begin
      dout_words++;
      if (!case_active) begin
        fail($sformatf("word %08h outside a case", s_dout_data));
      end else begin
        u_tally.word(s_dout_data, s_dout_last, s_dout_user, rel_cycle());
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
        if (cfg_current.timed && rel_cycle() != cfg_current.cycle) begin
          fail($sformatf("case %s: packet's last beat in cycle %0d, the case gives %0d",
                         u_tally.case_name, rel_cycle(), cfg_current.cycle));
        end
        cfg_beat = -1;
        cfg_packets++;
        cfg_stall = 0;
        mac_set = cfg_current.words;
      end else begin
        cfg_beat++;
      end
    end

    #1;
    if (!rst_mac_n) begin
      cfg_beat = -1;
      cfg_stall = -1;
    end else if (cfg_beat < 0 && cfg_queue.size() > 0
                 && (cfg_queue[0].timed ? cycle_at($realtime - 1.0 + 3.0 * MAC_PERIOD_NS) : rel_cycle())
                    >= cfg_queue[0].cycle) begin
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
  // Helpers for the scenarios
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

  task automatic offer_set(logic [95:0] words);
    packet_t packet;
    packet.cycle = 0;
    packet.timed = 1'b0;
    packet.words = words;
    cfg_queue.push_back(packet);
  endtask

  // Waits until the MAC holds the given number of words of a model frame
  task automatic wait_payload(int frame, int count);
    while (u_tally.next_frame <= frame && !(u_tally.next_frame == frame && u_tally.got.size() >= count)
           && rel_cycle() < frame_end(frame) + DRAIN_QUIET) begin
      @(posedge clk_mac);
    end
    if (u_tally.next_frame != frame || u_tally.got.size() < count) begin
      fail($sformatf("case %s: frame %0d not under way when the scenario should act on it",
                     u_tally.case_name, frame));
    end
    #0.5;
  endtask

  // Waits until the last packet offered has moved, for at most 100 cycles
  task automatic wait_packet(int count);
    int cycles;
    cycles = 0;
    while (cfg_packets < count && cycles < 100) begin
      @(posedge clk_mac);
      cycles++;
    end
    if (cfg_packets < count) begin
      fail($sformatf("case %s: packet not taken within 100 cycles at cycle %0d", u_tally.case_name, rel_cycle()));
    end
  endtask

  // Resets are asserted and released half a nanosecond after a clk_mac edge,
  // ahead of the bench's own drive at one nanosecond
  task automatic assert_resets(bit core, bit mac);
    @(posedge clk_mac);
    #0.5;
    if (mac) begin
      rst_mac_n = 1'b0;
      u_tally.mac_reset(rel_cycle());
      cfg_queue.delete();
    end
    if (core) begin
      rst_core_n = 1'b0;
    end
    if (core && !mac) begin
      u_tally.expect_core_reset();
    end
    if (core && mac) begin
      u_tally.restart();
    end
  endtask

  longint first_cycle_samples = 0;

  task automatic release_resets(bit offer);
    bit core_was_low;

    @(posedge clk_mac);
    #0.5;
    core_was_low = !rst_core_n;
    rst_core_n = 1'b1;
    rst_mac_n  = 1'b1;
    after_release = checks_on;
    if (offer) begin
      offer_set(mac_set);
    end
    if (core_was_low) begin
      @(posedge clk_core);
      if (smp_valid) begin
        first_cycle_samples++;
      end
    end
  endtask

  task automatic pulse_resets(bit core, bit mac, int cycles, bit offer);
    assert_resets(core, mac);
    repeat (cycles - 1) begin
      @(posedge clk_mac);
    end
    release_resets(offer);
  endtask

  // A case may hold dout_tready low over a span of cycles given in its .meta
  // as "ready_low FIRST LAST"
  task automatic hold_ready();
    if (!meta.exists("ready_low_first")) begin
      return;
    end
    wait_core(meta["ready_low_first"]);
    set_ready(1'b0);
    wait_core(meta["ready_low_second"]);
    set_ready(1'b1);
    $display("STALL dout_tready low from cycle %0d to %0d, %0d words delivered before",
             meta["ready_low_first"], meta["ready_low_second"], u_tally.words);
  endtask

  // ==========================================================================
  // Case runner
  // ==========================================================================

  localparam int SC_NONE          = 0;
  localparam int SC_CORE_RESET    = 1;
  localparam int SC_BACKPRESSURE  = 2;
  localparam int SC_RESET_MAC     = 3;
  localparam int SC_RESET_CORE    = 4;
  localparam int SC_CAPTURE_STALL = 5;
  localparam int SC_CORE_SWEEP    = 6;

  int  seed = 1;
  bit  need_recovery = 1'b0;
  int  require_last  = -1;

  task automatic restart_all();
    pulse_resets(1'b1, 1'b1, SETTLE_CYCLES, 1'b0);
    repeat (SETTLE_CYCLES) begin
      @(posedge clk_mac);
    end
  endtask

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

  // A case may give the span of cycles "power_window FIRST LAST" over which
  // power is read, with smp_valid high in every cycle of a sustained stream,
  // or low with smp_cs low and both resets released when idle. The span is
  // printed in ns of simulation time, start inclusive and end exclusive.
  task automatic power_window(string name);
    longint first;
    longint last;
    bit     busy;
    int     wrong;

    if (!meta.exists("power_window_first")) begin
      return;
    end
    first = meta["power_window_first"];
    last  = meta["power_window_second"];
    busy  = meta_value("power_window_valid", 1) != 0;
    wrong = 0;

    // At the falling edge the bus holds the word of the cycle counted
    do begin
      @(negedge clk_core);
    end while (rel_cycle() < first);
    while (rel_cycle() < last) begin
      if (busy ? smp_valid !== 1'b1 : (smp_valid !== 1'b0 || smp_cs !== 1'b0 || !rst_core_n || !rst_mac_n)) begin
        wrong++;
      end
      @(negedge clk_core);
    end
    if (wrong > 0) begin
      fail($sformatf("case %s: %0d cycles of the power window from cycle %0d to %0d are not %s",
                     name, wrong, first, last, busy ? "a sustained stream" : "idle"));
    end
    $display("FIGURE %s_window_start_ns %0.3f", name, case_edge + real'(first) * period_ns);
    $display("FIGURE %s_window_end_ns %0.3f", name, case_edge + real'(last) * period_ns);
  endtask

  task automatic run_case(string name, bit strict, int scenario, int stop_frame);
    longint cycles;
    longint stop_cycle;

    load_meta(name);
    stop_cycle = stop_frame >= 0 && meta_frames() > stop_frame + 1 ? frame_end(stop_frame) + FRAME_FLUSH : -1;
    u_tally.load(name, strict);
    u_tally.capture = meta_value("capture", 0) != 0;
    need_recovery = 1'b0;
    require_last = -1;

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
      power_window(name);
      play_samples(name, stop_cycle);
      case (scenario)
        SC_CORE_RESET:    scenario_core_reset();
        SC_BACKPRESSURE:  scenario_backpressure();
        SC_RESET_MAC:     scenario_reset_mac();
        SC_RESET_CORE:    scenario_reset_core();
        SC_CAPTURE_STALL: scenario_capture_stall();
        SC_CORE_SWEEP:    scenario_core_sweep();
        default:          hold_ready();
      endcase
    join
    drain();
    u_tally.finish();
    if (need_recovery && u_tally.resync) begin
      fail($sformatf("case %s: no model frame delivered after the last reset", name));
    end
    if (require_last >= 0 && u_tally.last_frame < require_last) begin
      fail($sformatf("case %s: last delivered model frame is %0d, expected %0d",
                     name, u_tally.last_frame, require_last));
    end
    case_active = 1'b0;

    $display("CASE %s: frames=%0d words=%0d status_checked=%0d overflow=%0d dropped=%0d core_reset_words=%0d spurious=%0d discarded=%0d cycles=%0d",
             name, u_tally.frames, u_tally.words, u_tally.status_words, u_tally.overflow_frames,
             u_tally.dropped_sum, u_tally.core_reset_words, u_tally.spurious_frames,
             u_tally.discarded_frames, rel_cycle());
    total_frames   += u_tally.frames;
    total_words    += u_tally.words;
    total_status   += u_tally.status_words;
    total_overflow += u_tally.overflow_frames;
    total_dropped  += u_tally.dropped_sum;
    total_resets   += u_tally.core_reset_words;
    total_spurious += u_tally.spurious_frames;
  endtask

  // ==========================================================================
  // Frame choice
  // ==========================================================================

  function automatic bit frames_known();
    return meta_frames() > 0 && exp_frame(meta_frames() - 1) == u_tally.frame_head.size() - 1;
  endfunction

  // The reset and backpressure scenarios act on fixed frames of the traffic
  // case, which the model must deliver one for one
  function automatic bit traffic_ready(int frames);
    if (!frames_known()) begin
      fail($sformatf("case %s: .meta and .exp disagree on the frames", u_tally.case_name));
      return 1'b0;
    end
    if (u_tally.frame_head.size() < frames) begin
      fail($sformatf("case %s: %0d frames, the scenario needs %0d", u_tally.case_name,
                     u_tally.frame_head.size(), frames));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit long_enough(int frame, int words);
    if (u_tally.payload_words(frame) < words) begin
      fail($sformatf("case %s: frame %0d has %0d payload words, the scenario needs %0d",
                     u_tally.case_name, frame, u_tally.payload_words(frame), words));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Scenario: core reset alone in mid-payload, MAC ready
  // ==========================================================================

  localparam int CORE_RESET_FRAME = 1;

  task automatic scenario_core_reset();
    if (!traffic_ready(CORE_RESET_FRAME + 2) || !long_enough(CORE_RESET_FRAME, 32)) begin
      return;
    end
    wait_payload(CORE_RESET_FRAME, u_tally.payload_words(CORE_RESET_FRAME) / 2);
    core_reset_alone();
    $display("CONFIG core reset in frame %0d at cycle %0d", CORE_RESET_FRAME, rel_cycle());
    need_recovery = 1'b1;
    require_last = CORE_RESET_FRAME + 1;
  endtask

  // The MAC sends its set again after the core-reset word, offered in the
  // first cycle after the core leaves reset
  task automatic core_reset_alone();
    assert_resets(1'b1, 1'b0);
    repeat (RESET_CYCLES - 1) begin
      @(posedge clk_mac);
    end
    if (!reset_word_seen) begin
      fail($sformatf("case %s: no core-reset word before the core left reset at cycle %0d",
                     u_tally.case_name, rel_cycle()));
    end
    release_resets(1'b1);
  endtask

  // ==========================================================================
  // Scenario: MAC backpressure over five or more frames
  // ==========================================================================

  localparam int STALL_FRAMES = 5;

  // Ready is low from the start until the fifth frame has been decoded, so
  // the buffer overflows and at least one frame is dropped
  task automatic scenario_backpressure();
    int words;

    if (!traffic_ready(STALL_FRAMES + 1)) begin
      return;
    end
    dout_tready = 1'b0;
    words = 0;
    for (int j = 0; j < STALL_FRAMES; j++) begin
      words += u_tally.frame_size[j];
    end
    if (words < STALL_FRAMES * LONGEST_WORDS) begin
      fail($sformatf("case %s: %0d words in the first %0d frames do not overflow the buffer",
                     u_tally.case_name, words, STALL_FRAMES));
    end
    fork
      check_buffer_size();
    join_none
    wait_core(frame_end(STALL_FRAMES - 1) + FRAME_FLUSH);
    set_ready(1'b1);
    $display("BACKPRESSURE ready low until cycle %0d over frames 0 to %0d (%0d words)",
             rel_cycle(), STALL_FRAMES - 1, words);
    require_last = STALL_FRAMES;
  endtask

  // Words delivered up to the first overflow status give the buffer size.
  // Registers on the read side may hold a few words beyond the 512.
  task automatic check_buffer_size();
    while (u_tally.overflow_frames == 0 && u_tally.next_frame < STALL_FRAMES) begin
      @(posedge clk_mac);
    end
    $display("BACKPRESSURE %0d words held up to the first overflow status", u_tally.words);
    if (u_tally.overflow_frames == 0) begin
      fail($sformatf("case %s: no overflow status while the MAC held off", u_tally.case_name));
    end else if (u_tally.words < 511) begin
      fail($sformatf("case %s: %0d words delivered up to the first overflow, expected a 512-word buffer",
                     u_tally.case_name, u_tally.words));
    end
  endtask

  // ==========================================================================
  // Scenario: MAC backpressure in capture mode
  // ==========================================================================

  // The case holds dout_tready low until one frame overflows and the next is
  // dropped, and every frame after must come through
  task automatic scenario_capture_stall();
    if (!traffic_ready(4)) begin
      return;
    end
    hold_ready();
    require_last = u_tally.frame_head.size() - 1;
  endtask

  task automatic check_capture_stall();
    if (u_tally.overflow_frames != 1 || u_tally.dropped_sum != 1) begin
      fail($sformatf("case %s: %0d overflow frames and %0d dropped, expected one of each",
                     u_tally.case_name, u_tally.overflow_frames, u_tally.dropped_sum));
    end
  endtask

  // ==========================================================================
  // Scenario: MAC resets
  // ==========================================================================

  localparam int MAC_RESET_FRAME = 0;
  localparam int SWEEP_FRAME     = 2;
  localparam int SPAN_FRAME      = 4;

  // Each reset drops the frame whose output it meets, and the frame after
  // carries the count: one, one, then two for the long reset
  task automatic scenario_reset_mac();
    longint release_cycle;
    string  acked;

    if (!traffic_ready(SPAN_FRAME + 3) || !long_enough(MAC_RESET_FRAME, 32)
        || !long_enough(SWEEP_FRAME, 64) || !long_enough(SPAN_FRAME, 32) || !long_enough(SPAN_FRAME + 1, 32)) begin
      return;
    end

    // Mid-payload, with a packet and the ready MAC in the first cycle after
    wait_payload(MAC_RESET_FRAME, u_tally.payload_words(MAC_RESET_FRAME) / 2);
    pulse_resets(1'b0, 1'b1, RESET_CYCLES, 1'b1);
    $display("RESET_MAC mid-payload reset in frame %0d at cycle %0d", MAC_RESET_FRAME, rel_cycle());

    // Around the copy of a set, one clk_core cycle later each time
    wait_payload(SWEEP_FRAME, 2);
    acked = "";
    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      wait_packet(cfg_packets + cfg_queue.size() + (cfg_beat >= 0 ? 1 : 0));
      while (cfg_stall >= 0 && cfg_stall <= CFG_RETURN_MAX) begin
        @(posedge clk_mac);
      end
      offer_set(mac_set);
      wait_packet(cfg_packets + 1);
      repeat (offset) begin
        @(posedge clk_core);
      end
      #1;
      acked = {acked, cfg_stall < 0 ? "1" : "0"};
      rst_mac_n = 1'b0;
      u_tally.mac_reset(rel_cycle());
      cfg_queue.delete();
      repeat (RESET_CYCLES) begin
        @(posedge clk_mac);
      end
      release_resets(1'b1);
    end
    $display("RESET_MAC %0d resets around a configuration copy in frame %0d, to cycle %0d (acknowledged before the reset: %s)",
             SWEEP_CYCLES, SWEEP_FRAME, rel_cycle(), acked);

    // Long reset from mid-payload of one frame to mid-payload of the next
    wait_payload(SPAN_FRAME, u_tally.payload_words(SPAN_FRAME) / 2);
    assert_resets(1'b0, 1'b1);
    release_cycle = (frame_data(SPAN_FRAME + 1) + frame_end(SPAN_FRAME + 1)) / 2;
    wait_core(release_cycle);
    release_resets(1'b1);
    $display("RESET_MAC long reset from frame %0d to cycle %0d in frame %0d",
             SPAN_FRAME, release_cycle, SPAN_FRAME + 1);
    require_last = SPAN_FRAME + 2;
  endtask

  // ==========================================================================
  // Scenario: core reset with two frames queued, then both resets
  // ==========================================================================

  localparam int QUEUE_FRAME = 0;

  task automatic scenario_reset_core();
    int     in_hand;
    int     last;
    longint low;
    longint high;
    longint at;

    if (!traffic_ready(QUEUE_FRAME + 6) || !long_enough(QUEUE_FRAME, 16)) begin
      return;
    end
    last = u_tally.frame_head.size() - 1;

    // Core reset with the MAC stalled on a beat and two frames queued
    wait_payload(QUEUE_FRAME, 4);
    set_ready(1'b0);
    @(negedge clk_mac);
    while (!s_dout_valid) begin
      @(negedge clk_mac);
    end
    in_hand = u_tally.got.size() + 1;
    wait_core(frame_end(QUEUE_FRAME + 1) + FRAME_FLUSH);
    assert_resets(1'b1, 1'b0);
    repeat (3) begin
      @(posedge clk_mac);
    end
    #1;
    dout_tready = 1'b1;
    repeat (RESET_CYCLES - 4) begin
      @(posedge clk_mac);
    end
    if (!reset_word_seen) begin
      fail($sformatf("case %s: no core-reset word before the core left reset", u_tally.case_name));
    end
    release_resets(1'b1);
    if (u_tally.reset_word_payload != in_hand) begin
      fail($sformatf("case %s: %0d words of frame %0d before the core-reset word, expected %0d (up to the beat in hand)",
                     u_tally.case_name, u_tally.reset_word_payload, QUEUE_FRAME, in_hand));
    end
    $display("RESET_CORE core reset at cycle %0d with frames %0d and %0d queued",
             rel_cycle(), QUEUE_FRAME, QUEUE_FRAME + 1);

    // Both resets at their minimum length at a random cycle once traffic has
    // resumed, early enough for two more frames
    while (u_tally.resync) begin
      @(posedge clk_mac);
    end
    low = rel_cycle();
    high = frame_start(last - 1);
    at = high > low ? low + longint'($urandom_range(0, int'(high - low))) : low;
    wait_core(at);
    pulse_resets(1'b1, 1'b1, RESET_CYCLES, 1'b1);
    $display("RESET_CORE both resets at cycle %0d (seed %0d)", at, seed);
    need_recovery = 1'b1;
    require_last = last;
  endtask

  // ==========================================================================
  // Scenario: core resets in a payload, the next SFD at a sweep of offsets
  // ==========================================================================

  // Each reset is asserted and released half a nanosecond after the clk_mac
  // edges that the case gives, so that the model restarts the receiver in
  // the same cycle as the core. The words of the cut frame before the
  // core-reset word must be a model frame's head, and every frame that the
  // model completes between two resets must be delivered.
  task automatic scenario_core_sweep();
    int     count;
    longint assert_cycle;
    longint release_cycle;

    count = int'(meta_value("core_resets", 0));
    if (count == 0) begin
      fail($sformatf("case %s: no core resets in the case", u_tally.case_name));
      return;
    end
    for (int i = 0; i < count; i++) begin
      assert_cycle  = meta_value($sformatf("core_reset%0d_first", i), 0);
      release_cycle = meta_value($sformatf("core_reset%0d_second", i), 0);
      wait_core(assert_cycle - 2);
      do begin
        @(posedge clk_mac);
      end while (rel_cycle() < assert_cycle);
      #0.5;
      if (rel_cycle() != assert_cycle) begin
        fail($sformatf("case %s: core reset %0d asserted in cycle %0d, the case gives %0d",
                       u_tally.case_name, i, rel_cycle(), assert_cycle));
      end
      rst_core_n = 1'b0;
      u_tally.expect_core_reset();
      repeat (RESET_CYCLES - 1) begin
        @(posedge clk_mac);
      end
      if (!reset_word_seen) begin
        fail($sformatf("case %s: no core-reset word before the release of core reset %0d",
                       u_tally.case_name, i));
      end
      @(posedge clk_mac);
      #0.5;
      if (rel_cycle() != release_cycle) begin
        fail($sformatf("case %s: core reset %0d released in cycle %0d, the case gives %0d",
                       u_tally.case_name, i, rel_cycle(), release_cycle));
      end
      rst_core_n = 1'b1;
      after_release = 1'b1;
    end
  endtask

  task automatic check_core_sweep();
    int frame;

    for (int j = 0; j < u_tally.frame_head.size(); j++) begin
      if (meta_value($sformatf("model%0d_need", j), 1) != 0 && u_tally.status_cycle[j] < 0) begin
        fail($sformatf("case %s: model frame %0d was not delivered", u_tally.case_name, j));
      end
    end
    if (u_tally.spurious_frames != 0) begin
      fail($sformatf("case %s: %0d frames that no model frame gives", u_tally.case_name, u_tally.spurious_frames));
    end
    for (int i = 0; i < meta_value("core_resets", 0); i++) begin
      frame = int'(meta_value($sformatf("core_reset%0d_frame", i), -1));
      $display("CORE_SWEEP reset %0d in %s, SF %0d, SFD %0d cycles after the release: %s", i,
               meta_text[$sformatf("core_reset%0d_state", i)], meta_value($sformatf("core_reset%0d_sf", i), 0),
               meta_value($sformatf("core_reset%0d_offset", i), 0),
               frame < 0 ? "frame lost in the model" :
               $sformatf("model frame %0d, status %08h at cycle %0d", frame, u_tally.exp_status(frame),
                         u_tally.status_cycle[frame]));
    end
  endtask

  // ==========================================================================
  // Reset release, synchronized and in test mode
  // ==========================================================================

  localparam int RELEASE_LIMIT = 20;

  // Counts the clk_mac edges from a release until cfg_tready is high, and
  // keeps the time of each
  task automatic ready_edges(output int edges, ref realtime times [$]);
    edges = 0;
    times.delete();
    do begin
      @(posedge clk_mac);
      times.push_back($realtime);
      edges++;
      @(negedge clk_mac);
    end while (cfg_tready !== 1'b1 && edges < RELEASE_LIMIT);
  endtask

  // Both resets with test_mode set as given, the MAC released first, then
  // the core 0.5 ns after a clk_core edge. Gives the clk_mac edges up to
  // cfg_tready and those that come before the second clk_core edge.
  task automatic core_release(bit mode, output int edges, output int early);
    realtime times [$];
    realtime release_time;
    realtime core_up = 0.0;

    @(posedge clk_mac);
    #0.5;
    rst_core_n = 1'b0;
    rst_mac_n  = 1'b0;
    test_mode  = mode;
    repeat (RESET_CYCLES) begin
      @(posedge clk_mac);
    end
    #0.5;
    rst_mac_n = 1'b1;
    after_release = 1'b1;
    repeat (RESET_CYCLES) begin
      @(posedge clk_mac);
    end

    @(posedge clk_core);
    #0.5;
    rst_core_n = 1'b1;
    release_time = $realtime;
    after_release = 1'b1;
    fork
      begin
        repeat (2) begin
          @(posedge clk_core);
        end
        core_up = $realtime;
      end
    join_none
    ready_edges(edges, times);
    early = 0;
    foreach (times[i]) begin
      if (times[i] > release_time && times[i] < core_up) begin
        early++;
      end
    end
  endtask

  // MAC reset alone, released 0.5 ns after a clk_mac edge
  task automatic mac_release(output int edges);
    realtime times [$];

    @(posedge clk_mac);
    #0.5;
    rst_mac_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(posedge clk_mac);
    end
    #0.5;
    rst_mac_n = 1'b1;
    after_release = 1'b1;
    ready_edges(edges, times);
  endtask

  // A reset synchronizer releases its domain at the second clock edge after
  // the pin rises, and test mode releases it at the pin. The path from there
  // to cfg_tready is the same in both modes, so the functional release comes
  // later by two clk_mac edges for the MAC reset, and by the clk_mac edges
  // before the second clk_core edge for the core reset.
  task automatic check_reset_release();
    int core_edges [2];
    int early [2];
    int mac_edges [2];

    if (!streams_quiet()) begin
      return;
    end
    for (int mode = 0; mode < 2; mode++) begin
      core_release(mode[0], core_edges[mode], early[mode]);
      mac_release(mac_edges[mode]);
    end

    @(posedge clk_mac);
    #0.5;
    rst_core_n = 1'b0;
    rst_mac_n  = 1'b0;
    test_mode  = 1'b0;
    release_resets(1'b0);

    $display("RESET_RELEASE clk_mac edges to cfg_tready after the core release: %0d (%0d before the core left reset), test mode %0d",
             core_edges[0], early[0], core_edges[1]);
    $display("RESET_RELEASE clk_mac edges to cfg_tready after the MAC release: %0d, test mode %0d",
             mac_edges[0], mac_edges[1]);
    if (core_edges[1] >= RELEASE_LIMIT || mac_edges[1] >= RELEASE_LIMIT
        || core_edges[0] >= RELEASE_LIMIT || mac_edges[0] >= RELEASE_LIMIT) begin
      fail("cfg_tready not high after a reset release");
    end else if (core_edges[0] != core_edges[1] + early[0]) begin
      fail($sformatf("core release seen on cfg_tready after %0d clk_mac edges, expected %0d (test mode %0d plus %0d)",
                     core_edges[0], core_edges[1] + early[0], core_edges[1], early[0]));
    end else if (mac_edges[0] != mac_edges[1] + 2) begin
      fail($sformatf("MAC release seen on cfg_tready after %0d clk_mac edges, expected %0d (test mode %0d plus 2)",
                     mac_edges[0], mac_edges[1] + 2, mac_edges[1]));
    end
  endtask

  function automatic bit streams_quiet();
    if (s_dout_valid || cfg_tvalid || cfg_queue.size() > 0) begin
      fail("reset release phase: the streams are not quiet");
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Throughput
  // ==========================================================================

  task automatic measure_throughput();
    int     short_exp;
    int     long_exp;
    int     short_meta;
    int     long_meta;
    longint short_cycles;
    longint long_cycles;
    longint delta;

    short_meta = int'(meta_value("throughput_frames_first", -1));
    long_meta  = int'(meta_value("throughput_frames_second", -1));
    if (short_meta < 0 || long_meta < 0
        || meta_value($sformatf("frame%0d_len", short_meta), 0) != 64
        || meta_value($sformatf("frame%0d_len", long_meta), 0) != 440) begin
      fail("workload: no throughput pair of 64 and 440 bytes in the case");
      return;
    end
    short_exp = exp_frame(short_meta);
    long_exp  = exp_frame(long_meta);
    if (short_exp < 0 || long_exp < 0) begin
      fail("workload: a throughput frame is lost in the model");
      return;
    end
    if (u_tally.status_cycle[short_exp] < 0 || u_tally.status_cycle[long_exp] < 0) begin
      fail("workload: a measured frame was not delivered");
      return;
    end
    short_cycles = u_tally.status_cycle[short_exp] - frame_start(short_meta);
    long_cycles  = u_tally.status_cycle[long_exp] - frame_start(long_meta);
    delta = long_cycles - short_cycles;
    $display("THROUGHPUT 64-byte frame %0d cycles, 440-byte frame %0d cycles, difference %0d",
             short_cycles, long_cycles, delta);
    if ((frame_start(long_meta) - frame_start(short_meta) + 6016) % 125 != 0) begin
      $display("NOTE frame starts %0d and %0d do not repeat the clock phases (difference plus 6016 is no multiple of 125)",
               frame_start(short_meta), frame_start(long_meta));
    end
    if (delta <= 0) begin
      fail("workload: no positive cycle difference");
      return;
    end
    $display("FIGURE symbols_per_kcycle %0.3f", 1000.0 * 16.0 * 376.0 / real'(delta));
    $display("FIGURE decoded_bits_per_kcycle %0.3f", 1000.0 * 8.0 * 376.0 / real'(delta));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("RUN test=%s period_ns=%0.3f seed=%0d", test_name, period_ns, seed);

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
      "workload": begin
        run_case("workload", 1'b1, SC_NONE, -1);
        measure_throughput();
      end
      "sf16", "drift_pos", "drift_neg": begin
        run_case(test_name, 1'b1, SC_NONE, -1);
      end
      "acq": begin
        run_case("acq", 1'b1, SC_NONE, -1);
        restart_all();
        run_case("fade", 1'b1, SC_NONE, -1);
        restart_all();
        run_case("fewpaths", 1'b1, SC_NONE, -1);
      end
      "idle": begin
        run_case("idle", 1'b1, SC_NONE, -1);
        check_reset_release();
      end
      "b2b": begin
        run_case("b2b", 1'b1, SC_NONE, -1);
        restart_all();
        run_case("stall", 1'b1, SC_NONE, -1);
        restart_all();
        run_case("gaps", 1'b1, SC_NONE, -1);
      end
      "errors": begin
        run_case("errors", 1'b1, SC_NONE, -1);
        restart_all();
        run_case("ends", 1'b1, SC_NONE, -1);
      end
      "config": begin
        run_case("config", 1'b1, SC_NONE, -1);
        restart_all();
        run_case("cfgsearch", 1'b1, SC_NONE, -1);
        restart_all();
        run_case("cfgedge", 1'b1, SC_NONE, -1);
        restart_all();
        run_case("traffic", 1'b0, SC_CORE_RESET, CORE_RESET_FRAME + 1);
      end
      "backpressure": begin
        run_case("traffic", 1'b0, SC_BACKPRESSURE, STALL_FRAMES);
        restart_all();
        run_case("capstall", 1'b0, SC_CAPTURE_STALL, -1);
        check_capture_stall();
      end
      "reset_mac": begin
        run_case("traffic", 1'b0, SC_RESET_MAC, SPAN_FRAME + 2);
      end
      "reset_core": begin
        run_case("traffic", 1'b0, SC_RESET_CORE, -1);
        $display("RESET_CORE first-cycle sample words after a core reset: %0d", first_cycle_samples);
        restart_all();
        run_case("coresweep", 1'b0, SC_CORE_SWEEP, -1);
        check_core_sweep();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    end_run();
  end

endmodule
