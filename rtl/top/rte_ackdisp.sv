// ACK and NACK dispatch

module rte_ackdisp
  import rte_pkg::*;
#(
  parameter int INFLIGHT = 8,
  parameter int WAITING = 4,
  parameter int QUEUE = 39
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // ACK/NACK port
  input  logic                            an_valid,
  output logic                            an_ready_q,
  input  logic [1:0]                      an_code,
  input  logic [PSN_W-1:0]                an_psn,
  input  logic [CTX_W-1:0]                an_ctx,

  // abort answers and ACK credits
  input  logic [SLICES-1:0]               rpl_abort_ack,
  input  logic [SLICES-1:0]               crd_ack,

  // ACK/NACK to the slices
  output logic [SLICES-1:0]               ack_valid,
  output logic [1:0]                      ack_code,
  output logic [PSN_W-1:0]                ack_psn,
  output logic [LCTX_W-1:0]               ack_ctx,
  output logic                            ack_abort,

  // blocked vector
  output logic                            nack_set_valid,
  output logic [CTX_W-1:0]                nack_set_ctx,
  output logic [INFLIGHT-1:0]             inflight_valid,
  output logic [INFLIGHT-1:0][CTX_W-1:0]  inflight_ctx,

  // abort registers, two a slice, oldest first
  output logic [SLICES-1:0][1:0]              abort_valid,
  output logic [SLICES-1:0][1:0][LCTX_W-1:0]  abort_ctx,

  // NACKs waiting for an abort register
  output logic [WAITING-1:0]              waiting_valid,
  output logic [WAITING-1:0][CTX_W-1:0]   waiting_ctx,

  output logic                            evt_ack,
  output logic                            evt_nack,
  output logic                            evt_drop
);

  localparam int NACK_SLOTS = WAITING - 1;
  localparam int ITEM_W = 1 + 2 + PSN_W + CTX_W;
  localparam int CREDIT_W = $clog2(ACK_QUEUE + 1);
  localparam int COUNT_W = $clog2(QUEUE + 1);
  localparam int ROW_W = $clog2(QUEUE);
  localparam int DATA_W = PSN_W + LCTX_W;
  localparam int NACK_W = $clog2(NACK_SLOTS + 1);
  localparam int SLOT_W = $clog2(NACK_SLOTS);

  logic                   port_valid;
  logic [1:0]             port_code;
  logic [PSN_W-1:0]       port_psn;
  logic [CTX_W-1:0]       port_ctx;
  logic [1:0]             port_slice;
  logic                   port_nack;
  logic                   port_reserved;
  logic                   port_loaded;

  logic                   stage_valid;
  logic [1:0]             stage_code;
  logic [PSN_W-1:0]       stage_psn;
  logic [CTX_W-1:0]       stage_ctx;
  logic                   stage_loaded;
  logic                   stage_nack;
  logic                   stage_direct;
  logic                   stage_queued;

  logic [1:0]             stage_slice;
  logic                   queue_push;
  logic [ITEM_W-1:0]      head_item;
  logic                   head_leave;
  logic [SLICES-1:0]      head_nack;
  logic [SLICES-1:0]      head_loaded;
  logic [SLICES-1:0][1:0] head_code;
  logic [SLICES-1:0]      list_go;
  logic [1:0]             pick_slice;
  logic [1:0]             last_slice;
  logic [ROW_W-1:0]       pick_row;
  logic                   stage_go;
  logic [SLICES-1:0]      unloaded;
  logic [SLICES-1:0]      abort_full;

  logic [QUEUE-1:0]               row_free;
  logic [ROW_W-1:0]               free_row;
  logic [QUEUE-1:0][DATA_W-1:0]   row_data;
  logic [QUEUE-1:0][ROW_W-1:0]    row_next;
  logic [SLICES-1:0]              list_busy;
  logic [SLICES-1:0][ROW_W-1:0]   list_head;
  logic [SLICES-1:0][ROW_W-1:0]   list_tail;
  logic [SLICES-1:0]              list_link;
  logic                           link_valid;
  logic [ROW_W-1:0]               link_row;

  logic [COUNT_W-1:0]     held;
  logic [COUNT_W-1:0]     held_next;
  logic [NACK_W-1:0]      nacks_held;
  logic [NACK_W-1:0]      nacks_held_next;
  logic                   accept;
  logic                   dispatch;
  logic [ITEM_W-1:0]      dispatch_item;
  logic [1:0]             dispatch_slice;
  logic                   dispatch_load;
  logic                   dispatch_nack;

  logic [NACK_SLOTS-1:0]              slot_valid;
  logic [NACK_SLOTS-1:0]              slot_loaded;
  logic [NACK_SLOTS-1:0][1:0]         slot_code;
  logic [NACK_SLOTS-1:0][CTX_W-1:0]   slot_ctx;
  logic [NACK_SLOTS-1:0][ROW_W-1:0]   slot_row;
  logic [SLOT_W-1:0]                  free_slot;
  logic                               slot_take;

  logic [SLICES-1:0][CREDIT_W-1:0] ack_credits;
  logic [SLICES-1:0]               has_credit;

  logic                   sent_nack;
  logic [CTX_W-1:0]       sent_ctx;
  logic [1:0]             delayed_nack;
  logic [1:0][CTX_W-1:0]  delayed_ctx;

  // capture the ACK/NACK port
  assign accept = an_valid & an_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_code <= an_code;
      port_psn <= an_psn;
      port_ctx <= an_ctx;
    end
  end

  assign port_slice = port_ctx[1:0];
  assign port_nack = (port_code == CODE_NACK_CRC) | (port_code == CODE_NACK_RESOURCE);
  assign port_reserved = port_code == CODE_RESERVED;

  // count every accepted code, drop the reserved one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_ack <= 1'b0;
      evt_nack <= 1'b0;
      evt_drop <= 1'b0;
    end else begin
      evt_ack <= port_valid & (port_code == CODE_ACK);
      evt_nack <= port_valid & port_nack;
      evt_drop <= port_valid & port_reserved;
    end
  end

  // Load an abort register for every NACK, in the order the NACKs reach
  // the slice. A NACK that finds both registers of its slice loaded, or an
  // older NACK of that slice still waiting for one, loads when it leaves.
  for (genvar s = 0; s < SLICES; s++) begin : gen_unloaded
    logic [WAITING-1:0] waiting;

    for (genvar i = 0; i < WAITING; i++) begin : gen_entry
      assign waiting[i] = waiting_valid[i] & (waiting_ctx[i][1:0] == 2'(s));
    end

    assign unloaded[s] = |waiting;
    assign abort_full[s] = abort_valid[s][1];
  end

  assign port_loaded = port_nack & !abort_full[port_slice] & !unloaded[port_slice];

  for (genvar s = 0; s < SLICES; s++) begin : gen_abort
    logic              load;
    logic [LCTX_W-1:0] load_ctx;

    assign load = (port_valid & port_loaded & (port_slice == s)) | (dispatch_load & (dispatch_slice == s));
    assign load_ctx = (dispatch_load & (dispatch_slice == s)) ? dispatch_item[CTX_W-1:2] : port_ctx[CTX_W-1:2];

    // answer the oldest abort, load the first free register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        abort_valid[s] <= '0;
      end else if (rpl_abort_ack[s]) begin
        abort_valid[s] <= {1'b0, abort_valid[s][1] | load};
      end else if (load) begin
        abort_valid[s] <= {abort_valid[s][0], 1'b1};
      end
    end

    always_ff @(posedge clk) begin
      if (rpl_abort_ack[s]) begin
        abort_ctx[s][0] <= abort_valid[s][1] ? abort_ctx[s][1] : load_ctx;
      end else if (load & !abort_valid[s][0]) begin
        abort_ctx[s][0] <= load_ctx;
      end
      if (load) begin
        abort_ctx[s][1] <= load_ctx;
      end
    end
  end

  // second stage, which never stalls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= port_valid & !port_reserved;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      stage_code <= port_code;
      stage_psn <= port_psn;
      stage_ctx <= port_ctx;
      stage_loaded <= port_loaded;
    end
  end

  // set the blocked bit at the end of the second cycle
  assign stage_nack = (stage_code == CODE_NACK_CRC) | (stage_code == CODE_NACK_RESOURCE);
  assign nack_set_valid = stage_valid & stage_nack;
  assign nack_set_ctx = stage_ctx;

  // Keep the waiting items of each slice as a list through one shared set
  // of rows, so that a slice whose ACK queue is full holds back only its
  // own items and one slice's backlog can take every row. A NACK that
  // still has to load an abort register also waits for a free one. The
  // stage goes straight out when nothing of its slice waits and no queued
  // item goes.
  assign stage_slice = stage_ctx[1:0];

  // find each list head's NACK slot
  for (genvar s = 0; s < SLICES; s++) begin : gen_head
    always_comb begin
      head_nack[s] = 1'b0;
      head_loaded[s] = 1'b0;
      head_code[s] = CODE_ACK;
      for (int k = 0; k < NACK_SLOTS; k++) begin
        if (slot_valid[k] && slot_row[k] == list_head[s]) begin
          head_nack[s] = 1'b1;
          head_loaded[s] = slot_loaded[k];
          head_code[s] = slot_code[k];
        end
      end
    end

    assign list_go[s] = list_busy[s] & has_credit[s] & (!head_nack[s] | head_loaded[s] | !abort_full[s]);
  end

  // take the slices in turn
  always_comb begin
    pick_slice = '0;
    for (int k = SLICES; k >= 1; k--) begin
      if (list_go[2'(last_slice + 2'(k))]) begin
        pick_slice = 2'(last_slice + 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slice <= '0;
    end else if (head_leave) begin
      last_slice <= pick_slice;
    end
  end

  assign head_leave = |list_go;
  assign pick_row = list_head[pick_slice];
  assign head_item = {head_loaded[pick_slice], head_code[pick_slice], row_data[pick_row], pick_slice};
  assign stage_go = !stage_nack | stage_loaded | !abort_full[stage_slice];
  assign stage_direct = stage_valid & !head_leave & !list_busy[stage_slice] & has_credit[stage_slice] & stage_go;
  assign stage_queued = stage_valid & !stage_direct;
  assign queue_push = stage_queued;

  // take the first free row
  always_comb begin
    free_row = '0;
    for (int r = QUEUE - 1; r >= 0; r--) begin
      if (row_free[r]) begin
        free_row = ROW_W'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_free <= '1;
    end else begin
      for (int r = 0; r < QUEUE; r++) begin
        if (queue_push && free_row == ROW_W'(r)) begin
          row_free[r] <= 1'b0;
        end else if (head_leave && pick_row == ROW_W'(r)) begin
          row_free[r] <= 1'b1;
        end
      end
    end
  end

  // Link the new row behind the tail of its slice, unless that tail leaves
  // in the same cycle as the last of its list.
  for (genvar s = 0; s < SLICES; s++) begin : gen_list
    logic push;
    logic pop;
    logic empties;

    assign push = queue_push & (stage_slice == 2'(s));
    assign pop = head_leave & (pick_slice == 2'(s));
    assign empties = pop & (list_head[s] == list_tail[s]);
    assign list_link[s] = push & list_busy[s] & !empties;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        list_busy[s] <= 1'b0;
      end else begin
        list_busy[s] <= (list_busy[s] & !empties) | push;
      end
    end

    always_ff @(posedge clk) begin
      if (push & (!list_busy[s] | empties)) begin
        list_head[s] <= free_row;
      end else if (pop) begin
        list_head[s] <= row_next[pick_row];
      end
      if (push) begin
        list_tail[s] <= free_row;
      end
    end
  end

  assign link_valid = |list_link;
  assign link_row = list_tail[stage_slice];

  // Gate the clock of each row instead of holding it with a multiplexer.
  for (genvar r = 0; r < QUEUE; r++) begin : gen_row
    logic              data_clock;
    logic              next_clock;
    logic [DATA_W-1:0] stored_data;
    logic [ROW_W-1:0]  stored_next;

    rte_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (queue_push && free_row == ROW_W'(r)),
      .scan_en (scan_en),
      .gclk    (data_clock)
    );

    always_ff @(posedge data_clock) begin
      stored_data <= {stage_psn, stage_ctx[CTX_W-1:2]};
    end

    assign row_data[r] = stored_data;

    rte_clock_gate u_next_gate (
      .clk     (clk),
      .enable  (link_valid && link_row == ROW_W'(r)),
      .scan_en (scan_en),
      .gclk    (next_clock)
    );

    always_ff @(posedge next_clock) begin
      stored_next <= free_row;
    end

    assign row_next[r] = stored_next;
  end

  // Keep the context and row of every queued NACK in one of a few slots,
  // which the merge and the blocked vector compare, so that their compares
  // do not grow with the queue.
  always_comb begin
    free_slot = '0;
    for (int k = NACK_SLOTS - 1; k >= 0; k--) begin
      if (!slot_valid[k]) begin
        free_slot = SLOT_W'(k);
      end
    end
  end

  assign slot_take = queue_push & stage_nack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int k = 0; k < NACK_SLOTS; k++) begin
        if (slot_take && free_slot == SLOT_W'(k)) begin
          slot_valid[k] <= 1'b1;
        end else if (head_leave && slot_row[k] == pick_row) begin
          slot_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NACK_SLOTS; k++) begin
      if (slot_take && free_slot == SLOT_W'(k)) begin
        slot_loaded[k] <= stage_loaded;
        slot_code[k] <= stage_code;
        slot_ctx[k] <= stage_ctx;
        slot_row[k] <= free_row;
      end
    end
  end

  assign dispatch = head_leave | stage_direct;
  assign dispatch_item = head_leave ? head_item : {stage_loaded, stage_code, stage_psn, stage_ctx};
  assign dispatch_slice = dispatch_item[1:0];
  assign dispatch_nack = dispatch & (|dispatch_item[ITEM_W-2:ITEM_W-3]);
  assign dispatch_load = dispatch_nack & !dispatch_item[ITEM_W-1];

  // Offer ready only while the queue has room for everything past the
  // port, so that the first two stages never stall, and while the NACK
  // slots have room for every NACK past the port.
  assign held_next = held + COUNT_W'(accept) - COUNT_W'(dispatch) - COUNT_W'(port_valid & port_reserved);
  assign nacks_held_next = nacks_held + NACK_W'(accept && (an_code == CODE_NACK_CRC || an_code == CODE_NACK_RESOURCE)) - NACK_W'(dispatch_nack);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      nacks_held <= '0;
      an_ready_q <= 1'b0;
    end else begin
      held <= held_next;
      nacks_held <= nacks_held_next;
      an_ready_q <= held_next < COUNT_W'(QUEUE) && nacks_held_next < NACK_W'(NACK_SLOTS);
    end
  end

  // take one ACK credit per dispatch
  for (genvar s = 0; s < SLICES; s++) begin : gen_credit
    logic                take;
    logic [CREDIT_W-1:0] returned;

    assign has_credit[s] = |ack_credits[s];
    assign take = dispatch & (dispatch_slice == s);
    assign returned = ack_credits[s] + CREDIT_W'(crd_ack[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ack_credits[s] <= CREDIT_W'(ACK_QUEUE);
      end else if (take) begin
        ack_credits[s] <= returned - 1'b1;
      end else begin
        ack_credits[s] <= returned;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ack_valid[s] <= 1'b0;
      end else begin
        ack_valid[s] <= take;
      end
    end
  end

  // drive the slice ports
  always_ff @(posedge clk) begin
    if (dispatch) begin
      ack_abort <= |dispatch_item[ITEM_W-2:ITEM_W-3];
      ack_code <= dispatch_item[ITEM_W-2:ITEM_W-3];
      ack_psn <= dispatch_item[PSN_W+CTX_W-1:CTX_W];
      ack_ctx <= dispatch_item[CTX_W-1:2];
      sent_ctx <= dispatch_item[CTX_W-1:0];
    end
  end

  // Remember the NACKs sent in the last two cycles too, because a slice
  // decides its clear request before those reach its own queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_nack <= 1'b0;
      delayed_nack <= '0;
    end else begin
      sent_nack <= dispatch_nack;
      delayed_nack <= {delayed_nack[0], sent_nack};
    end
  end

  always_ff @(posedge clk) begin
    delayed_ctx <= {delayed_ctx[0], sent_ctx};
  end

  // List the NACKs that wait for an abort register, so that the merge
  // discards their heads from the second cycle on as a register would.
  assign waiting_valid[0] = stage_valid & stage_nack & !stage_loaded;
  assign waiting_ctx[0] = stage_ctx;
  for (genvar k = 0; k < NACK_SLOTS; k++) begin : gen_waiting
    assign waiting_valid[1+k] = slot_valid[k] & !slot_loaded[k];
    assign waiting_ctx[1+k] = slot_ctx[k];
  end

  // list the NACKs in flight, the reserved code never passes the port
  assign inflight_valid[0] = port_valid & port_nack;
  assign inflight_ctx[0] = port_ctx;
  assign inflight_valid[1] = nack_set_valid;
  assign inflight_ctx[1] = stage_ctx;
  for (genvar k = 0; k < NACK_SLOTS; k++) begin : gen_queued
    assign inflight_valid[2+k] = slot_valid[k];
    assign inflight_ctx[2+k] = slot_ctx[k];
  end
  assign inflight_valid[NACK_SLOTS+2] = sent_nack;
  assign inflight_ctx[NACK_SLOTS+2] = sent_ctx;
  assign inflight_valid[NACK_SLOTS+3] = delayed_nack[0];
  assign inflight_ctx[NACK_SLOTS+3] = delayed_ctx[0];
  assign inflight_valid[NACK_SLOTS+4] = delayed_nack[1];
  assign inflight_ctx[NACK_SLOTS+4] = delayed_ctx[1];

endmodule
