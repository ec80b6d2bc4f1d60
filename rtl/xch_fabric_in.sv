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

  logic push;
  logic pop;

  assign push = fab_in_tvalid & fab_in_tready;
  assign pop = issue_now & check_entry.fin.valid;

  a_pop_with_beat : assert property (@(posedge clk) disable iff (rst) pop |-> has_beat)
    else $error("fabric-in beat taken from an empty FIFO");

  // occupancy and pointers
  logic ready_q;
  logic [2:0] count_q;
  logic [2:0] count_next;
  logic [DEPTH-1:0] write_pointer_q;
  logic [DEPTH-1:0] read_pointer_q;

  assign count_next = count_q + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      count_q <= 3'd0;
      write_pointer_q <= DEPTH'(1);
      read_pointer_q <= DEPTH'(1);
    end else begin
      ready_q <= accept_enable & (count_next < 3'(DEPTH));
      count_q <= count_next;
      if (push)
        write_pointer_q <= {write_pointer_q[DEPTH-2:0], write_pointer_q[DEPTH-1]};
      if (pop)
        read_pointer_q <= {read_pointer_q[DEPTH-2:0], read_pointer_q[DEPTH-1]};
    end
  end

  assign fab_in_tready = ready_q & out_enable;
  assign has_beat = count_q != 3'd0;

  // places, written straight from the pins
  logic [DEPTH-1:0][BEAT_BITS-1:0] selected_data;
  logic [DEPTH-1:0] selected_last;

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

    assign selected_data[i] = {BEAT_BITS{read_pointer_q[i]}} & data;
    assign selected_last[i] = read_pointer_q[i] & last;
  end

  // head beat
  logic [BEAT_BITS-1:0] head_data;
  logic head_last_stored;

  always_comb begin
    head_data = '0;
    head_last_stored = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | selected_data[i];
      head_last_stored = head_last_stored | selected_last[i];
    end
  end

  assign head_last = has_beat & head_last_stored;

  // stage register, loaded at issue
  logic stage_clk;

  xch_clock_gate u_stage_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    beat_q <= head_data;
  end

endmodule
