module xch_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic reset_n,
  output logic rst
);

  logic held_n;
  logic scan_in;
  logic captured;
  logic released;
  logic synced;

  // Test mode holds the set and reset off, so that they can't disturb the
  // shift. The output bypasses both stages in test mode.
  OR2x2_ASAP7_75t_R u_hold (
    .A(reset_n),
    .B(test_mode),
    .Y(held_n)
  );

  // The kit has no scan flop with an asynchronous set or reset, so stage 0
  // takes the chain through a gate on D, which gives the old constant 0 while
  // scan_en is low. scan_in is tied low here and joined to the chain when the
  // chains are stitched. Stage 1 follows stage 0 in the same chain.
  assign scan_in = 1'b0;

  AND2x2_ASAP7_75t_R u_scan_gate (
    .A(scan_en),
    .B(scan_in),
    .Y(captured)
  );

  // both stages store the inverse of D, so the chain needs no inverter
  DFFASRHQNx1_ASAP7_75t_R u_stage_0 (
    .CLK(clk),
    .D(captured),
    .RESETN(1'b1),
    .SETN(held_n),
    .QN(released)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage_1 (
    .CLK(clk),
    .D(released),
    .RESETN(held_n),
    .SETN(1'b1),
    .QN(synced)
  );

  // The bypass is built from cells, so that synthesis adds no term that
  // joins the raw reset to the synchronized one outside test mode.
  logic reset;
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_reset_invert (
    .A(reset_n),
    .Y(reset)
  );

  INVx1_ASAP7_75t_R u_test_invert (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(reset),
    .B1(test_mode_n),
    .B2(synced),
    .Y(rst)
  );

endmodule
