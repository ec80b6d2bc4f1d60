module xch_ring (
  input  logic ring_clk,
  input  logic ring_rst,
  input  logic core_rst_at_ring,
  input  logic clk_core,
  input  logic core_rst,
  input  logic ring_rst_at_core,
  input  logic ring_rst_clear,
  input  logic ring_rst_seen_core,
  input  logic ring_out_enable,
  input  logic [31:0] ring_in_data,
  input  logic ring_in_valid,
  input  logic [31:0] status0,
  input  logic [31:0] status1,
  output logic [31:0] ring_out_data,
  output logic ring_out_valid,
  output logic cmd_valid,
  output logic [3:0] cmd_code,
  output logic cmd_buffer,
  output logic cmd_rate,
  output logic [7:0] cmd_frame,
  output logic [7:0] cmd_index,
  output logic [127:0] cmd_entry,
  output logic [7:0] config_credit,
  output logic [7:0] config_credit_staged,
  output logic [3:0] config_rx_lag
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_RESPONSE = 4'd3;

  localparam logic [7:0] ADDR_CMD = 8'h04;
  localparam logic [7:0] ADDR_CONFIG = 8'h05;
  localparam logic [7:0] ADDR_STATUS0 = 8'h06;
  localparam logic [7:0] ADDR_STATUS1 = 8'h07;

  logic ring_clear;
  logic core_clear;

  logic [7:0] header_hop;
  logic [3:0] header_op;
  logic [7:0] header_address;
  logic header_valid;
  logic header_local;
  logic header_request;
  logic header_write;
  logic header_read;
  logic header_passing;
  logic header_two_words;
  logic data_valid;
  logic data_pending;
  logic data_write;
  logic respond;
  logic [7:0] address_q;
  logic write_strobe;

  logic [31:0] next_data;
  logic next_valid;
  logic [31:0] out_data_q;
  logic out_valid_q;
  logic [31:0] read_value;

  logic [3:0][31:0] sched_data;
  logic [3:0] cmd_code_q;
  logic cmd_buffer_q;
  logic cmd_rate_q;
  logic [7:0] cmd_frame_q;
  logic [7:0] cmd_index_q;
  logic [11:0] config_q;
  logic [30:0] status0_q;
  logic [15:0] status1_q;
  logic status_done;
  logic status_fresh;
  logic busy;
  logic sched_write;
  logic cmd_write;
  logic config_write;

  logic cmd_request;
  logic status_request_sync;
  logic status_ack;
  logic status_capture;

  logic cmd_request_sync;
  logic cmd_request_seen;
  logic cmd_ack;
  logic cmd_take;
  logic [1:0] cmd_done;
  logic status_request;
  logic status_ack_sync;
  logic status_load;
  logic [47:0] status_snapshot;

  logic config_request;
  logic config_ack_sync;
  logic config_sent;
  logic config_idle;
  logic [11:0] config_hold;
  logic config_request_sync;
  logic config_ack;
  logic [11:0] config_staged;

  assign ring_clear = ring_rst | core_rst_at_ring;
  assign core_clear = core_rst | ring_rst_at_core;

  // header decode
  assign header_hop = ring_in_data[31:24];
  assign header_op = ring_in_data[23:20];
  assign header_address = ring_in_data[7:0];
  assign header_local = header_hop == 8'd0;
  assign header_request = (header_op == OP_WRITE) | (header_op == OP_READ);
  assign header_two_words = (header_op == OP_WRITE) | (header_op == OP_RESPONSE);

  // a word arriving in the slot of a read response's data word is dropped
  assign header_valid = ring_in_valid & ~data_pending & ~respond;
  assign header_write = header_valid & header_local & (header_op == OP_WRITE);
  assign header_read = header_valid & header_local & (header_op == OP_READ);
  assign header_passing = header_valid & ~header_local & header_request;
  assign data_valid = ring_in_valid & data_pending;
  assign write_strobe = data_valid & data_write;

  // packet state
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      data_pending <= 1'b0;
      data_write <= 1'b0;
      respond <= 1'b0;
    end else begin
      respond <= header_read;
      if (data_valid) begin
        data_pending <= 1'b0;
      end else if (header_valid) begin
        data_pending <= header_two_words;
        data_write <= header_write;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_write | header_read) begin
      address_q <= header_address;
    end
  end

  // forwarding
  always_comb begin
    next_data = ring_in_data;
    if (respond) begin
      next_data = read_value;
    end else if (header_read) begin
      next_data = {8'd0, OP_RESPONSE, 12'd0, header_address};
    end else if (header_passing) begin
      next_data = {header_hop - 8'd1, ring_in_data[23:0]};
    end
  end

  assign next_valid = respond | (ring_in_valid & ~header_write & ~write_strobe);

  always_ff @(posedge ring_clk) begin
    out_data_q <= next_data;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= next_valid;
    end
  end

  assign ring_out_data = out_data_q;
  assign ring_out_valid = out_valid_q & ring_out_enable;

  // the output may rise with the enable only once the register is clear
  a_clear_when_enabled : assert property (@(posedge ring_clk) $rose(ring_out_enable) |-> !out_valid_q)
    else $error("ring_out_valid: port register set when the port enable rose");

  // register writes
  // A command is done when a status snapshot carries its acknowledge, so the
  // first read with busy clear holds the command's result.
  assign busy = ring_clear | ~status_fresh | (cmd_request ^ status_done);
  assign sched_write = write_strobe & ~busy & (address_q[7:2] == 6'd0);
  assign cmd_write = write_strobe & ~busy & (address_q == ADDR_CMD);
  assign config_write = write_strobe & (address_q == ADDR_CONFIG);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      sched_data <= '0;
    end else if (sched_write) begin
      sched_data[address_q[1:0]] <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cmd_code_q <= '0;
      cmd_buffer_q <= 1'b0;
      cmd_rate_q <= 1'b0;
      cmd_frame_q <= '0;
      cmd_index_q <= '0;
    end else if (cmd_write) begin
      cmd_code_q <= ring_in_data[31:28];
      cmd_buffer_q <= ring_in_data[24];
      cmd_rate_q <= ring_in_data[20];
      cmd_frame_q <= ring_in_data[15:8];
      cmd_index_q <= ring_in_data[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      config_q <= '0;
    end else if (config_write) begin
      config_q <= ring_in_data[11:0];
    end
  end

  // register reads
  always_comb begin
    read_value = '0;
    if (address_q[7:2] == 6'd0) begin
      read_value = sched_data[address_q[1:0]];
    end else if (address_q == ADDR_CMD) begin
      read_value = {cmd_code_q, 3'd0, cmd_buffer_q, 3'd0, cmd_rate_q, 4'd0, cmd_frame_q, cmd_index_q};
    end else if (address_q == ADDR_CONFIG) begin
      read_value = {20'd0, config_q};
    end else if (address_q == ADDR_STATUS0) begin
      read_value = {status0_q[30:4], busy, status0_q[3:0]};
    end else if (address_q == ADDR_STATUS1) begin
      read_value = {16'd0, status1_q};
    end
  end

  // command request, ring half
  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      cmd_request <= 1'b0;
    end else if (cmd_write) begin
      cmd_request <= ~cmd_request;
    end
  end

  // status snapshot, ring half
  xch_sync u_status_request_sync (
    .clk(ring_clk),
    .clear(ring_clear),
    .d(status_request),
    .q(status_request_sync)
  );

  assign status_capture = ~ring_clear & (status_request_sync ^ status_ack);

  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_sync;
    end
  end

  // during a core reset status shows the state that the reset gives, rate kept
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status0_q <= '0;
      status1_q <= '0;
      status_done <= 1'b0;
    end else if (core_rst_at_ring) begin
      status0_q <= {28'd0, status0_q[2], 2'd0};
      status1_q <= '0;
      status_done <= 1'b0;
    end else if (status_capture) begin
      status0_q <= status_snapshot[46:16];
      status1_q <= status_snapshot[15:0];
      status_done <= status_snapshot[47];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      status_fresh <= 1'b0;
    end else if (status_capture) begin
      status_fresh <= 1'b1;
    end
  end

  // command request, core half
  xch_sync u_cmd_request_sync (
    .clk(clk_core),
    .clear(core_clear),
    .d(cmd_request),
    .q(cmd_request_sync)
  );

  // one stage beyond the synchronizer, so that a ring reset clears this half
  // before the core can see the toggle that the same reset cleared
  assign cmd_take = cmd_request_seen ^ cmd_ack;

  // the sequencer's status takes a command two edges after cmd_valid, as does cmd_done[1]
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      cmd_request_seen <= 1'b0;
      cmd_ack <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_done <= '0;
    end else begin
      cmd_request_seen <= cmd_request_sync;
      cmd_ack <= cmd_request_seen;
      cmd_valid <= cmd_take;
      cmd_done <= {cmd_done[0], cmd_ack};
    end
  end

  always_ff @(posedge clk_core) begin
    if (cmd_take) begin
      cmd_code <= cmd_code_q;
      cmd_buffer <= cmd_buffer_q;
      cmd_rate <= cmd_rate_q;
      cmd_frame <= cmd_frame_q;
      cmd_index <= cmd_index_q;
      cmd_entry <= sched_data;
    end
  end

  // status snapshot, core half
  xch_sync u_status_ack_sync (
    .clk(clk_core),
    .clear(core_clear),
    .d(status_ack),
    .q(status_ack_sync)
  );

  assign status_load = ~core_clear & ~(status_ack_sync ^ status_request);

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      status_request <= 1'b0;
    end else if (status_load) begin
      status_request <= ~status_request;
    end
  end

  always_ff @(posedge clk_core) begin
    if (status_load) begin
      status_snapshot <= {cmd_done[1], status0[31:5], status0[3:0], status1[15:0]};
    end
  end

  // CONFIG handshake, ring half
  // Only the ring reset clears it, so that a CONFIG written while the core is
  // in reset reaches the core. After the clear it sends CONFIG once.
  assign config_idle = config_request == config_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_rst_clear) begin
      config_request <= 1'b0;
      config_sent <= 1'b0;
    end else if (config_idle && (!config_sent || config_hold != config_q)) begin
      config_request <= ~config_request;
      config_sent <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_clear && config_idle) begin
      config_hold <= config_q;
    end
  end

  xch_sync u_config_ack_sync (
    .clk(ring_clk),
    .clear(ring_rst_clear),
    .d(config_ack),
    .q(config_ack_sync)
  );

  // CONFIG handshake, core half
  xch_sync u_config_request_sync (
    .clk(clk_core),
    .clear(ring_rst_seen_core),
    .d(config_request),
    .q(config_request_sync)
  );

  always_ff @(posedge clk_core) begin
    if (ring_rst_seen_core) begin
      config_ack <= 1'b0;
      config_staged <= '0;
    end else if (config_request_sync ^ config_ack) begin
      config_ack <= config_request_sync;
      config_staged <= config_hold;
    end
  end

  // The credit counters load the staged credit at the same edges as the copy,
  // so that both hold the same value when the reset ends.
  assign config_credit_staged = config_staged[7:0];

  // the core's copy, taken during the core reset and kept until the next
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      {config_rx_lag, config_credit} <= config_staged;
    end
  end

endmodule
