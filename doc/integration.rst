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

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Status
   * - GDS
     - The merged layout on M1 to M7, with no shape on M8, M9, V7 or V8 and no block shape in a reserved M7 band
     - ``make gds`` (``build/nardoo_mcb/layout/6_final.gds``)
   * - LEF abstract
     - Size, pins, and obstructions on M1 to M6 over the whole block. M7 is obstructed everywhere except in the
       reserved bands, which are left open for the top's wires, and on the VDD and VSS straps, which are the supply
       pins.
     - ``make views``
   * - Liberty timing model
     - One for each corner, SS (0.63 V, 100 C) and FF, in function mode, with the port arcs and the port registers'
       timing
     - ``make views``, each corner written in a session of its own
   * - Netlist
     - The final Verilog netlist with scan chains and clock gates
     - ``make views``
   * - SPEF
     - Parasitics of the final routing for each corner
     - Written by the final stage of the flow, and by the sign-off's own extraction
   * - SDC
     - The block's constraints for the modes ``func`` and ``shift``, in ps and fF
     - Written, in the repository
   * - Stack set-up script
     - Generates the seven-layer technology set-up from the installed ASAP7 kit by removing M8, M9, V7 and V8
     - Written, in the repository

The timing model and the SPEF are extracted with the reserved bands empty. The top's buses in the bands couple to the
block's M6 wires beneath them, and the chip's own timing must cover that.

Pins
----

The full port list is in *Nardoo-MCB plan*, section Ports, and the port budgets with their reasons in *Nardoo-MCB
constraints*. Pins keep 3 um clear of the die corners.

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
     - Carriers 0 to 7 in modem order, carrier 0 at the north end, 139 pins each in an equal slot of about 17.5 um
   * - South
     - M5
     - 118 pins. ``clk``, ``rst_n`` and ``scan_en`` in the middle, the APB domain with scan chain 15 east of the
       banks, and each core scan chain below the strip that it runs through.
   * - North
     - 
     - No pins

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
both. The block draws 84.9 mW in the sustained workload (sign-off power, run 05), including 1.2 mW for each of the
16 buffer macros and 0.8 mW for the ACM table.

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
output, so the data come out of a chain inverted once for each stage. The chain order and lengths are fixed by placement
and are part of the netlist.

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
     - Top wires over the block on M7 in the reserved bands only
   * - Scan
     - ``scan_en`` held at 0 in function mode
