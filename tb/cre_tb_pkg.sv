`timescale 1ns/1ps

// verilator lint_off WIDTHEXPAND

package cre_tb_pkg;

  // record kinds
  localparam int KIND_PAD = 0;
  localparam int KIND_LOG = 1;
  localparam int KIND_SNAP = 2;
  localparam int KIND_LOSS = 3;

  // error register bits
  localparam bit [3:0] ERR_CHAIN_FIRST_MID = 4'b0001;
  localparam bit [3:0] ERR_CHAIN_UNEXPECTED = 4'b0010;
  localparam bit [3:0] ERR_BEAT_FRAMING = 4'b0100;
  localparam bit [3:0] ERR_SNAP_UNREQUESTED = 4'b1000;

  // a gap of 63 or 64 idle ech cycles may or may not close the log, depending on where the count starts
  localparam int IDLE_MAY = 63;
  localparam int IDLE_MUST = 65;

  // a request that rises this many ech cycles after its due vector was or may have been deferred, and
  // one that falls due soon after a shift or near a full snapshot queue may have been deferred briefly
  localparam int DEFER_MAY = 7;
  localparam int DEFER_SURE = 24;

  // error counters
  int errors = 0;
  int printed = 0;

  // outputs are judged only after the first reset of every domain has acted
  bit armed = 0;

  // read $realtime through a variable, because inside arithmetic Verilator takes it at whole time units
  function automatic real now_ns();
    real t;
    t = $realtime;
    return t;
  endfunction

  // error reporting
  function automatic void fail(string text);
    errors++;
    if (printed < 40)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    else if (printed == 40)
      $display("ERROR: further errors are counted but not printed");
    printed++;
  endfunction

  // crc-32 as zlib computes it, reflected, one byte at a time
  function automatic bit [31:0] crc_byte(bit [31:0] crc, bit [7:0] data);
    bit [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++)
      c = (c[0] ^ data[i]) ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return c;
  endfunction

  // one field, low byte first
  function automatic bit [31:0] crc_field(bit [31:0] crc, bit [15:0] field);
    return crc_byte(crc_byte(crc, field[7:0]), field[15:8]);
  endfunction

  // changed 16-bit groups
  function automatic bit [15:0] change_mask(bit [255:0] previous, bit [255:0] next);
    bit [15:0] mask;
    for (int g = 0; g < 16; g++)
      mask[g] = previous[16*g +: 16] != next[16*g +: 16];
    return mask;
  endfunction

  // expected snapshot
  class snap_rec;
    longint stamp = 0;
    int len = 0;
    int taken = 0;
    bit [255:0] lane [16];

    function new();
      foreach (lane[l])
        lane[l] = '0;
    endfunction
  endclass

  // stimulus record per channel
  class chan_gen;
    int chan = 0;
    int id = 0;
    bit [255:0] vec [$];
    int epoch_of [$];
    bit key_of [$];
    int gap_of [$];
    snap_rec snaps [$];
    int flush_credit = 0;
    int flush_seen = 0;

    function new(int chan, int id);
      this.chan = chan;
      this.id = id;
    endfunction

    // per-stamp lookups
    function bit is_key(longint stamp);
      return stamp >= 0 && stamp < key_of.size() && key_of[stamp];
    endfunction

    function int epoch(longint stamp);
      if (stamp < 0 || stamp >= epoch_of.size())
        return -1;
      return epoch_of[stamp];
    endfunction

    function int gap(longint stamp);
      if (stamp < 0 || stamp >= gap_of.size())
        return 0;
      return gap_of[stamp];
    endfunction
  endclass

  // snapshot stream decoder
  class snap_dec;
    chan_gen g;
    string name = "";
    bit dead = 0;
    int part = 0;
    int index = 0;
    bit [15:0] head [4] = '{default: 0};
    bit [31:0] crc = '0;
    bit [15:0] crc_low = '0;
    snap_rec rec;
    int started = 0;
    int done = 0;
    int words = 0;
    int aborted = 0;

    function new(chan_gen g);
      this.g = g;
      name = $sformatf("ch%0d snapshot stream (reset %0d)", g.chan, g.id);
      crc = 32'hFFFF_FFFF;
    endfunction

    // error and idle helpers
    function void error(string text);
      fail($sformatf("%s: %s", name, text));
    endfunction

    function bit idle();
      return part == 0 && index == 0;
    endfunction

    // chain bits of a field
    function bit [15:0] expected_body(int field);
      int row;
      int lane;
      int quarter;
      row = field / 64;
      lane = (field / 4) % 16;
      quarter = field % 4;
      return rec.lane[lane][64*row + 16*quarter +: 16];
    endfunction

    // decode one word
    function void put_word(bit [127:0] word);
      bit [15:0] field;
      words++;
      if (dead)
        return;
      for (int p = 0; p < 8; p++) begin
        field = word[16*p +: 16];
        case (part)

          // record header
          0: begin
            if (index == 0 && p != 0) begin
              error($sformatf("record starts in field %0d of a word", p));
              dead = 1;
              return;
            end
            if (index == 0 && field[3:0] == KIND_PAD) begin
              error("word holds padding only");
              dead = 1;
              return;
            end
            head[index] = field;
            crc = crc_field(crc, field);
            index++;
            if (index == 4) begin
              longint stamp;
              int len;
              stamp = {head[3][7:0], head[2], head[1]};
              len = 64 * head[3][15:8];
              if (head[0][3:0] != KIND_SNAP) begin
                error($sformatf("header kind %0d", head[0][3:0]));
                dead = 1;
                return;
              end
              if (head[0][15:4] != 0)
                error($sformatf("header flags %h", head[0][15:8]));
              if (started >= g.snaps.size()) begin
                error($sformatf("snapshot record %0d (stamp %0d) with %0d beat_snap accepted",
                                started + 1, stamp, g.snaps.size()));
                dead = 1;
                return;
              end
              rec = g.snaps[started];
              started++;
              if (stamp != rec.stamp)
                error($sformatf("snapshot %0d stamp %0d, key vector had stamp %0d",
                                started, stamp, rec.stamp));
              if (len != rec.len) begin
                error($sformatf("snapshot %0d length field %0d, SNAP_LEN was %0d",
                                started, head[3][15:8], rec.len));
                dead = 1;
                return;
              end
              part = 1;
              index = 0;
            end
          end

          // lane words
          1: begin
            bit [15:0] expect_field;
            expect_field = expected_body(index);
            if (field != expect_field)
              error($sformatf("snapshot %0d (stamp %0d) field %0d row %0d lane %0d: %h, chain bits give %h",
                              started, rec.stamp, index, index / 64, (index / 4) % 16, field, expect_field));
            crc = crc_field(crc, field);
            index++;
            if (index == rec.len) begin
              part = 2;
              index = 0;
            end
          end

          // crc and end of record
          2: begin
            if (index == 0) begin
              crc_low = field;
              index = 1;
            end else begin
              bit [31:0] expect_crc;
              string note;
              note = "";
              if (rec.taken < rec.len)
                note = ", aborted";
              expect_crc = ~crc;
              if (rec.taken < rec.len)
                expect_crc = ~expect_crc;
              if ({field, crc_low} != expect_crc)
                error($sformatf("snapshot %0d (stamp %0d%s) CRC %h, expected %h", started, rec.stamp,
                                note, {field, crc_low}, expect_crc));
              if (rec.taken < rec.len)
                aborted++;
              done++;
              crc = 32'hFFFF_FFFF;
              part = 3;
              index = 0;
            end
          end

          // padding to the end of the word
          default: begin
            if (field != 0)
              error($sformatf("padding field %0d after snapshot %0d is %h", p, started, field));
          end
        endcase
      end
      if (part == 3)
        part = 0;
    endfunction
  endclass

  // log stream decoder
  class log_dec;
    // record state
    chan_gen g;
    snap_dec sd;
    string name = "";
    bit dead = 0;
    int part = 0;
    int index = 0;
    bit [15:0] head [4] = '{default: 0};
    bit [31:0] crc = '0;
    bit [15:0] crc_low = '0;
    int kind = 0;
    longint next_stamp = 0;
    longint rec_stamp = 0;
    int rec_vectors = 0;
    longint cur = 0;
    bit [15:0] mask = '0;
    int beat_index = 0;
    bit [255:0] got = '0;
    bit [31:0] loss_count = '0;
    bit [255:0] replay = '0;
    bit replay_ok = 0;

    // a log word may leave this many snapshots ahead: none at the drain, one at a partition's port
    int order_lead = 0;

    // last record boundary
    bit have_prev = 0;
    int prev_kind = 0;
    int prev_vectors = 0;
    bit padded = 0;

    // per word
    int word_epoch = 0;
    int word_bound = 0;

    // decoder results
    int last_epoch = 0;
    int max_jump = 0;
    int words = 0;
    int records = 0;
    int vectors = 0;
    int replayed = 0;
    int losses = 0;
    longint loss_vectors = 0;
    longint loss_first [$];
    longint loss_size [$];
    int short_closes = 0;
    int idle_closes = 0;
    int idle_kept = 0;
    real last_word_ns = 0.0;

    function new(chan_gen g, snap_dec sd);
      this.g = g;
      this.sd = sd;
      name = $sformatf("ch%0d log stream (reset %0d)", g.chan, g.id);
      crc = 32'hFFFF_FFFF;
      word_epoch = -1;
    endfunction

    // error and idle helpers
    function void error(string text);
      fail($sformatf("%s: %s", name, text));
    endfunction

    function bit idle();
      return part == 0 && index == 0;
    endfunction

    // epoch of each word
    function void note_epoch(int epoch);
      if (epoch < 0)
        return;
      if (word_epoch >= 0 && word_epoch != epoch)
        error($sformatf("one word holds log data of epochs %0d and %0d", word_epoch, epoch));
      if (epoch > word_epoch)
        word_epoch = epoch;
    endfunction

    // loss record bound
    function void note_bound(int epoch);
      if (epoch > word_bound)
        word_bound = epoch;
    endfunction

    // a new record starts here, so judge why the previous one closed
    function void boundary(int new_kind, longint stamp, int p);
      bit key;
      bit idle_may;
      bit idle_must;
      bit dropped;
      bit early;
      string why;
      key = new_kind == KIND_LOG && g.is_key(stamp);
      why = "vector after 64 idle cycles";
      if (key)
        why = "key vector";
      idle_may = g.gap(stamp) >= IDLE_MAY;
      idle_must = g.gap(stamp) >= IDLE_MUST;
      if (idle_must && have_prev)
        idle_closes++;
      // a loss record written after the padding may share the word with the record that follows it
      if (new_kind == KIND_LOG && (key || (idle_must && have_prev)) && p != 0 && prev_kind != KIND_LOSS)
        error($sformatf("record of stamp %0d starts in field %0d, but the stream closes and pads before a %s",
                        stamp, p, why));
      if (!have_prev) begin
        have_prev = 1;
        return;
      end
      dropped = new_kind == KIND_LOSS || prev_kind == KIND_LOSS;
      early = prev_kind == KIND_LOG && prev_vectors < 8;
      if ((early || padded) && !(key || idle_may || dropped)) begin
        if (g.flush_credit > 0) begin
          g.flush_credit--;
          g.flush_seen++;
        end else if (early)
          error($sformatf("record closed after %0d vectors before stamp %0d, which is no key vector, follows no idle time and no FLUSH",
                          prev_vectors, stamp));
        else
          error($sformatf("stream padded before stamp %0d with no snapshot start, idle time or FLUSH", stamp));
      end
      if (early)
        short_closes++;
    endfunction

    // vector checks
    function void start_vector(bit [15:0] tag);
      if (tag[7:0] != cur[7:0])
        error($sformatf("vector tag %h, stamp %0d expected", tag, cur));
      if (cur >= g.vec.size()) begin
        error($sformatf("vector of stamp %0d logged, only %0d were driven", cur, g.vec.size()));
        dead = 1;
        return;
      end
      if (rec_vectors > 0) begin
        if (g.is_key(cur))
          error($sformatf("key vector %0d is vector %0d of a record", cur, rec_vectors + 1));
        if (g.gap(cur) >= IDLE_MUST)
          error($sformatf("vector %0d follows %0d idle cycles but continues the record of stamp %0d",
                          cur, g.gap(cur), rec_stamp));
        if (g.gap(cur) >= 40)
          idle_kept++;
      end
      if (rec_vectors == 8)
        error($sformatf("record of stamp %0d holds more than 8 vectors", rec_stamp));
    endfunction

    // replay from the change masks
    function void end_vector();
      bit [255:0] want;
      bit whole;
      want = g.vec[cur];
      whole = cur == 0 || g.is_key(cur);
      if (whole) begin
        replay = got;
        replay_ok = 1;
      end else if (replay_ok) begin
        for (int b = 0; b < 16; b++)
          if (mask[b])
            replay[16*b +: 16] = got[16*b +: 16];
        if (replay != want)
          error($sformatf("vector %0d rebuilt from the log differs from the driven one", cur));
        else
          replayed++;
      end
      vectors++;
      rec_vectors++;
      next_stamp = cur + 1;
      cur++;
    endfunction

    // decode one word
    function void put_word(bit [127:0] word);
      bit [15:0] field;
      words++;
      last_word_ns = $realtime;
      if (dead)
        return;
      word_epoch = -1;
      word_bound = 0;
      for (int p = 0; p < 8; p++) begin
        field = word[16*p +: 16];
        case (part)

          // header or padding
          0: begin
            if (index == 0) begin
              if (field[3:0] == KIND_PAD) begin
                if (p == 0) begin
                  error("word holds padding only");
                end
                for (int q = p; q < 8; q++)
                  if (word[16*q +: 16] != 0)
                    error($sformatf("padding field %0d is %h", q, word[16*q +: 16]));
                padded = 1;
                break;
              end
              kind = field[3:0];
              if (kind != KIND_LOG && kind != KIND_LOSS) begin
                error($sformatf("header kind %0d in field %0d", kind, p));
                dead = 1;
                return;
              end
              boundary(kind, next_stamp, p);
            end
            if (kind == KIND_LOG)
              note_epoch(g.epoch(next_stamp));
            else
              note_bound(g.epoch(next_stamp));
            head[index] = field;
            crc = crc_field(crc, field);
            index++;
            if (index == 4) begin
              bit [7:0] flags;
              flags = head[0][15:8];
              rec_stamp = {head[3][7:0], head[2], head[1]};
              if (head[0][7:4] != 0)
                error($sformatf("header bits 7:4 are %h", head[0][7:4]));
              if (head[3][15:8] != 0)
                error($sformatf("header length %0d in a log-stream record", head[3][15:8]));
              if (rec_stamp != next_stamp) begin
                error($sformatf("record of kind %0d has stamp %0d, the log so far ends before stamp %0d",
                                kind, rec_stamp, next_stamp));
                next_stamp = rec_stamp;
              end
              if (kind == KIND_LOG) begin
                if (flags != {7'b0, g.is_key(rec_stamp)})
                  error($sformatf("log record of stamp %0d has flags %h, key vector %0d", rec_stamp, flags,
                                  g.is_key(rec_stamp)));
                cur = rec_stamp;
                rec_vectors = 0;
                part = 1;
              end else begin
                if (flags != 8'h02)
                  error($sformatf("loss record of stamp %0d has flags %h", rec_stamp, flags));
                part = 5;
              end
              index = 0;
            end
          end

          // vector tag or end tag
          1: begin
            crc = crc_field(crc, field);
            if (field[15:8] == 8'hA5) begin
              note_epoch(g.epoch(cur));
              start_vector(field);
              if (dead)
                return;
              part = 2;
            end else if (field[15:8] == 8'hE0) begin
              note_epoch(g.epoch(cur - 1));
              if (field[7:4] != 0 || field[3:0] != rec_vectors || rec_vectors == 0)
                error($sformatf("end tag %h after %0d vectors", field, rec_vectors));
              part = 4;
              index = 0;
            end else begin
              error($sformatf("field %h where a vector tag or end tag belongs (stamp %0d)", field, cur));
              dead = 1;
              return;
            end
          end

          // change mask
          2: begin
            bit [15:0] want;
            string note;
            note_epoch(g.epoch(cur));
            note = "";
            if (g.is_key(cur))
              note = " (key vector)";
            crc = crc_field(crc, field);
            want = (cur == 0 || g.is_key(cur)) ? 16'hFFFF : change_mask(g.vec[cur - 1], g.vec[cur]);
            if (field != want)
              error($sformatf("vector %0d change mask %h, expected %h%s", cur, field, want, note));
            mask = field;
            got = '0;
            beat_index = 0;
            while (beat_index < 16 && !mask[beat_index])
              beat_index++;
            if (beat_index == 16) begin
              end_vector();
              part = 1;
            end else
              part = 3;
          end

          // changed beats in ascending order
          3: begin
            note_epoch(g.epoch(cur));
            crc = crc_field(crc, field);
            got[16*beat_index +: 16] = field;
            if (field != g.vec[cur][16*beat_index +: 16])
              error($sformatf("vector %0d beat %0d is %h, %h was driven", cur, beat_index, field,
                              g.vec[cur][16*beat_index +: 16]));
            beat_index++;
            while (beat_index < 16 && !mask[beat_index])
              beat_index++;
            if (beat_index == 16) begin
              end_vector();
              part = 1;
            end
          end

          // crc of a log record
          4: begin
            note_epoch(g.epoch(cur - 1));
            if (index == 0) begin
              crc_low = field;
              index = 1;
            end else begin
              if ({field, crc_low} != ~crc)
                error($sformatf("log record of stamp %0d CRC %h, expected %h", rec_stamp, {field, crc_low}, ~crc));
              records++;
              crc = 32'hFFFF_FFFF;
              prev_kind = KIND_LOG;
              prev_vectors = rec_vectors;
              padded = 0;
              part = 0;
              index = 0;
            end
          end

          // loss record count and crc
          default: begin
            note_bound(g.epoch(rec_stamp));
            if (index < 2)
              crc = crc_field(crc, field);
            if (index == 0)
              loss_count[15:0] = field;
            else if (index == 1)
              loss_count[31:16] = field;
            else if (index == 2)
              crc_low = field;
            index++;
            if (index == 4) begin
              if ({field, crc_low} != ~crc)
                error($sformatf("loss record of stamp %0d CRC %h, expected %h", rec_stamp, {field, crc_low}, ~crc));
              if (loss_count == 0)
                error($sformatf("loss record of stamp %0d counts no vectors", rec_stamp));
              if (rec_stamp + loss_count > g.vec.size())
                error($sformatf("loss record of stamp %0d counts %0d vectors, only %0d were driven",
                                rec_stamp, loss_count, g.vec.size()));
              note_bound(g.epoch(rec_stamp + loss_count - 1));
              losses++;
              loss_vectors += loss_count;
              loss_first.push_back(rec_stamp);
              loss_size.push_back(loss_count);
              next_stamp = rec_stamp + loss_count;
              replay_ok = 0;
              crc = 32'hFFFF_FFFF;
              prev_kind = KIND_LOSS;
              prev_vectors = 0;
              padded = 0;
              part = 0;
              index = 0;
            end
          end
        endcase
      end

      // ordering rule
      if (word_epoch >= 0 && word_bound > word_epoch)
        error($sformatf("one word holds vectors of epoch %0d and a loss record of epoch %0d or later",
                        word_epoch, word_bound));
      if (word_bound > word_epoch)
        word_epoch = word_bound;
      if (word_epoch > sd.done + order_lead)
        error($sformatf("log word of epoch %0d left before the last word of snapshot %0d (%0d snapshots out)",
                        word_epoch, word_epoch - order_lead, sd.done));
      if (word_epoch - last_epoch > max_jump)
        max_jump = word_epoch - last_epoch;
      if (word_epoch > last_epoch)
        last_epoch = word_epoch;
    endfunction

    // vectors dropped among stamps below limit, from the loss records
    function longint lost_below(longint limit);
      longint n;
      n = 0;
      foreach (loss_first[i])
        if (loss_first[i] < limit)
          n += (loss_first[i] + loss_size[i] <= limit) ? loss_size[i] : limit - loss_first[i];
      return n;
    endfunction
  endclass

  // channel model
  class quad_model;
    // reset count and release
    int chan = 0;
    chan_gen g;
    int resets = 0;
    int rel = 0;
    int rel_edge = 0;
    longint edges = 0;

    // beat assembly
    int count = 0;
    bit [255:0] acc = '0;
    bit key_pending = 0;
    int idle_run = 0;
    int idle_max = 0;
    real last_beat_ns = 0.0;

    // snapshot request and shift
    bit req_prev = 0;
    bit req_pending = 0;
    int req_len = 0;
    longint accept_edge = 0;
    longint last_stamp = 0;
    int shift_state = 0;
    int bits = 0;
    int recount = 0;
    snap_rec cur;
    int requests = 0;
    longint due_edge = -1;
    bit due_tight = 0;
    longint shift_end_edge = -1000;
    int defer_sure = 0;
    int defer_maybe = 0;
    bit defer_known = 1;

    // register values
    int cfg_len = 0;
    int cfg_interval = 0;
    bit cfg_interval_known = 0;
    bit cfg_en = 0;
    bit [3:0] err = '0;

    function new(int chan);
      this.chan = chan;
      rel_edge = 3;
      reset();
    endfunction

    // state after a channel reset
    function void reset();
      g = new(chan, resets);
      resets++;
      rel = 0;
      count = 0;
      key_pending = 0;
      idle_run = 0;
      idle_max = 0;
      req_prev = 0;
      req_pending = 0;
      accept_edge = -1;
      due_edge = -1;
      defer_sure = 0;
      defer_maybe = 0;
      defer_known = 1;
      last_stamp = 0;
      shift_state = 0;
      bits = 0;
      recount = 0;
      cfg_len = 256;
      cfg_interval = 16;
      cfg_interval_known = 1;
      cfg_en = 1;
      err = 0;
    endfunction

    function bit in_reset();
      return rel < 3;
    endfunction

    // at a quiet point every condition for a request holds, so a due request must be up
    function void check_due();
      if (!in_reset() && cfg_en && cfg_interval_known && !req_pending && shift_state == 0
          && g.vec.size() - last_stamp >= cfg_interval)
        fail($sformatf("ch%0d snap_req low %0d vectors after stamp %0d, SNAP_INTERVAL is %0d", chan,
                       g.vec.size() - last_stamp, last_stamp, cfg_interval));
    endfunction

    // close a vector
    function void complete_vector();
      g.vec.push_back(acc);
      g.epoch_of.push_back(g.snaps.size());
      g.key_of.push_back(key_pending);
      g.gap_of.push_back(idle_max);
      if (due_edge < 0 && !req_pending && cfg_en && g.vec.size() - last_stamp >= cfg_interval) begin
        due_edge = edges;
        due_tight = shift_state != 0 || edges - shift_end_edge < 64;
      end
      key_pending = 0;
      idle_max = 0;
      count = 0;
    endfunction

    // one chain bit
    function void take_bit(bit [15:0] chain);
      for (int l = 0; l < 16; l++)
        cur.lane[l][bits] = chain[l];
      bits++;
      if (bits == cur.len) begin
        shift_state = 0;
        shift_end_edge = edges;
      end
    endfunction

    function void sample(bit port_ok, bit [15:0] chain, bit chain_vld, bit chain_first, bit [15:0] beat,
                         bit beat_vld, bit beat_first, bit beat_snap, bit req);
      // reset release
      edges++;
      if (armed && rel_edge < 3 && req)
        fail($sformatf("ch%0d snap_req high while the channel is in reset", chan));
      if (!port_ok)
        rel = 0;
      else if (rel < 3)
        rel++;
      rel_edge = rel;
      if (rel < 3) begin
        req_prev = 0;
        return;
      end

      // snapshot request
      if (req && !req_prev) begin
        if (shift_state != 0)
          fail($sformatf("ch%0d snap_req rose while snapshot %0d was still shifting", chan, g.snaps.size()));
        if (!cfg_en)
          fail($sformatf("ch%0d snap_req rose with SNAP_EN clear", chan));
        if (g.vec.size() - last_stamp < cfg_interval)
          fail($sformatf("ch%0d snap_req rose %0d vectors after stamp %0d, SNAP_INTERVAL is %0d", chan,
                         g.vec.size() - last_stamp, last_stamp, cfg_interval));
        req_pending = 1;
        req_len = cfg_len;
        requests++;
        if (due_edge >= 0 && edges - due_edge >= DEFER_SURE)
          defer_sure++;
        else if (due_edge >= 0 && (edges - due_edge >= DEFER_MAY || due_tight))
          defer_maybe++;
        due_edge = -1;
      end
      if (!req && req_prev && req_pending)
        fail($sformatf("ch%0d snap_req fell with no beat_snap", chan));
      if (req && !req_pending && accept_edge >= 0 && edges - accept_edge > 4)
        fail($sformatf("ch%0d snap_req still high %0d cycles after the beat_snap", chan, edges - accept_edge));
      if (!req)
        accept_edge = -1;
      req_prev = req;

      // beat framing
      if (beat_vld) begin
        idle_run = 0;
        last_beat_ns = $realtime;
        if (beat_first) begin
          if (count > 0)
            err |= ERR_BEAT_FRAMING;
          count = 0;
          acc = '0;
          acc[15:0] = beat;
          count = 1;
          if (beat_snap) begin
            if (req_pending) begin
              cur = new;
              cur.stamp = g.vec.size();
              cur.len = req_len;
              cur.taken = req_len;
              g.snaps.push_back(cur);
              last_stamp = cur.stamp;
              key_pending = 1;
              shift_state = 1;
              bits = 0;
              req_pending = 0;
              accept_edge = edges;
            end else
              err |= ERR_SNAP_UNREQUESTED;
          end
        end else begin
          if (beat_snap)
            err |= ERR_SNAP_UNREQUESTED;
          if (count == 0)
            err |= ERR_BEAT_FRAMING;
          else begin
            acc[16*count +: 16] = beat;
            count++;
          end
        end
        if (count == 16)
          complete_vector();
      end else begin
        idle_run++;
        if (idle_run > idle_max)
          idle_max = idle_run;
      end

      // chain bits
      if (chain_vld) begin
        case (shift_state)
          0: if (chain_first) err |= ERR_CHAIN_UNEXPECTED;
          1: if (chain_first) begin
            shift_state = 2;
            take_bit(chain);
          end
          2: if (chain_first) begin
            cur.taken = bits;
            err |= ERR_CHAIN_FIRST_MID;
            shift_state = 3;
            recount = 1;
          end else
            take_bit(chain);
          default: begin
            if (chain_first)
              recount = 1;
            else
              recount++;
            if (recount >= cur.len) begin
              shift_state = 0;
              shift_end_edge = edges;
            end
          end
        endcase
      end
    endfunction
  endclass

  // quadrant driver
  class quad_driver;
    // channel and generator
    int chan = 0;
    bit [63:0] rng = '0;

    // traffic knobs
    bit run = 0;
    int budget = 0;
    bit no_answer = 0;
    int beat_idle_pct = 0;
    int change_pct = 0;
    int chain_idle_pct = 0;
    int shift_delay = 0;
    bit chain_always = 0;
    bit junk = 0;
    bit probe = 0;

    // injected faults
    int mid_first_at = 0;
    int mid_first_again = 0;
    bit drop_beat_first = 0;
    int cut_vector_at = 0;
    bit stray_snap = 0;
    bit stray_chain_first = 0;
    bit snap_no_first = 0;
    int gap_next = 0;

    // driver progress
    int beat = 0;
    bit [255:0] vec = '0;
    bit [255:0] last = '0;
    bit answered = 0;
    bit cutting = 0;
    bit no_first = 0;
    bit shift_pending = 0;
    int shift_wait = 0;
    bit shifting = 0;
    int shift_pos = 0;
    int shift_len = 0;
    int restarts = 0;
    int gap_left = 0;

    // port values
    bit [15:0] chain = '0;
    bit chain_vld = 0;
    bit chain_first = 0;
    bit [15:0] beat_data = '0;
    bit beat_vld = 0;
    bit beat_first = 0;
    bit beat_snap = 0;

    function new(int chan, bit [63:0] seed);
      this.chan = chan;
      rng = seed ^ (64'h9E37_79B9_7F4A_7C15 * (chan + 1));
      if (rng == 0)
        rng = 1;
      change_pct = 100;
      budget = -1;
    endfunction

    // xorshift generator
    function bit [31:0] rand32();
      rng ^= rng << 13;
      rng ^= rng >> 7;
      rng ^= rng << 17;
      return rng[63:32];
    endfunction

    // random percent test
    function bit chance(int pct);
      return (rand32() % 100) < pct;
    endfunction

    // idle test and clear
    function bit clean();
      return beat == 0 && !shifting && !shift_pending && gap_left == 0;
    endfunction

    function void clear();
      beat = 0;
      shifting = 0;
      shift_pending = 0;
      answered = 0;
      cutting = 0;
      gap_left = 0;
    endfunction

    // next vector
    function void new_vector();
      vec = last;
      for (int g = 0; g < 16; g++)
        if (chance(change_pct)) begin
          bit [15:0] b;
          b = 16'(rand32());
          if (b == last[16*g +: 16])
            b ^= 16'h0001;
          vec[16*g +: 16] = b;
        end
    endfunction

    function void step(quad_model m, bit req);
      // idle port values
      beat_vld = 0;
      beat_first = 0;
      beat_snap = 0;
      chain_vld = 0;
      chain_first = 0;
      beat_data = 16'(rand32());
      chain = 16'(rand32());

      // in reset, with an access on the last edge in reset and a vector from the first edge after it
      if (m.rel < 2) begin
        clear();
        if (m.rel == 1 && probe) begin
          beat_vld = 1;
          beat_first = 1;
          beat_snap = 1;
          chain_vld = 1;
          chain_first = 1;
        end else if (junk) begin
          beat_vld = chance(50);
          beat_first = chance(30);
          beat_snap = chance(10);
          chain_vld = chance(50);
          chain_first = chance(10);
        end
        return;
      end
      if (!req)
        answered = 0;

      // beat generation
      if (beat == 0) begin
        if (gap_left > 0)
          gap_left--;
        else if (gap_next > 0) begin
          gap_left = gap_next - 1;
          gap_next = 0;
        end else if (run && budget != 0 && !chance(beat_idle_pct)) begin
          new_vector();
          if (budget > 0)
            budget--;
          no_first = drop_beat_first;
          drop_beat_first = 0;
          cutting = cut_vector_at > 0;
          beat_vld = 1;
          beat_first = !no_first;
          beat_data = vec[15:0];
          if (req && !answered && !no_first && !cutting && !snap_no_first && !no_answer) begin
            beat_snap = 1;
            answered = 1;
            shift_pending = 1;
            shift_wait = shift_delay;
            shift_len = m.req_len;
          end else if (stray_snap && !req && !m.req_pending && !no_first && !cutting
                       && m.g.vec.size() - m.last_stamp + 4 < m.cfg_interval && m.shift_state == 0) begin
            beat_snap = 1;
            stray_snap = 0;
          end
          beat = 1;
        end
      end else if (!chance(beat_idle_pct)) begin
        beat_vld = 1;
        if (cutting && beat == cut_vector_at) begin
          cut_vector_at = 0;
          cutting = 0;
          new_vector();
          beat_first = 1;
          beat_data = vec[15:0];
          beat = 1;
        end else begin
          beat_data = vec[16*beat +: 16];
          if (snap_no_first && req && !answered && beat == 5) begin
            beat_snap = 1;
            snap_no_first = 0;
          end
          beat++;
          if (beat == 16) begin
            beat = 0;
            if (!no_first)
              last = vec;
            no_first = 0;
          end
        end
      end

      // chain shift
      if (shift_pending) begin
        if (shift_wait > 0)
          shift_wait--;
        else begin
          shift_pending = 0;
          shifting = 1;
          shift_pos = 0;
          restarts = 0;
        end
      end
      if (shifting) begin
        if (!chance(chain_idle_pct)) begin
          chain_vld = 1;
          chain_first = shift_pos == 0;
          if (restarts == 0 && mid_first_at > 0 && shift_pos == mid_first_at) begin
            chain_first = 1;
            shift_pos = 0;
            restarts = 1;
            mid_first_at = 0;
          end else if (restarts == 1 && mid_first_again > 0 && shift_pos == mid_first_again) begin
            chain_first = 1;
            shift_pos = 0;
            restarts = 2;
            mid_first_again = 0;
          end
          shift_pos++;
          if (shift_pos == shift_len)
            shifting = 0;
        end
      end else if (!shift_pending) begin
        chain_vld = chain_always || chance(30);
        if (stray_chain_first && m.shift_state == 0 && !req && !m.req_pending && beat_snap == 0) begin
          chain_vld = 1;
          chain_first = 1;
          stray_chain_first = 0;
        end
      end

      // control bits without their valid
      if (junk) begin
        if (!beat_vld) begin
          beat_first = chance(20);
          beat_snap = chance(10);
        end
        if (!chain_vld)
          chain_first = chance(20);
      end
    endfunction
  endclass

endpackage

// verilator lint_on WIDTHEXPAND
