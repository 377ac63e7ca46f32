Revision B against rtl/ and tb/, written by eco/make_patch.sh from an edited copy (make revb-patch).
diff -ruN a/rtl/csp_bank.sv b/rtl/csp_bank.sv
--- a/rtl/csp_bank.sv
+++ b/rtl/csp_bank.sv
@@ -59,6 +59,7 @@
   logic         line_busy;
   logic         sweep;
   logic         read_issue;
+  logic         read_waiting;
 
   logic         tag_enable;
   logic         tag_write;
@@ -151,7 +152,8 @@
     .lookup_load      (lookup_load),
     .lookup_port      (lookup_port),
     .read_issue       (read_issue),
-    .tag_addr         (tag_addr)
+    .tag_addr         (tag_addr),
+    .read_waiting     (read_waiting)
   );
 
   csp_bank_lookup u_lookup (
@@ -167,6 +169,7 @@
     .tag            (lookup_tag),
     .attr           (lookup_attr),
     .read_issue     (read_issue),
+    .read_waiting   (read_waiting),
     .tag_enable     (tag_enable),
     .tag_write      (tag_write),
     .tag_wdata      (tag_wdata),
diff -ruN a/rtl/csp_bank_lookup.sv b/rtl/csp_bank_lookup.sv
--- a/rtl/csp_bank_lookup.sv
+++ b/rtl/csp_bank_lookup.sv
@@ -14,6 +14,7 @@
   input  logic [28:0] tag,
   input  logic [1:0]  attr,
   input  logic        read_issue,
+  input  logic        read_waiting,
 
   output logic        tag_enable,
   output logic        tag_write,
@@ -41,6 +42,7 @@
   logic        hit_any;
   logic        both_dirty;
   logic        both_clean;
+  logic        victim_read;
   logic        victim;
   logic        way;
   logic        round_robin;
@@ -91,6 +93,9 @@
     end
   end
 
+  // a full set with an engine read of it waiting keeps both lines
+  assign victim_read = (&valid) && read_waiting;
+
   assign way = hit[0] ? 1'b0 : (hit[1] ? 1'b1 : victim);
 
   // decision
@@ -105,7 +110,7 @@
     rsp_type = RSP_MISS;
     case (op)
       BK_STASH: begin
-        place = hit_any || !both_dirty;
+        place = hit_any || !(both_dirty || victim_read);
         new_state = attr[0] ? ST_M : ST_E;
         rsp_type = place ? RSP_STASH_ACCEPT : RSP_STASH_DECLINE;
       end
diff -ruN a/rtl/csp_bank_queue.sv b/rtl/csp_bank_queue.sv
--- a/rtl/csp_bank_queue.sv
+++ b/rtl/csp_bank_queue.sv
@@ -34,7 +34,8 @@
   output logic        lookup_port,
 
   output logic        read_issue,
-  output logic [6:0]  tag_addr
+  output logic [6:0]  tag_addr,
+  output logic        read_waiting
 );
 
   logic [2:0]  entry_op   [8];
@@ -128,6 +129,18 @@
     end
   end
 
+  // engine reads behind the lookup
+  // An entry counts from the cycle after it is written until its own tag read, so a read on the
+  // request port in the lookup cycle is not seen, and neither is any entry ahead of the lookup.
+  always_comb begin
+    read_waiting = 1'b0;
+    for (int i = 0; i < 8; i++) begin
+      if (({1'b0, 3'(i) - issue} < backlog) && (entry_op[i] == BK_ENG_RD) && (entry_set[i] == lookup_set)) begin
+        read_waiting = 1'b1;
+      end
+    end
+  end
+
   // tag address
   // The address is a register loaded a cycle ahead, or the request port when the queue is bypassed.
   // It holds the issue entry's set, or the set an updating lookup has just read and then writes.
