module csp_tracker_first #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic [4:0]       index,
  output logic             any
);

  logic [WIDTH-1:0] lower;
  logic             seen;

  // lower[i] is set when some request below i is set
  always_comb begin
    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      lower[i] = seen;
      seen = seen | request[i];
    end
  end

  assign grant = request & ~lower;
  assign any = |request;

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | ({5{grant[i]}} & 5'(i));
    end
  end

endmodule
