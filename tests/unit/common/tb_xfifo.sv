`timescale 1ns/1ps

module tb_xfifo;

  // depth, periods and rate
  parameter int DEPTH     = 8;
  parameter int WR_PERIOD = 1250;
  parameter int RD_PERIOD = 1000;
  parameter int SEED      = 1;
  parameter int MIN_RATE  = 100;

  // word width and timing
  localparam int    WIDTH   = 133;
  localparam int    WORDS   = 1 << 16;
  localparam real   WR_HALF = WR_PERIOD / 2000.0;
  localparam real   RD_HALF = RD_PERIOD / 2000.0;

  // fifo ports
  logic             wr_clk = 1'b0;
  logic             rd_clk = 1'b0;
  logic             wr_en = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_full;
  logic             rd_rdy = 1'b0;
  logic             rd_vld;
  logic [WIDTH-1:0] rd_data;
  event             wr_sample;
  event             rd_sample;

  // clocks, with a sample point just before each rising edge
  bit wr_clk_run = 1'b1;

  // write clock, can stop
  initial begin
    forever begin
      #(WR_HALF - 0.002);
      if (wr_clk_run) begin
        -> wr_sample;
        #0.002 wr_clk = 1'b1;
        #(WR_HALF) wr_clk = 1'b0;
      end else begin
        #(WR_HALF + 0.002);
      end
    end
  end

  // read clock, offset start
  initial begin
    #0.3;
    forever begin
      #(RD_HALF - 0.002);
      -> rd_sample;
      #0.002 rd_clk = 1'b1;
      #(RD_HALF) rd_clk = 1'b0;
    end
  end

  // reset structure of the channel: each side is reset from both ports
  logic wr_port_rst_n = 1'b0;
  logic rd_port_rst_n = 1'b0;
  logic wr_rst_n;
  logic rd_own_rst_n;
  logic wr_rst_in_rd;
  logic rd_rst_n;

  // write side reset
  cre_rst_sync u_wr_rst (
    .clk       (wr_clk),
    .rst_in_n  (wr_port_rst_n & rd_port_rst_n),
    .rst_out_n (wr_rst_n)
  );

  // read side reset
  cre_rst_sync u_rd_rst (
    .clk       (rd_clk),
    .rst_in_n  (wr_port_rst_n & rd_port_rst_n),
    .rst_out_n (rd_own_rst_n)
  );

  // write reset into read
  cre_sync u_wr_rst_sync (
    .clk (rd_clk),
    .d   (wr_rst_n),
    .q   (wr_rst_in_rd)
  );

  assign rd_rst_n = rd_own_rst_n & wr_rst_in_rd;

  // fifo under test
  xfifo #(.DEPTH(DEPTH), .WIDTH(WIDTH)) dut (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_rdy   (rd_rdy),
    .rd_vld   (rd_vld),
    .rd_data  (rd_data),
    .scan_en  (1'b0)
  );

  // numbered test word
  function automatic logic [WIDTH-1:0] word_of(input int index);
    logic [WIDTH-1:0] word;
    logic [31:0]      mix;
    mix  = index * 32'h9e3779b1;
    word = {mix, ~mix, mix ^ 32'h5a5a5a5a, mix + 32'h1234567, 5'(index >> 3)};
    word[23:0] = 24'(index);
    return word;
  endfunction

  // errors and seed
  int errors = 0;
  int seed = SEED;

  // seeded random range
  function automatic int pick(input int low, input int high);
    return low + int'({1'b0, $urandom(seed)} % (high - low + 1));
  endfunction
  // reset era of each word
  int era = 0;
  int era_of [WORDS];

  // writer model
  int  written = 0;
  int  write_pct = 100;
  bit  write_first = 1'b0;
  bit  wr_rst_seen = 1'b0;
  int  wr_cycles = 0;

  // count accepted writes
  always @(wr_sample) begin
    wr_cycles++;
    if (wr_en && !wr_full && wr_rst_n) begin
      era_of[written] = era;
      written++;
    end
    write_first = wr_rst_n && !wr_rst_seen;
    wr_rst_seen = wr_rst_n;
  end

  // next write
  always @(posedge wr_clk) begin
    #0.05;
    wr_en   = write_first || (pick(0, 99) < write_pct);
    wr_data = word_of(written);
  end

  // reader and checks
  int  delivered = 0;
  int  last_index = -1;
  int  min_era = 0;
  int  rd_resets = 0;
  int  rd_resets_at_last = 0;
  int  read_pct = 100;
  bit  rdy_1 = 1'b0;
  bit  rdy_2 = 1'b0;
  bit  rd_in_reset = 1'b1;
  bit  read_first = 1'b0;
  int  rd_cycles = 0;

  always @(rd_sample) begin
    int index;
    rd_cycles++;
    if (rd_vld) begin
      index = int'(rd_data[23:0]);
      if (!rdy_2) begin
        $display("FAIL %0t: rd_vld without rd_rdy two cycles before", $time);
        errors++;
      end
      if (rd_in_reset) begin
        $display("FAIL %0t: rd_vld while the read side is in reset", $time);
        errors++;
      end
      if (index >= written || rd_data !== word_of(index)) begin
        $display("FAIL %0t: corrupt word %h", $time, rd_data);
        errors++;
      end else if (index <= last_index) begin
        $display("FAIL %0t: word %0d after word %0d", $time, index, last_index);
        errors++;
      end else if (era_of[index] < min_era) begin
        $display("FAIL %0t: word %0d from before a reset", $time, index);
        errors++;
      end else if (index != last_index + 1 && !(rd_resets != rd_resets_at_last && era_of[last_index + 1] < era_of[index])) begin
        $display("FAIL %0t: words %0d to %0d lost without a reset", $time, last_index + 1, index - 1);
        errors++;
      end
      last_index = index;
      rd_resets_at_last = rd_resets;
      delivered++;
    end
    rdy_2 = rdy_1;
    rdy_1 = rd_rdy;
    if (!rd_rst_n && !rd_in_reset) begin
      rd_resets++;
      min_era = era;
    end
    read_first  = rd_rst_n && rd_in_reset;
    rd_in_reset = !rd_rst_n;
  end

  // next ready
  always @(posedge rd_clk) begin
    #0.05;
    rd_rdy = read_first || (pick(0, 99) < read_pct);
  end

  // port resets
  task automatic pulse_reset(input bit write_port, input bit read_port, input real length);
    era++;
    if (write_port) wr_port_rst_n = 1'b0;
    if (read_port) rd_port_rst_n = 1'b0;
    #(length);
    wr_port_rst_n = 1'b1;
    rd_port_rst_n = 1'b1;
  endtask

  // plain delay
  task automatic wait_ns(input real length);
    #(length);
  endtask

  // throughput marks
  int mark_written;
  int mark_delivered;
  int mark_wr;
  int mark_rd;
  real write_rate;
  real read_rate;

  // simulation watchdog
  initial begin
    #200us;
    $display("FAIL xfifo depth %0d: no end within 200 us", DEPTH);
    $finish;
  end

  initial begin
    // first reset
    seed = SEED;
    #5;
    pulse_reset(1'b1, 1'b1, 0.1);
    wait_ns(20);

    // full-rate throughput
    write_pct = 100;
    read_pct  = 100;
    wait_ns(100);
    mark_written   = written;
    mark_delivered = delivered;
    mark_wr        = wr_cycles;
    mark_rd        = rd_cycles;
    wait_ns(500);
    write_rate = 100.0 * (written - mark_written) / (wr_cycles - mark_wr);
    read_rate  = 100.0 * (delivered - mark_delivered) / (rd_cycles - mark_rd);
    $display("INFO xfifo depth %0d wr %0d ps rd %0d ps: %0.1f%% of write cycles, %0.1f%% of read cycles", DEPTH, WR_PERIOD, RD_PERIOD, write_rate, read_rate);
    if ((WR_PERIOD >= RD_PERIOD && write_rate < MIN_RATE - 0.5) || (RD_PERIOD > WR_PERIOD && read_rate < MIN_RATE - 0.5)) begin
      $display("FAIL throughput of the slower side below %0d%%", MIN_RATE);
      errors++;
    end

    // fill against a stalled reader
    read_pct = 0;
    wait_ns(10);
    mark_delivered = delivered;
    wait_ns(60);
    if (!wr_full || written - delivered != DEPTH) begin
      $display("FAIL stalled reader: wr_full=%b with %0d words held", wr_full, written - delivered);
      errors++;
    end
    read_pct = 100;
    wait_ns(30);

    // random traffic and port resets
    for (int round = 0; round < 60; round++) begin
      write_pct = pick(20, 100);
      read_pct  = pick(10, 100);
      wait_ns(20 + pick(0, 60000) / 1000.0);
      case (pick(0, 2))
        0: pulse_reset(1'b1, 1'b0, (2 + pick(0, 2)) * WR_PERIOD / 1000.0);
        1: pulse_reset(1'b0, 1'b1, (2 + pick(0, 2)) * RD_PERIOD / 1000.0);
        default: pulse_reset(1'b1, 1'b1, 2 * (WR_PERIOD > RD_PERIOD ? WR_PERIOD : RD_PERIOD) / 1000.0);
      endcase
      wait_ns(pick(0, 30000) / 1000.0);
    end

    // read port reset while the write clock is stopped
    for (int round = 0; round < 8; round++) begin
      write_pct = 100;
      read_pct  = pick(30, 100);
      wait_ns(pick(20000, 40000) / 1000.0);
      wr_clk_run = 1'b0;
      wait_ns(pick(0, 20000) / 1000.0);
      pulse_reset(1'b0, 1'b1, pick(2, 4) * RD_PERIOD / 1000.0);
      wait_ns(pick(10000, 50000) / 1000.0);
      if (rd_rst_n) begin
        $display("FAIL read side left reset before the stopped write clock ran");
        errors++;
      end
      wr_clk_run = 1'b1;
    end

    // final drain
    write_pct = 0;
    read_pct  = 100;
    wait_ns(100);
    if (last_index != written - 1) begin
      $display("FAIL %0d words written, last word delivered %0d", written, last_index);
      errors++;
    end

    // pass or fail line
    if (errors == 0) $display("PASS xfifo depth %0d wr %0d ps rd %0d ps: %0d words written, %0d delivered, %0d read-side resets", DEPTH, WR_PERIOD, RD_PERIOD, written, delivered, rd_resets);
    else $display("FAIL xfifo depth %0d wr %0d ps rd %0d ps: %0d errors", DEPTH, WR_PERIOD, RD_PERIOD, errors);
    $finish;
  end

endmodule
