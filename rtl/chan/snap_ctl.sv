module snap_ctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_vld,
  input  logic        beat_first,
  input  logic        beat_snap,
  input  logic        vec_done,
  input  logic        snap_en,
  input  logic [8:0]  snap_len,
  input  logic [15:0] snap_interval,
  input  logic [8:0]  snap_rptr,
  input  logic        snap_written,
  input  logic        discard_busy,
  output logic        snap_req,
  output logic        accept,
  output logic [8:0]  accept_len,
  output logic [1:0]  epoch,
  output logic        deferred_event,
  output logic        unrequested
);

  // snapshot queue read pointer
  logic [8:0] rptr_gray;
  logic [8:0] rptr;

  cre_sync #(
    .WIDTH (9)
  ) u_rptr_sync (
    .clk (clk),
    .d   (snap_rptr),
    .q   (rptr_gray)
  );

  // gray to binary
  always_ff @(posedge clk) begin
    for (int i = 0; i < 9; i++) begin
      rptr[i] <= ^(rptr_gray >> i);
    end
  end

  // interval and room, each registered before use
  logic [15:0] since;
  logic        due;
  logic [8:0]  committed;
  logic [8:0]  used;
  logic        room;
  logic        in_flight;
  logic        deferred;

  assign used = committed + {3'b0, snap_len[8:6], 3'b001} - rptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since <= '0;
      due   <= 1'b0;
      room  <= 1'b0;
    end else begin
      if (accept) begin
        since <= '0;
      end else if (vec_done && since != 16'hFFFF) begin
        since <= since + 16'd1;
      end
      due  <= !accept && since >= snap_interval;
      room <= !used[8] || used == 9'd256;
    end
  end

  // request, acceptance and epoch
  logic requested;
  logic blocked;
  logic raise;

  // the reset synchroniser asserts without a clock, so the request drops at
  // once even while the quadrant clock is stopped.
  assign snap_req       = requested && rst_n;
  assign blocked        = in_flight || discard_busy || !room;
  assign raise          = !requested && due && snap_en && !blocked;
  assign accept         = beat_vld && beat_first && beat_snap && requested;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested      <= 1'b0;
      accept_len     <= 9'd256;
      epoch          <= '0;
      committed      <= '0;
      in_flight      <= 1'b0;
      deferred       <= 1'b0;
      deferred_event <= 1'b0;
      unrequested    <= 1'b0;
    end else begin
      // status pulses
      deferred_event <= 1'b0;
      unrequested    <= beat_vld && beat_snap && !(beat_first && requested);
      // raise a request
      if (raise) begin
        requested  <= 1'b1;
        accept_len <= snap_len;
      end
      if (!requested && due && snap_en && blocked && !deferred) begin
        deferred       <= 1'b1;
        deferred_event <= 1'b1;
      end
      // accepted snapshot
      if (accept) begin
        requested <= 1'b0;
        epoch     <= epoch + 2'd1;
        committed <= committed + {3'b0, accept_len[8:6], 3'b001};
        in_flight <= 1'b1;
        deferred  <= 1'b0;
      end else if (snap_written) begin
        in_flight <= 1'b0;
      end
    end
  end

endmodule
