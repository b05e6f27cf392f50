`timescale 1ns/1ps

// verilator lint_off WIDTHEXPAND
// verilator lint_off ZERODLY

module chan_tb;
  import cre_tb_pkg::*;

  // queue sizes in words
  localparam int SNAP_QUEUE = 256;
  localparam int LOG_QUEUE = 64;

  // run options
  string test;
  int seed = 0;
  real core_period = 0.0;
  bit [63:0] rng = '0;

  // clock generators
  logic core_clk = 0;
  logic ech_clk = 0;
  logic ring_clk = 0;

  // core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever begin
      #(core_period / 2);
      core_clk = ~core_clk;
    end
  end

  // ech clock, 800 MHz
  initial begin
    #0.113;
    forever begin
      #0.625;
      ech_clk = ~ech_clk;
    end
  end

  // ring clock, 100 MHz
  initial begin
    #2.3;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // reset inputs
  logic core_rst_n = 0;
  logic ech_rst_n = 0;
  logic ring_rst_n = 0;

  // quadrant port
  logic [15:0] q_chain = '0;
  logic q_chain_vld = 0;
  logic q_chain_first = 0;
  logic [15:0] q_beat = '0;
  logic q_beat_vld = 0;
  logic q_beat_first = 0;
  logic q_beat_snap = 0;
  wire snap_req;

  // core port
  wire [127:0] c_data;
  wire [1:0] c_kind;
  wire [1:0] c_epoch;
  wire c_eos;
  wire c_vld;
  logic c_rdy = 0;
  logic [8:0] c_snap_rptr = '0;
  logic [6:0] c_log_rptr = '0;

  // ring and scan outputs
  wire [7:0] ring_o_dat;
  wire ring_o_vld;
  wire ring_o_sop;
  wire [7:0] scan_out;

  // partition under test
  cre_chan dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ech_clk(ech_clk),
    .ech_rst_n(ech_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .q_chain(q_chain),
    .q_chain_vld(q_chain_vld),
    .q_chain_first(q_chain_first),
    .q_beat(q_beat),
    .q_beat_vld(q_beat_vld),
    .q_beat_first(q_beat_first),
    .q_beat_snap(q_beat_snap),
    .q_snap_req(snap_req),
    .c_data(c_data),
    .c_kind(c_kind),
    .c_epoch(c_epoch),
    .c_eos(c_eos),
    .c_vld(c_vld),
    .c_rdy(c_rdy),
    .c_snap_rptr(c_snap_rptr),
    .c_log_rptr(c_log_rptr),
    .ring_i_dat(8'd0),
    .ring_i_vld(1'b0),
    .ring_i_sop(1'b0),
    .ring_o_dat(ring_o_dat),
    .ring_o_vld(ring_o_vld),
    .ring_o_sop(ring_o_sop),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // xorshift generator
  function automatic bit [31:0] rand32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[63:32];
  endfunction

  // random range
  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // quadrant side
  quad_model model;
  quad_driver drv;
  snap_dec sdec;
  log_dec ldec;

  // model, then drive
  always @(posedge ech_clk) begin
    model.sample(ech_rst_n & core_rst_n, q_chain, q_chain_vld, q_chain_first, q_beat, q_beat_vld,
                 q_beat_first, q_beat_snap, snap_req);
    drv.step(model, snap_req);
    q_chain <= drv.chain;
    q_chain_vld <= drv.chain_vld;
    q_chain_first <= drv.chain_first;
    q_beat <= drv.beat_data;
    q_beat_vld <= drv.beat_vld;
    q_beat_first <= drv.beat_first;
    q_beat_snap <= drv.beat_snap;
  end

  // core side
  int ready_pct = 100;
  int snap_keep = 0;
  int log_keep = 0;
  bit [2:0] ready_seen = '0;
  longint snap_sent = 0;
  longint snap_read = 0;
  longint log_sent = 0;
  longint log_read = 0;
  longint stall_cycles = 0;
  real last_word_ns = 0.0;

  // gray read pointers
  function automatic bit [8:0] gray9(longint count);
    bit [8:0] b;
    b = 9'(count);
    return b ^ (b >> 1);
  endfunction

  function automatic bit [6:0] gray7(longint count);
    bit [6:0] b;
    b = 7'(count);
    return b ^ (b >> 1);
  endfunction

  // a snapshot word carries the snapshot's epoch, and only its last word has c_eos
  function automatic void check_snap_word(int done_before);
    if (sdec.dead)
      return;
    if (c_epoch != 2'(sdec.started))
      fail($sformatf("c_epoch %0d on a word of snapshot %0d", c_epoch, sdec.started));
    if (c_eos != (sdec.done != done_before))
      fail($sformatf("c_eos %0b on word %0d of the snapshot stream", c_eos, sdec.words));
  endfunction

  // a log word carries the epoch of its vectors, and a word of loss-record fields alone
  // the epoch in force when it was written
  function automatic void check_log_word(bit in_log_record);
    int low;
    int high;
    if (ldec.dead)
      return;
    if (c_eos)
      fail($sformatf("c_eos on word %0d of the log stream", ldec.words));
    low = ldec.word_epoch;
    high = (in_log_record || ldec.kind == KIND_LOG) ? low : model.g.snaps.size();
    for (int e = low; e <= high && e < low + 4; e++)
      if (c_epoch == 2'(e))
        return;
    fail($sformatf("c_epoch %0d on log word %0d, epoch %0d to %0d expected", c_epoch, ldec.words, low, high));
  endfunction

  // port monitor
  int snap_done = 0;
  bit in_log_record = 0;

  always @(posedge core_clk) begin
    ready_seen = {ready_seen[1:0], c_rdy};
    if (armed && c_vld) begin
      if (!ready_seen[2])
        fail("c_vld in a cycle two cycles after c_rdy was low");
      last_word_ns = $realtime;
      case (c_kind)
        2'd1: begin
          snap_done = sdec.done;
          sdec.put_word(c_data);
          snap_sent++;
          check_snap_word(snap_done);
        end
        2'd2: begin
          in_log_record = !ldec.idle() && ldec.kind == KIND_LOG;
          ldec.put_word(c_data);
          log_sent++;
          check_log_word(in_log_record);
        end
        default: fail($sformatf("c_kind %0d", c_kind));
      endcase

      // queue bounds
      if (snap_sent - snap_read > SNAP_QUEUE)
        fail($sformatf("snapshot queue holds %0d words", snap_sent - snap_read));
      if (log_sent - log_read > LOG_QUEUE)
        fail($sformatf("log queue holds %0d words", log_sent - log_read));
    end

    // queue reads
    if (snap_sent - snap_read > snap_keep)
      snap_read++;
    if (log_sent - log_read > log_keep)
      log_read++;
    c_snap_rptr <= gray9(snap_read);
    c_log_rptr <= gray7(log_read);

    // next ready
    if (!c_rdy)
      stall_cycles++;
    if (ready_pct >= 100)
      c_rdy <= 1;
    else if (ready_pct <= 0)
      c_rdy <= 0;
    else
      c_rdy <= (rand32() % 100) < ready_pct;
  end

  // traffic settings
  task automatic set_full_rate();
    drv.run = 1;
    drv.beat_idle_pct = 0;
    drv.change_pct = 100;
    drv.chain_idle_pct = 0;
    drv.shift_delay = 0;
    drv.chain_always = 1;
  endtask

  // stop the driver
  task automatic stop_traffic();
    real start;
    start = $realtime;
    drv.run = 0;
    while (!drv.clean()) begin
      @(posedge core_clk);
      if (now_ns() - start > 3000.0) begin
        fail("quadrant driver did not reach a clean stop");
        return;
      end
    end
  endtask

  // stop and drain
  task automatic quiesce();
    real start;
    stop_traffic();
    ready_pct = 100;
    snap_keep = 0;
    log_keep = 0;
    start = $realtime;
    forever begin
      repeat (50)
        @(posedge core_clk);
      if (now_ns() - model.last_beat_ns > 100.0 && now_ns() - last_word_ns > 200.0)
        break;
      if (now_ns() - start > 20000.0) begin
        fail("core port did not go quiet");
        break;
      end
    end
  endtask

  // snapshots no further apart than the interval and one snapshot's shift, with margin
  function automatic void check_spacing(longint limit);
    longint last;
    last = 0;
    foreach (model.g.snaps[k]) begin
      if (model.g.snaps[k].stamp - last > limit)
        fail($sformatf("snapshots at stamps %0d and %0d, more than %0d vectors apart", last,
                       model.g.snaps[k].stamp, limit));
      last = model.g.snaps[k].stamp;
    end
    if (model.g.vec.size() - last > limit)
      fail($sformatf("no snapshot after stamp %0d, %0d vectors were taken", last, model.g.vec.size()));
  endfunction

  // end of run checks
  function automatic void final_checks();
    if (!ldec.idle())
      fail("log stream ends inside a record");
    if (ldec.next_stamp != model.g.vec.size())
      fail($sformatf("log stream accounts for stamps below %0d, %0d vectors were taken", ldec.next_stamp,
                     model.g.vec.size()));
    if (!sdec.idle())
      fail("snapshot stream ends inside a record");
    if (sdec.done != model.g.snaps.size())
      fail($sformatf("delivered %0d snapshots, %0d beat_snap were accepted", sdec.done, model.g.snaps.size()));
    model.check_due();
    $display("%0d vectors, %0d logged, %0d lost in %0d loss records, %0d snapshots, %0d snapshot and %0d log words, %0d stalled cycles",
             model.g.vec.size(), ldec.vectors, ldec.loss_vectors, ldec.losses, sdec.done, snap_sent, log_sent,
             stall_cycles);
  endfunction

  // the snapshot queue stays partly full while its read pointer passes 256 and wraps
  task automatic run_snap_queue();
    set_full_rate();
    snap_keep = 60;
    while (snap_read < 600 && now_ns() < 20000.0)
      @(posedge core_clk);
    if (snap_read < 600)
      fail($sformatf("snapshot queue read pointer reached only %0d", snap_read));
    quiesce();
    check_spacing(48);
    final_checks();
  endtask

  // core side stopped until the vector buffer overflows above stamp 4096
  // requests go unanswered meanwhile, because the chains cannot wait for a stalled core side
  task automatic run_overflow();
    set_full_rate();
    while (model.g.vec.size() < 4200)
      @(posedge core_clk);

    // requests unanswered after the shift
    drv.no_answer = 1;
    while (model.shift_state != 0 || drv.shifting || drv.shift_pending)
      @(posedge core_clk);
    repeat (400) @(posedge core_clk);

    // stalls until the overflow
    while (model.g.vec.size() < 5400) begin
      ready_pct = 0;
      repeat (rand_range(100, 800)) @(posedge core_clk);
      ready_pct = rand_range(0, 1) ? 100 : 30;
      repeat (rand_range(20, 300)) @(posedge core_clk);
    end

    // answer again and drain
    drv.no_answer = 0;
    quiesce();
    if (ldec.losses == 0)
      fail("no vector was lost with the core side stalled");
    final_checks();
  endtask

  // words in one snapshot
  function automatic longint snapshot_words(int len);
    return (64 + 16 * len + 32 + 127) / 128;
  endfunction

  // committed snapshot words
  function automatic longint snap_committed();
    longint words;
    words = 0;
    foreach (model.g.snaps[k])
      words += snapshot_words(model.g.snaps[k].len);
    return words;
  endfunction

  // snapshot queue read one word at a time, so that the room check decides every request
  task automatic run_snap_room();
    int requests;
    int raised;
    longint need;
    set_full_rate();
    snap_keep = SNAP_QUEUE;
    requests = 0;
    raised = 0;
    need = snapshot_words(256);
    while (raised < 24 && now_ns() < 60000.0) begin
      if (snap_sent > snap_read)
        snap_read++;
      repeat (40) begin
        @(posedge ech_clk);
        if (model.requests != requests) begin
          requests = model.requests;
          raised++;
          if (snap_committed() - snap_read + need > SNAP_QUEUE)
            fail($sformatf("snap_req rose with %0d snapshot words committed and %0d read", snap_committed(),
                           snap_read));
        end
      end
      if (!model.req_pending && model.shift_state == 0 && snap_sent == snap_committed()
          && model.g.vec.size() - model.last_stamp >= model.cfg_interval
          && snap_committed() - snap_read + need <= SNAP_QUEUE)
        fail($sformatf("snap_req low with %0d snapshot words committed and %0d read", snap_committed(),
                       snap_read));
    end
    if (raised < 24)
      fail($sformatf("only %0d snapshot requests", raised));
    quiesce();
    final_checks();
  endtask

  // at most 25 ns a vector, with margin for a paused driver
  task automatic wait_vectors(int count);
    real limit;
    limit = now_ns() + 2000.0 + 25.0 * (count - model.g.vec.size());
    while (model.g.vec.size() < count) begin
      @(posedge ech_clk);
      if (now_ns() > limit) begin
        fail($sformatf("%0d of %0d vectors taken", model.g.vec.size(), count));
        return;
      end
    end
  endtask

  // wait for idle cycles
  task automatic wait_idle(int cycles);
    while (model.idle_run < cycles)
      @(posedge ech_clk);
  endtask

  // core side stopped from reset, with a pause longer than the idle close
  // the first vector after the pause must open a new record once words are taken again
  task automatic run_idle_full();
    ready_pct = 0;
    set_full_rate();

    // vectors around a pause
    drv.budget = 4;
    wait_vectors(4);
    wait_idle(100);
    drv.budget = 8;
    wait_vectors(12);
    repeat (200) @(posedge ech_clk);

    // take words again
    ready_pct = 100;
    quiesce();
    if (ldec.idle_closes != 1)
      fail($sformatf("%0d records follow an idle gap, 1 expected", ldec.idle_closes));
    final_checks();
  endtask

  // core side stopped from reset, so that the word padded at the snapshot start waits behind
  // seven others and must still belong to epoch 0 after the key vector's idle close
  task automatic run_pad_epoch();
    ready_pct = 0;
    set_full_rate();
    drv.change_pct = 0;
    drv.shift_delay = 600;
    drv.budget = 16;
    wait_vectors(16);
    while (!model.req_pending)
      @(posedge ech_clk);

    // key vector, then idle
    drv.budget = 1;
    while (drv.beat < 4)
      @(posedge ech_clk);
    drv.beat_idle_pct = 100;
    wait_idle(100);
    if (model.g.snaps.size() != 1)
      fail($sformatf("%0d snapshots accepted before the pause, 1 expected", model.g.snaps.size()));

    // take words again
    ready_pct = 100;
    drv.beat_idle_pct = 0;
    quiesce();
    final_checks();
  endtask

  // a full snapshot queue left unread for 8,194 vectors after the last snapshot
  // the deferred request must rise as soon as the queue is read
  task automatic run_long_defer();
    int waited;
    set_full_rate();
    drv.change_pct = 10;
    snap_keep = SNAP_QUEUE;
    wait_vectors(200);
    if (model.req_pending || model.g.snaps.size() != 7)
      fail($sformatf("%0d snapshots and request %0b with the snapshot queue full", model.g.snaps.size(),
                     model.req_pending));
    wait_vectors(model.last_stamp + 8194);

    // read, then wait for snap_req
    snap_keep = 0;
    waited = 0;
    while (!model.req_pending && waited < 64) begin
      @(posedge ech_clk);
      waited++;
    end
    if (!model.req_pending)
      fail($sformatf("snap_req low 64 cycles after the queue was read, %0d vectors after stamp %0d",
                     model.g.vec.size() - model.last_stamp, model.last_stamp));
    quiesce();
    final_checks();
  endtask

  real watchdog_ns = 0.0;

  initial begin
    // run options
    if (!$value$plusargs("test=%s", test))
      test = "snap_queue";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 17) ^ 64'(seed);
    // model, driver and decoders
    model = new(0);
    drv = new(0, rng ^ 64'(seed));
    sdec = new(model.g);
    ldec = new(model.g, sdec);
    ldec.order_lead = 1;
    // watchdog per run
    watchdog_ns = test == "long_defer" ? 250000.0 : 150000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test, watchdog_ns));
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
      end
    join_none

    // every domain out of reset
    #5.001;
    core_rst_n = 1;
    ech_rst_n = 1;
    #20.0;
    ring_rst_n = 1;
    #20.0;
    armed = 1;

    // selected run
    case (test)
      "snap_queue": run_snap_queue();
      "overflow": run_overflow();
      "snap_room": run_snap_room();
      "idle_full": run_idle_full();
      "pad_epoch": run_pad_epoch();
      "long_defer": run_long_defer();
      default: fail($sformatf("no run named %s", test));
    endcase
    $display("run %s seed %0d: %0.1f ns", test, seed, $realtime);
    // pass or fail line
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

// verilator lint_on ZERODLY
// verilator lint_on WIDTHEXPAND
