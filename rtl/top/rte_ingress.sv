// Scheduler ingress

module rte_ingress
  import rte_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // scheduler port
  input  logic                           sch_valid,
  output logic                           sch_ready_q,
  input  logic [DESC_W-1:0]              sch_desc,
  input  logic [CTX_W-1:0]               sch_ctx,

  // blocked vector
  output logic [CTX_W-1:0]               lookup_ctx,
  input  logic                           lookup_blocked,
  input  logic                           nack_set_valid,
  input  logic [CTX_W-1:0]               nack_set_ctx,
  input  logic [SLICES-1:0]              slice_set_valid,
  input  logic [SLICES-1:0][LCTX_W-1:0]  slice_set_ctx,
  input  logic [SLICES-1:0]              clear_valid,
  input  logic [SLICES-1:0][LCTX_W-1:0]  clear_ctx,
  input  logic [SLICES-1:0]              clear_applied,

  // walked context of each slice, whether its new descriptors wait, and
  // the replay heads that the merge took from each slice
  input  logic [SLICES-1:0]              replay_hold,
  input  logic [SLICES-1:0][LCTX_W-1:0]  replay_ctx,
  input  logic [SLICES-1:0]              replay_taken,

  // new candidate to the merge
  output logic                           new_valid,
  output logic                           new_blocked,
  output logic [DESC_W-1:0]              new_desc,
  output logic [CTX_W-1:0]               new_ctx,
  output logic                           new_replay,
  input  logic                           new_sent,
  input  logic                           new_discarded,

  // held-back records of the last three cycles
  output logic [2:0]                     held_valid,
  output logic [2:0][CTX_W-1:0]          held_ctx,

  // free-entry and record credits
  input  logic [SLICES-1:0][1:0]         crd_entries,
  input  logic [SLICES-1:0]              crd_record,
  input  logic [SLICES-1:0]              crd_backlog,

  // records and markers
  output logic [SLICES-1:0]              rec_valid,
  output logic [SLICES-1:0]              rec_marker,
  output logic [SLICES-1:0]              rec_sent,
  output logic [SLICES-1:0][LCTX_W-1:0]  rec_ctx,
  output logic [DESC_W-1:0]              rec_desc,

  output logic                           evt_new
);

  localparam int PORT_W = DESC_W + CTX_W;
  localparam int CREDIT_W = $clog2(ENTRIES + 1);
  localparam int RECORD_W = $clog2(REC_QUEUE + 1);
  localparam int HOLD_HEADS = 2;

  logic                   port_push;
  logic                   port_pop;
  logic [1:0]             port_valid;
  logic                   port_full_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][PORT_W-1:0] port_entries;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   head_valid;
  logic [DESC_W-1:0]      head_desc;
  logic [CTX_W-1:0]       head_ctx;
  logic [1:0]             head_slice;

  logic [SLICES-1:0][CREDIT_W-1:0] free_entries;
  logic [SLICES-1:0]               has_credit;

  logic                   lookup_valid;
  logic                   lookup_leave;
  logic [DESC_W-1:0]      lookup_desc;
  logic [CTX_W-1:0]       lookup_ctx_q;
  logic                   lookup_flag;
  logic [1:0]             lookup_slice;
  logic                   lookup_set_hit;
  logic                   lookup_clear_hit;
  logic                   lookup_flag_next;

  logic [SLICES-1:0][RECORD_W-1:0] record_credits;
  logic [SLICES-1:0]               has_record_credit;
  logic [SLICES-1:0]               marker_pending;
  logic [SLICES-1:0]               marker_applied;
  logic [SLICES-1:0][LCTX_W-1:0]   marker_ctx;
  logic [SLICES-1:0]               marker_wait;
  logic [SLICES-1:0]               marker_send;
  logic [SLICES-1:0]               slice_open;
  logic [SLICES-1:0]               hold_match;
  logic                            hold_other;
  logic                            hold_now;
  logic [SLICES-1:0][1:0]          heads_taken;
  logic [SLICES-1:0]               paced;
  logic [1:0]                      entry_held;
  logic                            push_held;
  logic                            offer_backlog;
  logic                            stop_next;
  logic [1:0]                      port_held;
  logic                            lookup_held;

  // capture the scheduler port
  assign port_push = sch_valid & sch_ready_q;

  rte_shift_fifo #(
    .WIDTH (PORT_W),
    .DEPTH (2)
  ) u_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (port_push),
    .push_data  ({sch_desc, sch_ctx}),
    .pop        (port_pop),
    .valid      (port_valid),
    .entries    (port_entries)
  );

  assign head_valid = port_valid[0];
  assign head_desc = port_entries[0][PORT_W-1:CTX_W];
  assign head_ctx = port_entries[0][CTX_W-1:0];
  assign head_slice = head_ctx[1:0];
  assign lookup_ctx = head_ctx;

  // offer ready while the second slot stays free
  assign port_full_next = port_pop ? (port_valid[1] & port_push) : (port_valid[1] | (port_valid[0] & port_push));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sch_ready_q <= 1'b0;
    end else begin
      sch_ready_q <= !port_full_next & !stop_next;
    end
  end

  // count accepted descriptors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_new <= 1'b0;
    end else begin
      evt_new <= port_push;
    end
  end

  // check the free-entry credit of the head's slice
  for (genvar s = 0; s < SLICES; s++) begin : gen_credit
    assign has_credit[s] = |free_entries[s];
  end

  // advance when the lookup register frees and the slice has room
  assign lookup_leave = new_sent | new_discarded;
  assign port_pop = head_valid & (!lookup_valid | lookup_leave) & has_credit[head_slice];

  // take one credit per descriptor, return the slice's freed entries
  for (genvar s = 0; s < SLICES; s++) begin : gen_free
    logic                take;
    logic [CREDIT_W-1:0] returned;

    assign take = port_pop & (head_slice == s);
    assign returned = free_entries[s] + CREDIT_W'(crd_entries[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_entries[s] <= CREDIT_W'(ENTRIES);
      end else if (take) begin
        free_entries[s] <= returned - 1'b1;
      end else begin
        free_entries[s] <= returned;
      end
    end
  end

  // compare this cycle's sets and clears with the waiting candidates
  assign lookup_slice = lookup_ctx_q[1:0];
  assign lookup_set_hit = (nack_set_valid & (nack_set_ctx == lookup_ctx_q)) | (slice_set_valid[lookup_slice] & (slice_set_ctx[lookup_slice] == lookup_ctx_q[CTX_W-1:2]));
  assign lookup_clear_hit = clear_applied[lookup_slice] & (clear_ctx[lookup_slice] == lookup_ctx_q[CTX_W-1:2]);
  assign lookup_flag_next = lookup_set_hit | (lookup_flag & !lookup_clear_hit);

  // register the lookup with its flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= port_pop | (lookup_valid & !lookup_leave);
    end
  end

  always_ff @(posedge clk) begin
    if (port_pop) begin
      lookup_desc <= head_desc;
      lookup_ctx_q <= head_ctx;
      lookup_flag <= lookup_blocked;
    end else begin
      lookup_flag <= lookup_flag_next;
    end
  end

  // Hold a marker while its slice has no record credit. Records of that
  // slice wait behind it, so the marker still follows every record decided
  // with the old value of the bit.
  for (genvar s = 0; s < SLICES; s++) begin : gen_marker
    assign marker_wait[s] = clear_valid[s] | marker_pending[s];
    assign marker_send[s] = marker_wait[s] & has_record_credit[s];
    assign slice_open[s] = !marker_wait[s] & has_record_credit[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        marker_pending[s] <= 1'b0;
      end else begin
        marker_pending[s] <= marker_wait[s] & !has_record_credit[s];
      end
    end

    always_ff @(posedge clk) begin
      if (clear_valid[s]) begin
        marker_applied[s] <= clear_applied[s];
        marker_ctx[s] <= clear_ctx[s];
      end
    end
  end

  // Hold a blocked candidate of a walked context at the merge while its
  // slice asks for it, until the merge has taken HOLD_HEADS replay heads of
  // that slice since the context's last descriptor was held back, or until
  // the clear at the end of the replay lets it through. The walk then meets
  // at most one append for every HOLD_HEADS heads, so it reaches its tail
  // under any traffic, and at the tail the candidate waits for the clear.
  // A candidate of another context in the port register ends the hold, so
  // that the hold never stretches a new descriptor's latency.
  for (genvar s = 0; s < SLICES; s++) begin : gen_hold
    assign hold_match[s] = replay_hold[s] & (replay_ctx[s] == lookup_ctx_q[CTX_W-1:2]);
    assign paced[s] = heads_taken[s] == 2'(HOLD_HEADS);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        heads_taken[s] <= '0;
      end else if (new_discarded & (lookup_slice == s) & hold_match[s]) begin
        heads_taken[s] <= {1'b0, replay_taken[s]};
      end else if (replay_taken[s] & !paced[s]) begin
        heads_taken[s] <= heads_taken[s] + 1'b1;
      end
    end
  end

  assign hold_other = (port_valid[0] & (port_entries[0][CTX_W-1:0] != lookup_ctx_q)) | (port_valid[1] & (port_entries[1][CTX_W-1:0] != lookup_ctx_q));
  assign hold_now = lookup_valid & lookup_flag & hold_match[lookup_slice] & !hold_other & !paced[lookup_slice];

  // Take nothing more on sch_ while a descriptor of a walked context that
  // its slice asks to hold is in the port register, or arrives, or is held.
  // Other traffic then waits on sch_, before its latency starts, and never
  // enters the port register behind a held candidate.
  for (genvar i = 0; i < 2; i++) begin : gen_entry
    logic [1:0] entry_slice;

    assign entry_slice = port_entries[i][1:0];
    assign entry_held[i] = port_valid[i] & replay_hold[entry_slice] & (replay_ctx[entry_slice] == port_entries[i][CTX_W-1:2]);
  end

  assign push_held = port_push & replay_hold[sch_ctx[1:0]] & (replay_ctx[sch_ctx[1:0]] == sch_ctx[CTX_W-1:2]);

  // Take nothing on sch_ while the offered descriptor is for a slice that
  // reports a retire backlog. The offer holds its context until it is
  // taken, so the flop can decide on it. One descriptor for such a slice
  // can still be taken where ready was already high, and descriptors
  // already taken keep their latency.
  assign offer_backlog = sch_valid & crd_backlog[sch_ctx[1:0]];

  assign stop_next = push_held | (|entry_held) | hold_now | offer_backlog;

  // Mark a held candidate and the descriptors that wait behind it in the
  // port register. They leave with the replay flag, as the last of the
  // replay, because the hold delays them beyond the new descriptor's bound.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_held <= 2'b00;
    end else if (hold_now) begin
      port_held <= {port_valid[1] | (port_push & port_valid[0]), port_valid[0] | port_push};
    end else if (port_pop) begin
      port_held <= {1'b0, port_held[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (port_pop) begin
      lookup_held <= port_held[0];
    end else if (hold_now) begin
      lookup_held <= 1'b1;
    end
  end

  // hold the candidate while its slice sends a marker or has no credit
  assign new_valid = lookup_valid & slice_open[lookup_slice] & !hold_now;
  assign new_blocked = lookup_flag;
  assign new_desc = lookup_desc;
  assign new_ctx = lookup_ctx_q;
  assign new_replay = lookup_held;

  // Keep the held-back records of the last three cycles. They are still on
  // their way to the slice's queue when the slice asks for a clear, so the
  // blocked vector rejects a clear of their context.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= {held_valid[1:0], new_discarded};
    end
  end

  always_ff @(posedge clk) begin
    held_ctx <= {held_ctx[1:0], lookup_ctx_q};
  end

  // send markers and records to the owning slice
  for (genvar s = 0; s < SLICES; s++) begin : gen_record
    logic                record;
    logic                take;
    logic [RECORD_W-1:0] returned;

    assign record = (new_sent | new_discarded) & (lookup_slice == s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rec_valid[s] <= 1'b0;
      end else begin
        rec_valid[s] <= marker_send[s] | record;
      end
    end

    always_ff @(posedge clk) begin
      rec_marker[s] <= marker_send[s];
      if (clear_valid[s]) begin
        rec_sent[s] <= clear_applied[s];
        rec_ctx[s] <= clear_ctx[s];
      end else if (marker_pending[s]) begin
        rec_sent[s] <= marker_applied[s];
        rec_ctx[s] <= marker_ctx[s];
      end else begin
        rec_sent[s] <= new_sent;
        rec_ctx[s] <= lookup_ctx_q[CTX_W-1:2];
      end
    end

    // take one record credit per record or marker, return those taken
    assign has_record_credit[s] = |record_credits[s];
    assign take = marker_send[s] | record;
    assign returned = record_credits[s] + RECORD_W'(crd_record[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_credits[s] <= RECORD_W'(REC_QUEUE);
      end else if (take) begin
        record_credits[s] <= returned - 1'b1;
      end else begin
        record_credits[s] <= returned;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_sent | new_discarded) begin
      rec_desc <= lookup_desc;
    end
  end

endmodule
