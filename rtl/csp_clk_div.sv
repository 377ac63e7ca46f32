module csp_clk_div (
  input  logic clk,
  input  logic clk_div_phase,
  input  logic scan_mode,
  output logic cfg_clk,
  output logic cfg_phase
);

  // no reset, so that cfg_clk keeps its phase through either reset
  always_ff @(posedge clk) begin
    cfg_phase <= clk_div_phase;
  end

  csp_clk_gate u_gate (
    .clk         (clk),
    .enable      (cfg_phase),
    .test_enable (scan_mode),
    .gated_clk   (cfg_clk)
  );

endmodule
