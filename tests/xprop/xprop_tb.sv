module xprop_tb;

  timeunit 1ps;
  timeprecision 10fs;

  localparam real CLK_A_PERIOD = 888.9;
  localparam real CLK_B_PERIOD = 1142.8;
  localparam real RING_PERIOD = 10000.0;
  localparam real SCAN_PERIOD = 10000.0;

  // checks start RESET_CYCLES clk_a cycles after both resets rise, which
  // covers the two-flop synchronizers, the 16-cycle core reset extension and
  // the ring handshake
  localparam int RESET_CYCLES = 100;
  localparam int IDLE_CYCLES = 2000;

  localparam int BEATS = 2;
  localparam int ENTRIES = BEATS + 10;
  localparam int FRAMES = 3;
  localparam int CREDIT = 4;
  localparam int LOOP_DEPTH = 3;
  localparam int RX_LAG = LOOP_DEPTH + 1 + 4;

  localparam logic [7:0] SCHED_DATA0 = 8'h00;
  localparam logic [7:0] CMD = 8'h04;
  localparam logic [7:0] CONFIG = 8'h05;
  localparam logic [7:0] STATUS0 = 8'h06;
  localparam logic [7:0] STATUS1 = 8'h07;

  localparam logic [3:0] WRITE_ENTRY = 4'd1;
  localparam logic [3:0] START = 4'd2;
  localparam logic [3:0] STOP = 4'd3;

  // ports
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  logic [3:0][255:0] rx_flit;
  logic [3:0][15:0] rx_side;
  logic [3:0] rx_valid;
  wire [3:0] rx_credit;
  wire [3:0][255:0] tx_flit;
  wire [3:0][15:0] tx_side;
  wire [3:0] tx_valid;
  logic [3:0] tx_credit;

  logic [511:0] fab_in_tdata;
  logic fab_in_tvalid;
  logic fab_in_tlast;
  wire fab_in_tready;
  wire [511:0] fab_out_tdata;
  wire fab_out_tvalid;
  wire fab_out_tlast;
  logic fab_out_tready = 1'b1;

  logic [31:0] ring_in_data;
  logic ring_in_valid = 1'b0;
  wire [31:0] ring_out_data;
  wire ring_out_valid;
  logic frame_sync = 1'b0;
  wire [15:0] scan_out;

  xch dut (
    .link0_rx_flit(rx_flit[0]),
    .link0_rx_side(rx_side[0]),
    .link0_rx_valid(rx_valid[0]),
    .link0_rx_credit(rx_credit[0]),
    .link1_rx_flit(rx_flit[1]),
    .link1_rx_side(rx_side[1]),
    .link1_rx_valid(rx_valid[1]),
    .link1_rx_credit(rx_credit[1]),
    .link2_rx_flit(rx_flit[2]),
    .link2_rx_side(rx_side[2]),
    .link2_rx_valid(rx_valid[2]),
    .link2_rx_credit(rx_credit[2]),
    .link3_rx_flit(rx_flit[3]),
    .link3_rx_side(rx_side[3]),
    .link3_rx_valid(rx_valid[3]),
    .link3_rx_credit(rx_credit[3]),
    .link0_tx_flit(tx_flit[0]),
    .link0_tx_side(tx_side[0]),
    .link0_tx_valid(tx_valid[0]),
    .link0_tx_credit(tx_credit[0]),
    .link1_tx_flit(tx_flit[1]),
    .link1_tx_side(tx_side[1]),
    .link1_tx_valid(tx_valid[1]),
    .link1_tx_credit(tx_credit[1]),
    .link2_tx_flit(tx_flit[2]),
    .link2_tx_side(tx_side[2]),
    .link2_tx_valid(tx_valid[2]),
    .link2_tx_credit(tx_credit[2]),
    .link3_tx_flit(tx_flit[3]),
    .link3_tx_side(tx_side[3]),
    .link3_tx_valid(tx_valid[3]),
    .link3_tx_credit(tx_credit[3]),
    .fab_in_tdata(fab_in_tdata),
    .fab_in_tvalid(fab_in_tvalid),
    .fab_in_tlast(fab_in_tlast),
    .fab_in_tready(fab_in_tready),
    .fab_out_tdata(fab_out_tdata),
    .fab_out_tvalid(fab_out_tvalid),
    .fab_out_tlast(fab_out_tlast),
    .fab_out_tready(fab_out_tready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .frame_sync(frame_sync),
    .clk_a(clk_a),
    .clk_b(clk_b),
    .clk_ring(clk_ring),
    .clk_scan(clk_scan),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("error at %0.2f ps: %s", $realtime, message);
  endtask

  // clocks
  real offset_a;
  real offset_b;
  real offset_ring;

  task automatic run_clock(ref logic clock, input real offset, input real period);
    #(offset);
    forever begin
      clock = 1'b1;
      #(period / 2.0);
      clock = 1'b0;
      #(period / 2.0);
    end
  endtask

  // control outputs, sampled at both edges of clk_a and clk_ring
  bit checking = 0;
  string phase_name = "reset";
  int unsigned samples = 0;
  int unsigned unknown = 0;
  real released_at = 0.0;
  real idle_end = 0.0;
  real last_unknown = -1.0;
  string last_unknown_name = "";

  task automatic sample(string name, logic [15:0] value, int width = 1);
    if ($isunknown(value)) begin
      last_unknown = $realtime;
      last_unknown_name = name;
      if (checking) begin
        unknown++;
        fail($sformatf("%s is %s while %s", name, width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value), phase_name));
      end
    end
    if (checking)
      samples++;
  endtask

  task automatic sample_core();
    for (int link = 0; link < 4; link++) begin
      sample($sformatf("link%0d_rx_credit", link), 16'(rx_credit[link]));
      sample($sformatf("link%0d_tx_valid", link), 16'(tx_valid[link]));
    end
    sample("fab_in_tready", 16'(fab_in_tready));
    sample("fab_out_tvalid", 16'(fab_out_tvalid));
    sample("fab_out_tlast", 16'(fab_out_tlast));
    sample("scan_out", scan_out, 16);
  endtask

  always @(clk_a)
    sample_core();

  always @(clk_ring)
    sample("ring_out_valid", 16'(ring_out_valid));

  // the one signal taken from inside the block, since an unknown clk_core
  // still clocks every register in simulation
  wire core_clock = dut.u_clocks.clk_core;
  int unsigned core_edges = 0;

  always @(core_clock) begin
    if (checking) begin
      if (core_clock === 1'b0 || core_clock === 1'b1) begin
        core_edges++;
      end else begin
        unknown++;
        fail($sformatf("clk_core is %b while %s", core_clock, phase_name));
      end
    end
  end

  // sideband and ring words are formed by the block, so they are known whenever a valid qualifies them
  always @(posedge clk_a) begin
    if (checking) begin
      for (int link = 0; link < 4; link++) begin
        if (tx_valid[link] === 1'b1 && $isunknown(tx_side[link]))
          fail($sformatf("link%0d_tx_side is %b with tx_valid high", link, tx_side[link]));
      end
    end
  end

  always @(posedge clk_ring) begin
    if (checking && ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      fail($sformatf("ring_out_data is %h with ring_out_valid high", ring_out_data));
  end

  // loopback from tx link n to rx link n+1, with unknown data while no valid qualifies it
  logic [LOOP_DEPTH-1:0][3:0][255:0] loop_flit;
  logic [LOOP_DEPTH-1:0][3:0][15:0] loop_side;
  logic [LOOP_DEPTH-1:0][3:0] loop_valid = '0;
  logic [1:0][3:0] credit_pipe = '0;
  logic links_on = 1'b0;

  always @(posedge clk_a) begin
    for (int link = 0; link < 4; link++) begin
      loop_valid[0][(link + 1) % 4] <= links_on & (tx_valid[link] === 1'b1);
      loop_flit[0][(link + 1) % 4] <= tx_valid[link] === 1'b1 ? tx_flit[link] : 'x;
      loop_side[0][(link + 1) % 4] <= tx_valid[link] === 1'b1 ? tx_side[link] : 'x;
      credit_pipe[0][(link + 3) % 4] <= links_on & (rx_credit[link] === 1'b1);
    end
    for (int stage = 1; stage < LOOP_DEPTH; stage++) begin
      loop_flit[stage] <= loop_flit[stage - 1];
      loop_side[stage] <= loop_side[stage - 1];
      loop_valid[stage] <= loop_valid[stage - 1];
    end
    credit_pipe[1] <= credit_pipe[0];
  end

  assign rx_flit = loop_flit[LOOP_DEPTH - 1];
  assign rx_side = loop_side[LOOP_DEPTH - 1];
  assign rx_valid = loop_valid[LOOP_DEPTH - 1];
  assign tx_credit = credit_pipe[1];

  // fabric
  logic fabric_on = 1'b0;
  int unsigned beats_in = 0;
  int unsigned beats_out = 0;

  always @(posedge clk_a) begin
    if (fab_in_tvalid && fab_in_tready === 1'b1)
      beats_in <= beats_in + 1;
    if (fab_out_tvalid === 1'b1)
      beats_out <= beats_out + 1;
  end

  always_comb begin
    fab_in_tvalid = fabric_on;
    fab_in_tdata = fabric_on ? {16{32'(beats_in)}} : 'x;
    fab_in_tlast = fabric_on ? beats_in % BEATS == BEATS - 1 : 1'bx;
  end

  // ring controller, with an unknown word while ring_in_valid is low
  initial
    ring_in_data = 'x;

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= {8'd0, 4'd1, 12'd0, address};
    @(posedge clk_ring);
    ring_in_data <= data;
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data <= 'x;
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data);
    bit header_seen = 0;
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= {8'd0, 4'd2, 12'd0, address};
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data <= 'x;
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(posedge clk_ring);
      if (ring_out_valid === 1'b1) begin
        if (header_seen) begin
          data = ring_out_data;
          return;
        end
        header_seen = 1;
      end
    end
    fail($sformatf("no ring response to a read of 0x%02h", address));
    finish();
  endtask

  logic [31:0] status;
  int unsigned commands = 0;

  task automatic wait_not_busy();
    for (int poll = 0; poll < 200; poll++) begin
      ring_read(STATUS0, status);
      if (status[4] === 1'b0)
        return;
    end
    fail("ring command busy does not clear");
    finish();
  endtask

  task automatic command(logic [3:0] code, logic [7:0] frame);
    wait_not_busy();
    ring_write(CMD, {code, 12'd0, frame, 8'd0});
    commands++;
  endtask

  // short schedule: beat k in at entry k, out on links 0 and 1 (or 2 and 3) at
  // entry k+1, back at entry k+1+RX_LAG and out on the fabric one entry later
  function automatic logic [13:0] local_field(int bank, int address, int link);
    return {2'(link), 8'(address), 3'(bank), 1'b1};
  endfunction

  function automatic logic [14:0] fabric_field(int bank_low, int bank_high, int address);
    return {8'(address), 3'(bank_high), 3'(bank_low), 1'b1};
  endfunction

  function automatic logic [127:0] schedule_entry(int index);
    logic [127:0] entry = '0;
    int beat;

    beat = index;
    if (beat < BEATS) begin
      entry[70:56] = fabric_field(beat % 2 ? 4 : 0, beat % 2 ? 5 : 1, beat);
      entry[121] = beat == BEATS - 1;
    end

    beat = index - 1;
    if (beat >= 0 && beat < BEATS) begin
      entry[13:0] = local_field(beat % 2 ? 4 : 0, beat, beat % 2 ? 2 : 0);
      entry[27:14] = local_field(beat % 2 ? 5 : 1, beat, beat % 2 ? 3 : 1);
    end

    beat = index - 1 - RX_LAG;
    if (beat >= 0 && beat < BEATS) begin
      entry[41:28] = local_field(beat % 2 ? 6 : 2, beat, beat % 2 ? 3 : 1);
      entry[55:42] = local_field(beat % 2 ? 7 : 3, beat, beat % 2 ? 0 : 2);
    end

    beat = index - 2 - RX_LAG;
    if (beat >= 0 && beat < BEATS) begin
      entry[85:71] = fabric_field(beat % 2 ? 6 : 2, beat % 2 ? 7 : 3, beat);
      entry[122] = beat == BEATS - 1;
    end

    entry[118] = index == ENTRIES - 1;
    return entry;
  endfunction

  task automatic finish();
    $display("xprop: checks from %0d clk_a cycles after release, %0d idle cycles, then %0.0f cycles of loading, start, %0d frames and stop", RESET_CYCLES, IDLE_CYCLES, ($realtime - idle_end) / CLK_A_PERIOD, FRAMES);
    if (last_unknown < 0.0)
      $display("xprop: control outputs never unknown");
    else if (last_unknown < released_at)
      $display("xprop: control outputs last unknown at %0.2f ps (%s), during the power-on reset", last_unknown, last_unknown_name);
    else
      $display("xprop: control outputs last unknown at %0.2f ps (%s), %0.1f clk_a cycles after release", last_unknown, last_unknown_name, (last_unknown - released_at) / CLK_A_PERIOD);
    $display("xprop: %0d samples of control outputs and %0d clk_core edges, %0d unknown", samples, core_edges, unknown);
    $display("xprop: %0d frames, %0d beats in, %0d beats out", FRAMES, beats_in, beats_out);
    if (errors == 0 && samples > 0 && core_edges > 0) begin
      $display("PASS xprop");
    end else begin
      $display("FAIL xprop: %0d errors", errors);
      $error("four-state simulation failed");
    end
    $finish;
  endtask

  initial begin
    #(1.0e8);
    fail("time-out");
    finish();
  end

  int unsigned seed;
  bit skip_reset;
  bit hold_clk_b;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    skip_reset = $test$plusargs("skip_reset");
    hold_clk_b = $test$plusargs("hold_clk_b");

    // power-on: both resets low together, unless the reset is skipped
    core_rst_n = skip_reset;
    ring_rst_n = skip_reset;

    offset_a = $urandom_range(8888, 0) / 10.0;
    offset_b = $urandom_range(11427, 0) / 10.0;
    offset_ring = $urandom_range(99999, 0) / 10.0;
    $display("xprop: seed %0d, clk_a at %0.1f ps, clk_b at %0.1f ps, clk_ring at %0.1f ps%s%s", seed, offset_a, offset_b, offset_ring, skip_reset ? ", no reset" : "", hold_clk_b ? ", clk_b held low" : "");

    fork
      run_clock(clk_a, offset_a, CLK_A_PERIOD);
      if (!hold_clk_b)
        run_clock(clk_b, offset_b, CLK_B_PERIOD);
      run_clock(clk_ring, offset_ring, RING_PERIOD);
      run_clock(clk_scan, 0.0, SCAN_PERIOD);
    join_none

    #(50000.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released_at = $realtime;

    // idle window
    repeat (RESET_CYCLES) @(posedge clk_a);
    checking = 1;
    phase_name = "idle";
    repeat (IDLE_CYCLES) @(posedge clk_a);
    idle_end = $realtime;

    // configuration, then a core reset alone so that the credit counters take it
    phase_name = "loading";
    wait_not_busy();
    ring_write(CONFIG, {20'd0, 4'(RX_LAG), 8'(CREDIT)});
    repeat (4) @(posedge clk_ring);
    @(posedge clk_a);
    core_rst_n <= 1'b0;
    repeat (8) @(posedge clk_a);
    core_rst_n <= 1'b1;
    repeat (20) @(posedge clk_a);
    links_on = 1'b1;

    for (int index = 0; index < ENTRIES; index++) begin
      logic [127:0] entry;
      entry = schedule_entry(index);
      wait_not_busy();
      for (int word = 0; word < 4; word++)
        ring_write(SCHED_DATA0 + 8'(word), entry[32 * word +: 32]);
      ring_write(CMD, {WRITE_ENTRY, 20'd0, 8'(index)});
      commands++;
    end

    // start, run FRAMES frames, stop
    phase_name = "running";
    fabric_on = 1'b1;
    command(START, 8'd0);
    command(STOP, 8'(FRAMES));
    wait_not_busy();
    repeat (12) @(posedge clk_ring);
    repeat ($urandom_range(20, 2)) @(posedge clk_a);
    frame_sync <= 1'b1;
    @(posedge clk_a);
    frame_sync <= 1'b0;

    for (int poll = 0; poll < 100; poll++) begin
      ring_read(STATUS0, status);
      if (status[1:0] === 2'd3 || (status[1:0] === 2'd0 && status[31:24] === 8'(FRAMES)))
        break;
    end
    repeat (100) @(posedge clk_a);
    phase_name = "stopped";
    ring_read(STATUS1, status);
    if (status[15:0] !== 16'(commands))
      fail($sformatf("%0d commands executed of %0d", status[15:0], commands));
    ring_read(STATUS0, status);
    if (status[1:0] !== 2'd0 || status[11:8] !== 4'd0 || status[31:24] !== 8'(FRAMES))
      fail($sformatf("sequencer state %0d, error code %0d, frame %0d after the run", status[1:0], status[11:8], status[31:24]));
    if (beats_out != FRAMES * BEATS)
      fail($sformatf("%0d beats out of %0d", beats_out, FRAMES * BEATS));
    repeat (200) @(posedge clk_a);
    finish();
  end

endmodule
