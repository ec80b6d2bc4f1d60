module xch
  import xch_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic [255:0] link0_rx_flit,
  input  logic [15:0] link0_rx_side,
  input  logic link0_rx_valid,
  output logic link0_rx_credit,
  input  logic [255:0] link1_rx_flit,
  input  logic [15:0] link1_rx_side,
  input  logic link1_rx_valid,
  output logic link1_rx_credit,
  input  logic [255:0] link2_rx_flit,
  input  logic [15:0] link2_rx_side,
  input  logic link2_rx_valid,
  output logic link2_rx_credit,
  input  logic [255:0] link3_rx_flit,
  input  logic [15:0] link3_rx_side,
  input  logic link3_rx_valid,
  output logic link3_rx_credit,
  output logic [255:0] link0_tx_flit,
  output logic [15:0] link0_tx_side,
  output logic link0_tx_valid,
  input  logic link0_tx_credit,
  output logic [255:0] link1_tx_flit,
  output logic [15:0] link1_tx_side,
  output logic link1_tx_valid,
  input  logic link1_tx_credit,
  output logic [255:0] link2_tx_flit,
  output logic [15:0] link2_tx_side,
  output logic link2_tx_valid,
  input  logic link2_tx_credit,
  output logic [255:0] link3_tx_flit,
  output logic [15:0] link3_tx_side,
  output logic link3_tx_valid,
  input  logic link3_tx_credit,
  input  logic [511:0] fab_in_tdata,
  input  logic fab_in_tvalid,
  input  logic fab_in_tlast,
  output logic fab_in_tready,
  output logic [511:0] fab_out_tdata,
  output logic fab_out_tvalid,
  output logic fab_out_tlast,
  input  logic fab_out_tready,
  input  logic [31:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [31:0] ring_out_data,
  output logic ring_out_valid,
  input  logic frame_sync,
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_ring,
  input  logic clk_scan,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  // the chains are stitched in the layout, so scan_in has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // clocks and resets
  logic clk_core;
  logic ring_clk;
  logic core_rst;
  logic ring_rst;
  logic por_rst;
  logic core_rst_at_ring;
  logic ring_rst_at_core;
  logic ring_rst_clear;
  logic ring_rst_seen_core;
  logic core_out_enable;
  logic ring_out_enable;
  logic rate_sel;

  xch_clocks u_clocks (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .clk_scan(clk_scan),
    .clk_ring(clk_ring),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .rate_sel(rate_sel),
    .clk_core(clk_core),
    .ring_clk(ring_clk),
    .core_rst(core_rst),
    .ring_rst(ring_rst),
    .por_rst(por_rst),
    .core_rst_at_ring(core_rst_at_ring),
    .ring_rst_at_core(ring_rst_at_core),
    .ring_rst_clear(ring_rst_clear),
    .ring_rst_seen_core(ring_rst_seen_core),
    .core_out_enable(core_out_enable),
    .ring_out_enable(ring_out_enable)
  );

  // ring node
  logic [31:0] status0;
  logic [31:0] status1;
  logic cmd_valid;
  logic [3:0] cmd_code;
  logic cmd_buffer;
  logic cmd_rate;
  logic [7:0] cmd_frame;
  logic [7:0] cmd_index;
  logic [127:0] cmd_entry;
  logic [7:0] config_credit;
  logic [7:0] config_credit_staged;
  logic [3:0] config_rx_lag;

  xch_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .core_rst_at_ring(core_rst_at_ring),
    .clk_core(clk_core),
    .core_rst(core_rst),
    .ring_rst_at_core(ring_rst_at_core),
    .ring_rst_clear(ring_rst_clear),
    .ring_rst_seen_core(ring_rst_seen_core),
    .ring_out_enable(ring_out_enable),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .status0(status0),
    .status1(status1),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .cmd_valid(cmd_valid),
    .cmd_code(cmd_code),
    .cmd_buffer(cmd_buffer),
    .cmd_rate(cmd_rate),
    .cmd_frame(cmd_frame),
    .cmd_index(cmd_index),
    .cmd_entry(cmd_entry),
    .config_credit(config_credit),
    .config_credit_staged(config_credit_staged),
    .config_rx_lag(config_rx_lag)
  );

  // sequencer and checker
  entry_t fetch_entry_0;
  entry_t fetch_entry_1;
  logic fetch_buffer;
  logic check_valid;
  entry_t check_entry;
  logic issue_now;
  logic stop;
  logic [3:0] stop_code;
  logic issue_valid;
  issue_t issue;
  logic accept_enable;
  logic fout_empty;
  logic [LINKS-1:0] credit_available;
  logic [LINKS-1:0] credit_full;
  logic [RELAYS-1:0] relay_empty;
  logic [RELAYS-1:0] relay_full;
  logic [RELAYS-1:0] relay_head_due;
  logic fin_has_beat;
  logic fin_head_last;
  logic fout_has_place;
  logic [LINKS-1:0] rx_missing;
  logic [LINKS-1:0] rx_mismatch;
  logic [LINKS-1:0] rx_unexpected;

  xch_sequencer u_sequencer (
    .clk(clk_core),
    .rst(core_rst),
    .por_rst(por_rst),
    .frame_sync(frame_sync),
    .cmd_valid(cmd_valid),
    .cmd_code(cmd_code),
    .cmd_buffer(cmd_buffer),
    .cmd_rate(cmd_rate),
    .cmd_frame(cmd_frame),
    .cmd_index(cmd_index),
    .cmd_entry(cmd_entry),
    .config_rx_lag(config_rx_lag),
    .issue_now(issue_now),
    .stop(stop),
    .stop_code(stop_code),
    .fout_empty(fout_empty),
    .credit_full(credit_full),
    .fetch_entry_0(fetch_entry_0),
    .fetch_entry_1(fetch_entry_1),
    .fetch_buffer(fetch_buffer),
    .check_valid(check_valid),
    .check_entry(check_entry),
    .issue_valid(issue_valid),
    .issue(issue),
    .accept_enable(accept_enable),
    .rate_sel(rate_sel),
    .status0(status0),
    .status1(status1)
  );

  xch_slot_checker #(
    .NUM_BANKS(NUM_BANKS)
  ) u_checker (
    .clk(clk_core),
    .fetch_entry_0(fetch_entry_0),
    .fetch_entry_1(fetch_entry_1),
    .fetch_buffer(fetch_buffer),
    .check_valid(check_valid),
    .credit_available(credit_available),
    .relay_empty(relay_empty),
    .relay_full(relay_full),
    .relay_head_due(relay_head_due),
    .fin_has_beat(fin_has_beat),
    .fin_head_last(fin_head_last),
    .fout_has_place(fout_has_place),
    .rx_missing(rx_missing),
    .rx_mismatch(rx_mismatch),
    .rx_unexpected(rx_unexpected),
    .issue_now(issue_now),
    .stop(stop),
    .stop_code(stop_code)
  );

  // link pins by index
  logic [LINKS-1:0][FLIT_BITS-1:0] rx_flit_pin;
  logic [LINKS-1:0][SIDE_BITS-1:0] rx_side_pin;
  logic [LINKS-1:0] rx_valid_pin;
  logic [LINKS-1:0] rx_credit_pin;
  logic [LINKS-1:0][FLIT_BITS-1:0] tx_flit_pin;
  logic [LINKS-1:0][SIDE_BITS-1:0] tx_side_pin;
  logic [LINKS-1:0] tx_valid_pin;
  logic [LINKS-1:0] tx_credit_pin;

  assign rx_flit_pin = {link3_rx_flit, link2_rx_flit, link1_rx_flit, link0_rx_flit};
  assign rx_side_pin = {link3_rx_side, link2_rx_side, link1_rx_side, link0_rx_side};
  assign rx_valid_pin = {link3_rx_valid, link2_rx_valid, link1_rx_valid, link0_rx_valid};
  assign tx_credit_pin = {link3_tx_credit, link2_tx_credit, link1_tx_credit, link0_tx_credit};
  assign {link3_rx_credit, link2_rx_credit, link1_rx_credit, link0_rx_credit} = rx_credit_pin;
  assign {link3_tx_flit, link2_tx_flit, link1_tx_flit, link0_tx_flit} = tx_flit_pin;
  assign {link3_tx_side, link2_tx_side, link1_tx_side, link0_tx_side} = tx_side_pin;
  assign {link3_tx_valid, link2_tx_valid, link1_tx_valid, link0_tx_valid} = tx_valid_pin;

  // links
  logic [LINKS-1:0][FLIT_BITS-1:0] rx_flit;
  logic [LINKS-1:0] tx_load_valid;
  logic [LINKS-1:0][FLIT_BITS-1:0] tx_load_flit;
  logic [LINKS-1:0][SIDE_BITS-1:0] tx_load_side;

  for (genvar i = 0; i < LINKS; i++) begin : gen_link
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SIDE_BITS-1:0] side_q;
    /* verilator lint_on UNUSEDSIGNAL */

    xch_link_rx #(
      .LINK(i)
    ) u_link_rx (
      .clk(clk_core),
      .rst(core_rst),
      .out_enable(core_out_enable),
      .rx_flit(rx_flit_pin[i]),
      .rx_side(rx_side_pin[i]),
      .rx_valid(rx_valid_pin[i]),
      .issue_valid(issue_valid),
      .issue(issue),
      .rx_credit(rx_credit_pin[i]),
      .flit_q(rx_flit[i]),
      .side_q(side_q),
      .err_missing(rx_missing[i]),
      .err_mismatch(rx_mismatch[i]),
      .err_unexpected(rx_unexpected[i])
    );

    xch_link_tx #(
      .LINK(i)
    ) u_link_tx (
      .clk(clk_core),
      .rst(core_rst),
      .out_enable(core_out_enable),
      .tx_credit(tx_credit_pin[i]),
      .config_credit(config_credit),
      .reset_credit(config_credit_staged),
      .check_entry(check_entry),
      .issue_now(issue_now),
      .load_valid(tx_load_valid[i]),
      .load_flit(tx_load_flit[i]),
      .load_side(tx_load_side[i]),
      .tx_flit(tx_flit_pin[i]),
      .tx_side(tx_side_pin[i]),
      .tx_valid(tx_valid_pin[i]),
      .credit_available(credit_available[i]),
      .credit_full(credit_full[i])
    );
  end

  // relay buffers
  logic [RELAYS-1:0][FLIT_BITS-1:0] relay_read;

  for (genvar i = 0; i < RELAYS; i++) begin : gen_relay
    xch_relay #(
      .INDEX(i)
    ) u_relay (
      .clk(clk_core),
      .rst(core_rst),
      .scan_en(scan_en),
      .check_entry(check_entry),
      .issue_now(issue_now),
      .issue_valid(issue_valid),
      .issue(issue),
      .rx_flit(rx_flit),
      .empty(relay_empty[i]),
      .full(relay_full[i]),
      .head_due(relay_head_due[i]),
      .read_data(relay_read[i])
    );
  end

  // fabric ports
  logic [BEAT_BITS-1:0] fin_beat;
  logic fout_push;
  logic [BEAT_BITS-1:0] fout_data;
  logic fout_last;

  xch_fabric_in u_fabric_in (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .out_enable(core_out_enable),
    .fab_in_tdata(fab_in_tdata),
    .fab_in_tvalid(fab_in_tvalid),
    .fab_in_tlast(fab_in_tlast),
    .accept_enable(accept_enable),
    .check_entry(check_entry),
    .issue_now(issue_now),
    .fab_in_tready(fab_in_tready),
    .has_beat(fin_has_beat),
    .head_last(fin_head_last),
    .beat_q(fin_beat)
  );

  xch_fabric_out u_fabric_out (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .out_enable(core_out_enable),
    .fab_out_tready(fab_out_tready),
    .check_entry(check_entry),
    .issue_now(issue_now),
    .push(fout_push),
    .push_data(fout_data),
    .push_last(fout_last),
    .fab_out_tdata(fab_out_tdata),
    .fab_out_tvalid(fab_out_tvalid),
    .fab_out_tlast(fab_out_tlast),
    .has_place(fout_has_place),
    .empty(fout_empty)
  );

  // tile banks
  logic [NUM_BANKS-1:0][FLIT_BITS-1:0] bank_read;
  logic [NUM_BANKS-1:0][FLIT_BITS-1:0] bank_data;

  for (genvar i = 0; i < NUM_BANKS; i++) begin : gen_bank
    xch_bank #(
      .INDEX(i),
      .NUM_BANKS(NUM_BANKS)
    ) u_bank (
      .clk(clk_core),
      .rst(core_rst),
      .scan_en(scan_en),
      .check_entry(check_entry),
      .issue_valid(issue_valid),
      .issue(issue),
      .rx_flit(rx_flit),
      .fin_beat(fin_beat),
      .read_data(bank_read[i]),
      .macro_data(bank_data[i])
    );
  end

  // read crossbar
  xch_crossbar #(
    .NUM_BANKS(NUM_BANKS)
  ) u_crossbar (
    .clk(clk_core),
    .rst(core_rst),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue(issue),
    .bank_read(bank_read),
    .bank_data(bank_data),
    .relay_read(relay_read),
    .tx_load_valid(tx_load_valid),
    .tx_load_flit(tx_load_flit),
    .tx_load_side(tx_load_side),
    .fout_push(fout_push),
    .fout_data(fout_data),
    .fout_last(fout_last)
  );

endmodule
