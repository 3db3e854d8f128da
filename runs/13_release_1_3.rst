Runs 13 to 16: release 1.3
==========================

Release 1.3 is a new layout of release 1.2's function, from synthesis to GDS, that draws less power. The RTL is release
1.2's patched copy, and outline, pins, bands, feed points and grid are release 1.1's, so the abstract is the same file.
Run 13 measured where release 1.2's power goes, runs 13.1 to 13.8 tried the changes, runs 14 and 15 recorded the
sign-off figures and run 16 signed the three releases off from a fresh clone. The plan's Power section
gives the rules and the derivations (*Nardoo-MCB plan*, Power).

Run 13: breakdown of release 1.2
--------------------------------

``make power-breakdown`` on release 1.2's signed-off layout (``build/eco1/layout``): the bench's workload and
idle_fill runs on the layout's own netlist (seed 1, 43,066 and 23,178 cycles), every one of 101,157 driven nets
annotated on its driver, the macros at the specification's figure. The workload total, 86.13 mW, lies 2.2% above the
sign-off command's 84.29 mW. Nearly all of the difference is switching power (+1.7 mW), which we could not trace
further. Release 1.1 reads the same within 0.001 mW.

::

    By group (mW), the macros at the specification's figure with their pins' power
                                                 internal  switching    leakage      total
      clock                                        3.5995     9.0210     0.0044    12.6248
      sequential                                  29.7323     3.0174     0.0620    32.8117
      combinational                                5.9488    14.0890     0.1206    20.1584
      macros                                      20.0000     0.5306     0.0000    20.5306
    Leakage by Vt (mW)
                         TT         SS
      LVT            0.1205     1.1636
      SLVT           0.0666     0.4030
    Flip-flops on a free-running clock that load a new value in fewer than one cycle in ten: 4129,
    21.6% of sequential power

By unit, the buffer (25.7 mW with its 16 macros), the ingress (6.8 mW) and each engine (5.0 to 5.3 mW) lead. The
largest register groups are the ingress write data (1,024 bits, 3.0 mW), the bank data (1.6 mW), the descriptor
queue's entry bytes (1.5 mW), the output ports (1.5 mW) and each engine's slot bytes (1.4 mW). The rarely loaded
flip-flops sit in the descriptor queue (1,713), the register block (940), the allocator (523), the ACM table (325) and
the scheduler (247). The idle figure comes from idle_fill, since the bench has no run without traffic: 39.27 mW.

Runs 13.1 to 13.8: changes
--------------------------

Each layout went through the final stage. Power and setup are the sign-off command's (``--only power,slack``), and the
flow's own slack, the clock slew and the leakage are ours.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Power (mW)
     - Setup SS (ps)
     - Hold FF (ps)
     - Tree pins over 60 ps at SS
     - Leakage SS (own)
     - Clock buffers, gates
   * - 13.1
     - Gates for registers with an enable (877), Vt recovery of the logic at 25 ps
     - 78.65
     - passed
     - passed
     - 20 (91.3 ps)
     - not measured
     - 1,164, 910
   * - 13.2
     - Power weight 1 in synthesis: the slot bytes gated lane by lane (1,297 gates)
     - 75.57
     - +24.4
     - +8.8
     - 13 (98.1 ps)
     - not measured
     - 1,696, 1,330
   * - 13.3
     - Gates kept off SLVT, flip-flops behind synthesis' gates to RVT, swaps held to the worst slack
     - 76.60
     - +18.5
     - +8.3
     - 12 (73.6 ps)
     - 0.815 (52.0%)
     - 1,736, 1,330
   * - 13.4
     - Sink clusters of 64 sinks and 100 um
     - stopped after the tree
     -
     -
     - 16 at the tree stage (87.2 ps)
     -
     - 1,469 built
   * - 13.5
     - Clusters of 48 sinks and 80 um, write clocks fed from higher up within 30 um (6 threads)
     - 75.44
     - +24.0
     - +8.6
     - 11 (71.0 ps)
     - not measured
     - 1,558, 1,330
   * - 13.6
     - The builder's own clusters, write clocks still over the target put back on the read clock
     - not measured
     - flow +8.1
     - flow +10.2
     - 0 (58.0 ps)
     - 0.830 (53.0%)
     - 1,714, 1,330
   * - 13.7
     - 13.5 and 13.6 together, Vt recovery to 20 ps
     - 75.37
     - +18.8
     - +4.3
     - 0 (59.1 ps)
     - 0.765 (48.8%)
     - 1,542, 1,330
   * - 13.8
     - 13.7 with hold repaired to 8 ps in the flow's timing before the Vt recovery
     - 75.41
     - +18.8
     - +10.4
     - 0 (59.1 ps)
     - 0.766 (48.9%)
     - 1,542, 1,330

