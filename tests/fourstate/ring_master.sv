module ring_master (
  input  logic       clk,
  output logic [7:0] out_dat,
  output logic       out_vld,
  output logic       out_sop,
  input  logic [7:0] in_dat,
  input  logic       in_vld,
  input  logic       in_sop
);

  // command and status codes
  localparam logic [7:0] READ      = 8'h01;
  localparam logic [7:0] STATUS_OK = 8'h01;

  // result counts
  int errors = 0;
  int packets = 0;

  // idle port
  initial begin
    out_dat = '0;
    out_vld = 1'b0;
    out_sop = 1'b0;
  end

  // one ring access
  task automatic access(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
                        input logic [31:0] value);
    logic [7:0][7:0] sent;
    logic [7:0][7:0] returned;
    int count;
    int wait_cycles;

    sent = {8'h00, value, address, command, hop};

    // send the packet
    for (int flit = 0; flit < 8; flit++) begin
      @(posedge clk);
      out_dat <= sent[flit];
      out_vld <= 1'b1;
      out_sop <= flit == 0;
    end
    @(posedge clk);
    out_dat <= '0;
    out_vld <= 1'b0;
    out_sop <= 1'b0;

    // collect the return
    count = 0;
    wait_cycles = 0;
    while (count < 8 && wait_cycles < 200) begin
      @(posedge clk);
      wait_cycles++;
      if (in_vld === 1'b1 && (count > 0 || in_sop === 1'b1)) begin
        returned[count] = in_dat;
        count++;
      end
    end

    // check the answer
    if (count < 8) begin
      errors++;
      $display("FAIL ring packet to hop %0d, address 0x%h did not return within 200 ring cycles", hop, address);
    end else if (returned[7] !== STATUS_OK) begin
      errors++;
      $display("FAIL ring packet to hop %0d, address 0x%h returned status 0x%h", hop, address, returned[7]);
    end else if (command == READ && returned[6:3] !== value) begin
      errors++;
      $display("FAIL ring read of hop %0d, address 0x%h returned 0x%h, expected 0x%h", hop, address,
               returned[6:3], value);
    end else begin
      packets++;
    end
  endtask

endmodule
