module xch_crossbar
  import xch_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic                                   issue_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  issue_t                                 issue,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NUM_BANKS-1:0][FLIT_BITS-1:0]    bank_read,
  input  logic [NUM_BANKS-1:0][FLIT_BITS-1:0]    bank_data,
  input  logic [RELAYS-1:0][FLIT_BITS-1:0]       relay_read,
  output logic [LINKS-1:0]                       tx_load_valid,
  output logic [LINKS-1:0][FLIT_BITS-1:0]        tx_load_flit,
  output logic [LINKS-1:0][SIDE_BITS-1:0]        tx_load_side,
  output logic                                   fout_push,
  output logic [BEAT_BITS-1:0]                   fout_data,
  output logic                                   fout_last
);

  // kind 0 marks an idle link
  typedef struct packed {
    logic [1:0] kind;
    logic       relay;
    logic [2:0] source;
  } route_t;

  typedef struct packed {
    logic       valid;
    logic       last;
    logic [2:0] bank_low;
    logic [2:0] bank_high;
  } beat_route_t;

  // source of each transmit link
  route_t [LINKS-1:0] route_next;
  beat_route_t beat_next;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      route_next[link] = '0;
      if (issue.entry.tx0.valid & (issue.entry.tx0.link == 2'(link))) begin
        route_next[link].kind = issue.entry.tx0_relay ? KIND_TO_RELAY : KIND_DIRECT;
        route_next[link].source = issue.entry.tx0.bank;
      end else if (issue.entry.tx1.valid & (issue.entry.tx1.link == 2'(link))) begin
        route_next[link].kind = issue.entry.tx1_relay ? KIND_TO_RELAY : KIND_DIRECT;
        route_next[link].source = issue.entry.tx1.bank;
      end else if (issue.entry.rr0.valid & (issue.entry.rr0.link == 2'(link))) begin
        route_next[link].kind = KIND_FORWARDED;
        route_next[link].relay = 1'b1;
        route_next[link].source = {1'b0, issue.entry.rr0.buffer};
      end else if (issue.entry.rr1.valid & (issue.entry.rr1.link == 2'(link))) begin
        route_next[link].kind = KIND_FORWARDED;
        route_next[link].relay = 1'b1;
        route_next[link].source = {1'b0, issue.entry.rr1.buffer};
      end
      if (!issue_valid)
        route_next[link].kind = 2'd0;
    end
  end

  assign beat_next.valid = issue_valid & issue.entry.fout.valid;
  assign beat_next.last = issue.entry.fout_last;
  assign beat_next.bank_low = issue.entry.fout.bank_lo;
  assign beat_next.bank_high = issue.entry.fout.bank_hi;

  // control pipeline, A-1 and A
  route_t [1:0][LINKS-1:0] route_q;
  beat_route_t [1:0] beat_q;
  stamp_t [1:0] stamp_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      route_q <= '0;
      beat_q <= '0;
    end else begin
      route_q[0] <= route_next;
      route_q[1] <= route_q[0];
      beat_q[0] <= beat_next;
      beat_q[1] <= beat_q[0];
    end
  end

  always_ff @(posedge clk) begin
    stamp_q[0] <= issue.stamp;
    stamp_q[1] <= stamp_q[0];
  end

  // decoded selects, A+1, with a copy for each slice of the flit, as each select drives a whole flit
  localparam int SLICES = 8;
  localparam int SLICE_BITS = FLIT_BITS / SLICES;

  logic [SLICES-1:0][LINKS-1:0][NUM_BANKS-1:0] bank_select_q;
  logic [SLICES-1:0][LINKS-1:0][RELAYS-1:0] relay_select_q;
  logic [LINKS-1:0][1:0] kind_q;
  logic push_q;
  logic last_q;
  stamp_t stamp_out_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_select_q <= '0;
      relay_select_q <= '0;
      kind_q <= '0;
      push_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      for (int link = 0; link < LINKS; link++)
        kind_q[link] <= route_q[1][link].kind;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int link = 0; link < LINKS; link++) begin
          for (int bank = 0; bank < NUM_BANKS; bank++)
            bank_select_q[slice][link][bank] <= (route_q[1][link].kind != 2'd0) & ~route_q[1][link].relay & (route_q[1][link].source == 3'(bank));
          for (int relay = 0; relay < RELAYS; relay++)
            relay_select_q[slice][link][relay] <= (route_q[1][link].kind != 2'd0) & route_q[1][link].relay & (route_q[1][link].source == 3'(relay));
        end
      end
      push_q <= beat_q[1].valid;
      last_q <= beat_q[1].last;
    end
  end

  always_ff @(posedge clk) begin
    stamp_out_q <= stamp_q[1];
  end

  // transmit selection, one AND-OR level after the read registers
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      tx_load_flit[link] = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++)
          tx_load_flit[link][slice*SLICE_BITS +: SLICE_BITS] = tx_load_flit[link][slice*SLICE_BITS +: SLICE_BITS] | ({SLICE_BITS{bank_select_q[slice][link][bank]}} & bank_read[bank][slice*SLICE_BITS +: SLICE_BITS]);
        for (int relay = 0; relay < RELAYS; relay++)
          tx_load_flit[link][slice*SLICE_BITS +: SLICE_BITS] = tx_load_flit[link][slice*SLICE_BITS +: SLICE_BITS] | ({SLICE_BITS{relay_select_q[slice][link][relay]}} & relay_read[relay][slice*SLICE_BITS +: SLICE_BITS]);
      end
      tx_load_valid[link] = kind_q[link] != 2'd0;
      tx_load_side[link] = tx_load_valid[link] ? {kind_q[link], stamp_out_q, 5'd0} : '0;
    end
  end

  // The fabric-out beat is selected from the bank macros' outputs into a register of its own at A+1, so that
  // the long way to the fabric-out FIFO at the west edge starts from a register.
  logic [SLICES-1:0][NUM_BANKS-1:0] low_select_q;
  logic [SLICES-1:0][NUM_BANKS-1:0] high_select_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_select_q <= '0;
      high_select_q <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          low_select_q[slice][bank] <= beat_q[0].valid & (beat_q[0].bank_low == 3'(bank));
          high_select_q[slice][bank] <= beat_q[0].valid & (beat_q[0].bank_high == 3'(bank));
        end
      end
    end
  end

  logic [BEAT_BITS-1:0] fout_next;

  always_comb begin
    fout_next = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        fout_next[slice*SLICE_BITS +: SLICE_BITS] = fout_next[slice*SLICE_BITS +: SLICE_BITS] | ({SLICE_BITS{low_select_q[slice][bank]}} & bank_data[bank][slice*SLICE_BITS +: SLICE_BITS]);
        fout_next[FLIT_BITS + slice*SLICE_BITS +: SLICE_BITS] = fout_next[FLIT_BITS + slice*SLICE_BITS +: SLICE_BITS] | ({SLICE_BITS{high_select_q[slice][bank]}} & bank_data[bank][slice*SLICE_BITS +: SLICE_BITS]);
      end
    end
  end

  logic fout_clk;

  xch_clock_gate u_fout_gate (
    .clk(clk),
    .enable(beat_q[1].valid),
    .test_enable(scan_en),
    .gated_clk(fout_clk)
  );

  always_ff @(posedge fout_clk) begin
    fout_data <= fout_next;
  end

  assign fout_push = push_q;
  assign fout_last = last_q;

endmodule
