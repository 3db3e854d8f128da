Runs 11 and 12: release 1.2
===========================

Release 1.2 is a metal-only change of release 1.1. A write to a read-only register now ends with ``pslverr``, and
``ID`` reads ``0x4E4D_0101`` (*Nardoo-MCB interface*, section APB). The RTL, bench and unit-test change is a patch,
``eco/eco1.patch``, applied to a copy under ``build/eco1/src``, so that release 1.1 still builds from its own sources.
The layout stage rewires spare cells of release 1.1's final database (*Nardoo-MCB plan*, Metal-only changes). Run 11
recorded the change's sign-off figures and run 12 signed off both releases from a fresh clone.

The change
----------

Two registers of the register block change their next state, both in the ``DECODE`` state:

* ``u_regs.cfg_err`` loads 1 on a write outside the ACM table as well, so its D takes ``old | (write & DECODE & not
  table)`` through an inverter and a NAND, with an OAI21 for the decode.
* ``u_regs.cfg_rdata[0]`` loads 1 when the address is 0, so its D takes ``old | (DECODE & address == 0)`` through an
  AO22 whose A inputs are joined. Twelve address bits are reduced by six NAND functions and three NOR functions.

The stage took 20 spares of four groups at the register block's corner on the south edge. Each spare is listed with
its distance (Manhattan, centre to centre) to the register that its cone ends at:

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Stands in as
     - To ``cfg_err`` (um)
     - To ``cfg_rdata[0]`` (um)
   * - ``id_or_0_1``
     - ``spare_011_nand2_0``
     - NAND2
     - 9.4
     - 12.8
   * - ``id_or_2_3``
     - ``spare_010_oai21_0``
     - NAND2
     -
     - 17.3
   * - ``id_or_4_5``
     - ``spare_009_nand2_1``
     - NAND2
     -
     - 4.8
   * - ``id_or_6_7``
     - ``spare_009_nand2_0``
     - NAND2
     -
     - 3.5
   * - ``id_or_8_9``
     - ``spare_011_oai21_0``
     - NAND2
     -
     - 14.7
   * - ``id_or_10_11``
     - ``spare_012_nand2_0``
     - NAND2
     -
     - 24.7
   * - ``id_zero_0_3``
     - ``spare_009_aoi21_0``
     - NOR2
     -
     - 6.2
   * - ``id_zero_4_7``
     - ``spare_009_nor2_1``
     - NOR2
     -
     - 5.2
   * - ``id_zero_8_11``
     - ``spare_011_nor2_0``
     - NOR2
     -
     - 14.0
   * - ``state_0``
     - ``spare_011_inv_0``
     - INV
     - 10.1
     - 13.5
   * - ``not_decode``
     - ``spare_011_nand2_1``
     - NAND2
     - 10.3
     - 13.6
   * - ``id_nonzero``
     - ``spare_009_oai21_0``
     - NAND2
     -
     - 6.7
   * - ``id_decode``
     - ``spare_009_aoi22_0``
     - NOR2
     -
     - 6.7
   * - ``id_rdata_0``
     - ``spare_009_ao22_0``
     - AO22
     -
     - 7.2
   * - ``addr_10``
     - ``spare_012_inv_0``
     - INV
     - 22.5
     -
   * - ``not_table_hi``
     - ``spare_012_nand2_1``
     - NAND2
     - 21.6
     -
   * - ``write_decode``
     - ``spare_011_aoi21_0``
     - NOR2
     - 11.8
     -
   * - ``err_write_n``
     - ``spare_012_oai21_0``
     - OAI21
     - 23.8
     -
   * - ``err_old_n``
     - ``spare_009_inv_1``
     - INV
     - 3.5
     -
   * - ``err_next``
     - ``spare_010_nand2_1``
     - NAND2
     - 17.2
     -

