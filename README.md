# Nardoo-MCB

Nardoo-MCB is the multi-carrier bonding distributor of a split-mount backhaul baseband. It takes the 400GbE packet
stream from the traffic manager on a 512-bit AXI4-Stream, holds it in a 16 KiB byte buffer and cuts it into fragments
that up to eight E-band and D-band modems carry in fixed-size frames, so that the far end can rebuild the packets from
the fragment headers. The block is one flat level, `nardoo_mcb`, on ASAP7 with a seven-layer stack (M1 to M7) at
1.40625 GHz, with five packing engines and 17 SRAM macros. The releases delivered now are release 1.5, its 1.5 GHz
speed grade, and release 2.1, a two-engine derivative.

![Routed layout of nardoo_mcb release 1.5, 218.5 x 165.2 um](doc/r14_layout.png)

The picture is the routed design of release 1.5 (run 20.2, made by `make r14-picture`): the sixteen byte-buffer macros
in two rows along the north and south edges, the ACM table in the south-east corner, the seven reserved M7 bands
shaded and the groups of spare cells outlined in grey.

The two-engine derivative, `nardoo_mcb_e2`, carries 32 bytes a cycle for a 200GbE product. It has 43,924 synthesized
cells on a die of its own, 180.036 x 136.080 um (24,499 um2, 68% of the five-engine die), at the specification's 56%
starting utilization (*Nardoo-MCB plan*, Two-engine derivative). `doc/e2_layout.png` shows its routed layout.

Releases 1.5 and 2.1 serve frame requests in the order that the specification gives. Releases 1.0 to 1.4 and 2.0
carry a scheduler fault: a request that failed a try on its credit or its entry stays marked after its credit has come
back or its entry has been written, so while every engine is busy the first engine to free can go to a younger
request (*Nardoo-MCB interface*, APB). Releases 1.5 and 2.1 are new layouts, from synthesis on, of release 1.2's
function with the scheduler mended (`r15/scheduler.patch`), and their `ID` reads 0x4E4D_0200. Every release, its
figures and its known limits are described in *Nardoo-MCB releases* (`doc/releases.rst`).

## Targets and results

Release 1.5 is one layout timed at both clocks. Every figure is the sign-off command's in the record run named, or
our own check's on the same layout where the row says so.

| Target | Specification | Release 1.5 at 1.40625 GHz (run 20.4) | Release 1.5 at 1.5 GHz (run 20.2) | Two-engine derivative, release 2.1 (run 20.1) |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 1.40625 GHz (711.1 ps), 1.5 GHz (666.7 ps) for the grade; slack >= 0 | +61.8 ps; TT +138.9, FF +176.1 | +17.4 ps; TT +94.5, FF +131.7 | +32.0 ps at 1.40625 GHz; TT +137.4, FF +177.9 |
| Hold at SS, TT and FF | >= 0 with 8 ps uncertainty; release 1.5's goal +5 ps | +25.3 / +15.2 / +9.7 ps | +25.3 / +15.2 / +9.7 ps | +22.4 / +15.9 / +9.6 ps |
| Workload power at TT (sign-off) | release 1.5's goal: at most 84.29 mW at 1.5 GHz | 69.56 mW | 73.77 mW | 45.39 mW |
| Static IR drop per rail | at most 3% of 0.7 V (21 mV) | not run | VDD 1.51% (10.6 mV), VSS 1.89% (13.3 mV) | VDD 1.15% (8.06 mV), VSS 1.13% (7.88 mV) |
| Vt mix (own check) | SLVT at most 25% of cells | as at 1.5 GHz | 5.8% SLVT | 0.9% SLVT |
| Clock-pin slew | at most 60 ps at TT (sign-off) and at every tree pin at SS (own check) | as at 1.5 GHz | 39.7 ps at TT; every tree pin under 60 ps at SS (worst 58.5 ps) | 38.9 ps at TT; worst tree pin 55.9 ps at SS |
| Port budgets, port-register skew | the specification's budgets in ns; port registers within 5% of the period of the mean clock arrival | as at 1.5 GHz (limit 35.6 ps) | met; 22.5 ps (limit 33.3 ps) | met; 17.6 ps (limit 35.6 ps) |
| DRC, LVS | clean, no DRC class beyond a stock ASAP7 block's | as at 1.5 GHz | 0 DRC violations in 75 of 374 windows; LVS passes | 0 in 54 of 266 windows; LVS passes |
| Layers and stack (own check) | M1 to M7; nothing on M8, M9, V7, V8; reserved bands empty | as at 1.5 GHz | stack checks pass | stack checks pass |
| Scan, equivalence (own checks) | 16 chains, shift at 100 MHz; netlists equal to the RTL | as at 1.5 GHz | 16 chains shift end to end, setup +5,795 ps; both netlists proven equal, the bad cases failed and proven different | 16 chains shift end to end; both netlists proven equal, the bad cases failed and proven different |
| Coverage, mutants | lines and branches at least 90%; 26 of 30 mutants and 14 of 20 in control logic caught | as at 1.5 GHz | 99.8% and 99.4%; 27 of 30 and 19 of 20 | 99.8% and 99.4%; **25 of 30, one short (open)**, and 17 of 20 |
| Throughput, latency | at least 15.8 B/cycle per engine; at most 14 cycles | as at 1.5 GHz | 15.915 B/cycle; 11 cycles | 15.998 B/cycle; 11 cycles |
| Cells, die | about 85,000 instances (ceiling 170,000); about 4:3 at 56% starting utilization | as at 1.5 GHz | 81,150 synthesized; die 218.484 x 165.240 um | 43,924 synthesized (ceiling 96,000); die 180.036 x 136.080 um, frozen |

