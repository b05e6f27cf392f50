module chan_reset (
  input  logic ech_clk,
  input  logic ech_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic ech_rst_sync_n,
  output logic core_rst_sync_n,
  output logic ring_rst_sync_n
);

  logic channel_rst_n;
  logic core_side_n;
  logic ech_side_n;

  // either reset clears the channel
  assign channel_rst_n = ech_rst_n & core_rst_n;

  // ech and core synchronisers
  cre_rst_sync u_ech_sync (
    .clk       (ech_clk),
    .rst_in_n  (channel_rst_n),
    .rst_out_n (ech_rst_sync_n)
  );

  cre_rst_sync u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (channel_rst_n),
    .rst_out_n (core_side_n)
  );

  // the read side of the fifo opens only after its write side has been reset
  // on a running ech_clk
  cre_sync u_ech_to_core (
    .clk (core_clk),
    .d   (ech_rst_sync_n),
    .q   (ech_side_n)
  );

  assign core_rst_sync_n = core_side_n & ech_side_n;

  // ring reset
  cre_rst_sync u_ring_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_rst_sync_n)
  );

endmodule
