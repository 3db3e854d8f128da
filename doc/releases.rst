Nardoo-MCB releases
===================

Every release of Nardoo-MCB is the one flat block ``nardoo_mcb`` on ASAP7 with 17 SRAM macros, with five packing
engines or, in releases 2.0 and 2.1, two. Release 1.0 is the first release, release 1.1 added spare cells and a
routable abstract, release 1.2 is a metal-only change of release 1.1, release 1.3 a new layout of release 1.2's
function that draws less power, and release 1.4 the 1.5 GHz speed grade of release 1.3. Release 2.0 is a two-engine
derivative of release 1.2's function on an outline of its own. Releases 1.5 and 2.1 are new layouts of release 1.4
and of release 2.0 with the scheduler's request order mended, and they are the releases delivered now. Releases 1.2
to 1.5 keep release 1.1's outline and pins.

Releases 1.0 to 1.4 and 2.0 carry the scheduler's fault (*Nardoo-MCB interface*, APB). ``make signoff``
rebuilds releases 1.1 to 1.3, 1.5 and 2.1 from a clean checkout and judges each with its own configuration of the
sign-off command. Releases 1.0, 1.4 and 2.0 stay buildable from their own commits (release 1.4 and 2.0 from a383900,
with ``make r14-gds`` and ``make e2-gds``). The runs named here are listed in *Runs*, each with its record.

Releases 1.5 and 2.1 (request order mended)
--------------------------------------------

A request that failed a try on its credit or its entry kept its "tried" mark after the cause was gone, until an
assignment or a new round of lookups, and both need a free engine. While every engine was busy, the first engine to
free could therefore go to a younger request, and with an engine free a mark could outlast its cause for a round of
lookups. Release 1.5's sources are release 1.2's patched copy with ``r15/scheduler.patch`` (``make r15-sources``).
The scheduler now drops a mark set for credit once the carrier's credit covers the beats that its try found, and every
mark after a write to the ACM table, late enough that no lookup that read the entry before the write is still on its
way. ``ID`` reads ``0x4E4D_0200`` (design revision 2, metal revision 0), and nothing else at the ports or in the
registers changes. The bench's ``acm_apb`` run has a request-order scene that fails on release 1.2's RTL
(*Nardoo-MCB verification*, Release 1.5 testbench).

A metal-only change was not taken. The mend adds 332 cells at five engines (81,150 synthesized against 80,818) and 333
at two, among them 96 flip-flops for the beats of each carrier's failed try and their comparators, where the spare cells
are two flip-flops and a few gates in each group, spread over the die. A layout from synthesis on takes the change with
the flow that built releases 1.4 and 2.0, unchanged but for one fix. Release 1.5 is the 1.5 GHz grade's layout
(``r14/r14.mk``, ``build/r14``) and release 2.1 the derivative's (``e2/e2.mk``, ``build/e2``), both from these sources.
The fix is in the clock tree stage: a write clock taken back onto its read clock's first buffer left a spare clock
buffer on the net that it destroyed with an open input. It changes nothing in a layout without such a buffer, and
release 2.1's DEF is the same with or without it. No script or patch of an earlier change became unneeded: release 1.2's
metal change (``eco/eco1.patch``, ``eco/eco1.tcl``) still builds release 1.2, and release 1.5's sources start from its
patched copy.

Run 20.2 recorded release 1.5's figures and gave SIGNOFF PASS, and runs 20.1 and 20.3 recorded release 2.1's and gave
SIGNOFF OPEN on the mutant item alone. Run 20.6 rebuilt both from a fresh clone of 32f5b41 with their DEFs bit for bit
(``f033840a...`` and ``2f9d65b6...``) and judged them under ``--release``. Release 2.1's run gave SIGNOFF FAIL on the
pending mutant item alone, with 29 checks passing. Release 1.5's run there was stopped in its timing audit, and
its ``--release`` run again in the same clone gave SIGNOFF PASS with 29 checks passing (run 20.9).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.5 (run 20.2)
     - Release 2.1 (runs 20.1 and 20.3)
   * - Core clock, setup at SS, TT and FF
     - 1.5 GHz (666.7 ps) for release 1.5, 1.40625 GHz (711.1 ps) for release 2.1; slack >= 0
     - +17.4 / +94.5 / +131.7 ps (release 1.4: +17.0 / +87.2 / +125.7)
     - +32.0 / +137.4 / +177.9 ps (release 2.0: +21.3 / +128.4 / +175.6)
   * - Hold at SS, TT and FF
     - >= 0 with 8 ps uncertainty, release 1.5's goal +5 ps
     - +25.3 / +15.2 / +9.7 ps
     - +22.4 / +15.9 / +9.6 ps
   * - Workload power at TT (sign-off)
     - at most 84.29 mW at 1.5 GHz for release 1.5
     - 73.77 mW (release 1.4: 73.50)
     - 45.39 mW (release 2.0: 45.59)
   * - Static IR drop per rail
     - <= 3%
     - VDD 1.51% (10.6 mV), VSS 1.89% (13.3 mV)
     - VDD 1.15% (8.06 mV), VSS 1.13% (7.88 mV)
   * - Port-register skew, clock slew
     - within 5% of the period of the mean; 60 ps at TT
     - 22.5 ps (limit 33.3 ps); 39.7 ps
     - 17.6 ps (limit 35.6 ps); 38.9 ps
   * - DRC, LVS
     - clean, no class beyond a stock block's
     - 0 in 75 of 374 windows; LVS passes
     - 0 in 54 of 266 windows; LVS passes
   * - Coverage, mutants
     - lines and branches 90%; 26 of 30 and 14 of 20 mutants
     - 99.8% and 99.4%; 27 of 30 and 19 of 20
     - 99.8% and 99.4%; 25 of 30 (open) and 17 of 20
   * - Throughput, latency
     - at least 15.8 B/cycle per engine; at most 14 cycles
     - 15.915 B/cycle; 11 cycles
     - 15.998 B/cycle; 11 cycles
   * - Cells, area
     - about 85,000 and about 48,000 instances
     - 81,150 synthesized (80,818), 15,912.1 um2
     - 43,924 synthesized (43,591), 9,059.8 um2

