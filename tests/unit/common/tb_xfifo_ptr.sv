`timescale 1ns/1ps

module tb_xfifo_ptr;

  parameter int DEPTH = 8;

  // pointer code space
  localparam int WIDTH    = 16;
  localparam int PTR_BITS = $clog2(2 * DEPTH);
  localparam int CODES    = 1 << PTR_BITS;
  localparam int SLOTS    = 2 * DEPTH;
  localparam int STEPS    = 5 * SLOTS;

  // fifo ports
  logic             wr_clk = 1'b0;
  logic             rd_clk = 1'b0;
  logic             wr_rst_n = 1'b0;
  logic             rd_rst_n = 1'b0;
  logic             wr_en = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_full;
  logic             rd_rdy = 1'b0;
  logic             rd_vld;
  logic [WIDTH-1:0] rd_data;

  // write and read clocks
  always #0.625 wr_clk = ~wr_clk;
  always #0.5   rd_clk = ~rd_clk;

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

  // error count
  int errors = 0;

  // pointer walk monitor, side 0 write and side 1 read
  localparam int HISTORY = STEPS + SLOTS + 8;

  logic [PTR_BITS-1:0] walk_last [2];
  int                  walk_steps [2];
  logic [PTR_BITS-1:0] walk_history [2][HISTORY];
  bit                  walk_seen [2][CODES];
  string               side_name [2] = '{"write", "read"};

  // one-bit steps, fixed period
  task automatic note_step(input int side, input logic [PTR_BITS-1:0] code);
    logic [PTR_BITS-1:0] change;
    int                  step;
    change = code ^ walk_last[side];
    if (change != '0) begin
      if ($countones(change) != 1) begin
        $display("FAIL %s pointer step %0d: %b -> %b changes %0d bits", side_name[side], walk_steps[side], walk_last[side], code, $countones(change));
        errors++;
      end
      walk_steps[side]++;
      step = walk_steps[side];
      walk_history[side][step] = code;
      walk_seen[side][code] = 1'b1;
      if (step > SLOTS && walk_history[side][step - SLOTS] !== code) begin
        $display("FAIL %s pointer step %0d: code %b does not repeat after %0d steps", side_name[side], step, code, SLOTS);
        errors++;
      end
      walk_last[side] = code;
    end
  endtask

  // codes visited per side
  task automatic finish_walk(input int side);
    int distinct;
    distinct = 0;
    for (int code = 0; code < CODES; code++) begin
      if (walk_seen[side][code]) distinct++;
    end
    if (distinct != SLOTS) begin
      $display("FAIL %s pointer visited %0d codes, expected %0d", side_name[side], distinct, SLOTS);
      errors++;
    end
    if (walk_steps[side] < 2 * SLOTS + 1) begin
      $display("FAIL %s pointer made only %0d steps", side_name[side], walk_steps[side]);
      errors++;
    end
  endtask

  // sample both pointers
  bit walking = 1'b0;

  always @(posedge wr_clk) begin
    #0.01;
    if (walking) note_step(0, dut.wr_gray);
  end

  always @(posedge rd_clk) begin
    #0.01;
    if (walking) note_step(1, dut.rd_gray);
  end

  // single operations with settling
  int          count = 0;
  int          next_write = 0;
  int          next_read = 0;
  logic [15:0] got;
  bit          got_word;

  // settle on the write clock
  task automatic settle();
    repeat (8) @(posedge wr_clk);
  endtask

  // single write
  task automatic write_one(input logic [WIDTH-1:0] value);
    @(negedge wr_clk);
    wr_en   = 1'b1;
    wr_data = value;
    @(negedge wr_clk);
    wr_en   = 1'b0;
    settle();
  endtask

  // single read
  task automatic read_one();
    got_word = 1'b0;
    @(negedge rd_clk);
    rd_rdy = 1'b1;
    @(negedge rd_clk);
    rd_rdy = 1'b0;
    repeat (3) begin
      @(posedge rd_clk);
      #0.01;
      if (rd_vld) begin
        if (got_word) begin
          $display("FAIL two words for one ready cycle");
          errors++;
        end
        got_word = 1'b1;
        got      = rd_data;
      end
    end
    settle();
  endtask

  // full flag check
  task automatic check_flags(input string when);
    if (wr_full !== (count == DEPTH)) begin
      $display("FAIL %s: wr_full=%b with %0d of %0d words", when, wr_full, count, DEPTH);
      errors++;
    end
  endtask

  // write against the model
  task automatic do_write();
    if (count == DEPTH) begin
      write_one(16'hdead);
      check_flags("write into a full fifo");
    end else begin
      write_one(WIDTH'(next_write));
      next_write++;
      count++;
      check_flags("after write");
    end
  endtask

  // read against the model
  task automatic do_read();
    read_one();
    if (count == 0) begin
      if (got_word) begin
        $display("FAIL read from an empty fifo returned %h", got);
        errors++;
      end
    end else begin
      if (!got_word) begin
        $display("FAIL no word with %0d words held", count);
        errors++;
      end else if (got !== WIDTH'(next_read)) begin
        $display("FAIL read %h expected %h", got, WIDTH'(next_read));
        errors++;
      end
      next_read++;
      count--;
    end
    check_flags("after read");
  endtask

  // simulation watchdog
  initial begin
    #50us;
    $display("FAIL xfifo_ptr depth %0d: no end within 50 us", DEPTH);
    $finish;
  end

  initial begin
    // release both resets
    repeat (4) @(posedge wr_clk);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    settle();
    walk_last[0] = dut.wr_gray;
    walk_last[1] = dut.rd_gray;
    walking = 1'b1;
    check_flags("after reset");

    // fill, drain, random walk
    while (walk_steps[1] < STEPS) begin
      if (walk_steps[1] < 2 * SLOTS) begin
        repeat (DEPTH + 1) do_write();
        repeat (DEPTH + 1) do_read();
      end else if ($urandom_range(1) == 1) begin
        do_write();
      end else begin
        do_read();
      end
    end

    // walk summary
    walking = 1'b0;
    finish_walk(0);
    finish_walk(1);

    // pass or fail line
    if (errors == 0) $display("PASS xfifo_ptr depth %0d: %0d write and %0d read steps", DEPTH, walk_steps[0], walk_steps[1]);
    else $display("FAIL xfifo_ptr depth %0d: %0d errors", DEPTH, errors);
    $finish;
  end

endmodule
