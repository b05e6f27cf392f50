`timescale 1ns/1ps

module tb_ring_hs;

  parameter int DOM_PERIOD = 1250;

  // handshake ports
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        start = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  addr = '0;
  logic [31:0] wdata = '0;
  logic        done;
  logic        noclk;
  logic [31:0] rdata;
  logic        dom_clk = 1'b0;
  logic        dom_rst_n = 1'b0;
  logic        dom_vld;
  logic        dom_write;
  logic [7:0]  dom_addr;
  logic [31:0] dom_wdata;
  logic [31:0] dom_rdata;

  // target clock control
  real dom_half = DOM_PERIOD / 2000.0;
  bit  dom_run = 1'b1;

  // ring clock, 100 MHz
  always #5 ring_clk = ~ring_clk;

  // target clock
  initial begin
    #0.37;
    forever begin
      #(dom_half);
      if (dom_run) dom_clk = ~dom_clk;
    end
  end

  // handshake under test
  ring_hs dut (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .start      (start),
    .write      (write),
    .addr       (addr),
    .wdata      (wdata),
    .done       (done),
    .noclk      (noclk),
    .rdata      (rdata),
    .dom_clk    (dom_clk),
    .dom_rst_n  (dom_rst_n),
    .dom_vld    (dom_vld),
    .dom_write  (dom_write),
    .dom_addr   (dom_addr),
    .dom_wdata  (dom_wdata),
    .dom_rdata  (dom_rdata),
    .scan_en    (1'b0)
  );

  // errors and seed
  int errors = 0;
  int seed = 11;

  // seeded random range
  function automatic int pick(input int low, input int high);
    return low + int'({1'b0, $urandom(seed)} % (high - low + 1));
  endfunction

  // target register file
  logic [31:0] regs [256];
  int          dom_accesses = 0;
  logic [7:0]  addr_before;
  bit          vld_before = 1'b0;
  bit          reset_before = 1'b1;

  // register read data
  assign dom_rdata = regs[dom_addr];

  // target access checks
  always @(posedge dom_clk) begin
    if (dom_vld) begin
      if (vld_before) begin
        $display("FAIL %0t: dom_vld high for two cycles", $time);
        errors++;
      end
      if (dom_addr !== addr_before) begin
        $display("FAIL %0t: dom_addr changed in the cycle of dom_vld", $time);
        errors++;
      end
      if (reset_before) begin
        $display("FAIL %0t: dom_vld in reset", $time);
        errors++;
      end
      if (dom_write) regs[dom_addr] <= dom_wdata;
      dom_accesses++;
    end
    vld_before   = dom_vld;
    addr_before  = dom_addr;
    reset_before = !dom_rst_n;
  end

  // ring master
  int          latency;
  logic        got_noclk;
  logic [31:0] got_rdata;
  int          done_pulses = 0;

  // done pulse count
  always @(posedge ring_clk) begin
    if (done) done_pulses++;
  end

  // one access and its latency
  task automatic access(input logic is_write, input logic [7:0] where, input logic [31:0] value);
    @(posedge ring_clk);
    #0.2;
    start = 1'b1;
    write = is_write;
    addr  = where;
    wdata = value;
    @(posedge ring_clk);
    #0.2;
    start = 1'b0;
    addr  = 8'(pick(0, 255));
    wdata = $urandom(seed);
    latency = 1;
    while (!done && latency < 40) begin
      @(posedge ring_clk);
      #0.2;
      latency++;
      if (!done) begin
        addr  = 8'(pick(0, 255));
        wdata = $urandom(seed);
      end
    end
    got_noclk = noclk;
    got_rdata = rdata;
    if (latency > 18) begin
      $display("FAIL %0t: done %0d ring cycles after start", $time, latency);
      errors++;
    end
    @(posedge ring_clk);
    #0.2;
    if (done) begin
      $display("FAIL %0t: done longer than one cycle", $time);
      errors++;
    end
  endtask

  // access that must succeed
  task automatic expect_ok(input logic is_write, input logic [7:0] where, input logic [31:0] value, input string what);
    int accesses_before;
    logic [31:0] want;
    accesses_before = dom_accesses;
    want = regs[where];
    access(is_write, where, value);
    if (got_noclk) begin
      $display("FAIL %s: NOCLK", what);
      errors++;
    end
    if (!is_write && got_rdata !== want) begin
      $display("FAIL %s: read %h from %h, expected %h", what, got_rdata, where, want);
      errors++;
    end
    if (is_write && regs[where] !== value) begin
      $display("FAIL %s: write of %h to %h not done", what, value, where);
      errors++;
    end
    if (dom_accesses != accesses_before + 1) begin
      $display("FAIL %s: %0d target accesses", what, dom_accesses - accesses_before);
      errors++;
    end
  endtask

  // access that must time out
  task automatic expect_noclk(input logic is_write, input logic [7:0] where, input string what);
    access(is_write, where, 32'hbad0bad0);
    if (!got_noclk || got_rdata !== 32'd0) begin
      $display("FAIL %s: noclk=%b rdata=%h", what, got_noclk, got_rdata);
      errors++;
    end
  endtask

  // run figures
  int typical;
  int accesses_mark;
  int done_mark;

  // simulation watchdog
  initial begin
    #500us;
    $display("FAIL ring_hs dom %0d ps: no end within 500 us", DOM_PERIOD);
    $finish;
  end

  initial begin
    // register contents and reset
    for (int i = 0; i < 256; i++) regs[i] = {24'h0, 8'(i)} * 32'h01010101;
    #30 ring_rst_n = 1'b1;
    dom_rst_n = 1'b1;
    #30;

    // normal reads and writes
    for (int i = 0; i < 40; i++) begin
      if (pick(0, 1) == 1) expect_ok(1'b1, 8'(pick(0, 255)), $urandom(seed), $sformatf("write %0d", i));
      else expect_ok(1'b0, 8'(pick(0, 255)), 32'h0, $sformatf("read %0d", i));
    end
    typical = latency;

    // target clock stopped
    dom_run = 1'b0;
    accesses_mark = dom_accesses;
    expect_noclk(1'b0, 8'h10, "read, clock stopped");
    expect_noclk(1'b1, 8'h11, "write, clock stopped");
    if (latency != 17) begin
      $display("FAIL NOCLK after %0d cycles, expected 17", latency);
      errors++;
    end
    if (dom_accesses != accesses_mark) begin
      $display("FAIL target accessed with its clock stopped");
      errors++;
    end
    #100 dom_run = 1'b1;
    #20;
    expect_ok(1'b0, 8'h11, 32'h0, "read after the clock restarts");

    // target in reset, then an access in the first ring cycle after release
    dom_rst_n = 1'b0;
    accesses_mark = dom_accesses;
    expect_noclk(1'b1, 8'h12, "write, target in reset");
    expect_noclk(1'b0, 8'h12, "read, target in reset");
    if (dom_accesses != accesses_mark) begin
      $display("FAIL target accessed in reset");
      errors++;
    end
    @(posedge ring_clk);
    #0.1 dom_rst_n = 1'b1;
    expect_ok(1'b1, 8'h12, 32'h12121212, "write right after target reset");

    // target reset while the request is high and released before the time-out, and the
    // request still high after release must not be performed again
    fork
      access(1'b1, 8'h13, 32'h13131313);
      begin
        @(posedge dom_vld);
        dom_rst_n = 1'b0;
        #4 dom_rst_n = 1'b1;
        accesses_mark = dom_accesses;
      end
    join
    if (dom_accesses != accesses_mark) begin
      $display("FAIL request held over a target reset was performed after it");
      errors++;
    end
    expect_ok(1'b0, 8'h14, 32'h0, "read after target reset during an access");

    // late acknowledge, then a fast access
    dom_half = 25.0;
    #200;
    accesses_mark = dom_accesses;
    expect_noclk(1'b1, 8'h20, "write to a slow target");
    #1000;
    if (dom_accesses != accesses_mark + 1 || regs[8'h20] !== 32'hbad0bad0) begin
      $display("FAIL late write not performed once (%0d accesses)", dom_accesses - accesses_mark);
      errors++;
    end
    dom_half = DOM_PERIOD / 2000.0;
    #100;
    expect_ok(1'b0, 8'h21, 32'h0, "read after a late acknowledge");
    expect_ok(1'b0, 8'h20, 32'h0, "read of the late write");

    // clock stops with the acknowledge high, and the next access waits for it to fall
    dom_half = 25.0;
    #100;
    fork
      access(1'b0, 8'h22, 32'h0);
      begin
        @(posedge dom_vld);
        @(negedge dom_vld);
        #30 dom_run = 1'b0;
      end
    join
    expect_noclk(1'b0, 8'h23, "read with the acknowledge stuck high");
    dom_half = DOM_PERIOD / 2000.0;
    dom_run = 1'b1;
    #100;
    expect_ok(1'b0, 8'h23, 32'h0, "read after the acknowledge falls");

    // ring reset mid-access
    done_mark = done_pulses;
    fork
      begin
        @(posedge ring_clk);
        #0.2 start = 1'b1;
        addr  = 8'h30;
        write = 1'b1;
        wdata = 32'h30303030;
        @(posedge ring_clk);
        #0.2 start = 1'b0;
      end
      begin
        repeat (3) @(posedge ring_clk);
        #1 ring_rst_n = 1'b0;
        #20 ring_rst_n = 1'b1;
      end
    join
    repeat (20) @(posedge ring_clk);
    if (done_pulses != done_mark) begin
      $display("FAIL done after a ring reset");
      errors++;
    end
    expect_ok(1'b0, 8'h31, 32'h0, "read right after ring reset");

    // pass or fail line
    if (errors == 0) $display("PASS ring_hs dom %0d ps: %0d target accesses, typical latency %0d ring cycles", DOM_PERIOD, dom_accesses, typical);
    else $display("FAIL ring_hs dom %0d ps: %0d errors", DOM_PERIOD, errors);
    $finish;
  end

endmodule
