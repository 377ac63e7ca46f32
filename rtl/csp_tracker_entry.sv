module csp_tracker_entry
  import csp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        offered,
  input  logic        take,
  input  logic [43:6] alloc_addr,
  input  logic        alloc_write,
  input  logic        alloc_prefetch,
  input  logic [7:0]  alloc_tag,

  input  logic        brsp,
  input  logic [3:0]  brsp_type,
  input  logic        upgrade_taken,
  input  logic        go,
  input  logic [1:0]  go_state,
  input  logic        fill,
  input  logic        slot0_written,
  input  logic        install_granted,
  input  logic        snoop_effect,
  input  logic [2:0]  snoop_op,
  input  logic        stash_hit,
  input  logic        memwr_done,
  input  logic        wr_reported,
  input  logic        waited,
  input  logic        read_pending,
  input  logic        check_result,
  input  logic        check_hit,

  output logic [43:6] addr,
  output logic [7:0]  tag,
  output logic        live,
  output logic        lookup,
  output logic        need_upgrade,
  output logic        write_origin,
  output logic        read_origin,
  output logic        prefetch_origin,
  output logic        check_wait,
  output logic        pending,
  output logic        have_go,
  output logic        have_data,
  output logic        ready,
  output logic        wait_class,
  output logic        memory_write,
  output logic [1:0]  install_attr,
  output logic        no_install,
  output logic        want_install,
  output logic        install_out,
  output logic        report_wr,
  output logic [7:0]  report_tag
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] LOOKUP = 3'd1;
  localparam logic [2:0] UPGRADE = 3'd2;
  localparam logic [2:0] PENDING = 3'd3;
  localparam logic [2:0] DONE = 3'd6;

  // install in flight, kept beside the entry once the entry is freed at its install's grant
  localparam logic [1:0] OUT_IDLE = 2'd0;
  localparam logic [1:0] OUT_RESULT = 2'd1;
  localparam logic [1:0] OUT_MEMWR = 2'd2;
  localparam logic [1:0] OUT_REPORT = 2'd3;

  logic [2:0] state;
  logic [2:0] state_next;
  logic       allocated;
  logic       reported;
  logic       lookup_done;
  logic       install_result;
  logic       owned;
  logic       drained;
  logic       unchecked;
  logic       handover;
  logic       released;
  logic       entry_acked;
  logic       stash_after;
  logic       superseded;
  logic       stash_met;
  logic [1:0] out_state;
  logic [1:0] out_state_next;
  logic       out_busy;
  logic       out_owned;
  logic       out_write;
  logic [7:0] out_tag;

  assign lookup_done = (brsp_type == RSP_PREFETCH_HIT) || (brsp_type == RSP_ENG_RD_DATA) || (brsp_type == RSP_ENG_WR_DONE);
  assign install_result = (brsp_type == RSP_INSTALL_DONE) || (brsp_type == RSP_INSTALL_DROPPED) || (brsp_type == RSP_INSTALL_REFUSED);
  assign owned = install_attr[1] == install_attr[0];
  assign entry_acked = wr_reported && out_state != OUT_REPORT;
  assign drained = (!write_origin || reported || entry_acked) && !read_pending && !waited;

  // An entry is freed at its install's grant, since the install then travels ahead of any later snoop
  // to its bank. A forward still to be read from its slot, or a waiting snoop, holds it until done.
  assign handover = state == PENDING && ready && !no_install && install_granted;
  assign released = handover && !read_pending && !waited;

  // lifecycle
  always_comb begin
    state_next = state;
    case (state)
      FREE: begin
        if (allocated) begin
          state_next = LOOKUP;
        end
      end
      LOOKUP: begin
        if (brsp && brsp_type == RSP_MISS && upgrade_taken) begin
          state_next = PENDING;
        end else if (brsp && brsp_type == RSP_MISS) begin
          state_next = UPGRADE;
        end else if (brsp && lookup_done) begin
          state_next = FREE;
        end
      end
      UPGRADE: begin
        if (upgrade_taken) begin
          state_next = PENDING;
        end else if (check_result && check_hit) begin
          state_next = FREE;
        end
      end
      PENDING: begin
        if (ready && no_install) begin
          state_next = DONE;
        end else if (released) begin
          state_next = FREE;
        end else if (handover) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (drained) begin
          state_next = FREE;
        end
      end
      default: begin
        state_next = FREE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FREE;
    end else begin
      state <= state_next;
    end
  end

  // The take from a port is registered. The entry counts as live from then on and its state follows a
  // cycle later, and in that cycle only the address compares see it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= 1'b0;
    end else begin
      allocated <= take;
    end
  end

  // progress flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_go <= 1'b0;
      have_data <= 1'b0;
      reported <= 1'b0;
    end else if (state == FREE) begin
      have_go <= 1'b0;
      have_data <= 1'b0;
      reported <= 1'b0;
    end else begin
      if (state == PENDING && go) begin
        have_go <= 1'b1;
      end
      if (state == PENDING && fill && !write_origin) begin
        have_data <= 1'b1;
      end
      if (state != FREE && slot0_written && write_origin) begin
        have_data <= 1'b1;
      end
      if (entry_acked || handover) begin
        reported <= 1'b1;
      end
    end
  end

  // install in flight
  // The result comes back with the entry's id, possibly after the entry was taken again, and the next
  // install waits for it, so that no two installs or memory writes of one id are in flight.
  always_comb begin
    out_state_next = out_state;
    case (out_state)
      OUT_IDLE: begin
        if (handover) begin
          out_state_next = OUT_RESULT;
        end
      end
      OUT_RESULT: begin
        if (brsp && brsp_type == RSP_INSTALL_REFUSED && out_owned) begin
          out_state_next = OUT_MEMWR;
        end else if (brsp && install_result && out_write) begin
          out_state_next = OUT_REPORT;
        end else if (brsp && install_result) begin
          out_state_next = OUT_IDLE;
        end
      end
      OUT_MEMWR: begin
        if (memwr_done && out_write) begin
          out_state_next = OUT_REPORT;
        end else if (memwr_done) begin
          out_state_next = OUT_IDLE;
        end
      end
      default: begin
        if (wr_reported) begin
          out_state_next = OUT_IDLE;
        end
      end
    endcase
  end

  // the busy flag has a flop of its own, since it gates the install request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_state <= OUT_IDLE;
      out_busy <= 1'b0;
    end else begin
      out_state <= out_state_next;
      out_busy <= out_state_next != OUT_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      out_owned <= owned;
      out_write <= write_origin;
      out_tag <= tag;
    end
  end

  // a prefetch miss waits for the prefetch match before its upgrade
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unchecked <= 1'b0;
    end else if (state == LOOKUP && brsp && brsp_type == RSP_MISS) begin
      unchecked <= prefetch_origin;
    end else if (check_result) begin
      unchecked <= 1'b0;
    end
  end

  // stash of the line
  // A stash that meets the entry after its GO, or after a read's fill, carries a newer line than any
  // install of the entry. One that meets it before both still gives way to a line that the host grants
  // in M after the stash's answer, so only a clean install is dropped. The flags outlast the sampling of
  // the GO state.
  assign stash_after = stash_hit && (have_go || have_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      superseded <= 1'b0;
      stash_met <= 1'b0;
    end else if (state == FREE) begin
      superseded <= 1'b0;
      stash_met <= 1'b0;
    end else begin
      superseded <= superseded || stash_after;
      stash_met <= stash_met || stash_hit;
    end
  end

  // install attribute: 01 S clean, 10 E clean, 11 M owned, 00 S owned
  // An engine write dirties the line, so any granted ownership installs as M. A data snoop leaves an owned
  // line owned, because the bank drops a clean install when the line is present and the write would be lost.
  // The GO state is sampled in every cycle until the GO arrives, which keeps go_cqid off the enables.
  always_ff @(posedge clk) begin
    if (state == PENDING && !have_go) begin
      no_install <= go_state == ST_I || superseded || stash_after || ((stash_met || stash_hit) && go_state != ST_M);
      if (write_origin) begin
        install_attr <= 2'b11;
      end else begin
        install_attr <= go_state;
      end
    end else if (stash_hit || (snoop_effect && snoop_op == H2D_SNP_INV)) begin
      no_install <= 1'b1;
    end else if (snoop_effect && snoop_op == H2D_SNP_DATA) begin
      install_attr <= {1'b0, install_attr[1] ^ install_attr[0]};
    end
  end

  // request fields
  // An entry on offer samples its port's request in every cycle until the take, so the port's valid
  // drives no enable here.
  always_ff @(posedge clk) begin
    if (state == FREE && !allocated && offered) begin
      addr <= alloc_addr;
      tag <= alloc_tag;
      write_origin <= alloc_write;
      prefetch_origin <= alloc_prefetch;
    end
  end

  assign live = state != FREE || allocated;
  assign lookup = state == LOOKUP || allocated;
  assign need_upgrade = state == UPGRADE && (!unchecked || (check_result && !check_hit));
  assign check_wait = state == UPGRADE && unchecked && !check_result;
  assign read_origin = !write_origin && !prefetch_origin;
  assign pending = state == PENDING;
  assign ready = pending && have_go && have_data;
  assign memory_write = out_state == OUT_MEMWR;
  assign wait_class = pending && have_go && !have_data;
  assign install_out = out_busy;
  assign want_install = ready && !no_install && !install_out;
  assign report_wr = (state == DONE && write_origin && !reported) || out_state == OUT_REPORT;
  assign report_tag = out_state == OUT_REPORT ? out_tag : tag;

endmodule
