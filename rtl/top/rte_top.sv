// Retry engine top

module rte_top
  import rte_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              test_mode,
  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_W-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_W-1:0] scan_out,

  // scheduler
  input  logic              sch_valid,
  output logic              sch_ready,
  input  logic [DESC_W-1:0] sch_desc,
  input  logic [CTX_W-1:0]  sch_ctx,

  // packet engine
  output logic              pe_valid,
  input  logic              pe_ready,
  output logic [DESC_W-1:0] pe_desc,
  output logic [CTX_W-1:0]  pe_ctx,
  output logic              pe_replay,

  // ACK/NACK
  input  logic              an_valid,
  output logic              an_ready,
  input  logic [1:0]        an_code,
  input  logic [PSN_W-1:0]  an_psn,
  input  logic [CTX_W-1:0]  an_ctx,

  // retire
  output logic              ret_valid,
  input  logic              ret_ready,
  output logic [DESC_W-1:0] ret_desc,
  output logic [CTX_W-1:0]  ret_ctx,
  output logic              ret_error,

  // AHB-Lite
  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic [31:0]       ahb_hrdata
);

  localparam int INFLIGHT = 8;
  localparam int WAITING = 4;
  localparam int ACK_WAIT = 39;
  localparam int TOP_CHAIN = SLICES * SLICE_CHAINS;

  // The synchronized resets also clear the synchronizers in the register
  // block asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic                            core_rst_n;
  logic                            fabric_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  // configuration
  logic                            cfg_tick;
  logic [3:0]                      cfg_timeout;
  logic [3:0]                      cfg_backoff;
  logic [3:0]                      cfg_jitter;
  logic [3:0]                      cfg_retry;
  logic [SLICES-1:0]               cfg_resume;
  logic [LCTX_W-1:0]               cfg_resume_ctx;

  // records and markers
  logic [SLICES-1:0]               rec_valid;
  logic [SLICES-1:0]               rec_marker;
  logic [SLICES-1:0]               rec_sent;
  logic [SLICES-1:0][LCTX_W-1:0]   rec_ctx;
  logic [DESC_W-1:0]               rec_desc;

  // ACK/NACK to the slices
  logic [SLICES-1:0]               ack_valid;
  logic [1:0]                      ack_code;
  logic [PSN_W-1:0]                ack_psn;
  logic [LCTX_W-1:0]               ack_ctx;
  logic                            ack_abort;

  // slice outputs as they leave the slices
  logic [SLICES-1:0]               slice_rpl_valid;
  logic [SLICES-1:0][LCTX_W-1:0]   slice_rpl_ctx;
  logic [SLICES-1:0][DESC_W-1:0]   slice_rpl_desc;
  // The slices report their replay context, which the top does not need.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0]               slice_rpl_active;
  logic [SLICES-1:0][LCTX_W-1:0]   slice_rpl_active_ctx;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLICES-1:0]               slice_rpl_hold;
  logic [SLICES-1:0]               slice_rpl_abort_ack;
  logic [SLICES-1:0][1:0]          slice_crd_entries;
  logic [SLICES-1:0]               slice_crd_ack;
  logic [SLICES-1:0]               slice_crd_record;
  logic [SLICES-1:0]               slice_crd_backlog;

  // replay
  logic [SLICES-1:0]               replay_hold;
  logic [SLICES-1:0]               rpl_valid;
  logic [SLICES-1:0][LCTX_W-1:0]   rpl_ctx;
  logic [SLICES-1:0][DESC_W-1:0]   rpl_desc;
  logic [SLICES-1:0]               rpl_credit;
  logic [SLICES-1:0]               rpl_abort_ack;

  // credits
  logic [SLICES-1:0][1:0]          crd_entries;
  logic [SLICES-1:0]               crd_ack;
  logic [SLICES-1:0]               crd_record;
  logic [SLICES-1:0]               crd_backlog;

  // retire
  logic [SLICES-1:0]               slice_ret_valid;
  logic [SLICES-1:0][LCTX_W-1:0]   slice_ret_ctx;
  logic [SLICES-1:0][DESC_W-1:0]   slice_ret_desc;
  logic [SLICES-1:0]               slice_ret_error;
  logic [SLICES-1:0]               retire_valid;
  logic [SLICES-1:0][LCTX_W-1:0]   retire_ctx;
  logic [SLICES-1:0][DESC_W-1:0]   retire_desc;
  logic [SLICES-1:0]               retire_error;
  logic [SLICES-1:0]               ret_credit;

  // blocked vector requests
  logic [SLICES-1:0]               blk_set_valid;
  logic [SLICES-1:0][LCTX_W-1:0]   blk_set_ctx;
  logic [SLICES-1:0]               blk_clr_valid;
  logic [SLICES-1:0][LCTX_W-1:0]   blk_clr_ctx;

  // slice events
  logic [SLICES-1:0]               slice_evt_timeout;
  logic [SLICES-1:0]               slice_evt_flush;
  logic [SLICES-1:0]               slice_evt_drop;
  logic [SLICES-1:0]               slice_timeout;
  logic [SLICES-1:0]               slice_flush;
  logic [SLICES-1:0]               slice_drop;

  // ingress, blocked vector and merge
  logic [CTX_W-1:0]                lookup_ctx;
  logic                            lookup_blocked;
  logic                            nack_set_valid;
  logic [CTX_W-1:0]                nack_set_ctx;
  logic [INFLIGHT-1:0]             inflight_valid;
  logic [INFLIGHT-1:0][CTX_W-1:0]  inflight_ctx;
  logic [SLICES-1:0]               slice_set_valid;
  logic [SLICES-1:0][LCTX_W-1:0]   slice_set_ctx;
  logic [SLICES-1:0]               clear_valid;
  logic [SLICES-1:0][LCTX_W-1:0]   clear_ctx;
  logic [SLICES-1:0]               clear_applied;
  logic [SLICES-1:0][1:0]             abort_valid;
  logic [SLICES-1:0][1:0][LCTX_W-1:0] abort_ctx;
  logic [WAITING-1:0]                 waiting_valid;
  logic [WAITING-1:0][CTX_W-1:0]      waiting_ctx;
  logic                            new_valid;
  logic                            new_blocked;
  logic                            new_replay;
  logic [DESC_W-1:0]               new_desc;
  logic [CTX_W-1:0]                new_ctx;
  logic                            new_sent;
  logic                            new_discarded;
  logic [2:0]                      held_valid;
  logic [SLICES-1:0][LCTX_W-1:0]   clear_query;
  logic [SLICES-1:0]               clear_heads;
  logic [2:0][CTX_W-1:0]           held_ctx;
  logic                            win_valid;
  logic [DESC_W-1:0]               win_desc;
  logic [CTX_W-1:0]                win_ctx;
  logic                            win_replay;
  logic                            egress_space;

  // port handshakes before the reset gate
  logic                            sch_ready_q;
  logic                            an_ready_q;
  logic                            pe_valid_q;
  logic                            ret_valid_q;

  // event counts
  logic                            evt_new;
  logic                            evt_sent;
  logic                            evt_replay;
  logic                            evt_ack;
  logic                            evt_nack;
  logic                            evt_top_drop;
  logic                            egress_stalled;
  logic [2:0]                      evt_drop;
  logic [2:0]                      evt_timeout;
  logic [2:0]                      evt_flush;

  // synchronize both resets
  rte_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rte_reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  // Gate the handshakes with the synchronized core reset. It falls with the
  // pin even while clk is stopped, and rises only once the logic behind the
  // ports has left its synchronous reset.
  assign sch_ready = sch_ready_q & core_rst_n;
  assign an_ready = an_ready_q & core_rst_n;
  assign pe_valid = pe_valid_q & core_rst_n;
  assign ret_valid = ret_valid_q & core_rst_n;

  // Tie off the top's own chains, which the flow stitches.
  assign scan_out[SCAN_W-1:TOP_CHAIN] = '0;

  // Capture every slice output in a flop before any top logic, because the
  // slices sit up to 300 um away. The blocked vector captures its requests
  // itself.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      replay_hold <= '0;
      rpl_valid <= '0;
      rpl_abort_ack <= '0;
      crd_entries <= '0;
      crd_ack <= '0;
      crd_record <= '0;
      crd_backlog <= '0;
      retire_valid <= '0;
      slice_timeout <= '0;
      slice_flush <= '0;
      slice_drop <= '0;
    end else begin
      replay_hold <= slice_rpl_hold;
      rpl_valid <= slice_rpl_valid;
      rpl_abort_ack <= slice_rpl_abort_ack;
      crd_entries <= slice_crd_entries;
      crd_ack <= slice_crd_ack;
      crd_record <= slice_crd_record;
      crd_backlog <= slice_crd_backlog;
      retire_valid <= slice_ret_valid;
      slice_timeout <= slice_evt_timeout;
      slice_flush <= slice_evt_flush;
      slice_drop <= slice_evt_drop;
    end
  end

  always_ff @(posedge clk) begin
    rpl_ctx <= slice_rpl_ctx;
    rpl_desc <= slice_rpl_desc;
    retire_ctx <= slice_ret_ctx;
    retire_desc <= slice_ret_desc;
    retire_error <= slice_ret_error;
  end

  rte_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sch_valid       (sch_valid),
    .sch_ready_q     (sch_ready_q),
    .sch_desc        (sch_desc),
    .sch_ctx         (sch_ctx),
    .lookup_ctx      (lookup_ctx),
    .lookup_blocked  (lookup_blocked),
    .nack_set_valid  (nack_set_valid),
    .nack_set_ctx    (nack_set_ctx),
    .slice_set_valid (slice_set_valid),
    .slice_set_ctx   (slice_set_ctx),
    .clear_valid     (clear_valid),
    .clear_ctx       (clear_ctx),
    .clear_applied   (clear_applied),
    .replay_hold     (replay_hold),
    .replay_ctx      (rpl_ctx),
    .replay_taken    (rpl_credit),
    .new_valid       (new_valid),
    .new_blocked     (new_blocked),
    .new_desc        (new_desc),
    .new_ctx         (new_ctx),
    .new_replay      (new_replay),
    .new_sent        (new_sent),
    .new_discarded   (new_discarded),
    .held_valid      (held_valid),
    .held_ctx        (held_ctx),
    .crd_entries     (crd_entries),
    .crd_record      (crd_record),
    .crd_backlog     (crd_backlog),
    .rec_valid       (rec_valid),
    .rec_marker      (rec_marker),
    .rec_sent        (rec_sent),
    .rec_ctx         (rec_ctx),
    .rec_desc        (rec_desc),
    .evt_new         (evt_new)
  );

  rte_blocked #(
    .INFLIGHT (INFLIGHT)
  ) u_blocked (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lookup_ctx      (lookup_ctx),
    .lookup_blocked  (lookup_blocked),
    .nack_set_valid  (nack_set_valid),
    .nack_set_ctx    (nack_set_ctx),
    .inflight_valid  (inflight_valid),
    .inflight_ctx    (inflight_ctx),
    .held_valid      (held_valid),
    .held_ctx        (held_ctx),
    .clear_query     (clear_query),
    .clear_heads     (clear_heads),
    .blk_set_valid   (blk_set_valid),
    .blk_set_ctx     (blk_set_ctx),
    .blk_clr_valid   (blk_clr_valid),
    .blk_clr_ctx     (blk_clr_ctx),
    .slice_set_valid (slice_set_valid),
    .slice_set_ctx   (slice_set_ctx),
    .clear_valid     (clear_valid),
    .clear_ctx       (clear_ctx),
    .clear_applied   (clear_applied)
  );

  rte_ackdisp #(
    .INFLIGHT (INFLIGHT),
    .WAITING  (WAITING),
    .QUEUE    (ACK_WAIT)
  ) u_ackdisp (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .an_valid       (an_valid),
    .an_ready_q     (an_ready_q),
    .an_code        (an_code),
    .an_psn         (an_psn),
    .an_ctx         (an_ctx),
    .rpl_abort_ack  (rpl_abort_ack),
    .crd_ack        (crd_ack),
    .ack_valid      (ack_valid),
    .ack_code       (ack_code),
    .ack_psn        (ack_psn),
    .ack_ctx        (ack_ctx),
    .ack_abort      (ack_abort),
    .nack_set_valid (nack_set_valid),
    .nack_set_ctx   (nack_set_ctx),
    .inflight_valid (inflight_valid),
    .inflight_ctx   (inflight_ctx),
    .abort_valid    (abort_valid),
    .abort_ctx      (abort_ctx),
    .waiting_valid  (waiting_valid),
    .waiting_ctx    (waiting_ctx),
    .evt_ack        (evt_ack),
    .evt_nack       (evt_nack),
    .evt_drop       (evt_top_drop)
  );

  rte_merge #(
    .WAITING (WAITING)
  ) u_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .new_valid      (new_valid),
    .new_blocked    (new_blocked),
    .new_desc       (new_desc),
    .new_ctx        (new_ctx),
    .new_replay     (new_replay),
    .new_sent       (new_sent),
    .new_discarded  (new_discarded),
    .rpl_valid      (rpl_valid),
    .rpl_ctx        (rpl_ctx),
    .rpl_desc       (rpl_desc),
    .rpl_credit     (rpl_credit),
    .clear_query    (clear_query),
    .clear_heads    (clear_heads),
    .abort_valid    (abort_valid),
    .abort_ctx      (abort_ctx),
    .waiting_valid  (waiting_valid),
    .waiting_ctx    (waiting_ctx),
    .egress_space   (egress_space),
    .win_valid      (win_valid),
    .win_desc       (win_desc),
    .win_ctx        (win_ctx),
    .win_replay     (win_replay)
  );

  rte_egress u_egress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .win_valid      (win_valid),
    .win_desc       (win_desc),
    .win_ctx        (win_ctx),
    .win_replay     (win_replay),
    .egress_space   (egress_space),
    .pe_valid_q     (pe_valid_q),
    .pe_ready       (pe_ready),
    .pe_desc        (pe_desc),
    .pe_ctx         (pe_ctx),
    .pe_replay      (pe_replay),
    .evt_sent       (evt_sent),
    .evt_replay     (evt_replay),
    .egress_stalled (egress_stalled)
  );

  rte_retire u_retire (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .slice_valid  (retire_valid),
    .slice_ctx    (retire_ctx),
    .slice_desc   (retire_desc),
    .slice_error  (retire_error),
    .slice_credit (ret_credit),
    .ret_valid_q  (ret_valid_q),
    .ret_ready    (ret_ready),
    .ret_desc     (ret_desc),
    .ret_ctx      (ret_ctx),
    .ret_error    (ret_error)
  );

  // add up the slice events
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      evt_drop <= '0;
      evt_timeout <= '0;
      evt_flush <= '0;
    end else begin
      evt_drop <= 3'(evt_top_drop) + 3'($countones(slice_drop));
      evt_timeout <= 3'($countones(slice_timeout));
      evt_flush <= 3'($countones(slice_flush));
    end
  end

  rte_regs u_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hrst_n         (fabric_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .cfg_tick       (cfg_tick),
    .cfg_timeout    (cfg_timeout),
    .cfg_backoff    (cfg_backoff),
    .cfg_jitter     (cfg_jitter),
    .cfg_retry      (cfg_retry),
    .cfg_resume     (cfg_resume),
    .cfg_resume_ctx (cfg_resume_ctx),
    .egress_stalled (egress_stalled),
    .evt_new        (evt_new),
    .evt_sent       (evt_sent),
    .evt_replay     (evt_replay),
    .evt_ack        (evt_ack),
    .evt_nack       (evt_nack),
    .evt_drop       (evt_drop),
    .evt_timeout    (evt_timeout),
    .evt_flush      (evt_flush)
  );

  // slices, slice s owns the contexts with c[1:0] = s
  rte_slice u_slice0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .rec_valid      (rec_valid[0]),
    .rec_marker     (rec_marker[0]),
    .rec_sent       (rec_sent[0]),
    .rec_ctx        (rec_ctx[0]),
    .rec_desc       (rec_desc),
    .ack_valid      (ack_valid[0]),
    .ack_code       (ack_code),
    .ack_psn        (ack_psn),
    .ack_ctx        (ack_ctx),
    .ack_abort      (ack_abort),
    .rpl_valid      (slice_rpl_valid[0]),
    .rpl_ctx        (slice_rpl_ctx[0]),
    .rpl_desc       (slice_rpl_desc[0]),
    .rpl_credit     (rpl_credit[0]),
    .rpl_active     (slice_rpl_active[0]),
    .rpl_active_ctx (slice_rpl_active_ctx[0]),
    .rpl_hold       (slice_rpl_hold[0]),
    .rpl_abort_ack  (slice_rpl_abort_ack[0]),
    .crd_entries    (slice_crd_entries[0]),
    .crd_ack        (slice_crd_ack[0]),
    .crd_record     (slice_crd_record[0]),
    .crd_backlog    (slice_crd_backlog[0]),
    .ret_valid      (slice_ret_valid[0]),
    .ret_ctx        (slice_ret_ctx[0]),
    .ret_desc       (slice_ret_desc[0]),
    .ret_error      (slice_ret_error[0]),
    .ret_credit     (ret_credit[0]),
    .blk_set_valid  (blk_set_valid[0]),
    .blk_set_ctx    (blk_set_ctx[0]),
    .blk_clr_valid  (blk_clr_valid[0]),
    .blk_clr_ctx    (blk_clr_ctx[0]),
    .cfg_tick       (cfg_tick),
    .cfg_timeout    (cfg_timeout),
    .cfg_backoff    (cfg_backoff),
    .cfg_jitter     (cfg_jitter),
    .cfg_retry      (cfg_retry),
    .cfg_resume     (cfg_resume[0]),
    .cfg_resume_ctx (cfg_resume_ctx),
    .evt_timeout    (slice_evt_timeout[0]),
    .evt_flush      (slice_evt_flush[0]),
    .evt_drop       (slice_evt_drop[0])
  );

  rte_slice u_slice1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .rec_valid      (rec_valid[1]),
    .rec_marker     (rec_marker[1]),
    .rec_sent       (rec_sent[1]),
    .rec_ctx        (rec_ctx[1]),
    .rec_desc       (rec_desc),
    .ack_valid      (ack_valid[1]),
    .ack_code       (ack_code),
    .ack_psn        (ack_psn),
    .ack_ctx        (ack_ctx),
    .ack_abort      (ack_abort),
    .rpl_valid      (slice_rpl_valid[1]),
    .rpl_ctx        (slice_rpl_ctx[1]),
    .rpl_desc       (slice_rpl_desc[1]),
    .rpl_credit     (rpl_credit[1]),
    .rpl_active     (slice_rpl_active[1]),
    .rpl_active_ctx (slice_rpl_active_ctx[1]),
    .rpl_hold       (slice_rpl_hold[1]),
    .rpl_abort_ack  (slice_rpl_abort_ack[1]),
    .crd_entries    (slice_crd_entries[1]),
    .crd_ack        (slice_crd_ack[1]),
    .crd_record     (slice_crd_record[1]),
    .crd_backlog    (slice_crd_backlog[1]),
    .ret_valid      (slice_ret_valid[1]),
    .ret_ctx        (slice_ret_ctx[1]),
    .ret_desc       (slice_ret_desc[1]),
    .ret_error      (slice_ret_error[1]),
    .ret_credit     (ret_credit[1]),
    .blk_set_valid  (blk_set_valid[1]),
    .blk_set_ctx    (blk_set_ctx[1]),
    .blk_clr_valid  (blk_clr_valid[1]),
    .blk_clr_ctx    (blk_clr_ctx[1]),
    .cfg_tick       (cfg_tick),
    .cfg_timeout    (cfg_timeout),
    .cfg_backoff    (cfg_backoff),
    .cfg_jitter     (cfg_jitter),
    .cfg_retry      (cfg_retry),
    .cfg_resume     (cfg_resume[1]),
    .cfg_resume_ctx (cfg_resume_ctx),
    .evt_timeout    (slice_evt_timeout[1]),
    .evt_flush      (slice_evt_flush[1]),
    .evt_drop       (slice_evt_drop[1])
  );

  rte_slice u_slice2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .rec_valid      (rec_valid[2]),
    .rec_marker     (rec_marker[2]),
    .rec_sent       (rec_sent[2]),
    .rec_ctx        (rec_ctx[2]),
    .rec_desc       (rec_desc),
    .ack_valid      (ack_valid[2]),
    .ack_code       (ack_code),
    .ack_psn        (ack_psn),
    .ack_ctx        (ack_ctx),
    .ack_abort      (ack_abort),
    .rpl_valid      (slice_rpl_valid[2]),
    .rpl_ctx        (slice_rpl_ctx[2]),
    .rpl_desc       (slice_rpl_desc[2]),
    .rpl_credit     (rpl_credit[2]),
    .rpl_active     (slice_rpl_active[2]),
    .rpl_active_ctx (slice_rpl_active_ctx[2]),
    .rpl_hold       (slice_rpl_hold[2]),
    .rpl_abort_ack  (slice_rpl_abort_ack[2]),
    .crd_entries    (slice_crd_entries[2]),
    .crd_ack        (slice_crd_ack[2]),
    .crd_record     (slice_crd_record[2]),
    .crd_backlog    (slice_crd_backlog[2]),
    .ret_valid      (slice_ret_valid[2]),
    .ret_ctx        (slice_ret_ctx[2]),
    .ret_desc       (slice_ret_desc[2]),
    .ret_error      (slice_ret_error[2]),
    .ret_credit     (ret_credit[2]),
    .blk_set_valid  (blk_set_valid[2]),
    .blk_set_ctx    (blk_set_ctx[2]),
    .blk_clr_valid  (blk_clr_valid[2]),
    .blk_clr_ctx    (blk_clr_ctx[2]),
    .cfg_tick       (cfg_tick),
    .cfg_timeout    (cfg_timeout),
    .cfg_backoff    (cfg_backoff),
    .cfg_jitter     (cfg_jitter),
    .cfg_retry      (cfg_retry),
    .cfg_resume     (cfg_resume[2]),
    .cfg_resume_ctx (cfg_resume_ctx),
    .evt_timeout    (slice_evt_timeout[2]),
    .evt_flush      (slice_evt_flush[2]),
    .evt_drop       (slice_evt_drop[2])
  );

  rte_slice u_slice3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out       (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .rec_valid      (rec_valid[3]),
    .rec_marker     (rec_marker[3]),
    .rec_sent       (rec_sent[3]),
    .rec_ctx        (rec_ctx[3]),
    .rec_desc       (rec_desc),
    .ack_valid      (ack_valid[3]),
    .ack_code       (ack_code),
    .ack_psn        (ack_psn),
    .ack_ctx        (ack_ctx),
    .ack_abort      (ack_abort),
    .rpl_valid      (slice_rpl_valid[3]),
    .rpl_ctx        (slice_rpl_ctx[3]),
    .rpl_desc       (slice_rpl_desc[3]),
    .rpl_credit     (rpl_credit[3]),
    .rpl_active     (slice_rpl_active[3]),
    .rpl_active_ctx (slice_rpl_active_ctx[3]),
    .rpl_hold       (slice_rpl_hold[3]),
    .rpl_abort_ack  (slice_rpl_abort_ack[3]),
    .crd_entries    (slice_crd_entries[3]),
    .crd_ack        (slice_crd_ack[3]),
    .crd_record     (slice_crd_record[3]),
    .crd_backlog    (slice_crd_backlog[3]),
    .ret_valid      (slice_ret_valid[3]),
    .ret_ctx        (slice_ret_ctx[3]),
    .ret_desc       (slice_ret_desc[3]),
    .ret_error      (slice_ret_error[3]),
    .ret_credit     (ret_credit[3]),
    .blk_set_valid  (blk_set_valid[3]),
    .blk_set_ctx    (blk_set_ctx[3]),
    .blk_clr_valid  (blk_clr_valid[3]),
    .blk_clr_ctx    (blk_clr_ctx[3]),
    .cfg_tick       (cfg_tick),
    .cfg_timeout    (cfg_timeout),
    .cfg_backoff    (cfg_backoff),
    .cfg_jitter     (cfg_jitter),
    .cfg_retry      (cfg_retry),
    .cfg_resume     (cfg_resume[3]),
    .cfg_resume_ctx (cfg_resume_ctx),
    .evt_timeout    (slice_evt_timeout[3]),
    .evt_flush      (slice_evt_flush[3]),
    .evt_drop       (slice_evt_drop[3])
  );

endmodule
