module csp_bank_arb
  import csp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         room,
  input  logic         room_install,

  input  logic         install_valid,
  input  logic [6:0]   install_set,
  input  logic [28:0]  install_tag,
  input  logic [4:0]   install_id,
  input  logic [1:0]   install_attr,
  input  logic [511:0] install_data,
  output logic         install_grant,

  input  logic         ingress_valid,
  input  logic [2:0]   ingress_op,
  input  logic [6:0]   ingress_set,
  input  logic [28:0]  ingress_tag,
  input  logic [11:0]  ingress_id,
  input  logic [1:0]   ingress_attr,
  input  logic [511:0] ingress_data,
  output logic         ingress_grant,

  input  logic         engine_valid,
  input  logic         engine_write,
  input  logic [6:0]   engine_set,
  input  logic [28:0]  engine_tag,
  input  logic [4:0]   engine_id,
  input  logic [511:0] engine_data,
  output logic         engine_grant,

  output logic         req_valid,
  output logic [2:0]   req_op,
  output logic [6:0]   req_set,
  output logic [28:0]  req_tag,
  output logic [11:0]  req_id,
  output logic [1:0]   req_attr,
  output logic [511:0] req_data
);

  logic [2:0] engine_wait;
  logic prefer_engine;
  logic open_for_request;
  logic room_q;
  logic room_install_q;
  logic [1:0] missed;

  // room flags
  // The bank's flags are registered here, beside the ingress, so the grant starts from flops. The
  // bank counts a possible grant for each of the last two cycles with the install flag up. When one
  // of them passed without a grant, the install flag alone leaves room for any request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b0;
      room_install_q <= 1'b0;
      missed <= 2'd0;
    end else begin
      room_q <= room;
      room_install_q <= room_install;
      missed <= {missed[0], room_install_q && !req_valid};
    end
  end

  // installs first, then ingress; the engine waits for an idle ingress cycle
  // An engine request that has lost seven cycles in a row wins the next one, so a run of
  // stashes to one bank cannot starve it. Plain alternation cost the host a stash slot for
  // every engine grant, which the six-credit loop never wins back.
  assign prefer_engine = &engine_wait;
  assign install_grant = install_valid && room_install_q;
  assign open_for_request = (room_q || (room_install_q && missed != 2'd0)) && !install_grant;
  assign engine_grant = open_for_request && engine_valid && (!ingress_valid || prefer_engine);
  assign ingress_grant = open_for_request && ingress_valid && (!engine_valid || !prefer_engine);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_wait <= 3'd0;
    end else if (engine_grant || !engine_valid) begin
      engine_wait <= 3'd0;
    end else if (ingress_grant) begin
      engine_wait <= engine_wait + 3'd1;
    end
  end

  // request port
  assign req_valid = install_grant || ingress_grant || engine_grant;
  assign req_op = ({3{install_grant}} & BK_INSTALL)
                | ({3{ingress_grant}} & ingress_op)
                | ({3{engine_grant}} & (engine_write ? BK_ENG_WR : BK_ENG_RD));
  assign req_set = ({7{install_grant}} & install_set)
                 | ({7{ingress_grant}} & ingress_set)
                 | ({7{engine_grant}} & engine_set);
  assign req_tag = ({29{install_grant}} & install_tag)
                 | ({29{ingress_grant}} & ingress_tag)
                 | ({29{engine_grant}} & engine_tag);
  assign req_id = ({12{install_grant}} & {7'd0, install_id})
                | ({12{ingress_grant}} & ingress_id)
                | ({12{engine_grant}} & {7'd0, engine_id});
  assign req_attr = ({2{install_grant}} & install_attr)
                  | ({2{ingress_grant}} & ingress_attr);
  assign req_data = ({512{install_grant}} & install_data)
                  | ({512{ingress_grant}} & ingress_data)
                  | ({512{engine_grant}} & engine_data);

endmodule
