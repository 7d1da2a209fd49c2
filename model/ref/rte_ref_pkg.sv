// Retry engine reference model

package rte_ref_pkg;

  localparam int CONTEXTS = 1024;
  localparam int SLICES = 4;
  localparam int PSN_BITS = 24;
  localparam int NEW_TO_QUEUE = 3;
  localparam int NACK_BOUND = 6;
  localparam int MAX_REPORTS = 25;

  // Per-context go-back-N state as seen at the ports. Sequence numbers count
  // from the first PSN accepted for the context, so PSN wrap needs no care.
  class rte_ref_model;

    // stream state
    bit started[CONTEXTS];
    int base[CONTEXTS];
    int accepted[CONTEXTS];
    int last_sent[CONTEXTS];
    int max_sent[CONTEXTS];
    int covered[CONTEXTS];
    int next_retire[CONTEXTS];
    int replay_events[CONTEXTS];
    longint last_nack_cycle[CONTEXTS];
    longint last_replay_cycle[CONTEXTS];

    // error state after a flush, entered at the first error retire
    bit in_error[CONTEXTS];
    int error_from[CONTEXTS];

    // pending NACK replay per context
    bit nack_pending[CONTEXTS];
    int nack_seq[CONTEXTS];
    int nack_low[CONTEXTS];
    longint nack_cycle[CONTEXTS];

    // stored descriptors, accept cycles and error retires by context and sequence
    logic [95:0] store[longint];
    longint accept_cycle[longint];
    bit flushed[longint];
    longint first_send_cycle[longint];
    bit first_send_replay[longint];
    int send_times[longint];

    // egress queue entry bounds
    longint entry_bound;
    longint transfer_cycles[$];
    int queue_capacity;

    // deferred verdicts
    int late_ctx[$];
    int late_seq[$];
    longint late_cycle[$];
    int late_psn[$];
    int skip_ctx[$];
    int skip_from[$];
    int skip_to[$];
    longint skip_cycle[$];

    // counts that the registers must match
    longint count_new;
    longint count_sent;
    longint count_replay;
    longint count_ack;
    longint count_nack;
    longint count_answers;
    longint count_drop;
    longint count_drop_certain;
    longint count_flush;
    longint count_retired;
    longint count_resolved;
    int outstanding_slice[SLICES];

    // settings
    int retry_limit;
    int errors;
    string label;

    function new(int capacity);
      queue_capacity = capacity;
      retry_limit = 4;
      errors = 0;
      label = "";
      reset();
    endfunction

    // Forget every descriptor, as a core reset does
    function void reset();
      for (int c = 0; c < CONTEXTS; c++) begin
        started[c] = 1'b0;
        base[c] = 0;
        accepted[c] = 0;
        last_sent[c] = -1;
        max_sent[c] = -1;
        covered[c] = -1;
        next_retire[c] = 0;
        replay_events[c] = 0;
        last_nack_cycle[c] = -1000000;
        last_replay_cycle[c] = -1000000;
        nack_pending[c] = 1'b0;
        nack_seq[c] = 0;
        nack_low[c] = 0;
        nack_cycle[c] = 0;
        in_error[c] = 1'b0;
        error_from[c] = 0;
      end
      store.delete();
      accept_cycle.delete();
      flushed.delete();
      first_send_cycle.delete();
      first_send_replay.delete();
      send_times.delete();
      count_resolved = 0;
      entry_bound = 0;
      transfer_cycles.delete();
      late_ctx.delete();
      late_seq.delete();
      late_cycle.delete();
      late_psn.delete();
      skip_ctx.delete();
      skip_from.delete();
      skip_to.delete();
      skip_cycle.delete();
      count_new = 0;
      count_sent = 0;
      count_replay = 0;
      count_ack = 0;
      count_nack = 0;
      count_answers = 0;
      count_drop = 0;
      count_drop_certain = 0;
      count_flush = 0;
      count_retired = 0;
      for (int s = 0; s < SLICES; s++) outstanding_slice[s] = 0;
    endfunction

    function void fail(longint cycle, string message);
      errors++;
      if (errors <= MAX_REPORTS) $display("BENCH ERROR cycle %0d %s%s", cycle, label, message);
      if (errors == MAX_REPORTS) $display("BENCH ERROR further errors are counted but not printed");
    endfunction

    function longint key(int ctx, int seq);
      return (longint'(ctx) << 32) | longint'(unsigned'(seq));
    endfunction

    // Map a PSN to a signed sequence number of its context
    function int seq_of(int ctx, logic [23:0] psn);
      logic [23:0] offset;
      offset = psn - base[ctx][23:0];
      return int'(signed'({{8{offset[23]}}, offset}));
    endfunction

    function logic [23:0] psn_of(int ctx, int seq);
      return base[ctx][23:0] + seq[23:0];
    endfunction

    function int head(int ctx);
      int retired_up_to;
      retired_up_to = next_retire[ctx] - 1;
      return ((covered[ctx] > retired_up_to) ? covered[ctx] : retired_up_to) + 1;
    endfunction

    // True when the context has nothing unsent, no replay under way and no recent NACK
    function bit quiet(int ctx, longint cycle);
      if (!started[ctx]) return 1'b1;
      if (nack_pending[ctx]) return 1'b0;
      if (max_sent[ctx] != last_sent[ctx]) return 1'b0;
      if (cycle - last_nack_cycle[ctx] < 64) return 1'b0;
      if (cycle - last_replay_cycle[ctx] < 64) return 1'b0;
      return 1'b1;
    endfunction

    // sch_ transfer
    function void accept(int ctx, logic [95:0] desc, longint cycle);
      int seq;
      if (!started[ctx]) begin
        started[ctx] = 1'b1;
        base[ctx] = int'(desc[23:0]);
      end
      seq = seq_of(ctx, desc[23:0]);
      if (seq != accepted[ctx]) fail(cycle, $sformatf("sch_ ctx %0d PSN %0h is not the next PSN of its context", ctx, desc[23:0]));
      store[key(ctx, accepted[ctx])] = desc;
      accept_cycle[key(ctx, accepted[ctx])] = cycle;
      accepted[ctx]++;
      outstanding_slice[ctx % SLICES]++;
      count_new++;
    endfunction

    // pe_ transfer
    function void send(int ctx, logic [95:0] desc, bit replay, longint cycle);
      int seq;
      longint bound;

      // check the descriptor
      count_sent++;
      if (replay) count_replay++;
      if (!started[ctx]) begin
        fail(cycle, $sformatf("pe_ ctx %0d PSN %0h was never accepted", ctx, desc[23:0]));
        return;
      end
      seq = seq_of(ctx, desc[23:0]);
      if (seq < 0 || seq >= accepted[ctx]) begin
        fail(cycle, $sformatf("pe_ ctx %0d PSN %0h was never accepted", ctx, desc[23:0]));
        return;
      end
      if (store[key(ctx, seq)] !== desc) fail(cycle, $sformatf("pe_ ctx %0d PSN %0h data %h differs from accepted %h", ctx, desc[23:0], desc, store[key(ctx, seq)]));
      if (send_times.exists(key(ctx, seq))) send_times[key(ctx, seq)]++;
      else send_times[key(ctx, seq)] = 1;

      // bound the cycle in which it entered the egress queue
      bound = entry_bound;
      if (!replay && accept_cycle[key(ctx, seq)] + NEW_TO_QUEUE > bound) bound = accept_cycle[key(ctx, seq)] + NEW_TO_QUEUE;
      if (transfer_cycles.size() >= queue_capacity && transfer_cycles[0] > bound) bound = transfer_cycles[0];
      entry_bound = bound;
      transfer_cycles.push_back(cycle);
      if (transfer_cycles.size() > queue_capacity) void'(transfer_cycles.pop_front());

      // check order on the stream
      if (in_error[ctx] && seq >= error_from[ctx]) fail(cycle, $sformatf("pe_ ctx %0d PSN %0h sent in the error state", ctx, desc[23:0]));
      if (!replay && seq <= max_sent[ctx]) fail(cycle, $sformatf("pe_ ctx %0d PSN %0h sent again without pe_replay", ctx, desc[23:0]));
      if (seq > last_sent[ctx] + 1 && seq - 1 > covered[ctx]) begin
        skip_ctx.push_back(ctx);
        skip_from.push_back((last_sent[ctx] > covered[ctx] ? last_sent[ctx] : covered[ctx]) + 1);
        skip_to.push_back(seq - 1);
        skip_cycle.push_back(cycle);
      end
      if (seq <= last_sent[ctx]) begin
        if (!replay) fail(cycle, $sformatf("pe_ ctx %0d PSN %0h goes back without pe_replay", ctx, desc[23:0]));
        last_replay_cycle[ctx] = cycle;
        if (!(nack_pending[ctx] && seq == nack_seq[ctx])) replay_events[ctx]++;
      end
      if (replay) last_replay_cycle[ctx] = cycle;

      // check the NACK bound
      if (nack_pending[ctx]) begin
        if (seq >= nack_low[ctx] && seq <= nack_seq[ctx]) nack_pending[ctx] = 1'b0;
        else if (bound > nack_cycle[ctx] + NACK_BOUND) begin
          late_ctx.push_back(ctx);
          late_seq.push_back(nack_seq[ctx]);
          late_cycle.push_back(cycle);
          late_psn.push_back(int'(desc[23:0]));
          nack_pending[ctx] = 1'b0;
        end
      end

      // advance the stream
      if (seq > max_sent[ctx] && !flushed.exists(key(ctx, seq))) begin
        first_send_cycle[key(ctx, seq)] = cycle;
        first_send_replay[key(ctx, seq)] = replay;
        count_resolved++;
      end
      last_sent[ctx] = seq;
      if (seq > max_sent[ctx]) max_sent[ctx] = seq;
    endfunction

    // an_ transfer
    function void answer(logic [1:0] code, int ctx, logic [23:0] psn, longint cycle);
      int seq;
      bit in_window;
      count_answers++;
      if (code == 2'd3) begin
        count_drop++;
        count_drop_certain++;
        return;
      end
      if (code != 2'd0) last_nack_cycle[ctx] = cycle;

      // drop every answer in the error state
      if (in_error[ctx]) begin
        count_drop++;
        if (code == 2'd0) count_ack++;
        else count_nack++;
        return;
      end
      in_window = 1'b0;
      if (started[ctx]) begin
        seq = seq_of(ctx, psn);
        in_window = seq >= head(ctx) && seq < accepted[ctx];
      end
      if (!in_window) begin
        count_drop++;
        if (!started[ctx] || seq >= accepted[ctx]) count_drop_certain++;
        if (code == 2'd0) count_ack++;
        else count_nack++;
        return;
      end

      // apply an ACK
      if (code == 2'd0) begin
        count_ack++;
        covered[ctx] = seq;
        replay_events[ctx] = 0;
        if (nack_pending[ctx] && nack_seq[ctx] <= seq) nack_seq[ctx] = seq + 1;
        return;
      end

      // apply a NACK
      count_nack++;
      if (seq > head(ctx)) replay_events[ctx] = 0;
      if (seq - 1 > covered[ctx]) covered[ctx] = seq - 1;
      replay_events[ctx]++;
      nack_pending[ctx] = 1'b1;
      nack_seq[ctx] = seq;
      nack_low[ctx] = seq;
      nack_cycle[ctx] = cycle;
    endfunction

    // ret_ transfer
    function void retire(int ctx, logic [95:0] desc, bit error, longint cycle);
      int seq;
      count_retired++;
      if (error) count_flush++;
      if (!started[ctx]) begin
        fail(cycle, $sformatf("ret_ ctx %0d PSN %0h was never accepted", ctx, desc[23:0]));
        return;
      end
      seq = seq_of(ctx, desc[23:0]);
      if (seq != next_retire[ctx]) begin
        fail(cycle, $sformatf("ret_ ctx %0d PSN %0h out of order, expected PSN %0h", ctx, desc[23:0], psn_of(ctx, next_retire[ctx])));
        return;
      end
      if (seq >= accepted[ctx]) begin
        fail(cycle, $sformatf("ret_ ctx %0d PSN %0h was never accepted", ctx, desc[23:0]));
        return;
      end
      if (store[key(ctx, seq)] !== desc) fail(cycle, $sformatf("ret_ ctx %0d PSN %0h data %h differs from accepted %h", ctx, desc[23:0], desc, store[key(ctx, seq)]));

      // check the cause
      if (!error && in_error[ctx]) fail(cycle, $sformatf("ret_ ctx %0d PSN %0h retired without error in the error state", ctx, desc[23:0]));
      if (error && !in_error[ctx]) begin
        in_error[ctx] = 1'b1;
        error_from[ctx] = accepted[ctx];
      end
      if (!error && seq > covered[ctx]) fail(cycle, $sformatf("ret_ ctx %0d PSN %0h retired before an ACK or NACK covered it", ctx, desc[23:0]));
      // A flushing time-out, or a time-out replay aborted before its first head left, is not
      // seen at the ports, so this bound is loose by two. The flush run counts replays exactly.
      if (error && retry_limit > 1 && replay_events[ctx] < retry_limit - 1 && !flushed.exists(key(ctx, seq - 1)))
        fail(cycle, $sformatf("ret_ ctx %0d PSN %0h flushed after only %0d replays", ctx, desc[23:0], replay_events[ctx]));
      if (error && seq > max_sent[ctx]) count_resolved++;
      if (error) flushed[key(ctx, seq)] = 1'b1;
      if (error && seq > covered[ctx]) covered[ctx] = seq;
      if (error && nack_pending[ctx] && nack_seq[ctx] <= seq) nack_pending[ctx] = 1'b0;
      next_retire[ctx]++;
      outstanding_slice[ctx % SLICES]--;
    endfunction

    // Leave the error state with both ends restarted at PSN psn, which
    // continues the context's sequence numbers
    function void resume(int ctx, logic [23:0] psn, longint cycle);
      if (!in_error[ctx]) fail(cycle, $sformatf("RESUME of ctx %0d, which is not in the error state", ctx));
      if (next_retire[ctx] != accepted[ctx]) fail(cycle, $sformatf("RESUME of ctx %0d with %0d descriptors outstanding", ctx, accepted[ctx] - next_retire[ctx]));
      base[ctx] = int'(psn) - accepted[ctx];
      in_error[ctx] = 1'b0;
      replay_events[ctx] = 0;
      nack_pending[ctx] = 1'b0;
    endfunction

    function int sends_of(int ctx, int seq);
      return send_times.exists(key(ctx, seq)) ? send_times[key(ctx, seq)] : 0;
    endfunction

    function bit was_flushed(int ctx, int seq);
      return flushed.exists(key(ctx, seq));
    endfunction

    // Settle deferred verdicts and check that nothing was lost
    function void finish(longint cycle, bit require_retire);
      int lost;
      int unretired;

      // NACK bound
      foreach (late_ctx[i]) begin
        if (!was_flushed(late_ctx[i], late_seq[i]))
          fail(late_cycle[i], $sformatf("pe_ ctx %0d PSN %0h entered the egress queue more than %0d cycles after a NACK at PSN %0h", late_ctx[i], late_psn[i][23:0], NACK_BOUND, psn_of(late_ctx[i], late_seq[i])));
      end

      // skipped descriptors
      foreach (skip_ctx[i]) begin
        for (int s = skip_from[i]; s <= skip_to[i]; s++) begin
          if (!was_flushed(skip_ctx[i], s)) begin
            fail(skip_cycle[i], $sformatf("pe_ ctx %0d skipped PSN %0h", skip_ctx[i], psn_of(skip_ctx[i], s)));
            break;
          end
        end
      end

      // loss
      lost = 0;
      unretired = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int s = max_sent[c] + 1; s < accepted[c]; s++) begin
          if (!was_flushed(c, s)) begin
            lost++;
            if (lost <= 5) fail(cycle, $sformatf("ctx %0d PSN %0h accepted but never sent", c, psn_of(c, s)));
          end
        end
        if (require_retire && next_retire[c] != accepted[c]) begin
          unretired++;
          if (unretired <= 5) fail(cycle, $sformatf("ctx %0d retired %0d of %0d accepted descriptors", c, next_retire[c], accepted[c]));
        end
      end
      if (lost > 5) fail(cycle, $sformatf("%0d descriptors never sent", lost));
      if (unretired > 5) fail(cycle, $sformatf("%0d contexts not fully retired", unretired));
    endfunction

    function longint outstanding_total();
      longint total;
      total = 0;
      for (int s = 0; s < SLICES; s++) total += outstanding_slice[s];
      return total;
    endfunction

  endclass

endpackage
