Top timing estimate
===================

The first rough placement of ``cre_top`` reported a worst core_clk slack of -705 ps and a
TNS of -82 ns. That run mapped to the platform's barred ``*xp*`` buffers, used RVT
cells alone, had no floorplan and ran no timing repair, so it overstated the problem.

A placement estimate with the platform's cell restrictions, LVT and RVT cells, a
480 x 84 um strip with the SRAM rows and the partition footprints as blockages, and
``repair_timing`` after placement gave +8 ps on the RTL as written. Three changes then
took the worst core_clk slack to +15 ps, within the noise of placement:

.. list-table::
   :header-rows: 1

   * - Change
     - Worst path after repair
     - core_clk WNS (ps)
   * - none
     - drain ``out_vld``, read room, grant, ``head_tag``
     - +8
   * - grant gated by the read room last
     - ingress ``issued``, grant, eos pop, far ingress ``eos_rd_idx``
     - +13
   * - write request registered from the next buffer state
     - drain ``out_vld``, grant, ``wr_gnt``, ingress ``wr_log``
     - +9
   * - ``wr_log`` chosen between two registered flags, repeater select pre-decoded
     - ingress ``issued``, grant, eos pop, ingress ``eos_rd_idx`` (11 levels, 4 buffers)
     - +15

The 64:1 epoch-tag read, first suspected, had +267 to +317 ps after repair. The worst
path is now the one-cycle grant loop across the strip, which the plan fixes at one
cycle. Clock skew and routing were not modelled, and the SRAMs had their typical view
only, so these figures are estimates.
