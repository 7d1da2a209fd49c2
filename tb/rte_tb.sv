// Retry engine testbench

module rte_tb;

  import rte_tb_pkg::*;
  import rte_ref_pkg::*;

  localparam real HCLK_PERIOD = 2.5;
  localparam int SCAN_W = rte_pkg::SCAN_W;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_TICK = 12'h004;
  localparam logic [11:0] REG_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_BACKOFF = 12'h00C;
  localparam logic [11:0] REG_RETRY = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_RESUME = 12'h018;
  localparam logic [11:0] REG_CNT_NEW = 12'h020;
  localparam logic [11:0] REG_CNT_SENT = 12'h024;
  localparam logic [11:0] REG_CNT_REPLAY = 12'h028;
  localparam logic [11:0] REG_CNT_ACK = 12'h02C;
  localparam logic [11:0] REG_CNT_NACK = 12'h030;
  localparam logic [11:0] REG_CNT_DROP = 12'h034;
  localparam logic [11:0] REG_CNT_TIMEOUT = 12'h038;
  localparam logic [11:0] REG_CNT_FLUSH = 12'h03C;
  localparam logic [31:0] ID_VALUE = 32'h5254_4531;

  // clocks, resets and ports
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic clk_stopped;
  logic hclk_stopped;
  logic slave_data_phase;
  logic other_slave_wait;
  real period_ns;

  logic              test_mode;
  logic              scan_en;
  logic [SCAN_W-1:0] scan_in;
  logic [SCAN_W-1:0] scan_out;
  logic              sch_valid;
  logic              sch_ready;
  logic [95:0]       sch_desc;
  logic [9:0]        sch_ctx;
  logic              pe_valid;
  logic              pe_ready;
  logic [95:0]       pe_desc;
  logic [9:0]        pe_ctx;
  logic              pe_replay;
  logic              an_valid;
  logic              an_ready;
  logic [1:0]        an_code;
  logic [23:0]       an_psn;
  logic [9:0]        an_ctx;
  logic              ret_valid;
  logic              ret_ready;
  logic [95:0]       ret_desc;
  logic [9:0]        ret_ctx;
  logic              ret_error;
  logic              ahb_hsel;
  logic [11:0]       ahb_haddr;
  logic [1:0]        ahb_htrans;
  logic              ahb_hwrite;
  logic [2:0]        ahb_hsize;
  logic [31:0]       ahb_hwdata;
  logic              ahb_hready;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic [31:0]       ahb_hrdata;

  // traffic state
  int next_psn[CONTEXTS];
  int pool[$];
  bit generate_on;
  bit generate_full;
  int generate_percent;
  int hot_ctx;
  int hot_percent;
  int burst_longest;
  int burst_left;
  int burst_slice;
  bit hooks_on;
  int tail_nack_percent;
  int tail_offer_percent;
  int mid_nack_percent;
  int mid_ack_percent;
  int mid_offer_percent;
  longint run_limit;
  string test_name;

  // configuration in force
  int tick_setting;
  int timeout_setting;

  // design under test
  assign test_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // Model the bus multiplexor. The slave drives hready in its own data phase, and the other slave
  // or the default slave drives it otherwise. The bus resets with hresetn as the slave does.
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) slave_data_phase <= 1'b0;
    else if (ahb_hready) slave_data_phase <= ahb_hsel;
  end

  assign ahb_hready = slave_data_phase ? ahb_hreadyout : !other_slave_wait;

  // Check that the slave keeps hreadyout high while another slave's data phase waits
  always @(negedge hclk) begin
    if (other_slave_wait && hresetn && ahb_hreadyout !== 1'b1) tb_fail("ahb_hreadyout low while another slave held the bus");
  end

  rte_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sch_valid     (sch_valid),
    .sch_ready     (sch_ready),
    .sch_desc      (sch_desc),
    .sch_ctx       (sch_ctx),
    .pe_valid      (pe_valid),
    .pe_ready      (pe_ready),
    .pe_desc       (pe_desc),
    .pe_ctx        (pe_ctx),
    .pe_replay     (pe_replay),
    .an_valid      (an_valid),
    .an_ready      (an_ready),
    .an_code       (an_code),
    .an_psn        (an_psn),
    .an_ctx        (an_ctx),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_desc      (ret_desc),
    .ret_ctx       (ret_ctx),
    .ret_error     (ret_error),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // bench units
  rte_tb_sch_driver u_sch (
    .clk       (clk),
    .sch_valid (sch_valid),
    .sch_ready (sch_ready),
    .sch_desc  (sch_desc),
    .sch_ctx   (sch_ctx)
  );

  rte_tb_an_driver u_an (
    .clk      (clk),
    .an_valid (an_valid),
    .an_ready (an_ready),
    .an_code  (an_code),
    .an_psn   (an_psn),
    .an_ctx   (an_ctx)
  );

  rte_tb_pe_sink u_pe (
    .clk      (clk),
    .pe_ready (pe_ready)
  );

  rte_tb_ret_sink u_ret (
    .clk       (clk),
    .ret_ready (ret_ready)
  );

  rte_tb_ahb_master u_ahb (
    .hclk       (hclk),
    .ahb_hsel   (ahb_hsel),
    .ahb_haddr  (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize  (ahb_hsize),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready),
    .ahb_hresp  (ahb_hresp),
    .ahb_hrdata (ahb_hrdata)
  );

  rte_tb_fabric u_fabric (
    .clk       (clk),
    .rst_n     (rst_n),
    .pe_valid  (pe_valid),
    .pe_ready  (pe_ready),
    .pe_desc   (pe_desc),
    .pe_ctx    (pe_ctx),
    .pe_replay (pe_replay)
  );

  rte_tb_scoreboard u_scoreboard (
    .clk       (clk),
    .rst_n     (rst_n),
    .sch_valid (sch_valid),
    .sch_ready (sch_ready),
    .sch_desc  (sch_desc),
    .sch_ctx   (sch_ctx),
    .pe_valid  (pe_valid),
    .pe_ready  (pe_ready),
    .pe_desc   (pe_desc),
    .pe_ctx    (pe_ctx),
    .pe_replay (pe_replay),
    .an_valid  (an_valid),
    .an_ready  (an_ready),
    .an_code   (an_code),
    .an_psn    (an_psn),
    .an_ctx    (an_ctx),
    .ret_valid (ret_valid),
    .ret_ready (ret_ready),
    .ret_desc  (ret_desc),
    .ret_ctx   (ret_ctx),
    .ret_error (ret_error)
  );

  rte_tb_assertions u_assertions (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .sch_ready     (sch_ready),
    .an_ready      (an_ready),
    .pe_valid      (pe_valid),
    .pe_ready      (pe_ready),
    .pe_desc       (pe_desc),
    .pe_ctx        (pe_ctx),
    .pe_replay     (pe_replay),
    .ret_valid     (ret_valid),
    .ret_ready     (ret_ready),
    .ret_desc      (ret_desc),
    .ret_ctx       (ret_ctx),
    .ret_error     (ret_error),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_out      (scan_out)
  );

  // generate the clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    clk = 1'b0;
    clk_stopped = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = clk_stopped ? 1'b0 : !clk;
    end
  end

  initial begin
    hclk = 1'b0;
    hclk_stopped = 1'b0;
    #0.37;
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = hclk_stopped ? 1'b0 : !hclk;
    end
  end

  // Count cycles on the falling edge so that every rising edge sees a settled number
  always @(negedge clk) cycle++;

  // count replayed descriptors per context
  int replay_sends[CONTEXTS];

  always @(posedge clk) begin
    if (pe_valid && pe_ready && pe_replay) replay_sends[int'(pe_ctx)]++;
  end

  // Watch the ports for the checks of the scenarios, a watched context of -1 meaning any
  bit sch_wait_on;
  int sch_wait_ctx;
  int sch_wait_limit;
  int sch_wait_cycles;
  int sch_wait_longest;
  bit pe_seen[CONTEXTS];
  bit pe_last_replay[CONTEXTS];
  bit replay_start_on;
  int replay_start_ctx;
  int replay_start_limit;
  longint replay_start_nack;
  longint replay_start_wait;

  always @(posedge clk) begin
    if (pe_valid && pe_ready) begin
      pe_seen[int'(pe_ctx)] = 1'b1;
      pe_last_replay[int'(pe_ctx)] = pe_replay;
    end
    if (replay_start_on && an_valid && an_ready && an_code != 2'd0 && int'(an_ctx) == replay_start_ctx && replay_start_nack < 0) replay_start_nack = cycle;
    if (replay_start_on && pe_valid && pe_ready && pe_replay && int'(pe_ctx) == replay_start_ctx && replay_start_nack >= 0 && replay_start_wait < 0)
      replay_start_wait = cycle - replay_start_nack;
    if (rst_n && sch_valid && !sch_ready && (sch_wait_ctx < 0 || int'(sch_ctx) == sch_wait_ctx)) sch_wait_cycles++;
    else sch_wait_cycles = 0;
    if (sch_wait_cycles > sch_wait_longest) sch_wait_longest = sch_wait_cycles;
  end

  // offer traffic
  function automatic logic [95:0] make_desc(int ctx);
    logic [95:0] desc;
    desc = {$urandom(), $urandom(), $urandom()};
    desc[23:0] = next_psn[ctx][23:0];
    next_psn[ctx]++;
    return desc;
  endfunction

  function automatic void offer(int ctx);
    sch_item_t item;
    item.ctx = ctx;
    item.desc = make_desc(ctx);
    sch_queue.push_back(item);
  endfunction

  // Offer ahead of the queue unless that would pass an older descriptor of the context
  function automatic void offer_front(int ctx);
    sch_item_t item;
    item.ctx = ctx;
    item.desc = make_desc(ctx);
    foreach (sch_queue[i]) begin
      if (sch_queue[i].ctx == ctx) begin
        sch_queue.push_back(item);
        return;
      end
    end
    sch_queue.push_front(item);
  endfunction

  function automatic void answer_front(logic [1:0] code, int ctx, int seq);
    an_item_t item;
    item.code = code;
    item.ctx = ctx;
    item.psn = model.psn_of(ctx, seq);
    an_queue.push_front(item);
  endfunction

  // Pick new PSN bases, some of them just below the wrap
  function automatic void new_bases();
    for (int c = 0; c < CONTEXTS; c++) begin
      if (c % 8 == 3) next_psn[c] = (1 << 24) - 1 - $urandom_range(40);
      else next_psn[c] = $urandom_range((1 << 24) - 1);
    end
  endfunction

  function automatic int pick_ctx();
    if (hot_percent > 0 && $urandom_range(99) < hot_percent) return hot_ctx;

    // Send bursts of 1 to burst_longest descriptors to random contexts of one random slice
    if (burst_longest > 0) begin
      if (burst_left == 0) begin
        burst_left = $urandom_range(burst_longest, 1);
        burst_slice = $urandom_range(SLICES - 1);
      end
      burst_left--;
      return $urandom_range(CONTEXTS / SLICES - 1) * SLICES + burst_slice;
    end
    return pool[$urandom_range(pool.size() - 1)];
  endfunction

  always @(posedge clk) begin
    if (generate_on && rst_n) begin
      if (generate_full) begin
        while (sch_queue.size() < 2) offer(pick_ctx());
      end else if (sch_queue.size() < 2 && $urandom_range(99) < generate_percent) begin
        offer(pick_ctx());
      end
    end
  end

  // React to replays seen on pe_
  always @(posedge clk) begin
    while (replay_tail_ctx.size() > 0) begin
      int ctx;
      ctx = replay_tail_ctx.pop_front();
      if (hooks_on && $urandom_range(99) < tail_nack_percent && model.head(ctx) <= model.max_sent[ctx])
        answer_front($urandom_range(1) ? 2'd1 : 2'd2, ctx, model.head(ctx));
      if (hooks_on && $urandom_range(99) < tail_offer_percent) offer_front(ctx);
    end
    while (replay_mid_ctx.size() > 0) begin
      int ctx;
      int seq;
      int target;
      ctx = replay_mid_ctx.pop_front();
      seq = replay_mid_seq.pop_front();
      if (hooks_on && $urandom_range(99) < mid_nack_percent && seq >= model.head(ctx))
        answer_front(2'd1, ctx, seq);
      target = seq + 2;
      if (target > rx_expected[ctx] - 1) target = rx_expected[ctx] - 1;
      if (hooks_on && $urandom_range(99) < mid_ack_percent && target >= model.head(ctx))
        answer_front(2'd0, ctx, target);

      // Offer two new descriptors of the context, which may meet the end of its replay
      if (hooks_on && $urandom_range(99) < mid_offer_percent) begin
        offer_front(ctx);
        offer_front(ctx);
      end
    end
  end

  // register access
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] write_data, output logic [31:0] read_data,
                            output bit error, output int waits);
    u_ahb.access(write, address, size, write_data, read_data, error, waits);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    int waits;
    ahb_access(1'b1, address, 3'd2, data, read_data, error, waits);
    if (error) tb_fail($sformatf("AHB write %03h got ERROR", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    ahb_access(1'b0, address, 3'd2, 32'h0, data, error, waits);
    if (error) tb_fail($sformatf("AHB read %03h got ERROR", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask)) tb_fail($sformatf("AHB read %03h gave %08h, expected %08h under mask %08h", address, data, value, mask));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] data;
    bit error;
    int waits;
    ahb_access(write, address, size, 32'hFFFF_FFFF, data, error, waits);
    if (!error) tb_fail($sformatf("AHB %s %03h size %0d answered OKAY, expected ERROR", write ? "write" : "read", address, size));
  endtask

  task automatic configure(int tick, int timeout, int backoff, int jitter, int retry);
    reg_write(REG_TICK, tick);
    reg_write(REG_TIMEOUT, timeout);
    reg_write(REG_BACKOFF, (jitter << 8) | backoff);
    reg_write(REG_RETRY, retry);
    tick_setting = tick;
    timeout_setting = timeout;
    retry_setting = retry;
    model.retry_limit = retry;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Restart a context in the error state at a new PSN at both ends, then leave the state
  task automatic resume_context(int ctx);
    logic [23:0] psn;
    logic [31:0] data;
    bit error;
    int waits;
    psn = 24'($urandom());
    next_psn[ctx] = int'(psn);
    model.resume(ctx, psn, cycle);
    u_fabric.restart(ctx, model.accepted[ctx]);
    ahb_access(1'b1, REG_RESUME, 3'd2, 32'hFFFF_FC00 | ctx, data, error, waits);
    if (error) tb_fail($sformatf("RESUME write of ctx %0d got ERROR", ctx));
    if (waits == 0 || waits > 16) tb_fail($sformatf("RESUME write took %0d wait states, expected 1 to 16", waits));
    $display("cycle %0d ctx %0d resumed at PSN %0h after %0d wait states", cycle, ctx, psn, waits);
  endtask

  // Leave the error state with both ends restarted at a given PSN
  task automatic resume_at(int ctx, logic [23:0] psn);
    logic [31:0] data;
    bit error;
    int waits;
    model.resume(ctx, psn, cycle);
    ahb_access(1'b1, REG_RESUME, 3'd2, ctx, data, error, waits);
    if (error) tb_fail($sformatf("RESUME write of ctx %0d got ERROR", ctx));
    $display("cycle %0d ctx %0d resumed at PSN %0h after %0d wait states", cycle, ctx, psn, waits);
  endtask

  // Reset both domains, program the registers, and release the core
  task automatic start(int tick, int timeout, int backoff, int jitter, int retry);
    rst_n = 1'b0;
    hresetn = 1'b0;
    model.reset();
    sch_queue.delete();
    an_queue.delete();
    new_bases();
    repeat (8) @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    configure(tick, timeout, backoff, jitter, retry);
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // Stop offering and wait until every descriptor is retired
  task automatic drain(int limit);
    longint begin_cycle;
    generate_on = 1'b0;
    loss_percent = 0;
    crc_percent = 0;
    resource_percent = 0;
    fabric_hold = 1'b0;
    pe_ready_percent = 100;
    pe_ready_per_mille = 0;
    ret_ready_percent = 100;
    begin_cycle = cycle;
    while (cycle - begin_cycle < limit) begin
      wait_cycles(16);
      if (sch_queue.size() == 0 && !sch_valid && model.count_retired == model.count_new && an_queue.size() == 0) break;
    end
    wait_cycles(64);
    if (model.count_retired != model.count_new)
      tb_fail($sformatf("drain: %0d of %0d descriptors retired after %0d cycles", model.count_retired, model.count_new, limit));
    $display("cycle %0d drained: %0d accepted, %0d sent, %0d retired", cycle, model.count_new, model.count_sent, model.count_retired);
  endtask

  task automatic check_counter(input logic [11:0] address, input string name, input longint expected);
    logic [31:0] data;
    bit error;
    int waits;
    ahb_access(1'b0, address, 3'd2, 32'h0, data, error, waits);
    if (error) tb_fail($sformatf("%s read got ERROR", name));
    else if (data !== expected[31:0]) tb_fail($sformatf("%s reads %0d, bench counted %0d", name, data, expected));
    if (waits > 16) tb_fail($sformatf("%s read took %0d wait states, more than 16", name, waits));
  endtask

  task automatic check_counters(bit with_drop);
    check_counter(REG_CNT_NEW, "CNT_NEW", model.count_new);
    check_counter(REG_CNT_SENT, "CNT_SENT", model.count_sent);
    check_counter(REG_CNT_REPLAY, "CNT_REPLAY", model.count_replay);
    check_counter(REG_CNT_ACK, "CNT_ACK", model.count_ack);
    check_counter(REG_CNT_NACK, "CNT_NACK", model.count_nack);
    check_counter(REG_CNT_FLUSH, "CNT_FLUSH", model.count_flush);
    if (with_drop) check_drops();
  endtask

  // Bound CNT_DROP, because the slice may merge a stale ACK into a queued one of its context
  task automatic check_drops();
    logic [31:0] data;
    reg_read(REG_CNT_DROP, data);
    if (data < model.count_drop_certain || data > model.count_drop)
      tb_fail($sformatf("CNT_DROP reads %0d, bench expected %0d to %0d", data, model.count_drop_certain, model.count_drop));
  endtask

  // Expect a clean stream, because nothing was lost and every ACK came well inside the time-out
  task automatic expect_no_replay();
    if (model.count_replay != 0) tb_fail($sformatf("%0d descriptors replayed without a loss", model.count_replay));
    if (model.count_flush != 0) tb_fail($sformatf("%0d descriptors flushed without a loss", model.count_flush));
    reg_expect(REG_CNT_TIMEOUT, 32'hFFFF_FFFF, 32'h0);
  endtask

  // Lose every new send of a context until its replay begins, and judge its time-out by the
  // blocked bit at the ports. Descriptors of the context offered around the bound leave at once
  // while the bit is clear, and are held back and leave only with the replay once it is set. A
  // descriptor that leaves as new after the replay ends follows the replayed ones and arrives.
  task automatic probe_timeout(int ctx, int tick, int timeout, bit quiet);
    logic [31:0] timeouts_before;
    logic [31:0] timeouts_after;
    logic [23:0] psns[$];
    int targets[$];
    longint sent_at;
    longint head_accept;
    longint replay_at;
    longint begin_cycle;
    int low;
    int high;
    int first_held;
    int last_sent;
    bit judged_low;
    bit judged_high;
    bit left;

    // bound the time-out from the lost descriptor's pe_ transfer
    low = (timeout - 1) * (tick + 1) + 16;
    high = timeout * (tick + 1) + 25;
    if (quiet) reg_read(REG_CNT_TIMEOUT, timeouts_before);

    // send the head that the fabric loses
    lose_new[ctx] = 1'b1;
    psns.push_back(next_psn[ctx][23:0]);
    offer_front(ctx);
    begin_cycle = cycle;
    while (!(model.started[ctx] && model.first_send_cycle.exists(model.key(ctx, model.seq_of(ctx, psns[0])))) && cycle - begin_cycle < 200) wait_cycles(1);
    if (!(model.started[ctx] && model.first_send_cycle.exists(model.key(ctx, model.seq_of(ctx, psns[0]))))) begin
      tb_fail($sformatf("time-out probe on ctx %0d: descriptor never sent", ctx));
      lose_new.delete(ctx);
      return;
    end
    sent_at = model.first_send_cycle[model.key(ctx, model.seq_of(ctx, psns[0]))];
    head_accept = model.accept_cycle[model.key(ctx, model.seq_of(ctx, psns[0]))];

    // Offer two descriptors just before the lower bound, one every eighth cycle up to the upper
    // bound, and two on and after it, each in mid-cycle two cycles before its sch_ transfer.
    // Records of those that leave before the time-out can go ahead of the expiry in the slice,
    // by a cycle or two, which the bound's margin covers. Closer offers keep the slice's record
    // queue busy under the other traffic and hold the expiry back.
    targets = '{low - 2, low - 1};
    for (int k = low + 7; k < high; k += 8) targets.push_back(k);
    targets.push_back(high);
    targets.push_back(high + 1);
    replay_at = -1;
    foreach (targets[i]) begin
      while (cycle < head_accept + targets[i] - 2) begin
        wait_cycles(1);
        if (replay_at < 0 && model.last_replay_cycle[ctx] >= sent_at) replay_at = model.last_replay_cycle[ctx];
        if (replay_at >= 0) lose_new.delete(ctx);
      end
      #(period_ns / 4.0);
      psns.push_back(next_psn[ctx][23:0]);
      offer_front(ctx);
    end

    // wait for the replay and for every offered descriptor to leave
    do begin
      wait_cycles(1);
      if (replay_at < 0 && model.last_replay_cycle[ctx] >= sent_at) replay_at = model.last_replay_cycle[ctx];
      if (replay_at >= 0) lose_new.delete(ctx);
      left = 1'b1;
      foreach (psns[i]) begin
        if (!model.first_send_cycle.exists(model.key(ctx, model.seq_of(ctx, psns[i])))) left = 1'b0;
      end
    end while ((replay_at < 0 || !left) && cycle - sent_at < high + 300);
    lose_new.delete(ctx);
    if (replay_at < 0) begin
      tb_fail($sformatf("time-out probe on ctx %0d: no replay within %0d cycles of the lost send", ctx, high + 300));
      return;
    end
    if (!left) begin
      tb_fail($sformatf("time-out probe on ctx %0d: offered descriptors still not sent %0d cycles after the lost send", ctx, cycle - sent_at));
      return;
    end

    // Judge each offered descriptor by the cycle in which it would have left pe_, as many cycles
    // after its sch_ transfer as the lost one took. The time-out lies after the last one that left
    // at once and no later than the first one held back or the replay, which follows the bit.
    first_held = int'(replay_at - sent_at);
    last_sent = -1;
    judged_low = 1'b0;
    judged_high = first_held <= high;
    if (first_held < low)
      tb_fail($sformatf("time-out probe on ctx %0d: replay %0d cycles after the lost send, before the lower bound %0d", ctx, first_held, low));
    for (int i = 1; i < psns.size(); i++) begin
      longint key;
      int elapsed;
      bit held;
      bit before_replay;
      key = model.key(ctx, model.seq_of(ctx, psns[i]));
      elapsed = int'(model.accept_cycle[key] - head_accept);
      held = model.first_send_replay[key];
      before_replay = model.accept_cycle[key] + sent_at - head_accept < replay_at;
      if (held && elapsed < low)
        tb_fail($sformatf("time-out probe on ctx %0d: PSN %0h held back %0d cycles after the lost send, before the lower bound %0d", ctx, psns[i], elapsed, low));
      if (!held && elapsed >= high && before_replay)
        tb_fail($sformatf("time-out probe on ctx %0d: PSN %0h left %0d cycles after the lost send, not held back by the bound %0d", ctx, psns[i], elapsed, high));
      if (elapsed >= low - 2 && elapsed < low) judged_low = 1'b1;
      if (elapsed >= high && elapsed <= high + 1 && before_replay) judged_high = 1'b1;
      if (held && elapsed < first_held) first_held = elapsed;
      if (!held && before_replay && elapsed > last_sent) last_sent = elapsed;
    end
    if (!judged_low) tb_fail($sformatf("time-out probe on ctx %0d: no offered descriptor fell in the two cycles before the lower bound %0d", ctx, low));
    if (!judged_high) tb_fail($sformatf("time-out probe on ctx %0d: no offered descriptor fell on the upper bound %0d or a cycle later before the replay", ctx, high));
    if (model.sends_of(ctx, model.seq_of(ctx, psns[0])) < 2) tb_fail($sformatf("time-out probe on ctx %0d: the lost descriptor was not replayed", ctx));
    $display("cycle %0d time-out probe on ctx %0d: blocked after %0d and by %0d cycles against %0d to %0d, replay after %0d",
             cycle, ctx, last_sent, first_held, low, high, replay_at - sent_at);

    // count exactly one time-out once the replay is acknowledged
    if (quiet) begin
      wait_cycles(fabric_delay + fabric_jitter + 40);
      reg_read(REG_CNT_TIMEOUT, timeouts_after);
      if (timeouts_after != timeouts_before + 1)
        tb_fail($sformatf("CNT_TIMEOUT went from %0d to %0d across one time-out", timeouts_before, timeouts_after));
    end
  endtask

  // Size a sustained window as ten time-outs at their upper bound, rounded up to 1,000 cycles.
  // The tick stops while pe_ready stalls the egress queue, so fewer ready cycles stretch it.
  function automatic int sustained_window(int ready_per_mille);
    longint ticks;
    longint bound;
    ticks = (timeout_setting == 0) ? 1 : timeout_setting;
    bound = ticks * (tick_setting + 1) + 25;
    return int'(((10 * bound * 1000 + ready_per_mille - 1) / ready_per_mille + 999) / 1000 * 1000);
  endfunction

  // Measure every port at the wire rate, pe_ready high on 760 of every 1,000 cycles, after a
  // warm-up and over a sustained window. The figure is the slowest port's rate. Nothing is lost,
  // so a replay in the warm-up or the window fails it.
  task automatic measure(string figure, int floor_value);
    localparam int WARM = 3000;
    localparam int WIRE_READY_PER_MILLE = 760;
    longint first[4];
    longint rates[4];
    longint replays_before;
    longint replays;
    longint rate;
    int window;

    // warm up at the wire rate
    window = sustained_window(WIRE_READY_PER_MILLE);
    pe_ready_per_mille = WIRE_READY_PER_MILLE;
    replays_before = model.count_replay;
    wait_cycles(WARM);

    // count each port over the window
    first = '{model.count_new, model.count_sent, model.count_answers, model.count_retired};
    wait_cycles(window);
    rates[0] = (model.count_new - first[0]) * 1000 / window;
    rates[1] = (model.count_sent - first[1]) * 1000 / window;
    rates[2] = (model.count_answers - first[2]) * 1000 / window;
    rates[3] = (model.count_retired - first[3]) * 1000 / window;
    replays = model.count_replay - replays_before;
    pe_ready_per_mille = 0;

    // take the slowest port as the figure
    rate = rates[0];
    foreach (rates[i]) if (rates[i] < rate) rate = rates[i];
    $display("cycle %0d %s over %0d cycles after %0d of warm-up: sch_ %0d, pe_ %0d, an_ %0d, ret_ %0d per 1,000 cycles, %0d replayed",
             cycle, figure, window, WARM, rates[0], rates[1], rates[2], rates[3], replays);
    $display("FIGURE %s %0d", figure, rate);
    if (rate < floor_value) tb_fail($sformatf("%s is %0d, below %0d", figure, rate, floor_value));
    if (replays != 0) tb_fail($sformatf("%s: %0d descriptors replayed although nothing was lost", figure, replays));
  endtask

  // Measure the four ports over ten time-outs while pe_ready stays high, each against a floor
  task automatic measure_ports(string figure, int floor_value);
    longint first_counts[4];
    longint rates[4];
    string names[4];
    int window;
    names = '{"sch", "pe", "an", "ret"};
    window = sustained_window(1000);
    first_counts = '{model.count_new, send_count, model.count_answers, model.count_retired};
    wait_cycles(window);
    rates[0] = (model.count_new - first_counts[0]) * 1000 / window;
    rates[1] = (send_count - first_counts[1]) * 1000 / window;
    rates[2] = (model.count_answers - first_counts[2]) * 1000 / window;
    rates[3] = (model.count_retired - first_counts[3]) * 1000 / window;
    foreach (rates[i]) begin
      $display("FIGURE %s_%s_per_kcycle %0d", figure, names[i], rates[i]);
      if (rates[i] < floor_value) tb_fail($sformatf("%s on %s_ is %0d per 1,000 cycles over %0d cycles, below %0d", figure, names[i], rates[i], window, floor_value));
    end
  endtask

  // workload: spread contexts at one offered descriptor a cycle
  task automatic test_workload();
    start(255, 8, 2, 3, 4);
    for (int c = 0; c < CONTEXTS; c++) pool.push_back(c);
    generate_full = 1'b1;
    generate_on = 1'b1;
    measure("spread_desc_per_kcycle", 744);
    drain(4000);
    check_counters(1'b1);
    expect_no_replay();
  endtask

  // single: one context at one offered descriptor a cycle
  task automatic test_single();
    start(255, 8, 2, 3, 4);
    pool.push_back(77);
    generate_full = 1'b1;
    generate_on = 1'b1;
    measure("single_desc_per_kcycle", 500);
    drain(4000);
    check_counters(1'b1);
    expect_no_replay();

    // Replay the one context on NACKs while records and retires keep its banks busy.
    // Shorten the tick so that a lost answer costs a time-out of 512 cycles, not 2,048.
    configure(63, 8, 2, 3, 4);
    crc_percent = 3;
    resource_percent = 1;
    generate_on = 1'b1;
    wait_cycles(1000);
    $display("cycle %0d single context with NACKs: %0d NACKs, %0d replayed", cycle, model.count_nack, model.count_replay);
    if (model.count_replay == 0) tb_fail("no replay on the single context");
    drain(4000);
    check_counters(1'b1);
  endtask

  // nack: CRC and resource NACKs mid-stream, during replays and at replay ends
  task automatic test_nack();
    longint nack_at;
    longint replay_at;
    longint shortest;
    longint longest;
    int finished;
    int sweep[$];
    start(31, 6, 1, 1, 15);
    for (int c = 0; c < 48; c++) pool.push_back(c);
    fabric_delay = 30;
    crc_percent = 4;
    resource_percent = 2;
    loss_percent = 1;
    hooks_on = 1'b1;
    tail_nack_percent = 40;
    tail_offer_percent = 60;
    mid_nack_percent = 8;
    mid_offer_percent = 25;
    generate_percent = 60;
    generate_on = 1'b1;
    wait_cycles(2200);
    $display("cycle %0d nack traffic done: %0d NACKs, %0d replayed", cycle, model.count_nack, model.count_replay);
    hooks_on = 1'b0;
    drain(6000);
    check_counters(1'b1);

    // Time repeated resource NACKs on one context, the backoff doubling up to 15 ticks of 8 cycles
    configure(7, 15, 3, 0, 15);
    resource_ctx[1001] = 1'b1;
    offer_front(1001);
    replay_at = cycle;
    for (int round = 0; round < 4; round++) begin
      int ticks;
      ticks = (3 << round) > 15 ? 15 : (3 << round);
      while (model.last_nack_cycle[1001] < replay_at && cycle - replay_at < 200) wait_cycles(1);
      nack_at = model.last_nack_cycle[1001];
      if (nack_at < replay_at) begin
        tb_fail($sformatf("backoff probe round %0d: no resource NACK on ctx 1001", round));
        break;
      end
      if (round == 3) resource_ctx.delete(1001);
      while (model.last_replay_cycle[1001] <= nack_at && cycle - nack_at < 300) wait_cycles(1);
      replay_at = model.last_replay_cycle[1001];
      if (replay_at <= nack_at) begin
        tb_fail($sformatf("backoff probe round %0d: resource NACK on ctx 1001 never replayed", round));
        break;
      end
      if (replay_at - nack_at < (ticks - 1) * 8 || replay_at - nack_at > ticks * 8 + 16 + 12)
        tb_fail($sformatf("backoff probe round %0d: replay %0d cycles after the resource NACK, expected %0d ticks of 8", round, replay_at - nack_at, ticks));
      else $display("cycle %0d backoff probe round %0d: replay %0d cycles after the resource NACK, %0d ticks", cycle, round, replay_at - nack_at, ticks);
    end
    resource_ctx.delete(1001);
    drain(2000);

    // Back off six fresh contexts at once on a base of 2 ticks of 32 cycles and a jitter mask of 3
    configure(31, 15, 2, 3, 15);
    shortest = 1000;
    longest = 0;
    finished = 0;
    for (int probe = 0; probe < 6; probe++) begin
      fork
        begin
          int probe_ctx;
          longint probe_nack;
          longint probe_replay;
          probe_ctx = 1002 + probe;
          resource_ctx[probe_ctx] = 1'b1;
          offer(probe_ctx);
          probe_nack = cycle;
          while (model.last_nack_cycle[probe_ctx] < probe_nack && cycle - probe_nack < 200) wait_cycles(1);
          resource_ctx.delete(probe_ctx);
          probe_nack = model.last_nack_cycle[probe_ctx];
          while (model.last_replay_cycle[probe_ctx] <= probe_nack && cycle - probe_nack < 300) wait_cycles(1);
          probe_replay = model.last_replay_cycle[probe_ctx];
          // allow one more walk, because two of the six contexts share each of two slices
          if (probe_replay - probe_nack < 32 || probe_replay - probe_nack > 5 * 32 + 16 + 12 + 16)
            tb_fail($sformatf("jitter probe on ctx %0d: replay %0d cycles after the resource NACK, expected 2 to 5 ticks of 32", probe_ctx, probe_replay - probe_nack));
          if (probe_replay - probe_nack < shortest) shortest = probe_replay - probe_nack;
          if (probe_replay - probe_nack > longest) longest = probe_replay - probe_nack;
          finished++;
        end
      join_none
    end
    while (finished < 6) wait_cycles(1);
    $display("cycle %0d jitter probe: replays %0d to %0d cycles after their resource NACKs", cycle, shortest, longest);
    if (longest - shortest < 32) tb_fail($sformatf("jitter probe: six backoffs spread over only %0d cycles", longest - shortest));
    drain(2000);

    probe_replay_order(235, 240, 232);
    probe_replay_order(66, 70, 62);
    probe_abort_pairs();
    probe_replay_end_hold();
    probe_walker_share();
    probe_long_yield();
    probe_start_before_nacks();
    probe_serial_walks();
    probe_nack_beside_acked_walk();
    probe_nack_slots_full();

    // Refuse the first send of every context, so that each blocked bit must hold a new descriptor.
    // A base of 8 ticks takes every timer through the upper half of its range.
    configure(15, 4, 8, 1, 15);
    for (int c = 0; c < CONTEXTS; c++) sweep.push_back(c);
    sweep_contexts(1'b1, sweep);
  endtask

  // Queue replays of local contexts late_local and early_local of each slice behind a long one of
  // local context walked_local, which lies between them. The pick is round-robin from the context
  // after the last one started, so early_local must go first. With 235, 240 and 232 the pointer
  // ends a group of four that holds 232, a case a low context misses.
  task automatic probe_replay_order(int walked_local, int early_local, int late_local);
    int early[SLICES];
    int late[SLICES];
    int walked[SLICES];
    longint early_at[SLICES];
    longint late_at[SLICES];
    longint nack_at;
    longint begin_cycle;
    bit waiting;
    configure(31, 15, 1, 0, 15);
    fabric_hold = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      walked[s] = walked_local * SLICES + s;
      early[s] = early_local * SLICES + s;
      late[s] = late_local * SLICES + s;
      repeat (24) offer(walked[s]);
      repeat (2) offer(late[s]);
      repeat (2) offer(early[s]);
    end

    // wait until every descriptor has left once
    begin_cycle = cycle;
    do begin
      wait_cycles(1);
      waiting = sch_queue.size() > 0 || sch_valid;
      for (int s = 0; s < SLICES; s++) begin
        if (model.max_sent[walked[s]] < model.accepted[walked[s]] - 1) waiting = 1'b1;
        if (model.max_sent[late[s]] < model.accepted[late[s]] - 1) waiting = 1'b1;
        if (model.max_sent[early[s]] < model.accepted[early[s]] - 1) waiting = 1'b1;
      end
    end while (waiting && cycle - begin_cycle < 300);

    // Start the long walks, then NACK the other two contexts while they run
    nack_at = cycle;
    for (int s = 0; s < SLICES; s++) answer_front(2'd1, walked[s], model.head(walked[s]));
    begin_cycle = cycle;
    do begin
      wait_cycles(1);
      waiting = 1'b0;
      for (int s = 0; s < SLICES; s++) if (model.last_replay_cycle[walked[s]] < nack_at) waiting = 1'b1;
    end while (waiting && cycle - begin_cycle < 100);
    nack_at = cycle;
    for (int s = 0; s < SLICES; s++) begin
      answer_front(2'd1, late[s], model.head(late[s]));
      answer_front(2'd1, early[s], model.head(early[s]));
      early_at[s] = -1;
      late_at[s] = -1;
    end

    // note when each queued replay begins
    begin_cycle = cycle;
    do begin
      wait_cycles(1);
      waiting = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        if (early_at[s] < 0 && model.last_replay_cycle[early[s]] >= nack_at) early_at[s] = model.last_replay_cycle[early[s]];
        if (late_at[s] < 0 && model.last_replay_cycle[late[s]] >= nack_at) late_at[s] = model.last_replay_cycle[late[s]];
        if (early_at[s] < 0 || late_at[s] < 0) waiting = 1'b1;
      end
    end while (waiting && cycle - begin_cycle < 300);
    for (int s = 0; s < SLICES; s++) begin
      if (early_at[s] < 0 || late_at[s] < 0)
        tb_fail($sformatf("replay order probe: slice %0d did not replay ctx %0d and ctx %0d after their NACKs", s, early[s], late[s]));
      else if (late_at[s] < early_at[s])
        tb_fail($sformatf("replay order probe: slice %0d replayed ctx %0d in cycle %0d before ctx %0d in cycle %0d, after a walk of ctx %0d",
                          s, late[s], late_at[s], early[s], early_at[s], walked[s]));
    end
    $display("cycle %0d replay order probe: each slice replayed local context %0d before %0d after %0d", cycle, early_local, late_local, walked_local);
    fabric_hold = 1'b0;
    drain(2000);
  endtask

  // NACK two contexts of each slice back to back while every slice walks a long replay, the second
  // one the walked context, so that both abort registers of each slice are loaded. Answers to other
  // contexts follow at once. The merge must still discard the walked context's heads after its NACK.
  task automatic probe_abort_pairs();
    int walked[SLICES];
    int other[SLICES];
    longint nack_at;
    longint begin_cycle;
    bit waiting;
    configure(31, 15, 1, 0, 15);
    fabric_hold = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      walked[s] = 3 * SLICES + s;
      other[s] = 5 * SLICES + s;
      repeat (32) offer(walked[s]);
      repeat (2) offer(other[s]);
    end

    // wait until every descriptor has left once
    begin_cycle = cycle;
    do begin
      wait_cycles(1);
      waiting = sch_queue.size() > 0 || sch_valid;
      for (int s = 0; s < SLICES; s++) begin
        if (model.max_sent[walked[s]] < model.accepted[walked[s]] - 1) waiting = 1'b1;
        if (model.max_sent[other[s]] < model.accepted[other[s]] - 1) waiting = 1'b1;
      end
    end while (waiting && cycle - begin_cycle < 300);

    // start a walk in every slice and let the merge fill with heads
    nack_at = cycle;
    for (int s = 0; s < SLICES; s++) answer_front(2'd1, walked[s], model.head(walked[s]));
    begin_cycle = cycle;
    do begin
      wait_cycles(1);
      waiting = 1'b0;
      for (int s = 0; s < SLICES; s++) if (model.last_replay_cycle[walked[s]] < nack_at) waiting = 1'b1;
    end while (waiting && cycle - begin_cycle < 100);
    wait_cycles(6);

    // NACK pairs, then stale ACKs of contexts in no walk
    for (int s = 0; s < SLICES; s++) begin
      an_item_t item;
      item.code = 2'd1;
      item.ctx = other[s];
      item.psn = model.psn_of(other[s], model.head(other[s]));
      an_queue.push_back(item);
      item.ctx = walked[s];
      item.psn = model.psn_of(walked[s], model.last_sent[walked[s]] + 1);
      an_queue.push_back(item);
    end
    for (int c = 0; c < 8; c++) begin
      an_item_t item;
      item.code = 2'd0;
      item.ctx = 6 * SLICES + c;
      item.psn = model.psn_of(item.ctx, model.head(item.ctx) - 1);
      an_queue.push_back(item);
    end
    wait_cycles(150);
    $display("cycle %0d abort pair probe: two NACKs on each slice during its walk", cycle);
    fabric_hold = 1'b0;
    drain(2000);
  endtask

  // Offer three descriptors of a slice-0 context around the end of its short replay while the
  // other slices replay long lists, then one of an idle context. The bit of the context is clear
  // when the third is looked up in some rounds, so a descriptor that leaves as new must leave
  // within the 9-cycle bound, as must the one behind it.
  task automatic probe_replay_end_hold();
    int busy[SLICES];
    int target[2];
    int first[2];
    int idle[2];
    int timed;
    longint worst;
    longint begin_cycle;
    bit waiting;
    configure(63, 15, 1, 0, 15);
    fabric_hold = 1'b1;
    for (int s = 1; s < SLICES; s++) begin
      busy[s] = 9 * SLICES + s;
      repeat (32) offer(busy[s]);
    end
    for (int round = 0; round < 2; round++) begin
      target[round] = (12 + round) * SLICES;
      idle[round] = (40 + round) * SLICES + 2;
      repeat (2) offer(target[round]);
    end

    // wait until every descriptor has left once
    begin_cycle = cycle;
    do begin
      wait_cycles(1);
      waiting = sch_queue.size() > 0 || sch_valid;
      for (int s = 1; s < SLICES; s++) if (model.max_sent[busy[s]] < model.accepted[busy[s]] - 1) waiting = 1'b1;
    end while (waiting && cycle - begin_cycle < 300);

    // replay the long lists, then one short list a round with new traffic at its end
    for (int s = 1; s < SLICES; s++) answer_front(2'd1, busy[s], model.head(busy[s]));
    wait_cycles(12);
    for (int round = 0; round < 2; round++) begin
      answer_front(2'd1, target[round], model.head(target[round]));
      wait_cycles(16 + 4 * round);
      first[round] = model.accepted[target[round]];
      repeat (3) offer(target[round]);
      offer(idle[round]);
      wait_cycles(24 - 4 * round);
    end
    fabric_hold = 1'b0;
    drain(2000);

    // time every descriptor that left as new
    worst = 0;
    timed = 0;
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 4; k++) begin
        longint key;
        key = (k < 3) ? model.key(target[round], first[round] + k) : model.key(idle[round], model.accepted[idle[round]] - 1);
        if (model.first_send_cycle.exists(key) && !model.first_send_replay[key]) begin
          longint took;
          took = model.first_send_cycle[key] - model.accept_cycle[key];
          timed++;
          if (took > worst) worst = took;
          if (took > 9) tb_fail($sformatf("replay end hold: ctx %0d, descriptor %0d of round %0d, left as new %0d cycles after its transfer", (k < 3) ? target[round] : idle[round], k, round, took));
        end
      end
    end
    $display("cycle %0d replay end hold probe: %0d descriptors left as new, the slowest after %0d cycles", cycle, timed, worst);
  endtask

  // Keep one context of every slice replaying under steady new traffic, which its walk must
  // append and send, then NACK another context of every slice. Each CRC NACK must start its
  // replay within 100 cycles while the traffic lasts, the walk of 16 heads that it may wait for
  // at a quarter of the merge and the start of its own. Every slice has its own walker, so each
  // one is timed.
  task automatic probe_walker_share();
    int busy[SLICES];
    int target[SLICES];
    longint nack_at;
    longint begin_cycle;
    bit waiting;
    configure(63, 15, 1, 0, 15);
    fabric_hold = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      busy[s] = 20 * SLICES + s;
      target[s] = 30 * SLICES + s;
      repeat (8) offer(busy[s]);
      repeat (3) offer(target[s]);
    end

    // wait until every descriptor has left once
    begin_cycle = cycle;
    do begin
      wait_cycles(1);
      waiting = sch_queue.size() > 0 || sch_valid;
      for (int s = 0; s < SLICES; s++) begin
        if (model.max_sent[busy[s]] < model.accepted[busy[s]] - 1) waiting = 1'b1;
        if (model.max_sent[target[s]] < model.accepted[target[s]] - 1) waiting = 1'b1;
      end
    end while (waiting && cycle - begin_cycle < 100);

    // replay the busy contexts and offer them one descriptor a cycle in turn
    for (int s = 0; s < SLICES; s++) answer_front(2'd1, busy[s], model.head(busy[s]));
    pool.delete();
    for (int s = 0; s < SLICES; s++) pool.push_back(busy[s]);
    generate_full = 1'b1;
    generate_on = 1'b1;
    wait_cycles(40);
    nack_at = cycle;
    for (int s = 0; s < SLICES; s++) answer_front(2'd1, target[s], model.head(target[s]));
    do begin
      wait_cycles(1);
      waiting = 1'b0;
      for (int s = 0; s < SLICES; s++) if (model.last_replay_cycle[target[s]] < nack_at) waiting = 1'b1;
    end while (waiting && cycle - nack_at < 100);
    generate_on = 1'b0;
    generate_full = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (model.last_replay_cycle[target[s]] < nack_at) begin
        while (model.last_replay_cycle[target[s]] < nack_at && cycle - nack_at < 1000) wait_cycles(1);
        if (model.last_replay_cycle[target[s]] < nack_at) tb_fail($sformatf("walker share probe: ctx %0d never replayed after its CRC NACK", target[s]));
        else tb_fail($sformatf("walker share probe: ctx %0d replayed %0d cycles after its CRC NACK, only once the traffic to the walked contexts stopped", target[s], model.last_replay_cycle[target[s]] - nack_at));
      end else begin
        $display("cycle %0d walker share probe: ctx %0d replayed %0d cycles after its CRC NACK under steady traffic to four walked contexts", cycle, target[s], model.last_replay_cycle[target[s]] - nack_at);
      end
    end
    pool.delete();
    for (int c = 0; c < 48; c++) pool.push_back(c);
    fabric_hold = 1'b0;
    drain(3000);
  endtask

  // Replay a list of 200 descriptors of a slice-0 context and NACK a second context of the slice
  // early in the walk, so that the walk yields, parks and later resumes at its parked entry with
  // more than 128 entries left. The second round NACKs a cycle later, which moves the yield by a
  // cycle. A descriptor offered after the replay must follow all 200.
  task automatic probe_long_yield();
    int walked;
    int other;
    longint nack_at;
    longint begin_cycle;
    bit waiting;
    configure(63, 15, 1, 0, 15);
    for (int round = 0; round < 2; round++) begin
      walked = (50 + 2 * round) * SLICES;
      other = (51 + 2 * round) * SLICES;
      fabric_hold = 1'b1;
      repeat (200) offer(walked);
      repeat (2) offer(other);

      // wait until every descriptor has left once
      begin_cycle = cycle;
      do begin
        wait_cycles(1);
        waiting = sch_queue.size() > 0 || sch_valid;
        if (model.max_sent[walked] < model.accepted[walked] - 1 || model.max_sent[other] < model.accepted[other] - 1) waiting = 1'b1;
      end while (waiting && cycle - begin_cycle < 600);

      // start the long walk, then NACK the other context while it runs
      nack_at = cycle;
      answer_front(2'd1, walked, model.head(walked));
      while (model.last_replay_cycle[walked] < nack_at && cycle - nack_at < 100) wait_cycles(1);
      wait_cycles(8 + round);
      answer_front(2'd1, other, model.head(other));

      // wait for both replays to reach their tails, then offer one more
      begin_cycle = cycle;
      while ((model.last_sent[walked] < model.accepted[walked] - 1 || model.last_sent[other] < model.accepted[other] - 1
              || cycle - model.last_replay_cycle[walked] < 40) && cycle - begin_cycle < 1000) wait_cycles(1);
      $display("cycle %0d long yield probe round %0d: ctx %0d replayed to PSN %0h, ctx %0d to PSN %0h", cycle, round,
               walked, model.psn_of(walked, model.last_sent[walked]), other, model.psn_of(other, model.last_sent[other]));
      offer(walked);
      wait_cycles(40);
      fabric_hold = 1'b0;
      drain(3000);
    end
  endtask

  // NACK one context of slice 0, then hold the slice's context pipeline with a burst of records,
  // which go first, while CRC NACKs of three other contexts queue behind them. The replay of the
  // first context is pending before the other NACKs arrive, and a replay start goes ahead of every
  // ACK or NACK once the records are through, so its replay must begin before any of theirs.
  task automatic probe_start_before_nacks();
    int first;
    int others[3];
    longint nack_at;
    longint first_at;
    longint others_at[3];
    longint begin_cycle;
    bit waiting;
    configure(63, 15, 1, 0, 15);
    fabric_hold = 1'b1;
    first = 10 * SLICES;
    others = '{50 * SLICES, 60 * SLICES, 70 * SLICES};
    repeat (2) offer(first);
    foreach (others[i]) offer(others[i]);

    // wait until every descriptor has left once
    begin_cycle = cycle;
    do begin
      wait_cycles(1);
      waiting = sch_queue.size() > 0 || sch_valid || model.max_sent[first] < model.accepted[first] - 1;
      foreach (others[i]) if (model.max_sent[others[i]] < model.accepted[others[i]] - 1) waiting = 1'b1;
    end while (waiting && cycle - begin_cycle < 100);

    // NACK the first context, then offer the burst as the NACK is taken
    nack_at = cycle;
    answer_front(2'd1, first, model.head(first));
    while (model.last_nack_cycle[first] < nack_at && cycle - nack_at < 50) wait_cycles(1);
    for (int i = 0; i < 48; i++) offer((100 + i) * SLICES);
    wait_cycles(12);
    foreach (others[i]) begin
      an_item_t item;
      item.code = 2'd1;
      item.ctx = others[i];
      item.psn = model.psn_of(others[i], model.head(others[i]));
      an_queue.push_back(item);
    end

    // note when each replay begins
    first_at = -1;
    foreach (others_at[i]) others_at[i] = -1;
    begin_cycle = cycle;
    do begin
      wait_cycles(1);
      if (first_at < 0 && model.last_replay_cycle[first] >= nack_at) first_at = model.last_replay_cycle[first];
      foreach (others[i]) if (others_at[i] < 0 && model.last_replay_cycle[others[i]] >= nack_at) others_at[i] = model.last_replay_cycle[others[i]];
      waiting = first_at < 0 || others_at[0] < 0 || others_at[1] < 0 || others_at[2] < 0;
    end while (waiting && cycle - begin_cycle < 600);
    if (waiting) tb_fail("start order probe: a NACKed context of slice 0 did not replay");
    foreach (others[i]) begin
      if (others_at[i] >= 0 && others_at[i] < first_at)
        tb_fail($sformatf("start order probe: ctx %0d replayed in cycle %0d, before ctx %0d, whose replay was pending first, in cycle %0d",
                          others[i], others_at[i], first, first_at));
    end
    $display("cycle %0d start order probe: ctx %0d replayed %0d cycles after its NACK", cycle, first, first_at - nack_at);
    fabric_hold = 1'b0;
    drain(2000);
  endtask

  // NACK eight one-descriptor contexts of slice 2 at once, so that its walker replays them one
  // after another, and time the walks from the second start to the last. Each short walk costs
  // its start, one head and one marker round trip, after which the applied marker ends it. A walk
  // takes about 18 cycles and a marker round trip about 9, so the bound of 22 a walk holds every
  // walk to one round trip.
  task automatic probe_serial_walks();
    int walked[8];
    longint started_at[8];
    longint nack_at;
    longint begin_cycle;
    longint earliest;
    longint second;
    longint latest;
    bit waiting;
    configure(63, 15, 1, 0, 15);
    fabric_hold = 1'b1;
    foreach (walked[i]) begin
      walked[i] = (130 + i) * SLICES + 2;
      offer(walked[i]);
    end

    // wait until every descriptor has left once
    begin_cycle = cycle;
    do begin
      wait_cycles(1);
      waiting = sch_queue.size() > 0 || sch_valid;
      foreach (walked[i]) if (model.max_sent[walked[i]] < model.accepted[walked[i]] - 1) waiting = 1'b1;
    end while (waiting && cycle - begin_cycle < 100);
    nack_at = cycle;
    foreach (walked[i]) begin
      an_item_t item;
      item.code = 2'd1;
      item.ctx = walked[i];
      item.psn = model.psn_of(walked[i], model.head(walked[i]));
      an_queue.push_back(item);
      started_at[i] = -1;
    end

    // note when each replay begins
    begin_cycle = cycle;
    do begin
      wait_cycles(1);
      waiting = 1'b0;
      foreach (walked[i]) begin
        if (started_at[i] < 0 && model.last_replay_cycle[walked[i]] >= nack_at) started_at[i] = model.last_replay_cycle[walked[i]];
        if (started_at[i] < 0) waiting = 1'b1;
      end
    end while (waiting && cycle - begin_cycle < 600);
    if (waiting) tb_fail("serial walk probe: a NACKed context of slice 2 did not replay");
    earliest = started_at[0];
    latest = started_at[0];
    foreach (started_at[i]) begin
      if (started_at[i] < earliest) earliest = started_at[i];
      if (started_at[i] > latest) latest = started_at[i];
    end
    second = latest;
    foreach (started_at[i]) if (started_at[i] > earliest && started_at[i] < second) second = started_at[i];
    $display("cycle %0d serial walk probe: eight one-head replays in slice 2, %0d cycles from the second start to the last", cycle, latest - second);
    if (latest - second > 6 * 22) tb_fail($sformatf("serial walk probe: six walks of one head in slice 2 took %0d cycles, more than 22 a walk", latest - second));
    fabric_hold = 1'b0;
    drain(2000);
  endtask

  // Replay local context 10 of slice 0 from a CRC NACK while its receiver acknowledges every
  // descriptor 12 to 32 cycles after it leaves and the scheduler offers it one every second cycle,
  // so that its walk never runs dry and its ACKs keep the retire walker busy. A CRC NACK of local
  // context 50 after the walk's 30th head must start its replay after at most 16 more heads of the
  // walk, which with the five in the replay buffer makes 21 on pe_, and within 100 cycles.
  task automatic probe_nack_beside_acked_walk();
    int walked;
    int other;
    int saved_delay;
    int saved_jitter;
    int heads_before;
    int heads;
    longint nack_at;
    longint begin_cycle;
    longint replays_before;
    bit waiting;
    bit offering;
    configure(255, 15, 0, 0, 15);
    saved_delay = fabric_delay;
    saved_jitter = fabric_jitter;
    walked = 10 * SLICES;
    other = 50 * SLICES;
    lose_ctx[walked] = 1'b1;
    lose_ctx[other] = 1'b1;
    repeat (10) offer(other);
    repeat (40) offer(walked);

    // wait until every descriptor has left once
    begin_cycle = cycle;
    do begin
      wait_cycles(1);
      waiting = sch_queue.size() > 0 || sch_valid || model.max_sent[walked] < model.accepted[walked] - 1
                || model.max_sent[other] < model.accepted[other] - 1;
    end while (waiting && cycle - begin_cycle < 200);

    // replay the walked context, answer each of its descriptors and feed it every second cycle
    fabric_delay = 12;
    fabric_jitter = 20;
    lose_ctx.delete(walked);
    replays_before = model.count_replay;
    answer_front(2'd1, walked, model.head(walked));
    offering = 1'b1;
    fork
      begin
        for (int i = 0; i < 750 && offering; i++) begin
          offer(walked);
          wait_cycles(2);
        end
      end
    join_none

    // NACK the fourth PSN of the other context after the walk's 30th head
    begin_cycle = cycle;
    while (model.count_replay - replays_before < 30 && cycle - begin_cycle < 1000) wait_cycles(1);
    lose_ctx.delete(other);
    nack_at = cycle;
    answer_front(2'd1, other, model.head(other) + 3);
    while (model.last_nack_cycle[other] < nack_at && cycle - nack_at < 100) wait_cycles(1);
    nack_at = model.last_nack_cycle[other];
    heads_before = replay_sends[walked];
    while (model.last_replay_cycle[other] < nack_at && cycle - nack_at < 2000) wait_cycles(1);
    heads = replay_sends[walked] - heads_before;
    offering = 1'b0;
    if (model.last_replay_cycle[other] < nack_at)
      tb_fail($sformatf("acked walk probe: ctx %0d never replayed after its CRC NACK", other));
    else if (model.last_replay_cycle[other] - nack_at > 100 || heads > 16 + rte_pkg::RPL_BUF)
      tb_fail($sformatf("acked walk probe: ctx %0d replayed %0d cycles after its CRC NACK, after %0d heads of ctx %0d",
                        other, model.last_replay_cycle[other] - nack_at, heads, walked));
    else $display("cycle %0d acked walk probe: ctx %0d replayed %0d cycles after its CRC NACK, after %0d heads of ctx %0d",
                  cycle, other, model.last_replay_cycle[other] - nack_at, heads, walked);
    wait_cycles(40);
    fabric_delay = saved_delay;
    fabric_jitter = saved_jitter;
    drain(3000);
  endtask

  // Replay three contexts of slice 1 from CRC NACKs 10 cycles apart while their receivers stay
  // silent and the scheduler feeds them one descriptor every third cycle in turn, so that two
  // walks yield and fill both resume slots and the third keeps walking. A CRC NACK of a fourth
  // context 300 cycles after the first must start its replay after at most 16 more heads of the
  // walk, 21 on pe_ with the replay buffer, and within 100 cycles.
  task automatic probe_nack_slots_full();
    int walked[4];
    int heads_before;
    int heads;
    longint first_nack;
    longint nack_at;
    longint begin_cycle;
    bit waiting;
    bit offering;
    configure(255, 15, 0, 0, 15);
    foreach (walked[k]) begin
      walked[k] = (20 + k) * SLICES + 1;
      lose_ctx[walked[k]] = 1'b1;
      repeat (30) offer(walked[k]);
    end

    // wait until every descriptor has left once
    begin_cycle = cycle;
    do begin
      wait_cycles(1);
      waiting = sch_queue.size() > 0 || sch_valid;
      foreach (walked[k]) if (model.max_sent[walked[k]] < model.accepted[walked[k]] - 1) waiting = 1'b1;
    end while (waiting && cycle - begin_cycle < 300);

    // NACK three of them and feed them in turn
    first_nack = cycle;
    for (int k = 0; k < 3; k++) begin
      answer_front(2'd1, walked[k], model.head(walked[k]));
      wait_cycles(10);
    end
    offering = 1'b1;
    fork
      begin
        for (int i = 0; i < 500 && offering; i++) begin
          offer(walked[i % 3]);
          wait_cycles(3);
        end
      end
    join_none

    // NACK the fourth and count the heads of the other walks until its replay begins
    while (cycle - first_nack < 300) wait_cycles(1);
    nack_at = cycle;
    answer_front(2'd1, walked[3], model.head(walked[3]));
    while (model.last_nack_cycle[walked[3]] < nack_at && cycle - nack_at < 100) wait_cycles(1);
    nack_at = model.last_nack_cycle[walked[3]];
    heads_before = replay_sends[walked[0]] + replay_sends[walked[1]] + replay_sends[walked[2]];
    while (model.last_replay_cycle[walked[3]] < nack_at && cycle - nack_at < 2000) wait_cycles(1);
    heads = replay_sends[walked[0]] + replay_sends[walked[1]] + replay_sends[walked[2]] - heads_before;
    offering = 1'b0;
    if (model.last_replay_cycle[walked[3]] < nack_at)
      tb_fail($sformatf("full slots probe: ctx %0d never replayed after its CRC NACK", walked[3]));
    else if (model.last_replay_cycle[walked[3]] - nack_at > 100 || heads > 16 + rte_pkg::RPL_BUF)
      tb_fail($sformatf("full slots probe: ctx %0d replayed %0d cycles after its CRC NACK, after %0d heads of the other walks",
                        walked[3], model.last_replay_cycle[walked[3]] - nack_at, heads));
    else $display("cycle %0d full slots probe: ctx %0d replayed %0d cycles after its CRC NACK, after %0d heads of the other walks",
                  cycle, walked[3], model.last_replay_cycle[walked[3]] - nack_at, heads);

    // let the silent contexts time out on a short tick and answer their replays
    wait_cycles(40);
    configure(15, 4, 0, 0, 15);
    foreach (walked[k]) lose_ctx.delete(walked[k]);
    drain(4000);
  endtask

  // timeout: one-entry lists with new traffic, then a long packet-engine stall
  task automatic test_timeout();
    logic [31:0] timeouts_before;
    logic [31:0] timeouts_after;
    longint replays_before;
    int sweep[$];
    int finished;

    // Time out the highest local context of each slice after reset, the last in the timer's
    // order. Start the probes 80 cycles apart, so that no probe's replay end holds the ingress
    // while another offers at its bound, and up to a tick later, so that seeds cover the tick's
    // phase. The first tick still comes on the reset value of TICK.
    start(15, 15, 1, 1, 15);
    wait_cycles(260);
    finished = 0;
    for (int s = 0; s < SLICES; s++) begin
      fork
        begin
          int probe_ctx;
          probe_ctx = CONTEXTS - SLICES + s;
          wait_cycles(80 * (probe_ctx % SLICES) + $urandom_range(15));
          probe_timeout(probe_ctx, 15, 15, 1'b0);
          finished++;
        end
      join_none
    end
    while (finished < SLICES) wait_cycles(1);
    configure(15, 3, 1, 1, 15);
    for (int c = SLICES; c < 200 + SLICES; c++) pool.push_back(c);
    fabric_delay = 16;
    fabric_jitter = 4;
    loss_percent = 3;
    generate_percent = 30;
    generate_on = 1'b1;

    // lose single descriptors and offer new ones near their time-out
    for (int round = 0; round < 10; round++) begin
      int ctx;
      ctx = 900 + round;
      fork
        begin
          int probe_ctx;
          probe_ctx = ctx;
          lose_next[probe_ctx] = 1'b1;
          lost_send_cycle.delete(probe_ctx);
          offer(probe_ctx);
          while (!lost_send_cycle.exists(probe_ctx)) wait_cycles(1);
          wait_cycles(40 + $urandom_range(16));
          offer_front(probe_ctx);
        end
      join_none
      wait_cycles(150);
    end

    // Probe local context 250 of slice 0, which the traffic leaves alone and which comes after
    // every context of the traffic in the timer's search, so that expiries waiting for their own
    // ACKs and NACKs lie ahead of it.
    probe_timeout(1000, 15, 3, 1'b0);
    drain(4000);
    reg_read(REG_CNT_TIMEOUT, timeouts_before);
    if (timeouts_before == 0) tb_fail("CNT_TIMEOUT stayed 0 through lost descriptors");
    check_counters(1'b0);

    // stall the packet engine far longer than the time-out
    configure(63, 10, 1, 1, 15);
    replays_before = model.count_replay;
    pool.delete();
    for (int c = 0; c < 64; c++) pool.push_back(c);
    generate_percent = 80;
    generate_on = 1'b1;
    wait_cycles(300);
    pe_ready_percent = 0;
    wait_cycles(1000);
    pe_ready_percent = 100;
    wait_cycles(500);
    drain(4000);
    reg_read(REG_CNT_TIMEOUT, timeouts_after);
    if (timeouts_after != timeouts_before) tb_fail($sformatf("CNT_TIMEOUT rose from %0d to %0d across a packet-engine stall", timeouts_before, timeouts_after));
    if (model.count_replay != replays_before) tb_fail($sformatf("%0d descriptors replayed across a packet-engine stall", model.count_replay - replays_before));

    // Lose one first send for each local context index, on the slice picked by its low bits
    configure(15, 2, 1, 1, 15);
    for (int local_ctx = 0; local_ctx < CONTEXTS / SLICES; local_ctx++) sweep.push_back(local_ctx * SLICES + local_ctx % SLICES);
    sweep_contexts(1'b0, sweep);
  endtask

  // Send one descriptor on each listed context and lose or refuse its first send
  task automatic sweep_contexts(bit nack, int contexts[$]);
    int first_seq[CONTEXTS];
    int missed;
    generate_on = 1'b0;
    foreach (contexts[i]) begin
      first_seq[contexts[i]] = model.accepted[contexts[i]];
      if (nack) nack_next[contexts[i]] = 1'b1;
      else lose_next[contexts[i]] = 1'b1;
      offer(contexts[i]);
    end

    // Offer a second descriptor during each resource backoff, which only the blocked bit holds back
    if (nack) begin
      int followed;
      bit offered[int];
      longint sweep_start;
      sweep_start = cycle;
      followed = 0;
      while (followed < contexts.size() && cycle - sweep_start < 8000) begin
        wait_cycles(1);
        foreach (contexts[i]) begin
          if (!offered.exists(contexts[i]) && model.last_nack_cycle[contexts[i]] >= sweep_start && cycle - model.last_nack_cycle[contexts[i]] >= 6) begin
            offered[contexts[i]] = 1'b1;
            offer_front(contexts[i]);
            followed++;
          end
        end
      end
    end
    drain(8000);
    missed = 0;
    foreach (contexts[i]) begin
      if (model.sends_of(contexts[i], first_seq[contexts[i]]) < 2) begin
        missed++;
        if (missed <= 5) tb_fail($sformatf("ctx %0d sent its sweep descriptor %0d times, without a replay", contexts[i], model.sends_of(contexts[i], first_seq[contexts[i]])));
      end
    end
    lose_next.delete();
    nack_next.delete();
    $display("cycle %0d sweep of %0d contexts: %0d replayed in the run", cycle, contexts.size(), model.count_replay);
    if (missed > 5) tb_fail($sformatf("%0d contexts never replayed in the sweep", missed));
  endtask

  // flush: retry limit reached by NACKs and by time-outs
  task automatic test_flush();
    int targets[$];
    longint begin_cycle;
    longint flushed_before;
    bit all_flushed;
    start(15, 4, 1, 0, 3);
    for (int c = 0; c < 32; c++) pool.push_back(c);
    fabric_delay = 24;
    targets = '{100, 201, 302, 403, 507};
    corrupt_ctx[100] = 1'b1;
    corrupt_ctx[201] = 1'b1;
    corrupt_ctx[302] = 1'b1;
    resource_ctx[403] = 1'b1;
    lose_ctx[507] = 1'b1;
    foreach (targets[i]) repeat (5) offer(targets[i]);
    generate_percent = 40;
    generate_on = 1'b1;

    // wait for every target to be flushed
    begin_cycle = cycle;
    do begin
      wait_cycles(32);
      all_flushed = 1'b1;
      foreach (targets[i]) if (!model.was_flushed(targets[i], 4)) all_flushed = 1'b0;
    end while (!all_flushed && cycle - begin_cycle < 4000);
    if (!all_flushed) tb_fail("not every target context was flushed");
    $display("cycle %0d flushed %0d descriptors", cycle, model.count_flush);

    // Count the sends of each target's head, the first send and one replay per allowed retry
    foreach (targets[i]) begin
      if (model.sends_of(targets[i], 0) != retry_setting + 1)
        tb_fail($sformatf("ctx %0d sent its head %0d times before the flush, expected %0d with RETRY %0d", targets[i], model.sends_of(targets[i], 0), retry_setting + 1, retry_setting));
    end

    // heal the targets, restart them and send more
    corrupt_ctx.delete();
    resource_ctx.delete();
    lose_ctx.delete();
    flushed_before = model.count_flush;
    foreach (targets[i]) resume_context(targets[i]);
    foreach (targets[i]) repeat (5) offer(targets[i]);
    wait_cycles(1000);
    drain(4000);
    if (model.count_flush != flushed_before) tb_fail("healed contexts were flushed again");
    check_counters(1'b0);

    // Flush with RETRY 0, which acts as 1
    configure(15, 4, 1, 0, 0);
    corrupt_ctx[610] = 1'b1;
    repeat (3) offer(610);
    begin_cycle = cycle;
    while (!model.was_flushed(610, 2) && cycle - begin_cycle < 1000) wait_cycles(8);
    if (model.sends_of(610, 0) != 2)
      tb_fail($sformatf("ctx 610 sent its head %0d times before the flush, expected 2 with RETRY 0", model.sends_of(610, 0)));
    corrupt_ctx.delete();
    drain(2000);
    check_counters(1'b0);
    probe_flush_restart(709);
    probe_backoff_after_flush(812);
  endtask

  // Flush a context whose receiver keeps expecting the first flushed PSN,
  // offer more in the error state, then restart both ends and resume
  task automatic probe_flush_restart(int ctx);
    int first_after;
    int delivered;
    int flushed_after;
    int sent_after;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    longint begin_cycle;
    rx_resync = 1'b0;
    configure(15, 4, 1, 0, 2);
    corrupt_ctx[ctx] = 1'b1;
    repeat (3) offer(ctx);
    begin_cycle = cycle;
    while (!model.was_flushed(ctx, 2) && cycle - begin_cycle < 2000) wait_cycles(8);
    if (!model.was_flushed(ctx, 2)) tb_fail($sformatf("ctx %0d was not flushed", ctx));
    corrupt_ctx.delete();
    $display("cycle %0d ctx %0d flushed, receiver expects PSN %0h", cycle, ctx, model.psn_of(ctx, rx_expected[ctx]));

    // offer three more, which come back with ret_error unsent
    first_after = model.accepted[ctx];
    repeat (3) offer(ctx);
    drain(3000);
    flushed_after = 0;
    sent_after = 0;
    for (int seq = first_after; seq < first_after + 3; seq++) begin
      if (model.was_flushed(ctx, seq)) flushed_after++;
      sent_after += model.sends_of(ctx, seq);
    end
    $display("cycle %0d ctx %0d in the error state: 3 offered, %0d sent, %0d flushed, receiver expects PSN %0h",
             cycle, ctx, sent_after, flushed_after, model.psn_of(ctx, rx_expected[ctx]));
    if (flushed_after != 3 || sent_after != 0) tb_fail($sformatf("ctx %0d in the error state sent %0d and flushed %0d of 3 descriptors", ctx, sent_after, flushed_after));

    // Let the receiver NACK its expected PSN, which is dropped and does not unblock the context
    reg_read(REG_CNT_DROP, drops_before);
    answer_front(2'd1, ctx, rx_expected[ctx]);
    wait_cycles(40);
    first_after = model.accepted[ctx];
    offer(ctx);
    drain(1000);
    reg_read(REG_CNT_DROP, drops_after);
    if (drops_after != drops_before + 1) tb_fail($sformatf("CNT_DROP rose by %0d for one NACK in the error state", drops_after - drops_before));
    if (!model.was_flushed(ctx, first_after) || model.sends_of(ctx, first_after) != 0) tb_fail($sformatf("ctx %0d left the error state after a NACK", ctx));

    // Ignore a RESUME while descriptors of the context are still in its slice, held by a retire stall
    ret_ready_percent = 0;
    first_after = model.accepted[ctx];
    repeat (10) offer(ctx);
    while (model.accepted[ctx] < first_after + 10) wait_cycles(4);
    wait_cycles(100);
    reg_write(REG_RESUME, ctx);
    wait_cycles(20);
    ret_ready_percent = 100;
    offer(ctx);
    drain(1000);
    flushed_after = 0;
    for (int seq = first_after; seq < first_after + 11; seq++) if (model.was_flushed(ctx, seq)) flushed_after++;
    if (flushed_after != 11) tb_fail($sformatf("ctx %0d flushed %0d of 11 descriptors around a RESUME with descriptors outstanding", ctx, flushed_after));

    // restart both ends and offer right after the write
    resume_context(ctx);
    first_after = model.accepted[ctx];
    flushed_after = int'(model.count_flush);
    repeat (6) offer(ctx);
    drain(3000);
    delivered = rx_expected[ctx] - first_after;
    $display("cycle %0d ctx %0d after RESUME: 6 offered, %0d delivered, %0d flushed, receiver expects PSN %0h",
             cycle, ctx, delivered, int'(model.count_flush) - flushed_after, model.psn_of(ctx, rx_expected[ctx]));
    if (delivered != 6) tb_fail($sformatf("ctx %0d delivered %0d of the 6 descriptors offered after RESUME", ctx, delivered));
    if (model.count_flush != flushed_after) tb_fail($sformatf("ctx %0d flushed after RESUME", ctx));
    rx_resync = 1'b1;
  endtask

  // Flush a context after two CRC NACKs, resume it, and refuse its next descriptor for
  // resources. The flush clears the backoff exponent, so the backoff lasts the base of 3 ticks
  // of 8 cycles.
  task automatic probe_backoff_after_flush(int ctx);
    int first_seq;
    longint begin_cycle;
    longint nack_at;
    longint replay_at;
    configure(7, 15, 3, 0, 1);
    corrupt_ctx[ctx] = 1'b1;
    first_seq = model.accepted[ctx];
    offer(ctx);
    begin_cycle = cycle;
    while (!model.was_flushed(ctx, first_seq) && cycle - begin_cycle < 1000) wait_cycles(4);
    corrupt_ctx.delete();
    if (!model.was_flushed(ctx, first_seq)) begin
      tb_fail($sformatf("backoff after flush: ctx %0d was not flushed after two CRC NACKs with RETRY 1", ctx));
      return;
    end
    drain(1000);
    resume_context(ctx);

    // time the backoff of the first resource NACK after the resume
    nack_next[ctx] = 1'b1;
    begin_cycle = cycle;
    offer(ctx);
    while (model.last_nack_cycle[ctx] < begin_cycle && cycle - begin_cycle < 200) wait_cycles(1);
    nack_at = model.last_nack_cycle[ctx];
    if (nack_at < begin_cycle) begin
      tb_fail($sformatf("backoff after flush: no resource NACK on ctx %0d", ctx));
      return;
    end
    while (model.last_replay_cycle[ctx] <= nack_at && cycle - nack_at < 300) wait_cycles(1);
    replay_at = model.last_replay_cycle[ctx];
    if (replay_at <= nack_at) tb_fail($sformatf("backoff after flush: resource NACK on ctx %0d never replayed", ctx));
    else if (replay_at - nack_at < 2 * 8 || replay_at - nack_at > 3 * 8 + 16 + 12)
      tb_fail($sformatf("backoff after flush: replay %0d cycles after the resource NACK on ctx %0d, expected 3 ticks of 8", replay_at - nack_at, ctx));
    else $display("cycle %0d backoff after flush: ctx %0d replayed %0d cycles after its resource NACK", cycle, ctx, replay_at - nack_at);
    drain(1000);
    check_counters(1'b0);
  endtask

  // stale: duplicate, stale and out-of-window answers and code 3
  task automatic test_stale();
    start(63, 15, 2, 3, 4);
    for (int c = 0; c < 64; c++) pool.push_back(c);
    fabric_delay = 30;
    generate_percent = 50;
    generate_on = 1'b1;
    wait_cycles(300);
    for (int round = 0; round < 180; round++) begin
      int ctx;
      int kind;
      an_item_t item;
      wait_cycles(12);
      ctx = pool[$urandom_range(pool.size() - 1)];
      kind = $urandom_range(3);
      if (!model.started[ctx] || model.covered[ctx] < 0) continue;
      item.ctx = ctx;
      case (kind)
        0: begin
          item.code = 2'd0;
          item.psn = model.psn_of(ctx, model.covered[ctx]);
        end
        1: begin
          item.code = $urandom_range(1) ? 2'd1 : 2'd2;
          item.psn = model.psn_of(ctx, model.covered[ctx] - $urandom_range(3));
          fork
            begin
              int probe_ctx;
              int probe_seq;
              longint offered_at;
              probe_ctx = ctx;
              wait_cycles(40);
              probe_seq = next_psn[probe_ctx];
              offer_front(probe_ctx);
              offered_at = cycle;
              while (model.accepted[probe_ctx] <= model.seq_of(probe_ctx, probe_seq[23:0]) && cycle - offered_at < 100) wait_cycles(1);
              offered_at = cycle;
              while (model.max_sent[probe_ctx] < model.seq_of(probe_ctx, probe_seq[23:0]) && cycle - offered_at < 60) wait_cycles(1);
              if (model.max_sent[probe_ctx] < model.seq_of(probe_ctx, probe_seq[23:0]))
                tb_fail($sformatf("ctx %0d still held 60 cycles after a stale NACK", probe_ctx));
            end
          join_none
        end
        2: begin
          item.code = $urandom_range(2);
          item.psn = model.psn_of(ctx, model.accepted[ctx] + 100 + $urandom_range(1000));
        end
        default: begin
          item.code = 2'd3;
          item.psn = $urandom();
        end
      endcase
      an_queue.push_back(item);
    end
    drain(4000);
    check_counters(1'b1);
  endtask

  // cumulative: cumulative ACKs on one context with records, NACKs and replays
  task automatic test_cumulative();
    start(31, 6, 1, 1, 15);
    pool = '{5, 6, 7, 8, 9, 12, 16};
    hot_ctx = 4;
    hot_percent = 50;
    fabric_delay = 30;
    ack_every = 8;
    ack_hold = 24;
    crc_percent = 2;
    hooks_on = 1'b1;
    tail_offer_percent = 50;
    mid_ack_percent = 30;
    generate_percent = 90;
    generate_on = 1'b1;
    wait_cycles(2500);
    $display("cycle %0d cumulative traffic done: %0d ACKs, %0d replayed", cycle, model.count_ack, model.count_replay);
    hooks_on = 1'b0;
    drain(4000);
    check_counters(1'b1);
  endtask

  // full: full egress queue, packet-engine and retire stalls, full slice
  task automatic test_full();
    longint begin_cycle;
    int given[SLICES];
    start(255, 8, 2, 3, 4);

    // Offer one descriptor a cycle in bursts of up to 16 to one slice, each record opening a
    // context, so that the record credits run out. The burst_slice run measures their rate.
    if (!$value$plusargs("burst_longest=%d", burst_longest)) burst_longest = 16;
    generate_full = 1'b1;
    generate_on = 1'b1;
    wait_cycles(450);
    burst_longest = 0;
    drain(4000);

    // fill the egress queue and NACK the waiting descriptors
    for (int c = 0; c < 16; c++) pool.push_back(c);
    generate_on = 1'b1;
    pe_ready_percent = 0;
    wait_cycles(700);
    for (int i = 0; i < recent_ctx.size(); i++) begin
      int ctx;
      int seq;
      ctx = recent_ctx[i];
      seq = model.head(ctx);
      if (seq < model.accepted[ctx] && model.accept_cycle[model.key(ctx, seq)] < cycle - 20) answer_front(2'd1, ctx, seq);
    end
    wait_cycles(80);
    pe_ready_percent = 100;
    wait_cycles(600);

    // stall both output ports at random and for long stretches
    pool.delete();
    for (int c = 0; c < 64; c++) pool.push_back(c);
    generate_full = 1'b0;
    generate_percent = 80;
    pe_ready_percent = 60;
    ret_ready_percent = 40;
    wait_cycles(700);
    ret_ready_percent = 0;
    wait_cycles(400);
    ret_ready_percent = 70;
    wait_cycles(300);
    drain(4000);

    // Fill every slice while the fabric holds every answer, so that each entry and link is used.
    // Stretch the tick so that nothing times out while the answers are held. Slice 2 takes only
    // six contexts, so that its late entries sit inside long lists and each link written early
    // in the fill is read only after hundreds of other links were written.
    configure(1023, 8, 2, 3, 4);
    generate_on = 1'b0;
    fabric_hold = 1'b1;
    for (int s = 0; s < SLICES; s++) given[s] = model.outstanding_slice[s];
    begin_cycle = cycle;
    while (cycle - begin_cycle < 4000) begin
      int open_slices[$];
      for (int s = 0; s < SLICES; s++) if (given[s] < ENTRIES) open_slices.push_back(s);
      if (open_slices.size() == 0) break;
      while (sch_queue.size() < 2 && open_slices.size() > 0) begin
        int pick;
        pick = $urandom_range(open_slices.size() - 1);
        if (open_slices[pick] == 2) offer((100 + $urandom_range(5)) * SLICES + 2);
        else offer($urandom_range(CONTEXTS / SLICES - 1) * SLICES + open_slices[pick]);
        given[open_slices[pick]]++;
        if (given[open_slices[pick]] >= ENTRIES) open_slices.delete(pick);
      end
      wait_cycles(1);
    end

    // offer one more for each slice and check that they wait
    for (int s = 0; s < SLICES; s++) offer(s);
    wait_cycles(60);
    for (int s = 0; s < SLICES; s++) begin
      if (model.outstanding_slice[s] < ENTRIES) tb_fail($sformatf("slice %0d took only %0d descriptors", s, model.outstanding_slice[s]));
    end
    if (sch_ready) tb_fail("sch_ready high with every slice full");
    $display("cycle %0d every slice full, %0d descriptors outstanding", cycle, model.outstanding_total());
    fabric_hold = 1'b0;
    drain(6000);
    check_counters(1'b1);
  endtask

  // Forget every descriptor and offer at a core reset, also one that the clk-edge units never see
  task automatic forget_traffic();
    generate_on = 1'b0;
    sch_queue.delete();
    an_queue.delete();
    sch_discard = 1'b1;
    an_discard = 1'b1;
    model.reset();
    u_fabric.clear();
    new_bases();
  endtask

  // Offer on every port with pe_ and ret_ transfers held, stop clk, and pulse rst_n for 3 ns. The
  // four handshakes must stay low from the pulse until two clk edges after it, and no transfer of
  // the old traffic may happen once clk runs again, although both sinks are ready by then.
  task automatic probe_core_pulse_clock_stopped();
    longint begin_cycle;
    for (int c = 0; c < 256; c++) pool.push_back(c);
    generate_percent = 80;
    generate_on = 1'b1;
    wait_cycles(150);
    pe_ready_percent = 0;
    ret_ready_percent = 0;
    begin_cycle = cycle;
    do wait_cycles(1);
    while (!(pe_valid === 1'b1 && ret_valid === 1'b1 && sch_valid === 1'b1 && sch_ready === 1'b1 && an_valid === 1'b1 && an_ready === 1'b1)
           && cycle - begin_cycle < 200);
    if (!(pe_valid === 1'b1 && ret_valid === 1'b1 && sch_valid === 1'b1 && sch_ready === 1'b1))
      tb_fail($sformatf("core pulse probe: no held pe_ and ret_ transfer beside an offered one (pe_valid %b ret_valid %b sch_valid %b sch_ready %b)",
                        pe_valid, ret_valid, sch_valid, sch_ready));

    // Ready both sinks from the next edge, which the design still sees low, then stop clk low
    #(period_ns / 4.0);
    pe_ready_percent = 100;
    ret_ready_percent = 100;
    @(posedge clk);
    #(period_ns / 4.0);
    clk_stopped = 1'b1;
    #(period_ns + 1.0);
    $display("cycle %0d core pulse probe: clk stopped with pe_valid %b ret_valid %b sch_valid %b an_valid %b", cycle, pe_valid, ret_valid, sch_valid, an_valid);

    // pulse rst_n with clk stopped
    rst_n = 1'b0;
    forget_traffic();
    #3.0;
    rst_n = 1'b1;
    for (int step = 0; step < 4; step++) begin
      #1.0;
      if (sch_ready !== 1'b0 || an_ready !== 1'b0 || pe_valid !== 1'b0 || ret_valid !== 1'b0)
        tb_fail($sformatf("core pulse probe: %0d ns after rst_n rose with clk stopped, sch_ready %b an_ready %b pe_valid %b ret_valid %b",
                          step + 1, sch_ready, an_ready, pe_valid, ret_valid));
    end

    // start clk again and check that the block takes new traffic and nothing old
    clk_stopped = 1'b0;
    wait_cycles(20);
    if (sch_ready !== 1'b1 || an_ready !== 1'b1) tb_fail($sformatf("core pulse probe: sch_ready %b an_ready %b 20 cycles after the pulse", sch_ready, an_ready));
    if (model.count_new != 0 || model.count_sent != 0 || model.count_retired != 0)
      tb_fail($sformatf("core pulse probe: %0d taken, %0d sent and %0d retired at the ports across the pulse", model.count_new, model.count_sent, model.count_retired));
    generate_on = 1'b1;
    wait_cycles(300);
    drain(4000);
    check_counters(1'b1);
  endtask

  // Program settings and reset the core alone where hclk cannot see it: for 4 to 40 clk cycles with
  // hclk stopped, or, in round 3, for 0.1 ns just after a rising hclk edge, so that the synchronized
  // core reset ends two clk edges later, before the next hclk edge. The registers must send every
  // setting to the core again, so that a new context times out on the programmed TICK and TIMEOUT,
  // not on the reset values.
  task automatic probe_core_reset_unseen(int round);
    logic [31:0] data;
    longint begin_cycle;
    realtime hclk_edge;
    realtime clk_phase;
    int length;
    configure(15, 3, 1, 1, 6);
    wait_cycles(100);
    if (round < 3) begin

      // reset the core alone with hclk stopped
      hclk_stopped = 1'b1;
      #(HCLK_PERIOD);
      length = 4 + $urandom_range(36);
      @(posedge clk);
      #0.2;
      rst_n = 1'b0;
      forget_traffic();
      wait_cycles(length);
      @(posedge clk);
      #0.2;
      rst_n = 1'b1;
      wait_cycles(8 + $urandom_range(20));
      hclk_stopped = 1'b0;
    end else begin

      // Find the phase of clk after a rising hclk edge, which repeats every hclk period
      @(posedge hclk);
      hclk_edge = $realtime;
      @(posedge clk);
      clk_phase = $realtime - hclk_edge;
      if (clk_phase <= 0.15) tb_fail($sformatf("unseen core reset round %0d: clk rises %0.3f ns after hclk, too early for a reset between hclk edges", round, clk_phase));

      // pulse rst_n between two clk edges just after a rising hclk edge
      length = 0;
      @(posedge hclk);
      #0.05;
      rst_n = 1'b0;
      forget_traffic();
      #0.1;
      rst_n = 1'b1;
      wait_cycles(8);
    end

    // wait until STATUS shows the core running, then for the copy to reach the core
    begin_cycle = cycle;
    do reg_read(REG_STATUS, data);
    while (data[0] !== 1'b1 && cycle - begin_cycle < 200);
    if (data[0] !== 1'b1) tb_fail($sformatf("unseen core reset round %0d: STATUS reads %08h 200 cycles after the release", round, data));
    repeat (40) @(posedge hclk);
    wait_cycles(300);
    $display("cycle %0d unseen core reset round %0d: rst_n held %0s", cycle, round, (round < 3) ? $sformatf("%0d clk cycles with hclk stopped", length) : "0.1 ns after a rising hclk edge");
    probe_timeout(1010 + round, 15, 3, 1'b1);
  endtask

  // Start a counter read or a RESUME write and reset the core alone while it waits, where hclk cannot
  // see the reset. Edge h takes the address phase of the read or the write.
  //   round 0: read CNT_NEW, stop hclk after h, before the fetch is requested
  //   round 1: read CNT_NEW, stop hclk after h + 1, so the core takes the fetch before the reset
  //   round 2: read CNT_NEW, stop hclk after h + 1 and reset at once, before the core takes it
  //   round 3: write TICK and read CNT_NEW back to back, so that the configuration copy and the
  //            fetch are both requested at h + 1, stop hclk then and reset at once
  //   round 4: read CNT_NEW, pulse rst_n for 0.1 ns just after h with hclk running
  //   round 5: write RESUME, stop hclk after h, before the copy that carries it is requested
  //   round 6: write RESUME, stop hclk after h + 1, still before the request
  //   round 7: write RESUME, stop hclk after h + 2, which requests the copy, and reset at once
  //   round 8: write RESUME, pulse rst_n for 0.1 ns just after h with hclk running
  // A stopped hclk starts again 8 to 28 clk cycles after a reset of 4 to 40 cycles, and the pulse
  // ends before the clk edge that would release the core reset synchronizer. The read must end
  // with ERROR or with the count from before the reset. In no round can the core have taken the
  // resume before the reset, so the write must end with ERROR, and RESUME reads back the value
  // written.
  task automatic probe_core_reset_under_wait(int round);
    logic [31:0] data;
    logic [31:0] resume_data;
    logic [31:0] tick_data;
    logic [11:0] target;
    longint counted;
    longint begin_cycle;
    realtime hclk_edge;
    realtime clk_phase;
    string outcome;
    string held;
    bit resume;
    bit pulse;
    bit at_once;
    int after;
    bit error;
    int waits;
    int length;
    resume = (round >= 5);
    pulse = (round == 4 || round == 8);
    at_once = (round == 2 || round == 3 || round == 7);
    case (round)
      1, 2, 3, 6: after = 1;
      7: after = 2;
      default: after = 0;
    endcase
    target = resume ? REG_RESUME : REG_CNT_NEW;
    resume_data = 32'(512 + $urandom_range(511));

    // count traffic and let it drain, so that the counters hold still
    generate_on = 1'b1;
    wait_cycles(100);
    drain(4000);
    check_counter(REG_CNT_NEW, "CNT_NEW", model.count_new);
    reg_read(REG_TICK, tick_data);
    counted = model.count_new;
    if (counted == 0) tb_fail($sformatf("reset under wait round %0d: no traffic counted before the reset", round));

    // Find the phase of clk after a rising hclk edge for the pulse
    @(posedge hclk);
    hclk_edge = $realtime;
    @(posedge clk);
    clk_phase = $realtime - hclk_edge;
    if (pulse && clk_phase <= 0.15)
      tb_fail($sformatf("reset under wait round %0d: clk rises %0.3f ns after hclk, too early for a reset between hclk edges", round, clk_phase));

    length = 0;
    fork
      begin
        if (round == 3) begin
          bit write[$];
          logic [11:0] address[$];
          logic [31:0] write_data[$];
          logic [31:0] read_data[$];
          bit errors[$];

          // rewrite TICK unchanged, then read
          write = '{1'b1, 1'b0};
          address = '{REG_TICK, REG_CNT_NEW};
          write_data = '{tick_data, 32'h0};
          u_ahb.access_chain(1'b0, write, address, write_data, read_data, errors, waits);
          if (errors[0]) tb_fail($sformatf("reset under wait round %0d: TICK write got ERROR", round));
          data = read_data[1];
          error = errors[1];
        end else begin
          ahb_access(resume, target, 3'd2, resume_data, data, error, waits);
        end
      end
      begin

        // find the edge that takes the address phase
        do @(negedge hclk);
        while (!(ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_haddr === target && ahb_hready === 1'b1));
        @(posedge hclk);
        repeat (after) @(posedge hclk);
        if (pulse) begin

          // pulse rst_n between two clk edges just after the edge
          #0.05;
          rst_n = 1'b0;
          forget_traffic();
          #0.1;
          rst_n = 1'b1;
        end else begin

          // reset the core alone with hclk stopped
          length = 4 + $urandom_range(36);
          if (at_once) begin
            #0.1;
            hclk_stopped = 1'b1;
          end else begin
            #0.2;
            hclk_stopped = 1'b1;
            #(HCLK_PERIOD);
            @(posedge clk);
            #0.2;
          end
          rst_n = 1'b0;
          forget_traffic();
          wait_cycles(length);
          @(posedge clk);
          #0.2;
          rst_n = 1'b1;
          wait_cycles(8 + $urandom_range(20));
          hclk_stopped = 1'b0;
        end
      end
    join

    // judge the access
    if (resume && !error)
      tb_fail($sformatf("reset under wait round %0d: RESUME write answered OKAY after %0d wait states, but the core took it after the reset", round, waits));
    if (!resume && !error && data !== counted[31:0])
      tb_fail($sformatf("reset under wait round %0d: CNT_NEW answered OKAY with %0d after %0d wait states, counted %0d before the reset", round, data, waits, counted));
    if (resume) outcome = error ? "RESUME write ERROR" : "RESUME write OKAY";
    else outcome = error ? "CNT_NEW read ERROR" : $sformatf("CNT_NEW read OKAY with %0d", data);
    if (pulse) held = "0.1 ns with hclk running";
    else held = $sformatf("%0d clk cycles with hclk stopped after h + %0d", length, after);
    $display("cycle %0d reset under wait round %0d: %s after %0d wait states, rst_n held %s", cycle, round, outcome, waits, held);

    // wait until STATUS shows the core running, then check the counters and RESUME
    begin_cycle = cycle;
    do reg_read(REG_STATUS, data);
    while (data[0] !== 1'b1 && cycle - begin_cycle < 200);
    if (data[0] !== 1'b1) tb_fail($sformatf("reset under wait round %0d: STATUS reads %08h 200 cycles after the release", round, data));
    check_counter(REG_CNT_NEW, "CNT_NEW", model.count_new);
    if (resume) reg_expect(REG_RESUME, 32'h3FF, resume_data);
  endtask

  // nack_walk_acked and nack_slots_full: the two NACK probes of the nack run alone
  task automatic test_nack_walk_acked();
    start(255, 15, 0, 0, 15);
    probe_nack_beside_acked_walk();
    check_counters(1'b1);
  endtask

  task automatic test_nack_slots_full();
    start(255, 15, 0, 0, 15);
    probe_nack_slots_full();
    check_counters(1'b1);
  endtask

  // single_crc: one context offered a descriptor every cycle, answered 44 to 48 cycles after each
  // pe_ transfer, then one CRC error. Over the next ten time-outs every port must carry at least
  // 500 per 1,000 cycles, and the context must leave its replay within 10,000 cycles.
  task automatic test_single_crc();
    int ctx;
    longint nack_at;
    longint window_at;
    start(255, 8, 2, 3, 4);
    ctx = 77;
    pool.push_back(ctx);
    fabric_delay = 44;
    fabric_jitter = 4;
    generate_full = 1'b1;
    generate_on = 1'b1;
    wait_cycles(3000);

    // corrupt the next descriptor that the receiver expects
    nack_at = cycle;
    crc_next[ctx] = 1'b1;
    while (model.last_nack_cycle[ctx] < nack_at && cycle - nack_at < 200) wait_cycles(1);
    if (model.last_nack_cycle[ctx] < nack_at) tb_fail("single_crc: no CRC NACK");
    nack_at = model.last_nack_cycle[ctx];
    window_at = cycle;
    measure_ports("single_crc", 500);
    $display("cycle %0d single_crc: the last replayed descriptor left %0d cycles after the CRC NACK", cycle, model.last_replay_cycle[ctx] - nack_at);
    if (model.last_replay_cycle[ctx] > window_at + 10000)
      tb_fail($sformatf("single_crc: ctx %0d still replays %0d cycles after its CRC NACK", ctx, model.last_replay_cycle[ctx] - nack_at));
    drain(4000);
    check_counters(1'b1);
  endtask

  // burst_slice: bursts of 1 to 16 descriptors to random contexts of one random slice at one
  // offered a cycle, every descriptor answered 44 to 48 cycles after its pe_ transfer, measured
  // as the other throughput figures are
  task automatic test_burst_slice();
    start(255, 8, 2, 3, 4);
    burst_longest = 16;
    fabric_delay = 44;
    fabric_jitter = 4;
    generate_full = 1'b1;
    generate_on = 1'b1;
    measure("burst_desc_per_kcycle", 744);
    generate_on = 1'b0;
    burst_longest = 0;

    // Allow for the replays of a backlog, so that a low figure does not also fail the drain
    drain(20000);
    check_counters(1'b1);
    expect_no_replay();
  endtask

  // reset_core: rst_n alone in mid-traffic
  task automatic test_reset_core();
    logic [31:0] data;
    bit error;
    int waits;

    // Keep the time-out above the specification's minimum: 3 x 200 cycles against 512, a fabric
    // round trip of at most 40 and 16 more. Settings other than the reset values show the copy
    // that the registers send again after the reset.
    start(199, 4, 1, 1, 8);
    for (int c = 0; c < 256; c++) pool.push_back(c);
    fabric_delay = 20;
    generate_percent = 80;
    generate_on = 1'b1;
    wait_cycles(500);

    // assert rst_n just before a rising edge
    @(posedge clk);
    #(period_ns - 0.2);
    rst_n = 1'b0;
    generate_on = 1'b0;
    sch_queue.delete();
    an_queue.delete();
    sch_discard = 1'b1;
    an_discard = 1'b1;
    $display("cycle %0d rst_n asserted in mid-traffic with %0d descriptors outstanding", cycle, model.outstanding_total());
    model.reset();
    new_bases();

    // stop clk for a while inside the reset
    wait_cycles(4);
    clk_stopped = 1'b1;
    #40;
    clk_stopped = 1'b0;

    // check the AHB side during the core reset
    repeat (12) @(posedge hclk);
    ahb_access(1'b0, REG_CNT_NEW, 3'd2, 32'h0, data, error, waits);
    if (!error) tb_fail("CNT_NEW answered OKAY during a core reset");
    ahb_access(1'b0, REG_CNT_TIMEOUT, 3'd2, 32'h0, data, error, waits);
    if (!error) tb_fail("CNT_TIMEOUT answered OKAY during a core reset");
    reg_expect(REG_STATUS, 32'h1, 32'h0);
    reg_expect(REG_TICK, 32'hFFFF, 32'd199);
    reg_expect(REG_TIMEOUT, 32'hF, 32'd4);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    wait_cycles(20);

    // offer on every port for the first cycle after the reset
    offer(40);
    offer(41);
    begin
      an_item_t item;
      item.code = 2'd0;
      item.ctx = 9;
      item.psn = 24'd5;
      an_queue.push_back(item);
    end
    wait_cycles(2);
    fork
      begin
        @(posedge clk);
        #0.3;
        rst_n = 1'b1;
      end
      begin
        @(posedge rst_n);
        ahb_access(1'b0, REG_CNT_NEW, 3'd2, 32'h0, data, error, waits);
        $display("cycle %0d CNT_NEW read in the first cycle after rst_n: %s", cycle, error ? "ERROR" : "OKAY");
      end
    join
    wait_cycles(40);
    if (model.count_new != 2) tb_fail($sformatf("%0d descriptors taken in the first cycles after rst_n, expected 2", model.count_new));
    reg_expect(REG_STATUS, 32'h1, 32'h1);

    // check the configuration took effect after the reset
    generate_on = 1'b1;
    wait_cycles(500);
    generate_on = 1'b0;
    wait_cycles(200);
    probe_timeout(1000, 199, 4, 1'b1);
    drain(4000);
    check_counters(1'b1);
    probe_core_pulse_clock_stopped();
    for (int round = 0; round < 4; round++) probe_core_reset_unseen(round);
    for (int round = 0; round < 9; round++) probe_core_reset_under_wait(round);
  endtask

  // Pulse hresetn on an idle bus whose hready comes from the default slave, and drive a write of
  // TICK in the first hclk cycle after the release, then reads of TICK, CNT_NEW and TIMEOUT back to
  // back. Rounds 0 and 1 keep hclk running through pulses of 2.5 and 5 ns. Round 2 stops hclk as
  // hresetn falls and starts it again within the reset. Round 3 pulses hresetn for 3 ns with hclk
  // stopped and starts hclk after the release, so that the edge that takes the write is the first
  // that the slave sees since the reset.
  task automatic probe_ahb_reset_first_cycle(input int round, output logic [15:0] tick);
    bit write[$];
    logic [11:0] address[$];
    logic [31:0] write_data[$];
    logic [31:0] read_data[$];
    bit errors[$];
    int waits;
    tick = 16'(8 + $urandom_range(23));

    // program a TIMEOUT other than its reset value, then leave the bus idle
    reg_write(REG_TIMEOUT, 32'd5);
    @(posedge hclk);
    #0.2;
    if (round >= 2) begin
      hclk_stopped = 1'b1;
      #(HCLK_PERIOD);
    end

    // pulse hresetn and release it just after a rising edge, or with hclk stopped
    hresetn = 1'b0;
    case (round)
      0: begin
        @(posedge hclk);
        #0.2;
      end
      1: begin
        repeat (2) @(posedge hclk);
        #0.2;
      end
      2: begin
        #3.0;
        hclk_stopped = 1'b0;
        repeat (2) @(posedge hclk);
        #0.2;
      end
      default: #3.0;
    endcase
    hresetn = 1'b1;
    if (round >= 3) begin
      fork
        begin
          #0.5;
          hclk_stopped = 1'b0;
        end
      join_none
    end

    // write TICK in the first cycle after the release, then read back
    write = '{1'b1, 1'b0, 1'b0, 1'b0};
    address = '{REG_TICK, REG_TICK, REG_CNT_NEW, REG_TIMEOUT};
    write_data = '{32'(tick), 32'h0, 32'h0, 32'h0};
    u_ahb.access_chain(1'b1, write, address, write_data, read_data, errors, waits);
    if (errors[0]) tb_fail($sformatf("AHB reset round %0d: TICK write in the first cycle after hresetn got ERROR", round));
    if (errors[1] || read_data[1][15:0] !== tick)
      tb_fail($sformatf("AHB reset round %0d: TICK reads %08h %s after its write of %04h in the first cycle after hresetn",
                        round, read_data[1], errors[1] ? "ERROR" : "OKAY", tick));
    if (errors[2] || read_data[2] !== model.count_new[31:0])
      tb_fail($sformatf("AHB reset round %0d: CNT_NEW reads %08h %s, bench counted %0d", round, read_data[2], errors[2] ? "ERROR" : "OKAY", model.count_new));
    if (errors[3] || read_data[3][3:0] !== 4'd8)
      tb_fail($sformatf("AHB reset round %0d: TIMEOUT reads %08h %s after hresetn, expected its reset value 8", round, read_data[3], errors[3] ? "ERROR" : "OKAY"));
    $display("cycle %0d AHB reset round %0d: TICK %04h written in the first cycle after hresetn, %0d wait states in the chain", cycle, round, tick, waits);
  endtask

  // Answer an access with ERROR and pulse hresetn before the response ends. Round 0 stops hclk in
  // the first ERROR cycle and round 1 in the second, and both pulse hresetn for 3 ns with hclk
  // stopped. Round 2 keeps hclk running and asserts hresetn in the first ERROR cycle. The response
  // must be OKAY as hresetn falls and while it is low (the assertions check both), and the slave
  // must answer normally after the release.
  task automatic probe_ahb_reset_in_error(int round);
    logic [31:0] data;
    bit error;
    int waits;

    // take an address phase that is answered with ERROR
    u_ahb.address_phase(1'b0, 12'h01C, 3'd2);
    if (round == 1) begin
      @(posedge hclk);
      #0.1;
    end
    if (round < 2) begin
      hclk_stopped = 1'b1;
      #(HCLK_PERIOD);
    end else begin
      #0.5;
    end
    if (ahb_hresp !== 1'b1 || ahb_hreadyout !== (round == 1))
      tb_fail($sformatf("AHB ERROR round %0d: hresp %b hreadyout %b before hresetn, expected cycle %0d of an ERROR response",
                        round, ahb_hresp, ahb_hreadyout, (round == 1) ? 2 : 1));

    // pulse hresetn in the ERROR response
    hresetn = 1'b0;
    if (round < 2) begin
      #3.0;
      hresetn = 1'b1;
      #0.5;
      hclk_stopped = 1'b0;
    end else begin
      repeat (2) @(posedge hclk);
      #0.2;
      hresetn = 1'b1;
    end

    // the slave answers normally after the release
    repeat (4) @(posedge hclk);
    ahb_access(1'b0, REG_ID, 3'd2, 32'h0, data, error, waits);
    if (error || data !== ID_VALUE) tb_fail($sformatf("AHB ERROR round %0d: ID reads %08h %s after hresetn", round, data, error ? "ERROR" : "OKAY"));
    $display("cycle %0d AHB ERROR round %0d: hresetn pulsed in cycle %0d of an ERROR response, hclk %s", cycle, round, (round == 1) ? 2 : 1,
             (round < 2) ? "stopped" : "running");
  endtask

  // reset_ahb: hresetn alone in mid-traffic
  task automatic test_reset_ahb();
    logic [31:0] data;
    logic [15:0] tick;
    bit error;
    int waits;
    start(15, 4, 1, 1, 8);
    for (int c = 0; c < 256; c++) pool.push_back(c);
    fabric_delay = 20;
    generate_percent = 80;
    generate_on = 1'b1;
    wait_cycles(500);

    // assert hresetn between hclk edges
    @(posedge hclk);
    #0.9;
    hresetn = 1'b0;
    $display("cycle %0d hresetn asserted in mid-traffic", cycle);
    repeat (10) @(posedge hclk);

    // release after an edge, as AMBA 3 AHB-Lite requires, and read ID in the first cycle after
    @(posedge hclk);
    #0.4;
    hresetn = 1'b1;
    begin
      bit write[$];
      logic [11:0] address[$];
      logic [31:0] write_data[$];
      logic [31:0] read_data[$];
      bit errors[$];
      write = '{1'b0};
      address = '{REG_ID};
      write_data = '{32'h0};
      u_ahb.access_chain(1'b1, write, address, write_data, read_data, errors, waits);
      if (errors[0] || read_data[0] !== ID_VALUE)
        tb_fail($sformatf("ID read in the first cycle after hresetn gave %08h %s", read_data[0], errors[0] ? "ERROR" : "OKAY"));
    end

    // read back the defaults
    reg_expect(REG_TICK, 32'hFFFF, 32'd255);
    reg_expect(REG_TIMEOUT, 32'hF, 32'd8);
    reg_expect(REG_BACKOFF, 32'hF0F, 32'h302);
    reg_expect(REG_RETRY, 32'hF, 32'd4);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    wait_cycles(250);
    generate_on = 1'b0;
    wait_cycles(200);

    // check the core took the defaults, then a new setting
    probe_timeout(1001, 255, 8, 1'b1);
    configure(15, 4, 1, 1, 8);
    wait_cycles(300);
    probe_timeout(1002, 15, 4, 1'b1);
    generate_on = 1'b1;
    wait_cycles(250);
    drain(4000);
    check_counters(1'b1);
    for (int round = 0; round < 3; round++) probe_ahb_reset_in_error(round);
    for (int round = 0; round < 4; round++) probe_ahb_reset_first_cycle(round, tick);

    // check the core took the TICK written in the first cycle, with the reset TIMEOUT
    wait_cycles(100);
    probe_timeout(1003, int'(tick), 8, 1'b1);
  endtask

  // regs: register access and error responses
  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] data2;
    realtime released;
    realtime started;
    bit error;
    int waits;
    rst_n = 1'b0;
    hresetn = 1'b0;
    model.reset();
    new_bases();
    repeat (8) @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);

    // read the reset values with the core still in reset
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_expect(REG_TICK, 32'hFFFF, 32'd255);
    reg_expect(REG_TIMEOUT, 32'hF, 32'd8);
    reg_expect(REG_BACKOFF, 32'hF0F, 32'h302);
    reg_expect(REG_RETRY, 32'hF, 32'd4);
    reg_expect(REG_STATUS, 32'h1, 32'h0);
    expect_error(1'b0, REG_CNT_SENT, 3'd2);
    expect_error(1'b1, REG_RESUME, 3'd2);
    reg_expect(REG_RESUME, 32'hFFFF_FFFF, 32'h0);
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;

    // STATUS reads 1 in a read that starts at most 16 hclk cycles after the release
    released = $realtime;
    do begin
      started = $realtime;
      reg_read(REG_STATUS, data);
    end while (data[0] !== 1'b1 && started - released < 16 * HCLK_PERIOD);
    if (data[0] !== 1'b1) tb_fail($sformatf("STATUS reads %08h in a read started %0.1f ns after rst_n rose", data, started - released));
    $display("cycle %0d STATUS reads 1 in a read started %0.1f ns after rst_n rose", cycle, started - released);

    // write and read back every configuration register, reserved bits as 0
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h1);
    reg_write(REG_TICK, 32'hFFFF_1234);
    reg_expect(REG_TICK, 32'hFFFF_FFFF, 32'h1234);
    reg_write(REG_TIMEOUT, 32'hFFFF_FFF5);
    reg_expect(REG_TIMEOUT, 32'hFFFF_FFFF, 32'h5);
    reg_write(REG_BACKOFF, 32'hFFFF_FAF7);
    reg_expect(REG_BACKOFF, 32'hFFFF_FFFF, 32'hA07);
    reg_write(REG_RETRY, 32'hFFFF_FFF6);
    reg_expect(REG_RETRY, 32'hFFFF_FFFF, 32'h6);
    reg_write(REG_TIMEOUT, 32'h0);
    reg_expect(REG_TIMEOUT, 32'hFFFF_FFFF, 32'h0);
    reg_write(REG_RETRY, 32'h0);
    reg_expect(REG_RETRY, 32'hFFFF_FFFF, 32'h0);
    reg_write(REG_TIMEOUT, 32'h5);
    reg_write(REG_RETRY, 32'h6);

    // ignore a resume of a context that is not in the error state
    ahb_access(1'b1, REG_RESUME, 3'd2, 32'hFFFF_F9C5, data, error, waits);
    if (error || waits == 0 || waits > 16) tb_fail($sformatf("RESUME write gave %s after %0d wait states", error ? "ERROR" : "OKAY", waits));
    $display("cycle %0d RESUME right after a RETRY write took %0d wait states", cycle, waits);
    reg_expect(REG_RESUME, 32'hFFFF_FFFF, 32'h1C5);

    // Write then read one register back to back, then read then write
    u_ahb.access_pair(1'b1, REG_TICK, 32'h0000_4321, 1'b0, REG_TICK, 32'h0, data, data2, error);
    if (error || data2 !== 32'h0000_4321) tb_fail($sformatf("TICK read right after its write gave %08h %s, expected 00004321", data2, error ? "ERROR" : "OKAY"));
    u_ahb.access_pair(1'b0, REG_BACKOFF, 32'h0, 1'b1, REG_BACKOFF, 32'h0000_0503, data, data2, error);
    if (error || data !== 32'h0000_0A07) tb_fail($sformatf("BACKOFF read right before its write gave %08h %s, expected 00000A07", data, error ? "ERROR" : "OKAY"));
    reg_expect(REG_BACKOFF, 32'hFFFF_FFFF, 32'h503);
    u_ahb.access_pair(1'b0, REG_ID, 32'h0, 1'b0, REG_CNT_NEW, 32'h0, data, data2, error);
    if (error || data !== ID_VALUE || data2 !== 32'h0) tb_fail($sformatf("ID and CNT_NEW back to back gave %08h and %08h %s", data, data2, error ? "ERROR" : "OKAY"));

    // start no transfer on IDLE, BUSY or a deselected slave
    u_ahb.no_transfer(1'b1, 2'b00, REG_TICK, 32'h0000_0011);
    u_ahb.no_transfer(1'b1, 2'b01, REG_TICK, 32'h0000_0022);
    u_ahb.no_transfer(1'b0, 2'b10, REG_TICK, 32'h0000_0033);
    u_ahb.no_transfer(1'b0, 2'b10, 12'h044, 32'h0000_0044);
    reg_expect(REG_TICK, 32'hFFFF_FFFF, 32'h4321);

    // Hold address phases while another slave stretches its data phase
    for (int round = 0; round < 3; round++) begin
      fork
        begin
          other_slave_wait = 1'b1;
          repeat (6) @(posedge hclk);
          #0.2;
          other_slave_wait = 1'b0;
        end
        begin
          #0.5;
          case (round)
            0: expect_error(1'b0, 12'h044, 3'd2);
            1: reg_expect(REG_CNT_NEW, 32'hFFFF_FFFF, 32'h0);
            default: reg_write(REG_TICK, 32'h0000_1234);
          endcase
        end
      join
    end
    reg_expect(REG_TICK, 32'hFFFF_FFFF, 32'h1234);

    // check zero wait states on configuration registers
    ahb_access(1'b0, REG_TICK, 3'd2, 32'h0, data, error, waits);
    if (error || waits != 0) tb_fail($sformatf("TICK read took %0d wait states", waits));
    ahb_access(1'b1, REG_RETRY, 3'd2, 32'h4, data, error, waits);
    if (error || waits != 0) tb_fail($sformatf("RETRY write took %0d wait states", waits));

    // ignore writes to read-only registers
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_write(REG_STATUS, 32'h0);
    reg_write(REG_CNT_NEW, 32'h55);

    // answer bad accesses with ERROR
    expect_error(1'b0, REG_TICK, 3'd1);
    expect_error(1'b1, REG_TICK, 3'd0);
    expect_error(1'b0, 12'h006, 3'd2);
    expect_error(1'b1, 12'h00A, 3'd2);
    expect_error(1'b0, 12'h01C, 3'd2);
    expect_error(1'b1, 12'h040, 3'd2);
    expect_error(1'b0, 12'h800, 3'd2);
    expect_error(1'b0, 12'hFFC, 3'd2);
    expect_error(1'b0, REG_CNT_ACK, 3'd1);
    reg_expect(REG_TICK, 32'hFFFF, 32'h1234);

    // count a short burst of traffic
    configure(31, 8, 2, 3, 4);
    for (int c = 0; c < 64; c++) pool.push_back(c);
    fabric_delay = 20;
    generate_percent = 70;
    generate_on = 1'b1;
    wait_cycles(600);
    drain(3000);
    check_counters(1'b1);
    reg_expect(REG_CNT_TIMEOUT, 32'hFFFF_FFFF, 32'h0);
    reg_write(REG_CNT_SENT, 32'h0);
    check_counter(REG_CNT_SENT, "CNT_SENT", model.count_sent);
  endtask

  // Count the transfers of every port over a window of a scenario, which must close before its end
  task automatic check_rates(string name, int window, int floor_value);
    longint first_counts[4];
    longint rates[4];
    string names[4];
    names = '{"sch", "pe", "an", "ret"};
    first_counts = '{model.count_new, send_count, model.count_answers, model.count_retired};
    wait_cycles(window);
    rates[0] = (model.count_new - first_counts[0]) * 1000 / window;
    rates[1] = (send_count - first_counts[1]) * 1000 / window;
    rates[2] = (model.count_answers - first_counts[2]) * 1000 / window;
    rates[3] = (model.count_retired - first_counts[3]) * 1000 / window;
    $display("cycle %0d scenario %s: per 1,000 cycles over %0d cycles sch_ %0d, pe_ %0d, an_ %0d, ret_ %0d", cycle, name, window, rates[0], rates[1], rates[2], rates[3]);
    foreach (rates[i]) begin
      if (rates[i] < floor_value) tb_fail($sformatf("scenario %s: %s_ carried %0d per 1,000 cycles over %0d cycles, below %0d", name, names[i], rates[i], window, floor_value));
    end
  endtask

  // Judge the time-out of a context's first send as the Latency section counts it: each later
  // descriptor is counted as many cycles after its sch_ transfer as the first one took to leave
  // pe_, and the first one that did not leave at once must be counted by the bound. A held one
  // leaves with the replay, or never when an ACK retires it first.
  task automatic check_hold(string name, longint at, int ctx, int bound);
    longint sent_at;
    longint head_accept;
    longint first_held;
    if (!model.started[ctx] || !model.first_send_cycle.exists(model.key(ctx, 0))) begin
      tb_fail($sformatf("scenario %s cycle %0d: ctx %0d has sent nothing", name, at, ctx));
      return;
    end
    sent_at = model.first_send_cycle[model.key(ctx, 0)];
    head_accept = model.accept_cycle[model.key(ctx, 0)];
    first_held = -1;
    for (int seq = 1; seq < model.accepted[ctx] && first_held < 0; seq++) begin
      longint key;
      key = model.key(ctx, seq);
      if (!model.first_send_cycle.exists(key) || model.first_send_replay[key]) first_held = model.accept_cycle[key] - head_accept;
    end
    if (first_held < 0)
      tb_fail($sformatf("scenario %s cycle %0d: no descriptor of ctx %0d held back after its first send in bench cycle %0d", name, at, ctx, sent_at));
    else if (first_held > bound)
      tb_fail($sformatf("scenario %s cycle %0d: first descriptor of ctx %0d held back counted %0d cycles after its first send, beyond %0d", name, at, ctx, first_held, bound));
    else
      $display("cycle %0d scenario %s: first descriptor of ctx %0d held back counted %0d cycles after its first send, bound %0d", cycle, name, ctx, first_held, bound);
  endtask

  // cases: play every scenario listed in tests/cases/index.txt
  task automatic play_scenario(string name, output bit passed);
    int file;
    string line;
    longint at;
    string word;
    int fields;
    int a;
    int b;
    int c;
    int d;
    int e;
    int errors_before;
    int line_number;
    longint last_at;
    longint base_cycle;
    longint end_cycle;
    longint wait_start;
    longint event_at[$];
    string event_word[$];
    int event_args[$][5];
    int first_traffic;
    int offered_sch;
    int offered_an;

    passed = 1'b0;
    errors_before = total_errors();
    file = $fopen({"tests/cases/", name}, "r");
    if (file == 0) begin
      tb_fail($sformatf("scenario %s cannot be opened", name));
      return;
    end

    // read every event
    first_traffic = -1;
    line_number = 0;
    last_at = 0;
    end_cycle = -1;
    while ($fgets(line, file)) begin
      int hash;
      int needed;
      int args[5];
      line_number++;
      hash = -1;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "#") begin
          hash = i;
          break;
        end
      end
      if (hash == 0) continue;
      if (hash > 0) line = line.substr(0, hash - 1);
      a = 0;
      b = 0;
      c = 0;
      d = 0;
      e = 0;
      word = "";

      // Count the words, because $sscanf gives -1 on a line shorter than the format
      fields = 0;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] > " " && (i == 0 || line[i - 1] <= " ")) fields++;
      end
      if (fields == 0) continue;
      void'($sscanf(line, "%d %s %d %d %d %d %d", at, word, a, b, c, d, e));
      case (word)
        "sch": needed = 2;
        "an": needed = 3;
        "pe_ready", "ret_ready", "sent", "replays", "retired", "flushed", "drops", "timeouts", "ret_within": needed = 1;
        "crc", "replay_ended": needed = 1;
        "cfg", "offer": needed = 5;
        "resume", "fabric", "sch_wait", "rate", "hold", "replay_start": needed = 2;
        "end": needed = 0;
        default: needed = -1;
      endcase
      if (needed < 0) begin
        tb_fail($sformatf("scenario %s line %0d: unknown event '%s'", name, line_number, word));
        continue;
      end
      if (fields < needed + 2) begin
        tb_fail($sformatf("scenario %s line %0d: '%s' needs %0d values", name, line_number, word, needed));
        continue;
      end
      if (at < last_at) tb_fail($sformatf("scenario %s line %0d: cycle %0d comes after cycle %0d", name, line_number, at, last_at));
      last_at = at;
      args = '{a, b, c, d, e};
      if (first_traffic < 0 && (word == "sch" || word == "an" || word == "offer")) first_traffic = event_at.size();
      event_at.push_back(at);
      event_word.push_back(word);
      event_args.push_back(args);
      if (word == "end" && end_cycle < 0) end_cycle = at;
    end
    $fclose(file);
    if (end_cycle < 0) begin
      tb_fail($sformatf("scenario %s has no end event", name));
      return;
    end
    if (first_traffic < 0) begin
      tb_fail($sformatf("scenario %s offers no traffic", name));
      return;
    end

    // start clean, with the configuration set before traffic
    rst_n = 1'b0;
    hresetn = 1'b0;
    generate_on = 1'b0;
    fabric_enable = 1'b0;
    sch_queue.delete();
    an_queue.delete();
    sch_discard = 1'b1;
    an_discard = 1'b1;
    model.reset();
    pe_ready_percent = 100;
    ret_ready_percent = 100;
    sch_wait_on = 1'b0;
    replay_start_on = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      next_psn[c] = 0;
      pe_seen[c] = 1'b0;
    end
    ret_bound = 0;
    repeat (8) @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);
    configure(255, 8, 2, 3, 4);
    foreach (event_word[i]) begin
      if (event_word[i] == "cfg" && i < first_traffic)
        configure(event_args[i][0], event_args[i][1], event_args[i][2], event_args[i][3], event_args[i][4]);
    end
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;

    // Count cycle 0 from the first cycle in which both input ports are ready
    wait_start = cycle;
    do begin
      @(posedge clk);
      #(period_ns / 4.0);
    end while ((sch_ready !== 1'b1 || an_ready !== 1'b1) && cycle - wait_start < 50);
    if (sch_ready !== 1'b1 || an_ready !== 1'b1) begin
      tb_fail($sformatf("scenario %s: sch_ready and an_ready not high 50 cycles after rst_n", name));
      return;
    end
    base_cycle = cycle;
    $display("cycle %0d scenario %s: %0d events, cycle 0 is bench cycle %0d", cycle, name, event_word.size(), base_cycle);

    // Queue an event of cycle k in mid-cycle k-1, so that its port changes on the edge that begins cycle k
    offered_sch = 0;
    offered_an = 0;
    foreach (event_word[i]) begin
      word = event_word[i];
      a = event_args[i][0];
      b = event_args[i][1];
      c = event_args[i][2];
      d = event_args[i][3];
      e = event_args[i][4];
      while (cycle < base_cycle + event_at[i] - 1) begin
        @(posedge clk);
        #(period_ns / 4.0);
      end
      if (word == "sch") begin
        sch_item_t item;
        item.ctx = a;
        item.desc = {$urandom(), $urandom(), $urandom()};
        item.desc[23:0] = b[23:0];
        sch_queue.push_back(item);
        next_psn[a] = b + 1;
        offered_sch++;
      end else if (word == "offer") begin
        // offer b descriptors of context a, then d of context c, e times over, with the next PSNs
        for (int round = 0; round < e; round++) begin
          for (int k = 0; k < b + d; k++) begin
            offer(k < b ? a : c);
            offered_sch++;
          end
        end
      end else if (word == "fabric") begin
        fabric_delay = a;
        fabric_jitter = b;
        fabric_enable = 1'b1;
      end else if (word == "crc") begin
        crc_next[a] = 1'b1;
      end else if (word == "sch_wait") begin
        sch_wait_on = 1'b1;
        sch_wait_ctx = a;
        sch_wait_limit = b;
        sch_wait_longest = 0;
      end else if (word == "replay_start") begin
        replay_start_on = 1'b1;
        replay_start_ctx = a;
        replay_start_limit = b;
        replay_start_nack = -1;
        replay_start_wait = -1;
      end else if (word == "replay_ended") begin
        if (!pe_seen[a] || pe_last_replay[a])
          tb_fail($sformatf("scenario %s cycle %0d: ctx %0d has %s", name, event_at[i], a, pe_seen[a] ? "not left its replay" : "sent nothing"));
      end else if (word == "rate") begin
        fork
          check_rates(name, a, b);
        join_none
      end else if (word == "an") begin
        an_item_t item;
        item.code = a[1:0];
        item.ctx = b;
        item.psn = c[23:0];
        an_queue.push_back(item);
        offered_an++;
      end else if (word == "pe_ready") begin
        pe_ready_percent = a ? 100 : 0;
      end else if (word == "ret_ready") begin
        ret_ready_percent = a ? 100 : 0;
      end else if (word == "sent") begin
        if (model.count_sent != a) tb_fail($sformatf("scenario %s cycle %0d: %0d descriptors sent, expected %0d", name, event_at[i], model.count_sent, a));
      end else if (word == "replays") begin
        if (model.count_replay != a) tb_fail($sformatf("scenario %s cycle %0d: %0d descriptors replayed, expected %0d", name, event_at[i], model.count_replay, a));
      end else if (word == "retired") begin
        if (model.count_retired != a) tb_fail($sformatf("scenario %s cycle %0d: %0d descriptors retired, expected %0d", name, event_at[i], model.count_retired, a));
      end else if (word == "flushed") begin
        if (model.count_flush != a) tb_fail($sformatf("scenario %s cycle %0d: %0d descriptors flushed, expected %0d", name, event_at[i], model.count_flush, a));
      end else if (word == "drops") begin
        fork
          check_counter(REG_CNT_DROP, "CNT_DROP", a);
        join_none
      end else if (word == "timeouts") begin
        fork
          check_counter(REG_CNT_TIMEOUT, "CNT_TIMEOUT", a);
        join_none
      end else if (word == "cfg" && i > first_traffic) begin
        fork
          configure(a, b, c, d, e);
        join_none
      end else if (word == "resume") begin
        fork
          resume_at(a, b[23:0]);
        join_none
      end else if (word == "ret_within") begin
        ret_bound = a;
      end else if (word == "hold") begin
        check_hold(name, event_at[i], a, b);
      end else if (word == "end") begin
        break;
      end
    end
    while (cycle < base_cycle + end_cycle) @(posedge clk);
    ret_bound = 0;

    // judge the longest wait on sch_ of the watched context
    if (sch_wait_on) begin
      $display("cycle %0d scenario %s: %s waited at most %0d cycles on sch_ with sch_ready low", cycle, name,
               sch_wait_ctx < 0 ? "a descriptor" : $sformatf("ctx %0d", sch_wait_ctx), sch_wait_longest);
      if (sch_wait_longest > sch_wait_limit)
        tb_fail($sformatf("scenario %s: a descriptor of %s waited %0d cycles on sch_ with sch_ready low, more than %0d", name,
                          sch_wait_ctx < 0 ? "any context" : $sformatf("ctx %0d", sch_wait_ctx), sch_wait_longest, sch_wait_limit));
      sch_wait_on = 1'b0;
    end

    // judge the start of the watched context's replay after its first NACK
    if (replay_start_on) begin
      if (replay_start_nack < 0)
        tb_fail($sformatf("scenario %s: no NACK of ctx %0d crossed an_", name, replay_start_ctx));
      else if (replay_start_wait < 0)
        tb_fail($sformatf("scenario %s: ctx %0d replayed nothing after its NACK in bench cycle %0d", name, replay_start_ctx, replay_start_nack));
      else if (replay_start_wait > replay_start_limit)
        tb_fail($sformatf("scenario %s: the first replayed descriptor of ctx %0d left pe_ %0d cycles after its NACK crossed an_, more than %0d",
                          name, replay_start_ctx, replay_start_wait, replay_start_limit));
      else
        $display("cycle %0d scenario %s: the first replayed descriptor of ctx %0d left pe_ %0d cycles after its NACK crossed an_", cycle, name,
                 replay_start_ctx, replay_start_wait);
      replay_start_on = 1'b0;
    end

    // check that everything offered was taken and sent, and everything acknowledged retired
    if (sch_queue.size() > 0 || sch_valid) tb_fail($sformatf("scenario %s: %0d descriptors still offered at the end", name, sch_queue.size() + sch_valid));
    if (an_queue.size() > 0 || an_valid) tb_fail($sformatf("scenario %s: %0d answers still offered at the end", name, an_queue.size() + an_valid));
    model.finish(cycle, 1'b0);
    if (ret_ready_percent == 100) begin
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        if (model.started[ctx] && model.next_retire[ctx] <= model.covered[ctx])
          tb_fail($sformatf("scenario %s: ctx %0d retired up to PSN %0h, but answers covered PSN %0h", name, ctx,
                            model.psn_of(ctx, model.next_retire[ctx] - 1), model.psn_of(ctx, model.covered[ctx])));
      end
    end
    passed = total_errors() == errors_before;
    $display("cycle %0d scenario %s %s: %0d of %0d descriptors and %0d of %0d answers taken, %0d sent, %0d replayed, %0d retired, %0d flushed, %0d errors",
             cycle, name, passed ? "passed" : "FAILED", model.count_new, offered_sch, model.count_answers, offered_an,
             model.count_sent, model.count_replay, model.count_retired, model.count_flush, total_errors() - errors_before);
    fabric_enable = 1'b1;
  endtask

  task automatic test_cases();
    int index;
    string line;
    string name;
    string failed;
    int played;
    int passed_count;
    bit passed;

    // play one scenario alone on request
    if ($value$plusargs("scenario=%s", name)) begin
      play_scenario(name, passed);
      return;
    end
    index = $fopen("tests/cases/index.txt", "r");
    if (index == 0) begin
      tb_fail("tests/cases/index.txt cannot be opened");
      return;
    end
    played = 0;
    passed_count = 0;
    failed = "";
    while ($fgets(line, index)) begin
      if ($sscanf(line, "%s", name) != 1) continue;
      if (name.len() == 0 || name[0] == "#") continue;
      play_scenario(name, passed);
      played++;
      if (passed) passed_count++;
      else failed = {failed, " ", name};
    end
    $fclose(index);
    if (played == 0) tb_fail("tests/cases/index.txt lists no scenario");
    if (failed.len() > 0) $display("cases: played %0d scenarios, %0d passed, failed:%s", played, passed_count, failed);
    else $display("cases: played %0d scenarios, all passed", played);
  endtask

  // Stop a run that hangs. The cases run plays every scenario in turn and
  // ends at about 112,000 cycles with the 69 scenarios of the index.
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    run_limit = test_name == "cases" ? 120000 : 60000;
    wait (cycle >= run_limit);
    tb_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, run_limit));
    $display("BENCH FAIL");
    $finish;
  end

  // Run the selected test
  initial begin
    int seed;
    model = new(EGRESS_DEPTH + 1);
    other_slave_wait = 1'b0;
    burst_longest = 0;
    burst_left = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    generate_on = 1'b0;
    generate_full = 1'b0;
    generate_percent = 0;
    hot_percent = 0;
    hooks_on = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("cycle 0 test %s", test_name);
    case (test_name)
      "workload": test_workload();
      "single": test_single();
      "nack": test_nack();
      "timeout": test_timeout();
      "flush": test_flush();
      "stale": test_stale();
      "cumulative": test_cumulative();
      "full": test_full();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "regs": test_regs();
      "cases": test_cases();
      "nack_walk_acked": test_nack_walk_acked();
      "nack_slots_full": test_nack_slots_full();
      "single_crc": test_single_crc();
      "burst_slice": test_burst_slice();
      default: tb_fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name != "cases") model.finish(cycle, 1'b1);
    $display("cycle %0d test %s: %0d accepted, %0d sent, %0d replayed, %0d retired, %0d flushed, %0d held to the 9-cycle bound, %0d errors",
             cycle, test_name, model.count_new, model.count_sent, model.count_replay, model.count_retired, model.count_flush, u_scoreboard.checked_new, total_errors());
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
