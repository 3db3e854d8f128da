Nardoo-MCB integration notes
============================

Nardoo-MCB is delivered to the chip as one hard block, ``nardoo_mcb``, on ASAP7 with the seven-layer stack (M1 to M7).
It takes the traffic manager's 400GbE stream on its west edge and drives up to eight modem carrier ports on its east
edge, with APB, clocks, resets and scan on its south edge. It holds 17 SRAM macros and about 85,000 instances, and its
die is 218.484 x 165.240 um, frozen with the RTL together with the band positions and the feed points (*Nardoo-MCB
plan*, section RTL freeze).

``make views`` builds the hand-off views from the final routed design into ``build/views/``, which is not committed;
``make signoff`` rebuilds everything from a clean checkout and runs the sign-off. The README gives the sign-off state
and the run that made each figure.

Hand-off views
--------------

Every view is written from the files of the final layout stage (``6_final``) by ``make views``, which runs after
``make finish gds``. Its rules depend on those files and not on the flow's stage stamps, so it never starts the layout
flow again. A single view can be built by its file name, for example ``make build/views/nardoo_mcb.lef``. The files
that only the checks use go to ``build/views/work/``, which is not part of the hand-off.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views/``
     - Built by
     - What it is for
   * - GDS
     - ``nardoo_mcb.gds``
     - ``make gds``, copied by ``make views``
     - The chip's GDS merge. It holds the layout on M1 to M7 merged with the cells' layouts, with no shape on M8, M9,
       V7 or V8 and no block shape in a reserved M7 band.
   * - LEF abstract
     - ``nardoo_mcb.lef``
     - ``make views`` (``flow/views_abstract.tcl``)
     - Placement and routing of the chip. It holds the size and pins, an obstruction over the whole die on M1 to M6
       less a corridor into every signal pin, and on M7 an obstruction everywhere except in the seven reserved bands
       and on the VDD and VSS straps, which are the supply pins.
   * - Liberty timing model
     - ``nardoo_mcb_slow.lib``, ``nardoo_mcb_typical.lib``, ``nardoo_mcb_fast.lib``
     - ``make views`` (``flow/views_model.tcl``)
     - Chip timing with the block as one cell, in function mode, at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - Netlist
     - ``nardoo_mcb.v``
     - ``make finish``, copied by ``make views``
     - The final netlist with scan chains, clock gates and port buffers, for the chip netlist, LVS and flat timing
   * - SPEF
     - ``nardoo_mcb.spef``
     - ``make finish``, copied by ``make views``
     - Parasitics of the final routing, for flat timing at every corner
   * - SDC
     - ``nardoo_mcb_func.sdc``, ``nardoo_mcb_shift.sdc``
     - ``make views`` (``flow/views_sdc.tcl``)
     - The block's constraints for function and scan shift, standing alone (see Hand-off constraints)
   * - Stack set-up script
     - ``tech/make_stack.tcl``, in the repository
     - ``make tech`` runs it for the project
     - The seven-layer technology set-up from an installed ASAP7 kit (see Stack set-up script)

The kit has one set of extraction rules (``rcx_patterns.rules``), with no slow or fast variant, so one SPEF serves
every corner and the corners differ in their Liberty files only. The SPEF and the timing models are extracted with
the reserved bands empty. The top's buses in the bands couple to the block's M6 wires beneath them, and the chip's
own timing must cover that.

Before the abstract is written, the script writes a second abstract whose shapes are not grown and checks every M7
shape of the block in it (signal wires, straps and supply pins) against the bands. A shape that only touches a band
edge counts as outside. ``make check-abstract-bad`` runs the script with the first band widened over the straps of
the first column (``tests/cases/abstract_band_on_strap.sed`` applied to the layout's ``bands.txt``) and passes only
when the script stops on metal in a band.

Pin access in the abstract
--------------------------

Every signal pin of the abstract lies in a corridor cut out of the obstruction on its own layer. The corridor is the
pin's width plus the layer's minimum spacing on either side, and it runs from the die edge to 0.048 um past the end
of the pin. Everywhere else M1 to M6 stay blocked, and M7 is as described above. The top reaches a pin along the
pin's own track on the pin's layer, coming in from outside the block. The layers above and below stay blocked over
the pin, so the top cannot drop a via onto it. For example, ``s_axis_tdata[0]`` is an M4 pin from x = 0 to
0.118 um at y = 52.320 to 52.344 um, and its corridor spans x = 0 to 0.166 um and y = 52.296 to 52.368 um.

The obstruction rects on M4, M5 and M6 carry a design-rule width equal to the layer's minimum width
(``DESIGNRULEWIDTH``). Without it a router measures the spacing to a large obstruction rect with the wide-metal
rule of the layer's spacing table, 0.072 um, and a corridor of one minimum spacing is then too narrow (see the
router check below). The design-rule width is true because the block has no wider metal on these layers within
0.238 um of the die edge, which the abstract script checks.

The widths, spacings, areas, pitches, via landings and the keep-out below are read from the seven-layer technology
LEF, and the other rows follow from them. ``make floorplan`` computes the same figures and writes the spacing, pin
length and corridor depth of each layer to ``pin_corridors.txt`` beside the layout, where the abstract script reads
them.

.. list-table::
   :header-rows: 1

   * - Figure (um)
     - M4
     - M5
     - M6
   * - Pins
     - West and east, horizontal
     - South, vertical
     - West and east, horizontal
   * - Width W, spacing S
     - 0.024, 0.024
     - 0.024, 0.024
     - 0.032, 0.032
   * - Length for the minimum area (AREA / W)
     - 0.084
     - 0.084
     - 0.069
   * - Crossing tracks and via landing along the pin
     - M3 0.036 and 0.040, M5 0.048 and 0.046
     - M4 0.048 and 0.046, M6 0.064 and 0.054
     - M5 0.048 and 0.046, M7 0.064 and 0.054
   * - Length for a via on any track (pitch plus landing)
     - 0.094
     - 0.118
     - 0.118
   * - Pin length
     - 0.118
     - 0.118
     - 0.118
   * - End-of-line keep-out ahead of the pin's end
     - 0.048
     - 0.048
     - 0.048
   * - Corridor width, W + 2S
     - 0.072
     - 0.072
     - 0.096
   * - Corridor depth from the die edge
     - 0.166
     - 0.166
     - 0.166

