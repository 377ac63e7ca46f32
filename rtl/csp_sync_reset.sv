module csp_sync_reset (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first_qn;

  // the cell has only an inverted output, so the first stage clears and the second sets
  DFFASRHQNx1_ASAP7_75t_R u_stage0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_rst_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (async_rst_n),
    .QN     (sync_rst_n)
  );

endmodule
