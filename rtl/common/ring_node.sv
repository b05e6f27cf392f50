module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  in_dat,
  input  logic        in_vld,
  input  logic        in_sop,
  output logic [7:0]  out_dat,
  output logic        out_vld,
  output logic        out_sop,
  output logic        acc_req,
  output logic [7:0]  acc_cmd,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [7:0]  acc_status,
  input  logic [31:0] acc_rdata,
  input  logic        scan_en
);

  localparam logic [7:0] CMD_READ = 8'h01;

  // node states
  typedef enum logic [1:0] {
    RECEIVE,
    EXECUTE,
    SEND
  } state_t;

  // input register
  logic [7:0] in_dat_q;
  logic       in_vld_q;
  logic       in_sop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_vld_q <= 1'b0;
      in_sop_q <= 1'b0;
    end else begin
      in_vld_q <= in_vld;
      in_sop_q <= in_sop;
    end
  end

  // input data, no reset
  always_ff @(posedge clk) begin
    in_dat_q <= in_dat;
  end

  // packet state
  logic [7:0][7:0] flits;
  state_t          state;
  logic [2:0]      count;
  logic            execute;
  logic            start;
  logic            more;
  logic            last;

  // flit framing
  assign start = (state == RECEIVE) && in_vld_q && in_sop_q;
  assign more  = (state == RECEIVE) && in_vld_q && !in_sop_q && count != 3'd0;
  assign last  = more && count == 3'd7;

  // receive, execute and send
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= RECEIVE;
      count   <= '0;
      execute <= 1'b0;
      acc_req <= 1'b0;
    end else begin
      case (state)
        RECEIVE: begin
          if (start) begin
            count   <= 3'd1;
            execute <= in_dat_q == 8'd0;
          end else if (last) begin
            count   <= '0;
            acc_req <= execute;
            if (execute) begin
              state <= EXECUTE;
            end else begin
              state <= SEND;
            end
          end else if (more) begin
            count <= count + 3'd1;
          end
        end
        EXECUTE: begin
          if (acc_done) begin
            state   <= SEND;
            acc_req <= 1'b0;
          end
        end
        default: begin
          count <= count + 3'd1;
          if (count == 3'd7) begin
            state <= RECEIVE;
          end
        end
      endcase
    end
  end

  // packet buffer
  logic buffer_clk;

  cre_clkgate u_buffer_gate (
    .clk     (clk),
    .en      (start || more || state == SEND || (state == EXECUTE && acc_done)),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  // every flit moves down one byte on each receive and send, so flit 0 is in the
  // lowest byte once the packet is in. its hop count is decremented on entry.
  always_ff @(posedge buffer_clk) begin
    if (start) begin
      flits <= {in_dat_q - 8'd1, flits[7:1]};
    end else if (more || state == SEND) begin
      flits <= {in_dat_q, flits[7:1]};
    end else begin
      flits[7] <= acc_status;
      if (flits[1] == CMD_READ) begin
        flits[6:3] <= acc_rdata;
      end
    end
  end

  // access fields
  assign acc_cmd   = flits[1];
  assign acc_addr  = flits[2];
  assign acc_wdata = flits[6:3];

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_vld <= 1'b0;
      out_sop <= 1'b0;
      out_dat <= '0;
    end else begin
      out_vld <= state == SEND;
      out_sop <= state == SEND && count == 3'd0;
      if (state == SEND) begin
        out_dat <= flits[0];
      end
    end
  end

endmodule
