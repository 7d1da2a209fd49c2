// Record buffer shift mutant against the intact record intake

module record_hold_check
  import rte_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rec_valid,
  input  logic               rec_marker,
  input  logic               rec_sent,
  input  logic [LCTX_W-1:0]  rec_ctx,
  input  logic [DESC_W-1:0]  rec_desc,
  input  logic               bank_fresh,
  input  logic [ENTRY_W-1:0] write_entry,
  input  logic               append_pop,
  input  logic [LCTX_W-1:0]  record_query,
  input  logic [LCTX_W-1:0]  ack_query,
  input  logic [PSN_W-1:0]   ack_query_psn
);

  logic               started = 1'b0;
  logic               write_grant;

  logic               intact_write_request;
  logic [DESC_W-1:0]  intact_write_desc;
  logic               intact_append_valid;
  logic               intact_append_marker;
  logic [LCTX_W-1:0]  intact_append_ctx;
  logic [ENTRY_W-1:0] intact_append_entry;
  logic               intact_append_flag;
  logic [PSN_W-1:0]   intact_append_psn;
  logic               intact_record_found;
  logic               intact_ack_found;
  logic               intact_crd_record;

  logic               mutant_write_request;
  logic [DESC_W-1:0]  mutant_write_desc;
  logic               mutant_append_valid;
  logic               mutant_append_marker;
  logic [LCTX_W-1:0]  mutant_append_ctx;
  logic [ENTRY_W-1:0] mutant_append_entry;
  logic               mutant_append_flag;
  logic [PSN_W-1:0]   mutant_append_psn;
  logic               mutant_record_found;
  logic               mutant_ack_found;
  logic               mutant_crd_record;

  // start from a reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // slc_ctx pops an append only while one is offered (take_append)
  always_comb begin
    if (append_pop) begin
      assume (intact_append_valid);
    end
  end

  // The top sends a record or marker only on a record credit, and its
  // REC_QUEUE credits cover the input register, the buffer and the queue.
  always_comb begin
    if (rec_valid) begin
      assume (5'(u_intact.in_valid) + 5'(u_intact.hold_count) + u_intact.queue_count < 5'(REC_QUEUE));
    end
  end

  // The bank grants every write request in its own cycle, which the
  // bank_grant check proves. Without that, a free input stands for the
  // bank's fresh candidates.
`ifdef BANK_GRANTS_EVERY_REQUEST
  assign write_grant = intact_write_request;
`else
  assign write_grant = intact_write_request && bank_fresh;
`endif

  slc_record u_intact (
    .clk           (clk),
    .rst_n         (rst_n),
    .rec_valid     (rec_valid),
    .rec_marker    (rec_marker),
    .rec_sent      (rec_sent),
    .rec_ctx       (rec_ctx),
    .rec_desc      (rec_desc),
    .write_request (intact_write_request),
    .write_desc    (intact_write_desc),
    .write_grant   (write_grant),
    .write_entry   (write_entry),
    .append_valid  (intact_append_valid),
    .append_marker (intact_append_marker),
    .append_ctx    (intact_append_ctx),
    .append_entry  (intact_append_entry),
    .append_flag   (intact_append_flag),
    .append_psn    (intact_append_psn),
    .append_pop    (append_pop),
    .record_query  (record_query),
    .record_found  (intact_record_found),
    .ack_query     (ack_query),
    .ack_query_psn (ack_query_psn),
    .ack_found     (intact_ack_found),
    .crd_record    (intact_crd_record)
  );

  slc_record_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .rec_valid     (rec_valid),
    .rec_marker    (rec_marker),
    .rec_sent      (rec_sent),
    .rec_ctx       (rec_ctx),
    .rec_desc      (rec_desc),
    .write_request (mutant_write_request),
    .write_desc    (mutant_write_desc),
    .write_grant   (write_grant),
    .write_entry   (write_entry),
    .append_valid  (mutant_append_valid),
    .append_marker (mutant_append_marker),
    .append_ctx    (mutant_append_ctx),
    .append_entry  (mutant_append_entry),
    .append_flag   (mutant_append_flag),
    .append_psn    (mutant_append_psn),
    .append_pop    (append_pop),
    .record_query  (record_query),
    .record_found  (mutant_record_found),
    .ack_query     (ack_query),
    .ack_query_psn (ack_query_psn),
    .ack_found     (mutant_ack_found),
    .crd_record    (mutant_crd_record)
  );

  // Compare what the users read: slc_bank writes write_desc only with a
  // grant, and slc_ctx takes the append fields only with append_valid.
  always_comb begin
    if (started) begin
      assert (mutant_write_request == intact_write_request);
      assert (!intact_write_request || mutant_write_desc == intact_write_desc);
      assert (mutant_append_valid == intact_append_valid);
      assert (!intact_append_valid || mutant_append_marker == intact_append_marker);
      assert (!intact_append_valid || mutant_append_ctx == intact_append_ctx);
      assert (!intact_append_valid || mutant_append_entry == intact_append_entry);
      assert (!intact_append_valid || mutant_append_flag == intact_append_flag);
      assert (!intact_append_valid || mutant_append_psn == intact_append_psn);
      assert (mutant_record_found == intact_record_found);
      assert (mutant_ack_found == intact_ack_found);
      assert (mutant_crd_record == intact_crd_record);
    end
  end

  // Hold the induction: the buffer keeps at most one record, and the two
  // copies agree on every register that a user can still read.
`ifdef BANK_GRANTS_EVERY_REQUEST
  always_comb begin
    if (started) begin
      assert (u_intact.hold_count <= 2'd1);
      assert (u_mutant.hold_count == u_intact.hold_count);
      assert (u_mutant.in_valid == u_intact.in_valid);
      assert (u_mutant.in_marker == u_intact.in_marker);
      assert (u_mutant.in_sent == u_intact.in_sent);
      assert (u_mutant.in_ctx == u_intact.in_ctx);
      assert (u_mutant.in_desc == u_intact.in_desc);
      if (u_intact.hold_count != 2'd0) begin
        assert (u_mutant.hold_marker[0] == u_intact.hold_marker[0]);
        assert (u_mutant.hold_sent[0] == u_intact.hold_sent[0]);
        assert (u_mutant.hold_ctx[0] == u_intact.hold_ctx[0]);
        assert (u_mutant.hold_desc[0] == u_intact.hold_desc[0]);
      end
      assert (u_mutant.queue_read == u_intact.queue_read);
      assert (u_mutant.queue_write == u_intact.queue_write);
      assert (u_mutant.queue_count == u_intact.queue_count);
      assert (u_mutant.queue_busy == u_intact.queue_busy);
      assert (u_mutant.ack_match == u_intact.ack_match);
      assert (u_intact.queue_count <= 5'(REC_QUEUE));
      assert (u_intact.queue_write == u_intact.queue_read + 4'(u_intact.queue_count));
      for (int i = 0; i < REC_QUEUE; i++) begin
        assert (u_intact.queue_busy[i] == (4'(4'(i) - u_intact.queue_read) < u_intact.queue_count));
        if (u_intact.queue_busy[i]) begin
          assert (u_mutant.queue_marker[i] == u_intact.queue_marker[i]);
          assert (u_mutant.queue_ctx[i] == u_intact.queue_ctx[i]);
          assert (u_mutant.queue_entry[i] == u_intact.queue_entry[i]);
          assert (u_mutant.queue_flag[i] == u_intact.queue_flag[i]);
          assert (u_mutant.queue_psn[i] == u_intact.queue_psn[i]);
        end
      end
    end
  end
`endif

endmodule
