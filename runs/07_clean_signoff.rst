Run 07: sign-off from a clean checkout
======================================

Run 07 is the first ``make signoff`` as one command from a fresh clone, with ``build/`` a new empty link. It was run on
commit 4722e49 with ``make signoff SIGNOFF_ARGS='-j 6 --record' THREADS=8 LAYOUT_THREADS=8`` and took 49 minutes: 8 to
rebuild the design from the RTL to GDS and the hand-off views, 43 for the sign-off command and 4 for the project's own
checks. Its layout carries the hold-buffer fix described below, so the figures moved from run 06 and were recorded in
``runs/signoff.csv``. The script's last lines:

.. code-block:: text

   SIGNOFF PASS nardoo_mcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS floorplan
   PASS scan-shift
   PASS four-state
   PASS equivalence
   PASS stack
   PASS vt-mix
   PASS route-gate
   PASS handoff-constraints
   PASS timing-model

   sign-off command: SIGNOFF PASS
   own checks: 10 passed, 0 failed
   SIGNED OFF: the sign-off command passes and every own check passes

Nothing failed, so ``signoff/pending`` holds no row. The build step counts as the first of the ten own checks. The
goals check held the die area (36,102 um2) to the locked 36,100 to 36,105 um2.

.. list-table:: Figures against run 06
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Setup slack, func, SS / TT / FF (ps)
     - +24.8 / +140.0 / +177.9
     - +32.9 / +137.0 / +176.5
   * - Hold slack, func and shift, SS / TT / FF (ps)
     - +24.8 / +15.8 / +9.6
     - +25.9 / +15.5 / +9.3
   * - Setup slack, shift, SS / TT / FF (ps)
     - +5,815.5 / +5,867.3 / +5,897.6
     - +5,817.4 / +5,868.9 / +5,898.4
   * - Placed cells, cell area
     - 104,176, 16,157 um2
     - 99,255, 15,770 um2
   * - Utilization of the core
     - 61.4%
     - 60.3%
   * - Hold buffers
     - 9,268 (766.5 um2)
     - 4,331 (379.9 um2)
   * - Power in the workload run (TT)
     - 84.8 mW
     - 84.2 mW (clock 12.2, macros 20.5)
   * - Static IR drop, VDD / VSS
     - 2.06% worst rail
     - 1.42% (9.9 mV) / 2.06% (14.5 mV)
   * - Clock latency, skew, clock-pin slew at TT
     - 247.4, 28.5, 38.6 ps
     - 248.1, 28.5, 39.1 ps
   * - Port registers' spread from the mean arrival (SS)
     - 10.4 ps
     - 8.8 ps
   * - Wire length
     - 951,177 um
     - 945,228 um
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0
   * - Vt mix (own check)
     - 3.2% SLVT
     - 3.9% SLVT (3,914 of 99,255)

The bench figures, coverage (99.8% of lines, 99.4% of branches) and mutants (27 of 30, 19 of 20, survivors 0, 4, 9
and 98) are those of run 06.

Hold buffers
------------

Hold repair put 9,268 buffers into the run 06 layout: 6,745 at the clock tree stage, 1,977 on global routes and 546 in
the ECO stage, about 9% of its cells. ``make hold-report`` (``flow/hold_report.tcl``) walks every chain of hold buffers
back to its driver and forward to its loads, through up to six levels of logic, and classes it by its driver (an input
port) or else by its loads.

.. list-table:: Hold buffers of the final layout by class
   :header-rows: 1

   * - Class
     - Run 06
     - Run 07
     - Where it comes from
   * - Scan shift links (SI pins)
     - 4,374 in 3,170 chains
     - 552 in 417 chains
     - The layout: chains stitched by location before the tree
   * - Register file write inputs
     - 2,051 in 744 chains
     - 1,117 in 521 chains
     - The macro model's 50 ps hold, and the macros' clock pins level with their registers
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``
     - 2,489
     - 2,300
     - The budgets: 0 ps minimum input delay at the mean clock arrival
   * - ``car*_profile``, ``car*_req``, ``paddr``, ``scan_in``
     - 232
     - 218
     - The budgets, as above
   * - Register to register
     - 144
     - 160
     - Short functional paths; left
   * - Area, power (TT, the timer's default activity of 0.1 at the inputs)
     - 766.5 um2, 6.96 mW
     - 379.9 um2, 2.24 mW
     -

The scan links came from the layout. The placement stage stitches each chain by location after the first global
placement, before there is a clock tree, so 7,707 links joined flip-flops on two different leaf nets, often on both
sides of a clock gate. Such a link is a QN pin wired straight to the next SI, and at the fast corner the skew between
the two leaves and the 5% derate on the part of the tree that they do not share outgrew it. The clock tree stage
(``flow/restitch.tcl``) now puts each chain's flip-flops in runs that share a leaf net, keeping every chain's flip-flops
and both of its ends. 908 links still join two leaves, and a link inside a run gets full reconvergence credit: the worst
hold path of the whole layout is now such a link with no buffer, at +9.3 ps.

The register files' write data, address and enable come from flip-flops through an inverter, and the macro model asks
for 50 ps of hold at every corner, so with the macro clocked level with the registers each input needed three to five
buffers. The two clock pins of each register file were hung on one buffer. Each now has its own, which halves the load,
and the write clock's first buffer is fed a level higher where the tree allows it (banks 1 and 2; the other banks'
read clocks are already fed at the third level or above, and one more level would load a net that drives half the
tree). The rest of this class is the model's 50 ps of hold, and is left.

