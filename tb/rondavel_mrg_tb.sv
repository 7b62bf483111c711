// Self-checking testbench of rondavel_mrg at its ports
`timescale 1ns / 1ps

module rondavel_mrg_tb;

  // The read DMA model keeps one channel for each rd_run value, and the engine is built with 12 runs.
  localparam int CHANNELS = 16;
  localparam int ENGINE_RUNS = 12;
  localparam int CREDITS = 5;
  localparam int RING_BITS = 478;
  localparam int CASE_LINES = 65536;
  localparam int MAX_JOBS = 64;
  localparam int ERROR_LIMIT = 5;
  localparam int STALL_LIMIT = 30000;
  localparam longint CYCLE_LIMIT = 4000000;
  localparam int WORKLOAD_RATE_MIN = 850;

  localparam logic [7:0] LINE_CONFIG = 8'h01;
  localparam logic [7:0] LINE_BEAT = 8'h02;
  localparam logic [7:0] LINE_END_OF_RUN = 8'h03;
  localparam logic [7:0] LINE_OUTPUT = 8'h04;
  localparam logic [7:0] LINE_END_OF_MERGE = 8'h05;
  localparam logic [7:0] LINE_END_OF_CASE = 8'hFF;

  localparam int STATUS_ARMED = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int RING_LEVEL_BIT = 5;
  localparam int RING_MASK_LSB = 6;
  localparam int RING_SNAP_LSB = 22;
  localparam int RING_SNAP_STRIDE = 57;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // ports
  logic clk = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_shift0 = 1'b0;
  logic clk_shift1 = 1'b0;
  logic clk_shift2 = 1'b0;
  logic clk_shift3 = 1'b0;
  logic rst_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic rd_valid = 1'b0;
  logic rd_ready;
  logic [3:0] rd_run = '0;
  logic rd_eor = 1'b0;
  logic [511:0] rd_data = '0;
  logic rd_credit_valid;
  logic [3:0] rd_credit_run;
  logic wr_valid;
  logic wr_ready = 1'b0;
  logic wr_eom;
  logic [511:0] wr_data;
  logic ring_si = 1'b0;
  logic ring_so;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;

  rondavel_mrg dut (
    .clk(clk),
    .clk_ring(clk_ring),
    .clk_shift0(clk_shift0),
    .clk_shift1(clk_shift1),
    .clk_shift2(clk_shift2),
    .clk_shift3(clk_shift3),
    .rst_n(rst_n),
    .rst_ring_n(rst_ring_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_run(rd_run),
    .rd_eor(rd_eor),
    .rd_data(rd_data),
    .rd_credit_valid(rd_credit_valid),
    .rd_credit_run(rd_credit_run),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_eom(wr_eom),
    .wr_data(wr_data),
    .ring_si(ring_si),
    .ring_so(ring_so),
    .ring_shift(ring_shift),
    .ring_update(ring_update)
  );

  // clocks
  real period_ns = 1.176;
  string test_name = "smoke";
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts on an odd picosecond so that its edges never meet a core edge.
  initial begin
    #3.373;
    forever #5.0 clk_ring = ~clk_ring;
  end

  // random numbers
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return (limit == 0) ? 0 : int'(random_state[47:16] % limit);
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  // errors and verdict
  int errors = 0;
  bit finished = 1'b0;

  task automatic finish_bench();
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d, test %s: %s", $realtime, cycle, test_name, message);
    if (errors >= ERROR_LIMIT && !finished) finish_bench();
  endtask

  // case file
  logic [527:0] case_mem [CASE_LINES];
  string case_name;
  int job_count;
  logic [477:0] job_config [MAX_JOBS];
  int job_records [MAX_JOBS];
  int job_outputs [MAX_JOBS];
  int job_expected_end [MAX_JOBS];
  int line_job [CASE_LINES];
  int run_beats [CHANNELS][$];
  int expected_lines [$];

  function automatic logic [7:0] line_kind(input int line);
    return case_mem[line][527:520];
  endfunction

  function automatic int line_run(input int line);
    return int'(case_mem[line][519:516]);
  endfunction

  task automatic load_case(input string name);
    int job;
    bit ended;
    case_name = name;
    for (int line = 0; line < CASE_LINES; line++) case_mem[line] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, case_mem);
    for (int r = 0; r < CHANNELS; r++) run_beats[r].delete();
    expected_lines.delete();
    job = -1;
    ended = 1'b0;
    for (int line = 0; line < CASE_LINES && !ended; line++) begin
      line_job[line] = job;
      case (line_kind(line))
        LINE_CONFIG: begin
          job++;
          if (job >= MAX_JOBS) $fatal(1, "case %s has more than %0d jobs", name, MAX_JOBS);
          line_job[line] = job;
          job_config[job] = case_mem[line][477:0];
          job_records[job] = 0;
          job_outputs[job] = 0;
          job_expected_end[job] = -1;
        end
        LINE_BEAT: begin
          run_beats[line_run(line)].push_back(line);
          job_records[job]++;
        end
        LINE_END_OF_RUN: run_beats[line_run(line)].push_back(line);
        LINE_OUTPUT: begin
          expected_lines.push_back(line);
          job_outputs[job]++;
        end
        LINE_END_OF_MERGE: begin
          expected_lines.push_back(line);
          job_expected_end[job] = expected_lines.size() - 1;
        end
        LINE_END_OF_CASE: ended = 1'b1;
        default:
          if (line == 0) $fatal(1, "case file tests/cases/%s.hex is missing or empty", name);
          else $fatal(1, "case %s word %0d has unknown kind %02h", name, line, line_kind(line));
      endcase
      if (job < 0 && !ended) $fatal(1, "case %s does not start with a configuration", name);
    end
    if (!ended) $fatal(1, "case %s has no end-of-case line", name);
    job_count = job + 1;
    for (int j = 0; j < job_count; j++) begin
      if (job_expected_end[j] < 0) $fatal(1, "case %s job %0d has no end-of-merge line", name, j);
      if (config_mask(job_config[j]) >> ENGINE_RUNS != 0)
        $fatal(1, "case %s job %0d has run mask %04h, which names a run the engine does not have",
               name, j, config_mask(job_config[j]));
    end
    for (int r = ENGINE_RUNS; r < CHANNELS; r++)
      if (run_beats[r].size() != 0) $fatal(1, "case %s sends beats on run %0d, which the engine does not have", name, r);
    $display("case %s: %0d jobs, %0d expected beats", name, job_count, expected_lines.size());
  endtask

  function automatic logic [15:0] config_mask(input logic [477:0] word);
    return word[RING_MASK_LSB +: 16];
  endfunction

  // read DMA state
  int run_next [CHANNELS];
  longint credit_ready [CHANNELS][$];
  int outstanding [CHANNELS];
  bit presenting = 1'b0;
  int present_run;
  int present_line;
  int release_job = -1;
  int held_lines [$];
  int credit_min_latency = 2;
  int credit_max_latency = 12;
  int idle_percent = 0;

  // write DMA state
  int expected_next = 0;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  bit output_stalled = 1'b0;
  logic [511:0] stalled_data;
  logic stalled_eom;

  // reset tracking and progress
  int release_count = 0;
  int first_accept_edge = -1;
  bit monitor_on = 1'b0;
  longint progress_cycle = 0;

  // credit and accept logs for latency tests
  longint credit_log_cycle [$];
  int credit_log_run [$];
  longint accept_log_cycle [$];
  int accept_log_run [$];

  // throughput figures
  bit measuring = 1'b0;
  int measure_job = -1;
  longint first_beat_cycle = -1;
  longint end_cycle = -1;
  longint lost_input = 0;
  longint lost_starved = 0;
  longint lost_output = 0;
  longint lost_other = 0;

  function automatic bit run_has_beat(input int r);
    int line;
    if (run_next[r] >= run_beats[r].size()) return 1'b0;
    line = run_beats[r][run_next[r]];
    foreach (held_lines[k])
      if (held_lines[k] == line) return 1'b0;
    return line_job[line] <= release_job;
  endfunction

  // Restart both DMA channels, which the core reset also resets.
  task automatic reset_channels();
    for (int r = 0; r < CHANNELS; r++) begin
      run_next[r] = 0;
      outstanding[r] = 0;
      credit_ready[r].delete();
      for (int c = 0; c < CREDITS; c++) credit_ready[r].push_back(0);
    end
    presenting = 1'b0;
    expected_next = 0;
    output_stalled = 1'b0;
  endtask

  function automatic string describe(input logic [511:0] data, input logic eom);
    if (eom) return "end-of-merge";
    return $sformatf("key %064h len %0d seq %014h type %02h vref %016h upper %030h",
                     data[255:0], data[261:256], data[319:264], data[327:320], data[391:328],
                     {data[511:392], data[263:262]});
  endfunction

  // Check one output beat against the next expected line.
  task automatic check_output();
    int line;
    logic [511:0] want;
    logic want_eom;
    if (expected_next >= expected_lines.size()) begin
      fail($sformatf("unexpected output beat: %s", describe(wr_data, wr_eom)));
      return;
    end
    line = expected_lines[expected_next];
    want_eom = (line_kind(line) == LINE_END_OF_MERGE);
    want = want_eom ? '0 : case_mem[line][511:0];
    if (wr_eom !== want_eom || wr_data !== want)
      fail($sformatf("case %s job %0d output %0d (word %0d): expected %s, got %s",
                     case_name, line_job[line], expected_next, line,
                     describe(want, want_eom), describe(wr_data, wr_eom)));
    if (measuring && want_eom && line_job[line] == measure_job) begin
      measuring = 1'b0;
      end_cycle = cycle;
    end
    expected_next++;
  endtask

  // port monitor
  always @(posedge clk) begin
    bit starved;
    cycle++;
    if (cycle > CYCLE_LIMIT && !finished) begin
      fail($sformatf("watchdog: more than %0d cycles", CYCLE_LIMIT));
      finish_bench();
    end

    if (!rst_n) begin
      release_count = 0;
      first_accept_edge = -1;
      if (monitor_on && (rd_ready !== 1'b0 || rd_credit_valid !== 1'b0 || wr_valid !== 1'b0))
        fail($sformatf("core reset: rd_ready %b rd_credit_valid %b wr_valid %b, all must be low",
                       rd_ready, rd_credit_valid, wr_valid));
      reset_channels();
    end else if (monitor_on) begin
      if (release_count < 1000) release_count++;

      if (release_count <= 3 && (rd_ready !== 1'b0 || rd_credit_valid !== 1'b0 || wr_valid !== 1'b0))
        fail($sformatf("edge %0d after core reset release: rd_ready %b rd_credit_valid %b wr_valid %b, all must be low",
                       release_count, rd_ready, rd_credit_valid, wr_valid));
      if (release_count == 4 && rd_valid && rd_ready !== 1'b1)
        fail("rd_ready is not high at the fourth edge after core reset release");

      // input beat
      if (rd_valid && rd_ready) begin
        if (!presenting || credit_ready[present_run].size() == 0)
          fail("bench read DMA sent a beat without a credit");
        else begin
          void'(credit_ready[present_run].pop_front());
          outstanding[present_run]++;
          run_next[present_run]++;
          accept_log_cycle.push_back(cycle);
          accept_log_run.push_back(present_run);
          if (measure_job >= 0 && first_beat_cycle < 0 && line_job[present_line] == measure_job) begin
            first_beat_cycle = cycle;
            measuring = 1'b1;
          end
        end
        if (first_accept_edge < 0) first_accept_edge = release_count;
        presenting = 1'b0;
        progress_cycle = cycle;
      end

      // credit
      if (rd_credit_valid === 1'b1) begin
        int r;
        r = int'(rd_credit_run);
        if (outstanding[r] == 0) fail($sformatf("credit for run %0d, which has no beat outstanding", r));
        else begin
          outstanding[r]--;
          credit_ready[r].push_back(cycle + random_range(credit_min_latency, credit_max_latency));
          credit_log_cycle.push_back(cycle);
          credit_log_run.push_back(r);
        end
        progress_cycle = cycle;
      end else if (rd_credit_valid !== 1'b0) fail("rd_credit_valid is unknown");

      // output beat
      if (output_stalled && (wr_valid !== 1'b1 || wr_data !== stalled_data || wr_eom !== stalled_eom))
        fail("output beat changed or was withdrawn before wr_ready");
      if (wr_valid === 1'b1 && wr_ready) begin
        check_output();
        progress_cycle = cycle;
      end else if (wr_valid !== 1'b0 && wr_valid !== 1'b1) fail("wr_valid is unknown");
      output_stalled = wr_valid === 1'b1 && !wr_ready;
      stalled_data = wr_data;
      stalled_eom = wr_eom;

      // cycles lost, as far as the ports show them
      if (measuring) begin
        starved = 1'b0;
        for (int r = 0; r < CHANNELS; r++)
          if (config_mask(job_config[measure_job])[r] && outstanding[r] == 0 && !(presenting && present_run == r)
              && run_next[r] < run_beats[r].size())
            starved = 1'b1;
        if (rd_valid && !rd_ready) lost_input++;
        if (starved) lost_starved++;
        if (wr_valid && !wr_ready) lost_output++;
        if (!wr_valid && !starved && !(rd_valid && !rd_ready)) lost_other++;
      end
    end
  end

  // read DMA and write DMA drivers
  initial begin
    reset_channels();
    forever begin
      @(posedge clk);
      #(period_ns * 0.25);

      if (!presenting && random_below(100) >= idle_percent) begin
        int best;
        int start;
        best = -1;
        start = random_below(CHANNELS);
        for (int n = 0; n < CHANNELS; n++) begin
          int r;
          r = (start + n) % CHANNELS;
          if (run_has_beat(r) && credit_ready[r].size() > 0 && credit_ready[r][0] <= cycle + 1)
            if (best < 0 || credit_ready[r][0] < credit_ready[best][0]) best = r;
        end
        if (best >= 0) begin
          presenting = 1'b1;
          present_run = best;
          present_line = run_beats[best][run_next[best]];
        end
      end
      if (presenting) begin
        rd_valid = 1'b1;
        rd_run = 4'(present_run);
        rd_eor = (line_kind(present_line) == LINE_END_OF_RUN);
        rd_data = rd_eor ? '0 : case_mem[present_line][511:0];
      end else begin
        rd_valid = 1'b0;
        rd_run = 4'(random_below(CHANNELS));
        rd_eor = random_below(2) == 1;
        for (int w = 0; w < 16; w++) rd_data[w * 32 +: 32] = random_below(32'hFFFF_FFFF);
      end

      case (ready_mode)
        READY_ALWAYS: wr_ready = 1'b1;
        READY_LOW: wr_ready = 1'b0;
        default: wr_ready = random_below(100) < ready_percent;
      endcase
    end
  end

  // watchdog
  initial begin
    forever begin
      repeat (1000) @(posedge clk);
      if (monitor_on && cycle - progress_cycle > STALL_LIMIT && !finished) begin
        fail($sformatf("watchdog: no beat, credit or ring activity for %0d cycles (case %s, %0d of %0d outputs seen)",
                       STALL_LIMIT, case_name, expected_next, expected_lines.size()));
        finish_bench();
      end
    end
  end

  // core clock steps
  task automatic step(input int count);
    repeat (count) @(posedge clk);
    #(period_ns * 0.1);
  endtask

  task automatic wait_job_done(input int job);
    while (expected_next <= job_expected_end[job]) step(1);
  endtask

  task automatic wait_outputs(input int count);
    while (expected_next < count) step(1);
  endtask

  // Every beat sent, every expected beat seen, and every credit back.
  task automatic check_case_done();
    step(100);
    for (int r = 0; r < CHANNELS; r++) begin
      if (run_next[r] != run_beats[r].size())
        fail($sformatf("run %0d sent %0d of %0d beats", r, run_next[r], run_beats[r].size()));
      if (outstanding[r] != 0) fail($sformatf("run %0d has %0d credits missing at the end", r, outstanding[r]));
    end
    if (expected_next != expected_lines.size())
      fail($sformatf("%0d of %0d expected beats seen", expected_next, expected_lines.size()));
  endtask

  // Start the loaded case again from its first beat. The end-of-run credits may trail the
  // end-of-merge beat by a few cycles, so we wait for them first.
  task automatic replay_case();
    for (int wait_cycles = 0; wait_cycles < 200; wait_cycles++) begin
      bit empty;
      empty = 1'b1;
      for (int r = 0; r < CHANNELS; r++)
        if (outstanding[r] != 0) empty = 1'b0;
      if (empty) break;
      step(1);
    end
    for (int r = 0; r < CHANNELS; r++) begin
      if (outstanding[r] != 0) fail($sformatf("replay with %0d beats of run %0d still in the engine", outstanding[r], r));
      run_next[r] = 0;
    end
    presenting = 1'b0;
    expected_next = 0;
    release_job = -1;
    held_lines.delete();
  endtask

  task automatic open_case(input string name);
    replay_case();
    load_case(name);
  endtask

  // core reset, low for exactly length clock periods
  task automatic core_reset(input int length);
    rst_n = 1'b0;
    #(period_ns * 0.05);
    if (rd_ready !== 1'b0 || rd_credit_valid !== 1'b0 || wr_valid !== 1'b0)
      fail($sformatf("rst_n low: rd_ready %b rd_credit_valid %b wr_valid %b, all must fall at once",
                     rd_ready, rd_credit_valid, wr_valid));
    #(period_ns * (length - 0.05));
    rst_n = 1'b1;
  endtask

  // ring steps, driven 1 ns after the ring edge
  task automatic ring_step(input int count);
    repeat (count) @(posedge clk_ring);
    #1.0;
    progress_cycle = cycle;
  endtask

  task automatic ring_reset(input int length);
    rst_ring_n = 1'b0;
    ring_step(length);
    rst_ring_n = 1'b1;
  endtask

  // Shift a word in, bit 0 first, and request an update. Without align the caller must
  // be at a ring step, and the first shift is sampled at the next ring edge.
  bit ring_abort = 1'b0;

  task automatic ring_load(input logic [477:0] word, input bit align = 1'b1);
    if (align) ring_step(1);
    for (int i = 0; i < RING_BITS && !ring_abort; i++) begin
      ring_shift = 1'b1;
      ring_si = word[i];
      ring_step(1);
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
    if (ring_abort) return;
    ring_update = 1'b1;
    ring_step(1);
    ring_update = 1'b0;
  endtask

  // Update with the load bit clear, then rotate the whole word so that the ring keeps its contents.
  // A quick read shifts out the status alone, which leaves a config bit at the load position,
  // so only a full load may follow it.
  task automatic ring_read(output logic [477:0] word, input bit quick = 1'b0);
    word = '0;
    ring_step(1);
    ring_update = 1'b1;
    ring_step(1);
    ring_update = 1'b0;
    for (int i = 0; i < (quick ? 4 : RING_BITS); i++) begin
      word[i] = ring_so;
      ring_shift = 1'b1;
      ring_si = ring_so;
      ring_step(1);
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
    if (word[3] !== 1'b0) fail($sformatf("status bit 3 is %b, must be zero", word[3]));
  endtask

  task automatic ring_status(output logic [3:0] status, input bit quick = 1'b0);
    logic [477:0] word;
    ring_read(word, quick);
    status = word[3:0];
  endtask

  // The status bits cross into the ring domain through synchronizers, so we let them settle first.
  task automatic expect_status(input string where, input logic armed, input logic busy, input logic in_reset);
    logic [3:0] status;
    ring_step(3);
    ring_status(status);
    if (status[STATUS_ARMED] !== armed || status[STATUS_BUSY] !== busy || status[STATUS_CORE_RESET] !== in_reset)
      fail($sformatf("%s: status armed %b busy %b core-in-reset %b, expected %b %b %b", where,
                     status[STATUS_ARMED], status[STATUS_BUSY], status[STATUS_CORE_RESET], armed, busy, in_reset));
  endtask

  // Status and the whole ring word. Each update clears the load bit.
  task automatic expect_ring(input string where, input logic [3:0] status, input logic [477:0] loaded);
    logic [477:0] word;
    ring_step(3);
    ring_read(word);
    if (word[3:0] !== status)
      fail($sformatf("%s: status %b, expected %b", where, word[3:0], status));
    if (word[477:4] !== {loaded[477:5], 1'b0})
      fail($sformatf("%s: ring word does not hold the loaded configuration", where));
  endtask

  // Same mask, opposite level flag and snapshot valid bits, so the outputs differ if it is used.
  function automatic logic [477:0] decoy_config(input logic [477:0] word);
    logic [477:0] decoy;
    decoy = word;
    decoy[RING_LEVEL_BIT] = ~word[RING_LEVEL_BIT];
    for (int i = 0; i < 8; i++)
      decoy[RING_SNAP_LSB + RING_SNAP_STRIDE * i + 56] = ~word[RING_SNAP_LSB + RING_SNAP_STRIDE * i + 56];
    return decoy;
  endfunction

  function automatic logic [477:0] empty_config(input logic [477:0] word);
    logic [477:0] empty;
    empty = word;
    empty[RING_MASK_LSB +: 16] = '0;
    return empty;
  endfunction

  // An end-of-run beat of a job. Holding it back keeps the job running.
  function automatic int end_of_run_line(input int job);
    for (int r = CHANNELS - 1; r >= 0; r--)
      foreach (run_beats[r][k])
        if (line_job[run_beats[r][k]] == job && line_kind(run_beats[r][k]) == LINE_END_OF_RUN) return run_beats[r][k];
    return -1;
  endfunction

  task automatic release_held();
    held_lines.delete();
  endtask

  // Run every job of the loaded case, each configured after the previous end-of-merge beat.
  task automatic run_case_in_order();
    ring_load(job_config[0]);
    release_job = 0;
    for (int j = 1; j < job_count; j++) begin
      release_job = j;
      wait_job_done(j - 1);
      ring_load(job_config[j]);
    end
    wait_job_done(job_count - 1);
    check_case_done();
  endtask

  task automatic report_rate(input string figure, input int minimum = 0);
    longint cycles;
    longint rate;
    cycles = end_cycle - first_beat_cycle;
    if (first_beat_cycle < 0 || end_cycle < 0 || cycles <= 0) begin
      fail("throughput window was not seen");
      return;
    end
    rate = (longint'(job_records[measure_job]) * 1000) / cycles;
    $display("%0d records of job %0d in %0d cycles", job_records[measure_job], measure_job, cycles);
    $display("cycles with rd_valid high and rd_ready low: %0d", lost_input);
    $display("cycles with a run of the mask starved: %0d", lost_starved);
    $display("cycles with wr_ready low: %0d", lost_output);
    $display("cycles with no output and no cause at the ports (ties, fetch): %0d", lost_other);
    $display("FIGURE %s %0d", figure, rate);
    if (rate < minimum) fail($sformatf("%0d records per 1000 cycles, the sustained workload must reach %0d", rate, minimum));
  endtask

  // tests
  task automatic test_workload(input bit slow_credits);
    load_case("workload");
    if (slow_credits) begin
      credit_min_latency = 12;
      credit_max_latency = 12;
    end
    measure_job = 0;
    run_case_in_order();
    report_rate(slow_credits ? "records_per_kcycle_slow_credits" : "records_per_kcycle", WORKLOAD_RATE_MIN);
    if (!slow_credits) $display("FIGURE cycles %0d", end_cycle - first_beat_cycle);
  endtask

  task automatic test_ties();
    load_case("ties");
    measure_job = 0;
    run_case_in_order();
    report_rate("records_per_kcycle_ties");
  endtask

  // Tie cost. Without contention a tie costs 5 cycles, or 6 when both runs sit in one key row.
  // Each pair runs with a tie and then as its untied twin, in which B1 is decided by its tag.
  localparam int TIE_PAIRS = 6;
  localparam int STARVED_PAIRS = 2;
  localparam int TIE_PAIR_A [TIE_PAIRS] = '{11, 11, 0, 4, 8, 11};
  localparam int TIE_PAIR_B [TIE_PAIRS] = '{0, 2, 1, 5, 6, 9};
  localparam int STARVED_PAIR_A [STARVED_PAIRS] = '{11, 0};
  localparam int STARVED_PAIR_B [STARVED_PAIRS] = '{0, 1};

  function automatic int tie_cost(input int a, input int b);
    return ((a < ENGINE_RUNS / 2) == (b < ENGINE_RUNS / 2)) ? 6 : 5;
  endfunction

  function automatic int beats_through(input int r, input int job);
    int count;
    count = 0;
    foreach (run_beats[r][k])
      if (line_job[run_beats[r][k]] <= job) count++;
    return count;
  endfunction

  function automatic longint first_logged(input longint log_cycle [$], input int log_run [$], input int r);
    foreach (log_cycle[k])
      if (log_run[k] == r) return log_cycle[k];
    return -1;
  endfunction

  task automatic clear_logs();
    credit_log_cycle.delete();
    credit_log_run.delete();
    accept_log_cycle.delete();
    accept_log_run.delete();
  endtask

  task automatic check_pair_mask(input int job, input int a, input int b);
    if (config_mask(job_config[job]) != 16'((1 << a) | (1 << b)))
      $fatal(1, "case %s job %0d has mask %04h, expected runs %0d and %0d", case_name, job,
             config_mask(job_config[job]), a, b);
  endtask

  // All five beats wait in the engine. The gap is from A1's credit to B1's.
  task automatic tie_gap_loaded(input int job, input int a, input int b, output longint gap);
    check_pair_mask(job, a, b);
    release_job = job;
    while (run_next[a] < beats_through(a, job) || run_next[b] < beats_through(b, job)) step(1);
    step(20);
    clear_logs();
    ring_load(job_config[job]);
    wait_job_done(job);
    step(20);
    gap = -1;
    if (credit_log_run.size() < 2 || credit_log_run[0] != a || credit_log_run[1] != b)
      fail($sformatf("job %0d: the first two credits are not for runs %0d then %0d", job, a, b));
    else gap = credit_log_cycle[1] - credit_log_cycle[0];
  endtask

  // Run a is starved while the job runs. The gap is from its record's arrival to B1's credit.
  task automatic tie_gap_starved(input int job, input int a, input int b, output longint gap);
    longint arrival;
    longint credit;
    check_pair_mask(job, a, b);
    foreach (run_beats[a][k])
      if (line_job[run_beats[a][k]] == job) held_lines.push_back(run_beats[a][k]);
    release_job = job;
    while (run_next[b] < beats_through(b, job)) step(1);
    step(20);
    ring_load(job_config[job]);
    step(50);
    clear_logs();
    release_held();
    wait_job_done(job);
    step(20);
    arrival = first_logged(accept_log_cycle, accept_log_run, a);
    credit = first_logged(credit_log_cycle, credit_log_run, b);
    gap = -1;
    if (arrival < 0 || credit < 0 || credit_log_run.size() == 0 || credit_log_run[0] != b)
      fail($sformatf("job %0d: run %0d's arrival or run %0d's first credit was not seen", job, a, b));
    else gap = credit - arrival;
  endtask

  task automatic test_tie_latency();
    int job;
    longint tied;
    longint untied;
    load_case("tie_latency");
    if (job_count != 2 * (TIE_PAIRS + STARVED_PAIRS)) $fatal(1, "case %s has %0d jobs", case_name, job_count);
    credit_min_latency = 1;
    credit_max_latency = 1;
    job = 0;

    for (int p = 0; p < TIE_PAIRS; p++) begin
      tie_gap_loaded(job, TIE_PAIR_A[p], TIE_PAIR_B[p], tied);
      tie_gap_loaded(job + 1, TIE_PAIR_A[p], TIE_PAIR_B[p], untied);
      $display("tie of runs %0d and %0d, all beats waiting: gap %0d cycles, %0d without the tie",
               TIE_PAIR_A[p], TIE_PAIR_B[p], tied, untied);
      if (untied != 1) fail($sformatf("runs %0d and %0d without a tie: winners %0d cycles apart, expected 1",
                                      TIE_PAIR_A[p], TIE_PAIR_B[p], untied));
      if (tied - untied != tie_cost(TIE_PAIR_A[p], TIE_PAIR_B[p]))
        fail($sformatf("tie of runs %0d and %0d costs %0d cycles, expected %0d", TIE_PAIR_A[p], TIE_PAIR_B[p],
                       tied - untied, tie_cost(TIE_PAIR_A[p], TIE_PAIR_B[p])));
      job += 2;
    end

    for (int p = 0; p < STARVED_PAIRS; p++) begin
      tie_gap_starved(job, STARVED_PAIR_A[p], STARVED_PAIR_B[p], tied);
      tie_gap_starved(job + 1, STARVED_PAIR_A[p], STARVED_PAIR_B[p], untied);
      $display("tie of runs %0d and %0d, run %0d starved: credit %0d cycles after the arrival, %0d without the tie",
               STARVED_PAIR_A[p], STARVED_PAIR_B[p], STARVED_PAIR_A[p], tied, untied);
      if (tied - untied != tie_cost(STARVED_PAIR_A[p], STARVED_PAIR_B[p]))
        fail($sformatf("tie of runs %0d and %0d after a starved run costs %0d cycles, expected %0d",
                       STARVED_PAIR_A[p], STARVED_PAIR_B[p], tied - untied,
                       tie_cost(STARVED_PAIR_A[p], STARVED_PAIR_B[p])));
      job += 2;
    end
    check_case_done();
  endtask

  task automatic test_versions();
    load_case("versions");
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    idle_percent = 10;
    run_case_in_order();
  endtask

  task automatic test_backpressure();
    load_case("stream");
    ring_load(job_config[0]);
    release_job = job_count - 1;
    wait_outputs(expected_lines.size() / 4);
    ready_mode = READY_LOW;
    step(400);
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    for (int j = 1; j < job_count; j++) begin
      wait_job_done(j - 1);
      ring_load(job_config[j]);
    end
    wait_job_done(job_count - 1);
    check_case_done();
  endtask

  task automatic test_empty_runs();
    load_case("empty");

    // The first job's beats wait in the engine while no job may run.
    release_job = 0;
    step(300);
    expect_status("reset default", 1'b0, 1'b0, 1'b0);
    ring_load(empty_config(job_config[0]));
    step(300);
    expect_ring("empty run mask", 4'b0000, empty_config(job_config[0]));
    if (expected_next != 0) fail("output while the run mask was empty");
    for (int r = 0; r < CHANNELS; r++)
      if (outstanding[r] != run_next[r]) fail($sformatf("credit for run %0d while no job ran", r));

    run_case_in_order();
    expect_status("after the last job", 1'b0, 1'b0, 1'b0);
  endtask

  // Job j is configured after job j-1 ends (scenario 0), during it (1), or twice during it
  // with the second update winning (2). A job that the next one must overlap is held by
  // keeping back one of its end-of-run beats.
  function automatic int job_scenario(input int job);
    if (job <= 0 || job >= job_count) return 0;
    if (job_count == 3 && job == 2) return 2;
    return (job - 1) % 3;
  endfunction

  task automatic release_job_beats(input int job);
    if (job_scenario(job + 1) != 0 || job == job_count - 1) held_lines.push_back(end_of_run_line(job));
    release_job = job;
  endtask

  task automatic test_jobs();
    load_case("jobs");
    ring_load(job_config[0]);
    release_job_beats(0);
    for (int j = 1; j < job_count; j++) begin
      if (job_scenario(j) == 0) begin
        release_job_beats(j);
        wait_job_done(j - 1);
        step(20);
        expect_status($sformatf("job %0d done", j - 1), 1'b0, 1'b0, 1'b0);
        ring_load(job_config[j]);
      end else begin
        if (job_scenario(j) == 2) begin
          ring_load(decoy_config(job_config[j]));
          expect_status($sformatf("first update during job %0d", j - 1), 1'b1, 1'b1, 1'b0);
        end
        ring_load(job_config[j]);
        expect_status($sformatf("update during job %0d", j - 1), 1'b1, 1'b1, 1'b0);
        release_held();
        release_job_beats(j);
        wait_job_done(j - 1);
      end
    end

    // An update with an empty mask cancels the pending job.
    ring_load(job_config[0]);
    ring_load(empty_config(job_config[0]));
    expect_status("cancel during the last job", 1'b0, 1'b1, 1'b0);
    release_held();
    wait_job_done(job_count - 1);
    step(200);
    expect_status("after the last job", 1'b0, 1'b0, 1'b0);
    check_case_done();
  endtask

  task automatic test_core_reset();
    logic [3:0] status;
    bit ran;
    load_case("reset");

    // alone, in mid-traffic, with rd_valid high, then the first access after it
    ring_load(job_config[0]);
    release_job = job_count - 1;
    wait_outputs(1);
    do begin
      @(posedge clk);
      #(period_ns * 0.5);
    end while (!presenting && expected_next <= job_expected_end[0]);
    if (!presenting) fail("no beat was waiting when the core reset was due");
    core_reset(4);
    step(8);
    if (first_accept_edge != 4)
      fail($sformatf("first beat after the core reset accepted at edge %0d after release, expected 4", first_accept_edge));
    expect_ring("after core reset", 4'b0000, job_config[0]);
    run_case_in_order();
    expect_status("after the replay", 1'b0, 1'b0, 1'b0);

    // status while the core is held in reset
    release_job = -1;
    step(1);
    rst_n = 1'b0;
    ring_step(4);
    expect_status("core held in reset", 1'b0, 1'b0, 1'b1);
    step(1);
    rst_n = 1'b1;
    ring_step(4);
    expect_status("core out of reset", 1'b0, 1'b0, 1'b0);

    // reset start swept over the ring-to-core transfer
    for (int offset = -8; offset <= 9; offset++) begin
      realtime update_edge;
      ring_step(1);
      update_edge = $realtime - 1.0 + (RING_BITS + 1) * 10.0;
      fork
        ring_load(job_config[0], 1'b0);
        begin
          #(update_edge + (offset - 1) * period_ns - $realtime);
          step(1);
          core_reset(4);
        end
      join
      step(10);
      ring_step(3);
      ring_status(status, 1'b1);
      ran = status[STATUS_ARMED] === 1'b1 || status[STATUS_BUSY] === 1'b1;
      $display("core reset %0d cycles after the update: %0s", offset, ran ? "job ran" : "not armed");
      if (ran) begin
        release_job = 0;
        wait_job_done(0);
        replay_case();
      end
    end

    // recovery by a new update
    step(1);
    core_reset(4);
    step(10);
    run_case_in_order();
  endtask

  task automatic test_ring_reset();
    logic [3:0] status;
    bit ran;
    load_case("jobs");

    // alone, with the next job pending, then in mid-traffic of a running job
    ring_load(job_config[0]);
    release_job = 0;
    if (job_count > 1) begin
      held_lines.push_back(end_of_run_line(0));
      release_job = 1;
      ring_load(job_config[1]);
      ring_step(1);
      ring_reset(2);
      ring_step(2);
      begin
        logic [477:0] word;
        ring_read(word);
        if (word[3:0] !== 4'b0011) fail($sformatf("ring reset with a job pending: status %b, expected armed and busy", word[3:0]));
        if (word[477:4] !== '0) fail("ring reset did not restore the default word");
      end
      release_held();
      wait_job_done(0);
      wait_outputs(job_expected_end[0] + 1 + job_outputs[1] / 2);
    end else wait_outputs(job_outputs[0] / 2);
    ring_step(1);
    ring_reset(2);
    wait_job_done(job_count > 1 ? 1 : 0);

    // ring reset in each ring cycle around an update
    open_case("smoke");
    for (int offset = -3; offset <= 2; offset++) begin
      ring_step(1);
      fork
        ring_load(job_config[0], 1'b0);
        begin
          ring_step(RING_BITS + offset);
          ring_reset(2);
        end
      join
      ring_step(3);
      ring_status(status, 1'b1);
      ran = status[STATUS_ARMED] === 1'b1 || status[STATUS_BUSY] === 1'b1;
      $display("ring reset %0d ring cycles from the update: %0s", offset, ran ? "job ran" : "not armed");
      if (ran) begin
        release_job = 0;
        wait_job_done(0);
        replay_case();
      end
    end

    // load at the minimum distance, first shift sampled at the third ring edge after release
    ring_step(1);
    ring_reset(2);
    ring_step(2);
    ring_load(job_config[0], 1'b0);
    release_job = 0;
    wait_job_done(0);
    check_case_done();
  endtask

  task automatic test_both_resets();
    logic [3:0] status;
    load_case("reset");
    for (int trial = 0; trial < 6; trial++) begin
      int delay;
      if (trial % 2 == 0) delay = random_range(1, 4100);
      else delay = random_range(4100, 4100 + 2 * expected_lines.size());
      release_job = 0;
      ring_abort = 1'b0;
      fork
        ring_load(job_config[0]);
        begin
          step(delay);
          ring_abort = 1'b1;
          rst_ring_n = 1'b0;
          fork
            core_reset(4);
            #20.0 rst_ring_n = 1'b1;
          join
        end
      join
      ring_abort = 1'b0;
      $display("both resets %0d cycles into trial %0d", delay, trial);
      step(10);
      ring_step(3);
      ring_status(status, 1'b1);
      if (status[STATUS_ARMED] === 1'b1 || status[STATUS_BUSY] === 1'b1) begin
        wait_job_done(0);
        replay_case();
      end
    end
    step(1);
    core_reset(4);
    step(10);
    run_case_in_order();
    expect_status("after the last job", 1'b0, 1'b0, 1'b0);
  endtask

  // sequence
  initial begin
    int seed;
    for (int i = 0; i < test_name.len(); i++) random_state = random_state * 31 + 64'(test_name[i]);
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (64'(seed) << 17);

    // Power-up with the ring reset at its minimum length. The core leaves reset only after the
    // third ring edge since rst_ring_n fell, which is when the ring reset clears the update request.
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    #20.0;
    rst_ring_n = 1'b1;
    ring_step(1);
    step(1);
    monitor_on = 1'b1;
    rst_n = 1'b1;
    ring_step(3);
    step(10);

    case (test_name)
      "smoke": begin
        load_case("smoke");
        run_case_in_order();
        expect_status("after the last job", 1'b0, 1'b0, 1'b0);
      end
      "workload": test_workload(1'b0);
      "workload_slow_credits": test_workload(1'b1);
      "ties": test_ties();
      "tie_latency": test_tie_latency();
      "versions": test_versions();
      "backpressure": test_backpressure();
      "empty_runs": test_empty_runs();
      "jobs": test_jobs();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
