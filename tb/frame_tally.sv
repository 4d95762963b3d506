// ============================================================================
// frame_tally.sv : output frames against the reference model
// ============================================================================

`timescale 1ns/1ps

module frame_tally;

  // ==========================================================================
  // Expected frames
  // ==========================================================================

  string       case_name = "";
  logic [31:0] exp_data [$];
  bit          exp_user [$];
  bit          exp_last [$];
  int          frame_head [$];
  int          frame_size [$];

  // ==========================================================================
  // Matching state
  // ==========================================================================

  // Strict mode compares every word in order. Otherwise a delivered frame may
  // skip model frames, which its status word must then count as dropped. After
  // a core restart the skipped frames are not counted and frames that match no
  // model frame are allowed until the first match, if their status is not good.
  bit          strict             = 1'b1;
  bit          capture            = 1'b0;
  bit          resync             = 1'b0;
  int          next_frame         = 0;
  int          next_word          = 0;
  int          core_reset_due     = 0;

  logic [31:0] got [$];
  longint      status_cycle [$];
  int          last_frame         = -1;
  int          reset_word_payload = -1;

  // ==========================================================================
  // Counts and errors
  // ==========================================================================

  int          frames             = 0;
  int          words              = 0;
  int          status_words       = 0;
  int          overflow_frames    = 0;
  int          dropped_sum        = 0;
  int          core_reset_words   = 0;
  int          spurious_frames    = 0;
  int          discarded_frames   = 0;
  int          errors             = 0;
  string       first_error        = "";
  realtime     first_time         = 0.0;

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

  function automatic bit skip_line(string line);
    int i;
    i = 0;
    while (i < line.len() && (line[i] == " " || line[i] == "\t")) begin
      i++;
    end
    return i >= line.len() || line[i] == "#" || line[i] == "\n" || line[i] == "\r";
  endfunction

  // ==========================================================================
  // Load a case
  // ==========================================================================

  task automatic load(string name, bit strict_mode);
    int          fd;
    int          head;
    int          user;
    int          last;
    logic [31:0] data;
    string       line;

    case_name = name;
    strict = strict_mode;
    exp_data.delete();
    exp_user.delete();
    exp_last.delete();
    frame_head.delete();
    frame_size.delete();
    status_cycle.delete();
    got.delete();
    resync = 1'b0;
    next_frame = 0;
    next_word = 0;
    core_reset_due = 0;
    last_frame = -1;
    reset_word_payload = -1;
    frames = 0;
    words = 0;
    status_words = 0;
    overflow_frames = 0;
    dropped_sum = 0;
    core_reset_words = 0;
    spurious_frames = 0;
    discarded_frames = 0;

    fd = $fopen({"tests/cases/", name, ".exp"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: cannot read tests/cases/%s.exp", name, name));
      return;
    end
    head = 0;
    while ($fgets(line, fd) != 0) begin
      if (skip_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%d %d %h", user, last, data) != 3) begin
        fail($sformatf("case %s: bad line in .exp: %s", name, line));
        break;
      end
      exp_data.push_back(data);
      exp_user.push_back(user != 0);
      exp_last.push_back(last != 0);
      if (last != 0) begin
        frame_head.push_back(head);
        frame_size.push_back(exp_data.size() - head);
        status_cycle.push_back(-1);
        head = exp_data.size();
      end
    end
    $fclose(fd);
    if (head != exp_data.size()) begin
      fail($sformatf("case %s: .exp ends inside a frame", name));
    end
  endtask

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int payload_words(int frame);
    return frame_size[frame] - 1;
  endfunction

  function automatic logic [31:0] exp_status(int frame);
    return exp_data[frame_head[frame] + frame_size[frame] - 1];
  endfunction

  function automatic bit good(logic [31:0] status);
    return status[16] && status[23:17] == 7'd0;
  endfunction

  // First model frame from next_frame on whose payload starts with the first
  // count words received, or -1
  function automatic int prefix_frame(int count);
    bit same;
    for (int j = next_frame; j < frame_head.size(); j++) begin
      if (payload_words(j) < count) begin
        continue;
      end
      same = 1'b1;
      for (int k = 0; k < count && same; k++) begin
        same = got[k] == exp_data[frame_head[j] + k];
      end
      if (same) begin
        return j;
      end
    end
    return -1;
  endfunction

  // First model frame from next_frame on that the received frame equals, or
  // that it is a prefix of when cut by an overflow, or -1. In capture mode
  // the buffer can fill before the length is decoded, and the overflow
  // status then gives length 0.
  function automatic int match_frame();
    int          count;
    logic [31:0] status;
    logic [31:0] expected;
    bit          same;

    count = got.size() - 1;
    status = got[count];
    for (int j = next_frame; j < frame_head.size(); j++) begin
      expected = exp_status(j);
      if (status[18] && !expected[18]) begin
        same = count <= payload_words(j) && (status[15:0] == expected[15:0] || (capture && status[15:0] == 16'h0))
               && status[17:16] == 2'b00 && status[23:19] == 5'd0;
      end else begin
        same = count == payload_words(j) && status[23:0] == expected[23:0];
      end
      for (int k = 0; k < count && same; k++) begin
        same = got[k] == exp_data[frame_head[j] + k];
      end
      if (same) begin
        return j;
      end
    end
    return -1;
  endfunction

  // Reports the first difference against the model frame that shares the
  // longest head with the received frame
  function automatic string describe_miss(longint cycle);
    int          count;
    int          frame;
    int          best;
    int          same;
    logic [31:0] expected;

    count = got.size() - 1;
    if (next_frame >= frame_head.size()) begin
      return $sformatf("case %s: frame of %0d words with status %08h at cycle %0d, after the last model frame",
                       case_name, got.size(), got[count], cycle);
    end
    frame = next_frame;
    best = -1;
    for (int j = next_frame; j < frame_head.size(); j++) begin
      same = 0;
      while (same < count && same < payload_words(j) && got[same] == exp_data[frame_head[j] + same]) begin
        same++;
      end
      if (same > best) begin
        best = same;
        frame = j;
      end
    end
    if (best < count && best < payload_words(frame)) begin
      return $sformatf("case %s frame %0d word %0d: expected %08h got %08h (status cycle %0d)",
                       case_name, frame, best, exp_data[frame_head[frame] + best], got[best], cycle);
    end
    expected = exp_status(frame);
    return $sformatf("case %s frame %0d: expected %0d payload words and status %08h, got %0d and %08h at cycle %0d",
                     case_name, frame, payload_words(frame), expected, count, got[count], cycle);
  endfunction

  // ==========================================================================
  // Received words
  // ==========================================================================

  task automatic word(logic [31:0] data, logic last, logic user, longint cycle);
    int frame;

    words++;
    if (user != last) begin
      fail($sformatf("case %s: word %08h at cycle %0d has tuser %0d and tlast %0d",
                     case_name, data, cycle, user, last));
    end

    if (strict) begin
      if (next_word >= exp_data.size()) begin
        fail($sformatf("case %s: extra word %08h (tlast %0d) at cycle %0d after all %0d expected words",
                       case_name, data, last, cycle, exp_data.size()));
      end else if (data !== exp_data[next_word] || last !== exp_last[next_word]
                   || user !== exp_user[next_word]) begin
        frame = next_frame < frame_head.size() ? next_frame : frame_head.size() - 1;
        fail($sformatf("case %s frame %0d word %0d: expected %08h tuser %0d tlast %0d, got %08h tuser %0d tlast %0d at cycle %0d",
                       case_name, frame, got.size(), exp_data[next_word], exp_user[next_word],
                       exp_last[next_word], data, user, last, cycle));
      end
      next_word++;
    end

    got.push_back(data);
    if (last) begin
      close_frame(cycle);
    end
  endtask

  task automatic close_frame(longint cycle);
    int          count;
    int          frame;
    int          expected_drop;
    logic [31:0] status;

    count = got.size() - 1;
    status = got[count];
    frames++;
    status_words++;

    if (strict) begin
      if (next_frame < frame_head.size()) begin
        status_cycle[next_frame] = cycle;
        last_frame = next_frame;
      end
      next_frame++;
      if (status[18]) begin
        overflow_frames++;
      end
      dropped_sum += status[31:24];
    end else if (status[19]) begin
      core_reset_words++;
      reset_word_payload = count;
      if (status[23:0] != 24'h080000) begin
        fail($sformatf("case %s: core-reset status word %08h at cycle %0d has other fields set",
                       case_name, status, cycle));
      end
      if (core_reset_due == 0) begin
        fail($sformatf("case %s: core-reset status word at cycle %0d without a core reset alone",
                       case_name, cycle));
      end else begin
        core_reset_due--;
      end
      if (count > 0 && prefix_frame(count) < 0) begin
        fail($sformatf("case %s: %0d words before the core-reset word at cycle %0d are no model frame's head",
                       case_name, count, cycle));
      end
      resync = 1'b1;
    end else begin
      frame = match_frame();
      if (frame < 0) begin
        if (resync && !good(status)) begin
          spurious_frames++;
          $display("SPURIOUS case %s: %0d payload words and status %08h at cycle %0d, after a restart",
                   case_name, count, status, cycle);
        end else begin
          fail(describe_miss(cycle));
        end
      end else begin
        expected_drop = resync ? 0 : frame - next_frame;
        if (expected_drop > 255) begin
          expected_drop = 255;
        end
        if (status[31:24] != expected_drop) begin
          fail($sformatf("case %s frame %0d: status %08h at cycle %0d counts %0d dropped frames, expected %0d",
                         case_name, frame, status, cycle, status[31:24], expected_drop));
        end
        if (status[18]) begin
          overflow_frames++;
        end
        dropped_sum += status[31:24];
        status_cycle[frame] = cycle;
        last_frame = frame;
        next_frame = frame + 1;
        resync = 1'b0;
      end
    end
    got.delete();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The MAC restarts, so the frame it was receiving is thrown away
  task automatic mac_reset(longint cycle);
    if (got.size() > 0) begin
      if (prefix_frame(got.size()) < 0) begin
        fail($sformatf("case %s: %0d words cut by a MAC reset at cycle %0d are no model frame's head",
                       case_name, got.size(), cycle));
      end
      discarded_frames++;
      got.delete();
    end
  endtask

  task automatic expect_core_reset();
    core_reset_due++;
  endtask

  task automatic restart();
    resync = 1'b1;
  endtask

  // ==========================================================================
  // End of a case
  // ==========================================================================

  task automatic finish();
    int frame;

    if (got.size() > 0) begin
      fail($sformatf("case %s: output ends inside a frame after %0d words", case_name, got.size()));
    end
    if (core_reset_due != 0) begin
      fail($sformatf("case %s: %0d core-reset status words missing", case_name, core_reset_due));
    end
    if (strict && next_word < exp_data.size()) begin
      frame = 0;
      while (frame + 1 < frame_head.size() && frame_head[frame + 1] <= next_word) begin
        frame++;
      end
      fail($sformatf("case %s: output stops after %0d of %0d words, in frame %0d word %0d (expected %08h)",
                     case_name, next_word, exp_data.size(), frame, next_word - frame_head[frame],
                     exp_data[next_word]));
    end
  endtask

endmodule
