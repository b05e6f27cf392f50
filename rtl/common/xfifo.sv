module xfifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 133
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_rdy,
  output logic             rd_vld,
  output logic [WIDTH-1:0] rd_data,
  input  logic             scan_en
);

  // the pointers run through the 2*DEPTH codes in the middle of a reflected Gray
  // sequence of 2**PTR_BITS codes. codes at FIRST and LAST differ only in the top
  // bit, so the wrap changes one bit like every other step.
  localparam int PTR_BITS  = $clog2(2 * DEPTH);
  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int FIRST     = (1 << (PTR_BITS - 1)) - DEPTH;
  localparam int LAST      = (1 << (PTR_BITS - 1)) + DEPTH - 1;

  // pointer codes
  localparam logic [PTR_BITS-1:0]  PTR_FIRST  = PTR_BITS'(FIRST);
  localparam logic [PTR_BITS-1:0]  PTR_LAST   = PTR_BITS'(LAST);
  localparam logic [PTR_BITS-1:0]  GRAY_FIRST = PTR_FIRST ^ (PTR_FIRST >> 1);
  localparam logic [ADDR_BITS-1:0] ADDR_LAST  = ADDR_BITS'(DEPTH - 1);
  localparam logic [PTR_BITS:0]    SPAN       = (PTR_BITS + 1)'(DEPTH);

  // gray to binary
  function automatic logic [PTR_BITS-1:0] gray_to_binary(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // write pointer
  logic [PTR_BITS-1:0]  wr_pos;
  logic [PTR_BITS-1:0]  wr_pos_next;
  logic [PTR_BITS-1:0]  wr_gray;
  logic [ADDR_BITS-1:0] wr_addr;
  logic                 wr_take;

  assign wr_take     = wr_en & ~wr_full & wr_rst_n;
  assign wr_pos_next = (wr_pos == PTR_LAST) ? PTR_FIRST : wr_pos + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_pos  <= PTR_FIRST;
      wr_gray <= GRAY_FIRST;
      wr_addr <= '0;
    end else if (wr_take) begin
      wr_pos  <= wr_pos_next;
      wr_gray <= wr_pos_next ^ (wr_pos_next >> 1);
      wr_addr <= (wr_addr == ADDR_LAST) ? '0 : wr_addr + 1'b1;
    end
  end

  // storage, one gated clock per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    cre_clkgate u_gate (
      .clk     (wr_clk),
      .en      (wr_take && wr_addr == ADDR_BITS'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign storage[entry] = word;
  end

  // full from the synchronised read pointer
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_gray_sync;
  logic [PTR_BITS:0]   fill;

  cre_sync #(.WIDTH(PTR_BITS)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  assign fill    = {1'b0, wr_pos} - {1'b0, gray_to_binary(rd_gray_sync)};
  assign wr_full = (fill == SPAN) || (fill == -SPAN);

  // empty from the synchronised write pointer
  logic [PTR_BITS-1:0] wr_gray_sync;

  cre_sync #(.WIDTH(PTR_BITS)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  // read pointer and output register
  logic [PTR_BITS-1:0]  rd_pos;
  logic [PTR_BITS-1:0]  rd_pos_next;
  logic [ADDR_BITS-1:0] rd_addr;
  logic                 rd_rdy_q;
  logic                 rd_take;
  logic                 out_clk;

  assign rd_take     = rd_rdy_q & (rd_gray != wr_gray_sync);
  assign rd_pos_next = (rd_pos == PTR_LAST) ? PTR_FIRST : rd_pos + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_rdy_q <= 1'b0;
      rd_vld   <= 1'b0;
      rd_pos   <= PTR_FIRST;
      rd_gray  <= GRAY_FIRST;
      rd_addr  <= '0;
    end else begin
      rd_rdy_q <= rd_rdy;
      rd_vld   <= rd_take;
      if (rd_take) begin
        rd_pos  <= rd_pos_next;
        rd_gray <= rd_pos_next ^ (rd_pos_next >> 1);
        rd_addr <= (rd_addr == ADDR_LAST) ? '0 : rd_addr + 1'b1;
      end
    end
  end

  // output word
  cre_clkgate u_out_gate (
    .clk     (rd_clk),
    .en      (rd_take | ~rd_rst_n),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rd_rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= storage[rd_addr];
    end
  end

endmodule
