module rpack (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept,
  input  logic [2:0]       accept_rows,
  input  logic [1:0]       epoch,
  input  logic [39:0]      stamp,
  input  logic             lane_vld,
  input  logic [63:0]      lane_data,
  input  logic             lane_last,
  input  logic             lane_abort,
  output logic             lane_take,
  input  logic [1:0]       buf_full,
  input  logic [1:0][255:0] buf_data,
  input  logic [1:0][15:0] buf_mask,
  input  logic [1:0][4:0]  buf_count,
  input  logic [1:0][39:0] buf_stamp,
  input  logic [1:0]       buf_key,
  output logic [1:0]       buf_release,
  input  logic             vec_lost,
  input  logic [39:0]      vec_lost_stamp,
  output logic             lost_hold,
  input  logic             flush,
  input  logic             idle,
  input  logic [6:0]       log_rptr,
  output logic             fifo_wr_en,
  output logic [132:0]     fifo_wr_data,
  input  logic             fifo_wr_full,
  output logic             snap_written,
  output logic             vec_drop,
  input  logic             scan_en
);

  // record kinds
  localparam logic [1:0] KIND_SNAP = 2'd1;
  localparam logic [1:0] KIND_LOG  = 2'd2;

  // saturating counter add
  function automatic logic [31:0] add_saturate(input logic [31:0] value, input logic [31:0] increment);
    logic [32:0] sum;
    sum = {1'b0, value} + {1'b0, increment};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // snapshot producer
  typedef enum logic [1:0] {
    SNAP_IDLE,
    SNAP_HEAD,
    SNAP_LANE,
    SNAP_CRC
  } snap_state_t;

  snap_state_t snap_state;
  logic [39:0] snap_stamp;
  logic [2:0]  snap_rows;
  logic        snap_abort;
  logic        snap_op_vld;
  logic        snap_op_rdy;
  logic [63:0] snap_op_data;
  logic        snap_out_vld;
  logic [127:0] snap_out_data;
  logic [1:0]  snap_out_epoch;
  logic        snap_out_eos;
  logic        snap_take;

  // snapshot sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_state <= SNAP_IDLE;
      snap_abort <= 1'b0;
    end else begin
      case (snap_state)
        SNAP_IDLE: begin
          if (accept) begin
            snap_state <= SNAP_HEAD;
          end
        end
        SNAP_HEAD: begin
          if (snap_op_rdy) begin
            snap_state <= SNAP_LANE;
          end
        end
        SNAP_LANE: begin
          if (lane_take && lane_last) begin
            snap_state <= SNAP_CRC;
            snap_abort <= lane_abort;
          end
        end
        default: begin
          if (snap_op_rdy) begin
            snap_state <= SNAP_IDLE;
          end
        end
      endcase
    end
  end

  // the crc op emits exactly one word, the snapshot's last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_out_eos <= 1'b0;
    end else if (snap_state == SNAP_CRC && snap_op_rdy) begin
      snap_out_eos <= 1'b1;
    end else if (snap_take) begin
      snap_out_eos <= 1'b0;
    end
  end

  // stamp and rows at acceptance
  always_ff @(posedge clk) begin
    if (snap_state == SNAP_IDLE && accept) begin
      snap_stamp <= stamp;
      snap_rows  <= accept_rows;
    end
  end

  // snapshot ops
  assign lane_take    = snap_state == SNAP_LANE && lane_vld && snap_op_rdy;
  assign snap_op_vld  = snap_state == SNAP_HEAD || snap_state == SNAP_CRC || (snap_state == SNAP_LANE && lane_vld);
  assign snap_op_data = snap_state == SNAP_HEAD ? {5'b0, snap_rows, snap_stamp, 8'h00, 4'h0, 4'h2} : lane_data;

  // snapshot stream
  rpack_stream #(
    .VARIABLE (1'b0)
  ) u_snap_stream (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_vld    (snap_op_vld),
    .op_count  (snap_state == SNAP_CRC ? 3'd2 : 3'd4),
    .op_data   (snap_op_data),
    .op_crc    (snap_state == SNAP_CRC),
    .op_invert (snap_abort),
    .op_flush  (snap_state == SNAP_CRC),
    .op_epoch  (epoch),
    .op_rdy    (snap_op_rdy),
    .out_vld   (snap_out_vld),
    .out_data  (snap_out_data),
    .out_epoch (snap_out_epoch),
    .out_take  (snap_take),
    .scan_en   (scan_en)
  );

  // log queue read pointer
  logic [6:0] rptr_gray;
  logic [6:0] rptr;

  cre_sync #(
    .WIDTH (7)
  ) u_rptr_sync (
    .clk (clk),
    .d   (log_rptr),
    .q   (rptr_gray)
  );

  // gray to binary
  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++) begin
      rptr[i] <= ^(rptr_gray >> i);
    end
  end

  // log producer
  typedef enum logic [3:0] {
    LOG_IDLE,
    LOG_EVAL,
    LOG_ROOM,
    LOG_DECIDE,
    LOG_VHEAD,
    LOG_VDATA,
    LOG_LHEAD,
    LOG_LCOUNT,
    LOG_LCRC,
    LOG_ETAG,
    LOG_ECRC,
    LOG_PAD
  } log_state_t;

  // log record state
  log_state_t  log_state;
  logic        head;
  logic        record_open;
  logic [3:0]  vectors;
  logic [9:0]  field_count;
  logic [9:0]  field_total;
  logic        room_ok;
  logic        eval_loss;
  logic        pad_after;
  logic [2:0]  part;
  logic [1:0]  log_epoch;
  logic [1:0]  pad_epoch;

  // close requests, each with the epoch that its log words close: the epoch in force
  // when it was made, or for a snapshot's own close the epoch that the snapshot opens
  logic        close_pending;
  logic [1:0]  close_after;
  logic [1:0]  close_epoch;
  logic [1:0][1:0] after_epoch;
  logic [1:0]  req_epoch;
  logic [1:0]  waiting;
  logic        head_done;
  logic        close_req;

  // loss counts
  logic        lost_pending;
  logic [39:0] lost_stamp;
  logic [31:0] lost_count;
  logic        loss_pending;
  logic [39:0] loss_stamp;
  logic [31:0] loss_count;

  // log op register
  logic        log_op_vld;
  logic [2:0]  log_op_count;
  logic [63:0] log_op_data;
  logic        log_op_crc;
  logic        log_op_flush;
  logic [1:0]  log_op_epoch;
  logic        log_op_rdy;
  logic        op_free;

  assign op_free   = !log_op_vld || log_op_rdy;
  assign close_req = accept || flush || idle;
  assign req_epoch = accept ? epoch + 2'd1 : epoch;
  assign lost_hold = lost_pending;

  // head vector
  logic [255:0] head_data;
  logic [15:0]  head_mask;
  logic [4:0]   head_count;
  logic [39:0]  head_stamp;
  logic         head_key;
  logic         head_full;

  assign head_data  = buf_data[head];
  assign head_mask  = buf_mask[head];
  assign head_count = buf_count[head];
  assign head_stamp = buf_stamp[head];
  assign head_key   = buf_key[head];
  assign head_full  = buf_full[head];

  // one part of up to four fields: tag, mask, then the changed beats
  logic [319:0] sequence_fields;
  logic [63:0]  part_raw;
  logic [63:0]  part_data;
  logic [5:0]   part_first;
  logic [5:0]   sequence_end;
  logic         part_last;
  logic [2:0]   part_fields;

  assign sequence_fields = {32'b0, head_data, head_mask, 8'hA5, head_stamp[7:0]};
  assign part_raw        = sequence_fields[{part, 6'b0} +: 64];
  assign part_first      = {1'b0, part, 2'b0};
  assign sequence_end    = {1'b0, head_count} + 6'd2;
  assign part_last       = part_first + 6'd4 >= sequence_end;
  assign part_fields     = part_last ? 3'(sequence_end - part_first) : 3'd4;

  // zero the unused fields
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      part_data[16*i +: 16] = (3'(i) < part_fields) ? part_raw[16*i +: 16] : 16'h0000;
    end
  end

  // head leaves the buffer this cycle, logged or dropped
  assign head_done = (log_state == LOG_VDATA && op_free && part_last)
                   || (log_state == LOG_DECIDE && !room_ok && (!eval_loss || head_full));
  assign waiting   = buf_full & ~buf_release & ~(head_done ? (head ? 2'b10 : 2'b01) : 2'b00);

  // room check: words up to the end of field_total against the read pointer
  logic [4:0] need;
  logic [6:0] words;
  logic [6:0] used;

  assign need  = eval_loss ? 5'd8 : (record_open ? 5'd0 : 5'd7) + 5'd2 + head_count;
  assign words = field_total[9:3] + {6'b0, field_total[2:0] != 3'd0};
  assign used  = words - rptr;

  // log sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_state     <= LOG_IDLE;
      head          <= 1'b0;
      record_open   <= 1'b0;
      vectors       <= '0;
      field_count   <= '0;
      field_total   <= '0;
      room_ok       <= 1'b0;
      eval_loss     <= 1'b0;
      pad_after     <= 1'b0;
      part          <= '0;
      log_epoch     <= '0;
      pad_epoch     <= '0;
      close_pending <= 1'b0;
      close_after   <= '0;
      close_epoch   <= '0;
      after_epoch   <= '0;
      lost_pending  <= 1'b0;
      lost_stamp    <= '0;
      lost_count    <= '0;
      loss_pending  <= 1'b0;
      loss_stamp    <= '0;
      loss_count    <= '0;
      log_op_vld    <= 1'b0;
      log_op_count  <= '0;
      log_op_data   <= '0;
      log_op_crc    <= 1'b0;
      log_op_flush  <= 1'b0;
      log_op_epoch  <= '0;
      buf_release   <= '0;
      vec_drop      <= 1'b0;
    end else begin
      // single-cycle pulses
      buf_release <= '0;
      vec_drop    <= 1'b0;

      // op taken by the stream
      if (log_op_vld && log_op_rdy) begin
        log_op_vld <= 1'b0;
      end

      // a close request waits behind the newest vector completed before it,
      // and is taken once that vector has been logged or dropped.
      // requests that meet with no vector between them close as one, with the newer epoch.
      if (head_done && close_after[head]) begin
        close_pending     <= 1'b1;
        close_after[head] <= 1'b0;
        close_epoch       <= after_epoch[head];
      end
      if (close_req) begin
        if (waiting == 2'b00) begin
          close_pending <= 1'b1;
          close_epoch   <= req_epoch;
        end else if (waiting == 2'b11) begin
          close_after[!head] <= 1'b1;
          after_epoch[!head] <= req_epoch;
        end else begin
          close_after[waiting[1]] <= 1'b1;
          after_epoch[waiting[1]] <= req_epoch;
        end
      end

      // vectors lost at the buffer
      if (vec_lost) begin
        lost_pending <= 1'b1;
        if (!lost_pending) begin
          lost_stamp <= vec_lost_stamp;
          lost_count <= 32'd1;
        end else begin
          lost_count <= add_saturate(lost_count, 32'd1);
        end
      end

      case (log_state)
        LOG_IDLE: begin
          if (close_pending) begin
            close_pending <= close_req && waiting == 2'b00;
            pad_epoch     <= close_epoch;
            pad_after     <= 1'b1;
            if (record_open) begin
              log_state <= LOG_ETAG;
            end else begin
              log_state <= LOG_PAD;
            end
          end else if (lost_pending && buf_full == 2'b00 && !vec_lost) begin
            lost_pending <= 1'b0;
            loss_pending <= 1'b1;
            if (loss_pending) begin
              loss_count <= add_saturate(loss_count, lost_count);
            end else begin
              loss_stamp <= lost_stamp;
              loss_count <= lost_count;
            end
            pad_after <= 1'b0;
            if (record_open) begin
              log_state <= LOG_ETAG;
            end
          end else if (loss_pending) begin
            eval_loss <= 1'b1;
            log_state <= LOG_EVAL;
          end else if (head_full) begin
            eval_loss <= 1'b0;
            log_state <= LOG_EVAL;
          end
        end
        LOG_EVAL: begin
          field_total <= field_count + {5'b0, need};
          log_state   <= LOG_ROOM;
        end
        LOG_ROOM: begin
          room_ok   <= !used[6] || used == 7'd64;
          log_state <= LOG_DECIDE;
        end
        LOG_DECIDE: begin
          if (room_ok) begin
            field_count <= field_total;
            if (eval_loss) begin
              loss_pending <= 1'b0;
              log_state    <= LOG_LHEAD;
            end else begin
              part      <= '0;
              if (record_open) begin
                log_state <= LOG_VDATA;
              end else begin
                log_state <= LOG_VHEAD;
              end
            end
          end else if (eval_loss) begin
            if (head_full) begin
              loss_count     <= add_saturate(loss_count, 32'd1);
              buf_release    <= head ? 2'b10 : 2'b01;
              head           <= !head;
              vec_drop       <= 1'b1;
            end
            log_state <= LOG_IDLE;
          end else begin
            loss_pending <= 1'b1;
            if (loss_pending) begin
              loss_count <= add_saturate(loss_count, 32'd1);
            end else begin
              loss_stamp <= head_stamp;
              loss_count <= 32'd1;
            end
            buf_release <= head ? 2'b10 : 2'b01;
            head        <= !head;
            vec_drop    <= 1'b1;
            pad_after   <= 1'b0;
            if (record_open) begin
              log_state <= LOG_ETAG;
            end else begin
              log_state <= LOG_IDLE;
            end
          end
        end
        LOG_VHEAD: begin
          if (op_free) begin
            log_op_vld   <= 1'b1;
            log_op_count <= 3'd4;
            log_op_data  <= {8'h00, head_stamp, 7'b0, head_key, 4'h0, 4'h1};
            log_op_crc   <= 1'b0;
            log_op_flush <= 1'b0;
            log_op_epoch <= log_epoch;
            record_open  <= 1'b1;
            log_state    <= LOG_VDATA;
          end
        end
        LOG_VDATA: begin
          if (op_free) begin
            log_op_vld   <= 1'b1;
            log_op_count <= part_fields;
            log_op_data  <= part_data;
            log_op_crc   <= 1'b0;
            log_op_flush <= 1'b0;
            log_op_epoch <= log_epoch;
            part         <= part + 3'd1;
            if (part_last) begin
              vectors     <= vectors + 4'd1;
              buf_release <= head ? 2'b10 : 2'b01;
              head        <= !head;
              pad_after   <= 1'b0;
              if (vectors == 4'd7) begin
                log_state <= LOG_ETAG;
              end else begin
                log_state <= LOG_IDLE;
              end
            end
          end
        end
        LOG_LHEAD: begin
          if (op_free) begin
            log_op_vld   <= 1'b1;
            log_op_count <= 3'd4;
            log_op_data  <= {8'h00, loss_stamp, 8'h02, 4'h0, 4'h3};
            log_op_crc   <= 1'b0;
            log_op_flush <= 1'b0;
            log_op_epoch <= log_epoch;
            log_state    <= LOG_LCOUNT;
          end
        end
        LOG_LCOUNT: begin
          if (op_free) begin
            log_op_vld   <= 1'b1;
            log_op_count <= 3'd2;
            log_op_data  <= {32'b0, loss_count};
            log_op_crc   <= 1'b0;
            log_op_flush <= 1'b0;
            log_op_epoch <= log_epoch;
            log_state    <= LOG_LCRC;
          end
        end
        LOG_ETAG: begin
          if (op_free) begin
            log_op_vld   <= 1'b1;
            log_op_count <= 3'd1;
            log_op_data  <= {48'b0, 8'hE0, 4'h0, vectors};
            log_op_crc   <= 1'b0;
            log_op_flush <= 1'b0;
            log_op_epoch <= log_epoch;
            log_state    <= LOG_ECRC;
          end
        end
        LOG_LCRC,
        LOG_ECRC: begin
          if (op_free) begin
            log_op_vld   <= 1'b1;
            log_op_count <= 3'd2;
            log_op_data  <= '0;
            log_op_crc   <= 1'b1;
            log_op_flush <= 1'b0;
            log_op_epoch <= log_epoch;
            record_open  <= 1'b0;
            vectors      <= '0;
            if (pad_after && log_state == LOG_ECRC) begin
              log_state <= LOG_PAD;
            end else begin
              log_state <= LOG_IDLE;
            end
          end
        end
        default: begin
          if (op_free) begin
            log_op_vld    <= 1'b1;
            log_op_count  <= 3'd0;
            log_op_data   <= '0;
            log_op_crc    <= 1'b0;
            log_op_flush  <= 1'b1;
            log_op_epoch  <= log_epoch;
            field_count   <= {field_count[9:3] + {6'b0, field_count[2:0] != 3'd0}, 3'b000};
            log_epoch     <= pad_epoch;
            log_state     <= LOG_IDLE;
          end
        end
      endcase
    end
  end

  // log stream
  logic        log_out_vld;
  logic [127:0] log_out_data;
  logic [1:0]  log_out_epoch;
  logic        log_take;

  rpack_stream #(
    .VARIABLE (1'b1)
  ) u_log_stream (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_vld    (log_op_vld),
    .op_count  (log_op_count),
    .op_data   (log_op_data),
    .op_crc    (log_op_crc),
    .op_invert (1'b0),
    .op_flush  (log_op_flush),
    .op_epoch  (log_op_epoch),
    .op_rdy    (log_op_rdy),
    .out_vld   (log_out_vld),
    .out_data  (log_out_data),
    .out_epoch (log_out_epoch),
    .out_take  (log_take),
    .scan_en   (scan_en)
  );

  // fifo pushes alternate between the streams. a snapshot's last word waits
  // until every log word of the previous epoch has been pushed, so those words
  // always reach the fifo ahead of it.
  logic closing;
  logic hold_last;
  logic snap_ready;
  logic pick_log;
  logic push;
  logic last_snap;

  assign closing = pad_after && (log_state == LOG_ETAG || log_state == LOG_ECRC || log_state == LOG_PAD);
  assign hold_last = close_pending
                   || close_after != 2'b00
                   || closing
                   || (log_op_vld && log_op_epoch != snap_out_epoch)
                   || (log_out_vld && log_out_epoch != snap_out_epoch);
  assign snap_ready = snap_out_vld && !(snap_out_eos && hold_last);
  assign pick_log   = log_out_vld && (!snap_ready || last_snap);
  assign fifo_wr_en = snap_ready || log_out_vld;
  assign push       = fifo_wr_en && !fifo_wr_full;
  assign snap_take  = push && !pick_log;
  assign log_take   = push && pick_log;

  assign fifo_wr_data = pick_log ? {log_out_data, KIND_LOG, log_out_epoch, 1'b0}
                                 : {snap_out_data, KIND_SNAP, snap_out_epoch, snap_out_eos};

  // push turn and written pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_snap    <= 1'b0;
      snap_written <= 1'b0;
    end else begin
      if (push) begin
        last_snap <= snap_take;
      end
      snap_written <= snap_take && snap_out_eos;
    end
  end

endmodule
