# Nardoo-MCB

Nardoo-MCB is the multi-carrier bonding distributor of a split-mount backhaul baseband. It takes the 400GbE packet
stream from the traffic manager on a 512-bit AXI4-Stream, holds it in a 16 KiB byte buffer and cuts it into fragments
that up to eight E-band and D-band modems carry in fixed-size frames, so that the far end can rebuild the packets from
the fragment headers. The block is one flat level, `nardoo_mcb`, on ASAP7 with a seven-layer stack (M1 to M7) at
1.40625 GHz, with five packing engines, 85,843 synthesized cells and 17 SRAM macros. Release 1.4 is its 1.5 GHz speed
grade.

![Routed layout of nardoo_mcb release 1.4, 218.5 x 165.2 um](doc/r14_layout.png)

The picture is the routed design of release 1.4 (run 17.6, made by `make r14-picture`): the sixteen byte-buffer
macros in two rows along the north and south edges, the ACM table in the south-east corner, the seven reserved M7
bands shaded and the groups of spare cells outlined in grey. `doc/r13_layout.png` shows release 1.3 and
`doc/layout.png` release 1.1 the same way, and `doc/eco1.png` the 45 nets of release 1.2's change alone.
`doc/placement.png` shows release 1.1's placed design with the wires hidden, and `doc/congestion.png` its detailed
route's track use by tile.

**Release 1.4 is signed off from a clean checkout.** Release 1.4 is the 1.5 GHz speed grade of release 1.3
(*Nardoo-MCB plan*, Speed grade), commit b1d5bab, whose design, flow and check files are those of 8cb5643. Run 17.10
was `make signoff` from a fresh clone of b1d5bab with an empty `build/`: it built all four releases (releases 1.1, 1.2
and 1.3 bit for bit, DEF sha256 `14aa1d56...`, `3bfdbeed...` and `26a827c6...`; release 1.4 `4c81770c...`, as in
the record run), all four configurations gave SIGNOFF PASS under `--release` (29, 30, 29 and 29 checks, lock and
record among them), all 67 own steps passed, and the script printed SIGNED OFF after 163 minutes, one sign-off run at
a time. Run 17.8 before it, with two sign-off runs side by side, ran out of memory (`runs/17_release_1_4.rst`).
Release 1.4's LEF is release 1.1's byte for byte. The table gives the specification's targets and the release's
goals against the record run's figures (run 17.7) and release 1.3's (run 15). Estimates and limits of these figures
are listed under Caveats.

