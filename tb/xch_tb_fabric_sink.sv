module xch_tb_fabric_sink (
  input  logic         drive,
  input  logic         sample,
  input  logic         checking,
  input  int           phase,
  input  int           phase_cycle,
  input  logic         phase_open,
  input  logic         in_reset,
  input  int           aborts,
  input  int           closes,
  input  logic [511:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  output logic         tready
);
  import xch_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  logic [127:0] expected [RECORDS];
  logic [127:0] windows [RECORDS];
  string test;

  int position;
  int loaded_phase;
  int seen_aborts;
  int seen_closes;
  int busy_start [$];
  int busy_length [$];
  bit waiting;
  logic [511:0] held_data;
  logic held_last;
  int beats;

  task automatic fail(input string reason);
    $display("BENCH FAIL phase %0d cycle %0d fab_out: %s", phase, phase_cycle, reason);
    $error("fabric-out check failed");
    $finish;
    #1;
  endtask

  initial begin
    tready = 1'b1;
    position = 0;
    loaded_phase = -1;
    seen_aborts = 0;
    seen_closes = 0;
    waiting = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    beats = 0;
    for (int i = 0; i < RECORDS; i++) begin
      expected[i] = {8'hff, 120'h0};
      windows[i] = {8'hff, 120'h0};
    end
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $readmemh(case_file(test, "fout.hex"), expected);
    $readmemh(case_file(test, "windows.hex"), windows);
  end

  task automatic load_phase(input int number);
    busy_start.delete();
    busy_length.delete();
    for (int i = 0; i < RECORDS; i++) begin
      if (record_phase(windows[i]) == LAST_PHASE)
        break;
      if (record_phase(windows[i]) == number && record_kind(windows[i]) == WINDOW_BUSY) begin
        busy_start.push_back(record_cycle(windows[i]));
        busy_length.push_back(int'(record_high(windows[i])));
      end
    end
    loaded_phase = number;
  endtask

  function automatic bit busy();
    if (!phase_open)
      return 1'b0;
    for (int i = 0; i < busy_start.size(); i++)
      if (phase_cycle >= busy_start[i] && phase_cycle < busy_start[i] + busy_length[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // skips what is left of a frame run that a core reset abandoned
  task automatic skip_phase(input int number);
    while (record_phase(expected[position]) == number)
      position++;
  endtask

  always @(posedge drive) begin
    if (phase_open && phase != loaded_phase)
      load_phase(phase);
    if (aborts != seen_aborts) begin
      seen_aborts = aborts;
      skip_phase(phase);
    end
    if (closes != seen_closes) begin
      seen_closes = closes;
      if (record_phase(expected[position]) == phase)
        fail($sformatf("beat %0d of the frame run never arrived", position));
    end
    tready = !busy();
  end

  always @(posedge sample) begin
    if (checking) begin
      if (in_reset) begin
        if (tvalid)
          fail("fab_out_tvalid high during the core reset");
        waiting = 1'b0;
      end else begin
        if (waiting) begin
          if (!tvalid)
            fail("fab_out_tvalid fell before the beat was taken");
          if (tdata != held_data || tlast != held_last)
            fail("fab_out_tdata or fab_out_tlast changed while tready was low");
        end
        if (tvalid && tready)
          take();
        waiting = tvalid && !tready;
        held_data = tdata;
        held_last = tlast;
      end
    end
  end

  task automatic take();
    logic [127:0] r;
    logic [511:0] want;
    r = expected[position];
    if (!phase_open || record_phase(r) != phase)
      fail("beat transferred where none was expected");
    if (record_cycle(r) != phase_cycle)
      fail($sformatf("beat %0d transferred in cycle %0d, expected in cycle %0d", position, phase_cycle,
                     record_cycle(r)));
    want = {expand(record_high(r)), expand(record_low(r))};
    if (tlast != r[112])
      fail($sformatf("beat %0d tlast %0d, expected %0d", position, tlast, r[112]));
    if (tdata != want)
      fail($sformatf("beat %0d data %h, expected %h", position, tdata, want));
    position++;
    beats++;
  endtask

endmodule
