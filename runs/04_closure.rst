Run 04: timing and layout closure, five engines
===============================================

Run 03 left six faults: ports without buffers, a hold miss from an input port that the ECO did not see, 872 router
markers along one macro edge, one wiring fault, clock-tree pins over the slew limit, an abstract that blocked the
reserved M7 bands instead of freeing them, and empty bank channels. Run 04 mends each in the flow and runs it from the
floorplan to GDS (``make finish gds final-pictures``, eight threads, about three minutes). Synthesis ran again
between the two runs, with 13 um2 more cell area, so the die grew to 218.5 x 165.2 um and the M7 bands moved with the
outline.

Ports
-----

58 ports met logic directly. The placement stage now runs ``buffer_ports`` after scan stitching, ahead of every
repair, and puts a buffer by hand at any other port whose buffer is more than 10 um from its pin: that was only
``scan_en``, which ``buffer_ports`` leaves out under case analysis and whose chain buffers stand along the whole south
edge. Inputs that
drive nothing and clock inputs, which the tree's root buffer serves, are not counted. At placement all 1,806 such ports
have a buffer, at a median of 4.4 um from the pin (``reports/3_place_ports.rpt``), and after the last repair none is
without one.

Hold at the ECO and the port budgets
------------------------------------

The ECO stage and the final report disagreed by 12 ps on hold from ``car0_profile[2]``. Both extracted the same
wires; they differed in the order of reading. The SDC places the port budgets at the mean clock arrival of the registers
(``at_mean_arrival``), which picks a reference register from the timing at hand. The ECO read the SDC before any
parasitics, so the reference was chosen on bare wires and stood a few picoseconds from the true mean. The final
report read the SPEF first, as sign-off does. On run 03's database the same session gave:

.. code-block:: text

   SDC, then SPEF        hold SS +5.4   FF +0.3 ps
   SPEF, then SDC        hold SS -7.4   FF -7.8 ps
   sign-off              hold SS -5.8   FF -5.7   TT -4.9 ps

Every stage now reads its constraints after its parasitics and reads the parasitics again afterwards, so that a load
set by the SDC is annotated: estimates at the tree and global route, and at the routed stages the wires extracted,
written as SPEF and read for each corner, which is what sign-off does. The ECO judges on that reading at SS and FF,
repairs hold to 5 ps (setup too if it misses), reroutes the touched nets, extracts again and repeats up to twice. In
this run it found hold at +18.0 and +6.9 ps and passed the database on. The repair path was tried on a copy with a
12 ps margin: one round added 2,103 hold buffers, rerouted 4,433 nets in 6 s and brought FF hold to +12.3 ps with no
marker.

Router markers and the wiring fault
-----------------------------------

The 872 markers did not come from a strap: no supply shape stands between x = 106 and 108 um. The macro pins lie on M4
at the macro edge, 24 nm wide, and the macro's wide M4 supply stripes start 48 nm in from the edge. In the fourth bank
column an M5 track crossed the pins 8 nm inside the edge, so the router dropped its vias onto the pins, and their M4
reached past the pin towards the supply stripes (corner, end-of-line and wide-metal spacing). In the other columns
the tracks missed the pins or the router came in from outside the macro. A further dozen markers came from the 10 nm
gap between back-to-back macros of neighbouring columns, whose obstructions break the M1 to M3 spacing.

The floorplan now puts each macro on the first site at which the M5 track nearest its pin edge lies on the edge or up
to 6 nm outside it, and leaves 0.1 um between columns. The channels stay 9.03 um wide and the bank rows 103.5 um; no
grid or band moved.

The wiring fault was a dead end that the router left on M5 (``net1220``). The routing and ECO stages now run
``check_wiring`` after the detailed route, and the nets that it names lose their wires and are routed again.

Clock tree
----------

The macros' clock buffers hung on the input nets of distant leaf buffers, up to 71 um away, which slowed those nets to
85 ps at SS. Putting the buffer beside the leaf instead left the macro's two 25 fF clock pins at the end of the long
wire: 115 ps at TT. Each macro is now clocked through two buffers that stand for the tree's last two levels: the first
beside the driver of the nearest leaf, fed from that driver's input net, and a BUFx16f in the channel beside the macro.
The hold buffers of the tree stage went from 12,132 in that trial back to 7,391.

Bank channels
-------------

