Run 19: the two-engine derivative, closed and released as 2.0
===============================================================

Run 18 left the derivative ``nardoo_mcb_e2`` laid out on its frozen outline with every open item resting on a bench
written for four and more engines. This record covers the bench that judges two engines (runs 19.0 and 19.1), the
causes of two findings of run 18 (19.2 and 19.3), the hand-off views (19.4), the derivative's sign-off (19.5), the
release run (19.6) and CI (19.7). The layout is run 18.2's, unchanged (DEF ``2f1a92c1...``).

Bench at two engines (runs 19.0 and 19.1)
-----------------------------------------

The bench now reads the engine count and changes its stimulus only below four engines, where the engines drain the
buffer slower than the ingress fills it (*Nardoo-MCB verification*, Two-engine derivative). At four and five engines
``make bench`` and ``make eco1-bench`` gave the same logs as before, apart from the simulator's closing lines, and
release 1.2's patch still applies. The first version (run 19.0) passed all twelve runs at two engines. A review of it
against the specification found that its over-subscribed case judged fairness and not request order, since a
scheduler that served carriers round-robin by index passed, that its 98% total let a one-cycle gap after every frame
through, and that the extra fragments before the last reset of ``core_reset`` had no test. Run 19.1 is the bench with
those fixed:

.. list-table::
   :header-rows: 1

   * - Run at two engines
     - What changes
     - Figures (seed 1)
   * - workload
     - Backlog windows with the ingress offered in a quarter of the cycles; the steady window must reach 15.8 B a cycle
       per engine
     - 32.000 B a cycle in the steady window; ``engine_bytes_per_cycle`` 15.998 over six windows of 4,137 cycles in
       all; latency 11 cycles
   * - backlog
     - The same windows; the 65-byte window of both engines judged by the engine rate
     - 16.000 B a cycle per engine on 9,216-byte and 65-byte packets
   * - paced
     - A beat in six cycles a carrier; an over-subscribed case (counts within two frames, every beat but one an
       engine); a request-order case (carriers 7, 4, 6, 2, 5)
     - 1,280 to 1,408 beats a carrier (floor 1,077); 20 to 21 frames a carrier and 15,999 to 16,000 of 16,000 beats
       (seeds 1 to 12); ordered frames start 224 to 1,248 cycles after the first request, in order
   * - core_reset
     - The four long air delays stretched by 1,024 cycles a round beyond five engines' two; 50 more fragments before
       the last reset
     - old frames after the new epoch on 4, 4 and 4 carriers (at least 3)

At two engines seeds 2 to 31 pass all twelve runs, and three engines, which no configuration uses, pass at seeds 1
to 20. The review's other points stay open: the bench does not judge at two engines that a 200GbE ingress is never
held back, and at four engines ``workload`` and ``backlog`` still fail with ``backlog does not drain``, as before.

Each run whose judgment changes at two engines fails on a planted fault (``e2/checks.mk``):

::

    workload failed on tests/cases/engine_stall.sed, as it should: ERROR: engines on a backlog: 13.999 bytes a cycle each
    backlog failed on tests/cases/engine_stall.sed, as it should: ERROR: all engines on 9,216-byte packets in 2,048-beat frames: 14.000 bytes a cycle
    paced failed on tests/cases/scheduler_fixed_priority.sed, as it should: ERROR: over-subscribed: carrier 6 gets 0 frames in 8000 cycles, carrier 1 gets 36
    paced failed on tests/cases/scheduler_round_robin.sed, as it should: ERROR: request order: carrier 7 asked before carrier 4, whose frame started first
    paced failed on tests/cases/engine_frame_gap.sed, as it should: ERROR: over-subscribed: 2 engines send 15834 beats in 8000 cycles, at least 15998 expected
    core_reset failed on tests/cases/bench_air_delays_unstretched.sed, as it should: ERROR: reset 0: old frames arrived after the reset on 6 carriers and after the new epoch on 0
    core_reset failed on tests/cases/bench_sequence_wrap_short.sed, as it should: ERROR: reset 2: no old fragment arrived with a number that the new epoch had reached

