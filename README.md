# Nardoo-MCB

Nardoo-MCB is the multi-carrier bonding distributor of a split-mount backhaul baseband. It takes the 400GbE packet
stream from the traffic manager on a 512-bit AXI4-Stream, holds it in a 16 KiB byte buffer and cuts it into fragments
that up to eight E-band and D-band modems carry in fixed-size frames, so that the far end can rebuild the packets from
the fragment headers. The block is one flat level, `nardoo_mcb`, on ASAP7 with a seven-layer stack (M1 to M7) at
1.40625 GHz, with five packing engines, 85,843 synthesized cells and 17 SRAM macros.

![Routed layout of nardoo_mcb, 218.5 x 165.2 um](doc/layout.png)

The picture is the routed design of run 07 (made by `make final-pictures doc-picture`): the sixteen byte-buffer
macros in two rows along the north and south edges, the ACM table in the south-east corner, and the seven reserved M7
bands shaded. `doc/placement.png` shows the placed design with the wires hidden, and `doc/congestion.png` the
detailed route's track use by tile.

**Signed off.** Run 07 is `make signoff` as one command from a clean checkout of commit 4722e49, with an empty
`build/`: it rebuilt the design from the RTL to GDS and the hand-off views, and the sign-off command (`signoff run
signoff/nardoo_mcb.toml`) ended in SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt, levels, faults
and record having nothing to judge. Every own check passed on the same layout: floorplan and scan targets, scan shift
through all 16 chains, four-state reset, equivalence of both netlists to the RTL, GDS stack checks, Vt mix, routed
gate, hand-off constraints and the timing model comparison. `signoff/pending` holds no row. The table gives the
specification's targets against the figures of run 07; the commits after 4722e49 change documents, pictures, reports
and the congestion map's script, not the design or its layout. Estimates and limits of these figures are listed under
Caveats.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 1.40625 GHz (711.1 ps), WNS >= 0 | WNS +32.9 ps (func); TT +137.0, FF +176.5 | 07 |
| Hold at SS, TT and FF | >= 0 with 8 ps uncertainty | +25.9 (SS), +15.5 (TT), +9.3 ps (FF), both modes | 07 |
| Scan shift at 100 MHz | setup and hold met | setup +5,817 ps (SS), hold as above | 07 |
| Uncertainty and OCV | setup 21 ps, hold 8 ps, 5% derate (10% on the macros) | in the constraints; sign-off sdc check passes | 07 |
| Port budgets | ingress 320 ps, requests and credits 390 ps, carriers 356 ps, APB 4 ns | met; port registers within 8.8 ps of the mean clock arrival | 07 |
| Throughput | >= 15.8 B/cycle per engine | 15.915 B/cycle (backlog windows; steady block rate 64.4 B/cycle) | 07 |
| First-byte latency | <= 14 cycles | 11 cycles | 07 |
| Instances | about 85,000 (ceiling 170,000) | 85,843 synthesized, 99,255 placed | 07 |
| Outline | about 4:3 at 56% starting utilization | die 218.484 x 165.240 um (36,102 um2, the locked goal); 56.0% at the floorplan, 60.3% after tree, repair and buffers | 07 |
| Static IR drop | <= 3% per rail | VDD 1.42% (9.9 mV), VSS 2.06% (14.5 mV) at 84.2 mW | 07 |
| Vt mix | SLVT <= 25% of cells | 3.9% SLVT (3,914 of 99,255 cells) | own check, 07 |
| Layers and stack | M1 to M7; nothing on M8, M9, V7, V8; reserved M7 bands empty | stack checks pass | own check, 07 |
| DRC, LVS | clean (ASAP7: no class beyond a stock block's) | 0 DRC violations; LVS passes | 07 |
| Scan | 16 chains, full scan | 16 chains shift end to end | own check, 07 |
| Clock-pin slew at TT | <= 60 ps | 39.1 ps | 07 |

## Release 1.0

Release 1.0 is commit a6b73bb. From a fresh clone of it with an empty `build/`, `make signoff
SIGNOFF_ARGS='-j 6 --release'` rebuilt the design and the views and ran the sign-off command with the release bars:
SIGNOFF PASS with 29 checks passed (the record too, against run 07's figures), nothing open, and every own check
passing; `make views` then had nothing left to build (run 08, `runs/08_release_1_0.rst`). Its layout and figures are
those of run 07 above. The commits after a6b73bb add the run record and this section.

Closed in this release: the sign-off from a clean checkout, the frozen outline in the floorplan stage and the locked
die-area goal, an exact list of the 29 retimed registers, the plain verdict of `make signoff`, the hold buffers halved
(9,268 to 4,331) by scan chains in clock-leaf order and the macro clock pins' own buffers, an air delay on every
carrier of the bench's far end, and the hand-off views with their checks. What stays open is under Caveats.

The views handed over, built by `make views` into `build/views/` (*Nardoo-MCB integration notes*, Hand-off views):

| View | File |
|---|---|
| GDS | `nardoo_mcb.gds` |
| LEF abstract, reserved M7 bands free | `nardoo_mcb.lef` |
| Liberty timing models, SS, TT and FF | `nardoo_mcb_slow.lib`, `nardoo_mcb_typical.lib`, `nardoo_mcb_fast.lib` |
| Netlist | `nardoo_mcb.v` |
| SPEF (one set of extraction rules serves every corner) | `nardoo_mcb.spef` |
| Constraints of each mode, standing alone | `nardoo_mcb_func.sdc`, `nardoo_mcb_shift.sdc` |
| Stack set-up script | `tech/make_stack.tcl` in the repository |

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | The specification: function, clocks, resets, floorplan, budgets, targets, RTL freeze |
| `doc/interface.rst` | Ports, registers and the behaviour seen from outside |
| `doc/units.rst` | Unit boundaries and their timing contracts |
| `doc/design_review.rst` | Review findings and the test or run that covers each |
| `doc/verification.rst` | Testbench runs, figures, faults tried, mutants and results |
| `doc/protocol_model.rst` | The protocol models and what they found |
| `doc/constraints.rst` | Derivation of the constraints |
| `doc/integration.rst` | Notes for the chip integration team: views, pins, power feed, bands, clocks, scan |
| `runs/index.rst` | The table of runs and a record of each run that decided something (run 07: clean-checkout sign-off; run 08: release 1.0) |
| `tools/README.rst` | The synthesis, layout, simulation and equivalence tools, their versions and the step each runs |

## Build and test

The project needs the machine's synthesis, layout, simulation and equivalence tools (see `tools/README.rst`), the
open tools Verilator, OpenROAD, Yosys, KLayout and Rumur (for `make model` only), the installed ASAP7 platform of the
flow scripts (`FLOW_HOME`), and the sign-off command `signoff`, which judges the design.

| Command | What it does |
|---|---|
| `make ci` | The test command: every CI step in order, ending with a count of passed and failed steps |
| `make bench` | The testbench's twelve runs on the RTL |
| `make tech` | The seven-layer technology set-up, generated from the installed kit, and its test |
| `make synth`, `make counts` | Synthesis at the slow corner, and cell counts at two to five engines |
| `make place`, `make finish gds` | The layout flow to the placed design, then to the routed design and GDS |
| `make views` | Hand-off views in `build/views/`: GDS, LEF abstract with the reserved bands, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC of each mode |
| `make check-handoff-sdc`, `make model-compare` | The hand-off SDC against the project's on the final layout; the timing model's boundary slacks against the block's |
| `make signoff` | The design rebuilt to GDS and views, the whole sign-off run and the project's own checks; it ends with SIGNED OFF only on SIGNOFF PASS with every own check passing (`SIGNOFF_ARGS` passes options such as `--record`) |
| `make scan-sim`, `make xprop`, `make equiv` | Scan shift through every chain, four-state reset check, equivalence to the RTL |
| `make hold-report` | The hold buffers of a layout stage by the kind of path that they repair |
| `make model` | The protocol models (outside CI) |

Every output goes to `build/`, which is not committed. Open items would stand in `signoff/pending`; there are none at
run 07.

## Caveats

- The SRAM macros have typical-only timing views, so paths through them are estimates (derated 10%), and their power
  is the specification's figure (1.2 mW for each buffer macro, 0.8 mW for the ACM table): sign-off reads run-time
  copies of their Liberty with the kit's placeholder power tables removed (`tech/macro_power_views.py`), so power and
  IR drop are estimates too. The timing model's figures through the macros are estimates for the same reason.
- Sign-off's DRC ran the flow's KLayout deck on 75 of the die's 374 windows (its own sampling for a die this size);
  it found no marker outside the 12 rule classes that stock blocks also break (55,233 markers, not judged).
- The throughput figure is the engines' rate over windows in which the buffer holds a backlog. In steady state five
  engines are limited by the ingress (61.5 B/cycle of payload), and the block delivers 64.4 B/cycle of fragment
  bytes (*Nardoo-MCB verification*, Figures).
- Four mutants survive the bench (two change no output, one needs 65,536 events, one only reorders read grants);
  *Nardoo-MCB verification*, Mutants, gives each.
- The register-by-register RTL comparison lists 29 scheduler registers as retimed: synthesis rebuilt the logic of the
  lookup address and the age order, which differs from the RTL only on states not reachable from reset. The
  equivalence check proves that the netlist can replace the RTL.
- The bench's far end now delays every carrier by its own fixed air delay, so carrier 1 always opens the new epoch
  after a core reset, and a sequence number that appears in both epochs is not reached. The protocol models run at
  reduced sizes (*Nardoo-MCB protocol model*).
- About 2,500 of the 4,331 hold buffers sit on the input ports: the 0 ps minimum input delay, counted from a reference
  register whose clock takes the early derate against the capturing register's late one, is the specification's
  budget (*Nardoo-MCB constraints*: every minimum delay is 0) and was left (run 07).
- The hand-off SDC names one reference register for every corner, whose clock arrives up to 1.27 ps off the register
  that the sign-off command's `at_mean_arrival` picks at each corner alone; port slacks differ by as much. The timing
  model differs from the block by up to 4.8 ps at a port once the clock reconvergence credit is set aside
  (*Nardoo-MCB integration notes*).
