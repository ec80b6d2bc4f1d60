package xch_pkg;

  localparam int FLIT_BITS = 256;
  localparam int SIDE_BITS = 16;
  localparam int BEAT_BITS = 512;
  localparam int LINKS = 4;
  localparam int RELAYS = 4;
  localparam int RELAY_DEPTH = 64;
  localparam int FAB_IN_DEPTH = 6;
  localparam int FAB_OUT_DEPTH = 10;

  // sideband kinds
  localparam logic [1:0] KIND_DIRECT = 2'd1;
  localparam logic [1:0] KIND_TO_RELAY = 2'd2;
  localparam logic [1:0] KIND_FORWARDED = 2'd3;

  // frame stop codes
  localparam logic [3:0] ERR_NONE = 4'd0;
  localparam logic [3:0] ERR_BANK_CONFLICT = 4'd1;
  localparam logic [3:0] ERR_RELAY_CONFLICT = 4'd2;
  localparam logic [3:0] ERR_TX_LINK_CONFLICT = 4'd3;
  localparam logic [3:0] ERR_RX_LINK_CONFLICT = 4'd4;
  localparam logic [3:0] ERR_RELAY_EMPTY = 4'd5;
  localparam logic [3:0] ERR_RELAY_MISTIMED = 4'd6;
  localparam logic [3:0] ERR_RELAY_FULL = 4'd7;
  localparam logic [3:0] ERR_NO_CREDIT = 4'd8;
  localparam logic [3:0] ERR_FAB_IN_EMPTY = 4'd9;
  localparam logic [3:0] ERR_FAB_IN_FRAMING = 4'd10;
  localparam logic [3:0] ERR_FAB_OUT_FULL = 4'd11;
  localparam logic [3:0] ERR_RX_MISSING = 4'd12;
  localparam logic [3:0] ERR_RX_MISMATCH = 4'd13;
  localparam logic [3:0] ERR_RX_UNEXPECTED = 4'd14;

  // ring commands
  localparam logic [3:0] CMD_WRITE_ENTRY = 4'd1;
  localparam logic [3:0] CMD_START = 4'd2;
  localparam logic [3:0] CMD_STOP = 4'd3;
  localparam logic [3:0] CMD_SWAP = 4'd4;
  localparam logic [3:0] CMD_RATE = 4'd5;

  // sequencer states in status
  localparam logic [1:0] STATE_STOPPED = 2'd0;
  localparam logic [1:0] STATE_ARMED = 2'd1;
  localparam logic [1:0] STATE_RUNNING = 2'd2;
  localparam logic [1:0] STATE_ERROR = 2'd3;

  typedef struct packed {
    logic [1:0] link;
    logic [7:0] addr;
    logic [2:0] bank;
    logic valid;
  } local_desc_t;

  typedef struct packed {
    logic [7:0] addr;
    logic [2:0] bank_hi;
    logic [2:0] bank_lo;
    logic valid;
  } fabric_desc_t;

  typedef struct packed {
    logic [5:0] padding;
    logic [1:0] link;
    logic [1:0] buffer;
    logic valid;
  } relay_write_desc_t;

  typedef struct packed {
    logic [1:0] link;
    logic [1:0] buffer;
    logic valid;
  } relay_read_desc_t;

  typedef struct packed {
    logic [4:0] reserved;
    logic fout_last;
    logic fin_last;
    logic tx1_relay;
    logic tx0_relay;
    logic end_frame;
    relay_read_desc_t rr1;
    relay_read_desc_t rr0;
    relay_write_desc_t rw1;
    relay_write_desc_t rw0;
    fabric_desc_t fout;
    fabric_desc_t fin;
    local_desc_t rx1;
    local_desc_t rx0;
    local_desc_t tx1;
    local_desc_t tx0;
  } entry_t;

  // stamp of an entry, as sent in the sideband
  typedef struct packed {
    logic frame_bit;
    logic [7:0] slot;
  } stamp_t;

  // record of an issued entry, registered at the issue edge (A-2)
  typedef struct packed {
    entry_t entry;
    stamp_t stamp;
    logic [7:0] slot_time;
    logic expect_valid;
    stamp_t expect_stamp;
  } issue_t;

endpackage
