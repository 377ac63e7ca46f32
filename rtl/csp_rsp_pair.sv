// Kept as a module of its own through synthesis, so that the floorplan finds each pair stage by its
// instance name and places it beside its banks.
(* keep_hierarchy *)
module csp_rsp_pair (
  input  logic [1:0]        granted,
  input  logic [1:0][511:0] rsp_data,
  output logic [511:0]      pair_data
);

  assign pair_data = ({512{granted[0]}} & rsp_data[0]) | ({512{granted[1]}} & rsp_data[1]);

endmodule
