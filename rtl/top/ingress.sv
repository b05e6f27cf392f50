module ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // partition port
  input  logic [127:0] c_data,
  input  logic [1:0]   c_kind,
  input  logic [1:0]   c_epoch,
  input  logic         c_eos,
  input  logic         c_vld,
  output logic         c_rdy,
  output logic [8:0]   c_snap_rptr,
  output logic [6:0]   c_log_rptr,

  // drain read pointers
  input  logic [8:0]   snap_rptr,
  input  logic [6:0]   log_rptr,

  // bank write request
  output logic         wr_req,
  output logic         wr_log,
  input  logic         wr_gnt,
  output logic [127:0] wr_data,
  output logic [7:0]   wr_addr,

  // eos pointer table
  output logic         eos_head_vld,
  output logic [7:0]   eos_head,
  input  logic         eos_pop,

  // log epoch tags
  output logic         tag_we,
  output logic [5:0]   tag_waddr,
  output logic [5:0]   tag_wdata,
  output logic [5:0]   tag_next
);

  // the head may be the last word of one snapshot with 28 of 9 words behind
  // it in the other 255 words, so 29 eos words can be queued at once
  localparam int EOS_ROWS = 29;

  // input register
  logic         in_clk;
  logic         in_vld;
  logic         in_snap;
  logic [1:0]   in_epoch;
  logic         in_eos;
  logic [127:0] in_data;

  cre_clkgate u_in_gate (
    .clk     (clk),
    .en      (c_vld),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data  <= c_data;
    in_snap  <= c_kind == 2'd1;
    in_epoch <= c_epoch;
    in_eos   <= c_eos;
  end

  // input valid
  always_ff @(posedge clk) begin
    in_vld <= rst_n & c_vld;
  end

  // epoch resolution and queue allocation
  logic       snap_push;
  logic       log_push;
  logic       eos_push;
  logic [8:0] snap_wptr;
  logic [6:0] log_wptr;
  logic [5:0] eos_count;
  logic [5:0] eos_count_inc;
  logic [5:0] log_epoch;

  assign snap_push = in_vld & in_snap;
  assign log_push = in_vld & !in_snap;
  assign eos_push = snap_push & in_eos;
  assign eos_count_inc = eos_count + 6'd1;

  // a log word is sent after snapshot E-1 ends and before snapshot E+1 ends,
  // so its epoch is the received eos count or one more
  assign log_epoch = (eos_count[1:0] == in_epoch) ? eos_count : eos_count_inc;

  // queue write pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_wptr <= '0;
      log_wptr <= '0;
      eos_count <= '0;
    end else begin
      snap_wptr <= snap_wptr + {8'd0, snap_push};
      log_wptr <= log_wptr + {6'd0, log_push};
      if (eos_push) begin
        eos_count <= eos_count_inc;
      end
    end
  end

  // write buffer
  logic         buf_head;
  logic         buf_tail;
  logic [1:0]   buf_count;
  logic         issued;
  logic [127:0] entry_data [2];
  logic [7:0]   entry_addr [2];
  logic         entry_log [2];
  logic [7:0]   alloc_addr;

  assign alloc_addr = in_snap ? snap_wptr[7:0] : {2'b00, log_wptr[5:0]};

  // two buffer entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data;
    logic [7:0]   addr;
    logic         log_word;

    cre_clkgate u_gate (
      .clk     (clk),
      .en      (in_vld && buf_tail == i[0]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
      addr <= alloc_addr;
      log_word <= !in_snap;
    end

    assign entry_data[i] = data;
    assign entry_addr[i] = addr;
    assign entry_log[i] = log_word;
  end

  // the head entry stays in place for one cycle after its grant while the
  // bank slice takes its address and data
  assign wr_data = entry_data[buf_head];
  assign wr_addr = entry_addr[buf_head];

  // wr_req and wr_log start the bank grant, so they come from registers; the
  // grant picks between two registered log flags through issued
  logic [1:0] count_next;
  logic       next_head;
  logic [1:0] log_next;
  logic       log_stay;
  logic       log_go;

  assign count_next = buf_count + {1'b0, in_vld} - {1'b0, issued};
  assign next_head = buf_head ^ issued;

  for (genvar i = 0; i < 2; i++) begin : g_log_next
    assign log_next[i] = (in_vld && buf_tail == i[0]) ? !in_snap : entry_log[i];
  end

  // buffer pointers and request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_head <= 1'b0;
      buf_tail <= 1'b0;
      buf_count <= '0;
      issued <= 1'b0;
      wr_req <= 1'b0;
    end else begin
      buf_head <= next_head;
      buf_tail <= buf_tail ^ in_vld;
      buf_count <= count_next;
      issued <= wr_gnt;
      wr_req <= (count_next == 2'd2) || (count_next == 2'd1 && !wr_gnt);
    end
  end

  // log flags for the grant
  always_ff @(posedge clk) begin
    log_stay <= log_next[next_head];
    log_go <= log_next[!next_head];
  end

  assign wr_log = issued ? log_go : log_stay;

  // ready
  // c_rdy acts two cycles later, so every cycle it was high in the last three
  // cycles may still bring a word; count those against the two entries
  logic       rdy_d1;
  logic       rdy_d2;
  logic [2:0] claimed;

  assign claimed = {1'b0, buf_count} - {2'b00, issued} + {2'b00, in_vld} + {2'b00, rdy_d2} + {2'b00, rdy_d1} + {2'b00, c_rdy};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_rdy <= 1'b0;
      rdy_d1 <= 1'b0;
      rdy_d2 <= 1'b0;
    end else begin
      c_rdy <= claimed <= 3'd1;
      rdy_d1 <= c_rdy;
      rdy_d2 <= rdy_d1;
    end
  end

  // eos pointer table
  logic [4:0] eos_wr_idx;
  logic [4:0] eos_rd_idx;
  logic [4:0] eos_fill;
  logic [7:0] eos_rows [EOS_ROWS];

  for (genvar i = 0; i < EOS_ROWS; i++) begin : g_eos_row
    logic       row_clk;
    logic [7:0] value;

    cre_clkgate u_gate (
      .clk     (clk),
      .en      (eos_push && eos_wr_idx == i[4:0]),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= snap_wptr[7:0];
    end

    assign eos_rows[i] = value;
  end

  // oldest eos pointer
  assign eos_head = eos_rows[eos_rd_idx];
  assign eos_head_vld = eos_fill != 5'd0;

  // table indices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eos_wr_idx <= '0;
      eos_rd_idx <= '0;
      eos_fill <= '0;
    end else begin
      if (eos_push) begin
        eos_wr_idx <= (eos_wr_idx == 5'(EOS_ROWS - 1)) ? 5'd0 : eos_wr_idx + 5'd1;
      end
      if (eos_pop) begin
        eos_rd_idx <= (eos_rd_idx == 5'(EOS_ROWS - 1)) ? 5'd0 : eos_rd_idx + 5'd1;
      end
      eos_fill <= eos_fill + {4'd0, eos_push} - {4'd0, eos_pop};
    end
  end

  // log epoch tags
  logic [5:0] tag_rows [64];
  logic [5:0] tag_raddr;

  assign tag_we = log_push;
  assign tag_waddr = log_wptr[5:0];
  assign tag_wdata = log_epoch;

  // tag rows
  for (genvar i = 0; i < 64; i++) begin : g_tag_row
    logic       row_clk;
    logic [5:0] value;

    cre_clkgate u_gate (
      .clk     (clk),
      .en      (tag_we && tag_waddr == i[5:0]),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= tag_wdata;
    end

    assign tag_rows[i] = value;
  end

  // the tag after the log head, with this cycle's write passed through
  assign tag_raddr = log_rptr[5:0] + 6'd1;
  assign tag_next = (tag_we && tag_waddr == tag_raddr) ? tag_wdata : tag_rows[tag_raddr];

  // read pointers back to the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_snap_rptr <= '0;
      c_log_rptr <= '0;
    end else begin
      c_snap_rptr <= snap_rptr ^ (snap_rptr >> 1);
      c_log_rptr <= log_rptr ^ (log_rptr >> 1);
    end
  end

endmodule
