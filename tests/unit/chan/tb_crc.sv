`timescale 1ps/1ps
module tb_crc;

  `include "crc_ref.svh"

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #625 clk = !clk;

  // record fields and their zlib.crc32 values, computed offline
  localparam logic [31:0] CRC_A = 32'h41EDB82A;
  localparam logic [31:0] CRC_B = 32'hB7C9FEE2;
  localparam logic [31:0] CRC_C = 32'h34150D34;
  localparam logic [31:0] CRC_D = 32'hFB137D51;

  // record layout
  localparam int A = 0;
  localparam int C = 8;
  localparam int D = 9;
  localparam int B = 32;
  logic [15:0] record [0:99];

  // error count
  int errors = 0;

  // compare and report
  task automatic expect_equal(input string what, input logic [127:0] seen, input logic [127:0] wanted);
    if (seen !== wanted) begin
      $display("  mismatch %s: %h, expected %h", what, seen, wanted);
      errors++;
    end
  endtask

  // one stream of each kind
  logic        op_vld [2];
  logic [2:0]  op_count [2];
  logic [63:0] op_data [2];
  logic        op_crc [2];
  logic        op_invert [2];
  logic        op_flush [2];
  logic        op_rdy [2];
  logic        out_vld [2];
  logic [127:0] out_data [2];
  logic [1:0]  out_epoch [2];
  logic        out_take [2];

  // variable-count stream
  rpack_stream #(.VARIABLE(1'b1)) u_variable (
    .clk (clk), .rst_n (rst_n),
    .op_vld (op_vld[0]), .op_count (op_count[0]), .op_data (op_data[0]), .op_crc (op_crc[0]),
    .op_invert (op_invert[0]), .op_flush (op_flush[0]), .op_epoch (2'd0), .op_rdy (op_rdy[0]),
    .out_vld (out_vld[0]), .out_data (out_data[0]), .out_epoch (out_epoch[0]), .out_take (out_take[0]),
    .scan_en (1'b0)
  );

  // whole-chunk stream
  rpack_stream #(.VARIABLE(1'b0)) u_whole (
    .clk (clk), .rst_n (rst_n),
    .op_vld (op_vld[1]), .op_count (op_count[1]), .op_data (op_data[1]), .op_crc (op_crc[1]),
    .op_invert (op_invert[1]), .op_flush (op_flush[1]), .op_epoch (2'd1), .op_rdy (op_rdy[1]),
    .out_vld (out_vld[1]), .out_data (out_data[1]), .out_epoch (out_epoch[1]), .out_take (out_take[1]),
    .scan_en (1'b0)
  );

  // output words of each stream
  logic [127:0] words [2][64];
  int           word_count [2] = '{0, 0};
  logic         hold_output = 1'b0;

  // capture, random take
  for (genvar s = 0; s < 2; s++) begin : g_sink
    always @(posedge clk) begin
      if (out_vld[s] && out_take[s]) begin
        words[s][word_count[s]] <= out_data[s];
        word_count[s] <= word_count[s] + 1;
      end
    end
    always @(negedge clk) out_take[s] = !hold_output && ($urandom % 4) != 0;
  end

  // one op, held until ready
  task automatic send(input int s, input int first, input int count,
                      input logic crc, input logic invert, input logic flush);
    @(negedge clk);
    op_vld[s]    = 1'b1;
    op_count[s]  = 3'(count);
    op_data[s]   = '0;
    for (int i = 0; i < count; i++) op_data[s][16*i +: 16] = record[first + i];
    op_crc[s]    = crc;
    op_invert[s] = invert;
    op_flush[s]  = flush;
    @(posedge clk);
    while (!op_rdy[s]) @(posedge clk);
    @(negedge clk);
    op_vld[s] = 1'b0;
  endtask

  // sizes packs the op sizes, four bits each, first op lowest, ended by a zero
  task automatic send_record(input int s, input int first, input logic [127:0] sizes, input logic invert);
    int position = first;
    for (int i = 0; sizes[4*i +: 4] != 0; i++) begin
      send(s, position, sizes[4*i +: 4], 1'b0, 1'b0, 1'b0);
      position += sizes[4*i +: 4];
    end
    // the variable stream pads in an op of its own, as the log producer does
    if (s == 0) begin
      send(s, 0, 2, 1'b1, invert, 1'b0);
      send(s, 0, 0, 1'b0, 1'b0, 1'b1);
    end else begin
      send(s, 0, 2, 1'b1, invert, 1'b1);
    end
  endtask

  // load the reference buffer
  task automatic load_reference(input int first, input int count);
    for (int k = 0; k < count; k++) crc_buf[k] = record[first + k];
  endtask

  // field k of a stream
  function automatic logic [15:0] field_of(input int s, input int k);
    return words[s][k / 8][16 * (k % 8) +: 16];
  endfunction

  initial begin
    // record contents
    record[A+0] = 16'h1234;
    record[A+1] = 16'hABCD;
    record[A+2] = 16'h0000;
    record[A+3] = 16'hFFFF;
    record[A+4] = 16'h0102;
    record[A+5] = 16'h0304;
    record[A+6] = 16'h0506;
    record[A+7] = 16'h0708;
    record[C] = 16'hA5A5;
    record[D+0] = 16'h0001;
    record[D+1] = 16'h0000;
    record[D+2] = 16'h0000;
    record[D+3] = 16'h0000;
    record[D+4] = 16'hA500;
    record[D+5] = 16'hFFFF;
    for (int i = 0; i < 16; i++) record[D + 6 + i] = 16'(i + 1);
    record[D+22] = 16'hE001;
    record[B+0] = 16'h0002;
    record[B+1] = 16'h0000;
    record[B+2] = 16'h0000;
    record[B+3] = 16'h0100;
    for (int i = 0; i < 64; i++) record[B + 4 + i] = 16'((16'h1111 * (i % 15 + 1)) & 16'hFFFF);
    // idle op ports
    for (int s = 0; s < 2; s++) begin
      op_vld[s] = 1'b0;
      op_count[s] = '0;
      op_data[s] = '0;
      op_crc[s] = 1'b0;
      op_invert[s] = 1'b0;
      op_flush[s] = 1'b0;
    end

    // reference against zlib
    load_reference(A, 8);
    expect_equal("reference a", crc_fields(0, 8), CRC_A);
    load_reference(B, 68);
    expect_equal("reference b", crc_fields(0, 68), CRC_B);
    load_reference(C, 1);
    expect_equal("reference c", crc_fields(0, 1), CRC_C);
    load_reference(D, 23);
    expect_equal("reference d", crc_fields(0, 23), CRC_D);

    // release reset
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // both streams at once
    fork
      begin
        send_record(0, A, 128'h134, 1'b0);
        send_record(0, C, 128'h1, 1'b0);
        send_record(0, D, 128'h14442413, 1'b0);
      end
      begin
        send_record(1, B, {17{4'h4}}, 1'b0);
        send_record(1, B, {17{4'h4}}, 1'b1);
      end
    join
    repeat (20) @(posedge clk);

    // variable stream: a (8 fields, crc, pad), c (1 field, crc, pad), d (23 fields, crc, pad)
    expect_equal("words of the variable stream", word_count[0], 7);
    for (int k = 0; k < 8; k++) expect_equal($sformatf("a field %0d", k), field_of(0, k), record[A + k]);
    expect_equal("a crc", {field_of(0, 9), field_of(0, 8)}, CRC_A);
    expect_equal("a pad", words[0][1][127:32], '0);
    expect_equal("c field", field_of(0, 16), record[C]);
    expect_equal("c crc", {field_of(0, 18), field_of(0, 17)}, CRC_C);
    expect_equal("c pad", words[0][2][127:48], '0);
    for (int k = 0; k < 23; k++) expect_equal($sformatf("d field %0d", k), field_of(0, 24 + k), record[D + k]);
    expect_equal("d crc", {field_of(0, 48), field_of(0, 47)}, CRC_D);
    expect_equal("d pad", words[0][6][127:16], '0);

    // whole-chunk stream: b twice, the second with the inverted crc
    expect_equal("words of the whole-chunk stream", word_count[1], 18);
    for (int k = 0; k < 68; k++) expect_equal($sformatf("b field %0d", k), field_of(1, k), record[B + k]);
    expect_equal("b crc", {field_of(1, 69), field_of(1, 68)}, CRC_B);
    expect_equal("b inverted crc", {field_of(1, 72 + 69), field_of(1, 72 + 68)}, 32'(~CRC_B));
    expect_equal("b epoch", out_epoch[1], 2'd1);

    // while the output register waits, an op that completes no word is still taken and one
    // that completes a word waits
    wait (!out_vld[0]);
    hold_output = 1'b1;
    send(0, A, 4, 1'b0, 1'b0, 1'b0);
    send(0, A, 4, 1'b0, 1'b0, 1'b0);
    @(negedge clk);
    expect_equal("word waiting", out_vld[0], 1'b1);
    op_vld[0]   = 1'b1;
    op_count[0] = 3'd2;
    op_flush[0] = 1'b0;
    #1;
    expect_equal("ready for two fields behind a waiting word", op_rdy[0], 1'b1);
    op_count[0] = 3'd0;
    op_flush[0] = 1'b1;
    #1;
    expect_equal("ready for a flush of an empty residue", op_rdy[0], 1'b1);
    op_count[0] = 3'd2;
    op_flush[0] = 1'b0;
    @(posedge clk);
    @(negedge clk);
    op_flush[0] = 1'b1;
    #1;
    expect_equal("ready for a flush that completes a word", op_rdy[0], 1'b0);
    op_vld[0] = 1'b0;
    hold_output = 1'b0;

    // pass or fail line
    if (errors == 0) $display("PASS tb_crc");
    else $display("FAIL tb_crc (%0d errors)", errors);
    $finish;
  end

endmodule
