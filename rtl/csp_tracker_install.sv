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
  logic                     open;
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
  logic [43:6]              held_line;
  logic [43:6]              direct_line;
  logic [4:0]               read_id;
  logic                     read_arrives;
  logic                     eligible;
  logic                     touched;
  logic                     read_held;
  logic                     early_issue;
  logic                     early_sent;
  logic                     early_ready;
  logic [4:0]               early_id;
  logic [4:0]               direct_id;
  logic [ENTRIES-1:0]       direct_pick;
  logic [1:0]               direct_bank;
  logic                     direct_clear;
  logic                     early_wanted;
  logic [4:0]               base_id;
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

  // A read-back for the next install is started while the held one is offered, and its data is taken
  // from the buffer's output in the cycle after the grant, so an install can leave every second cycle.
  // Without the grant the early read is lost and the entry is read back again later, and a fill that
  // arrives as the early data is taken is read back too.
  assign early_ready = early_sent && granted_last;
  assign open = vacant && !early_ready;

  // a fill goes straight in, otherwise a completed entry is read back from the buffer
  assign take_fill = open && fill_load;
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
  // is offered only once its data is loaded, so a grant never meets its own read in flight.
  assign reserve = open && !fill_load && reserve_any;
  assign next_id = take_fill ? fill_id : reserve_id;

  // read-back request
  assign read_held = occupied && !loaded && !drop && !granted_last;
  assign early_issue = ins_valid && !granted_last && !drop && reserve_any;
  assign read_id = read_held ? held_id : reserve_id;
  assign read_request = reserve || (read_held && !read_sent) || early_issue;
  assign read_row = {read_id, !(|(write_origin & (read_held ? held : reserve_pick)))};
  assign read_arrives = read_sent && occupied && !drop;

  // A snoop to the held line's bank may change the install, so the request stays down from the snoop's
  // grant through its match cycle, and then while its effect is pending (blocked). An install granted in
  // that time would sit behind the snoop in the bank and carry the attribute from before it. A stash comes
  // on the same port and may cancel the install, and its match blocks the entry at once, so the request
  // stays down only in its grant cycle. Comparing the bank alone keeps the pins off a long compare.
  assign held_line = entry_addr[held_id];
  assign held_bank = held_line[7:6];
  assign touched = (snp_valid && snp_bank == held_bank) || (match_valid && match_bank == held_bank);
  assign eligible = |(held & want_install & ~blocked);

  // A fill loaded straight in, or an early read-back, is offered at once. A fill's entry wants the install
  // from the next cycle, so only a snoop can hold it back, and the same checks are made against the entry
  // loaded.
  assign direct_id = early_ready ? early_id : fill_id;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      direct_pick[i] = direct_id == 5'(i);
    end
  end

  assign direct_line = entry_addr[direct_id];
  assign direct_bank = direct_line[7:6];
  assign direct_clear = !(|(direct_pick & blocked)) && !(snp_valid && snp_bank == direct_bank)
                        && !(match_valid && match_bank == direct_bank);
  assign early_wanted = |(direct_pick & want_install);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 1'b0;
      loaded <= 1'b0;
      read_sent <= 1'b0;
      ins_valid <= 1'b0;
      granted_last <= 1'b0;
      early_sent <= 1'b0;
    end else begin
      read_sent <= (reserve || (read_held && !read_sent)) && read_granted;
      early_sent <= early_issue && read_granted;
      granted_last <= grant;
      if (take_fill || reserve) begin
        occupied <= 1'b1;
        loaded <= take_fill;
        ins_valid <= take_fill && direct_clear;
      end else if (early_ready) begin
        occupied <= 1'b1;
        loaded <= 1'b1;
        ins_valid <= early_wanted && direct_clear;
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
    end else if (early_ready) begin
      last_reserved <= early_id;
    end
  end

  always_ff @(posedge clk) begin
    early_id <= reserve_id;
  end

  // The port has its own copy of the held id, which drives the wide selects below. The copy loads
  // whenever the register is free, so that synthesis keeps the two apart.
  always_ff @(posedge clk) begin
    if (take_fill || reserve) begin
      ins_id <= next_id;
    end else if (early_ready) begin
      ins_id <= early_id;
    end
  end

  always_ff @(posedge clk) begin
    if (early_ready) begin
      held_id <= early_id;
    end else if (vacant) begin
      held_id <= next_id;
    end
  end

  // The line follows the held id a cycle later, which is before a read-back can be offered. While the
  // register is open the line is the fill's, which a direct fill load needs with its data and a
  // reserved read-back replaces in the next cycle. Selecting on the open register rather than on the
  // fill load keeps the fill's entry lookup off the line select.
  assign base_id = early_ready ? early_id : held_id;
  assign line_id = open ? fill_id : base_id;

  always_ff @(posedge clk) begin
    line <= entry_addr[line_id];
  end

  // The data register also takes the fill's line in every cycle that it is open, like the line register,
  // so neither its select nor its enable waits for the fill's entry lookup.
  always_ff @(posedge clk) begin
    if (open) begin
      ins_data <= fill_data;
    end else if (read_arrives || early_ready) begin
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
