`timescale 1ns/1ps

module tb_ring_node;

  // node ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  in_dat = '0;
  logic        in_vld = 1'b0;
  logic        in_sop = 1'b0;
  logic [7:0]  out_dat;
  logic        out_vld;
  logic        out_sop;
  logic        acc_req;
  logic [7:0]  acc_cmd;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done = 1'b0;
  logic [7:0]  acc_status = '0;
  logic [31:0] acc_rdata = '0;

  // ring clock, 100 MHz
  always #5 clk = ~clk;

  // node under test
  ring_node dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_dat     (in_dat),
    .in_vld     (in_vld),
    .in_sop     (in_sop),
    .out_dat    (out_dat),
    .out_vld    (out_vld),
    .out_sop    (out_sop),
    .acc_req    (acc_req),
    .acc_cmd    (acc_cmd),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_status (acc_status),
    .acc_rdata  (acc_rdata),
    .scan_en    (1'b0)
  );

  // errors and seed
  int errors = 0;
  int seed = 7;

  // seeded random range
  function automatic int pick(input int low, input int high);
    return low + int'({1'b0, $urandom(seed)} % (high - low + 1));
  endfunction

  // register answers per address
  function automatic logic [7:0] status_of(input logic [7:0] addr);
    return 8'(1 + addr % 4);
  endfunction

  function automatic logic [31:0] rdata_of(input logic [7:0] addr);
    return {addr, ~addr, 8'h5c, addr ^ 8'h3a};
  endfunction

  // register block model
  int          answer_delay = 2;
  int          accesses = 0;
  logic [7:0]  last_cmd;
  logic [7:0]  last_addr;
  logic [31:0] last_wdata;
  bit          done_1 = 1'b0;
  int          resets = 0;
  int          resets_at_request;

  // reset count
  always @(negedge rst_n) resets++;

  // answer after a delay
  initial begin
    forever begin
      @(posedge clk);
      #0.1;
      acc_done = 1'b0;
      if (done_1 && acc_req) begin
        $display("FAIL %0t: acc_req still high after acc_done", $time);
        errors++;
      end
      done_1 = 1'b0;
      if (acc_req) begin
        resets_at_request = resets;
        repeat (answer_delay) begin
          @(posedge clk);
          #0.1;
        end
        if (resets != resets_at_request) begin
          continue;
        end
        if (!acc_req) begin
          $display("FAIL %0t: acc_req fell before acc_done", $time);
          errors++;
        end
        last_cmd   = acc_cmd;
        last_addr  = acc_addr;
        last_wdata = acc_wdata;
        accesses++;
        acc_done   = 1'b1;
        acc_status = status_of(acc_addr);
        acc_rdata  = rdata_of(acc_addr);
        done_1     = 1'b1;
      end
    end
  end

  // output monitor
  logic [7:0] got [8];
  int         got_flits = 0;
  int         packets_out = 0;

  // flit capture and checks
  always @(posedge clk) begin
    if (!rst_n) begin
      got_flits = 0;
    end else begin
      if (got_flits > 0 && got_flits < 8 && !out_vld) begin
        $display("FAIL %0t: gap after output flit %0d", $time, got_flits);
        errors++;
        got_flits = 0;
      end
      if (out_vld) begin
        if (out_sop != (got_flits == 0 || got_flits == 8)) begin
          $display("FAIL %0t: out_sop=%b on output flit %0d", $time, out_sop, got_flits % 8);
          errors++;
        end
        if (out_sop) got_flits = 0;
        got[got_flits] = out_dat;
        got_flits++;
        if (got_flits == 8) packets_out++;
      end
    end
  end

  // ring master
  typedef logic [7:0][7:0] packet_t;

  // one flit per cycle
  task automatic drive(input logic [7:0] dat, input logic vld, input logic sop);
    @(posedge clk);
    #0.2;
    in_dat = dat;
    in_vld = vld;
    in_sop = sop;
  endtask

  // packet with random gaps
  task automatic send(input packet_t flits, input int max_gap);
    for (int i = 0; i < 8; i++) begin
      repeat (pick(0, max_gap)) drive(8'hee, 1'b0, 1'b0);
      drive(flits[i], 1'b1, i == 0);
    end
    drive(8'h00, 1'b0, 1'b0);
  endtask

  // packet builder
  function automatic packet_t make(input logic [7:0] hop, input logic [7:0] cmd, input logic [7:0] addr, input logic [31:0] data);
    packet_t flits;
    flits[0] = hop;
    flits[1] = cmd;
    flits[2] = addr;
    flits[3] = data[7:0];
    flits[4] = data[15:8];
    flits[5] = data[23:16];
    flits[6] = data[31:24];
    flits[7] = 8'h00;
    return flits;
  endfunction

  // expected return
  function automatic packet_t expected(input packet_t flits);
    packet_t result;
    result = flits;
    result[0] = flits[0] - 8'd1;
    if (flits[0] == 8'd0) begin
      result[7] = status_of(flits[2]);
      if (flits[1] == 8'd1) begin
        {result[6], result[5], result[4], result[3]} = rdata_of(flits[2]);
      end
    end
    return result;
  endfunction

  // wait for one packet
  task automatic wait_return(input int earlier, input string what);
    int waited;
    waited = 0;
    while (packets_out == earlier && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    @(negedge clk);
    if (packets_out != earlier + 1) begin
      $display("FAIL %s: no packet returned", what);
      errors++;
    end
  endtask

  // compare returned flits
  task automatic check_packet(input packet_t flits, input string what);
    packet_t want;
    want = expected(flits);
    for (int i = 0; i < 8; i++) begin
      if (got[i] !== want[i]) begin
        $display("FAIL %s: flit %0d is %h, expected %h", what, i, got[i], want[i]);
        errors++;
      end
    end
  endtask

  // access made or not
  task automatic check_access(input int earlier, input packet_t flits, input string what);
    if (flits[0] != 8'd0) begin
      if (accesses != earlier) begin
        $display("FAIL %s: forwarded packet was executed", what);
        errors++;
      end
    end else if (accesses != earlier + 1) begin
      $display("FAIL %s: %0d accesses, expected one", what, accesses - earlier);
      errors++;
    end else if (last_cmd !== flits[1] || last_addr !== flits[2] || last_wdata !== {flits[6], flits[5], flits[4], flits[3]}) begin
      $display("FAIL %s: access %h %h %h", what, last_cmd, last_addr, last_wdata);
      errors++;
    end
  endtask

  // send and check
  task automatic round_trip(input packet_t flits, input int max_gap, input string what);
    int out_before;
    int acc_before;
    out_before = packets_out;
    acc_before = accesses;
    send(flits, max_gap);
    wait_return(out_before, what);
    check_packet(flits, what);
    check_access(acc_before, flits, what);
  endtask

  // no output for a while
  task automatic quiet(input int cycles, input string what);
    int out_before;
    out_before = packets_out;
    repeat (cycles) @(posedge clk);
    if (packets_out != out_before || got_flits != 0 && got_flits != 8) begin
      $display("FAIL %s: unexpected output", what);
      errors++;
    end
  endtask

  // test state
  packet_t packet;
  packet_t other;
  int      out_before;
  int      acc_before;

  // simulation watchdog
  initial begin
    #500us;
    $display("FAIL ring_node: no end within 500 us");
    $finish;
  end

  initial begin
    // release reset
    repeat (3) @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // forwarding and execution
    round_trip(make(8'd3, 8'd2, 8'h11, 32'h89abcdef), 0, "forward hop 3");
    round_trip(make(8'd1, 8'd1, 8'h05, 32'h01020304), 0, "forward hop 1");
    round_trip(make(8'd255, 8'd1, 8'h05, 32'h01020304), 0, "forward hop 255");
    round_trip(make(8'd0, 8'd1, 8'h05, 32'haabbccdd), 0, "execute read");
    round_trip(make(8'd0, 8'd2, 8'h22, 32'h11223344), 0, "execute write");
    round_trip(make(8'd0, 8'd7, 8'h23, 32'h55667788), 0, "execute unknown command");
    answer_delay = 0;
    round_trip(make(8'd0, 8'd1, 8'h08, 32'h0), 0, "execute read, immediate answer");
    answer_delay = 25;
    round_trip(make(8'd0, 8'd1, 8'h09, 32'h0), 0, "execute read, slow answer");
    round_trip(make(8'd4, 8'd2, 8'h44, 32'hcafef00d), 3, "forward with gaps");
    round_trip(make(8'd0, 8'd2, 8'h45, 32'hcafef00d), 3, "execute with gaps");

    // flits before a sop are discarded
    for (int i = 0; i < 5; i++) drive(8'h00, 1'b1, 1'b0);
    drive(8'h00, 1'b0, 1'b0);
    quiet(30, "flits without sop");
    round_trip(make(8'd2, 8'd2, 8'h12, 32'h0badf00d), 0, "after flits without sop");

    // a sop during reception restarts the packet
    packet = make(8'd0, 8'd2, 8'h31, 32'h31313131);
    for (int i = 0; i < 5; i++) drive(packet[i], 1'b1, i == 0);
    round_trip(make(8'd3, 8'd2, 8'h32, 32'h32323232), 0, "restart by sop");

    // flits while a packet is held
    answer_delay = 20;
    packet = make(8'd0, 8'd1, 8'h06, 32'h0);
    other  = make(8'd0, 8'd2, 8'h07, 32'h77777777);
    out_before = packets_out;
    acc_before = accesses;
    send(packet, 0);
    repeat (2) @(posedge clk);
    send(other, 0);
    wait_return(out_before, "packet during execution");
    check_packet(packet, "packet during execution");
    check_access(acc_before, packet, "packet during execution");
    quiet(40, "discarded packet during execution");

    // flits during a send
    answer_delay = 2;
    packet = make(8'd2, 8'd1, 8'h16, 32'h0);
    out_before = packets_out;
    send(packet, 0);
    repeat (2) @(posedge clk);
    for (int i = 0; i < 8; i++) drive(other[i], 1'b1, i == 0);
    drive(8'h00, 1'b0, 1'b0);
    wait_return(out_before, "packet during send");
    check_packet(packet, "packet during send");
    quiet(40, "discarded packet during send");

    // back-to-back packets
    for (int i = 0; i < 40; i++) begin
      answer_delay = pick(0, 6);
      packet = make(8'(pick(0, 6)), 8'(pick(0, 3)), 8'(pick(0, 255)), $urandom(seed));
      out_before = packets_out;
      acc_before = accesses;
      fork
        send(packet, pick(0, 1) * 2);
      join
      while (packets_out == out_before) @(posedge clk);
      check_packet(packet, $sformatf("back to back %0d", i));
      check_access(acc_before, packet, $sformatf("back to back %0d", i));
    end
    @(negedge clk);

    // ring reset while executing and while sending
    answer_delay = 30;
    send(make(8'd0, 8'd1, 8'h0a, 32'h0), 0);
    repeat (4) @(posedge clk);
    #0.2 rst_n = 1'b0;
    @(posedge clk);
    #0.2 rst_n = 1'b1;
    #0.2;
    if (acc_req) begin
      $display("FAIL acc_req after reset");
      errors++;
    end
    quiet(50, "reset during execution");
    answer_delay = 2;
    round_trip(make(8'd0, 8'd2, 8'h0b, 32'h0), 0, "first packet after reset");
    // reset while sending
    send(make(8'd3, 8'd1, 8'h0c, 32'h0), 0);
    repeat (3) @(posedge clk);
    #0.2 rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.2 rst_n = 1'b1;
    quiet(30, "reset during send");
    round_trip(make(8'd1, 8'd2, 8'h0d, 32'h0), 0, "packet after reset during send");

    // pass or fail line
    if (errors == 0) $display("PASS ring_node: %0d packets returned, %0d executed", packets_out, accesses);
    else $display("FAIL ring_node: %0d errors", errors);
    $finish;
  end

endmodule