A pin must hold the layer's minimum area and an access point. We take an access point to be a default via of the
layer above or below, centred on one of that layer's tracks, whose landing lies inside the pin. The tracks fall at
any offset from the die edge, so the pin needs one track pitch plus the landing to be sure of one such via. On M5
and M6 this gives 0.118 um, set by the 0.054 um landing of VIA56 and VIA67 on the 0.064 um tracks of M6 and M7. The
pin placer takes one length for horizontal and one for vertical pins, so the M4 pins, which need 0.094 um, share the
0.118 um of the M6 pins. The corridor goes on past the pin's end by the forward extension of the layer's end-of-line
keep-out (``LEF58_EOLKEEPOUT``), 0.048 um, which is larger than the spacing. A router that checks the pin's end as a
line end then finds it clear of the obstruction. The pins were 0.084 um (M4, M5) and 0.069 um (M6) long in
release 1.0, the minimum area alone.

The corridors must be true, so the block keeps every other net out of them. The floorplan stage lengthens the pins
and lines both sides of every corridor with a routing obstruction of the layer's minimum width, one spacing off the
pin and as long as the corridor is deep. The pin's own net leaves along its track or by a via. Pins two tracks
apart share the obstruction between them, so ``make floorplan`` makes 2,249 of them for the 1,809 pins. An
obstruction must not touch the pin, because the router counts that as a short. A first try that filled the spacing
beside each pin left 37,894 violations after detailed route (``make finish``), nearly all of them at the west and
east edges, where the pins' nets climbed to M7 to get away from their own pins.

Before the abstract is written, the script checks the final database and stops if any of the following is found:

- a pin shorter than its layer's pin length,
- a missing side obstruction, or any obstruction inside a corridor,
- a wire, via, supply wire, pin or cell of another net inside a corridor,
- a shape on M4 to M6 wider than the minimum width within 0.238 um of the die edge (the corridor depth plus the
  0.072 um wide-metal spacing).

``make check-abstract-corridors-bad`` runs the script on the final database with one fault of each kind added in
the session (``tests/cases/abstract_corridor_intruders.tcl``) and passes only when the script names all five. With
the corridors the layout still routes with no violation (``make finish``, ``6_final_slack.tsv``).

.. list-table::
   :header-rows: 1

   * - Layout (``make finish``)
     - Router violations
     - Setup WNS SS / FF (ps)
     - Hold WNS SS / FF (ps)
   * - Release 1.0
     - 0
     - 22.2 / 175.6
     - 26.1 / 9.6
   * - Release 1.0 with the pin corridors alone
     - 0
     - 24.6 / 180.2
     - 21.7 / 6.7
   * - Release 1.1 (run 09: corridors, spare cells, clock tree changes)
     - 0
     - 34.4 / 181.5
     - 22.9 / 7.1

Router check of the abstract
----------------------------

``make check-abstract-route`` routes the abstract in a scratch top. It reads the technology LEF, the cell LEFs and
the abstract, and nothing else of the block. The block sits in a die 2.304 um larger on every side, four times
0.576 um, the common period of the M1 to M7 tracks, so that the block's pins stay on the top's tracks. Each signal
pin is joined by a net to a top port of the same shape on the top's edge, on the same layer and track. The router
then runs pin access, global route and detailed route on the 1,809 nets. The check fails when a pin gets no access
point, when a net is not routed from port to pin, when a violation is left, or when a pin is unreachable for a
router that takes the obstruction as drawn. A crash or a missing report fails it too, since it passes only on its
closing PASS line.

The last test is there because the router is lenient with pins under an obstruction. It forgives a wire over the
block's obstruction where the wire also lies on the block's pin, and it measures no spacing from an obstruction edge
that the pin shares. Every pin of the 1.0 abstract therefore gets an access point and a clean straight route, in
this router and in OpenROAD's own. A chip router that takes the obstruction as drawn cannot reach such a pin. The
check counts a pin as unreachable when the top's wire to it crosses the obstruction or when the obstruction comes
within the layer's spacing of the pin.

``make check-abstract-route-bad`` turns the current abstract back into the form of release 1.0, with the whole die
blocked on M1 to M6 and the pins cut back to their old lengths (``tests/cases/abstract_1_0.py``), and passes only
when the check fails on unreachable pins. From the final layout the script gives a file identical, byte for byte,
to the abstract that the release's abstract script writes from the release layout.

The table gives the check on the abstracts that we tried. The hand-cut abstracts are copies of the 1.0 abstract
whose obstruction on M4 to M6 was cut by hand around the pins of 1.0. Their rows come from the check's script run
by hand on each copy, the others from the make targets. Times are wall clock at 4 threads, for the whole session.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Pins without access
     - Wires across the obstruction
     - Pins within a spacing of it
     - Violations
     - Result
     - Time (s)
   * - Release 1.0, as its abstract script writes it
     - 0
     - 1,809
     - 1,809
     - 0
     - Fail
     - 0.3
   * - Hand-cut, W + 2S, no design-rule width
     - 668
     -
     -
     -
     - Fail at pin access
     - 0.1
   * - Hand-cut, W + 2 x 0.072
     - 0
     - 0
     - 0
     - 0
     - Pass
     - 0.3
   * - Hand-cut, W + 2S with the design-rule width
     - 0
     - 0
     - 0
     - 0
     - Pass
     - 0.3
   * - Hand-cut as above, corridor ending at the pin's end
     - 0
     - 0
     - 1,809
     - 0
     - Fail
     - 0.5
   * - Hand-cut, corridor of the pin's width alone
     - 0
     - 0
     - 1,809
     - 0
     - Fail
     - 0.6
   * - Current (``make check-abstract-route``)
     - 0
     - 0
     - 0
     - 0
     - Pass
     - 1.1
   * - 1.0 form of the current (``make check-abstract-route-bad``)
     - 0
     - 1,809
     - 1,809
     - 0
     - Fail, as it should
     - 1.1

So the router needs the corridor's width and nothing more. A straight approach needs no depth past the pin, and
the 0.048 um past its end is there for the end-of-line rule. The same script run in OpenROAD's own router gave the
same verdicts on the current abstract and on its 1.0 form, in 22 s and 14 s. Note that the check routes only
straight runs in line with the pins. It does not try the top's own congestion along the block's edges.

Hand-off constraints
--------------------

The project's SDC files count every port budget from the clock arrival at one register, the one nearest the mean
arrival of its clock's registers. They take that register from ``at_mean_arrival``, a procedure of the sign-off
command that integration does not have. ``make views`` therefore writes one SDC per mode that stands alone. It
reads the project's file on the final database with the extracted parasitics, as the flow does, and then runs it
once more command by command, writing each command out with its values resolved. The result has the same clocks,
uncertainty, derates, case analysis, drivers, loads and exceptions as the project's file, and every comment stays
where it was, so each exception keeps its written reason. It sources nothing and calls no procedure, and it states
its units (``set_units -time ps -capacitance fF``).

