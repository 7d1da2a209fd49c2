// Blocked destination vector

module rte_blocked
  import rte_pkg::*;
#(
  parameter int INFLIGHT = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // ingress lookup
  input  logic [CTX_W-1:0]                 lookup_ctx,
  output logic                             lookup_blocked,

  // NACK set and NACKs still on their way to a slice
  input  logic                             nack_set_valid,
  input  logic [CTX_W-1:0]                 nack_set_ctx,
  input  logic [INFLIGHT-1:0]              inflight_valid,
  input  logic [INFLIGHT-1:0][CTX_W-1:0]   inflight_ctx,

  // held-back records on their way to the slices
  input  logic [2:0]                       held_valid,
  input  logic [2:0][CTX_W-1:0]            held_ctx,

  // replay heads of the requested contexts still in the top
  output logic [SLICES-1:0][LCTX_W-1:0]    clear_query,
  input  logic [SLICES-1:0]                clear_heads,

  // slice requests
  input  logic [SLICES-1:0]                blk_set_valid,
  input  logic [SLICES-1:0][LCTX_W-1:0]    blk_set_ctx,
  input  logic [SLICES-1:0]                blk_clr_valid,
  input  logic [SLICES-1:0][LCTX_W-1:0]    blk_clr_ctx,

  // this cycle's sets and clears
  output logic [SLICES-1:0]                slice_set_valid,
  output logic [SLICES-1:0][LCTX_W-1:0]    slice_set_ctx,
  output logic [SLICES-1:0]                clear_valid,
  output logic [SLICES-1:0][LCTX_W-1:0]    clear_ctx,
  output logic [SLICES-1:0]                clear_applied
);

  localparam int CONTEXTS = 1 << CTX_W;
  localparam int ROWS = 16;

  logic [CONTEXTS-1:0] blocked;
  logic [SLICES-1:0]                request_valid;
  logic [SLICES-1:0][LCTX_W-1:0]    request_ctx;
  logic [SLICES-1:0]                waiting;
  logic [SLICES-1:0][LCTX_W-1:0]    waiting_ctx;
  logic [SLICES-1:0]                seen;
  logic [1:0]          lookup_slice;
  logic                lookup_set_hit;
  logic                lookup_clear_hit;

  // capture slice requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_set_valid <= '0;
      request_valid <= '0;
    end else begin
      slice_set_valid <= blk_set_valid;
      request_valid <= blk_clr_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_set_ctx <= blk_set_ctx;
    request_ctx <= blk_clr_ctx;
  end

  // A slice asks for a clear when its walker passes the tail, which can be
  // before the merge has taken the last heads. Decide the request only once
  // no head of its context is left in the top, so that a new descriptor
  // sent after the clear cannot pass one.
  for (genvar s = 0; s < SLICES; s++) begin : gen_clear
    logic [INFLIGHT-1:0] nack_match;
    logic [2:0]          held_match;
    logic                set_match;
    logic                conflict;

    assign clear_query[s] = request_valid[s] ? request_ctx[s] : waiting_ctx[s];
    assign clear_ctx[s] = waiting_ctx[s];

    // Decide in the cycle after no head was left, from a flop, so that the
    // buffer compares stay off the merge's paths. No head can arrive
    // meanwhile unless a held-back record reached the walker, and that
    // record rejects the request.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[s] <= 1'b0;
        clear_valid[s] <= 1'b0;
      end else begin
        waiting[s] <= (request_valid[s] | waiting[s]) & !clear_valid[s];
        clear_valid[s] <= (request_valid[s] | waiting[s]) & !clear_valid[s] & !clear_heads[s];
      end
    end

    always_ff @(posedge clk) begin
      if (request_valid[s]) begin
        waiting_ctx[s] <= request_ctx[s];
      end
    end

    // reject a clear while a NACK or a held-back record of its context is in
    // flight, or if one passed while the request waited
    for (genvar i = 0; i < INFLIGHT; i++) begin : gen_match
      assign nack_match[i] = inflight_valid[i] & (inflight_ctx[i] == {clear_query[s], 2'(s)});
    end

    for (genvar i = 0; i < 3; i++) begin : gen_held
      assign held_match[i] = held_valid[i] & (held_ctx[i] == {clear_query[s], 2'(s)});
    end

    assign set_match = slice_set_valid[s] & (slice_set_ctx[s] == clear_query[s]);
    assign conflict = (|nack_match) | (|held_match) | set_match;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seen[s] <= 1'b0;
      end else begin
        seen[s] <= (request_valid[s] | waiting[s]) & !clear_valid[s] & (seen[s] | conflict);
      end
    end

    assign clear_applied[s] = clear_valid[s] & !conflict & !seen[s];
  end

  // Decode each request into a row and a column of sixteen, so that every
  // bit needs only one gate per request.
  for (genvar s = 0; s < SLICES; s++) begin : gen_slice
    logic [ROWS-1:0] nack_row;
    logic [ROWS-1:0] nack_column;
    logic [ROWS-1:0] set_row;
    logic [ROWS-1:0] set_column;
    logic [ROWS-1:0] clear_row;
    logic [ROWS-1:0] clear_column;

    for (genvar r = 0; r < ROWS; r++) begin : gen_decode
      assign nack_row[r] = nack_set_valid & (nack_set_ctx[1:0] == 2'(s)) & (nack_set_ctx[CTX_W-1:6] == 4'(r));
      assign nack_column[r] = nack_set_ctx[5:2] == 4'(r);
      assign set_row[r] = slice_set_valid[s] & (slice_set_ctx[s][7:4] == 4'(r));
      assign set_column[r] = slice_set_ctx[s][3:0] == 4'(r);
      assign clear_row[r] = clear_applied[s] & (clear_ctx[s][7:4] == 4'(r));
      assign clear_column[r] = clear_ctx[s][3:0] == 4'(r);
    end

    // update every bit, a set wins over a clear
    for (genvar l = 0; l < ROWS * ROWS; l++) begin : gen_bit
      localparam int C = l * SLICES + s;

      logic set;
      logic clear;

      assign set = (nack_row[l / ROWS] & nack_column[l % ROWS]) | (set_row[l / ROWS] & set_column[l % ROWS]);
      assign clear = clear_row[l / ROWS] & clear_column[l % ROWS];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          blocked[C] <= 1'b0;
        end else begin
          blocked[C] <= set | (blocked[C] & !clear);
        end
      end
    end
  end

  // look up with this cycle's sets and clears applied
  assign lookup_slice = lookup_ctx[1:0];
  assign lookup_set_hit = (nack_set_valid & (nack_set_ctx == lookup_ctx)) | (slice_set_valid[lookup_slice] & (slice_set_ctx[lookup_slice] == lookup_ctx[CTX_W-1:2]));
  assign lookup_clear_hit = clear_applied[lookup_slice] & (clear_ctx[lookup_slice] == lookup_ctx[CTX_W-1:2]);
  assign lookup_blocked = lookup_set_hit | (blocked[lookup_ctx] & !lookup_clear_hit);

endmodule