Release 2.1 is not signed off, for the reason that release 2.0 was not: its mutant check catches 25 of the 30 mutants
drawn over all modules, where the bar is 26. The command draws the same 30 mutants as for release 2.0, and the same
five survive (``signoff/pending``, and under Release 2.0 below).


Release 2.0 (two-engine derivative)
-----------------------------------

Release 2.0 carries the scheduler's fault, and release 2.1 replaces it. Its layout is built at commit a383900, where
this section's commands and files stand as described. Release 2.0 is ``nardoo_mcb_e2``, release 1.2's function with two
packing engines (32 bytes a cycle) for a 200GbE product, on an outline of its own (*Nardoo-MCB plan*, Two-engine
derivative). Its sources are release 1.2's patched copy with the top's engine count set to two by ``e2/engines.patch``,
its configuration is ``signoff/nardoo_mcb_e2.toml`` and its limits ``signoff/nardoo_mcb_e2.limits.toml``, which carry
the frozen outline as a die-area goal (24,497 to 24,502 um2). The outline, bands and feed points are also frozen in
``e2/outline.txt``. The layout is run 18.2's (DEF ``2f1a92c1...``), and ``make e2-views`` writes its hand-off views.

**Release 2.0 is not signed off.** Every check of the sign-off command passes but one: the mutant check catches 25 of
the 30 mutants drawn over all modules, where its bar is 26. Four survivors act on logic that two engines never reach
(fragment tags 13 to 15, a fetch position 128 beats from the output), the fifth needs 65,536 invalid requests on one
carrier, and the command's proofs leave them undecided. The item stands in ``signoff/pending`` with its causes (run
19). The release is commit abe6bf9, the commit of its bench, configuration and scripts; later commits add documents
and run records. Run 19.7 was ``make signoff`` from a fresh clone of abe6bf9: releases 1.1 to 1.4 gave
SIGNOFF PASS under ``--release`` again with their DEFs bit for bit, all 95 own steps passed, and the script printed
NOT SIGNED OFF after 212 minutes. Run 19.8 repeated the derivative's part from a fresh clone of df74145 (DEF
``2f1a92c1...`` bit for bit) and gave SIGNOFF FAIL under ``--release`` on the mutant item alone, with 29 checks
passing.

Part 1 (run 18) laid the derivative out. Its open items then rested on a bench written for four and more engines.
The bench now reads the engine count and changes its stimulus only below four engines (*Nardoo-MCB verification*,
Two-engine derivative), so releases 1.1 to 1.4 run the same scenes as before, and seven planted faults show that the
changed scenes catch what they judge. The power and IR checks take the workload run again. Run 19 also traced two
findings of part 1. The feeds of the macro clocks by arrival put four macro chains on a tree net two buffers below the
port once the tree was balanced, which clocks the west half of the tree 4 to 11 ps later and cost 7.8 ps of setup at SS
(+29.1 ps with feeds by distance on the same placement, +21.3 ps by arrival). The 1,736 hold cells on ``s_axis_tdata``
follow from the 0 ps minimum input delay, with the port registers clocked 36 ps after the input delay's reference at
FF. A guaranteed minimum input delay of 40 ps at the top would make them all unnecessary (*Nardoo-MCB integration
notes*, Two-engine derivative).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 2.0 (run 19)
   * - Core clock, setup at SS, TT and FF
     - 1.40625 GHz (711.1 ps), slack >= 0
     - +21.3 / +128.4 / +175.6 ps (function), +5,810 ps in shift at SS
   * - Hold at SS, TT and FF
     - >= 0 with 8 ps uncertainty
     - +26.0 / +15.2 / +9.2 ps
   * - Workload power at TT (sign-off)
     - none for the derivative
     - 45.59 mW (our breakdown 46.49 mW, idle 31.02 mW, leakage at SS 0.405 mW)
   * - Static IR drop per rail
     - at most 3%
     - VDD 1.15% (8.08 mV), VSS 1.37% (9.56 mV)
   * - Port-register skew, clock slew
     - within 5% of the period of the mean; 60 ps at TT
     - 23.2 ps (limit 35.6 ps); 40.5 ps
   * - DRC, LVS
     - clean, no class beyond a stock block's
     - 0 in 54 of 266 windows; LVS passes
   * - Throughput, latency
     - at least 15.8 B/cycle per engine; at most 14 cycles
     - 15.998 B/cycle; 11 cycles
   * - Coverage, mutants
     - lines and branches 90%; 26 of 30 and 14 of 20 mutants
     - 99.8% and 99.4%; 25 of 30 (open) and 17 of 20
   * - Cells, area, die
     - about 48,000 instances (ceiling 96,000); frozen outline
     - 43,591 synthesized, 54,216 placed, 9,002.9 um2 (60.4%); 180.036 x 136.080 um

Release 1.4
-----------

Release 1.4 carries the scheduler's fault, and release 1.5 replaces it. Its layout is built at commit a383900, where
this section's commands stand as described. Release 1.4 is the 1.5 GHz speed grade of release 1.3, for modems that
sample at 3.0 GS/s (*Nardoo-MCB plan*, Speed grade). The core clock runs at 666.7 ps, the function is release 1.2's (the
patched RTL, ``ID`` 0x4E4D_0101), and the outline, pins, bands, feed points, grid and abstract are release 1.1's, so a
top changes only the timing and power views that it reads. Its LEF is release 1.1's byte for byte. The configuration is
``signoff/nardoo_mcb_1g5.toml``, and its limits, ``signoff/nardoo_mcb_1g5.limits.toml``, are the base limits with the
grade's clock and the macros' power scaled with it.

