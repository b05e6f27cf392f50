module rpack_stream #(
  parameter bit VARIABLE = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         op_vld,
  input  logic [2:0]   op_count,
  input  logic [63:0]  op_data,
  input  logic         op_crc,
  input  logic         op_invert,
  input  logic         op_flush,
  input  logic [1:0]   op_epoch,
  output logic         op_rdy,
  output logic         out_vld,
  output logic [127:0] out_data,
  output logic [1:0]   out_epoch,
  input  logic         out_take,
  input  logic         scan_en
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // bit j of the crc after absorbing some fields is the parity of the state and
  // field bits selected by a constant crc_mask, one balanced xor tree per bit.
  // three and four fields continue from the two-field result, which keeps the
  // loop to two tree depths without a tree for every field count.
  function automatic logic [95:0] crc_mask(input int fields, input logic [4:0] j);
    logic [95:0] state [32];
    logic [95:0] feedback;
    for (int i = 0; i < 32; i++) begin
      state[i] = 96'(1) << i;
    end
    for (int b = 0; b < 16 * fields; b++) begin
      feedback = state[0] ^ (96'(1) << (32 + b));
      for (int i = 0; i < 31; i++) begin
        state[i] = POLY[i] ? state[i + 1] ^ feedback : state[i + 1];
      end
      state[31] = POLY[31] ? feedback : '0;
    end
    return state[j];
  endfunction

  // residue of up to seven fields, zero above fill
  logic [2:0]   fill;
  logic [111:0] residue;
  logic [31:0]  crc;

  logic [63:0]  fields;
  logic [3:0]   total;
  logic         word_full;
  logic         emit;
  logic         accept;
  logic [175:0] merged;

  // field merge
  assign fields    = op_crc ? {32'b0, op_invert ? crc : ~crc} : op_data;
  assign total     = {1'b0, fill} + {1'b0, op_count};
  assign word_full = total[3];
  assign emit      = word_full | (op_flush & (total != 4'd0));

  // an emitting op waits for an empty output register, so the readiness never
  // depends on the fifo's full flag
  assign op_rdy = !emit | !out_vld;
  assign accept = op_vld & op_rdy;
  assign merged = {64'b0, residue} | ({112'b0, fields} << {fill, 4'b0});

  // residue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill    <= '0;
      residue <= '0;
    end else if (accept) begin
      if (emit) begin
        fill    <= word_full ? total[2:0] : 3'd0;
        residue <= word_full ? {64'b0, merged[175:128]} : '0;
      end else begin
        fill    <= total[2:0];
        residue <= merged[111:0];
      end
    end
  end

  // crc over the fields of the record, restarted by its own insertion
  logic [31:0] crc_one;
  logic [31:0] crc_two;
  logic [31:0] crc_three;
  logic [31:0] crc_four;
  logic [31:0] crc_next;

  // crc trees per bit
  for (genvar j = 0; j < 32; j++) begin : g_crc
    localparam logic [95:0] MASK_ONE  = crc_mask(1, 5'(j));
    localparam logic [95:0] MASK_TWO  = crc_mask(2, 5'(j));
    localparam logic [95:0] MASK_FOUR = crc_mask(4, 5'(j));

    assign crc_one[j]   = ^({op_data, crc} & MASK_ONE);
    assign crc_two[j]   = ^({op_data, crc} & MASK_TWO);
    assign crc_three[j] = ^({32'b0, op_data[63:32], crc_two} & MASK_ONE);
    assign crc_four[j]  = VARIABLE ? ^({32'b0, op_data[63:32], crc_two} & MASK_TWO) : ^({op_data, crc} & MASK_FOUR);
  end

  // crc for the field count
  always_comb begin
    crc_next = crc_four;
    if (VARIABLE) begin
      case (op_count)
        3'd1:    crc_next = crc_one;
        3'd2:    crc_next = crc_two;
        3'd3:    crc_next = crc_three;
        default: crc_next = crc_four;
      endcase
    end
  end

  // crc register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= '1;
    end else if (accept) begin
      if (op_crc) begin
        crc <= '1;
      end else if (op_count != 3'd0) begin
        crc <= crc_next;
      end
    end
  end

  // output register
  logic load;
  logic out_clk;

  assign load = accept & emit;

  // output valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_vld <= 1'b0;
    end else begin
      out_vld <= (out_vld & !out_take) | load;
    end
  end

  // gated output data
  cre_clkgate u_out_gate (
    .clk     (clk),
    .en      (load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data  <= merged[127:0];
    out_epoch <= op_epoch;
  end

endmodule
