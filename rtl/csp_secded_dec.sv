module csp_secded_dec (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected_data,
  output logic        corrected,
  output logic        uncorrectable
);

  // rows of csp_secded_enc, check bit 7 first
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

  // syndromes of the single-bit errors, the 64 data columns and the 8 check bits
  function automatic logic [255:0] single_errors();
    logic [255:0] single;
    logic [7:0]   column;
    single = '0;
    for (int j = 0; j < 64; j++) begin
      for (int i = 0; i < 8; i++) begin
        column[i] = ROWS[64*i+j];
      end
      single[column] = 1'b1;
    end
    for (int i = 0; i < 8; i++) begin
      single[1 << i] = 1'b1;
    end
    return single;
  endfunction

  localparam logic [255:0] SINGLE = single_errors();

  logic [7:0]  expected;
  logic [7:0]  syndrome;
  logic [63:0] flip;

  csp_secded_enc u_recompute (
    .data  (data),
    .check (expected)
  );

  assign syndrome = expected ^ check;

  // data bit j is wrong when the syndrome equals its column
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      flip[j] = 1'b1;
      for (int i = 0; i < 8; i++) begin
        flip[j] = flip[j] & (syndrome[i] == ROWS[64*i+j]);
      end
    end
  end

  // The status comes from the syndrome alone, which keeps it off the 64 column compares.
  assign corrected_data = data ^ flip;
  assign corrected = SINGLE[syndrome];
  assign uncorrectable = (syndrome != 8'd0) && !SINGLE[syndrome];

endmodule