## Configurations

Each configuration of the sign-off command stands in `signoff/`, with its limits beside it.

| Configuration | What it is | Commit, runs of its figures | Verdict |
|---|---|---|---|
| `nardoo_mcb.toml` | Release 1.1, the base layout with spare cells and a routable abstract | 365d782; record run 09, release run 10 | SIGNOFF PASS under `--release` (runs 17.10, 18.6 and 19.7) |
| `nardoo_mcb_eco1.toml` | Release 1.2, a metal-only change of release 1.1 | b6f9e0c; runs 11 and 12 | SIGNOFF PASS under `--release` (runs 17.10, 18.6 and 19.7) |
| `nardoo_mcb_r13.toml` | Release 1.3, a lower-power layout of release 1.2's function | 017b49e; runs 15 and 16 | SIGNOFF PASS under `--release` (runs 17.10, 18.6 and 19.7) |
| `nardoo_mcb_1g5.toml` | Release 1.5, the 1.5 GHz speed grade laid out from release 1.5's sources (release 1.2's with `r15/scheduler.patch`) | 32f5b41; record run 20.2, release checks 20.6 and 20.9 | SIGNOFF PASS (run 20.2); DEF rebuilt bit for bit from a fresh clone, SIGNOFF PASS under `--release` there, 29 passed (run 20.9) |
| `nardoo_mcb_e2.toml` | Release 2.1, the two-engine derivative: release 1.5's sources with `e2/engines.patch` on a frozen outline (`e2/outline.txt`) | 32f5b41; record runs 20.1 and 20.3, release check 20.6 | SIGNOFF OPEN, only mutants open (25 of 30 against 26); SIGNOFF FAIL under `--release` on that item alone, 29 passed, DEF bit for bit (run 20.6) |

Releases 1.4 and 2.0 were the same two configurations on release 1.2's sources. Their layouts are built by the same
scripts at commit a383900 (`make r14-gds`, `make e2-gds`), and they carry the scheduler's fault.

**Release 2.1, the two-engine derivative, is laid out, handed off and not signed off.** Every check of the sign-off
command passes on it but one: its mutant check catches 25 of 30 mutants where the bar is 26, because four of the
survivors act on logic that two engines never reach and the fifth needs 65,536 invalid requests (runs 19 and 20,
`signoff/pending`). `make signoff` therefore ends with NOT SIGNED OFF. It was last run whole at abe6bf9 (run 19.7);
this change was judged configuration by configuration (run 20). `signoff/nardoo_mcb_1g5_base_clock.toml` times
release 1.5's layout at 1.40625 GHz and is no release configuration. Open items stand in `signoff/pending`, which
lists only the derivative's.

## Build and test

Every output goes to `build/`, which is not committed. The main commands:

- `make ci` is the test command. It runs every CI step in order and ends with a count of passed and failed steps.
- `make bench` runs the testbench's twelve runs on the RTL.
- `make synth`, `make finish gds` and `make views` take release 1.1 through synthesis, the routed design and GDS to
  the hand-off views in `build/views/`.
- `make signoff` builds every configuration, runs its whole sign-off run and every own check on each layout, and
  prints SIGNED OFF only when all of them pass.
- `make eco-sources`, `make eco-layout eco-gds` and `make eco1-views eco1-checks` build and check release 1.2's change.
- `make r15-sources` writes release 1.5's sources into `build/r15/src`, and `make r15-bench`, `make r15-unit` and
  `make r15-order-bad` run its bench, its unit tests and the request-order scene's bad cases.
- `make r14-gds`, `make r14-views` and `make r14-checks` build and check release 1.5, the 1.5 GHz grade, in
  `build/r14`.
- `make e2-gds` builds release 2.1, the derivative, into `build/e2`, `make e2-views` writes its hand-off views and
  `make e2-checks` runs its own checks.

Every command is listed under Build commands in *Nardoo-MCB releases*.

## Tools

The sign-off command `signoff` judges the design, and the project needs it as the machine installs it. Nothing in the
project copies or wraps its checks: `make signoff` runs it on each configuration and reads its verdict. The project
also needs the machine's synthesis, router, simulator and equivalence check (`tools/README.rst` gives their versions
and the step that each runs), the open tools Verilator, OpenROAD, Yosys, KLayout and Rumur (for `make model` only),
and the installed ASAP7 platform of the flow scripts (`FLOW_HOME`).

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
| `doc/releases.rst` | Each release with its commit, runs, figures, changes and known limits; the full list of build commands |
| `runs/index.rst` | The table of runs and a record of each run that decided something (runs 07 and 08: release 1.0; runs 09 and 10: release 1.1; runs 11 and 12: release 1.2; runs 13 to 16: release 1.3; run 17: release 1.4, the 1.5 GHz grade, with the layouts of releases 1.3 and 1.1 timed at its period; runs 18 and 19: the two-engine derivative, release 2.0; run 20: releases 1.5 and 2.1) |
| `tools/README.rst` | The synthesis, layout, simulation and equivalence tools, their versions and the step each runs |
