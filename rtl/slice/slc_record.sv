// Record intake

module slc_record
  import rte_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // record port
  input  logic               rec_valid,
  input  logic               rec_marker,
  input  logic               rec_sent,
  input  logic [LCTX_W-1:0]  rec_ctx,
  input  logic [DESC_W-1:0]  rec_desc,

  // bank write
  output logic               write_request,
  output logic [DESC_W-1:0]  write_desc,
  input  logic               write_grant,
  input  logic [ENTRY_W-1:0] write_entry,

  // appends and markers toward the context pipeline
  output logic               append_valid,
  output logic               append_marker,
  output logic [LCTX_W-1:0]  append_ctx,
  output logic [ENTRY_W-1:0] append_entry,
  output logic               append_flag,
  output logic [PSN_W-1:0]   append_psn,
  input  logic               append_pop,

  // records of the walked context
  input  logic [LCTX_W-1:0]  record_query,
  output logic               record_found,

  // queued records that the ACK queue's head can name
  input  logic [LCTX_W-1:0]  ack_query,
  input  logic [PSN_W-1:0]   ack_query_psn,
  output logic               ack_found,

  // record credits
  output logic               crd_record
);

  localparam int HOLD = 2;
  localparam int QUEUE_W = $clog2(REC_QUEUE);

  logic               in_valid;
  logic               in_marker;
  logic               in_sent;
  logic [LCTX_W-1:0]  in_ctx;
  logic [DESC_W-1:0]  in_desc;

  logic               hold_marker [HOLD];
  logic               hold_sent [HOLD];
  logic [LCTX_W-1:0]  hold_ctx [HOLD];
  logic [DESC_W-1:0]  hold_desc [HOLD];
  logic [1:0]         hold_count;
  logic               hold_pop;
  logic               hold_push;

  logic               queue_marker [REC_QUEUE];
  logic [LCTX_W-1:0]  queue_ctx [REC_QUEUE];
  logic [ENTRY_W-1:0] queue_entry [REC_QUEUE];
  logic               queue_flag [REC_QUEUE];
  logic [PSN_W-1:0]   queue_psn [REC_QUEUE];
  logic [QUEUE_W-1:0] queue_read;
  logic [QUEUE_W-1:0] queue_write;
  logic [QUEUE_W:0]   queue_count;
  logic               queue_push;
  logic [REC_QUEUE-1:0] queue_busy;
  logic [REC_QUEUE-1:0] queue_match;
  logic [HOLD-1:0]    hold_match;
  logic               in_match;
  logic [REC_QUEUE-1:0] ack_match;
  logic [ENTRY_W:0]   ack_distance [REC_QUEUE];

  // register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_marker <= rec_marker;
    in_sent <= rec_sent;
    in_ctx <= rec_ctx;
    in_desc <= rec_desc;
  end

  // Hold up to two records for their bank. The top's record credits cover
  // the port, this buffer and the queue together, so the queue always has
  // room for the record that leaves here.
  assign hold_push = in_valid;
  assign write_request = hold_count != 2'd0 && !hold_marker[0];
  assign write_desc = hold_desc[0];
  assign queue_push = hold_count != 2'd0 && (hold_marker[0] || write_grant);
  assign hold_pop = queue_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
    end else begin
      hold_count <= hold_count + 2'(hold_push) - 2'(hold_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_pop) begin
      hold_marker[0] <= hold_marker[1];
      hold_sent[0] <= hold_sent[1];
      hold_ctx[0] <= hold_ctx[1];
      hold_desc[0] <= hold_desc[1];
    end
    if (hold_push) begin
      if (hold_count == 2'd0 || (hold_count == 2'd1 && hold_pop)) begin
        hold_marker[0] <= in_marker;
        hold_sent[0] <= in_sent;
        hold_ctx[0] <= in_ctx;
        hold_desc[0] <= in_desc;
      end else begin
        hold_marker[1] <= in_marker;
        hold_sent[1] <= in_sent;
        hold_ctx[1] <= in_ctx;
        hold_desc[1] <= in_desc;
      end
    end
  end

  // queue appends and markers in arrival order
  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_marker[queue_write] <= hold_marker[0];
      queue_ctx[queue_write] <= hold_ctx[0];
      queue_entry[queue_write] <= write_entry;
      queue_flag[queue_write] <= hold_sent[0];
      queue_psn[queue_write] <= hold_desc[0][PSN_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      queue_read <= queue_read + QUEUE_W'(append_pop);
      queue_write <= queue_write + QUEUE_W'(queue_push);
      queue_count <= queue_count + (QUEUE_W+1)'(queue_push) - (QUEUE_W+1)'(append_pop);
    end
  end

  // mark the occupied queue entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_busy <= '0;
    end else begin
      for (int i = 0; i < REC_QUEUE; i++) begin
        if (queue_push && queue_write == QUEUE_W'(i)) begin
          queue_busy[i] <= 1'b1;
        end else if (append_pop && queue_read == QUEUE_W'(i)) begin
          queue_busy[i] <= 1'b0;
        end
      end
    end
  end

  // find a record of the queried context anywhere before the append
  assign in_match = in_valid && !in_marker && in_ctx == record_query;

  always_comb begin
    for (int i = 0; i < HOLD; i++) begin
      hold_match[i] = hold_count > 2'(i) && !hold_marker[i] && hold_ctx[i] == record_query;
    end
    for (int i = 0; i < REC_QUEUE; i++) begin
      queue_match[i] = queue_busy[i] && !queue_marker[i] && queue_ctx[i] == record_query;
    end
  end

  assign record_found = in_match || (|hold_match) || (|queue_match);

  // Find a queued marker of the ACK queue's head context, or a queued record
  // of it whose PSN is not past the head's. A record that an ACK or NACK can
  // name lies within ENTRIES of its PSN, so the low bits of the distance
  // order the two.
  always_comb begin
    for (int i = 0; i < REC_QUEUE; i++) begin
      ack_distance[i] = queue_psn[i][ENTRY_W:0] - ack_query_psn[ENTRY_W:0];
      ack_match[i] = queue_busy[i] && queue_ctx[i] == ack_query && (queue_marker[i] || ack_distance[i] == '0 || ack_distance[i][ENTRY_W]);
    end
  end

  assign ack_found = |ack_match;

  assign append_valid = queue_count != '0;
  assign append_marker = queue_marker[queue_read];
  assign append_ctx = queue_ctx[queue_read];
  assign append_entry = queue_entry[queue_read];
  assign append_flag = queue_flag[queue_read];
  assign append_psn = queue_psn[queue_read];

  // return one record credit per record or marker taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_record <= 1'b0;
    end else begin
      crd_record <= append_pop;
    end
  end

endmodule
