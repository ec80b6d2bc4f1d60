module xch_link_rx
  import xch_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 out_enable,
  input  logic [FLIT_BITS-1:0] rx_flit,
  input  logic [SIDE_BITS-1:0] rx_side,
  input  logic                 rx_valid,
  input  logic                 issue_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  issue_t               issue,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 rx_credit,
  output logic [FLIT_BITS-1:0] flit_q,
  output logic [SIDE_BITS-1:0] side_q,
  output logic                 err_missing,
  output logic                 err_mismatch,
  output logic                 err_unexpected
);

  localparam logic [1:0] THIS_LINK = 2'(LINK);

  // port registers
  logic valid_q;

  always_ff @(posedge clk) begin
    flit_q <= rx_flit;
    side_q <= rx_side;
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= 1'b0;
    else
      valid_q <= rx_valid;
  end

  // the valid port register doubles as the credit return of the flit it holds
  assign rx_credit = valid_q & out_enable;

  // the output may rise with the enable only once the register is clear
  a_clear_when_enabled : assert property (@(posedge clk) $rose(out_enable) |-> !valid_q)
    else $error("receive credit: port register set when the port enable rose");

  // receives of the issued entry on this link
  logic local_receive;
  logic relay_write;
  logic expected;

  assign local_receive = issue_valid & ((issue.entry.rx0.valid & (issue.entry.rx0.link == THIS_LINK)) | (issue.entry.rx1.valid & (issue.entry.rx1.link == THIS_LINK)));
  assign relay_write = issue_valid & ((issue.entry.rw0.valid & (issue.entry.rw0.link == THIS_LINK)) | (issue.entry.rw1.valid & (issue.entry.rw1.link == THIS_LINK)));
  assign expected = local_receive | relay_write;

  // sideband check
  logic [1:0] kind;
  stamp_t stamp;
  logic kind_bad;
  logic stamp_bad;

  assign kind = side_q[15:14];
  assign stamp = side_q[13:5];
  assign kind_bad = (local_receive & (kind != KIND_DIRECT) & (kind != KIND_FORWARDED)) | (relay_write & (kind != KIND_TO_RELAY));
  assign stamp_bad = ~issue.expect_valid | (stamp != issue.expect_stamp);

  always_ff @(posedge clk) begin
    if (rst) begin
      err_missing <= 1'b0;
      err_mismatch <= 1'b0;
      err_unexpected <= 1'b0;
    end else begin
      err_missing <= expected & ~valid_q;
      err_mismatch <= expected & valid_q & (kind_bad | stamp_bad);
      err_unexpected <= valid_q & ~expected;
    end
  end

endmodule