The last two edit the bench, since what the longer delays and the longer wait must bring about is a condition on the
run, not on the design.

``signoff run signoff/nardoo_mcb_e2.toml --only bench,coverage,mutants`` then passes bench and coverage. Mutants stay
open: 25 of the 30 mutants drawn over all modules are caught against a bar of 26, and 17 of 20 in control logic. Four
survivors act on logic that two engines never reach, tags 13 to 15 of the fragment allocator (survivors 2, 20 and 21)
and a fetch position 128 beats from the output (24), and the fifth needs 65,536 invalid requests on one carrier (9).
The command's proofs leave them undecided within their limit of 20 to 25 s of processor time each. A
run with ``patience = 20`` gave its first ten proofs the same 20 s limit and was stopped, so the configuration offers
no longer time-out. No test can reach the
first four, and the fifth needs millions of cycles, so the item stays in ``signoff/pending`` with these figures.

Setup lost with feeds by arrival (run 19.2)
-------------------------------------------

Run 18.1 chose the macro feeds by distance and read +29.1 ps of setup at SS in sign-off. Run 18.2 chose them by
arrival on the same placement and read +21.3 ps. ``make e2-feed-setup`` builds the derivative again with feeds by
distance and every other setting of run 18.2 (``build/e2_distance``, the same ``3_place.def``), and compares the worst
setup paths of both layouts with their clock arrivals. The sign-off command timed that layout
(``--only slack -D build=build/e2_distance``) at +29.1 ps setup and +7.0 ps hold, run 18.1's figures exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Feeds by distance
     - Feeds by arrival (run 18.2)
   * - Sinks of ``clknet_leaf_0_clk`` (two buffers below the port)
     - 4
     - 8 (four macro chains added)
   * - Its output at SS, tree stage
     - 111.6 ps
     - 115.3 ps
   * - ``clknet_3_1__f_clk`` below it
     - 148.6 ps
     - 155.0 ps
   * - ``u_ingress.beat_first`` clock pin
     - 265.4 ps
     - 276.8 ps
   * - Worst setup, tree stage (flow)
     - +23.4 ps
     - +15.4 ps
   * - Worst setup after global route, before repair (flow)
     - +0.5 ps
     - -12.2 ps (TNS -94.5 ps)
   * - Worst setup, final (flow / sign-off)
     - +23.1 / +29.1 ps
     - +12.2 / +21.3 ps
   * - Hold at FF, sign-off
     - +7.0 ps
     - +9.2 ps
   * - Hold cells (macro inputs / ``s_axis_tdata`` / all)
     - 979 / 1,481 / 3,305
     - 47 / 1,736 / 2,782

The macro chains hang on ``clknet_leaf_0_clk`` once the tree is balanced. The added load delays every register below
it, the west half of the tree, by 4 to 11 ps, and paths from there into the rest lose that much. At the tree stage the
worst path ran from the allocator's ``offset[0]`` (clock 298.6 ps, launch) to the descriptor queue's
``head_bytes[12]`` (234.5 ps, capture). In the final layouts the worst endpoint is engine 0's frame plan
(``plan_room`` to ``plan_pos``), which the repairs after global route left 14 ps worse: its launch and capture clocks
moved by 2.0 and 1.2 ps, and the rest is two gates left at LVT where the other layout has SLVT, and a load. The
finding goes into the plan's Clock tree section. The part meets its target, so the feeds stay.

Hold on the ingress inputs (run 19.3)
-------------------------------------

``make e2-ingress-hold`` reads every ingress port's hold path on the final layout at FF and at SS. The minimum input
delay is the specification's 0 ps and stays.

::

    build/e2/layout/reports/6_final_ingress_hold_fast.tsv: 577 ports, 1994 hold cells
      slack 39.4 ps worst
      register clock after the reference 36.2 ps mean (31.3 to 39.3)
      hold time 5.6 ps mean, uncertainty 8.0 ps
      need 26.0 ps mean, 40.2 most
      hold cells left out at a minimum input delay of 10 ps: 1188, 20 ps: 1498, 40 ps: 1993, 60 ps: 1994, 80 ps: 1994

