// ACK and NACK dispatch

module rte_ackdisp
  import rte_pkg::*;
#(
  parameter int INFLIGHT = 8,
  parameter int WAITING = 4,
  parameter int QUEUE = 47
) (
  input  logic                            clk,
  input  logic                            rst_n,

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

  logic                   queue_push;
  logic                   queue_pop;
  logic [QUEUE-1:0]       queue_valid;
  logic [QUEUE-1:0][ITEM_W-1:0] queue_entries;
  logic [QUEUE-1:0][SLOT_W-1:0] queue_slot;
  logic [ITEM_W-1:0]      head_item;
  logic                   head_leave;
  logic [QUEUE-1:0][1:0]  queue_slice;
  logic [QUEUE-1:0]       queue_ahead;
  logic [QUEUE-1:0]       queue_go;
  logic [QUEUE-1:0]       queue_same;
  logic [QUEUE-1:0]       queue_kept;
  logic [COUNT_W-1:0]      pick_index;
  logic [COUNT_W-1:0]      queue_count;
  logic                   stage_go;
  logic [SLICES-1:0]      unloaded;
  logic [SLICES-1:0]      abort_full;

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
  logic [NACK_SLOTS-1:0][CTX_W-1:0]   slot_ctx;
  logic [SLOT_W-1:0]                  free_slot;
  logic                               slot_take;
  logic                               slot_free;
  logic [SLOT_W-1:0]                  freed_slot;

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

  // Dispatch the oldest waiting item whose slice has an ACK credit and that
  // no older item of its slice waits ahead of, so that a slice whose ACK
  // queue is full holds back only its own items. A NACK that still has to
  // load an abort register also waits for a free one. The stage goes
  // straight out when nothing of its slice waits and no queued item goes.
  for (genvar i = 0; i < QUEUE; i++) begin : gen_slice
    assign queue_slice[i] = queue_entries[i][1:0];
  end

  // mark every item behind an older one of its slice
  always_comb begin
    logic [SLICES-1:0] seen;
    seen = '0;
    for (int i = 0; i < QUEUE; i++) begin
      queue_ahead[i] = seen[queue_slice[i]];
      if (queue_valid[i]) begin
        seen[queue_slice[i]] = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < QUEUE; i++) begin : gen_pick
    assign queue_go[i] = queue_valid[i] & !queue_ahead[i] & has_credit[queue_slice[i]]
                         & (!(|queue_entries[i][ITEM_W-2:ITEM_W-3]) | queue_entries[i][ITEM_W-1] | !abort_full[queue_slice[i]]);
    assign queue_same[i] = queue_valid[i] & (queue_slice[i] == stage_ctx[1:0]);
  end

  always_comb begin
    pick_index = '0;
    for (int i = QUEUE - 1; i >= 0; i--) begin
      if (queue_go[i]) begin
        pick_index = COUNT_W'(i);
      end
    end
  end

  assign head_leave = |queue_go;
  assign head_item = queue_entries[pick_index];
  assign stage_go = !stage_nack | stage_loaded | !abort_full[stage_ctx[1:0]];
  assign stage_direct = stage_valid & !head_leave & !(|queue_same) & has_credit[stage_ctx[1:0]] & stage_go;
  assign stage_queued = stage_valid & !stage_direct;
  assign queue_push = stage_queued;
  assign queue_pop = head_leave;

  // take out the picked item and append the stage behind the rest
  assign queue_kept = queue_pop ? (queue_valid & ~(QUEUE'(1) << pick_index)) : queue_valid;

  always_comb begin
    queue_count = '0;
    for (int i = 0; i < QUEUE; i++) begin
      queue_count = queue_count + COUNT_W'(queue_kept[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        queue_valid[i] <= (COUNT_W'(i) < queue_count) || (queue_push && COUNT_W'(i) == queue_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (queue_push && COUNT_W'(i) == queue_count) begin
        queue_entries[i] <= {stage_loaded, stage_code, stage_psn, stage_ctx};
        queue_slot[i] <= free_slot;
      end else if (queue_pop && COUNT_W'(i) >= pick_index && i < QUEUE - 1) begin
        queue_entries[i] <= queue_entries[(i + 1) % QUEUE];
        queue_slot[i] <= queue_slot[(i + 1) % QUEUE];
      end
    end
  end

  // Keep the context of every queued NACK in one of a few slots, which the
  // merge and the blocked vector compare, so that their compares do not
  // grow with the queue.
  always_comb begin
    free_slot = '0;
    for (int k = NACK_SLOTS - 1; k >= 0; k--) begin
      if (!slot_valid[k]) begin
        free_slot = SLOT_W'(k);
      end
    end
  end

  assign slot_take = queue_push & stage_nack;
  assign slot_free = head_leave & (|head_item[ITEM_W-2:ITEM_W-3]);
  assign freed_slot = queue_slot[pick_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int k = 0; k < NACK_SLOTS; k++) begin
        if (slot_take && free_slot == SLOT_W'(k)) begin
          slot_valid[k] <= 1'b1;
        end else if (slot_free && freed_slot == SLOT_W'(k)) begin
          slot_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NACK_SLOTS; k++) begin
      if (slot_take && free_slot == SLOT_W'(k)) begin
        slot_loaded[k] <= stage_loaded;
        slot_ctx[k] <= stage_ctx;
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
