Runs 09 and 10: release 1.1
===========================

Release 1.1 puts spare cells into the base layers for metal-only changes, makes the abstract routable and rebuilds the
clock tree to meet its own slew target at the slow corner. Run 09 recorded the moved figures and run 10 signed off
the release from a fresh clone. Both ran ``make signoff``, which rebuilds the design from the RTL to GDS and the
hand-off views, runs the sign-off command and then the project's own checks.

Run 09
------

A first attempt, on a fresh clone of 697694a, failed. The sign-off command ended in SIGNOFF FAIL with gatesim, power
and IR in error, all three for one reason:

.. code-block:: text

   ERROR gatesim      0 of 2 items passed, 658 s
           error final/build: make exited with 2: Vbench_nardoo_mcb_tb__0.cpp:628:14: error: '__Vfork_1__sync' was
           not declared in this scope

The bench's new ``core_reset`` code made its one initial block longer, and the gate-level build, which splits long
functions, cut ``power_up``'s ``fork ... join`` in two: the join landed in a function that does not hold the fork's
sync. The RTL bench builds without that splitting and passed. Each of the five ``fork ... join`` blocks of the bench
now starts its reset branch with ``join_none`` and waits for it on a flag (commit bea0f93). Sign-off's own gate-level
command line, run by hand on the final netlist, then compiled, and the twelve RTL runs passed unchanged.

Run 09 then ran on the same clone, moved to bea0f93, with its ``build/`` kept:

.. code-block:: text

   make signoff SIGNOFF_ARGS='-j 6 --record' THREADS=8 LAYOUT_THREADS=8

It took 40 minutes and wrote ``runs/signoff.csv`` (commit 365d782). The clone stood outside the folder that holds the
locked limits, so the lock check had nothing to compare there; run 10 compared it.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1549 s
   PASS  mutants      2 of 2 items passed, 1746 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nardoo_mcb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   sign-off command: SIGNOFF PASS
   own checks: 10 passed, 0 failed
   SIGNED OFF: the sign-off command passes and every own check passes

The DEF of run 09 has the sha256 ``14aa1d56...``, the same as that of the CI run on a clean clone of fc7dd24 and of
the working layout from which the plan's and the integration notes' figures come.

Run 10
------

Run 10 built release 1.1 from a fresh clone of commit 365d782, in a new folder beside the locked limits, with
``build/`` a new empty link:

.. code-block:: text

   make signoff SIGNOFF_ARGS='-j 6 --release' THREADS=8 LAYOUT_THREADS=8
   make views

``make signoff`` took 38 minutes and ``make views`` afterwards found every view up to date. The DEF has the same
sha256 as run 09's (``14aa1d56...``), and every figure of the record lies within 2% of ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS nardoo_mcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS floorplan
   PASS scan-shift
   PASS four-state
   PASS equivalence
   PASS stack
   PASS vt-mix
   PASS route-gate
   PASS handoff-constraints
   PASS timing-model

   sign-off command: SIGNOFF PASS
   own checks: 10 passed, 0 failed
   SIGNED OFF: the sign-off command passes and every own check passes

The report marks the run as a release, and nothing is open: ``signoff/pending`` holds no row. Frozen, rebuilt,
levels and faults have nothing to judge in a one-level block without an ECO, and the kit has no antenna rules.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07 (release 1.0)
     - Run 09 (release 1.1)
   * - Setup slack, func, SS / TT / FF (ps)
     - +32.9 / +137.0 / +176.5
     - +45.0 / +149.9 / +182.0
   * - Hold slack, func and shift, SS / TT / FF (ps)
     - +25.9 / +15.5 / +9.3
     - +19.9 / +15.7 / +6.7
   * - Setup slack, shift, SS (ps)
     - +5,817.4
     - +5,849.2
   * - Placed cells
     - 99,255
     - 100,500, of them 1,632 spare cells; 98,868 without them
   * - Cell area (um2)
     - 15,770
     - 15,940, of it 177.8 in spare cells; 15,762 without them
   * - Utilization of the core
     - 60.3%
     - 60.8%, of it 0.5 points in spare cells
   * - SLVT cells
     - 3.9%
     - 5.0% (5,037 of 100,500)
   * - Hold buffers (``make hold-report``)
     - 4,331 (379.9 um2)
     - 3,851 (335.1 um2)
   * - Power in the workload run (TT)
     - 84.2 mW (clock 12.2, macros 20.5)
     - 84.3 mW (clock 12.1, macros 20.5)
   * - Static IR drop, VDD / VSS
     - 1.42% (9.9 mV) / 2.06% (14.5 mV)
     - 1.44% (10.1 mV) / 2.13% (14.9 mV)
   * - Clock-pin slew at TT, port registers' spread at SS
     - 39.1 ps, 8.8 ps
     - 40.6 ps, 20.2 ps (limit 35.6 ps)
   * - Clock tree pins over 60 ps at SS, the flow's own report
     - 3 (60.4 to 60.5 ps)
     - 0 (worst 58.4 ps on the routed layout)
   * - DRC, LVS, router markers
     - 0 (75 of 374 windows), clean, 0
     - 0 (75 of 374 windows), clean, 0
   * - Wire length
     - 945,228 um
     - 932,845 um
   * - Coverage, mutants caught
     - 99.8% lines, 99.4% branches; 27 of 30, 19 of 20
     - the same

