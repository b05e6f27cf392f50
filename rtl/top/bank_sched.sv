module bank_sched (
  input  logic       clk,
  input  logic       rst_n,

  // queue and write requests
  input  logic [7:0] drainable,
  input  logic       read_room,
  input  logic [3:0] wr_req,
  input  logic [3:0] wr_log,

  // read and write grants
  output logic [7:0] rd_gnt,
  output logic [3:0] wr_gnt,

  // registered pair controls
  output logic [5:0] pair_rd,
  output logic [5:0] pair_wr,
  output logic [1:0] log_wsel,
  output logic [1:0] log_rsel
);

  // queues 3:0 are the snapshot queues of channels 3:0 and queues 7:4 their
  // log queues; pairs 3:0 are SP3:SP0 and pairs 5:4 are LP1:LP0

  // write requests by pair
  logic [3:0] snap_wreq;
  logic [3:0] log_wreq;
  logic [5:0] pair_wreq;

  assign snap_wreq = wr_req & ~wr_log;
  assign log_wreq = wr_req & wr_log;
  assign pair_wreq = {log_wreq[3] | log_wreq[2], log_wreq[1] | log_wreq[0], snap_wreq};

  // pairs that a pending write takes this cycle whatever the drain wants
  logic [5:0] read_turn;
  logic [5:0] write_first;
  logic [7:0] blocked;

  assign write_first = pair_wreq & ~read_turn;
  assign blocked = {write_first[5], write_first[5], write_first[4], write_first[4], write_first[3:0]};

  // round-robin read choice over the queues whose pair is free
  logic [7:0] rr_mask;
  logic [7:0] cand;
  logic [7:0] cand_high;
  logic [7:0] pick;
  logic [7:0] pick_before;

  assign cand = drainable & ~blocked;
  assign cand_high = cand & rr_mask;
  assign pick = (cand_high != 8'd0) ? cand_high : cand;

  // lowest index wins
  assign pick_before[0] = 1'b0;

  for (genvar i = 1; i < 8; i++) begin : g_before
    assign pick_before[i] = |pick[i - 1:0];
  end

  // read_room follows the drain port handshake, so it gates the choice last
  assign rd_gnt = pick & ~pick_before & {8{read_room}};

  // pair grants
  logic [5:0] read_pair;
  logic [5:0] write_pair;
  logic [1:0] odd_first;
  logic [1:0] odd_wins;
  logic [3:0] log_gnt;

  assign read_pair = {rd_gnt[7] | rd_gnt[6], rd_gnt[5] | rd_gnt[4], rd_gnt[3:0]};
  assign write_pair = pair_wreq & ~read_pair;

  // log pair writer choice
  for (genvar k = 0; k < 2; k++) begin : g_log_pair
    assign odd_wins[k] = log_wreq[2 * k + 1] & (!log_wreq[2 * k] | odd_first[k]);
    assign log_gnt[2 * k] = write_pair[4 + k] & !odd_wins[k];
    assign log_gnt[2 * k + 1] = write_pair[4 + k] & odd_wins[k];
  end

  assign wr_gnt = (write_pair[3:0] & snap_wreq) | log_gnt;

  // round-robin state and registered grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_mask <= '0;
      read_turn <= '0;
      odd_first <= '0;
      pair_rd <= '0;
      pair_wr <= '0;
      log_wsel <= '0;
      log_rsel <= '0;
    end else begin
      if (rd_gnt != 8'd0) begin
        rr_mask <= pick_before;
      end
      read_turn <= (read_turn | write_pair) & ~read_pair;
      for (int k = 0; k < 2; k++) begin
        if (write_pair[4 + k]) begin
          odd_first[k] <= !odd_wins[k];
        end
      end
      // grant registers
      pair_rd <= read_pair;
      pair_wr <= write_pair;
      log_wsel <= odd_wins;
      log_rsel <= {rd_gnt[7], rd_gnt[5]};
    end
  end

endmodule
