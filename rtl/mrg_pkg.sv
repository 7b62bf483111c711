// Sizes, record fields and the run queue entry
package mrg_pkg;

  // record fields
  localparam int KEY_BITS = 256;
  localparam int LEN_BITS = 6;
  localparam int SEQ_BITS = 56;
  localparam int TYPE_BITS = 8;
  localparam int VREF_BITS = 64;
  localparam int RECORD_BITS = 392;
  localparam int BEAT_BITS = 512;
  localparam int MAX_KEY_BYTES = 32;

  localparam int KEY_LSB = 0;
  localparam int LEN_LSB = 256;
  localparam int SEQ_LSB = 264;
  localparam int TYPE_LSB = 320;
  localparam int VREF_LSB = 328;

  localparam logic [TYPE_BITS-1:0] TYPE_DELETE = 8'h00;

  // merge array keys
  localparam int TAG_BITS = 64;
  localparam int LCODE_BITS = 4;
  localparam logic [LCODE_BITS-1:0] LCODE_LONG = 4'd9;

  // runs, slots and queues
  localparam int RUN_BITS = 4;
  localparam int MAX_RUNS = 16;
  localparam int SLOTS = 32;
  localparam int SLOT_BITS = 5;
  localparam int QUEUE_DEPTH = 5;
  localparam int FETCH_DEPTH = 8;
  localparam int EGRESS_DEPTH = 8;

  // stores
  localparam int KEY_ADDR_BITS = 6;
  localparam int VAL_ADDR_BITS = 7;
  localparam int KEY_ROWS = 2;

  // control ring
  localparam int SNAPSHOTS = 8;
  localparam int RING_BITS = 478;
  localparam int RING_STATUS_LSB = 0;
  localparam int RING_LOAD_BIT = 4;
  localparam int RING_LEVEL_BIT = 5;
  localparam int RING_MASK_LSB = 6;
  localparam int RING_SNAP_LSB = 22;
  localparam int RING_SNAP_STRIDE = 57;
  localparam int CONFIG_BITS = RING_BITS - RING_LEVEL_BIT;

  // run queue entry
  typedef struct packed {
    logic eor;
    logic [TYPE_BITS-1:0] kind;
    logic [SEQ_BITS-1:0] seq;
    logic [LEN_BITS-1:0] len;
    logic [LCODE_BITS-1:0] lcode;
    logic [TAG_BITS-1:0] tag;
  } queue_entry_t;

  localparam int ENTRY_BITS = $bits(queue_entry_t);

  function automatic int key_banks(input int runs);
    return (runs + 1) / 2;
  endfunction

  function automatic int value_banks(input int runs);
    return (runs + 3) / 4;
  endfunction

  // Banks 0 to key_banks/2-1 form the north row, the rest the south row.
  function automatic logic key_row(input int runs, input logic [RUN_BITS-1:0] run);
    return (run >> 1) >= RUN_BITS'(key_banks(runs) / 2);
  endfunction

endpackage