The release is commit b1d5bab, whose design, flow and check files are those of 8cb5643. Run 17.7 recorded its figures
in ``runs/signoff.csv``. Run 17.10, the release run, was ``make signoff`` from a fresh clone of b1d5bab with an empty
``build/``. It built all four releases, releases 1.1, 1.2 and 1.3 bit for bit (DEF sha256 ``14aa1d56...``,
``3bfdbeed...`` and ``26a827c6...``) and release 1.4 as in the record run (``4c81770c...``). All four configurations
gave SIGNOFF PASS under ``--release`` with 29, 30, 29 and 29 checks, the lock and the record among them, all 67 own
steps passed, and the script printed SIGNED OFF after 163 minutes, one sign-off run at a time.

Run 17.9 timed and powered the same layout at 1.40625 GHz with the base limits (``make r14-base-clock``): setup
+61.4 ps at SS, hold +9.7 ps and 69.31 mW, so the part serves both clocks. Run 18.6 was ``make signoff`` from a fresh
clone of 6c781b7 with the two-engine derivative as a fifth configuration. Releases 1.1 to 1.4 gave SIGNOFF PASS under
``--release`` again and the derivative SIGNOFF OPEN, all 81 own steps passed, and the script printed NOT SIGNED OFF
after 209 minutes.

