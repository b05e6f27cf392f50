module cre_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // quadrant 0
  input  logic         ech_clk_0,
  input  logic         ech_rst_n_0,
  input  logic [15:0]  ch0_chain,
  input  logic         ch0_chain_vld,
  input  logic         ch0_chain_first,
  input  logic [15:0]  ch0_beat,
  input  logic         ch0_beat_vld,
  input  logic         ch0_beat_first,
  input  logic         ch0_beat_snap,
  output logic         ch0_snap_req,

  // quadrant 1
  input  logic         ech_clk_1,
  input  logic         ech_rst_n_1,
  input  logic [15:0]  ch1_chain,
  input  logic         ch1_chain_vld,
  input  logic         ch1_chain_first,
  input  logic [15:0]  ch1_beat,
  input  logic         ch1_beat_vld,
  input  logic         ch1_beat_first,
  input  logic         ch1_beat_snap,
  output logic         ch1_snap_req,

  // quadrant 2
  input  logic         ech_clk_2,
  input  logic         ech_rst_n_2,
  input  logic [15:0]  ch2_chain,
  input  logic         ch2_chain_vld,
  input  logic         ch2_chain_first,
  input  logic [15:0]  ch2_beat,
  input  logic         ch2_beat_vld,
  input  logic         ch2_beat_first,
  input  logic         ch2_beat_snap,
  output logic         ch2_snap_req,

  // quadrant 3
  input  logic         ech_clk_3,
  input  logic         ech_rst_n_3,
  input  logic [15:0]  ch3_chain,
  input  logic         ch3_chain_vld,
  input  logic         ch3_chain_first,
  input  logic [15:0]  ch3_beat,
  input  logic         ch3_beat_vld,
  input  logic         ch3_beat_first,
  input  logic         ch3_beat_snap,
  output logic         ch3_snap_req,

  // drain port
  output logic [127:0] drn_data,
  output logic [1:0]   drn_chan,
  output logic         drn_kind,
  output logic         drn_valid,
  input  logic         drn_ready,

  // register ring
  input  logic [7:0]   ring_i_dat,
  input  logic         ring_i_vld,
  input  logic         ring_i_sop,
  output logic [7:0]   ring_o_dat,
  output logic         ring_o_vld,
  output logic         ring_o_sop,

  // scan chain ports
  input  logic         scan_en,
  // the top's own chain ends are joined when scan is inserted
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  // reset synchronisers
  logic       core_rst_sync_n;
  logic [3:0] chan_rst_n;
  logic       ring_rst_sync_n;

  top_reset u_reset (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .ech_rst_n       ({ech_rst_n_3, ech_rst_n_2, ech_rst_n_1, ech_rst_n_0}),
    .core_rst_sync_n (core_rst_sync_n),
    .chan_rst_sync_n (chan_rst_n),
    .ring_rst_sync_n (ring_rst_sync_n)
  );

  // channel partitions
  logic [3:0][127:0] c_data;
  logic [3:0][1:0]   c_kind;
  logic [3:0][1:0]   c_epoch;
  logic [3:0]        c_eos;
  logic [3:0]        c_vld;
  logic [3:0]        c_rdy;
  logic [3:0][8:0]   c_snap_rptr;
  logic [3:0][6:0]   c_log_rptr;

  // ring order: top, ch0, ch1, ch3, ch2
  logic [7:0] ring_top_dat;
  logic       ring_top_vld;
  logic       ring_top_sop;
  logic [7:0] ring_ch0_dat;
  logic       ring_ch0_vld;
  logic       ring_ch0_sop;
  logic [7:0] ring_ch1_dat;
  logic       ring_ch1_vld;
  logic       ring_ch1_sop;
  logic [7:0] ring_ch3_dat;
  logic       ring_ch3_vld;
  logic       ring_ch3_sop;
  logic [7:0] ring_ch2_dat;
  logic       ring_ch2_vld;
  logic       ring_ch2_sop;

  // top chain outputs tied low
  assign scan_out[7:0] = '0;


  cre_chan u_ch0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ech_clk         (ech_clk_0),
    .ech_rst_n       (ech_rst_n_0),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .q_chain         (ch0_chain),
    .q_chain_vld     (ch0_chain_vld),
    .q_chain_first   (ch0_chain_first),
    .q_beat          (ch0_beat),
    .q_beat_vld      (ch0_beat_vld),
    .q_beat_first    (ch0_beat_first),
    .q_beat_snap     (ch0_beat_snap),
    .q_snap_req      (ch0_snap_req),
    .c_data          (c_data[0]),
    .c_kind          (c_kind[0]),
    .c_epoch         (c_epoch[0]),
    .c_eos           (c_eos[0]),
    .c_vld           (c_vld[0]),
    .c_rdy           (c_rdy[0]),
    .c_snap_rptr     (c_snap_rptr[0]),
    .c_log_rptr      (c_log_rptr[0]),
    .ring_i_dat      (ring_top_dat),
    .ring_i_vld      (ring_top_vld),
    .ring_i_sop      (ring_top_sop),
    .ring_o_dat      (ring_ch0_dat),
    .ring_o_vld      (ring_ch0_vld),
    .ring_o_sop      (ring_ch0_sop),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8])
  );


  cre_chan u_ch1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ech_clk         (ech_clk_1),
    .ech_rst_n       (ech_rst_n_1),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .q_chain         (ch1_chain),
    .q_chain_vld     (ch1_chain_vld),
    .q_chain_first   (ch1_chain_first),
    .q_beat          (ch1_beat),
    .q_beat_vld      (ch1_beat_vld),
    .q_beat_first    (ch1_beat_first),
    .q_beat_snap     (ch1_beat_snap),
    .q_snap_req      (ch1_snap_req),
    .c_data          (c_data[1]),
    .c_kind          (c_kind[1]),
    .c_epoch         (c_epoch[1]),
    .c_eos           (c_eos[1]),
    .c_vld           (c_vld[1]),
    .c_rdy           (c_rdy[1]),
    .c_snap_rptr     (c_snap_rptr[1]),
    .c_log_rptr      (c_log_rptr[1]),
    .ring_i_dat      (ring_ch0_dat),
    .ring_i_vld      (ring_ch0_vld),
    .ring_i_sop      (ring_ch0_sop),
    .ring_o_dat      (ring_ch1_dat),
    .ring_o_vld      (ring_ch1_vld),
    .ring_o_sop      (ring_ch1_sop),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16])
  );


  cre_chan u_ch2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ech_clk         (ech_clk_2),
    .ech_rst_n       (ech_rst_n_2),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .q_chain         (ch2_chain),
    .q_chain_vld     (ch2_chain_vld),
    .q_chain_first   (ch2_chain_first),
    .q_beat          (ch2_beat),
    .q_beat_vld      (ch2_beat_vld),
    .q_beat_first    (ch2_beat_first),
    .q_beat_snap     (ch2_beat_snap),
    .q_snap_req      (ch2_snap_req),
    .c_data          (c_data[2]),
    .c_kind          (c_kind[2]),
    .c_epoch         (c_epoch[2]),
    .c_eos           (c_eos[2]),
    .c_vld           (c_vld[2]),
    .c_rdy           (c_rdy[2]),
    .c_snap_rptr     (c_snap_rptr[2]),
    .c_log_rptr      (c_log_rptr[2]),
    .ring_i_dat      (ring_ch3_dat),
    .ring_i_vld      (ring_ch3_vld),
    .ring_i_sop      (ring_ch3_sop),
    .ring_o_dat      (ring_ch2_dat),
    .ring_o_vld      (ring_ch2_vld),
    .ring_o_sop      (ring_ch2_sop),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24])
  );


  cre_chan u_ch3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ech_clk         (ech_clk_3),
    .ech_rst_n       (ech_rst_n_3),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .q_chain         (ch3_chain),
    .q_chain_vld     (ch3_chain_vld),
    .q_chain_first   (ch3_chain_first),
    .q_beat          (ch3_beat),
    .q_beat_vld      (ch3_beat_vld),
    .q_beat_first    (ch3_beat_first),
    .q_beat_snap     (ch3_beat_snap),
    .q_snap_req      (ch3_snap_req),
    .c_data          (c_data[3]),
    .c_kind          (c_kind[3]),
    .c_epoch         (c_epoch[3]),
    .c_eos           (c_eos[3]),
    .c_vld           (c_vld[3]),
    .c_rdy           (c_rdy[3]),
    .c_snap_rptr     (c_snap_rptr[3]),
    .c_log_rptr      (c_log_rptr[3]),
    .ring_i_dat      (ring_ch1_dat),
    .ring_i_vld      (ring_ch1_vld),
    .ring_i_sop      (ring_ch1_sop),
    .ring_o_dat      (ring_ch3_dat),
    .ring_o_vld      (ring_ch3_vld),
    .ring_o_sop      (ring_ch3_sop),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:32]),
    .scan_out        (scan_out[39:32])
  );

  // channel ingress
  logic [3:0][8:0]   snap_rptr;
  logic [3:0][6:0]   log_rptr;
  logic [3:0]        wr_req;
  logic [3:0]        wr_log;
  logic [3:0]        wr_gnt;
  logic [3:0][127:0] wr_data;
  logic [3:0][7:0]   wr_addr;
  logic [3:0]        eos_head_vld;
  logic [3:0][7:0]   eos_head;
  logic [3:0]        eos_pop;
  logic [3:0]        tag_we;
  logic [3:0][5:0]   tag_waddr;
  logic [3:0][5:0]   tag_wdata;
  logic [3:0][5:0]   tag_next;

  for (genvar n = 0; n < 4; n++) begin : g_ingress
    ingress u_ingress (
      .clk          (core_clk),
      .rst_n        (chan_rst_n[n]),
      .scan_en      (scan_en),
      .c_data       (c_data[n]),
      .c_kind       (c_kind[n]),
      .c_epoch      (c_epoch[n]),
      .c_eos        (c_eos[n]),
      .c_vld        (c_vld[n]),
      .c_rdy        (c_rdy[n]),
      .c_snap_rptr  (c_snap_rptr[n]),
      .c_log_rptr   (c_log_rptr[n]),
      .snap_rptr    (snap_rptr[n]),
      .log_rptr     (log_rptr[n]),
      .wr_req       (wr_req[n]),
      .wr_log       (wr_log[n]),
      .wr_gnt       (wr_gnt[n]),
      .wr_data      (wr_data[n]),
      .wr_addr      (wr_addr[n]),
      .eos_head_vld (eos_head_vld[n]),
      .eos_head     (eos_head[n]),
      .eos_pop      (eos_pop[n]),
      .tag_we       (tag_we[n]),
      .tag_waddr    (tag_waddr[n]),
      .tag_wdata    (tag_wdata[n]),
      .tag_next     (tag_next[n])
    );
  end

  // bank scheduler
  logic [7:0] drainable;
  logic       read_room;
  logic [7:0] rd_gnt;
  logic [5:0] pair_rd;
  logic [5:0] pair_wr;
  logic [1:0] log_wsel;
  logic [1:0] log_rsel;

  bank_sched u_sched (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .drainable (drainable),
    .read_room (read_room),
    .wr_req    (wr_req),
    .wr_log    (wr_log),
    .rd_gnt    (rd_gnt),
    .wr_gnt    (wr_gnt),
    .pair_rd   (pair_rd),
    .pair_wr   (pair_wr),
    .log_wsel  (log_wsel),
    .log_rsel  (log_rsel)
  );

  // bank slices
  logic [3:0][7:0]   snap_raddr;
  logic [3:0][5:0]   log_raddr;
  logic [5:0][127:0] pair_rdata;

  for (genvar n = 0; n < 4; n++) begin : g_snap_pair
    bank_slice #(
      .ADDR_WIDTH (8)
    ) u_slice (
      .clk     (core_clk),
      .rst_n   (core_rst_sync_n),
      .scan_en (scan_en),
      .rd      (pair_rd[n]),
      .wr      (pair_wr[n]),
      .rsel    (1'b0),
      .wsel    (1'b0),
      .raddr0  (snap_raddr[n]),
      .raddr1  (8'd0),
      .waddr0  (wr_addr[n]),
      .waddr1  (8'd0),
      .wdata0  (wr_data[n]),
      .wdata1  (128'd0),
      .rdata   (pair_rdata[n])
    );
  end

  // log pair k holds channel 2k at addresses 0 to 63 and channel 2k+1 above
  for (genvar k = 0; k < 2; k++) begin : g_log_pair
    bank_slice #(
      .ADDR_WIDTH (7),
      .SHARED     (1'b1)
    ) u_slice (
      .clk     (core_clk),
      .rst_n   (core_rst_sync_n),
      .scan_en (scan_en),
      .rd      (pair_rd[4 + k]),
      .wr      (pair_wr[4 + k]),
      .rsel    (log_rsel[k]),
      .wsel    (log_wsel[k]),
      .raddr0  ({1'b0, log_raddr[2 * k]}),
      .raddr1  ({1'b1, log_raddr[2 * k + 1]}),
      .waddr0  ({1'b0, wr_addr[2 * k][5:0]}),
      .waddr1  ({1'b1, wr_addr[2 * k + 1][5:0]}),
      .wdata0  (wr_data[2 * k]),
      .wdata1  (wr_data[2 * k + 1]),
      .rdata   (pair_rdata[4 + k])
    );
  end

  // drain unit
  logic [3:0][8:0] snap_level;
  logic [3:0][6:0] log_level;

  drain u_drain (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .chan_rst_n   (chan_rst_n),
    .scan_en      (scan_en),
    .drainable    (drainable),
    .read_room    (read_room),
    .rd_gnt       (rd_gnt),
    .wr_gnt       (wr_gnt),
    .wr_log       (wr_log),
    .snap_rptr    (snap_rptr),
    .log_rptr     (log_rptr),
    .snap_raddr   (snap_raddr),
    .log_raddr    (log_raddr),
    .eos_head_vld (eos_head_vld),
    .eos_head     (eos_head),
    .eos_pop      (eos_pop),
    .tag_we       (tag_we),
    .tag_waddr    (tag_waddr),
    .tag_wdata    (tag_wdata),
    .tag_next     (tag_next),
    .pair_rdata   (pair_rdata),
    .snap_level   (snap_level),
    .log_level    (log_level),
    .drn_data     (drn_data),
    .drn_chan     (drn_chan),
    .drn_kind     (drn_kind),
    .drn_valid    (drn_valid),
    .drn_ready    (drn_ready)
  );

  // top registers and ring stop
  top_regs u_regs (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_sync_n),
    .scan_en    (scan_en),
    .ring_i_dat (ring_i_dat),
    .ring_i_vld (ring_i_vld),
    .ring_i_sop (ring_i_sop),
    .ring_n_dat (ring_top_dat),
    .ring_n_vld (ring_top_vld),
    .ring_n_sop (ring_top_sop),
    .ring_r_dat (ring_ch2_dat),
    .ring_r_vld (ring_ch2_vld),
    .ring_r_sop (ring_ch2_sop),
    .ring_o_dat (ring_o_dat),
    .ring_o_vld (ring_o_vld),
    .ring_o_sop (ring_o_sop),
    .snap_level (snap_level),
    .log_level  (log_level),
    .drain_word (drn_valid)
  );

endmodule
