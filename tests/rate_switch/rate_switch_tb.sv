module rate_switch_tb;

  timeunit 1ps;
  timeprecision 10fs;

  localparam real CLK_A_PERIOD = 888.9;
  localparam real CLK_B_PERIOD = 1142.8;
  localparam real RING_PERIOD = 10000.0;
  localparam real SCAN_PERIOD = 10000.0;
  localparam real MIN_PHASE = 444.4;

  localparam int SWITCHES = 20;
  localparam int BEATS = 16;
  localparam int ENTRIES = BEATS + 10;
  localparam int CREDIT = 16;

  // the bench holds a flit for LOOP_DEPTH edges, so the rx port register loads
  // LOOP_DEPTH + 1 edges after the tx port register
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
  localparam logic [3:0] RATE = 4'd5;

  // ports
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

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
  logic fab_out_tready;

  logic [31:0] ring_in_data;
  logic ring_in_valid;
  wire [31:0] ring_out_data;
  wire ring_out_valid;
  logic frame_sync;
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

  // the one signal taken from inside the block
  wire core_clock = dut.u_clocks.clk_core;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("error at %0.2f ps: %s", $realtime, message);
  endtask

  task automatic give_up(string message);
    fail(message);
    finish();
  endtask

  // clocks
  real offset_a;
  real offset_b;
  real offset_ring;
  real ring_stretch = 0.0;

  task automatic run_clock(ref logic clock, input real offset, input real period);
    #(offset);
    forever begin
      clock = 1'b1;
      #(period / 2.0);
      clock = 1'b0;
      #(period / 2.0);
    end
  endtask

  // a stretched low phase moves the ring, and the commands it carries,
  // against both core clocks
  task automatic run_clock_ring();
    #(offset_ring);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
      if (ring_stretch > 0.0) begin
        #(ring_stretch);
        ring_stretch = 0.0;
      end
    end
  endtask

  // phase checker on a copy of clk_core
  logic glitch = 1'b0;
  wire watched_clock = core_clock ^ glitch;

  logic watch_on = 1'b0;
  logic last_level = 1'bx;
  real last_edge = 0.0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  real high_at = 0.0;
  real low_at = 0.0;
  real longest_low = 0.0;
  int high_phases = 0;
  int low_phases = 0;
  int unknown_edges = 0;

  always @(watched_clock) begin
    if (watch_on) begin
      if (watched_clock === 1'b1 && last_level === 1'b0) begin
        low_phases++;
        if ($realtime - last_edge < shortest_low) begin
          shortest_low = $realtime - last_edge;
          low_at = $realtime;
        end
        if ($realtime - last_edge > longest_low)
          longest_low = $realtime - last_edge;
        if ($realtime - last_edge < MIN_PHASE)
          fail($sformatf("clk_core low phase of %0.2f ps", $realtime - last_edge));
      end else if (watched_clock === 1'b0 && last_level === 1'b1) begin
        high_phases++;
        if ($realtime - last_edge < shortest_high) begin
          shortest_high = $realtime - last_edge;
          high_at = $realtime;
        end
        if ($realtime - last_edge < MIN_PHASE)
          fail($sformatf("clk_core high phase of %0.2f ps", $realtime - last_edge));
      end else if (watched_clock !== 1'b0 && watched_clock !== 1'b1) begin
        unknown_edges++;
        fail($sformatf("clk_core is %b", watched_clock));
      end
    end
    last_level = watched_clock;
    last_edge = $realtime;
  end

  // loopback: tx link n returns on rx link n+1, credits go back the same way
  logic [LOOP_DEPTH-1:0][3:0][255:0] loop_flit;
  logic [LOOP_DEPTH-1:0][3:0][15:0] loop_side;
  logic [LOOP_DEPTH-1:0][3:0] loop_valid;
  logic [1:0][3:0] credit_pipe;
  logic links_on = 1'b0;

  always @(posedge core_clock) begin
    for (int link = 0; link < 4; link++) begin
      loop_flit[0][(link + 1) % 4] <= tx_flit[link];
      loop_side[0][(link + 1) % 4] <= tx_side[link];
      loop_valid[0][(link + 1) % 4] <= links_on & tx_valid[link];
      credit_pipe[0][(link + 3) % 4] <= links_on & rx_credit[link];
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

  // fabric traffic
  function automatic logic [511:0] pattern(int unsigned number);
    for (int word = 0; word < 16; word++)
      pattern[32 * word +: 32] = number ^ (32'h9e3779b9 * word);
  endfunction

  logic fabric_on = 1'b0;
  int unsigned beats_in = 0;
  int unsigned beats_out = 0;

  int unsigned flits = 0;

  always @(posedge core_clock) begin
    for (int link = 0; link < 4; link++) begin
      if (tx_valid[link] === 1'b1)
        flits++;
      else if (links_on && tx_valid[link] !== 1'b0)
        fail($sformatf("link%0d_tx_valid is %b", link, tx_valid[link]));
    end
  end

  always @(posedge core_clock) begin
    if (fab_in_tvalid && fab_in_tready)
      beats_in <= beats_in + 1;
  end

  // +bad_sequence leaves out sequence number 100 at the source
  bit bad_sequence = 0;

  always_comb begin
    fab_in_tvalid = fabric_on;
    fab_in_tdata = pattern(bad_sequence && beats_in >= 100 ? beats_in + 1 : beats_in);
    fab_in_tlast = beats_in % BEATS == BEATS - 1;
  end

  always @(posedge core_clock) begin
    if (fab_out_tvalid === 1'b1 && fab_out_tready) begin
      if (fab_out_tdata !== pattern(beats_out))
        fail($sformatf("fabric out beat %0d carries sequence number %0d", beats_out, fab_out_tdata[31:0]));
      if (fab_out_tlast !== (beats_out % BEATS == BEATS - 1))
        fail($sformatf("fabric out beat %0d has tlast %b", beats_out, fab_out_tlast));
      beats_out <= beats_out + 1;
    end else if (fab_out_tvalid !== 1'b0) begin
      if (fab_out_tvalid !== 1'b1)
        fail($sformatf("fab_out_tvalid is %b", fab_out_tvalid));
    end
  end

  initial begin
    fab_out_tready = 1'b1;
    frame_sync = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // ring controller
  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= {8'd0, 4'd1, 12'd0, address};
    @(posedge clk_ring);
    ring_in_data <= data;
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data);
    bit header_seen = 0;
    @(posedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= {8'd0, 4'd2, 12'd0, address};
    @(posedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(posedge clk_ring);
      if (ring_out_valid === 1'b1) begin
        if (header_seen) begin
          data = ring_out_data;
          return;
        end
        if (ring_out_data !== {8'd0, 4'd3, 12'd0, address})
          give_up($sformatf("ring read of 0x%02h answered with 0x%08h", address, ring_out_data));
        header_seen = 1;
      end
    end
    give_up($sformatf("no ring response to a read of 0x%02h", address));
  endtask

  // status fields
  logic [31:0] status;

  function automatic logic [1:0] state_of(logic [31:0] value);
    return value[1:0];
  endfunction

  task automatic wait_not_busy();
    for (int poll = 0; poll < 200; poll++) begin
      ring_read(STATUS0, status);
      if (status[4] === 1'b0)
        return;
    end
    give_up("ring command busy does not clear");
  endtask

  // status is refreshed a few ring cycles behind the core
  task automatic settle();
    repeat (12) @(posedge clk_ring);
  endtask

  int unsigned commands = 0;

  task automatic command(logic [3:0] code, logic rate, logic [7:0] frame, logic [7:0] index);
    wait_not_busy();
    ring_write(CMD, {code, 3'd0, 1'b0, 3'd0, rate, 4'd0, frame, index});
    commands++;
  endtask

  task automatic expect_executed();
    logic [31:0] count;
    wait_not_busy();
    settle();
    ring_read(STATUS1, count);
    ring_read(STATUS0, status);
    if (count[15:0] !== 16'(commands) || status[3] !== 1'b0)
      give_up($sformatf("%0d commands executed of %0d sent, refused flag %b", count[15:0], commands, status[3]));
  endtask

  // schedule: beat k comes in at entry k, leaves on two links at entry k+1,
  // returns at entry k+1+RX_LAG and goes out at entry k+2+RX_LAG. banks and
  // links alternate with the parity of k, so no entry names one twice.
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

  task automatic load_schedule();
    logic [127:0] entry;
    for (int index = 0; index < ENTRIES; index++) begin
      entry = schedule_entry(index);
      wait_not_busy();
      for (int word = 0; word < 4; word++)
        ring_write(SCHED_DATA0 + 8'(word), entry[32 * word +: 32]);
      ring_write(CMD, {WRITE_ENTRY, 3'd0, 1'b0, 16'd0, 8'(index)});
      commands++;
    end
    expect_executed();
  endtask

  // frames
  int frames_run = 0;

  task automatic pulse_frame_sync();
    repeat ($urandom_range(40, 4)) @(posedge core_clock);
    frame_sync <= 1'b1;
    @(posedge core_clock);
    frame_sync <= 1'b0;
  endtask

  task automatic run_frames(logic [7:0] first, int count);
    int unsigned expected;
    int waited;

    command(START, 1'b0, first, 8'd0);
    command(STOP, 1'b0, first + 8'(count), 8'd0);
    expect_executed();
    pulse_frame_sync();

    for (waited = 0; waited < 400; waited++) begin
      ring_read(STATUS0, status);
      if (state_of(status) == 2'd3)
        give_up($sformatf("frame stopped with code %0d at entry %0d", status[11:8], status[23:16]));
      if (state_of(status) == 2'd0 && status[31:24] == first + 8'(count))
        break;
    end
    if (waited == 400)
      give_up($sformatf("frame %0d does not stop", first + 8'(count)));

    frames_run += count;
    expected = frames_run * BEATS;
    for (waited = 0; waited < 2000 && beats_out != expected; waited++)
      @(posedge core_clock);
    if (beats_out != expected)
      give_up($sformatf("%0d beats out after %0d frames, %0d expected", beats_out, frames_run, expected));

    // credits come back within the loopback and credit pipes
    repeat (32) @(posedge core_clock);
  endtask

  // clk_core period after a switch
  task automatic check_period(logic rate);
    real first;
    real period;
    real expected;
    expected = rate ? CLK_B_PERIOD : CLK_A_PERIOD;
    @(posedge core_clock);
    first = $realtime;
    repeat (8) @(posedge core_clock);
    period = ($realtime - first) / 8.0;
    if (period < expected - 0.1 || period > expected + 0.1)
      fail($sformatf("clk_core period %0.2f ps after a switch to rate %0d, %0.1f ps expected", period, rate, expected));
  endtask

  int switches = 0;
  logic rate = 1'b0;
  bit bad_phase = 0;

  task automatic switch_rate(logic [7:0] frame);
    int waited;
    real started;
    real phase_a;
    real phase_b;

    repeat ($urandom_range(15, 0)) @(posedge clk_ring);
    ring_stretch = $urandom_range(99999, 1) / 10.0;
    @(posedge clk_ring);

    rate = ~rate;
    command(RATE, rate, frame, 8'd0);
    started = $realtime;
    phase_a = ($realtime - offset_a) / CLK_A_PERIOD;
    phase_b = ($realtime - offset_b) / CLK_B_PERIOD;
    phase_a -= $floor(phase_a);
    phase_b -= $floor(phase_b);
    longest_low = 0.0;

    if (bad_phase && switches == 0) begin
      @(negedge core_clock);
      #(CLK_A_PERIOD / 4.0);
      glitch = 1'b1;
      #(100.0);
      glitch = 1'b0;
    end

    expect_executed();
    for (waited = 0; waited < 100; waited++) begin
      ring_read(STATUS0, status);
      if (status[5] === 1'b0)
        break;
    end
    if (waited == 100)
      give_up("rate switch does not end");
    if (status[2] !== rate)
      fail($sformatf("status shows rate %b after a switch to %b", status[2], rate));
    check_period(rate);
    switches++;
    $display("rate switch %0d: rate %0d written at %0.2f ps (clk_a phase %0.3f, clk_b phase %0.3f), longest low phase %0.2f ps", switches, rate, started, phase_a, phase_b, longest_low);
  endtask

  task automatic finish();
    $display("rate switch: shortest high phase %0.2f ps at %0.2f ps, shortest low phase %0.2f ps at %0.2f ps, limit %0.1f ps", shortest_high, high_at, shortest_low, low_at, MIN_PHASE);
    $display("rate switch: %0d high and %0d low phases, %0d unknown", high_phases, low_phases, unknown_edges);
    $display("rate switch: %0d of %0d switches, %0d frames, %0d beats in, %0d beats out, %0d flits", switches, SWITCHES, frames_run, beats_in, beats_out, flits);
    if (flits != 2 * beats_out)
      fail($sformatf("%0d flits sent for %0d beats", flits, beats_out));
    if (errors == 0 && switches == SWITCHES) begin
      $display("PASS rate switch");
    end else begin
      $display("FAIL rate switch: %0d errors, %0d of %0d switches", errors, switches, SWITCHES);
      $error("rate switch failed");
    end
    $finish;
  endtask

  // time-out
  initial begin
    #(1.0e9);
    give_up("time-out");
  end

  int unsigned seed;
  logic [7:0] frame;
  int count;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    bad_phase = $test$plusargs("bad_phase");
    bad_sequence = $test$plusargs("bad_sequence");

    offset_a = $urandom_range(8888, 0) / 10.0;
    offset_b = $urandom_range(11427, 0) / 10.0;
    offset_ring = $urandom_range(99999, 0) / 10.0;
    $display("rate switch: seed %0d, clk_a at %0.1f ps, clk_b at %0.1f ps, clk_ring at %0.1f ps", seed, offset_a, offset_b, offset_ring);

    fork
      run_clock(clk_a, offset_a, CLK_A_PERIOD);
      run_clock(clk_b, offset_b, CLK_B_PERIOD);
      run_clock_ring();
      run_clock(clk_scan, 0.0, SCAN_PERIOD);
    join_none

    // power-on, then configuration while the core is still in reset
    #(20000.0);
    ring_rst_n = 1'b1;
    watch_on = 1'b1;
    repeat (6) @(posedge clk_ring);
    ring_write(CONFIG, {20'd0, 4'(RX_LAG), 8'(CREDIT)});
    repeat (4) @(posedge clk_ring);
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clock);
    links_on = 1'b1;
    wait_not_busy();

    load_schedule();
    fabric_on = 1'b1;

    frame = 8'($urandom_range(255, 0));
    for (int run = 0; run <= SWITCHES; run++) begin
      count = $urandom_range(4, 2);
      run_frames(frame, count);
      frame += 8'(count);
      if (run < SWITCHES)
        switch_rate(frame);
    end

    finish();
  end

endmodule
