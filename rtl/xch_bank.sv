module xch_bank
  import xch_pkg::*;
#(
  parameter int INDEX = 0,
  /* verilator lint_off UNUSEDPARAM */
  parameter int NUM_BANKS = 8
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  issue_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  issue_t                issue,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LINKS-1:0][FLIT_BITS-1:0] rx_flit,
  input  logic [BEAT_BITS-1:0]  fin_beat,
  output logic [FLIT_BITS-1:0]  read_data
);

  localparam logic [2:0] BANK = 3'(INDEX);

  // requests of the issued entry
  logic read_tx0;
  logic read_tx1;
  logic read_fout_low;
  logic read_fout_high;
  logic write_rx0;
  logic write_rx1;
  logic write_fin_low;
  logic write_fin_high;

  assign read_tx0 = issue_valid & issue.entry.tx0.valid & (issue.entry.tx0.bank == BANK);
  assign read_tx1 = issue_valid & issue.entry.tx1.valid & (issue.entry.tx1.bank == BANK);
  assign read_fout_low = issue_valid & issue.entry.fout.valid & (issue.entry.fout.bank_lo == BANK);
  assign read_fout_high = issue_valid & issue.entry.fout.valid & (issue.entry.fout.bank_hi == BANK);
  assign write_rx0 = issue_valid & issue.entry.rx0.valid & (issue.entry.rx0.bank == BANK);
  assign write_rx1 = issue_valid & issue.entry.rx1.valid & (issue.entry.rx1.bank == BANK);
  assign write_fin_low = issue_valid & issue.entry.fin.valid & (issue.entry.fin.bank_lo == BANK);
  assign write_fin_high = issue_valid & issue.entry.fin.valid & (issue.entry.fin.bank_hi == BANK);

  logic [7:0] requests;
  logic write;
  logic access;

  assign requests = {read_tx0, read_tx1, read_fout_low, read_fout_high, write_rx0, write_rx1, write_fin_low, write_fin_high};
  assign write = write_rx0 | write_rx1 | write_fin_low | write_fin_high;
  assign access = |requests;

  // the checker stops any entry that names this bank twice
  a_one_request : assert property (@(posedge clk) disable iff (rst) $onehot0(requests))
    else $error("bank %0d: more than one access request in one cycle", INDEX);

  // address and write data selection
  logic [7:0] address_next;
  logic [FLIT_BITS-1:0] write_data_next;

  always_comb begin
    address_next = 8'd0;
    if (read_tx0)
      address_next = address_next | issue.entry.tx0.addr;
    if (read_tx1)
      address_next = address_next | issue.entry.tx1.addr;
    if (write_rx0)
      address_next = address_next | issue.entry.rx0.addr;
    if (write_rx1)
      address_next = address_next | issue.entry.rx1.addr;
    if (read_fout_low | read_fout_high)
      address_next = address_next | issue.entry.fout.addr;
    if (write_fin_low | write_fin_high)
      address_next = address_next | issue.entry.fin.addr;
  end

  always_comb begin
    write_data_next = '0;
    for (int link = 0; link < LINKS; link++) begin
      if ((write_rx0 & (issue.entry.rx0.link == 2'(link))) | (write_rx1 & (issue.entry.rx1.link == 2'(link))))
        write_data_next = write_data_next | rx_flit[link];
    end
    if (write_fin_low)
      write_data_next = write_data_next | fin_beat[FLIT_BITS-1:0];
    if (write_fin_high)
      write_data_next = write_data_next | fin_beat[BEAT_BITS-1:FLIT_BITS];
  end

  // control registers, loaded at A-1
  logic enable_q;
  logic write_q;
  logic read_pending_q;
  logic [7:0] address_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_pending_q <= 1'b0;
    end else begin
      enable_q <= access;
      write_q <= write;
      read_pending_q <= enable_q & ~write_q;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address_next;
  end

  // write data register, loaded at A-1
  logic write_clk;
  logic [FLIT_BITS-1:0] write_data_q;

  xch_clock_gate u_write_gate (
    .clk(clk),
    .enable(write),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data_next;
  end

  // macro, accessed at A
  logic [FLIT_BITS-1:0] macro_read;

  xch_sram_bank u_sram (
    .clk(clk),
    .enable(enable_q),
    .write(write_q),
    .address(address_q),
    .write_data(write_data_q),
    .read_data(macro_read)
  );

  // read register, loaded at A+1
  logic read_clk;
  logic [FLIT_BITS-1:0] read_q;

  xch_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending_q),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= macro_read;
  end

  assign read_data = read_q;

endmodule
