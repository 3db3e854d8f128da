Run 05: static IR drop
======================

The sign-off IR run on the run 04 layout, with the top's 35 feed points of each net as sources, read 84.9 mW and
missed the specification's 3% (21 mV) on both rails:

.. code-block:: text

   VDD  22.6 mV  3.23%  clkbuf_macro_15 (84.456, 33.750)
   VSS  29.4 mV  4.20%  clkbuf_leaf_7_u_ingress__0591_ (9.936, 28.080)

The hot spots lay in the south-west corner (VSS), along both bank rows (both rails) and at the east edge (VDD).

Cause
-----

We read the grid as built from the routed DEF. The macro halo cuts nothing above M2: all 40 M5 and 30 M6 straps of
each net run the full height or width of the core, over the macros too, with a via at each of the 1,200 M5 and M6
crossings and a 4 x 7 array at each of the 210 M6 and M7 crossings. Every M5 strap meets the followpins of its net
over the rows through a stack of 3, 2 and 2 cuts. The drop came from three parts of the grid itself:

* One fed M7 strap of each net per 30 um column. A strap carries the current of a 30 um strip, which drops about
  9 mV on 0.544 um M7 in the middle of a 30 um span at the average 3.4 uA/um2. The bank rows put 16 macros (1.2 mW
  each) and their dense channels into the spans beside the north and south feed rows.
* The bank channels. Their rows are 6.9 um long between the macro halos (83.754 to 90.612 um in the channel at
  82.66 um), and the 5.4 um M5 pitch puts one strap pair over them. In that channel the pair at 83.46 um stops 0.3 um
  short of the rows, so the followpins carried the two BUFx16f macro clock buffers (45 uW each) 5 um to the strap at
  88.86 um. Every worst VDD point sat at the top of such a channel (y = 33.75 um, or 161.19 um in the north row).
* The die edges. The fed VSS strap nearest the west edge is at x = 29.7 um, and west of it the ingress rows draw 7 to
  9 uA/um2, so M6 at 5.4 um pitch carried that current up to 27 um sideways. VDD has the same geometry at the east
  edge, with less current.

Fix
---

``flow/pdn.tcl`` now builds:

* a second M7 strap of each net in each column, outside the band and without feed points: VSS midway between the fed
  VDD strap and the band, VDD midway between the band and the fed VSS strap (2.8 um from the fed strap);
* one more M7 strap at each die edge, VSS 0.8 um inside the west core edge and VDD 3.5 um inside the east one;
* M6 at 1.8 um pitch for each rail instead of 5.4 um, still 0.288 um wide, the only wide width that the kit's M5 to
  M6 via rule takes;
* an M5 pair 1.7 um in from each macro edge of a bank channel, left out where a pair of the main set already lies over
  the rows within 1.2 um. Five pairs were added, in the channels at 30.8, 56.7 and 82.7 um.

The feed points, the bands and ``bands.txt`` did not change, and the macro placement is untouched.

.. list-table::
   :header-rows: 1

   * - Grid item (each net)
     - Run 04
     - Run 05
   * - M7 straps (0.544 um)
     - 7
     - 15
   * - M6 straps (0.288 um), pitch
     - 30, 5.4 um
     - 90, 1.8 um
   * - M5 straps (0.12 um)
     - 40
     - 45
   * - V5 arrays, V6 arrays (both nets)
     - 2,400, 420
     - 8,055, 2,685
   * - Via stacks from the followpins to M5 (both nets)
     - 19,690
     - 22,675

We took the steps one at a time. Doubling M7 and M6 alone (M6 at 2.7 um) was routed and signed off first (sign-off
run ir2, 84.1 mW): VDD 17.6 mV (2.52%) and VSS 19.4 mV (2.78%), with the worst VDD point again at the top of the
channel at 82.7 um and the worst VSS point at the west edge. A scratch grid study on that routed design then
rebuilt the grid in place and solved it with the router's own IR analysis, sources at the same feed points:

.. list-table::
   :header-rows: 1

   * - Grid on the ir2 placement
     - VDD (mV)
     - VSS (mV)
   * - M7 doubled, M6 at 2.7 um (as signed off in ir2)
     - 17.5
     - 18.5
   * - and channel pairs
     - 10.8
     - 17.3
   * - and channel pairs, edge straps
     - 10.8
     - 16.6
   * - and channel pairs, M6 at 1.8 um
     - 9.5
     - 14.4
   * - and channel pairs, M6 at 1.8 um, edge straps (built)
     - 9.5
     - 13.8

That analysis read within 5% of sign-off on the ir2 layout (17.5 against 17.6 mV, 18.5 against 19.4 mV). Without the
channel pairs, M6 at 1.8 um left both rails at about 17 mV in the channels.

Results
-------

Sign-off run ir3 on the final layout (``--only power,ir,slack,routing,grid``) passed all five checks at 84.8 mW:

.. code-block:: text

   VDD  10.0 mV  1.43%  FILLER_116_1623 (89.856, 33.750)
   VSS  14.4 mV  2.06%  clkbuf_leaf_9_u_ingress__0591_ (5.076, 29.700)

The worst VSS point is still the west ingress, and the worst VDD point the top of a south channel. The router's own
analysis had estimated 10.3 and 13.3 mV.

The flow ran from the grid to GDS with the new grid in about three minutes. Timing, routing and the floorplan stayed
clean:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Setup WNS at SS / FF, final report (ps)
     - +25.8 / +182.0
     - +14.7 / +176.3
   * - Hold WNS at SS / FF, final report (ps)
     - +18.0 / +6.9
     - +24.1 / +10.0
   * - Setup / hold WNS at TT, typical session (ps)
     - n/a
     - +138.2 / +16.6
   * - Sign-off setup / hold, worst of SS, TT and FF (ps)
     - +36.2 / +5.3
     - +24.8 / +9.6
   * - Router markers, wiring faults
     - 0, 0
     - 0, 0
   * - Floorplan check, stack check on the GDS
     - passed
     - 22 of 22, passed
   * - Static IR drop VDD / VSS (mV)
     - 22.6 / 29.4 (sign-off)
     - 10.0 / 14.4 (sign-off)

Worst drop in each 15 um tile (mV), north at the top, west at the left. Run 04 (sign-off run fix1) and run 05
(sign-off run ir3):

