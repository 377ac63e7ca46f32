module csp_eng_if
  import csp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sweep_done,

  input  logic         eng_req_valid,
  output logic         eng_req_ready,
  input  logic         eng_req_write,
  input  logic [43:6]  eng_req_addr,
  input  logic [7:0]   eng_req_tag,
  input  logic [511:0] eng_req_data,
  output logic         eng_rsp_valid,
  input  logic         eng_rsp_ready,
  output logic [7:0]   eng_rsp_tag,
  output logic [1:0]   eng_rsp_status,
  output logic [511:0] eng_rsp_data,

  output logic [3:0]   bank_valid,
  output logic         bank_write,
  output logic [6:0]   bank_set,
  output logic [28:0]  bank_tag,
  output logic [4:0]   bank_id,
  output logic [511:0] bank_data,
  input  logic         bank_grant,

  input  logic         alloc_avail,
  input  logic [4:0]   alloc_id,
  output logic         alloc_valid,
  output logic [43:6]  alloc_addr,
  output logic         alloc_write,
  output logic [7:0]   alloc_tag,
  output logic [43:6]  match_addr,
  input  logic         match_hit,

  input  logic         fill_valid,
  input  logic [7:0]   fill_tag,
  input  logic [511:0] fill_data,
  input  logic         tracker_write_done_valid,
  input  logic [7:0]   tracker_write_done_tag,

  input  logic         read_valid,
  input  logic         write_done_valid,
  input  logic [4:0]   response_id,
  input  logic [1:0]   response_status,
  input  logic [511:0] response_data
);

  localparam int READ_SLOTS = 4;
  localparam int WRITE_TAGS = 32;

  logic         input_valid;
  logic         input_write;
  logic [43:6]  input_addr;
  logic [7:0]   input_tag;
  logic         head_valid;
  logic         head_write;
  logic [43:6]  head_addr;
  logic [7:0]   head_tag;
  logic         input_shown;
  logic         head_shown;
  logic         head_checked;
  logic [511:0] line_q;
  logic         last_alloc_valid;
  logic [43:6]  last_alloc_addr;
  logic [2:0]   reads_reserved;
  logic [5:0]   writes_outstanding;
  logic [7:0]   tag_table [32];

  logic         show_head;
  logic         send_ok;
  logic [3:0]   offer;
  logic         send;
  logic         advance;
  logic         accept;
  logic         input_valid_next;
  logic         input_write_next;
  logic         head_valid_next;
  logic         head_write_next;
  logic         write_held_next;

  // request intake
  // Both stages share one line register, so a request is accepted only while neither stage will
  // hold a write; reads still follow each other in consecutive cycles.
  assign accept = eng_req_ready && eng_req_valid;
  assign advance = !head_valid || send;
  assign head_valid_next = advance ? input_valid : head_valid;
  assign head_write_next = advance ? input_write : head_write;
  assign input_valid_next = (input_valid && !advance) || accept;
  assign input_write_next = accept ? eng_req_write : input_write;
  assign write_held_next = (input_valid_next && input_write_next) || (head_valid_next && head_write_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      head_valid <= 1'b0;
      input_shown <= 1'b0;
      head_shown <= 1'b0;
      head_checked <= 1'b0;
      eng_req_ready <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      head_valid <= head_valid_next;
      input_shown <= input_valid && !advance && !show_head;
      head_shown <= advance ? (input_valid && !show_head) : show_head;
      head_checked <= advance ? (input_valid && input_shown) : head_shown;
      eng_req_ready <= sweep_done && (!input_valid_next || !head_valid_next) && !write_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_write <= eng_req_write;
      input_addr <= eng_req_addr;
      input_tag <= eng_req_tag;
    end
    if (accept && eng_req_write) begin
      line_q <= eng_req_data;
    end
    if (advance && input_valid) begin
      head_write <= input_write;
      head_addr <= input_addr;
      head_tag <= input_tag;
    end
  end

  // The tracker's match result arrives two cycles after the address and counts allocations up to the
  // address's cycle, so the head is sent only when its address was shown two cycles before and the
  // previous cycle's allocation is for another line. The head shows its address every cycle, except
  // once for a new request behind it while the head's own result is due.
  assign show_head = head_valid && !(input_valid && !input_shown && (head_shown || head_checked));
  assign match_addr = show_head ? head_addr : input_addr;

  assign send_ok = head_valid && head_checked && !match_hit
                && !(last_alloc_valid && last_alloc_addr == head_addr)
                && alloc_avail
                && (head_write ? writes_outstanding < 6'(WRITE_TAGS) : reads_reserved < 3'(READ_SLOTS));

  // The head is offered to its bank's arbiter from a register, so the tracker's flags and the checks
  // here settle a cycle before the grant steers the bank request lines. While the offer waits for its
  // grant, a result for the head that hits withdraws it, because an entry for the line may have been
  // taken since. A cycle whose result is for the request behind leaves it standing, so the arbiter's
  // count of lost cycles goes on. The next offer is decided in the cycle after the grant, when the
  // tracker offers a fresh entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer <= '0;
    end else if (offer != '0) begin
      offer <= (send || (head_checked && match_hit)) ? '0 : offer;
    end else begin
      for (int b = 0; b < 4; b++) begin
        offer[b] <= send_ok && head_addr[7:6] == 2'(b);
      end
    end
  end

  assign bank_valid = offer;

  assign bank_write = head_write;
  assign bank_set = head_addr[14:8];
  assign bank_tag = head_addr[43:15];
  assign bank_id = alloc_id;
  assign bank_data = line_q;
  assign send = bank_grant;

  assign alloc_valid = send;
  assign alloc_addr = head_addr;
  assign alloc_write = head_write;
  assign alloc_tag = head_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_alloc_valid <= 1'b0;
    end else begin
      last_alloc_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      last_alloc_addr <= head_addr;
      tag_table[alloc_id] <= head_tag;
    end
  end

  // return slots, read data
  logic [READ_SLOTS-1:0] slot_valid;
  logic [7:0]            slot_tag [READ_SLOTS];
  logic [1:0]            slot_status [READ_SLOTS];
  logic [511:0]          slot_inverted [READ_SLOTS];
  logic [READ_SLOTS-1:0] slot_write;
  logic                  slot_in_valid;
  logic [7:0]            slot_in_tag;
  logic [1:0]            slot_in_status;
  logic [511:0]          slot_in_data;

  // the route holds bank read data back while a fill is delivered
  assign slot_in_valid = fill_valid || read_valid;
  assign slot_in_tag = fill_valid ? fill_tag : tag_table[response_id];
  assign slot_in_status = fill_valid ? ENG_OK : response_status;
  assign slot_in_data = fill_valid ? fill_data : response_data;

  always_comb begin
    slot_write = '0;
    for (int s = 0; s < READ_SLOTS; s++) begin
      if (slot_in_valid && !slot_valid[s] && slot_write == '0) begin
        slot_write[s] = 1'b1;
      end
    end
  end

  // Slots hold the line inverted because the library's flops have only a QN output, which then
  // feeds the return mux in true polarity without an inverter per bit.
  always_ff @(posedge clk) begin
    for (int s = 0; s < READ_SLOTS; s++) begin
      if (slot_write[s]) begin
        slot_tag[s] <= slot_in_tag;
        slot_status[s] <= slot_in_status;
        slot_inverted[s] <= ~slot_in_data;
      end
    end
  end

  // write completions
  logic [7:0] done_tag [WRITE_TAGS];
  logic [4:0] done_write_ptr;
  logic [4:0] done_read_ptr;
  logic [5:0] done_count;
  logic [5:0] done_push_count;
  logic [4:0] done_bank_ptr;
  logic       done_pop;

  // the tracker's and a bank's completions may arrive together, the tracker's first
  assign done_push_count = 6'(tracker_write_done_valid) + 6'(write_done_valid);
  assign done_bank_ptr = done_write_ptr + 5'(tracker_write_done_valid);

  always_ff @(posedge clk) begin
    if (tracker_write_done_valid) begin
      done_tag[done_write_ptr] <= tracker_write_done_tag;
    end
    if (write_done_valid) begin
      done_tag[done_bank_ptr] <= tag_table[response_id];
    end
  end

  // response port
  logic                  out_valid;
  logic                  out_read;
  logic [READ_SLOTS-1:0] out_slot;
  logic [READ_SLOTS-1:0] out_slot_high;
  logic                  prefer_write;
  logic                  out_fire;
  logic                  out_load;
  logic [READ_SLOTS-1:0] ready_slots;
  logic                  pick_read;
  logic                  pick_write;
  logic [READ_SLOTS-1:0] pick_slot;
  logic [7:0]            pick_tag;
  logic [1:0]            pick_status;

  assign out_fire = out_valid && eng_rsp_ready;
  assign out_load = !out_valid || out_fire;

  // slots are picked one-hot, lowest first
  always_comb begin
    ready_slots = slot_valid & ~({READ_SLOTS{out_valid && out_read}} & out_slot);
    pick_slot = '0;
    for (int s = READ_SLOTS - 1; s >= 0; s--) begin
      if (ready_slots[s]) begin
        pick_slot = READ_SLOTS'(1) << s;
      end
    end
  end

  always_comb begin
    pick_tag = '0;
    pick_status = '0;
    eng_rsp_data = '0;
    for (int s = 0; s < READ_SLOTS; s++) begin
      pick_tag = pick_tag | ({8{pick_slot[s]}} & slot_tag[s]);
      pick_status = pick_status | ({2{pick_slot[s]}} & slot_status[s]);
      eng_rsp_data[255:0] = eng_rsp_data[255:0] | ({256{out_slot[s]}} & ~slot_inverted[s][255:0]);
      eng_rsp_data[511:256] = eng_rsp_data[511:256] | ({256{out_slot_high[s]}} & ~slot_inverted[s][511:256]);
    end
  end

  assign pick_write = out_load && done_count != '0 && (prefer_write || ready_slots == '0);
  assign pick_read = out_load && ready_slots != '0 && !pick_write;
  assign done_pop = pick_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_read <= 1'b0;
      prefer_write <= 1'b0;
      slot_valid <= '0;
      done_write_ptr <= '0;
      done_read_ptr <= '0;
      done_count <= '0;
      reads_reserved <= '0;
      writes_outstanding <= '0;
    end else begin
      if (out_load) begin
        out_valid <= pick_read || pick_write;
        out_read <= pick_read;
      end
      if (pick_read) begin
        prefer_write <= 1'b1;
      end else if (pick_write) begin
        prefer_write <= 1'b0;
      end
      slot_valid <= (slot_valid | slot_write) & ~({READ_SLOTS{out_fire && out_read}} & out_slot);
      done_write_ptr <= done_write_ptr + 5'(done_push_count);
      if (done_pop) begin
        done_read_ptr <= done_read_ptr + 5'd1;
      end
      done_count <= done_count + done_push_count - 6'(done_pop);
      reads_reserved <= reads_reserved + 3'(send && !head_write) - 3'(out_fire && out_read);
      writes_outstanding <= writes_outstanding + 6'(send && head_write) - 6'(out_fire && !out_read);
    end
  end

  // The upper half of the line takes its select from a copy, so that neither copy drives more than
  // a few hundred loads. Both are kept apart in synthesis.
  (* keep *)
  always_ff @(posedge clk) begin
    if (pick_read) begin
      out_slot <= pick_slot;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (pick_read) begin
      out_slot_high <= pick_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_read) begin
      eng_rsp_tag <= pick_tag;
      eng_rsp_status <= pick_status;
    end else if (pick_write) begin
      eng_rsp_tag <= done_tag[done_read_ptr];
      eng_rsp_status <= ENG_OK;
    end
  end

  assign eng_rsp_valid = out_valid;

endmodule
