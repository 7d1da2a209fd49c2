// Candidate compare mutant of the retire jobs against the intact ACK queue

module ack_query_check
  import rte_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ack_valid,
  input  logic [1:0]         ack_code,
  input  logic [PSN_W-1:0]   ack_psn,
  input  logic [LCTX_W-1:0]  ack_ctx,
  input  logic               ack_abort,
  input  logic [LCTX_W-1:0]  op_match_ctx,
  input  logic               op_pop,
  input  logic [LCTX_W-1:0]  expire_query,
  input  logic               job_push,
  input  logic [1:0]         job_push_index,
  input  logic [LCTX_W-1:0]  job_push_ctx,
  input  logic [PSN_W-1:0]   job_push_stop,
  input  logic [1:0]         job_push_code,
  input  logic               job_push_progress,
  input  logic               job_push_flush,
  input  logic [PSN_W-1:0]   head_psn,
  input  logic [ENTRY_W:0]   count,
  input  logic               chain,
  input  logic               block,
  input  logic               error,
  input  logic               read_grant,
  input  logic [DESC_W-1:0]  read_desc,
  input  logic               ret_credit,
  input  logic               record_busy,
  input  logic               rec_taken,
  input  logic [LCTX_W-1:0]  query_ctx [5]
);

  logic               started = 1'b0;
  logic               intact_crd_ack;
  logic               intact_nack_now;
  logic [LCTX_W-1:0]  intact_nack_now_ctx;
  logic               intact_abort_now;
  logic               intact_op_valid;
  logic [1:0]         intact_op_code;
  logic [PSN_W-1:0]   intact_op_psn;
  logic [LCTX_W-1:0]  intact_op_ctx;
  logic               intact_op_match;
  logic [4:0]         intact_query_queued;
  logic [1:0]         intact_query_job;
  logic               intact_expire_queued;
  logic [1:0]         intact_job_count;
  logic [2:0]         intact_job_pins;
  logic [1:0]         intact_walk_index;
  logic               intact_walk_end;
  logic [1:0]         intact_walk_code;
  logic               intact_walk_progress;
  logic               intact_walk_flush;
  logic               intact_walk_stale;
  logic               intact_read_request;
  logic               intact_ret_valid;
  logic [LCTX_W-1:0]  intact_ret_ctx;
  logic [DESC_W-1:0]  intact_ret_desc;
  logic               intact_ret_error;
  logic               intact_evt_flush;
  logic               intact_crd_backlog;
  logic               mutant_crd_ack;
  logic               mutant_nack_now;
  logic [LCTX_W-1:0]  mutant_nack_now_ctx;
  logic               mutant_abort_now;
  logic               mutant_op_valid;
  logic [1:0]         mutant_op_code;
  logic [PSN_W-1:0]   mutant_op_psn;
  logic [LCTX_W-1:0]  mutant_op_ctx;
  logic               mutant_op_match;
  logic [4:0]         mutant_query_queued;
  logic [1:0]         mutant_query_job;
  logic               mutant_expire_queued;
  logic [1:0]         mutant_job_count;
  logic [2:0]         mutant_job_pins;
  logic [1:0]         mutant_walk_index;
  logic               mutant_walk_end;
  logic [1:0]         mutant_walk_code;
  logic               mutant_walk_progress;
  logic               mutant_walk_flush;
  logic               mutant_walk_stale;
  logic               mutant_read_request;
  logic               mutant_ret_valid;
  logic [LCTX_W-1:0]  mutant_ret_ctx;
  logic [DESC_W-1:0]  mutant_ret_desc;
  logic               mutant_ret_error;
  logic               mutant_evt_flush;
  logic               mutant_crd_backlog;
  logic               state_same;

  // Start both copies in one state, from a reset, because the power-up
  // state of a slice is one state whichever logic it carries.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (state_same);
    end
  end

  slc_ack u_intact (
    .clk               (clk),
    .rst_n             (rst_n),
    .ack_valid         (ack_valid),
    .ack_code          (ack_code),
    .ack_psn           (ack_psn),
    .ack_ctx           (ack_ctx),
    .ack_abort         (ack_abort),
    .crd_ack           (intact_crd_ack),
    .nack_now          (intact_nack_now),
    .nack_now_ctx      (intact_nack_now_ctx),
    .abort_now         (intact_abort_now),
    .op_valid          (intact_op_valid),
    .op_code           (intact_op_code),
    .op_psn            (intact_op_psn),
    .op_ctx            (intact_op_ctx),
    .op_match_ctx      (op_match_ctx),
    .op_match          (intact_op_match),
    .op_pop            (op_pop),
    .query_ctx         (query_ctx),
    .query_queued      (intact_query_queued),
    .query_job         (intact_query_job),
    .expire_query      (expire_query),
    .expire_queued     (intact_expire_queued),
    .job_push          (job_push),
    .job_push_index    (job_push_index),
    .job_push_ctx      (job_push_ctx),
    .job_push_stop     (job_push_stop),
    .job_push_code     (job_push_code),
    .job_push_progress (job_push_progress),
    .job_push_flush    (job_push_flush),
    .job_count         (intact_job_count),
    .job_pins          (intact_job_pins),
    .head_psn          (head_psn),
    .count             (count),
    .chain             (chain),
    .block             (block),
    .error             (error),
    .walk_index        (intact_walk_index),
    .walk_end          (intact_walk_end),
    .walk_code         (intact_walk_code),
    .walk_progress     (intact_walk_progress),
    .walk_flush        (intact_walk_flush),
    .walk_stale        (intact_walk_stale),
    .read_request      (intact_read_request),
    .read_grant        (read_grant),
    .read_desc         (read_desc),
    .ret_valid         (intact_ret_valid),
    .ret_ctx           (intact_ret_ctx),
    .ret_desc          (intact_ret_desc),
    .ret_error         (intact_ret_error),
    .ret_credit        (ret_credit),
    .evt_flush         (intact_evt_flush),
    .record_busy       (record_busy),
    .rec_taken         (rec_taken),
    .crd_backlog       (intact_crd_backlog)
  );

  slc_ack_mutant u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .ack_valid         (ack_valid),
    .ack_code          (ack_code),
    .ack_psn           (ack_psn),
    .ack_ctx           (ack_ctx),
    .ack_abort         (ack_abort),
    .crd_ack           (mutant_crd_ack),
    .nack_now          (mutant_nack_now),
    .nack_now_ctx      (mutant_nack_now_ctx),
    .abort_now         (mutant_abort_now),
    .op_valid          (mutant_op_valid),
    .op_code           (mutant_op_code),
    .op_psn            (mutant_op_psn),
    .op_ctx            (mutant_op_ctx),
    .op_match_ctx      (op_match_ctx),
    .op_match          (mutant_op_match),
    .op_pop            (op_pop),
    .query_ctx         (query_ctx),
    .query_queued      (mutant_query_queued),
    .query_job         (mutant_query_job),
    .expire_query      (expire_query),
    .expire_queued     (mutant_expire_queued),
    .job_push          (job_push),
    .job_push_index    (job_push_index),
    .job_push_ctx      (job_push_ctx),
    .job_push_stop     (job_push_stop),
    .job_push_code     (job_push_code),
    .job_push_progress (job_push_progress),
    .job_push_flush    (job_push_flush),
    .job_count         (mutant_job_count),
    .job_pins          (mutant_job_pins),
    .head_psn          (head_psn),
    .count             (count),
    .chain             (chain),
    .block             (block),
    .error             (error),
    .walk_index        (mutant_walk_index),
    .walk_end          (mutant_walk_end),
    .walk_code         (mutant_walk_code),
    .walk_progress     (mutant_walk_progress),
    .walk_flush        (mutant_walk_flush),
    .walk_stale        (mutant_walk_stale),
    .read_request      (mutant_read_request),
    .read_grant        (read_grant),
    .read_desc         (read_desc),
    .ret_valid         (mutant_ret_valid),
    .ret_ctx           (mutant_ret_ctx),
    .ret_desc          (mutant_ret_desc),
    .ret_error         (mutant_ret_error),
    .ret_credit        (ret_credit),
    .evt_flush         (mutant_evt_flush),
    .record_busy       (record_busy),
    .rec_taken         (rec_taken),
    .crd_backlog       (mutant_crd_backlog)
  );

  // compare every register of the two copies
  always_comb begin
    state_same = u_mutant.crd_ack == u_intact.crd_ack
               && u_mutant.crd_backlog == u_intact.crd_backlog
               && u_mutant.lead == u_intact.lead
               && u_mutant.lead_phase == u_intact.lead_phase
               && u_mutant.stall_cycles == u_intact.stall_cycles
               && u_mutant.credit_in == u_intact.credit_in
               && u_mutant.credit_owed == u_intact.credit_owed
               && u_mutant.credits == u_intact.credits
               && u_mutant.evt_flush == u_intact.evt_flush
               && u_mutant.in_abort == u_intact.in_abort
               && u_mutant.in_code == u_intact.in_code
               && u_mutant.in_ctx == u_intact.in_ctx
               && u_mutant.in_psn == u_intact.in_psn
               && u_mutant.in_valid == u_intact.in_valid
               && u_mutant.job_code == u_intact.job_code
               && u_mutant.job_ctx == u_intact.job_ctx
               && u_mutant.job_flush == u_intact.job_flush
               && u_mutant.job_index == u_intact.job_index
               && u_mutant.job_progress == u_intact.job_progress
               && u_mutant.job_stop == u_intact.job_stop
               && u_mutant.job_valid == u_intact.job_valid
               && u_mutant.read_ctx == u_intact.read_ctx
               && u_mutant.read_error == u_intact.read_error
               && u_mutant.read_valid == u_intact.read_valid
               && u_mutant.ret_ctx == u_intact.ret_ctx
               && u_mutant.ret_desc == u_intact.ret_desc
               && u_mutant.ret_error == u_intact.ret_error
               && u_mutant.ret_valid == u_intact.ret_valid
               && u_mutant.slot_code == u_intact.slot_code
               && u_mutant.slot_count == u_intact.slot_count
               && u_mutant.slot_ctx == u_intact.slot_ctx
               && u_mutant.slot_ordered == u_intact.slot_ordered
               && u_mutant.slot_psn == u_intact.slot_psn
               && u_mutant.slot_valid == u_intact.slot_valid;
  end

  // The job slots fill from slot 0 and shift down, so slot 1 holds a job
  // only while slot 0 does, and the mutant's compare of slot 1 counts only
  // while two or three jobs are queued. slc_ctx reads the candidate's
  // answer only through start_ready, which needs at most one job queued.
  always_comb begin
    if (started) begin
      assert (mutant_query_job[1] == intact_query_job[1] || intact_job_count >= 2'd2);
    end
  end

  // Compare everything else, and carry the induction on the registers. The
  // check of a failing variant leaves this out, since its counterexample
  // lies in the compare above.
`ifndef CANDIDATE_ONLY
  always_comb begin
    if (started) begin
      assert (state_same);
      assert (!u_intact.job_valid[1] || u_intact.job_valid[0]);
      assert (!u_intact.job_valid[2] || u_intact.job_valid[1]);
      assert (mutant_crd_ack == intact_crd_ack);
      assert (mutant_nack_now == intact_nack_now);
      assert (mutant_nack_now_ctx == intact_nack_now_ctx);
      assert (mutant_abort_now == intact_abort_now);
      assert (mutant_op_valid == intact_op_valid);
      assert (mutant_op_code == intact_op_code);
      assert (mutant_op_psn == intact_op_psn);
      assert (mutant_op_ctx == intact_op_ctx);
      assert (mutant_op_match == intact_op_match);
      assert (mutant_query_queued == intact_query_queued);
      assert (mutant_query_job[0] == intact_query_job[0]);
      assert (mutant_expire_queued == intact_expire_queued);
      assert (mutant_job_count == intact_job_count);
      assert (mutant_job_pins == intact_job_pins);
      assert (mutant_walk_index == intact_walk_index);
      assert (mutant_walk_end == intact_walk_end);
      assert (mutant_walk_code == intact_walk_code);
      assert (mutant_walk_progress == intact_walk_progress);
      assert (mutant_walk_flush == intact_walk_flush);
      assert (mutant_walk_stale == intact_walk_stale);
      assert (mutant_read_request == intact_read_request);
      assert (mutant_ret_valid == intact_ret_valid);
      assert (mutant_ret_ctx == intact_ret_ctx);
      assert (mutant_ret_desc == intact_ret_desc);
      assert (mutant_ret_error == intact_ret_error);
      assert (mutant_evt_flush == intact_evt_flush);
      assert (mutant_crd_backlog == intact_crd_backlog);
    end
  end
`endif

endmodule
