module csp_tracker_match #(
  parameter int ENTRIES = 32
) (
  input  logic [ENTRIES-1:0][43:6] entry_addr,
  input  logic [ENTRIES-1:0]       live,
  input  logic [43:6]              key,
  output logic [ENTRIES-1:0]       hit
);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hit[i] = live[i] && (entry_addr[i] == key);
    end
  end

endmodule
