module csp_rst_sync #(
  parameter int REGIONS = 9
) (
  input  logic               clk,
  input  logic               cfg_clk,
  input  logic               scan_mode,
  input  logic               rst_n,
  input  logic               cfg_rst_n,
  output logic [REGIONS-1:0] rst_q_n,
  output logic               cfg_rst_q_n
);

  logic core_sync_n;
  logic cfg_sync_n;
  logic core_release_n;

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
  assign core_release_n = scan_mode ? rst_n : core_sync_n;

  // One register per region and partition, each placed among its own loads, so that the reset tree
  // is never wider than a region. The copies must stay apart in synthesis, hence the keep.
  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    (* keep *)
    always_ff @(posedge clk) begin
      rst_q_n[r] <= core_release_n;
    end
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst_q_n <= scan_mode ? cfg_rst_n : cfg_sync_n;
  end

endmodule
