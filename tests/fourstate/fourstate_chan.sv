`timescale 1ps/1ps

module fourstate_chan;

  // ring commands
  localparam logic [7:0] READ  = 8'h01;
  localparam logic [7:0] WRITE = 8'h02;

  // register addresses
  localparam logic [7:0] ID        = 8'h00;
  localparam logic [7:0] SNAP_LEN  = 8'h01;
  localparam logic [7:0] WORDS_OUT = 8'h10;

  // clocks, each with two rising edges inside its minimum reset
  logic core_clk = 1'b0;
  logic ech_clk  = 1'b0;
  logic ring_clk = 1'b0;

  // core clock, 1 GHz
  initial begin
    #100;
    forever begin
      core_clk = 1'b1;
      #500;
      core_clk = 1'b0;
      #500;
    end
  end

  // ech clock, 800 MHz
  initial begin
    #330;
    forever begin
      ech_clk = 1'b1;
      #625;
      ech_clk = 1'b0;
      #625;
    end
  end

  // ring clock, 100 MHz
  initial begin
    #1000;
    forever begin
      ring_clk = 1'b1;
      #5000;
      ring_clk = 1'b0;
      #5000;
    end
  end

  // resets at their minimum length
  logic core_rst_n = 1'b0;
  logic ech_rst_n  = 1'b0;
  logic ring_rst_n = 1'b0;

  // reset releases
  initial #2000 core_rst_n = 1'b1;
  initial #2500 ech_rst_n = 1'b1;
  initial #20000 ring_rst_n = 1'b1;

  // core cycles since reset
  int core_cycle = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_cycle++;
    end
  end

  // quadrant source
  logic        traffic = 1'b0;
  logic [15:0] q_chain;
  logic        q_chain_vld;
  logic        q_chain_first;
  logic [15:0] q_beat;
  logic        q_beat_vld;
  logic        q_beat_first;
  logic        q_beat_snap;
  logic        q_snap_req;
  logic        traffic_done;
  int          answered;

  quadrant_source #(
    .SNAP_LEN (64),
    .SEED     (1)
  ) u_source (
    .clk         (ech_clk),
    .start       (traffic),
    .snap_req    (q_snap_req),
    .chain       (q_chain),
    .chain_vld   (q_chain_vld),
    .chain_first (q_chain_first),
    .beat        (q_beat),
    .beat_vld    (q_beat_vld),
    .beat_first  (q_beat_first),
    .beat_snap   (q_beat_snap),
    .done        (traffic_done),
    .answered    (answered)
  );

  // core side, taking every word
  logic [127:0] c_data;
  logic [1:0]   c_kind;
  logic [1:0]   c_epoch;
  logic         c_eos;
  logic         c_vld;
  logic         c_rdy = 1'b0;
  logic [8:0]   snap_read = '0;
  logic [6:0]   log_read = '0;
  int           snap_words = 0;
  int           log_words = 0;
  int           snapshots = 0;

  always @(posedge core_clk) begin
    c_rdy <= core_rst_n;
    if (core_rst_n && c_vld === 1'b1) begin
      if (c_kind == 2'd1) begin
        snap_read <= snap_read + 9'd1;
        snap_words++;
        snapshots += c_eos;
      end else begin
        log_read <= log_read + 7'd1;
        log_words++;
      end
    end
  end

  // ring master
  logic [7:0] ring_i_dat;
  logic       ring_i_vld;
  logic       ring_i_sop;
  logic [7:0] ring_o_dat;
  logic       ring_o_vld;
  logic       ring_o_sop;

  ring_master u_ring (
    .clk     (ring_clk),
    .out_dat (ring_i_dat),
    .out_vld (ring_i_vld),
    .out_sop (ring_i_sop),
    .in_dat  (ring_o_dat),
    .in_vld  (ring_o_vld),
    .in_sop  (ring_o_sop)
  );

  logic [7:0] scan_out;

  // partition under test
  cre_chan dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ech_clk       (ech_clk),
    .ech_rst_n     (ech_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .q_chain       (q_chain),
    .q_chain_vld   (q_chain_vld),
    .q_chain_first (q_chain_first),
    .q_beat        (q_beat),
    .q_beat_vld    (q_beat_vld),
    .q_beat_first  (q_beat_first),
    .q_beat_snap   (q_beat_snap),
    .q_snap_req    (q_snap_req),
    .c_data        (c_data),
    .c_kind        (c_kind),
    .c_epoch       (c_epoch),
    .c_eos         (c_eos),
    .c_vld         (c_vld),
    .c_rdy         (c_rdy),
    .c_snap_rptr   (snap_read ^ (snap_read >> 1)),
    .c_log_rptr    (log_read ^ (log_read >> 1)),
    .ring_i_dat    (ring_i_dat),
    .ring_i_vld    (ring_i_vld),
    .ring_i_sop    (ring_i_sop),
    .ring_o_dat    (ring_o_dat),
    .ring_o_vld    (ring_o_vld),
    .ring_o_sop    (ring_o_sop),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // unknown-value checks at every rising edge of every clock
  // control outputs count from their domain's reset release, data outputs only while valid
  // scan_out carries chain contents in shift only and is not checked
  logic core_live;
  logic chan_live;
  logic ring_live;
  int   unknowns = 0;
  int   edges = 0;

  // live domains
  assign core_live = core_rst_n;
  assign chan_live = ech_rst_n && core_rst_n;
  assign ring_live = ring_rst_n;

  // report, first 20
  task automatic report(input string name);
    unknowns++;
    if (unknowns <= 20) begin
      $display("FAIL %s is unknown at %0t ps, core cycle %0d", name, $time, core_cycle);
    end
  endtask

  // $isunknown is given no wide concatenation, because Icarus 13 can report one as
  // unknown while every bit is known
  always @(posedge core_clk or posedge ech_clk or posedge ring_clk) begin
    edges++;
    if (chan_live && $isunknown(q_snap_req)) report("q_snap_req");
    if (core_live && $isunknown(c_vld)) report("c_vld");
    if (core_live && c_vld === 1'b1 && $isunknown(c_data)) report("c_data");
    if (core_live && c_vld === 1'b1 && $isunknown(c_kind)) report("c_kind");
    if (core_live && c_vld === 1'b1 && $isunknown(c_epoch)) report("c_epoch");
    if (core_live && c_vld === 1'b1 && $isunknown(c_eos)) report("c_eos");
    if (ring_live && $isunknown(ring_o_vld)) report("ring_o_vld");
    if (ring_live && $isunknown(ring_o_sop)) report("ring_o_sop");
    if (ring_live && ring_o_vld === 1'b1 && $isunknown(ring_o_dat)) report("ring_o_dat");
  end

  // test sequence
  logic passed;

  initial begin
    wait (core_rst_n && ech_rst_n && ring_rst_n);
    repeat (300) @(posedge core_clk);

    // id and SNAP_LEN access
    u_ring.access(8'd0, READ, ID, 32'h4352_4543);
    u_ring.access(8'd0, WRITE, SNAP_LEN, 32'd64);
    u_ring.access(8'd0, READ, SNAP_LEN, 32'd64);

    // one snapshot of traffic
    traffic = 1'b1;
    wait (traffic_done);
    repeat (400) @(posedge core_clk);

    // word count readback
    u_ring.access(8'd0, READ, WORDS_OUT, 32'(snap_words + log_words));
    repeat (100) @(posedge core_clk);

    // a 64-bit snapshot takes 9 words
    passed = unknowns == 0 && u_ring.errors == 0;
    if (answered != 1 || snap_words != 9 || snapshots != 1 || log_words == 0) begin
      passed = 1'b0;
      $display("FAIL %0d snapshot requests answered, %0d snapshot words, %0d snapshot ends (expected 1, 9 and 1), %0d log words",
               answered, snap_words, snapshots, log_words);
    end
    $display("cre_chan: %0d core cycles, %0d clock edges checked, %0d unknown, %0d ring packets, %0d snapshot and %0d log words",
             core_cycle, edges, unknowns, u_ring.packets, snap_words, log_words);
    // pass or fail
    if (passed) begin
      $display("PASS fourstate cre_chan");
      $finish;
    end
    $fatal(1, "FAIL fourstate cre_chan");
  end

  // simulation time limit
  initial begin
    #100_000_000;
    $fatal(1, "FAIL fourstate cre_chan: time-out at %0t ps", $time);
  end

endmodule