The table gives the specification's targets and the release's goals against the record run's figures and release
1.3's (run 15). Estimates and limits of these figures are given under Known limits, here and at the end.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification and release goal
     - Release 1.4 (run 17.7)
     - Release 1.3 (run 15)
   * - Core clock, setup at SS (0.63 V, 100 C)
     - 1.5 GHz (666.7 ps), slack >= 0
     - WNS +17.0 ps (func); TT +87.2, FF +125.7
     - 1.40625 GHz: +18.8 ps (-25.7 ps at 666.7 ps, run 17.0)
   * - Hold at SS, TT and FF
     - >= 0 with 8 ps uncertainty, release goal +5 ps
     - +24.0 (SS), +15.4 (TT), +9.7 ps (FF), both modes
     - +27.1 / +15.8 / +10.4 ps
   * - Workload power at TT (the sign-off command's)
     - at most 84.29 mW at 1.5 GHz (release 1.2's at 1.40625 GHz)
     - 73.50 mW at 1.5 GHz
     - 75.41 mW at 1.40625 GHz
   * - Leakage of the standard cells at SS (our breakdown)
     - at most release 1.2's 1.567 mW
     - 0.879 mW, 56.1% (run 17.6)
     - 0.766 mW
   * - Hold buffers (our count on the final layout)
     - at most release 1.2's 3,851
     - 3,370 (246.3 um2, run 17.6)
     - 7,760 (623.6 um2)
   * - Scan shift at 100 MHz
     - setup and hold met
     - setup +5,790 ps (SS), hold as above
     - +5,768 ps
   * - Port budgets
     - specification's, in ns; port registers within 5% of the period of the mean
     - met; port registers within 19.1 ps of the mean clock arrival (limit 33.3 ps)
     - within 15.0 ps (limit 35.6 ps)
   * - Static IR drop
     - <= 3% per rail
     - VDD 1.49% (10.4 mV), VSS 1.90% (13.3 mV) at 73.5 mW
     - 1.44% / 2.01%
   * - Vt mix
     - SLVT <= 25% of cells
     - 3.7% SLVT (own check)
     - 1.4%
   * - Clock-pin slew
     - <= 60 ps at TT (sign-off), every tree pin under 60 ps at SS (own)
     - 38.7 ps at TT; every tree pin under 60 ps at SS (route gate)
     - 38.9 ps at TT; 59.1 ps at SS
   * - DRC, LVS
     - clean (ASAP7: no class beyond a stock block's)
     - 0 DRC violations (75 of 374 windows); LVS passes
     - 0 (75 of 374 windows); LVS passes
   * - Outline, pins, abstract
     - release 1.1's
     - same die, same pins; LEF byte for byte release 1.1's
     - same
   * - Layers and stack
     - M1 to M7; nothing on M8, M9, V7, V8; bands empty
     - stack checks pass
     - pass
   * - Scan, equivalence
     - 16 chains; the netlist equal to the patched RTL
     - 16 chains shift end to end; the equivalence check proves both netlists equal, and its bad case proven different
     - same
   * - Throughput, latency
     - >= 15.8 B/cycle per engine; <= 14 cycles
     - 15.915 B/cycle; 11 cycles
     - 15.915 B/cycle; 11 cycles

Changes
~~~~~~~

- **Where the time came from.** Timed at 666.7 ps, release 1.1's layout meets the grade by 0.5 ps and release 1.3's
  misses by 25.7 ps, with 27% of the cells on its failing paths RVT (runs 17.0 and 17.0b). Release 1.4 is synthesized
  and repaired at the grade's period, and the Vt recovery keeps its 20 ps margin against the shorter period.
- **Vt recovery.** A swap in the fan-in of a late path slows the path through the slowest input transition, and the
  rounds of release 1.3 did not take such swaps back (run 13.3 fell from 11.7 to 8.0 ps so). Release 1.4's rounds take
  them back, and the stage ends with the worst slack no lower than it started (``make r14-vt-recovery``).
- **Hold buffers.** 3,370 against release 1.3's 7,760. The hold repair uses the kit's delay cells, scan links are
  ordered by the part of the clock tree that their ends share, and the carrier port registers' clock is moved to the
  mean.
- **Clock power.** The tree stage bars the DC clock gates, whose clock pins load the tree above the gates with 5.75 fF
  against 2.13 fF. Our clock group at 1.5 GHz is 13.44 mW against release 1.3's 17.95 mW at 1.40625 GHz.
- **Spare flip-flops.** Every spare flip-flop runs on a free-running clock net through a small buffer of its own, so a
  metal fix that takes one gets the running clock (design review, P6; ``make r14-spare-clocks``).
- **Checks.** The equivalence check proves the synthesized and routed netlists equal to the patched RTL, and a new bad
  case ends in a proven difference with the waves of an input sequence (``make r14-equiv-differs``). Scan shift,
  four-state runs on the RTL and the layout's netlist, floorplan and spares, stack, Vt, route gate with the clock slew
  at SS, leakage and hold-buffer count pass on the grade's layout.

``make r14-gds`` builds the release into ``build/r14``, ``make r14-views`` writes its views, ``make r14-checks`` runs
its own checks and ``make r14-base-clock`` times the same layout at 1.40625 GHz. ``doc/r14_layout.png`` is its routed
layout (run 17.6, ``make r14-picture``).

The commits between 8cb5643 and b1d5bab add run records, documents, release 1.4 at the base clock (run 17.9) and the
sign-off script's return to one sign-off run at a time. Those after b1d5bab, up to the derivative, add run records,
documents and the macro read-clock report (``make r14-macro-read-clocks``, run 17.11), and change no design, flow stage
or check. The derivative's commits add code to the tree and ECO stages behind settings that the releases leave empty,
and runs 18.4 and 18.6 rebuilt the released DEFs bit for bit.

Known limits
~~~~~~~~~~~~

- The hold buffers are counted by name, as the cells that the hold repair adds. The repair also slows existing buffers
  by taking a delay cell for them, about 350 at the tree stage of run 17.3, which the count leaves out.
- Hold between a bank's macro and its read registers rose from 142 to 405 buffers, and no measure was aimed at it. Run
  17.11 traced all 405 to the three macros whose read clock arrives 67 to 74 ps before their registers at FF. These
  are fed three buffers below the clock port because their nearest leaves hang there, since the macro feed is chosen
  by distance and not by arrival. Choosing it by arrival is a measure for a later layout and was not tried on release
  1.4 (the derivative takes it in run 18.2).
- The Vt recovery ends no lower than it started on the worst setup slack of both corners together, not of each
  corner. The fast corner's worst setup may fall (run 17.6: 134.2 to 132.4 ps), which no target reads.
- Our timing of a layout against the grade's constraints (``make grade-paths``) agrees with the sign-off command's
  within 0.1 ps on release 1.3's worst path with the command's own extraction. Single endpoints differ by up to
  8.7 ps, one AO332 cell is timed 3.7 ps slower by ours, and the layout's own SPEF reads 7 to 11 ps worse (run 17.0).
- Synthesis' gates of 2 or 3 bits (P4) are still in release 1.4. The equivalence case with a gate opened for good
  still ends with no answer and shows only that the proof fails, while the select register case shows a proven
  difference.
- ``make signoff`` runs one sign-off run at a time, 163 minutes in run 17.10, within the three-hour aim by about 16
  minutes. Two runs side by side took run 17.8 through in 90 minutes but ran out of the machine's 48 GB and ended
  release 1.2's run. One run at a time peaked at 27.2 GB of used memory. ``SIGNOFF_SLOTS=2`` keeps the faster form
  for a machine with more memory.

Release 1.3
-----------

Release 1.3 is commit 017b49e, a new layout of release 1.2's function from synthesis to GDS that draws less power
(*Nardoo-MCB plan*, Power). The RTL is release 1.2's patched copy (``ID`` still reads ``0x4E4D_0101``), and the
outline, every pin, the reserved bands, the feed points and the power grid are release 1.1's. Its LEF abstract is
therefore release 1.1's byte for byte, and a top changes only the timing and power views that it reads. The
configuration is ``signoff/nardoo_mcb_r13.toml``.

Run 15 recorded the figures, which the table under Release 1.4 gives beside release 1.4's. Run 16 was ``make signoff``
from a fresh clone of 017b49e with an empty ``build/``. Releases 1.1, 1.2 and 1.3 each ended in SIGNOFF PASS under
``--release`` (29, 30 and 29 checks passed), all 43 own checks passed, and the script printed SIGNED OFF.

Changes
~~~~~~~

- **Clock gating.** Synthesis adds 1,297 clock gates for the registers that hold their value, with a weight on power
  so that each byte lane of the engines' slot buffers gets one. Each gate's test enable is ``scan_en``, tied by the
  layout's scan stage. The equivalence check proves the netlist with its gates equal to the patched RTL (``make
  r13-equiv``), and the scan shift and the four-state reset run cover the gated flip-flops.
- **Clock tree.** Sink clusters of up to 48 sinks and 80 um, and a register file's write clock fed from higher up only
  where its buffers stay within the 60 ps slew limit.
- **Vt.** After routing, logic cells with setup slack to spare take RVT masters and SLVT cells LVT ones (71,000
  swaps). Flip-flops on running clocks and the clock gates keep LVT. SLVT is 1.4% of the cells.
- **Power.** 75.41 mW at TT in the workload run (sign-off, run 15) against release 1.2's 84.29 mW, and leakage at SS
  48.9% of release 1.2's (our own breakdown, run 13.8). Idle power (the bench's idle_fill run) falls from 39.27 to
  34.80 mW.

``make r13-gds`` builds the release into ``build/r13``, ``make r13-views`` writes its views into ``build/r13/views``,
``make r13-checks`` runs the own checks on its layout and ``make r13-leakage`` compares its leakage with release 1.2's.
``make power-breakdown`` gives the power of any release's layout by group, unit and Vt. ``doc/r13_layout.png`` shows
its routed layout. RTL changes that would recover about 0.8 mW more are proposed for a later release (*Nardoo-MCB
plan*, What only the RTL can recover). The commits after 017b49e add run 16's record and the README's account of it,
and change no design, flow or check file.

Known limits
~~~~~~~~~~~~

- The power and leakage figures come from the workload run on the netlist without cell delays, so glitch power is
  left out. Our own breakdown reads about 2% above the sign-off command's (77.08 mW against its 75.41 mW for the same
  layout), and the leakage target is judged with ours. The bench has no run without traffic, so the idle figure is
  its idle_fill run.
