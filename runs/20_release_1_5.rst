Run 20: releases 1.5 and 2.1, the scheduler's request order mended
===================================================================

A request that failed a try on its credit or its entry kept its "tried" mark after the cause was gone, so that while
every engine was busy the first engine to free could go to a younger request (*Nardoo-MCB interface*, APB).
This record covers the mend and its bench scene (run 20.0), the new layouts of the 1.5 GHz grade and of the two-engine
derivative from the mended sources (20.1 and 20.2), the derivative's bench checks with the final bench (20.3), the own
checks (20.4), CI (20.5), the release check from a fresh clone (20.6), the CI failure on the landing and its fix
(20.7, 20.8 and 20.10) and release 1.5's own release run (20.9). The new layouts are releases 1.5 and 2.1.

Mend and bench scene (run 20.0)
-------------------------------

``r15/scheduler.patch`` changes release 1.2's patched copy. The scheduler keeps, for a request marked on credit, the
beats that its try found (96 flip-flops at eight carriers) and drops the mark once the carrier's credit covers them.
Every mark goes at the edge after ``acm_written``, which the ACM table pulses with a write's ``acc_done``, when no
lookup that read the entry before the write is still on its way. The marks are still cleared by an assignment and by a
new round of lookups. ``ID`` reads ``0x4E4D_0200``.

The bench's ``acm_apb`` run gains a scene of four cases judged by the order of frame starts at the far end
(*Nardoo-MCB verification*, Release 1.5 testbench). On the mended RTL all twelve runs pass at five and at two engines,
and ``acm_apb`` also at seeds 1 to 3. The scene prints::

    request order, case 1: carrier 5 served first in 1 of 1 tries
    request order, case 2: carrier 5 served first in 1 of 1 tries
    request order, case 3: carrier 5 served first in 32 of 32 tries
    request order, case 4: carrier 5 served first in 1 of 1 tries

The three bad cases (``make r15-order-bad``) fail as they must::

    acm_apb failed on tests/cases/bench_id_release_1_2.sed, as it should: [23920] ERROR: request order, case 1: carrier 6 asked at 602, after carrier 5 could be served from 441, and its frame started at 1...
    acm_apb failed on tests/cases/scheduler_no_write_clear.sed, as it should: [26223] ERROR: request order, case 2: carrier 6 asked at 602, after carrier 5 could be served from 347, ...
    acm_apb failed on tests/cases/scheduler_no_credit_clear.sed, as it should: [32158] ERROR: request order, case 3: carrier 6 asked at 86, after carrier 5 could be served from 76, ...

On release 1.2's RTL case 1 gives carrier 6's frame at 1,724 and carrier 5's at 1,793 cycles after carrier 5's request
(two engines: 2,009 and 2,078), and case 3 fails in 25 of 32 tries (24 at two engines). Case 4 passes on release 1.2's
RTL as well, because a table write shows at the ports only at ``pready``, about 38 cycles after it reached the table,
and by then both versions have served carrier 5. It is kept as a check of the mended RTL and covers no fault.

First layouts (run 20.1)
------------------------

Both layouts were built from the mended sources with the flow as it stood, at 8 threads. The flow gave at its final
stage:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS
     - Hold at FF
     - Synthesized cells
   * - 1.5 GHz grade (``make r14-gds``)
     - +14.5 ps
     - +10.0 ps
     - 81,150 (release 1.4: 80,818)
   * - Derivative (``make e2-gds``)
     - +25.6 ps
     - +10.1 ps
     - 43,924 (release 2.0: 43,591)

``signoff run signoff/nardoo_mcb_e2.toml -j 4 --record`` gave SIGNOFF OPEN with 28 checks passed and only the pending
mutant item open. The record run of the grade failed two checks and was stopped::

    FAIL  structure    6 of 7 items passed, 125 s
            fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": clkbuf_spare_01611007.A
    FAIL  crossings    6 of 7 items passed, 416 s
            fail clocked/func: 2 registers whose clock pin can switch and takes no clock of the SDC: spare_016_dff_0, spare_016_dff_1

The input of spare group 16's clock buffer was open from the tree stage on. The tree stage hangs each spare pair on a
buffer of its own beside the nearest load of a free-running net, and for group 16 that load was
``clkbuf_macro_11_write``, on the net between it and its trunk buffer. Later in the stage the write clock of that
macro was over the slew target and went back onto its read clock's first buffer (``Clock tree: write clocks back on
their read clock's first buffer: clkbuf_macro_16_write clkbuf_macro_11_write ...``). That step destroys the trunk and
its net, and moved only the write buffer. The spare clock buffer, held by ``dont_touch``, was left with its input on
no net. Release 1.4's layout had no spare on such a net. The fix moves every load of the net that goes, with its
``dont_touch`` lifted while it moves. After it the buffer's input is on ``clkbuf_macro_11_trunk_net``, and a net
without such a load is left as it was.

