`timescale 1ns/1ps

module scan_tb #(
  parameter int CHAINS = 8,
  parameter int CYCLES = 1
);

  // ports and files
  logic              scan_clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;
  string             observed_file;
  int                observed_handle;

  // scanned netlist harness
  scan_harness u_harness (
    .scan_clk (scan_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    // pattern and output files
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file)) begin
      $display("FAIL scan_tb needs +pattern= and +observed=");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    observed_handle = $fopen(observed_file, "w");

    // shift mode from the start, with the clock low so the clock gates open
    scan_clk = 1'b0;
    scan_en  = 1'b1;
    scan_in  = '0;
    #20;

    // 100 MHz scan clock, scan_out sampled before each new bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #2;
      $fwrite(observed_handle, "%b\n", scan_out);
      scan_in = pattern[cycle];
      #3 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    // close and stop
    $fclose(observed_handle);
    $finish;
  end

endmodule