Run 13.1 gated 5,037 flip-flops behind 877 gates and saved 6.8 mW of sequential power, but the clock buffers gained
1.7 mW and the gates drew 1.1 mW. The sign-off command's per-cell power showed each engine's slot bytes at 1.35 uW a
bit: synthesis had found no enable there, because the RTL writes a slot byte lane by lane through a choice between
the new byte and the old one. A weight on power (run 13.2) gave each lane a gate of its own and cut the slot bytes from
1.4 to 0.25 mW an engine, which met the power target. Its tree builder had sized 595 gates up to SLVT, which leak
about 0.15 mW at SS, and its Vt recovery had left 4,782 SLVT cells. Run 13.3 kept the gates off SLVT and let the
flip-flops behind synthesis' gates take RVT. Leakage at SS fell to 52.0% of release 1.2's, but the clock buffers drew
1.7 mW more than in run 13.2 and the power rose to 76.60 mW.

Every layout from run 13.1 to 13.3 broke the 60 ps clock-slew limit on the tree, mostly at the inputs of the macros'
write-clock buffers. With 1,300 gates near the banks few leaves qualify as a macro's feed, and a write clock fed two
levels higher had wires up to 50 um long on each side of its first buffer, where release 1.1 had at most 28 um:

::

    func slow: worst clock tree pin 73.6 ps at clkbuf_macro_5_write_trunk/A, 12 pins over 60 ps

Larger sink clusters take fewer leaf buffers. At the tree stage, clusters of 48 sinks and 80 um cut the clock group
from 22.7 to 21.5 mW at SS (default activity), and 64 sinks and 120 um to 15.8 mW, but with 15 pins over the slew
target and 6 ps of setup left. At 64 sinks and 100 um (run 13.4) few leaves were left near the banks, six macros shared
one feed, and their first buffers' inputs reached 76 to 87 ps, so that run was stopped. Run 13.5 (48 sinks and 80
um) met the power target (75.44 mW) with 24 ps of setup, but six write clocks were still over the limit after routing.
Run 13.6 put every write clock whose first buffer was still over the target after sizing back on its read clock's
buffer (five of them), and its tree had no pin over 60 ps. Run 13.7 takes both and lets the Vt recovery go down to
20 ps of setup in the flow's timing, which sign-off reads about 10 ps better.

Run 13.7 met the power target (75.37 mW, 10.6% under release 1.2) and the leakage target (48.8%), with no tree
pin over 60 ps, and was recorded as run 14. Its hold at FF, 4.3 ps on a scan link, missed the target of 5 ps: the flow
had read 6.1 ps, and its ECO stage repairs hold only below 5 ps. Run 13.8 repairs to 8 ps instead. The stage added
hold buffers on 1,393 nets' worth of wiring in one round (flow hold at FF 10.5 ps), and the Vt recovery ran after it.

::

    hold/func/FF 0.004326 ns (at least 0), g_engine[2].u_engine.granted_slot[0][1]$_DFF_P_/QN to
      u_ingress.wr_row[42]$_DFF_P_/SI
    FAIL  goals        6 of 7 items passed
            fail hold_slack_ns: 0.004326 (at least 0.005)

