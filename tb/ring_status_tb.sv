// Status field of the control ring against the states that the core had
`timescale 1ns / 1ps

module ring_status_tb;
  import mrg_pkg::*;

  localparam longint CORE_PS = 1176;
  localparam longint RING_PS = 10000;
  localparam int PHASES = 500;
  localparam int LAST_EDGE = 10;
  localparam int EVENT_EDGE = 5;

  // ports
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic clk_ring = 1'b0;
  logic rst_ring_n = 1'b0;
  logic ring_si = 1'b0;
  logic ring_so;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic merge_done = 1'b0;
  logic eom_sent = 1'b0;
  logic job_running;
  logic [MAX_RUNS-1:0] run_mask;
  logic level;
  logic [SNAPSHOTS-1:0][SEQ_BITS-1:0] snap_seq;
  logic [SNAPSHOTS-1:0] snap_valid;

  mrg_ring dut (
    .clk(clk),
    .rst(rst),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .ring_si(ring_si),
    .ring_so(ring_so),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .merge_done(merge_done),
    .eom_sent(eom_sent),
    .job_running(job_running),
    .run_mask(run_mask),
    .level(level),
    .snap_seq(snap_seq),
    .snap_valid(snap_valid)
  );

  // Core edges fall at 588 ps plus whole core periods.
  always #0.588 clk = ~clk;

  // Status path skew
  // One status bit reaches the ring register later than the other two, as a path within the
  // 1,176 ps bound of the crossing may.
  real late_ns[3] = '{0.0, 0.0, 0.0};
  logic [2:0] status_late;

  always @(dut.snapshot_q[0]) status_late[0] <= #(late_ns[0]) dut.snapshot_q[0];
  always @(dut.snapshot_q[1]) status_late[1] <= #(late_ns[1]) dut.snapshot_q[1];
  always @(dut.snapshot_q[2]) status_late[2] <= #(late_ns[2]) dut.snapshot_q[2];

  initial begin
    force dut.snapshot_ring = status_late;
    #0.01;
    status_late = dut.snapshot_q;
  end

  // states of the core
  // Bits 2:0 are core in reset, busy and armed, as the status field gives them.
  logic [2:0] core_state;
  logic [2:0] history[$];
  logic [2:0] written[$];

  assign core_state = {rst, dut.running_q & ~rst, dut.armed_q & ~rst};

  // The state is taken 1 ps after a change, once the reset gating has settled.
  always @(core_state) begin
    #0.001;
    if (history.size() == 0 || history[history.size() - 1] !== core_state) history.push_back(core_state);
  end

  function automatic string trace();
    string text = "wrote";
    foreach (written[i]) text = {text, $sformatf(" %b", written[i])};
    text = {text, ", core had"};
    foreach (history[i]) text = {text, $sformatf(" %b", history[i])};
    return text;
  endfunction

  // Each write must be a state that the core had, no earlier than the one written before it.
  function automatic int torn_writes();
    int at = 0;
    int torn = 0;
    foreach (written[i]) begin
      int found = -1;
      for (int j = at; j < history.size() && found < 0; j++)
        if (history[j] === written[i]) found = j;
      if (found < 0) torn++;
      else at = found;
    end
    return torn;
  endfunction

  // ring cycles
  // The ring clock stands low between trials, and each trial places its edges against the core
  // clock to the picosecond. Inputs for an edge are set after the edge before it.
  longint next_edge_ps = 0;
  int updates = 0;
  int failures = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic ring_edge(input logic shift, input logic si, input logic update);
    logic writes;
    ring_shift = shift;
    ring_si = si;
    ring_update = update;
    #((next_edge_ps - now_ps()) / 1000.0);
    writes = update & ~dut.rst_ring;
    clk_ring = 1'b1;
    #0.1;
    if (writes) begin
      updates++;
      written.push_back(dut.control_q[2:0]);
      if (ring_so !== dut.control_q[0]) begin
        failures++;
        $display("ring_so %b does not show status bit 0 %b", ring_so, dut.control_q[0]);
      end
    end
    #4.9;
    clk_ring = 1'b0;
    next_edge_ps += RING_PS;
  endtask

  // Shift the status out through ring_so, feeding ones back so that bits 477:5 stay set.
  task automatic shift_status(output logic [3:0] status);
    for (int i = 0; i < 4; i++) begin
      status[i] = ring_so;
      ring_edge(1'b1, 1'b1, 1'b0);
    end
  endtask

  // First core edge at or after a time
  function automatic longint core_edge_after(input longint time_ps);
    return 588 + CORE_PS * ((time_ps - 588 + CORE_PS - 1) / CORE_PS);
  endfunction

  // power-up
  // Both resets start low, as at power-up. The ring reset lasts two ring edges, the core leaves reset
  // after the third, and an update at every edge from the third after the ring reset must write a
  // known state that the core had.
  task automatic power_up();
    written.delete();
    history.delete();
    history.push_back(3'b100);
    next_edge_ps = 3373;
    for (int n = 1; n <= 8; n++) begin
      if (n == 3) rst_ring_n = 1'b1;
      if (n == 4) begin
        fork
          begin
            @(posedge clk);
            #0.1;
            rst = 1'b0;
          end
        join_none
      end
      ring_edge(1'b0, 1'b0, n >= 5);
    end
    if (written.size() == 0 || torn_writes() != 0) begin
      failures++;
      $display("power-up: %s", trace());
    end
  endtask

  // Fill bits 477:5 with ones and load. A full mask arms a job, which starts at once, and from then
  // on one shift sets the load bit again.
  task automatic first_job();
    for (int i = 0; i < RING_BITS; i++) ring_edge(1'b1, 1'b1, 1'b0);
    ring_edge(1'b0, 1'b0, 1'b1);
    repeat (3) ring_edge(1'b0, 1'b0, 1'b0);
    if (dut.running_q !== 1'b1 || dut.armed_q !== 1'b0) begin
      failures++;
      $display("first job did not start");
    end
  endtask

  // One trial with a job running. The ring shifts once, loads the next job and then writes the
  // status at every edge. The event falls offset_ps after ring edge EVENT_EDGE. In a job trial
  // the running job ends at core edge C and the loaded one starts at C+1. In a reset trial the
  // core reset asserts at that time and releases five core edges later.
  int torn_trials;
  int torn_total;
  string torn_seen;

  task automatic trial(input bit reset_trial, input longint offset_ps);
    longint event_ps;
    longint start_ps;
    logic [3:0] shifted;
    logic [11:0] plan;
    bit planned;
    bit armed_seen;
    int torn;

    // place the ring edges
    // A job ends at a core edge. A reset asserts between core edges, 1 to 1,174 ps before one.
    event_ps = core_edge_after(now_ps() + 3000 + offset_ps + (EVENT_EDGE - 1) * RING_PS);
    if (reset_trial) event_ps = event_ps - 1 - (offset_ps * 7) % (CORE_PS - 2);
    start_ps = event_ps - offset_ps - (EVENT_EDGE - 1) * RING_PS;
    next_edge_ps = start_ps;
    written.delete();
    history.delete();
    history.push_back(core_state);

    // the event
    fork
      if (reset_trial) begin
        #((event_ps - now_ps()) / 1000.0);
        rst = 1'b1;
        repeat (5) @(posedge clk);
        #0.1;
        rst = 1'b0;
      end else begin
        #((event_ps - CORE_PS + 100 - now_ps()) / 1000.0);
        merge_done = 1'b1;
        eom_sent = 1'b1;
        #(CORE_PS / 1000.0);
        merge_done = 1'b0;
        eom_sent = 1'b0;
      end
    join_none

    // shift, load, then an update at every edge
    ring_edge(1'b1, 1'b1, 1'b0);
    for (int n = 2; n <= LAST_EDGE; n++) ring_edge(1'b0, 1'b0, 1'b1);
    shift_status(shifted);
    wait fork;

    // judge
    if (written.size() == 0) begin
      failures++;
      $display("trial at %0d ps saw no update", offset_ps);
      return;
    end
    torn = torn_writes();
    plan = reset_trial ? {3'b010, 3'b011, 3'b100, 3'b000} : {3'b010, 3'b011, 3'b001, 3'b010};
    planned = history.size() == 4;
    for (int i = 0; i < 4 && planned; i++) planned = history[i] === plan[11 - 3 * i -: 3];
    if (!planned) begin
      failures++;
      $display("trial at %0d ps did not run as planned (%s)", offset_ps, trace());
    end
    armed_seen = 1'b0;
    foreach (written[i]) armed_seen |= written[i] === 3'b011;
    if (!armed_seen || written[written.size() - 1] !== plan[2:0]) begin
      failures++;
      $display("trial at %0d ps: the status did not follow the core (%s)", offset_ps, trace());
    end
    if (shifted !== {1'b0, written[written.size() - 1]}) begin
      failures++;
      $display("shifted status %b, last write %b", shifted, written[written.size() - 1]);
    end
    if (torn != 0) begin
      torn_trials++;
      torn_total += torn;
      if (torn_seen.len() < 400)
        torn_seen = {torn_seen, $sformatf("\n    at %0d ps %s", offset_ps, trace())};
    end
  endtask

  // After a reset trial no job runs, so a load starts the next one.
  task automatic restart_job();
    ring_edge(1'b1, 1'b1, 1'b0);
    ring_edge(1'b0, 1'b0, 1'b1);
    repeat (3) ring_edge(1'b0, 1'b0, 1'b0);
  endtask

  // sweep
  int late_bit[8] = '{0, 1, 0, 2, 1, 0, 1, 2};
  real late_by[8] = '{0.0, 0.3, 0.3, 0.3, 0.6, 0.6, 1.1, 1.1};
  string bit_name[3] = '{"armed", "busy", "core in reset"};

  int torn_sum = 0;
  string skew;

  initial begin
    power_up();
    first_job();
    for (int c = 0; c < 8; c++) begin
      late_ns[late_bit[c]] = late_by[c];
      for (int reset_trial = 0; reset_trial < 2; reset_trial++) begin
        torn_trials = 0;
        torn_total = 0;
        torn_seen = "";
        for (int k = 0; k < PHASES; k++) begin
          trial(reset_trial, k * RING_PS / PHASES);
          if (reset_trial) restart_job();
        end
        if (late_by[c] == 0.0) skew = "no skew";
        else skew = $sformatf("%s %0.1f ns late", bit_name[late_bit[c]], late_by[c]);
        $display("%s, %s: %0d of %0d phases tore, %0d torn writes%s", skew,
                 reset_trial ? "core reset" : "job change", torn_trials, PHASES, torn_total, torn_seen);
        torn_sum += torn_total;
      end
      late_ns[late_bit[c]] = 0.0;
    end
    if (updates == 0) begin
      failures++;
      $display("no update was seen");
    end
    if (failures == 0 && torn_sum == 0) begin
      $display("RING STATUS PASS: %0d updates, no torn write", updates);
      $finish;
    end
    $fatal(1, "RING STATUS FAIL: %0d torn writes, %0d other failures", torn_sum, failures);
  end

  initial begin
    #50ms;
    $fatal(1, "RING STATUS FAIL: time-out");
  end

endmodule
