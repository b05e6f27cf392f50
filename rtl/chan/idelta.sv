module idelta (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0]       beat,
  input  logic              beat_vld,
  input  logic              beat_first,
  input  logic              accept,
  output logic [1:0]        buf_full,
  output logic [1:0][255:0] buf_data,
  output logic [1:0][15:0]  buf_mask,
  output logic [1:0][4:0]   buf_count,
  output logic [1:0][39:0]  buf_stamp,
  output logic [1:0]        buf_key,
  input  logic [1:0]        buf_release,
  input  logic              lost_hold,
  output logic              vec_done,
  output logic              vec_lost,
  output logic [39:0]       vec_lost_stamp,
  output logic [39:0]       stamp,
  output logic              framing,
  output logic              idle,
  input  logic              scan_en
);

  // vector state
  logic [3:0]  index;
  logic        in_vector;
  logic        whole;
  logic        key;
  logic        half_ok;
  logic        half;
  logic [4:0]  changed_count;
  logic [14:0] mask;
  logic        key_pending;
  logic        first_pending;

  // current and reference vectors
  logic [14:0][15:0] current;
  logic [15:0][15:0] reference;

  // beat framing
  logic        take;
  logic [3:0]  beat_index;
  logic        whole_now;
  logic        key_now;
  logic        half_now;
  logic [4:0]  count_now;
  logic        changed;
  logic        complete;
  logic        keep;

  assign take       = beat_vld && (beat_first || in_vector);
  assign beat_index = beat_first ? 4'd0 : index;
  assign key_now    = beat_first ? key_pending || accept : key;
  assign whole_now  = beat_first ? key_pending || accept || first_pending : whole;
  assign half_now   = beat_first ? !buf_full[half] || buf_release[half] : half_ok;
  assign count_now  = beat_first ? 5'd0 : changed_count;
  assign changed    = whole_now || beat != reference[beat_index];
  assign complete   = take && beat_index == 4'd15;
  assign keep       = complete && half_now && !lost_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index         <= '0;
      in_vector     <= 1'b0;
      whole         <= 1'b0;
      key           <= 1'b0;
      half_ok       <= 1'b0;
      half          <= 1'b0;
      changed_count <= '0;
      mask          <= '0;
      key_pending   <= 1'b0;
      first_pending <= 1'b1;
      stamp         <= '0;
      buf_full      <= '0;
      vec_done      <= 1'b0;
      vec_lost      <= 1'b0;
      framing       <= 1'b0;
    end else begin
      // beat capture
      if (take) begin
        index         <= beat_index + 4'd1;
        in_vector     <= !complete;
        whole         <= whole_now;
        key           <= key_now;
        half_ok       <= half_now;
        changed_count <= count_now + {4'b0, changed};
        if (!complete) begin
          mask[beat_index] <= changed;
        end
      end

      // key vector request
      if (accept) begin
        key_pending <= 1'b1;
      end

      // vector end
      if (complete) begin
        stamp         <= stamp + 40'd1;
        key_pending   <= 1'b0;
        first_pending <= 1'b0;
      end

      // buffer half flags
      if (keep) begin
        half <= !half;
      end
      for (int h = 0; h < 2; h++) begin
        if (keep && half == 1'(h)) begin
          buf_full[h] <= 1'b1;
        end else if (buf_release[h]) begin
          buf_full[h] <= 1'b0;
        end
      end

      // status pulses
      vec_done <= complete;
      vec_lost <= complete && !keep;
      framing  <= beat_vld && (beat_first ? in_vector : !in_vector);
    end
  end

  // stamp of a lost vector
  always_ff @(posedge clk) begin
    if (complete) begin
      vec_lost_stamp <= stamp;
    end
  end

  // current vector and reference, one clock gate per beat
  logic reference_clk;

  for (genvar g = 0; g < 15; g++) begin : g_current
    logic        current_clk;
    logic [15:0] word;

    cre_clkgate u_gate (
      .clk     (clk),
      .en      (take && beat_index == 4'(g)),
      .scan_en (scan_en),
      .gclk    (current_clk)
    );

    always_ff @(posedge current_clk) begin
      word <= beat;
    end

    assign current[g] = word;
  end

  // reference update
  cre_clkgate u_reference_gate (
    .clk     (clk),
    .en      (complete),
    .scan_en (scan_en),
    .gclk    (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    reference <= {beat, current};
  end

  // vector buffer halves: changed beats packed from slot 0, then the mask,
  // count, stamp and key of the completed vector
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic meta_clk;

    logic [15:0] mask_value;
    logic [4:0]  count_value;
    logic [39:0] stamp_value;
    logic        key_value;

    // changed beat slots
    for (genvar p = 0; p < 16; p++) begin : g_slot
      logic        slot_clk;
      logic [15:0] word;

      cre_clkgate u_gate (
        .clk     (clk),
        .en      (take && half_now && half == 1'(h) && count_now == 5'(p)),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        word <= beat;
      end

      assign buf_data[h][16*p +: 16] = word;
    end

    // vector mask, count and stamp
    cre_clkgate u_meta_gate (
      .clk     (clk),
      .en      (keep && half == 1'(h)),
      .scan_en (scan_en),
      .gclk    (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      mask_value  <= {changed, mask};
      count_value <= count_now + {4'b0, changed};
      stamp_value <= stamp;
      key_value   <= key_now;
    end

    assign buf_mask[h]  = mask_value;
    assign buf_count[h] = count_value;
    assign buf_stamp[h] = stamp_value;
    assign buf_key[h]   = key_value;
  end

  // idle close after 64 cycles without a valid beat
  logic [6:0] idle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
      idle       <= 1'b0;
    end else begin
      idle <= !beat_vld && idle_count == 7'd63;
      if (beat_vld) begin
        idle_count <= '0;
      end else if (idle_count != 7'd64) begin
        idle_count <= idle_count + 7'd1;
      end
    end
  end

endmodule
