`timescale 1ps/1ps
module tb_chan #(
  parameter int FIFO_DEPTH = 6
);

  `include "crc_ref.svh"

  // clocks and resets
  logic ech_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic ech_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // free-running clocks
  always #625 ech_clk = !ech_clk;
  always #500 core_clk = !core_clk;
  always #5000 ring_clk = !ring_clk;

  // partition ports
  logic [15:0]  q_chain = '0;
  logic         q_chain_vld = 1'b0;
  logic         q_chain_first = 1'b0;
  logic [15:0]  q_beat = '0;
  logic         q_beat_vld = 1'b0;
  logic         q_beat_first = 1'b0;
  logic         q_beat_snap = 1'b0;
  logic         q_snap_req;
  logic [127:0] c_data;
  logic [1:0]   c_kind;
  logic [1:0]   c_epoch;
  logic         c_eos;
  logic         c_vld;
  logic         c_rdy = 1'b1;
  logic [8:0]   c_snap_rptr;
  logic [6:0]   c_log_rptr;
  logic [7:0]   ring_i_dat = '0;
  logic         ring_i_vld = 1'b0;
  logic         ring_i_sop = 1'b0;
  logic [7:0]   ring_o_dat;
  logic         ring_o_vld;
  logic         ring_o_sop;
  logic [7:0]   scan_out;

  // partition under test
  cre_chan #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ech_clk       (ech_clk),
    .ech_rst_n     (ech_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .q_chain       (q_chain),
    .q_chain_vld   (q_chain_vld),
    .q_chain_first (q_chain_first),
    .q_beat        (q_beat),
    .q_beat_vld    (q_beat_vld),
    .q_beat_first  (q_beat_first),
    .q_beat_snap   (q_beat_snap),
    .q_snap_req    (q_snap_req),
    .c_data        (c_data),
    .c_kind        (c_kind),
    .c_epoch       (c_epoch),
    .c_eos         (c_eos),
    .c_vld         (c_vld),
    .c_rdy         (c_rdy),
    .c_snap_rptr   (c_snap_rptr),
    .c_log_rptr    (c_log_rptr),
    .ring_i_dat    (ring_i_dat),
    .ring_i_vld    (ring_i_vld),
    .ring_i_sop    (ring_i_sop),
    .ring_o_dat    (ring_o_dat),
    .ring_o_vld    (ring_o_vld),
    .ring_o_sop    (ring_o_sop),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // error count
  int errors = 0;
  string test_name;

  // error report
  task automatic fail(input string what);
    $display("  error at %0t: %s", $time, what);
    errors++;
  endtask

  // core side takes every word, and the read pointers follow one word per core cycle unless
  // the log queue is held
  logic [127:0] snap_word [0:4095];
  logic         snap_eos [0:4095];
  logic [1:0]   snap_epoch_of [0:4095];
  logic [127:0] log_word [0:4095];
  logic [1:0]   log_epoch_of [0:4095];
  int           snap_words = 0;
  int           log_words = 0;
  int           snap_read = 0;
  int           log_read = 0;
  int           eos_seen = 0;
  bit           log_hold = 1'b0;

  // gray read pointers
  function automatic logic [8:0] gray9(input int value);
    logic [8:0] binary;
    binary = 9'(value);
    return binary ^ (binary >> 1);
  endfunction

  assign c_snap_rptr = gray9(snap_read);
  assign c_log_rptr  = 7'(log_read) ^ (7'(log_read) >> 1);

  // capture and read back
  always @(posedge core_clk) begin
    if (c_vld) begin
      if (c_kind == 2'd1) begin
        snap_word[snap_words] = c_data;
        snap_eos[snap_words] = c_eos;
        snap_epoch_of[snap_words] = c_epoch;
        snap_words++;
        if (c_eos) eos_seen++;
        if (snap_words - snap_read > 256) fail("snapshot queue overrun");
      end else if (c_kind == 2'd2) begin
        if (c_eos) fail("eos on a log word");
        if (c_epoch != 2'(eos_seen) && c_epoch != 2'(eos_seen + 1)) fail("log word epoch out of order");
        log_word[log_words] = c_data;
        log_epoch_of[log_words] = c_epoch;
        log_words++;
        if (log_words - log_read > 64) fail("log queue overrun");
      end else begin
        fail("word of unknown kind");
      end
    end
    if (snap_read < snap_words) snap_read++;
    if (log_read < log_words && !log_hold) log_read++;
  end

  // +stall takes words only now and then
  bit stall = 1'b0;

  // stalled ready
  always @(negedge core_clk) begin
    if (stall) c_rdy = ($urandom % 8) == 0;
  end

  // ring master, hop count zero
  logic [7:0] ring_return [0:7];
  int         ring_returned = 0;

  // returned flits
  always @(posedge ring_clk) begin
    if (ring_o_vld) begin
      if (ring_o_sop) ring_returned = 0;
      ring_return[ring_returned % 8] = ring_o_dat;
      ring_returned++;
    end
  end

  // one packet and its return
  task automatic ring_access(input logic [7:0] command, input logic [7:0] address, input logic [31:0] value,
                             output logic [7:0] status, output logic [31:0] data);
    logic [7:0] flit [0:7];
    flit[0] = 8'd0;
    flit[1] = command;
    flit[2] = address;
    flit[3] = value[7:0];
    flit[4] = value[15:8];
    flit[5] = value[23:16];
    flit[6] = value[31:24];
    flit[7] = 8'd0;
    ring_returned = 0;
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_i_vld = 1'b1;
      ring_i_sop = i == 0;
      ring_i_dat = flit[i];
    end
    @(negedge ring_clk);
    ring_i_vld = 1'b0;
    ring_i_sop = 1'b0;
    // wait for the return
    for (int t = 0; t < 150 && ring_returned < 8; t++) @(posedge ring_clk);
    if (ring_returned != 8) fail("ring packet did not return");
    status = ring_return[7];
    data = {ring_return[6], ring_return[5], ring_return[4], ring_return[3]};
  endtask

  // register write and read
  task automatic ring_write(input logic [7:0] address, input logic [31:0] value, input logic [7:0] wanted);
    logic [7:0] status;
    logic [31:0] data;
    ring_access(8'h02, address, value, status, data);
    if (status != wanted) fail($sformatf("write of %h to %h: status %h, expected %h", value, address, status, wanted));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [7:0] status;
    ring_access(8'h01, address, 32'd0, status, data);
    if (status != 8'h01) fail($sformatf("read of %h: status %h", address, status));
  endtask

  // read and compare
  task automatic expect_register(input logic [7:0] address, input logic [31:0] wanted, input string name);
    logic [31:0] data;
    ring_read(address, data);
    if (data != wanted) fail($sformatf("%s reads %h, expected %h", name, data, wanted));
  endtask

  // quadrant side
  logic [255:0] vector_of [0:4095];
  bit           key_of [0:4095];
  int           vectors_sent = 0;
  int           change_percent = 30;
  int           snap_len_config = 256;
  int           snap_len_raised = 256;
  bit           answer_pending = 1'b0;
  bit           answered = 1'b0;
  int           answer_limit = 1 << 30;
  int           snapshots = 0;
  int           snapshot_stamp [0:63];
  int           snapshot_len [0:63];
  int           snapshot_abort_at [0:63];
  int           snapshot_restart_at [0:63];
  logic [63:0]  lane_of [0:63][0:3][0:15];
  int           abort_at = -1;
  int           restart_at = -1;
  int           chains_done = 0;
  logic [255:0] previous_vector = '0;

  // length at the request
  always @(posedge q_snap_req) snap_len_raised = snap_len_config;

  // one answer per request
  always @(negedge ech_clk) begin
    if (!q_snap_req) answered = 1'b0;
  end

  // one vector, spaced beats
  task automatic send_vector(input int spacing);
    logic [255:0] value;
    bit snap;
    value = previous_vector;
    for (int g = 0; g < 16; g++) begin
      if (($urandom % 100) < change_percent) value[16*g +: 16] = 16'($urandom);
    end
    for (int g = 0; g < 16; g++) begin
      @(negedge ech_clk);
      snap = 1'b0;
      if (g == 0 && q_snap_req && !answered && snapshots < answer_limit) begin
        snap = 1'b1;
        answered = 1'b1;
        snapshot_stamp[snapshots] = vectors_sent;
        snapshot_len[snapshots] = snap_len_raised;
        snapshot_abort_at[snapshots] = abort_at;
        snapshot_restart_at[snapshots] = restart_at;
        snapshots++;
      end
      q_beat_vld = 1'b1;
      q_beat_first = g == 0;
      q_beat_snap = snap;
      q_beat = value[16*g +: 16];
      if (snap) key_of[vectors_sent] = 1'b1;
      for (int i = 1; i < spacing; i++) begin
        @(negedge ech_clk);
        q_beat_vld = 1'b0;
        q_beat_first = 1'b0;
        q_beat_snap = 1'b0;
      end
    end
    @(negedge ech_clk);
    q_beat_vld = 1'b0;
    q_beat_first = 1'b0;
    q_beat_snap = 1'b0;
    vector_of[vectors_sent] = value;
    previous_vector = value;
    vectors_sent++;
  endtask

  // single beat
  task automatic send_beat(input logic first, input logic snap, input logic [15:0] value);
    @(negedge ech_clk);
    q_beat_vld = 1'b1;
    q_beat_first = first;
    q_beat_snap = snap;
    q_beat = value;
    @(negedge ech_clk);
    q_beat_vld = 1'b0;
    q_beat_first = 1'b0;
    q_beat_snap = 1'b0;
  endtask

  // idle ech cycles
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ech_clk);
  endtask

  // chain shifts
  int   discard_end = 0;
  int   ech_cycle = 0;
  int   own_shift = -1;

  // ech cycle count
  always @(posedge ech_clk) ech_cycle++;

  // chain shift per snapshot
  initial begin
    int n;
    n = 0;
    forever begin
      wait (snapshots > n);
      // a shift that the test drives itself
      if (n == own_shift) begin
        n++;
        chains_done = n;
        continue;
      end
      idle(3);
      begin
        int length;
        int position;
        logic [15:0] bits;
        length = snapshot_len[n];
        position = 0;
        while (position < length) begin
          @(negedge ech_clk);
          q_chain_vld = ($urandom % 8) != 0;
          q_chain_first = q_chain_vld && position == 0;
          bits = 16'($urandom);
          q_chain = bits;
          if (q_chain_vld) begin
            for (int l = 0; l < 16; l++) begin
              lane_of[n][position / 64][l][position % 64] = snapshot_abort_at[n] >= 0 && position >= snapshot_abort_at[n] ? 1'b0 : bits[l];
            end
            position++;
          end
          if (q_chain_vld && snapshot_abort_at[n] >= 0 && position == snapshot_abort_at[n]) begin
            break;
          end
        end
        // the restarted shift, with a further chain_first inside it
        if (snapshot_abort_at[n] >= 0) begin
          for (int p = position; p < length; p++) begin
            for (int l = 0; l < 16; l++) lane_of[n][p / 64][l][p % 64] = 1'b0;
          end
          position = 0;
          while (position < length) begin
            @(negedge ech_clk);
            q_chain_vld = 1'b1;
            q_chain_first = position == 0 || (snapshot_restart_at[n] >= 0 && position == snapshot_restart_at[n]);
            if (snapshot_restart_at[n] >= 0 && position == snapshot_restart_at[n]) begin
              snapshot_restart_at[n] = -1;
              position = 0;
            end
            q_chain = 16'($urandom);
            position++;
          end
          discard_end = ech_cycle + 4;
        end
        @(negedge ech_clk);
        q_chain_vld = 1'b0;
        q_chain_first = 1'b0;
      end
      n++;
      chains_done = n;
    end
  end

  // no request rises while a restarted shift is still being counted
  always @(posedge q_snap_req) begin
    if (ech_cycle < discard_end) fail("snap_req raised before the restarted shift was counted");
  end

  // record checks
  int log_counts [0:255];
  int log_records = 0;
  int loss_records = 0;
  int loss_shared = 0;
  int lost_vectors = 0;
  int snap_records = 0;
  int overruns = 0;

  // field accessors
  function automatic logic [15:0] snap_field(input int k);
    return snap_word[k / 8][16 * (k % 8) +: 16];
  endfunction

  function automatic logic [15:0] log_field(input int k);
    return log_word[k / 8][16 * (k % 8) +: 16];
  endfunction

  // snapshot stream check
  task automatic check_snapshots();
    int k;
    int eos_words;
    k = 0;
    eos_words = 0;
    for (int w = 0; w < snap_words; w++) eos_words += snap_eos[w];
    if (eos_words != snapshots) fail($sformatf("%0d eos words for %0d snapshots", eos_words, snapshots));
    for (int n = 0; n < snapshots && k < 8 * snap_words; n++) begin
      logic [39:0] stamp;
      int rows;
      int last;
      logic [31:0] crc;
      logic [15:0] word_top;
      bit overrun;
      if (snap_field(k) != 16'h0002) fail($sformatf("snapshot %0d: header %h", n, snap_field(k)));
      word_top = snap_field(k + 3);
      stamp = {word_top[7:0], snap_field(k + 2), snap_field(k + 1)};
      rows = word_top[15:8];
      if (stamp != 40'(snapshot_stamp[n])) fail($sformatf("snapshot %0d: stamp %0d, expected %0d", n, stamp, snapshot_stamp[n]));
      if (rows * 64 != snapshot_len[n]) fail($sformatf("snapshot %0d: length %0d rows, expected %0d bits", n, rows, snapshot_len[n]));
      // under +stall a record whose holding bank was overrun carries the
      // inverted crc, and its contents are not compared
      for (int i = 0; i < 4 + 64 * rows; i++) crc_buf[i] = snap_field(k + i);
      crc = crc_fields(0, 4 + 64 * rows);
      last = k + 4 + 64 * rows;
      overrun = stall && snapshot_abort_at[n] < 0 && {snap_field(last + 1), snap_field(last)} == ~crc;
      if (overrun) overruns++;
      for (int r = 0; r < rows && !overrun; r++) begin
        for (int l = 0; l < 16; l++) begin
          logic [63:0] lane;
          lane = {snap_field(k + 4 + 64 * r + 4 * l + 3), snap_field(k + 4 + 64 * r + 4 * l + 2),
                  snap_field(k + 4 + 64 * r + 4 * l + 1), snap_field(k + 4 + 64 * r + 4 * l)};
          if (lane !== lane_of[n][r][l]) fail($sformatf("snapshot %0d row %0d lane %0d: %h, expected %h", n, r, l, lane, lane_of[n][r][l]));
        end
      end
      if (snapshot_abort_at[n] >= 0 || overrun) crc = ~crc;
      if ({snap_field(last + 1), snap_field(last)} != crc) fail($sformatf("snapshot %0d: crc %h, expected %h", n, {snap_field(last + 1), snap_field(last)}, crc));
      for (int w = k / 8; w <= last / 8; w++) begin
        if (snap_eos[w] != (w == last / 8)) fail($sformatf("snapshot %0d: eos on word %0d is %b", n, w, snap_eos[w]));
        if (snap_epoch_of[w] != 2'(n + 1)) fail($sformatf("snapshot %0d: epoch %0d", n, snap_epoch_of[w]));
      end
      for (int i = last + 2; i % 8 != 0; i++) begin
        if (snap_field(i) != 16'h0000) fail($sformatf("snapshot %0d: pad field %h", n, snap_field(i)));
      end
      k = ((last + 2 + 7) / 8) * 8;
      snap_records++;
    end
    if (snap_records != snapshots || k != 8 * snap_words) fail($sformatf("%0d snapshot records in %0d words, %0d answered", snap_records, snap_words, snapshots));
  endtask

  // epoch at a stamp
  function automatic int epoch_of_stamp(input int stamp);
    int e;
    e = 0;
    for (int n = 0; n < snapshots; n++) begin
      if (snapshot_stamp[n] <= stamp) e++;
    end
    return e;
  endfunction

  // log stream check
  task automatic check_log();
    int k;
    int next_stamp;
    k = 0;
    next_stamp = 0;
    while (k < 8 * log_words) begin
      logic [15:0] kind;
      logic [39:0] stamp;
      int first;
      logic [15:0] word_top;
      logic [15:0] tag;
      kind = log_field(k);
      word_top = log_field(k + 3);
      stamp = {word_top[7:0], log_field(k + 2), log_field(k + 1)};
      first = k;
      if (kind[3:0] == 4'h0) begin
        // padding to word end
        for (int i = k; i % 8 != 0 || i == k; i++) begin
          if (log_field(i) != 16'h0000) fail($sformatf("log pad field %0d: %h", i, log_field(i)));
        end
        k = (k / 8 + 1) * 8;
      end else if (kind == 16'h0203) begin
        // loss record
        int count;
        count = {log_field(k + 5), log_field(k + 4)};
        if (stamp != 40'(next_stamp)) fail($sformatf("loss record from %0d, expected %0d", stamp, next_stamp));
        for (int i = 0; i < 6; i++) crc_buf[i] = log_field(k + i);
        if ({log_field(k + 7), log_field(k + 6)} != crc_fields(0, 6)) fail("loss record crc");
        next_stamp += count;
        lost_vectors += count;
        loss_records++;
        k += 8;
        if (k % 8 != 0 && log_field(k) != 16'h0000) loss_shared++;
      end else if (kind[7:0] == 8'h01 && kind[15:9] == 7'd0) begin
        // log record
        int vectors;
        vectors = 0;
        if (stamp != 40'(next_stamp)) fail($sformatf("log record from %0d, expected %0d", stamp, next_stamp));
        if (kind[8] != key_of[next_stamp]) fail($sformatf("log record %0d: key flag %b", next_stamp, kind[8]));
        if (word_top[15:8] != 8'h00) fail("log record length field");
        k += 4;
        tag = log_field(k);
        while (tag[15:8] == 8'hA5) begin
          logic [15:0] mask;
          logic [15:0] wanted_mask;
          int changed;
          if (k > first + 4 && key_of[next_stamp]) fail($sformatf("key vector %0d inside a record", next_stamp));
          if (tag[7:0] != 8'(next_stamp)) fail($sformatf("vector tag %h, expected stamp %0d", log_field(k), next_stamp));
          if (log_epoch_of[k / 8] != 2'(epoch_of_stamp(next_stamp))) fail($sformatf("vector %0d in a word of epoch %0d", next_stamp, log_epoch_of[k / 8]));
          mask = log_field(k + 1);
          for (int g = 0; g < 16; g++) begin
            wanted_mask[g] = next_stamp == 0 || key_of[next_stamp]
                           || vector_of[next_stamp][16*g +: 16] != vector_of[next_stamp - 1][16*g +: 16];
          end
          if (mask !== wanted_mask) fail($sformatf("vector %0d: mask %h, expected %h", next_stamp, mask, wanted_mask));
          changed = 0;
          for (int g = 0; g < 16; g++) begin
            if (mask[g]) begin
              if (log_field(k + 2 + changed) !== vector_of[next_stamp][16*g +: 16]) fail($sformatf("vector %0d beat %0d", next_stamp, g));
              changed++;
            end
          end
          k += 2 + changed;
          next_stamp++;
          vectors++;
          tag = log_field(k);
        end
        if (log_field(k) != {8'hE0, 8'(vectors)}) fail($sformatf("end tag %h after %0d vectors", log_field(k), vectors));
        if (vectors < 1 || vectors > 8) fail($sformatf("log record of %0d vectors", vectors));
        for (int i = first; i <= k; i++) crc_buf[i - first] = log_field(i);
        if ({log_field(k + 2), log_field(k + 1)} != crc_fields(0, k + 1 - first)) fail("log record crc");
        log_counts[log_records] = vectors;
        log_records++;
        k += 3;
      end else begin
        fail($sformatf("log field %0d: unknown header %h", k, kind));
        k = 8 * log_words;
      end
    end
    if (next_stamp != vectors_sent) fail($sformatf("log covers %0d vectors of %0d", next_stamp, vectors_sent));
  endtask

  // epoch of every log word from the vectors in it
  int field_epoch [0:32767];
  int field_stamp [0:32767];
  int alone_stamp = -1;

  task automatic check_log_words();
    int k;
    int next_stamp;
    bit alone_seen;
    for (int i = 0; i < 8 * log_words; i++) field_epoch[i] = -1;
    k = 0;
    next_stamp = 0;
    alone_seen = 1'b0;

    // fields of each record
    while (k < 8 * log_words) begin
      logic [15:0] kind;
      kind = log_field(k);
      if (kind[3:0] == 4'h0) begin
        k = (k / 8 + 1) * 8;
      end else if (kind == 16'h0203) begin
        next_stamp += {log_field(k + 5), log_field(k + 4)};
        k += 8;
      end else if (kind[3:0] == 4'h1) begin
        int first;
        int first_stamp;
        int epoch;
        logic [15:0] tag;
        first = k;
        first_stamp = next_stamp;
        epoch = epoch_of_stamp(next_stamp);
        k += 4;
        tag = log_field(k);
        while (tag[15:8] == 8'hA5) begin
          int fields;
          logic [15:0] mask;
          if (epoch_of_stamp(next_stamp) != epoch) fail($sformatf("log record from %0d holds vector %0d of another epoch", first_stamp, next_stamp));
          mask = log_field(k + 1);
          fields = 2;
          for (int g = 0; g < 16; g++) fields += mask[g];
          for (int i = k; i < k + fields; i++) begin
            field_epoch[i] = epoch_of_stamp(next_stamp);
            field_stamp[i] = next_stamp;
          end
          k += fields;
          next_stamp++;
          tag = log_field(k);
        end
        // header, end tag and crc go with the record's first vector
        for (int i = first; i < first + 4; i++) begin
          field_epoch[i] = epoch;
          field_stamp[i] = first_stamp;
        end
        for (int i = k; i < k + 3; i++) begin
          field_epoch[i] = epoch;
          field_stamp[i] = first_stamp;
        end
        k += 3;
        if (alone_stamp >= first_stamp && alone_stamp < next_stamp) begin
          alone_seen = 1'b1;
          if (next_stamp - first_stamp != 1) fail($sformatf("vector %0d shares its record with %0d others", alone_stamp, next_stamp - first_stamp - 1));
        end
      end else begin
        k = 8 * log_words;
      end
    end
    if (alone_stamp >= 0 && !alone_seen) fail($sformatf("vector %0d not logged, the burst is too long for this fifo", alone_stamp));

    // each word against its vectors
    for (int w = 0; w < log_words; w++) begin
      for (int i = 8 * w; i < 8 * w + 8; i++) begin
        if (field_epoch[i] >= 0 && log_epoch_of[w] != 2'(field_epoch[i])) begin
          fail($sformatf("log word %0d carries epoch %0d, its field %0d belongs to vector %0d of epoch %0d",
                         w, log_epoch_of[w], i % 8, field_stamp[i], field_epoch[i]));
          break;
        end
      end
    end
  endtask

  // wait for quiet
  task automatic drain();
    int last;
    last = -1;
    while (last != snap_words + log_words) begin
      last = snap_words + log_words;
      idle(200);
    end
  endtask

  // reset every domain
  task automatic start();
    for (int i = 0; i < 4096; i++) key_of[i] = 1'b0;
    ech_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    ech_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  // pass or fail line
  task automatic finish();
    if (errors == 0) $display("PASS tb_chan %s", test_name);
    else $display("FAIL tb_chan %s (%0d errors)", test_name, errors);
    $finish;
  endtask

  // test runs
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "snap";
    stall = $test$plusargs("stall");
    start();
    if (test_name == "snap") begin
        // snapshot contents
        int length;
        if (!$value$plusargs("len=%d", length)) length = 256;
        snap_len_config = length;
        test_name = $sformatf("snap len %0d", length);
        if (stall) test_name = {test_name, " stall"};
        ring_write(8'h01, 32'(length), 8'h01);
        expect_register(8'h01, 32'(length), "SNAP_LEN");
        for (int v = 0; v < 24 + 9 * length / 16; v++) send_vector(1);
        idle(100);
        drain();
        check_snapshots();
        check_log();
        if (snapshots < 2) fail($sformatf("only %0d snapshots", snapshots));
        expect_register(8'h07, 32'(snapshots), "SNAP_COUNT");
        expect_register(8'h05, 32'(vectors_sent), "STAMP_LO");
        expect_register(8'h04, 32'h0, "ERR");
        $display("  %0d snapshots (%0d overrun), %0d vectors in %0d log records", snapshots, overruns, vectors_sent, log_records);
    end else if (test_name == "close") begin
        // record closes
        int wanted [0:10];
        ring_write(8'h03, 32'h0, 8'h01);
        for (int n = 1; n <= 7; n++) begin
          for (int v = 0; v < n; v++) send_vector(1);
          idle(80);
        end
        for (int v = 0; v < 10; v++) send_vector(1);
        idle(80);
        // a flush arrives while a slow vector is being assembled
        for (int v = 0; v < 5; v++) send_vector(1);
        fork
          send_vector(60);
          begin
            idle(20);
            ring_write(8'h03, 32'h2, 8'h01);
          end
        join
        idle(80);
        drain();
        check_log();
        wanted = '{1, 2, 3, 4, 5, 6, 7, 8, 2, 5, 1};
        if (log_records != 11) fail($sformatf("%0d log records, expected 11", log_records));
        for (int r = 0; r < 11; r++) begin
          if (log_counts[r] != wanted[r]) fail($sformatf("log record %0d holds %0d vectors, expected %0d", r, log_counts[r], wanted[r]));
        end
        expect_register(8'h03, 32'h0, "CTRL");
    end else if (test_name == "drop") begin
        // vector drops
        logic [31:0] drops;
        ring_write(8'h03, 32'h0, 8'h01);
        change_percent = 100;
        log_hold = 1'b1;
        for (int v = 0; v < 40; v++) send_vector(1);
        idle(40);
        log_hold = 1'b0;
        idle(40);
        for (int v = 0; v < 6; v++) send_vector(1);
        idle(100);
        drain();
        check_log();
        ring_read(8'h09, drops);
        if (loss_records == 0) fail("no loss record");
        if (lost_vectors == 0 || drops != 32'(lost_vectors)) fail($sformatf("VEC_DROP %0d, loss records report %0d", drops, lost_vectors));
        $display("  %0d vectors, %0d dropped, %0d log records, %0d loss records", vectors_sent, lost_vectors, log_records, loss_records);
    end else if (test_name == "drop_busy") begin
        // drops under traffic
        logic [31:0] drops;
        // room returns while vectors keep coming, so no idle close pads the stream
        ring_write(8'h03, 32'h0, 8'h01);
        change_percent = 37;
        log_hold = 1'b1;
        fork
          for (int v = 0; v < 140; v++) send_vector(1);
          begin
            idle(16 * 100);
            log_hold = 1'b0;
          end
        join
        idle(100);
        drain();
        check_log();
        ring_read(8'h09, drops);
        if (loss_records == 0) fail("no loss record");
        if (drops != 32'(lost_vectors)) fail($sformatf("VEC_DROP %0d, loss records report %0d", drops, lost_vectors));
        if (loss_shared == 0) fail("no loss record shares its last word with the next log record");
        $display("  %0d vectors, %0d dropped, %0d log records, %0d loss records, %0d ending inside a word",
                 vectors_sent, lost_vectors, log_records, loss_records, loss_shared);
    end else if (test_name == "abort") begin
        // aborted snapshot
        snap_len_config = 128;
        ring_write(8'h01, 32'd128, 8'h01);
        abort_at = 70;
        restart_at = 30;
        for (int v = 0; v < 20; v++) send_vector(1);
        abort_at = -1;
        restart_at = -1;
        for (int v = 0; v < 40; v++) send_vector(1);
        idle(100);
        drain();
        check_snapshots();
        check_log();
        if (snapshots < 2) fail($sformatf("only %0d snapshots", snapshots));
        expect_register(8'h04, 32'h1, "ERR");
        ring_write(8'h04, 32'h1, 8'h01);
        expect_register(8'h04, 32'h0, "ERR after clear");
    end else if (test_name == "framing") begin
        // framing errors and ring decode
        logic [31:0] id;
        ring_write(8'h03, 32'h0, 8'h01);
        send_vector(1);
        // a beat without first after a complete vector, then a restarted vector
        send_beat(1'b0, 1'b0, 16'h1111);
        send_beat(1'b1, 1'b0, 16'h2222);
        send_beat(1'b0, 1'b0, 16'h3333);
        send_vector(1);
        // beat_snap with no request, and chain_first with no snapshot
        send_beat(1'b1, 1'b1, 16'h4444);
        @(negedge ech_clk);
        q_chain_vld = 1'b1;
        q_chain_first = 1'b1;
        @(negedge ech_clk);
        q_chain_vld = 1'b0;
        q_chain_first = 1'b0;
        send_vector(1);
        idle(100);
        drain();
        check_log();
        expect_register(8'h04, 32'hE, "ERR");
        expect_register(8'h05, 32'd3, "STAMP_LO");
        expect_register(8'h06, 32'd0, "STAMP_HI");
        ring_write(8'h04, 32'hF, 8'h01);
        expect_register(8'h04, 32'h0, "ERR after clear");
        // ring decode
        ring_read(8'h00, id);
        if (id != 32'h43524543) fail("ID");
        ring_write(8'h01, 32'd100, 8'h03);
        ring_write(8'h02, 32'd15, 8'h03);
        ring_write(8'h07, 32'd1, 8'h03);
        expect_register(8'h20, 32'h1, "RING_ERR after refusals");
        ring_write(8'h33, 32'd1, 8'h04);
        expect_register(8'h20, 32'h3, "RING_ERR after a bad address");
        ring_write(8'h20, 32'h3, 8'h01);
        expect_register(8'h20, 32'h0, "RING_ERR after clear");
        expect_register(8'h01, 32'd256, "SNAP_LEN");
        expect_register(8'h02, 32'd16, "SNAP_INTERVAL");
        ring_write(8'h02, 32'd40, 8'h01);
        expect_register(8'h02, 32'd40, "SNAP_INTERVAL");
        expect_register(8'h10, 32'(snap_words + log_words), "WORDS_OUT");
    end else if (test_name == "epoch_close") begin
        // close waiting in the packer when a snapshot is accepted
        string close_by;
        int earlier;
        int burst;
        logic [31:0] drops;
        if (!$value$plusargs("close=%s", close_by)) close_by = "idle";
        if (!$value$plusargs("earlier=%d", earlier)) earlier = 1;
        if (!$value$plusargs("burst=%d", burst)) burst = FIFO_DEPTH / 2 + 1;
        test_name = $sformatf("epoch_close %s, depth %0d, %0d earlier snapshots, %0d vectors", close_by, FIFO_DEPTH, earlier, burst);

        // earlier snapshots answered, the next request left pending
        answer_limit = earlier;
        for (int v = 0; v < 200 && !(q_snap_req && !answered && snapshots == earlier); v++) send_vector(1);
        if (!(q_snap_req && snapshots == earlier)) fail("no pending request");

        // burst into a held fifo
        // the burst is sized so that its last vector is still in the packer when the close is
        // requested, while the next vector still finds a free buffer.
        drain();
        c_rdy = 1'b0;
        change_percent = 100;
        for (int v = 0; v < burst; v++) send_vector(1);
        alone_stamp = vectors_sent;

        // close request, then one more vector
        if (close_by == "flush") begin
          fork
            send_vector(40);
            begin
              idle(20);
              ring_write(8'h03, 32'h3, 8'h01);
            end
          join
        end else begin
          idle(70);
          send_vector(1);
        end

        // answer, with the shift from the same cycle
        answer_limit = earlier + 1;
        own_shift = earlier;
        fork
          send_vector(1);
          begin
            logic [15:0] bits;
            wait (snapshots > earlier);
            for (int position = 0; position < 256; position++) begin
              bits = 16'($urandom);
              q_chain_vld = 1'b1;
              q_chain_first = position == 0;
              q_chain = bits;
              for (int l = 0; l < 16; l++) lane_of[earlier][position / 64][l][position % 64] = bits[l];
              @(negedge ech_clk);
            end
            q_chain_vld = 1'b0;
            q_chain_first = 1'b0;
          end
          begin
            wait (snapshots > earlier);
            idle(20);
            c_rdy = 1'b1;
          end
        join
        idle(100);
        drain();
        check_snapshots();
        check_log();
        check_log_words();
        expect_register(8'h07, 32'(earlier + 1), "SNAP_COUNT");
        ring_read(8'h09, drops);
        $display("  %0d vectors (%0d dropped), %0d log records, %0d log words, vector %0d alone before key vector %0d",
                 vectors_sent, drops, log_records, log_words, alone_stamp, snapshot_stamp[earlier]);
    end else begin
      fail("unknown test");
    end
    finish();
  end

  // run time limit
  initial begin
    #50ms;
    fail("time-out");
    finish();
  end

endmodule