The input ports' class comes from the budgets. An input's minimum delay is 0 ps from the clock arrival at the reference
register that ``at_mean_arrival`` picks, and that register's clock takes the early derate while the capturing
register's takes the late one, with no common path to credit: about 15 ps at the fast corner, with 8 ps of uncertainty
and the flip-flop's 7 ps of hold on top. Each ingress bit needs about four buffers. It is left as the specification's
budget.

The hold slack of the layout hardly moved (+9.3 against +9.6 ps at FF) because the flow repairs hold to a 10 ps margin
in both runs. The setup slack at SS rose by 8.1 ps, and the utilization fell from 61.4% to 60.3%.

Worst paths
-----------

The sign-off reports ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` give these as the worst path of each group.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Path
     - Slack
   * - func SS setup, ``core_clk``
     - ``g_engine[1].u_engine.rd_line[12]`` to ``g_engine[0].u_engine.fetch_beat[6]``
     - +32.9 ps
   * - func SS setup, ``apb_clk``
     - ``u_apb.prdata[23]`` to port ``prdata[23]`` (4 ns output budget)
     - +5,815 ps
   * - func SS setup, crossing bounds
     - ``u_apb.cfg_wdata[0]`` to ``u_regs.access_wdata[0]`` (bounded to one core cycle)
     - +525.5 ps
   * - func and shift SS hold
     - ``g_engine[1].u_engine.frag_space[15]`` QN to ``frag_space[5]`` SI
     - +25.9 ps
   * - func and shift FF hold, ``core_clk``
     - the same scan link
     - +9.3 ps
   * - func and shift FF hold, ``apb_clk``
     - port ``paddr[3]`` to ``u_apb.cfg_addr[3]``
     - +11.7 ps
   * - shift SS setup, ``core_clk``
     - port ``scan_in[1]`` to ``u_ingress.wr_data[448]``
     - +7,760.8 ps

The worst setup path runs from one engine's read-line register through the comparison of the engines' read lines,
which decides which engine the shared bank port serves, into another engine's fetch decision. Its data part is 22
cells deep and takes 610 ps at SS, and the capturing engine's clock arrives 47 ps before the launching one's, of which
15 ps come back as reconvergence credit:

.. code-block:: text

   0.2750 ^ g_engine[1].u_engine.rd_line[12]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
   0.3385 v g_engine[1].u_engine.rd_line[12]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
   0.4743 v _09877_/Y (AND4x2_ASAP7_75t_SL)
   0.6078 v remap14687/Y (INVx4_ASAP7_75t_SL)
   0.7662 ^ g_engine[0].u_engine._16344_/Y (AND2x2_ASAP7_75t_SL)
   0.8848 v g_engine[0].u_engine.fetch_beat[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   0.9393 ^ g_engine[0].u_engine.fetch_beat[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.9177   data required time
   0.0329   slack (MET)

The classes that limit are these. Setup is limited by the engines' read-line arbitration (above). In the flow's own
timing of the same layout the next 40 endpoints, within 17 ps of the worst, are the output crossbar's credit counters,
the engines' fetch counters (``fetch_beat``, ``fetch_left``, ``fetch_line``, ``frag_req``) and the descriptor queue's head
pointer. Paths from the register files' outputs have 392 ps there, and into their read address 45 ps, which is why the
read clocks stay level with the registers. The input ports have 67 ps (carrier inputs) to 94 ps (ingress) of setup at
SS and 15 to 17 ps of hold at FF (``make model-compare``, the block's own column). Hold is limited by scan links inside one leaf net, which have clock
to QN and little else (+9.3 ps at FF with 22.7 ps of reconvergence credit), and by the APB inputs with their 0 ps
minimum delay. The bounded crossings between the clocks keep over 500 ps.

Pictures
--------

``make final-pictures picture doc-picture`` draws the routed design (``doc/layout.png``), the placed design with the
wires hidden (``doc/placement.png``: the macros in green, the region and bank-channel outlines, the seven reserved M7
bands in red) and the congestion map of the detailed route (``doc/congestion.png``, ``flow/route_usage.py``): each
5 um tile by the track use of its busiest layer, blue empty through green and yellow to red full. The busiest tile is
at 89% (M5); M6 averages 50% with the supply straps, and M7 22%. The two warm spots lie in the middle band between
the bank rows near its east end, and along the east edge behind the carrier ports.

Not run or left open
--------------------

- DRC ran on 75 of the die's 374 windows, the command's own sample for a die this size, and the 55,233 markers in the
  12 rules that stock blocks also break are not judged.
- Paths through the SRAM macros and the macros' power are estimates (typical-only views; power as the specification
  states it).
- The flow's own clock-slew report at the slow corner (``reports/4_cts_clock_slew.rpt``) shows three pins at 60.4 to
  60.5 ps against the 60 ps that the tree is built to: the root net's load, which feeds bank 5's macro clock buffers.
  Run 06 had the same three. Sign-off's limit applies at TT, where the worst clock pin is 39.1 ps.
- The write clock's higher feed applies to banks 1 and 2 only; the other banks' write inputs keep two or three hold
  buffers each.
- The hand-off SDC is written with ``at_mean_arrival``'s own procedures from the sign-off command's SDC file, and the
  views stage stops with an error if they change. The abstract obstructs M1 to M6 over the whole die, edge pins
  included, which was not tried with a top-level router. ``make model-compare`` prints its table and has no limit of
  its own: its differences are explained in *Nardoo-MCB integration notes*, Timing model.
- The release bars (``signoff run --release``) are run 08.
