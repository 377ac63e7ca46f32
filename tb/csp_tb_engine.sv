module csp_tb_engine
  import csp_tb_pkg::*;
(
  input  logic         clk,
  input  logic         drive,
  input  logic         block_rst_n,
  input  int           ready_percent,

  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [43:6]  req_addr,
  output logic [7:0]   req_tag,
  output logic [511:0] req_data,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [7:0]   rsp_tag,
  input  logic [1:0]   rsp_status,
  input  logic [511:0] rsp_data
);

  // four return slots and the two request registers ahead of them
  localparam int READS_OPEN = 6;

  bit in_reset;
  int reads_open;
  logic held_valid;
  logic [7:0] held_tag;
  logic [1:0] held_status;
  logic [511:0] held_data;

  initial begin
    req_valid = 0;
    req_write = 0;
    req_addr = 0;
    req_tag = 0;
    req_data = 0;
    rsp_ready = 1;
  end

  // sample point
  function automatic void sample_point();
    if (!block_rst_n) begin
      in_reset = 1;
      reads_open = 0;
      held_valid = 0;
    end else begin
      in_reset = 0;
      if (held_valid && !(rsp_valid && rsp_tag == held_tag && rsp_status == held_status
                          && (rsp_data == held_data || (engine_pending.exists(int'(held_tag)) && engine_pending[int'(held_tag)].write))))
        fail($sformatf("engine response tag %0d changed before it was taken", held_tag));
      held_valid = rsp_valid && !rsp_ready;
      held_tag = rsp_tag;
      held_status = rsp_status;
      held_data = rsp_data;
      if (trace && req_valid && req_ready) $display("%0d eng req write %0d addr %h tag %0d", cycle + 1, req_write, req_addr, req_tag);
      if (trace && rsp_valid && rsp_ready) $display("%0d eng rsp tag %0d status %0d", cycle + 1, rsp_tag, rsp_status);
      if (req_valid && req_ready) begin
        int t;
        line_t a;
        t = int'(req_tag);
        a = req_addr;
        void'(engine_queue.pop_front());
        engine_pending[t].sent = cycle + 1;
        engine_pending[t].states_at_send = lines[a].states;
        engine_pending[t].missed = 0;
        lines[a].last_change = cycle + 1;
        if (!req_write) begin
          reads_open++;
          if (reads_open > READS_OPEN) fail($sformatf("more than %0d engine reads accepted and unanswered", READS_OPEN));
        end
        if (req_write) begin
          if (lines[a].write_pending) fail($sformatf("two engine writes to %s in flight", hex_line(a)));
          lines[a].write_pending = 1;
          lines[a].write_accepted = cycle + 1;
          lines[a].write_data = req_data;
          lines[a].write_missed = 0;
          lines[a].write_refused = 0;
          lines[a].write_snooped = 0;
        end
      end
      if (rsp_valid && rsp_ready) begin
        int t;
        t = int'(rsp_tag);
        if (!engine_pending.exists(t) || engine_pending[t].done || engine_pending[t].sent < 0) begin
          fail($sformatf("engine response for unknown tag %0d", t));
        end else begin
          if (!engine_pending[t].write) reads_open--;
          engine_pending[t].done = 1;
          engine_pending[t].status = rsp_status;
          engine_pending[t].rsp_data = rsp_data;
          engine_pending[t].rsp_cycle = cycle + 1;
          engine_complete(t);
        end
      end
    end
  endfunction

  // drive
  always @(posedge drive) begin
    if (!block_rst_n) begin
      req_valid <= 0;
    end else if (engine_queue.size() > 0) begin
      engine_request_t r;
      r = engine_queue[0];
      req_valid <= 1;
      req_write <= r.write;
      req_addr <= r.addr;
      req_tag <= r.tag;
      req_data <= r.data;
    end else begin
      req_valid <= 0;
    end
    rsp_ready <= (ready_percent >= 100) || (draw_range(STREAM_ENGINE, 99) < ready_percent);
  end

endmodule
