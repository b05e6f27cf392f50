module top_reset (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       core_rst_n,
  input  logic       ring_rst_n,
  input  logic [3:0] ech_rst_n,
  output logic       core_rst_sync_n,
  output logic [3:0] chan_rst_sync_n,
  output logic       ring_rst_sync_n
);

  // core reset
  cre_rst_sync u_core (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  // channel state in the core domain also clears on its quadrant reset
  for (genvar n = 0; n < 4; n++) begin : g_chan
    cre_rst_sync u_sync (
      .clk       (core_clk),
      .rst_in_n  (core_rst_n & ech_rst_n[n]),
      .rst_out_n (chan_rst_sync_n[n])
    );
  end

  cre_rst_sync u_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_rst_sync_n)
  );

endmodule