The grade after the fix (run 20.2)
----------------------------------

The tree stage gave the same slack as before (+14.4 ps at SS, -40.3 ps of hold at FF before repair), and the final
stage +18.6 ps at SS and +10.0 ps of hold at FF (DEF ``f033840a...``). ``signoff run signoff/nardoo_mcb_1g5.toml -j 6
--record`` took 109 minutes beside the other runs and gave::

    PASS  mutants      2 of 2 items passed, 4331 s
    SIGNOFF PASS nardoo_mcb_1g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 17.7)
     - Release 1.5 (run 20.2)
     - Release 2.0 (run 19.6)
     - Release 2.1 (run 20.1)
   * - Setup at SS / TT / FF (ps)
     - +17.0 / +87.2 / +125.7
     - +17.4 / +94.5 / +131.7
     - +21.3 / +128.4 / +175.6
     - +32.0 / +137.4 / +177.9
   * - Hold at SS / TT / FF (ps)
     - +24.0 / +15.4 / +9.7
     - +25.3 / +15.2 / +9.7
     - +26.0 / +15.2 / +9.2
     - +22.4 / +15.9 / +9.6
   * - Workload power at TT, sign-off (mW)
     - 73.50
     - 73.77
     - 45.59
     - 45.39
   * - IR drop VDD / VSS
     - 1.49% / 1.90%
     - 1.51% / 1.89%
     - 1.15% / 1.37%
     - 1.15% / 1.13%
   * - Port-register skew at SS (ps)
     - 19.1
     - 22.5
     - 23.2
     - 17.6
   * - Clock-pin slew at TT (ps)
     - 38.7
     - 39.7
     - 40.5
     - 38.9
   * - Cell area (um2), wire length (um)
     - 15,728.5, 981,374
     - 15,912.1, 946,859
     - 9,002.9, 577,480
     - 9,059.8, 574,578
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20

DRC ran on 75 of 374 windows for the grade and 54 of 266 for the derivative, with no marker outside the rule classes
that stock blocks also break, and LVS passed on both. The worst setup path of release 1.5 at SS is an input,
``car0_profile[2]`` to ``u_scheduler.profile_in``, and that of release 2.1 is
``u_regs.g_carrier[7].u_dropped.count[0]`` to its ``low_full`` flag, so the mended logic sets neither.

Derivative with the final bench (run 20.3)
------------------------------------------

Run 20.1's derivative record ran before the scene was in the bench. ``signoff run signoff/nardoo_mcb_e2.toml -j 4
--record --only lock,rebuilt,design,bench,power,coverage,rtl,gatesim,mutants,goals`` ran the bench's checks again with
the final bench. Bench, power, coverage, RTL and gatesim passed with the same figures, and the mutant check drew the same
30 mutants and caught the same 25. Its goals item ended in an error only because the die-area figure comes from a
check left out of that run. The derivative was then rebuilt with the fixed tree stage, and its DEF came out bit for
bit the one judged (``2f9d65b6...``).

Own checks (run 20.4)
---------------------