.. code-block:: text

   VSS, run 04                                    VSS, run 05
   14 12 18 19 16 20 13 12 11 10 10  9  8  8  6  9  9  8  8  8  9  9  8  9  7  8  7  6  7  5
   15 13 11 11 11 11 11  8 10  8  8  7  6  7  6  9  9  7  7  7  7  6  6  9  6  5  6  5  5  5
   14 13 12 11 11 11 10 10 13  9  8  8  8  8  6  9  9  7  7  7  7  7  7  8  6  6  6  6  6  6
   13 11  8  8  8  9  8  8  8  8  6  7  6  6  5  8  7  5  5  6  5  5  5  5  5  4  5  4  4  4
   14 12 10  9 10  9  7  6  8  7  7  7  7  6  6  9  8  6  6  6  6  5  5  6  5  5  5  5  4  4
   13 12  9  9  9  9  7  7  7  6  7  7  6  5  4  9  8  6  7  6  6  5  5  5  5  5  5  5  4  3
   19 16 11 11  9  9  8  8  8  8  8  8  7  6  6 11  9  8  7  6  6  6  6  6  5  6  6  6  4  5
   24 20 12 11 10 10  9  9  8  7  7  7  6  6  5 13 11  7  6  6  6  5  6  5  5  5  5  5  4  4
   29 26 24 21 18 21 15 14 12  9  8  8  7 10  7 14 12 10  9  9 10 10  9  7  6  6  6  5  7  5
   29 27 17 16 14 14 13 13  9  9  8  8  7  9  6 14 12  8  8  7  7  7  7  6  7  6  5  5  6  5
   25 23 18 16 16 13 12 12 14 12 10 10  8 10  8 12 12  9  8  8  7  7  7  8  7  7  6  6  7  6

   VDD, run 04                                    VDD, run 05
    8  8 18 19 17 19 14 12 11 11 10 11 11 12 12  6  7  7  7  7  9  9  8  9  8  8  8  8  8  8
    7  8  8 11 10 10 10 10 10  8  7  8  9 13 13  6  6  5  6  6  7  7  7  9  6  5  6  6  8  8
    7  9 11 11 10 10  9 10 13 10  8 10 11 14 13  6  6  7  6  6  7  6  6  8  6  6  7  8  8  8
    6  7  7  7  7  8  7  7  7  7  7  8 10 12 13  5  5  5  5  5  5  5  5  5  5  4  6  6  7  7
    8  8  8  9  9  9  7  7  7  7  8  9  9 11 12  6  6  5  6  6  6  6  5  6  5  6  6  7  7  7
    7  9  7  8  8 10  7  7  6  7  7  8  8 10 10  4  6  5  6  5  5  5  5  5  5  5  6  6  6  6
    9  9  9 10  9  9  8  8  8  8  9  9  9 12 12  7  6  6  7  6  6  6  6  6  6  6  7  7  7  8
   10 11 10  9  9  9  9 10  9  7  7  8  9 12 12  8  7  6  6  6  6  5  7  6  6  5  6  6  7  8
   14 16 21 21 19 23 17 15 11  9  9  9  9 15 15 10  9  8  8  8 10 10  8  7  6  6  6  6  9  8
   13 14 13 16 15 15 13 15 12  9  8  8  9 16 14  9  9  6  7  7  7  7  7  6  6  6  6  6  9  8
   12 13 14 15 15 13 13 13 13 12 10 11 10 16 15  7  8  7  7  7  7  7  7  8  8  8  7  6  8  8

Cost
----

The straps take about 43% of the M6 tracks (14% before) and 10% of M7 (5% before). The router moved some signal wiring off M6:
116,680 um of it is left there, against 142,451 um in run 04 (both at sign-off). Global routing
had no overflow. Setup at SS lost 11 ps against run 04, within
the spread that we see between placements: a trial with the channel pairs and M6 at 2.7 um, placed from the same
netlist, read -12.2 ps after the ECO, while the same grid with edge straps read +13.2 ps.

Open
----

* A full recorded sign-off run that started while the flow was writing this layout exported its DEF from the
  intermediate grid (M6 at 2.7 um, no channel or edge straps), while the GDS beside it is already the final one. Its
  results do not belong to either layout and should be run again.
* Only power, ir, slack, routing and grid were run on the final layout. The drc, lvs and the other sign-off checks,
  and the hand-off views (abstract and timing models), were not redone with the new grid.
* The channel pairs follow the bank placement. If the floorplan moves the channels, the rule in the grid script
  places the pairs again, and it skips a pair only where a strap of the main set already covers that place.

Commands
--------

.. code-block:: text

   make LAYOUT_THREADS=8 LAYOUT_CPUS=0-7 finish gds final-pictures -o build/nardoo_mcb/synth/nardoo_mcb.v
   make check-floorplan
   python3 scripts/check_stack_gds.py build/nardoo_mcb/layout/6_final.gds --bands build/nardoo_mcb/layout/bands.txt
   make tech
   signoff run signoff/nardoo_mcb.toml --only power,ir,slack,routing,grid -j 6 --out build/signoff/ir2
   signoff run signoff/nardoo_mcb.toml --only power,ir,slack,routing,grid -j 6 --out build/signoff/ir3

The first make and ir2 were run with the intermediate grid in the script, the second make and ir3 with the final one.
