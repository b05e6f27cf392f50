`timescale 1ns/1ps

module tb_ring_hs_stale;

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

  // ring clock, 100 MHz
  always #5 ring_clk = ~ring_clk;

  // target clock, which finishes its cycle low when stopped and restarts with a rising edge
  real dom_half = DOM_PERIOD / 2000.0;
  bit  dom_run = 1'b1;

  always begin
    wait (dom_run);
    dom_clk = 1'b1;
    #(dom_half);
    dom_clk = 1'b0;
    #(dom_half);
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
  int seed = 23;
  int max_printed = 12;

  // error report, the first few printed
  task automatic fail(input string what);
    if (errors < max_printed) $display("FAIL at %0.3f ns: %s", $realtime, what);
    errors++;
  endtask

  // accesses of a trial
  typedef struct packed {
    logic        write;
    logic [7:0]  addr;
    logic [31:0] wdata;
  } access_t;

  access_t access_a;
  access_t access_b;
  access_t access_c;

  // target register file
  logic [31:0] regs [256];
  int          performed_a = 0;
  int          performed_b = 0;
  int          performed_c = 0;

  assign dom_rdata = regs[dom_addr];

  always @(posedge dom_clk) begin
    if (dom_vld) begin
      if (dom_write) regs[dom_addr] <= dom_wdata;
      if ({dom_write, dom_addr, dom_wdata} == access_a) performed_a++;
      if ({dom_write, dom_addr, dom_wdata} == access_b) performed_b++;
      if ({dom_write, dom_addr, dom_wdata} == access_c) performed_c++;
    end
  end

  // request data at the request's rise
  access_t raised;
  realtime raised_at = -1.0;

  always @(posedge dut.req) begin
    raised_at = $realtime;
    #0.01;
    raised = {dut.req_write, dut.req_addr, dut.req_wdata};
  end

  // held data never change under a raised request
  always @(dut.req_write or dut.req_addr or dut.req_wdata) begin
    if (dut.req === 1'b1 && $realtime != raised_at) begin
      fail($sformatf("request data changed to %h while the request is high", {dut.req_write, dut.req_addr, dut.req_wdata}));
    end
  end

  // every capture takes a raised request with the data it rose with; the no-op
  // round after the ring reset (req_nop set) performs nothing and is left out
  int captures = 0;

  always @(posedge dut.capture_clk) begin
    access_t taken;
    if (raised_at >= 0.0 && dut.req_nop !== 1'b1) begin
      taken = {dut.req_write, dut.req_addr, dut.req_wdata};
      captures++;
      if (dut.req !== 1'b1) begin
        fail($sformatf("capture with the request low, held data %h", taken));
      end else if (taken !== raised) begin
        fail($sformatf("capture of %h, request rose with %h", taken, raised));
      end
      #0.01;
      taken = {dom_write, dom_addr, dom_wdata};
      if (taken !== access_a && taken !== access_b && taken !== access_c) begin
        fail($sformatf("captured %h, neither A %h nor B %h", taken, access_a, access_b));
      end
    end
  end

  // done and noclk pulses
  int done_pulses = 0;

  always @(posedge ring_clk) begin
    #0.1;
    if (done) done_pulses++;
    if (noclk && !done) fail("noclk without done");
  end

  // one access, inputs held until done
  logic got_noclk;
  int   latency;

  task automatic begin_access(input access_t what);
    #0.2;
    start = 1'b1;
    {write, addr, wdata} = what;
  endtask

  task automatic finish_access(input string name);
    latency = 0;
    #0.2;
    start = 1'b0;
    while (!done && latency < 40) begin
      @(posedge ring_clk);
      #0.2;
      latency++;
    end
    got_noclk = noclk;
    if (latency > 17) fail($sformatf("access %s: done %0d ring cycles after start", name, latency));
  endtask

  // inputs between accesses
  task automatic scramble();
    {write, addr, wdata} = {1'($urandom(seed)), 8'($urandom(seed)), 32'($urandom(seed))};
  endtask

  // clock stop once the first stage holds the request and the second does not
  bit stop_armed = 1'b0;

  always @(posedge dom_clk) begin
    #0.01;
    if (stop_armed && dut.u_req_sync.meta === 1'b1 && dut.req_sync === 1'b0) begin
      dom_run = 1'b0;
      stop_armed = 1'b0;
    end
  end

  // outcomes
  int stale_performed = 0;
  int stale_dropped = 0;
  int b_ok = 0;
  int b_noclk = 0;
  int trials = 0;

  // stale request against the next access
  task automatic trial(input real offset, input int number);
    int done_mark;

    access_a = {1'b1, 8'(2 * number), 32'hA000_0000 + 32'(number)};
    access_b = {1'b0, 8'(2 * number + 1), 32'hB000_0000 + 32'(number)};
    access_c = {1'b0, 8'hFF, 32'hC000_0000 + 32'(number)};
    performed_a = 0;
    performed_b = 0;
    performed_c = 0;

    // access A, stopping the target clock behind the first synchroniser stage
    dom_run = 1'b1;
    stop_armed = 1'b1;
    done_mark = done_pulses;
    @(posedge ring_clk);
    begin_access(access_a);
    @(posedge ring_clk);
    finish_access("A");
    if (stop_armed) fail("target clock not stopped during A");
    stop_armed = 1'b0;
    if (!got_noclk) fail("A returned OK with the target clock stopped");
    scramble();
    @(posedge ring_clk);
    #0.2;
    if (done_pulses - done_mark != 1) fail($sformatf("A gave %0d done pulses", done_pulses - done_mark));

    // access B, with the target clock restarting at the offset from B's start edge
    done_mark = done_pulses;
    fork
      begin
        #(30.0 - 0.2 + offset);
        dom_run = 1'b1;
      end
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        begin_access(access_b);
        @(posedge ring_clk);
        finish_access("B");
      end
    join
    if (got_noclk) b_noclk++;
    else b_ok++;
    if (!got_noclk && performed_b != 1) fail($sformatf("B returned OK after %0d target accesses of its own", performed_b));
    scramble();

    // settle, and an access that must succeed
    repeat (40) @(posedge ring_clk);
    if (done_pulses - done_mark != 1) fail($sformatf("B gave %0d done pulses", done_pulses - done_mark));
    if (performed_a > 1 || performed_b > 1) fail($sformatf("A performed %0d times, B %0d times", performed_a, performed_b));
    if (performed_a == 1) stale_performed++;
    else stale_dropped++;
    if (dut.req !== 1'b0) fail("request still high after the trial");
    @(posedge ring_clk);
    begin_access(access_c);
    @(posedge ring_clk);
    finish_access("C");
    if (got_noclk || performed_c != 1 || rdata !== regs[access_c.addr]) fail("access after the trial did not succeed");
    scramble();
    repeat (4) @(posedge ring_clk);
    trials++;
  endtask

  // simulation watchdog
  initial begin
    #2ms;
    $display("FAIL ring_hs stale dom %0d ps: no end within 2 ms", DOM_PERIOD);
    $finish;
  end

  initial begin
    void'($value$plusargs("max_printed=%d", max_printed));

    // register contents and reset
    for (int i = 0; i < 256; i++) regs[i] = {24'h0, 8'(i)} * 32'h01010101;
    #30 ring_rst_n = 1'b1;
    dom_rst_n = 1'b1;
    #30;

    // restart sweep around B's start edge
    // the 13 ps offset keeps every target edge off the ring edges, so no result rests on event order.
    for (int i = 0; i * 0.29 < 55.0; i++) begin
      trial(-25.0 + 0.013 + i * 0.29, i);
    end

    // pass or fail line
    if (errors == 0) begin
      $display("PASS ring_hs stale dom %0d ps: %0d restart phases, stale request performed %0d and dropped %0d, B ok %0d and noclk %0d",
               DOM_PERIOD, trials, stale_performed, stale_dropped, b_ok, b_noclk);
    end else begin
      $display("FAIL ring_hs stale dom %0d ps: %0d errors in %0d restart phases", DOM_PERIOD, errors, trials);
    end
    $finish;
  end

endmodule
