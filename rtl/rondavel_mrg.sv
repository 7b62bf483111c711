// RONDAVEL-MRG merge engine
//
// Records from the read DMA are queued per run and written to the key and value stores, and the
// merge array sends one winner a cycle, lowest key and newest version first, with the tie resolver
// settling prefixes that compare equal. Fetch reads each winner back from the stores in merge
// order, the version filter keeps the versions that some reader can still see, and egress sends
// them to the write DMA. The control ring carries each job's run mask, level flag and snapshots.
module rondavel_mrg
  import mrg_pkg::*;
#(
  parameter int RUNS = 12,
  localparam int KEY_BANKS = key_banks(RUNS),
  localparam int VAL_BANKS = value_banks(RUNS)
) (
  input  logic clk,
  input  logic clk_ring,
  input  logic clk_shift0,
  input  logic clk_shift1,
  input  logic clk_shift2,
  input  logic clk_shift3,
  input  logic rst_n,
  input  logic rst_ring_n,
  input  logic test_mode,
  input  logic scan_en,
  // Chains are stitched by the flow, so the RTL leaves scan_in unread and scan_out low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] scan_out,

  input  logic rd_valid,
  output logic rd_ready,
  input  logic [RUN_BITS-1:0] rd_run,
  input  logic rd_eor,
  input  logic [BEAT_BITS-1:0] rd_data,
  output logic rd_credit_valid,
  output logic [RUN_BITS-1:0] rd_credit_run,

  output logic wr_valid,
  input  logic wr_ready,
  output logic wr_eom,
  output logic [BEAT_BITS-1:0] wr_data,

  input  logic ring_si,
  output logic ring_so,
  input  logic ring_shift,
  input  logic ring_update
);

  // clock muxes
  // Every core flop and macro starts on group 0. The outputs of muxes 1 to 3 are kept so that the
  // flow can move each flop, gate and macro to the mux of its quadrant once placement has set the
  // groups. A keep on the instance alone does not survive flattening.
  logic clk_group0;
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic clk_group1;
  (* keep *) logic clk_group2;
  (* keep *) logic clk_group3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic clk_ring_muxed;

  mrg_clock_mux u_clock_mux_group0 (
    .clk_func(clk),
    .clk_test(clk_shift0),
    .sel(test_mode),
    .clk_out(clk_group0)
  );

  mrg_clock_mux u_clock_mux_group1 (
    .clk_func(clk),
    .clk_test(clk_shift1),
    .sel(test_mode),
    .clk_out(clk_group1)
  );

  mrg_clock_mux u_clock_mux_group2 (
    .clk_func(clk),
    .clk_test(clk_shift2),
    .sel(test_mode),
    .clk_out(clk_group2)
  );

  mrg_clock_mux u_clock_mux_group3 (
    .clk_func(clk),
    .clk_test(clk_shift3),
    .sel(test_mode),
    .clk_out(clk_group3)
  );

  mrg_clock_mux u_clock_mux_ring (
    .clk_func(clk_ring),
    .clk_test(clk_shift0),
    .sel(test_mode),
    .clk_out(clk_ring_muxed)
  );

  // core reset
  logic core_rst_n;
  logic rst;

  mrg_reset_sync u_reset_sync (
    .clk(clk_group0),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  assign rst = ~core_rst_n;

  // ingest to run queues and stores
  logic push_valid;
  logic [RUN_BITS-1:0] push_run;
  queue_entry_t push_entry;
  logic [RUNS-1:0] queue_space;
  logic key_wr_valid;
  logic [2:0] key_wr_bank;
  logic [KEY_ADDR_BITS-1:0] key_wr_addr;
  logic [KEY_BITS-1:0] key_wr_data;
  logic [KEY_BANKS-1:0] key_wr_ready;
  logic val_wr_valid;
  logic [1:0] val_wr_bank;
  logic [VAL_ADDR_BITS-1:0] val_wr_addr;
  logic [VREF_BITS-1:0] val_wr_data;
  logic [VAL_BANKS-1:0] val_wr_ready;
  logic ingest_ready;

  mrg_ingest #(
    .RUNS(RUNS)
  ) u_ingest (
    .clk(clk_group0),
    .rst(rst),
    .scan_en(scan_en),
    .rd_valid(rd_valid),
    .rd_ready(ingest_ready),
    .rd_run(rd_run),
    .rd_eor(rd_eor),
    .rd_data(rd_data),
    .push_valid(push_valid),
    .push_run(push_run),
    .push_entry(push_entry),
    .queue_space(queue_space),
    .key_wr_valid(key_wr_valid),
    .key_wr_bank(key_wr_bank),
    .key_wr_addr(key_wr_addr),
    .key_wr_data(key_wr_data),
    .key_wr_ready(key_wr_ready),
    .val_wr_valid(val_wr_valid),
    .val_wr_bank(val_wr_bank),
    .val_wr_addr(val_wr_addr),
    .val_wr_data(val_wr_data),
    .val_wr_ready(val_wr_ready)
  );

  // job configuration
  logic job_running;
  logic [MAX_RUNS-1:0] run_mask;
  logic level;
  logic [SNAPSHOTS-1:0][SEQ_BITS-1:0] snap_seq;
  logic [SNAPSHOTS-1:0] snap_valid;
  logic merge_done;
  logic eom_sent;

  mrg_ring u_ring (
    .clk(clk_group0),
    .rst(rst),
    .clk_ring(clk_ring_muxed),
    .rst_ring_n(rst_ring_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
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

  // merge
  logic win_valid;
  logic [RUN_BITS-1:0] win_run;
  logic [SLOT_BITS-1:0] win_slot;
  logic [LEN_BITS-1:0] win_len;
  logic [SEQ_BITS-1:0] win_seq;
  logic [TYPE_BITS-1:0] win_type;
  logic win_eom;
  logic fetch_ready;
  logic credit_valid;
  logic [RUN_BITS-1:0] credit_run;
  logic [RUNS-1:0][RUNS-1:0] tie_pending;
  logic [RUNS-1:0][SLOT_BITS-1:0] head_slot;
  logic [RUNS-1:0][LEN_BITS-1:0] head_len;
  logic [RUNS-1:0][SEQ_BITS-1:0] head_seq;
  logic tie_done;
  logic [RUN_BITS-1:0] tie_a;
  logic [RUN_BITS-1:0] tie_b;
  logic tie_a_first;

  mrg_merge_array #(
    .RUNS(RUNS)
  ) u_merge_array (
    .clk(clk_group0),
    .rst(rst),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_run(push_run),
    .push_entry(push_entry),
    .queue_space(queue_space),
    .job_running(job_running),
    .run_mask(run_mask),
    .win_valid(win_valid),
    .win_run(win_run),
    .win_slot(win_slot),
    .win_len(win_len),
    .win_seq(win_seq),
    .win_type(win_type),
    .win_eom(win_eom),
    .fetch_ready(fetch_ready),
    .credit_valid(credit_valid),
    .credit_run(credit_run),
    .merge_done(merge_done),
    .tie_pending(tie_pending),
    .head_slot(head_slot),
    .head_len(head_len),
    .head_seq(head_seq),
    .tie_done(tie_done),
    .tie_a(tie_a),
    .tie_b(tie_b),
    .tie_a_first(tie_a_first)
  );

  // tie resolver
  logic ka_valid;
  logic [RUN_BITS-1:0] ka_run;
  logic [SLOT_BITS-1:0] ka_slot;
  logic ka_grant;
  logic ka_ret;
  logic kb_valid;
  logic [RUN_BITS-1:0] kb_run;
  logic [SLOT_BITS-1:0] kb_slot;
  logic kb_grant;
  logic kb_ret;
  logic [KEY_ROWS-1:0][KEY_BITS-1:0] key_row_data;

  mrg_tie_resolver #(
    .RUNS(RUNS)
  ) u_tie_resolver (
    .clk(clk_group0),
    .rst(rst),
    .scan_en(scan_en),
    .tie_pending(tie_pending),
    .head_slot(head_slot),
    .head_len(head_len),
    .head_seq(head_seq),
    .tie_done(tie_done),
    .tie_a(tie_a),
    .tie_b(tie_b),
    .tie_a_first(tie_a_first),
    .ka_valid(ka_valid),
    .ka_run(ka_run),
    .ka_slot(ka_slot),
    .ka_grant(ka_grant),
    .ka_ret(ka_ret),
    .kb_valid(kb_valid),
    .kb_run(kb_run),
    .kb_slot(kb_slot),
    .kb_grant(kb_grant),
    .kb_ret(kb_ret),
    .key_row_data(key_row_data)
  );

  // stores
  logic kf_valid;
  logic [RUN_BITS-1:0] kf_run;
  logic [SLOT_BITS-1:0] kf_slot;
  logic kf_grant;
  logic kf_ret;
  logic val_rd_valid;
  logic [RUN_BITS-1:0] val_rd_run;
  logic [SLOT_BITS-1:0] val_rd_slot;
  logic val_rd_ret;
  logic [VREF_BITS-1:0] val_rd_data;

  mrg_key_store #(
    .RUNS(RUNS)
  ) u_key_store (
    .clk(clk_group0),
    .rst(rst),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .wr_valid(key_wr_valid),
    .wr_bank(key_wr_bank),
    .wr_addr(key_wr_addr),
    .wr_data(key_wr_data),
    .wr_ready(key_wr_ready),
    .ka_valid(ka_valid),
    .ka_run(ka_run),
    .ka_slot(ka_slot),
    .ka_grant(ka_grant),
    .ka_ret(ka_ret),
    .kb_valid(kb_valid),
    .kb_run(kb_run),
    .kb_slot(kb_slot),
    .kb_grant(kb_grant),
    .kb_ret(kb_ret),
    .kf_valid(kf_valid),
    .kf_run(kf_run),
    .kf_slot(kf_slot),
    .kf_grant(kf_grant),
    .kf_ret(kf_ret),
    .key_row_data(key_row_data)
  );

  mrg_value_store #(
    .RUNS(RUNS)
  ) u_value_store (
    .clk(clk_group0),
    .rst(rst),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .wr_valid(val_wr_valid),
    .wr_bank(val_wr_bank),
    .wr_addr(val_wr_addr),
    .wr_data(val_wr_data),
    .wr_ready(val_wr_ready),
    .rd_valid(val_rd_valid),
    .rd_run(val_rd_run),
    .rd_slot(val_rd_slot),
    .rd_ret(val_rd_ret),
    .rd_data(val_rd_data)
  );

  // fetch
  logic rec_valid;
  logic [KEY_BITS-1:0] rec_key;
  logic [LEN_BITS-1:0] rec_len;
  logic [SEQ_BITS-1:0] rec_seq;
  logic [TYPE_BITS-1:0] rec_type;
  logic [VREF_BITS-1:0] rec_vref;
  logic rec_eom;
  logic filter_drop;
  logic egress_free;

  mrg_fetch #(
    .RUNS(RUNS)
  ) u_fetch (
    .clk(clk_group0),
    .rst(rst),
    .scan_en(scan_en),
    .win_valid(win_valid),
    .win_run(win_run),
    .win_slot(win_slot),
    .win_len(win_len),
    .win_seq(win_seq),
    .win_type(win_type),
    .win_eom(win_eom),
    .fetch_ready(fetch_ready),
    .kf_valid(kf_valid),
    .kf_run(kf_run),
    .kf_slot(kf_slot),
    .kf_grant(kf_grant),
    .kf_ret(kf_ret),
    .key_row_data(key_row_data),
    .rd_valid(val_rd_valid),
    .rd_run(val_rd_run),
    .rd_slot(val_rd_slot),
    .rd_ret(val_rd_ret),
    .rd_data(val_rd_data),
    .rec_valid(rec_valid),
    .rec_key(rec_key),
    .rec_len(rec_len),
    .rec_seq(rec_seq),
    .rec_type(rec_type),
    .rec_vref(rec_vref),
    .rec_eom(rec_eom),
    .filter_drop(filter_drop),
    .egress_free(egress_free)
  );

  // version filter
  logic out_valid;
  logic [RECORD_BITS-1:0] out_record;
  logic out_eom;

  mrg_version_filter u_version_filter (
    .clk(clk_group0),
    .rst(rst),
    .scan_en(scan_en),
    .rec_valid(rec_valid),
    .rec_key(rec_key),
    .rec_len(rec_len),
    .rec_seq(rec_seq),
    .rec_type(rec_type),
    .rec_vref(rec_vref),
    .rec_eom(rec_eom),
    .snap_seq(snap_seq),
    .snap_valid(snap_valid),
    .level(level),
    .out_valid(out_valid),
    .out_record(out_record),
    .out_eom(out_eom),
    .filter_drop(filter_drop)
  );

  // egress
  logic egress_valid;

  mrg_egress u_egress (
    .clk(clk_group0),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(out_valid),
    .in_record(out_record),
    .in_eom(out_eom),
    .wr_valid(egress_valid),
    .wr_ready(wr_ready),
    .wr_eom(wr_eom),
    .wr_data(wr_data),
    .egress_free(egress_free),
    .eom_sent(eom_sent)
  );

  // port handshakes
  // The three handshake outputs are cut by the synchronized reset itself, which falls with
  // rst_n, so no transfer can complete in the cycle before the flops clear.
  assign rd_ready = ingest_ready & core_rst_n;
  assign rd_credit_valid = credit_valid & core_rst_n;
  assign rd_credit_run = credit_run;
  assign wr_valid = egress_valid & core_rst_n;

  assign scan_out = '0;

endmodule
