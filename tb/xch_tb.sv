module xch_tb;
  import xch_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // script operations
  localparam int OP_END = 'h00;
  localparam int OP_POWER_ON = 'h01;
  localparam int OP_RING_WRITE = 'h02;
  localparam int OP_RING_EXPECT = 'h03;
  localparam int OP_WAIT_RING = 'h04;
  localparam int OP_WAIT_CORE = 'h05;
  localparam int OP_DEADLINE = 'h06;
  localparam int OP_FRAME_SYNC = 'h07;
  localparam int OP_FRAME_SYNC_IDLE = 'h08;
  localparam int OP_CORE_RESET = 'h09;
  localparam int OP_CORE_RESET_CMD = 'h0a;
  localparam int OP_RING_RESET = 'h0b;
  localparam int OP_RING_RESET_CMD = 'h0c;
  localparam int OP_SOURCE_BEGIN = 'h0d;
  localparam int OP_SET_CLOCK = 'h0e;
  localparam int OP_PHASE_END = 'h0f;
  localparam int OP_LINK_CAP = 'h10;
  localparam int OP_FIGURES = 'h11;
  localparam int OP_FIRST_CMD = 'h12;
  localparam int OP_RING_FORWARD = 'h13;
  localparam int OP_CASE = 'h14;
  localparam int OP_WAIT_CORE_REL = 'h15;
  localparam int OP_SOURCE_NEXT = 'h16;
  localparam int OP_QUIET_PROBE = 'h17;
  localparam int OP_FIRST_READ = 'h18;
  localparam int OP_RING_PULSE = 'h19;
  localparam int OP_CORE_HOLD = 'h1a;
  localparam int OP_RESET_END = 'h1b;
  localparam int OP_RESET_STATUS = 'h1c;
  localparam int OP_FIRST_CLEAR = 'h1d;
  localparam int OP_RING_CHECK = 'h1e;
  localparam int OP_STRAY_FLIT = 'h1f;
  localparam int OP_CORE_PULSE = 'h20;
  localparam int OP_RING_PULSE_OUT = 'h21;

  localparam int NOW = 'hff_ffff;
  localparam logic [7:0] REG_CMD = 8'h04;
  localparam logic [7:0] REG_CONFIG = 8'h05;
  localparam logic [7:0] REG_STATUS0 = 8'h06;
  localparam logic [7:0] REG_STATUS1 = 8'h07;
  localparam int RESET_QUIET = 16;
  localparam real WATCHDOG_NS = 600_000.0;

  // clocks and resets
  logic clk_a;
  logic clk_b;
  logic clk_ring;
  logic clk_scan;
  logic core_rst_n;
  logic ring_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  real period_a;
  real period_b;

  // ports
  logic [255:0] rx_flit [4];
  logic [15:0] rx_side [4];
  logic [3:0] rx_valid;
  logic [3:0] rx_credit;
  logic [255:0] tx_flit [4];
  logic [15:0] tx_side [4];
  logic [3:0] tx_valid;
  logic [3:0] tx_credit;
  logic [511:0] fab_in_tdata;
  logic fab_in_tvalid;
  logic fab_in_tlast;
  logic fab_in_tready;
  logic [511:0] fab_out_tdata;
  logic fab_out_tvalid;
  logic fab_out_tlast;
  logic fab_out_tready;
  logic [31:0] ring_in_data;
  logic ring_in_valid;
  logic [31:0] ring_out_data;
  logic ring_out_valid;
  logic frame_sync;

  xch dut (
    .link0_rx_flit(rx_flit[0]), .link0_rx_side(rx_side[0]), .link0_rx_valid(rx_valid[0]), .link0_rx_credit(rx_credit[0]),
    .link1_rx_flit(rx_flit[1]), .link1_rx_side(rx_side[1]), .link1_rx_valid(rx_valid[1]), .link1_rx_credit(rx_credit[1]),
    .link2_rx_flit(rx_flit[2]), .link2_rx_side(rx_side[2]), .link2_rx_valid(rx_valid[2]), .link2_rx_credit(rx_credit[2]),
    .link3_rx_flit(rx_flit[3]), .link3_rx_side(rx_side[3]), .link3_rx_valid(rx_valid[3]), .link3_rx_credit(rx_credit[3]),
    .link0_tx_flit(tx_flit[0]), .link0_tx_side(tx_side[0]), .link0_tx_valid(tx_valid[0]), .link0_tx_credit(tx_credit[0]),
    .link1_tx_flit(tx_flit[1]), .link1_tx_side(tx_side[1]), .link1_tx_valid(tx_valid[1]), .link1_tx_credit(tx_credit[1]),
    .link2_tx_flit(tx_flit[2]), .link2_tx_side(tx_side[2]), .link2_tx_valid(tx_valid[2]), .link2_tx_credit(tx_credit[2]),
    .link3_tx_flit(tx_flit[3]), .link3_tx_side(tx_side[3]), .link3_tx_valid(tx_valid[3]), .link3_tx_credit(tx_credit[3]),
    .fab_in_tdata(fab_in_tdata), .fab_in_tvalid(fab_in_tvalid), .fab_in_tlast(fab_in_tlast), .fab_in_tready(fab_in_tready),
    .fab_out_tdata(fab_out_tdata), .fab_out_tvalid(fab_out_tvalid), .fab_out_tlast(fab_out_tlast),
    .fab_out_tready(fab_out_tready),
    .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid), .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .frame_sync(frame_sync),
    .clk_a(clk_a), .clk_b(clk_b), .clk_ring(clk_ring), .clk_scan(clk_scan),
    .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // bench state seen by the helpers
  logic checking;
  logic drive;
  logic sample;
  int cycle;
  int phase;
  int phase_base;
  int phase_cycle;
  logic phase_open;
  logic in_reset;
  int quiet;
  int capacity;
  int source_phase;
  int restarts;
  int aborts;
  int closes;

  xch_tb_ring u_ring (
    .clk_ring(clk_ring), .checking(checking), .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid)
  );

  for (genvar n = 0; n < 4; n++) begin : gen_link
    xch_tb_link_layer u_link_layer (
      .link(n), .drive(drive), .sample(sample), .cycle(cycle), .phase(phase), .phase_cycle(phase_cycle),
      .phase_open(phase_open), .in_reset(in_reset), .capacity(capacity),
      .tx_valid(tx_valid[n]), .tx_credit(tx_credit[n])
    );
  end

  xch_tb_fabric_source u_source (
    .drive(drive), .sample(sample), .phase(phase), .phase_cycle(phase_cycle), .phase_open(phase_open),
    .in_reset(in_reset), .source_phase(source_phase), .restarts(restarts), .tready(fab_in_tready),
    .tdata(fab_in_tdata), .tvalid(fab_in_tvalid), .tlast(fab_in_tlast)
  );

  xch_tb_fabric_sink u_sink (
    .drive(drive), .sample(sample), .checking(checking), .phase(phase), .phase_cycle(phase_cycle),
    .phase_open(phase_open), .in_reset(in_reset), .aborts(aborts), .closes(closes),
    .tdata(fab_out_tdata), .tvalid(fab_out_tvalid), .tlast(fab_out_tlast), .tready(fab_out_tready)
  );

  // vectors
  string test;
  logic [127:0] script [SCRIPT_LINES];
  logic [127:0] rx_records [RECORDS];
  logic [127:0] tx_records [RECORDS];
  logic [127:0] ready_records [RECORDS];
  int rx_position;
  int tx_position;
  int ready_position;
  int ready_value;
  int op_index;

  // engine requests from the script
  logic use_b;
  real period;
  bit sync_request;
  bit sync_idle;
  int sync_phase;
  bit reset_request;
  int reset_cycle;
  int reset_length;
  int reset_left;
  int reset_window_low;
  int reset_window_high;
  int next_source;
  bit start_pending;
  bit probe_quiet;
  bit stray_request;
  int stray_link;
  logic [15:0] stray_side;
  logic [31:0] stray_tag;

  // receive side of the link layers
  int peer_credits;
  int peer [4];
  logic [3:0] sent_now;
  logic [3:0] sent_before;

  // throughput window
  int figure_from;
  int figure_to;
  int count_tx;
  int count_tx_local;
  int count_rx;
  int count_rx_local;
  int count_fin;
  int count_fout;
  realtime figure_start_time;
  realtime figure_end_time;
  realtime release_time;

  event drive_point;

  task automatic fail(input string reason);
    $display("BENCH FAIL phase %0d cycle %0d: %s", phase, phase_cycle, reason);
    $error("bench check failed");
    $finish;
    #1;
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_a))
      period_a = 0.8889;
    period_b = 1.1428;
    clk_a = 1'b0;
    forever #(period_a / 2.0) clk_a = ~clk_a;
  end

  initial begin
    clk_b = 1'b0;
    #0.317;
    forever #(1.1428 / 2.0) clk_b = ~clk_b;
  end

  initial begin
    clk_ring = 1'b0;
    #1.9;
    forever #5.0 clk_ring = ~clk_ring;
  end

  initial begin
    #WATCHDOG_NS;
    fail("watchdog: the run did not end");
  end

  // initial state
  initial begin
    clk_scan = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    frame_sync = 1'b0;
    for (int n = 0; n < 4; n++) begin
      rx_flit[n] = '0;
      rx_side[n] = '0;
      peer[n] = 4;
    end
    rx_valid = '0;
    sent_now = '0;
    sent_before = '0;
    checking = 1'b0;
    drive = 1'b0;
    sample = 1'b0;
    cycle = 0;
    phase = -1;
    phase_base = 0;
    phase_cycle = 0;
    phase_open = 1'b0;
    in_reset = 1'b1;
    quiet = 0;
    capacity = 16;
    source_phase = -1;
    restarts = 0;
    aborts = 0;
    closes = 0;
    rx_position = 0;
    tx_position = 0;
    ready_position = 0;
    ready_value = 2;
    op_index = 0;
    use_b = 1'b0;
    period = 0.8889;
    sync_request = 1'b0;
    sync_idle = 1'b0;
    sync_phase = 0;
    reset_request = 1'b0;
    reset_cycle = 0;
    reset_length = 0;
    reset_left = 1 << 30;
    reset_window_low = 0;
    reset_window_high = 0;
    next_source = -1;
    start_pending = 1'b0;
    probe_quiet = 1'b0;
    stray_request = 1'b0;
    stray_link = 0;
    stray_side = '0;
    stray_tag = '0;
    peer_credits = 4;
    figure_from = 0;
    figure_to = 0;
    count_tx = 0;
    count_tx_local = 0;
    count_rx = 0;
    count_rx_local = 0;
    count_fin = 0;
    count_fout = 0;
    figure_start_time = 0;
    figure_end_time = 0;
    release_time = 0;
    for (int i = 0; i < SCRIPT_LINES; i++)
      script[i] = {8'hff, 120'h0};
    for (int i = 0; i < RECORDS; i++) begin
      rx_records[i] = {8'hff, 120'h0};
      tx_records[i] = {8'hff, 120'h0};
      ready_records[i] = {8'hff, 120'h0};
    end
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $readmemh(case_file(test, "script.hex"), script);
    $readmemh(case_file(test, "rx.hex"), rx_records);
    $readmemh(case_file(test, "tx.hex"), tx_records);
    $readmemh(case_file(test, "tready.hex"), ready_records);
  end

  // one clk_core cycle: drive a quarter period after the edge, sample a quarter before the next
  initial begin
    #0.001;
    forever begin
      if (use_b)
        @(posedge clk_b);
      else
        @(posedge clk_a);
      period = use_b ? period_b : period_a;
      cycle++;
      phase_cycle = cycle - phase_base;
      #(period * 0.25);
      drive_cycle();
      drive = 1'b1;
      -> drive_point;
      #(period * 0.25);
      drive = 1'b0;
      #(period * 0.25);
      sample_cycle();
      sample = 1'b1;
      #(period * 0.1);
      sample = 1'b0;
      #(period * 0.15 - 0.04);
      edge_cycle();
    end
  end

  task automatic drive_cycle();
    // core reset
    if (reset_request && (reset_cycle == NOW || phase_cycle >= reset_cycle)) begin
      reset_request = 1'b0;
      core_rst_n = 1'b0;
      in_reset = 1'b1;
      reset_left = reset_length;
      start_pending = 1'b0;
      if (phase_open)
        abort_phase();
      source_phase = -1;
      restarts++;
    end else if (in_reset) begin
      reset_left--;
      if (reset_left <= 0) begin
        core_rst_n = 1'b1;
        release_time = $realtime;
        in_reset = 1'b0;
        quiet = RESET_QUIET;
        for (int n = 0; n < 4; n++)
          peer[n] = peer_credits;
        if (next_source >= 0) begin
          source_phase = next_source;
          next_source = -1;
          restarts++;
        end
      end
    end else if (quiet > 0) begin
      quiet--;
    end

    // frame sync
    frame_sync = 1'b0;
    if (sync_request && !in_reset) begin
      sync_request = 1'b0;
      frame_sync = 1'b1;
      if (!sync_idle) begin
        phase = sync_phase;
        phase_base = cycle + 1;
        phase_cycle = -1;
        phase_open = 1'b1;
        start_pending = 1'b0;
        while (record_phase(ready_records[ready_position]) != LAST_PHASE
               && record_phase(ready_records[ready_position]) < phase)
          ready_position++;
        ready_value = 2;
      end
    end

    // receive flits
    sent_before = sent_now;
    sent_now = '0;
    rx_valid = '0;
    for (int n = 0; n < 4; n++) begin
      rx_flit[n] = '0;
      rx_side[n] = '0;
    end
    while (phase_open && !in_reset && record_phase(rx_records[rx_position]) == phase
           && record_cycle(rx_records[rx_position]) == phase_cycle) begin
      drive_receive(rx_records[rx_position]);
      rx_position++;
    end
    if (phase_open && record_phase(rx_records[rx_position]) == phase
        && record_cycle(rx_records[rx_position]) < phase_cycle)
      fail("receive record left behind");

    // flits that the block must not take in its first cycles after a core reset
    if (probe_quiet && !in_reset && quiet > 2) begin
      for (int n = 0; n < 4; n++) begin
        rx_valid[n] = 1'b1;
        rx_flit[n] = expand(32'(cycle * 4 + n));
        rx_side[n] = 16'h4000;
      end
    end
    if (probe_quiet && !in_reset && quiet == 0)
      probe_quiet = 1'b0;

    // a flit outside any frame run
    if (stray_request && !in_reset && quiet == 0) begin
      stray_request = 1'b0;
      if (phase_open)
        fail("flit outside a frame run due while a frame run is open");
      if (peer[stray_link] == 0)
        fail($sformatf("link %0d layer has no credit left to send a flit", stray_link));
      peer[stray_link]--;
      rx_valid[stray_link] = 1'b1;
      rx_flit[stray_link] = expand(stray_tag);
      rx_side[stray_link] = stray_side;
      sent_now[stray_link] = 1'b1;
    end
  endtask

  task automatic drive_receive(input logic [127:0] r);
    int n;
    n = record_kind(r) & 3;
    if (quiet > 0)
      fail("flit due in the quiet cycles after a core reset");
    if (peer[n] == 0)
      fail($sformatf("link %0d layer has no credit left to send a flit", n));
    peer[n]--;
    rx_valid[n] = 1'b1;
    rx_flit[n] = expand(record_low(r));
    rx_side[n] = record_high(r)[15:0];
    sent_now[n] = 1'b1;
    if (phase_cycle >= figure_from - 5 && phase_cycle < figure_to - 5)
      if (record_high(r)[15:14] != 2'd2)
        count_rx_local++;
  endtask

  task automatic abort_phase();
    while (record_phase(rx_records[rx_position]) == phase)
      rx_position++;
    while (record_phase(tx_records[tx_position]) == phase)
      tx_position++;
    phase_open = 1'b0;
    aborts++;
    if (phase_cycle < reset_window_low || phase_cycle > reset_window_high)
      fail($sformatf("core reset in cycle %0d, outside the cycles %0d to %0d that the case allows",
                     phase_cycle, reset_window_low, reset_window_high));
  endtask

  task automatic sample_cycle();
    logic [3:0] expect_valid;
    logic credit_due;
    if (!checking)
      return;

    // transmit ports
    expect_valid = '0;
    while (phase_open && record_phase(tx_records[tx_position]) == phase
           && record_cycle(tx_records[tx_position]) == phase_cycle) begin
      check_transmit(tx_records[tx_position]);
      expect_valid[record_kind(tx_records[tx_position]) & 3] = 1'b1;
      tx_position++;
    end
    if (phase_open && record_phase(tx_records[tx_position]) == phase
        && record_cycle(tx_records[tx_position]) < phase_cycle)
      fail("transmit record left behind");
    for (int n = 0; n < 4; n++)
      if (tx_valid[n] && !expect_valid[n])
        fail($sformatf("link%0d_tx_valid high with no flit due (side %04h)", n, tx_side[n]));
    if (phase_open && phase_cycle >= figure_from && phase_cycle < figure_to)
      for (int n = 0; n < 4; n++)
        if (tx_valid[n]) begin
          count_tx++;
          if (tx_side[n][15:14] != 2'd3)
            count_tx_local++;
        end

    // receive credits, in the cycle after the flit arrived
    for (int n = 0; n < 4; n++) begin
      credit_due = sent_before[n] && !in_reset;
      if (rx_credit[n] !== credit_due)
        fail($sformatf("link%0d_rx_credit %0b, expected %0b", n, rx_credit[n], credit_due));
      if (rx_credit[n]) begin
        peer[n]++;
        if (peer[n] > peer_credits)
          fail($sformatf("link %0d layer got back more credits than it gave", n));
      end
    end
    if (phase_open && phase_cycle >= figure_from - 4 && phase_cycle < figure_to - 4)
      for (int n = 0; n < 4; n++)
        if (rx_credit[n])
          count_rx++;

    // fabric-in ready
    while (phase_open && record_phase(ready_records[ready_position]) == phase
           && record_cycle(ready_records[ready_position]) <= phase_cycle) begin
      ready_value = int'(record_low(ready_records[ready_position]));
      ready_position++;
    end
    if (in_reset || quiet > 0) begin
      if (fab_in_tready !== 1'b0)
        fail("fab_in_tready high during or just after the core reset");
    end else if (phase_open) begin
      if (ready_value != 2 && fab_in_tready !== ready_value[0])
        fail($sformatf("fab_in_tready %0b, expected %0d", fab_in_tready, ready_value));
    end else if (!start_pending) begin
      if (fab_in_tready !== 1'b0)
        fail("fab_in_tready high while the sequencer is stopped");
    end
    if (phase_open && fab_in_tvalid && fab_in_tready && phase_cycle >= figure_from - 5
        && phase_cycle < figure_to - 5)
      count_fin++;
    if (phase_open && fab_out_tvalid && fab_out_tready && phase_cycle >= figure_from
        && phase_cycle < figure_to)
      count_fout++;
    if (phase_open && phase_cycle == figure_from)
      figure_start_time = $realtime;
    if (phase_open && phase_cycle == figure_to)
      figure_end_time = $realtime;
  endtask

  // The ports as the link layers and the fabric take them at the clk_core edge,
  // from the fall of core_rst_n until the quiet cycles after it have passed.
  task automatic edge_cycle();
    if (!checking || !(in_reset || quiet > 0))
      return;
    for (int n = 0; n < 4; n++) begin
      if (tx_valid[n] !== 1'b0)
        fail($sformatf("link%0d_tx_valid %b at a clk_core edge during or just after the core reset", n, tx_valid[n]));
      if (rx_credit[n] !== 1'b0)
        fail($sformatf("link%0d_rx_credit %b at a clk_core edge during or just after the core reset", n, rx_credit[n]));
    end
    if (fab_out_tvalid !== 1'b0)
      fail($sformatf("fab_out_tvalid %b at a clk_core edge during or just after the core reset", fab_out_tvalid));
    if (fab_in_tready !== 1'b0)
      fail($sformatf("fab_in_tready %b at a clk_core edge during or just after the core reset", fab_in_tready));
  endtask

  task automatic check_transmit(input logic [127:0] r);
    int n;
    n = record_kind(r) & 3;
    if (!tx_valid[n])
      fail($sformatf("link%0d_tx_valid low, flit %08h side %04h due", n, record_low(r), record_high(r)[15:0]));
    if (tx_side[n] !== record_high(r)[15:0])
      fail($sformatf("link%0d_tx_side %04h, expected %04h", n, tx_side[n], record_high(r)[15:0]));
    if (tx_flit[n] !== expand(record_low(r)))
      fail($sformatf("link%0d_tx_flit %h, expected flit %08h", n, tx_flit[n], record_low(r)));
  endtask

  // ring helpers
  task automatic poll_busy();
    logic [31:0] value;
    for (int i = 0; i < 200; i++) begin
      u_ring.read_register(REG_STATUS0, value);
      if (!value[4])
        return;
    end
    fail("command busy never cleared");
  endtask

  // busy is judged on its first clear read, which must hold the result
  task automatic first_clear(output logic [31:0] value);
    for (int i = 0; i < 200; i++) begin
      u_ring.read_register(REG_STATUS0, value);
      if (!value[4])
        return;
    end
    fail("command busy never cleared");
  endtask

  // A core reset that is already under way: STATUS0 must read the reset state
  // with busy until core_rst_n has risen and a snapshot has followed, and the
  // first read with busy clear the same state. STATUS1 reads 0 throughout.
  task automatic reset_status(input logic [31:0] expected);
    logic [31:0] value;
    logic [31:0] count;
    bit released;
    for (int i = 0; i < 400; i++) begin
      released = !in_reset;
      u_ring.read_register(REG_STATUS0, value);
      u_ring.read_register(REG_STATUS1, count);
      if (count !== '0)
        fail($sformatf("STATUS1 reads %08h during or just after the core reset, expected 0", count));
      if (value[4]) begin
        if (value !== expected)
          fail($sformatf("STATUS0 reads %08h during or just after the core reset, expected %08h", value, expected));
      end else if (!released) begin
        fail($sformatf("STATUS0 reads %08h with busy clear while core_rst_n is low", value));
      end else begin
        if (value !== (expected & ~32'h10))
          fail($sformatf("first STATUS0 read with busy clear after the core reset is %08h, expected %08h", value,
                         expected & ~32'h10));
        return;
      end
    end
    fail("command busy never cleared after the core reset");
  endtask

  // A core_rst_n pulse placed after a clk_core edge, so that it may start and
  // end between two edges. The bench takes the fall as the start of the reset.
  task automatic pulse_core_reset(input int low, input int length_ps, input int delay_ps);
    reset_window_low = low == NOW ? -1000000 : low;
    reset_window_high = low == NOW ? 1000000 : low;
    if (low != NOW)
      wait_phase_cycle(low - 1);
    if (use_b)
      @(posedge clk_b);
    else
      @(posedge clk_a);
    #(delay_ps / 1000.0);
    core_rst_n = 1'b0;
    in_reset = 1'b1;
    reset_left = 1 << 30;
    start_pending = 1'b0;
    if (phase_open)
      abort_phase();
    source_phase = -1;
    restarts++;
    #(length_ps / 1000.0);
    core_rst_n = 1'b1;
    reset_left = 1;
    while (in_reset)
      @(drive_point);
  endtask

  // status follows the core a few ring cycles late, so a register is read until
  // it matches and then once more to see that it stays
  function automatic bit register_matches(input logic [31:0] value, input logic [31:0] mask, input logic [31:0] first,
                                          input int mode, input logic [31:0] second);
    case (mode)
      1: return (value & mask) == (first & mask) || (value & mask) == (second & mask);
      2: return (value & mask) >= first && (value & mask) <= second;
      default: return (value & mask) == (first & mask);
    endcase
  endfunction

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] first,
                             input int mode, input logic [31:0] second);
    logic [31:0] value;
    bit matched;
    matched = 1'b0;
    for (int i = 0; i < 40 && !matched; i++) begin
      u_ring.read_register(address, value);
      matched = register_matches(value, mask, first, mode, second);
      if (!matched)
        u_ring.wait_cycles(1);
    end
    if (matched) begin
      u_ring.wait_cycles(8);
      u_ring.read_register(address, value);
      matched = register_matches(value, mask, first, mode, second);
    end
    if (!matched) begin
      case (mode)
        1: fail($sformatf("register %02h reads %08h, expected %08h or %08h under mask %08h", address, value,
                          first & mask, second & mask, mask));
        2: fail($sformatf("register %02h reads %08h, expected %0d to %0d under mask %08h", address, value,
                          first, second, mask));
        default: fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, value,
                                first & mask, mask));
      endcase
    end
  endtask

  // both accesses take two ring cycles, the second of which was the last sent
  task automatic check_first_ring_cycle();
    if (u_ring.sent_time - u_ring.PERIOD - release_time > u_ring.PERIOD)
      fail("script late: the access missed the first ring cycle after core_rst_n rose");
  endtask

  task automatic wait_phase_cycle(input int target);
    while (phase_cycle < target)
      @(drive_point);
  endtask

  task automatic core_reset(input int low, input int high, input int length);
    reset_window_low = low == NOW ? -1000000 : low;
    reset_window_high = high == NOW ? 1000000 : high;
    reset_cycle = low;
    reset_length = length;
    reset_request = 1'b1;
    while (reset_request)
      @(drive_point);
    while (in_reset)
      @(drive_point);
  endtask

  // script
  initial begin
    logic [127:0] line;
    int code;
    int a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] value;
    #0.002;
    forever begin
      line = script[op_index];
      code = int'(line[127:120]);
      a = int'(line[119:96]);
      b = line[95:64];
      c = line[63:32];
      d = line[31:0];
      op_index++;
      case (code)
        OP_END: finish_run();
        OP_POWER_ON: begin
          core_rst_n = 1'b0;
          u_ring.set_reset(1'b0);
          reset_left = 1 << 30;
          in_reset = 1'b1;
          start_pending = 1'b0;
          source_phase = -1;
          restarts++;
          #(a * 1.0);
          core_rst_n = 1'b1;
          u_ring.set_reset(1'b1);
          in_reset = 1'b0;
          reset_left = 0;
          quiet = RESET_QUIET;
          for (int n = 0; n < 4; n++)
            peer[n] = peer_credits;
          u_ring.wait_cycles(20);
          checking = 1'b1;
        end
        OP_RING_WRITE: begin
          if (c[0])
            start_pending = 1'b1;
          if (a[15:8] == 0) begin
            u_ring.write_register(a[7:0], b);
          end else begin
            u_ring.push({a[15:8], 4'h1, 12'h000, a[7:0]}, 1'b0, 1'b0, '0, 1'b0);
            u_ring.push(b, 1'b0, 1'b0, '0, 1'b0);
            u_ring.wait_sent();
          end
          if (c[1])
            poll_busy();
        end
        OP_RING_EXPECT: ring_expect(a[7:0], b, c, a[16] ? 1 : (a[17] ? 2 : 0), d);
        OP_WAIT_RING: u_ring.wait_cycles(a);
        OP_WAIT_CORE: begin
          if (!phase_open && phase < 0)
            fail("wait for a cycle of no frame run");
          wait_phase_cycle(a);
        end
        OP_WAIT_CORE_REL: repeat (a) @(drive_point);
        OP_DEADLINE: begin
          if (phase_cycle > a)
            fail($sformatf("script late: op %0d reached in cycle %0d, the case needs it by cycle %0d",
                           op_index - 1, phase_cycle, a));
        end
        OP_FRAME_SYNC: begin
          sync_phase = a;
          sync_idle = 1'b0;
          sync_request = 1'b1;
          while (sync_request)
            @(drive_point);
        end
        OP_FRAME_SYNC_IDLE: begin
          sync_idle = 1'b1;
          sync_request = 1'b1;
          while (sync_request)
            @(drive_point);
          sync_idle = 1'b0;
        end
        OP_CORE_RESET: begin
          if (a != NOW && phase_cycle >= a)
            fail($sformatf("script late: core reset due in cycle %0d", a));
          core_reset(a, b, c);
        end
        OP_CORE_RESET_CMD: begin
          reset_window_low = a;
          reset_window_high = b;
          u_ring.write_register(REG_CMD, d);
          u_ring.wait_capture(int'(c[15:0]));
          reset_cycle = NOW;
          reset_length = int'(c[31:16]);
          reset_request = 1'b1;
          while (reset_request)
            @(drive_point);
          while (in_reset)
            @(drive_point);
        end
        OP_RING_RESET: begin
          u_ring.pulse_reset(a);
          u_ring.write_register(REG_CONFIG, b);
          ring_expect(REG_CONFIG, 32'hfff, b, 0, 0);
        end
        OP_RING_RESET_CMD: begin
          u_ring.push({8'h00, 4'h1, 12'h000, REG_CMD}, 1'b0, 1'b0, '0, 1'b0);
          u_ring.push(d, 1'b0, 1'b0, '0, 1'b0);
          u_ring.reset_after_capture(int'(c), a);
          u_ring.write_register(REG_CONFIG, b);
          ring_expect(REG_CONFIG, 32'hfff, b, 0, 0);
        end
        OP_SOURCE_BEGIN: begin
          source_phase = a;
          restarts++;
          @(drive_point);
        end
        OP_SOURCE_NEXT: next_source = a;
        OP_QUIET_PROBE: probe_quiet = 1'b1;
        OP_SET_CLOCK: begin
          use_b = a[0];
          @(drive_point);
        end
        OP_PHASE_END: begin
          wait_phase_cycle(a + 1);
          close_phase();
        end
        OP_LINK_CAP: begin
          capacity = a;
          peer_credits = int'(b);
        end
        OP_FIGURES: begin
          figure_from = a;
          figure_to = int'(b);
        end
        OP_FIRST_CMD: begin
          u_ring.write_register(REG_CMD, d);
          check_first_ring_cycle();
          poll_busy();
        end
        OP_FIRST_READ: begin
          u_ring.read_register(REG_STATUS0, value);
          check_first_ring_cycle();
          if (!value[4])
            fail($sformatf("STATUS0 reads %08h in the first ring cycle after core_rst_n rose, busy low", value));
        end
        OP_RING_PULSE: u_ring.pulse_reset_ps(a);
        OP_RING_PULSE_OUT: u_ring.pulse_reset_out(a, int'(b));
        OP_CORE_HOLD: begin
          reset_window_low = -1000000;
          reset_window_high = 1000000;
          reset_cycle = NOW;
          reset_length = a;
          reset_request = 1'b1;
          while (reset_request)
            @(drive_point);
        end
        OP_RESET_END: begin
          while (in_reset)
            @(drive_point);
        end
        OP_RESET_STATUS: reset_status(b);
        OP_FIRST_CLEAR: begin
          first_clear(value);
          if ((value & b) != (c & b))
            fail($sformatf("first STATUS0 read with busy clear is %08h, expected %08h under mask %08h", value, c & b,
                           b));
          if (a[16] && (value[31:24] < d[7:0] || value[31:24] > d[15:8]))
            fail($sformatf("first STATUS0 read with busy clear is %08h, expected frame %0d to %0d", value, d[7:0],
                           d[15:8]));
        end
        OP_RING_CHECK: begin
          u_ring.read_register(a[7:0], value);
          if ((value & b) != (c & b))
            fail($sformatf("register %02h reads %08h, expected %08h under mask %08h at once", a[7:0], value, c & b, b));
        end
        OP_STRAY_FLIT: begin
          stray_link = a & 3;
          stray_side = b[15:0];
          stray_tag = c;
          stray_request = 1'b1;
          while (stray_request)
            @(drive_point);
        end
        OP_CORE_PULSE: begin
          if (a != NOW && phase_cycle >= a)
            fail($sformatf("script late: core reset pulse due in cycle %0d", a));
          pulse_core_reset(a, int'(b), int'(c));
        end
        OP_RING_FORWARD: u_ring.forward(a, b, c, d);
        OP_CASE: $display("case %0d at %0t", a, $realtime);
        default: fail($sformatf("unknown script operation %02h at line %0d", code, op_index - 1));
      endcase
    end
  end

  task automatic close_phase();
    if (record_phase(tx_records[tx_position]) == phase)
      fail("transmit flits of the frame run never sent");
    if (record_phase(rx_records[rx_position]) == phase)
      fail("receive flits of the frame run never driven");
    phase_open = 1'b0;
    closes++;
    @(drive_point);
    if (figure_to > figure_from) begin
      $display("FIGURE tx_flits_per_cycle %0.3f", real'(count_tx) / real'(figure_to - figure_from));
      $display("FIGURE rx_flits_per_cycle %0.3f", real'(count_rx) / real'(figure_to - figure_from));
      $display("FIGURE bank_accesses_per_cycle %0.3f",
               real'(count_tx_local + count_rx_local + 2 * count_fin + 2 * count_fout) / real'(figure_to - figure_from));
      $display("FIGURE workload_start_ns %0.1f", figure_start_time);
      $display("FIGURE workload_end_ns %0.1f", figure_end_time);
      figure_from = 0;
      figure_to = 0;
    end
  endtask

  task automatic finish_run();
    if (record_phase(tx_records[tx_position]) != LAST_PHASE)
      fail("transmit records left at the end of the run");
    if (record_phase(rx_records[rx_position]) != LAST_PHASE)
      fail("receive records left at the end of the run");
    u_ring.wait_cycles(4);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
    #1;
  endtask

endmodule
