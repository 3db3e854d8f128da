# Nardoo-MCB

Nardoo-MCB is the multi-carrier bonding distributor of a split-mount backhaul baseband. It takes the 400GbE packet
stream from the traffic manager on a 512-bit AXI4-Stream, holds it in a 16 KiB byte buffer and cuts it into fragments
that up to eight E-band and D-band modems carry in fixed-size frames, so that the far end can rebuild the packets from
the fragment headers. The block is one flat level, `nardoo_mcb`, on ASAP7 with a seven-layer stack (M1 to M7) at
1.40625 GHz, with five packing engines and 17 SRAM macros. Release 1.4 is its 1.5 GHz speed grade.

![Routed layout of nardoo_mcb release 1.4, 218.5 x 165.2 um](doc/r14_layout.png)

The picture is the routed design of release 1.4 (run 17.6, made by `make r14-picture`): the sixteen byte-buffer macros
in two rows along the north and south edges, the ACM table in the south-east corner, the seven reserved M7 bands
shaded and the groups of spare cells outlined in grey.

A two-engine derivative, `nardoo_mcb_e2`, is release 1.2's function at 32 bytes a cycle for a 200GbE product. It has
43,591 synthesized cells on a die of its own, 180.036 x 136.080 um (24,499 um2, 68% of the five-engine die), at the
specification's 56% starting utilization (*Nardoo-MCB plan*, Two-engine derivative). `doc/e2_layout.png` shows its
routed layout. Every release, its figures and its known limits are described in *Nardoo-MCB releases*
(`doc/releases.rst`).

## Targets and results

Release 1.4 is one layout timed at both clocks. The derivative's figures are the sign-off command's in the release
run (run 19.6), and its own checks' on the same layout.

| Target | Specification | Release 1.4 at 1.40625 GHz (run 17.9) | Release 1.4 at 1.5 GHz (run 17.7) | Two-engine derivative, release 2.0 (run 19.6) |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 1.40625 GHz (711.1 ps), 1.5 GHz (666.7 ps) for the grade; slack >= 0 | +61.4 ps; TT +131.6, FF +170.2 | +17.0 ps; TT +87.2, FF +125.7 | +21.3 ps at 1.40625 GHz; TT +128.4, FF +175.6 |
| Hold at SS, TT and FF | >= 0 with 8 ps uncertainty; release 1.4's goal +5 ps | +24.0 / +15.4 / +9.7 ps | +24.0 / +15.4 / +9.7 ps | +26.0 / +15.2 / +9.2 ps |
| Workload power at TT (sign-off) | release 1.4's goal: at most 84.29 mW at 1.5 GHz | 69.31 mW | 73.50 mW | 45.59 mW |
| Static IR drop per rail | at most 3% of 0.7 V (21 mV) | not run | VDD 1.49% (10.4 mV), VSS 1.90% (13.3 mV) | VDD 1.15% (8.08 mV), VSS 1.37% (9.56 mV) |
| Vt mix | SLVT at most 25% of cells | as at 1.5 GHz | 3.7% SLVT | 0.7% SLVT |
| Clock-pin slew | at most 60 ps at TT (sign-off) and at every tree pin at SS (own check) | as at 1.5 GHz | 38.7 ps at TT; every tree pin under 60 ps at SS | 40.5 ps at TT; worst tree pin 56.9 ps at SS |
| Port budgets, port-register skew | the specification's budgets in ns; port registers within 5% of the period of the mean clock arrival | as at 1.5 GHz (limit 35.6 ps) | met; 19.1 ps (limit 33.3 ps) | met; 23.2 ps (limit 35.6 ps) |
| DRC, LVS | clean, no DRC class beyond a stock ASAP7 block's | as at 1.5 GHz | 0 DRC violations in 75 of 374 windows; LVS passes | 0 in 54 of 266 windows; LVS passes |
| Layers and stack | M1 to M7; nothing on M8, M9, V7, V8; reserved bands empty | as at 1.5 GHz | stack checks pass | stack checks pass |
| Scan, equivalence | 16 chains, shift at 100 MHz; netlists equal to the RTL | as at 1.5 GHz | 16 chains shift end to end, setup +5,790 ps; both netlists proven equal, the bad case proven different | 16 chains shift end to end; both netlists proven equal, the bad case proven different |
| Coverage, mutants | lines and branches at least 90%; 26 of 30 mutants and 14 of 20 in control logic caught | as at 1.5 GHz | 99.8% and 99.4%; 27 of 30 and 19 of 20 | 99.8% and 99.4%; **25 of 30, one short (open)**, and 17 of 20 |
| Throughput, latency | at least 15.8 B/cycle per engine; at most 14 cycles | as at 1.5 GHz | 15.915 B/cycle; 11 cycles | 15.998 B/cycle; 11 cycles |
| Cells, die | about 85,000 instances (ceiling 170,000); about 4:3 at 56% starting utilization | as at 1.5 GHz | 80,818 synthesized, 96,409 placed; die 218.484 x 165.240 um | 43,591 synthesized (ceiling 96,000), 54,216 placed; die 180.036 x 136.080 um, frozen |

