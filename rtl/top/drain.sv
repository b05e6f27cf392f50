module drain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       chan_rst_n,
  input  logic             scan_en,

  // scheduler interface
  output logic [7:0]       drainable,
  output logic             read_room,
  input  logic [7:0]       rd_gnt,
  input  logic [3:0]       wr_gnt,
  input  logic [3:0]       wr_log,

  // queue pointers and tables
  output logic [3:0][8:0]  snap_rptr,
  output logic [3:0][6:0]  log_rptr,
  output logic [3:0][7:0]  snap_raddr,
  output logic [3:0][5:0]  log_raddr,
  input  logic [3:0]       eos_head_vld,
  input  logic [3:0][7:0]  eos_head,
  output logic [3:0]       eos_pop,
  input  logic [3:0]       tag_we,
  input  logic [3:0][5:0]  tag_waddr,
  input  logic [3:0][5:0]  tag_wdata,
  input  logic [3:0][5:0]  tag_next,

  input  logic [5:0][127:0] pair_rdata,

  // queue levels
  output logic [3:0][8:0]  snap_level,
  output logic [3:0][6:0]  log_level,

  // drain port
  output logic [127:0]     drn_data,
  output logic [1:0]       drn_chan,
  output logic             drn_kind,
  output logic             drn_valid,
  input  logic             drn_ready
);

  // skid buffer depth
  localparam int SKID_DEPTH = 5;

  // per-channel queue state
  for (genvar n = 0; n < 4; n++) begin : g_chan
    logic       snap_rd;
    logic       log_rd;
    logic       snap_wr;
    logic       log_wr;
    logic [8:0] snap_avail;
    logic [6:0] log_avail;
    logic       snap_some;
    logic       log_some;
    logic       head_eos;
    logic [5:0] eos_done;
    logic [5:0] eos_done_inc;
    logic [5:0] head_tag;
    logic [5:0] head_tag_now;
    logic       log_open;
    logic       open_stay;
    logic       open_pop;
    logic       open_eos;

    // reads and writes this cycle
    assign snap_rd = rd_gnt[n];
    assign log_rd = rd_gnt[4 + n];
    assign snap_wr = wr_gnt[n] & !wr_log[n];
    assign log_wr = wr_gnt[n] & wr_log[n];

    // the eos count must step when the last word of a snapshot is granted
    assign head_eos = eos_head_vld[n] && eos_head[n] == snap_rptr[n][7:0];
    assign eos_pop[n] = snap_rd & head_eos;
    assign eos_done_inc = eos_done + 6'd1;

    // a log head is held while its epoch is ahead of the snapshots drained;
    // the difference is taken modulo 64 and read as ahead from 1 to 31
    assign head_tag_now = (tag_we[n] && tag_waddr[n] == log_rptr[n][5:0]) ? tag_wdata[n] : head_tag;
    assign open_stay = !ahead(head_tag_now, eos_done);
    assign open_eos = !ahead(head_tag_now, eos_done_inc);
    assign open_pop = !ahead(tag_next[n], eos_done);

    // queue pointers and counts
    always_ff @(posedge clk) begin
      if (!chan_rst_n[n]) begin
        snap_rptr[n] <= '0;
        log_rptr[n] <= '0;
        snap_avail <= '0;
        log_avail <= '0;
        snap_some <= 1'b0;
        log_some <= 1'b0;
        eos_done <= '0;
        head_tag <= '0;
        log_open <= 1'b0;
      end else begin
        snap_rptr[n] <= snap_rptr[n] + {8'd0, snap_rd};
        log_rptr[n] <= log_rptr[n] + {6'd0, log_rd};
        snap_avail <= snap_avail + {8'd0, snap_wr} - {8'd0, snap_rd};
        log_avail <= log_avail + {6'd0, log_wr} - {6'd0, log_rd};
        snap_some <= (snap_avail > 9'd1) || (snap_avail == 9'd1 && !snap_rd) || snap_wr;
        log_some <= (log_avail > 7'd1) || (log_avail == 7'd1 && !log_rd) || log_wr;
        if (eos_pop[n]) begin
          eos_done <= eos_done_inc;
        end
        head_tag <= log_rd ? tag_next[n] : head_tag_now;
        log_open <= log_rd ? open_pop : (eos_pop[n] ? open_eos : open_stay);
      end
    end

    // addresses of this cycle's reads for the bank slices
    always_ff @(posedge clk) begin
      snap_raddr[n] <= snap_rptr[n][7:0];
      log_raddr[n] <= log_rptr[n][5:0];
    end

    // scheduler and status outputs
    assign drainable[n] = snap_some;
    assign drainable[4 + n] = log_some & log_open;
    assign snap_level[n] = snap_avail;
    assign log_level[n] = log_avail;
  end

  // modulo-64 epoch compare
  function automatic logic ahead(input logic [5:0] tag, input logic [5:0] done);
    logic [5:0] diff;
    diff = tag - done;
    return diff != 6'd0 && !diff[5];
  endfunction

  // read pipeline tags, edges 0 to 3
  logic [3:0] tag_vld;
  logic [3:0] tag_snap;
  logic [1:0] tag_chan [4];
  logic [1:0] gnt_chan;

  // granted channel
  assign gnt_chan[0] = rd_gnt[1] | rd_gnt[3] | rd_gnt[5] | rd_gnt[7];
  assign gnt_chan[1] = rd_gnt[2] | rd_gnt[3] | rd_gnt[6] | rd_gnt[7];

  // tag valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_vld <= '0;
    end else begin
      tag_vld <= {tag_vld[2:0], rd_gnt != 8'd0};
    end
  end

  // tag kind and channel
  always_ff @(posedge clk) begin
    tag_snap <= {tag_snap[2:0], rd_gnt[3:0] != 4'd0};
    tag_chan[0] <= gnt_chan;
    tag_chan[1] <= tag_chan[0];
    tag_chan[2] <= tag_chan[1];
    tag_chan[3] <= tag_chan[2];
  end

  // repeater, edge 4
  // the pair select drives the 128-bit read mux, so it is decoded a cycle early
  logic [5:0]   pair_next;
  logic [5:0]   rep_pair;
  logic [127:0] rep_mux;
  logic         rep_clk;
  logic         rep_vld;
  logic         rep_snap;
  logic [1:0]   rep_chan;
  logic [127:0] rep_data;

  always_comb begin
    pair_next = '0;
    if (tag_snap[2]) begin
      pair_next[{1'b0, tag_chan[2]}] = 1'b1;
    end else begin
      pair_next[{2'b10, tag_chan[2][1]}] = 1'b1;
    end
  end

  // registered pair select
  always_ff @(posedge clk) begin
    rep_pair <= pair_next;
  end

  // read data mux
  always_comb begin
    rep_mux = '0;
    for (int p = 0; p < 6; p++) begin
      rep_mux = rep_mux | (pair_rdata[p] & {128{rep_pair[p]}});
    end
  end

  // repeater register
  cre_clkgate u_rep_gate (
    .clk     (clk),
    .en      (tag_vld[3]),
    .scan_en (scan_en),
    .gclk    (rep_clk)
  );

  always_ff @(posedge rep_clk) begin
    rep_data <= rep_mux;
    rep_snap <= tag_snap[3];
    rep_chan <= tag_chan[3];
  end

  // repeater valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rep_vld <= 1'b0;
    end else begin
      rep_vld <= tag_vld[3];
    end
  end

  // port and skid buffer
  logic         ready;
  logic         out_vld;
  logic         leave;
  logic         out_free;
  logic         out_load;
  logic         out_clk;
  logic [2:0]   credits;
  logic [2:0]   skid_wr;
  logic [2:0]   skid_rd;
  logic [2:0]   skid_fill;
  logic         skid_empty;
  logic         skid_push;
  logic         skid_pop;
  logic [130:0] skid_rows [SKID_DEPTH];
  logic [130:0] skid_head;
  logic [130:0] rep_word;

  // output handshake
  assign leave = out_vld & ready;
  assign drn_valid = leave;
  assign out_free = !out_vld | leave;
  assign skid_empty = skid_fill == 3'd0;
  assign skid_pop = out_free & !skid_empty;
  assign skid_push = rep_vld & !(out_free & skid_empty);
  assign out_load = out_free & (rep_vld | !skid_empty);
  assign rep_word = {rep_snap, rep_chan, rep_data};
  assign skid_head = skid_rows[skid_rd];

  // every read holds a credit from its grant until its word leaves the port,
  // and a word leaving frees its credit for a grant in the same cycle
  logic [2:0] credits_next;
  logic       credit_left;

  // credit update
  assign credits_next = credits - {2'd0, rd_gnt != 8'd0} + {2'd0, leave};
  assign read_room = credit_left || leave;

  // skid rows
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid_row
    logic         row_clk;
    logic [130:0] value;

    cre_clkgate u_gate (
      .clk     (clk),
      .en      (skid_push && skid_wr == i[2:0]),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= rep_word;
    end

    assign skid_rows[i] = value;
  end

  // output register
  cre_clkgate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {drn_kind, drn_chan, drn_data} <= skid_empty ? rep_word : skid_head;
  end

  // port, credits and skid pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      out_vld <= 1'b0;
      credits <= 3'(SKID_DEPTH + 1);
      credit_left <= 1'b1;
      skid_wr <= '0;
      skid_rd <= '0;
      skid_fill <= '0;
    end else begin
      ready <= drn_ready;
      if (out_free) begin
        out_vld <= rep_vld | !skid_empty;
      end
      credits <= credits_next;
      credit_left <= credits_next != 3'd0;
      if (skid_push) begin
        skid_wr <= (skid_wr == 3'(SKID_DEPTH - 1)) ? 3'd0 : skid_wr + 3'd1;
      end
      if (skid_pop) begin
        skid_rd <= (skid_rd == 3'(SKID_DEPTH - 1)) ? 3'd0 : skid_rd + 3'd1;
      end
      skid_fill <= skid_fill + {2'd0, skid_push} - {2'd0, skid_pop};
    end
  end

endmodule
