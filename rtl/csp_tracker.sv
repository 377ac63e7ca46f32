module csp_tracker
  import csp_pkg::*;
#(
  parameter int TRK_ENTRIES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  output logic         eng_alloc_avail,
  output logic [4:0]   eng_alloc_id,
  input  logic         eng_alloc_valid,
  input  logic [43:6]  eng_alloc_addr,
  input  logic         eng_alloc_write,
  input  logic [7:0]   eng_alloc_tag,

  output logic         pf_alloc_avail,
  output logic [4:0]   pf_alloc_id,
  input  logic         pf_alloc_valid,
  input  logic [43:6]  pf_alloc_addr,

  input  logic [43:6]  eng_match_addr,
  output logic         eng_match_hit,

  input  logic         snp_valid,
  input  logic [43:6]  snp_addr,
  input  logic [1:0]   snp_slot,
  input  logic [2:0]   snp_op,
  output logic         snp_res_valid,
  output logic [1:0]   snp_res_slot,
  output logic [1:0]   snp_res_kind,
  output logic [1:0]   snp_res_state,
  output logic         snp_res_fwd,
  output logic         snp_data_valid,
  output logic [1:0]   snp_data_slot,
  output logic [511:0] snp_data,

  input  logic         brsp_valid,
  input  logic [3:0]   brsp_type,
  input  logic [4:0]   brsp_id,
  input  logic [1:0]   brsp_state,
  input  logic [511:0] brsp_data,
  output logic         brsp_ready,

  output logic         up_valid,
  output logic [1:0]   up_opcode,
  output logic [43:6]  up_addr,
  output logic [4:0]   up_cqid,
  input  logic         up_ready,

  input  logic         go_valid,
  input  logic [1:0]   go_state,
  input  logic [4:0]   go_cqid,

  input  logic         fill_valid,
  input  logic [4:0]   fill_cqid,
  input  logic [511:0] fill_data,

  output logic         eng_fill_valid,
  output logic [7:0]   eng_fill_tag,
  output logic [511:0] eng_fill_data,

  output logic         ins_valid,
  output logic [1:0]   ins_bank,
  output logic [4:0]   ins_id,
  output logic [6:0]   ins_set,
  output logic [28:0]  ins_tag,
  output logic [1:0]   ins_attr,
  output logic [511:0] ins_data_south,
  input  logic         ins_ready,

  input  logic         memwr_done_valid,
  input  logic [4:0]   memwr_done_id,

  output logic         eng_wr_done_valid,
  output logic [7:0]   eng_wr_done_tag,

  output logic [5:0]   live_count,
  output logic         proto_err
);

  localparam int N = TRK_ENTRIES;

  logic [N-1:0][43:6] entry_addr;
  logic [N-1:0][7:0]  entry_tag;
  logic [N-1:0][1:0]  install_attr;
  logic [N-1:0]       no_install;
  logic [N-1:0]       memory_write;
  logic [N-1:0]       live;
  logic [N-1:0]       lookup;
  logic [N-1:0]       need_upgrade;
  logic [N-1:0]       write_origin;
  logic [N-1:0]       read_origin;
  logic [N-1:0]       prefetch_origin;
  logic [N-1:0]       check_wait;
  logic [N-1:0]       check_result;
  logic               check_hit;
  logic [N-1:0]       pending;
  logic [N-1:0]       have_go;
  logic [N-1:0]       have_data;
  logic [N-1:0]       ready;
  logic [N-1:0]       wait_class;
  logic [N-1:0]       want_install;
  logic [N-1:0]       install_out;
  logic [N-1:0]       report_wr;
  logic [N-1:0][7:0]  report_entry_tag;
  logic [N-1:0]       state_s;
  logic [N-1:0]       state_e;
  logic [N-1:0]       state_m;

  logic [N-1:0]       eng_offered;
  logic [N-1:0]       pf_offered;
  logic [N-1:0]       alloc_eng;
  logic [N-1:0]       alloc_pf;
  logic [N-1:0]       brsp_event;
  logic [N-1:0]       go_event;
  logic [N-1:0]       fill_event;
  logic [N-1:0]       memwr_event;
  logic [N-1:0]       hold_event;
  logic [N-1:0]       upgrade_taken;
  logic [N-1:0]       install_granted;
  logic [N-1:0]       snoop_effect;
  logic [N-1:0]       stash_hit;
  logic [2:0]         snoop_op;
  logic [N-1:0]       wr_reported;
  logic [N-1:0]       waited;
  logic [N-1:0]       read_pending;

  logic               unused_inputs;

  assign scan_out = '0;
  assign unused_inputs = ^{scan_en, scan_mode, scan_in, brsp_state};

  // The reset is registered once more here, because its pin has the same budget as any other port and
  // fans out to every control register. It stays low long enough for that extra cycle.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Bank responses, fills and memory write responses are registered before use, so no lookup by their
  // entry id starts from a pin.
  logic       brsp_in_valid;
  logic [3:0] brsp_in_type;
  logic [4:0] brsp_in_id;
  logic       fill_in_valid;
  logic [4:0] fill_in_cqid;
  logic [511:0] fill_in_data;
  logic       memwr_in_valid;
  logic [4:0] memwr_in_id;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      brsp_in_valid <= 1'b0;
      fill_in_valid <= 1'b0;
      memwr_in_valid <= 1'b0;
    end else begin
      brsp_in_valid <= brsp_valid && brsp_ready;
      fill_in_valid <= fill_valid;
      memwr_in_valid <= memwr_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    brsp_in_type <= brsp_type;
    brsp_in_id <= brsp_id;
    fill_in_cqid <= fill_cqid;
    fill_in_data <= fill_data;
    memwr_in_id <= memwr_done_id;
  end

  // match inputs
  // Snoops, stashes and the engine's address are compared a cycle after they arrive, so the compares
  // start from flops and see every allocation made up to the cycle of arrival. A stash comes on the
  // snoop port with its own op, since the ingress grants one request per cycle.
  logic        snoop_request;
  logic        stash_request;
  logic        snoop_in_valid;
  logic        stash_in_valid;
  logic [43:6] snoop_in_addr;
  logic [1:0]  snoop_in_slot;
  logic [2:0]  snoop_in_op;
  logic [43:6] eng_match_in_addr;

  assign stash_request = snp_valid && snp_op == H2D_STASH;
  assign snoop_request = snp_valid && !stash_request;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      snoop_in_valid <= 1'b0;
      stash_in_valid <= 1'b0;
    end else begin
      snoop_in_valid <= snoop_request;
      stash_in_valid <= stash_request;
    end
  end

  logic [43:6] check_key;
  logic [43:6] check_in_addr;
  logic [43:6] match_key;

  always_ff @(posedge clk) begin
    snoop_in_addr <= snp_addr;
    check_in_addr <= check_key;
    snoop_in_slot <= snp_slot;
    snoop_in_op <= snp_op;
    eng_match_in_addr <= eng_match_addr;
  end

  // event decode
  logic eng_take;
  logic pf_take;

  assign eng_take = eng_alloc_valid && eng_alloc_avail;
  assign pf_take = pf_alloc_valid && pf_alloc_avail;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      alloc_eng[i] = eng_take && eng_offered[i];
      alloc_pf[i] = pf_take && pf_offered[i];
      brsp_event[i] = brsp_in_valid && (brsp_in_id == 5'(i));
      go_event[i] = go_valid && (go_cqid == 5'(i));
      fill_event[i] = fill_in_valid && (fill_in_cqid == 5'(i));
      memwr_event[i] = memwr_in_valid && (memwr_in_id == 5'(i));
      state_s[i] = !no_install[i] && install_attr[i] < 2'b10;
      state_e[i] = !no_install[i] && install_attr[i] == 2'b10;
      state_m[i] = !no_install[i] && install_attr[i] == 2'b11;
    end
  end

  // entry array
  for (genvar i = 0; i < N; i++) begin : g_entry
    csp_tracker_entry u_entry (
      .clk             (clk),
      .rst_n           (local_rst_n),
      .offered         (eng_offered[i] || pf_offered[i]),
      .take            (alloc_eng[i] || alloc_pf[i]),
      .alloc_addr      (eng_offered[i] ? eng_alloc_addr : pf_alloc_addr),
      .alloc_write     (eng_offered[i] && eng_alloc_write),
      .alloc_prefetch  (!eng_offered[i]),
      .alloc_tag       (eng_alloc_tag),
      .brsp            (brsp_event[i]),
      .brsp_type       (brsp_in_type),
      .upgrade_taken   (upgrade_taken[i]),
      .go              (go_event[i]),
      .go_state        (go_state),
      .fill            (fill_event[i]),
      .slot0_written   (hold_event[i]),
      .install_granted (install_granted[i]),
      .snoop_effect    (snoop_effect[i]),
      .snoop_op        (snoop_op),
      .stash_hit       (stash_hit[i]),
      .memwr_done      (memwr_event[i]),
      .wr_reported     (wr_reported[i]),
      .waited          (waited[i]),
      .read_pending    (read_pending[i]),
      .check_result    (check_result[i]),
      .check_hit       (check_hit),
      .addr            (entry_addr[i]),
      .tag             (entry_tag[i]),
      .live            (live[i]),
      .lookup          (lookup[i]),
      .need_upgrade    (need_upgrade[i]),
      .write_origin    (write_origin[i]),
      .read_origin     (read_origin[i]),
      .prefetch_origin (prefetch_origin[i]),
      .check_wait      (check_wait[i]),
      .pending         (pending[i]),
      .have_go         (have_go[i]),
      .have_data       (have_data[i]),
      .ready           (ready[i]),
      .wait_class      (wait_class[i]),
      .memory_write    (memory_write[i]),
      .install_attr    (install_attr[i]),
      .no_install      (no_install[i]),
      .want_install    (want_install[i]),
      .install_out     (install_out[i]),
      .report_wr       (report_wr[i]),
      .report_tag      (report_entry_tag[i])
    );
  end

  // allocation offers
  // Offers are picked among free entries other than the two on offer, so a take only steers the id registers.
  // The engine gets the last free entry, and takes it over from the prefetch offer if it has to.
  logic [N-1:0] offer_free;
  logic [N-1:0] offer_free_reversed;
  logic [N-1:0] unused_low_grant;
  logic [N-1:0] unused_high_grant;
  logic [4:0]   offer_low;
  logic [4:0]   offer_high_reversed;
  logic [4:0]   offer_high;
  logic         offer_any;
  logic         unused_offer_any_reversed;
  logic         offer_two;
  logic         eng_refill;
  logic         pf_refill;
  logic         takeover;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      eng_offered[i] = eng_alloc_avail && (eng_alloc_id == 5'(i));
      pf_offered[i] = pf_alloc_avail && (pf_alloc_id == 5'(i));
    end
  end

  assign offer_free = ~live & ~eng_offered & ~pf_offered;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      offer_free_reversed[i] = offer_free[N-1-i];
    end
  end

  csp_tracker_first #(
    .WIDTH (N)
  ) u_offer_low (
    .request (offer_free),
    .grant   (unused_low_grant),
    .index   (offer_low),
    .any     (offer_any)
  );

  csp_tracker_first #(
    .WIDTH (N)
  ) u_offer_high (
    .request (offer_free_reversed),
    .grant   (unused_high_grant),
    .index   (offer_high_reversed),
    .any     (unused_offer_any_reversed)
  );

  assign offer_high = 5'(N - 1) - offer_high_reversed;
  assign offer_two = offer_high != offer_low;
  assign eng_refill = eng_take || !eng_alloc_avail;
  assign pf_refill = pf_take || !pf_alloc_avail;
  assign takeover = eng_refill && !offer_any && pf_alloc_avail && !pf_take;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      eng_alloc_avail <= 1'b0;
      pf_alloc_avail <= 1'b0;
    end else begin
      if (eng_refill) begin
        eng_alloc_avail <= offer_any || takeover;
      end
      if (takeover) begin
        pf_alloc_avail <= 1'b0;
      end else if (pf_refill) begin
        pf_alloc_avail <= offer_any && (offer_two || !eng_refill);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (eng_refill) begin
      eng_alloc_id <= offer_any ? offer_low : pf_alloc_id;
    end
    if (pf_refill) begin
      pf_alloc_id <= offer_high;
    end
  end

  // engine request match
  logic [N-1:0] eng_hit;

  csp_tracker_match #(
    .ENTRIES (N)
  ) u_eng_match (
    .entry_addr (entry_addr),
    .live       (live),
    .key        (eng_match_in_addr),
    .hit        (eng_hit)
  );

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      eng_match_hit <= 1'b0;
    end else begin
      eng_match_hit <= |eng_hit;
    end
  end

  // snoop match
  logic [N-1:0] snp_hit;
  logic         forward_valid;
  logic [1:0]   forward_slot;
  logic [N-1:0] forward_entries;
  logic         forward_taken;

  csp_tracker_match #(
    .ENTRIES (N)
  ) u_snp_match (
    .entry_addr (entry_addr),
    .live       (live),
    .key        (match_key),
    .hit        (snp_hit)
  );

  csp_tracker_snoop #(
    .ENTRIES (N)
  ) u_snoop (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .snp_valid       (snoop_in_valid),
    .snp_slot        (snoop_in_slot),
    .snp_op          (snoop_in_op),
    .hit             (snp_hit),
    .wait_class      (wait_class),
    .ready           (ready),
    .state_s         (state_s),
    .state_e         (state_e),
    .state_m         (state_m),
    .waited          (waited),
    .read_pending    (read_pending),
    .effect          (snoop_effect),
    .effect_op       (snoop_op),
    .snp_res_valid   (snp_res_valid),
    .snp_res_slot    (snp_res_slot),
    .snp_res_kind    (snp_res_kind),
    .snp_res_state   (snp_res_state),
    .snp_res_fwd     (snp_res_fwd),
    .forward_valid   (forward_valid),
    .forward_slot    (forward_slot),
    .forward_entries (forward_entries),
    .forward_taken   (forward_taken)
  );

  // stash match
  // A stash can carry a newer line than a pending entry of its line, which then installs less or nothing
  // (csp_tracker_entry). It is compared at its grant, like a snoop, so an install is held back from its
  // bank in the grant cycle (csp_tracker_install), and a later engine request of the line enters the
  // bank behind the stash. An engine write's entry counts only once its GO is in, since no GO of the
  // line is sent while the stash waits. An entry that wants its install has its GO, so every hit blocks it.
  logic [N-1:0] stash_open;
  logic [N-1:0] stash_match;

  assign stash_open = pending & (~write_origin | have_go);

  csp_tracker_match #(
    .ENTRIES (N)
  ) u_stash_match (
    .entry_addr (entry_addr),
    .live       (stash_open),
    .key        (snoop_in_addr),
    .hit        (stash_match)
  );

  assign stash_hit = {N{stash_in_valid}} & stash_match;

  // prefetch match
  // A prefetch miss is compared with every other live entry before its upgrade, and a match frees it. The
  // compare borrows the snoop match in a cycle without a snoop: the prefetch's line is registered beside
  // the snoop's address and the registered snoop valid picks the key. A prefetch that lost its cycle to a
  // snoop goes first.
  logic         check_event;
  logic [N-1:0] retry_candidates;
  logic [N-1:0] retry_pick;
  logic [4:0]   unused_retry_id;
  logic         retry_any;
  logic [N-1:0] check_select;
  logic         check_valid;
  logic [N-1:0] check_entry;

  assign check_event = brsp_in_valid && (brsp_in_type == RSP_MISS) && (|(brsp_event & prefetch_origin));
  assign retry_candidates = check_wait & ~({N{check_valid}} & check_entry);

  csp_tracker_first #(
    .WIDTH (N)
  ) u_retry (
    .request (retry_candidates),
    .grant   (retry_pick),
    .index   (unused_retry_id),
    .any     (retry_any)
  );

  assign check_select = retry_any ? retry_pick : brsp_event;

  always_comb begin
    check_key = '0;
    for (int i = 0; i < N; i++) begin
      check_key = check_key | ({38{check_select[i]}} & entry_addr[i]);
    end
  end

  assign match_key = snoop_in_valid ? snoop_in_addr : check_in_addr;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      check_valid <= 1'b0;
      check_result <= '0;
    end else begin
      check_valid <= !snoop_request && (retry_any || check_event);
      check_result <= {N{check_valid}} & check_entry;
    end
  end

  always_ff @(posedge clk) begin
    check_entry <= check_select;
    check_hit <= |(snp_hit & ~check_entry);
  end

  // upgrade issue
  logic [N-1:0] upgrade_pick;
  logic [4:0]   upgrade_id;
  logic         upgrade_any;
  logic         upgrade_load;

  csp_tracker_first #(
    .WIDTH (N)
  ) u_upgrade (
    .request (need_upgrade),
    .grant   (upgrade_pick),
    .index   (upgrade_id),
    .any     (upgrade_any)
  );

  // An entry hands its upgrade over whenever the spare register is empty, so up_ready moves only the
  // output register. The new upgrade goes straight out when the output register is moving and the spare
  // is empty, and waits in the spare otherwise.
  logic         spare_valid;
  logic [1:0]   spare_opcode;
  logic [43:6]  spare_addr;
  logic [4:0]   spare_cqid;
  logic         up_move;
  logic [1:0]   upgrade_opcode;
  logic [43:6]  upgrade_addr;

  // An engine miss is handed over from the registered bank response when no entry waits with its
  // upgrade, and its entry goes straight to waiting for the GO. Its line is the prefetch match key, which
  // the response selects while no prefetch retries.
  logic         direct_miss;
  logic         direct_load;
  logic [1:0]   direct_opcode;
  logic         direct_select;

  assign direct_miss = brsp_in_valid && (brsp_in_type == RSP_MISS) && !(|(brsp_event & prefetch_origin));
  assign direct_load = direct_miss && !upgrade_any && !spare_valid && !retry_any;
  assign direct_opcode = (|(brsp_event & write_origin)) ? D2H_OWN_NO_DATA : D2H_RD_SHARED;
  assign direct_select = spare_valid || !upgrade_any;

  assign upgrade_load = upgrade_any && !spare_valid;
  assign upgrade_taken = ({N{upgrade_load}} & upgrade_pick) | ({N{direct_load}} & brsp_event);
  assign upgrade_opcode = (|(upgrade_pick & write_origin)) ? D2H_OWN_NO_DATA : D2H_RD_SHARED;
  assign upgrade_addr = entry_addr[upgrade_id];
  assign up_move = !up_valid || up_ready;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      up_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (up_move) begin
        up_valid <= spare_valid || upgrade_load || direct_load;
        spare_valid <= 1'b0;
      end else if (upgrade_load || direct_load) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (upgrade_load) begin
      spare_cqid <= upgrade_id;
      spare_addr <= upgrade_addr;
      spare_opcode <= upgrade_opcode;
    end else if (direct_load) begin
      spare_cqid <= brsp_in_id;
      spare_addr <= check_key;
      spare_opcode <= direct_opcode;
    end
  end

  // The picked upgrade arrives last, so it passes a single select.
  always_ff @(posedge clk) begin
    if (up_move) begin
      if (direct_select) begin
        up_cqid <= spare_valid ? spare_cqid : brsp_in_id;
        up_addr <= spare_valid ? spare_addr : check_key;
        up_opcode <= spare_valid ? spare_opcode : direct_opcode;
      end else begin
        up_cqid <= upgrade_id;
        up_addr <= upgrade_addr;
        up_opcode <= upgrade_opcode;
      end
    end
  end

  // engine write data waits here for the buffer port
  logic         hold_valid;
  logic         hold_arrive;
  logic         hold_pending;
  logic [4:0]   hold_id;
  logic [4:0]   hold_row_id;
  logic [511:0] hold_data;
  logic         hold_write;

  // A line that may belong to an engine write's miss is taken from the pins whenever the register is open,
  // and written to slot 0 in the next cycle unless a fill has the port, in which case it waits here. The
  // router refuses the tracker in the cycle after a miss only when a fill reaches the pins with it, so a
  // second line may follow a miss at once. The port closes for a cycle only when the line is held in it,
  // that is when a fill reaches the pins as the line is taken, or while a held line meets a fill. A
  // read's miss writes slot 0 of its own entry, which no read uses. Looking up the missing entry's origin
  // by brsp_id would not fit behind the pin.
  logic         write_lookup;
  logic         write_miss;
  logic         hold_open;
  logic         hold_next;

  always_ff @(posedge clk) begin
    write_lookup <= |(write_origin & lookup);
  end

  assign write_miss = brsp_valid && brsp_ready && (brsp_type == RSP_MISS) && write_lookup;
  assign hold_pending = hold_valid || hold_arrive;
  assign hold_write = hold_pending && !fill_in_valid;
  assign hold_open = !hold_pending || hold_write;
  assign hold_row_id = hold_valid ? hold_id : brsp_in_id;
  assign hold_next = write_miss || (hold_pending && fill_in_valid);
  assign hold_event = {N{hold_write}} & (N'(1) << hold_row_id);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      hold_valid <= 1'b0;
      hold_arrive <= 1'b0;
      brsp_ready <= 1'b0;
    end else begin
      hold_valid <= hold_pending && fill_in_valid;
      hold_arrive <= write_miss;
      brsp_ready <= !(hold_next && fill_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_valid) begin
      hold_id <= brsp_in_id;
    end
    if (hold_open) begin
      hold_data <= brsp_data;
    end
  end

  // fills: registered, then written to the buffer, loaded into the install register and sent to the engine
  logic [31:0]  engine_waits;
  logic [N-1:0] fill_arrival;
  logic [7:0]   fill_tag;
  logic [N-1:0] fill_install_ok;
  logic         fill_load;

  always_comb begin
    engine_waits = '0;
    fill_tag = '0;
    for (int i = 0; i < N; i++) begin
      engine_waits[i] = read_origin[i] && pending[i] && !have_data[i];
      fill_arrival[i] = fill_in_cqid == 5'(i);
      fill_tag = fill_tag | ({8{fill_arrival[i]}} & entry_tag[i]);
    end
  end
  assign fill_install_ok = pending & ~write_origin & ~have_data & have_go & ~no_install & ~install_out;
  assign fill_load = |(fill_event & fill_install_ok);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      eng_fill_valid <= 1'b0;
    end else begin
      eng_fill_valid <= fill_in_valid && engine_waits[fill_in_cqid];
    end
  end

  // data registers load every cycle and count only with their valid
  always_ff @(posedge clk) begin
    eng_fill_tag <= fill_tag;
    eng_fill_data <= fill_in_data;
  end

  // install register
  logic         install_read_request;
  logic [5:0]   install_read_row;
  logic         install_read_granted;
  logic [511:0] buffer_rdata;

  csp_tracker_install #(
    .ENTRIES (N)
  ) u_install (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .entry_addr   (entry_addr),
    .install_attr (install_attr),
    .write_origin (write_origin),
    .want_install (want_install),
    .blocked      (waited | snoop_effect | stash_hit),
    .fill_load    (fill_load),
    .fill_id      (fill_in_cqid),
    .fill_data    (fill_in_data),
    .read_request (install_read_request),
    .read_row     (install_read_row),
    .read_granted (install_read_granted),
    .read_data    (buffer_rdata),
    .snp_valid    (snp_valid),
    .snp_bank     (snp_addr[7:6]),
    .match_valid  (snoop_in_valid),
    .match_bank   (snoop_in_addr[7:6]),
    .ins_valid    (ins_valid),
    .ins_bank     (ins_bank),
    .ins_id       (ins_id),
    .ins_set      (ins_set),
    .ins_tag      (ins_tag),
    .ins_attr     (ins_attr),
    .ins_data     (ins_data_south),
    .ins_ready    (ins_ready),
    .granted      (install_granted)
  );

  // transient buffer port: fill, then slot 0 write, then snoop forward, then install read-back
  logic [N-1:0] forward_pick;
  logic [4:0]   forward_id;
  logic         unused_forward_any;
  logic         forward_read;
  logic         fill_expected;
  logic         buffer_ce;
  logic         buffer_we;
  logic [5:0]   buffer_addr;
  logic [511:0] buffer_wdata;
  logic         forward_sent;
  logic [1:0]   forward_sent_slot;

  csp_tracker_first #(
    .WIDTH (N)
  ) u_forward (
    .request (forward_entries),
    .grant   (forward_pick),
    .index   (forward_id),
    .any     (unused_forward_any)
  );

  assign forward_read = forward_valid && !fill_in_valid && !hold_pending;
  assign forward_taken = forward_read;
  assign install_read_granted = !fill_in_valid && !hold_pending && !forward_valid;

  // A fill that no entry waits for keeps its port cycle but writes nothing, so the entry's line stays.
  assign fill_expected = |(fill_event & pending & ~write_origin & ~have_data);

  assign buffer_ce = fill_in_valid || hold_pending || forward_valid || install_read_request;
  assign buffer_we = fill_in_valid ? fill_expected : hold_pending;
  assign buffer_wdata = fill_in_valid ? fill_in_data : hold_data;

  always_comb begin
    if (fill_in_valid) begin
      buffer_addr = {fill_in_cqid, 1'b1};
    end else if (hold_pending) begin
      buffer_addr = {hold_row_id, 1'b0};
    end else if (forward_valid) begin
      buffer_addr = {forward_id, !(|(forward_pick & write_origin))};
    end else begin
      buffer_addr = install_read_row;
    end
  end

  csp_sram_tbuf u_tbuf (
    .clk   (clk),
    .ce    (buffer_ce),
    .we    (buffer_we),
    .addr  (buffer_addr),
    .wdata (buffer_wdata),
    .rdata (buffer_rdata)
  );

  // snoop data
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      forward_sent <= 1'b0;
      snp_data_valid <= 1'b0;
    end else begin
      forward_sent <= forward_read;
      snp_data_valid <= forward_sent;
    end
  end

  always_ff @(posedge clk) begin
    forward_sent_slot <= forward_slot;
    snp_data_slot <= forward_sent_slot;
    snp_data <= buffer_rdata;
  end

  // engine write completion
  logic [N-1:0] report_pick;
  logic [4:0]   unused_report_id;
  logic         report_any;
  logic [7:0]   report_tag;

  csp_tracker_first #(
    .WIDTH (N)
  ) u_report (
    .request (report_wr),
    .grant   (report_pick),
    .index   (unused_report_id),
    .any     (report_any)
  );

  assign wr_reported = report_pick;

  always_comb begin
    report_tag = '0;
    for (int i = 0; i < N; i++) begin
      report_tag = report_tag | ({8{report_pick[i]}} & report_entry_tag[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      eng_wr_done_valid <= 1'b0;
    end else begin
      eng_wr_done_valid <= report_any;
    end
  end

  always_ff @(posedge clk) begin
    if (report_any) begin
      eng_wr_done_tag <= report_tag;
    end
  end

  // host and memory events that no entry expects
  logic [31:0] go_expected;
  logic go_unexpected;
  logic fill_unexpected;
  logic memwr_unexpected;

  // the GO check runs a cycle late against the entries' state of the GO's cycle
  logic        go_in_valid;
  logic [4:0]  go_in_cqid;
  logic [31:0] go_expected_last;

  always_comb begin
    go_expected = '0;
    for (int i = 0; i < N; i++) begin
      go_expected[i] = pending[i] && !have_go[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      go_in_valid <= 1'b0;
    end else begin
      go_in_valid <= go_valid;
    end
  end

  always_ff @(posedge clk) begin
    go_in_cqid <= go_cqid;
    go_expected_last <= go_expected;
  end

  assign go_unexpected = go_in_valid && !go_expected_last[go_in_cqid];

  assign fill_unexpected = fill_in_valid && !fill_expected;
  assign memwr_unexpected = memwr_in_valid && !(|(memwr_event & memory_write));

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      proto_err <= 1'b0;
    end else begin
      proto_err <= go_unexpected || fill_unexpected || memwr_unexpected;
    end
  end

  // live entries
  logic [5:0] live_sum;

  always_comb begin
    live_sum = '0;
    for (int i = 0; i < N; i++) begin
      live_sum = live_sum + 6'(live[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      live_count <= '0;
    end else begin
      live_count <= live_sum;
    end
  end

endmodule