| Target | Specification and release goal | Release 1.4 (run 17.7) | Release 1.3 (run 15) |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 1.5 GHz (666.7 ps), slack >= 0 | WNS +17.0 ps (func); TT +87.2, FF +125.7 | 1.40625 GHz: +18.8 ps (about -25.7 ps at 666.7 ps, run 17.0) |
| Hold at SS, TT and FF | >= 0 with 8 ps uncertainty, release goal +5 ps | +24.0 (SS), +15.4 (TT), +9.7 ps (FF), both modes | +27.1 / +15.8 / +10.4 ps |
| Workload power at TT (the sign-off command's) | at most 84.29 mW at 1.5 GHz (release 1.2's at 1.40625 GHz) | 73.50 mW at 1.5 GHz | 75.41 mW at 1.40625 GHz |
| Leakage of the standard cells at SS (our breakdown) | at most release 1.2's 1.567 mW | 0.879 mW, 56.1% (run 17.6) | 0.766 mW |
| Hold buffers (our count on the final layout) | at most release 1.2's 3,851 | 3,370 (246.3 um2, run 17.6) | 7,760 (623.6 um2) |
| Scan shift at 100 MHz | setup and hold met | setup +5,790 ps (SS), hold as above | +5,768 ps |
| Port budgets | specification's, in ns; port registers within 5% of the period of the mean | met; port registers within 19.1 ps of the mean clock arrival (limit 33.3 ps) | within 15.0 ps (limit 35.6 ps) |
| Static IR drop | <= 3% per rail | VDD 1.49% (10.4 mV), VSS 1.90% (13.3 mV) at 73.5 mW | 1.44% / 2.01% |
| Vt mix | SLVT <= 25% of cells | 3.7% SLVT (own check) | 1.4% |
| Clock-pin slew | <= 60 ps at TT (sign-off), every tree pin under 60 ps at SS (own) | 38.7 ps at TT; every tree pin under 60 ps at SS (route gate) | 38.9 ps at TT; 59.1 ps at SS |
| DRC, LVS | clean (ASAP7: no class beyond a stock block's) | 0 DRC violations (75 of 374 windows); LVS passes | 0 (75 of 374 windows); LVS passes |
| Outline, pins, abstract | release 1.1's | same die, same pins; LEF byte for byte release 1.1's | same |
| Layers and stack | M1 to M7; nothing on M8, M9, V7, V8; bands empty | stack checks pass | pass |
| Scan, equivalence | 16 chains; the netlist equal to the patched RTL | 16 chains shift end to end; the equivalence check proves both netlists equal, and its bad case proven different | same |
| Throughput, latency | >= 15.8 B/cycle per engine; <= 14 cycles | 15.915 B/cycle; 11 cycles | 15.915 B/cycle; 11 cycles |

## Two-engine derivative

`nardoo_mcb_e2` is release 1.2's function with two packing engines (32 bytes a cycle), for a 200GbE product, on an
outline of its own: 43,591 synthesized cells and a die of 180.036 x 136.080 um (24,499 um2, 68% of the five-engine
die) at the specification's 56% starting utilization (*Nardoo-MCB plan*, Two-engine derivative). Its sources are
release 1.2's patched copy with the top's engine count set to two by `e2/engines.patch`, and its configuration is
`signoff/nardoo_mcb_e2.toml` with the limits `signoff/nardoo_mcb_e2.limits.toml`. **It is laid out, not signed off.**
Its layout (commit ff50602, run 18.2 in `runs/18_derivative_e2.rst`) meets setup by +21.3 ps at SS and hold by
+9.2 ps at FF in sign-off, with 45.03 mW at TT on the small_frames run and 1.14% / 1.35% of IR drop, and every check
of the sign-off command that is not open passes. SIGNOFF OPEN stands on the locked bench, which judges two engines by
four-engine figures in four of its runs, and on what hangs on them (coverage, mutants, gate-level runs, the
engine-rate goal), each listed in `signoff/pending`. The outline is frozen in `e2/outline.txt` and by the
configuration's die-area goal. `make e2-gds` builds it into `build/e2`, `make e2-checks` runs its own checks, and
`doc/e2_layout.png` is its routed layout. `make signoff` now signs off the derivative as a fifth configuration: from a
fresh clone of 6c781b7 (run 18.6) releases 1.1 to 1.4 gave SIGNOFF PASS under `--release` again, the derivative
SIGNOFF OPEN, all 81 own steps passed, and the script printed NOT SIGNED OFF after 209 minutes.

## Release 1.4

Release 1.4 is the 1.5 GHz speed grade of release 1.3, for modems that sample at 3.0 GS/s: the core clock at
666.7 ps, release 1.2's function (the patched RTL, `ID` 0x4E4D_0101), and release 1.1's outline, pins, bands, feed
points, grid and abstract, so a top changes only the timing and power views that it reads (*Nardoo-MCB plan*, Speed
grade; `runs/17_release_1_4.rst`). Its limits are `signoff/nardoo_mcb_1g5.limits.toml`, the base limits with the
grade's clock and the macros' power scaled with it, and its configuration is `signoff/nardoo_mcb_1g5.toml`.

- **Where the time came from.** Timed at 666.7 ps, release 1.1's layout meets the grade by 0.5 ps and release 1.3's
  misses by 25.7 ps, with 27% of the cells on its failing paths RVT (runs 17.0 and 17.0b). Release 1.4 is synthesized
  and repaired at the grade's period, and the Vt recovery keeps its 20 ps margin against the shorter period.
- **Vt recovery.** A swap in the fan-in of a late path slows the path through the slowest input transition, which
  the rounds of release 1.3 did not take back (run 13.3 fell from 11.7 to 8.0 ps so). Release 1.4's rounds take those back, and
  the stage ends with the worst slack no lower than it started (`make r14-vt-recovery`).
- **Hold buffers.** 3,370 against release 1.3's 7,760: the kit's delay cells in the hold repair, scan links ordered
  by the part of the clock tree that their ends share, and the carrier port registers' clock moved to the mean.
- **Clock power.** The tree stage bars the DC clock gates, whose clock pins load the tree above the gates with
  5.75 fF against 2.13 fF; our clock group at 1.5 GHz is 13.44 mW against release 1.3's 17.95 mW at 1.40625 GHz.
- **Spare flip-flops.** Every spare flip-flop runs on a free-running clock net through a small buffer of its own, so
  that a metal fix that takes one gets the running clock (design review, P6; `make r14-spare-clocks`).
- **Checks.** The equivalence check proves the synthesized and routed netlists equal to the patched RTL, and a new bad case ends in
  a proven difference with the waves of an input sequence (`make r14-equiv-differs`); scan shift, four-state runs on
  the RTL and the layout's netlist, floorplan and spares, stack, Vt, route gate with the clock slew at SS, leakage
  and hold-buffer count pass on the grade's layout.

`make r14-gds` builds it into `build/r14`, `make r14-views` writes its views, `make r14-checks` runs its own checks and
`make r14-base-clock` times the same layout at 1.40625 GHz. `make signoff` signs off all four releases.

Run 17.7 recorded release 1.4's figures in `runs/signoff.csv`, and run 17.10 is the release run from a fresh clone of
b1d5bab (`runs/17_release_1_4.rst`). The commits between 8cb5643 and b1d5bab add run records, documents, release 1.4
at the base clock (run 17.9) and the sign-off script's return to one sign-off run at a time; those after b1d5bab add
run records, documents and the macro read-clock report (`make r14-macro-read-clocks`, run 17.11), and change no design,
flow stage or check.

## Release 1.3

Release 1.3 is commit 017b49e. It is a new layout of release 1.2's function, from synthesis to GDS, that draws
less power. Run 16 was `make signoff` from a fresh clone of 017b49e with an empty `build/`: releases 1.1, 1.2 and 1.3
each ended in SIGNOFF PASS under `--release` (29, 30 and 29 checks passed), all 43 own checks passed, and the script
printed SIGNED OFF (`runs/13_release_1_3.rst`). Its hold-buffer count was first given as 7,112 from run 13.7's layout;
the released layout of run 15 has 7,760 (run 17.1). The RTL is release 1.2's patched copy (`ID` still reads `0x4E4D_0101`), and the outline, every pin, the
reserved bands, the feed points and the power grid are release 1.1's, so its LEF abstract is release 1.1's byte for
byte and a top changes only the timing and power views that it reads (*Nardoo-MCB plan*, Power, and
`runs/13_release_1_3.rst`):

- **Clock gating.** Synthesis adds 1,297 clock gates for the registers that hold their value, with a weight on power so
  that each byte lane of the engines' slot buffers gets one. Each gate's test enable is `scan_en`, tied by the layout's
  scan stage. The equivalence check proves the netlist with its gates equal to the patched RTL (`make r13-equiv`), and the scan shift
  and the four-state reset run cover the gated flip-flops.
- **Clock tree.** Sink clusters of up to 48 sinks and 80 um, and a register file's write clock fed from higher up only
  where its buffers stay within the 60 ps slew limit.
- **Vt.** After routing, logic cells with setup slack to spare take RVT masters and SLVT cells LVT ones (71,000 swaps);
  flip-flops on running clocks and the clock gates keep LVT. SLVT is 1.4% of the cells.
- **Power.** 75.41 mW at TT in the workload run (sign-off, run 15) against release 1.2's 84.29 mW, and leakage
  at SS 48.9% of release 1.2's (our own breakdown, run 13.8). Idle (the bench's idle_fill run) falls from 39.27 to
  34.80 mW.

