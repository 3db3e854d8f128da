Run 18: the two-engine derivative, first full pass
==================================================

The derivative ``nardoo_mcb_e2`` is release 1.2's function with two packing engines, for a 200GbE product, on an
outline of its own (*Nardoo-MCB plan*, Two-engine derivative). Its sources are release 1.2's patched copy with the
top's default engine count set to two by ``e2/engines.patch``, so no file under ``rtl/`` changes. Synthesis takes
release 1.3's clock gating at 711.1 ps, and the layout release 1.4's methods. This record covers the function at two
engines (run 18.0), the first layout and sign-off run (18.1), the second with the clock and ECO changes that the first
asked for (18.2), the project's own checks (18.3), the releases rebuilt from the same commit (18.4), CI (18.5) and the
whole ``make signoff`` with the derivative in it (18.6).

Function at two engines (run 18.0)
----------------------------------

``signoff run signoff/nardoo_mcb_e2.toml --only lock,design,bench,coverage,mutants -j 4`` took 2.6 minutes. Lock and
design pass. Twelve of the sixteen bench runs pass, with a first-byte latency of 11 cycles and 15.938 B a cycle per
engine on small frames. The four that fail judge two engines by figures that hold from four engines up:

.. list-table::
   :header-rows: 1

   * - Run
     - What the bench asks
     - At two engines
   * - workload
     - After a steady window, backlog windows that close when the backlog falls under 4 KiB within 5,000 cycles, with
       the ingress offered every cycle
     - The steady window gives 32.000 B a cycle (16.0 per engine), the ingress held back 48.6%. The backlog never
       falls, since 32 B a cycle leave and 64 are offered
   * - backlog
     - The same windows, after the one-engine and all-engine figures
     - 15.62 and 15.60 B a cycle on one engine, 16.00 and 16.00 per engine on both, then as workload
   * - paced
     - Each of eight carriers paced at a third of a beat a cycle gets its pace (2.67 beats a cycle in all)
     - 1,920 to 2,048 of 2,666 beats each, the engines' full 2.0 beats a cycle
   * - core_reset
     - Old frames of at least 3 carriers arrive after the new epoch has begun
     - 0 to 2 carriers: the first frames after a reset reach the far end later with two engines

No run reports a data, order or protocol error. The command measures coverage and runs mutants only on a passing bench,
so neither ran at two engines, and the engine-rate goal has no figure, since the workload run prints it after its
backlog windows. All of these stand in ``signoff/pending`` with their figures. The bench is locked and used unchanged.

Counts
------

Synthesis of the derivative (``make e2-synth``, 10 s) gives 43,591 cells, against 47,964 for release 1.1's RTL at two
engines without clock gating in run 01:

.. list-table::
   :header-rows: 1

   * - Unit
     - Run 01, two engines
     - Run 18
   * - Engines 0 and 1
     - 9,830 + 9,585
     - 9,590 + 9,328
   * - Descriptor queue
     - 6,761
     - 3,451
   * - Register block
     - 4,760
     - 4,181
   * - Output crossbar
     - 3,263
     - 3,376
   * - Ingress
     - 2,980
     - 3,105
   * - Read crossbar
     - 2,631
     - 2,630
   * - Byte buffer
     - 2,467
     - 2,500
   * - Fragment allocator
     - 1,837
     - 1,720
   * - Top level, scheduler, ACM table, APB, reset synchronizers
     - 3,850
     - 3,710
   * - Total
     - 47,964
     - 43,591

The netlist has 12,634 flip-flops with a scan twin and 787 clock gates. Its cells cover 7,199.9 um2, 8,120.9 um2 with
every flip-flop at its scan twin's area, and the macros 4,845.5 um2. At 56% that asks for 23,154 um2 of core, which
gives the frozen outline: core 175.716 x 131.760 um (3,254 sites by 244 row pairs), die 180.036 x 136.080 um,
24,499.3 um2.

First layout (run 18.1)
-----------------------

