module xch_tb_fabric_source (
  input  logic         drive,
  input  logic         sample,
  input  int           phase,
  input  int           phase_cycle,
  input  logic         phase_open,
  input  logic         in_reset,
  input  int           source_phase,
  input  int           restarts,
  input  logic         tready,
  output logic [511:0] tdata,
  output logic         tvalid,
  output logic         tlast
);
  import xch_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  logic [127:0] beats [RECORDS];
  logic [127:0] windows [RECORDS];
  string test;

  int position;
  int current;
  int seen_restarts;
  bit holding;
  int stall_start [$];
  int stall_length [$];
  int taken;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    position = 0;
    current = -1;
    seen_restarts = 0;
    holding = 1'b0;
    taken = 0;
    for (int i = 0; i < RECORDS; i++) begin
      beats[i] = {8'hff, 120'h0};
      windows[i] = {8'hff, 120'h0};
    end
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $readmemh(case_file(test, "fin.hex"), beats);
    $readmemh(case_file(test, "windows.hex"), windows);
  end

  // a new stream starts at the first beat of its frame run
  task automatic restart(input int number);
    current = number;
    holding = 1'b0;
    position = 0;
    while (record_phase(beats[position]) != LAST_PHASE && record_phase(beats[position]) != number)
      position++;
    stall_start.delete();
    stall_length.delete();
    for (int i = 0; i < RECORDS; i++) begin
      if (record_phase(windows[i]) == LAST_PHASE)
        break;
      if (record_phase(windows[i]) == number && record_kind(windows[i]) == WINDOW_STALL) begin
        stall_start.push_back(record_cycle(windows[i]));
        stall_length.push_back(int'(record_high(windows[i])));
      end
    end
  endtask

  function automatic bit stalled();
    if (!phase_open || phase != current)
      return 1'b0;
    for (int i = 0; i < stall_start.size(); i++)
      if (phase_cycle >= stall_start[i] && phase_cycle < stall_start[i] + stall_length[i])
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge drive) begin
    if (restarts != seen_restarts) begin
      seen_restarts = restarts;
      restart(source_phase);
    end
    if (in_reset) begin
      holding = 1'b0;
    end else if (!holding && current >= 0 && record_phase(beats[position]) == current && !stalled()) begin
      holding = 1'b1;
    end
    tvalid = holding;
    if (holding) begin
      tdata = {expand(record_high(beats[position])), expand(record_low(beats[position]))};
      tlast = beats[position][112];
    end else begin
      tdata = '0;
      tlast = 1'b0;
    end
  end

  always @(posedge sample) begin
    if (holding && tvalid && tready && !in_reset) begin
      holding = 1'b0;
      position++;
      taken++;
    end
  end

endmodule