`make r13-gds` builds it into `build/r13`, `make r13-views` writes its views into `build/r13/views`, `make r13-checks`
runs the own checks on its layout and `make r13-leakage` compares its leakage with release 1.2's. `make signoff` signs
off all three releases. `make power-breakdown` gives the power of any release's layout by group, unit and Vt.
RTL changes that would recover about 0.8 mW more are proposed in the plan for a later release. The commits after
017b49e add run 16's record and the README's account of it, and change no design, flow or check file.

## Release 1.2

Release 1.2 is commit b6f9e0c. It changes two register loads in metal: a write to a read-only register ends with
`pslverr` and changes nothing, and `ID` reads `0x4E4D_0101`, whose low byte is the metal revision (*Nardoo-MCB
interface*, section APB). Release 1.1's RTL, bench, unit tests, constraints and flow scripts are as they were, and
`make` still builds release 1.1's database bit for bit (DEF sha256 `14aa1d56...`, runs 09, 10 and 12). The change is a
patch (`eco/eco1.patch`) that `make eco-sources` applies to a copy under `build/eco1/src`, and a layout stage
(`eco/eco1.tcl`, `make eco-layout`) on release 1.1's final database (*Nardoo-MCB plan*, Metal-only changes):

- **Logic from spares.** 20 spare cells of four groups beside the register block, 24.7 um at most from the register
  that they feed, build the two cones. OAI21 and AOI21/AOI22 with joined inputs stand in for NAND2 and NOR2.
