module cre_chan #(
  parameter int FIFO_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ech_clk,
  input  logic         ech_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  q_chain,
  input  logic         q_chain_vld,
  input  logic         q_chain_first,
  input  logic [15:0]  q_beat,
  input  logic         q_beat_vld,
  input  logic         q_beat_first,
  input  logic         q_beat_snap,
  output logic         q_snap_req,
  output logic [127:0] c_data,
  output logic [1:0]   c_kind,
  output logic [1:0]   c_epoch,
  output logic         c_eos,
  output logic         c_vld,
  input  logic         c_rdy,
  input  logic [8:0]   c_snap_rptr,
  input  logic [6:0]   c_log_rptr,
  input  logic [7:0]   ring_i_dat,
  input  logic         ring_i_vld,
  input  logic         ring_i_sop,
  output logic [7:0]   ring_o_dat,
  output logic         ring_o_vld,
  output logic         ring_o_sop,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // reset synchronisers
  logic ech_rst_sync_n;
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  chan_reset u_reset (
    .ech_clk         (ech_clk),
    .ech_rst_n       (ech_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ech_rst_sync_n  (ech_rst_sync_n),
    .core_rst_sync_n (core_rst_sync_n),
    .ring_rst_sync_n (ring_rst_sync_n)
  );

  // quadrant input register
  logic [15:0] chain;
  logic        chain_vld;
  logic        chain_first;
  logic [15:0] beat;
  logic        beat_vld;
  logic        beat_first;
  logic        beat_snap;

  always_ff @(posedge ech_clk) begin
    if (!ech_rst_sync_n) begin
      chain_vld   <= 1'b0;
      chain_first <= 1'b0;
      beat_vld    <= 1'b0;
      beat_first  <= 1'b0;
      beat_snap   <= 1'b0;
    end else begin
      chain_vld   <= q_chain_vld;
      chain_first <= q_chain_first;
      beat_vld    <= q_beat_vld;
      beat_first  <= q_beat_first;
      beat_snap   <= q_beat_snap;
    end
  end

  // quadrant data, no reset
  always_ff @(posedge ech_clk) begin
    chain <= q_chain;
    beat  <= q_beat;
  end

  // snapshot control
  logic        accept;
  logic [8:0]  accept_len;
  logic [1:0]  epoch;
  logic        deferred_event;
  logic        unrequested;
  logic        vec_done;
  logic        snap_en;
  logic [8:0]  snap_len;
  logic [15:0] snap_interval;
  logic        snap_written;
  logic        discard_busy;

  snap_ctl u_snap_ctl (
    .clk            (ech_clk),
    .rst_n          (ech_rst_sync_n),
    .beat_vld       (beat_vld),
    .beat_first     (beat_first),
    .beat_snap      (beat_snap),
    .vec_done       (vec_done),
    .snap_en        (snap_en),
    .snap_len       (snap_len),
    .snap_interval  (snap_interval),
    .snap_rptr      (c_snap_rptr),
    .snap_written   (snap_written),
    .discard_busy   (discard_busy),
    .snap_req       (q_snap_req),
    .accept         (accept),
    .accept_len     (accept_len),
    .epoch          (epoch),
    .deferred_event (deferred_event),
    .unrequested    (unrequested)
  );

  // shadow-chain receiver
  logic        lane_vld;
  logic [63:0] lane_data;
  logic        lane_last;
  logic        lane_abort;
  logic        lane_take;
  logic        first_mid;
  logic        first_unexpected;

  shr_rx u_shr_rx (
    .clk              (ech_clk),
    .rst_n            (ech_rst_sync_n),
    .chain            (chain),
    .chain_vld        (chain_vld),
    .chain_first      (chain_first),
    .accept           (accept),
    .accept_len       (accept_len),
    .lane_vld         (lane_vld),
    .lane_data        (lane_data),
    .lane_last        (lane_last),
    .lane_abort       (lane_abort),
    .lane_take        (lane_take),
    .discard_busy     (discard_busy),
    .first_mid        (first_mid),
    .first_unexpected (first_unexpected),
    .scan_en          (scan_en)
  );

  // input delta encoder
  logic [1:0]        buf_full;
  logic [1:0][255:0] buf_data;
  logic [1:0][15:0]  buf_mask;
  logic [1:0][4:0]   buf_count;
  logic [1:0][39:0]  buf_stamp;
  logic [1:0]        buf_key;
  logic [1:0]        buf_release;
  logic              lost_hold;
  logic              vec_lost;
  logic [39:0]       vec_lost_stamp;
  logic [39:0]       stamp;
  logic              framing;
  logic              idle;

  idelta u_idelta (
    .clk            (ech_clk),
    .rst_n          (ech_rst_sync_n),
    .beat           (beat),
    .beat_vld       (beat_vld),
    .beat_first     (beat_first),
    .accept         (accept),
    .buf_full       (buf_full),
    .buf_data       (buf_data),
    .buf_mask       (buf_mask),
    .buf_count      (buf_count),
    .buf_stamp      (buf_stamp),
    .buf_key        (buf_key),
    .buf_release    (buf_release),
    .lost_hold      (lost_hold),
    .vec_done       (vec_done),
    .vec_lost       (vec_lost),
    .vec_lost_stamp (vec_lost_stamp),
    .stamp          (stamp),
    .framing        (framing),
    .idle           (idle),
    .scan_en        (scan_en)
  );

  // record packer
  logic         flush;
  logic         fifo_wr_en;
  logic [132:0] fifo_wr_data;
  logic         fifo_wr_full;
  logic         vec_drop;

  rpack u_rpack (
    .clk            (ech_clk),
    .rst_n          (ech_rst_sync_n),
    .accept         (accept),
    .accept_rows    (accept_len[8:6]),
    .epoch          (epoch),
    .stamp          (stamp),
    .lane_vld       (lane_vld),
    .lane_data      (lane_data),
    .lane_last      (lane_last),
    .lane_abort     (lane_abort),
    .lane_take      (lane_take),
    .buf_full       (buf_full),
    .buf_data       (buf_data),
    .buf_mask       (buf_mask),
    .buf_count      (buf_count),
    .buf_stamp      (buf_stamp),
    .buf_key        (buf_key),
    .buf_release    (buf_release),
    .vec_lost       (vec_lost),
    .vec_lost_stamp (vec_lost_stamp),
    .lost_hold      (lost_hold),
    .flush          (flush),
    .idle           (idle),
    .log_rptr       (c_log_rptr),
    .fifo_wr_en     (fifo_wr_en),
    .fifo_wr_data   (fifo_wr_data),
    .fifo_wr_full   (fifo_wr_full),
    .snap_written   (snap_written),
    .vec_drop       (vec_drop),
    .scan_en        (scan_en)
  );

  // clock crossing to core_clk
  xfifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (133)
  ) u_xfifo (
    .wr_clk   (ech_clk),
    .wr_rst_n (ech_rst_sync_n),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_wr_full),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_sync_n),
    .rd_rdy   (c_rdy),
    .rd_vld   (c_vld),
    .rd_data  ({c_data, c_kind, c_epoch, c_eos}),
    .scan_en  (scan_en)
  );

  // register ring stop
  logic        acc_req;
  logic [7:0]  acc_cmd;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [7:0]  acc_status;
  logic [31:0] acc_rdata;

  ring_node u_ring_node (
    .clk        (ring_clk),
    .rst_n      (ring_rst_sync_n),
    .in_dat     (ring_i_dat),
    .in_vld     (ring_i_vld),
    .in_sop     (ring_i_sop),
    .out_dat    (ring_o_dat),
    .out_vld    (ring_o_vld),
    .out_sop    (ring_o_sop),
    .acc_req    (acc_req),
    .acc_cmd    (acc_cmd),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_status (acc_status),
    .acc_rdata  (acc_rdata),
    .scan_en    (scan_en)
  );

  // channel registers
  chan_regs u_regs (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .acc_req          (acc_req),
    .acc_cmd          (acc_cmd),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (acc_done),
    .acc_status       (acc_status),
    .acc_rdata        (acc_rdata),
    .ech_clk          (ech_clk),
    .ech_rst_n        (ech_rst_sync_n),
    .snap_len         (snap_len),
    .snap_interval    (snap_interval),
    .snap_en          (snap_en),
    .flush            (flush),
    .stamp            (stamp),
    .accept           (accept),
    .deferred_event   (deferred_event),
    .vec_drop         (vec_drop),
    .vec_lost         (vec_lost),
    .first_mid        (first_mid),
    .first_unexpected (first_unexpected),
    .framing          (framing),
    .unrequested      (unrequested),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .words_out_vld    (c_vld),
    .scan_en          (scan_en)
  );

endmodule
