module shr_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] chain,
  input  logic        chain_vld,
  input  logic        chain_first,
  input  logic        accept,
  input  logic [8:0]  accept_len,
  output logic        lane_vld,
  output logic [63:0] lane_data,
  output logic        lane_last,
  output logic        lane_abort,
  input  logic        lane_take,
  output logic        discard_busy,
  output logic        first_mid,
  output logic        first_unexpected,
  input  logic        scan_en
);

  // receiver states
  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    SHIFT,
    FILL
  } state_t;

  // record position and length
  state_t     state;
  logic [5:0] position;
  logic [1:0] row;
  logic [1:0] last_row;
  logic [8:0] length;
  logic       aborted;
  logic [8:0] discard_count;

  logic first_bit;
  logic start;
  logic abort;
  logic shift;
  logic zero;
  logic row_done;
  logic record_done;

  // start, abort and row control
  assign first_bit   = chain_vld && chain_first;
  assign start       = first_bit && (state == ARMED || (state == IDLE && accept));
  assign abort       = first_bit && state == SHIFT;
  assign shift       = start || (state == SHIFT && chain_vld) || state == FILL;
  assign zero        = abort || state == FILL;
  assign row_done    = shift && position == 6'd63;
  assign record_done = row_done && row == last_row;

  // row and state sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      position <= '0;
      row      <= '0;
      aborted  <= 1'b0;
    end else begin
      if (shift) begin
        position <= position + 6'd1;
      end
      if (row_done) begin
        row <= row + 2'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= SHIFT;
          end else if (accept) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (start) begin
            state <= SHIFT;
          end
        end
        default: begin
          if (abort) begin
            state <= FILL;
          end
          if (record_done) begin
            state <= IDLE;
          end
        end
      endcase

      if (start) begin
        position <= 6'd1;
        row      <= '0;
        aborted  <= 1'b0;
      end else if (abort) begin
        aborted <= 1'b1;
      end
    end
  end

  // requested record length
  always_ff @(posedge clk) begin
    if (accept) begin
      last_row <= 2'(accept_len[8:6] - 3'd1);
      length   <= accept_len;
    end
  end

  // the restarted shift is counted off before a new request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_busy  <= 1'b0;
      discard_count <= '0;
    end else if (first_bit && (abort || discard_busy || state == FILL)) begin
      discard_busy  <= 1'b1;
      discard_count <= 9'd1;
    end else if (discard_busy && chain_vld) begin
      discard_count <= discard_count + 9'd1;
      if (discard_count + 9'd1 == length) begin
        discard_busy <= 1'b0;
      end
    end
  end

  // framing error flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_mid        <= 1'b0;
      first_unexpected <= 1'b0;
    end else begin
      first_mid        <= abort;
      first_unexpected <= first_bit && state == IDLE && !accept && !discard_busy;
    end
  end

  // lane shift registers and holding bank, one clock gate per lane for each
  logic [15:0][63:0] holding;

  for (genvar i = 0; i < 16; i++) begin : g_lane
    logic        shift_clk;
    logic        hold_clk;
    logic [62:0] bits;
    logic [63:0] bits_next;
    logic [63:0] word;

    // the 64th bit goes straight to the holding bank, so the lane keeps 63
    assign bits_next = {chain[i] && !zero, bits};

    // lane shift register
    cre_clkgate u_shift_gate (
      .clk     (clk),
      .en      (shift),
      .scan_en (scan_en),
      .gclk    (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
      bits <= bits_next[63:1];
    end

    // holding word
    cre_clkgate u_hold_gate (
      .clk     (clk),
      .en      (row_done),
      .scan_en (scan_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      word <= bits_next;
    end

    assign holding[i] = word;
  end

  // one lane word per cycle in lane order. the chains cannot be held, so a row
  // that completes before the previous one has left overwrites it; the record
  // keeps its length and is closed with the inverted crc.
  logic [2:0] rows_owed;
  logic [3:0] lane;
  logic       bank_last;
  logic       bank_abort;
  logic       overrun;
  logic       overrun_now;
  logic       load;
  logic       row_sent;
  logic       out_clk;

  assign load        = rows_owed != 3'd0 && (!lane_vld || lane_take);
  assign row_sent    = load && lane == 4'd15;
  assign overrun_now = row_done && rows_owed != 3'd0 && !row_sent;

  // rows owed and lane order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_owed <= '0;
      lane      <= '0;
      lane_vld  <= 1'b0;
      overrun   <= 1'b0;
    end else begin
      rows_owed <= rows_owed + {2'b0, row_done} - {2'b0, row_sent};
      if (load) begin
        lane <= lane + 4'd1;
      end
      lane_vld <= load || (lane_vld && !lane_take);
      if (start) begin
        overrun <= 1'b0;
      end else if (overrun_now) begin
        overrun <= 1'b1;
      end
    end
  end

  // row end and abort flags
  always_ff @(posedge clk) begin
    if (row_done) begin
      bank_last  <= record_done;
      bank_abort <= aborted || abort || overrun || overrun_now;
    end
  end

  // output word register
  cre_clkgate u_out_gate (
    .clk     (clk),
    .en      (load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    lane_data  <= holding[lane];
    lane_last  <= bank_last && lane == 4'd15 && rows_owed == 3'd1;
    lane_abort <= bank_abort;
  end

endmodule
