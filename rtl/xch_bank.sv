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
  /* verilator lint_off UNUSEDSIGNAL */
  input  entry_t                check_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  issue_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  issue_t                issue,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LINKS-1:0][FLIT_BITS-1:0] rx_flit,
  input  logic [BEAT_BITS-1:0]  fin_beat,
  output logic [FLIT_BITS-1:0]  read_data,
  output logic [FLIT_BITS-1:0]  macro_data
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

  // The address and write-data selects are decoded from the entry under check and registered at the issue
  // edge beside the issue record, so that the wide muxes at A-1 have registered selects, with a copy of the
  // data selects for each slice of the flit.
  localparam int SLICES = 8;
  localparam int SLICE_BITS = FLIT_BITS / SLICES;

  logic [SLICES-1:0][LINKS-1:0] rx_select_q;
  logic [SLICES-1:0] fin_low_q;
  logic [SLICES-1:0] fin_high_q;
  logic [7:0] address_issue_q;

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int link = 0; link < LINKS; link++)
        rx_select_q[slice][link] <= (check_entry.rx0.valid & (check_entry.rx0.bank == BANK) & (check_entry.rx0.link == 2'(link))) | (check_entry.rx1.valid & (check_entry.rx1.bank == BANK) & (check_entry.rx1.link == 2'(link)));
      fin_low_q[slice] <= check_entry.fin.valid & (check_entry.fin.bank_lo == BANK);
      fin_high_q[slice] <= check_entry.fin.valid & (check_entry.fin.bank_hi == BANK);
    end
  end

  logic [7:0] address_check;

  always_comb begin
    address_check = 8'd0;
    if (check_entry.tx0.valid && check_entry.tx0.bank == BANK)
      address_check = address_check | check_entry.tx0.addr;
    if (check_entry.tx1.valid && check_entry.tx1.bank == BANK)
      address_check = address_check | check_entry.tx1.addr;
    if (check_entry.rx0.valid && check_entry.rx0.bank == BANK)
      address_check = address_check | check_entry.rx0.addr;
    if (check_entry.rx1.valid && check_entry.rx1.bank == BANK)
      address_check = address_check | check_entry.rx1.addr;
    if (check_entry.fout.valid && (check_entry.fout.bank_lo == BANK || check_entry.fout.bank_hi == BANK))
      address_check = address_check | check_entry.fout.addr;
    if (check_entry.fin.valid && (check_entry.fin.bank_lo == BANK || check_entry.fin.bank_hi == BANK))
      address_check = address_check | check_entry.fin.addr;
  end

  always_ff @(posedge clk) begin
    address_issue_q <= address_check;
  end

  logic [FLIT_BITS-1:0] write_data_next;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      write_data_next[slice*SLICE_BITS +: SLICE_BITS] = ({SLICE_BITS{fin_low_q[slice]}} & fin_beat[slice*SLICE_BITS +: SLICE_BITS]) | ({SLICE_BITS{fin_high_q[slice]}} & fin_beat[FLIT_BITS + slice*SLICE_BITS +: SLICE_BITS]);
      for (int link = 0; link < LINKS; link++)
        write_data_next[slice*SLICE_BITS +: SLICE_BITS] = write_data_next[slice*SLICE_BITS +: SLICE_BITS] | ({SLICE_BITS{rx_select_q[slice][link]}} & rx_flit[link][slice*SLICE_BITS +: SLICE_BITS]);
    end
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
    address_q <= address_issue_q;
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
  assign macro_data = macro_read;

endmodule