- The 7,760 hold buffers (623.6 um2, against release 1.1's 3,851) were counted again on the released layout of run 15
  in run 17.1. The count was first given as 7,112 (574 um2) from run 13.7's layout. The scan links that cross clock
  leaf nets grew with the gates (scan inputs 2,131 buffers against 492), the write clocks that went back onto the read
  clock's buffer lost two levels at eight register files (macro inputs 921 against 548), and the ECO stage repairs
  hold to 8 ps. Release 1.4 cuts these causes (3,370).
- 182 of the 212 spare flip-flops of the released layout run behind a clock gate, because they join the leaf of the
  nearest register (design review, P6). Synthesis' own cost model picks the gated sets, and 25 of them have 2 or 3
  bits, under the plan's break-even (P4).
- The equivalence check's bad case, a gate opened for good, ends with no answer (exit 2), not with a proof of
  difference. The second bad case, the APB completer's select register cut off from reset (``make
  r13-equiv-differs``), ends with a proven difference at ``pready`` and the waves of an input sequence that shows it.
- Release 1.3's flow has left CI, which runs release 1.4's flow in its place beside release 1.1's. Release 1.3's
  layout and its checks stay in ``make signoff``, and CI keeps its lock, design and bench checks, which need no
  layout.

Release 1.2
-----------

Release 1.2 is commit b6f9e0c. It changes two register loads in metal: a write to a read-only register ends with
``pslverr`` and changes nothing, and ``ID`` reads ``0x4E4D_0101``, whose low byte is the metal revision
(*Nardoo-MCB interface*, section APB). Release 1.1's RTL, bench, unit tests, constraints and flow scripts are as they
were, and ``make`` still builds release 1.1's database bit for bit (DEF sha256 ``14aa1d56...``, runs 09, 10 and 12).
The change is a patch (``eco/eco1.patch``) that ``make eco-sources`` applies to a copy under ``build/eco1/src``, and a
layout stage (``eco/eco1.tcl``, ``make eco-layout``) on release 1.1's final database (*Nardoo-MCB plan*, Metal-only
changes). The configuration is ``signoff/nardoo_mcb_eco1.toml``.

Run 11 recorded the figures, and run 12 was ``make signoff`` from a fresh clone of b6f9e0c. It signed off both
releases with SIGNOFF PASS under ``--release`` (29 and 30 checks) and ran every own check on both layouts, the
abstract's router check and the unit tests included. ``make eco1-views`` builds the views into ``build/eco1/views/``,
with the same files as release 1.1's. ``doc/eco1.png`` shows the 45 nets of the change alone.

Changes
~~~~~~~

- **Logic from spares.** 20 spare cells of four groups beside the register block, 24.7 um at most from the register
  that they feed, build the two cones. OAI21 and AOI21/AOI22 with joined inputs stand in for NAND2 and NOR2.
- **Metal only.** No cell is added, removed, moved or resized, and the sign-off command's frozen check finds the base
  layers, ports, pins, pin order, outline, clock tree, M7 and V6 unchanged (goals ``cells_added`` to
  ``cells_resized`` at 0). 45 nets were routed anew and no other net moved. The GDS XOR against release 1.1 differs on
  M1 to M6 and V1 to V5, eleven masks.
- **Proofs.** The change's netlist is proved equal to the patched RTL and to its resynthesis, and different from
  release 1.1's RTL (``make eco1-equiv``, ``make eco1-equiv-bad``). The second proof holds ``paddr`` at 0 and the
  traffic inputs low, so that it seeks the difference in accesses to ``ID`` alone. The patched bench expects
  ``pslverr`` on writes to every read-only register and fails on release 1.1's RTL (``make eco1-bench-bad``).
- **Timing.** Every figure is as release 1.1's within 1.1 ps (run 11). The worst setup path through a spare has
  40.6 ps at SS in the flow's timing.

The commits after b6f9e0c add the picture of the change, a fix to the recursive make of the change's checks, the run
records and the documents. The fix takes every stage stamp as old, so that a later ``make eco1-views`` cannot start
the flow in the change's folder.

Known limits
~~~~~~~~~~~~

- The change costs eleven masks (M1 to M6 and V1 to V5). The router could not be kept below M6 without routing some
  8,000 other nets anew, so the frozen check holds only M7 and V6.
- The hand-off SDC names ``spare_079_dff_1`` for ``core_clk`` as release 1.1's does (0.88 ps offset), but
  ``u_apb.prdata[19]`` for ``apb_clk`` in place of ``u_apb.prdata[25]``, so a top must take each release's own SDC.
  From release 1.2 on, the hand-off SDC check compares worst slacks without the common path credit (*Nardoo-MCB
  integration notes*, Hand-off constraints).

Release 1.1
-----------

