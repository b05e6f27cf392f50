module bank_slice #(
  parameter int ADDR_WIDTH = 8,
  parameter bit SHARED     = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // read and write ports
  input  logic                  rd,
  input  logic                  wr,
  input  logic                  rsel,
  input  logic                  wsel,
  input  logic [ADDR_WIDTH-1:0] raddr0,
  input  logic [ADDR_WIDTH-1:0] raddr1,
  input  logic [ADDR_WIDTH-1:0] waddr0,
  input  logic [ADDR_WIDTH-1:0] waddr1,
  input  logic [127:0]          wdata0,
  input  logic [127:0]          wdata1,

  output logic [127:0]          rdata
);

  // sram input registers
  logic                  ram_ce;
  logic                  ram_we;
  logic [ADDR_WIDTH-1:0] ram_addr;
  logic [127:0]          ram_wdata;
  logic                  addr_clk;
  logic                  data_clk;
  logic [ADDR_WIDTH-1:0] raddr;
  logic [ADDR_WIDTH-1:0] waddr;

  // a pair of one queue leaves the second port's multiplexers out
  logic read_second;
  logic write_second;

  assign read_second  = SHARED && rsel;
  assign write_second = SHARED && wsel;
  assign raddr        = read_second ? raddr1 : raddr0;
  assign waddr        = write_second ? waddr1 : waddr0;

  // gated address and data clocks
  cre_clkgate u_addr_gate (
    .clk     (clk),
    .en      (rd | wr),
    .scan_en (scan_en),
    .gclk    (addr_clk)
  );

  cre_clkgate u_data_gate (
    .clk     (clk),
    .en      (wr),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // address register
  always_ff @(posedge addr_clk) begin
    ram_addr <= rd ? raddr : waddr;
  end

  // write data register
  always_ff @(posedge data_clk) begin
    ram_wdata <= write_second ? wdata1 : wdata0;
  end

  // enables, reset to idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= rd | wr;
      ram_we <= wr;
    end
  end

  // bank pair, bits 63:0 in the west bank
  logic [127:0] ram_rdata;

  // snapshot or log macros
  if (ADDR_WIDTH == 8) begin : g_snap
    snap_bank u_west (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata[63:0]),
      .rdata (ram_rdata[63:0])
    );

    snap_bank u_east (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata[127:64]),
      .rdata (ram_rdata[127:64])
    );
  end else begin : g_log
    log_bank u_west (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata[63:0]),
      .rdata (ram_rdata[63:0])
    );

    log_bank u_east (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata[127:64]),
      .rdata (ram_rdata[127:64])
    );
  end

  // read data register
  logic ram_read;
  logic rdata_clk;

  // read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_read <= 1'b0;
    end else begin
      ram_read <= ram_ce & !ram_we;
    end
  end

  cre_clkgate u_rdata_gate (
    .clk     (clk),
    .en      (ram_read),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= ram_rdata;
  end

endmodule
