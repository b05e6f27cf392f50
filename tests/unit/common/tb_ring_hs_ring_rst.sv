`timescale 1ns/1ps

module tb_ring_hs_ring_rst;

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
  real dom_period = DOM_PERIOD / 1000.0;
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
  int seed = 37;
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
  realtime     performed_a_at;
  realtime     performed_b_at;
  logic [31:0] read_b;

  assign dom_rdata = regs[dom_addr];

  // a no-op round never raises dom_vld, so only real accesses are counted here
  always @(posedge dom_clk) begin
    access_t performed;
    if (dom_vld) begin
      performed = {dom_write, dom_addr, dom_wdata};
      if (dom_write) regs[dom_addr] <= dom_wdata;
      if (performed == access_a) begin
        performed_a++;
        performed_a_at = $realtime;
      end else if (performed == access_b) begin
        performed_b++;
        performed_b_at = $realtime;
        read_b = regs[dom_addr];
      end else if (performed == access_c) begin
        performed_c++;
      end else begin
        fail($sformatf("performed %h, none of A %h, B %h and C %h", performed, access_a, access_b, access_c));
      end
    end
  end

  // request data at the request's rise
  access_t raised;
  realtime raised_at = -1.0;

  always @(posedge dut.req) begin
    raised_at = $realtime;
    raised = {dut.req_write, dut.req_addr, dut.req_wdata};
  end

  // capture edges clear of request data changes
  realtime changed_at = -1000.0;
  realtime captured_at = -1000.0;

  always @(dut.req_write or dut.req_addr or dut.req_wdata) begin
    changed_at = $realtime;
    if (changed_at - captured_at <= 0.05) begin
      fail($sformatf("request data changed to %h %0.3f ns after a capture edge",
                     {dut.req_write, dut.req_addr, dut.req_wdata}, changed_at - captured_at));
    end
  end

  // every capture, a no-op round's too, takes the data held since the request last rose
  int captures = 0;

  always @(posedge dut.capture_clk) begin
    access_t taken;
    captured_at = $realtime;
    captures++;
    if (captured_at - changed_at <= 0.05) begin
      fail($sformatf("capture edge %0.3f ns after the request data changed", captured_at - changed_at));
    end
    taken = {dut.req_write, dut.req_addr, dut.req_wdata};
    if (raised_at >= 0.0 && taken !== raised) begin
      fail($sformatf("capture of %h, request last rose with %h", taken, raised));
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
  int a_performed = 0;
  int a_dropped = 0;
  int b_ok = 0;
  int b_noclk = 0;
  int trials = 0;
  int failed_trials = 0;

  // ring reset under A, then B against the stale request
  task automatic trial(input real offset, input int number);
    int done_mark;
    int errors_before = errors;

    access_a = {1'b1, 8'(2 * number), 32'hA000_0000 + 32'(number)};
    access_b = {1'(number % 2), 8'(2 * number + 1), 32'hB000_0000 + 32'(number)};
    access_c = {1'b0, 8'(2 * number), 32'hC000_0000 + 32'(number)};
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
    #0.2;
    start = 1'b0;
    repeat (2) @(posedge ring_clk);
    #0.2;
    if (stop_armed) fail("target clock not stopped during A");
    stop_armed = 1'b0;

    // shortest ring reset under A, with B in the first cycle after it
    ring_rst_n = 1'b0;
    scramble();
    fork
      begin
        #(30.0 - 0.2 + offset);
        dom_run = 1'b1;
      end
      begin
        repeat (2) @(posedge ring_clk);
        #0.2;
        ring_rst_n = 1'b1;
        if (done_pulses != done_mark) fail("A ended before the ring reset");
        done_mark = done_pulses;
        start = 1'b1;
        {write, addr, wdata} = access_b;
        @(posedge ring_clk);
        finish_access("B");
      end
    join
    if (got_noclk) begin
      b_noclk++;
    end else begin
      b_ok++;
      if (performed_b != 1) begin
        fail($sformatf("B returned OK after %0d target accesses of its own", performed_b));
      end else if (!access_b.write && rdata !== read_b) begin
        fail($sformatf("B read %h, target held %h", rdata, read_b));
      end
    end
    scramble();

    // settle
    repeat (40) @(posedge ring_clk);
    if (done_pulses - done_mark != 1) fail($sformatf("B gave %0d done pulses", done_pulses - done_mark));
    if (performed_a > 1 || performed_b > 1) fail($sformatf("A performed %0d times, B %0d times", performed_a, performed_b));
    if (performed_a == 1 && performed_b == 1 && performed_b_at < performed_a_at) fail("B performed before A");
    if (performed_a == 1) a_performed++;
    else a_dropped++;
    if (dut.req !== 1'b0) fail("request still high after the trial");

    // an access that must succeed
    done_mark = done_pulses;
    @(posedge ring_clk);
    begin_access(access_c);
    @(posedge ring_clk);
    finish_access("C");
    if (got_noclk || performed_c != 1 || rdata !== regs[access_c.addr]) fail("access C after the trial did not succeed");
    scramble();
    repeat (4) @(posedge ring_clk);
    if (done_pulses - done_mark != 1) fail($sformatf("C gave %0d done pulses", done_pulses - done_mark));
    if (errors != errors_before) failed_trials++;
    trials++;
  endtask

  // simulation watchdog
  initial begin
    #1ms;
    $display("FAIL ring_hs ring reset dom %0d ps: no end within 1 ms", DOM_PERIOD);
    $finish;
  end

  initial begin
    void'($value$plusargs("max_printed=%d", max_printed));

    // register contents and reset
    for (int i = 0; i < 256; i++) regs[i] = {24'h0, 8'(i)} * 32'h01010101;
    #30 ring_rst_n = 1'b1;
    dom_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);

    // fine sweep, the second target edge after the restart within 100 ps of B's start edge
    for (int i = -20; i <= 20; i++) begin
      trial(-dom_period + i * 0.005, trials);
    end

    // coarse sweep
    // the 13 ps offset keeps every target edge off the ring edges, so no result rests on event order.
    for (int i = 0; i * 0.29 < 55.0; i++) begin
      trial(-25.0 + 0.013 + i * 0.29, trials);
    end

    // pass or fail line
    if (errors == 0) begin
      $display("PASS ring_hs ring reset dom %0d ps: %0d restart phases, %0d captures, A performed %0d and dropped %0d, B ok %0d and noclk %0d",
               DOM_PERIOD, trials, captures, a_performed, a_dropped, b_ok, b_noclk);
    end else begin
      $display("FAIL ring_hs ring reset dom %0d ps: %0d errors in %0d of %0d restart phases", DOM_PERIOD, errors, failed_trials, trials);
    end
    $finish;
  end

endmodule