diff -ruN a/tb/csp_tb.sv b/tb/csp_tb.sv
--- a/tb/csp_tb.sv
+++ b/tb/csp_tb.sv
@@ -4409,6 +4409,7 @@
     if (host_pending[int'(u)].rsp_opcode != outcome)
       fail($sformatf("%s: stash answered %0d after %0d cycles, expected %0d", what, host_pending[int'(u)].rsp_opcode, took, outcome));
     $display("%s: stash answered %0d after %0d cycles", what, outcome, took);
+    if (outcome == 2'd1) $display("FIGURE victim_decline_cycles %0d", took);
     wait_engine(t);
     if (read_hits && requests_of(first) != seen) fail($sformatf("%s: engine read of a line in the set missed", what));
     wait_idle();
@@ -4419,7 +4420,7 @@
     start_block();
 
     // the read waits behind the stash, which a stash to another set holds back a cycle
-    victim_case("read waiting", 20, make_line(0, 20, 1), 0, 1, 0, 2'd0, 0);
+    victim_case("read waiting", 20, make_line(0, 20, 1), 0, 1, 0, revision_b ? 2'd1 : 2'd0, revision_b);
 
     // the read is looked up just ahead of the stash and leaves the queue in the stash's lookup cycle
     victim_case("read leaving", 21, make_line(0, 21, 1), 0, 0, -1, 2'd0, 1);
@@ -4820,6 +4821,12 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     seed_streams(seed);
     trace = $test$plusargs("trace");
+    begin
+      string revision;
+      if (!$value$plusargs("revision=%s", revision)) revision = "A";
+      if (revision != "A" && revision != "B") fail($sformatf("unknown revision %s", revision));
+      revision_b = revision == "B";
+    end
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
     case (test_name)
       "workload": test_workload();
@@ -4837,6 +4844,7 @@
     $display("FIGURE cycles %0d", cycle);
     $display("checked %0d snoop responses, %0d stash responses, %0d engine responses, %0d d2h requests, %0d memory writes",
              snoop_responses, stash_responses, engine_responses, d2h_requests, memory_writes);
+    if (revision_b) $display("%0d stashes declined beside an engine read of their set", read_declines);
     if (!failed) $display("BENCH PASS");
     $finish;
   end
diff -ruN a/tb/csp_tb_pkg.sv b/tb/csp_tb_pkg.sv
--- a/tb/csp_tb_pkg.sv
+++ b/tb/csp_tb_pkg.sv
@@ -116,6 +116,8 @@
   bit failed;
   bit checks_relaxed;
   bit trace;
+  bit revision_b;
+  longint read_declines;
   int host_go_delay_min = 8;
   int host_go_delay_max = 64;
   int host_fill_offset_max = 8;
@@ -517,6 +519,16 @@
     end
   endfunction
 
+  // an engine read of the set was in the block at some time after the stash was sent
+  function automatic bit read_beside(line_t a, longint since);
+    foreach (engine_pending[t]) begin
+      engine_pending_t p;
+      p = engine_pending[t];
+      if (!p.write && p.sent >= 0 && set_key(p.addr) == set_key(a) && (!p.done || p.rsp_cycle > since)) return 1;
+    end
+    return 0;
+  endfunction
+
   // stash outcome
   function automatic void stash_response(int u, logic [1:0] opcode);
     host_pending_t p;
@@ -534,7 +546,8 @@
         lines[a].owned_since = -1;
         lines[a].owned_stash = -1;
       end
-      if (possible < 2) fail($sformatf("stash uqid %0d to %s declined with %0d dirty lines in its set", u, hex_line(a), possible));
+      if (possible < 2 && revision_b && read_beside(a, p.sent)) read_declines++;
+      else if (possible < 2) fail($sformatf("stash uqid %0d to %s declined with %0d dirty lines in its set", u, hex_line(a), possible));
       lines[a].states = MASK_I;
       decline_count++;
       if (decline_commits[a].size() > 0) begin
