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

  // the port register is the first of the places
  localparam int DEPTH = FAB_OUT_DEPTH - 1;
  localparam int SLICES = 16;
  localparam int SLICE_BITS = BEAT_BITS / SLICES;
  localparam int READ_SLICES = 32;
  localparam int READ_BITS = BEAT_BITS / READ_SLICES;

  logic valid_q;
  logic fout_valid;
  logic reserve;

  assign fout_valid = check_entry.fout.valid;
  assign reserve = issue_now & fout_valid;

  // Places taken from issue to transfer. Issue comes late from the middle of the block and tready from a
  // pin at the corner, so the count takes a reservation and a transfer one cycle after them, and has_place
  // is formed for each outcome of the edge, to be picked by the two registered events.
  logic reserved_q;
  logic transferred_q;
  logic [3:0] taken_q;
  logic [3:0] taken;
  logic [1:0][1:0] place_q;

  assign taken = taken_q + 4'(reserved_q) - 4'(transferred_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved_q <= 1'b0;
      transferred_q <= 1'b0;
      taken_q <= 4'd0;
      place_q <= '1;
    end else begin
      reserved_q <= reserve;
      transferred_q <= valid_q & fab_out_tready;
      taken_q <= taken;
      for (int r = 0; r < 2; r++) begin
        for (int t = 0; t < 2; t++)
          place_q[r][t] <= taken + 4'(r) - 4'(t) != 4'(FAB_OUT_DEPTH);
      end
    end
  end

  assign has_place = place_q[reserved_q][transferred_q];
  assign empty = taken == 4'd0;

  a_reserve_with_place : assert property (@(posedge clk) disable iff (rst) reserve |-> has_place)
    else $error("fabric-out place taken from a full FIFO");

  // Every pushed beat is written into the store, and the port register takes the head of the store, or the
  // pushed beat itself when the store is empty. tready reaches only the counts, the registered take and the
  // port registers' clock gate.
  logic load_output;
  logic from_store;
  logic take;
  logic [3:0] stored_q;
  logic [3:0] stored_kept;
  logic [3:0] stored_taken;
  logic [DEPTH-1:0] write_pointer_q;

  logic filled;
  logic [3:0] stored_ready;
  logic [3:0] stored_held;

  assign load_output = ~valid_q | fab_out_tready;
  assign from_store = stored_q != 4'd0;
  assign filled = from_store | push;
  assign take = load_output & filled;
  assign stored_kept = stored_q + 4'(push);
  assign stored_taken = stored_kept - 4'd1;
  assign stored_ready = filled ? stored_taken : stored_kept;
  assign stored_held = (~valid_q & filled) ? stored_taken : stored_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      stored_q <= 4'd0;
      write_pointer_q <= DEPTH'(1);
    end else begin
      valid_q <= filled | (valid_q & ~fab_out_tready);
      stored_q <= fab_out_tready ? stored_ready : stored_held;
      if (push)
        write_pointer_q <= {write_pointer_q[DEPTH-2:0], write_pointer_q[DEPTH-1]};
    end
  end

  a_push_with_place : assert property (@(posedge clk) disable iff (rst) push |-> stored_q < 4'(DEPTH))
    else $error("fabric-out beat pushed into a full store");

  a_beat_has_place : assert property (@(posedge clk) disable iff (rst) valid_q |-> 5'(stored_q) + 5'd1 <= 5'(taken))
    else $error("fabric-out beat without a place");

  a_store_behind_port : assert property (@(posedge clk) disable iff (rst) from_store |-> valid_q)
    else $error("fabric-out beat stored behind an empty port register");

  // Each slice of the beat has its own copy of both pointers, with a lap bit that tells a full store from
  // an empty one, so that the port register's input select is formed beside the slice from registers that
  // tready does not reach. The read mux has a copy of the read pointer for each half slice.
  //
  // The read pointers take each step a cycle late, from the registered take, and the head is read through
  // the step still owed, so that tready reaches the registered take and no clock gate. The read gate's
  // copies are clocked a stage ahead of their registers, and at sign-off of run r10 tready into their
  // enables missed setup by 54.1 ps at SS in the full mode.
  logic take_q;
  logic [READ_SLICES-1:0][DEPTH-1:0] read_pointer;
  logic [SLICES-1:0] read_lap;
  logic read_clk;
  logic write_clk;
  logic [READ_SLICES-1:0][DEPTH-1:0] read_pointer_q;
  logic [SLICES-1:0][DEPTH-1:0] write_copy_q;
  logic [SLICES-1:0] read_lap_q;
  logic [SLICES-1:0] write_lap_q;
  logic [SLICES-1:0] store_empty;

  xch_clock_gate u_read_gate (
    .clk(clk),
    .enable(take_q | rst),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  xch_clock_gate u_write_gate (
    .clk(clk),
    .enable(push | rst),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      take_q <= 1'b0;
    else
      take_q <= take;
  end

  always_ff @(posedge read_clk) begin
    for (int r = 0; r < READ_SLICES; r++) begin
      if (rst)
        read_pointer_q[r] <= DEPTH'(1);
      else
        read_pointer_q[r] <= {read_pointer_q[r][DEPTH-2:0], read_pointer_q[r][DEPTH-1]};
    end
    for (int s = 0; s < SLICES; s++) begin
      if (rst)
        read_lap_q[s] <= 1'b0;
      else
        read_lap_q[s] <= read_lap_q[s] ^ read_pointer_q[s*READ_SLICES/SLICES][DEPTH-1];
    end
  end

  // the pointers with the owed step taken
  always_comb begin
    for (int r = 0; r < READ_SLICES; r++)
      read_pointer[r] = take_q ? {read_pointer_q[r][DEPTH-2:0], read_pointer_q[r][DEPTH-1]} : read_pointer_q[r];
    for (int s = 0; s < SLICES; s++)
      read_lap[s] = read_lap_q[s] ^ (take_q & read_pointer_q[s*READ_SLICES/SLICES][DEPTH-1]);
  end

  always_ff @(posedge write_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (rst) begin
        write_copy_q[s] <= DEPTH'(1);
        write_lap_q[s] <= 1'b0;
      end else begin
        write_copy_q[s] <= {write_copy_q[s][DEPTH-2:0], write_copy_q[s][DEPTH-1]};
        write_lap_q[s] <= write_lap_q[s] ^ write_copy_q[s][DEPTH-1];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++)
      store_empty[s] = (read_pointer[s*READ_SLICES/SLICES] & write_copy_q[s]) != '0 && read_lap[s] == write_lap_q[s];
  end

  // stored places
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
      data <= push_data;
      last <= push_last;
    end

    assign place_data[i] = data;
    assign place_last[i] = last;
  end

  logic [BEAT_BITS-1:0] head_data;
  logic head_last;

  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int r = 0; r < READ_SLICES; r++)
        head_data[r*READ_BITS +: READ_BITS] = head_data[r*READ_BITS +: READ_BITS] | ({READ_BITS{read_pointer[r][i]}} & place_data[i][r*READ_BITS +: READ_BITS]);
      head_last = head_last | (read_pointer[0][i] & place_last[i]);
    end
  end

  // Port registers, clocked whenever they are empty or transferred and held while tready is low. tlast is
  // loaded only with a beat, so that it stays known while the port is idle.
  logic output_clk;
  logic last_q;

  xch_clock_gate u_output_gate (
    .clk(clk),
    .enable(load_output),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int s = 0; s < SLICES; s++)
      fab_out_tdata[s*SLICE_BITS +: SLICE_BITS] <= store_empty[s] ? push_data[s*SLICE_BITS +: SLICE_BITS] : head_data[s*SLICE_BITS +: SLICE_BITS];
  end

  always_ff @(posedge output_clk) begin
    if (rst)
      last_q <= 1'b0;
    else if (filled)
      last_q <= from_store ? head_last : push_last;
  end

  assign fab_out_tvalid = valid_q & out_enable;

  // the output may rise with the enable only once the register is clear
  a_clear_when_enabled : assert property (@(posedge clk) $rose(out_enable) |-> !valid_q)
    else $error("fab_out_tvalid: port register set when the port enable rose");
  assign fab_out_tlast = last_q;

endmodule
