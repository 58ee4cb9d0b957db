// ============================================================================
// stk_tb.sv   self-checking top-level testbench for stk
// ============================================================================

`timescale 1ns/1ps

module stk_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam integer MAX_BEATS     = 1 << 18;
  localparam integer MAX_WORDS     = 1 << 19;
  localparam integer MAX_LATS      = 1 << 16;
  localparam integer MAX_ARCS      = 1 << 16;
  localparam integer MAX_CAPTURE   = 1 << 16;
  localparam integer MAX_SHOWN     = 20;
  localparam integer LATENCY_LIMIT = 24;

  // Shortest drain from the output bank write to out_data
  localparam integer DRAIN_STK_CYCLES = 5;
  localparam integer DRAIN_RAS_CYCLES = 3;

  // Longest drain seen at the port, 117.3 ns. Words written in two
  // neighbouring stk_clk cycles can leave on the same ras_clk edge, so the
  // earlier one takes one ras_clk cycle and the period difference more than
  // the shortest drain.
  localparam integer DRAIN_LONGEST_STK_CYCLES = 4;
  localparam integer DRAIN_LONGEST_RAS_CYCLES = 5;

  // Words between the ring and the port: three read ahead in the drain,
  // eight in the FIFO and one at out_data
  localparam integer RING_WORDS    = 512;
  localparam integer DRAIN_WORDS   = 12;

  localparam integer FILL_STUCK    = 256;
  localparam integer QUIET_CYCLES  = 300;
  localparam integer BACKLOG_BEATS = 16;
  localparam real    RAS_PERIOD    = 13.468;
  localparam real    RAS_PHASE     = 3.217;
  localparam real    RESET_NS      = 216.0;
  localparam integer PORT_PHASES   = 5;
  localparam integer WAIT_CYCLES   = 150;
  localparam real    WATCHDOG_NS   = 40000.0;
  localparam real    DRIVE_NS      = 1.0;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string  test_name;
  string  case_dir;
  string  case_name;
  real    stk_period;
  integer rotators;
  integer seed;
  integer in_stall_pct;
  integer out_stall_pct;
  integer reset_mode;
  integer reset_iterations;
  bit     idle_after_path;
  bit     fill_ring;
  bit     measure_latency;
  bit     measure_rate;
  bit     measure_round;
  bit     measure_dash;
  bit     measure_butt;
  bit     measure_behind;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  reg          stk_clk   = 1'b0;
  reg          ras_clk   = 1'b0;
  reg          stk_rst_n = 1'b1;
  reg          ras_rst_n = 1'b1;
  reg          in_valid  = 1'b0;
  reg  [47:0]  in_data   = 48'h0;
  wire         in_ready;
  wire         out_valid;
  reg          out_ready = 1'b0;
  wire [127:0] out_data;
  wire [7:0]   scan_out;

  stk dut (
    .stk_clk   (stk_clk),
    .ras_clk   (ras_clk),
    .stk_rst_n (stk_rst_n),
    .ras_rst_n (ras_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================

  integer error_count = 0;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= MAX_SHOWN)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test=%s", error_count, test_name);
    $finish;
  endtask

  // ==========================================================================
  // Case vectors
  // ==========================================================================

  reg [47:0]  beats  [0:MAX_BEATS-1];
  reg [127:0] words  [0:MAX_WORDS-1];
  reg [47:0]  lats   [0:MAX_LATS-1];
  reg [39:0]  rows   [0:MAX_BEATS-1];
  reg [31:0]  arcs   [0:MAX_ARCS-1];
  reg [31:0]  counts [0:3];
  integer     beat_count = 0;
  integer     word_count = 0;
  integer     lat_count  = 0;
  integer     arc_count  = 0;

  function automatic bit readable(input string path);
    integer fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string base;
    base = {case_dir, "/", name};
    ok = 1'b1;
    foreach (counts[i])
      counts[i] = 32'hffff_ffff;

    if (!readable({base, ".cnt"}) || !readable({base, ".in"}) || !readable({base, ".out"}) ||
        !readable({base, ".lat"}) || !readable({base, ".cyc"}) || !readable({base, ".arc"})) begin
      fail($sformatf("case %s is incomplete: NAME.in, .out, .lat, .cyc, .arc and .cnt are needed", base));
      ok = 1'b0;
      return;
    end

    $readmemh({base, ".cnt"}, counts);
    beat_count = counts[0];
    word_count = counts[1];
    lat_count  = counts[2];
    arc_count  = counts[3];
    if (beat_count <= 0 || beat_count > MAX_BEATS || word_count < 0 || word_count > MAX_WORDS ||
        lat_count < 0 || lat_count > MAX_LATS || arc_count < 0 || arc_count > MAX_ARCS) begin
      fail($sformatf("case %s has unusable counts %h %h %h %h", base, counts[0], counts[1], counts[2], counts[3]));
      ok = 1'b0;
      return;
    end

    $readmemh({base, ".in"}, beats, 0, beat_count - 1);
    $readmemh({base, ".cyc"}, rows, 0, beat_count - 1);
    if (word_count > 0)
      $readmemh({base, ".out"}, words, 0, word_count - 1);
    if (lat_count > 0)
      $readmemh({base, ".lat"}, lats, 0, lat_count - 1);
    if (arc_count > 0)
      $readmemh({base, ".arc"}, arcs, 0, arc_count - 1);
    $display("case %s: %0d beats, %0d words, %0d latency entries, %0d round joins and caps",
             base, beat_count, word_count, lat_count, arc_count);
  endtask

  // ==========================================================================
  // Beat fields
  // ==========================================================================

  function automatic bit is_config(input [47:0] beat);
    return beat[47];
  endfunction

  function automatic bit is_path_end(input [47:0] beat);
    return !beat[47] && beat[45] && beat[43];
  endfunction

  function automatic [47:0] config_beat(input [3:0] address, input [15:0] value);
    return {1'b1, 3'b000, address, 24'h0, value};
  endfunction

  function automatic [47:0] vertex_beat(input bit first, input bit last, input bit closed,
                                        input bit path_end, input [15:0] x, input [15:0] y);
    return {1'b0, first, last, closed, path_end, 11'h0, y, x};
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  longint stk_cycles = 0;

  always @(posedge stk_clk)
    stk_cycles <= stk_cycles + 1;

  task automatic run_clocks();
    fork
      forever #(stk_period / 2.0) stk_clk = ~stk_clk;
      begin
        #(RAS_PHASE);
        forever #(RAS_PERIOD / 2.0) ras_clk = ~ras_clk;
      end
    join_none
  endtask

  // ==========================================================================
  // Shared state of the monitors
  // ==========================================================================

  bit      armed           = 1'b0;
  bit      reset_seen      = 1'b0;
  real     stk_fall_time   = 0.0;
  real     ras_fall_time   = 0.0;
  integer  stk_free_edges  = 0;
  integer  ras_free_edges  = 0;
  integer  first_accept_min = 1 << 30;
  integer  first_accept_max = 0;
  bit      first_pending   = 1'b0;

  real     last_progress   = 0.0;
  integer  feed_index      = -1;
  bit      watch_on        = 1'b1;
  real     time_limit      = 5.0e6;

  bit      compare_on      = 1'b0;
  bit      capture_on      = 1'b0;
  bit      extra_pending   = 1'b0;
  reg [127:0] extra_word;
  integer  expect_index    = 0;
  integer  capture_count   = 0;
  reg [127:0] capture [0:MAX_CAPTURE-1];
  real     word_time [0:MAX_WORDS-1];
  bit      word_queued [0:MAX_WORDS-1];
  bit      valid_before    = 1'b0;
  longint  words_taken     = 0;
  reg [31:0] last_vertex   = 32'h0;
  reg [31:0] prior_vertex  = 32'h0;
  bit      sent_since_ras_reset = 1'b0;
  bit      check_path_start = 1'b0;

  bit      hold_output     = 1'b0;
  bit      calm            = 1'b0;
  integer  out_stall_left  = 0;
  integer  idle_edges      = 0;
  integer  held_edges      = 0;

  longint  accept_cycle [0:MAX_BEATS-1];
  real     accept_time  [0:MAX_BEATS-1];
  integer  accept_wait  [0:MAX_BEATS-1];
  integer  accept_idle  [0:MAX_BEATS-1];
  integer  accept_held  [0:MAX_BEATS-1];
  integer  last_wait       = 0;

  // ==========================================================================
  // Input side checks
  // ==========================================================================

  always @(posedge stk_clk) begin
    if (stk_rst_n === 1'b0) begin
      stk_free_edges = 0;
    end else if (stk_free_edges < (1 << 20)) begin
      stk_free_edges = stk_free_edges + 1;
    end

    if (armed) begin
      if (!in_valid)
        idle_edges = idle_edges + 1;
      if (stk_rst_n === 1'b0) begin
        if ($realtime - stk_fall_time > 0.05 && in_ready !== 1'b0)
          fail("in_ready is not low while stk_rst_n is low");
      end else if (reset_seen && stk_free_edges <= 3) begin
        if (in_ready !== 1'b0)
          fail($sformatf("in_ready is high in cycle %0d after the stk_rst_n release", stk_free_edges));
      end else if (in_ready !== 1'b0 && in_ready !== 1'b1) begin
        fail("in_ready is unknown");
      end

      if (in_valid && in_ready === 1'b1 && stk_rst_n === 1'b1) begin
        last_progress = $realtime;
        if (first_pending) begin
          first_pending = 1'b0;
          if (stk_free_edges < first_accept_min)
            first_accept_min = stk_free_edges;
          if (stk_free_edges > first_accept_max)
            first_accept_max = stk_free_edges;
        end
      end
    end
  end

  // ==========================================================================
  // Output side checks and scoreboard
  // ==========================================================================

  function automatic string vertices(input [127:0] word);
    return $sformatf("%08h %08h %08h %08h", word[31:0], word[63:32], word[95:64], word[127:96]);
  endfunction

  function automatic void take_word(input [127:0] word);
    prior_vertex = word[95:64];
    last_vertex  = word[127:96];
    sent_since_ras_reset = 1'b1;
    words_taken = words_taken + 1;
    last_progress = $realtime;

    if (check_path_start) begin
      check_path_start = 1'b0;
      if (word[31:0] !== word[63:32])
        fail($sformatf("word after an idle path end does not start with a repeated vertex: %s", vertices(word)));
    end

    if (capture_on) begin
      if (capture_count < MAX_CAPTURE)
        capture[capture_count] = word;
      capture_count = capture_count + 1;
    end

    if (compare_on) begin
      if (extra_pending) begin
        extra_pending = 1'b0;
        if (word !== extra_word)
          fail($sformatf("first word after stk_rst_n is %s, expected four copies of %08h",
                         vertices(word), extra_word[31:0]));
      end else if (expect_index >= word_count) begin
        fail($sformatf("extra word %0d beyond the %0d expected: %s", expect_index, word_count, vertices(word)));
        expect_index = expect_index + 1;
      end else begin
        if (word !== words[expect_index])
          fail($sformatf("word %0d of %s is %s, expected %s", expect_index, case_name,
                         vertices(word), vertices(words[expect_index])));
        word_time[expect_index] = $realtime;
        word_queued[expect_index] = valid_before;
        expect_index = expect_index + 1;
      end
    end
  endfunction

  bit         hold_seen = 1'b0;
  reg [127:0] hold_data;

  always @(posedge ras_clk) begin : output_monitor
    bit acting;
    bit must_idle;

    if (stk_rst_n === 1'b1 && ras_rst_n === 1'b1) begin
      if (ras_free_edges < (1 << 20))
        ras_free_edges = ras_free_edges + 1;
    end else begin
      ras_free_edges = 0;
    end

    acting    = (ras_rst_n !== 1'b1) || (stk_rst_n !== 1'b1) || (reset_seen && ras_free_edges <= 3);
    must_idle = (ras_rst_n === 1'b0 && $realtime - ras_fall_time > 0.05) ||
                (stk_rst_n === 1'b0 && $realtime - stk_fall_time > 0.05) ||
                (reset_seen && ras_free_edges >= 1 && ras_free_edges <= 3);

    if (armed) begin
      if (must_idle && out_valid !== 1'b0 && out_ready === 1'b1)
        fail($sformatf("a word was taken while a reset acts (stk_rst_n %b, ras_rst_n %b)", stk_rst_n, ras_rst_n));
      else if (must_idle && out_valid !== 1'b0)
        fail($sformatf("out_valid is not low while a reset acts (stk_rst_n %b, ras_rst_n %b)", stk_rst_n, ras_rst_n));

      if (!acting) begin
        if (out_valid !== 1'b0 && out_valid !== 1'b1)
          fail("out_valid is unknown");
        else if (out_valid === 1'b1 && ^out_data === 1'bx)
          fail($sformatf("out_data has unknown bits while out_valid is high: %h", out_data));
        if (hold_seen) begin
          if (out_valid !== 1'b1)
            fail("out_valid fell before out_ready was seen");
          else if (out_data !== hold_data)
            fail($sformatf("out_data changed while waiting for out_ready: %s became %s",
                           vertices(hold_data), vertices(out_data)));
        end
      end

      hold_seen = !acting && out_valid === 1'b1 && out_ready !== 1'b1;
      hold_data = out_data;
      if (out_ready !== 1'b1)
        held_edges = held_edges + 1;

      if (out_valid === 1'b1 && out_ready === 1'b1 && ras_rst_n === 1'b1)
        take_word(out_data);
    end
    valid_before = out_valid === 1'b1;
  end

  // ==========================================================================
  // Output ready pattern
  // ==========================================================================

  // Steady stretches of a case run with out_ready held high
  always @(posedge ras_clk) begin
    if (hold_output) begin
      out_ready <= #(DRIVE_NS) 1'b0;
    end else if (calm) begin
      out_stall_left = 0;
      out_ready <= #(DRIVE_NS) 1'b1;
    end else if (out_stall_left > 0) begin
      out_stall_left = out_stall_left - 1;
      out_ready <= #(DRIVE_NS) 1'b0;
    end else if (out_stall_pct > 0 && $urandom_range(99, 0) < out_stall_pct) begin
      out_stall_left = $urandom_range(24, 0);
      out_ready <= #(DRIVE_NS) 1'b0;
    end else begin
      out_ready <= #(DRIVE_NS) 1'b1;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  task automatic run_watchdog();
    fork
      forever begin
        #(1000.0);
        if (watch_on && $realtime - last_progress > WATCHDOG_NS) begin
          fail($sformatf("watchdog: no beat accepted and no word sent for %0.0f ns (%0d of %0d words, beat %0d %h %0s, in_ready %b)",
                         $realtime - last_progress, expect_index, word_count, feed_index, in_data,
                         in_valid ? "offered" : "not offered", in_ready));
          finish_run();
        end
        if ($realtime > time_limit) begin
          fail($sformatf("watchdog: run exceeded %0.0f ns", time_limit));
          finish_run();
        end
      end
    join_none
  endtask

  // ==========================================================================
  // Input driver
  // ==========================================================================

  // Inputs change DRIVE_NS after the edge. Verilator can let the design's
  // edge-triggered blocks see a bench nonblocking assignment made in the
  // same time step, so the bench never drives on the edge itself.
  task automatic send_beat(input [47:0] beat, input bit may_abort,
                           output bit accepted, output longint cycle, output real when);
    in_data  = beat;
    in_valid = 1'b1;
    accepted = 1'b0;
    cycle    = 0;
    when     = 0.0;
    last_wait = 0;
    forever begin
      @(posedge stk_clk);
      last_wait = last_wait + 1;
      if (in_ready === 1'b1 && stk_rst_n === 1'b1) begin
        accepted = 1'b1;
        cycle    = stk_cycles;
        when     = $realtime;
        break;
      end
      if (may_abort && stk_rst_n === 1'b0)
        break;
    end
    #(DRIVE_NS);
  endtask

  task automatic idle_input(input integer cycles);
    in_valid = 1'b0;
    repeat (cycles) @(posedge stk_clk);
    #(DRIVE_NS);
  endtask

  task automatic random_stall(input integer percent);
    if (percent > 0 && $urandom_range(99, 0) < percent)
      idle_input($urandom_range(8, 1));
  endtask

  // Offer a beat until it is accepted or the ring is seen full.
  task automatic offer_beat(input [47:0] beat, output bit accepted);
    in_data  = beat;
    in_valid = 1'b1;
    accepted = 1'b0;
    while (!accepted && !ring_filled) begin
      @(posedge stk_clk);
      accepted = in_ready === 1'b1 && stk_rst_n === 1'b1;
    end
    #(DRIVE_NS);
  endtask

  // Wait until no word has moved for QUIET_CYCLES ras_clk cycles.
  task automatic wait_quiet();
    longint seen;
    bit     saved;
    saved = watch_on;
    watch_on = 1'b0;
    do begin
      seen = words_taken;
      repeat (QUIET_CYCLES) @(posedge ras_clk);
    end while (words_taken != seen && $realtime < time_limit);
    watch_on = saved;
    last_progress = $realtime;
  endtask

  task automatic wait_expected();
    while (expect_index < word_count || extra_pending)
      @(posedge ras_clk);
  endtask

  // ==========================================================================
  // Stream analysis
  // ==========================================================================

  localparam integer MARK_NONE   = 0;
  localparam integer MARK_STEADY = 1;
  localparam integer MARK_ROUND  = 2;
  localparam integer MARK_DASH   = 3;
  localparam integer MARK_FILL   = 4;
  localparam integer MARK_BUTT   = 5;
  localparam integer MARK_BEHIND = 6;

  reg [3:0] beat_mark      [0:MAX_BEATS-1];
  reg [1:0] beat_segments  [0:MAX_BEATS-1];
  integer   beat_budget    [0:MAX_BEATS-1];
  integer   beat_rounds    [0:MAX_BEATS-1];
  integer   beat_crossings [0:MAX_BEATS-1];

  // Arcs priced at two rotators at most
  function automatic integer extra_cycles(input integer points);
    integer lanes;
    lanes = (rotators < 2) ? rotators : 2;
    return (points + lanes - 1) / lanes;
  endfunction

  // The case rows hold the cycle allowance, segments and dash boundaries of
  // each beat, and the arc list the points of each round join and cap, all
  // from the reference model. Arcs are divided here, because their cycles
  // depend on ROTATORS.
  task automatic analyse_case();
    integer beat;
    for (integer i = 0; i < beat_count; i++) begin
      beat_mark[i]      = rows[i][39:36];
      beat_segments[i]  = rows[i][33:32];
      beat_crossings[i] = rows[i][31:16];
      beat_budget[i]    = rows[i][15:0];
      beat_rounds[i]    = 0;
      if (^rows[i] === 1'bx || rows[i][35:34] != 2'b00)
        fail($sformatf("row %0d of %s is unusable: %h", i, case_name, rows[i]));
    end
    for (integer a = 0; a < arc_count; a++) begin
      beat = arcs[a][31:8];
      if (^arcs[a] === 1'bx || beat >= beat_count) begin
        fail($sformatf("arc %0d of %s lies outside the case: %h", a, case_name, arcs[a]));
        continue;
      end
      beat_budget[beat] = beat_budget[beat] + extra_cycles(arcs[a][7:0]);
      beat_rounds[beat] = beat_rounds[beat] + 1;
    end
    if (rotators >= 2)
      add_round_cap_ends();
  endtask

  // With ROTATORS of 2 or 3 the end of an open subpath with round caps may
  // take one cycle more than its caps, so the beat that ends such a subpath
  // gets it. A cap_style beat takes effect at the next first vertex. A dashed
  // end whose caps both fall in a gap gets the cycle as well.
  task automatic add_round_cap_ends();
    integer cap_next;
    integer cap_style;
    integer drawn;
    bit     open;
    cap_next  = 0;
    cap_style = 0;
    drawn     = 0;
    open      = 1'b0;
    for (integer i = 0; i < beat_count; i++) begin
      if (is_config(beats[i])) begin
        if (beats[i][43:40] == 4'd2)
          cap_next = beats[i][1:0];
        continue;
      end

      // first vertex, also one that ends an open subpath
      if (beats[i][46] || !open) begin
        if (open && cap_style == 2 && drawn > 0)
          beat_budget[i] = beat_budget[i] + 1;
        cap_style = cap_next;
        drawn = 0;
        open = 1'b1;
      end

      drawn = drawn + beat_segments[i];
      if (beats[i][45]) begin
        if (!beats[i][44] && cap_style == 2 && drawn > 0)
          beat_budget[i] = beat_budget[i] + 1;
        open = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  // A word sent right behind another may have waited in the ring or the
  // FIFO, and a beat taken while in_ready pushes back may wait behind
  // earlier work, so neither time bounds the join itself. Only joins whose
  // word finds the output idle, and whose beat and the BACKLOG_BEATS beats
  // before it were each taken within two cycles, are judged. A strict join
  // is judged also behind held beats, and when its word was queued, the
  // ring gives a bound instead: the word cannot reach the banks before the
  // word RING_WORDS + DRAIN_WORDS ahead of it has been taken at the port.
  //
  // A join into a closing segment may use the whole bound, and the shortest
  // drain would read it one cycle late whenever the drain takes its longer
  // path. Its word is judged with the longest drain instead, so it fails
  // only when it reaches out_data later than the bound and any drain allow.
  task automatic report_latency();
    integer worst;
    integer tight_worst;
    integer queued;
    integer queued_worst;
    integer ring_judged;
    integer ring_worst;
    integer held;
    integer cycles;
    integer closing_judged;
    integer tight;
    integer beat_index;
    integer word_index;
    integer ahead;
    bit     strict;
    bit     closing;
    real    elapsed;

    worst = 0;
    tight_worst = 0;
    queued = 0;
    queued_worst = 0;
    ring_judged = 0;
    ring_worst = 0;
    closing_judged = 0;
    for (integer i = 0; i < lat_count; i++) begin
      strict     = lats[i][47];
      closing    = lats[i][46];
      beat_index = lats[i][45:24];
      word_index = lats[i][23:0] >> 2;
      if (beat_index >= beat_count || word_index >= word_count) begin
        fail($sformatf("latency entry %0d (%h) lies outside the case", i, lats[i]));
        continue;
      end
      elapsed = word_time[word_index] - accept_time[beat_index];
      if (elapsed <= 0.0) begin
        fail($sformatf("join %0d: word %0d was sent before beat %0d was accepted", i, word_index, beat_index));
        continue;
      end
      // The bank write and the acceptance both fall on stk_clk edges, so the
      // whole number of cycles below the remaining time bounds the latency.
      if (closing)
        cycles = $rtoi($ceil((elapsed - DRAIN_LONGEST_STK_CYCLES * stk_period - DRAIN_LONGEST_RAS_CYCLES * RAS_PERIOD) / stk_period - 1.0e-6));
      else
        cycles = $rtoi($floor((elapsed - DRAIN_STK_CYCLES * stk_period - DRAIN_RAS_CYCLES * RAS_PERIOD) / stk_period + 1.0e-6));
      tight  = cycles;
      held = 0;
      for (integer b = beat_index; b >= 0 && b >= beat_index - BACKLOG_BEATS; b--)
        if (accept_wait[b] > 2 && !strict)
          held = 1;
      ahead = word_index - RING_WORDS - DRAIN_WORDS;
      if (strict && word_queued[word_index] && ahead >= 0) begin
        cycles = $rtoi($ceil((word_time[ahead] - accept_time[beat_index]) / stk_period - 1.0e-6));
        ring_judged = ring_judged + 1;
        if (cycles > ring_worst)
          ring_worst = cycles;
        if (cycles > LATENCY_LIMIT)
          fail($sformatf("join %0d: word %0d was taken %0d cycles after beat %0d, so word %0d cannot have reached the banks within %0d",
                         i, ahead, cycles, beat_index, word_index, LATENCY_LIMIT));
        continue;
      end
      if (word_queued[word_index] || held) begin
        queued = queued + 1;
        if (cycles > queued_worst)
          queued_worst = cycles;
        continue;
      end
      if (cycles > worst)
        worst = cycles;
      if (tight > tight_worst)
        tight_worst = tight;
      if (closing) begin
        closing_judged = closing_judged + 1;
        if (cycles > LATENCY_LIMIT)
          fail($sformatf("join %0d into a closing segment: word %0d reached out_data %0.1f ns after beat %0d, so it was written at least %0d cycles after it, more than %0d",
                         i, word_index, elapsed, beat_index, cycles, LATENCY_LIMIT));
      end else if (cycles > LATENCY_LIMIT) begin
        fail($sformatf("join %0d: latency bound %0d cycles from beat %0d to word %0d exceeds %0d",
                       i, cycles, beat_index, word_index, LATENCY_LIMIT));
      end
    end
    $display("join latency: %0d joins judged, bound %0d, %0d with the exact drain minimum; %0d queued or held joins up to %0d not judged",
             lat_count - queued - ring_judged, worst, tight_worst, queued, queued_worst);
    if (closing_judged > 0)
      $display("join latency into a closing segment: %0d joins judged with the longest drain", closing_judged);
    if (ring_judged > 0)
      $display("join latency behind a full ring: %0d strict joins judged, bound at least %0d", ring_judged, ring_worst);
    if (queued == lat_count && test_name == "workload")
      fail("every join was queued or held, so no join latency was measured");
    else if (queued == lat_count)
      $display("note: every join was queued or held, join latency not measured");
    else
      $display("FIGURE join_latency_cycles %0d", worst);
  endtask

  task automatic report_rate();
    integer forming [$];
    integer first, last, segments;
    integer inner_segments;
    longint cycles;
    longint inner_cycles;
    for (integer i = 0; i < beat_count; i++)
      if (beat_segments[i] != 0)
        forming.push_back(i);
    if (forming.size() < 8) begin
      fail($sformatf("only %0d segment-forming beats, too few for a steady window", forming.size()));
      return;
    end
    first = forming[forming.size() / 4];
    last  = forming[(3 * forming.size()) / 4];
    segments = 0;
    for (integer i = first + 1; i <= last; i++)
      segments = segments + beat_segments[i];
    cycles = accept_cycle[last] - accept_cycle[first];
    $display("steady window: beats %0d to %0d, %0d cycles, %0d segments", first, last, cycles, segments);

    // Sustained rate inside subpaths: each segment is timed from the beat
    // that formed the segment before it, so first vertices, configuration
    // beats and closing segments count only in the overall figure.
    inner_cycles = 0;
    inner_segments = 0;
    for (integer i = first + 1; i <= last; i++)
      if (beat_segments[i] == 1 && beat_segments[i - 1] != 0) begin
        inner_cycles = inner_cycles + (accept_cycle[i] - accept_cycle[i - 1]);
        inner_segments = inner_segments + 1;
      end
    if (inner_segments == 0) begin
      fail("no two consecutive segment-forming beats in the steady window");
      return;
    end
    $display("FIGURE cycles_per_segment %0.3f", real'(inner_cycles) / inner_segments);
    $display("FIGURE cycles_per_segment_overall %0.3f", real'(cycles) / segments);
  endtask

  // The window is the run of beats that the case marks, timed from the
  // acceptance of the steady beat before it. Its excess over the allowance
  // is shared out over the window's round items, dash boundaries or subpath
  // starts, and any excess at all fails the run.
  task automatic judge_window(input integer mark, input integer first, input integer last,
                              input string figure, input string unit,
                              output bit measured, output real excess);
    integer budget, items, rounds, crossings, starts;
    longint cycles;

    measured = 1'b0;
    excess = 0.0;
    if (first < 1 || beat_mark[first - 1] != MARK_STEADY) begin
      fail($sformatf("%s has no %s window behind a steady beat, so %s is not measured", case_name, unit, figure));
      return;
    end

    budget = 0;
    rounds = 0;
    crossings = 0;
    starts = 0;
    for (integer i = first; i <= last; i++) begin
      if (beat_mark[i] != mark) begin
        fail($sformatf("the %s window of %s is broken at beat %0d, so %s is not measured", unit, case_name, i, figure));
        return;
      end
      budget = budget + beat_budget[i];
      rounds = rounds + beat_rounds[i];
      crossings = crossings + beat_crossings[i];
      if (!is_config(beats[i]) && beats[i][46])
        starts = starts + 1;
    end
    case (mark)
      MARK_ROUND: items = rounds;
      MARK_DASH:  items = crossings;
      default:    items = starts;
    endcase
    if (items == 0) begin
      fail($sformatf("the window of %s holds no %s, so %s is not measured", case_name, unit, figure));
      return;
    end
    if (accept_idle[last] != accept_idle[first - 1] || accept_held[last] != accept_held[first - 1]) begin
      fail($sformatf("the %s window of %s saw %0d idle input cycles and %0d output stall cycles, so %s is not measured",
                     unit, case_name, accept_idle[last] - accept_idle[first - 1],
                     accept_held[last] - accept_held[first - 1], figure));
      return;
    end

    cycles = accept_cycle[last] - accept_cycle[first - 1];
    excess = real'(cycles - budget) / items;
    measured = 1'b1;
    $display("%s window: beats %0d to %0d, %0d cycles against an allowance of %0d (ROTATORS %0d), %0d round items, %0d dash boundaries, %0d subpath starts",
             unit, first, last, cycles, budget, rotators, rounds, crossings, starts);
    if (cycles > budget)
      fail($sformatf("the %s window of %s took %0d cycles, %0d more than its allowance",
                     unit, case_name, cycles, cycles - budget));
  endtask

  task automatic report_window(input integer mark, input string figure, input string unit);
    integer first, last;
    bit     measured;
    real    excess;

    first = -1;
    last  = -1;
    for (integer i = 0; i < beat_count; i++)
      if (beat_mark[i] == mark) begin
        if (first < 0)
          first = i;
        last = i;
      end
    judge_window(mark, first, last, figure, unit, measured, excess);
    if (measured)
      $display("FIGURE %s %0.3f", figure, excess);
  endtask

  // Windows of subpaths behind other work: every run of marked beats is a
  // window of its own, and the figure is the worst of them.
  task automatic report_behind();
    integer first;
    integer windows;
    bit     measured;
    real    excess;
    real    worst;

    windows = 0;
    worst = 0.0;
    first = -1;
    for (integer i = 0; i <= beat_count; i++) begin
      if (i < beat_count && beat_mark[i] == MARK_BEHIND) begin
        if (first < 0)
          first = i;
      end else if (first >= 0) begin
        judge_window(MARK_BEHIND, first, i - 1, "behind_cycles_excess", "subpath start behind work",
                     measured, excess);
        if (measured && (windows == 0 || excess > worst))
          worst = excess;
        if (measured)
          windows = windows + 1;
        first = -1;
      end
    end
    if (windows == 0)
      fail($sformatf("%s has no window of subpaths behind other work, so behind_cycles_excess is not measured", case_name));
    else
      $display("FIGURE behind_cycles_excess %0.3f", worst);
  endtask

  // ==========================================================================
  // Case run
  // ==========================================================================

  bit ring_filled  = 1'b0;
  bit feed_done    = 1'b0;
  bit fill_release = 1'b1;
  bit fill_begun   = 1'b0;

  // A full ring and FIFO must start to drain as soon as out_ready rises.
  task automatic check_drain();
    longint start;
    start = words_taken;
    repeat (64) @(posedge ras_clk);
    if (words_taken - start < 8)
      fail($sformatf("in_ready was low with out_ready low, but only %0d words came out in the 64 ras_clk cycles after out_ready rose",
                     words_taken - start));
  endtask

  task automatic watch_fill();
    fork
      begin
        integer stuck;
        stuck = 0;
        while (hold_output) begin
          @(posedge stk_clk);
          if (in_valid && in_ready !== 1'b1)
            stuck = stuck + 1;
          else
            stuck = 0;
          last_progress = $realtime;
          if (stuck >= FILL_STUCK && !ring_filled) begin
            ring_filled = 1'b1;
            $display("in_ready held low for %0d cycles with out_ready low", stuck);
            if (!fill_release)
              break;
            hold_output = 1'b0;
            check_drain();
          end else if (feed_done) begin
            hold_output = 1'b0;
          end
        end
      end
    join_none
  endtask

  task automatic run_case();
    bit ok;
    bit accepted;
    load_case(case_name, ok);
    if (!ok)
      return;
    analyse_case();
    time_limit = $realtime + 2.0e5 + 400.0 * beat_count + 60.0 * word_count;

    compare_on = 1'b1;
    expect_index = 0;
    if (fill_ring) begin
      hold_output = 1'b1;
      watch_fill();
    end

    for (integer i = 0; i < beat_count; i++) begin
      calm = beat_mark[i] != MARK_NONE;
      if (!calm)
        random_stall(in_stall_pct);
      // out_ready held low until the ring is full
      if (beat_mark[i] == MARK_FILL && !fill_begun) begin
        fill_begun = 1'b1;
        ring_filled = 1'b0;
        hold_output = 1'b1;
        watch_fill();
      end
      feed_index = i;
      send_beat(beats[i], 1'b0, accepted, accept_cycle[i], accept_time[i]);
      accept_wait[i] = last_wait;
      accept_idle[i] = idle_edges;
      accept_held[i] = held_edges;
      if (idle_after_path && is_path_end(beats[i])) begin
        in_valid = 1'b0;
        wait_quiet();
        if (expect_index > 0 && words[expect_index - 1][95:64] !== words[expect_index - 1][127:96])
          fail($sformatf("word %0d, the last before an idle path end, does not end with a repeat", expect_index - 1));
        check_path_start = 1'b1;
      end
    end
    in_valid = 1'b0;
    calm = 1'b0;
    feed_done = 1'b1;

    wait_expected();
    check_path_start = 1'b0;
    wait_quiet();

    if ((fill_ring || fill_begun) && !ring_filled)
      fail($sformatf("in_ready never stayed low with out_ready low: the %0d words of %s did not fill the ring and FIFO",
                     word_count, case_name));
    if (measure_latency) begin
      if (lat_count > 0)
        report_latency();
      else if (test_name == "workload")
        fail("the workload case has no latency entries");
    end else if (lat_count > 0) begin
      $display("note: join latency not measured in this run because out_ready stalls");
    end
    if (measure_rate)
      report_rate();
    if (measure_round)
      report_window(MARK_ROUND, "round_cycles_excess", "round item");
    if (measure_dash)
      report_window(MARK_DASH, "dash_cycles_excess", "dash boundary");
    if (measure_butt)
      report_window(MARK_BUTT, "butt_cycles_excess", "subpath start");
    if (measure_behind)
      report_behind();
  endtask

  // ==========================================================================
  // Reset runs
  // ==========================================================================

  bit         reset_started = 1'b0;
  bit         reset_done    = 1'b0;
  bit         copy_expected = 1'b0;
  reg [31:0]  break_vertex [0:1];
  integer     traffic_x = 0;
  integer     traffic_y = 0;

  function automatic [47:0] random_beat();
    bit first, last;
    if ($urandom_range(99, 0) < 8) begin
      case ($urandom_range(5, 0))
        0: return config_beat(4'd0, 16'($urandom_range(16'h1fff, 0)));
        1: return config_beat(4'd1, 16'($urandom_range(3, 0)));
        2: return config_beat(4'd2, 16'($urandom_range(3, 0)));
        3: return config_beat(4'd3, 16'($urandom_range(16'hffff, 0)));
        4: return config_beat(4'd4, 16'($urandom_range(15, 0)));
        default: return config_beat(4'($urandom_range(15, 5)), 16'($urandom_range(2048, 128)));
      endcase
    end
    first = $urandom_range(99, 0) < 12;
    last  = $urandom_range(99, 0) < 12;
    traffic_x = $urandom_range(2047, 0) - 1024;
    traffic_y = $urandom_range(2047, 0) - 1024;
    return vertex_beat(first, last, last && $urandom_range(1, 0), last && $urandom_range(2, 0) == 0,
                       16'(traffic_x), 16'(traffic_y));
  endfunction

  // Six subpaths of 20 vertices, the last ending the path
  function automatic [47:0] waiting_beat(input integer index);
    integer subpath;
    integer vertex;
    subpath = index / 20;
    vertex  = index % 20;
    return vertex_beat(vertex == 0, vertex == 19, 1'b0, vertex == 19 && subpath == 5,
                       16'(16 * (40 * vertex - 900)), 16'(16 * (150 * subpath - 600 + 25 * (vertex % 2))));
  endfunction

  function automatic [47:0] terminator();
    return vertex_beat(1'b0, 1'b1, 1'b0, 1'b1, 16'(traffic_x + 37), 16'(traffic_y - 21));
  endfunction

  task automatic apply_reset(input real at_time, input integer mode);
    real    gap;
    integer order;

    #(at_time - $realtime);
    reset_seen = 1'b1;
    compare_on = 1'b0;
    capture_on = 1'b0;
    extra_pending = 1'b0;
    if (mode != 2) begin
      stk_rst_n = 1'b0;
      stk_fall_time = $realtime;
    end
    if (mode != 1) begin
      ras_rst_n = 1'b0;
      ras_fall_time = $realtime;
      sent_since_ras_reset = 1'b0;
    end
    reset_started = 1'b1;

    // release, in either order for both
    order = (mode == 3) ? $urandom_range(2, 0) : 0;
    gap = $urandom_range(8, 0) * stk_period + 0.37;
    #(RESET_NS);
    if (order == 0) begin
      stk_rst_n = 1'b1;
      ras_rst_n = 1'b1;
    end else if (order == 1) begin
      stk_rst_n = 1'b1;
      #(gap);
      ras_rst_n = 1'b1;
    end else begin
      ras_rst_n = 1'b1;
      #(gap);
      stk_rst_n = 1'b1;
    end
    hold_output = 1'b0;

    // expectations after the release
    break_vertex[0] = prior_vertex;
    break_vertex[1] = last_vertex;
    copy_expected = (mode == 1) && sent_since_ras_reset;
    extra_word = {4{last_vertex}};
    extra_pending = copy_expected;
    expect_index = 0;
    capture_count = 0;
    capture_on = 1'b1;
    compare_on = (mode != 2);
    reset_done = 1'b1;
  endtask

  function automatic longint twice_area(input [31:0] a, input [31:0] b, input [31:0] c);
    longint ax, ay, bx, by, cx, cy;
    ax = $signed(a[15:0]);
    ay = $signed(a[31:16]);
    bx = $signed(b[15:0]);
    by = $signed(b[31:16]);
    cx = $signed(c[15:0]);
    cy = $signed(c[31:16]);
    return (bx - ax) * (cy - ay) - (by - ay) * (cx - ax);
  endfunction

  // Every triangle that holds a vertex sent before the reset or a vertex of
  // the copy word must have no area, up to the second vertex of the new stream.
  task automatic check_break(input integer iteration);
    reg [31:0] strip [0:9];
    if (!copy_expected || capture_count < 2)
      return;
    strip[0] = break_vertex[0];
    strip[1] = break_vertex[1];
    for (integer w = 0; w < 2; w++)
      for (integer v = 0; v < 4; v++)
        strip[2 + 4 * w + v] = capture[w][32 * v +: 32];
    for (integer i = 0; i < 6; i++)
      if (twice_area(strip[i], strip[i + 1], strip[i + 2]) != 0)
        fail($sformatf("reset %0d: triangle %08h %08h %08h across the break has area",
                       iteration, strip[i], strip[i + 1], strip[i + 2]));
  endtask

  // With nothing left to pack, the restart repeats the case's first vertex,
  // which shifts the case's first path by one vertex up to its padding.
  function automatic bit restart_on_first();
    reg [31:0] expected_vertex;
    bit        ok;
    for (integer m = 1; m <= word_count; m++) begin
      ok = 1'b1;
      for (integer i = m; i < word_count && ok; i++)
        if (capture[i] !== words[i])
          ok = 1'b0;
      for (integer k = 0; k < 4 * m && ok; k++) begin
        expected_vertex = (k == 0) ? words[0][31:0] : words[(k - 1) / 4][32 * ((k - 1) % 4) +: 32];
        if (capture[k / 4][32 * (k % 4) +: 32] !== expected_vertex)
          ok = 1'b0;
      end
      if (ok)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic check_tail(input integer iteration);
    integer start;
    if (capture_count > MAX_CAPTURE) begin
      fail($sformatf("reset %0d: %0d words after the release overflow the capture", iteration, capture_count));
      return;
    end
    if (capture_count < word_count) begin
      fail($sformatf("reset %0d: %0d words after ras_rst_n, expected at least the %0d of %s",
                     iteration, capture_count, word_count, case_name));
      return;
    end
    start = capture_count - word_count;
    if (start == 0 && restart_on_first())
      return;
    for (integer i = 0; i < word_count; i++)
      if (capture[start + i] !== words[i]) begin
        fail($sformatf("reset %0d: word %0d of %s is %s, expected %s (after %0d tail words)",
                       iteration, i, case_name, vertices(capture[start + i]), vertices(words[i]), start));
        break;
      end
  endtask

  task automatic restore_config();
    bit     accepted;
    longint cycle;
    real    when;
    for (integer a = 0; a < 16; a++) begin
      if (a == 6 || a == 7)
        continue;
      send_beat(config_beat(4'(a), a == 0 ? 16'h0010 : (a == 3 ? 16'h0400 : 16'h0000)),
                1'b0, accepted, cycle, when);
    end
  endtask

  task automatic run_resets();
    bit     ok;
    bit     accepted;
    longint cycle;
    real    when;
    real    anchor;
    real    phase;
    integer offset;
    integer length;
    bit     fill;
    bit     stk_side;
    bit     pending;
    bit     waiting;
    integer iterations;
    string  start;
    reg [47:0] pending_beat;

    load_case(case_name, ok);
    if (!ok)
      return;
    stk_side = (reset_mode != 2);
    iterations = reset_iterations + (reset_mode == 1 ? PORT_PHASES : 0);
    time_limit = $realtime + iterations * (2.0e4 + 400.0 * beat_count + 60.0 * word_count);

    for (integer iteration = 0; iteration < iterations; iteration++) begin
      compare_on = 1'b0;
      capture_on = 1'b0;
      out_stall_pct = $urandom_range(2, 0) * 20;
      fill = (reset_mode != 1) && (iteration % 8 == 3);
      waiting = (reset_mode == 1) && iteration < PORT_PHASES;
      length = waiting ? 0 : $urandom_range(48, 0);
      feed_index = -1;
      reset_started = 1'b0;
      reset_done = 1'b0;

      // random start state
      for (integer i = 0; i < length; i++) begin
        random_stall(20);
        send_beat(random_beat(), 1'b0, accepted, cycle, when);
      end

      pending = 1'b0;
      if (fill) begin
        ring_filled = 1'b0;
        feed_done = 1'b0;
        fill_release = 1'b0;
        hold_output = 1'b1;
        watch_fill();
        for (integer i = 0; i < 6000 && !ring_filled; i++) begin
          pending_beat = random_beat();
          offer_beat(pending_beat, accepted);
          pending = !accepted;
        end
        if (!ring_filled)
          fail($sformatf("reset %0d: random traffic never filled the ring and FIFO", iteration));
        anchor = $realtime;
      end else if (!waiting) begin
        send_beat(terminator(), 1'b0, accepted, cycle, anchor);
      end

      // word waiting at out_data, stk_rst_n falling at a swept phase of ras_clk
      if (waiting) begin
        out_stall_pct = 0;
        hold_output = 1'b1;
        restore_config();
        for (integer i = 0; i < 120; i++)
          send_beat(waiting_beat(i), 1'b0, accepted, cycle, when);
        idle_input(WAIT_CYCLES);
        if (out_valid !== 1'b1)
          fail($sformatf("reset %0d: no word waits at out_data %0d cycles after a path sent with out_ready low",
                         iteration, WAIT_CYCLES));
        @(posedge ras_clk);
        phase = (iteration + 0.5) / PORT_PHASES;
        start = $sformatf("word waiting, stk_rst_n fell %0.2f ras_clk cycles after an edge", phase);
        fork
          apply_reset($realtime + phase * RAS_PERIOD, reset_mode);
        join_none
        wait (reset_started);
        hold_output = 1'b0;
      end else begin
        // reset at a swept cycle after the anchor, mid-traffic
        offset = iteration % 40;
        phase = 0.1 + 0.8 * ((iteration * 0.618034) - $floor(iteration * 0.618034));
        start = $sformatf("offset %0d.%0d cycles", offset, $rtoi(phase * 10.0));
        fork
          apply_reset(anchor + (offset + phase) * stk_period, reset_mode);
        join_none
      end
      while (!reset_started) begin
        if (pending) begin
          send_beat(pending_beat, stk_side, accepted, cycle, when);
          pending = 1'b0;
        end else if (fill)
          idle_input(1);
        else
          send_beat(random_beat(), stk_side, accepted, cycle, when);
      end

      // first access right after the release
      if (stk_side) begin
        first_pending = 1'b1;
      end else begin
        wait (reset_done);
        @(posedge stk_clk);
        #(DRIVE_NS);
        send_beat(terminator(), 1'b0, accepted, cycle, when);
        restore_config();
      end
      for (integer i = 0; i < beat_count; i++) begin
        if (i > 0)
          random_stall(10);
        feed_index = i;
        send_beat(beats[i], 1'b0, accepted, cycle, when);
      end
      in_valid = 1'b0;
      if (first_pending)
        fail($sformatf("reset %0d: the first beat was never accepted", iteration));

      // stream after the reset
      if (stk_side) begin
        wait_expected();
        wait_quiet();
        check_break(iteration);
      end else begin
        wait_quiet();
        check_tail(iteration);
      end
      if (capture_count > 0 && capture[0][31:0] !== capture[0][63:32])
        fail($sformatf("reset %0d: the stream after the reset starts with %s, not with a repeated vertex",
                       iteration, vertices(capture[0])));
      $display("reset %0d: %0s, %0d words after the release, copy word %0s", iteration, start,
               capture_count, copy_expected ? "expected" : "not expected");
    end
    if (stk_side)
      $display("first beat accepted %0d to %0d cycles after the stk_rst_n release", first_accept_min, first_accept_max);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    bit known;

    // options
    if (!$value$plusargs("period_ns=%f", stk_period))
      stk_period = 12.5;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("rotators=%d", rotators))
      rotators = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    known = 1'b1;
    case_name = test_name;
    in_stall_pct = 0;
    out_stall_pct = 0;
    reset_mode = 0;
    reset_iterations = 40;
    idle_after_path = 1'b0;
    fill_ring = 1'b0;
    measure_latency = 1'b1;
    measure_rate = 1'b0;
    measure_round = 1'b0;
    measure_dash = 1'b0;
    measure_butt = 1'b0;
    measure_behind = 1'b0;
    case (test_name)
      "workload": measure_rate = 1'b1;
      "joins":    begin measure_round = 1'b1; measure_behind = 1'b1; end
      "caps":     begin measure_round = 1'b1; measure_butt = 1'b1; measure_behind = 1'b1; end
      "dashes":   begin in_stall_pct = 20; out_stall_pct = 20; measure_dash = 1'b1;
                        measure_behind = 1'b1; end
      "config":   in_stall_pct = 25;
      "short":    ;
      "range":    begin in_stall_pct = 15; out_stall_pct = 30; measure_latency = 1'b0; end
      "pathend":  idle_after_path = 1'b1;
      "mix":      begin in_stall_pct = 10; out_stall_pct = 15; fill_ring = 1'b1; measure_latency = 1'b0; end
      "reset_stk":  begin reset_mode = 1; case_name = "short"; end
      "reset_ras":  begin reset_mode = 2; case_name = "short"; end
      "reset_both": begin reset_mode = 3; case_name = "short"; end
      "thr_a", "thr_b", "thr_c", "thr_d", "thr_e": measure_behind = 1'b1;
      default:    known = 1'b0;
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("iterations=%d", reset_iterations));
    $display("test=%s case=%s period %0.3f ns, ras_clk %0.3f ns, seed %0d, ROTATORS %0d",
             test_name, case_name, stk_period, RAS_PERIOD, seed, rotators);

    run_clocks();
    run_watchdog();

    // power-up reset, stk_rst_n alone for four ras_clk cycles
    #(2.0);
    armed = 1'b1;
    reset_seen = 1'b1;
    stk_rst_n = 1'b0;
    stk_fall_time = $realtime;
    #(4.0 * RAS_PERIOD);
    ras_rst_n = 1'b0;
    ras_fall_time = $realtime;
    #(RESET_NS + 40.0);
    stk_rst_n = 1'b1;
    ras_rst_n = 1'b1;
    last_progress = $realtime;

    if (!known)
      fail($sformatf("unknown test %s", test_name));
    else if (reset_mode == 0)
      run_case();
    else
      run_resets();
    finish_run();
  end

endmodule
