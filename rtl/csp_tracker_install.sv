module csp_tracker_install #(
  parameter int ENTRIES = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [ENTRIES-1:0][43:6] entry_addr,
  input  logic [ENTRIES-1:0][1:0]  install_attr,
  input  logic [ENTRIES-1:0]       write_origin,
  input  logic [ENTRIES-1:0]       want_install,
  input  logic [ENTRIES-1:0]       blocked,

  input  logic                     fill_load,
  input  logic [4:0]               fill_id,
  input  logic [511:0]             fill_data,

  output logic                     read_request,
  output logic [5:0]               read_row,
  input  logic                     read_granted,
  input  logic [511:0]             read_data,

  input  logic                     snp_valid,
  input  logic [1:0]               snp_bank,
  input  logic                     match_valid,
  input  logic [1:0]               match_bank,

  output logic                     ins_valid,
  output logic [1:0]               ins_bank,
  output logic [4:0]               ins_id,
  output logic [6:0]               ins_set,
  output logic [28:0]              ins_tag,
  output logic [1:0]               ins_attr,
  output logic [511:0]             ins_data,
  input  logic                     ins_ready,

  output logic [ENTRIES-1:0]       granted
);

  logic                     occupied;
  logic                     loaded;
  logic                     read_sent;
  logic [43:6]              line;
  logic [ENTRIES-1:0]       held;
  logic                     grant;
  logic                     granted_last;
  logic [4:0]               held_id;
  logic                     drop;
  logic                     vacant;
  logic                     take_fill;
  logic [ENTRIES-1:0]       candidates;
  logic [ENTRIES-1:0]       candidates_above;
  logic [ENTRIES-1:0]       reserve_pick;
  logic [ENTRIES-1:0]       reserve_pick_above;
  logic [ENTRIES-1:0]       reserve_pick_any;
  logic [4:0]               reserve_id;
  logic [4:0]               reserve_id_above;
  logic [4:0]               reserve_id_any;
  logic                     reserve_any;
  logic                     reserve_above;
  logic [4:0]               last_reserved;
  logic                     reserve;
  logic [4:0]               next_id;
  logic [1:0]               held_bank;
  logic [4:0]               read_id;
  logic                     read_arrives;
  logic                     eligible;
  logic                     touched;
  logic [ENTRIES-1:0]       fill_pick;
  logic [1:0]               fill_bank;
  logic                     fill_eligible;
  logic [4:0]               line_id;

  always_comb begin
    held = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      held[i] = occupied && (held_id == 5'(i));
    end
  end

  // The grant is registered, and the register is released and its entry told in the next cycle, or when
  // a snoop has cancelled the install. This keeps ins_ready off the line register's enable and the entry
  // array, and costs a fill that arrives in the grant cycle a read-back. No snoop to the granted line
  // can be matched in that cycle, since the bank's arbiter granted the install instead.
  assign grant = ins_valid && ins_ready;
  assign drop = occupied && !(|(held & want_install));
  assign vacant = !occupied || granted_last || drop;

  // a fill goes straight in, otherwise a completed entry is read back from the buffer
  assign take_fill = vacant && fill_load;
  assign candidates = want_install & ~blocked & ~held;

  // read-back in round robin, so a high entry is not starved under load
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      candidates_above[i] = candidates[i] && (5'(i) > last_reserved);
    end
  end

  csp_tracker_first #(
    .WIDTH (ENTRIES)
  ) u_reserve_above (
    .request (candidates_above),
    .grant   (reserve_pick_above),
    .index   (reserve_id_above),
    .any     (reserve_above)
  );

  csp_tracker_first #(
    .WIDTH (ENTRIES)
  ) u_reserve (
    .request (candidates),
    .grant   (reserve_pick_any),
    .index   (reserve_id_any),
    .any     (reserve_any)
  );

  assign reserve_pick = reserve_above ? reserve_pick_above : reserve_pick_any;
  assign reserve_id = reserve_above ? reserve_id_above : reserve_id_any;

  // A read-back waits for a cycle without a grant, which keeps ins_ready off the buffer address. An install
  // is offered only once its data is loaded, so a grant never meets a read in flight.
  assign reserve = vacant && !fill_load && reserve_any;
  assign next_id = take_fill ? fill_id : reserve_id;

  // read-back request
  assign read_id = reserve ? reserve_id : held_id;
  assign read_request = reserve || (occupied && !loaded && !read_sent && !drop && !granted_last);
  assign read_row = {read_id, !(|(write_origin & (reserve ? reserve_pick : held)))};
  assign read_arrives = read_sent && occupied && !drop;

  // A snoop to the held line's bank may change the install, so the request stays down from the snoop's
  // grant through its match cycle, and then while its effect is pending (blocked). An install granted in
  // that time would sit behind the snoop in the bank and carry the attribute from before it. Comparing the
  // bank alone keeps the pins off a long compare.
  assign held_bank = entry_addr[held_id][7:6];
  assign touched = (snp_valid && snp_bank == held_bank) || (match_valid && match_bank == held_bank);
  assign eligible = |(held & want_install & ~blocked);

  // A fill loaded straight in is offered at once. Its entry wants the install from the next cycle, so only
  // a snoop can hold it back, and the same checks are made against the fill's entry.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      fill_pick[i] = fill_id == 5'(i);
    end
  end

  assign fill_bank = entry_addr[fill_id][7:6];
  assign fill_eligible = !(|(fill_pick & blocked)) && !(snp_valid && snp_bank == fill_bank)
                         && !(match_valid && match_bank == fill_bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 1'b0;
      loaded <= 1'b0;
      read_sent <= 1'b0;
      ins_valid <= 1'b0;
      granted_last <= 1'b0;
    end else begin
      read_sent <= read_request && read_granted;
      granted_last <= grant;
      if (take_fill || reserve) begin
        occupied <= 1'b1;
        loaded <= take_fill;
        ins_valid <= take_fill && fill_eligible;
      end else if (granted_last || drop) begin
        occupied <= 1'b0;
        loaded <= 1'b0;
        ins_valid <= 1'b0;
      end else begin
        loaded <= loaded || read_arrives;
        ins_valid <= !grant && (loaded || read_arrives) && eligible && !touched;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_reserved <= '0;
    end else if (reserve) begin
      last_reserved <= reserve_id;
    end
  end

  // The port has its own copy of the held id, which drives the wide selects below. The copy loads
  // whenever the register is free, so that synthesis keeps the two apart.
  always_ff @(posedge clk) begin
    if (take_fill || reserve) begin
      ins_id <= next_id;
    end
  end

  always_ff @(posedge clk) begin
    if (vacant) begin
      held_id <= next_id;
    end
  end

  // The line follows the held id a cycle later, which is before a read-back can be offered. A direct fill
  // load takes the fill's line with its data.
  assign line_id = take_fill ? fill_id : held_id;

  always_ff @(posedge clk) begin
    line <= entry_addr[line_id];
  end

  always_ff @(posedge clk) begin
    if (take_fill) begin
      ins_data <= fill_data;
    end else if (read_arrives) begin
      ins_data <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    ins_attr <= install_attr[line_id];
  end

  assign ins_bank = line[7:6];
  assign ins_set = line[14:8];
  assign ins_tag = line[43:15];
  assign granted = {ENTRIES{granted_last}} & held;

endmodule