## Configurations

Each configuration of the sign-off command stands in `signoff/`, with its limits beside it.

| Configuration | What it is | Commit, runs of its figures | Verdict |
|---|---|---|---|
| `nardoo_mcb.toml` | Release 1.1, the base layout with spare cells and a routable abstract | 365d782; record run 09, release run 10 | SIGNOFF PASS under `--release` (runs 17.10, 18.6 and 19.7) |
| `nardoo_mcb_eco1.toml` | Release 1.2, a metal-only change of release 1.1 | b6f9e0c; runs 11 and 12 | SIGNOFF PASS under `--release` (runs 17.10, 18.6 and 19.7) |
| `nardoo_mcb_r13.toml` | Release 1.3, a lower-power layout of release 1.2's function | 017b49e; runs 15 and 16 | SIGNOFF PASS under `--release` (runs 17.10, 18.6 and 19.7) |
| `nardoo_mcb_1g5.toml` | Release 1.4, the 1.5 GHz speed grade of release 1.3 | b1d5bab; record run 17.7, release run 17.10 | SIGNOFF PASS under `--release` (runs 17.10, 18.6 and 19.7) |
| `nardoo_mcb_e2.toml` | The two-engine derivative, release 1.2's sources with `e2/engines.patch` on a frozen outline (`e2/outline.txt`) | abe6bf9 (design, bench, configuration), df74145; record run 19.6, release check 19.8 | SIGNOFF OPEN, only mutants open (25 of 30 against 26); SIGNOFF FAIL under `--release` on that item |

**Release 2.0, the two-engine derivative, is laid out, handed off and not signed off.** Every check of the sign-off
command passes on it but one: its mutant check catches 25 of 30 mutants where the bar is 26, because four of the
survivors act on logic that two engines never reach and the fifth needs 65,536 invalid requests (run 19,
`signoff/pending`). Run 19.7 was `make signoff` from a fresh clone of abe6bf9: releases 1.1 to 1.4 gave
SIGNOFF PASS under `--release` with their DEFs bit for bit, all 95 own steps passed, and it printed NOT SIGNED OFF after
212 minutes, since the derivative's part was given an option that a release run refuses; run 19.8 repeated that part
from a fresh clone of df74145 and failed under `--release` on the mutant item alone. `signoff/nardoo_mcb_1g5_base_clock.toml` times release 1.4's layout at
1.40625 GHz and is no release configuration. Open items stand in `signoff/pending`, which lists only the
derivative's.

## Build and test

Every output goes to `build/`, which is not committed. The main commands:

- `make ci` is the test command. It runs every CI step in order and ends with a count of passed and failed steps.
- `make bench` runs the testbench's twelve runs on the RTL.
- `make synth`, `make finish gds` and `make views` take release 1.1 through synthesis, the routed design and GDS to
  the hand-off views in `build/views/`.
- `make signoff` builds every configuration, runs its whole sign-off run and every own check on each layout, and
  prints SIGNED OFF only when all of them pass.
- `make eco-sources`, `make eco-layout eco-gds` and `make eco1-views eco1-checks` build and check release 1.2's change.
- `make r14-gds`, `make r14-views` and `make r14-checks` do the same for release 1.4, in `build/r14`.
- `make e2-gds` builds the derivative into `build/e2`, `make e2-views` writes its hand-off views and `make e2-checks`
  runs its own checks.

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
| `runs/index.rst` | The table of runs and a record of each run that decided something (runs 07 and 08: release 1.0; runs 09 and 10: release 1.1; runs 11 and 12: release 1.2; runs 13 to 16: release 1.3; run 17: release 1.4, the 1.5 GHz grade, with the layouts of releases 1.3 and 1.1 timed at its period; run 18: the two-engine derivative) |
| `tools/README.rst` | The synthesis, layout, simulation and equivalence tools, their versions and the step each runs |
