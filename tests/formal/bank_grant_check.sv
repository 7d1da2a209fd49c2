// Record write grant of the descriptor banks under the top's credits

module bank_grant_check
  import rte_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // top's free-entry credits: take one, get a returned one back
  input  logic               take,
  input  logic               give_back,

  // record port
  input  logic               rec_valid,
  input  logic               rec_marker,
  input  logic               rec_sent,
  input  logic [LCTX_W-1:0]  rec_ctx,
  input  logic [DESC_W-1:0]  rec_desc,

  // context pipeline and walkers
  input  logic               append_pop,
  input  logic [LCTX_W-1:0]  record_query,
  input  logic [LCTX_W-1:0]  ack_query,
  input  logic [PSN_W-1:0]   ack_query_psn,
  input  logic               replay_request,
  input  logic               replay_link,
  input  logic [ENTRY_W-1:0] replay_entry,
  input  logic               retire_request,
  input  logic [ENTRY_W-1:0] retire_entry
);

  localparam int COUNT_W = ENTRY_W + 2;

  logic               started = 1'b0;
  logic [COUNT_W-1:0] top_credits;
  logic [COUNT_W-1:0] returning;
  logic [COUNT_W-1:0] in_transit;
  logic [COUNT_W-1:0] free_count;
  logic [COUNT_W-1:0] held_records;
  logic [ENTRY_W-1:0] levels_ok;
  logic               invariant_ok;
  logic               grant_ok;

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
  logic               record_found;
  logic               ack_found;
  logic               crd_record;
  logic               replay_grant;
  logic [DESC_W-1:0]  replay_desc;
  logic               retire_grant;
  logic [DESC_W-1:0]  retire_desc;
  logic               link_replay;
  logic [1:0]         crd_entries;

  // start from a reset, or from any state that meets the invariant
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
`ifdef START_ANYWHERE
      assume (invariant_ok);
`else
      assume (!rst_n);
`endif
    end
  end

  // Count the credits as rte_ingress does, with any delay on the way back
  // and between a credit's take and its record's arrival. Markers take no
  // free-entry credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_credits <= COUNT_W'(ENTRIES);
      returning <= '0;
      in_transit <= '0;
    end else begin
      top_credits <= top_credits - COUNT_W'(take) + COUNT_W'(give_back);
      returning <= returning + COUNT_W'(crd_entries[0]) - COUNT_W'(give_back);
      in_transit <= in_transit + COUNT_W'(take) - COUNT_W'(rec_valid && !rec_marker);
    end
  end

  always_comb begin
    if (take) begin
      assume (top_credits != '0);
    end
    if (give_back) begin
      assume (returning != '0);
    end
    if (rec_valid && !rec_marker) begin
      assume (in_transit != '0);
    end
  end

  // slc_ctx pops an append only while one is offered (take_append)
  always_comb begin
    if (append_pop) begin
      assume (append_valid);
    end
  end

  // The retire walker reads the head of a context's list, and a list holds
  // only entries that a record was written to and that no retire has freed.
  // This property of slc_ctx and slc_link is assumed here, not proved.
  always_comb begin
    if (retire_request) begin
      assume (!u_bank.free_map[retire_entry[ENTRY_W-1:8]][retire_entry[7:0]]);
    end
  end

  slc_record u_record (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .record_found  (record_found),
    .ack_query     (ack_query),
    .ack_query_psn (ack_query_psn),
    .ack_found     (ack_found),
    .crd_record    (crd_record)
  );

`ifdef FIND_FIRST_MUTANT
  slc_bank_mutant u_bank (
`else
  slc_bank u_bank (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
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
    .retire_entry   (retire_entry),
    .retire_grant   (retire_grant),
    .retire_desc    (retire_desc),
    .link_replay    (link_replay),
    .crd_entries    (crd_entries)
  );

  // Count the free entries in a tree of registers. A node of level L counts
  // the free entries among 2^(ENTRY_W-L) neighbours and follows the writes
  // and retires among them, so that every step of the induction stays
  // local to one node. The free vector itself stands below level ENTRY_W-1.
  for (genvar level = 0; level < ENTRY_W; level++) begin : g_level
    localparam int NODES = 1 << level;
    localparam int WIDTH = ENTRY_W + 1 - level;

    logic [NODES-1:0][WIDTH-1:0] count;
    logic [NODES-1:0][WIDTH-1:0] below;

    always_ff @(posedge clk) begin
      for (int i = 0; i < NODES; i++) begin
        if (!rst_n) begin
          count[i] <= WIDTH'(1) << (ENTRY_W - level);
        end else begin
          count[i] <= count[i]
                      - WIDTH'(write_grant && (write_entry >> (ENTRY_W - level)) == ENTRY_W'(i))
                      + WIDTH'(retire_grant && (retire_entry >> (ENTRY_W - level)) == ENTRY_W'(i));
        end
      end
    end

    // sum the two halves of each node
    if (level == ENTRY_W - 1) begin : g_leaves
      always_comb begin
        for (int i = 0; i < NODES; i++) begin
          below[i] = WIDTH'(u_bank.free_map[(2 * i) / 256][(2 * i) % 256])
                     + WIDTH'(u_bank.free_map[(2 * i + 1) / 256][(2 * i + 1) % 256]);
        end
      end
    end else begin : g_nodes
      always_comb begin
        for (int i = 0; i < NODES; i++) begin
          below[i] = WIDTH'(g_level[level + 1].count[2 * i]) + WIDTH'(g_level[level + 1].count[2 * i + 1]);
        end
      end
    end

    always_comb begin
      levels_ok[level] = 1'b1;
      for (int i = 0; i < NODES; i++) begin
        levels_ok[level] = levels_ok[level] && count[i] == below[i];
      end
    end
  end

  assign free_count = COUNT_W'(g_level[0].count[0]);

  // count the records that hold a credit
  always_comb begin
    held_records = COUNT_W'(u_record.in_valid && !u_record.in_marker)
                   + COUNT_W'(u_record.hold_count != 2'd0 && !u_record.hold_marker[0])
                   + COUNT_W'(u_record.hold_count == 2'd2 && !u_record.hold_marker[1]);
  end

  // the invariant that carries the induction
  always_comb begin
    invariant_ok = &levels_ok;

    // a fresh candidate is a free entry
    for (int b = 0; b < BANKS; b++) begin
      if (u_bank.low_valid[b] && !u_bank.low_stale[b] && !u_bank.free_map[b][u_bank.low_candidate[b]]) begin
        invariant_ok = 1'b0;
      end
      if (u_bank.high_valid[b] && !u_bank.high_stale[b] && !u_bank.free_map[b][u_bank.high_candidate[b]]) begin
        invariant_ok = 1'b0;
      end
    end

    // every entry that the top may still claim is free
    invariant_ok = invariant_ok
                   && top_credits <= COUNT_W'(ENTRIES)
                   && returning <= COUNT_W'(ENTRIES)
                   && in_transit <= COUNT_W'(ENTRIES)
                   && free_count == top_credits + returning + COUNT_W'(crd_entries[0]) + in_transit + held_records
                   && crd_entries[1] == 1'b0;
    invariant_ok = invariant_ok && u_record.hold_count <= 2'd1;
  end

  // a record never waits for its bank
  assign grant_ok = !write_request || write_grant;

  // From a reset the invariant and the grant rule hold in every cycle. The
  // check for a failing variant starts instead from any state that meets
  // the invariant.
  always_comb begin
    if (started) begin
`ifndef START_ANYWHERE
      assert (invariant_ok);
`endif
      assert (grant_ok);
    end
  end

endmodule