Each budget names its reference register by ``-reference_pin``, a clock pin of the final netlist.
``at_mean_arrival`` picks the register afresh in each session, and sign-off times one corner a session, so it gives a
different register at SS, TT and FF. One SDC can name only one, so we take the register whose early and late clock
arrivals lie nearest those of the three. Each file lists the three, the register that it names, and that register's
clock arrival at every corner next to the mean of the clock's registers. The figures below come from ``make views``
on the layout of run 09.

The script finds these registers with its own timing queries and uses no procedure of the sign-off command beyond
``at_mean_arrival`` itself. With all three corners loaded, it reads the early and late clock arrival of every
rising-edge register of the clock at each corner (macros are left out) and takes the midpoint of the two. The
register nearest the mean of the midpoints at a corner is the one that ``at_mean_arrival`` gives when that corner is
timed alone. The named register is the one whose early and late arrivals are nearest those three registers at every
corner, and the largest of those differences is the recorded offset. As a cross-check, the script also calls
``at_mean_arrival`` with the three corners loaded, which returns the register nearest the mean at every corner at
once. When our own ranking puts a different register first, the script stops, because the registers or arrivals
that it counts would then differ from the sign-off command's. ``make check-handoff-reference-bad`` runs a copy of
the script that ranks the registers farthest from the mean first (``tests/cases/reference_farthest.sed``) and passes
only when the script stops on that disagreement.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin
     - Off the per-corner registers (ps)
     - Early/late arrival at SS, TT, FF (ps)
   * - ``core_clk``
     - ``spare_079_dff_1/CLK``
     - 0.87
     - 233.1/274.9, 176.6/207.4, 146.0/170.6
   * - ``apb_clk``
     - ``u_apb.prdata[25]$_DFFE_PP_/CLK``
     - 0.00
     - 71.7/84.1, 53.3/62.3, 43.1/50.0

In release 1.1 the ``core_clk`` register is a spare flip-flop, which sits on a leaf net like any register (plan,
Spare cells). A metal-only change that uses it keeps its clock pin on that net and so keeps the reference. A change
that moves its clock pin must write the hand-off files again.

From release 1.3 the ``core_clk`` reference must be a port register, one that takes its data from an input or gives
it to an output whose budget counts from ``core_clk``. The scan ports are left out, because the ends of a chain are
registers of the logic inside. A spare flip-flop never qualifies, so a metal-only change is free to use any spare.
The make variable ``VIEWS_PORT_REFERENCE`` names the clocks that follow this rule. Release 1.3's targets set it to
``core_clk``, and without it ``make views`` writes the same files as before, byte for byte.

The port registers sit at the die edge, and their clock arrives a few picoseconds off the mean, so one reference pin
with the budgets as written would move every port budget by that much. We therefore move the budgets instead of the
limits. Every budget of the clock is moved by the per-corner registers' arrival less the named register's own, early
and late separately, taking the midpoint over the three corners. It is the same sum that adds the reference register's
arrival to the budgets of the timing model's wrapper. The script names the port register that is nearest once moved,
and the file records the moves and the offset that is left, which the checks read as before. An input's maximum
budget takes the late move and its minimum the early one. An output's maximum budget takes the early move and its
minimum the late one, each with the sign reversed. In release 1.3's files, for example, the ingress inputs' ``-max
320`` reads ``-max 326.0600`` and their ``-min 0`` reads ``-min 2.9600``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin (release 1.3)
     - Off the per-corner registers, unmoved / moved (ps)
     - Moves, early / late (ps)
   * - ``core_clk``
     - ``u_out_xbar.g_port[5].port_data[36]$_DFF_P_/CLK``
     - 6.39 / 0.49
     - +2.96 / +6.06
   * - ``apb_clk``
     - ``u_apb.prdata[21]$_DFFE_PP_/CLK``
     - 0.48
     -

On release 1.3's layout (run 13.8) ``make r13-check-handoff-sdc`` passed with a largest port difference of 0.49 ps
within the 1.49 ps limit, and ``make r13-model-compare`` within its limit of 1.59 ps. The register that is named
depends on the layout's clock arrivals, and so may change with any new layout. ``make
check-handoff-reference-spare-bad`` runs a copy of the script that takes its candidates from the spare flip-flops
(``tests/cases/reference_spare.sed``) and passes only when the script stops on a spare reference. Without
``VIEWS_PORT_REFERENCE`` it runs with ``core_clk``, so it serves releases 1.1 and 1.2 as well.

Integration must keep the following when it uses the files:

- The reference pins are flat names of the final netlist. In chip-level timing they take the block's instance path
  in front, and the registers must keep their names through any change to the netlist.
- Function mode holds ``scan_en`` at 0. Both clocks are propagated, since the files describe a built tree.
- The reset bounds and the bounds between ``core_clk`` and ``apb_clk``, with their hold checks cut, hold only for
  the reset synchronizers and the APB handshake that *Nardoo-MCB constraints* describes. They must not be widened
  into false paths.
- The budgets assume a ``BUFx4_ASAP7_75t_L`` on every input and 4 fF on every output. The top's own drivers and
  loads must be no worse, and its side of each interface must be balanced to the reference register's arrival.

``make check-handoff-sdc`` holds the hand-off files to the project's. It times each file on the final database with
the SPEF, every mode at SS and FF in a session of its own as sign-off does, and fails when a worst setup or hold
slack differs by more than 0.5 ps, when a port's own slack differs by more than 1 ps (both limits widened by the
reference register's offset, which the file records), when a port is timed under one
file and not the other, when the timer gives any message while it reads either file, or when a figure is missing.
Port slacks and, from release 1.2, the worst slacks are compared without clock reconvergence credit. The credit
depends on how much of the clock tree the reference register shares with each port register, so another reference
register moves a slack by several picoseconds while the budgets stay the same. On release 1.2's layout,
at_mean_arrival picked ``u_apb.state[1]`` at SS in place of ``u_apb.prdata[25]`` (their clocks arrive within 0.05 ps),
and the worst shift setup slack with the credit read 2.6 ps lower under the project's file for that reason alone
(``prdata[19]``), against 0.02 ps without it. The figures below are release 1.1's, taken with the credit. ``make check-handoff-sdc`` on the layout of run 09 gave:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup (ps), project / hand-off
     - Worst hold (ps), project / hand-off
   * - ``func``
     - SS
     - 34.4 / 34.4
     - 22.9 / 22.9
   * - ``func``
     - FF
     - 181.5 / 181.5
     - 7.1 / 7.1
   * - ``shift``
     - SS
     - 5830.4 / 5830.4
     - 22.9 / 22.9
   * - ``shift``
     - FF
     - 5903.9 / 5903.9
     - 7.1 / 7.1