- **Metal only.** No cell is added, removed, moved or resized, and the sign-off command's frozen check finds the base
  layers, ports, pins, pin order, outline, clock tree, M7 and V6 unchanged (goals `cells_added` to `cells_resized` at
  0). 45 nets were routed anew and no other net moved. The GDS XOR against release 1.1 differs on M1 to M6 and V1 to
  V5, eleven masks.
- **Proofs.** The change's netlist is proved equal to the patched RTL and to its resynthesis, and different from
  release 1.1's RTL (`make eco1-equiv`, `make eco1-equiv-bad`). The patched bench expects `pslverr` on writes to every
  read-only register and fails on release 1.1's RTL (`make eco1-bench-bad`).
- **Timing.** Every figure is as release 1.1's within 1.1 ps (run 11). The worst setup path through a spare has 40.6 ps
  at SS in the flow's timing.

`make signoff` signs off both releases and runs every own check on both layouts, the abstract's router check and the
unit tests included. The views of release 1.2 are built by `make eco1-views` into `build/eco1/views/`, with the same
files as release 1.1's below (runs 11 and 12, `runs/11_release_1_2.rst`). The commits after b6f9e0c add the picture of
the change, a fix to the recursive make of the change's checks (every stage stamp taken as old, so that a later `make
eco1-views` cannot start the flow in the change's folder), the run records and the documents.

## Release 1.1

Release 1.1 is commit 365d782. From a fresh clone of it with an empty `build/`, `make signoff SIGNOFF_ARGS='-j 6
--release'` rebuilt the design and the views and ran the sign-off command with the release bars: SIGNOFF PASS with 29
checks passed (the record too, against run 09's figures), nothing open, and every own check passing; `make views`
then had nothing left to build (run 10, `runs/09_release_1_1.rst`). The commits after 365d782 add the run record, this
section and the pictures' refresh, and change no design, flow or check file.

What changed since release 1.0:

- **Spare cells.** The base layers carry 96 groups of 15 LVT spare cells (NAND2, NOR2, inverters, AOI21, OAI21,
  AOI22, AO22 as a 2:1 mux, buffers and two flip-flops) with their own tie cells, so that a later fix needs metal
  masks only: 1,632 cells and 177.8 um2, every point of the cell area outside the bank channels within 16.3 um of a
  group, and four groups to a grid cell where the scheduler, register block and engines' control sit (*Nardoo-MCB
  plan*, Spare cells). Inputs are tied low, outputs are open, and the spare flip-flops sit on the leaf net of the
  nearest register. The floorplan check holds them to the plan.
- **A routable abstract.** The LEF cuts the M1 to M6 obstruction around every signal pin, the pins are 0.118 um long,
  and the block keeps its own nets out of the corridors. `make check-abstract-route` routes the abstract in a scratch
  top with no unreachable pin and no violation, and fails the release 1.0 abstract (*Nardoo-MCB integration notes*,
  Pin access in the abstract).
- **Clock tree.** Each clock port has its own buffer, clock drivers are sized to the 60 ps target at SS, and the
  macros take their clocks from nearby leaves. The flow's report after the tree and the routed layout now have no tree
  pin over 60 ps at SS, and the route gate fails on one.
