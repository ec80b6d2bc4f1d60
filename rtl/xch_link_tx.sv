module xch_link_tx
  import xch_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 out_enable,
  input  logic                 tx_credit,
  input  logic [7:0]           config_credit,
  input  logic [7:0]           reset_credit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  entry_t               check_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 issue_now,
  input  logic                 load_valid,
  input  logic [FLIT_BITS-1:0] load_flit,
  input  logic [SIDE_BITS-1:0] load_side,
  output logic [FLIT_BITS-1:0] tx_flit,
  output logic [SIDE_BITS-1:0] tx_side,
  output logic                 tx_valid,
  output logic                 credit_available,
  output logic                 credit_full
);

  localparam logic [1:0] THIS_LINK = 2'(LINK);

  // port registers, loaded at A+2
  logic valid_q;

  always_ff @(posedge clk) begin
    tx_flit <= load_flit;
    tx_side <= load_side;
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= 1'b0;
    else
      valid_q <= load_valid;
  end

  assign tx_valid = valid_q & out_enable;

  // the output may rise with the enable only once the register is clear
  a_clear_when_enabled : assert property (@(posedge clk) $rose(out_enable) |-> !valid_q)
    else $error("transmit valid: port register set when the port enable rose");

  // transmits of the entry under check on this link
  logic transmit;

  assign transmit = (check_entry.tx0.valid & (check_entry.tx0.link == THIS_LINK)) | (check_entry.tx1.valid & (check_entry.tx1.link == THIS_LINK)) | (check_entry.rr0.valid & (check_entry.rr0.link == THIS_LINK)) | (check_entry.rr1.valid & (check_entry.rr1.link == THIS_LINK));

  // credit counter
  // A returned credit counts from the edge that takes it into credit_q, so the
  // count is counter plus credit_q and no adder sits between pin and register.
  // The credit of a transmit is subtracted one cycle after its issue, and the
  // flag for the checker is formed before the edge with and without a transmit,
  // so that issue drives two registers here.
  logic credit_q;
  logic used_q;
  logic available_q;
  logic [7:0] counter_q;
  logic [7:0] counter;
  logic [7:0] count;
  logic used;

  assign used = issue_now & transmit;
  assign counter = counter_q - 8'(used_q);
  assign count = counter + 8'(credit_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= 1'b0;
      used_q <= 1'b0;
      counter_q <= reset_credit;
      available_q <= reset_credit != 8'd0;
    end else begin
      credit_q <= tx_credit;
      used_q <= used;
      counter_q <= count;
      available_q <= (used ? count != 8'd1 : count != 8'd0) | tx_credit;
    end
  end

  assign credit_available = available_q;
  assign credit_full = count == config_credit;

  a_transmit_with_credit : assert property (@(posedge clk) disable iff (rst) issue_now & transmit |-> credit_available)
    else $error("link %0d: transmit issued without credit", LINK);

endmodule