Run 13.8 met every target in the flow's timing (setup at SS +11.2 ps, hold at FF +10.5 ps, no tree pin over 60 ps)
and in our own figures (77.08 mW at TT, leakage at SS 0.766 mW, 48.9% of release 1.2's). Every own check of the
release passed on it (``make r13-checks`` and ``make r13-leakage``): floorplan and spares, 16 scan chains, the
four-state run on the RTL and on the netlist, equivalence to the patched RTL with the gates, stack, Vt mix (SLVT
1.4%), route gate, views with the hand-off SDC check (largest port difference 0.49 ps) and the timing model
comparison, the abstract's router check (1,809 pins, 0 unreachable) and the LEF, byte for byte release 1.1's.

::

    PASS leakage at SS (workload activity, standard cells): 0.7659 mW against 1.5666 mW, 48.9% (at most 50%)
    release 1.3's LEF is byte for byte release 1.1's

Against release 1.2 (run 11, and our own breakdown of both in runs 13 and 13.8):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Workload power at TT, sign-off (mW)
     - 84.29
     - 75.41
   * - Workload power at TT, own: clock / sequential / combinational / macros (mW)
     - 12.62 / 32.81 / 20.16 / 20.53
     - 17.95 / 20.21 / 18.42 / 20.50
   * - Idle power at TT, own (mW)
     - 39.27
     - 34.80
   * - Leakage at TT / SS, standard cells, own (mW)
     - 0.187 / 1.567
     - 0.084 / 0.766
   * - Setup WNS at SS / TT / FF (ps)
     - +45.0 / +148.8 / +182.0
     - +18.8 / +106.2 / +152.8
   * - Hold at SS / TT / FF (ps)
     - +19.9 / +15.7 / +6.7
     - +27.1 / +15.8 / +10.4
   * - TNS
     - 0
     - 0
   * - IR drop VDD / VSS
     - 1.44% / 2.13%
     - 1.44% / 2.01%
   * - DRC / LVS
     - 0 / clean
     - 0 (75 of 374 windows) / clean
   * - Cells placed (spares included)
     - 100,500
     - 99,840
   * - Cells by Vt: LVT / SLVT / RVT (standard cells, no fill)
     - 95,463 / 5,037 / 0
     - 26,829 / 1,382 / 71,629
   * - Clock buffers / clock gates
     - 680 / 33
     - 1,542 / 1,330
   * - Hold buffers (um2)
     - 3,851 (335.1)
     - 7,760 (623.6), counted on run 15's layout in run 17.1; 7,112 (574.2) had been read from run 13.7's layout
   * - Cell area (um2) / utilization
     - 15,940 / 60.8%
     - 16,530 / 62.5%
   * - Flip-flops behind a clock gate / loading in under 1 cycle in 10 on a free-running clock
     - 15,691 / 4,129
     - 18,670 / 1,254

Runs 14 and 15: sign-off record
-------------------------------

Run 14 was ``signoff run signoff/nardoo_mcb_r13.toml -j 6 --record`` on run 13.7's layout. Every check passed but
the goals: hold at FF was 4.3 ps, under the release's 5 ps, on a scan link that the flow had read at 6.1 ps. Power was
75.37 mW and setup at SS +18.8 ps. The ECO stage then took its hold margin from the release's settings (8 ps, run
13.8).

::

    FAIL  goals        6 of 7 items passed, 0 s
            fail hold_slack_ns: 0.004326 (at least 0.005)
    SIGNOFF FAIL nardoo_mcb_r13 (not signed off): 27 passed; failed: goals

Run 15 recorded run 13.8's layout the same way:

::

    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nardoo_mcb_r13: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power was 75.41 mW (10.5% under release 1.2), setup at SS +18.8 ps and hold at FF +10.4 ps, on a scan link as before.
The hold buffers of the ECO stage added 0.04 mW against run 14. The port registers lay within 15.0 ps of the mean
clock arrival (limit 35.6 ps), the clock-pin slew at TT was 38.9 ps at most, and the static drop was 1.44% on VDD and
2.01% on VSS. The DRC sample found no marker outside the 14 rule classes that stock blocks also break (55,804
markers, not judged), and LVS passed.

Run 16: release
---------------

Run 16 was ``make signoff SIGNOFF_ARGS='-j 6 --release' THREADS=8 LAYOUT_THREADS=8`` in a fresh clone of 017b49e
beside the locked limits, with an empty ``build/``, 141 minutes. To fit the session, ``make r13-gds r13-views``,
``make eco-sources eco1-synth eco-layout eco-gds eco1-views`` and ``make -j4 r13-leakage`` were run in the same clone,
with the same thread counts, while the sign-off command judged release 1.1, so that the script's own build steps for
releases 1.2 and 1.3 found their files made. All three configurations passed with the release bars, the record among
them, and every own check passed:

::

    sign-off command, nardoo_mcb: SIGNOFF PASS
    sign-off command, nardoo_mcb_eco1: SIGNOFF PASS
    sign-off command, nardoo_mcb_r13: SIGNOFF PASS
    own checks: 43 passed, 0 failed
    SIGNED OFF: all three configurations give SIGNOFF PASS and every own check passes

The three final DEFs were the same as in the working layouts: release 1.1 ``14aa1d56...`` (runs 09, 10 and 12),
release 1.2 ``3bfdbeed...`` (runs 11 and 12) and release 1.3 ``26a827c6...`` (run 15). Release 1.3's figures equal
run 15's (75.41 mW, setup +18.8 ps, hold +10.4 ps), its LEF is release 1.1's byte for byte, and the leakage check
read 48.9%.

Open and unchecked
------------------

* Synthesis' own cost model picks the gated sets, and 25 of them have 2 or 3 bits, below the plan's break-even at a low
  open share. The breakdown gives no open share for each gate yet (design review, P4).
* Spare flip-flops join the leaf of their nearest register, which may now be behind a gate of synthesis (P6).
* The bad case of the equivalence check, a gate's enable tied high, ends with no answer (exit 2) after about three
  minutes, not with a proof of difference. The equivalence check names the opened gate as its suspect.
* The Vt recovery held the worst slack to within 0.5 ps in run 13.3's first rounds, but it still fell from 11.7 to 8.0
  ps in the flow's timing over the later rounds. The swaps that caused it were not traced.
* Our power figures lie about 2% above the sign-off command's, and the leakage target is judged with ours.
