// Context table and open contexts

module slc_ctx
  import rte_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // appends and markers from slc_record
  input  logic               append_valid,
  input  logic               append_marker,
  input  logic [LCTX_W-1:0]  append_ctx,
  input  logic [ENTRY_W-1:0] append_entry,
  input  logic               append_flag,
  input  logic [PSN_W-1:0]   append_psn,
  output logic               append_pop,

  // ACK and NACK from slc_ack
  input  logic               ack_op_valid,
  input  logic [1:0]         ack_op_code,
  input  logic [PSN_W-1:0]   ack_op_psn,
  input  logic [LCTX_W-1:0]  ack_op_ctx,
  output logic [LCTX_W-1:0]  ack_op_match_ctx,
  input  logic               ack_op_match,
  input  logic               ack_op_behind,
  output logic               ack_op_pop,

  // replay start from slc_replay
  input  logic               start_valid,
  input  logic [LCTX_W-1:0]  start_ctx,
  output logic               start_pop,
  output logic               start_done,
  output logic               start_cancel,
  output logic [1:0]         start_index,
  output logic [ENTRY_W-1:0] start_entry,
  output logic [ENTRY_W:0]   start_remaining,

  // timer expiry from slc_timer
  input  logic               expire_valid,
  input  logic [LCTX_W-1:0]  expire_ctx,
  input  logic               expire_queued,
  input  logic               expire_waits,
  output logic               expire_pop,
  output logic               expire_park,

  // resume request from the registers
  input  logic               cfg_resume,
  input  logic [LCTX_W-1:0]  cfg_resume_ctx,

  // NACK lookups for the executing context and the window stage
  output logic [LCTX_W-1:0]  exec_ctx,
  input  logic               exec_queued,
  input  logic               exec_job,
  output logic [LCTX_W-1:0]  window_ctx,
  input  logic               window_queued,

  // retire walker
  input  logic [1:0]         job_count,
  input  logic [2:0]         job_pins,
  input  logic [1:0]         retire_index,
  input  logic               retire_step,
  input  logic               retire_end,
  input  logic [1:0]         retire_code,
  input  logic               retire_progress,
  input  logic               retire_flush,
  input  logic               retire_stale,
  output logic [LCTX_W-1:0]  retire_ctx,
  input  logic               retire_queued,
  input  logic               retire_credit,
  output logic               retire_error,
  output logic               retire_chain,
  output logic [ENTRY_W-1:0] retire_head,
  output logic [PSN_W-1:0]   retire_head_psn,
  output logic [ENTRY_W:0]   retire_count,
  output logic [ENTRY_W-1:0] retire_new_head,
  output logic               job_push,
  output logic [1:0]         job_push_index,
  output logic [LCTX_W-1:0]  job_push_ctx,
  output logic [PSN_W-1:0]   job_push_stop,
  output logic [1:0]         job_push_code,
  output logic               job_push_progress,
  output logic               job_push_flush,

  // replay walker
  input  logic               walk_active,
  input  logic [1:0]         walk_index,
  input  logic               walk_end,
  input  logic               walk_stop,
  input  logic               walk_yield,
  output logic               append_notify,
  output logic [ENTRY_W-1:0] append_notify_entry,
  output logic               append_notify_sent,
  output logic               marker_notify,
  output logic               marker_applied,
  input  logic [LCTX_W-1:0]  record_query,
  output logic               record_found,

  // link of the stepping walker, link write of an append
  input  logic [ENTRY_W-1:0] link_next,
  output logic               link_write,
  output logic [ENTRY_W-1:0] link_write_entry,
  output logic [ENTRY_W-1:0] link_write_next,

  // replay requests
  output logic [2:0]         pend_set,
  output logic [LCTX_W-1:0]  pend_ctx [3],

  // timer loads
  output logic [2:0]         load_valid,
  output logic [LCTX_W-1:0]  load_ctx [3],
  output logic [3:0]         load_ticks [3],
  output logic               load_put_off,

  // configuration
  input  logic [3:0]         timeout_ticks,
  input  logic [3:0]         backoff_base,
  input  logic [3:0]         jitter,
  input  logic [4:0]         retry_limit,

  // blocked-vector set and events
  output logic               blk_set_valid,
  output logic [LCTX_W-1:0]  blk_set_ctx,
  output logic               evt_timeout,
  output logic               evt_drop
);

  localparam int REGS = 3;
  localparam int COUNT_W = ENTRY_W + 1;
  localparam int USED_W = 3 * ENTRY_W + 1 + PSN_W + 4 + 2 + 4;
  localparam int PAD_W = 64 - USED_W;
  localparam int CONTEXTS = 256;

  localparam logic [2:0] OP_APPEND = 3'd0;
  localparam logic [2:0] OP_MARKER = 3'd1;
  localparam logic [2:0] OP_ACK = 3'd2;
  localparam logic [2:0] OP_EXPIRE = 3'd3;
  localparam logic [2:0] OP_START = 3'd4;
  localparam logic [2:0] OP_RESUME = 3'd5;

  // open context registers
  logic               open_valid [REGS];
  logic               open_dirty [REGS];
  logic [LCTX_W-1:0]  open_ctx [REGS];
  logic [ENTRY_W-1:0] open_head [REGS];
  logic [ENTRY_W-1:0] open_tail [REGS];
  logic [COUNT_W-1:0] open_count [REGS];
  logic [PSN_W-1:0]   open_psn [REGS];
  logic [3:0]         open_retry [REGS];
  logic [1:0]         open_exp [REGS];
  logic               open_marked [REGS];
  logic               open_backoff [REGS];
  logic               open_pend [REGS];
  logic               open_walk [REGS];
  logic               open_error [REGS];
  logic [COUNT_W-1:0] count_next [REGS];
  logic [REGS-1:0]    left_after;
  logic [1:0]         recent;

  // lookup stage
  logic               g0_valid;
  logic [2:0]         g0_kind;
  logic [LCTX_W-1:0]  g0_ctx;
  logic [ENTRY_W-1:0] g0_entry;
  logic               g0_flag;
  logic [PSN_W-1:0]   g0_psn;
  logic [1:0]         g0_code;
  logic [REGS-1:0]    g0_hits;
  logic               g0_hit;
  logic [1:0]         g0_hit_index;
  logic               g0_miss;
  logic               g0_leave;
  logic               g0_free;
  logic [REGS-1:0]    pinned;
  logic [REGS-1:0]    spare;
  logic               victim_found;
  logic [1:0]         victim;
  logic [1:0]         recent_now;
  logic [CONTEXTS-1:0] written;

  // fill stage
  logic               g1_valid;
  logic [2:0]         g1_kind;
  logic [LCTX_W-1:0]  g1_ctx;
  logic [ENTRY_W-1:0] g1_entry;
  logic               g1_flag;
  logic [PSN_W-1:0]   g1_psn;
  logic [1:0]         g1_code;
  logic [1:0]         g1_victim;
  logic               g1_written;
  logic               g1_writeback;

  // execute stage
  logic               x_valid;
  logic [2:0]         x_kind;
  logic [LCTX_W-1:0]  x_ctx;
  logic [ENTRY_W-1:0] x_entry;
  logic               x_flag;
  logic [PSN_W-1:0]   x_psn;
  logic [1:0]         x_code;
  logic [1:0]         x_index;

  // table port
  logic               table_ce;
  logic               table_we;
  logic [7:0]         table_addr;
  logic [63:0]        table_wdata;
  logic [63:0]        table_rdata;
  logic [63:0]        fill_word;

  // operation counts for the retire walker
  logic               replay_busy;
  logic [3:0]         pipe_ops;
  logic               pipe_none;
  logic               pipe_one;
  logic               pipe_two;
  logic               retire_none;
  logic               retire_one;
  logic               retire_room;
  logic               retire_single;
  logic               walk_leaves;
  logic               window_leaves;
  logic [LCTX_W-1:0]  retire_pick_ctx;
  logic [1:0]         retire_pick_index;
  logic               retire_pick_held;
  logic               take_append;
  logic               start_ready;
  logic               take_start;
  logic               start_first;
  logic               take_ack;
  logic               ack_room;
  logic               ack_ready;
  logic               ack_first;
  logic               ack_turn;
  logic               take_expire;
  logic               take_resume;
  logic               expire_behind;
  logic               expire_ready;
  logic               expire_room;
  logic               resume_valid;
  logic [LCTX_W-1:0]  resume_ctx;

  // executing context
  logic [ENTRY_W-1:0] xr_head;
  logic [ENTRY_W-1:0] xr_tail;
  logic [COUNT_W-1:0] xr_count;
  logic [PSN_W-1:0]   xr_psn;
  logic [3:0]         xr_retry;
  logic               xr_marked;
  logic               xr_backoff;
  logic               xr_pend;
  logic               xr_walk;
  logic               xr_error;
  logic               x_append;
  logic               x_ack;
  logic               x_expire;
  logic               x_start;
  logic               x_resume;
  logic               x_stepped;
  logic               y_valid;
  logic [LCTX_W-1:0]  y_ctx;
  logic [PSN_W-1:0]   y_psn;
  logic [1:0]         y_code;
  logic [1:0]         y_index;
  logic [PSN_W-1:0]   y_distance;
  logic [COUNT_W-1:0] y_count;
  logic               in_window;
  logic               y_error;
  logic               y_live;
  logic               y_drop;
  logic               y_clear_request;
  logic               x_backoff_over;
  logic               x_timeout_due;
  logic               x_flush_due;
  logic               x_give_back;
  logic               x_timeout;
  logic [4:0]         x_retry_bumped;
  logic               x_flush;
  logic               x_error_flush;
  logic               x_leave_error;
  logic               x_set_error;
  logic               nack_behind;
  logic               x_set_marked;
  logic               x_clr_marked;
  logic               x_set_pend;
  logic               x_clr_pend;
  logic               x_set_walk;
  logic               x_clr_backoff;
  logic               x_write_retry;

  // retiring context
  logic [3:0]         rr_retry;
  logic [1:0]         rr_exp;
  logic               rr_pend;
  logic               rr_backoff;
  logic               rr_walk;
  logic               r_set_error;
  logic [3:0]         base_retry;
  logic [1:0]         base_exp;
  logic [4:0]         bumped_retry;
  logic [6:0]         backoff_shifted;
  logic [3:0]         backoff_capped;
  logic [4:0]         backoff_sum;
  logic [3:0]         backoff_ticks;
  logic               r_write_retry;
  logic [3:0]         r_retry;
  logic [1:0]         r_exp;
  logic               r_set_pend;
  logic               r_set_marked;
  logic               r_clr_marked;
  logic               r_set_backoff;
  logic               r_clr_backoff;
  logic               r_load;
  logic [3:0]         r_ticks;

  // pick the next operation, records first
  assign g0_free = !g0_valid || g0_leave;

  // count retire jobs and the operations that will make them
  assign pipe_ops[0] = g0_valid && (g0_kind == OP_ACK || g0_kind == OP_EXPIRE);
  assign pipe_ops[1] = g1_valid && (g1_kind == OP_ACK || g1_kind == OP_EXPIRE);
  assign pipe_ops[2] = x_valid && (x_kind == OP_ACK || x_kind == OP_EXPIRE);
  assign pipe_ops[3] = y_valid;
  assign pipe_none = pipe_ops == 4'b0000;
  assign pipe_one = pipe_ops == 4'b0001 || pipe_ops == 4'b0010 || pipe_ops == 4'b0100 || pipe_ops == 4'b1000;
  assign pipe_two = pipe_ops == 4'b0011 || pipe_ops == 4'b0101 || pipe_ops == 4'b0110 || pipe_ops == 4'b1001 || pipe_ops == 4'b1010 || pipe_ops == 4'b1100;
  assign retire_none = job_count == 2'd0 && pipe_none;
  assign retire_one = (job_count == 2'd0 && pipe_one) || (job_count == 2'd1 && pipe_none);
  assign retire_room = retire_none || retire_one || (job_count == 2'd0 && pipe_two) || (job_count == 2'd1 && pipe_one) || (job_count == 2'd2 && pipe_none);

  // Queued retire jobs of one context pin a single register, however many
  // there are, so they count as one retire context.
  assign retire_single = pipe_none && (job_pins == 3'b001 || job_pins == 3'b010 || job_pins == 3'b100);

  // Count a retire context as gone when its walk ends now, or when its ACK
  // is in the window stage, retires one descriptor and walks next with a
  // retire credit in hand. An ACK taken now fills a register a cycle later,
  // and in the second case the spare one, a cycle before that walk frees its
  // own, so the next record still finds one unless a record delays the read.
  assign walk_leaves = retire_end && !retire_chain;
  assign window_leaves = y_valid && y_code == CODE_ACK && (y_distance == '0 || y_count == COUNT_W'(1)) && job_count == 2'd0 && retire_credit;
  // A resume goes ahead of every record, so that each record that reaches
  // the slice after it finds the context out of the error state.
  assign take_resume = g0_free && resume_valid;
  assign take_append = g0_free && !resume_valid && append_valid && !(start_first && start_ready) && !ack_turn;
  // Keep the retire jobs on one context while the replay walker runs, and on
  // two while it is idle, so that the walkers pin at most two registers and a
  // record always finds one to fill. A replay start waits until one retire
  // context is left. Expiries, and ACKs and NACKs that join the last retire
  // job's register, pass it meanwhile, because the retire port can stall for
  // any time. Other ACKs and NACKs wait with it, so that the retire jobs
  // drain and acknowledged traffic of another context cannot hold the start.
  assign replay_busy = walk_active || (g0_valid && g0_kind == OP_START) || (g1_valid && g1_kind == OP_START) || (x_valid && x_kind == OP_START);
  assign start_ready = start_valid && (retire_none || retire_one || retire_single);
  assign take_start = g0_free && !resume_valid && (!append_valid || start_first) && start_ready;

  // A replay start that a record kept out goes ahead of the next record,
  // so that a stream of records cannot hold the start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_first <= 1'b0;
    end else begin
      start_first <= start_ready && take_append;
    end
  end
  // An expiry goes ahead of ACKs and NACKs, except those of its own context
  // that reached the slice before it: one of them may bring progress, which
  // wins and reloads the timer.
  assign expire_behind = expire_queued
                         || (g0_valid && g0_kind == OP_ACK && g0_ctx == expire_ctx)
                         || (g1_valid && g1_kind == OP_ACK && g1_ctx == expire_ctx)
                         || (x_ack && x_ctx == expire_ctx)
                         || (y_valid && y_ctx == expire_ctx);
  assign expire_ready = expire_valid && !expire_behind;

  // The timer parks an expiry that waits for them, so that it holds back no
  // other expiry.
  assign expire_park = expire_valid && expire_behind;

  // An expiry can turn into a flush, whose retire job needs the room that
  // an ACK would. It is taken without that room and carries whether it had
  // it. A flush that finds none is put off to the timer, which parks it and
  // offers it again with the wait for room and the ACKs behind it.
  assign expire_room = pipe_none && (job_count == 2'd0 || (job_count == 2'd1 && !replay_busy));
  assign take_expire = g0_free && !resume_valid && !append_valid && !start_ready && expire_ready && (!expire_waits || expire_room);
  assign ack_room = retire_none || (retire_room && ack_op_match && retire_pick_held)
                    || (!replay_busy && (retire_one || (retire_room && (retire_single || (!start_valid && (walk_leaves || window_leaves))))));

  // An ACK or NACK that a record kept out goes ahead of the next record, so
  // that a stream of records cannot starve the retire walker of its jobs.
  // It never passes a queued marker of its own context, or a queued record
  // whose PSN it may name.
  assign ack_ready = ack_op_valid && ack_room && !start_ready && !expire_ready;
  assign ack_turn = ack_first && ack_ready && !ack_op_behind;
  assign take_ack = g0_free && !resume_valid && (!append_valid || ack_turn) && !start_ready && ack_op_valid && ack_room && !take_expire && !(expire_ready && expire_waits);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_first <= 1'b0;
    end else begin
      ack_first <= ack_ready && take_append;
    end
  end

  assign ack_op_match_ctx = retire_pick_ctx;
  assign append_pop = take_append;
  assign start_pop = take_start;
  assign ack_op_pop = take_ack;
  assign expire_pop = take_expire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g0_valid <= 1'b0;
    end else begin
      g0_valid <= (g0_valid && !g0_leave) || take_resume || take_append || take_start || take_ack || take_expire;
    end
  end

  // hold a resume request until the pipeline takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resume_valid <= 1'b0;
    end else begin
      resume_valid <= cfg_resume || (resume_valid && !take_resume);
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_resume) begin
      resume_ctx <= cfg_resume_ctx;
    end
  end

  // An ACK of the context of the last retire job pushed shares its register
  // while that job is queued, so it may join the jobs without pinning another.
  always_ff @(posedge clk) begin
    if (job_push) begin
      retire_pick_ctx <= job_push_ctx;
      retire_pick_index <= job_push_index;
    end
  end

  assign retire_pick_held = (job_pins[0] && retire_pick_index == 2'd0) || (job_pins[1] && retire_pick_index == 2'd1) || (job_pins[2] && retire_pick_index == 2'd2);

  always_ff @(posedge clk) begin
    if (take_resume) begin
      g0_kind <= OP_RESUME;
      g0_ctx <= resume_ctx;
    end else if (take_append) begin
      g0_kind <= append_marker ? OP_MARKER : OP_APPEND;
      g0_ctx <= append_ctx;
      g0_entry <= append_entry;
      g0_flag <= append_flag;
      g0_psn <= append_psn;
    end else if (take_start) begin
      g0_kind <= OP_START;
      g0_ctx <= start_ctx;
    end else if (take_ack) begin
      g0_kind <= OP_ACK;
      g0_ctx <= ack_op_ctx;
      g0_psn <= ack_op_psn;
      g0_code <= ack_op_code;
    end else if (take_expire) begin
      g0_kind <= OP_EXPIRE;
      g0_ctx <= expire_ctx;
      g0_flag <= expire_room;
    end
  end

  // look the context up in the open registers
  always_comb begin
    for (int i = 0; i < REGS; i++) begin
      g0_hits[i] = open_valid[i] && open_ctx[i] == g0_ctx;
    end
  end

  assign g0_hit = |g0_hits;
  assign g0_hit_index = g0_hits[2] ? 2'd2 : (g0_hits[1] ? 2'd1 : 2'd0);

  // keep walkers' registers and the one pinned by this cycle's execution
  assign recent_now = x_valid ? x_index : recent;

  always_comb begin
    for (int i = 0; i < REGS; i++) begin
      pinned[i] = job_pins[i] || (walk_active && walk_index == 2'(i));
      if (x_valid && x_index == 2'(i) && (x_kind == OP_ACK || x_kind == OP_EXPIRE || x_kind == OP_START)) begin
        pinned[i] = 1'b1;
      end
      if (y_valid && y_index == 2'(i)) begin
        pinned[i] = 1'b1;
      end
      spare[i] = !pinned[i];
    end
  end

  // prefer an empty register, then one not used last
  always_comb begin
    victim_found = |spare;
    victim = 2'd0;
    for (int i = REGS - 1; i >= 0; i--) begin
      if (spare[i]) begin
        victim = 2'(i);
      end
    end
    for (int i = REGS - 1; i >= 0; i--) begin
      if (spare[i] && 2'(i) != recent_now) begin
        victim = 2'(i);
      end
    end
    for (int i = REGS - 1; i >= 0; i--) begin
      if (spare[i] && !open_valid[i]) begin
        victim = 2'(i);
      end
    end
  end

  // A miss reads the table now and fills in the next cycle, during which
  // the lookup stage waits because the registers change.
  assign g0_miss = g0_valid && !g1_valid && g0_kind != OP_MARKER && !g0_hit && victim_found;
  assign g0_leave = g0_valid && !g1_valid && (g0_kind == OP_MARKER || g0_hit || victim_found);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g1_valid <= 1'b0;
    end else begin
      g1_valid <= g0_miss;
    end
  end

  always_ff @(posedge clk) begin
    if (g0_miss) begin
      g1_kind <= g0_kind;
      g1_ctx <= g0_ctx;
      g1_entry <= g0_entry;
      g1_flag <= g0_flag;
      g1_psn <= g0_psn;
      g1_code <= g0_code;
      g1_victim <= victim;
      g1_written <= written[g0_ctx];
    end
  end

  // read on a miss, write the victim back in the fill cycle
  assign g1_writeback = g1_valid && open_valid[g1_victim] && open_dirty[g1_victim];
  assign table_ce = g0_miss || g1_writeback;
  assign table_we = g1_writeback;
  assign table_addr = g1_valid ? open_ctx[g1_victim] : g0_ctx;
  assign table_wdata = {{PAD_W{1'b0}}, open_error[g1_victim], open_backoff[g1_victim], open_pend[g1_victim], open_marked[g1_victim], open_exp[g1_victim], open_retry[g1_victim], open_psn[g1_victim], open_count[g1_victim], open_tail[g1_victim], open_head[g1_victim]};

  rte_sram_256x64 u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // Table words never written read as an empty context, so the table
  // needs no clearing after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (g1_writeback) begin
      written[open_ctx[g1_victim]] <= 1'b1;
    end
  end

  assign fill_word = g1_written ? table_rdata : 64'd0;

  // move to execution
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= g1_valid || (g0_leave && !g0_miss);
    end
  end

  always_ff @(posedge clk) begin
    if (g1_valid) begin
      x_kind <= g1_kind;
      x_ctx <= g1_ctx;
      x_entry <= g1_entry;
      x_flag <= g1_flag;
      x_psn <= g1_psn;
      x_code <= g1_code;
      x_index <= g1_victim;
    end else begin
      x_kind <= g0_kind;
      x_ctx <= g0_ctx;
      x_entry <= g0_entry;
      x_flag <= g0_flag;
      x_psn <= g0_psn;
      x_code <= g0_code;
      x_index <= g0_hit_index;
    end
  end

  always_ff @(posedge clk) begin
    if (x_valid) begin
      recent <= x_index;
    end
  end

  // read the executing context
  assign xr_head = open_head[x_index];
  assign xr_tail = open_tail[x_index];
  assign xr_count = open_count[x_index];
  assign xr_psn = open_psn[x_index];
  assign xr_retry = open_retry[x_index];
  assign xr_marked = open_marked[x_index];
  assign xr_backoff = open_backoff[x_index];
  assign xr_pend = open_pend[x_index];
  assign xr_walk = open_walk[x_index];
  assign xr_error = open_error[x_index];
  assign exec_ctx = x_ctx;

  assign x_append = x_valid && x_kind == OP_APPEND;
  assign x_ack = x_valid && x_kind == OP_ACK;
  assign x_expire = x_valid && x_kind == OP_EXPIRE;
  assign x_start = x_valid && x_kind == OP_START;
  assign x_resume = x_valid && x_kind == OP_RESUME;
  assign x_stepped = retire_step && retire_index == x_index;

  // append behind the tail
  assign link_write = x_append && xr_count != '0;
  assign link_write_entry = xr_tail;
  assign link_write_next = x_entry;
  assign append_notify = x_append && xr_walk;
  assign append_notify_entry = x_entry;
  assign append_notify_sent = x_flag;
  assign marker_notify = x_valid && x_kind == OP_MARKER;
  assign marker_applied = x_flag;

  // find an append of a record of the queried context
  assign record_found = (g0_valid && g0_kind == OP_APPEND && g0_ctx == record_query)
                        || (g1_valid && g1_kind == OP_APPEND && g1_ctx == record_query)
                        || (x_append && x_ctx == record_query);

  // The window check of an ACK or NACK takes a second stage: the distance
  // to the head is registered here and compared with the count taken in the
  // same cycle. A later append only widens the window, and retire jobs stop
  // at absolute PSNs, so the snapshot stays safe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= x_ack;
    end
  end

  always_ff @(posedge clk) begin
    y_ctx <= x_ctx;
    y_psn <= x_psn;
    y_code <= x_code;
    y_index <= x_index;
    y_distance <= x_psn - xr_psn;
    y_count <= xr_count;
  end

  // check the ACK or NACK window
  assign window_ctx = y_ctx;
  assign in_window = y_count != '0 && y_distance[PSN_W-1:COUNT_W] == '0 && y_distance[COUNT_W-1:0] < y_count;
  assign y_error = open_error[y_index];
  assign y_live = in_window && !y_error;
  assign y_drop = y_valid && !y_live;
  assign y_clear_request = y_drop && y_code != CODE_ACK && !y_error && !open_walk[y_index] && !open_backoff[y_index] && !open_pend[y_index] && !window_queued;

  // time out or end a backoff
  assign x_backoff_over = x_expire && xr_backoff;
  assign x_timeout_due = x_expire && !xr_backoff && !xr_error && xr_count != '0 && !xr_walk && !xr_pend;
  assign x_retry_bumped = {1'b0, xr_retry} + 5'd1;
  assign x_error_flush = x_expire && xr_error && xr_count != '0;
  assign x_flush_due = (x_timeout_due && x_retry_bumped > retry_limit) || x_error_flush;

  // put off a flush taken without room
  assign x_give_back = x_flush_due && !x_flag;
  assign x_timeout = x_timeout_due && !x_give_back;
  assign x_flush = x_flush_due && !x_give_back;

  // Leave the error state only with an empty list and no flush walk left,
  // otherwise ignore the resume.
  assign x_leave_error = x_resume && xr_error && xr_count == '0 && !exec_job;
  assign x_set_error = x_flush;

  // Start a replay only when no NACK of the context waits anywhere,
  // otherwise give the request back.
  assign nack_behind = (g0_valid && g0_kind == OP_ACK && g0_code != CODE_ACK && g0_ctx == x_ctx) || (g1_valid && g1_kind == OP_ACK && g1_code != CODE_ACK && g1_ctx == x_ctx) || (y_valid && y_code != CODE_ACK && y_ctx == x_ctx);
  assign start_cancel = x_start && (exec_queued || exec_job || nack_behind || xr_walk);
  assign start_done = x_start && !start_cancel;
  assign start_index = x_index;
  assign start_entry = x_stepped ? link_next : xr_head;
  assign start_remaining = xr_marked ? xr_count - COUNT_W'(x_stepped) : '0;

  // state changes of the executing operation
  assign x_set_marked = (x_append && !x_flag && (!xr_walk || ((walk_end || walk_stop || walk_yield) && walk_index == x_index))) || (x_timeout && !x_flush);
  assign x_clr_marked = start_done && xr_marked;
  assign x_set_pend = (x_timeout && !x_flush) || (x_backoff_over && !xr_pend && !xr_walk) || x_leave_error;
  assign x_clr_pend = start_done;
  assign x_set_walk = start_done;
  assign x_clr_backoff = x_backoff_over;
  assign x_write_retry = x_timeout && !x_flush;

  // hand ACK, NACK and flush walks to the retire walker
  assign job_push = (y_valid && y_live) || x_flush;
  assign job_push_index = x_flush ? x_index : y_index;
  assign job_push_ctx = x_flush ? x_ctx : y_ctx;
  assign job_push_stop = (y_code == CODE_ACK) ? y_psn + PSN_W'(1) : y_psn;
  assign job_push_code = x_flush ? CODE_ACK : y_code;
  assign job_push_progress = y_code == CODE_ACK || y_distance != '0;
  assign job_push_flush = x_flush;

  // read the retiring context
  assign retire_ctx = open_ctx[retire_index];
  assign retire_head = open_head[retire_index];
  assign retire_head_psn = open_psn[retire_index];
  assign retire_count = open_count[retire_index];
  assign retire_new_head = (open_count[retire_index] == COUNT_W'(1) && x_append && x_index == retire_index) ? x_entry : link_next;
  assign rr_retry = open_retry[retire_index];
  assign rr_exp = open_exp[retire_index];
  assign rr_pend = open_pend[retire_index];
  assign rr_backoff = open_backoff[retire_index];
  assign rr_walk = open_walk[retire_index];
  assign retire_error = open_error[retire_index];

  // backoff of a resource NACK
  assign base_retry = retire_progress ? 4'd0 : rr_retry;
  assign base_exp = retire_progress ? 2'd0 : rr_exp;
  assign bumped_retry = {1'b0, base_retry} + 5'd1;
  assign backoff_shifted = {3'd0, backoff_base} << base_exp;
  assign backoff_capped = (backoff_shifted > 7'd15) ? 4'd15 : backoff_shifted[3:0];
  assign backoff_sum = {1'b0, backoff_capped} + {1'b0, jitter};
  assign backoff_ticks = backoff_sum[4] ? 4'd15 : backoff_sum[3:0];

  // decide what the end of a retire walk does
  always_comb begin
    retire_chain = 1'b0;
    r_write_retry = 1'b0;
    r_retry = base_retry;
    r_exp = base_exp;
    r_set_pend = 1'b0;
    r_set_marked = 1'b0;
    r_clr_marked = 1'b0;
    r_set_error = 1'b0;
    r_set_backoff = 1'b0;
    r_clr_backoff = 1'b0;
    r_load = 1'b0;
    r_ticks = 4'd0;
    if (retire_end) begin
      if (retire_flush) begin
        // Stay blocked in the error state after a flush. Records that
        // arrive meanwhile are flushed in turn.
        r_write_retry = 1'b1;
        r_retry = 4'd0;
        r_exp = 2'd0;
        r_clr_marked = 1'b1;
        r_clr_backoff = 1'b1;
        r_load = 1'b1;
      end else if (retire_code == CODE_ACK) begin
        r_write_retry = 1'b1;
        r_load = !rr_walk && !rr_pend && !rr_backoff;
        r_ticks = left_after[retire_index] ? timeout_ticks : 4'd0;
      end else if (retire_stale) begin
        // Drop a NACK whose PSN an earlier ACK retired, and request the
        // clear as for one outside its window.
        r_set_pend = !rr_walk && !rr_backoff && !rr_pend && !retire_queued;
      end else if (rr_pend) begin
        r_write_retry = 1'b1;
      end else if (bumped_retry > retry_limit) begin
        retire_chain = 1'b1;
        r_set_error = 1'b1;
      end else if (retire_code == CODE_NACK_CRC || backoff_ticks == 4'd0) begin
        r_write_retry = 1'b1;
        r_retry = bumped_retry[3:0];
        r_set_pend = 1'b1;
        r_set_marked = 1'b1;
        r_clr_backoff = 1'b1;
        r_load = 1'b1;
      end else begin
        r_write_retry = 1'b1;
        r_retry = bumped_retry[3:0];
        r_exp = (base_exp == 2'd3) ? 2'd3 : base_exp + 2'd1;
        r_set_marked = 1'b1;
        r_set_backoff = 1'b1;
        r_load = 1'b1;
        r_ticks = backoff_ticks;
      end
    end
  end

  // update the open registers
  always_comb begin
    for (int i = 0; i < REGS; i++) begin
      count_next[i] = open_count[i] + COUNT_W'(x_append && x_index == 2'(i)) - COUNT_W'(retire_step && retire_index == 2'(i));
      left_after[i] = (x_append && x_index == 2'(i)) || open_count[i] > COUNT_W'(1) || (open_count[i] == COUNT_W'(1) && !(retire_step && retire_index == 2'(i)));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < REGS; i++) begin
      if (g1_valid && g1_victim == 2'(i)) begin
        open_ctx[i] <= g1_ctx;
        open_head[i] <= fill_word[ENTRY_W-1:0];
        open_tail[i] <= fill_word[2*ENTRY_W-1:ENTRY_W];
        open_count[i] <= fill_word[3*ENTRY_W:2*ENTRY_W];
        open_psn[i] <= fill_word[3*ENTRY_W+PSN_W:3*ENTRY_W+1];
        open_retry[i] <= fill_word[3*ENTRY_W+PSN_W+4:3*ENTRY_W+PSN_W+1];
        open_exp[i] <= fill_word[3*ENTRY_W+PSN_W+6:3*ENTRY_W+PSN_W+5];
        open_marked[i] <= fill_word[3*ENTRY_W+PSN_W+7];
        open_pend[i] <= fill_word[3*ENTRY_W+PSN_W+8];
        open_backoff[i] <= fill_word[3*ENTRY_W+PSN_W+9];
        open_error[i] <= fill_word[3*ENTRY_W+PSN_W+10];
        open_walk[i] <= 1'b0;
      end else begin
        open_count[i] <= count_next[i];

        // advance the head past a retired entry
        if (retire_step && retire_index == 2'(i)) begin
          if (open_count[i] == COUNT_W'(1) && x_append && x_index == 2'(i)) begin
            open_head[i] <= x_entry;
            open_psn[i] <= x_psn;
          end else begin
            open_head[i] <= link_next;
            open_psn[i] <= open_psn[i] + PSN_W'(1);
          end
        end else if (x_append && x_index == 2'(i) && open_count[i] == '0) begin
          open_head[i] <= x_entry;
          open_psn[i] <= x_psn;
        end
        if (x_append && x_index == 2'(i)) begin
          open_tail[i] <= x_entry;
        end

        // apply walk ends before the executing operation
        if (retire_end && retire_index == 2'(i)) begin
          if (r_write_retry) begin
            open_retry[i] <= r_retry;
            open_exp[i] <= r_exp;
          end
        end else if (x_write_retry && x_index == 2'(i)) begin
          open_retry[i] <= x_retry_bumped[3:0];
        end
        open_marked[i] <= (open_marked[i] && !(retire_end && retire_index == 2'(i) && r_clr_marked) && !(x_clr_marked && x_index == 2'(i)))
                          || (x_set_marked && x_index == 2'(i))
                          || (retire_end && retire_index == 2'(i) && r_set_marked)
                          || ((walk_stop || walk_yield) && walk_index == 2'(i));
        open_pend[i] <= (open_pend[i] && !(x_clr_pend && x_index == 2'(i)))
                        || (x_set_pend && x_index == 2'(i))
                        || (y_clear_request && y_index == 2'(i))
                        || (retire_end && retire_index == 2'(i) && r_set_pend)
                        || (walk_yield && walk_index == 2'(i));
        open_backoff[i] <= (open_backoff[i] && !(x_clr_backoff && x_index == 2'(i)) && !(retire_end && retire_index == 2'(i) && r_clr_backoff))
                           || (retire_end && retire_index == 2'(i) && r_set_backoff);
        open_walk[i] <= (open_walk[i] && !((walk_end || walk_stop || walk_yield) && walk_index == 2'(i)))
                        || (x_set_walk && x_index == 2'(i));
        open_error[i] <= (open_error[i] && !(x_leave_error && x_index == 2'(i)))
                         || (x_set_error && x_index == 2'(i))
                         || (retire_end && retire_index == 2'(i) && r_set_error);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < REGS; i++) begin
        open_valid[i] <= 1'b0;
        open_dirty[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < REGS; i++) begin
        if (g1_valid && g1_victim == 2'(i)) begin
          open_valid[i] <= 1'b1;
          open_dirty[i] <= 1'b0;
        end else if ((x_valid && x_index == 2'(i) && x_kind != OP_MARKER) || (y_clear_request && y_index == 2'(i)) || (retire_step && retire_index == 2'(i)) || (retire_end && retire_index == 2'(i)) || ((walk_end || walk_stop || walk_yield) && walk_index == 2'(i))) begin
          open_dirty[i] <= 1'b1;
        end
      end
    end
  end

  // request replays
  assign pend_set[0] = x_set_pend || start_cancel;
  assign pend_ctx[0] = x_ctx;
  assign pend_set[1] = retire_end && r_set_pend;
  assign pend_ctx[1] = open_ctx[retire_index];
  assign pend_set[2] = y_clear_request;
  assign pend_ctx[2] = y_ctx;

  // load the timers: appends and put-off flushes, retire ends, replay ends
  // A record in the error state arms one tick, whose expiry flushes it. The
  // arm ignores a backoff that the flush walk ending in this cycle clears.
  assign load_valid[0] = (x_append && xr_count == '0 && (xr_error || (!xr_walk && !xr_pend && !xr_backoff))) || x_give_back;
  assign load_ctx[0] = x_ctx;
  assign load_ticks[0] = xr_error ? 4'd1 : timeout_ticks;
  assign load_put_off = x_give_back;
  assign load_valid[1] = r_load;
  assign load_ctx[1] = open_ctx[retire_index];
  assign load_ticks[1] = r_ticks;
  assign load_valid[2] = walk_end && !open_pend[walk_index] && !open_backoff[walk_index];
  assign load_ctx[2] = open_ctx[walk_index];
  assign load_ticks[2] = left_after[walk_index] ? timeout_ticks : 4'd0;

  // drive the set request and events from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_set_valid <= 1'b0;
      evt_timeout <= 1'b0;
      evt_drop <= 1'b0;
    end else begin
      blk_set_valid <= x_timeout;
      evt_timeout <= x_timeout;
      evt_drop <= y_drop || (retire_end && retire_stale);
    end
  end

  always_ff @(posedge clk) begin
    blk_set_ctx <= x_ctx;
  end

endmodule
