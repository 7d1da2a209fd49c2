// Retry engine slice

module rte_slice
  import rte_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0]  scan_out,

  // records and clear markers
  input  logic                     rec_valid,
  input  logic                     rec_marker,
  input  logic                     rec_sent,
  input  logic [LCTX_W-1:0]        rec_ctx,
  input  logic [DESC_W-1:0]        rec_desc,

  // ACK and NACK
  input  logic                     ack_valid,
  input  logic [1:0]               ack_code,
  input  logic [PSN_W-1:0]         ack_psn,
  input  logic [LCTX_W-1:0]        ack_ctx,
  input  logic                     ack_abort,

  // replay heads
  output logic                     rpl_valid,
  output logic [LCTX_W-1:0]        rpl_ctx,
  output logic [DESC_W-1:0]        rpl_desc,
  input  logic                     rpl_credit,
  output logic                     rpl_active,
  output logic [LCTX_W-1:0]        rpl_active_ctx,
  output logic                     rpl_hold,
  output logic                     rpl_abort_ack,

  // credits
  output logic [1:0]               crd_entries,
  output logic                     crd_ack,
  output logic                     crd_record,
  output logic                     crd_backlog,

  // retire records
  output logic                     ret_valid,
  output logic [LCTX_W-1:0]        ret_ctx,
  output logic [DESC_W-1:0]        ret_desc,
  output logic                     ret_error,
  input  logic                     ret_credit,

  // blocked vector
  output logic                     blk_set_valid,
  output logic [LCTX_W-1:0]        blk_set_ctx,
  output logic                     blk_clr_valid,
  output logic [LCTX_W-1:0]        blk_clr_ctx,

  // configuration
  input  logic                     cfg_tick,
  input  logic [3:0]               cfg_timeout,
  input  logic [3:0]               cfg_backoff,
  input  logic [3:0]               cfg_jitter,
  input  logic [3:0]               cfg_retry,
  input  logic                     cfg_resume,
  input  logic [LCTX_W-1:0]        cfg_resume_ctx,

  // events
  output logic                     evt_timeout,
  output logic                     evt_flush,
  output logic                     evt_drop
);

  logic               rst_sync_n;

  logic               write_request;
  logic [DESC_W-1:0]  write_desc;
  logic               write_grant;
  logic [ENTRY_W-1:0] write_entry;

  logic               append_valid;
  logic               append_marker;
  logic [LCTX_W-1:0]  append_ctx;
  logic [ENTRY_W-1:0] append_entry;
  logic               append_flag;
  logic [PSN_W-1:0]   append_psn;
  logic               append_pop;

  logic               nack_now;
  logic [LCTX_W-1:0]  nack_now_ctx;
  logic               abort_now;
  logic               ack_op_valid;
  logic [1:0]         ack_op_code;
  logic [PSN_W-1:0]   ack_op_psn;
  logic [LCTX_W-1:0]  ack_op_ctx;
  logic [LCTX_W-1:0]  ack_op_match_ctx;
  logic               ack_op_match;
  logic               ack_op_behind;
  logic               ack_op_pop;
  logic [LCTX_W-1:0]  query_ctx [5];
  logic [4:0]         query_queued;
  logic [1:0]         query_job;

  logic               job_push;
  logic [1:0]         job_push_index;
  logic [LCTX_W-1:0]  job_push_ctx;
  logic [PSN_W-1:0]   job_push_stop;
  logic [1:0]         job_push_code;
  logic               job_push_progress;
  logic               job_push_flush;
  logic [1:0]         job_count;
  logic [2:0]         job_pins;
  logic [ENTRY_W-1:0] retire_head;
  logic [PSN_W-1:0]   retire_head_psn;
  logic [ENTRY_W:0]   retire_count;
  logic               retire_chain;
  logic               retire_credit;
  logic               retire_block;
  logic               retire_error;
  logic [ENTRY_W-1:0] retire_new_head;
  logic [1:0]         retire_index;
  logic               retire_end;
  logic [1:0]         retire_code;
  logic               retire_progress;
  logic               retire_flush;
  logic               retire_stale;
  logic               retire_request;
  logic               retire_grant;
  logic [DESC_W-1:0]  retire_desc;
  logic               record_busy;

  logic [2:0]         pend_set;
  logic [LCTX_W-1:0]  pend_ctx [3];
  logic               start_valid;
  logic [LCTX_W-1:0]  start_ctx;
  logic               start_pop;
  logic               start_done;
  logic               start_cancel;
  logic [1:0]         start_index;
  logic [ENTRY_W-1:0] start_entry;
  logic [ENTRY_W:0]   start_remaining;
  logic               append_notify;
  logic [ENTRY_W-1:0] append_notify_entry;
  logic               append_notify_sent;
  logic               marker_notify;
  logic               marker_applied;
  logic [LCTX_W-1:0]  record_query;
  logic               record_in_intake;
  logic               record_in_append;
  logic               record_found;
  logic               walk_active;
  logic [1:0]         walk_index;
  logic               walk_end;
  logic               walk_stop;
  logic               walk_yield;
  logic               replay_request;
  logic               replay_link;
  logic               link_replay;
  logic [ENTRY_W-1:0] replay_entry;
  logic               replay_grant;
  logic [DESC_W-1:0]  replay_desc;

  logic               link_write;
  logic [ENTRY_W-1:0] link_write_entry;
  logic [ENTRY_W-1:0] link_write_next;
  logic [ENTRY_W-1:0] link_read_entry;
  logic [ENTRY_W-1:0] link_next;

  logic [2:0]         load_valid;
  logic [LCTX_W-1:0]  load_ctx [3];
  logic [3:0]         load_ticks [3];
  logic               expire_valid;
  logic [LCTX_W-1:0]  expire_ctx;
  logic               expire_pop;
  logic               expire_waits;
  logic               expire_park;
  logic               load_put_off;
  logic               expire_queued;
  logic [3:0]         timeout_ticks;
  logic [3:0]         backoff_base;
  logic [3:0]         jitter;
  logic [4:0]         retry_limit;
  logic [LCTX_W-1:0]  exec_ctx;

  // synchronize the reset
  rte_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  // The flow stitches the scan chains.
  assign scan_out = '0;

  // record intake
  slc_record u_record (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .rec_valid     (rec_valid),
    .rec_marker    (rec_marker),
    .rec_sent      (rec_sent),
    .rec_ctx       (rec_ctx),
    .rec_desc      (rec_desc),
    .write_request (write_request),
    .write_desc    (write_desc),
    .write_grant   (write_grant),
    .write_entry   (write_entry),
    .append_valid  (append_valid),
    .append_marker (append_marker),
    .append_ctx    (append_ctx),
    .append_entry  (append_entry),
    .append_flag   (append_flag),
    .append_psn    (append_psn),
    .append_pop    (append_pop),
    .record_query  (record_query),
    .record_found  (record_in_intake),
    .ack_query     (ack_op_ctx),
    .ack_query_psn (ack_op_psn),
    .ack_found     (ack_op_behind),
    .crd_record    (crd_record)
  );

  // banks and free entries
  slc_bank u_bank (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .write_request  (write_request),
    .write_desc     (write_desc),
    .write_grant    (write_grant),
    .write_entry    (write_entry),
    .replay_request (replay_request),
    .replay_link    (replay_link),
    .replay_entry   (replay_entry),
    .replay_grant   (replay_grant),
    .replay_desc    (replay_desc),
    .retire_request (retire_request),
    .retire_entry   (retire_head),
    .retire_grant   (retire_grant),
    .retire_desc    (retire_desc),
    .link_replay    (link_replay),
    .crd_entries    (crd_entries)
  );

  // links, read for the walker that the bank schedule names
  assign link_read_entry = link_replay ? replay_entry : retire_head;

  slc_link u_link (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (link_write),
    .write_entry  (link_write_entry),
    .write_next   (link_write_next),
    .read_entry   (link_read_entry),
    .read_next    (link_next)
  );

  // ACK queue and retire walker
  assign query_ctx[0] = exec_ctx;
  assign record_busy = write_request || append_valid;

  slc_ack u_ack (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .ack_valid         (ack_valid),
    .ack_code          (ack_code),
    .ack_psn           (ack_psn),
    .ack_ctx           (ack_ctx),
    .ack_abort         (ack_abort),
    .crd_ack           (crd_ack),
    .nack_now          (nack_now),
    .nack_now_ctx      (nack_now_ctx),
    .abort_now         (abort_now),
    .op_valid          (ack_op_valid),
    .op_code           (ack_op_code),
    .op_psn            (ack_op_psn),
    .op_ctx            (ack_op_ctx),
    .op_match_ctx      (ack_op_match_ctx),
    .op_match          (ack_op_match),
    .op_pop            (ack_op_pop),
    .query_ctx         (query_ctx),
    .query_queued      (query_queued),
    .query_job         (query_job),
    .expire_query      (expire_ctx),
    .expire_queued     (expire_queued),
    .job_push          (job_push),
    .job_push_index    (job_push_index),
    .job_push_ctx      (job_push_ctx),
    .job_push_stop     (job_push_stop),
    .job_push_code     (job_push_code),
    .job_push_progress (job_push_progress),
    .job_push_flush    (job_push_flush),
    .job_count         (job_count),
    .job_pins          (job_pins),
    .head_psn          (retire_head_psn),
    .count             (retire_count),
    .chain             (retire_chain),
    .block             (retire_block),
    .error             (retire_error),
    .walk_index        (retire_index),
    .walk_end          (retire_end),
    .walk_code         (retire_code),
    .walk_progress     (retire_progress),
    .walk_flush        (retire_flush),
    .walk_stale        (retire_stale),
    .read_request      (retire_request),
    .read_grant        (retire_grant),
    .read_desc         (retire_desc),
    .ret_valid         (ret_valid),
    .ret_ctx           (ret_ctx),
    .ret_desc          (ret_desc),
    .ret_error         (ret_error),
    .ret_credit        (ret_credit),
    .ret_room          (retire_credit),
    .evt_flush         (evt_flush),
    .record_busy       (record_busy),
    .rec_taken         (rec_valid && !rec_marker),
    .crd_backlog       (crd_backlog)
  );

  // replay pick and walker
  assign record_found = record_in_intake || record_in_append;

  slc_replay u_replay (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .pend_set         (pend_set),
    .pend_ctx         (pend_ctx),
    .start_valid      (start_valid),
    .start_ctx        (start_ctx),
    .start_pop        (start_pop),
    .start_done       (start_done),
    .start_cancel     (start_cancel),
    .start_index      (start_index),
    .start_entry      (start_entry),
    .start_remaining  (start_remaining),
    .candidate_query  (query_ctx[1]),
    .candidate_queued (query_queued[1]),
    .candidate_job    (query_job[1]),
    .walk_query       (query_ctx[2]),
    .walk_queued      (query_queued[2]),
    .nack_now         (nack_now),
    .nack_now_ctx     (nack_now_ctx),
    .abort_now        (abort_now),
    .append_notify    (append_notify),
    .append_entry     (append_notify_entry),
    .append_sent      (append_notify_sent),
    .marker_notify    (marker_notify),
    .marker_applied   (marker_applied),
    .record_query     (record_query),
    .record_found     (record_found),
    .retire_step      (retire_grant),
    .retire_index     (retire_index),
    .retire_ctx       (query_ctx[4]),
    .retire_entry     (retire_head),
    .retire_new_head  (retire_new_head),
    .retire_block     (retire_block),
    .link_next        (link_next),
    .walk_active      (walk_active),
    .walk_index       (walk_index),
    .walk_end         (walk_end),
    .walk_stop        (walk_stop),
    .walk_yield       (walk_yield),
    .read_request     (replay_request),
    .read_link        (replay_link),
    .read_entry       (replay_entry),
    .read_grant       (replay_grant),
    .read_desc        (replay_desc),
    .rpl_valid        (rpl_valid),
    .rpl_ctx          (rpl_ctx),
    .rpl_desc         (rpl_desc),
    .rpl_credit       (rpl_credit),
    .rpl_active       (rpl_active),
    .rpl_active_ctx   (rpl_active_ctx),
    .rpl_hold         (rpl_hold),
    .rpl_abort_ack    (rpl_abort_ack),
    .blk_clr_valid    (blk_clr_valid),
    .blk_clr_ctx      (blk_clr_ctx)
  );

  // timers
  slc_timer u_timer (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .cfg_tick      (cfg_tick),
    .cfg_timeout   (cfg_timeout),
    .cfg_backoff   (cfg_backoff),
    .cfg_jitter    (cfg_jitter),
    .cfg_retry     (cfg_retry),
    .timeout_ticks (timeout_ticks),
    .backoff_base  (backoff_base),
    .jitter        (jitter),
    .retry_limit   (retry_limit),
    .load_valid    (load_valid),
    .load_ctx      (load_ctx),
    .load_ticks    (load_ticks),
    .load_put_off  (load_put_off),
    .expire_valid  (expire_valid),
    .expire_ctx    (expire_ctx),
    .expire_waits  (expire_waits),
    .expire_pop    (expire_pop),
    .expire_park   (expire_park)
  );

  // context table
  slc_ctx u_ctx (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .append_valid        (append_valid),
    .append_marker       (append_marker),
    .append_ctx          (append_ctx),
    .append_entry        (append_entry),
    .append_flag         (append_flag),
    .append_psn          (append_psn),
    .append_pop          (append_pop),
    .ack_op_valid        (ack_op_valid),
    .ack_op_code         (ack_op_code),
    .ack_op_psn          (ack_op_psn),
    .ack_op_ctx          (ack_op_ctx),
    .ack_op_match_ctx    (ack_op_match_ctx),
    .ack_op_match        (ack_op_match),
    .ack_op_behind       (ack_op_behind),
    .ack_op_pop          (ack_op_pop),
    .start_valid         (start_valid),
    .start_ctx           (start_ctx),
    .start_pop           (start_pop),
    .start_done          (start_done),
    .start_cancel        (start_cancel),
    .start_index         (start_index),
    .start_entry         (start_entry),
    .start_remaining     (start_remaining),
    .expire_valid        (expire_valid),
    .expire_ctx          (expire_ctx),
    .expire_queued       (expire_queued),
    .expire_waits        (expire_waits),
    .expire_pop          (expire_pop),
    .expire_park         (expire_park),
    .cfg_resume          (cfg_resume),
    .cfg_resume_ctx      (cfg_resume_ctx),
    .exec_ctx            (exec_ctx),
    .exec_queued         (query_queued[0]),
    .exec_job            (query_job[0]),
    .window_ctx          (query_ctx[3]),
    .window_queued       (query_queued[3]),
    .job_count           (job_count),
    .job_pins            (job_pins),
    .retire_index        (retire_index),
    .retire_step         (retire_grant),
    .retire_end          (retire_end),
    .retire_code         (retire_code),
    .retire_progress     (retire_progress),
    .retire_flush        (retire_flush),
    .retire_stale        (retire_stale),
    .retire_ctx          (query_ctx[4]),
    .retire_queued       (query_queued[4]),
    .retire_error        (retire_error),
    .retire_chain        (retire_chain),
    .retire_credit       (retire_credit),
    .retire_head         (retire_head),
    .retire_head_psn     (retire_head_psn),
    .retire_count        (retire_count),
    .retire_new_head     (retire_new_head),
    .job_push            (job_push),
    .job_push_index      (job_push_index),
    .job_push_ctx        (job_push_ctx),
    .job_push_stop       (job_push_stop),
    .job_push_code       (job_push_code),
    .job_push_progress   (job_push_progress),
    .job_push_flush      (job_push_flush),
    .walk_active         (walk_active),
    .walk_index          (walk_index),
    .walk_end            (walk_end),
    .walk_stop           (walk_stop),
    .walk_yield          (walk_yield),
    .append_notify       (append_notify),
    .append_notify_entry (append_notify_entry),
    .append_notify_sent  (append_notify_sent),
    .marker_notify       (marker_notify),
    .marker_applied      (marker_applied),
    .record_query        (record_query),
    .record_found        (record_in_append),
    .link_next           (link_next),
    .link_write          (link_write),
    .link_write_entry    (link_write_entry),
    .link_write_next     (link_write_next),
    .pend_set            (pend_set),
    .pend_ctx            (pend_ctx),
    .load_valid          (load_valid),
    .load_ctx            (load_ctx),
    .load_ticks          (load_ticks),
    .load_put_off        (load_put_off),
    .timeout_ticks       (timeout_ticks),
    .backoff_base        (backoff_base),
    .jitter              (jitter),
    .retry_limit         (retry_limit),
    .blk_set_valid       (blk_set_valid),
    .blk_set_ctx         (blk_set_ctx),
    .evt_timeout         (evt_timeout),
    .evt_drop            (evt_drop)
  );

endmodule
