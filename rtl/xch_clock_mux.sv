module xch_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic power_on_n,
  input  logic select,
  output logic clk_out
);

  logic test_mode_n;
  logic select_n;

  logic reset_a_stage;
  logic reset_a_n;
  logic request_a_n;
  logic request_a_first;
  logic request_a_synced_n;
  logic enable_a_q;
  logic enable_a;

  logic reset_b_stage;
  logic reset_b_n;
  logic request_b_n;
  logic request_b_first;
  logic request_b_synced_n;
  logic enable_b_q;
  logic enable_b;

  // static inversions
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  INVx1_ASAP7_75t_R u_select_inv (
    .A(select),
    .Y(select_n)
  );

  // clk_a side reset
  DFFASRHQNx1_ASAP7_75t_R u_reset_a_0 (
    .CLK(clk_a),
    .D(1'b1),
    .RESETN(power_on_n),
    .SETN(1'b1),
    .QN(reset_a_stage)
  );

  DFFASRHQNx1_ASAP7_75t_R u_reset_a_1 (
    .CLK(clk_a),
    .D(reset_a_stage),
    .RESETN(1'b1),
    .SETN(power_on_n),
    .QN(reset_a_n)
  );

  // clk_a side select and enable
  OR2x2_ASAP7_75t_R u_request_a (
    .A(select),
    .B(enable_b),
    .Y(request_a_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sync_a_0 (
    .CLK(clk_a),
    .D(request_a_n),
    .RESETN(1'b1),
    .SETN(reset_a_n),
    .QN(request_a_first)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sync_a_1 (
    .CLK(clk_a),
    .D(request_a_first),
    .RESETN(reset_a_n),
    .SETN(1'b1),
    .QN(request_a_synced_n)
  );

  DFFLQNx1_ASAP7_75t_R u_enable_a (
    .CLK(clk_a),
    .D(request_a_synced_n),
    .QN(enable_a_q)
  );

  // the enable flop has no reset and takes the held request at the next falling
  // edge, so a power-on stops the clock after a whole high phase
  AND2x2_ASAP7_75t_R u_gate_a (
    .A(enable_a_q),
    .B(test_mode_n),
    .Y(enable_a)
  );

  // clk_b side reset
  DFFASRHQNx1_ASAP7_75t_R u_reset_b_0 (
    .CLK(clk_b),
    .D(1'b1),
    .RESETN(power_on_n),
    .SETN(1'b1),
    .QN(reset_b_stage)
  );

  DFFASRHQNx1_ASAP7_75t_R u_reset_b_1 (
    .CLK(clk_b),
    .D(reset_b_stage),
    .RESETN(1'b1),
    .SETN(power_on_n),
    .QN(reset_b_n)
  );

  // clk_b side select and enable
  OR2x2_ASAP7_75t_R u_request_b (
    .A(select_n),
    .B(enable_a),
    .Y(request_b_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sync_b_0 (
    .CLK(clk_b),
    .D(request_b_n),
    .RESETN(1'b1),
    .SETN(reset_b_n),
    .QN(request_b_first)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sync_b_1 (
    .CLK(clk_b),
    .D(request_b_first),
    .RESETN(reset_b_n),
    .SETN(1'b1),
    .QN(request_b_synced_n)
  );

  DFFLQNx1_ASAP7_75t_R u_enable_b (
    .CLK(clk_b),
    .D(request_b_synced_n),
    .QN(enable_b_q)
  );

  AND2x2_ASAP7_75t_R u_gate_b (
    .A(enable_b_q),
    .B(test_mode_n),
    .Y(enable_b)
  );

  // The output stage is SLVT: it is the first stage of the clk_core tree, and
  // the faster cell takes 22 ps off the insertion delay.
  AO222x2_ASAP7_75t_SL u_out (
    .A1(clk_a),
    .A2(enable_a),
    .B1(clk_b),
    .B2(enable_b),
    .C1(clk_scan),
    .C2(test_mode),
    .Y(clk_out)
  );

endmodule
