module xch_slot_checker
  import xch_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  entry_t fetch_entry_0,
  input  entry_t fetch_entry_1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic fetch_buffer,
  input  logic check_valid,
  input  logic [LINKS-1:0] credit_available,
  input  logic [RELAYS-1:0] relay_empty,
  input  logic [RELAYS-1:0] relay_full,
  input  logic [RELAYS-1:0] relay_head_due,
  input  logic fin_has_beat,
  input  logic fin_head_last,
  input  logic fout_has_place,
  input  logic [LINKS-1:0] rx_missing,
  input  logic [LINKS-1:0] rx_mismatch,
  input  logic [LINKS-1:0] rx_unexpected,
  output logic issue_now,
  output logic stop,
  output logic [3:0] stop_code
);

  localparam int BANK_ACCESSES = 8;

  // The entry checks are formed for the output of each schedule buffer, and the buffer that was read picks one
  // set, so that the wide read mux of the sequencer is not in front of them.
  typedef struct packed {
    logic [4:1] conflict;
    logic [RELAYS-1:0] relay_read;
    logic [RELAYS-1:0] relay_write;
    logic [LINKS-1:0] transmit;
    logic fin_valid;
    logic fin_last;
    logic fout_valid;
  } entry_checks_t;

  entry_checks_t [1:0] checks;

  for (genvar b = 0; b < 2; b++) begin : gen_buffer
    entry_t entry;

    assign entry = b == 0 ? fetch_entry_0 : fetch_entry_1;

    // bank accesses: tx0, tx1, rx0, rx1, fin low and high, fout low and high
    logic [BANK_ACCESSES-1:0] bank_valid;
    logic [BANK_ACCESSES-1:0][2:0] bank;

    assign bank_valid[0] = entry.tx0.valid;
    assign bank_valid[1] = entry.tx1.valid;
    assign bank_valid[2] = entry.rx0.valid;
    assign bank_valid[3] = entry.rx1.valid;
    assign bank_valid[4] = entry.fin.valid;
    assign bank_valid[5] = entry.fin.valid;
    assign bank_valid[6] = entry.fout.valid;
    assign bank_valid[7] = entry.fout.valid;
    assign bank[0] = entry.tx0.bank;
    assign bank[1] = entry.tx1.bank;
    assign bank[2] = entry.rx0.bank;
    assign bank[3] = entry.rx1.bank;
    assign bank[4] = entry.fin.bank_lo;
    assign bank[5] = entry.fin.bank_hi;
    assign bank[6] = entry.fout.bank_lo;
    assign bank[7] = entry.fout.bank_hi;

    // relay accesses: rw0, rw1, rr0, rr1
    logic [3:0] relay_valid;
    logic [3:0][1:0] relay;

    assign relay_valid[0] = entry.rw0.valid;
    assign relay_valid[1] = entry.rw1.valid;
    assign relay_valid[2] = entry.rr0.valid;
    assign relay_valid[3] = entry.rr1.valid;
    assign relay[0] = entry.rw0.buffer;
    assign relay[1] = entry.rw1.buffer;
    assign relay[2] = entry.rr0.buffer;
    assign relay[3] = entry.rr1.buffer;

    // transmits: tx0, tx1, rr0, rr1
    logic [3:0] tx_valid;
    logic [3:0][1:0] tx_link;

    assign tx_valid[0] = entry.tx0.valid;
    assign tx_valid[1] = entry.tx1.valid;
    assign tx_valid[2] = entry.rr0.valid;
    assign tx_valid[3] = entry.rr1.valid;
    assign tx_link[0] = entry.tx0.link;
    assign tx_link[1] = entry.tx1.link;
    assign tx_link[2] = entry.rr0.link;
    assign tx_link[3] = entry.rr1.link;

    // receives: rx0, rx1, rw0, rw1
    logic [3:0] rx_valid;
    logic [3:0][1:0] rx_link;

    assign rx_valid[0] = entry.rx0.valid;
    assign rx_valid[1] = entry.rx1.valid;
    assign rx_valid[2] = entry.rw0.valid;
    assign rx_valid[3] = entry.rw1.valid;
    assign rx_link[0] = entry.rx0.link;
    assign rx_link[1] = entry.rx1.link;
    assign rx_link[2] = entry.rw0.link;
    assign rx_link[3] = entry.rw1.link;

    // conflicts within the entry
    logic bank_conflict;
    logic relay_conflict;
    logic tx_conflict;
    logic rx_conflict;

    logic bank_missing;

    if (NUM_BANKS < 8) begin : gen_missing
      always_comb begin
        bank_missing = 1'b0;
        for (int a = 0; a < BANK_ACCESSES; a++) begin
          if (bank_valid[a] && 32'(bank[a]) >= NUM_BANKS) begin
            bank_missing = 1'b1;
          end
        end
      end
    end else begin : gen_built
      assign bank_missing = 1'b0;
    end

    always_comb begin
      bank_conflict = bank_missing;
      for (int a = 0; a < BANK_ACCESSES; a++) begin
        for (int c = a + 1; c < BANK_ACCESSES; c++) begin
          if (bank_valid[a] && bank_valid[c] && bank[a] == bank[c]) begin
            bank_conflict = 1'b1;
          end
        end
      end
    end

    always_comb begin
      relay_conflict = 1'b0;
      tx_conflict = 1'b0;
      rx_conflict = 1'b0;
      for (int a = 0; a < 4; a++) begin
        for (int c = a + 1; c < 4; c++) begin
          if (relay_valid[a] && relay_valid[c] && relay[a] == relay[c]) begin
            relay_conflict = 1'b1;
          end
          if (tx_valid[a] && tx_valid[c] && tx_link[a] == tx_link[c]) begin
            tx_conflict = 1'b1;
          end
          if (rx_valid[a] && rx_valid[c] && rx_link[a] == rx_link[c]) begin
            rx_conflict = 1'b1;
          end
        end
      end
    end

    // selects of the entry
    logic [RELAYS-1:0] relay_read;
    logic [RELAYS-1:0] relay_write;
    logic [LINKS-1:0] transmit;

    always_comb begin
      relay_read = '0;
      relay_write = '0;
      transmit = '0;
      for (int a = 0; a < 2; a++) begin
        if (relay_valid[a]) begin
          relay_write[relay[a]] = 1'b1;
        end
      end
      for (int a = 2; a < 4; a++) begin
        if (relay_valid[a]) begin
          relay_read[relay[a]] = 1'b1;
        end
      end
      for (int a = 0; a < 4; a++) begin
        if (tx_valid[a]) begin
          transmit[tx_link[a]] = 1'b1;
        end
      end
    end

    assign checks[b].conflict = {rx_conflict, tx_conflict, relay_conflict, bank_conflict};
    assign checks[b].relay_read = relay_read;
    assign checks[b].relay_write = relay_write;
    assign checks[b].transmit = transmit;
    assign checks[b].fin_valid = entry.fin.valid;
    assign checks[b].fin_last = entry.fin_last;
    assign checks[b].fout_valid = entry.fout.valid;
  end

  // The entry checks and selects are registered beside the entry under check, so that only the units' state
  // is left between the registers and issue.
  logic [4:1] conflict_q;
  logic [RELAYS-1:0] relay_read_q;
  logic [RELAYS-1:0] relay_write_q;
  logic [LINKS-1:0] transmit_q;
  logic fin_valid_q;
  logic fin_last_q;
  logic fout_valid_q;

  always_ff @(posedge clk) begin
    {conflict_q, relay_read_q, relay_write_q, transmit_q, fin_valid_q, fin_last_q, fout_valid_q} <= checks[fetch_buffer];
  end

  // state of the units
  logic relay_read_empty;
  logic relay_read_early;
  logic relay_head_late;
  logic relay_read_mistimed;
  logic relay_write_full;
  logic no_credit;
  logic fin_empty;
  logic fin_framing;
  logic fout_full;

  assign relay_read_empty = |(relay_read_q & relay_empty);
  // A read of a head that is not due is early; a due head in an entry that does not read its buffer is late.
  assign relay_read_early = |(relay_read_q & ~relay_empty & ~relay_head_due);
  assign relay_head_late = |(~relay_read_q & ~relay_empty & relay_head_due);
  assign relay_read_mistimed = relay_read_early | relay_head_late;
  assign relay_write_full = |(relay_write_q & relay_full);
  assign no_credit = |(transmit_q & ~credit_available);
  assign fin_empty = fin_valid_q && !fin_has_beat;
  assign fin_framing = fin_valid_q && fin_has_beat && fin_head_last != fin_last_q;
  assign fout_full = fout_valid_q && !fout_has_place;

  // failing checks by code
  logic [14:1] fail;

  assign fail[ERR_BANK_CONFLICT] = check_valid && conflict_q[1];
  assign fail[ERR_RELAY_CONFLICT] = check_valid && conflict_q[2];
  assign fail[ERR_TX_LINK_CONFLICT] = check_valid && conflict_q[3];
  assign fail[ERR_RX_LINK_CONFLICT] = check_valid && conflict_q[4];
  assign fail[ERR_RELAY_EMPTY] = check_valid && relay_read_empty;
  assign fail[ERR_RELAY_MISTIMED] = check_valid && relay_read_mistimed;
  assign fail[ERR_RELAY_FULL] = check_valid && relay_write_full;
  assign fail[ERR_NO_CREDIT] = check_valid && no_credit;
  assign fail[ERR_FAB_IN_EMPTY] = check_valid && fin_empty;
  assign fail[ERR_FAB_IN_FRAMING] = check_valid && fin_framing;
  assign fail[ERR_FAB_OUT_FULL] = check_valid && fout_full;
  assign fail[ERR_RX_MISSING] = |rx_missing;
  assign fail[ERR_RX_MISMATCH] = |rx_mismatch;
  assign fail[ERR_RX_UNEXPECTED] = |rx_unexpected;

  assign stop = |fail;
  assign issue_now = check_valid && !stop;

  // lowest code wins
  always_comb begin
    stop_code = ERR_NONE;
    for (int code = 14; code >= 1; code--) begin
      if (fail[code]) begin
        stop_code = 4'(code);
      end
    end
  end

endmodule
