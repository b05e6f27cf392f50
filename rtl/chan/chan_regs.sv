module chan_regs (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        acc_req,
  input  logic [7:0]  acc_cmd,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [7:0]  acc_status,
  output logic [31:0] acc_rdata,
  input  logic        ech_clk,
  input  logic        ech_rst_n,
  output logic [8:0]  snap_len,
  output logic [15:0] snap_interval,
  output logic        snap_en,
  output logic        flush,
  input  logic [39:0] stamp,
  input  logic        accept,
  input  logic        deferred_event,
  input  logic        vec_drop,
  input  logic        vec_lost,
  input  logic        first_mid,
  input  logic        first_unexpected,
  input  logic        framing,
  input  logic        unrequested,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        words_out_vld,
  input  logic        scan_en
);

  // id register value
  localparam logic [31:0] ID_VALUE = 32'h43524543;

  // ring commands
  localparam logic [7:0] CMD_READ  = 8'h01;
  localparam logic [7:0] CMD_WRITE = 8'h02;

  // access status codes
  localparam logic [7:0] STATUS_OK      = 8'h01;
  localparam logic [7:0] STATUS_NOCLK   = 8'h02;
  localparam logic [7:0] STATUS_REFUSED = 8'h03;
  localparam logic [7:0] STATUS_BADADDR = 8'h04;

  // register map
  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_SNAP_LEN      = 8'h01;
  localparam logic [7:0] ADDR_SNAP_INTERVAL = 8'h02;
  localparam logic [7:0] ADDR_CTRL          = 8'h03;
  localparam logic [7:0] ADDR_ERR           = 8'h04;
  localparam logic [7:0] ADDR_STAMP_LO      = 8'h05;
  localparam logic [7:0] ADDR_STAMP_HI      = 8'h06;
  localparam logic [7:0] ADDR_SNAP_COUNT    = 8'h07;
  localparam logic [7:0] ADDR_SNAP_DEFER    = 8'h08;
  localparam logic [7:0] ADDR_VEC_DROP      = 8'h09;
  localparam logic [7:0] ADDR_WORDS_OUT     = 8'h10;
  localparam logic [7:0] ADDR_RING_ERR      = 8'h20;

  // ring-domain decode
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    CLOSE
  } state_t;

  state_t      state;
  logic [1:0]  ring_err;
  logic        read;
  logic        write;
  logic        ech_reg;
  logic        ech_read_only;
  logic        value_ok;
  logic        ech_start;
  logic        core_start;
  logic        ech_done;
  logic        ech_noclk;
  logic [31:0] ech_rdata;
  logic        core_done;
  logic        core_noclk;
  logic [31:0] core_rdata;

  // address classes
  assign read          = acc_cmd == CMD_READ;
  assign write         = acc_cmd == CMD_WRITE;
  assign ech_reg       = acc_addr >= ADDR_SNAP_LEN && acc_addr <= ADDR_VEC_DROP;
  assign ech_read_only = acc_addr >= ADDR_STAMP_LO && acc_addr <= ADDR_VEC_DROP;

  // write value check
  always_comb begin
    case (acc_addr)
      ADDR_SNAP_LEN:      value_ok = acc_wdata == 32'd64 || acc_wdata == 32'd128
                                  || acc_wdata == 32'd192 || acc_wdata == 32'd256;
      ADDR_SNAP_INTERVAL: value_ok = acc_wdata[31:16] == 16'd0 && acc_wdata[15:0] >= 16'd16;
      default:            value_ok = 1'b1;
    endcase
  end

  // access sequencing
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state      <= IDLE;
      ring_err   <= '0;
      ech_start  <= 1'b0;
      core_start <= 1'b0;
      acc_done   <= 1'b0;
      acc_status <= '0;
      acc_rdata  <= '0;
    end else begin
      ech_start  <= 1'b0;
      core_start <= 1'b0;
      acc_done   <= 1'b0;
      case (state)
        IDLE: begin
          if (acc_req) begin
            state     <= CLOSE;
            acc_done  <= 1'b1;
            acc_rdata <= '0;
            if (!read && !write) begin
              acc_status  <= STATUS_BADADDR;
              ring_err[1] <= 1'b1;
            end else if (acc_addr == ADDR_ID) begin
              acc_status <= read ? STATUS_OK : STATUS_REFUSED;
              acc_rdata  <= read ? ID_VALUE : '0;
              ring_err[0] <= ring_err[0] || write;
            end else if (acc_addr == ADDR_RING_ERR) begin
              acc_status <= STATUS_OK;
              acc_rdata  <= {30'b0, ring_err};
              if (write) begin
                ring_err <= ring_err & ~acc_wdata[1:0];
              end
            end else if (ech_reg || acc_addr == ADDR_WORDS_OUT) begin
              if (write && (ech_read_only || acc_addr == ADDR_WORDS_OUT || !value_ok)) begin
                acc_status  <= STATUS_REFUSED;
                ring_err[0] <= 1'b1;
              end else begin
                state      <= WAIT;
                acc_done   <= 1'b0;
                ech_start  <= ech_reg;
                core_start <= !ech_reg;
              end
            end else begin
              acc_status  <= STATUS_BADADDR;
              ring_err[1] <= 1'b1;
            end
          end
        end
        WAIT: begin
          if (ech_done || core_done) begin
            state      <= CLOSE;
            acc_done   <= 1'b1;
            acc_status <= (ech_done ? ech_noclk : core_noclk) ? STATUS_NOCLK : STATUS_OK;
            acc_rdata  <= ech_done ? ech_rdata : core_rdata;
          end
        end
        default: begin
          if (!acc_req && !acc_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ech-domain configuration and status
  logic        ech_vld;
  logic        ech_write;
  logic [7:0]  ech_addr;
  logic [31:0] ech_wdata;
  logic [31:0] ech_read_value;
  logic [3:0]  err;
  logic [3:0]  err_set;
  logic [31:0] snap_count;
  logic [31:0] snap_defer;
  logic [31:0] vec_drops;
  logic [1:0]  drops;

  ring_hs u_ech_hs (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .start      (ech_start),
    .write      (write),
    .addr       (acc_addr),
    .wdata      (acc_wdata),
    .done       (ech_done),
    .noclk      (ech_noclk),
    .rdata      (ech_rdata),
    .dom_clk    (ech_clk),
    .dom_rst_n  (ech_rst_n),
    .dom_vld    (ech_vld),
    .dom_write  (ech_write),
    .dom_addr   (ech_addr),
    .dom_wdata  (ech_wdata),
    .dom_rdata  (ech_read_value),
    .scan_en    (scan_en)
  );

  // error and drop events
  assign err_set = {unrequested, framing, first_unexpected, first_mid};
  assign drops   = {1'b0, vec_drop} + {1'b0, vec_lost};

  // ech registers and counters
  always_ff @(posedge ech_clk) begin
    if (!ech_rst_n) begin
      snap_len      <= 9'd256;
      snap_interval <= 16'd16;
      snap_en       <= 1'b1;
      flush         <= 1'b0;
      err           <= '0;
      snap_count    <= '0;
      snap_defer    <= '0;
      vec_drops     <= '0;
    end else begin
      flush <= 1'b0;
      err   <= err | err_set;
      // ring writes
      if (ech_vld && ech_write) begin
        case (ech_addr)
          ADDR_SNAP_LEN:      snap_len <= ech_wdata[8:0];
          ADDR_SNAP_INTERVAL: snap_interval <= ech_wdata[15:0];
          ADDR_CTRL: begin
            snap_en <= ech_wdata[0];
            flush   <= ech_wdata[1];
          end
          ADDR_ERR:           err <= (err & ~ech_wdata[3:0]) | err_set;
          default: ;
        endcase
      end
      // saturating counters
      if (accept && snap_count != '1) begin
        snap_count <= snap_count + 32'd1;
      end
      if (deferred_event && snap_defer != '1) begin
        snap_defer <= snap_defer + 32'd1;
      end
      if (drops != 2'd0) begin
        vec_drops <= vec_drops > 32'hFFFF_FFFD ? '1 : vec_drops + {30'b0, drops};
      end
    end
  end

  // ech read mux
  always_comb begin
    case (ech_addr)
      ADDR_SNAP_LEN:      ech_read_value = {23'b0, snap_len};
      ADDR_SNAP_INTERVAL: ech_read_value = {16'b0, snap_interval};
      ADDR_CTRL:          ech_read_value = {31'b0, snap_en};
      ADDR_ERR:           ech_read_value = {28'b0, err};
      ADDR_STAMP_LO:      ech_read_value = stamp[31:0];
      ADDR_STAMP_HI:      ech_read_value = {24'b0, stamp[39:32]};
      ADDR_SNAP_COUNT:    ech_read_value = snap_count;
      ADDR_SNAP_DEFER:    ech_read_value = snap_defer;
      ADDR_VEC_DROP:      ech_read_value = vec_drops;
      default:            ech_read_value = '0;
    endcase
  end

  // core-domain word count
  logic [31:0] words_out;
  logic        core_vld;
  logic        core_write;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata;

  ring_hs u_core_hs (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .start      (core_start),
    .write      (write),
    .addr       (acc_addr),
    .wdata      (acc_wdata),
    .done       (core_done),
    .noclk      (core_noclk),
    .rdata      (core_rdata),
    .dom_clk    (core_clk),
    .dom_rst_n  (core_rst_n),
    .dom_vld    (core_vld),
    .dom_write  (core_write),
    .dom_addr   (core_addr),
    .dom_wdata  (core_wdata),
    .dom_rdata  (words_out),
    .scan_en    (scan_en)
  );

  // saturating word count
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      words_out <= '0;
    end else if (words_out_vld && words_out != '1) begin
      words_out <= words_out + 32'd1;
    end
  end

endmodule