The input delay counts from a reference register at the mean clock arrival, and the ingress port registers sit at the
end of the ingress clock gate's subtree, 36 ps after it at FF. With their hold time and the uncertainty, a port needs
about 50 ps, of which its input buffer and wire give 24. Of the 1,994 cells, 1,736 are on ``s_axis_tdata`` (1,308 of
them would go with a guaranteed minimum input delay of 20 ps, all 1,736 with 40 ps). The cells give 83 ps on average
where 26 ps are needed: the Vt recovery moved them to RVT, and the rest of the excess was not traced. The integration
notes give the saving to a top.

Hand-off views (run 19.4)
-------------------------

``make e2-views`` writes the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the hand-off SDC of each mode into
``build/e2/views``. The hand-off SDCs are committed under ``e2/views`` and the configuration's ``rebuilt`` entry holds
them to the built ones.

::

    check-handoff-sdc: PASS            largest port difference 0.606 ps (limit 1.610 ps)
    check-handoff-sdc failed the bad hand-off SDC, as it should
    model-compare: PASS                limit 1.71 ps
    model-compare failed the bad model, as it should
    the abstract refused the bad bands, as it should
    Abstract route: 1809 pins, 0 unrouted, 0 reached only through the obstruction, 0 within a spacing of it, 0 violations
    check-abstract-route failed the abstract of release 1.0, as it should

The ``core_clk`` reference is the carrier port register ``u_out_xbar.g_port[1].port_data[40]$_DFF_P_/CLK``.

Sign-off of the derivative (runs 19.5 and 19.6)
-----------------------------------------------

Run 19.5 was the whole sign-off run with the first version of the bench and the workload run named again for power
and IR (``--out build/so_e2_trial``, 25 minutes). Every check passed but mutants and those whose pending rows no
longer failed. Run 19.6 is the record run with the final bench, ``signoff run signoff/nardoo_mcb_e2.toml -j 6
--record`` (27 minutes):

::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed        45.59 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed        VDD 1.1539 %, 8.08 mV at clkbuf_macro_7; VSS 1.3656 %, 9.56 mV at clkbuf_macro_6
    PASS  drc          3 of 3 items passed        the deck ran on 54 of the die's 266 windows
    OPEN  mutants      1 of 2 items passed        all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF OPEN nardoo_mcb_e2 (not signed off): 28 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18.2 (small_frames for power)
     - Run 19.6
   * - Setup at SS / TT / FF (function)
     - +21.3 / +128.4 / +175.6 ps
     - +21.3 / +128.4 / +175.6 ps
   * - Hold at SS / TT / FF
     - +26.0 / +15.2 / +9.2 ps
     - +26.0 / +15.2 / +9.2 ps
   * - Power at TT (sign-off)
     - 45.03 mW (small_frames)
     - 45.59 mW (workload)
   * - IR drop VDD / VSS
     - 1.14% / 1.35%
     - 1.15% / 1.37%
   * - Engine rate, latency
     - no figure (the workload run stopped)
     - 15.998 B a cycle, 11 cycles
   * - Coverage lines / branches
     - not run
     - 99.8% / 99.4%
   * - Mutants, all / control
     - not run
     - 25 of 30 / 17 of 20
   * - Placed cells, area, utilization
     - 54,216, 9,002.9 um2, 60.4%
     - the same

Our own breakdown of the same layout (``make e2-power``) reads 46.49 mW on the workload run and 31.02 mW on idle fill
at TT, and 0.405 mW of leakage at SS, against release 1.3's 77.08, 34.80 and 0.766 mW.

Release run (runs 19.7 and 19.8)
--------------------------------

Run 19.7 was ``make signoff SIGNOFF_ARGS='-j 6 --release' SIGNOFF_E2_ARGS='-j 6 --release --record'`` from a fresh
clone of abe6bf9 under the checkout's parent, with an empty ``build/``. The derivative's run went beside the
five-engine runs on a lock of its own.