Release 1.1 is commit 365d782, with the configuration ``signoff/nardoo_mcb.toml``. Run 09 recorded its figures. In
run 10, ``make signoff SIGNOFF_ARGS='-j 6 --release'`` from a fresh clone of it with an empty ``build/`` rebuilt the
design and the views and ran the sign-off command with the release bars. It ended in SIGNOFF PASS with 29 checks
passed (the record too, against run 09's figures), nothing open and every own check passing, and ``make views`` then
had nothing left to build. The commits after 365d782 add the run record, the README's account and the pictures'
refresh, and change no design, flow or check file. The synthesized netlist is release 1.0's, 85,843 cells.

``doc/layout.png`` shows the routed design, ``doc/placement.png`` the placed design with the wires hidden and
``doc/congestion.png`` the detailed route's track use by tile.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 07)
     - Release 1.1 (run 09)
   * - Setup slack, func, SS / TT / FF (ps)
     - +32.9 / +137.0 / +176.5
     - +45.0 / +149.9 / +182.0
   * - Hold slack, func and shift, SS / TT / FF (ps)
     - +25.9 / +15.5 / +9.3
     - +19.9 / +15.7 / +6.7
   * - Setup slack, shift, SS (ps)
     - +5,817.4
     - +5,849.2
   * - Power in the workload run (TT)
     - 84.2 mW (clock 12.2, macros 20.5)
     - 84.3 mW (clock 12.1, macros 20.5)
   * - Static IR drop, VDD / VSS
     - 1.42% (9.9 mV) / 2.06% (14.5 mV)
     - 1.44% (10.1 mV) / 2.13% (14.9 mV)
   * - SLVT cells
     - 3.9%
     - 5.0% (5,037 of 100,500)
   * - Clock-pin slew at TT, port registers' spread at SS
     - 39.1 ps, 8.8 ps
     - 40.6 ps, 20.2 ps (limit 35.6 ps)
   * - Clock tree pins over 60 ps at SS, the flow's own report
     - 3 (60.4 to 60.5 ps)
     - 0 (worst 58.4 ps on the routed layout)
   * - DRC, LVS, router markers
     - 0 (75 of 374 windows), clean, 0
     - 0 (75 of 374 windows), clean, 0
   * - Placed cells
     - 99,255
     - 100,500, of them 1,632 spare cells
   * - Cell area (um2), utilization of the core
     - 15,770, 60.3%
     - 15,940, 60.8%
   * - Hold buffers (``make hold-report``)
     - 4,331 (379.9 um2)
     - 3,851 (335.1 um2)
   * - Coverage, mutants caught
     - 99.8% lines, 99.4% branches; 27 of 30, 19 of 20
     - the same

Changes
~~~~~~~

- **Spare cells.** The base layers carry 96 groups of 15 LVT spare cells (NAND2, NOR2, inverters, AOI21, OAI21,
  AOI22, AO22 as a 2:1 mux, buffers and two flip-flops) with their own tie cells, so that a later fix needs metal
  masks only. They add 1,632 cells and 177.8 um2, every point of the cell area outside the bank channels lies within
  16.3 um of a group, and four groups share a grid cell where the scheduler, register block and engines' control sit
  (*Nardoo-MCB plan*, Spare cells). Inputs are tied low, outputs are open, and the spare flip-flops sit on the leaf
  net of the nearest register. The floorplan check holds them to the plan.
- **A routable abstract.** The LEF cuts the M1 to M6 obstruction around every signal pin, the pins are 0.118 um long,
  and the block keeps its own nets out of the corridors. ``make check-abstract-route`` routes the abstract in a
  scratch top with no unreachable pin and no violation, and fails the release 1.0 abstract (*Nardoo-MCB integration
  notes*, Pin access in the abstract).
- **Clock tree.** Each clock port has its own buffer, clock drivers are sized to the 60 ps target at SS, and the
  macros take their clocks from nearby leaves. The flow's report after the tree and the routed layout now have no
  tree pin over 60 ps at SS, and the route gate fails on one.
- **Hand-off checks.** The timing model comparison fails beyond a derived limit (1.97 ps), and the hand-off SDC writer
  picks its reference register with its own query, checked against ``at_mean_arrival``.
- **Verification.** A unit test of the event counter catches mutant 9, and the bench's air delays are dealt by the
  seed, with a run that reaches a sequence number taken in both epochs.

Views
~~~~~

``make views`` builds the views handed over into ``build/views/`` (*Nardoo-MCB integration notes*, Hand-off views).

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``nardoo_mcb.gds``
   * - LEF abstract, reserved M7 bands free, a corridor to every signal pin
     - ``nardoo_mcb.lef``
   * - Liberty timing models, SS, TT and FF
     - ``nardoo_mcb_slow.lib``, ``nardoo_mcb_typical.lib``, ``nardoo_mcb_fast.lib``
   * - Netlist
     - ``nardoo_mcb.v``
   * - SPEF (one set of extraction rules serves every corner)
     - ``nardoo_mcb.spef``
   * - Constraints of each mode, standing alone
     - ``nardoo_mcb_func.sdc``, ``nardoo_mcb_shift.sdc``
   * - Stack set-up script
     - ``tech/make_stack.tcl`` in the repository

Known limits
~~~~~~~~~~~~

- About 2,600 of the 3,851 hold buffers sit on the input ports. The 0 ps minimum input delay, counted from a
  reference register whose clock takes the early derate against the capturing register's late one, is the
  specification's budget (*Nardoo-MCB constraints*: every minimum delay is 0) and was left (run 09).
- The hand-off SDC names one reference register for every corner, whose clock arrives up to 0.87 ps off the register
  that the sign-off command's ``at_mean_arrival`` picks at each corner alone, and port slacks differ by as much. For
  ``core_clk`` it is a spare flip-flop, whose clock pin a metal-only change keeps. The timing model differs from the
  block by up to 1.2 ps at a port once the clock reconvergence credit is set aside, within its 1.97 ps limit, whose
  clock-load term is derived from this layout's clock port (*Nardoo-MCB integration notes*).
- The spare flip-flops run on the clock of the nearest register, behind its clock gate where it has one. The bank
  channels hold no spare, so a group at a channel's mouth lies up to about 35 um from its far end.
- The abstract's corridors are on each pin's own layer, so the top reaches a pin along its track and not by a via
  from above, and the corridors rely on the design-rule width that the obstruction carries. The router check routes
  only these straight runs (*Nardoo-MCB integration notes*, Router check of the abstract).

Release 1.0
-----------

Release 1.0 is commit a6b73bb and stays buildable from it. Run 07 was ``make signoff`` from a clean checkout and
wrote the record. Run 08 built the release from a fresh clone of a6b73bb under ``--release`` in 45 minutes. It ended
in SIGNOFF PASS with 29 checks, among them the record with all 27 figures within 2% of run 07's, and all 10 own checks
passed. Its layout is run 07's (DEF sha256 ``9bb97a04...``), with 85,843 synthesized
cells, 99,255 placed and a die of 36,102 um2. The bench measured 15.915 B/cycle per engine and a first byte after 11
cycles. Its other figures are in the release 1.0 column of the table under Release 1.1.

Known limits
~~~~~~~~~~~~

- DRC ran on the command's sample of 75 of 374 windows, and the 55,233 markers in the 12 rule classes that stock
  blocks also break are not judged.
- The layout has no spare cells, its abstract fails the router check, and the flow's report after the tree had three
  pins at 60.4 to 60.5 ps at SS. Release 1.1 changed all three.

Known limits of every release
-----------------------------

These hold for every release, and the last item for the two-engine derivative.

- The SRAM macros have typical-only timing views, so paths through them are estimates (derated 10%), and their power
  is the specification's figure (1.2 mW for each buffer macro, 0.8 mW for the ACM table). Sign-off reads run-time
  copies of their Liberty with the kit's placeholder power tables removed (``tech/macro_power_views.py``), so power
  and IR drop are estimates too, and so are the timing model's figures through the macros.
- Sign-off's DRC ran the flow's KLayout deck on 75 of the die's 374 windows, its own sampling for a die this size. It
  found no marker outside the 14 rule classes that stock blocks also break (55,710 markers, not judged, run 09).
- The throughput figure is the engines' rate over windows in which the buffer holds a backlog. In steady state five
  engines are limited by the ingress (61.5 B/cycle of payload), and the block delivers 64.4 B/cycle of fragment bytes
  (*Nardoo-MCB verification*, Figures).
- Three mutants survive the sign-off mutant check, which runs the bench alone (two change no output, one only reorders
  read grants), and a fourth, mutant 9, needs 65,536 events there. The counter's unit test catches mutant 9 (``make
  unit-mutant``), but the command's score does not count unit tests (*Nardoo-MCB verification*, Mutants).