``make e2-checks`` and the grade's own checks (``make r14-checks`` without the three checks that need other
releases' layouts, below) ran on the final layouts of run 20.2 and 20.1 and all passed. The lines that carry figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.5
     - Release 2.1
   * - Vt mix
     - ``SLVT 5672 of 97949 cells, 5.8%`` (release 1.4: 3.7%)
     - ``SLVT 496 of 54233 cells, 0.9%`` (release 2.0: 0.7%)
   * - Clock-tree slew at SS (route gate)
     - worst 58.5 ps at ``clkbuf_leaf_4_clk/A``, 0 pins over 60 ps
     - worst 55.9 ps at ``clkbuf_leaf_16_u_ingress__0590_/A``
   * - Equivalence, synthesized and final netlists
     - ``EQUIVALENT`` (63 s and 50 s of proof)
     - ``EQUIVALENT`` (27 s and 29 s)
   * - Equivalence bad cases
     - gate opened: failed; select register: ``NOT-EQUIVALENT`` at ``pready`` with waves
     - gate opened: ``NOT-EQUIVALENT``; select register: ``NOT-EQUIVALENT`` at ``pready``
   * - Scan shift, four-state runs
     - ``SCAN PASS: 16 chains``, ``XPROP PASS`` on RTL and netlist
     - the same
   * - Hand-off SDC, timing model, abstract
     - largest port difference 0.40 ps (limits 1.30 and 1.80 ps); model PASS; 1,809 pins routed, 0 violations
     - 0.81 ps (limits 1.31 and 1.81 ps); model PASS; 1,809 pins, 0 violations
   * - Hold buffers (own count, limit release 1.2's 3,851)
     - 3,762 (release 1.4: 3,370)
     - no count of its own
   * - Vt recovery
     - worst setup +19.28 ps after, +18.14 ps before
     - each corner no lower than before
   * - Bench fault cases, floorplan, spares, stack
     - pass
     - the seven fault cases fail as they must; pass

``make r14-base-clock`` (``--only slack,power`` with the base limits) timed release 1.5's layout at 1.40625 GHz:
setup +61.8 / +138.9 / +176.1 ps at SS, TT and FF, hold as at 1.5 GHz, 69.56 mW on the workload (release 1.4, run
17.9: +61.4 ps and 69.31 mW).

Our power breakdown at TT: release 1.5 at 0.666666 ns draws 75.53 mW on the workload run, 34.63 mW idle and 1.020 mW
of leakage at SS (release 1.4: 75.28, 34.51 and 0.879 mW, the leakage higher with the SLVT share). Release 2.1: 46.27
mW on the workload run, 30.84 mW idle, 0.466 mW leakage at SS (release 2.0: 46.49, 31.02 and 0.405 mW). Three of the
grade's checks need other releases' layouts and were not run here: ``make r14-lef`` (its LEF against release 1.1's),
``make r14-leakage`` (its leakage against release 1.2's) and ``make r14-spare-clocks-free-bad`` (a layout with gated
spares, release 1.3's). The comparison that ``make r14-lef`` makes was run by hand instead, ``cmp`` of release 1.5's
LEF with the release 1.1 LEF that CI's clone built in run 20.5: the same byte for byte. The other two ran after run
20.8 (below).

CI (run 20.5)
-------------

``.ci/run`` on a clean clone of 32f5b41 with an empty HOME gave ``67 passed, 0 failed`` in 3,456 s (57.6 minutes),
beside the two release runs of run 20.6 and the own checks of run 20.4, on a machine with every core taken. The three
steps added are ``r15-sources``, ``r15-unit`` (33 s) and ``r15-order-bad`` (183 s). The longest steps were
``eco-equivalence-differs`` (664 s), ``e2-signoff-function`` (515 s) and ``e2-bench-faults`` (512 s). CI's flows
gave the DEFs of the layouts judged here bit for bit: release 1.5 ``f033840a...``, release 2.1 ``2f9d65b6...``, and
releases 1.1 and 1.2 ``14aa1d56...`` and ``3bfdbeed...`` as released. The 30-minute aim was not met in this run, with
the machine shared; run 19.9 took 30.2 minutes beside two sign-off runs.

Release check (run 20.6)
------------------------

A fresh clone of 32f5b41 under ``/work`` with an empty ``build/`` built the shared inputs, then release 1.5 (``make
r14-gds``) and release 2.1 (``make e2-gds e2-views``) side by side at 8 threads. Both DEFs came out bit for bit the
ones judged above, ``f033840a...`` and ``2f9d65b6...``. Each configuration then ran the whole sign-off run with
``--release`` in the clone. Release 2.1's took 66 minutes, and failed on the pending mutant item alone, as release
2.0's did in run 19.8::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF FAIL nardoo_mcb_e2 (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, levels, faults

Release 1.5's ``--release`` run had passed every check up to ``ir`` (lock, design, structure, equiv, grid,
crossings, placement, coverage, bench, macros, parasitics, slack, corners, power, routing, gatesim and IR, then DRC and
mutants, 27 of 30 and 19 of 20) and was in the timing audit behind exceptions, clocks and sdc when the session that
ran it stopped, so it gave no verdict. Run 20.9 ran it again.


CI on the landing, and the bad equivalence case (runs 20.7 and 20.8)
--------------------------------------------------------------------

CI on the landing of 6900cce failed after 3,614 s on one step, ``eco-equivalence-differs`` (run 20.7). That step
proves release 1.2's routed netlist different from release 1.1's RTL, and must end with a proven difference at
``prdata`` or ``pslverr``. It ran with every input free and gave no answer::

    equivalence of 6_final.odb: INCONCLUSIVE, exit 2, 1013 s of proof
    equivalence gave no proof of a difference to the RTL of the other release (exit 2)

In run 20.5 the same step had found the difference at ``pslverr`` in frame 38 after 656 s, and its report named no
proof but an input sequence from the search, with 3,152 of the reference's registers left unknown. The search spends
its time on traffic state that the change never touches, and how far it gets depends on the machine's load. The case
now holds ``paddr`` at 0 and ``s_axis_tvalid``, every ``car<i>_req`` and every ``car<i>_credit`` low (``ECO_BAD_HELD``
in ``eco/checks.mk``), so the search looks only at accesses to ``ID``, whose value and whose answer to a write are what
the change makes different. A held input narrows the search and nothing else, so a difference that it finds is still
one between the two designs. The layout's own proof against the patched RTL still holds ``scan_en`` alone.

.. list-table::
   :header-rows: 1

   * - Case, same inputs as run 20.5's clone
     - Verdict
     - Time
   * - every input free, in CI (run 20.7)
     - no answer
     - 1,013 s of proof
   * - every input free, run 20.5
     - different at ``pslverr``, frame 38
     - 656 s of proof
   * - ``paddr`` held at 0
     - different at ``prdata[0]``, frame 30
     - 332 s in all
   * - ``paddr`` at 0 and no traffic, twice by hand
     - different at ``prdata[0]``, frame 30
     - 143 s and 149 s in all
   * - the same through ``make eco1-equiv-bad``
     - different at ``prdata[0]``
     - 139 s of proof
   * - ``make eco1-equiv-layout`` after the change
     - equal
     - 42 s of proof

``.ci/run`` on a clean clone of 81a70da with an empty HOME then gave ``67 passed, 0 failed`` in 2,872 s (47.9 minutes,
run 20.8), the machine otherwise idle but for one short check. ``eco-equivalence-differs`` took 104 s, 100 s of
it in the proof. The longest steps were
``signoff-early`` (534 s), ``signoff-function`` (363 s) and ``route`` (362 s). The DEFs of releases 1.1, 1.2, 1.5 and
2.1 came out bit for bit (``14aa1d56...``, ``3bfdbeed...``, ``f033840a...``, ``2f9d65b6...``). The 30-minute aim was
not met.

In that run the main lane reached the wait for the function lane at 1,857 s and stood there until about 2,330 s,
and only then ran the 534 s of release 1.5's and the derivative's steps on their routed designs, whose flows had
ended long before. ``scripts/ci.sh`` now waits for the function lane at the end. CI on a clean clone of e0b3e3d
(run 20.10) gave ``67 passed, 0 failed`` in 2,114 s (35.2 minutes), the machine otherwise idle, with the same four
DEFs bit for bit. The derivative's flow was then 45 s short of ending when the main lane asked for it, so the flow
lane and the function lane now end close together. The aim of 30 minutes is still missed by about 5 minutes.

With the layouts of releases 1.2 and 1.5 in CI's clone of run 20.8, ``make r14-leakage r14-leakage-bad`` passed::

    PASS leakage at SS (workload activity, standard cells): 1.0196 mW against 1.5666 mW, 65.1% (at most 100%)
    FAIL leakage at SS (workload activity, standard cells): 1.5822 mW against 1.5666 mW, 101.0% (at most 100%)
    the leakage check failed leakage 1% over release 1.2's, as it should

``make r14-spare-clocks-free-bad`` in the working copy, on release 1.3's layout as rebuilt with the fixed tree stage
(DEF ``26a827c6...``), named the 182 spare flip-flops behind clock gates there, as it should.

Release 1.5's release run (run 20.9)
------------------------------------

``signoff run signoff/nardoo_mcb_1g5.toml -j 8 --release`` ran again in run 20.6's clone of 32f5b41, on the layout
built there (DEF ``f033840a...``), with the machine idle but for the leakage check above. It took 93 minutes, 46 of
them in the single-threaded audit of exceptions, clocks and sdc after mutants, and gave::

    PASS  mutants      2 of 2 items passed, 2840 s
    PASS  exceptions   3 of 3 items passed, 5534 s
    PASS  sdc          21 of 21 items passed, 5536 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS nardoo_mcb_1g5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal run 20.2's record (setup +17.4 ps and hold +9.7 ps at their worst corners, 73.77 mW, 15.915 bytes
a cycle for each engine, latency 11 cycles, 81,150 synthesized cells), and the mutant survivors are 0, 4, 9 and 98,
as in run 20.2. The commits after 32f5b41 change documents, run records and the bad equivalence case of release 1.2,
none of them an input of this configuration.

Not run or left open
--------------------

- ``make signoff`` was not run whole for this change, because its five configurations take about 3.5 hours one run
  at a time. The tree stage's fix reaches every layout. CI's clone rebuilt releases 1.1 and 1.2 with it, and their DEFs
  came out bit for bit (``14aa1d56...`` and ``3bfdbeed...``), and ``make r13-gds`` in the working copy gave release
  1.3's ``26a827c6...`` bit for bit. None of the three was signed off again.
- Release 2.1 is not signed off, for the mutant item of release 2.0 (run 19).
- Case 4 of the scene catches no fault, as said above.
- CI takes 35.2 minutes on an idle machine (run 20.10), against its aim of 30.
