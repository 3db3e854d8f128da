Run 06: whole sign-off
======================

The layout of run 05 (five engines, the final power grid) went through the whole sign-off command,
``signoff run signoff/nardoo_mcb.toml -j 6 --record``, which wrote ``runs/signoff.csv``. The project's own checks ran
on the same layout (``make scan-sim xprop equiv check-floorplan``, the GDS stack checks, the Vt mix and the routed
gate). Nothing failed, so ``signoff/pending`` holds no row.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 31 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 56 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  bench        16 of 16 items passed, 97 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  crossings    7 of 7 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  lvs          7 of 7 items passed, 406 s
   PASS  macros       11 of 11 items passed, 468 s
   PASS  rtl          6 of 6 items passed, 706 s
   PASS  electrical   13 of 13 items passed, 810 s
   PASS  parasitics   3 of 3 items passed, 810 s
   PASS  slack        42 of 42 items passed, 812 s
   PASS  corners      11 of 11 items passed, 812 s
   PASS  power        4 of 4 items passed, 857 s
   PASS  routing      6 of 6 items passed, 1389 s
   PASS  ir           2 of 2 items passed, 1462 s
   PASS  gatesim      24 of 24 items passed, 1663 s
   PASS  drc          3 of 3 items passed, 1707 s
   PASS  mutants      2 of 2 items passed, 1895 s
   PASS  constrained  19 of 19 items passed, 2273 s
   PASS  exceptions   3 of 3 items passed, 2273 s
   PASS  clocks       16 of 16 items passed, 2274 s
   PASS  sdc          21 of 21 items passed, 2274 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nardoo_mcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +24.8 ps (func, SS)
   * - Hold slack, worst mode and corner
     - +9.6 ps
   * - Clock latency, skew, clock-pin slew at TT
     - 247.4 ps, 28.5 ps, 38.6 ps
   * - Power in the workload run
     - 84.8 mW (clock 12.0, macros 20.5)
   * - Static IR drop, worst rail
     - 2.06% (14.4 mV)
   * - Cells: synthesized, placed
     - 85,843, 104,176
   * - Die, utilization
     - 218.484 x 165.240 um, 61.4%
   * - Router markers, DRC violations
     - 0, 0
   * - Engine throughput, first-byte latency
     - 15.915 B/cycle, 11 cycles

.. list-table:: Project checks on the same layout
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets (``make check-floorplan``)
     - 22 passed, 0 failed
   * - Scan shift through every chain (``make scan-sim``)
     - 16 chains pass (15 of 1,319 to 1,320 flops on clk, one of 89 on pclk)
   * - Four-state reset (``make xprop``)
     - pass
   * - Equivalence (``make equiv``)
     - synthesized netlist and laid-out netlist both equivalent to the RTL
   * - GDS stack checks
     - no shape on M8, M9, V7, V8; no M7 shape in the seven bands
   * - Vt mix
     - 3.2% SLVT (3,296 of 104,176 cells)
   * - Routed gate
     - every slack positive, no router marker, no wiring fault, every row filled

What the run leaves as estimates or did not judge: paths and power of the SRAM macros rest on their typical-only
views and on the specification's macro power; the DRC deck ran on 75 of the die's 374 windows, as the command samples a
die of this size; antenna rules do not exist for the kit; glitch power is left out. Four mutants survive, each with its
reason in *Nardoo-MCB verification*, Mutants.
