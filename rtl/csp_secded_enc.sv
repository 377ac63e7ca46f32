module csp_secded_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // hsiao (72,64) rows, check bit 7 first
  // The columns are the 56 weight-3 bytes in ascending order, then the 8 rotations of 8'h1f.
  localparam logic [511:0] ROWS = {
    64'hf8ff_fff8_0000_0000,
    64'h7cfc_0007_fff0_0000,
    64'h3e83_e007_c00f_fc00,
    64'h1f42_1e04_3c0f_03f0,
    64'h8f21_11c2_2388_e38e,
    64'hc710_8931_1264_9a6d,
    64'he308_44a8_8952_555b,
    64'hf104_2258_44b1_2cb7
  };

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      check[i] = ^(data & ROWS[64*i +: 64]);
    end
  end

endmodule