The largest port difference was 0.87 ps, within the 1.87 ps that the 0.87 ps offset allows.
``make check-handoff-sdc-bad`` deletes the setup budget of the carrier
inputs from a copy of the function-mode file (``tests/cases/handoff_sdc_no_input_delay.sed``) and passes only when
the check fails. On the layout of run 09 it failed on 113 figures, among them the worst setup slack at FF (181.5 ps
against 208.5 ps).

Timing model
------------

Each model is written by the router's timing model command in a session of its own. With several corners loaded,
the fast model takes the slow corner's clock-to-output and hides hold misses at the top. It is written from a copy of
the function-mode hand-off SDC without ``set_driving_cell``, because the driving cell would be counted into every arc
and then again at the top by the real driver. A model holds the checks and arcs of every port against ``clk`` and
``pclk``, the clock tree's delay to the registers, and the pins' loads and limits.

- The models cover function mode. ``scan_en`` is held at 0 and has no arc, so scan shift is timed at the chip level
  on the netlist and SPEF with ``nardoo_mcb_shift.sdc``.
- The SRAM macros have typical-only Liberty views, derated by 10% each way. Every figure of a model that rests on
  them is an estimate at SS and FF, among them the minimum period of ``clk``, which covers the paths through the
  macros. Each library's comment says so. The ports are registered next to their pins, so no port arc passes
  through a macro.
- The reset inputs carry a setup check against ``clk`` or ``pclk`` in place of the one-cycle bound of the SDC.

``make model-compare`` times each of the SS and FF models in a wrapper netlist generated from the block's port
declarations. The wrapper's ports take the function-mode budgets of the hand-off SDC, with the reference register's
arrival at that corner added to each, since the model has no register pin to refer to. The worst slack of each port
group is set beside the block's as sign-off times it, with the project's SDC on the final database and SPEF (the same
timing that ``make check-handoff-sdc`` uses). The block's clock reconvergence credit is set aside, since the model
cannot carry it. The check fails when a group differs by more than the limit below, when a port is timed on one side
and not the other, when a figure is missing or when a line of its inputs cannot be read, and it names each group
that fails and by how much. The table gives the model's worst slack less the block's (ps), without the credit, from
``make model-compare`` on the layout of run 09. The credit is in brackets where the block has one.

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``s_axis_*`` inputs
     - +1.0
     - +0.6
     - +0.2
     - -1.0
   * - ``s_axis_tready``
     - +0.3 (17.6)
     - +0.8 (17.6)
     - -1.2 (5.9)
     - -0.1 (5.9)
   * - ``car*_`` inputs
     - +0.9
     - +0.6
     - +0.2
     - -1.0
   * - ``car*_`` outputs
     - 0.0 (9.8)
     - +1.0 (9.8)
     - -1.2 (16.2)
     - +0.2 (5.9)
   * - APB inputs
     - +0.1
     - -0.2
     - 0.0
     - -0.1
   * - APB outputs
     - -0.4 (9.9)
     - +0.1 (7.4)
     - -0.2 (5.1)
     - +0.1 (4.0)

At the outputs the block's own timing credits the part of the clock tree that the port register shares with the
reference register. The model refers to its clock pin and cannot carry that credit, so at the top it is pessimistic
at the outputs by the bracketed figures. The timer takes no credit on the input side.

Without the credit the groups differ by 1.2 ps at most. Two things could move them apart. The first is the clock pin's
load. The budgets assume a ``BUFx4_ASAP7_75t_L`` on every input, ``clk`` included, and the timer counts a driving cell
as its delay into the port's load less its delay into no load. The model's ``clk`` pin carries the port's net as one
load, and in the block the same buffer drives that net as routed. Since release 1.1 a clock buffer stands beside the
``clk`` pin (plan, Clock tree), so that net is 2.92 fF of short wire and one buffer input, and the lumped pin and the
routed net give nearly the same delay. In release 1.0 the pin carried the whole wire to the root buffer (13.09 fF), and
the lumped pin came out 4.6 ps late. The second is the reference register. The wrapper's budgets count from the
hand-off SDC's one register, sign-off's from the register that ``at_mean_arrival`` gives at each corner, and every
port slack moves by the difference of their clock arrivals.

The limit of every group at both corners is the sum of three terms.

.. list-table::
   :header-rows: 1

   * - Term
     - ps
     - Where it comes from
   * - Clock pin load
     - 0.6
     - The driver's delay at ``clk (in)`` in the wrapper less that in the block: 5.00 - 4.85 = 0.15 ps late and
       3.58 - 3.50 = 0.08 ps early at SS, and 2.60 - 2.06 = 0.54 ps at FF
       (``build/views/work/model_check/model_slow_setup.rpt`` and the fast one, against
       ``build/views/work/clock_paths_func.rpt``, written by ``make views``), rounded up.
   * - Model tables
     - 0.5
     - The model's arcs are tables over transition and load, and the wrapper's values fall between their points.
       The APB groups, where the other two terms stay below 0.1 ps, differ by up to 0.4 ps.
   * - Reference register offset
     - 0.87
     - Read from the hand-off SDC, the largest of its clocks (``core_clk``). The check takes the figure from the
       file, as ``make check-handoff-sdc`` does.
   * - Limit
     - 1.97
     -

``MODEL_CLOCK_LOAD`` and ``MODEL_TABLE_MARGIN`` in ``flow/views.mk`` hold the first two terms. They follow from this
layout's clock net, so a layout whose ``clk`` pin, port buffer or root buffer changes needs them derived again. In run
09's layout the largest difference is 1.2 ps (carrier outputs and ``s_axis_tready``, setup at FF), 0.77 ps inside the
limit.

The model is optimistic by up to 1.0 ps on input setup and output hold of ``core_clk`` ports. Keep that margin on
those paths at the top, or time them flat on the netlist and SPEF.

``make model-compare-bad`` copies the SS model with the late clock-to-output arc of ``s_axis_tready`` made 10 ps slower
(``tests/cases/model_late_ready.awk``), times it in the wrapper and passes only when the comparison fails on that
group. On run 09's layout the model's setup slack there came out 10.24 ps below the block's, 8.27 ps beyond the
limit.