- **Hand-off checks.** The timing model comparison fails beyond a derived limit (1.97 ps), and the hand-off SDC writer
  picks its reference register with its own query, checked against `at_mean_arrival`.
- **Verification.** A unit test of the event counter catches mutant 9, and the bench's air delays are dealt by the
  seed, with a run that reaches a sequence number taken in both epochs.

Release 1.0 stays buildable from commit a6b73bb. Its figures are in run 07 and run 08 (`runs/`).

The views handed over, built by `make views` into `build/views/` (*Nardoo-MCB integration notes*, Hand-off views):

| View | File |
|---|---|
| GDS | `nardoo_mcb.gds` |
| LEF abstract, reserved M7 bands free, a corridor to every signal pin | `nardoo_mcb.lef` |
| Liberty timing models, SS, TT and FF | `nardoo_mcb_slow.lib`, `nardoo_mcb_typical.lib`, `nardoo_mcb_fast.lib` |
| Netlist | `nardoo_mcb.v` |
| SPEF (one set of extraction rules serves every corner) | `nardoo_mcb.spef` |
| Constraints of each mode, standing alone | `nardoo_mcb_func.sdc`, `nardoo_mcb_shift.sdc` |
| Stack set-up script | `tech/make_stack.tcl` in the repository |

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | The specification: function, clocks, resets, floorplan, budgets, power, targets, RTL freeze |
| `doc/interface.rst` | Ports, registers and the behaviour seen from outside |
| `doc/units.rst` | Unit boundaries and their timing contracts |
| `doc/design_review.rst` | Review findings and the test or run that covers each |
| `doc/verification.rst` | Testbench runs, figures, faults tried, mutants and results |
| `doc/protocol_model.rst` | The protocol models and what they found |
| `doc/constraints.rst` | Derivation of the constraints |
| `doc/integration.rst` | Notes for the chip integration team: views of each release, pins, power of each release, power feed, bands, clocks, scan |
| `runs/index.rst` | The table of runs and a record of each run that decided something (runs 07 and 08: release 1.0; runs 09 and 10: release 1.1; runs 11 and 12: release 1.2; runs 13 to 16: release 1.3; run 17: release 1.4, the 1.5 GHz grade, with the layouts of releases 1.3 and 1.1 timed at its period) |
| `tools/README.rst` | The synthesis, layout, simulation and equivalence tools, their versions and the step each runs |

## Build and test

The project needs the machine's synthesis, layout, simulation and equivalence tools (see `tools/README.rst`), the
open tools Verilator, OpenROAD, Yosys, KLayout and Rumur (for `make model` only), the installed ASAP7 platform of the
flow scripts (`FLOW_HOME`), and the sign-off command `signoff`, which judges the design.

