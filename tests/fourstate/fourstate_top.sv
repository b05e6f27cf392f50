`timescale 1ps/1ps

module fourstate_top;

  // ring commands
  localparam logic [7:0] READ  = 8'h01;
  localparam logic [7:0] WRITE = 8'h02;

  // register addresses
  localparam logic [7:0] ID          = 8'h00;
  localparam logic [7:0] SNAP_LEN    = 8'h01;
  localparam logic [7:0] DRAIN_WORDS = 8'h11;

  // ring stop hop counts
  localparam logic [7:0] TOP = 8'd0;
  localparam logic [7:0] CH0 = 8'd1;
  localparam logic [7:0] CH2 = 8'd4;

  // clocks, each with two rising edges inside its minimum reset
  logic       core_clk = 1'b0;
  logic [3:0] ech_clk = '0;
  logic       ring_clk = 1'b0;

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

  // quadrant clocks, staggered
  for (genvar n = 0; n < 4; n++) begin : g_ech_clk
    initial begin
      #(170 + 290 * n);
      forever begin
        ech_clk[n] = 1'b1;
        #625;
        ech_clk[n] = 1'b0;
        #625;
      end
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
  logic       core_rst_n = 1'b0;
  logic [3:0] ech_rst_n = '0;
  logic       ring_rst_n = 1'b0;

  // reset releases
  initial #2000 core_rst_n = 1'b1;
  initial #2500 ech_rst_n = '1;
  initial #20000 ring_rst_n = 1'b1;

  // core cycles since reset
  int core_cycle = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_cycle++;
    end
  end

  // quadrant sources
  logic             traffic = 1'b0;
  logic [3:0][15:0] chain;
  logic [3:0]       chain_vld;
  logic [3:0]       chain_first;
  logic [3:0][15:0] beat;
  logic [3:0]       beat_vld;
  logic [3:0]       beat_first;
  logic [3:0]       beat_snap;
  logic [3:0]       snap_req;
  logic [3:0]       traffic_done;
  int               answered [4];

  for (genvar n = 0; n < 4; n++) begin : g_quadrant
    quadrant_source #(
      .SNAP_LEN ((n == 0) ? 64 : 256),
      .SEED     (n + 1)
    ) u_source (
      .clk         (ech_clk[n]),
      .start       (traffic),
      .snap_req    (snap_req[n]),
      .chain       (chain[n]),
      .chain_vld   (chain_vld[n]),
      .chain_first (chain_first[n]),
      .beat        (beat[n]),
      .beat_vld    (beat_vld[n]),
      .beat_first  (beat_first[n]),
      .beat_snap   (beat_snap[n]),
      .done        (traffic_done[n]),
      .answered    (answered[n])
    );
  end

  // drain port
  logic [127:0] drn_data;
  logic [1:0]   drn_chan;
  logic         drn_kind;
  logic         drn_valid;
  logic         drn_ready = 1'b1;
  int           snap_words [4];
  int           log_words [4];
  int           drain_words = 0;

  // ready four cycles in five
  always @(posedge core_clk) begin
    drn_ready <= core_cycle % 5 != 4;
    if (core_rst_n && drn_valid === 1'b1) begin
      drain_words++;
      if (drn_kind) begin
        snap_words[drn_chan]++;
      end else begin
        log_words[drn_chan]++;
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

  logic [39:0] scan_out;

  // top under test
  cre_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ech_clk_0       (ech_clk[0]),
    .ech_rst_n_0     (ech_rst_n[0]),
    .ch0_chain       (chain[0]),
    .ch0_chain_vld   (chain_vld[0]),
    .ch0_chain_first (chain_first[0]),
    .ch0_beat        (beat[0]),
    .ch0_beat_vld    (beat_vld[0]),
    .ch0_beat_first  (beat_first[0]),
    .ch0_beat_snap   (beat_snap[0]),
    .ch0_snap_req    (snap_req[0]),
    .ech_clk_1       (ech_clk[1]),
    .ech_rst_n_1     (ech_rst_n[1]),
    .ch1_chain       (chain[1]),
    .ch1_chain_vld   (chain_vld[1]),
    .ch1_chain_first (chain_first[1]),
    .ch1_beat        (beat[1]),
    .ch1_beat_vld    (beat_vld[1]),
    .ch1_beat_first  (beat_first[1]),
    .ch1_beat_snap   (beat_snap[1]),
    .ch1_snap_req    (snap_req[1]),
    .ech_clk_2       (ech_clk[2]),
    .ech_rst_n_2     (ech_rst_n[2]),
    .ch2_chain       (chain[2]),
    .ch2_chain_vld   (chain_vld[2]),
    .ch2_chain_first (chain_first[2]),
    .ch2_beat        (beat[2]),
    .ch2_beat_vld    (beat_vld[2]),
    .ch2_beat_first  (beat_first[2]),
    .ch2_beat_snap   (beat_snap[2]),
    .ch2_snap_req    (snap_req[2]),
    .ech_clk_3       (ech_clk[3]),
    .ech_rst_n_3     (ech_rst_n[3]),
    .ch3_chain       (chain[3]),
    .ch3_chain_vld   (chain_vld[3]),
    .ch3_chain_first (chain_first[3]),
    .ch3_beat        (beat[3]),
    .ch3_beat_vld    (beat_vld[3]),
    .ch3_beat_first  (beat_first[3]),
    .ch3_beat_snap   (beat_snap[3]),
    .ch3_snap_req    (snap_req[3]),
    .drn_data        (drn_data),
    .drn_chan        (drn_chan),
    .drn_kind        (drn_kind),
    .drn_valid       (drn_valid),
    .drn_ready       (drn_ready),
    .ring_i_dat      (ring_i_dat),
    .ring_i_vld      (ring_i_vld),
    .ring_i_sop      (ring_i_sop),
    .ring_o_dat      (ring_o_dat),
    .ring_o_vld      (ring_o_vld),
    .ring_o_sop      (ring_o_sop),
    .scan_en         (1'b0),
    .scan_in         (40'd0),
    .scan_out        (scan_out)
  );

  // unknown-value checks at every rising edge of every clock
  // control outputs count from their domain's reset release, data outputs only while valid
  // scan_out carries chain contents in shift only and is not checked
  logic       core_live;
  logic [3:0] chan_live;
  logic       ring_live;
  int         unknowns = 0;
  int         edges = 0;

  // live domains
  assign core_live = core_rst_n;
  assign chan_live = ech_rst_n & {4{core_rst_n}};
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
  always @(posedge core_clk or posedge ech_clk[0] or posedge ech_clk[1] or posedge ech_clk[2]
           or posedge ech_clk[3] or posedge ring_clk) begin
    edges++;

    // block ports
    for (int n = 0; n < 4; n++) begin
      if (chan_live[n] && $isunknown(snap_req[n])) report($sformatf("ch%0d_snap_req", n));
    end
    if (core_live && $isunknown(drn_valid)) report("drn_valid");
    if (core_live && drn_valid === 1'b1 && $isunknown(drn_data)) report("drn_data");
    if (core_live && drn_valid === 1'b1 && $isunknown(drn_chan)) report("drn_chan");
    if (core_live && drn_valid === 1'b1 && $isunknown(drn_kind)) report("drn_kind");
    if (ring_live && $isunknown(ring_o_vld)) report("ring_o_vld");
    if (ring_live && $isunknown(ring_o_sop)) report("ring_o_sop");
    if (ring_live && ring_o_vld === 1'b1 && $isunknown(ring_o_dat)) report("ring_o_dat");

    // partition core side
    for (int n = 0; n < 4; n++) begin
      if (chan_live[n] && $isunknown(dut.c_vld[n])) report($sformatf("u_ch%0d c_vld", n));
      if (chan_live[n] && $isunknown(dut.c_rdy[n])) report($sformatf("u_ch%0d c_rdy", n));
      if (chan_live[n] && $isunknown(dut.c_snap_rptr[n])) report($sformatf("u_ch%0d c_snap_rptr", n));
      if (chan_live[n] && $isunknown(dut.c_log_rptr[n])) report($sformatf("u_ch%0d c_log_rptr", n));
      if (chan_live[n] && dut.c_vld[n] === 1'b1 && $isunknown(dut.c_data[n])) report($sformatf("u_ch%0d c_data", n));
      if (chan_live[n] && dut.c_vld[n] === 1'b1 && $isunknown(dut.c_kind[n])) report($sformatf("u_ch%0d c_kind", n));
      if (chan_live[n] && dut.c_vld[n] === 1'b1 && $isunknown(dut.c_epoch[n])) report($sformatf("u_ch%0d c_epoch", n));
      if (chan_live[n] && dut.c_vld[n] === 1'b1 && $isunknown(dut.c_eos[n])) report($sformatf("u_ch%0d c_eos", n));
    end

    // ring between the stops
    if (ring_live && $isunknown({dut.ring_top_vld, dut.ring_top_sop})) report("ring top to ch0 vld, sop");
    if (ring_live && $isunknown({dut.ring_ch0_vld, dut.ring_ch0_sop})) report("ring ch0 to ch1 vld, sop");
    if (ring_live && $isunknown({dut.ring_ch1_vld, dut.ring_ch1_sop})) report("ring ch1 to ch3 vld, sop");
    if (ring_live && $isunknown({dut.ring_ch3_vld, dut.ring_ch3_sop})) report("ring ch3 to ch2 vld, sop");
    if (ring_live && $isunknown({dut.ring_ch2_vld, dut.ring_ch2_sop})) report("ring ch2 to top vld, sop");
  end

  // test sequence
  logic passed;
  int   expected;

  initial begin
    wait (core_rst_n && ech_rst_n == '1 && ring_rst_n);
    repeat (300) @(posedge core_clk);

    // shorter snapshot on ch0
    u_ring.access(CH0, WRITE, SNAP_LEN, 32'd64);

    // reads through every stop
    traffic = 1'b1;
    u_ring.access(TOP, READ, ID, 32'h4352_4554);
    u_ring.access(CH0, READ, SNAP_LEN, 32'd64);
    u_ring.access(CH2, READ, SNAP_LEN, 32'd256);
    wait (traffic_done == '1);
    repeat (600) @(posedge core_clk);

    // drained word count
    u_ring.access(TOP, READ, DRAIN_WORDS, 32'(drain_words));
    repeat (100) @(posedge core_clk);

    // snapshots of 64 and 256 bits take 9 and 33 words
    passed = unknowns == 0 && u_ring.errors == 0;
    for (int n = 0; n < 4; n++) begin
      expected = (n == 0) ? 9 : 33;
      if (answered[n] != 1 || snap_words[n] != expected || log_words[n] == 0) begin
        passed = 1'b0;
        $display("FAIL ch%0d: %0d snapshot requests answered, %0d snapshot words (expected 1 and %0d), %0d log words",
                 n, answered[n], snap_words[n], expected, log_words[n]);
      end
    end
    $display("cre_top: %0d core cycles, %0d clock edges checked, %0d unknown, %0d ring packets, %0d drain words",
             core_cycle, edges, unknowns, u_ring.packets, drain_words);
    // pass or fail
    if (passed) begin
      $display("PASS fourstate cre_top");
      $finish;
    end
    $fatal(1, "FAIL fourstate cre_top");
  end

  // simulation time limit
  initial begin
    #100_000_000;
    $fatal(1, "FAIL fourstate cre_top: time-out at %0t ps", $time);
  end

endmodule
