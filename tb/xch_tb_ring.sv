module xch_tb_ring (
  input  logic        clk_ring,
  input  logic        checking,
  output logic        ring_rst_n,
  output logic [31:0] ring_in_data,
  output logic        ring_in_valid,
  input  logic [31:0] ring_out_data,
  input  logic        ring_out_valid
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 10.0;

  int cycle;
  int sent;
  int queued;
  int checked;
  int expected;
  realtime sent_time;
  event drive_point;
  event sample_point;

  // words waiting to be sent; a gap entry sends nothing
  logic [31:0] queue_word [$];
  bit queue_gap [$];
  bit queue_echo [$];
  logic [31:0] queue_echo_word [$];
  bit queue_capture [$];

  // words the node must put out, by ring cycle
  int expect_cycle [$];
  logic [31:0] expect_word [$];
  logic [31:0] expect_mask [$];
  bit expect_capture [$];

  logic [31:0] captured;
  int captures;
  int watch;

  task automatic fail(input string reason);
    $display("BENCH FAIL ring cycle %0d: %s", cycle, reason);
    $error("ring check failed");
    $finish;
    #1;
  endtask

  initial begin
    ring_rst_n = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    cycle = 0;
    sent = 0;
    queued = 0;
    checked = 0;
    expected = 0;
    sent_time = 0;
    captured = '0;
    captures = 0;
    watch = 0;
    forever begin
      @(posedge clk_ring);
      cycle++;
      #(PERIOD * 0.25);

      // drive
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      if (queue_word.size() > 0 && ring_rst_n) begin
        if (!queue_gap[0]) begin
          ring_in_valid = 1'b1;
          ring_in_data = queue_word[0];
        end
        if (queue_echo[0]) begin
          expect_cycle.push_back(cycle + 1);
          expect_word.push_back(queue_echo_word[0]);
          expect_mask.push_back('1);
          expect_capture.push_back(1'b0);
          expected++;
        end
        if (queue_capture[0]) begin
          expect_cycle.push_back(cycle + 2);
          expect_word.push_back('0);
          expect_mask.push_back('0);
          expect_capture.push_back(1'b1);
          expected++;
        end
        void'(queue_word.pop_front());
        void'(queue_gap.pop_front());
        void'(queue_echo.pop_front());
        void'(queue_echo_word.pop_front());
        void'(queue_capture.pop_front());
        sent++;
        sent_time = $realtime;
      end
      -> drive_point;

      // monitor
      #(PERIOD * 0.5);
      if (checking) begin
        if (expect_cycle.size() > 0 && expect_cycle[0] < cycle)
          fail("expected word not seen");
        if (expect_cycle.size() > 0 && expect_cycle[0] == cycle) begin
          if (!ring_out_valid)
            fail($sformatf("ring_out_valid low, expected %08h", expect_word[0]));
          if ((ring_out_data & expect_mask[0]) != (expect_word[0] & expect_mask[0]))
            fail($sformatf("ring_out_data %08h, expected %08h", ring_out_data, expect_word[0]));
          if (expect_capture[0]) begin
            captured = ring_out_data;
            captures++;
          end
          void'(expect_cycle.pop_front());
          void'(expect_word.pop_front());
          void'(expect_mask.pop_front());
          void'(expect_capture.pop_front());
          checked++;
        end else if (ring_out_valid) begin
          fail($sformatf("unexpected ring word %08h", ring_out_data));
        end
        if (!ring_rst_n && ring_out_valid)
          fail("ring_out_valid high during the ring reset");
      end
      -> sample_point;
    end
  end

  // ring_out_valid as the next node takes it at the edge, while watched
  initial begin
    forever begin
      @(posedge clk_ring);
      #(PERIOD - 0.02);
      if (watch > 0) begin
        watch--;
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid %b at a ring edge after ring_rst_n fell", ring_out_valid));
      end
    end
  end

  function automatic void push(input logic [31:0] word, input bit gap, input bit echo,
                               input logic [31:0] echo_word, input bit capture);
    queue_word.push_back(word);
    queue_gap.push_back(gap);
    queue_echo.push_back(echo);
    queue_echo_word.push_back(echo_word);
    queue_capture.push_back(capture);
    queued++;
  endfunction

  task automatic wait_sent();
    while (sent < queued)
      @(drive_point);
  endtask

  task automatic wait_checked();
    while (checked < expected || sent < queued)
      @(sample_point);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    push({8'h00, 4'h1, 12'h000, address}, 1'b0, 1'b0, '0, 1'b0);
    push(data, 1'b0, 1'b0, '0, 1'b0);
    wait_sent();
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int previous;
    previous = captures;
    push({8'h00, 4'h2, 12'h000, address}, 1'b0, 1'b1, {8'h00, 4'h3, 12'h000, address}, 1'b1);
    push('0, 1'b1, 1'b0, '0, 1'b0);
    while (captures == previous)
      @(sample_point);
    data = captured;
  endtask

  task automatic forward(input int words, input logic [31:0] header, input logic [31:0] data,
                         input logic [31:0] echo_header);
    push(header, 1'b0, 1'b1, echo_header, 1'b0);
    if (words > 1)
      push(data, 1'b0, 1'b1, data, 1'b0);
    wait_checked();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(drive_point);
  endtask

  function automatic void set_reset(input bit level);
    ring_rst_n = level;
  endfunction

  // the node takes a word two edges after ring_rst_n rises, through its synchronizer
  task automatic pulse_reset(input int length);
    @(drive_point);
    ring_rst_n = 1'b0;
    repeat (length) @(drive_point);
    ring_rst_n = 1'b1;
    @(drive_point);
  endtask

  // a pulse shorter than a ring cycle, placed between two edges so that only an
  // asynchronous assertion sees it
  task automatic pulse_reset_ps(input int length_ps);
    @(drive_point);
    #(PERIOD * 0.1);
    ring_rst_n = 1'b0;
    #(length_ps / 1000.0);
    ring_rst_n = 1'b1;
    @(drive_point);
  endtask

  // A pulse shorter than a ring cycle while the node puts out the header of a
  // read response, given as its delay after the edge that loads the header.
  // The response is abandoned, and ring_out_valid is watched at four edges.
  task automatic pulse_reset_out(input int delay_ps, input int length_ps);
    push({8'h00, 4'h2, 12'h000, 8'h06}, 1'b0, 1'b1, {8'h00, 4'h3, 12'h000, 8'h06}, 1'b1);
    push('0, 1'b1, 1'b0, '0, 1'b0);
    wait_sent();
    #(delay_ps / 1000.0 - PERIOD * 0.25);
    ring_rst_n = 1'b0;
    watch = 4;
    checked += expect_cycle.size();
    expect_cycle.delete();
    expect_word.delete();
    expect_mask.delete();
    expect_capture.delete();
    #(length_ps / 1000.0);
    ring_rst_n = 1'b1;
    while (watch > 0)
      @(drive_point);
  endtask

  // waits for the edge that takes the last queued word, then the given delay
  task automatic wait_capture(input int delay_ps);
    wait_sent();
    #(PERIOD * 0.75 + delay_ps / 1000.0);
  endtask

  task automatic reset_after_capture(input int delay_ps, input int length);
    wait_capture(delay_ps);
    ring_rst_n = 1'b0;
    repeat (length) @(drive_point);
    ring_rst_n = 1'b1;
    @(drive_point);
  endtask

endmodule