- The register-by-register RTL comparison lists 29 scheduler registers as retimed. Synthesis rebuilt the logic of the
  lookup address and the age order, which differs from the RTL only on states not reachable from reset, and the
  equivalence check proves that the netlist can replace the RTL.
- The bench deals eight fixed air delays to the carriers by the seed, so the set of delays is the same at every seed
  and only which carrier has which changes. The protocol models run at reduced sizes (*Nardoo-MCB protocol model*).
- The two-engine derivative (releases 2.0 and 2.1) is not signed off: its mutant check catches 25 of 30 against a bar of
  26, with four survivors in logic that two engines never reach (runs 19 and 20, ``signoff/pending``). Its DRC ran on 54
  of its 266 windows. At four engines, a configuration that no release uses, the bench's ``workload`` and ``backlog``
  runs fail with ``backlog does not drain``, as before run 19, and the bench does not judge at two engines that a 200GbE
  ingress is never held back.

Build commands
--------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ci``
     - The test command: every CI step in order, ending with a count of passed and failed steps
   * - ``make bench``, ``make bench-bad``
     - The testbench's twelve runs on the RTL; the reset checks failing on two spoiled copies of the bench
   * - ``make unit``, ``make unit-mutant``
     - Every unit testbench; the counter's test failing on mutant 9 put in by hand
   * - ``make tech``
     - The seven-layer technology set-up, generated from the installed kit, and its test
   * - ``make synth``, ``make counts``
     - Synthesis at the slow corner, and cell counts at two to five engines
   * - ``make place``, ``make finish gds``
     - The layout flow to the placed design, with the spare cells, then to the routed design and GDS
   * - ``make check-floorplan``, ``make check-floorplan-spares-bad``
     - The placed design against the floorplan, scan and spare-cell targets; the spare rules failing on a spoiled copy
   * - ``make views``
     - Hand-off views in ``build/views/``: GDS, LEF abstract with the reserved bands and pin corridors, Liberty at SS,
       TT and FF, netlist, SPEF, stand-alone SDC of each mode
   * - ``make check-abstract-route``
     - The abstract routed in a scratch top, every pin joined to a port beside it; ``-bad`` fails the release 1.0 form
   * - ``make check-handoff-sdc``, ``make model-compare``
     - The hand-off SDC against the project's on the final layout; the timing model's boundary slacks against the
       block's, within a derived limit (each with a ``-bad`` case)
   * - ``make eco-sources``
     - Release 1.2's patch (``eco/eco1.patch``) applied to a copy of the RTL, bench and unit tests in
       ``build/eco1/src``, with the copy's design file
   * - ``make r15-sources``
     - Release 1.5's patch (``r15/scheduler.patch``) applied to a copy of release 1.2's patched sources in
       ``build/r15/src``, with the copy's design file; releases 1.5 and 2.1 are built from it
   * - ``make r15-bench``, ``make r15-unit``, ``make r15-order-bad``
     - Release 1.5's bench and unit tests on its sources (``R15_RUNS`` picks bench runs by name); the request-order
       scene failing on release 1.2's RTL and on each half of the mend (``r15-order-release-1-2``,
       ``r15-order-no-credit-clear``, ``r15-order-no-write-clear``)
   * - ``make eco1-bench``, ``make eco1-bench-bad``, ``make eco1-unit``
     - The patched bench's twelve runs on the patched RTL; the patched bench failing on release 1.1's RTL; the patched
       unit tests
   * - ``make eco-layout eco-gds``, ``make eco-compare``
     - Release 1.2's metal-only change on release 1.1's final database, to GDS in ``build/eco1/layout``; the two
       layouts compared net by net and mask by mask (GDS XOR)
   * - ``make eco1-synth``, ``make eco1-views``, ``make eco1-checks``
     - The patched RTL synthesized as the reference netlist; release 1.2's hand-off views in ``build/eco1/views``;
       every own check on release 1.2's layout, the equivalence to the patched RTL and its bad case against release
       1.1's RTL among them
   * - ``make spare-clocks``
     - Spare flip-flops by region on ungated and gated clock leaves (``-bad`` fails on an open clock pin)
   * - ``make spare-clocks-free``
     - The same, failing on any spare flip-flop behind a clock gate (``-bad`` fails on a layout with gated spares,
       ``SPARE_CLOCKS_GATED_LAYOUT``)
   * - ``make signoff``
     - Releases 1.1 (then release 1.2's change on it, then release 2.1, the two-engine derivative), 1.3 and 1.5 built to
       GDS and views side by side, each on cores of its own at 8 threads; each configuration's whole sign-off run
       (``signoff/nardoo_mcb.toml``, ``signoff/nardoo_mcb_eco1.toml``, ``signoff/nardoo_mcb_r13.toml``,
       ``signoff/nardoo_mcb_1g5.toml``, ``signoff/nardoo_mcb_e2.toml``) as soon as its layout is built, one run at a
       time (two with ``SIGNOFF_SLOTS=2``); and every own check on every layout. It ends with SIGNED OFF only when all
       five configurations give SIGNOFF PASS and every own check passes (``SIGNOFF_ARGS`` passes options such as
       ``--release`` to all five, ``SIGNOFF_BASE_ARGS``, ``SIGNOFF_ECO_ARGS``, ``SIGNOFF_R13_ARGS``,
       ``SIGNOFF_R14_ARGS`` and ``SIGNOFF_E2_ARGS`` to one), with the wall time of each part in
       ``build/signoff/times.tsv``. The derivative's run goes beside the others on a lock of its own
       (``SIGNOFF_E2_BESIDE=0`` puts it in their queue). While the derivative is open it ends with NOT SIGNED OFF, and
       prints each configuration's verdict
   * - ``make e2-gds``, ``make e2-views``, ``make e2-checks``, ``make e2-power``, ``make e2-hold-report``
     - Release 2.1, the two-engine derivative, to GDS in ``build/e2`` on its own outline; its hand-off views in
       ``build/e2/views``; its own checks (floorplan against the frozen outline, with a spoiled copy, spare clocks, scan
       shift, four-state runs, equivalence and its two bad cases, stack, Vt mix, route gate, Vt recovery at each corner,
       hand-off SDC, timing model and abstract with their bad cases, and the seven bench fault cases); its power at TT
       on the workload run; its hold cells by class
   * - ``make e2-feed-setup``, ``make e2-ingress-hold``, ``make setup-clocks``, ``make ingress-hold``
     - The derivative with macro feeds by distance on the same placement (``build/e2_distance``) against run 18.2's,
       worst setup paths with their clock arrivals at the tree stage and on the final layout; each ingress port's hold
       need at FF and SS and the hold cells that a minimum input delay would leave out
   * - ``make scan-sim``, ``make xprop``, ``make equiv``
     - Scan shift through every chain, four-state reset check, equivalence to the RTL
   * - ``make hold-report``
     - The hold buffers of a layout stage by the kind of path that they repair
   * - ``make power-breakdown``
     - Power at TT of a routed layout (``POWER_LAYOUT``, release 1.2's by default) from the bench's workload and
       idle_fill runs on its own netlist: totals, groups, units, leakage by Vt at TT and SS, top nets and registers,
       rarely loaded flip-flops, and the clock by part of its tree with the flip-flops' clock pins and the gates'
       sinks, in ``build/power/`` (``-bad`` fails on an activity table with a net missing and with a spoiled line,
       ``power-breakdown-clock-bad`` on a clock net that reaches a data pin)
   * - ``make grade-paths``
     - Setup at SS of a routed layout (``GRADE_LAYOUT``, release 1.3's by default) against a speed grade's functional
       SDC (``GRADE_SDC``, release 1.4's by default): every failing endpoint by unit and kind of path, and the worst
       paths with their stages, Vt, wire share and hold buffers, in ``build/grade/paths_NAME/``
   * - ``make r14-gds``, ``make r14-views``, ``make r14-checks``
     - Release 1.5, the 1.5 GHz grade, to GDS in ``build/r14``, its hand-off views in ``build/r14/views``, and every
       own check on its layout
   * - ``make r14-leakage``, ``make r14-hold-buffers``
     - Release 1.5's leakage at SS against release 1.2's, and its hold buffers against release 1.2's count (each with
       a ``-bad`` case)
   * - ``make r14-macro-read-clocks``, ``make r13-macro-read-clocks``
     - Each SRAM macro's read clock at FF against the registers that its read data reaches, the hold cells on its read
       paths and ahead of its inputs, the buffers up to the clock port, and the setup slack from it at SS, in the
       layout's ``reports/6_final_macro_read_clocks.tsv``
   * - ``make r14-base-clock``
     - Release 1.5's layout timed and powered at 1.40625 GHz with the base limits (``--only slack,power``)
   * - ``make check-vt-recovery``
     - The Vt recovery's worst setup slack against its start, or each corner's against its own with
       ``LAYOUT_VT_RECOVERY_CORNERS=each`` (``-bad`` fails on run 13.3's figures, ``-each-bad`` on release 1.4's fast
       corner)
   * - ``make model``
     - The protocol models (outside CI)
