module xch_fabric_out
  import xch_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 out_enable,
  input  logic                 fab_out_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  entry_t               check_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 issue_now,
  input  logic                 push,
  input  logic [BEAT_BITS-1:0] push_data,
  input  logic                 push_last,
  output logic [BEAT_BITS-1:0] fab_out_tdata,
  output logic                 fab_out_tvalid,
  output logic                 fab_out_tlast,
  output logic                 has_place,
  output logic                 empty
);

  // the output register is the first of the places
  localparam int DEPTH = FAB_OUT_DEPTH - 1;

  logic reserve;
  logic transfer;

  assign reserve = issue_now & check_entry.fout.valid;
  assign transfer = fab_out_tvalid & fab_out_tready;

  // places taken from issue to transfer
  logic [3:0] taken_q;

  always_ff @(posedge clk) begin
    if (rst)
      taken_q <= 4'd0;
    else
      taken_q <= taken_q + 4'(reserve) - 4'(transfer);
  end

  assign has_place = taken_q != 4'(FAB_OUT_DEPTH);
  assign empty = taken_q == 4'd0;

  a_reserve_with_place : assert property (@(posedge clk) disable iff (rst) reserve |-> has_place)
    else $error("fabric-out place taken from a full FIFO");

  // stored beats behind the output register
  logic valid_q;
  logic [3:0] stored_q;
  logic [DEPTH-1:0] write_pointer_q;
  logic [DEPTH-1:0] read_pointer_q;
  logic load_output;
  logic take_stored;
  logic bypass;
  logic store;

  assign load_output = ~valid_q | transfer;
  assign take_stored = load_output & (stored_q != 4'd0);
  assign bypass = load_output & (stored_q == 4'd0) & push;
  assign store = push & ~bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      stored_q <= 4'd0;
      write_pointer_q <= DEPTH'(1);
      read_pointer_q <= DEPTH'(1);
    end else begin
      valid_q <= ~load_output | take_stored | bypass;
      stored_q <= stored_q + 4'(store) - 4'(take_stored);
      if (store)
        write_pointer_q <= {write_pointer_q[DEPTH-2:0], write_pointer_q[DEPTH-1]};
      if (take_stored)
        read_pointer_q <= {read_pointer_q[DEPTH-2:0], read_pointer_q[DEPTH-1]};
    end
  end

  a_beat_has_place : assert property (@(posedge clk) disable iff (rst) 5'(stored_q) + 5'(valid_q) <= 5'(taken_q))
    else $error("fabric-out beat without a place");

  logic [DEPTH-1:0][BEAT_BITS-1:0] selected_data;
  logic [DEPTH-1:0] selected_last;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_place
    logic place_clk;
    logic [BEAT_BITS-1:0] data;
    logic last;

    xch_clock_gate u_gate (
      .clk(clk),
      .enable(store & write_pointer_q[i]),
      .test_enable(scan_en),
      .gated_clk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      data <= push_data;
      last <= push_last;
    end

    assign selected_data[i] = {BEAT_BITS{read_pointer_q[i]}} & data;
    assign selected_last[i] = read_pointer_q[i] & last;
  end

  logic [BEAT_BITS-1:0] head_data;
  logic head_last;

  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | selected_data[i];
      head_last = head_last | selected_last[i];
    end
  end

  // port registers, held while tready is low
  logic last_q;

  always_ff @(posedge clk) begin
    if (take_stored)
      fab_out_tdata <= head_data;
    else if (bypass)
      fab_out_tdata <= push_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      last_q <= 1'b0;
    else if (take_stored)
      last_q <= head_last;
    else if (bypass)
      last_q <= push_last;
  end

  assign fab_out_tvalid = valid_q & out_enable;
  assign fab_out_tlast = last_q;

endmodule
