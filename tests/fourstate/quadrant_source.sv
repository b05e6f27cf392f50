module quadrant_source #(
  parameter int VECTORS  = 20,
  parameter int SNAP_LEN = 256,
  parameter int SEED     = 0
) (
  input  logic        clk,
  input  logic        start,
  input  logic        snap_req,
  output logic [15:0] chain,
  output logic        chain_vld,
  output logic        chain_first,
  output logic [15:0] beat,
  output logic        beat_vld,
  output logic        beat_first,
  output logic        beat_snap,
  output logic        done,
  output int          answered
);

  // idle outputs
  initial begin
    chain       = '0;
    chain_vld   = 1'b0;
    chain_first = 1'b0;
    beat        = '0;
    beat_vld    = 1'b0;
    beat_first  = 1'b0;
    beat_snap   = 1'b0;
    done        = 1'b0;
    answered    = 0;

    wait (start);

    for (int vector = 0; vector < VECTORS; vector++) begin
      logic key;

      // answer a pending request once
      key = snap_req === 1'b1 && answered == 0;

      // beats 0, 5, 10 and 15 change
      for (int group = 0; group < 16; group++) begin
        @(posedge clk);
        beat       <= (group % 5 == 0) ? 16'(SEED * 4096 + vector * 16 + group) : 16'(group * 16'h0111);
        beat_vld   <= 1'b1;
        beat_first <= group == 0;
        beat_snap  <= key && group == 0;
      end

      // chain shift for the answer
      if (key) begin
        answered++;
        for (int position = 0; position < SNAP_LEN; position++) begin
          @(posedge clk);
          beat_vld    <= 1'b0;
          beat_first  <= 1'b0;
          beat_snap   <= 1'b0;
          chain       <= 16'(position * 16'h0101) ^ 16'(SEED);
          chain_vld   <= 1'b1;
          chain_first <= position == 0;
        end
        @(posedge clk);
        chain       <= '0;
        chain_vld   <= 1'b0;
        chain_first <= 1'b0;
      end
    end

    // end of traffic
    @(posedge clk);
    beat       <= '0;
    beat_vld   <= 1'b0;
    beat_first <= 1'b0;
    beat_snap  <= 1'b0;
    done       <= 1'b1;
  end

endmodule