.. list-table::
   :header-rows: 1

   * - Configuration
     - DEF sha256
     - Verdict
     - Sign-off run
     - Mutants (all / control)
   * - ``nardoo_mcb`` (1.1)
     - ``14aa1d56...``
     - SIGNOFF PASS under ``--release``, 29 passed
     - 52.6 min
     - 27 of 30 / 19 of 20
   * - ``nardoo_mcb_eco1`` (1.2)
     - ``3bfdbeed...``
     - SIGNOFF PASS under ``--release``, 30 passed
     - 43.8 min
     - 27 of 30 / 19 of 20
   * - ``nardoo_mcb_1g5`` (1.4)
     - ``4c81770c...``
     - SIGNOFF PASS under ``--release``, 29 passed
     - 55.8 min
     - 27 of 30 / 19 of 20
   * - ``nardoo_mcb_r13`` (1.3)
     - ``26a827c6...``
     - SIGNOFF PASS under ``--release``, 29 passed
     - 55.1 min
     - 27 of 30 / 19 of 20
   * - ``nardoo_mcb_e2`` (2.0)
     - ``2f1a92c1...``
     - SIGNOFF ERROR: the command refuses ``--record`` in a release run
     - 1 s
     - (run 19.8)

The releases' DEFs are bit for bit those of runs 17.10 and 18.6, their bench figures and power lie within the
record (the record check passes in each), and their mutant scores did not fall: 90% of all and 95% of control
mutants, as in their earlier whole runs (run 17.7 for release 1.4). All 95 own steps passed, the derivative's
view checks and seven bench fault cases among them. The script printed NOT SIGNED OFF after 212 minutes (builds 20
minutes, then the sign-off runs of releases 1.1, 1.2, 1.4 and 1.3 one after another). Used memory peaked at 38.0 GB of
48 (sampled every 20 s), while the derivative's record run (19.6) ran beside the release run in the working copy.

Run 19.8 repeated the derivative's part on its own from a fresh clone of df74145, after its record (run 19.6):
``make e2-gds e2-views`` took 462 s and gave DEF ``2f1a92c1...`` bit for bit, and ``signoff run
signoff/nardoo_mcb_e2.toml -j 6 --release`` took 24 minutes:

::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  record
    SIGNOFF FAIL nardoo_mcb_e2 (not signed off): 29 passed; failed: mutants

Under ``--release`` nothing may stay open, so the pending mutant item fails the run. Every other check passes,
the record among them.

CI (run 19.9)
-------------

``.ci/run`` on a clean clone with an empty HOME. The first try, on df74145 beside release 1.4's sign-off run, gave 70
passed and 1 failed in 35 minutes: the function lane's step count was fixed at 12 and the derivative's fault steps made
19. The count now comes from the lane, and the seven fault cases run as one step, four at a time (558 s one after
another, 189 s together). The second try, on e92ce67 beside the sign-off runs of releases 1.4 and 1.3, gave 64
passed, 0 failed in 1,811 s (30.2 minutes). Its derivative steps were ``e2-signoff-function`` (lock, design, bench,
coverage and mutants, SIGNOFF OPEN on the pending item, 268 s), ``e2-bench-faults`` (189 s), the flow, route gate,
early sign-off, floorplan and equivalence.


What failed or went unchecked
-----------------------------

* The derivative is not signed off: mutants catch 25 of 30 against the bar of 26 (above and ``signoff/pending``).
* The first release run gave the derivative ``--release --record`` together, which the command refuses
  (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). The record was
  then written in run 19.6 and the derivative's release check repeated on its own (run 19.8).
* ``make e2-gds`` on a fresh clone stopped on release 1.2's missing source stamp, which ``make signoff`` and CI had
  always made first. The rule now makes it first (commit df74145).
* The bench does not judge at two engines that a 200GbE ingress is never held back, and at four engines, which no
  configuration uses, ``workload`` and ``backlog`` fail as before.
* The cause of the ingress hold cells' excess delay beyond the Vt recovery, and of the IR estimate's 40 to 55%
  excess, was not traced.
* DRC ran on 54 of the derivative's 266 windows, as the command samples a die of this size.