``make e2-gds THREADS=8 LAYOUT_THREADS=8`` ran from the netlist to GDS in about 10 minutes. Placement took 15 s. The
placed design, timed at SS with scan flip-flops, clock gates, 5% OCV and the uncertainty, has +41.2 ps on its worst
core_clk path (the descriptor queue's ``head_bytes`` to ``head_start_ptr``), so placement is not what limits it.
Density by region is 51.2% in the ingress column, 54.6% in the middle band and 53.0% in the east, with 15% to 25% in
the bank channels. The trial global route has no overflow. Its busiest layer is the middle band's M3 at 81.0% of the
tracks, and the busiest channel mouth reaches 83.6% on M4.

The tree stage read setup +23.4 ps and hold +10.1 ps at FF, and inserted 2,361 hold cells. Detailed routing ended
with no violation. After the ECO stage and the Vt recovery the flow read setup +23.1 ps at SS and hold +9.2 ps at FF.

``signoff run signoff/nardoo_mcb_e2.toml -j 6``, whole:

::

    FAIL  electrical   11 of 13 items passed, 268 s
            fail slew/func/SS: 1 pins over; worst hold10331/Y 0.4233 ns (at most 0.32)
    ERROR power        0 of 1 items passed, 545 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL (1 errors) ...
    ERROR ir           0 of 1 items passed, 545 s
    FAIL  gatesim      16 of 24 items passed, 1023 s
    PASS  drc          3 of 3 items passed, 1036 s
    ERROR goals        3 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL nardoo_mcb_e2 (not signed off): 20 passed; failed: gatesim, power, ir, electrical, goals, record;
    open: bench, coverage, mutants

Setup was +29.1 ps and hold +7.0 ps in sign-off's timing. Each failure had its own cause:

* **Slew.** ``hold10331`` is an ``HB1xp67`` that the router stage's hold repair put beside its driver, an inverter of
  bank 2's write data placed 71 um west of the macro pin. On the extracted wires it read 348 ps against the 320 ps
  limit, and the Vt recovery then gave it an RVT master (423 ps), because the recovery leaves alone the nets that
  break a limit before it starts. The ECO stage now repairs pins over a slew or capacitance limit in the same rounds
  as setup and hold. Run on run 18.1's routed database, it sized the cell to ``BUFx2`` and rerouted two nets, and no
  pin was over a limit after it.
* **Power and IR.** The command's power and IR checks take their activity from the workload run, which stops at its
  backlog windows. The configuration now names ``test=small_frames`` as the workload: both engines at their full rate
  on 64-byte packets in 64-beat frames, with the ingress held back in half its cycles.
* **Gate-level runs, goals.** The same four runs fail on both netlists, and the engine-rate goal has no figure. Both
  are listed in ``signoff/pending``.
* **Record.** A first run has no row in ``runs/signoff.csv``. Run 18.2 was recorded.

Second layout (run 18.2)
------------------------

The plan asks for two changes that release 1.4 did without, and both went in with settings that leave the releases'
stages as they were:

* **Macro feeds by arrival** (``LAYOUT_MACRO_FEED=arrival``). Run 17.11 found all of release 1.4's read-data hold
  cells behind three macros clocked 67 to 74 ps before their read registers. The tree stage now takes, for each
  macro, the tree net that clocks it nearest 40 ps before the mean arrival at its read registers at FF. On release
  1.4's placement, all 17 macros came to 23 to 51 ps early and the tree stage's hold repair needed 1,813 cells
  instead of 2,031, with the stage's DEF unchanged when the setting is empty. On the derivative the tree stage read
  leads of 19.9 to 49.5 ps.
* **Vt recovery held at each corner** (``LAYOUT_VT_RECOVERY_CORNERS=each``). On release 1.4's routed database it
  kept the fast corner at 134.42 ps, where the rule over both corners together let it fall to 132.44 ps, for 9 swaps
  taken back.

With the feeds higher in the tree, one clock net failed the route gate: ``clknet_leaf_0_clk`` feeds four macro chains
and a buffer 31 um away, read under 57 ps at the tree stage and 62.5 ps at SS once routed. A tree stage that kept
6 ps in hand instead of 3 did not reach it (the estimate still read it under 54 ps), so that try was dropped. The ECO
stage now sizes up the driver of any clock pin over 60 ps at SS on the extracted wires. It took ``BUFx12f`` to
``BUFx16f``, and the worst tree pin at SS came to 56.9 ps.

``signoff run signoff/nardoo_mcb_e2.toml -j 6 --record`` (26 minutes):

::

    PASS  electrical   13 of 13 items passed, 637 s
    PASS  slack        42 of 42 items passed, 639 s
    PASS  power        4 of 4 items passed, 797 s
    PASS  ir           2 of 2 items passed, 981 s
    PASS  drc          3 of 3 items passed, 1102 s
            note: the deck ran on 54 of the die's 266 windows; --seed draws others
    PASS  clocks       16 of 16 items passed, 1556 s
    OPEN  goals        3 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN nardoo_mcb_e2 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that is not open passes. The open ones are the locked bench's judgments of two engines and what hangs on
them, each in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18.1
     - Run 18.2
   * - Setup WNS at SS, sign-off (flow)
     - +29.1 ps (+23.1)
     - +21.3 ps (+12.2)
   * - Setup WNS at TT / FF, sign-off
     - n/a
     - +128.4 / +175.6 ps
   * - Hold at SS / TT / FF, sign-off
     - +7.0 ps (worst)
     - +26.0 / +15.2 / +9.2 ps
   * - Hold cells (tree stage + after global route)
     - 2,361 + 944
     - 1,553 + 1,229 = 2,782 (198.7 um2)
   * - Macro read clocks before their read registers at FF (tree stage)
     - by distance
     - 19.9 to 49.5 ps; no read-data hold cell
   * - Worst clock-tree pin at SS (own)
     - 59.1 ps
     - 56.9 ps
   * - Slew and capacitance
     - 1 pin over
     - none over
   * - Workload power at TT, sign-off (small_frames)
     - not run
     - 45.03 mW (macros 20.16, clock 7.51)
   * - Static IR drop, VDD / VSS
     - not run
     - 1.14% (7.98 mV) / 1.35% (9.46 mV)
   * - Port registers against the mean clock arrival (SS)
     - n/a
     - 23.2 ps (limit 35.6 ps)
   * - Clock-pin slew at TT, sign-off
     - n/a
     - 40.5 ps
   * - DRC (54 of 266 windows), LVS
     - 0, clean
     - 0, clean
   * - Cells placed, standard-cell area, utilization
     - 9,063.4 um2
     - 54,216 cells, 9,002.9 um2, 60.4%

The worst path at SS is engine 0's frame plan, ``plan_room[13]`` to ``plan_pos[11]``, 20 cells, most of them the
adders of the fill arithmetic. The placement is the same in both runs, so the setup that run 18.2 gave up came with
the new tree, which hangs the macro chains higher; we have not traced it further. The hold cells are
mostly on the ingress inputs (1,736 on ``s_axis_tdata``, whose input delay is 0 ps at the fast corner), then the scan
inputs (363) and register paths (210). Only 47 sit ahead of macro inputs, and none on the banks' read data, where
release 1.4 had 405.

The DEF of run 18.2 has sha256 ``2f1a92c1...``. The layout picture is ``doc/e2_layout.png`` (``make e2-picture``).

Power and area beside release 1.3
---------------------------------

Our breakdown (``make e2-power``, release 1.3's ``make r13-power``) runs the bench on the layout's own netlist at TT.
The derivative's workload figure comes from small_frames, since the workload run stops at its backlog windows, so
the two workload columns are not the same traffic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative (run 18.2)
     - Release 1.3 (runs 13.7 and 15)
   * - Die area
     - 24,499.3 um2 (180.036 x 136.080 um)
     - 36,102.3 um2 (218.484 x 165.240 um)
   * - Standard-cell area, sign-off
     - 9,002.9 um2
     - 16,529.7 um2
   * - Workload power at TT, sign-off
     - 45.03 mW (small_frames)
     - 75.41 mW (workload)
   * - Workload power at TT, own
     - 45.76 mW (small_frames)
     - 77.08 mW (workload)
   * - Idle power at TT, own (idle_fill)
     - 31.02 mW
     - 34.80 mW
   * - Leakage at SS, standard cells, own
     - 0.406 mW (LVT 0.317, SLVT 0.032, RVT 0.057)
     - 0.766 mW

The macros draw the specification's 20.5 mW in both, so the idle figure falls only by a tenth.

Own checks (run 18.3)
---------------------

``make e2-checks THREADS=4`` on run 18.2's layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 18.2's layout
   * - ``e2-check-floorplan`` (final DEF, the derivative's spare ranges, ``--outline e2/outline.txt``)
     - 33 of 33 rules pass: utilization 56.0%, outline 1.334, pins, carrier spans, bands, frozen outline, 16 chains,
       spares 6 / 32 / 35 groups
   * - ``e2-check-floorplan-bad``
     - fails the spoiled copies on the four rules that they break: pin sides, carrier spans, macro orientation, frozen
       outline, each of which passes on the placed design
   * - ``e2-spare-clocks``
     - all 146 spare flip-flops on free-running leaves
   * - ``e2-scan-sim``
     - 16 chains shift end to end (836 or 837 flip-flops on each core chain, 89 on the APB chain)
   * - ``e2-xprop``, ``e2-xprop-netlist``
     - XPROP PASS on the RTL at two engines and on the layout's netlist
   * - ``e2-equiv``
     - the synthesized netlist (11 s of proof) and the final one (14 s) equivalent to the two-engine RTL
   * - ``e2-equiv-bad``, ``e2-equiv-differs``
     - a clock gate opened: NOT-EQUIVALENT (104 s); the select register without reset: proven different at
       ``pready`` with 9 steps of waves (48 s)
   * - ``e2-stack``
     - no shape on M8, M9, V7 or V8; the six bands free of block shapes
   * - ``e2-vt-mix``
     - SLVT 353 of 54,216 cells, 0.7%
   * - ``e2-route-gate``
     - setup and hold met at SS and FF, worst clock-tree pin 56.9 ps at SS, no router marker or wiring fault
   * - ``e2-vt-recovery``
     - each corner no lower than before: SS 12.08 to 12.22 ps, FF 174.88 to 174.88 ps

The port registers' skew is the sign-off command's (clocks check, run 18.2: 23.2 ps at SS against 35.6 ps).

Releases and CI (runs 18.4 and 18.5)
------------------------------------

The floorplan now takes the die from the flow's settings, and the tree and ECO stages have new code behind settings
that the releases leave empty. From a fresh clone of 7ed5605, the releases were built as ``make signoff`` builds
them (``make tech eco-sources floorplan``, then releases 1.1 and 1.2, 1.3 and 1.4 on cores of their own at 8
threads, 991 s in all):

=======  ================================================================
Release  DEF sha256
=======  ================================================================
1.1      ``14aa1d56d8137be2b825bfdd3978fa06d15e8b7bcd2f5b5c0ce338fec2d41272``
1.2      ``3bfdbeedb6819e0412da39e24b3062fbf472f548794f20eaee600eb69dc6b287``
1.3      ``26a827c6f0642bd44d9863d1810f6ccda007545f10aae21871476dc5fe818812``
1.4      ``4c81770ce59c65938259a1bebf81a9edd0045a339e87321736747d2caa6f8421``
=======  ================================================================

All four are the released DEFs bit for bit. ``make views r13-views r14-views`` in the same clone gave the LEF
``2d76f866...`` for releases 1.1, 1.3 and 1.4, the released abstract. Release 1.2's views were not built there.

CI (run 18.5) ran ``.ci/run`` on a clean clone of ff50602 with an empty HOME: 62 passed, 0 failed in 1,375 s (22.9
minutes), with the derivative's flow after release 1.4's on cores 7 to 14 and the derivative's own checks running
beside it for the first four minutes. The derivative's steps: ``e2-signoff-function`` 83 s (SIGNOFF PARTIAL, its
bench runs open on ``signoff/pending``), ``e2-flow`` done when release 1.4's checks reached it, ``e2-route-gate``
3 s, ``e2-signoff-early`` 104 s, ``e2-floorplan`` 11 s and ``e2-equivalence`` 18 s. The commits after ff50602 change
documents, run records and a comment of ``e2/outline.txt``.

make signoff (run 18.6)
-----------------------

``make signoff SIGNOFF_ARGS='-j 6 --release' SIGNOFF_E2_ARGS='-j 6' THREADS=8 LAYOUT_THREADS=8`` ran from a fresh clone
of 6c781b7 with an empty ``build/``, with the derivative as a fifth configuration (without ``--release``, which allows
nothing open). It rebuilt every layout: the four releases' DEFs bit for bit as in run 18.4 and the derivative's as in
run 18.2 (``2f1a92c1...``). The clone lay outside the checkout's parent folder, so the lock check had nothing to
compare there and reads N/A (``signoff lock`` passes in the working copy).

=====================  ================  ========================================================
Configuration          Sign-off run      Verdict
=====================  ================  ========================================================
nardoo_mcb             42 min            SIGNOFF PASS, 28 passed (``--release``)
nardoo_mcb_1g5         54 min            SIGNOFF PASS, 28 passed (``--release``)
nardoo_mcb_r13         47 min            SIGNOFF PASS, 28 passed (``--release``)
nardoo_mcb_eco1        40 min            SIGNOFF PASS, 29 passed (``--release``)
nardoo_mcb_e2          22 min            SIGNOFF OPEN, 23 passed; open: bench, coverage, mutants, gatesim, goals
=====================  ================  ========================================================

All 81 own steps passed, the derivative's 13 among them, and the script printed NOT SIGNED OFF after 209 minutes,
since the derivative is open. Used memory peaked at about 28 GB of 48 (28,353 MiB, sampled every 20 s).

Open items
----------

* The locked bench judges two engines by four-engine figures in four runs, so coverage, mutants, the gate-level runs
  of those four and the engine-rate goal stay open (``signoff/pending``). The figures that the bench does print at
  two engines meet the goals: 16.0 B a cycle per engine in the workload's steady window, 15.938 on small frames,
  latency 11 cycles.
* The derivative's power and IR figures rest on the small_frames run's activity, not the workload's.
* DRC is sampled (54 of 266 windows), and the macros' timing views are typical only, so every path through a macro is
  an estimate.
* 1,736 hold cells on the ingress data inputs, whose input delay's minimum is 0 ps while their registers hang at the
  end of the tree. Not looked at further in this run.
