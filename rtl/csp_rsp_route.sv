module csp_rsp_route
  import csp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [3:0]           rsp_valid,
  input  logic [3:0][3:0]      rsp_type,
  input  logic [3:0][11:0]     rsp_id,
  input  logic [3:0][1:0]      rsp_state,
  input  logic [3:0]           rsp_fwd,
  input  logic [3:0][1:0]      rsp_status,
  input  logic [3:0][6:0]      rsp_set,
  input  logic [3:0][28:0]     rsp_tag,
  input  logic [3:0][511:0]    rsp_data,
  output logic [3:0]           rsp_ready,

  output logic [3:0]           accept_valid,
  input  logic [3:0]           accept_grant,
  output logic                 host_pending,

  input  logic                 brsp_ready,
  input  logic                 memwr_ready,
  input  logic                 shared_ok,
  input  logic [3:0]           snoop_open,
  input  logic                 fill_busy,
  input  logic                 write_done_busy,

  input  logic                 install_taken,
  input  logic [4:0]           install_id,
  input  logic [1:0]           install_attr,

  output logic                 shared_valid,
  output logic [3:0]           shared_type,
  output logic [11:0]          shared_id,
  output logic [1:0]           shared_state,
  output logic                 shared_fwd,
  output logic [1:0]           shared_status,
  output logic [43:6]          shared_addr,
  output logic [511:0]         shared_data,
  output logic                 shared_owned
);

  localparam logic [1:0] ATTR_M_OWNED = 2'b11;
  localparam logic [1:0] ATTR_S_OWNED = 2'b00;

  logic [3:0] request;
  logic [3:0] grant;
  logic [1:0] last;
  logic [1:0] index;
  logic [1:0] shared_bank;
  logic [31:0] owned_install;
  logic [3:0] owned;
  logic [3:0] snoop_taken;

  // a refused install reports the line's present state, so ownership is kept per entry as the install is granted
  always_ff @(posedge clk) begin
    if (install_taken) begin
      owned_install[install_id] <= install_attr == ATTR_M_OWNED || install_attr == ATTR_S_OWNED;
    end
  end

  assign owned = {owned_install[rsp_id[3][4:0]], owned_install[rsp_id[2][4:0]],
                  owned_install[rsp_id[1][4:0]], owned_install[rsp_id[0][4:0]]};

  // a snoop answer without data is always taken, a forwarded line only when csp_snoop can use it
  assign snoop_taken = ~rsp_fwd | {snoop_open[rsp_id[3][1:0]], snoop_open[rsp_id[2][1:0]],
                                   snoop_open[rsp_id[1][1:0]], snoop_open[rsp_id[0][1:0]]};

  // every consumer of the type must be ready in the same cycle
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      accept_valid[b] = rsp_valid[b] && rsp_type[b] == RSP_STASH_ACCEPT;
      case (rsp_type[b])
        RSP_STASH_ACCEPT:    request[b] = 1'b0;
        RSP_STASH_DECLINE:   request[b] = memwr_ready && shared_ok;
        RSP_SNOOP:           request[b] = snoop_taken[b];
        RSP_ENG_RD_DATA:     request[b] = brsp_ready && !fill_busy;
        RSP_ENG_WR_DONE:     request[b] = brsp_ready && !write_done_busy;
        RSP_MISS,
        RSP_PREFETCH_HIT,
        RSP_INSTALL_DONE,
        RSP_INSTALL_DROPPED: request[b] = brsp_ready;
        RSP_INSTALL_REFUSED: request[b] = brsp_ready && (!owned[b] || memwr_ready);
        default:             request[b] = 1'b1;
      endcase
      request[b] = request[b] && rsp_valid[b];
    end
  end

  // a decline or a forwarded snoop line waits for a turn on the host response channel
  always_comb begin
    host_pending = 1'b0;
    for (int b = 0; b < 4; b++) begin
      host_pending = host_pending || (rsp_valid[b] && (rsp_type[b] == RSP_STASH_DECLINE
                                                       || (rsp_type[b] == RSP_SNOOP && rsp_fwd[b])));
    end
  end

  // round robin over the banks
  always_comb begin
    grant = '0;
    for (int k = 1; k <= 4; k++) begin
      index = last + 2'(k);
      if (request[index] && grant == '0) begin
        grant[index] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (grant != '0) begin
      last <= shared_bank;
    end
  end

  assign rsp_ready = grant | accept_grant;

  // shared response bus
  always_comb begin
    shared_bank = '0;
    shared_type = '0;
    shared_id = '0;
    shared_state = '0;
    shared_fwd = 1'b0;
    shared_status = '0;
    shared_addr = '0;
    shared_data = '0;
    shared_owned = 1'b0;
    for (int b = 0; b < 4; b++) begin
      shared_bank = shared_bank | ({2{grant[b]}} & 2'(b));
      shared_type = shared_type | ({4{grant[b]}} & rsp_type[b]);
      shared_id = shared_id | ({12{grant[b]}} & rsp_id[b]);
      shared_state = shared_state | ({2{grant[b]}} & rsp_state[b]);
      shared_fwd = shared_fwd | (grant[b] & rsp_fwd[b]);
      shared_status = shared_status | ({2{grant[b]}} & rsp_status[b]);
      shared_addr = shared_addr | ({38{grant[b]}} & {rsp_tag[b], rsp_set[b], 2'(b)});
      shared_data = shared_data | ({512{grant[b]}} & rsp_data[b]);
      shared_owned = shared_owned | (grant[b] & owned[b]);
    end
  end

  assign shared_valid = grant != '0;

endmodule