By master that is 7 NAND2, 4 OAI21, 3 INV, 2 NOR2, 2 AOI21, 1 AOI22 and 1 AO22. The farthest spare lies 24.7 um from
its register. 1,612 of the 1,632 spare cells are left, 670 in the east region minus these 20. The groups hold two NAND2
each, so without stand-ins the first choice went as far as group 007 and 008, 17 to 23 um west, with 397 um of patch
wire against 297 um now (see Tries).

Routing
-------

The stage connected the spares inside an incremental global route, took the wires off every net that gained or lost a
pin, and let the detailed router route them:

.. code-block:: text

   ECO: patch wire length 339.0 um at the first choice
   ECO: patch wire length 296.5 um after improvement
   ECO: 20 spares used, farthest 24.7 um from the register that it feeds
   ECO: 45 nets lose their wires
   ECO: detailed route: 0 violations, 0 wiring faults

The 45 nets are the 20 new ones, the QN nets of the 15 registers that the cones read (``access_addr[11:0]``,
``access_write``, ``state[1:0]``), the two old D nets, and the eight tie nets of groups 009 to 012. ``make
eco-compare`` compares release 1.1's final DEF with the change's and finds no other net changed:

.. code-block:: text

   cells: 550924 before, 550924 after, 0 added, 0 removed, 0 with another master or place
   nets: 20 new, 0 gone, 25 with other pins, 25 of the old nets with other wires
   nets rerouted without a change of pins: 0

The finish stage placed 0 fillers, found every row full, 0 wiring faults and 0 router violations. The stage, the
finish and the GDS take about a minute at 8 threads.

Masks
-----

``eco/gds_xor.py`` XORs release 1.1's GDS with the change's layer by layer (``reports/eco1_gds_xor.tsv``). Every
layer below M1, the cell layers and V0 among them, and V6 and M7 are the same. The change costs eleven masks:

.. list-table::
   :header-rows: 1

   * - Layer
     - XOR polygons
     - XOR area (um2)
   * - M1
     - 176
     - 0.070
   * - V1
     - 176
     - 0.057
   * - M2
     - 240
     - 1.420
   * - V2
     - 338
     - 0.110
   * - M3
     - 187
     - 2.904
   * - V3
     - 86
     - 0.037
   * - M4
     - 57
     - 2.822
   * - V4
     - 28
     - 0.016
   * - M5
     - 16
     - 1.554
   * - V5
     - 4
     - 0.003
   * - M6
     - 2
     - 0.576

M1 differs only under the new V1 vias, whose landing pads are M1 shapes. The two M6 shapes belong to the QN nets of
``access_addr[7]`` and ``access_write``, which the router took over congested M2 and M4 for 4 and 14 um. The frozen
check of the sign-off command holds M7 and V6 (below).

Timing of the new logic
-----------------------

From ``reports/eco1_paths.rpt``, the flow's own timing at SS and FF on the extracted layout:

.. code-block:: text

   Startpoint: u_regs.access_addr[3]$_DFFE_PP_
   Endpoint: u_regs.cfg_rdata[0]$_DFFE_PP_
     ...
        827.66 ^ u_regs._1547_/Y (AO32x1_ASAP7_75t_L)
        873.04 ^ spare_009_ao22_0/Y (AO22x1_ASAP7_75t_L)
        873.43 ^ u_regs.cfg_rdata[0]$_DFFE_PP_/D (SDFHx4_ASAP7_75t_SL)
                                 40.64   slack (MET)
   Startpoint: u_regs.state[0]$_SDFFE_PP0P_
   Endpoint: u_regs.cfg_err$_DFFE_PP_
                                199.41   slack (MET)

The worst setup path through a spare is release 1.1's read mux into ``cfg_rdata[0]``, which now also crosses the AO22
(45 ps). It had 124 ps before the change. The new decode itself has 199 ps to ``cfg_err``. The closest hold paths
through the spares are ``cfg_err`` and ``cfg_rdata[0]`` holding their own value, at 40.1 and 53.2 ps at FF.

