# Nardoo-MCB

Nardoo-MCB is the multi-carrier bonding distributor of a split-mount backhaul baseband. It takes the 400GbE packet
stream from the traffic manager on a 512-bit AXI4-Stream, holds it in a 16 KiB byte buffer and cuts it into fragments
that up to eight E-band and D-band modems carry in fixed-size frames, so that the far end can rebuild the packets from
the fragment headers. The block is one flat level, `nardoo_mcb`, on ASAP7 with a seven-layer stack (M1 to M7) at
1.40625 GHz, with five packing engines, 85,843 synthesized cells and 17 SRAM macros.

![Routed layout of nardoo_mcb, 218.5 x 165.2 um](doc/layout.png)

The picture is the routed design of run 06 (made by `make final-pictures doc-picture`): the sixteen byte-buffer
macros in two rows along the north and south edges, the ACM table in the south-east corner, and the seven reserved M7
bands shaded.

**Signed off.** The whole sign-off run of run 06 (`signoff run signoff/nardoo_mcb.toml`) ends in SIGNOFF PASS: 28
checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge. The project's own checks
(floorplan and scan targets, scan shift through all 16 chains, four-state reset, GDS stack checks, Vt mix, routed
gate, equivalence) passed on the same layout. The table gives the specification's targets against the figures of that
run, whose layout was built from the RTL and flow of commit 845d002; the commits after it change documents and add
a supply check to the finish stage, with the same DEF and netlist. Estimates and limits of these figures are listed
under Caveats.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 1.40625 GHz (711.1 ps), WNS >= 0 | WNS +24.8 ps | 06 |
| Hold at SS, TT and FF | >= 0 with 8 ps uncertainty | worst +9.6 ps | 06 |
| Uncertainty and OCV | setup 21 ps, hold 8 ps, 5% derate (10% on the macros) | in the constraints; sign-off sdc check passes | 06 |
| Port budgets | ingress 320 ps, requests and credits 390 ps, carriers 356 ps, APB 4 ns | met; port registers within 10.4 ps of the mean clock arrival | 06 |
| Throughput | >= 15.8 B/cycle per engine | 15.915 B/cycle (backlog windows; steady block rate 64.4 B/cycle) | 06 |
| First-byte latency | <= 14 cycles | 11 cycles | 06 |
| Instances | about 85,000 (ceiling 170,000) | 85,843 synthesized, 104,176 placed | 06 |
| Outline | about 4:3 at 56% starting utilization | die 218.484 x 165.240 um; 61.4% after tree, repair and buffers | 06 |
| Static IR drop | <= 3% per rail | 2.06% worst rail (14.4 mV) at 84.8 mW | 06 |
| Vt mix | SLVT <= 25% of cells | 3.2% SLVT (3,296 of 104,176 cells) | own check, 06 |
| Layers and stack | M1 to M7; nothing on M8, M9, V7, V8; reserved M7 bands empty | stack checks pass | own check, 06 |
| DRC, LVS | clean (ASAP7: no class beyond a stock block's) | 0 DRC violations; LVS passes | 06 |
| Scan | 16 chains, full scan | 16 chains shift end to end | own check, 06 |
| Clock-pin slew at TT | <= 60 ps | 38.6 ps | 06 |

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
| `runs/index.rst` | The table of runs and a record of each run that decided something |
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
| `make views` | Hand-off views: abstract with the reserved bands, Liberty per corner, netlist, constraints |
| `make signoff` | The design rebuilt to GDS, the whole sign-off run and the project's own checks |
| `make scan-sim`, `make xprop`, `make equiv` | Scan shift through every chain, four-state reset check, equivalence to the RTL |
| `make model` | The protocol models (outside CI) |

Every output goes to `build/`, which is not committed. Open items would stand in `signoff/pending`; there are none at
run 06.

## Caveats

- The SRAM macros have typical-only timing views, so paths through them are estimates (derated 10%), and their power
  is the specification's figure (1.2 mW for each buffer macro, 0.8 mW for the ACM table): sign-off reads run-time
  copies of their Liberty with the kit's placeholder power tables removed (`tech/macro_power_views.py`), so power and
  IR drop are estimates too.
- Sign-off's DRC ran the flow's KLayout deck on 75 of the die's 374 windows (its own sampling for a die this size);
  it found no marker outside the classes that stock blocks also break.
- The throughput figure is the engines' rate over windows in which the buffer holds a backlog. In steady state five
  engines are limited by the ingress (61.5 B/cycle of payload), and the block delivers 64.4 B/cycle of fragment
  bytes (*Nardoo-MCB verification*, Figures).
- Four mutants survive the bench (two change no output, one needs 65,536 events, one only reorders read grants);
  *Nardoo-MCB verification*, Mutants, gives each.
- The bench's far end does not model a carrier that delivers an old frame long after a core reset beyond one delayed
  carrier, and the protocol models run at reduced sizes (*Nardoo-MCB protocol model*).