The synthesized netlist is unchanged (85,843 cells), and the spare cells are not part of the design's instance count.
The worst setup path at SS now runs from the fragment allocator's grant to an engine's plan position, and the worst
hold at FF is a scan link inside engine 0 (``control_slot[0]`` to ``arrived_rotate[1][3]``, +6.7 ps). Hold at FF lost
2.6 ps because the flow repairs to 10 ps in its own timing, which read +7.1 ps after the ECO stage, and the macros'
write inputs needed fewer hold buffers (548 against 1,117), since their clocks now come from nearby leaves. The port
registers spread further because the clock port's buffer and the sized-up drivers move some leaves, still well inside
the 35.6 ps that the port rule allows.

Clock tree slew at the slow corner
----------------------------------

Release 1.0's tree was built to 60 ps at SS, and the flow's report after the tree showed three pins on the root net at
60.4 to 60.5 ps: the macros' first buffers had joined the root net after the tree builder had sized it. These layout
runs (the flow alone, 8 threads) found the fix, with the report after the tree and the final stage's slew at every
tree pin on the extracted layout:

.. list-table::
   :header-rows: 1

   * - Change
     - After the tree (estimate)
     - Routed, SS
   * - Spare flip-flops on the clock net while the tree is built; drivers sized up to 57 ps from a short list
     - 85 ps (a ``BUFx6f`` leaf driving seven macro buffers, not on the list)
     - 6 pins over 60 ps at TT
   * - The builder aimed at 52 ps
     - 205 ps (a macro left on the port net)
     - 25 pins over, worst 198.1 ps
   * - Spare flip-flops held off the tree, then on the nearest leaf buffer's net
     - 101 ps (eight groups on one long leaf net)
     - 23 pins over, worst 72.6 ps
   * - Every buffer size on the list
     - 70 ps at two spares
     - 0 over, worst 59.8 ps at the root buffer's input
   * - The nearest register's leaf net, gated or not, one group's pair to a net
     - 0 over
     - 0 over, worst 59.8 ps at the root buffer's input
   * - A ``BUFx16f`` beside the clock port
     - 0 over
     - 0 over, worst 59.3 ps
   * - With the pin corridors, two macros to a feed net
     - 74 ps (a macro 81 um from its leaf)
     - 5 pins over, worst 69.0 ps; 12 router violations
   * - First buffer halfway on long wires
     - 67 ps (the feed net now long)
     - 2 over, worst 66.4 ps
   * - Four macros to a feed net
     - 67 ps
     - 1 over, worst 65.4 ps
   * - Eight macros to a feed net
     - 0 over
     - 0 over, worst 58.4 ps; 0 router violations

The last row is the layout of runs 09 and 10. Near the bank rows most registers sit behind clock gates, so few leaves
qualify to feed a macro, and the old limit of two macros to a feed net sent bank 3's macro to a leaf 85 um away.

Spare cells, abstract and models
--------------------------------

The placement stage put 96 groups: 10 in the west strip, 40 in the middle band, 46 in the east, none in the bank rows
or channels. 16 of the 63 grid cells were dense, and the farthest point of the cell area outside the bank channels lay
16.3 um from a group. The floorplan check passed all its spare rules, and ``make check-floorplan-spares-bad`` failed
on the spoiled copy as it should (CI). The 192 spare flip-flops sit on 112 leaf nets. Equivalence, scan shift through
all 16 chains and the four-state check passed with them.

``make check-abstract-route`` reached all 1,809 pins with 0 violations in 0.2 s, and the release 1.0 form of the
abstract failed on all 1,809. ``make model-compare`` passed within its 1.97 ps limit (worst 1.2 ps), and
``make check-handoff-sdc`` agreed within 0.87 ps at every port. The hand-off SDC's ``core_clk`` reference register
is a spare flip-flop (``spare_079_dff_1``), whose clock arrives within 0.87 ps of the registers that
``at_mean_arrival`` gives at each corner.

Not checked and left open
-------------------------

- The sign-off DRC ran on its sample of 75 of 374 windows. 55,710 markers in 14 stock rule classes are not judged.
- The sign-off mutant check runs the bench alone, so mutant 9 still counts as a survivor there. The unit test of the
  counter catches it (``make unit-mutant`` in CI).
- The spare flip-flops' clocks follow the nearest register's, behind its clock gate where it has one. A fix that
  needs a free-running clock must move a spare's clock pin to an ungated leaf, in metal.
- The macros' views are typical only, so the figures through them are estimates, as in release 1.0.