| Command | What it does |
|---|---|
| `make ci` | The test command: every CI step in order, ending with a count of passed and failed steps |
| `make bench`, `make bench-bad` | The testbench's twelve runs on the RTL; the reset checks failing on two spoiled copies of the bench |
| `make unit`, `make unit-mutant` | Every unit testbench; the counter's test failing on mutant 9 put in by hand |
| `make tech` | The seven-layer technology set-up, generated from the installed kit, and its test |
| `make synth`, `make counts` | Synthesis at the slow corner, and cell counts at two to five engines |
| `make place`, `make finish gds` | The layout flow to the placed design, with the spare cells, then to the routed design and GDS |
| `make check-floorplan`, `make check-floorplan-spares-bad` | The placed design against the floorplan, scan and spare-cell targets; the spare rules failing on a spoiled copy |
| `make views` | Hand-off views in `build/views/`: GDS, LEF abstract with the reserved bands and pin corridors, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC of each mode |
| `make check-abstract-route` | The abstract routed in a scratch top, every pin joined to a port beside it; `-bad` fails the release 1.0 form |
| `make check-handoff-sdc`, `make model-compare` | The hand-off SDC against the project's on the final layout; the timing model's boundary slacks against the block's, within a derived limit (each with a `-bad` case) |
| `make eco-sources` | Release 1.2's patch (`eco/eco1.patch`) applied to a copy of the RTL, bench and unit tests in `build/eco1/src`, with the copy's design file |
| `make eco1-bench`, `make eco1-bench-bad`, `make eco1-unit` | The patched bench's twelve runs on the patched RTL; the patched bench failing on release 1.1's RTL; the patched unit tests |
| `make eco-layout eco-gds`, `make eco-compare` | Release 1.2's metal-only change on release 1.1's final database, to GDS in `build/eco1/layout`; the two layouts compared net by net and mask by mask (GDS XOR) |
| `make eco1-synth`, `make eco1-views`, `make eco1-checks` | The patched RTL synthesized as the reference netlist; release 1.2's hand-off views in `build/eco1/views`; every own check on release 1.2's layout, the equivalence to the patched RTL and its bad case against release 1.1's RTL among them |
| `make spare-clocks` | Spare flip-flops by region on ungated and gated clock leaves (`-bad` fails on an open clock pin) |
| `make spare-clocks-free` | The same, failing on any spare flip-flop behind a clock gate (`-bad` fails on a layout with gated spares, `SPARE_CLOCKS_GATED_LAYOUT`) |
| `make signoff` | Releases 1.1 (then release 1.2's change on it, then the two-engine derivative), 1.3 and 1.4 built to GDS and views side by side, each on cores of its own at 8 threads; each configuration's whole sign-off run (`signoff/nardoo_mcb.toml`, `signoff/nardoo_mcb_eco1.toml`, `signoff/nardoo_mcb_r13.toml`, `signoff/nardoo_mcb_1g5.toml`, `signoff/nardoo_mcb_e2.toml`) as soon as its layout is built, one run at a time (two with `SIGNOFF_SLOTS=2`); and every own check on every layout. It ends with SIGNED OFF only when all five configurations give SIGNOFF PASS and every own check passes (`SIGNOFF_ARGS` passes options such as `--release` to all five, `SIGNOFF_BASE_ARGS`, `SIGNOFF_ECO_ARGS`, `SIGNOFF_R13_ARGS`, `SIGNOFF_R14_ARGS` and `SIGNOFF_E2_ARGS` to one), with the wall time of each part in `build/signoff/times.tsv`. While the derivative is open it ends with NOT SIGNED OFF, and prints each configuration's verdict |
| `make e2-gds`, `make e2-checks`, `make e2-power`, `make e2-hold-report` | The two-engine derivative to GDS in `build/e2` on its own outline; its own checks (floorplan against the frozen outline, with a spoiled copy, spare clocks, scan shift, four-state runs, equivalence and its two bad cases, stack, Vt mix, route gate, Vt recovery at each corner); its power at TT on the small_frames run; its hold cells by class |
| `make scan-sim`, `make xprop`, `make equiv` | Scan shift through every chain, four-state reset check, equivalence to the RTL |
| `make hold-report` | The hold buffers of a layout stage by the kind of path that they repair |
| `make power-breakdown` | Power at TT of a routed layout (`POWER_LAYOUT`, release 1.2's by default) from the bench's workload and idle_fill runs on its own netlist: totals, groups, units, leakage by Vt at TT and SS, top nets and registers, rarely loaded flip-flops, and the clock by part of its tree with the flip-flops' clock pins and the gates' sinks, in `build/power/` (`-bad` fails on an activity table with a net missing and with a spoiled line, `power-breakdown-clock-bad` on a clock net that reaches a data pin) |
| `make grade-paths` | Setup at SS of a routed layout (`GRADE_LAYOUT`, release 1.3's by default) against a speed grade's functional SDC (`GRADE_SDC`, release 1.4's by default): every failing endpoint by unit and kind of path, and the worst paths with their stages, Vt, wire share and hold buffers, in `build/grade/paths_NAME/` |
| `make r14-gds`, `make r14-views`, `make r14-checks` | Release 1.4, the 1.5 GHz grade, to GDS in `build/r14`, its hand-off views in `build/r14/views`, and every own check on its layout |
| `make r14-leakage`, `make r14-hold-buffers` | Release 1.4's leakage at SS against release 1.2's, and its hold buffers against release 1.2's count (each with a `-bad` case) |
| `make r14-macro-read-clocks`, `make r13-macro-read-clocks` | Each SRAM macro's read clock at FF against the registers that its read data reaches, the hold cells on its read paths and ahead of its inputs, the buffers up to the clock port, and the setup slack from it at SS, in the layout's `reports/6_final_macro_read_clocks.tsv` |
| `make r14-base-clock` | Release 1.4's layout timed and powered at 1.40625 GHz with the base limits (`--only slack,power`) |
| `make check-vt-recovery` | The Vt recovery's worst setup slack against its start, or each corner's against its own with `LAYOUT_VT_RECOVERY_CORNERS=each` (`-bad` fails on run 13.3's figures, `-each-bad` on release 1.4's fast corner) |
| `make model` | The protocol models (outside CI) |

Every output goes to `build/`, which is not committed. Open items stand in `signoff/pending`: since run 18 it lists
the derivative's, and none of releases 1.1 to 1.4.

## Caveats

- The SRAM macros have typical-only timing views, so paths through them are estimates (derated 10%), and their power
  is the specification's figure (1.2 mW for each buffer macro, 0.8 mW for the ACM table): sign-off reads run-time
  copies of their Liberty with the kit's placeholder power tables removed (`tech/macro_power_views.py`), so power and
  IR drop are estimates too. The timing model's figures through the macros are estimates for the same reason.
- Sign-off's DRC ran the flow's KLayout deck on 75 of the die's 374 windows (its own sampling for a die this size);
  it found no marker outside the 14 rule classes that stock blocks also break (55,710 markers, not judged, run 09).
- The throughput figure is the engines' rate over windows in which the buffer holds a backlog. In steady state five
  engines are limited by the ingress (61.5 B/cycle of payload), and the block delivers 64.4 B/cycle of fragment
  bytes (*Nardoo-MCB verification*, Figures).
- Three mutants survive the sign-off mutant check, which runs the bench alone (two change no output, one only
  reorders read grants), and a fourth, mutant 9, needs 65,536 events there. The counter's unit test catches mutant 9
  (`make unit-mutant`), but the command's score does not count unit tests; *Nardoo-MCB verification*, Mutants, gives
  each.
- The register-by-register RTL comparison lists 29 scheduler registers as retimed: synthesis rebuilt the logic of the
  lookup address and the age order, which differs from the RTL only on states not reachable from reset. The
  equivalence check proves that the netlist can replace the RTL.
- The bench deals eight fixed air delays to the carriers by the seed, so the set of delays is the same at every
  seed and only which carrier has which changes. The protocol models run at reduced sizes (*Nardoo-MCB protocol
  model*).
- About 2,600 of the 3,851 hold buffers sit on the input ports: the 0 ps minimum input delay, counted from a reference
  register whose clock takes the early derate against the capturing register's late one, is the specification's
  budget (*Nardoo-MCB constraints*: every minimum delay is 0) and was left (run 09).
- The hand-off SDC names one reference register for every corner, whose clock arrives up to 0.87 ps off the register
  that the sign-off command's `at_mean_arrival` picks at each corner alone; port slacks differ by as much. For
  `core_clk` it is a spare flip-flop, whose clock pin a metal-only change keeps. The timing model differs from the
  block by up to 1.2 ps at a port once the clock reconvergence credit is set aside, within its 1.97 ps limit, whose
  clock-load term is derived from this layout's clock port (*Nardoo-MCB integration notes*).
- The spare flip-flops run on the clock of the nearest register, behind its clock gate where it has one, and the bank
  channels hold no spare (a group at a channel's mouth lies up to about 35 um from its far end).
- Release 1.2's change costs eleven masks (M1 to M6 and V1 to V5). The router could not be kept below M6 without
  routing some 8,000 other nets anew, so only M7 and V6 are held by the frozen check. Its hand-off SDC names
  `spare_079_dff_1` for `core_clk` as release 1.1's does (0.88 ps offset), but `u_apb.prdata[19]` for `apb_clk` in
  place of `u_apb.prdata[25]`: a top must take each release's own SDC. The hand-off SDC check compares worst slacks
  without the common path credit from release 1.2 on (*Nardoo-MCB integration notes*, Hand-off constraints).
- The abstract's corridors are on each pin's own layer, so the top reaches a pin along its track, not by a via from
  above, and the corridors rely on the design-rule width that the obstruction carries. The router check routes only
  these straight runs (*Nardoo-MCB integration notes*, Router check of the abstract).
- Release 1.3's power and leakage figures come from the workload run on the netlist without cell delays, so glitch
  power is left out. Our own breakdown reads about 2% above the sign-off command's (77.08 mW against its 75.41 mW for
  the same layout), and the leakage target is judged with ours. The bench has no run without traffic; the idle figure is
  its idle_fill run.
- Release 1.3 has 7,760 hold buffers (623.6 um2) against release 1.1's 3,851, counted again on its released layout in
  run 17.1 (7,112 and 574 um2 had been read from run 13.7's layout). The scan links that cross clock leaf nets grew
  with the gates (scan inputs 2,131 buffers against 492), the write clocks that went back onto the read clock's buffer
  lost two levels at eight register files (macro inputs 921 against 548), and the ECO stage repairs hold to 8 ps.
  Release 1.4 cuts these causes (3,370).
- In release 1.3, 182 of the 212 spare flip-flops of its released layout run behind a clock gate, because they join the
  leaf of the nearest register (design review, P6). Synthesis' own cost model picks the gated sets, and 25 of them
  have 2 or 3 bits, under the plan's break-even (P4). The equivalence check's bad case for release 1.3, a gate opened
  for good, ends with no answer (exit 2), not with a proof of difference. Its second bad case, the APB completer's
  select register cut off from reset (`make r13-equiv-differs`), ends with a proven difference at `pready` and the
  waves of an input sequence that shows it.
- Release 1.4's hold buffers are counted by name (the cells that hold repair adds). The repair also slows existing
  buffers by taking a delay cell for them, about 350 at the tree stage of run 17.3, which the count leaves out. Hold
  between a bank's macro and its read registers rose from 142 to 405 buffers, and no measure was aimed at it. Run
  17.11 traced them: all 405 sit behind the three macros whose read clock arrives 67 to 74 ps before their
  registers at FF, fed three buffers below the clock port because their nearest leaves hang there; the macro feed is
  chosen by distance, not by arrival. Choosing it by arrival is a measure for a later layout, not tried.
- Release 1.4's Vt recovery ends no lower than it started on the worst setup slack of both corners together, not of
  each corner: the fast corner's worst setup may fall (run 17.6: 134.2 to 132.4 ps), which no target reads.
- Our timing of a layout against the grade's constraints (`make grade-paths`) agrees with the sign-off command's within
  0.1 ps on release 1.3's worst path with the command's own extraction, but single endpoints differ by up to 8.7 ps,
  and one AO332 cell is timed 3.7 ps slower by ours; the layout's own SPEF reads 7 to 11 ps worse (run 17.0).
- Release 1.3's flow has left CI, which runs release 1.4's flow in its place beside release 1.1's; release 1.3's layout
  and its checks stay in `make signoff`. CI keeps release 1.3's lock, design and bench checks, which need no layout.
- Synthesis' gates of 2 or 3 bits (P4) are still in release 1.4. The equivalence case with a gate opened for good still
  ends with no answer; it shows that the proof fails, while the select register case shows a proven difference.
- `make signoff` runs one sign-off run at a time (163 minutes in run 17.10, within the three-hour aim by about 16
  minutes). Two side by side took run 17.8 through in 90 minutes but ran out of the machine's 48 GB and ended release
  1.2's run; one run at a time peaked at 27.2 GB of used memory. `SIGNOFF_SLOTS=2` keeps the faster form for a
  machine with more memory.
- The two-engine derivative is not signed off. The locked bench judges two engines by four-engine figures in four runs
  (workload and backlog windows that never close at 32 B a cycle against 64 offered, paced carriers asking 2.67 beats
  a cycle of 2.0, a core-reset scene timed for more engines), so coverage, mutants, those gate-level runs and the
  engine-rate goal stay open (`signoff/pending`, run 18). Its power and IR figures rest on the small_frames run's
  activity, since the workload run stops, and its DRC ran on 54 of its 266 windows.
