module ring_hs (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        start,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic        noclk,
  output logic [31:0] rdata,
  input  logic        dom_clk,
  input  logic        dom_rst_n,
  output logic        dom_vld,
  output logic        dom_write,
  output logic [7:0]  dom_addr,
  output logic [31:0] dom_wdata,
  input  logic [31:0] dom_rdata,
  input  logic        scan_en
);

  localparam logic [3:0] TIMEOUT = 4'd15;

  // handshake pair
  logic req;
  logic ack;

  // ring side
  // the request is raised only after the previous acknowledge has fallen, and the
  // access ends with noclk if no acknowledge arrives within 16 cycles of start. A
  // raised request stays raised, with its data held, until the target answers it,
  // also after its access has ended with noclk: the target may hold it in its
  // synchroniser while its clock is stopped. A later access loads its data only once
  // no request is raised, so write, addr and wdata must stay unchanged from start
  // until done. A request that the target answers without performing it
  // falls at once, and its access still waits for the time-out and ends with noclk.
  // A ring reset drops the request and marks the held data as a no-op (req_nop).
  // The ring side then raises them once more and loads no access until the target
  // has answered that round without performing it, so a request that the target
  // kept in its synchroniser through the reset captures data unchanged since
  // its rise.
  logic        busy;
  logic        loaded;
  logic        flush;
  logic        req_nop;
  logic        orphan;
  logic        answered;
  logic        dropped;
  logic        ack_sync;
  logic        ack_seen;
  logic        ok_seen;
  logic [3:0]  timer;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic [31:0] ack_rdata;
  logic        ack_ok;
  logic        finish;
  logic        expired;
  logic        load;
  logic        hold_clk;

  assign orphan  = req && !(busy && loaded);
  assign answered = busy && loaded && req && ack_seen;
  assign finish   = answered && ok_seen;
  assign expired = busy && !finish && timer == TIMEOUT;
  assign load    = !req && !flush && ((start && !busy) || (busy && !loaded));

  // request and timeout
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      busy    <= 1'b0;
      loaded  <= 1'b0;
      dropped <= 1'b0;
      flush   <= 1'b1;
      req_nop <= 1'b1;
      req     <= 1'b0;
      timer   <= '0;
      done    <= 1'b0;
      noclk   <= 1'b0;
    end else begin
      done  <= finish || expired;
      noclk <= expired;
      if (start && !busy) begin
        busy    <= 1'b1;
        loaded  <= load;
        dropped <= 1'b0;
        timer   <= '0;
      end else if (finish || expired) begin
        busy   <= 1'b0;
        loaded <= 1'b0;
        req    <= req && !finish;
      end else if (busy) begin
        timer <= timer + 4'd1;
        if (load) begin
          loaded <= 1'b1;
        end
        if (answered) begin
          dropped <= 1'b1;
          req     <= 1'b0;
        end else if (loaded && !dropped && !ack_sync) begin
          req <= 1'b1;
        end
      end
      if (load) begin
        req_nop <= 1'b0;
      end
      // the no-op round after a ring reset
      if (flush && !req && !ack_sync) begin
        req <= 1'b1;
      end
      // a request left by an ended access, or the no-op round, falls once the
      // target answers it
      if (orphan && ack_sync) begin
        req   <= 1'b0;
        flush <= 1'b0;
      end
    end
  end

  // ack_ok goes to one ring register once the acknowledge is synchronised, rather than
  // to every register that the answer updates, to keep its crossing to one endpoint
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
    end
    if (ack_sync) begin
      ok_seen <= ack_ok;
    end
  end

  // access held for the target
  cre_clkgate u_hold_gate (
    .clk     (ring_clk),
    .en      (load),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    req_write <= write;
    req_addr  <= addr;
    req_wdata <= wdata;
  end

  // read data back
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rdata <= '0;
    end else if (finish || expired) begin
      rdata <= expired ? '0 : ack_rdata;
    end
  end

  // acknowledge synchroniser
  cre_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // target side
  // only a rising edge of the request is performed. A request that is high when the
  // target leaves reset, or one whose captured req_nop is set, is answered with
  // ack_ok low, without being performed.
  logic req_sync;
  logic req_seen;
  logic capture;
  logic pending;
  logic served;
  logic dom_nop;
  logic drop;
  logic capture_clk;
  logic answer_clk;

  // request synchroniser
  cre_sync u_req_sync (
    .clk (dom_clk),
    .d   (req),
    .q   (req_sync)
  );

  assign capture = req_sync && !req_seen;

  // edge detect and acknowledge
  always_ff @(posedge dom_clk) begin
    if (!dom_rst_n) begin
      req_seen <= 1'b1;
      pending  <= 1'b0;
      served   <= 1'b0;
      dom_vld  <= 1'b0;
      drop     <= 1'b1;
      ack      <= 1'b0;
      ack_ok   <= 1'b0;
    end else begin
      req_seen <= req_sync;
      pending  <= capture;
      served   <= pending;
      dom_vld  <= pending && !dom_nop;
      drop     <= drop && req_sync;
      ack      <= req_sync && (ack || served || drop);
      ack_ok   <= dom_vld || (ack_ok && ack);
    end
  end

  // captured access
  cre_clkgate u_capture_gate (
    .clk     (dom_clk),
    .en      (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    dom_nop   <= req_nop;
    dom_write <= req_write;
    dom_addr  <= req_addr;
    dom_wdata <= req_wdata;
  end

  // read value
  cre_clkgate u_answer_gate (
    .clk     (dom_clk),
    .en      (dom_vld),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ack_rdata <= dom_rdata;
  end

endmodule
