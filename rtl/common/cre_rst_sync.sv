module cre_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // the kit cell has only a QN output. the first stage is cleared and the second
  // preset, so reset drives rst_out_n low and a one needs two edges to reach it.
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
