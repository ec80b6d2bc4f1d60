package xch_tb_pkg;

  localparam int RECORDS = 65536;
  localparam int SCRIPT_LINES = 4096;
  localparam int LAST_PHASE = 255;

  // window kinds in windows.hex
  localparam int WINDOW_STALL = 0;
  localparam int WINDOW_BUSY = 1;
  localparam int WINDOW_PAUSE = 2;
  localparam int WINDOW_DELAY = 8;

  // a 32-bit tag names every flit; the lanes differ so that a lane swap shows
  function automatic logic [255:0] expand(input logic [31:0] tag);
    logic [255:0] flit;
    logic [31:0] turned;
    for (int i = 0; i < 8; i++) begin
      turned = (i == 0) ? tag : ((tag << (4 * i)) | (tag >> (32 - 4 * i)));
      flit[32 * i +: 32] = turned ^ (32'h9e37_79b9 * (i + 1));
    end
    return flit;
  endfunction

  function automatic int record_phase(input logic [127:0] r);
    return int'(r[127:120]);
  endfunction

  function automatic int record_kind(input logic [127:0] r);
    return int'(r[119:112]);
  endfunction

  function automatic int record_cycle(input logic [127:0] r);
    return int'(r[95:64]);
  endfunction

  function automatic logic [31:0] record_high(input logic [127:0] r);
    return r[63:32];
  endfunction

  function automatic logic [31:0] record_low(input logic [127:0] r);
    return r[31:0];
  endfunction

  function automatic string case_file(input string test, input string name);
    return $sformatf("tests/cases/%s/%s", test, name);
  endfunction

endpackage
