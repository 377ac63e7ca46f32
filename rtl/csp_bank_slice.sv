module csp_bank_slice (
  input  logic         clk,

  input  logic [255:0] req_data,
  input  logic [7:0]   entry_write,
  input  logic [7:0]   issue_select,
  input  logic         lookup_load,
  input  logic         lookup_port,
  input  logic [1:0]   flip,

  output logic [255:0] macro_wdata,
  output logic [31:0]  check_wdata,
  input  logic [255:0] macro_rdata,
  input  logic [31:0]  check_rdata,

  input  logic         stage_load,
  input  logic         read_line,
  output logic         corrected,
  output logic         uncorrectable,

  input  logic         rsp_take,
  input  logic         room,
  output logic [255:0] rsp_data
);

  logic [255:0] entry_data [8];
  logic [255:0] entry_line;
  logic [255:0] line;
  logic [31:0]  line_check;
  logic [255:0] read_data;
  logic [255:0] result;
  logic [255:0] skid_data;
  logic         from_macro;
  logic [3:0]   word_corrected;
  logic [3:0]   word_uncorrectable;

  // queue lines
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (entry_write[i]) begin
        entry_data[i] <= req_data;
      end
    end
  end

  // lookup line
  // The line is loaded with the tag read, from the port when the queue is bypassed. A response that
  // returns the request line keeps it here, since no read issues while that response waits.
  always_comb begin
    entry_line = '0;
    for (int i = 0; i < 8; i++) begin
      entry_line = entry_line | (entry_data[i] & {256{issue_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_load) begin
      line <= lookup_port ? req_data : entry_line;
    end
  end

  // encode and write
  // The check bits are registered beside the line, and the macros take them a cycle after the
  // lookup while the line is still held, so only the registered bits cross to the check-bit macro.
  for (genvar w = 0; w < 4; w++) begin : g_encode
    csp_secded_enc u_encode (
      .data  (line[64*w +: 64]),
      .check (line_check[8*w +: 8])
    );
  end

  always_ff @(posedge clk) begin
    check_wdata <= line_check;
  end

  assign macro_wdata = line ^ {254'd0, flip};

  // read and correct
  for (genvar w = 0; w < 4; w++) begin : g_decode
    csp_secded_dec u_decode (
      .data           (macro_rdata[64*w +: 64]),
      .check          (check_rdata[8*w +: 8]),
      .corrected_data (read_data[64*w +: 64]),
      .corrected      (word_corrected[w]),
      .uncorrectable  (word_uncorrectable[w])
    );
  end

  // line source
  // Each half keeps its own copy of the select, kept apart in synthesis, since one register for both
  // halves reached them through chains of buffers and missed setup by 570 ps (csp_bank-route-4).
  (* keep *)
  always_ff @(posedge clk) begin
    if (stage_load) begin
      from_macro <= read_line;
    end
  end

  assign corrected = from_macro && (|word_corrected);
  assign uncorrectable = from_macro && (|word_uncorrectable);
  assign result = from_macro ? read_data : line;

  // response and skid registers
  always_ff @(posedge clk) begin
    if (room) begin
      skid_data <= result;
    end
    if (rsp_take) begin
      rsp_data <= room ? result : skid_data;
    end
  end

endmodule
