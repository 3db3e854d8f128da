Runs
====

One row a run that decided something. Slack is the worst at SS for setup and at SS or FF for hold, in ps; TNS for
setup. Area is standard-cell area: runs 03 to 05 as the flow's final report gives it, run 06 as sign-off counts it
(no fill, decap or tap cell), as are runs 07 to 10. From run 09 on it includes the 177.8 um2 of spare cells. Runs 17.1
to 17.6 give the flow's own timing, and "(flow)" marks the flow's final design area less the 4,845 um2 of macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - synthesis, 2 to 5 engines
     - met (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`01_first_synthesis`
   * - 02
     - placement, 4 engines
     - -103.5
     - -4,011
     - n/a
     - 0
     - n/a
     - 12,293 (netlist)
     - :doc:`02_first_placement`
   * - 03
     - GDS, 5 engines
     - +13.8
     - 0
     - -7.6
     - 0
     - 872
     - 21,006
     - :doc:`03_first_route`
   * - 04
     - GDS, 5 engines, closure
     - +25.8
     - 0
     - +6.9
     - 0
     - 0
     - 21,147
     - :doc:`04_closure`
   * - 05
     - GDS, 5 engines, power grid
     - +14.7
     - 0
     - +10.0
     - 0
     - 0
     - 21,170
     - :doc:`05_ir`
   * - 06
     - whole sign-off, SIGNOFF PASS
     - +24.8
     - 0
     - +9.6
     - 0
     - 0
     - 16,157
     - :doc:`06_signoff`
   * - 07
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +32.9
     - 0
     - +9.3
     - 0
     - 0
     - 15,770
     - :doc:`07_clean_signoff`
   * - 08
     - release 1.0, ``--release``, SIGNOFF PASS
     - +32.9
     - 0
     - +9.3
     - 0
     - 0
     - 15,770
     - :doc:`08_release_1_0`
   * - 09
     - ``make signoff`` with ``--record``, release 1.1 layout, SIGNOFF PASS
     - +45.0
     - 0
     - +6.7
     - 0
     - 0
     - 15,940
     - :doc:`09_release_1_1`
   * - 10
     - release 1.1, ``--release``, SIGNOFF PASS
     - +45.0
     - 0
     - +6.7
     - 0
     - 0
     - 15,940
     - :doc:`09_release_1_1`
   * - 11
     - release 1.2 configuration, ``--record``, SIGNOFF PASS
     - +45.0
     - 0
     - +6.7
     - 0
     - 0
     - 15,940
     - :doc:`11_release_1_2`
   * - 12
     - release 1.1 and 1.2, ``--release``, SIGNOFF PASS on both
     - +45.0
     - 0
     - +6.7
     - 0
     - 0
     - 15,940
     - :doc:`11_release_1_2`
   * - 13
     - power breakdown of releases 1.1 and 1.2 (own script)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`13_release_1_3`
   * - 13.1
     - release 1.3 try: gates by enable, Vt recovery, final stage
     - passed
     - 0
     - passed
     - 0
     - 0
     - n/a
     - :doc:`13_release_1_3`
   * - 13.2
     - release 1.3 try: power weight in synthesis
     - +24.4
     - 0
     - +8.8
     - 0
     - 0
     - n/a
     - :doc:`13_release_1_3`
   * - 13.3
     - release 1.3 try: gates off SLVT, gated flip-flops RVT
     - +18.5
     - 0
     - +8.3
     - 0
     - 0
     - n/a
     - :doc:`13_release_1_3`
   * - 13.4
     - release 1.3 try: clusters of 64 sinks and 100 um, stopped after the tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`13_release_1_3`
   * - 13.5
     - release 1.3 try: clusters of 48 sinks and 80 um
     - +24.0
     - 0
     - +8.6
     - 0
     - 0
     - n/a
     - :doc:`13_release_1_3`
   * - 13.6
     - release 1.3 try: write clocks put back on the read clock
     - +8.1 (flow)
     - 0
     - +10.2 (flow)
     - 0
     - 0
     - n/a
     - :doc:`13_release_1_3`
   * - 13.7
     - release 1.3 try: clusters of 48 sinks and 80 um with write clocks put back, Vt recovery to 20 ps
     - +18.8
     - 0
     - +4.3
     - 0
     - 0
     - 16,480
     - :doc:`13_release_1_3`
   * - 13.8
     - release 1.3 layout adopted: hold repaired to 8 ps before the Vt recovery
     - +18.8
     - 0
     - +10.4
     - 0
     - 0
     - 16,530
     - :doc:`13_release_1_3`
   * - 14
     - release 1.3 configuration on run 13.7, ``--record``, SIGNOFF FAIL (hold goal)
     - +18.8
     - 0
     - +4.3
     - 0
     - 0
     - 16,480
     - :doc:`13_release_1_3`
   * - 15
     - release 1.3 configuration on run 13.8, ``--record``, SIGNOFF PASS
     - +18.8
     - 0
     - +10.4
     - 0
     - 0
     - 16,530
     - :doc:`13_release_1_3`
   * - 16
     - releases 1.1, 1.2 and 1.3, ``--release``, SIGNOFF PASS on all three
     - +18.8
     - 0
     - +10.4
     - 0
     - 0
     - 16,530
     - :doc:`13_release_1_3`
   * - 17.0
     - release 1.3's layout at 666.7 ps (release 1.4's constraints), ``--only slack,clocks``
     - -25.7
     - -9,966
     - +10.4
     - n/a
     - n/a
     - n/a
     - :doc:`17_release_1_4`
   * - 17.0b
     - release 1.1's layout at 666.7 ps (release 1.4's constraints), ``--only slack,clocks``
     - +0.5
     - 0
     - +6.7
     - n/a
     - n/a
     - n/a
     - :doc:`17_release_1_4`
   * - 17.1
     - GDS, release 1.3's settings at 666.7 ps (flow timing)
     - +13.9
     - 0
     - +9.1
     - 0
     - 0
     - n/a
     - :doc:`17_release_1_4`
   * - 17.2
     - GDS, delay cells, port clocks, spares as sinks (flow timing)
     - +8.9
     - 0
     - +9.1
     - 0
     - 570
     - 15,985 (flow)
     - :doc:`17_release_1_4`
   * - 17.3
     - GDS, gates barred from the tree on, scan by arrival (flow timing)
     - +5.6
     - 0
     - +10.2
     - 0
     - 82
     - 16,038 (flow)
     - :doc:`17_release_1_4`
   * - 17.4
     - GDS, scan by shared tree, violations rerouted (flow timing)
     - +3.8
     - 0
     - +10.0
     - 0
     - 0
     - 16,000 (flow)
     - :doc:`17_release_1_4`
   * - 17.5
     - GDS, macro feeds and chains (flow timing)
     - +12.4
     - 0
     - +9.1
     - 0
     - 0
     - 15,875 (flow)
     - :doc:`17_release_1_4`
   * - 17.6
     - GDS, DC gates barred, Vt recovery on the fan-in (flow timing)
     - +16.9
     - 0
     - +10.5
     - 0
     - 0
     - 15,897 (flow)
     - :doc:`17_release_1_4`
   * - 17.7
     - release 1.4, GDS, ``--record``, SIGNOFF PASS
     - +17.0
     - 0
     - +9.7
     - 0
     - 0
     - 15,729
     - :doc:`17_release_1_4`
   * - 17.9
     - release 1.4's layout at 1.40625 GHz, ``--only slack,power``
     - +61.4
     - 0
     - +9.7
     - n/a
     - n/a
     - n/a
     - :doc:`17_release_1_4`
   * - 17.8
     - releases 1.1 to 1.4 from a fresh clone, ``--release``, SIGNOFF PASS on 1.1, 1.3 and 1.4, release 1.2's run ended for memory and passed when repeated alone
     - +17.0
     - 0
     - +9.7
     - 0
     - 0
     - 15,729
     - :doc:`17_release_1_4`
   * - 17.10
     - releases 1.1 to 1.4 from a fresh clone of b1d5bab, ``make signoff`` with ``--release``, one sign-off run at a time: SIGNOFF PASS on all four, 67 passed, SIGNED OFF in 163 min
     - +17.0
     - 0
     - +9.7
     - 0
     - 0
     - 15,729
     - :doc:`17_release_1_4`
   * - 17.11
     - releases 1.3 and 1.4, each macro's read clock against its read registers (``make r14-macro-read-clocks``): all read-data hold cells behind macros clocked over 64.4 ps early
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`17_release_1_4`
   * - 18.0
     - two-engine derivative, ``--only lock,design,bench,coverage,mutants``: 12 of 16 bench runs, four judged by four-engine figures
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`18_derivative_e2`
   * - 18.1
     - derivative, first layout to GDS and whole sign-off run: FAIL (one slew, power and IR on the stopped workload)
     - +29.1
     - 0
     - +7.0
     - 0
     - 0 (54 of 266 windows)
     - 9,063
     - :doc:`18_derivative_e2`
   * - 18.2
     - derivative, macro feeds by arrival, Vt held at each corner, ECO slew and clock-slew repair; whole sign-off run: OPEN (only pending items)
     - +21.3
     - 0
     - +9.2
     - 0
     - 0 (54 of 266 windows)
     - 9,003
     - :doc:`18_derivative_e2`
   * - 18.3
     - derivative, own checks on run 18.2's layout (``make e2-checks``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`18_derivative_e2`
   * - 18.4
     - releases 1.1 to 1.4 rebuilt from a fresh clone of 7ed5605: the released DEFs bit for bit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`18_derivative_e2`
   * - 18.5
     - CI on a clean clone of ff50602 with an empty HOME, the derivative's steps included: 62 passed, 0 failed in 22.9 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`18_derivative_e2`
   * - 18.6
     - ``make signoff`` from a fresh clone of 6c781b7, five configurations: releases 1.1 to 1.4 SIGNOFF PASS under ``--release``, the derivative SIGNOFF OPEN, 81 own steps passed, NOT SIGNED OFF in 209 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`18_derivative_e2`
   * - 19.0
     - bench that reads the engine count: all twelve runs pass at two engines, the same logs at four and five engines
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`19_release_2_0`
   * - 19.1
     - bench after its review against the specification: request-order case, tighter total, seven planted faults; bench and coverage pass at two engines, mutants 25 of 30 (open)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`19_release_2_0`
   * - 19.2
     - derivative with macro feeds by distance on run 18.2's placement, sign-off ``--only slack``: the setup that feeds by arrival cost
     - +29.1 (by arrival +21.3)
     - 0
     - +7.0
     - 0
     - n/a
     - n/a
     - :doc:`19_release_2_0`
   * - 19.3
     - ingress hold at FF and SS on run 18.2's layout: 1,994 hold cells on the ingress inputs, a need of 26 ps on average
     - n/a
     - n/a
     - +39.4 (ingress, FF)
     - n/a
     - n/a
     - n/a
     - :doc:`19_release_2_0`
   * - 19.4
     - derivative's hand-off views and their checks with bad cases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`19_release_2_0`
   * - 19.5
     - derivative, whole sign-off run with the final bench's first version and the workload for power: everything passes but mutants (25 of 30) and the stale pending rows
     - +21.3
     - 0
     - +9.2
     - 0
     - 0
     - 9,003
     - :doc:`19_release_2_0`
   * - 19.6
     - derivative, record run with the final bench (``--record``): SIGNOFF OPEN, 28 passed, only mutants open (25 of 30)
     - +21.3
     - 0
     - +9.2
     - 0
     - 0
     - 9,003
     - :doc:`19_release_2_0`
   * - 19.7
     - ``make signoff`` from a fresh clone of abe6bf9: releases 1.1, 1.2 and 1.4 SIGNOFF PASS under ``--release``, release 1.3 too, the derivative SIGNOFF ERROR (``--record`` refused in a release run), 95 own steps passed, NOT SIGNED OFF in 212 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`19_release_2_0`
   * - 19.8
     - derivative from a fresh clone of df74145, ``make e2-gds e2-views`` bit for bit and ``--release``: SIGNOFF FAIL on the pending mutant item alone, 29 passed
     - +21.3
     - 0
     - +9.2
     - 0
     - 0
     - 9,003
     - :doc:`19_release_2_0`
   * - 19.9
     - CI on clean clones with an empty HOME: df74145 70 passed, 1 failed (step count) in 35 minutes; e92ce67 64 passed, 0 failed in 30.2 minutes, both beside sign-off runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`19_release_2_0`
   * - 20.0
     - release 1.5's sources: the scheduler's marks mended, the request-order scene in ``acm_apb``, all twelve runs at five and two engines, the scene failing on release 1.2's RTL and on each half of the mend
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`20_release_1_5`
   * - 20.1
     - first layouts of the mended sources; release 2.1 ``--record``: SIGNOFF OPEN (only mutants, 25 of 30); the grade's record run failed structure and crossings on a spare clock buffer with an open input, and was stopped
     - +32.0
     - 0
     - +9.6
     - 0
     - 0 (54 of 266 windows)
     - 9,060
     - :doc:`20_release_1_5`
   * - 20.2
     - release 1.5 after the tree stage's fix, GDS, ``--record``, SIGNOFF PASS
     - +17.4
     - 0
     - +9.7
     - 0
     - 0 (75 of 374 windows)
     - 15,912
     - :doc:`20_release_1_5`
   * - 20.3
     - release 2.1's bench checks with the final bench (``--only``), same figures and mutants; its DEF rebuilt bit for bit with the fixed tree stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`20_release_1_5`
   * - 20.4
     - own checks on both new layouts (``make e2-checks``, the grade's checks but the three that need other releases), our power breakdown, release 1.5 at 1.40625 GHz (``make r14-base-clock``)
     - +61.8 (1.40625 GHz)
     - 0
     - +9.7
     - n/a
     - n/a
     - n/a
     - :doc:`20_release_1_5`
   * - 20.5
     - CI on a clean clone of 32f5b41 with an empty HOME: 67 passed, 0 failed in 57.6 minutes beside the release runs; the DEFs of releases 1.1, 1.2, 1.5 and 2.1 bit for bit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`20_release_1_5`
   * - 20.6
     - releases 1.5 and 2.1 from a fresh clone of 32f5b41, both DEFs bit for bit; ``--release``: release 2.1 SIGNOFF FAIL on the pending mutant item alone (29 passed), release 1.5's run stopped in its timing audit
     - +17.4
     - 0
     - +9.7
     - 0
     - 0
     - 15,912
     - :doc:`20_release_1_5`
   * - 20.7
     - CI on the landing of 6900cce: 66 passed, 1 failed; ``eco-equivalence-differs`` gave no answer after 1,013 s with every input free
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`20_release_1_5`
   * - 20.8
     - that case held to APB accesses of ``ID`` (proven different at ``prdata[0]`` in 139 s); CI on a clean clone of 81a70da: 67 passed, 0 failed in 47.9 minutes, four DEFs bit for bit; ``make r14-leakage`` (65.1% of release 1.2's) and ``make r14-spare-clocks-free-bad`` pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`20_release_1_5`
   * - 20.9
     - release 1.5's ``--release`` run in run 20.6's clone of 32f5b41 (DEF ``f033840a...``): SIGNOFF PASS, 29 passed, record 27 of 27, in 93 minutes
     - +17.4
     - 0
     - +9.7
     - 0
     - 0
     - 15,912
     - :doc:`20_release_1_5`
   * - 20.10
     - CI waits for its function lane at the end; on a clean clone of e0b3e3d: 67 passed, 0 failed in 35.2 minutes (47.9 before), four DEFs bit for bit
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`20_release_1_5`
