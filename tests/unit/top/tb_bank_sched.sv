`timescale 1ps/1ps

module tb_bank_sched;

  // scheduler ports
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [7:0] drainable = '0;
  logic       read_room = 1'b0;
  logic [3:0] wr_req = '0;
  logic [3:0] wr_log = '0;
  logic [7:0] rd_gnt;
  logic [3:0] wr_gnt;
  logic [5:0] pair_rd;
  logic [5:0] pair_wr;
  logic [1:0] log_wsel;
  logic [1:0] log_rsel;

  // 1 GHz core clock
  always #500 clk = !clk;

  // scheduler under test
  bank_sched dut (
    .clk       (clk),
    .rst_n     (rst_n),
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

  // error and step counts
  int errors = 0;
  int steps = 0;

  // report a failure
  task automatic fail(string what);
    errors = errors + 1;
    $display("FAIL step %0d: %s", steps, what);
  endtask

  // one cycle: requests set after the falling edge, grants checked before the rising one
  task automatic step(logic [7:0] queues, logic room, logic [3:0] writes, logic [3:0] logs,
                      logic [7:0] want_rd, logic [3:0] want_wr, string what);
    @(negedge clk);
    drainable = queues;
    read_room = room;
    wr_req = writes;
    wr_log = logs;
    #100;
    steps = steps + 1;
    if (rd_gnt !== want_rd || wr_gnt !== want_wr) begin
      fail($sformatf("%s: read grant %b write grant %b, expected %b %b", what, rd_gnt, wr_gnt, want_rd, want_wr));
    end
    @(posedge clk);
  endtask

  // registered pair grants
  task automatic check_registered(logic [5:0] want_rd, logic [5:0] want_wr, logic [1:0] want_wsel,
                                  logic [1:0] want_rsel, string what);
    #100;
    if (pair_rd !== want_rd || pair_wr !== want_wr || log_wsel !== want_wsel || log_rsel !== want_rsel) begin
      fail($sformatf("%s: pairs read %b write %b, selects %b %b", what, pair_rd, pair_wr, log_wsel, log_rsel));
    end
  endtask

  initial begin
    // release reset
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // write against read on SP0
    step(8'h03, 1'b1, 4'b0001, 4'b0000, 8'h02, 4'b0001, "write wins after reset, read moves to queue 1");
    check_registered(6'b000010, 6'b000001, 2'b00, 2'b00, "registered grant");
    step(8'h03, 1'b1, 4'b0001, 4'b0000, 8'h01, 4'b0000, "read wins after a write on the pair");
    step(8'h03, 1'b1, 4'b0001, 4'b0000, 8'h02, 4'b0001, "write wins after a read on the pair");

    // the read's turn waits until the drain picks that pair
    step(8'h06, 1'b1, 4'b0001, 4'b0000, 8'h04, 4'b0001, "drain picks queue 2, write goes");
    step(8'h01, 1'b1, 4'b0001, 4'b0000, 8'h01, 4'b0000, "turn kept, read wins");

    // log writers on LP0 and LP1
    step(8'h00, 1'b1, 4'b1111, 4'b1111, 8'h00, 4'b0101, "even channels first after reset");
    check_registered(6'b000000, 6'b110000, 2'b00, 2'b00, "registered log grant");
    step(8'h00, 1'b1, 4'b1111, 4'b1111, 8'h00, 4'b1010, "odd channels next");
    check_registered(6'b000000, 6'b110000, 2'b11, 2'b00, "registered odd selects");
    step(8'h00, 1'b1, 4'b1111, 4'b1111, 8'h00, 4'b0101, "even channels again");
    step(8'h00, 1'b1, 4'b0100, 4'b0100, 8'h00, 4'b0100, "a lone writer takes the pair");
    step(8'h00, 1'b1, 4'b1100, 4'b1100, 8'h00, 4'b1000, "then the other writer has priority");

    // log read against LP0 write
    step(8'h20, 1'b1, 4'b0001, 4'b0001, 8'h20, 4'b0000, "read of the channel 1 log wins");
    check_registered(6'b010000, 6'b000000, 2'b00, 2'b01, "registered odd read select");
    step(8'h20, 1'b1, 4'b0001, 4'b0001, 8'h00, 4'b0001, "write wins, no other queue to read");
    step(8'h30, 1'b1, 4'b0001, 4'b0001, 8'h10, 4'b0000, "read of the pair wins again");

    // no read without room
    step(8'hff, 1'b0, 4'b1111, 4'b0011, 8'h00, 4'b1110, "no room: every pair to its writes");

    // round-robin reads
    for (int i = 0; i < 8; i++) begin
      int q;
      q = (5 + i) % 8;
      step(8'hff, 1'b1, 4'b0000, 4'b0000, 8'(1 << q), 4'b0000, $sformatf("round-robin to queue %0d", q));
    end

    // longest log write wait
    step(8'h00, 1'b1, 4'b0010, 4'b0010, 8'h00, 4'b0010, "channel 1 writes LP0 alone");
    step(8'h10, 1'b1, 4'b0011, 4'b0011, 8'h10, 4'b0000, "read of LP0 first");
    step(8'h10, 1'b1, 4'b0011, 4'b0011, 8'h00, 4'b0001, "then channel 0");
    step(8'h10, 1'b1, 4'b0011, 4'b0011, 8'h10, 4'b0000, "then the read again");
    step(8'h10, 1'b1, 4'b0010, 4'b0010, 8'h00, 4'b0010, "channel 1 in the fourth cycle");

    // pass or fail line
    if (errors == 0) begin
      $display("PASS bank_sched: %0d cycles", steps);
    end else begin
      $display("FAIL bank_sched: %0d errors", errors);
    end
    $finish;
  end

endmodule
