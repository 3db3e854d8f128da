Run 03: first routed design, five engines
=========================================

The first run from netlist to GDS at five engines (``make finish gds final-pictures views``, eight threads): about
87,000 cells and 17 macros on a die of 218.3 x 165.2 um, 61% utilization after the tree and repair, 21,006 um2 of cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS / FF (ps)
     - Hold WNS at SS / FF (ps)
     - Other
   * - 4_cts
     - +28.2 / +176
     - +11.7 / +10.0
     - 8,408 hold buffers
   * - 5_1 global route, after repair
     - +19.8 / +191
     - +21.9 / +10.0
     - no overflow
   * - 5_route, extracted in session
     - +13.8 / +199
     - +5.4 / +0.3
     - 872 router markers
   * - 6_final, per-corner SPEF
     - +13.8 / +208.9
     - -6.4 / -7.6 (TNS -6.4 / -16.0)
     - 1 wiring fault

Setup closes and global route has no overflow. Two faults remain.

* 872 router markers (corner spacing on M4) stand in one strip at x = 107.73 to 107.88 um, the east pin edge of the
  bank 3 and bank 7 macros, under the VDD M7 strap at x = 107.216 to 107.760. No other bank edge has a strap over it.
  The fix belongs to the grid and macro placement: no M7 strap over a macro's pin edge.
* The ECO stage judged hold on the in-session extraction (+5.4 / +0.3 ps) and passed the design on; the final report
  with per-corner SPEF reads -6.4 / -7.6 ps. The ECO must judge with the same per-corner extraction.

The clock tree: core_clk latency 228 to 246 ps with 17.9 ps of skew, pclk 65 ps. Run times: floorplan to scan 12 s,
placement 20 s, tree 39 s, route 56 s, finish 68 s.
