`timescale 1ns/1ps

// verilator lint_off WIDTHEXPAND
// verilator lint_off ZERODLY

module cre_tb;
  import cre_tb_pkg::*;

  // periods, ids and status codes
  localparam real ECH_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;
  localparam bit [31:0] ID_TOP = 32'h4352_4554;
  localparam bit [31:0] ID_CHAN = 32'h4352_4543;
  localparam int ST_OK = 1;
  localparam int ST_NOCLK = 2;
  localparam int ST_REFUSED = 3;
  localparam int ST_BADADDR = 4;
  localparam int CMD_READ = 1;
  localparam int CMD_WRITE = 2;

  // run options
  string test;
  int seed = 0;
  real core_period = 0.0;
  bit [63:0] rng = '0;

  // clock generators
  logic core_clk = 0;
  logic ring_clk = 0;
  logic ech_clk [4] = '{0, 0, 0, 0};
  bit ech_run [4] = '{1, 1, 1, 1};

  // core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever begin
      #(core_period / 2);
      core_clk = ~core_clk;
    end
  end

  // ring clock, offset start
  initial begin
    #2.3;
    forever begin
      ring_clk = 1;
      #(RING_PERIOD / 2);
      ring_clk = 0;
      #(RING_PERIOD / 2);
    end
  end

  // quadrant clocks a few ps apart in period, so each drifts through every phase against core_clk
  int ech_half_ps [4] = '{625, 624, 623, 622};
  int ech_phase_ps [4] = '{113, 193, 272, 353};

  // quadrant clock generators
  for (genvar n = 0; n < 4; n++) begin : ech_gen
    initial begin
      #(ech_phase_ps[n] / 1000.0);
      forever begin
        #(ech_half_ps[n] / 1000.0);
        if (ech_run[n] || ech_clk[n])
          ech_clk[n] = ~ech_clk[n];
      end
    end
  end

  // quadrant period in ns
  function automatic real ech_period(int n);
    return ech_half_ps[n] / 500.0;
  endfunction

  // any clock edge at t
  function automatic bit on_edge(longint t);
    longint core_half;
    core_half = longint'(core_period * 500.0);
    if (t % core_half == 0)
      return 1;
    if (t >= 2300 && (t - 2300) % 5000 == 0)
      return 1;
    for (int n = 0; n < 4; n++)
      if (t >= ech_phase_ps[n] && (t - ech_phase_ps[n]) % ech_half_ps[n] == 0)
        return 1;
    return 0;
  endfunction

  // resets and ports
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  logic ech_rst_n [4] = '{0, 0, 0, 0};

  // each quadrant clock drives its own element of these
  // verilator lint_off MULTIDRIVEN
  logic [15:0] q_chain [4] = '{0, 0, 0, 0};
  logic q_chain_vld [4] = '{0, 0, 0, 0};
  logic q_chain_first [4] = '{0, 0, 0, 0};
  logic [15:0] q_beat [4] = '{0, 0, 0, 0};
  logic q_beat_vld [4] = '{0, 0, 0, 0};
  logic q_beat_first [4] = '{0, 0, 0, 0};
  logic q_beat_snap [4] = '{0, 0, 0, 0};
  // verilator lint_on MULTIDRIVEN
  wire snap_req [4];

  // drain port
  wire [127:0] drn_data;
  wire [1:0] drn_chan;
  wire drn_kind;
  wire drn_valid;
  logic drn_ready = 0;

  // register ring
  logic [7:0] ring_i_dat = 0;
  logic ring_i_vld = 0;
  logic ring_i_sop = 0;
  wire [7:0] ring_o_dat;
  wire ring_o_vld;
  wire ring_o_sop;
  wire [39:0] scan_out;

  // design under test
  cre_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ech_clk_0(ech_clk[0]),
    .ech_clk_1(ech_clk[1]),
    .ech_clk_2(ech_clk[2]),
    .ech_clk_3(ech_clk[3]),
    .ech_rst_n_0(ech_rst_n[0]),
    .ech_rst_n_1(ech_rst_n[1]),
    .ech_rst_n_2(ech_rst_n[2]),
    .ech_rst_n_3(ech_rst_n[3]),
    .ch0_chain(q_chain[0]),
    .ch0_chain_vld(q_chain_vld[0]),
    .ch0_chain_first(q_chain_first[0]),
    .ch0_beat(q_beat[0]),
    .ch0_beat_vld(q_beat_vld[0]),
    .ch0_beat_first(q_beat_first[0]),
    .ch0_beat_snap(q_beat_snap[0]),
    .ch0_snap_req(snap_req[0]),
    .ch1_chain(q_chain[1]),
    .ch1_chain_vld(q_chain_vld[1]),
    .ch1_chain_first(q_chain_first[1]),
    .ch1_beat(q_beat[1]),
    .ch1_beat_vld(q_beat_vld[1]),
    .ch1_beat_first(q_beat_first[1]),
    .ch1_beat_snap(q_beat_snap[1]),
    .ch1_snap_req(snap_req[1]),
    .ch2_chain(q_chain[2]),
    .ch2_chain_vld(q_chain_vld[2]),
    .ch2_chain_first(q_chain_first[2]),
    .ch2_beat(q_beat[2]),
    .ch2_beat_vld(q_beat_vld[2]),
    .ch2_beat_first(q_beat_first[2]),
    .ch2_beat_snap(q_beat_snap[2]),
    .ch2_snap_req(snap_req[2]),
    .ch3_chain(q_chain[3]),
    .ch3_chain_vld(q_chain_vld[3]),
    .ch3_chain_first(q_chain_first[3]),
    .ch3_beat(q_beat[3]),
    .ch3_beat_vld(q_beat_vld[3]),
    .ch3_beat_first(q_beat_first[3]),
    .ch3_beat_snap(q_beat_snap[3]),
    .ch3_snap_req(snap_req[3]),
    .drn_data(drn_data),
    .drn_chan(drn_chan),
    .drn_kind(drn_kind),
    .drn_valid(drn_valid),
    .drn_ready(drn_ready),
    .ring_i_dat(ring_i_dat),
    .ring_i_vld(ring_i_vld),
    .ring_i_sop(ring_i_sop),
    .ring_o_dat(ring_o_dat),
    .ring_o_vld(ring_o_vld),
    .ring_o_sop(ring_o_sop),
    .scan_en(1'b0),
    .scan_in(40'd0),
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

  // channel models, drivers and decoders
  quad_model model [4];
  quad_driver drv [4];
  snap_dec sdec [4];
  log_dec ldec [4];
  snap_dec sdec_old [4];
  log_dec ldec_old [4];
  int window [4] = '{default: 0};

  // words the drain granted before a channel reset still leave for a few cycles, so they go to the old decoders
  function automatic void channel_reset(int n);
    if (model[n] == null)
      return;
    model[n].reset();
    if (window[n] == 0) begin
      sdec_old[n] = sdec[n];
      ldec_old[n] = ldec[n];
    end
    window[n] = 24;
    sdec[n] = new(model[n].g);
    ldec[n] = new(model[n].g, sdec[n]);
  endfunction

  // words in one snapshot
  function automatic int snapshot_words(int len);
    return (64 + 16 * len + 32 + 127) / 128;
  endfunction

  // a request needs room for a whole record, and up to 12 words may be read but not yet delivered
  int requests_seen [4] = '{default: 0};

  // words held in the store
  function automatic longint snapshot_held(int n);
    longint sent;
    sent = 0;
    foreach (model[n].g.snaps[k])
      sent += snapshot_words(model[n].g.snaps[k].len);
    return sent - sdec[n].words;
  endfunction

  // snapshot room check
  function automatic void check_snapshot_room(int n);
    longint held;
    held = snapshot_held(n);
    if (held > 256 - snapshot_words(model[n].req_len) + 12)
      fail($sformatf("ch%0d raised snap_req with %0d snapshot words not yet delivered", n, held));
  endfunction

  // quadrant model and driver
  for (genvar n = 0; n < 4; n++) begin : quad
    wire port_ok = ech_rst_n[n] & core_rst_n;

    // reset of a channel
    always @(negedge port_ok)
      channel_reset(n);

    // model, then drive
    always @(posedge ech_clk[n]) begin
      model[n].sample(port_ok, q_chain[n], q_chain_vld[n], q_chain_first[n], q_beat[n], q_beat_vld[n],
                      q_beat_first[n], q_beat_snap[n], snap_req[n]);
      if (model[n].due_edge == model[n].edges && snapshot_held(n) > 256 - 2 * snapshot_words(model[n].cfg_len))
        model[n].due_tight = 1;
      if (model[n].requests != requests_seen[n]) begin
        requests_seen[n] = model[n].requests;
        check_snapshot_room(n);
      end
      drv[n].step(model[n], snap_req[n]);
      q_chain[n] <= drv[n].chain;
      q_chain_vld[n] <= drv[n].chain_vld;
      q_chain_first[n] <= drv[n].chain_first;
      q_beat[n] <= drv[n].beat_data;
      q_beat_vld[n] <= drv[n].beat_vld;
      q_beat_first[n] <= drv[n].beat_first;
      q_beat_snap[n] <= drv[n].beat_snap;
    end
  end

  // drain port
  int ready_pct = 100;
  bit ready_last = 0;
  int core_rel = 0;
  int core_rel_edge = 3;
  longint drained = 0;
  longint drained_late = 0;
  longint words_total = 0;
  real last_word_ns = 0.0;
  bit meas_arm = 0;
  bit meas_done = 0;
  longint meas_cycles = 0;
  longint meas_words = 0;
  longint meas_after = 0;
  localparam int MEAS_CYCLES = 1024;

  // core reset clears the counts
  always @(negedge core_rst_n) begin
    core_rel = 0;
    drained = 0;
    drained_late = 0;
  end

  // word to its decoder
  function automatic void take_word(int c, bit kind, bit [127:0] data);
    if (core_rel == 3)
      drained++;
    else
      drained_late++;
    words_total++;
    last_word_ns = $realtime;
    if (window[c] > 0) begin
      if (kind)
        sdec_old[c].put_word(data);
      else
        ldec_old[c].put_word(data);
    end else if (kind)
      sdec[c].put_word(data);
    else
      ldec[c].put_word(data);
  endfunction

  // port checks
  always @(posedge core_clk) begin
    if (armed && core_rel_edge < 3 && drn_valid)
      fail("drn_valid while the core domain is in reset");
    if (!core_rst_n)
      core_rel = 0;
    else if (core_rel < 3)
      core_rel++;
    core_rel_edge = core_rel;
    if (armed && drn_valid && !ready_last)
      fail("drn_valid in a cycle that follows a cycle with drn_ready low");
    if (armed && drn_valid)
      take_word(int'(drn_chan), drn_kind, drn_data);
    for (int c = 0; c < 4; c++)
      if (window[c] > 0 && ready_last)
        window[c]--;

    // throughput window opens at the first word after the arm
    if (meas_arm && !meas_done) begin
      if (meas_cycles > 0 || drn_valid) begin
        meas_cycles++;
        meas_words += drn_valid;
        if (meas_cycles == MEAS_CYCLES)
          meas_done = 1;
      end
    end else if (meas_done)
      meas_after += drn_valid;

    // next ready
    ready_last = drn_ready;
    if (ready_pct >= 100)
      drn_ready <= 1;
    else if (ready_pct <= 0)
      drn_ready <= 0;
    else
      drn_ready <= (rand32() % 100) < ready_pct;
  end

  // ring monitor
  bit ring_busy = 0;
  bit ring_outstanding = 0;
  int ring_resets = 0;
  bit [63:0] rx_packets [$];
  real rx_times [$];
  bit [63:0] rx_cur = '0;
  int rx_count = 0;
  real rx_time = 0.0;
  int ring_rel = 0;
  int ring_rel_edge = 3;
  bit [1:0] ring_err [5] = '{default: 0};
  int ring_max_cycles = 0;
  int ring_packets = 0;
  int ring_transit = 0;
  event ring_sop_sent;
  bit [9:0] tx_queue [$];
  bit sop_driven = 0;
  real sop_time = 0.0;

  // ring reset clears the monitor
  always @(negedge ring_rst_n) begin
    ring_rel = 0;
    rx_count = 0;
    ring_resets++;
    tx_queue.delete();
    foreach (ring_err[s])
      ring_err[s] = 0;
  end

  // returned packets
  always @(posedge ring_clk) begin
    if (armed && ring_rel_edge < 3 && ring_o_vld)
      fail("ring_o_vld while the ring is in reset");
    if (!ring_rst_n)
      ring_rel = 0;
    else if (ring_rel < 3)
      ring_rel++;
    ring_rel_edge = ring_rel;
    if (ring_rel < 3 || !armed)
      rx_count = 0;
    else if (ring_o_vld) begin
      if (ring_o_sop) begin
        if (rx_count != 0)
          fail("returned packet cut short by a new sop");
        rx_cur = 0;
        rx_cur[7:0] = ring_o_dat;
        rx_count = 1;
        rx_time = $realtime;
      end else if (rx_count == 0)
        fail("returned flit without a sop");
      else begin
        rx_cur[8*rx_count +: 8] = ring_o_dat;
        rx_count++;
      end
      if (rx_count == 8) begin
        if (!ring_outstanding)
          fail($sformatf("packet %h returned while none was outstanding", rx_cur));
        rx_packets.push_back(rx_cur);
        rx_times.push_back(rx_time);
        rx_count = 0;
      end
    end else if (rx_count != 0) begin
      fail("returned packet has a gap between flits");
      rx_count = 0;
    end
  end

  // ring flits leave from a queue, one per edge, so they are driven like any clocked stimulus
  always @(posedge ring_clk) begin
    if (sop_driven) begin
      sop_time = $realtime;
      ->ring_sop_sent;
    end
    sop_driven = 0;
    if (tx_queue.size() > 0) begin
      bit [9:0] flit;
      flit = tx_queue.pop_front();
      ring_i_vld <= flit[9];
      ring_i_sop <= flit[8];
      ring_i_dat <= flit[7:0];
      sop_driven = flit[9] & flit[8];
    end else begin
      ring_i_vld <= 0;
      ring_i_sop <= 0;
      ring_i_dat <= 0;
    end
  end

  // ring master
  task automatic ring_access(input int hop, input int cmd, input int addr, input bit [31:0] value,
                             output int status, output bit [31:0] data, output bit lost, input bit held = 0,
                             input bit stray = 0);
    bit [63:0] tx;
    bit [63:0] rx;
    real t0;
    real t1;
    int resets_at_start;
    int cycles;
    // claim the master
    if (!held) begin
      while (ring_busy)
        @(posedge ring_clk);
      ring_busy = 1;
    end
    // packet and flits
    tx = {8'h00, value, addr[7:0], cmd[7:0], hop[7:0]};
    resets_at_start = ring_resets;
    lost = 0;
    status = 0;
    data = 0;
    rx_packets.delete();
    rx_times.delete();
    ring_outstanding = 1;
    if (stray)
      repeat (3) tx_queue.push_back({2'b10, 8'h00});
    for (int i = 0; i < 8; i++)
      tx_queue.push_back({1'b1, i == 0, tx[8*i +: 8]});

    // stray flits
    if (stray) begin
      tx_queue.push_back({2'b11, 8'h00});
      repeat (3) tx_queue.push_back({2'b10, 8'h02});
    end
    // wait for the return
    while (tx_queue.size() > 0 && ring_resets == resets_at_start)
      @(posedge ring_clk);
    @(posedge ring_clk);
    t0 = sop_time;
    while (rx_packets.size() == 0) begin
      if (ring_resets != resets_at_start) begin
        lost = 1;
        break;
      end
      if (now_ns() - t0 > 400 * RING_PERIOD) begin
        fail($sformatf("packet hop %0d cmd %0d addr %02h did not return", hop, cmd, addr));
        lost = 1;
        break;
      end
      @(posedge ring_clk);
    end
    // packet checks
    if (!lost) begin
      rx = rx_packets.pop_front();
      t1 = rx_times.pop_front();
      cycles = int'((t1 - t0) / RING_PERIOD);
      ring_packets++;
      if (cycles > ring_max_cycles)
        ring_max_cycles = cycles;
      if (cycles > 150)
        fail($sformatf("packet hop %0d addr %02h returned after %0d ring cycles", hop, addr, cycles));
      status = rx[63:56];
      data = rx[55:24];
      if (rx[7:0] != 8'(hop - 5))
        fail($sformatf("packet sent with hop %0d returned with hop %0d", hop, rx[7:0]));
      if (rx[15:8] != 8'(cmd) || rx[23:16] != 8'(addr))
        fail($sformatf("packet cmd %0d addr %02h returned as cmd %0d addr %02h", cmd, addr, rx[15:8], rx[23:16]));
      if (hop >= 5 && (status != 0 || data != value))
        fail($sformatf("packet with hop %0d returned status %02h data %h, not as sent", hop, status, data));
      if (hop < 5 && status == 0)
        fail($sformatf("packet hop %0d addr %02h returned with status 0", hop, addr));
      if (hop < 5 && cmd != CMD_READ && data != value)
        fail($sformatf("packet hop %0d cmd %0d addr %02h returned data %h for %h", hop, cmd, addr, data, value));
      if (hop >= 5 && (ring_transit == 0 || cycles < ring_transit))
        ring_transit = cycles;

      // a stop answers NOCLK only after waiting 16 cycles for the domain, one cycle of slack
      if (hop < 5 && status == ST_NOCLK && ring_transit > 0 && cycles < ring_transit + 15)
        fail($sformatf("NOCLK from hop %0d addr %02h after %0d ring cycles, a packet through every stop takes %0d",
                       hop, addr, cycles, ring_transit));
    end
    ring_outstanding = 0;
    if (!held)
      ring_busy = 0;
  endtask

  // ring stops: 0 top, 1 + N channel N
  function automatic int hop_of(int stop);
    case (stop)
      0: return 0;
      1: return 1;
      2: return 2;
      3: return 4;
      default: return 3;
    endcase
  endfunction

  // stop names
  function automatic string stop_name(int stop);
    return stop == 0 ? "top" : $sformatf("ch%0d", stop - 1);
  endfunction

  // expected ring errors
  function automatic void note_status(int stop, int status);
    if (status == ST_REFUSED)
      ring_err[stop] |= 2'b01;
    if (status == ST_BADADDR)
      ring_err[stop] |= 2'b10;
  endfunction

  // model of register writes
  function automatic void apply_write(int stop, int addr, bit [31:0] value);
    quad_model m;
    if (addr == 'h20) begin
      ring_err[stop] &= ~value[1:0];
      return;
    end
    if (stop == 0)
      return;
    m = model[stop - 1];
    case (addr)
      'h01: m.cfg_len = value[8:0];
      'h02: begin
        m.cfg_interval = value[15:0];
        m.cfg_interval_known = 1;
        if (m.g.vec.size() > 0)
          m.defer_known = 0;
      end
      'h03: m.cfg_en = value[0];
      'h04: m.err &= ~value[3:0];
      default: ;
    endcase
  endfunction

  // register access
  task automatic reg_read(input int stop, input int addr, output int status, output bit [31:0] data);
    bit lost;
    ring_access(hop_of(stop), CMD_READ, addr, 32'h0, status, data, lost);
    if (lost)
      fail($sformatf("read of %s %02h was lost", stop_name(stop), addr));
    note_status(stop, status);
    if (status == ST_NOCLK && data != 0)
      fail($sformatf("read of %s %02h returned NOCLK with data %h", stop_name(stop), addr, data));
  endtask

  // register write and status
  task automatic reg_write(input int stop, input int addr, input bit [31:0] value, input int want);
    bit lost;
    int status;
    bit [31:0] data;

    // a shorter interval may act before the write returns
    if (stop > 0 && addr == 'h02 && value[15:0] >= 16 && value[15:0] < model[stop - 1].cfg_interval)
      model[stop - 1].cfg_interval = value[15:0];
    ring_access(hop_of(stop), CMD_WRITE, addr, value, status, data, lost);
    if (lost) begin
      fail($sformatf("write of %s %02h was lost", stop_name(stop), addr));
      return;
    end
    note_status(stop, status);
    if (want != 0 && status != want)
      fail($sformatf("write of %h to %s %02h returned status %0d, expected %0d", value, stop_name(stop), addr,
                     status, want));
    if (status == ST_OK)
      apply_write(stop, addr, value);
  endtask

  // predicted register contents, where quiet means no traffic and every word drained
  function automatic bit expected(int stop, int addr, bit quiet, output bit [31:0] value);
    quad_model m;
    int n;
    value = 0;
    if (stop == 0) begin
      case (addr)
        'h00: begin
          value = ID_TOP;
          return 1;
        end
        'h11: begin
          value = 32'(drained);
          return quiet;
        end
        'h20: begin
          value = 32'(ring_err[0]);
          return 1;
        end
        default: return quiet && addr >= 'h01 && addr <= 'h08;
      endcase
    end
    n = stop - 1;
    m = model[n];
    case (addr)
      'h00: begin
        value = ID_CHAN;
        return 1;
      end
      'h01: begin
        value = m.cfg_len;
        return 1;
      end
      'h02: begin
        value = m.cfg_interval;
        return m.cfg_interval_known;
      end
      'h03: begin
        value = 32'(m.cfg_en);
        return 1;
      end
      'h04: begin
        value = 32'(m.err);
        return quiet;
      end
      'h05: begin
        value = 32'(m.g.vec.size());
        return quiet;
      end
      'h06: return quiet;
      'h07: begin
        value = 32'(m.g.snaps.size());
        return quiet;
      end
      'h09: begin
        value = 32'(ldec[n].loss_vectors);
        return quiet;
      end
      'h10: begin
        value = 32'(sdec[n].words + ldec[n].words);
        return quiet;
      end
      'h20: begin
        value = 32'(ring_err[stop]);
        return 1;
      end
      default: return 0;
    endcase
  endfunction

  // last read data
  bit [31:0] last_read = '0;

  // read and compare
  task automatic check_read(input int stop, input int addr, input int want_status = ST_OK,
                            input bit quiet = 0);
    int status;
    bit [31:0] data;
    bit [31:0] value;
    bit known;
    longint stamp_before;
    longint snaps_before;
    int resets_before;

    // counts before the read
    if (stop > 0) begin
      stamp_before = model[stop - 1].g.vec.size();
      snaps_before = model[stop - 1].g.snaps.size();
      resets_before = model[stop - 1].resets;
    end
    reg_read(stop, addr, status, data);
    last_read = data;
    if (status != want_status) begin
      fail($sformatf("read of %s %02h returned status %0d, expected %0d", stop_name(stop), addr, status,
                     want_status));
      return;
    end
    if (status != ST_OK)
      return;

    // expected contents
    known = expected(stop, addr, quiet, value);
    if (stop == 0 && addr == 'h11 && known && data >= value && data <= value + drained_late)
      known = 0;
    if (known && data != value)
      fail($sformatf("%s register %02h reads %h, expected %h", stop_name(stop), addr, data, value));

    // top queue levels in range
    if (stop == 0 && addr >= 'h01 && addr <= 'h10) begin
      int limit;
      limit = ((addr - 1) % 8) < 4 ? 256 : 64;
      if (data > limit)
        fail($sformatf("top register %02h reads %0d, above the queue size %0d", addr, data, limit));
    end

    // STAMP_LO and SNAP_COUNT bounds
    if (stop > 0 && !quiet && model[stop - 1].resets == resets_before) begin
      if (addr == 'h05 && (data < stamp_before || data > model[stop - 1].g.vec.size()))
        fail($sformatf("%s STAMP_LO reads %0d, between %0d and %0d expected", stop_name(stop), data,
                       stamp_before, model[stop - 1].g.vec.size()));
      if (addr == 'h07 && (data < snaps_before || data > model[stop - 1].g.snaps.size()))
        fail($sformatf("%s SNAP_COUNT reads %0d, between %0d and %0d expected", stop_name(stop), data,
                       snaps_before, model[stop - 1].g.snaps.size()));
    end
  endtask

  // shortest ring transit
  task automatic measure_transit();
    int status;
    bit [31:0] data;
    bit lost;
    ring_access(5, CMD_READ, 'h00, 32'h0, status, data, lost);
  endtask

  // SNAP_DEFER against the model
  task automatic check_defer(input int n);
    int status;
    bit [31:0] data;
    quad_model m;
    m = model[n];
    reg_read(n + 1, 'h08, status, data);
    if (status != ST_OK)
      fail($sformatf("SNAP_DEFER of ch%0d returned status %0d", n, status));
    else if (m.defer_known && m.cfg_interval_known
             && (data < m.defer_sure || data > m.defer_sure + m.defer_maybe))
      fail($sformatf("ch%0d SNAP_DEFER reads %0d, the requests give %0d to %0d", n, data, m.defer_sure,
                     m.defer_sure + m.defer_maybe));
    $display("ch%0d: SNAP_DEFER %0d, %0d requests deferred for sure and %0d perhaps", n, data, m.defer_sure,
             m.defer_maybe);
  endtask

  // register list per stop
  function automatic int reg_count(int stop);
    return stop == 0 ? 19 : 12;
  endfunction

  // register address by index
  function automatic int reg_addr(int stop, int i);
    if (stop == 0)
      return i == 18 ? 'h20 : i;
    return i == 10 ? 'h10 : i == 11 ? 'h20 : i;
  endfunction

  // a reset changes at an instant on no clock edge, and ends on none
  task automatic delay_to_free_instant(input real min_ns, input real max_ns, input real hold_ns,
                                       input bit every_reset = 0);
    longint now_ps;
    longint target;
    longint hold;
    longint core_hold;
    now_ps = longint'(now_ns() * 1000.0);
    hold = longint'(hold_ns * 1000.0);
    core_hold = longint'(2 * core_period * 1000.0);
    target = now_ps + longint'(min_ns * 1000.0) + rand32() % (longint'((max_ns - min_ns) * 1000.0) + 1);
    if (target <= now_ps)
      target = now_ps + 1;
    while (on_edge(target) || on_edge(target + hold)
           || (every_reset && (on_edge(target + core_hold) || on_edge(target + 2500))))
      target++;
    #((target - now_ps) / 1000.0);
  endtask

  // minimum-length resets
  task automatic pulse_ech(input int n);
    ech_rst_n[n] = 0;
    #(2 * ECH_PERIOD);
    ech_rst_n[n] = 1;
  endtask

  // core reset pulse
  task automatic pulse_core();
    core_rst_n = 0;
    #(2 * core_period);
    core_rst_n = 1;
  endtask

  // the ring takes a lone sop on its last edge in reset and a packet on its first edge out of it
  bit [31:0] probe_read = '0;

  // ring probe after reset
  task automatic ring_probe(input int stop, input int addr);
    int status;
    bit [31:0] data;
    bit lost;
    bit [31:0] value;
    if (ring_busy) begin
      fail("ring master still busy when the ring reset ends");
      return;
    end
    ring_busy = 1;
    tx_queue.push_back({2'b11, 8'h00});
    ring_access(hop_of(stop), CMD_READ, addr, 32'h0, status, data, lost, 1);
    ring_busy = 0;
    probe_read = data;
    if (lost)
      fail($sformatf("packet sent in the first cycle after the ring reset to %s %02h was lost", stop_name(stop),
                     addr));
    else begin
      note_status(stop, status);
      if (status != ST_OK)
        fail($sformatf("packet sent in the first cycle after the ring reset returned status %0d", status));
      else if (expected(stop, addr, 0, value) && data != value)
        fail($sformatf("packet sent in the first cycle after the ring reset read %h, expected %h", data, value));
    end
  endtask

  // ring reset pulse
  task automatic pulse_ring(input bit probe, input int stop = 1, input int addr = 'h01);
    ring_rst_n = 0;
    #(2 * RING_PERIOD);
    ring_rst_n = 1;
    if (probe)
      ring_probe(stop, addr);
  endtask

  // traffic settings
  function automatic void set_full_rate(int n);
    drv[n].run = 1;
    drv[n].beat_idle_pct = 0;
    drv[n].change_pct = 100;
    drv[n].chain_idle_pct = 0;
    drv[n].shift_delay = 0;
    drv[n].chain_always = 1;
  endfunction

  // moderate traffic
  function automatic void set_moderate(int n);
    drv[n].run = 1;
    drv[n].beat_idle_pct = rand_range(0, 25);
    drv[n].change_pct = rand_range(20, 90);
    drv[n].chain_idle_pct = rand_range(0, 20);
    drv[n].shift_delay = rand_range(0, 6);
    drv[n].chain_always = 0;
  endfunction

  // drivers at a clean point
  function automatic bit all_clean();
    for (int n = 0; n < 4; n++)
      if (ech_run[n] && !model[n].in_reset() && !drv[n].clean())
        return 0;
    return 1;
  endfunction

  // stop the drivers
  task automatic stop_traffic();
    real start;
    start = $realtime;
    for (int n = 0; n < 4; n++)
      drv[n].run = 0;
    while (!all_clean()) begin
      @(posedge core_clk);
      if (now_ns() - start > 3000.0) begin
        fail("quadrant drivers did not reach a clean stop");
        return;
      end
    end
  endtask

  // stop and drain
  task automatic quiesce();
    real start;
    real last_beat;
    stop_traffic();
    ready_pct = 100;
    start = $realtime;
    forever begin
      repeat (50)
        @(posedge core_clk);
      last_beat = 0;
      for (int n = 0; n < 4; n++)
        if (model[n].last_beat_ns > last_beat)
          last_beat = model[n].last_beat_ns;
      if (now_ns() - last_beat > 100.0 && now_ns() - last_word_ns > 200.0)
        break;
      if (now_ns() - start > 20000.0) begin
        fail("drain port did not go quiet");
        break;
      end
    end
  endtask

  // per-channel summary
  function automatic void channel_summary(int n);
    chan_gen g;
    g = model[n].g;
    $display("ch%0d: %0d resets, %0d vectors, %0d logged, %0d lost in %0d loss records, %0d replayed, %0d log records (%0d closed early), %0d snapshots (%0d aborted), %0d words",
             n, model[n].resets - 1, g.vec.size(), ldec[n].vectors, ldec[n].loss_vectors, ldec[n].losses, ldec[n].replayed,
             ldec[n].records, ldec[n].short_closes, sdec[n].done, sdec[n].aborted,
             sdec[n].words + ldec[n].words);
  endfunction

  // every vector logged or reported lost, every snapshot out, every record whole
  function automatic void final_checks();
    for (int n = 0; n < 4; n++) begin
      chan_gen g;
      g = model[n].g;
      if (!ldec[n].idle())
        fail($sformatf("ch%0d log stream ends inside a record", n));
      if (ldec[n].next_stamp != g.vec.size())
        fail($sformatf("ch%0d log stream accounts for stamps below %0d, %0d vectors were taken", n,
                       ldec[n].next_stamp, g.vec.size()));
      if (!sdec[n].idle())
        fail($sformatf("ch%0d snapshot stream ends inside a record", n));
      if (sdec[n].done != g.snaps.size())
        fail($sformatf("ch%0d delivered %0d snapshots, %0d beat_snap were accepted", n, sdec[n].done,
                       g.snaps.size()));
      model[n].check_due();
      channel_summary(n);
    end
    $display("ring: %0d packets, longest return %0d ring cycles", ring_packets, ring_max_cycles);
  endfunction

  // pass or fail line
  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // mixed traffic
  task automatic start_mixed_traffic(input bit probe, input bit junk);
    for (int n = 0; n < 4; n++) begin
      if (rand_range(0, 2) == 0)
        set_full_rate(n);
      else
        set_moderate(n);
      drv[n].probe = probe;
      drv[n].junk = junk;
    end
  endtask

  // workload: full rate, then a backlog that drains at the port's rate
  longint phase_end [4] = '{default: 0};
  int snap_defer [4] = '{default: 0};
  bit [31:0] drop_read [4] = '{default: 0};
  longint drop_low [4] = '{default: 0};
  longint drop_high [4] = '{default: 0};

  task automatic run_workload();
    real full_ns;
    longint lost_vectors;
    longint lost_snaps;
    longint backlog;
    int status;
    bit [31:0] data;
    // full rate phase
    if (!$value$plusargs("full_ns=%f", full_ns))
      full_ns = 2500.0;
    for (int n = 0; n < 4; n++)
      set_full_rate(n);
    #(full_ns);

    // loss counters under traffic
    for (int n = 0; n < 4; n++) begin
      drop_low[n] = model[n].g.vec.size();
      reg_read(n + 1, 'h09, status, data);
      drop_high[n] = model[n].g.vec.size();
      if (status != ST_OK)
        fail($sformatf("VEC_DROP of ch%0d returned status %0d", n, status));
      drop_read[n] = data;
      reg_read(n + 1, 'h08, status, data);
      if (status != ST_OK)
        fail($sformatf("SNAP_DEFER of ch%0d returned status %0d", n, status));
      snap_defer[n] = data;
    end
    for (int n = 0; n < 4; n++)
      phase_end[n] = model[n].g.vec.size();
    $display("full rate phase ends at %0.1f ns", $realtime);

    // backlog with the fabric stopped
    ready_pct = 0;
    #3200.0;
    stop_traffic();
    #300.0;
    backlog = words_total;
    meas_arm = 1;
    ready_pct = 100;
    while (!meas_done)
      @(posedge core_clk);
    quiesce();
    backlog = words_total - backlog;
    final_checks();

    // run figures
    lost_vectors = 0;
    lost_snaps = 0;
    for (int n = 0; n < 4; n++) begin
      chan_gen g;
      longint last;
      longint lost;
      longint widest;
      int taken;
      int interval;
      g = model[n].g;
      interval = model[n].cfg_interval;

      // VEC_DROP against loss records
      lost = ldec[n].lost_below(phase_end[n]);
      lost_vectors += lost;
      if (drop_read[n] < ldec[n].lost_below(drop_low[n] > 2 ? drop_low[n] - 2 : 0)
          || drop_read[n] > ldec[n].lost_below(drop_high[n]))
        fail($sformatf("ch%0d VEC_DROP read %0d, loss records give %0d to %0d", n, drop_read[n],
                       ldec[n].lost_below(drop_low[n] - 2), ldec[n].lost_below(drop_high[n])));
      // snapshot spacing
      last = 0;
      taken = 0;
      widest = 0;
      foreach (g.snaps[k])
        if (g.snaps[k].stamp < phase_end[n]) begin
          lost_snaps += (g.snaps[k].stamp - last) / interval - 1 > 0 ? (g.snaps[k].stamp - last) / interval - 1 : 0;
          if (g.snaps[k].stamp - last > widest)
            widest = g.snaps[k].stamp - last;
          last = g.snaps[k].stamp;
          taken++;
        end
      $display("ch%0d full rate: %0d vectors, %0d snapshots at most %0d vectors apart, %0d vectors lost, VEC_DROP %0d, SNAP_DEFER %0d",
               n, phase_end[n], taken, widest, lost, drop_read[n], snap_defer[n]);
    end
    // drain figures
    $display("drain: %0d words in the backlog, %0d in the first %0d cycles, %0d after them", backlog,
             meas_words, MEAS_CYCLES, meas_after);
    if (meas_after < 16)
      fail($sformatf("the store ran empty within the throughput window (%0d words after it)", meas_after));

    // defer counters and figures
    check_defer(0);
    check_defer(3);
    $display("FIGURE full_rate_lost %0d", lost_vectors + lost_snaps);
    $display("FIGURE drain_words_per_cycle %0.4f", real'(meas_words) / MEAS_CYCLES);
  endtask

  // drain stalls, random and long
  task automatic run_stalls();
    real stop_at;
    // traffic and sizes
    for (int n = 0; n < 2; n++)
      set_moderate(n);
    set_full_rate(0);
    drv[1].junk = 1;
    reg_write(3, 'h01, 128, ST_OK);
    reg_write(4, 'h01, 192, ST_OK);
    reg_write(4, 'h02, 24, ST_OK);
    set_moderate(2);
    set_moderate(3);
    drv[3].junk = 1;
    stop_at = now_ns() + 6000.0;
    // random ready phases
    while (now_ns() < stop_at) begin
      case (rand_range(0, 4))
        0: begin
          ready_pct = 50;
          repeat (rand_range(200, 800)) @(posedge core_clk);
        end
        1: begin
          ready_pct = 0;
          repeat (rand_range(800, 3000)) @(posedge core_clk);
        end
        2: begin
          ready_pct = 100;
          repeat (rand_range(100, 600)) @(posedge core_clk);
        end
        3: begin
          ready_pct = 90;
          repeat (rand_range(200, 600)) @(posedge core_clk);
        end
        default: begin
          ready_pct = 10;
          repeat (rand_range(200, 1000)) @(posedge core_clk);
        end
      endcase
    end
    quiesce();
    final_checks();
    // loss and defer counters
    for (int n = 0; n < 4; n++) begin
      check_read(n + 1, 'h09, ST_OK, 1);
      check_defer(n);
    end
    check_read(0, 'h11, ST_OK, 1);
  endtask

  // each quadrant reset alone, then across a register handshake
  task automatic run_reset_chan();
    int status;
    bit [31:0] data;
    bit lost;
    int steps;

    // transit time and traffic
    measure_transit();
    start_mixed_traffic(1, 1);
    // each channel in turn
    for (int n = 0; n < 4; n++) begin
      reg_write(n + 1, 'h02, 24, ST_OK);
      ready_pct = rand_range(0, 1) == 1 ? 100 : 85;
      delay_to_free_instant(200.0, 600.0, 2 * ECH_PERIOD);
      ready_pct = 100;
      pulse_ech(n);
      #400.0;
      reg_read(n + 1, 'h04, status, data);
      if (status != ST_OK || data != 0)
        fail($sformatf("ch%0d ERR reads %h with status %0d after a reset with traffic at its edges", n, data,
                       status));
      check_read(n + 1, 'h02);
    end

    // reset ch0 at each point of a write to its SNAP_INTERVAL
    if (!$value$plusargs("steps=%d", steps))
      steps = 6;
    model[0].cfg_interval = 16;
    model[0].cfg_interval_known = 0;
    for (int j = 0; j < steps; j++) begin
      int k;
      real sub;
      bit [31:0] value;
      k = 14 + j;
      sub = 0.5 + (rand32() % 85) / 10.0;
      value = 17 + j % 5;
      fork
        begin
          @(ring_sop_sent);
          repeat (k) @(posedge ring_clk);
          delay_to_free_instant(sub, sub, 2 * ECH_PERIOD);
          pulse_ech(0);
        end
        begin
          ring_access(hop_of(1), CMD_WRITE, 'h02, value, status, data, lost);
        end
      join

      // write outcome and readback
      if (lost)
        fail("write to ch0 SNAP_INTERVAL was lost across a quadrant reset");
      else if (status != ST_OK && status != ST_NOCLK)
        fail($sformatf("write to ch0 SNAP_INTERVAL across a quadrant reset returned status %0d", status));
      reg_read(1, 'h02, status, data);
      if (status != ST_OK || (data != 16 && data != value))
        fail($sformatf("ch0 SNAP_INTERVAL reads %0d with status %0d after a reset %0d ring cycles into its write of %0d",
                       data, status, k, value));
    end
    quiesce();
    final_checks();
  endtask

  // core reset alone, long, and across a core register read
  task automatic run_reset_core();
    int status;
    bit [31:0] data;
    bit lost;
    int steps;

    // transit time and traffic
    measure_transit();
    start_mixed_traffic(1, 1);
    // short resets under traffic
    for (int i = 0; i < 4; i++) begin
      delay_to_free_instant(200.0, 600.0, 2 * core_period);
      ready_pct = 100;
      pulse_core();
      #400.0;
      reg_read(i + 1, 'h04, status, data);
      if (status != ST_OK || data != 0)
        fail($sformatf("ch%0d ERR reads %h with status %0d after a core reset with traffic at its edges", i,
                       data, status));
    end

    // a long reset, with the ring still answering
    delay_to_free_instant(100.0, 200.0, 0.0);
    core_rst_n = 0;
    check_read(0, 'h11, ST_NOCLK);
    for (int stop = 1; stop < 5; stop++) begin
      check_read(stop, 'h10, ST_NOCLK);
      check_read(stop, 'h05, ST_NOCLK);
    end
    check_read(4, 'h20, ST_OK);
    delay_to_free_instant(1.0, 3.0, 0.0);
    core_rst_n = 1;
    #500.0;

    // reset at each point of a DRAIN_WORDS read
    if (!$value$plusargs("steps=%d", steps))
      steps = 6;
    for (int j = 0; j < steps; j++) begin
      int k;
      real sub;
      k = 4 + j * 3;
      sub = 0.5 + (rand32() % 85) / 10.0;
      fork
        begin
          @(ring_sop_sent);
          repeat (k) @(posedge ring_clk);
          delay_to_free_instant(sub, sub, 2 * core_period);
          pulse_core();
        end
        begin
          ring_access(hop_of(0), CMD_READ, 'h11, 32'h0, status, data, lost);
        end
      join

      // read outcome
      if (lost || (status != ST_OK && status != ST_NOCLK))
        fail($sformatf("DRAIN_WORDS read across a core reset returned status %0d (lost %0d)", status, lost));
      if (status == ST_NOCLK && data != 0)
        fail($sformatf("DRAIN_WORDS read across a core reset returned NOCLK with data %h", data));
    end
    quiesce();
    final_checks();
    check_read(0, 'h11, ST_OK, 1);
  endtask

  // ring reset alone, across a register write at each point of its path
  task automatic run_reset_ring();
    int status;
    bit [31:0] data;
    bit lost;
    int steps;
    bit [31:0] current;
    // traffic and a bad address
    for (int n = 0; n < 3; n++)
      set_moderate(n);
    reg_write(4, 'h01, 192, ST_OK);
    set_full_rate(3);
    check_read(2, 'h30, ST_BADADDR);
    // ring resets with a probe
    for (int i = 0; i < 3; i++) begin
      delay_to_free_instant(200.0, 600.0, 2 * RING_PERIOD);
      pulse_ring(1, 1 + i, 'h01);
      check_read(2, 'h20, ST_OK);
    end

    // reset across a SNAP_INTERVAL write
    if (!$value$plusargs("steps=%d", steps))
      steps = 6;
    current = 16;
    model[0].cfg_interval_known = 0;
    for (int j = 0; j < steps; j++) begin
      int k;
      real sub;
      bit [31:0] value;
      bit [31:0] prior;
      k = j * 10;
      sub = 0.5 + (rand32() % 85) / 10.0;
      value = 16 + j % 4;
      prior = current;
      fork
        begin
          @(ring_sop_sent);
          repeat (k) @(posedge ring_clk);
          delay_to_free_instant(sub, sub, 2 * RING_PERIOD);
          pulse_ring(1, 1, 'h02);
        end
        begin
          ring_access(hop_of(1), CMD_WRITE, 'h02, value, status, data, lost);
        end
      join

      // write outcome and probe
      if (!lost && status != ST_OK)
        fail($sformatf("write of ch0 SNAP_INTERVAL returned status %0d", status));
      if (probe_read != prior && probe_read != value)
        fail($sformatf("ch0 SNAP_INTERVAL reads %0d after a ring reset %0d cycles into a write of %0d over %0d",
                       probe_read, k, value, prior));
      current = probe_read;
    end
    check_read(4, 'h01, ST_OK);
    check_read(2, 'h20, ST_OK);
    quiesce();
    final_checks();
  endtask

  // every reset at once
  task automatic run_reset_all();
    int status;
    bit [31:0] data;
    bit lost;

    // traffic with probes
    start_mixed_traffic(1, 1);
    for (int i = 0; i < 4; i++) begin
      bit together;
      together = i == 3;
      delay_to_free_instant(200.0, 600.0, 2 * RING_PERIOD, 1);
      ready_pct = 100;

      // every reset asserted
      core_rst_n = 0;
      ring_rst_n = 0;
      for (int n = 0; n < 4; n++)
        ech_rst_n[n] = 0;
      // release each domain
      fork
        begin
          #(together ? 2 * RING_PERIOD : 2 * core_period);
          core_rst_n = 1;
        end
        begin
          #(together ? 2 * RING_PERIOD : 2 * ECH_PERIOD);
          for (int n = 0; n < 4; n++)
            ech_rst_n[n] = 1;
        end
        begin
          #(2 * RING_PERIOD);
          ring_rst_n = 1;
          ring_probe(i + 1, 'h00);
        end
      join
      #400.0;
      reg_read(i + 1, 'h04, status, data);
      if (status != ST_OK || data != 0)
        fail($sformatf("ch%0d ERR reads %h with status %0d after all resets", i, data, status));
    end
    quiesce();
    final_checks();
    check_read(0, 'h11, ST_OK, 1);
    check_read(1, 'h05, ST_OK, 1);
    check_read(4, 'h10, ST_OK, 1);
  endtask

  // a stopped quadrant clock, and a core reset while it is stopped
  task automatic run_clock_stop();
    int c;

    // one quadrant clock stopped
    if (!$value$plusargs("chan=%d", c))
      c = 2;
    measure_transit();
    start_mixed_traffic(1, 0);
    #1000.0;
    delay_to_free_instant(0.0, 10.0, 0.0);
    ech_run[c] = 0;
    #100.0;
    // registers of every stop
    for (int stop = 0; stop < 5; stop++) begin
      if (stop == c + 1) begin
        for (int i = 0; i < 12; i++) begin
          int addr;
          addr = reg_addr(stop, i);
          check_read(stop, addr, addr >= 'h01 && addr <= 'h09 ? ST_NOCLK : ST_OK);
        end
      end else
        check_read(stop, stop == 0 ? 'h11 : 'h05, ST_OK);
    end

    // core reset with the clock still stopped
    delay_to_free_instant(0.0, 10.0, 2 * core_period);
    pulse_core();
    #600.0;
    check_read(c + 1, 'h05, ST_NOCLK);
    check_read(c + 1, 'h00, ST_OK);
    #200.0;

    // clock running again
    ech_run[c] = 1;
    #1500.0;
    quiesce();
    final_checks();
    check_read(c + 1, 'h05, ST_OK, 1);
    check_read(c + 1, 'h10, ST_OK, 1);
  endtask

  // refused writes, bad addresses, hop counts past the ring, registers of every stop
  task automatic run_ring();
    int status;
    bit [31:0] data;
    bit lost;
    bit [31:0] high [8];

    // refused writes
    reg_write(1, 'h01, 100, ST_REFUSED);
    reg_write(4, 'h02, 15, ST_REFUSED);
    reg_write(2, 'h01, 320, ST_REFUSED);
    reg_write(2, 'h01, 128, ST_OK);
    reg_write(3, 'h02, 20, ST_OK);

    // bad addresses and commands
    check_read(0, 'h12, ST_BADADDR);
    check_read(2, 'h11, ST_BADADDR);
    check_read(3, 'h0A, ST_BADADDR);
    reg_write(4, 'h21, 32'h1, ST_BADADDR);
    ring_access(hop_of(1), 3, 'h01, 32'h40, status, data, lost);
    note_status(1, status);
    if (status != ST_BADADDR)
      fail($sformatf("command 3 at ch0 returned status %0d", status));
    ring_access(hop_of(0), CMD_WRITE, 'h00, 32'h0, status, data, lost);
    note_status(0, status);
    if (status != ST_REFUSED && status != ST_BADADDR)
      fail($sformatf("write to the top ID returned status %0d", status));
    ring_access(hop_of(2), CMD_WRITE, 'h05, 32'h55, status, data, lost);
    note_status(2, status);
    if (status != ST_REFUSED && status != ST_BADADDR)
      fail($sformatf("write to ch1 STAMP_LO returned status %0d", status));

    // hop counts that pass every stop, then flits that every stop must drop
    ring_access(5, CMD_WRITE, 'h01, 32'd64, status, data, lost);
    ring_access(255, CMD_WRITE, 'h02, 32'd99, status, data, lost);
    ring_access(hop_of(2), CMD_READ, 'h01, 32'h0, status, data, lost, 0, 1);
    if (lost || status != ST_OK || data != model[1].cfg_len)
      fail($sformatf("read among stray flits returned status %0d data %0d", status, data));

    // traffic at the sizes just set, with no snapshots on ch3
    reg_write(4, 'h03, 32'h0, ST_OK);
    for (int n = 0; n < 4; n++)
      set_moderate(n);
    ready_pct = 70;
    #1500.0;
    quiesce();
    final_checks();

    // register readback
    for (int i = 0; i < reg_count(0); i++) begin
      check_read(0, reg_addr(0, i), ST_OK, 1);
      if (i >= 9 && i <= 16)
        high[i - 9] = last_read;
    end
    check_read(2, 'h06, ST_OK, 1);
    check_read(1, 'h01, ST_OK, 1);
    check_read(1, 'h20, ST_OK, 1);
    check_read(3, 'h01, ST_OK, 1);
    check_read(3, 'h02, ST_OK, 1);
    check_read(4, 'h01, ST_OK, 1);
    check_read(4, 'h02, ST_OK, 1);
    check_read(4, 'h03, ST_OK, 1);
    check_read(4, 'h20, ST_OK, 1);
    check_read(2, 'h20, ST_OK, 1);
    check_read(3, 'h20, ST_OK, 1);
    // SNAP_EN clear on ch3
    if (model[3].g.snaps.size() != 0 || model[3].requests != 0)
      fail($sformatf("ch3 took %0d snapshots with SNAP_EN clear", model[3].g.snaps.size()));
    // high-water marks
    for (int n = 0; n < 4; n++) begin
      if (sdec[n].words > 0 && high[n] == 0)
        fail($sformatf("SNAPQ_HIGH_%0d reads 0 after %0d snapshot words", n, sdec[n].words));
      if (ldec[n].words > 0 && high[n + 4] == 0)
        fail($sformatf("LOGQ_HIGH_%0d reads 0 after %0d log words", n, ldec[n].words));
    end
    // high-water clear
    reg_write(0, 'h09, 32'h0, ST_OK);
    reg_write(0, 'h0E, 32'hFFFF_FFFF, ST_OK);
    reg_read(0, 'h09, status, data);
    if (data != 0)
      fail($sformatf("SNAPQ_HIGH_0 reads %0d after a write with the queue empty", data));
    reg_read(0, 'h0E, status, data);
    if (data != 0)
      fail($sformatf("LOGQ_HIGH_1 reads %0d after a write with the queue empty", data));
    // ring error clear
    reg_write(0, 'h20, 32'h3, ST_OK);
    reg_write(2, 'h20, 32'h1, ST_OK);
    check_read(0, 'h20);
    check_read(2, 'h20);
  endtask

  // misplaced chain_first, framing faults, unrequested snapshots and FLUSH
  task automatic run_framing();
    int taken;
    // fault schedule
    for (int n = 0; n < 4; n++) begin
      set_moderate(n);
      drv[n].beat_idle_pct = 0;
    end
    drv[0].mid_first_at = 100;
    drv[1].mid_first_at = 70;
    drv[1].mid_first_again = 30;
    drv[2].drop_beat_first = 1;
    drv[3].cut_vector_at = 7;
    #700.0;
    drv[2].stray_chain_first = 1;
    drv[3].stray_snap = 1;
    #800.0;
    drv[0].snap_no_first = 1;
    drv[0].mid_first_at = 255;
    drv[3].mid_first_at = 1;
    // three FLUSH writes
    for (int i = 0; i < 3; i++) begin
      model[1].g.flush_credit++;
      reg_write(2, 'h03, 32'h3, ST_OK);
      #300.0;
    end

    // further faults
    drv[2].cut_vector_at = 15;
    drv[1].drop_beat_first = 1;
    drv[2].mid_first_at = 64;
    drv[3].mid_first_at = 191;
    #600.0;

    // ch2 takes a new SNAP_LEN while its request waits, ch3 while its snapshot shifts
    drv[2].no_answer = 1;
    while (!model[2].req_pending)
      @(posedge core_clk);
    reg_write(3, 'h01, 64, ST_OK);
    drv[2].no_answer = 0;
    reg_write(4, 'h02, 64, ST_OK);
    drv[3].chain_idle_pct = 60;
    taken = model[3].g.snaps.size();
    while (model[3].g.snaps.size() == taken)
      @(posedge core_clk);
    reg_write(4, 'h01, 128, ST_OK);
    if (model[3].g.snaps[$].len != 256 || model[3].shift_state != 2)
      fail("ch3 snapshot was not still shifting when its SNAP_LEN write returned");
    drv[3].chain_idle_pct = 10;
    reg_write(4, 'h02, 16, ST_OK);
    #1200.0;
    quiesce();
    final_checks();
    // abort and flush counts
    if (sdec[0].aborted < 2 || sdec[1].aborted < 1 || sdec[3].aborted < 1)
      fail($sformatf("aborted snapshots %0d %0d %0d %0d, the faults were not all sent", sdec[0].aborted,
                     sdec[1].aborted, sdec[2].aborted, sdec[3].aborted));
    for (int n = 2; n < 4; n++)
      if (model[n].g.snaps.size() < 2 || model[n].g.snaps[$].len != model[n].cfg_len)
        fail($sformatf("ch%0d took no snapshot at the new SNAP_LEN %0d", n, model[n].cfg_len));
    if (model[1].g.flush_seen == 0)
      fail("no log record closed on the three FLUSH writes to ch1");
    $display("ch1: %0d of 3 FLUSH writes closed a record", model[1].g.flush_seen);

    // register readback
    for (int n = 0; n < 4; n++)
      check_read(n + 1, 'h04, ST_OK, 1);
    check_read(2, 'h03, ST_OK, 1);
    reg_write(1, 'h04, 32'hF, ST_OK);
    check_read(1, 'h04, ST_OK, 1);
    check_read(2, 'h07, ST_OK, 1);
  endtask

  // many epochs queued behind a stalled drain
  task automatic run_epochs();
    int jumps;
    // short snapshots
    for (int n = 0; n < 4; n++)
      reg_write(n + 1, 'h01, 64, ST_OK);

    // full rate, drain stalled
    ready_pct = 0;
    for (int n = 0; n < 4; n++)
      set_full_rate(n);
    #10000.0;
    ready_pct = 100;
    #2000.0;
    quiesce();
    final_checks();
    // epoch figures
    for (int n = 0; n < 4; n++) begin
      int top_epoch;
      top_epoch = model[n].g.snaps.size();
      $display("ch%0d: %0d epochs, %0d vectors lost, largest epoch step between log words %0d", n, top_epoch,
               ldec[n].loss_vectors, ldec[n].max_jump);
      if (ldec[n].max_jump < 8 || ldec[n].loss_vectors == 0)
        fail($sformatf("ch%0d log epochs stepped by at most %0d with %0d vectors lost, too little to stress the ordering rule",
                       n, ldec[n].max_jump, ldec[n].loss_vectors));
      check_read(n + 1, 'h09, ST_OK, 1);
      check_defer(n);
    end
  endtask

  // idle end, where the log closes 64 ech cycles after the last beat and every record drains
  task automatic run_idle_end();
    int count [4];
    int closes;
    int kept;

    // moderate traffic
    for (int n = 0; n < 4; n++) begin
      set_moderate(n);
      drv[n].beat_idle_pct = n == 0 ? 0 : 5;
    end

    // gaps of up to 62 cycles keep a record open, gaps of 65 or more close it
    for (int i = 0; i < 8; i++) begin
      #(rand_range(300, 600) * 1.0);
      for (int n = 0; n < 4; n++)
        case ((i + n) % 4)
          0: drv[n].gap_next = 40;
          1: drv[n].gap_next = 61;
          2: drv[n].gap_next = 66;
          default: drv[n].gap_next = 100;
        endcase
    end
    quiesce();

    // a short last record on every channel, with no snapshot behind it
    for (int n = 0; n < 4; n++) begin
      count[n] = rand_range(1, 7);
      drv[n].no_answer = 1;
      drv[n].budget = count[n];
      drv[n].run = 1;
    end
    for (int n = 0; n < 4; n++)
      while (drv[n].budget > 0 || !drv[n].clean())
        @(posedge core_clk);
    quiesce();
    final_checks();
    // idle close counts
    closes = 0;
    kept = 0;
    for (int n = 0; n < 4; n++) begin
      $display("ch%0d: %0d records closed on idle time, %0d vectors kept their record across 40 to 62 idle cycles", n,
               ldec[n].idle_closes, ldec[n].idle_kept);
      closes += ldec[n].idle_closes;
      kept += ldec[n].idle_kept;
    end
    if (closes == 0 || kept == 0)
      fail("no idle gap kept a record open, or none closed one");
    // last record timing
    for (int n = 0; n < 4; n++) begin
      real delay;
      delay = ldec[n].last_word_ns - model[n].last_beat_ns;
      $display("ch%0d: last record of %0d vectors, its last word %0.1f ns (%0.1f ech cycles) after the last beat", n,
               ldec[n].prev_vectors, delay, delay / ech_period(n));
      if (ldec[n].prev_vectors != count[n])
        fail($sformatf("ch%0d last record holds %0d vectors, %0d were sent after the log went idle", n,
                       ldec[n].prev_vectors, count[n]));
      if (delay < 64 * ech_period(n) + 10.0)
        fail($sformatf("ch%0d last log word left %0.1f ns after the last beat, before 64 idle cycles and the path to the port",
                       n, delay));
      if (delay > 64 * ech_period(n) + 40.0)
        fail($sformatf("ch%0d last log word left %0.1f ns after the last beat", n, delay));
    end
  endtask

  // crc self-test
  function automatic void crc_self_test();
    bit [31:0] crc;
    string text;
    text = "123456789";
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc_byte(crc, text[i]);
    if (~crc != 32'hCBF4_3926)
      fail($sformatf("bench CRC-32 of \"123456789\" is %h", ~crc));
  endfunction

  real watchdog_ns = 0.0;

  initial begin
    // run options
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 17) ^ 64'(seed);
    // models, drivers and decoders
    for (int n = 0; n < 4; n++) begin
      model[n] = new(n);
      drv[n] = new(n, rng ^ 64'(n * 7919 + seed));
      sdec[n] = new(model[n].g);
      ldec[n] = new(model[n].g, sdec[n]);
      sdec_old[n] = sdec[n];
      ldec_old[n] = ldec[n];
    end
    crc_self_test();
    // watchdog per run
    case (test)
      "workload": watchdog_ns = 40000;
      "stalls": watchdog_ns = 40000;
      "epochs": watchdog_ns = 40000;
      default: watchdog_ns = 120000;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test, watchdog_ns));
        finish_run();
      end
    join_none

    // every domain out of reset
    #5.001;
    core_rst_n = 1;
    for (int n = 0; n < 4; n++)
      ech_rst_n[n] = 1;
    #20.0;
    ring_rst_n = 1;
    #20.0;
    armed = 1;

    // selected run
    case (test)
      "workload": run_workload();
      "stalls": run_stalls();
      "reset_chan": run_reset_chan();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_all": run_reset_all();
      "clock_stop": run_clock_stop();
      "ring": run_ring();
      "framing": run_framing();
      "epochs": run_epochs();
      "idle_end": run_idle_end();
      default: fail($sformatf("no run named %s", test));
    endcase
    $display("run %s seed %0d: %0.1f ns, %0d words drained", test, seed, $realtime, words_total);
    finish_run();
  end

endmodule

// verilator lint_on ZERODLY
// verilator lint_on WIDTHEXPAND
