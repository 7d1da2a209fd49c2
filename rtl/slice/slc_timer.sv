// Context timers

module slc_timer
  import rte_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // configuration port
  input  logic               cfg_tick,
  input  logic [3:0]         cfg_timeout,
  input  logic [3:0]         cfg_backoff,
  input  logic [3:0]         cfg_jitter,
  input  logic [3:0]         cfg_retry,

  // registered configuration
  output logic [3:0]         timeout_ticks,
  output logic [3:0]         backoff_base,
  output logic [3:0]         jitter,
  output logic [4:0]         retry_limit,

  // arm or stop a timer, three writers a cycle; writer 0 can put a flush off
  input  logic [2:0]         load_valid,
  input  logic [LCTX_W-1:0]  load_ctx [3],
  input  logic [3:0]         load_ticks [3],
  input  logic               load_put_off,

  // expiries toward the context pipeline
  output logic               expire_valid,
  output logic [LCTX_W-1:0]  expire_ctx,
  output logic               expire_waits,
  input  logic               expire_pop,
  input  logic               expire_park
);

  localparam int CONTEXTS = 256;
  localparam int LOADS = 8;
  localparam int LOAD_W = $clog2(LOADS);

  // An expired timer holds zero until its expiry is taken or parked. A
  // parked one holds 01, not P, P, and is offered in the current round
  // while P differs from the round's parity; the parked search reads bit 1
  // or bit 0 by the parity, so it never finds a zero. A round ends when no
  // parked expiry is left to offer. A flush put off for retire room is
  // parked as 11, not P, P, and its offer waits for room.
  localparam logic [1:0] PARKED = 2'b01;
  localparam logic [1:0] PUT_OFF = 2'b11;

  logic               tick;
  logic [2:0]         load_q;
  logic [LCTX_W-1:0]  load_ctx_q [3];
  logic [3:0]         load_ticks_q [3];
  logic               put_off_q;
  logic [LCTX_W-1:0]  queue_ctx [LOADS];
  logic [3:0]         queue_ticks [LOADS];
  logic [LOADS-1:0]   queue_put_off;
  logic [LOAD_W-1:0]  queue_read;
  logic [LOAD_W-1:0]  queue_write;
  logic [LOAD_W:0]    queue_count;
  logic [LOAD_W-1:0]  push_slot [3];
  logic [1:0]         push_count;
  logic               apply;
  logic               apply_queued;
  logic [LCTX_W-1:0]  apply_ctx;
  logic [3:0]         apply_ticks;
  logic               apply_expired;
  logic [LOADS-1:0]   queue_valid;
  logic               candidate_loaded;
  logic               candidate_rewritten;
  logic [3:0]         timeout_field;
  logic [3:0]         retry_field;
  logic [3:0]         jitter_field;
  logic [15:0]        lfsr;
  logic [3:0]         counter [CONTEXTS];
  logic [CONTEXTS-1:0] expired;
  logic [CONTEXTS-1:0] search;
  logic [CONTEXTS-1:0] loaded;
  logic [CONTEXTS-1:0] pop_hit;
  logic               first_found;
  logic [7:0]         first_index;
  logic               search_new;
  logic               new_left;
  logic               parked_turn;
  logic               parked_turn_next;
  logic               parked_some;
  logic               parked_none_round;
  logic               parked_work;
  logic               new_done;
  logic               parked_done;
  logic               parity;
  logic               first_put_off;
  logic               candidate_valid;
  logic [LCTX_W-1:0]  candidate_ctx;
  logic               candidate_stale;
  logic               candidate_parked;
  logic               candidate_put_off;
  logic               candidate_hold;
  logic [LCTX_W-1:0]  next_ctx;
  logic               candidate_done;
  logic               round_end;
  logic               park_q;
  logic [LCTX_W-1:0]  park_ctx_q;
  logic [3:0]         park_code_q;

  // register the configuration port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
    end else begin
      tick <= cfg_tick;
    end
  end

  always_ff @(posedge clk) begin
    timeout_field <= cfg_timeout;
    backoff_base <= cfg_backoff;
    jitter_field <= cfg_jitter;
    retry_field <= cfg_retry;
  end

  // treat zero as one tick and one replay
  assign timeout_ticks = (timeout_field == 4'd0) ? 4'd1 : timeout_field;
  assign retry_limit = (retry_field == 4'd0) ? 5'd1 : {1'b0, retry_field};

  // step the jitter source every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 16'hACE1;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
    end
  end

  assign jitter = jitter_field & lfsr[3:0];

  // register the writers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= 3'b000;
    end else begin
      load_q <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      load_ctx_q[p] <= load_ctx[p];
      load_ticks_q[p] <= load_ticks[p];
    end
    put_off_q <= load_put_off;
  end

  // Queue the loads so that the counters need one write port. Writer 0 is
  // queued last, so it wins when two writers name one context. Each load
  // comes from one operation of the context pipeline, which starts at most
  // one a cycle, so a few slots cover the bunching of walk ends.
  assign push_slot[2] = queue_write;
  assign push_slot[1] = queue_write + LOAD_W'(load_q[2]);
  assign push_slot[0] = queue_write + LOAD_W'(load_q[2]) + LOAD_W'(load_q[1]);
  assign push_count = 2'(load_q[0]) + 2'(load_q[1]) + 2'(load_q[2]);

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (load_q[p]) begin
        queue_ctx[push_slot[p]] <= load_ctx_q[p];
        queue_ticks[push_slot[p]] <= load_ticks_q[p];
        queue_put_off[push_slot[p]] <= p == 0 && put_off_q;
      end
    end
  end

  // The offer that parks, passes or takes a parked expiry takes its context
  // out of the search, and its code is written in the next cycle, ahead of
  // the queue. A load that the pipeline sends later is applied after it and
  // wins. A put-off comes through the queue and is parked for the next
  // round, so that every put-off of the current round goes out before it.
  assign apply_queued = queue_count != '0 && !park_q;
  assign apply = apply_queued || park_q;
  assign apply_ctx = park_q ? park_ctx_q : queue_ctx[queue_read];

  always_comb begin
    if (park_q) begin
      apply_ticks = park_code_q;
      apply_expired = park_code_q != 4'd0;
    end else if (queue_put_off[queue_read]) begin
      apply_ticks = {PUT_OFF, !parity, parity};
      apply_expired = 1'b1;
    end else begin
      apply_ticks = queue_ticks[queue_read];
      apply_expired = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      queue_read <= queue_read + LOAD_W'(apply_queued);
      queue_write <= queue_write + LOAD_W'(push_count);
      queue_count <= queue_count + (LOAD_W+1)'(push_count) - (LOAD_W+1)'(apply_queued);
    end
  end

  // decode the applied load and the offered expiry that leaves the search
  always_comb begin
    loaded = apply ? (CONTEXTS'(1) << apply_ctx) : '0;
    pop_hit = candidate_done ? (CONTEXTS'(1) << candidate_ctx) : '0;
  end

  // count down on the tick while not expired
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        counter[c] <= 4'd0;
      end
      expired <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (loaded[c]) begin
          counter[c] <= apply_ticks;
        end else if (counter[c] != 4'd0 && tick && !expired[c]) begin
          counter[c] <= counter[c] - 4'd1;
        end
        if (loaded[c]) begin
          expired[c] <= apply_expired;
        end else if (pop_hit[c]) begin
          expired[c] <= 1'b0;
        end else if (tick && counter[c] == 4'd1) begin
          expired[c] <= 1'b1;
        end
      end
    end
  end

  // Search either the new expiries or the parked ones that the current
  // round still offers.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      search[c] = expired[c] && (search_new ? !counter[c][2] : (parity ? counter[c][1] : counter[c][0]));
    end
  end

  slc_find_first u_find (
    .map   (search),
    .found (first_found),
    .index (first_index)
  );

  assign round_end = !search_new && !first_found;
  assign first_put_off = counter[first_index][3];

  // The new and the parked expiries take turns. The new ones are searched
  // from a tick until none is left, but once an offer of theirs is taken or
  // parked, the next offer goes to a parked expiry while there may be one.
  // That turn lasts until the offer is taken, parked or passed, the parked
  // search finds nothing, or a put-off has been offered once; then the new
  // ones have the search again while one may be left. So neither kind holds
  // the other back, at any tick rate and however many new expiries come.
  assign new_done = candidate_done && !candidate_parked;
  assign parked_done = candidate_done && candidate_parked;
  assign parked_work = parked_some;

  always_comb begin
    if (search_new) begin
      parked_turn_next = (new_done || !first_found) && parked_work;
    end else begin
      parked_turn_next = parked_turn && first_found && !first_put_off && !parked_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_new <= 1'b0;
      new_left <= 1'b0;
      parked_turn <= 1'b0;
      parity <= 1'b0;
    end else begin
      new_left <= tick || (new_left && !(search_new && !first_found));
      parked_turn <= parked_turn_next;
      search_new <= (tick || (new_left && !(search_new && !first_found))) && !parked_turn_next;
      parity <= parity ^ round_end;
    end
  end

  // A context may hold a parked code once a park, pass or take writes its
  // code or a put-off is applied. None is left when two rounds in a row end
  // with no such write, because together they search both parities, and an
  // expiry that the parked search finds stays in it until its offer writes
  // its code or a load replaces it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked_some <= 1'b0;
      parked_none_round <= 1'b0;
    end else if (park_q || (apply_queued && queue_put_off[queue_read])) begin
      parked_some <= 1'b1;
      parked_none_round <= 1'b0;
    end else if (round_end) begin
      parked_some <= parked_some && !parked_none_round;
      parked_none_round <= 1'b1;
    end
  end

  // An expiry that waits for an ACK or NACK of its own context is parked,
  // so that it holds back no other expiry. A parked expiry that still waits
  // is passed over until the round ends, and one that is taken stops its
  // timer. The offer of a put-off waits for retire room, with the ACKs and
  // NACKs behind it, so that no other put-off takes the room meanwhile.
  assign candidate_done = expire_pop || expire_park;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_q <= 1'b0;
    end else begin
      park_q <= expire_park || (expire_pop && candidate_parked);
    end
  end

  always_ff @(posedge clk) begin
    park_ctx_q <= candidate_ctx;
    if (expire_pop) begin
      park_code_q <= 4'd0;
    end else if (!candidate_parked) begin
      park_code_q <= {PARKED, parity, !parity};
    end else begin
      park_code_q <= {expire_waits, 1'b1, !parity, parity};
    end
  end

  // Keep offering a parked expiry while the search finds nothing else. A
  // put-off ends the parked turn after one offer, and with a tick in every
  // cycle the new search that follows mostly finds nothing, so without the
  // hold its offer would come every other cycle and could miss every cycle
  // with room under a steady stream of ACKs.
  assign candidate_hold = !first_found && candidate_valid && candidate_parked && !candidate_stale && !candidate_done
                          && !(apply && apply_ctx == candidate_ctx);
  assign next_ctx = candidate_hold ? candidate_ctx : first_index;

  // A candidate is stale in the cycle after it was taken, parked or passed,
  // or after a load of its context. A held candidate was neither.
  always_ff @(posedge clk) begin
    candidate_ctx <= next_ctx;
    candidate_stale <= !candidate_hold && ((candidate_done && candidate_ctx == first_index) || candidate_rewritten);
  end

  assign candidate_rewritten = apply && apply_ctx == first_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_parked <= 1'b0;
      candidate_put_off <= 1'b0;
    end else if (!candidate_hold) begin
      candidate_valid <= first_found;
      candidate_parked <= !search_new;
      candidate_put_off <= first_put_off;
    end
  end

  // hold back a candidate while a load of its context waits
  always_comb begin
    for (int q = 0; q < LOADS; q++) begin
      queue_valid[q] = LOAD_W'(q - int'(queue_read)) < queue_count[LOAD_W-1:0] || queue_count[LOAD_W];
    end
    candidate_loaded = 1'b0;
    for (int q = 0; q < LOADS; q++) begin
      if (queue_valid[q] && queue_ctx[q] == candidate_ctx) begin
        candidate_loaded = 1'b1;
      end
    end
    for (int p = 0; p < 3; p++) begin
      if (load_q[p] && load_ctx_q[p] == candidate_ctx) begin
        candidate_loaded = 1'b1;
      end
    end
  end

  assign expire_valid = candidate_valid && !candidate_stale && !candidate_loaded;
  assign expire_ctx = candidate_ctx;
  assign expire_waits = candidate_parked && candidate_put_off;

endmodule
