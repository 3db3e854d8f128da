Nardoo-MCB constraints
======================

Nardoo-MCB has two clocks and two timing modes. ``core_clk`` on ``clk`` runs the datapath at 1.40625 GHz and
``apb_clk`` on ``pclk`` runs the APB completer at 100 MHz, asynchronous to it. In function (``func``) ``scan_en`` is
held at 0, and in scan shift (``shift``) it is held at 1 and both clocks run at 10 ns. Each mode has one file in
``constraints/``, written in ps and fF, and both are read unchanged by synthesis, the layout flow and sign-off.

Clocks and margins
------------------

The core period is 711.112 ps, the 1.40625 GHz of the block implementation specification (Targets) rounded up to
the picosecond grid of the specification's limit. Setup uncertainty is 21 ps and hold uncertainty 8 ps on every
clock. On-chip variation is a 5% derate, early and late, on every cell and net delay. The SRAM macros
(``fakeregfile_128x64`` and ``fakeram7_256x32``) have only a typical view, so their delays carry 10% each way to
cover the slow and fast corners. Timing that rests on these views is an estimate.

That leaves a register-to-register path about 500 ps of logic and wire at SS: 711 ps less 21 ps of
uncertainty, about 90 ps of clock to output and 30 ps of setup for a scan flip-flop, and about 45 ps of skew and
clock variation, with the remaining 526 ps derated by 5%.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers, so a port is not charged for the depth of the
clock tree. Before the tree is built the delays refer to the clock itself. Once the flow has built it, it reads
the file again with ``clock_tree_built`` set, and each delay then refers to the register whose clock arrives
nearest the mean. Synthesis sets a zero clock latency on top of the file, so that it counts the budgets from the
registers' clock too. A budget is the time used outside the block. An ingress bit, for example, leaves the block
711 - 320 - 21 = 370 ps from pin to its input register, and a carrier output leaves 334 ps from its output
register to the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid``
     - ``core_clk``
     - 320
     -
   * - ``s_axis_tready``
     - ``core_clk``
     -
     - 320
   * - ``car<i>_req``, ``car<i>_profile``, ``car<i>_credit``
     - ``core_clk``
     - 390
     -
   * - ``car<i>_data``, ``car<i>_valid``, ``car<i>_sof``, ``car<i>_eof``, ``car<i>_ready``
     - ``core_clk``
     -
     - 356
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - ``apb_clk``
     - 4,000
     - 4,000
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 20% of the period
     - 20% of the period
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``apb_clk``
     - 20% of the period
     - 20% of the period

Every minimum delay is 0, so each port keeps a hold check against a neighbour that changes right after the edge.
The traffic manager samples ``s_axis_tready`` in the same cycle as it launches the beat, through the same kind of
register and wire, so ``s_axis_tready`` gets the ingress budget of 320 ps as an output.

A scan port gets a fifth of its clock's period each way, 2 ns at the 10 ns shift clock. That leaves the top room
for a flip-flop's clock to output and a few millimetres of buffered wire at SS between blocks and test pads, and
still gives the block 8 ns, far more than a scan port's path to its first or last flip-flop needs. The same share
holds in function (142 ps on ``core_clk``), where the scan ports carry nothing but the timer still checks the scan
pins of the flip-flops, whatever ``scan_en`` is, so the paths need a budget that the functional clock meets without
an exception. The functional ports keep their budgets in shift, which the 10 ns clock meets with room.

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output sees 4 fF, which is what a mid-size buffer and a
short wire of the neighbouring block present. The clock ports have the same driver.

Resets and the clock crossing
-----------------------------

``rst_n`` and ``presetn`` are asynchronous and reach only the clear pins of their reset synchronizers. They are
bounded to one core period (711 ps) with ``set_max_delay -ignore_clock_latency``, and their removal check is cut,
because the synchronizer exists to absorb a release near the edge. Each synchronizer is followed by a plain
flip-flop, and the reset tree behind that flip-flop has no exception: it is timed as an ordinary single-cycle
path in both modes, so the whole domain asserts and releases reset on the same edge.

The APB handshake holds address, write data and read data stable while its request is up, and samples them only
after the request or acknowledge has passed two synchronizer flip-flops. Every path between ``apb_clk`` and
``core_clk`` is therefore bounded in both directions to one period of the faster clock, so a word that crosses
with its request has settled at least one destination cycle before it is sampled. Hold between the clocks is cut.
In shift the same rule gives 10 ns. No path has a blanket false path or a clock group.

Mode settings
-------------

.. list-table::
   :header-rows: 1

   * - Setting
     - ``func``
     - ``shift``
   * - ``core_clk`` period (ps)
     - 711.112
     - 10,000
   * - ``apb_clk`` period (ps)
     - 10,000
     - 10,000
   * - ``scan_en``
     - 0
     - 1
   * - Scan port budget, ``core_clk`` chains (ps)
     - 142.2
     - 2,000
   * - Bound on resets and the crossing (ps)
     - 711.112
     - 10,000
