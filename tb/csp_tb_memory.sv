module csp_tb_memory
  import csp_tb_pkg::*;
(
  input  logic         clk,
  input  logic         drive,
  input  logic         block_rst_n,
  input  int           latency_min,
  input  int           latency_max,

  input  logic         awvalid,
  output logic         awready,
  input  logic [5:0]   awid,
  input  logic [43:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [5:0]   bid,
  output logic [1:0]   bresp
);

  typedef struct {
    logic [5:0] id;
    line_t addr;
  } address_t;

  typedef struct {
    longint due;
    logic [5:0] id;
    line_t addr;
    line_data_t data;
  } write_t;

  address_t addresses[$];
  line_data_t beats[$];
  write_t writes[$];
  longint id_last_due[int];
  bit live_id[int];
  bit live_line[line_t];
  bit bready_seen;
  int reset_samples;

  initial begin
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
  end

  function automatic void commit(write_t w);
    bit error;
    error = error_lines.exists(w.addr);
    memory_commit(w.addr, w.data, w.id, error);
    live_id.delete(int'(w.id));
    live_line.delete(w.addr);
  endfunction

  // pair addresses with beats in order
  function automatic void pair();
    while (addresses.size() > 0 && beats.size() > 0) begin
      write_t w;
      address_t a;
      int id;
      longint due;
      a = addresses.pop_front();
      w.data = beats.pop_front();
      w.id = a.id;
      w.addr = a.addr;
      id = int'(a.id);
      due = cycle + latency_min + draw_range(STREAM_MEMORY, latency_max - latency_min);
      if (id_last_due.exists(id) && id_last_due[id] >= due) due = id_last_due[id] + 1;
      id_last_due[id] = due;
      w.due = due;
      writes.push_back(w);
    end
  endfunction

  // sample point
  function automatic void sample_point();
    if (!block_rst_n) begin
      reset_samples++;

      // the fabric completes accepted writes and drops their responses
      pair();
      foreach (writes[i]) commit(writes[i]);
      writes.delete();
      addresses.delete();
      beats.delete();
      id_last_due.delete();
      live_id.delete();
      live_line.delete();
      memory_outstanding = 0;
      if (reset_samples > 3 && bready) fail("mem_bready high in reset");
      if (reset_samples > 3 && (awvalid || wvalid)) fail("memory write issued in reset");
    end else begin
      reset_samples = 0;
      if (trace && awvalid && awready) $display("%0d mem aw id %0d addr %h", cycle + 1, awid, awaddr);
      if (trace && bvalid && bready) $display("%0d mem b id %0d", cycle + 1, bid);
      if (awvalid && awready) begin
        address_t a;
        if (awlen != 0 || awsize != 3'd6 || awburst != 2'd1 || awaddr[5:0] != 0)
          fail($sformatf("memory write burst len %0d size %0d burst %0d addr %h", awlen, awsize, awburst, awaddr));
        if (awid > 6'd47) fail($sformatf("memory write id %0d", awid));
        if (live_id.exists(int'(awid))) fail($sformatf("memory write id %0d reused before its response", awid));
        live_id[int'(awid)] = 1;
        if (live_line.exists(awaddr[43:6])) fail($sformatf("two memory writes of line %h outstanding", awaddr[43:6]));
        live_line[awaddr[43:6]] = 1;
        a.id = awid;
        a.addr = awaddr[43:6];
        addresses.push_back(a);
        memory_outstanding++;
      end
      if (wvalid && wready) begin
        if (wstrb != '1 || !wlast) fail("memory write beat without full strobes or wlast");
        beats.push_back(wdata);
      end
      pair();
      if (bvalid && bready) begin
        for (int i = 0; i < writes.size(); i++) begin
          if (writes[i].id == bid && writes[i].due <= cycle) begin
            commit(writes[i]);
            writes.delete(i);
            break;
          end
        end
        memory_outstanding--;
      end
    end

    // a response stays until taken
    bready_seen = bvalid && bready;
  endfunction

  // drive
  always @(posedge drive) begin
    if (!block_rst_n) begin
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
    end else begin
      if (memory_ready_always) begin
        awready <= 1;
        wready <= 1;
      end else begin
        awready <= (draw_range(STREAM_MEMORY, 3) != 0);
        wready <= (draw_range(STREAM_MEMORY, 3) != 0);
      end
      if (!(bvalid && !bready_seen)) begin
        bvalid <= 0;
        if (!memory_hold_b) foreach (writes[i]) begin
          if (writes[i].due <= cycle) begin
            bvalid <= 1;
            bid <= writes[i].id;
            bresp <= error_lines.exists(writes[i].addr) ? 2'b10 : 2'b00;
            break;
          end
        end
      end
    end
  end

endmodule
