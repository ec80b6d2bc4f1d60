module xch_tb_link_layer (
  input  int   link,
  input  logic drive,
  input  logic sample,
  input  int   cycle,
  input  int   phase,
  input  int   phase_cycle,
  input  logic phase_open,
  input  logic in_reset,
  input  int   capacity,
  input  logic tx_valid,
  output logic tx_credit
);
  import xch_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  logic [127:0] windows [RECORDS];
  string test;

  int buffer [$];
  int delay;
  int pause_start [$];
  int pause_length [$];
  int loaded_phase;
  int overflow_count;

  task automatic fail(input string reason);
    $display("BENCH FAIL cycle %0d link %0d link layer: %s", phase_cycle, link, reason);
    $error("link layer check failed");
    $finish;
    #1;
  endtask

  initial begin
    tx_credit = 1'b0;
    delay = 2;
    loaded_phase = -1;
    overflow_count = 0;
    for (int i = 0; i < RECORDS; i++)
      windows[i] = {8'hff, 120'h0};
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $readmemh(case_file(test, "windows.hex"), windows);
  end

  // pause windows and drain delay of a frame run
  task automatic load_phase(input int number);
    pause_start.delete();
    pause_length.delete();
    for (int i = 0; i < RECORDS; i++) begin
      if (record_phase(windows[i]) == LAST_PHASE)
        break;
      if (record_phase(windows[i]) == number && record_kind(windows[i]) == WINDOW_PAUSE + link) begin
        pause_start.push_back(record_cycle(windows[i]));
        pause_length.push_back(int'(record_high(windows[i])));
      end
      if (record_phase(windows[i]) == number && record_kind(windows[i]) == WINDOW_DELAY + link)
        delay = record_cycle(windows[i]);
    end
    loaded_phase = number;
  endtask

  function automatic bit paused();
    if (!phase_open)
      return 1'b0;
    for (int i = 0; i < pause_start.size(); i++)
      if (phase_cycle >= pause_start[i] && phase_cycle < pause_start[i] + pause_length[i])
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge drive) begin
    if (phase_open && phase != loaded_phase)
      load_phase(phase);
    tx_credit = 1'b0;
    if (in_reset) begin
      buffer.delete();
    end else if (buffer.size() > 0 && buffer[0] + delay <= cycle && !paused()) begin
      void'(buffer.pop_front());
      tx_credit = 1'b1;
    end
  end

  always @(posedge sample) begin
    if (in_reset) begin
      buffer.delete();
    end else if (tx_valid) begin
      if (buffer.size() >= capacity)
        fail($sformatf("flit received with all %0d buffer places full", capacity));
      buffer.push_back(cycle);
    end
  end

endmodule
