module top_regs (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            ring_clk,
  input  logic            ring_rst_n,
  input  logic            scan_en,

  // register ring ports
  input  logic [7:0]      ring_i_dat,
  input  logic            ring_i_vld,
  input  logic            ring_i_sop,
  output logic [7:0]      ring_n_dat,
  output logic            ring_n_vld,
  output logic            ring_n_sop,
  input  logic [7:0]      ring_r_dat,
  input  logic            ring_r_vld,
  input  logic            ring_r_sop,
  output logic [7:0]      ring_o_dat,
  output logic            ring_o_vld,
  output logic            ring_o_sop,

  // queue levels and drain
  input  logic [3:0][8:0] snap_level,
  input  logic [3:0][6:0] log_level,
  input  logic            drain_word
);

  // id and status codes
  localparam logic [31:0] TOP_ID = 32'h4352_4554;
  localparam logic [7:0] STATUS_OK = 8'h01;
  localparam logic [7:0] STATUS_NOCLK = 8'h02;
  localparam logic [7:0] STATUS_REFUSED = 8'h03;
  localparam logic [7:0] STATUS_BADADDR = 8'h04;

  // top ring stop
  logic        acc_req;
  logic [7:0]  acc_cmd;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [7:0]  acc_status;
  logic [31:0] acc_rdata;

  ring_node u_node (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .in_dat     (ring_i_dat),
    .in_vld     (ring_i_vld),
    .in_sop     (ring_i_sop),
    .out_dat    (ring_n_dat),
    .out_vld    (ring_n_vld),
    .out_sop    (ring_n_sop),
    .acc_req    (acc_req),
    .acc_cmd    (acc_cmd),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_status (acc_status),
    .acc_rdata  (acc_rdata),
    .scan_en    (scan_en)
  );

  // return path from the last channel stop
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_o_vld <= 1'b0;
      ring_o_sop <= 1'b0;
      ring_o_dat <= '0;
    end else begin
      ring_o_vld <= ring_r_vld;
      ring_o_sop <= ring_r_sop;
      ring_o_dat <= ring_r_dat;
    end
  end

  // access decode
  logic        busy;
  logic        start;
  logic        is_read;
  logic        is_write;
  logic        at_id;
  logic        at_err;
  logic        at_core;
  logic        core_writable;
  logic        bad;
  logic        refused;
  logic        hs_start;
  logic        hs_done;
  logic        hs_noclk;
  logic [31:0] hs_rdata;
  logic [1:0]  ring_err;

  // address classes
  assign start = acc_req & !busy;
  assign is_read = acc_cmd == 8'd1;
  assign is_write = acc_cmd == 8'd2;
  assign at_id = acc_addr == 8'h00;
  assign at_err = acc_addr == 8'h20;
  assign at_core = acc_addr >= 8'h01 && acc_addr <= 8'h11;
  assign core_writable = acc_addr >= 8'h09 && acc_addr <= 8'h10;
  assign bad = !(is_read || is_write) || !(at_id || at_err || at_core);

  // a write to a read-only register is refused without a core access
  assign refused = !bad && is_write && !at_err && !core_writable;
  assign hs_start = start && !bad && !refused && at_core;

  // access completion
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      busy <= 1'b0;
      acc_done <= 1'b0;
      acc_status <= '0;
      acc_rdata <= '0;
      ring_err <= '0;
    end else begin
      busy <= start | (busy & acc_req);
      acc_done <= 1'b0;
      // local answers
      if (start && !hs_start) begin
        acc_done <= 1'b1;
        acc_status <= bad ? STATUS_BADADDR : (refused ? STATUS_REFUSED : STATUS_OK);
        acc_rdata <= '0;
        if (!bad && is_read && at_id) begin
          acc_rdata <= TOP_ID;
        end
        if (!bad && is_read && at_err) begin
          acc_rdata <= {30'd0, ring_err};
        end
      end
      // handshake answers
      if (hs_done) begin
        acc_done <= 1'b1;
        acc_status <= hs_noclk ? STATUS_NOCLK : STATUS_OK;
        acc_rdata <= hs_rdata;
      end
      // ring error flags
      if (start && !bad && is_write && at_err) begin
        ring_err <= ring_err & ~acc_wdata[1:0];
      end else begin
        ring_err <= ring_err | {start & bad, start & refused};
      end
    end
  end

  // core registers through the handshake
  logic        dom_vld;
  logic        dom_write;
  logic [7:0]  dom_addr;
  logic [31:0] dom_rdata;
  // every writable core register clears on a write of any value
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] dom_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  ring_hs u_hs (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .start      (hs_start),
    .write      (is_write),
    .addr       (acc_addr),
    .wdata      (acc_wdata),
    .done       (hs_done),
    .noclk      (hs_noclk),
    .rdata      (hs_rdata),
    .dom_clk    (core_clk),
    .dom_rst_n  (core_rst_n),
    .dom_vld    (dom_vld),
    .dom_write  (dom_write),
    .dom_addr   (dom_addr),
    .dom_wdata  (dom_wdata),
    .dom_rdata  (dom_rdata),
    .scan_en    (scan_en)
  );

  // queue high-water marks, cleared by a write of any value
  logic [3:0][8:0] snap_high;
  logic [3:0][6:0] log_high;
  logic [31:0]     drain_words;

  for (genvar n = 0; n < 4; n++) begin : g_high
    logic snap_clear;
    logic log_clear;

    assign snap_clear = dom_vld && dom_write && dom_addr == 8'h09 + 8'(n);
    assign log_clear = dom_vld && dom_write && dom_addr == 8'h0d + 8'(n);

    // high-water registers
    always_ff @(posedge core_clk) begin
      if (!core_rst_n || snap_clear) begin
        snap_high[n] <= '0;
      end else if (snap_level[n] > snap_high[n]) begin
        snap_high[n] <= snap_level[n];
      end
      if (!core_rst_n || log_clear) begin
        log_high[n] <= '0;
      end else if (log_level[n] > log_high[n]) begin
        log_high[n] <= log_level[n];
      end
    end
  end

  // drained word count
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drain_words <= '0;
    end else if (drain_word && drain_words != 32'hffff_ffff) begin
      drain_words <= drain_words + 32'd1;
    end
  end

  // dom_addr is held through the access, so the read value is taken straight
  // from the registers
  always_comb begin
    dom_rdata = '0;
    for (int n = 0; n < 4; n++) begin
      if (dom_addr == 8'h01 + 8'(n)) begin
        dom_rdata = {23'd0, snap_level[n]};
      end
      if (dom_addr == 8'h05 + 8'(n)) begin
        dom_rdata = {25'd0, log_level[n]};
      end
      if (dom_addr == 8'h09 + 8'(n)) begin
        dom_rdata = {23'd0, snap_high[n]};
      end
      if (dom_addr == 8'h0d + 8'(n)) begin
        dom_rdata = {25'd0, log_high[n]};
      end
    end
    if (dom_addr == 8'h11) begin
      dom_rdata = drain_words;
    end
  end

endmodule
