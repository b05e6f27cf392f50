`timescale 1ps/1ps

module tb_top;

  // periods and sizes
  localparam int CORE_PERIOD = 1000;
  localparam int RING_PERIOD = 10000;
  localparam int ECH_PERIOD = 1250;
  localparam int READ_LATENCY = 6;
  localparam int STREAM_ROOM = 16384;

  // clocks and resets
  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       ech_clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic [3:0] ech_rst_n = 4'h0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;
  always #(ECH_PERIOD / 2) ech_clk = !ech_clk;

  // partition model outputs
  logic [3:0][127:0] src_data = '0;
  logic [3:0][1:0]   src_kind = '0;
  logic [3:0][1:0]   src_epoch = '0;
  logic [3:0]        src_eos = '0;
  logic [3:0]        src_vld = '0;

  // top ports
  logic [127:0] drn_data;
  logic [1:0]   drn_chan;
  logic         drn_kind;
  logic         drn_valid;
  logic         drn_ready = 1'b0;
  logic [7:0]   ring_i_dat = '0;
  logic         ring_i_vld = 1'b0;
  logic         ring_i_sop = 1'b0;
  logic [7:0]   ring_o_dat;
  logic         ring_o_vld;
  logic         ring_o_sop;
  logic [39:0]  scan_out;
  logic [3:0]   snap_req;

  // top under test
  cre_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ech_clk_0       (ech_clk),
    .ech_rst_n_0     (ech_rst_n[0]),
    .ch0_chain       (16'd0),
    .ch0_chain_vld   (1'b0),
    .ch0_chain_first (1'b0),
    .ch0_beat        (16'd0),
    .ch0_beat_vld    (1'b0),
    .ch0_beat_first  (1'b0),
    .ch0_beat_snap   (1'b0),
    .ch0_snap_req    (snap_req[0]),
    .ech_clk_1       (ech_clk),
    .ech_rst_n_1     (ech_rst_n[1]),
    .ch1_chain       (16'd0),
    .ch1_chain_vld   (1'b0),
    .ch1_chain_first (1'b0),
    .ch1_beat        (16'd0),
    .ch1_beat_vld    (1'b0),
    .ch1_beat_first  (1'b0),
    .ch1_beat_snap   (1'b0),
    .ch1_snap_req    (snap_req[1]),
    .ech_clk_2       (ech_clk),
    .ech_rst_n_2     (ech_rst_n[2]),
    .ch2_chain       (16'd0),
    .ch2_chain_vld   (1'b0),
    .ch2_chain_first (1'b0),
    .ch2_beat        (16'd0),
    .ch2_beat_vld    (1'b0),
    .ch2_beat_first  (1'b0),
    .ch2_beat_snap   (1'b0),
    .ch2_snap_req    (snap_req[2]),
    .ech_clk_3       (ech_clk),
    .ech_rst_n_3     (ech_rst_n[3]),
    .ch3_chain       (16'd0),
    .ch3_chain_vld   (1'b0),
    .ch3_chain_first (1'b0),
    .ch3_beat        (16'd0),
    .ch3_beat_vld    (1'b0),
    .ch3_beat_first  (1'b0),
    .ch3_beat_snap   (1'b0),
    .ch3_snap_req    (snap_req[3]),
    .drn_data        (drn_data),
    .drn_chan        (drn_chan),
    .drn_kind        (drn_kind),
    .drn_valid       (drn_valid),
    .drn_ready       (drn_ready),
    .ring_i_dat      (ring_i_dat),
    .ring_i_vld      (ring_i_vld),
    .ring_i_sop      (ring_i_sop),
    .ring_o_dat      (ring_o_dat),
    .ring_o_vld      (ring_o_vld),
    .ring_o_sop      (ring_o_sop),
    .scan_en         (1'b0),
    .scan_in         (40'd0),
    .scan_out        (scan_out)
  );

  // words: {tag 8, chan 4, gen 4, kind 4, eos 4, epoch 16, seq 32, random 56}
  function automatic logic [127:0] make_word(int n, int gen, int snap, int eos, int epoch, int seq);
    return {8'hc5, 4'(n), 4'(gen), 4'(snap), 4'(eos), 16'(epoch), 32'(seq), 24'($urandom), 32'($urandom)};
  endfunction

  // partition model queues
  logic [127:0] pend_mem [4][STREAM_ROOM];
  int           pend_head [4];
  int           pend_tail [4];
  int           gen [4];
  int           snap_seq [4];
  int           log_seq [4];
  int           snap_sent [4];
  int           log_sent [4];
  int           src_idle_pct = 0;
  logic [3:0]   rdy_hist1 = '0;
  logic [3:0]   rdy_hist2 = '0;
  logic [3:0]   model_rst = '1;

  // one word into a stream
  task automatic push_word(int n, int snap, int eos, int epoch);
    int seq;
    seq = snap ? snap_seq[n] : log_seq[n];
    pend_mem[n][pend_tail[n] % STREAM_ROOM] = make_word(n, gen[n], snap, eos, epoch, seq);
    pend_tail[n] = pend_tail[n] + 1;
    if (snap) begin
      snap_seq[n] = snap_seq[n] + 1;
    end else begin
      log_seq[n] = log_seq[n] + 1;
    end
  endtask

  // snapshot of given length
  task automatic push_snapshot(int n, int words, int epoch);
    for (int i = 0; i < words; i++) begin
      push_word(n, 1, i == words - 1, epoch);
    end
  endtask

  // random stream that keeps the partition's epoch rule: log words of epoch E
  // after snapshot E-1 ends and before snapshot E+1 ends
  task automatic gen_random(int n, int epochs, int first_epoch);
    int log_epoch;
    int words;
    int switch_at;
    int sizes [4];
    sizes[0] = 9;
    sizes[1] = 17;
    sizes[2] = 25;
    sizes[3] = 33;
    log_epoch = first_epoch;
    for (int i = 0; i < 1 + $urandom % 6; i++) begin
      push_word(n, 0, 0, log_epoch);
    end
    for (int e = first_epoch + 1; e <= first_epoch + epochs; e++) begin
      words = sizes[$urandom % 4];
      switch_at = $urandom % (words + 4);
      for (int i = 0; i < words; i++) begin
        if (i == switch_at) begin
          log_epoch = e;
        end
        if ($urandom % 3 == 0) begin
          push_word(n, 0, 0, log_epoch);
        end
        push_word(n, 1, i == words - 1, e);
      end
      log_epoch = e;
      if ($urandom % 4 != 0) begin
        for (int i = 0; i < $urandom % 12; i++) begin
          push_word(n, 0, 0, log_epoch);
        end
      end
    end
  endtask

  // gray to binary
  function automatic int ungray(logic [8:0] g);
    logic [8:0] b;
    b[8] = g[8];
    for (int i = 7; i >= 0; i--) begin
      b[i] = b[i + 1] ^ g[i];
    end
    return int'(b);
  endfunction

  // words into the ingress
  always @(posedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      logic [127:0] w;
      int           snap;
      int           room;
      src_vld[n] <= 1'b0;
      if (model_rst[n]) begin
        rdy_hist1[n] <= 1'b0;
        rdy_hist2[n] <= 1'b0;
        snap_sent[n] = 0;
        log_sent[n] = 0;
      end else begin
        rdy_hist1[n] <= dut.c_rdy[n];
        rdy_hist2[n] <= rdy_hist1[n];
        // the next cycle may carry a word if c_rdy was high in the cycle before this one
        if (rdy_hist1[n] && pend_head[n] != pend_tail[n] && ($urandom % 100) >= src_idle_pct) begin
          w = pend_mem[n][pend_head[n] % STREAM_ROOM];
          snap = w[111:108];
          if (snap) begin
            room = 256 - ((snap_sent[n] - ungray(dut.c_snap_rptr[n])) & 511);
          end else begin
            room = 64 - ((log_sent[n] - ungray({2'b00, dut.c_log_rptr[n]})) & 127);
          end
          if (room > 0) begin
            src_vld[n] <= 1'b1;
            src_data[n] <= w;
            src_kind[n] <= snap ? 2'd1 : 2'd2;
            src_epoch[n] <= 2'(w[99:88]);
            src_eos[n] <= w[104];
            pend_head[n] = pend_head[n] + 1;
            if (snap) begin
              snap_sent[n] = snap_sent[n] + 1;
            end else begin
              log_sent[n] = log_sent[n] + 1;
            end
          end
        end
      end
    end
  end

  // scoreboard: one stream per queue, 3:0 snapshot and 7:4 log
  logic [127:0] exp_mem [8][STREAM_ROOM];
  int           exp_head [8];
  int           exp_gnt [8];
  int           exp_tail [8];
  int           eos_seen [4][16];
  int           errors = 0;
  int           delivered = 0;
  int           cycle = 0;
  logic [7:0]   gnt_line [READ_LATENCY];
  logic         ready_prev = 1'b0;
  int           first_gnt_cycle = -1;
  int           first_valid_cycle = -1;
  int           last_valid_cycle = -1;
  int           reads_granted = 0;
  int           reset_checks = 0;
  int           inflight_resets = 0;
  int           held_checks = 0;

  // clear the grant line
  initial begin
    for (int i = 0; i < READ_LATENCY; i++) begin
      gnt_line[i] = '0;
    end
  end

  // error report, first 20
  task automatic fail(string what);
    errors = errors + 1;
    if (errors < 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // grant delay line
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (dut.core_rst_sync_n === 1'b1) begin
      check_edge();
    end
    gnt_line[0] <= dut.rd_gnt;
    for (int i = 1; i < READ_LATENCY; i++) begin
      gnt_line[i] <= gnt_line[i - 1];
    end
    ready_prev <= drn_ready;
  end

  task automatic check_edge();

    // words entering the top
    for (int n = 0; n < 4; n++) begin
      if (dut.c_vld[n]) begin
        int q;
        q = dut.c_kind[n] == 2'd1 ? n : 4 + n;
        exp_mem[q][exp_tail[q] % STREAM_ROOM] = dut.c_data[n];
        exp_tail[q] = exp_tail[q] + 1;
      end
    end

    // read grant checks
    if (!$onehot0(dut.rd_gnt)) begin
      fail($sformatf("two reads granted at once: %b", dut.rd_gnt));
    end
    for (int q = 0; q < 8; q++) begin
      if (dut.rd_gnt[q]) begin
        reads_granted = reads_granted + 1;
        if (first_gnt_cycle < 0) begin
          first_gnt_cycle = cycle;
        end
        if (exp_gnt[q] >= exp_tail[q]) begin
          fail($sformatf("queue %0d read beyond its last word", q));
        end else begin
          exp_gnt[q] = exp_gnt[q] + 1;
        end
      end
    end

    // a channel reset drops every word not yet granted
    for (int n = 0; n < 4; n++) begin
      if (!dut.chan_rst_n[n]) begin
        if (exp_tail[n] != exp_gnt[n] || exp_tail[4 + n] != exp_gnt[4 + n]) begin
          reset_checks = reset_checks + 1;
        end
        if (exp_gnt[n] != exp_head[n] || exp_gnt[4 + n] != exp_head[4 + n]) begin
          inflight_resets = inflight_resets + 1;
        end
        exp_tail[n] = exp_gnt[n];
        exp_tail[4 + n] = exp_gnt[4 + n];
      end
    end

    // grant to repeater latency
    if (dut.u_drain.rep_vld !== (gnt_line[READ_LATENCY - 2] != 8'd0)) begin
      fail($sformatf("repeater valid %b, grant five cycles before %b", dut.u_drain.rep_vld, gnt_line[READ_LATENCY - 2]));
    end else if (dut.u_drain.rep_vld) begin
      int q;
      q = dut.u_drain.rep_snap ? int'(dut.u_drain.rep_chan) : 4 + int'(dut.u_drain.rep_chan);
      if (!gnt_line[READ_LATENCY - 2][q]) begin
        fail($sformatf("repeater carries queue %0d, grant was %b", q, gnt_line[READ_LATENCY - 2]));
      end
    end

    // port order and ready latency
    if (drn_valid === 1'bx) begin
      fail("drn_valid unknown");
    end
    if (drn_valid) begin
      int q;
      int n;
      logic [127:0] want;
      if (!ready_prev) begin
        fail("drn_valid without drn_ready in the cycle before");
      end
      if (first_valid_cycle < 0) begin
        first_valid_cycle = cycle;
      end
      last_valid_cycle = cycle;
      delivered = delivered + 1;
      n = int'(drn_chan);
      q = drn_kind ? n : 4 + n;
      if (exp_head[q] >= exp_gnt[q]) begin
        fail($sformatf("queue %0d delivered a word that was never granted", q));
      end else begin
        want = exp_mem[q][exp_head[q] % STREAM_ROOM];
        exp_head[q] = exp_head[q] + 1;
        if (drn_data !== want) begin
          fail($sformatf("queue %0d word %h, expected %h", q, drn_data, want));
        end
        if (drn_data[107:104] != 0) begin
          eos_seen[n][drn_data[115:112]] = eos_seen[n][drn_data[115:112]] + 1;
        end
        if (!drn_kind && eos_seen[n][drn_data[115:112]] < int'(drn_data[103:88])) begin
          fail($sformatf("channel %0d log word of epoch %0d left after %0d snapshots", n,
                         drn_data[103:88], eos_seen[n][drn_data[115:112]]));
        end
      end
    end
  endtask

  // ready patterns
  int ready_pct = 100;

  // random ready
  always @(posedge core_clk) begin
    drn_ready <= ($urandom % 100) < ready_pct;
  end

  // ring master
  task automatic ring_access(input int cmd, input int addr, input logic [31:0] wdata,
                             output logic [7:0] status, output logic [31:0] rdata);
    logic [7:0] flits [8];
    int got;
    flits[0] = 8'd0;
    flits[1] = 8'(cmd);
    flits[2] = 8'(addr);
    flits[3] = wdata[7:0];
    flits[4] = wdata[15:8];
    flits[5] = wdata[23:16];
    flits[6] = wdata[31:24];
    flits[7] = 8'd0;
    for (int i = 0; i < 8; i++) begin
      @(posedge ring_clk);
      ring_i_vld <= 1'b1;
      ring_i_sop <= i == 0;
      ring_i_dat <= flits[i];
    end
    @(posedge ring_clk);
    ring_i_vld <= 1'b0;
    ring_i_sop <= 1'b0;
    got = 0;
    for (int t = 0; t < 200 && got < 8; t++) begin
      @(posedge ring_clk);
      if (ring_o_vld) begin
        flits[got] = ring_o_dat;
        got = got + 1;
      end
    end
    if (got < 8) begin
      fail("ring packet did not return");
    end
    status = flits[7];
    rdata = {flits[6], flits[5], flits[4], flits[3]};
  endtask

  // access and compare
  task automatic ring_expect(int cmd, int addr, logic [31:0] wdata, logic [7:0] status, logic [31:0] rdata);
    logic [7:0]  got_status;
    logic [31:0] got_data;
    ring_access(cmd, addr, wdata, got_status, got_data);
    if (got_status !== status || (cmd == 1 && got_data !== rdata)) begin
      fail($sformatf("ring cmd %0d addr %h: status %h data %h, expected %h %h", cmd, addr, got_status, got_data, status, rdata));
    end
  endtask

  // bench tasks
  task automatic start_up();
    // model state
    for (int n = 0; n < 4; n++) begin
      pend_head[n] = 0;
      pend_tail[n] = 0;
      gen[n] = 0;
      snap_seq[n] = 0;
      log_seq[n] = 0;
    end
    for (int i = 0; i < READ_LATENCY; i++) begin
      gnt_line[i] = '0;
    end
    // release every reset
    #(3 * RING_PERIOD);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ech_rst_n = 4'hf;
    model_rst = '0;
    repeat (4) @(posedge ring_clk);
  endtask

  // words not yet delivered
  function automatic int waiting();
    int total;
    total = 0;
    for (int n = 0; n < 4; n++) begin
      total = total + pend_tail[n] - pend_head[n];
    end
    for (int q = 0; q < 8; q++) begin
      total = total + exp_tail[q] - exp_head[q];
    end
    return total;
  endfunction

  // drain everything
  task automatic finish_out(int limit);
    ready_pct = 100;
    src_idle_pct = 0;
    for (int t = 0; t < limit && waiting() != 0; t++) begin
      @(posedge core_clk);
    end
    repeat (20) @(posedge core_clk);
    if (waiting() != 0) begin
      fail($sformatf("%0d words never left", waiting()));
      for (int q = 0; q < 8; q++) begin
        $display("  queue %0d: sent %0d granted %0d delivered %0d", q, exp_tail[q], exp_gnt[q], exp_head[q]);
      end
    end
  endtask

  // quadrant reset with model
  task automatic chan_reset(int n, int cycles);
    @(negedge core_clk);
    #(CORE_PERIOD / 4);
    ech_rst_n[n] = 1'b0;
    model_rst[n] = 1'b1;
    pend_head[n] = pend_tail[n];
    gen[n] = gen[n] + 1;
    snap_seq[n] = 0;
    log_seq[n] = 0;
    #(cycles * CORE_PERIOD);
    ech_rst_n[n] = 1'b1;
    model_rst[n] = 1'b0;
  endtask

  // test runs
  string test;
  int    seed;

  initial begin
    // run options
    if (!$value$plusargs("test=%s", test)) begin
      test = "contention";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    start_up();

    if (test == "contention") begin
      // all channels, both streams
      for (int n = 0; n < 4; n++) begin
        gen_random(n, 40, 0);
      end
      ready_pct = 80;
      src_idle_pct = 10;
      repeat (6000) @(posedge core_clk);
      finish_out(20000);
    end

    if (test == "throughput") begin
      int words;
      int span;
      // fill, then release the port
      ready_pct = 0;
      for (int n = 0; n < 4; n++) begin
        gen_random(n, 5, 0);
      end
      repeat (3000) @(posedge core_clk);
      words = delivered;
      first_valid_cycle = -1;
      ready_pct = 100;
      finish_out(4000);
      span = last_valid_cycle - first_valid_cycle + 1;
      $display("throughput: %0d words in %0d cycles after the first, %0d queued", delivered - words, span, delivered - words);
      if (span != delivered - words) begin
        fail($sformatf("%0d words took %0d cycles", delivered - words, span));
      end

      // idle latency and full rate
      first_gnt_cycle = -1;
      first_valid_cycle = -1;
      words = delivered;
      for (int n = 0; n < 4; n++) begin
        gen_random(n, 60, 5);
      end
      repeat (3000) @(posedge core_clk);
      $display("latency: first grant at cycle %0d, first word at cycle %0d", first_gnt_cycle, first_valid_cycle);
      if (first_valid_cycle - first_gnt_cycle != READ_LATENCY) begin
        fail($sformatf("read latency %0d", first_valid_cycle - first_gnt_cycle));
      end
      $display("rate with writes: %0d words in 3000 cycles", delivered - words);
      finish_out(40000);
    end

    if (test == "protocol") begin
      for (int n = 0; n < 4; n++) begin
        gen_random(n, 30, 0);
      end
      // random ready phases
      for (int phase = 0; phase < 12; phase++) begin
        ready_pct = $urandom % 100;
        repeat (300 + $urandom % 600) @(posedge core_clk);
      end
      finish_out(40000);
    end

    if (test == "epoch_jump") begin
      // channel 1: log epoch 2, then snapshots 3 to 27 with no log, then log
      // words of epoch 28 that reach the ingress while its eos count is 27
      int n;
      int stall;
      n = 1;
      stall = $test$plusargs("stall");
      ready_pct = stall ? 0 : 60;
      push_word(n, 0, 0, 0);
      push_snapshot(n, 9, 1);
      push_word(n, 0, 0, 1);
      push_snapshot(n, 9, 2);
      push_word(n, 0, 0, 2);
      push_word(n, 0, 0, 2);
      for (int e = 3; e <= 27; e++) begin
        push_snapshot(n, 9, e);
      end
      push_word(n, 0, 0, 28);
      push_word(n, 0, 0, 28);
      repeat (1500) @(posedge core_clk);
      if (!stall) begin
        if (dut.u_drain.g_chan[1].log_some && dut.u_drain.g_chan[1].log_open) begin
          fail("log word of epoch 28 drainable before snapshot 28");
        end else if (exp_tail[5] - exp_gnt[5] != 2 || exp_tail[1] != exp_gnt[1]) begin
          fail($sformatf("%0d log words waiting, expected the 2 of epoch 28", exp_tail[5] - exp_gnt[5]));
        end else begin
          held_checks = held_checks + 1;
        end
      end
      push_snapshot(n, 9, 28);
      push_word(n, 0, 0, 28);
      if (stall) begin
        // all 28 snapshots queued at once fill the eos table
        repeat (300) @(posedge core_clk);
        if (dut.g_ingress[1].u_ingress.eos_fill != 28) begin
          fail($sformatf("eos table holds %0d, expected 28", dut.g_ingress[1].u_ingress.eos_fill));
        end else begin
          held_checks = held_checks + 1;
        end
        ready_pct = 60;
      end
      for (int k = 0; k < 4; k++) begin
        if (k != n) begin
          gen_random(k, 10, 0);
        end
      end
      finish_out(20000);
    end

    if (test == "eos_window") begin
      // stop the port with the last word of snapshot 1 at the queue head, so
      // that 28 more snapshots of 9 words fit behind it: 29 eos words queued
      int n;
      n = 2;
      ready_pct = 0;
      push_snapshot(n, 9, 1);
      repeat (100) @(posedge core_clk);
      @(posedge core_clk);
      ready_pct = 100;
      repeat (2) @(posedge core_clk);
      ready_pct = 0;
      repeat (100) @(posedge core_clk);
      if (dut.u_drain.snap_rptr[n] != 9'd8) begin
        fail($sformatf("snapshot read pointer %0d, expected 8", dut.u_drain.snap_rptr[n]));
      end
      push_word(n, 0, 0, 1);
      for (int e = 2; e <= 29; e++) begin
        push_snapshot(n, 9, e);
      end
      push_word(n, 0, 0, 29);
      repeat (1200) @(posedge core_clk);
      if (dut.g_ingress[2].u_ingress.eos_fill != 29) begin
        fail($sformatf("eos table holds %0d, expected 29", dut.g_ingress[2].u_ingress.eos_fill));
      end else begin
        held_checks = held_checks + 1;
      end
      ready_pct = 50;
      finish_out(20000);
    end

    if (test == "chan_reset") begin
      int n;
      for (int k = 0; k < 4; k++) begin
        gen_random(k, 40, 0);
      end
      ready_pct = 70;
      src_idle_pct = 10;
      for (int round = 0; round < 8; round++) begin
        repeat (300 + $urandom % 300) @(posedge core_clk);
        // reset just after a read grant
        n = $urandom % 4;
        for (int t = 0; t < 2000 && !(dut.rd_gnt[n] || dut.rd_gnt[4 + n]); t++) begin
          @(posedge core_clk);
        end
        chan_reset(n, 3);
        gen_random(n, 8, 0);
      end
      repeat (500) @(posedge core_clk);
      finish_out(40000);
      if (reset_checks == 0 || inflight_resets == 0) begin
        fail("no reset met waiting words and reads in flight");
      end
      $display("chan_reset: %0d reset cycles with reads in flight", inflight_resets);
    end

    if (test == "ring") begin
      logic [7:0]  status;
      logic [31:0] value;
      for (int n = 0; n < 4; n++) begin
        gen_random(n, 4, 0);
      end
      ready_pct = 0;
      repeat (800) @(posedge core_clk);
      // levels and high-water marks
      ring_expect(1, 8'h00, 0, 8'h01, 32'h4352_4554);
      ring_access(1, 8'h01, 0, status, value);
      if (status !== 8'h01 || value != exp_tail[0] - exp_gnt[0]) begin
        fail($sformatf("SNAPQ_LEVEL_0 %0d status %h, %0d words in the queue", value, status, exp_tail[0] - exp_gnt[0]));
      end
      finish_out(20000);
      repeat (10) @(posedge core_clk);
      ring_expect(1, 8'h11, 0, 8'h01, 32'(delivered));
      ring_access(1, 8'h09, 0, status, value);
      if (status !== 8'h01 || value == 0) begin
        fail($sformatf("SNAPQ_HIGH_0 %0d status %h", value, status));
      end
      // clears and ring errors
      ring_expect(2, 8'h09, 32'h0, 8'h01, 0);
      ring_expect(1, 8'h09, 0, 8'h01, 0);
      ring_expect(2, 8'h00, 32'h1, 8'h03, 0);
      ring_expect(1, 8'h30, 0, 8'h04, 0);
      ring_expect(3, 8'h00, 0, 8'h04, 0);
      ring_expect(1, 8'h20, 0, 8'h01, 32'h3);
      ring_expect(2, 8'h20, 32'h1, 8'h01, 0);
      ring_expect(1, 8'h20, 0, 8'h01, 32'h2);
      // core reset, core registers answer NOCLK
      core_rst_n = 1'b0;
      ring_expect(1, 8'h11, 0, 8'h02, 0);
      ring_expect(1, 8'h00, 0, 8'h01, 32'h4352_4554);
      core_rst_n = 1'b1;
      repeat (4) @(posedge core_clk);
      ring_expect(1, 8'h11, 0, 8'h01, 0);
    end

    // summary and result
    $display("%s: %0d reads granted, %0d words delivered, %0d resets dropped words, %0d hold checks",
             test, reads_granted, delivered, reset_checks, held_checks);
    if (errors == 0 && delivered > 0) begin
      $display("PASS %s", test);
    end else begin
      $display("FAIL %s: %0d errors", test, errors);
    end
    $finish;
  end

  // simulation time limit
  initial begin
    #(200_000_000);
    $display("FAIL timeout");
    $finish;
  end

endmodule
