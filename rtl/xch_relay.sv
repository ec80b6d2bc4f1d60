module xch_relay
  import xch_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  entry_t check_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic issue_now,
  input  logic issue_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  issue_t issue,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LINKS-1:0][FLIT_BITS-1:0] rx_flit,
  output logic empty,
  output logic full,
  output logic head_due,
  output logic [FLIT_BITS-1:0] read_data
);

  localparam logic [1:0] BUFFER = INDEX[1:0];

  // accesses of the entry under check
  logic check_write;
  logic check_read;

  assign check_write = (check_entry.rw0.valid && check_entry.rw0.buffer == BUFFER) || (check_entry.rw1.valid && check_entry.rw1.buffer == BUFFER);
  assign check_read = (check_entry.rr0.valid && check_entry.rr0.buffer == BUFFER) || (check_entry.rr1.valid && check_entry.rr1.buffer == BUFFER);

  // places taken and released at issue
  logic [6:0] count;
  logic [5:0] head;
  logic [5:0] head_next;
  logic [5:0] head_second;
  logic [5:0] tail;
  logic [7:0] slot_time;
  logic head_loading;

  // Issue is the latest signal of the cycle, so every state register takes its value after issue from registers
  // and is clocked through a gate that issue opens, which leaves issue one gate to drive.
  logic [6:0] count_after;
  logic [5:0] head_after;
  logic [5:0] head_next_after;
  logic [5:0] head_second_after;
  logic [5:0] tail_after;
  logic state_clk;

  assign count_after = count + 7'(check_write) - 7'(check_read);
  assign head_after = check_read ? head_next : head;
  assign head_next_after = check_read ? head_second : head_next;
  assign head_second_after = check_read ? head_second + 6'd1 : head_second;
  assign tail_after = check_write ? tail + 6'd1 : tail;

  xch_clock_gate u_state_gate (
    .clk(clk),
    .enable(issue_now | rst),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (rst) begin
      count <= '0;
      head <= '0;
      head_next <= 6'd1;
      head_second <= 6'd2;
      tail <= '0;
      slot_time <= '0;
    end else begin
      count <= count_after;
      head <= head_after;
      head_next <= head_next_after;
      head_second <= head_second_after;
      tail <= tail_after;
      slot_time <= slot_time + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_loading <= 1'b0;
    end else begin
      head_loading <= issue_now && check_write && empty;
    end
  end

  assign empty = count == '0;
  assign full = count[6];

  // issued accesses
  logic issue_write_0;
  logic issue_write_1;
  logic issue_write;
  logic issue_read;
  logic [1:0] issue_link;
  logic [5:0] issue_padding;
  logic [5:0] issue_address;
  logic [7:0] issue_release;

  assign issue_write_0 = issue.entry.rw0.valid && issue.entry.rw0.buffer == BUFFER;
  assign issue_write_1 = issue.entry.rw1.valid && issue.entry.rw1.buffer == BUFFER;
  assign issue_write = issue_valid && (issue_write_0 || issue_write_1);
  assign issue_read = issue_valid && ((issue.entry.rr0.valid && issue.entry.rr0.buffer == BUFFER) || (issue.entry.rr1.valid && issue.entry.rr1.buffer == BUFFER));
  assign issue_link = issue_write_0 ? issue.entry.rw0.link : issue.entry.rw1.link;
  assign issue_padding = issue_write_0 ? issue.entry.rw0.padding : issue.entry.rw1.padding;
  assign issue_release = issue.slot_time + 8'(issue_padding) + 8'd2;

  always_ff @(posedge clk) begin
    issue_address <= check_write ? tail : head;
  end

  // release slots, stored one cycle after issue
  logic [7:0] release_slot [RELAY_DEPTH];
  logic [7:0] head_release;

  always_ff @(posedge clk) begin
    if (issue_write) begin
      release_slot[issue_address] <= issue_release;
    end
  end

  // The head register bypasses the store for the flit written in the cycle before, which covers a write into
  // an empty buffer. That flit's release slot is at least two slots ahead, so it is not due meanwhile.
  // The release slots of the head's successor and of the place after it are read a cycle ahead, as the store
  // is a 64-way mux, and an issued read picks the second. A write and a read of one buffer in one entry is a
  // conflict, so the written place is compared with the successor before the issue edge, where neither moves.
  logic [7:0] successor_release_q;
  logic [7:0] second_release_q;
  logic [7:0] next_release;
  logic write_at_head_next;

  always_ff @(posedge clk) begin
    successor_release_q <= (issue_write && issue_address == head_next) ? issue_release : release_slot[head_next];
    second_release_q <= (issue_write && issue_address == head_second) ? issue_release : release_slot[head_second];
    write_at_head_next <= tail == head_next;
  end

  assign next_release = (issue_write && write_at_head_next) ? issue_release : (issue_read ? second_release_q : successor_release_q);

  a_write_at_head_next : assert property (@(posedge clk) disable iff (rst) issue_write |-> write_at_head_next == (issue_address == head_next))
    else $error("relay %0d: written place misjudged against the head", INDEX);

  // A read never issues while the head is loading, as the head is then not due, so the load selects the
  // new value from a register and issue only opens the gate.
  logic release_clk;

  xch_clock_gate u_release_gate (
    .clk(clk),
    .enable((issue_now && check_read) || head_loading),
    .test_enable(scan_en),
    .gated_clk(release_clk)
  );

  always_ff @(posedge release_clk) begin
    head_release <= head_loading ? issue_release : next_release;
  end

  a_no_read_while_loading : assert property (@(posedge clk) disable iff (rst) issue_now && check_read |-> !head_loading)
    else $error("relay %0d: read issued while the head release slot is loading", INDEX);

  assign head_due = !head_loading && head_release == slot_time;

  // macro control at A-1
  logic access_write;
  logic access_read;
  logic [5:0] access_address;
  logic capture_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_write <= 1'b0;
      access_read <= 1'b0;
      capture_read <= 1'b0;
    end else begin
      access_write <= issue_write;
      access_read <= issue_read;
      capture_read <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    access_address <= issue_address;
  end

  // write data at A-1
  logic write_clk;
  logic [FLIT_BITS-1:0] write_data;

  xch_clock_gate u_write_gate (
    .clk(clk),
    .enable(issue_write),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= rx_flit[issue_link];
  end

  // macro access at A
  logic [FLIT_BITS-1:0] macro_data;

  xch_sram_relay u_sram (
    .clk(clk),
    .rst(rst),
    .read_enable(access_read),
    .write_enable(access_write),
    .address(access_address),
    .write_data(write_data),
    .read_data(macro_data)
  );

  // read register at A+1
  logic read_clk;

  xch_clock_gate u_read_gate (
    .clk(clk),
    .enable(capture_read),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
