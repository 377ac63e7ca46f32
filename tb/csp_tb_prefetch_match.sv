module csp_tb_prefetch_match
  import csp_tb_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       pf_alloc_valid,
  input logic       pf_alloc_avail,
  input logic [4:0] pf_alloc_id,
  input logic       eng_alloc_valid,
  input logic       eng_alloc_avail,
  input logic [4:0] eng_alloc_id,
  input logic       brsp_valid,
  input logic       brsp_ready,
  input logic [3:0] brsp_type,
  input logic [4:0] brsp_id
);

  localparam logic [3:0] MISS = 4'd5;
  localparam int COMPARE_AFTER_PORT = 2;

  longint now;
  longint taken[32];
  bit prefetch[32];
  bit armed;

  // Engine request match misses a prefetch allocated in the send's cycle or the three before it, and
  // relies on that prefetch's own match finding the engine's entry live, which needs the compare four
  // or more cycles after the allocation. Only the tracker's pins are read here, and a miss taken at the
  // response port in cycle t is compared in t + 2 at the earliest, after the tracker's input register.
  always @(posedge clk) begin
    now <= now + 1;

    // judged from the first reset on
    if (rst_n !== 1'b1) begin
      armed <= rst_n === 1'b0;
      prefetch <= '{default: 0};
    end else if (armed) begin
      if (pf_alloc_valid && pf_alloc_avail) begin
        prefetch[pf_alloc_id] <= 1;
        taken[pf_alloc_id] <= now;
      end
      if (eng_alloc_valid && eng_alloc_avail) prefetch[eng_alloc_id] <= 0;
      if (brsp_valid && brsp_ready && brsp_type == MISS && prefetch[brsp_id]) begin
        longint distance;
        distance = now + COMPARE_AFTER_PORT - taken[brsp_id];
        prefetch_matches++;
        if (prefetch_match_least < 0 || distance < prefetch_match_least) prefetch_match_least = distance;
        if (distance < PREFETCH_MATCH_LEAST)
          fail($sformatf("prefetch in tracker entry %0d compared %0d cycles after its allocation, fewer than %0d",
                         brsp_id, distance, PREFETCH_MATCH_LEAST));
      end
    end
  end

endmodule

bind csp_tracker csp_tb_prefetch_match prefetch_match (
  .clk             (clk),
  .rst_n           (rst_n),
  .pf_alloc_valid  (pf_alloc_valid),
  .pf_alloc_avail  (pf_alloc_avail),
  .pf_alloc_id     (pf_alloc_id),
  .eng_alloc_valid (eng_alloc_valid),
  .eng_alloc_avail (eng_alloc_avail),
  .eng_alloc_id    (eng_alloc_id),
  .brsp_valid      (brsp_valid),
  .brsp_ready      (brsp_ready),
  .brsp_type       (brsp_type),
  .brsp_id         (brsp_id)
);
