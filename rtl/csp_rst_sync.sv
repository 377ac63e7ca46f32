module csp_rst_sync (
  input  logic clk,
  input  logic cfg_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic cfg_rst_n,
  output logic rst_q_n,
  output logic cfg_rst_q_n
);

  logic core_sync_n;
  logic cfg_sync_n;

  csp_sync_reset u_core_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_n)
  );

  csp_sync_reset u_cfg_sync (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .sync_rst_n  (cfg_sync_n)
  );

  // scan mode hands both resets to the test controller
  always_ff @(posedge clk) begin
    rst_q_n <= scan_mode ? rst_n : core_sync_n;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst_q_n <= scan_mode ? cfg_rst_n : cfg_sync_n;
  end

endmodule
