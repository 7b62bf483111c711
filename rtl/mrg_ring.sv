// Control ring and job configuration
//
// The host shifts a 478-bit word through the ring register on clk_ring, and an update pulse writes
// the status into the low bits and, when the load bit is set, raises a capture request for one ring
// cycle. The core finds the rising edge of that request through a synchronizer, copies the ring
// register into the pending copy and arms the next job, which starts once the engine is idle and ends
// when both merge_done and eom_sent have been seen. For the status the ring toggles a flop at every
// edge, and at each change of the synchronized toggle the core loads core reset, busy and armed
// together into a snapshot, which the ring reads at its next update.
module mrg_ring
  import mrg_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                clk_ring,
  input  logic                                rst_ring_n,
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic                                ring_si,
  output logic                                ring_so,
  input  logic                                ring_shift,
  input  logic                                ring_update,
  input  logic                                merge_done,
  input  logic                                eom_sent,
  output logic                                job_running,
  output logic [MAX_RUNS-1:0]                 run_mask,
  output logic                                level,
  output logic [SNAPSHOTS-1:0][SEQ_BITS-1:0]  snap_seq,
  output logic [SNAPSHOTS-1:0]                snap_valid
);

  // field positions in the configuration part (ring bits 477:5)
  localparam int LEVEL_AT = 0;
  localparam int MASK_AT = RING_MASK_LSB - RING_LEVEL_BIT;
  localparam int SNAP_AT = RING_SNAP_LSB - RING_LEVEL_BIT;

  // ring reset
  logic ring_reset_n_sync;
  logic rst_ring;

  // Assertion is synchronized as well as release, so ring-domain state only changes on ring edges.
  mrg_sync u_ring_reset_sync (
    .clk(clk_ring),
    .d  (rst_ring_n),
    .q  (ring_reset_n_sync)
  );

  assign rst_ring = test_mode ? ~rst_ring_n : ~ring_reset_n_sync;

  // status into the ring domain
  logic       armed_q;
  logic       running_q;
  logic       core_reset_ring;
  logic       sample_q;
  logic       sampled_q;
  logic       sample_core;
  logic       sample_seen_q;
  logic [2:0] snapshot_q;
  logic [2:0] snapshot_ring;
  logic [2:0] status;

  mrg_sync u_core_reset_sync (
    .clk(clk_ring),
    .d  (rst),
    .q  (core_reset_ring)
  );

  // snapshot request
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      sample_q <= 1'b0;
    end else begin
      sample_q <= ~sample_q;
    end
  end

  // After both resets the snapshot holds no state of the core until the core has answered a toggle,
  // so until then an update writes core reset from its own synchronizer, with armed and busy clear.
  // A ring reset alone keeps the snapshot in use, because it still holds a state that the core had.
  always_ff @(posedge clk_ring) begin
    if (rst_ring & core_reset_ring) begin
      sampled_q <= 1'b0;
    end else if (!rst_ring) begin
      sampled_q <= 1'b1;
    end
  end

  // snapshot in the core
  mrg_sync u_sample_sync (
    .clk(clk),
    .d  (sample_q),
    .q  (sample_core)
  );

  // These flops have no core reset, so a core reset never changes the snapshot near a ring edge.
  // Armed and busy are taken before the reset gating, because rst asserts asynchronously and must
  // reach the snapshot through one flop only.
  always_ff @(posedge clk) begin
    sample_seen_q <= sample_core;
    if (sample_core != sample_seen_q) begin
      snapshot_q <= {rst, running_q, armed_q};
    end
  end

  // status written at an update
  // The ring reads the snapshot without a synchronizer. It loads at a core edge 2.4 to 4.7 ns after
  // a ring edge and then holds until after the next ring edge, where it is read.
  assign snapshot_ring = snapshot_q;
  assign status = sampled_q ? {snapshot_ring[2], snapshot_ring[1:0] & ~{2{snapshot_ring[2]}}}
                            : {core_reset_ring, 2'b00};

  // ring register, control bits
  logic [RING_LEVEL_BIT-1:0] control_q;
  logic                      request_q;
  logic [CONFIG_BITS-1:0]    config_q;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      control_q <= '0;
      request_q <= 1'b0;
    end else if (ring_update) begin
      control_q <= {1'b0, 1'b0, status};
      request_q <= control_q[RING_LOAD_BIT];
    end else if (ring_shift) begin
      control_q <= {config_q[0], control_q[RING_LEVEL_BIT-1:1]};
      request_q <= 1'b0;
    end else begin
      request_q <= 1'b0;
    end
  end

  assign ring_so = control_q[0];

  // ring register, configuration bits
  logic config_clk;

  mrg_clock_gate u_config_gate (
    .clk    (clk_ring),
    .en     (ring_shift & ~ring_update),
    .rst    (rst_ring),
    .scan_en(scan_en),
    .gclk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst_ring) begin
      config_q <= '0;
    end else begin
      config_q <= {ring_si, config_q[CONFIG_BITS-1:1]};
    end
  end

  // capture request into the core
  logic request_core;
  logic history_q;
  logic capture;
  logic start;

  mrg_sync u_request_sync (
    .clk(clk),
    .d  (request_q),
    .q  (request_core)
  );

  // Reset sets the history, so a request that is still high when the core leaves reset is ignored.
  always_ff @(posedge clk) begin
    if (rst) begin
      history_q <= 1'b1;
    end else begin
      history_q <= request_core;
    end
  end

  assign capture = request_core & ~history_q & ~rst;
  assign start = ~running_q & armed_q & ~rst;

  // pending copy
  // The ring register is read here without a synchronizer. It does not change from the update edge
  // until the next shift a ring period later, and the capture falls within half of that period.
  logic [CONFIG_BITS-1:0] pending_q;
  logic                   pending_clk;

  mrg_clock_gate u_pending_gate (
    .clk    (clk),
    .en     (capture),
    .rst    (1'b0),
    .scan_en(scan_en),
    .gclk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_q <= config_q;
  end

  // job control
  logic merge_done_seen_q;
  logic eom_sent_seen_q;
  logic job_end;

  assign job_end = running_q & (merge_done_seen_q | merge_done) & (eom_sent_seen_q | eom_sent);

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q <= 1'b0;
      running_q <= 1'b0;
      merge_done_seen_q <= 1'b0;
      eom_sent_seen_q <= 1'b0;
    end else begin
      if (capture) begin
        armed_q <= |config_q[MASK_AT +: MAX_RUNS];
      end else if (start) begin
        armed_q <= 1'b0;
      end

      if (start) begin
        running_q <= 1'b1;
      end else if (job_end) begin
        running_q <= 1'b0;
      end

      if (job_end) begin
        merge_done_seen_q <= 1'b0;
        eom_sent_seen_q <= 1'b0;
      end else if (running_q) begin
        merge_done_seen_q <= merge_done_seen_q | merge_done;
        eom_sent_seen_q <= eom_sent_seen_q | eom_sent;
      end
    end
  end

  // active copy
  logic                              active_clk;
  logic [MAX_RUNS-1:0]               active_mask_q;
  logic                              active_level_q;
  logic [SNAPSHOTS-1:0]              active_valid_q;
  logic [SNAPSHOTS-1:0][SEQ_BITS-1:0] active_seq_q;

  mrg_clock_gate u_active_gate (
    .clk    (clk),
    .en     (start),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active_mask_q <= '0;
      active_level_q <= 1'b0;
      active_valid_q <= '0;
    end else begin
      active_mask_q <= pending_q[MASK_AT +: MAX_RUNS];
      active_level_q <= pending_q[LEVEL_AT];
      for (int i = 0; i < SNAPSHOTS; i++) begin
        active_valid_q[i] <= pending_q[SNAP_AT + RING_SNAP_STRIDE * i + SEQ_BITS];
      end
    end
  end

  always_ff @(posedge active_clk) begin
    for (int i = 0; i < SNAPSHOTS; i++) begin
      active_seq_q[i] <= pending_q[SNAP_AT + RING_SNAP_STRIDE * i +: SEQ_BITS];
    end
  end

  assign job_running = running_q;
  assign run_mask = active_mask_q;
  assign level = active_level_q;
  assign snap_valid = active_valid_q;
  assign snap_seq = active_seq_q;

endmodule
