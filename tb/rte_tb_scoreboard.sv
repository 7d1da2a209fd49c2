// Scoreboard

module rte_tb_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sch_valid,
  input  logic        sch_ready,
  input  logic [95:0] sch_desc,
  input  logic [9:0]  sch_ctx,
  input  logic        pe_valid,
  input  logic        pe_ready,
  input  logic [95:0] pe_desc,
  input  logic [9:0]  pe_ctx,
  input  logic        pe_replay,
  input  logic        an_valid,
  input  logic        an_ready,
  input  logic [1:0]  an_code,
  input  logic [23:0] an_psn,
  input  logic [9:0]  an_ctx,
  input  logic        ret_valid,
  input  logic        ret_ready,
  input  logic [95:0] ret_desc,
  input  logic [9:0]  ret_ctx,
  input  logic        ret_error
);

  import rte_tb_pkg::*;
  import rte_ref_pkg::*;

  localparam int NEW_BOUND = 9;

  // descriptors under the 9-cycle bound
  int watch_ctx[$];
  int watch_seq[$];
  longint watch_cycle[$];
  longint last_replay_send;
  longint last_ready_low;
  int checked_new;

  int trace_ctx;
  longint trace_from;

  initial begin
    if (!$value$plusargs("trace_ctx=%d", trace_ctx)) trace_ctx = -1;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = 0;
    last_replay_send = -1000;
    last_ready_low = 0;
    checked_new = 0;
  end

  function automatic bit slices_have_room();
    for (int s = 0; s < SLICES; s++) begin
      if (model.outstanding_slice[s] >= ENTRIES - 8) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Forget the watched descriptors at once, since a core reset may come and go with clk stopped
  always @(negedge rst_n) begin
    watch_ctx.delete();
    watch_seq.delete();
    watch_cycle.delete();
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      watch_ctx.delete();
      watch_seq.delete();
      watch_cycle.delete();
    end else begin
      if (!pe_ready) last_ready_low = cycle;

      // take new descriptors
      if (sch_valid && sch_ready) begin
        int ctx;
        ctx = int'(sch_ctx);
        if (pe_ready && model.count_new - model.count_resolved <= 3 && slices_have_room()) begin
          watch_ctx.push_back(ctx);
          watch_seq.push_back(model.accepted[ctx]);
          watch_cycle.push_back(cycle);
        end
        model.accept(ctx, sch_desc, cycle);
        recent_ctx.push_back(ctx);
        if (recent_ctx.size() > 16) void'(recent_ctx.pop_front());
        if (model.outstanding_slice[ctx % SLICES] > ENTRIES + 12)
          tb_fail($sformatf("slice %0d holds %0d descriptors, more than its %0d entries allow", ctx % SLICES, model.outstanding_slice[ctx % SLICES], ENTRIES));
      end

      // follow the egress port
      if (pe_valid && pe_ready) begin
        int ctx;
        int seq;
        ctx = int'(pe_ctx);
        send_count++;
        if (pe_replay) last_replay_send = cycle;
        model.send(ctx, pe_desc, pe_replay, cycle);
        seq = model.seq_of(ctx, pe_desc[23:0]);
        if (pe_replay && seq == model.accepted[ctx] - 1) replay_tail_ctx.push_back(ctx);
        else if (pe_replay) begin
          replay_mid_ctx.push_back(ctx);
          replay_mid_seq.push_back(seq);
        end
      end

      // bound each return from its sch_ transfer on request
      if (ret_valid && ret_ready && ret_bound > 0) begin
        longint key;
        key = model.key(int'(ret_ctx), model.seq_of(int'(ret_ctx), ret_desc[23:0]));
        if (model.accept_cycle.exists(key) && cycle - model.accept_cycle[key] > ret_bound)
          tb_fail($sformatf("ret_ ctx %0d PSN %0h came back %0d cycles after its sch_ transfer, beyond %0d", ret_ctx, ret_desc[23:0], cycle - model.accept_cycle[key], ret_bound));
      end

      // follow the retire port, then the answers
      if (ret_valid && ret_ready) model.retire(int'(ret_ctx), ret_desc, ret_error, cycle);
      if (an_valid && an_ready) model.answer(an_code, int'(an_ctx), an_psn, cycle);

      // trace one context, or every context from a cycle on, on request
      if (trace_ctx >= 0 && cycle >= trace_from) begin
        if (sch_valid && sch_ready && (int'(sch_ctx) == trace_ctx || trace_ctx >= CONTEXTS)) $display("trace cycle %0d sch ctx %0d PSN %0h", cycle, sch_ctx, sch_desc[23:0]);
        if (pe_valid && pe_ready && (int'(pe_ctx) == trace_ctx || trace_ctx >= CONTEXTS)) $display("trace cycle %0d pe ctx %0d PSN %0h replay %b", cycle, pe_ctx, pe_desc[23:0], pe_replay);
        if (an_valid && an_ready && (int'(an_ctx) == trace_ctx || trace_ctx >= CONTEXTS)) $display("trace cycle %0d an ctx %0d code %0d PSN %0h", cycle, an_ctx, an_code, an_psn);
        if (ret_valid && ret_ready && (int'(ret_ctx) == trace_ctx || trace_ctx >= CONTEXTS)) $display("trace cycle %0d ret ctx %0d PSN %0h error %b", cycle, ret_ctx, ret_desc[23:0], ret_error);
      end

      // check the 9-cycle bound once each watched descriptor has left
      for (int i = watch_ctx.size() - 1; i >= 0; i--) begin
        int ctx;
        longint key;
        ctx = watch_ctx[i];
        key = model.key(ctx, watch_seq[i]);
        if (model.first_send_cycle.exists(key) || model.was_flushed(ctx, watch_seq[i])) begin
          if (model.first_send_cycle.exists(key) && model.first_send_cycle[key] > watch_cycle[i] + NEW_BOUND && !model.first_send_replay[key]
              && last_ready_low < watch_cycle[i])
            tb_fail($sformatf("ctx %0d PSN %0h accepted in cycle %0d left in cycle %0d, beyond the %0d-cycle bound", ctx, model.psn_of(ctx, watch_seq[i]), watch_cycle[i], model.first_send_cycle[key], NEW_BOUND));
          checked_new++;
          watch_ctx.delete(i);
          watch_seq.delete(i);
          watch_cycle.delete(i);
        end
      end
    end
  end

endmodule