Releases 1.5 and 2.1
--------------------

Releases 1.5 and 2.1 replace releases 1.4 and 2.0. They have the same ports, registers, clocks, modes, port budgets,
outlines, bands, feed points and pin rules, and differ from them at the ports only in the order in which requests are
served and in ``ID``, which reads ``0x4E4D_0200`` (*Nardoo-MCB interface*, APB). Both are new layouts from
synthesis on, so a top takes every view of the release again. Releases 1.4 and 2.0 are built at commit a383900.

.. list-table::
   :header-rows: 1

   * - Release
     - Grade
     - Views
     - Built by
   * - 1.5
     - 1.5 GHz
     - ``build/r14/views/``
     - ``make r14-views``
   * - 2.1 (two engines)
     - 1.40625 GHz
     - ``build/e2/views/``
     - ``make e2-views``

Release 1.5's LEF comes from release 1.1's pins and outline by the same scripts (byte for byte release 1.1's, run 20.5). Its hand-off SDC
takes the port register ``u_scheduler.profile_in[7][0]$_DFF_P_/CLK`` as the ``core_clk`` reference, 9.95 ps off the
per-corner registers unmoved, with the budgets moved by -8.43 ps early and -9.66 ps late, and
``u_apb.prdata[15]$_DFFE_PP_/CLK`` for ``apb_clk``. ``make r14-check-handoff-sdc`` passed with a largest port
difference of 0.40 ps (limits 1.30 ps worst and 1.80 ps at the ports), ``make r14-model-compare`` passed, and the
abstract routed all 1,809 pins in the scratch top with no violation (run 20.4).

Release 2.1's hand-off SDC takes the port register ``u_scheduler.profile_in[1][2]$_DFF_P_/CLK`` as the ``core_clk``
reference, 5.33 ps off the per-corner registers unmoved, and ``u_apb.prdata[6]$_DFFE_PP_/CLK`` for ``apb_clk``. ``make
e2-check-handoff-sdc`` passed with a largest port difference of 0.81 ps (limits 1.31 ps worst and 1.81 ps at the
ports), ``make e2-model-compare`` passed, and the abstract routed all 1,809 pins in the scratch top with no violation.

Timed and powered at 1.40625 GHz with the base limits (``make r14-base-clock``, run 20.4), release 1.5 gives +61.8 ps
of setup at SS (TT +138.9, FF +176.1), hold +25.3 / +15.2 / +9.7 ps and 69.56 mW on the workload, against release
1.4's +61.4 ps and 69.31 mW, so it serves both clocks as release 1.4 did.

Power at the workload, the sign-off command's figure and our own breakdown of the final layouts (``make r14-power``
at 0.666666 ns, ``make e2-power``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 at 1.5 GHz (runs 20.2, 20.4)
     - Release 2.1 (runs 20.1, 20.4)
   * - Workload at TT, sign-off
     - 73.77 mW
     - 45.39 mW
   * - Workload at TT, our breakdown
     - 75.53 mW
     - 46.27 mW
   * - Idle fill at TT, our breakdown
     - 34.63 mW
     - 30.84 mW
   * - Leakage of the standard cells at SS, our breakdown
     - 1.020 mW
     - 0.466 mW
   * - Static IR drop, sign-off
     - VDD 1.51% (10.6 mV), VSS 1.89% (13.3 mV)
     - VDD 1.15% (8.06 mV), VSS 1.13% (7.88 mV)

The sections on release 1.4 and on the two-engine derivative below give release 1.4's and release 2.0's figures. Their
findings hold for the new layouts in kind, but the counts are those of the old layouts: the ingress hold cells of the
derivative, for example, were counted on release 2.0 and not again.

Release 1.2
-----------

Release 1.2 changes only metal (*Nardoo-MCB plan*, Metal-only changes), so a top built on release 1.1 keeps its
floorplan, its placement of the block and its power feed. ``make eco1-views`` writes the same files as ``make views``
into ``build/eco1/views``. The abstract is the same file as release 1.1's, byte for byte, since pins, outline,
obstructions and corridors did not change. The netlist, SPEF and GDS differ in the 45 nets at the register block. The
Liberty models are written anew from the changed layout, and their tables differ from release 1.1's in places. Each
release's models are held to its own block by the timing model comparison; the two releases' models were not compared
with each other. The hand-off SDC names
``spare_079_dff_1`` for ``core_clk`` as before, now 0.88 ps off the registers that at_mean_arrival picks, and
``u_apb.prdata[19]`` for ``apb_clk`` in place of ``u_apb.prdata[25]`` (0.04 ps). A top must take the constraints of
the release that it builds with. The hand-off SDC check, the timing model comparison (limit 1.98 ps) and the
abstract's router check pass on release 1.2's views, and the abstract's router check gives the same result as for
release 1.1 (1,809 pins, 0 unreachable, 0 violations).

At the top, the change can show only at ``prdata[0]`` and ``pslverr``, whose output registers and paths to the ports
are those of release 1.1. Software can read the release from ``ID[7:0]``.

Release 1.3
-----------

Release 1.3 is a new layout of release 1.2's function (*Nardoo-MCB plan*, Power). Synthesis adds clock gates, the tree
and the cells' Vt change, and every cell may sit elsewhere, but the outline, every pin with its layer, place and order,
the bands, the feed points and the grid's straps are release 1.1's. The abstract is the same file as release 1.1's,
byte for byte (``make r13-lef``), so a top built on release 1.1 or 1.2 keeps its floorplan and its power feed and
changes only the timing and power views that it reads. ``make r13-views`` writes the views into ``build/r13/views``.

Each release has its own views, and a top must take all of them from the one release that it builds with:

.. list-table::
   :header-rows: 1

   * - Release
     - Views
     - Built by
   * - 1.1
     - ``build/views/``
     - ``make views``
   * - 1.2
     - ``build/eco1/views/``
     - ``make eco1-views``
   * - 1.3
     - ``build/r13/views/``
     - ``make r13-views``

The power that the top budgets with is our own breakdown of each release's final layout (``make power-breakdown``),
at TT with the activity of the bench's workload run, and at idle with that of its idle_fill run, which is the nearest
to idle that the bench has. The macros count at the specification's figure, 20.0 mW in all, in every row. Leakage is
that of the standard cells. The sign-off command's own workload figure, which the release's target is set on, is given
beside ours.

.. list-table::
   :header-rows: 1

   * - Release
     - Workload at TT (mW, own)
     - Idle at TT (mW, own)
     - Leakage at TT (mW)
     - Leakage at SS (mW)
     - Workload at TT (mW, sign-off)
     - Run
   * - 1.1
     - 86.12
     - 39.27
     - 0.187
     - 1.567
     - 84.3
     - 13 (own), 09
   * - 1.2
     - 86.13
     - 39.27
     - 0.187
     - 1.567
     - 84.29
     - 13 (own), 11
   * - 1.3
     - 77.08
     - 34.80
     - 0.084
     - 0.766
     - 75.41
     - 13.8 (own), 15

The per-rail current follows from the workload figure: release 1.3 draws about 108 mA a rail at 0.7 V where releases
1.1 and 1.2 draw about 120 mA, so the feed points carry less. The static drop of each release is in its sign-off
record (runs 09, 11 and 15).

Release 1.3's hand-off SDC names a port register for ``core_clk`` (see Hand-off constraints), so a metal fix of a later
release may use any spare flip-flop.

Release 1.4
-----------

Release 1.4 is the 1.5 GHz speed grade of release 1.3 (*Nardoo-MCB plan*, Speed grade): the same function, outline,
pins, bands, feed points, grid and abstract, laid out anew for a core clock of 666.7 ps. Its LEF is release 1.1's byte
for byte (``make r14-lef``), so a top built on any earlier release keeps its floorplan and takes only release 1.4's
timing and power views. ``make r14-views`` writes them into ``build/r14/views``; the files are those of the table
under Hand-off views.

.. list-table::
   :header-rows: 1

   * - Release
     - Grade
     - Views
     - Built by
   * - 1.1
     - 1.40625 GHz
     - ``build/views/``
     - ``make views``
   * - 1.2
     - 1.40625 GHz
     - ``build/eco1/views/``
     - ``make eco1-views``
   * - 1.3
     - 1.40625 GHz
     - ``build/r13/views/``
     - ``make r13-views``
   * - 1.4
     - 1.5 GHz
     - ``build/r14/views/``
     - ``make r14-views``
   * - 2.0 (two engines)
     - 1.40625 GHz
     - ``build/e2/views/``
     - ``make e2-views``

A top must take every view from the one release that it builds with. Release 1.4's hand-off SDC gives ``core_clk`` at
666.666 ps. Its port budgets are the specification's in ns, as for the base grade, so the block's share at each port is
44.4 ps less (*Nardoo-MCB plan*, Speed grade, Period and budgets). The ``core_clk`` reference is the port register
``u_out_xbar.g_port[2].port_data[98]$_DFF_P_/CLK``, 11.66 ps off the per-corner registers unmoved, with the budgets
moved by -10.27 ps early and -11.47 ps late (run 17.6). The carrier port registers stand about 11 ps after the mean at
SS, because the tree stage delays the port gates that it clocked early (plan, Speed grade). ``make
r14-check-handoff-sdc`` passed with a largest port difference of 0.27 ps within its 1.27 ps limit, and ``make
r14-model-compare`` passed.

Power at 1.5 GHz, our own breakdown of the final layout (``make r14-power``, the bench's workload and idle_fill runs
at 0.666666 ns, macros at the grade's figures, 21.33 mW and 0.57 mW at their pins), and the sign-off command's workload
figure:

.. list-table::
   :header-rows: 1

   * - Release (grade)
     - Workload at TT (mW, own)
     - Idle at TT (mW, own)
     - Leakage at TT (mW)
     - Leakage at SS (mW)
     - Workload at TT (mW, sign-off)
     - Run
   * - 1.4 (1.5 GHz)
     - 75.28
     - 34.51
     - 0.108
     - 0.879
     - 73.50
     - 17.6 (own), 17.7

By group, release 1.4 at 1.5 GHz draws 13.44 mW in the clock network against release 1.3's 17.95 mW at 1.40625 GHz,
21.61 mW in the sequential cells, 18.33 mW in the combinational cells and 21.90 mW in the macros. The per-rail current
is about 108 mA at 0.7 V, as for release 1.3.

Release 1.4 at the base clock. The same layout timed and powered at 1.40625 GHz with the base limits
(``signoff/nardoo_mcb_1g5_base_clock.toml``, ``make r14-base-clock``, which runs the sign-off command with ``--only
slack,power``; it is no release configuration):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 at 1.5 GHz (run 17.7)
     - Release 1.4 at 1.40625 GHz (run 17.9)
     - Release 1.3 at 1.40625 GHz (run 15)
   * - Setup func SS / TT / FF (ps)
     - +17.0 / +87.2 / +125.7
     - +61.4 / +131.6 / +170.2
     - +18.8 / +106.2 / +152.8
   * - Hold SS / TT / FF (ps)
     - +24.0 / +15.4 / +9.7
     - +24.0 / +15.4 / +9.7
     - +27.1 / +15.8 / +10.4
   * - Workload power at TT, sign-off (mW)
     - 73.50
     - 69.31
     - 75.41

So one part serves both clocks: release 1.4 meets the base grade with 61.4 ps of setup to spare and draws less than
release 1.3 there. Its views describe the part at 1.5 GHz; a top that runs it at 1.40625 GHz takes the same views with
its own clock, and the port budgets then leave the block the base grade's share.

Two-engine derivative
---------------------

``nardoo_mcb_e2`` is release 1.2's function with two packing engines, 32 bytes a cycle, for a 200GbE product
(*Nardoo-MCB plan*, Two-engine derivative). It has the same ports, registers, clocks, modes, port budgets and limits
as the five-engine part, so a top drives it with the same logic, but it is a part of its own with a smaller outline.
Software tells the two apart by ``CONFIG``, whose engine field reads 2 (5 on the five-engine part); ``ID`` reads
0x4E4D_0101 on both.
Nothing of the five-engine floorplan carries over, and a top built for it must be floorplanned again. ``make
e2-views`` writes its views into ``build/e2/views``, the files of the table under Hand-off views. The hand-off SDCs
are also committed under ``e2/views/``, and the sign-off configuration holds them to the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - Item
     - Two-engine derivative
     - Five-engine part (releases 1.1 to 1.4)
   * - Die
     - 180.036 x 136.080 um (24,499.3 um2)
     - 218.484 x 165.240 um (36,102.3 um2)
   * - Reserved M7 bands
     - six, 9.984 to 10.048 um wide, one in the middle of each 30 um column
     - seven
   * - Feed points of each net
     - 24, four rows of six on the fed straps
     - 35
   * - Pins, east / west / south
     - 1,112 / 579 / 118, carrier slots of 16.26 um in modem order
     - the same counts on longer edges
   * - Synthesized cells, placed cells
     - 43,591 and 54,216
     - 80,818 and 96,409 (release 1.4)

The bands and feed points are frozen in ``e2/outline.txt``. Bands start at x = 10.000, 40.016, 70.032, 100.048,
130.000 and 160.016 um and end at 20.048, 50.000, 80.016, 110.032, 140.048 and 170.000 um. The fed VDD straps stand at
x = 4.496 + 30k um and the fed VSS straps at x = 25.488 + 30k um (k = 0 to 5), with feed points at y = 23.04, 53.04,
83.04 and 113.04 um on each. The pins keep the five-engine part's layers (M4 and M6 on the west and east, M5 on the
south) at a step of two tracks, and the abstract cuts the same corridors to every pin (``make e2-check-abstract-route``
routes all 1,809 with no violation).

Power at the workload, from the bench's workload run at two engines:

.. list-table::
   :header-rows: 1

   * - Figure
     - Two-engine derivative (run 19)
     - Release 1.3 (run 15, 1.40625 GHz)
   * - Workload at TT, sign-off
     - 45.59 mW
     - 75.41 mW
   * - Workload at TT, our breakdown (``make e2-power``)
     - 46.49 mW
     - 77.08 mW
   * - Idle fill at TT, our breakdown
     - 31.02 mW
     - 34.80 mW
   * - Leakage of the standard cells at SS, our breakdown
     - 0.405 mW
     - 0.766 mW
   * - Macros, sign-off (the specification's figures with their clock pins)
     - 20.20 mW
     - 20.46 mW

At 45.59 mW the block draws about 65 mA from each rail, 2.7 mA a feed point. The sign-off command's static drop is
1.15% (8.08 mV) on VDD and 1.37% (9.56 mV) on VSS, both worst at a macro clock buffer in the north bank row, well
inside the 3% limit. The top's own drop adds to it, so the top's grid must keep its share under the remaining 1.6%.

The hand-off SDC takes the carrier port register ``u_out_xbar.g_port[1].port_data[40]$_DFF_P_/CLK`` as the
``core_clk`` reference and ``u_apb.prdata[2]$_DFFE_PP_/CLK`` for ``apb_clk``. ``make e2-check-handoff-sdc`` passed with
a largest port difference of 0.61 ps within its 1.61 ps limit. The timing models agree with the block's own timing
within 1.71 ps at every port group, at SS and FF (``make e2-model-compare``).

Ingress hold. The specification's minimum input delay is 0 ps on every input, and it stays. At FF the ingress port
registers are clocked 31 to 39 ps (36.2 ps on average) after the register from which the input delay counts, their
hold time is 5.6 ps and the uncertainty 8 ps. The port's input buffer and wire give about 24 ps, so the hold cells of
a port must add 26 ps on average and 40 ps at most. At SS the clock lead is larger but the hold time is negative, and
the need is smaller. On the released layout 1,736 hold cells sit on ``s_axis_tdata`` and 258 more on ``s_axis_tkeep``
and ``s_axis_tlast`` (``make e2-ingress-hold``). A top that guarantees a minimum input delay at these pins, counted
from the same reference, would save:

.. list-table::
   :header-rows: 1

   * - Guaranteed minimum input delay
     - Hold cells left out on ``s_axis_tdata`` (of 1,736)
     - On all ingress inputs (of 1,994)
   * - 10 ps
     - 1,020
     - 1,188
   * - 20 ps
     - 1,308
     - 1,498
   * - 40 ps
     - 1,736
     - 1,993
   * - 60 ps
     - 1,736
     - 1,994

The counts take the cells of each path from the register end, with their delays on the released layout, and keep
those that still cover the need less the guaranteed delay. The cells on these paths give 83 ps on average at FF,
about three times the need. Part of that is the Vt recovery at the end of the flow, which moved them to the slower
RVT cells, and the rest was not traced, so a layout repaired for the guaranteed delay may need fewer still. This saves area (128 um2 on ``s_axis_tdata``) and the
power of the cells, and changes no function.

Stack set-up script
-------------------

The block is laid out on the first seven metal layers of ASAP7. ``tech/make_stack.tcl`` builds that set-up from an
installed ASAP7 platform of OpenROAD-flow-scripts, so integration runs it on its own installation of the kit and
checks the result the same way:

.. code-block:: sh

   FLOW_HOME=/path/to/OpenROAD-flow-scripts/flow tclsh tech/make_stack.tcl OUT_DIR
   FLOW_HOME=/path/to/OpenROAD-flow-scripts/flow tclsh tests/check_stack_views.tcl OUT_DIR/asap7

The script writes ``OUT_DIR/asap7``, which can stand in for the kit's platform folder. It links every kit file
except the four that name the upper layers: the technology LEF, ``setRC.tcl``, ``openRoad/make_tracks.tcl`` and
``KLayout/asap7.lyt``. The technology LEF loses M8, M9, V7 and V8 (and V9 and Pad, which stack on M9 only), together
with every via, via rule and non-default rule that names one of them. If a block that stays would still name a
removed layer, the script stops instead of editing it. ``setRC.tcl`` and ``make_tracks.tcl`` lose their lines for
those layers, and the KLayout technology gets the LEF files by absolute path. No other rule changes.

``tests/check_stack_views.tcl`` compares the result with the kit. It checks that M1 to M7 and V1 to V6 are present in
the kit's order with no layer above M7, that every kept layer has the kit's rules, that every via and via rule below
M8 is kept unchanged, that the text outside the layer and via blocks is unchanged, that the RC and track files are
the kit's for the kept layers, and that KLayout's layer map and connectivity are the kit's. ``make tech`` runs the
script and then the test, and stops when the test fails.

Pins
----

The full port list is in *Nardoo-MCB plan*, section Ports, and the port budgets with their reasons in *Nardoo-MCB
constraints*. Pins keep 3 um clear of the die corners. Every pin is 0.118 um long and lies in a corridor of the
abstract (see Pin access in the abstract).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Ports
   * - West
     - M4, M6
     - Ingress AXI4-Stream, 579 pins
   * - East
     - M4, M6
     - Carriers 0 to 7 in modem order, carrier 0 at the north end, 139 pins each in an equal slot of 19.905 um
   * - South
     - M5
     - 118 pins. ``clk``, ``rst_n`` and ``scan_en`` in the middle, the APB domain with scan chain 15 east of the
       banks, and each core scan chain below the strip that it runs through.
   * - North
     - 
     - No pins

The outline is frozen, and so are the ranges above, which the floorplan stage computes from it: the west edge from
3 um to 162.24 um for the ingress, eight equal carrier slots of 19.905 um from the north end of the east edge down, the
8 um round the middle of the south edge (x = 109.242 um) for ``clk``, ``rst_n`` and ``scan_en``, the south edge east of
the banks for the APB domain, and fifteen equal strips of 14.278 um along the south edge of the core for the core scan
chains. The top may rely on each port's edge, layer and range, and on the carriers' order. Where a pin lies inside its
range is chosen by the pin placer of each run, so the exact positions hold for the abstract that they come with and
may move between releases within their ranges.

Every port is registered next to its pin. The block's budgets assume that a ``BUFx4`` LVT cell drives each input and
that each output sees 4 fF. The port budgets are counted from the mean clock arrival at the block's port registers, so
the top must balance its side of each interface to that point. The Liberty model gives the clock latency to it.

Power and reserved bands
------------------------

VDD and VSS come in on M7 only. The die is divided into whole 30 um columns centred on it, seven at the frozen width
with 4.242 um left at each side. Each column has one VDD strap 4.5 um east of its start and one VSS strap 4.5 um west of
its end, 0.544 um wide and running the full height. The top must land its M7 feed points on these straps at a 30 um
pitch along each of them. The static IR-drop limit of the block is 21 mV (3% of 0.7 V) on each rail, counted from those
feed points. The drop in the top's grid up to the feed points comes on top of it, and the chip's budget must allow for
both. The block draws 84.3 mW in the sustained workload (sign-off power, run 09), including 1.2 mW for each of the
16 buffer macros and 0.8 mW for the ACM table, so each rail carries about 120 mA, 3.4 mA a feed point on average. The
static drop in run 09 was 10.1 mV (1.44%) on VDD and 14.9 mV (2.13%) on VSS, both at ingress clock buffers near the
west edge.

One third of the M7 tracks over the block are reserved for the modem-to-SerDes buses that cross it. Each column has one
band in its middle, running the full height, and the bands together take one third of the die width (10.37 to 10.43 um
each, their edges on M7 tracks). The power grid step writes the band edges and the feed points, in die coordinates, with the layout, and the LEF
abstract carries the same bands. The block puts no shape of its own in a band, signal or power, and no V6 via either.
The top may route on M7 in the bands and nowhere else over the block. M1 to M6 belong to the block everywhere.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function mode
     - Scan shift
     - Notes
   * - ``clk``
     - 711.1 ps (1.40625 GHz)
     - 10 ns
     - The modems' 2.8125 GS/s sample clock halved
   * - ``pclk``
     - 10 ns
     - 10 ns
     - Asynchronous to ``clk``
   * - ``rst_n``
     - At least 16 ``clk`` cycles and 4 ``pclk`` cycles (40 ns) low
     -
     - Asynchronous, active low, resets the core domain
   * - ``presetn``
     - At least 4 ``pclk`` cycles low
     -
     - Asynchronous, active low, resets the APB domain

Both clocks must run while either reset is low. The reasons for the lengths and what each reset clears are in
*Nardoo-MCB plan*, section Resets, and the behaviour at the ports in *Nardoo-MCB interface*, section Resets.

Scan
----

The block has 16 scan chains. Chains 0 to 14 run on ``clk`` through ``scan_in[14:0]`` and ``scan_out[14:0]``, and chain
15 runs on ``pclk`` through ``scan_in[15]`` and ``scan_out[15]``. ``scan_en`` is 1 in shift, where both clocks run at 10
ns, and must be held at 0 in function mode. It also opens every clock gate. The scan flip-flops have only an inverted
output, so the data come out of a chain inverted once for each stage. The chains are stitched at placement and put in
clock-leaf order by the clock tree stage. Their order and lengths are part of the netlist, and the layout's chain file
(``4_cts_scan_chains.txt`` beside the final database) lists every chain's flip-flops from ``scan_in`` to
``scan_out``.

Spare cells
-----------

From release 1.1 the base layers carry 96 groups of spare cells for metal-only changes, spread so that every point of
the standard-cell area outside the bank channels has a group within 18 um (plan, Spare cells). Their instances are
named ``spare_NNN_KIND_I``: ``NNN`` is the group, ``KIND`` one of ``nand2``, ``nor2``, ``inv``, ``aoi21``, ``oai21``,
``aoi22``, ``ao22``, ``buf``, ``dff`` and ``tie``. The ``spares.txt`` file beside the layout gives each group's
centre. Every gate input is tied low by the group's own ``TIELOx1`` cells on the nets ``spare_NNN_tie_net_0`` and
``_1``, and every output is open. The two ``DFFHQNx1`` flip-flops of a group have their data pin tied low and their
clock pin on the leaf net of the nearest register, so they run on ``clk`` (behind that register's clock gate, where it
has one). A change uses a spare by moving its input pins from the tie net to the wanted nets and connecting its
output, which takes metal and vias only. The spare cells are not part of the design's instance count. They are 1,632
cells (1,440 without the ties) and 177.8 um2 (run 09).

Cells and estimates
-------------------

The block uses the kit's LVT and SLVT cells only. In run 09, 5,037 of its 100,500 cells (5.0%) were SLVT, against the
specification's limit of 25%. The SRAM macros have typical-only timing views, derated 10% instead of 5%, so every path
through them, in the block and in its timing models, is an estimate. Their power is the specification's figure (1.2 mW
for each buffer macro, 0.8 mW for the ACM table) rather than the kit's placeholder tables, so the block's power and
its IR drop are estimates too.

What the top must provide
-------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - What the block needs
   * - Clocks
     - ``clk`` and ``pclk`` as above, both running during either reset
   * - Resets
     - ``rst_n`` and ``presetn`` low for at least their minimum lengths
   * - Traffic manager
     - Its stream output is reset together with ``rst_n``, so that it starts again with a packet's first beat. Beats
       are packed, and packets are 1 to 9,216 bytes.
   * - Modems
     - When ``car<i>_ready`` rises, the modem drops any partial frame and returns credit for its whole free space. Its
       credit pool holds at least two frames of its largest profile (up to 4,096 beats).
   * - Software
     - After every core reset it rewrites each ACM entry that is used, in whole beats from 64 to 2,048. Requests made
       meanwhile stay pending and are served once their entry is written. The whole table takes about 26 us.
   * - Power
     - M7 feed points on the block's VDD and VSS straps at a 30 um pitch
   * - Routing
     - Top wires over the block on M7 in the reserved bands only, and into each signal pin along the pin's track
       inside its corridor
   * - Scan
     - ``scan_en`` held at 0 in function mode