The router moved no neighbouring wire, so the hold margin at FF could change only on the 45 nets. Sign-off's worst FF
hold is +6.7 ps, on the same scan link of ``g_engine[0]`` as in release 1.1, far from the register block.

Run 11
------

Run 11 ran the sign-off command with ``--record`` on the change's configuration in the working copy at commit
a85c8e6, whose release 1.1 layout has the DEF sha256 ``14aa1d56...`` of runs 09 and 10:

.. code-block:: text

   signoff run signoff/nardoo_mcb_eco1.toml -j 6 --record

It took 38 minutes, peaked at 28 GB and wrote the ``nardoo_mcb_eco1`` rows of ``runs/signoff.csv`` (commit b6f9e0c):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 243 s
   PASS  frozen       8 of 8 items passed, 332 s
   PASS  rtl          6 of 6 items passed, 763 s
   PASS  mutants      2 of 2 items passed, 2020 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS nardoo_mcb_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check, against release 1.1's final DEF, found 0 changes in the base layers, ports, pins, pin order, outline,
clock tree, M7 and V6, and the goals read ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=45``. ``equiv`` compares the change's layout with the resynthesized patched RTL (85,213 cells) and
``rtl`` with the patched RTL. The mutants drawn on the patched RTL leave the survivors of release 1.1 (0, 4, 9 and 98)
and none in the new logic. The release 1.2 bench's read-only writes are in *Nardoo-MCB verification*, Release 1.2
testbench.

Against run 09, release 1.1's record:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09 (release 1.1)
     - Run 11 (release 1.2)
   * - Setup, func, SS / TT / FF (ps)
     - +45.0 / +149.9 / +182.0
     - +45.0 / +148.8 / +182.0
   * - Hold, SS / TT / FF (ps)
     - +19.9 / +15.7 / +6.7
     - +19.9 / +15.7 / +6.7
   * - Setup, shift, SS (ps)
     - +5,849.2
     - +5,849.2
   * - Static IR drop, VDD / VSS
     - 1.44% / 2.13%
     - 1.44% (10.1 mV) / 2.13% (14.9 mV)
   * - Power (TT, workload)
     - 84.29 mW
     - 84.29 mW
   * - DRC (75 of 374 windows), LVS, router markers
     - 0, clean, 0
     - 0, clean, 0
   * - Clock pin slew TT; port skew SS
     - 40.6 ps; 20.2 ps
     - 40.6 ps; 20.2 ps
   * - Placed cells; cell area
     - 100,500; 15,939.8 um2
     - 100,500; 15,939.8 um2
   * - Spare cells connected
     - 0 of 1,632
     - 20 of 1,632
   * - Wire length
     - 932,845 um
     - 933,103 um
   * - Coverage; mutants
     - 99.8% / 99.4%; 27 of 30, 19 of 20
     - 99.8% / 99.4%; 27 of 30, 19 of 20

Cells by kind are the same in both, master for master, since no cell changed. The worst TT setup path is the same
input path in both (``car2_profile[2]`` to ``u_scheduler.profile_in[2][2]``), 149.9 ps in release 1.1 (run 12) and
148.8 ps here. Its budget counts from the register that at_mean_arrival picks at TT. That pick is one of many
registers of the same mean arrival, and on release 1.2's layout it is another one. The cause of the 1.1 ps was not
traced further. The worst FF hold path is the same scan link in ``g_engine[0]`` at +6.7 ps in both.

The project's own checks ran on the change's layout in the working copy (``make eco1-checks``): floorplan and spare
rules with the 20 used spares (34 passed), scan shift through all 16 chains, four-state reset on the patched RTL,
equivalence of the patched synthesis and of the layout to the patched RTL (EQUIVALENT, 16 s each), the layout proved
different from release 1.1's RTL at ``prdata[0]`` (the bad case), stack checks, Vt mix (5.0% SLVT), route gate with the
clock slew (worst 58.4 ps at SS), hand-off constraints, timing model and the abstract's router check.

