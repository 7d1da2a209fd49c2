// Bench shared state

package rte_tb_pkg;

  import rte_ref_pkg::*;

  localparam int ENTRIES = 512;
  localparam int EGRESS_DEPTH = 512;

  typedef struct {
    int ctx;
    logic [95:0] desc;
  } sch_item_t;

  typedef struct {
    logic [1:0] code;
    int ctx;
    logic [23:0] psn;
  } an_item_t;

  // offered traffic
  sch_item_t sch_queue[$];
  an_item_t an_queue[$];
  bit sch_discard;
  bit an_discard;

  // sink behaviour, pe_ready_per_mille spreads ready cycles evenly when set
  int pe_ready_percent = 100;
  int pe_ready_per_mille;
  int ret_ready_percent = 100;

  // fabric behaviour
  bit fabric_enable = 1'b1;
  bit fabric_hold;
  int fabric_delay = 40;
  int fabric_jitter = 8;
  int loss_percent;
  int crc_percent;
  int resource_percent;
  int ack_every = 1;
  int ack_hold = 24;
  bit duplicate_ack = 1'b1;
  bit corrupt_ctx[int];
  bit resource_ctx[int];
  bit lose_ctx[int];
  bit lose_next[int];
  bit lose_new[int];
  bit nack_next[int];
  bit crc_next[int];
  bit rx_resync = 1'b1;

  // receiver state per context
  int rx_expected[1024];

  // events seen by the scoreboard
  int recent_ctx[$];
  int replay_tail_ctx[$];
  int replay_mid_ctx[$];
  int replay_mid_seq[$];
  longint send_count;
  longint lost_send_cycle[int];

  // bound on the cycles from a descriptor's sch_ transfer to its ret_ transfer, 0 when off
  int ret_bound;

  // clock count and model
  longint cycle;
  rte_ref_model model;
  int bench_errors;
  int retry_setting = 4;

  function automatic void tb_fail(string message);
    bench_errors++;
    if (bench_errors <= 25) $display("BENCH ERROR cycle %0d %s", cycle, message);
  endfunction

  function automatic int total_errors();
    return bench_errors + model.errors;
  endfunction

endpackage
