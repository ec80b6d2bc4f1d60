module xch_fabric_in
  import xch_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 out_enable,
  input  logic [BEAT_BITS-1:0] fab_in_tdata,
  input  logic                 fab_in_tvalid,
  input  logic                 fab_in_tlast,
  input  logic                 accept_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  entry_t               check_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 issue_now,
  output logic                 fab_in_tready,
  output logic                 has_beat,
  output logic                 head_last,
  output logic [BEAT_BITS-1:0] beat_q
);

  localparam int DEPTH = FAB_IN_DEPTH;
  localparam int SLICES = 16;
  localparam int SLICE_BITS = BEAT_BITS / SLICES;

  logic ready_q;
  logic fin_valid;
  logic push;
  logic pop;

  // the registered ready, without the port's reset gating, keeps the raw reset out of the FIFO control
  assign fin_valid = check_entry.fin.valid;
  assign push = fab_in_tvalid & ready_q;
  assign pop = issue_now & fin_valid;

  a_pop_with_beat : assert property (@(posedge clk) disable iff (rst) pop |-> has_beat)
    else $error("fabric-in beat taken from an empty FIFO");

  // Issue is the latest signal of the cycle and comes from the middle of the block, so the count and the
  // read pointer take a pop one cycle after it, and the flags for the checker are formed for either
  // outcome of the edge, to be picked by the registered pop. Issue then drives two registers here.
  logic popped_q;
  logic [2:0] count_q;
  logic [2:0] count;
  logic [DEPTH-1:0] write_pointer_q;
  logic [DEPTH-1:0] read_pointer_q;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] read_pointer_next;

  assign count = count_q - 3'(popped_q);
  assign read_pointer = popped_q ? {read_pointer_q[DEPTH-2:0], read_pointer_q[DEPTH-1]} : read_pointer_q;
  assign read_pointer_next = {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};

  // ready with a free place after the edge, as the pop and the push of the edge decide
  logic ready_stays;
  logic ready_unless_push;

  assign ready_stays = accept_enable & (pop | (count < 3'(DEPTH - 1)));
  assign ready_unless_push = accept_enable & (count == 3'(DEPTH - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      popped_q <= 1'b0;
      count_q <= 3'd0;
      write_pointer_q <= DEPTH'(1);
      read_pointer_q <= DEPTH'(1);
    end else begin
      ready_q <= ready_stays | (ready_unless_push & ~push);
      popped_q <= pop;
      count_q <= push ? count + 3'd1 : count;
      if (push)
        write_pointer_q <= {write_pointer_q[DEPTH-2:0], write_pointer_q[DEPTH-1]};
      read_pointer_q <= read_pointer;
    end
  end

  assign fab_in_tready = ready_q & out_enable;

  // the output may rise with the enable only once the register is clear
  a_clear_when_enabled : assert property (@(posedge clk) $rose(out_enable) |-> !ready_q)
    else $error("fab_in_tready: port register set when the port enable rose");

  // places, written straight from the pins
  logic [DEPTH-1:0][BEAT_BITS-1:0] place_data;
  logic [DEPTH-1:0] place_last;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_place
    logic place_clk;
    logic [BEAT_BITS-1:0] data;
    logic last;

    xch_clock_gate u_gate (
      .clk(clk),
      .enable(push & write_pointer_q[i]),
      .test_enable(scan_en),
      .gated_clk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      data <= fab_in_tdata;
      last <= fab_in_tlast;
    end

    assign place_data[i] = data;
    assign place_last[i] = last;
  end

  // head beat, through a copy of the read pointer for each slice of the beat
  logic [SLICES-1:0][DEPTH-1:0] slice_pointer_q;
  logic [BEAT_BITS-1:0] head_data;

  always_ff @(posedge clk) begin
    if (rst)
      slice_pointer_q <= {SLICES{DEPTH'(1)}};
    else
      slice_pointer_q <= {SLICES{read_pointer}};
  end

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    logic [DEPTH-1:0] pointer;
    logic [SLICE_BITS-1:0] data;

    assign pointer = popped_q ? {slice_pointer_q[s][DEPTH-2:0], slice_pointer_q[s][DEPTH-1]} : slice_pointer_q[s];

    always_comb begin
      data = '0;
      for (int i = 0; i < DEPTH; i++)
        data = data | ({SLICE_BITS{pointer[i]}} & place_data[i][s*SLICE_BITS +: SLICE_BITS]);
    end

    assign head_data[s*SLICE_BITS +: SLICE_BITS] = data;
  end

  // head beat and its tlast for the checker, tlast taken from the pin when the head place is written,
  // each formed with and without a push so that the pins only pick
  logic last_at_head;
  logic last_at_next;
  logic beat_kept_q;
  logic beat_popped_q;
  logic last_kept_q;
  logic last_popped_q;

  assign last_at_head = |(read_pointer & place_last);
  assign last_at_next = |(read_pointer_next & place_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_kept_q <= 1'b0;
      beat_popped_q <= 1'b0;
      last_kept_q <= 1'b0;
      last_popped_q <= 1'b0;
    end else if (push) begin
      beat_kept_q <= 1'b1;
      beat_popped_q <= count != 3'd0;
      last_kept_q <= write_pointer_q == read_pointer ? fab_in_tlast : last_at_head;
      last_popped_q <= (count != 3'd0) & (write_pointer_q == read_pointer_next ? fab_in_tlast : last_at_next);
    end else begin
      beat_kept_q <= count != 3'd0;
      beat_popped_q <= count != 3'd1;
      last_kept_q <= (count != 3'd0) & last_at_head;
      last_popped_q <= (count != 3'd1) & last_at_next;
    end
  end

  assign has_beat = popped_q ? beat_popped_q : beat_kept_q;
  assign head_last = popped_q ? last_popped_q : last_kept_q;

  // Stage register, loaded with the head beat whenever the entry under check has a fabric-in beat. At the
  // issue edge that is the beat the entry pops; a load for an entry that does not issue is never used.
  logic stage_clk;

  xch_clock_gate u_stage_gate (
    .clk(clk),
    .enable(fin_valid),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    beat_q <= head_data;
  end

endmodule