Run 12
------

Run 12 built both releases from a fresh clone of commit b6f9e0c, in a new folder beside the locked limits, with
``build/`` a new empty link:

.. code-block:: text

   make signoff SIGNOFF_ARGS='-j 6 --release' THREADS=8 LAYOUT_THREADS=8

It took 86 minutes. ``make signoff`` built release 1.1 to GDS and its views, ran the sign-off command on
``signoff/nardoo_mcb.toml`` and release 1.1's twelve own checks, then built the change (patched sources, reference
synthesis, layout stage, GDS and views), ran the sign-off command on ``signoff/nardoo_mcb_eco1.toml`` and the same
checks on the change's layout with the equivalence bad case:

.. code-block:: text

   SIGNOFF PASS nardoo_mcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       8 of 8 items passed, 334 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS nardoo_mcb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   sign-off command, nardoo_mcb: SIGNOFF PASS
   sign-off command, nardoo_mcb_eco1: SIGNOFF PASS
   own checks: 25 passed, 0 failed
   SIGNED OFF: both configurations give SIGNOFF PASS and every own check passes

Both runs compared the lock and the record (27 of 27 each). Release 1.1's DEF has the sha256 ``14aa1d56...`` of runs 09
and 10, and the change's DEF ``3bfdbeed...``, the same as run 11's and that of the CI run on a clean clone of 6a861ca.
``signoff/pending`` holds no row.

``make views eco1-views`` afterwards, in the same clone, found release 1.1's views up to date but started the flow's
stages in ``build/eco1/layout``. Make visits the prerequisites of a file taken as old, and in that folder the flow's
rule for the ECO stage's stamp chains back to the floorplan. The stages rewrote the floorplan's files there with the
same content, and the ECO stage then stopped on a copy of a file onto itself, before it wrote anything. The change's
final files, which the sign-off runs and checks had read, were not touched (same DEF sha256 after). The recursive make
now takes every stage stamp as old as well (commit 900f79d), and ``make views eco1-views`` then only copied the GDS
view again.

Tries
-----

* The first spare choice used only cells of each gate's own kind. It reached groups 007 and 008, 17 to 23 um west,
  with 397 um of patch wire, and 47 nets, four of them on M6. With OAI21, AOI21 and AOI22 standing in for NAND2 and
  NOR2 the patch took 297 um, 45 nets and two on M6.
* With ``-top_routing_layer M5`` the detailed router routed anew every net with wire above M5, 8,149 of them (its
  message is in ``tools/README.rst``). It ran 9 minutes, 16,887 nets changed on every layer, and the
  flow's timing read -29.0 ps at SS. Holding the incremental global route to M2-M4 with the design's top layer left
  for the detailed router still put 3 nets on M6. The stage routes with the design's layers, and the frozen check
  holds M7 and V6.
* The hand-off SDC check failed on the change's layout: the worst shift setup slack with the common path credit read
  5827.8 ps under the project's file and 5830.4 ps under the hand-off file. ``at_mean_arrival`` had picked
  ``u_apb.state[1]`` at SS in place of ``u_apb.prdata[25]`` (their clocks arrive within 0.05 ps), and it shares less
  clock path with ``prdata[19]``. Without the credit the two read 5820.40 and 5820.41 ps. The check now compares the
  worst slacks without the credit, as it did the ports (*Nardoo-MCB integration notes*, Hand-off constraints); it
  passes on both layouts and still fails its bad case. A first form of that fix wrote a new line kind into the
  timing files, which the timing model comparison refused ("unread line"); the uncredited figure now rides on a tagged
  ``worst`` line that the comparison reads past.

Not checked
-----------

DRC ran on the command's sample of 75 of 374 windows. The spares' timing rests on the same typical-only SRAM views as
release 1.1's. No timing model of release 1.1 was compared with release 1.2's block; each release's views are checked
against its own layout.
