module cre_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // QN is inverted, so the first stage clears (QN high) and the second presets
  // (QN low); two inversions bring a one through in two edges without extra gates
  logic stage_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (stage_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage_qn),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (rst_out_n)
  );

endmodule