The legalizer reads a partial blockage as a full one, which run 03 worked round by removing the channel blockages at
the tree. They now stay as set in the floorplan for the global placer, and the placement stage makes them soft right
after it, before anything is legalized; the DEF keeps them on record. The bank's address and read registers and the
hold buffers of the macro inputs now stay in the channels.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - Setup WNS at SS / FF, final report (ps)
     - +13.8 / +208.9
     - +25.8 / +182.0
   * - Hold WNS at SS / FF, final report (ps)
     - -6.4 / -7.6
     - +18.0 / +6.9
   * - Hold WNS at TT, typical session (ps)
     - -7.2
     - +13.2
   * - Hold at sign-off, SS / TT / FF (ps)
     - -5.8 / -4.9 / -5.7
     - +18.1 / +14.5 / +5.3
   * - Ports meeting logic without a buffer
     - 58
     - 0
   * - Router markers, wiring faults
     - 872, 1
     - 0, 0
   * - Global route overflow
     - none
     - none
   * - Clock tree pins over 60 ps, SS at the tree / TT routed
     - 41 / 7
     - 0 / 0
   * - Register clock-pin slew at TT, worst (ps)
     - 41.4
     - 42.6
   * - Port registers from the mean arrival at TT, worst (ps)
     - 13.7
     - 9.9
   * - Bank channel utilization after placement
     - 5 to 6%
     - 22 to 29%
   * - Hold buffers at the tree stage
     - 6,968
     - 7,391
   * - Standard-cell area, utilization
     - 21,006 um2, 61%
     - 21,147 um2, 61%

The TT figures of run 03 were measured on its database with the new typical-corner script (``flow/typical.tcl``)
before it was overwritten. Sign-off (``--only slack,electrical,clocks,routing,placement,macros,grid``) passed all
seven checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Items
     - Figures
   * - slack
     - 42 of 42
     - setup +36.2 ps at SS, hold +5.3 ps at FF (worst of both modes)
   * - electrical
     - 13 of 13
     - every switching port buffered
   * - clocks
     - 16 of 16
     - clock-pin slew 41.4 ps at TT, port registers 11.2 ps from the mean, skew 24.3 ps
   * - routing
     - 6 of 6
     - no marker, open or short; 944,620 um of wire
   * - placement, macros, grid
     - 4, 11 and 7
     - all passed

The flow's final report reads setup 10 ps worse than sign-off at SS and FF hold 1.6 ps better (+6.9 against +5.3).
The layout now in the build folder was made once more after the scan stitching gave the scan-enable leaf nets names of
their own (they had shared their buffers' names); its cells and wires are those that were signed off.

The abstract now obstructs M7 over the whole block except the seven bands, which show as free corridors from the south
edge to the north edge; the block's own M7 shapes lie outside them and are folded into that obstruction. The timing
models read their SPEF before the constraints, like the other stages.

Open
----

* FF hold is the closest figure: +5.3 ps at sign-off. The ECO repairs to 5 ps on its own reading, which has been up
  to 1.6 ps kinder at FF, so a later netlist can come out at about +3 ps without the ECO acting.
* The netlist changed during this work. The die grew by 0.16 um and the bands moved with it; the flow must run
  again once synthesis is redone.
* The clock inputs count as buffered through the root buffer of their tree; the tree builder placed the root of
  ``clk`` 44 um from its pin. Every other port buffer stands within 14 um of its pin.
* The congestion map reads up to 165% of the raw M3 tracks in the middle band (the map counts guide length against
  raw tracks). Global route had no overflow and the detailed route no marker.
* The ECO's repair path was tried on a copy only; in this run it had nothing to repair.
* Sign-off's other checks (drc, lvs, power, ir, sdc, constrained, exceptions and the rest) were not run here. The
  clocks check took 42 minutes, most of it in its audit of the port paths.

Commands
--------

.. code-block:: text

   make LAYOUT_THREADS=8 LAYOUT_CPUS=0-7 finish gds final-pictures -o build/nardoo_mcb/synth/nardoo_mcb.v
   make LAYOUT_THREADS=4 LAYOUT_CPUS=0-7 views -o build/nardoo_mcb/synth/nardoo_mcb.v
   signoff run signoff/nardoo_mcb.toml --only slack,electrical,clocks,routing,placement,macros,grid -j 4 \
     --out build/signoff_be
