`timescale 1ns/1ps

module tb_cre_rst_sync;

  // clock, reset and gate
  logic clk = 1'b0;
  logic rst_in_n = 1'b0;
  logic rst_out_n;
  logic sync_q;
  logic clk_en = 1'b0;
  logic scan_en = 1'b0;
  logic gclk;
  int   errors = 0;

  // reset synchroniser
  cre_rst_sync dut (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .rst_out_n (rst_out_n)
  );

  // data synchroniser
  cre_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (sync_q)
  );

  // clock gate
  cre_clkgate u_gate (
    .clk     (clk),
    .en      (clk_en),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // one clock edge
  task automatic edge_clk();
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  // output check
  task automatic expect_out(input logic value, input string what);
    if (rst_out_n !== value) begin
      $display("FAIL %s: rst_out_n=%b expected %b at %0t", what, rst_out_n, value, $time);
      errors++;
    end
  endtask

  // gated edge count
  int gclk_edges = 0;
  always @(posedge gclk) gclk_edges++;

  // simulation watchdog
  initial begin
    #10us;
    $display("FAIL tb_cre_rst_sync: no end within 10 us");
    $finish;
  end

  initial begin
    // reset with the clock stopped
    #3 expect_out(1'b0, "held in reset, clock stopped");
    #10 rst_in_n = 1'b1;
    #10 expect_out(1'b0, "released, no edge yet");
    edge_clk();
    expect_out(1'b0, "released, one edge");
    edge_clk();
    expect_out(1'b1, "released, two edges");
    repeat (3) edge_clk();
    expect_out(1'b1, "running");

    // asynchronous assertion between edges, clock stopped
    #2 rst_in_n = 1'b0;
    #1 expect_out(1'b0, "asserted without an edge");
    #1 rst_in_n = 1'b1;
    #1 expect_out(1'b0, "short pulse holds until two edges");
    edge_clk();
    expect_out(1'b0, "short pulse, one edge");
    edge_clk();
    expect_out(1'b1, "short pulse, two edges");

    // assertion just before an edge, released near the next
    rst_in_n = 1'b0;
    edge_clk();
    expect_out(1'b0, "held over an edge");
    rst_in_n = 1'b1;
    edge_clk();
    expect_out(1'b0, "first edge after release");
    edge_clk();
    expect_out(1'b1, "second edge after release");

    // two-flop synchroniser
    rst_in_n = 1'b0;
    edge_clk();
    if (sync_q !== 1'b1) begin
      $display("FAIL cre_sync changed after one edge");
      errors++;
    end
    edge_clk();
    if (sync_q !== 1'b0) begin
      $display("FAIL cre_sync did not follow after two edges");
      errors++;
    end
    rst_in_n = 1'b1;
    repeat (2) edge_clk();

    // clock gate
    clk_en = 1'b1;
    repeat (4) edge_clk();
    clk_en = 1'b0;
    repeat (4) edge_clk();
    scan_en = 1'b1;
    repeat (2) edge_clk();
    if (gclk_edges != 6) begin
      $display("FAIL cre_clkgate gave %0d edges, expected 6", gclk_edges);
      errors++;
    end

    // pass or fail line
    if (errors == 0) $display("PASS tb_cre_rst_sync");
    else $display("FAIL tb_cre_rst_sync: %0d errors", errors);
    $finish;
  end

endmodule
