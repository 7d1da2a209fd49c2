// ACK queue and retire walker

module slc_ack
  import rte_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // ACK/NACK port
  input  logic               ack_valid,
  input  logic [1:0]         ack_code,
  input  logic [PSN_W-1:0]   ack_psn,
  input  logic [LCTX_W-1:0]  ack_ctx,
  input  logic               ack_abort,
  output logic               crd_ack,

  // NACK seen at the port, ahead of the queue
  output logic               nack_now,
  output logic [LCTX_W-1:0]  nack_now_ctx,
  output logic               abort_now,

  // queue head toward the context pipeline
  output logic               op_valid,
  output logic [1:0]         op_code,
  output logic [PSN_W-1:0]   op_psn,
  output logic [LCTX_W-1:0]  op_ctx,
  input  logic [LCTX_W-1:0]  op_match_ctx,
  output logic               op_match,
  input  logic               op_pop,

  // NACK lookups: executing context, replay candidate, replay walker,
  // window, retiring context
  input  logic [LCTX_W-1:0]  query_ctx [5],
  output logic [4:0]         query_queued,
  output logic [1:0]         query_job,

  // any ACK, NACK or retire job of the expiring context
  input  logic [LCTX_W-1:0]  expire_query,
  output logic               expire_queued,

  // retire jobs from the context pipeline
  input  logic               job_push,
  input  logic [1:0]         job_push_index,
  input  logic [LCTX_W-1:0]  job_push_ctx,
  input  logic [PSN_W-1:0]   job_push_stop,
  input  logic [1:0]         job_push_code,
  input  logic               job_push_progress,
  input  logic               job_push_flush,
  output logic [1:0]         job_count,
  output logic [2:0]         job_pins,

  // walker state against the open context
  input  logic [PSN_W-1:0]   head_psn,
  input  logic [ENTRY_W:0]   count,
  input  logic               chain,
  input  logic               block,
  input  logic               error,
  output logic [1:0]         walk_index,
  output logic               walk_end,
  output logic [1:0]         walk_code,
  output logic               walk_progress,
  output logic               walk_flush,
  output logic               walk_stale,

  // bank read
  output logic               read_request,
  input  logic               read_grant,
  input  logic [DESC_W-1:0]  read_desc,

  // retire port
  output logic               ret_valid,
  output logic [LCTX_W-1:0]  ret_ctx,
  output logic [DESC_W-1:0]  ret_desc,
  output logic               ret_error,
  input  logic               ret_credit,
  output logic               ret_room,
  output logic               evt_flush,

  // retire backlog toward the ingress
  input  logic               record_busy,
  input  logic               rec_taken,
  output logic               crd_backlog
);

  localparam int SLOTS = ACK_QUEUE;
  localparam int SLOT_W = $clog2(ACK_QUEUE);
  localparam int JOBS = 3;

  // PSN order modulo 2^24: older is behind or equal to newer
  function automatic logic psn_before(input logic [PSN_W-1:0] older, input logic [PSN_W-1:0] newer);
    logic [PSN_W-1:0] difference;
    difference = newer - older;
    return !difference[PSN_W-1];
  endfunction

  logic               in_valid;
  logic [1:0]         in_code;
  logic [PSN_W-1:0]   in_psn;
  logic [LCTX_W-1:0]  in_ctx;
  logic               in_abort;

  logic [1:0]         slot_code [SLOTS];
  logic [PSN_W-1:0]   slot_psn [SLOTS];
  logic [LCTX_W-1:0]  slot_ctx [SLOTS];
  logic [SLOT_W:0]    slot_count;
  logic [SLOT_W:0]    count_kept;
  logic [SLOT_W:0]    count_popped;
  logic [SLOTS-1:0]   valid_kept;
  logic [SLOTS-1:0]   valid_popped;
  logic [SLOTS-1:0]   slot_valid;
  logic [SLOTS-1:0]   slot_ordered;
  logic [SLOTS-1:0]   slot_same;
  logic [SLOTS-1:0]   slot_nack;
  logic [SLOTS-1:0]   slot_pick;
  logic [SLOTS-1:0]   slot_match;
  logic [SLOT_W-1:0]  pop_index;
  logic               match_found;
  logic [SLOT_W-1:0]  match_index;
  logic               merge;
  logic [SLOT_W-1:0]  merge_index;
  logic [SLOTS-1:0]   slot_behind;
  logic [SLOTS-1:0]   slot_equal;
  logic               take_newer;
  logic               nack_after_ack;
  logic               joins;
  logic [SLOT_W-1:0]  tail_index;
  logic [3:0]         credit_owed;

  logic               job_valid [JOBS];
  logic [1:0]         job_index [JOBS];
  logic [LCTX_W-1:0]  job_ctx [JOBS];
  logic [PSN_W-1:0]   job_stop [JOBS];
  logic [1:0]         job_code [JOBS];
  logic               job_progress [JOBS];
  logic               job_flush [JOBS];
  logic               job_pop;
  logic               kept_valid [JOBS];
  logic [1:0]         push_slot;
  logic [ENTRY_W+1:0] stop_distance;
  logic               more;
  logic               last_step;
  logic               flushing;
  logic [2:0]         credits;
  logic               credit_in;
  logic               read_valid;
  logic [LCTX_W-1:0]  read_ctx;
  logic               read_error;
  logic               jobs_apart;
  logic               job_long;
  logic [3:0]         stall_cycles;
  logic               ret_stalled;

  // register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_abort <= 1'b0;
    end else begin
      in_valid <= ack_valid;
      in_abort <= ack_valid && ack_abort;
    end
  end

  always_ff @(posedge clk) begin
    in_code <= ack_code;
    in_psn <= ack_psn;
    in_ctx <= ack_ctx;
  end

  // tell the replay walker at once
  assign nack_now = in_valid && in_code != CODE_ACK;
  assign nack_now_ctx = in_ctx;
  assign abort_now = in_abort;

  // classify the slots
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_nack[s] = slot_valid[s] && slot_code[s] != CODE_ACK;
      slot_pick[s] = slot_nack[s] && !slot_ordered[s];
      slot_match[s] = slot_valid[s] && slot_code[s] == CODE_ACK && slot_ctx[s] == in_ctx;
    end
  end

  // serve the oldest NACK before any ACK, except one that must follow an ACK
  always_comb begin
    pop_index = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_pick[s]) begin
        pop_index = SLOT_W'(s);
      end
    end
  end

  assign op_valid = slot_valid[0];
  assign op_code = slot_code[pop_index];
  assign op_psn = slot_psn[pop_index];
  assign op_ctx = slot_ctx[pop_index];

  // compare every slot with the retiring context ahead of the pick
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_same[s] = slot_ctx[s] == op_match_ctx;
    end
  end

  assign op_match = slot_same[pop_index];

  // Find the queued ACK of the arriving context. Merging keeps at most one
  // per context, so the match is encoded without priority.
  always_comb begin
    match_index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_match[s]) begin
        match_index = match_index | SLOT_W'(s);
      end
    end
  end

  assign match_found = |slot_match;

  // compare the arriving PSN with every slot at once
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_behind[s] = psn_before(slot_psn[s], in_psn);
      slot_equal[s] = slot_psn[s] == in_psn;
    end
  end

  assign take_newer = |(slot_match & slot_behind);

  // A NACK absorbs the queued ACK of its context only if that ACK lies
  // before the NACK's PSN. Otherwise the ACK retires the NACK's PSN, so the
  // NACK takes its own slot and waits behind the ACK, to be found stale.
  assign nack_after_ack = in_code != CODE_ACK && !(|(slot_match & slot_behind & ~slot_equal));
  assign joins = match_found && !nack_after_ack;

  // An arriving ACK or NACK takes over the queued ACK of its context unless
  // that slot leaves this cycle.
  assign merge = in_valid && joins && !(op_pop && pop_index == match_index);
  assign merge_index = (op_pop && match_index > pop_index) ? match_index - SLOT_W'(1) : match_index;
  assign tail_index = slot_count[SLOT_W-1:0] - SLOT_W'(op_pop);

  // shift out the popped slot and place the arrival
  always_ff @(posedge clk) begin
    if (op_pop) begin
      for (int s = 0; s < SLOTS - 1; s++) begin
        if (SLOT_W'(s) >= pop_index) begin
          slot_code[s] <= slot_code[s+1];
          slot_psn[s] <= slot_psn[s+1];
          slot_ctx[s] <= slot_ctx[s+1];
        end
      end
    end
    if (merge) begin
      if (in_code != CODE_ACK || take_newer) begin
        slot_code[merge_index] <= in_code;
        slot_psn[merge_index] <= in_psn;
      end
    end else if (in_valid) begin
      slot_code[tail_index] <= in_code;
      slot_psn[tail_index] <= in_psn;
      slot_ctx[tail_index] <= in_ctx;
    end
  end

  // shift the order flags with their slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ordered <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (in_valid && !merge && SLOT_W'(s) == tail_index) begin
          slot_ordered[s] <= nack_after_ack && match_found && !(op_pop && pop_index == match_index);
        end else if (op_pop && SLOT_W'(s) >= pop_index) begin
          slot_ordered[s] <= (s < SLOTS - 1) ? slot_ordered[(s + 1) % SLOTS] : 1'b0;
        end
      end
    end
  end

  // Keep the count and a flag per occupied slot. Both outcomes of the pop
  // are prepared, because the pop is decided late in the cycle.
  assign count_kept = slot_count + (SLOT_W+1)'(in_valid && !joins);
  assign count_popped = slot_count - (SLOT_W+1)'(1) + (SLOT_W+1)'(in_valid && (!joins || pop_index == match_index));

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      valid_kept[s] = (SLOT_W+1)'(s) < count_kept;
      valid_popped[s] = (SLOT_W+1)'(s) < count_popped;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      slot_valid <= '0;
    end else begin
      slot_count <= op_pop ? count_popped : count_kept;
      slot_valid <= op_pop ? valid_popped : valid_kept;
    end
  end

  // return one queue credit a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= 4'd0;
      crd_ack <= 1'b0;
    end else begin
      credit_owed <= credit_owed + 4'(op_pop) + 4'(merge) - 4'(credit_owed != 4'd0);
      crd_ack <= credit_owed != 4'd0;
    end
  end

  // answer the NACK lookups
  always_comb begin
    for (int q = 0; q < 5; q++) begin
      query_queued[q] = nack_now && in_ctx == query_ctx[q];
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_nack[s] && slot_ctx[s] == query_ctx[q]) begin
          query_queued[q] = 1'b1;
        end
      end
    end
  end

  // find NACK and flush walks of the executing context and the candidate
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      query_job[q] = 1'b0;
      for (int j = 0; j < JOBS; j++) begin
        if (job_valid[j] && (job_code[j] != CODE_ACK || job_flush[j]) && job_ctx[j] == query_ctx[q]) begin
          query_job[q] = 1'b1;
        end
      end
    end
  end

  // An expiry waits for every ACK and NACK of its context that reached the
  // slice before it, so that one with progress reloads the timer first.
  always_comb begin
    expire_queued = in_valid && in_ctx == expire_query;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_valid[s] && slot_ctx[s] == expire_query) begin
        expire_queued = 1'b1;
      end
    end
    for (int j = 0; j < JOBS; j++) begin
      if (job_valid[j] && job_ctx[j] == expire_query) begin
        expire_queued = 1'b1;
      end
    end
  end

  // keep up to three retire jobs
  assign job_count = 2'(job_valid[0]) + 2'(job_valid[1]) + 2'(job_valid[2]);

  always_comb begin
    job_pins = 3'b000;
    for (int j = 0; j < JOBS; j++) begin
      if (job_valid[j]) begin
        job_pins[job_index[j]] = 1'b1;
      end
    end
  end

  // An earlier job of the same context can retire past this job's stop, so
  // the stop is compared by its distance from the head. Stops lie at most
  // ENTRIES behind or ahead of the head, which two bits above the entry
  // width tell apart.
  // A job queued behind a flush finds its context in the error state and
  // flushes too, so nothing of that context is retired without error.
  assign flushing = job_flush[0] || error;
  assign stop_distance = (ENTRY_W+2)'(job_stop[0] - head_psn);
  assign more = count != '0 && (flushing || (stop_distance != '0 && !stop_distance[ENTRY_W+1]));
  assign read_request = job_valid[0] && more && credits != 3'd0 && !block;
  assign last_step = count == (ENTRY_W+1)'(1) || (!flushing && stop_distance == (ENTRY_W+2)'(1));
  assign walk_end = job_valid[0] && (read_grant ? (last_step && !flushing) : !more);
  assign walk_index = job_index[0];
  assign walk_code = job_code[0];
  assign walk_progress = job_progress[0];
  assign walk_flush = flushing;
  assign walk_stale = job_code[0] != CODE_ACK && !flushing && stop_distance[ENTRY_W+1];
  assign job_pop = walk_end && !chain;

  // shift the finished job out, then append the new one
  always_comb begin
    for (int j = 0; j < JOBS; j++) begin
      kept_valid[j] = job_valid[j];
      if (job_pop) begin
        kept_valid[j] = (j < JOBS - 1) ? job_valid[(j + 1) % JOBS] : 1'b0;
      end
    end
  end

  assign push_slot = 2'(kept_valid[0]) + 2'(kept_valid[1]) + 2'(kept_valid[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < JOBS; j++) begin
        job_valid[j] <= 1'b0;
      end
    end else begin
      for (int j = 0; j < JOBS; j++) begin
        job_valid[j] <= kept_valid[j] || (job_push && push_slot == 2'(j));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      for (int j = 0; j < JOBS - 1; j++) begin
        job_index[j] <= job_index[j+1];
        job_ctx[j] <= job_ctx[j+1];
        job_stop[j] <= job_stop[j+1];
        job_code[j] <= job_code[j+1];
        job_progress[j] <= job_progress[j+1];
        job_flush[j] <= job_flush[j+1];
      end
    end
    if (walk_end && chain) begin
      job_flush[0] <= 1'b1;
    end
    if (job_push) begin
      job_index[push_slot] <= job_push_index;
      job_ctx[push_slot] <= job_push_ctx;
      job_stop[push_slot] <= job_push_stop;
      job_code[push_slot] <= job_push_code;
      job_progress[push_slot] <= job_push_progress;
      job_flush[push_slot] <= job_push_flush;
    end
  end

  // count retire credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= 3'(RET_BUF);
    end else begin
      credit_in <= ret_credit;
      credits <= credits - 3'(read_grant) + 3'(credit_in);
    end
  end

  assign ret_room = credits != 3'd0;

  // count cycles of ret_ without a credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_cycles <= 4'd0;
    end else if (credits != 3'd0) begin
      stall_cycles <= 4'd0;
    end else if (!ret_stalled) begin
      stall_cycles <= stall_cycles + 4'd1;
    end
  end

  assign ret_stalled = stall_cycles == 4'd8;

  // Report a backlog while retire jobs of two contexts wait, or while the
  // head job has 16 or more descriptors to retire and records compete for
  // the banks. The ingress then takes no descriptor for this slice, so the
  // walker catches up before the slice fills with acknowledged descriptors.
  // A stalled ret_ port ends the report, because the walker cannot catch up
  // then and the other slices' traffic must not wait on sch_ for the port.
  assign jobs_apart = job_pins != 3'b000 && job_pins != 3'b001 && job_pins != 3'b010 && job_pins != 3'b100;
  assign job_long = job_valid[0] && (flushing ? count[ENTRY_W:4] != '0 : !stop_distance[ENTRY_W+1] && stop_distance[ENTRY_W:4] != '0);

  // Count the descriptors that the slice takes against a pace of LEAD_RATE
  // in every 64 cycles. The lead rises by one for each descriptor taken and
  // falls by one in LEAD_RATE of every 64 cycles, held between -64 and 63.
  // The backlog is reported only while the lead is positive: a slice behind
  // that pace reports none until it is ahead again, so the report never
  // holds the slice's intake below the pace for longer than its round trip
  // through the ingress. The pace, 531 per 1,000 cycles, lies a little above
  // the specification's 500 so that a window of the intake holds 500 too.
  localparam int LEAD_RATE = 34;

  logic [5:0]         lead_phase;
  logic               lead_fall;
  logic signed [6:0]  lead;
  logic               lead_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_phase <= 6'd0;
      lead <= 7'sd0;
    end else begin
      lead_phase <= lead_phase + 6'd1;
      if (rec_taken && !lead_fall && lead != 7'sd63) begin
        lead <= lead + 7'sd1;
      end else if (!rec_taken && lead_fall && lead != -7'sd64) begin
        lead <= lead - 7'sd1;
      end
    end
  end

  assign lead_fall = lead_phase[0] || lead_phase[5:1] < 5'(LEAD_RATE - 32);
  assign lead_ahead = lead > 7'sd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_backlog <= 1'b0;
    end else begin
      crd_backlog <= (jobs_apart || (job_long && record_busy)) && !ret_stalled && lead_ahead;
    end
  end

  // carry the job beside the bank read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    read_ctx <= job_ctx[0];
    read_error <= flushing;
  end

  // drive the retire port from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      evt_flush <= 1'b0;
    end else begin
      ret_valid <= read_valid;
      evt_flush <= read_valid && read_error;
    end
  end

  always_ff @(posedge clk) begin
    ret_ctx <= read_ctx;
    ret_desc <= read_desc;
    ret_error <= read_error;
  end

endmodule
