module xch_sequencer
  import xch_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic por_rst,
  input  logic frame_sync,
  input  logic cmd_valid,
  input  logic [3:0] cmd_code,
  input  logic cmd_buffer,
  input  logic cmd_rate,
  input  logic [7:0] cmd_frame,
  input  logic [7:0] cmd_index,
  input  logic [127:0] cmd_entry,
  input  logic [3:0] config_rx_lag,
  input  logic issue_now,
  input  logic stop,
  input  logic [3:0] stop_code,
  input  logic fout_empty,
  input  logic [LINKS-1:0] credit_full,
  output entry_t fetch_entry_0,
  output entry_t fetch_entry_1,
  output logic fetch_buffer,
  output logic check_valid,
  output entry_t check_entry,
  output logic issue_valid,
  output issue_t issue,
  output logic accept_enable,
  output logic rate_sel,
  output logic [31:0] status0,
  output logic [31:0] status1
);

  // frame sync port register
  logic frame_sync_q;

  always_ff @(posedge clk) begin
    frame_sync_q <= frame_sync;
  end

  // sequencer state
  logic [1:0] state;
  logic stopped;
  logic armed;
  logic running;
  logic error_now;

  assign stopped = state == STATE_STOPPED;
  assign armed = state == STATE_ARMED;
  assign running = state == STATE_RUNNING;
  assign error_now = stop && state != STATE_ERROR;
  assign accept_enable = armed || running;

  // commands
  logic write_accept;
  logic start_accept;
  logic stop_accept;
  logic swap_accept;
  logic rate_accept;
  logic command_accept;
  logic in_flight;
  logic rate_quiet;
  logic switching;
  logic [7:0] frame_counter;
  logic buffer_next;

  assign rate_quiet = !in_flight && fout_empty && &credit_full;
  assign start_accept = cmd_valid && cmd_code == CMD_START && stopped;
  assign stop_accept = cmd_valid && cmd_code == CMD_STOP && accept_enable;
  assign swap_accept = cmd_valid && cmd_code == CMD_SWAP;
  assign rate_accept = cmd_valid && cmd_code == CMD_RATE && stopped && frame_counter == cmd_frame && rate_quiet && !switching;
  assign command_accept = write_accept || start_accept || stop_accept || swap_accept || rate_accept;

  // read-ahead
  logic [1:0] schedule_read;
  logic fetch_valid;
  logic [7:0] fetch_index;
  logic [7:0] fetch_next;
  logic active_buffer;
  entry_t schedule_entry_0;
  entry_t schedule_entry_1;
  entry_t fetched;
  logic fetch_end;
  logic start_now;
  logic enter_now;
  logic read_now;
  logic [7:0] read_address;

  // frame that the read-ahead enters next, with the stop and swap that name it
  logic [7:0] enter_frame;
  logic stop_pending;
  logic [7:0] stop_frame;
  logic stop_hit;
  logic swap_pending;
  logic [7:0] swap_frame;
  logic swap_hit;

  // The end bit is taken beside the wide read mux, and the mux has its own copies of the active buffer, one
  // for each slice of the entry, as its select has a large load. The checker has one more.
  localparam int SELECT_COPIES = 8;
  localparam int SELECT_BITS = $bits(entry_t) / SELECT_COPIES;

  logic [1:0] fetch_from;
  logic [SELECT_COPIES:0] fetch_select;
  logic [$bits(entry_t)-1:0] fetched_bits;

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : gen_fetch_slice
    assign fetched_bits[c*SELECT_BITS +: SELECT_BITS] = fetch_select[c] ? schedule_entry_1[c*SELECT_BITS +: SELECT_BITS] : schedule_entry_0[c*SELECT_BITS +: SELECT_BITS];
  end

  assign fetched = entry_t'(fetched_bits);
  assign fetch_buffer = fetch_select[SELECT_COPIES];
  assign fetch_end = fetch_valid && ((fetch_from[0] && schedule_entry_0.end_frame) || (fetch_from[1] && schedule_entry_1.end_frame));
  assign fetch_entry_0 = schedule_entry_0;
  assign fetch_entry_1 = schedule_entry_1;
  assign start_now = armed && frame_sync_q;
  assign enter_now = start_now || fetch_end;
  assign read_address = fetch_end ? 8'd0 : fetch_next;

  // The schedule ports are formed with and without a frame start at this edge, and the frame sync port
  // register, which sits at the pins and is the latest input of the cycle, picks one.
  logic write_command;
  logic enter_started;
  logic buffer_started;
  logic buffer_kept;
  logic read_started;
  logic read_kept;
  logic write_started;
  logic write_kept;

  assign write_command = cmd_valid && cmd_code == CMD_WRITE_ENTRY;
  assign enter_started = armed || fetch_end;
  assign buffer_started = active_buffer ^ (enter_started && swap_hit);
  assign buffer_kept = active_buffer ^ (fetch_end && swap_hit);
  assign read_started = (armed || fetch_valid) && !(enter_started && stop_hit);
  assign read_kept = fetch_valid && !(fetch_end && stop_hit);
  assign write_started = write_command && !(accept_enable && cmd_buffer == buffer_started);
  assign write_kept = write_command && !(accept_enable && cmd_buffer == buffer_kept);
  assign buffer_next = frame_sync_q ? buffer_started : buffer_kept;
  assign read_now = frame_sync_q ? read_started : read_kept;
  assign write_accept = frame_sync_q ? write_started : write_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_next <= '0;
    end else begin
      fetch_valid <= read_now && !error_now;
      fetch_next <= read_now ? read_address + 8'd1 : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    fetch_index <= read_address;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_from <= '0;
    end else begin
      fetch_from <= schedule_read;
    end
  end

  // next values, so that the hits are registers when the read-ahead enters a frame
  logic [7:0] enter_frame_next;
  logic stop_pending_next;
  logic [7:0] stop_frame_next;
  logic swap_pending_next;
  logic [7:0] swap_frame_next;

  always_comb begin
    enter_frame_next = enter_frame;
    if (start_accept) begin
      enter_frame_next = cmd_frame;
    end else if (enter_now) begin
      enter_frame_next = enter_frame + 8'd1;
    end
  end

  always_comb begin
    stop_pending_next = stop_pending && !(enter_now && stop_hit);
    stop_frame_next = stop_frame;
    if (stop_accept) begin
      stop_pending_next = 1'b1;
      stop_frame_next = cmd_frame;
    end
  end

  // a swap while stopped takes effect at once
  always_comb begin
    swap_pending_next = swap_pending && !(enter_now && swap_hit);
    swap_frame_next = swap_frame;
    if (swap_accept) begin
      swap_pending_next = accept_enable;
      swap_frame_next = cmd_frame;
    end
  end

  // the hits are formed with and without entering a frame, as enter_now comes late from the frame sync pin
  logic [7:0] enter_frame_entered;
  logic [7:0] enter_frame_kept;
  logic stop_hit_entered;
  logic stop_hit_kept;
  logic swap_hit_entered;
  logic swap_hit_kept;

  assign enter_frame_entered = start_accept ? cmd_frame : enter_frame + 8'd1;
  assign enter_frame_kept = start_accept ? cmd_frame : enter_frame;
  assign stop_hit_entered = (stop_accept || (stop_pending && !stop_hit)) && stop_frame_next == enter_frame_entered;
  assign stop_hit_kept = (stop_accept || stop_pending) && stop_frame_next == enter_frame_kept;
  assign swap_hit_entered = (swap_accept ? accept_enable : (swap_pending && !swap_hit)) && swap_frame_next == enter_frame_entered;
  assign swap_hit_kept = (swap_accept ? accept_enable : swap_pending) && swap_frame_next == enter_frame_kept;

  always_ff @(posedge clk) begin
    enter_frame <= enter_frame_next;
    stop_frame <= stop_frame_next;
    swap_frame <= swap_frame_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stop_pending <= 1'b0;
      stop_hit <= 1'b0;
      swap_pending <= 1'b0;
      swap_hit <= 1'b0;
      active_buffer <= 1'b0;
      fetch_select <= '0;
    end else begin
      stop_pending <= stop_pending_next;
      stop_hit <= enter_now ? stop_hit_entered : stop_hit_kept;
      swap_pending <= swap_pending_next;
      swap_hit <= enter_now ? swap_hit_entered : swap_hit_kept;
      if (swap_accept && !accept_enable) begin
        active_buffer <= !active_buffer;
        fetch_select <= {(SELECT_COPIES + 1){!active_buffer}};
      end else begin
        active_buffer <= buffer_next;
        fetch_select <= {(SELECT_COPIES + 1){buffer_next}};
      end
    end
  end

  // schedule buffers
  logic [1:0] schedule_write;
  logic [7:0] schedule_address_0;
  logic [7:0] schedule_address_1;

  logic [7:0] address_started_0;
  logic [7:0] address_started_1;
  logic [7:0] address_kept_0;
  logic [7:0] address_kept_1;

  assign address_started_0 = (write_started && !cmd_buffer) ? cmd_index : read_address;
  assign address_started_1 = (write_started && cmd_buffer) ? cmd_index : read_address;
  assign address_kept_0 = (write_kept && !cmd_buffer) ? cmd_index : read_address;
  assign address_kept_1 = (write_kept && cmd_buffer) ? cmd_index : read_address;
  assign schedule_write[0] = frame_sync_q ? write_started && !cmd_buffer : write_kept && !cmd_buffer;
  assign schedule_write[1] = frame_sync_q ? write_started && cmd_buffer : write_kept && cmd_buffer;
  assign schedule_read[0] = frame_sync_q ? read_started && !buffer_started : read_kept && !buffer_kept;
  assign schedule_read[1] = frame_sync_q ? read_started && buffer_started : read_kept && buffer_kept;
  assign schedule_address_0 = frame_sync_q ? address_started_0 : address_kept_0;
  assign schedule_address_1 = frame_sync_q ? address_started_1 : address_kept_1;

  xch_sram_schedule u_schedule_0 (
    .clk(clk),
    .rst(rst),
    .read_enable(schedule_read[0]),
    .write_enable(schedule_write[0]),
    .address(schedule_address_0),
    .write_data(cmd_entry),
    .read_data(schedule_entry_0)
  );

  xch_sram_schedule u_schedule_1 (
    .clk(clk),
    .rst(rst),
    .read_enable(schedule_read[1]),
    .write_enable(schedule_write[1]),
    .address(schedule_address_1),
    .write_data(cmd_entry),
    .read_data(schedule_entry_1)
  );

  // check stage
  logic [7:0] check_index;
  logic check_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_last <= 1'b0;
      check_index <= '0;
    end else begin
      check_valid <= fetch_valid && !error_now;
      check_last <= fetch_end && stop_hit;
      if (fetch_valid) begin
        check_index <= fetch_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    check_entry <= fetched;
  end

  // state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_STOPPED;
    end else if (error_now) begin
      state <= STATE_ERROR;
    end else if (start_accept) begin
      state <= STATE_ARMED;
    end else if (start_now) begin
      state <= stop_hit ? STATE_STOPPED : STATE_RUNNING;
    end else if (issue_now && check_last) begin
      state <= STATE_STOPPED;
    end
  end

  // frame counter
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_counter <= '0;
    end else if (start_now) begin
      frame_counter <= enter_frame;
    end else if (issue_now && check_entry.end_frame) begin
      frame_counter <= frame_counter + 8'd1;
    end
  end

  // The slot time and the stamp history take an issue one cycle after it, from the issue record, and the
  // values for the entry under check add the issue of the last edge. Issue thus drives one register here.
  logic issued;
  logic [7:0] slot_count;
  logic [7:0] slot_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= 1'b0;
      slot_count <= '0;
    end else begin
      issued <= issue_now;
      slot_count <= slot_time;
    end
  end

  assign slot_time = slot_count + 8'(issued);

  // stamps of the last 15 issued entries, as of the last edge but one
  localparam int HISTORY = 15;

  stamp_t check_stamp;
  stamp_t history [HISTORY];
  logic [HISTORY-1:0] history_valid;
  stamp_t expect_stamp;
  logic expect_valid;

  assign check_stamp = '{frame_bit: frame_counter[0], slot: check_index};

  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid <= '0;
    end else if (issued) begin
      history_valid <= {history_valid[HISTORY-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (issued) begin
      history[0] <= issue.stamp;
      for (int k = 1; k < HISTORY; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  // rx_lag 0 refers to the entry itself
  stamp_t reference [HISTORY+1];
  logic [HISTORY:0] reference_valid;

  always_comb begin
    reference[0] = check_stamp;
    reference[1] = issued ? issue.stamp : history[0];
    for (int k = 2; k <= HISTORY; k++) begin
      reference[k] = issued ? history[k-2] : history[k-1];
    end
  end

  assign reference_valid = issued ? {history_valid[HISTORY-2:0], 2'b11} : {history_valid, 1'b1};
  assign expect_stamp = reference[config_rx_lag];
  assign expect_valid = reference_valid[config_rx_lag];

  // issue record
  logic [2:0] flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      flight <= '0;
    end else begin
      issue_valid <= issue_now;
      flight <= {flight[1:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    issue.entry <= check_entry;
    issue.stamp <= check_stamp;
    issue.slot_time <= slot_time;
    issue.expect_valid <= expect_valid;
    issue.expect_stamp <= expect_stamp;
  end

  assign in_flight = issue_valid || |flight;

  // Frame stop status. Until a stop by error the registers follow the checker, whose code is ERR_NONE without
  // a stop, so that the late stop reaches them through data and not through their enable.
  logic [3:0] error_code;
  logic [7:0] error_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_code <= ERR_NONE;
      error_index <= '0;
    end else if (state != STATE_ERROR) begin
      error_code <= stop_code;
      error_index <= (stop && check_valid) ? check_index : 8'd0;
    end
  end

  // command status, a cycle after the command, because a write's refusal rests on the schedule read
  logic command_done;
  logic command_taken;
  logic refused;
  logic [15:0] executed;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_done <= 1'b0;
      command_taken <= 1'b0;
      refused <= 1'b0;
      executed <= '0;
    end else begin
      command_done <= cmd_valid;
      command_taken <= command_accept;
      if (command_done) begin
        refused <= !command_taken;
      end
      if (command_taken) begin
        executed <= executed + 16'd1;
      end
    end
  end

  // rate, kept through a core reset
  logic rate;
  logic [6:0] switch_count;

  always_ff @(posedge clk) begin
    if (por_rst) begin
      rate <= 1'b0;
    end else if (rate_accept) begin
      rate <= cmd_rate;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      switch_count <= '0;
    end else if (rate_accept) begin
      switch_count <= 7'd64;
    end else if (switching) begin
      switch_count <= switch_count - 7'd1;
    end
  end

  assign switching = switch_count != '0;
  assign rate_sel = rate;

  assign status0 = {frame_counter, error_index, 4'd0, error_code, 2'd0, switching, 1'b0, refused, rate, state};
  assign status1 = {16'd0, executed};

endmodule
