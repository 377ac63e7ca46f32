module csp_bank_lookup
  import csp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        inject_parity,
  input  logic        sweep,

  input  logic        lookup_valid,
  input  logic        lookup_fire,
  input  logic        lookup_updates,
  input  logic [2:0]  op,
  input  logic [6:0]  set,
  input  logic [28:0] tag,
  input  logic [1:0]  attr,
  input  logic        read_issue,

  output logic        tag_enable,
  output logic        tag_write,
  output logic [63:0] tag_wdata,
  input  logic [63:0] tag_rdata,

  output logic        data_enable,
  output logic        data_write,
  output logic [7:0]  data_addr,

  output logic [3:0]  rsp_type,
  output logic [1:0]  present_state,
  output logic        forward,
  output logic        read_line,
  output logic        return_line,
  output logic        parity_error
);

  logic [31:0] way_word  [2];
  logic [1:0]  way_state [2];
  logic [1:0]  parity_ok;
  logic [1:0]  valid;
  logic [1:0]  hit;
  logic [1:0]  dirty;
  logic        hit_any;
  logic        both_dirty;
  logic        both_clean;
  logic        victim;
  logic        way;
  logic        round_robin;
  logic        place;
  logic        update;
  logic [1:0]  new_state;
  logic [31:0] fresh_word;
  logic [31:0] kept_word [2];
  logic        tag_parity;
  logic        owned;
  logic        reads;
  logic        write_pending;
  logic [7:0]  write_row;

  // way check
  // A way with bad parity counts as invalid and is cleared by the next write of its set. A matching
  // way holds the lookup tag, so its parity needs only the lookup tag's parity, the state and the
  // parity bit, which keeps the long parity tree off the hit path.
  assign tag_parity = ^tag;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_word[w] = tag_rdata[32*w +: 32];
      way_state[w] = way_word[w][2:1];
      parity_ok[w] = ~^way_word[w];
      valid[w] = parity_ok[w] && (way_state[w] != ST_I);
      hit[w] = (way_word[w][31:3] == tag) && (way_state[w] != ST_I) && !(tag_parity ^ (^way_word[w][2:0]));
      dirty[w] = valid[w] && (way_state[w] == ST_M);
      kept_word[w] = parity_ok[w] ? way_word[w] : 32'd0;
    end
  end

  assign hit_any = |hit;
  assign both_dirty = &dirty;
  assign both_clean = (&valid) && !(|dirty);
  assign present_state = hit[0] ? way_state[0] : (hit[1] ? way_state[1] : ST_I);

  // victim select
  always_comb begin
    if (!valid[0]) begin
      victim = 1'b0;
    end else if (!valid[1]) begin
      victim = 1'b1;
    end else if (both_clean) begin
      victim = round_robin;
    end else begin
      victim = dirty[0];
    end
  end

  assign way = hit[0] ? 1'b0 : (hit[1] ? 1'b1 : victim);

  // decision
  // An owned install (attr 2'b11 for M, 2'b00 for an owned line demoted to S) replaces a present copy.
  assign owned = attr[1] == attr[0];

  always_comb begin
    place = 1'b0;
    update = 1'b0;
    read_line = 1'b0;
    new_state = ST_I;
    rsp_type = RSP_MISS;
    case (op)
      BK_STASH: begin
        place = hit_any || !both_dirty;
        new_state = attr[0] ? ST_M : ST_E;
        rsp_type = place ? RSP_STASH_ACCEPT : RSP_STASH_DECLINE;
      end
      BK_INSTALL: begin
        place = hit_any ? owned : !both_dirty;
        new_state = (attr == 2'b00) ? ST_S : attr;
        if (place) begin
          rsp_type = RSP_INSTALL_DONE;
        end else if (hit_any) begin
          rsp_type = RSP_INSTALL_DROPPED;
        end else begin
          rsp_type = RSP_INSTALL_REFUSED;
        end
      end
      BK_SNP_INV: begin
        update = hit_any;
        read_line = present_state == ST_M;
        new_state = ST_I;
        rsp_type = RSP_SNOOP;
      end
      BK_SNP_DATA: begin
        update = present_state[1];
        read_line = present_state == ST_M;
        new_state = ST_S;
        rsp_type = RSP_SNOOP;
      end
      BK_SNP_CUR: begin
        read_line = present_state == ST_M;
        rsp_type = RSP_SNOOP;
      end
      BK_ENG_RD: begin
        read_line = hit_any;
        rsp_type = hit_any ? RSP_ENG_RD_DATA : RSP_MISS;
      end
      BK_ENG_WR: begin
        place = present_state[1];
        new_state = ST_M;
        rsp_type = place ? RSP_ENG_WR_DONE : RSP_MISS;
      end
      default: begin
        rsp_type = hit_any ? RSP_PREFETCH_HIT : RSP_MISS;
      end
    endcase
  end

  assign return_line = (rsp_type == RSP_STASH_DECLINE) || (rsp_type == RSP_INSTALL_REFUSED) || (op == BK_ENG_WR && !place);
  assign forward = (op == BK_SNP_INV || op == BK_SNP_DATA || op == BK_SNP_CUR) && read_line;
  assign parity_error = lookup_fire && !(&parity_ok);

  // data and check macros
  // A placed line is written one cycle after its lookup, from registers, while the line register
  // still holds it. The macros are free in that cycle, since a placing lookup also writes the tag
  // and so no lookup fires in the next cycle. Reads stay in the lookup cycle and leave out the state.
  assign reads = (op == BK_SNP_INV) || (op == BK_SNP_DATA) || (op == BK_SNP_CUR) || (op == BK_ENG_RD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= lookup_fire && place;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_fire) begin
      write_row <= {set, way};
    end
  end

  assign data_enable = write_pending || (lookup_fire && hit_any && reads);
  assign data_write = write_pending;
  assign data_addr = write_pending ? write_row : {set, way};

  // tag macro
  assign fresh_word = {tag, new_state, tag_parity ^ (^new_state) ^ inject_parity};

  always_comb begin
    if (sweep) begin
      tag_enable = 1'b1;
      tag_write = 1'b1;
    end else if (lookup_valid && lookup_updates) begin
      tag_enable = lookup_fire && (place || update);
      tag_write = 1'b1;
    end else begin
      tag_enable = read_issue;
      tag_write = 1'b0;
    end
  end

  always_comb begin
    if (sweep) begin
      tag_wdata = 64'd0;
    end else if (way) begin
      tag_wdata = {fresh_word, kept_word[0]};
    end else begin
      tag_wdata = {kept_word[1], fresh_word};
    end
  end

  // round robin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= 1'b0;
    end else if (lookup_fire && place && !hit_any && both_clean) begin
      round_robin <= !round_robin;
    end
  end

endmodule
