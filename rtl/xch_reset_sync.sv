module xch_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n,
  output logic rst
);

  logic released;
  logic synced;

  // both stages store the inverse of D, so the chain needs no inverter
  DFFASRHQNx1_ASAP7_75t_R u_stage_0 (
    .CLK(clk),
    .D(1'b0),
    .RESETN(1'b1),
    .SETN(reset_n),
    .QN(released)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage_1 (
    .CLK(clk),
    .D(released),
    .RESETN(reset_n),
    .SETN(1'b1),
    .QN(synced)
  );

  assign rst = test_mode ? ~reset_n : synced;

endmodule
