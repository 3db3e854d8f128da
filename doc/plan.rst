Nardoo-MCB plan
===============

Nardoo-MCB is the multi-carrier bonding distributor of the split-mount backhaul baseband. It takes the 400GbE packet
stream from the traffic manager, keeps it in a 16 KiB byte buffer and cuts it into fragments that up to eight E-band and
D-band modems carry in fixed-size frames. The far end rebuilds the packets from the fragment headers. The block is one
flat level, ``nardoo_mcb``, on ASAP7 with a seven-layer stack (M1 to M7). It runs at 1.40625 GHz (711.1 ps) and holds
about 85,000 instances and 17 SRAM macros.

This page is the specification of the block. What is seen at the ports and in the registers is given in the interface
specification (*Nardoo-MCB interface*), and the contract at each unit boundary in *Nardoo-MCB units*. Figures marked as
estimates rest on the cell estimate below or on the macros' typical-only timing views. The first synthesis or the first
layout replaces them, and the run that does so is named in the run records.

Function
--------

The ingress unit registers each 512-bit AXI4-Stream beat at the pins, splits it into up to four 16-byte lines and writes
them into four consecutive line banks of the byte buffer. Because every packet starts on a line, the four lines of a
beat always fall into four different banks. For each beat the ingress also updates the descriptor of the open packet in
a queue of 64.

The buffer has eight line banks. Each bank is two ``fakeregfile_128x64`` macros side by side (bytes 0 to 7 and 8 to 15
of the line), which gives 1,024 lines. Line ``n`` lies in bank ``n mod 8`` at row ``n / 8``.

A modem asks for a frame with a request that carries its current ACM profile. The capacity scheduler looks up
the frame size for that carrier and profile in the ACM table, one ``fakeram7_256x32`` written over APB, and hands the
frame to a free packing engine once the credit of the carrier covers it. Requests are served oldest first.

A packing engine fills one frame at 16 bytes a cycle. It asks the fragment allocator for fragments, reads their lines
through the read crossbar, puts a 4-byte header ahead of each fragment and packs the bytes into 16-byte beats. When
nothing is waiting in the buffer, it sends idle fill. The output crossbar takes the beats of each engine to the port of
the carrier whose frame it holds, and keeps a credit count for each carrier.

Configuration, counters and the ACM table are reached over APB on ``pclk``, which is asynchronous to the core clock.

Fragments and frames
--------------------

A fragment is a 4-byte header followed by its payload. The header holds a 14-bit sequence number, a first flag, a last
flag and a 16-bit payload length. The allocator cuts fragments in stream order. Each one takes the oldest bytes that
have arrived and are not yet in a fragment, up to 512 bytes and up to the room left in the frame less four. A packet
that is still arriving, or that does not fit the room left, therefore leaves in several fragments, possibly in frames of
different carriers. Sequence numbers count data fragments modulo 16,384, and the far end puts the fragments back in
order by them, whichever carrier brought them.

Two headers carry no payload. Four zero bytes are an idle fragment, which makes idle fill and the zero padding at the
end of a frame read alike at the far end. The restart mark ``0x0002_0000`` (first flag set, length 0, sequence 0) starts
the first frame on each carrier after a core reset. It tells the far end to drop what it holds of earlier fragments from
that carrier, because numbering starts again from 0 after the reset.

The 512-byte cap keeps the in-order line release moving. Lines are freed in order, and a line is freed only when all
fragments that cover part of it are done. The oldest unfinished fragment therefore pins everything behind it. Without a
cap a 9,216-byte packet would go out as one fragment on one engine, and the buffer behind it would stay full for about
577 cycles while two engines ran idle, 28 bytes a cycle where four engines give 64. With the cap the twelve fragments
that four engines may hold cover at most 12 x 33 = 396 lines (a 512-byte fragment that starts in mid-line touches 33
lines), and the other 628 lines keep the ingress and the other engines busy. The cost is a header every 512 bytes. A
1,518-byte packet goes out in three fragments, 0.8% of extra bytes.

A frame is a whole number of 16-byte beats, from 64 to 2,048, as the ACM entry for its carrier and profile says.
Software rounds the payload size of the modem down to whole beats, and the modem fills any remainder with zeros, which
the far end reads as idle. A data fragment does not cross the end of the frame. When fewer than four bytes of a frame
are left, they are zero.

Each carrier holds one pending request and has at most one frame in flight. Its frames leave in request order and do not
interleave. A request made while a frame of the carrier is in flight stays pending until the last beat of that frame has
left. A request whose ACM entry is invalid or out of range also stays pending, without holding up the other carriers,
and is served once software writes a good entry. This matters after each core reset, which clears the valid flags of all
entries while the modems start asking straight away. A second request while one is pending is dropped and counted.

The scheduler assigns a frame only when the credit count of the carrier covers the whole frame, and takes the credit at
once. An engine therefore does not wait on its port while it holds buffer lines, and a slow or faded carrier cannot stop
the others. The exact header, frame, request and credit rules are given in *Nardoo-MCB interface*, sections Fragments,
Frames and Requests and credits.

Level and units
---------------

The block is hardened as one flat level with one sign-off configuration. At about 85,000 instances it fits the sign-off
machine's capacity for one ASAP7 level (about 110,000 synthesized cells), and hardening the engines separately would put
two more pin-limited boundaries across the crossbars. The RTL keeps one module per unit for readability. Because there
is one level, the IR-drop limit of the block is not split between levels, and flat timing is the sign-off timing.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Cells (estimate)
   * - Ingress
     - ``mcb_ingress``
     - Pin registers, line split and rotation into bank write data, write pointer, ``s_axis_tready``
     - 6,000
   * - Byte buffer
     - ``mcb_buffer``
     - Eight banks of two macros, write multiplexers, read arbiters, bank read registers
     - 5,000
   * - Read crossbar
     - ``mcb_read_xbar``
     - Bank read data to two read ports on each engine
     - 1,000 per engine
   * - Descriptor queue
     - ``mcb_desc_queue``
     - 64 packet descriptors in flip-flops
     - 2,500
   * - Fragment allocator
     - ``mcb_frag_alloc``
     - Cuts fragments in stream order, numbers them, moves the release pointer
     - 3,500
   * - Capacity scheduler
     - ``mcb_scheduler``
     - Pending requests, ACM lookups, frame assignment, credit reservation
     - 2,000
   * - ACM table
     - ``mcb_acm_table``
     - One ``fakeram7_256x32`` at address {carrier, profile} and 256 valid flags
     - 500
   * - Packing engine
     - ``mcb_pack_engine`` (``ENGINES`` copies)
     - Fragment requests, eight-line prefetch, header insertion, idle fill, packing
     - 12,000 each
   * - Output crossbar
     - ``mcb_out_xbar``
     - Engine beats to carrier ports, credit counts, port registers
     - 6,000 plus 1,500 per engine
   * - Configuration
     - ``mcb_apb``, ``mcb_regs``
     - APB completer on ``pclk``, handshake into the core, registers and counters
     - 4,000
   * - Wrappers
     - ``mcb_buffer_ram``, ``mcb_acm_ram``, ``mcb_clock_gate``, ``mcb_sync``, ``mcb_reset_sync``
     - Macros, clock gates and synchronizers, one module each
     -

Sizing
~~~~~~

``ENGINES``, a parameter of the top module, sets the size. It is accepted from 2 to 5. From the table the fixed part is
about 29,500 cells and each engine with its crossbar ports about 14,500:

===========  ================  =============
``ENGINES``  Cells (estimate)  Bytes a cycle
===========  ================  =============
2            58,500            32
3            73,000            48
4            87,500            64
5            102,000           80
===========  ================  =============

The RTL is counted at its first synthesis, and ``ENGINES`` is then set to the value whose count comes nearest 85,000. At
the estimate that was 4. If no value comes near, the estimate here is corrected, and nothing is padded or cut.

The first synthesis (run 01 in the run records) counted 47,964, 62,668, 73,920 and 85,260 cells at two to five engines,
so ``ENGINES`` is 5. An engine came out smaller than estimated (9,900 cells) and the descriptor queue larger (6,300).
With five engines the ingress, not the engines, limits the steady rate: packed beats of 64- to 1,518-byte packets carry
about 61.5 bytes a cycle. The testbench therefore measures the engines' 16 bytes a cycle over windows in which the buffer
holds a backlog, and reports the steady block rate beside it (*Nardoo-MCB verification*, Figures). Note that
two engines cannot carry a full 400GbE link. At 1.40625 GHz a link of 1,518-byte packets needs about 35.4 bytes a cycle
with three fragment headers a packet, against the 32 that two engines give. A 200GbE link needs half of that, about
17.7 bytes a cycle, which the two-engine derivative carries (see Two-engine derivative).

Ports
-----

Each port is registered next to its pin, and all outputs come from flip-flops. Inputs are driven by a ``BUFx4`` LVT cell
and outputs see 4 fF. Budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge and layers
     - Clock
     - Budget outside the block
   * - Clocks and resets
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - South, M5
     - 
     - Resets asynchronous
   * - Ingress (AXI4-Stream)
     - ``s_axis_tdata[511:0]``, ``s_axis_tkeep[63:0]``, ``s_axis_tlast``, ``s_axis_tvalid`` in, ``s_axis_tready`` out
     - West, M4 and M6
     - ``clk``
     - 320 ps, inputs and ``s_axis_tready``
   * - Carrier ``i`` (0 to 7)
     - ``car<i>_data[127:0]``, ``car<i>_valid``, ``car<i>_sof``, ``car<i>_eof``, ``car<i>_ready`` out,
       ``car<i>_req``, ``car<i>_profile[4:0]``, ``car<i>_credit`` in
     - East, M4 and M6, carrier 0 at the north end
     - ``clk``
     - Inputs 390 ps, outputs 356 ps
   * - APB
     - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]`` in, ``prdata[31:0]``, ``pready``,
       ``pslverr`` out
     - South, M5
     - ``pclk``
     - 4 ns both ways
   * - Scan
     - ``scan_en``, ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - South, M5
     - ``clk`` (chains 0 to 14), ``pclk`` (chain 15)
     - 2 ns both ways in shift mode

The ingress inputs, requests, credits, carrier outputs and APB budgets are the specification's. The traffic manager
samples ``s_axis_tready`` like data, so it gets the ingress budget as an output. The scan ports get 2 ns each way of the
10 ns shift period, which leaves the top room for a flip-flop and buffered wire to the test pads. The reasons for each
figure are in *Nardoo-MCB constraints*.

Registers
---------

The register map, with offsets, reset values and access rules, is in *Nardoo-MCB interface*, section APB. In short:

.. list-table::
   :header-rows: 1

   * - Offsets
     - Registers
   * - ``0x000`` to ``0x014``
     - Identifier, configuration (engines and carriers), packets taken, fragments cut
   * - ``0x100`` to ``0x17C``
     - Per carrier: frames, dropped requests, invalid requests, credit count
   * - ``0x400`` to ``0x7FC``
     - ACM table, 32 profiles for each of the 8 carriers, size in beats and valid flag

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - ``core_clk``
     - ``clk``
     - 711.1 ps (1.40625 GHz, the modems' 2.8125 GS/s sample clock halved)
     - 10 ns
   * - ``apb_clk``
     - ``pclk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns

``scan_en`` is 0 in ``func`` and 1 in ``shift``. Both modes are timed at SS (0.63 V, 100 C) for setup and hold and at FF
for hold, with 5% OCV, 21 ps of setup uncertainty and 8 ps of hold uncertainty. All paths between the two clocks go
through the APB handshake. Each is bounded to one period of the faster clock, and hold between the clocks is cut,
because the data are sampled only after the request or acknowledge has passed two synchronizer stages. No path has a
blanket false path or a clock group. ``rst_n`` and ``presetn`` are asynchronous and reach only the clear pins of their
reset synchronizers. They are bounded to one core period, and their removal check is cut, since the synchronizer absorbs
a release near the edge. The reset tree behind each synchronizer is timed as an ordinary single-cycle path.

Resets
~~~~~~

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each enters ``mcb_reset_sync``, whose two flip-flops
clear asynchronously and are followed by one plain flip-flop. The reset of the domain therefore asserts at the first
clock edge after the input falls and releases at the third edge after it rises. All other flip-flops have a synchronous
reset or none, because no ASAP7 scan flip-flop has a reset pin. Clock gates are enabled while their domain is in reset,
so that gated registers see the reset too.

A core reset alone clears all traffic state: buffer pointers, descriptors, the allocator and its sequence number, the
engines, credit counts, pending requests, counters, the core half of the APB handshake and the ACM valid flags. The ACM
table keeps its contents, but software must rewrite each entry before it is used again. Packets in the block are lost.
The stream output of the traffic manager is reset together with ``rst_n``, so that it starts again with the first beat
of a packet. Each modem drops any partial frame when ``car<i>_ready`` rises. The first frame on each carrier then starts
with the restart mark.

An APB reset alone clears the APB completer and its half of the handshake. An access in progress ends without a
response. Traffic goes on, and the core registers and the ACM table keep their contents, except that a write which the
reset ends may or may not have been stored, depending on whether it had already crossed to the core.

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - Port
     - During a core reset
     - During an APB reset
   * - Ingress
     - ``s_axis_tready`` low
     - Unaffected
   * - Carriers
     - ``car<i>_ready`` and ``car<i>_valid`` low, requests and credits ignored
     - Unaffected
   * - APB
     - Every access ends with ``pslverr``
     - No access is taken

Both clocks must run while either reset is low. The minimum lengths come from what each reset has to clear:

.. list-table::
   :header-rows: 1

   * - Reset
     - What it must cover
     - Needs
     - Minimum
   * - ``rst_n``
     - Reset synchronizer assertion (1 edge), clock gate latch (1 cycle), the gated registers' reset edge (1), and the
       flush of the two unreset ``cfg_req`` synchronizer stages in the core (2, in parallel)
     - 3 ``clk`` cycles
     - 16 ``clk`` cycles
   * - ``rst_n``
     - The APB side must see the core in reset, so that an access in flight ends with ``pslverr``. That takes one
       ``pclk`` cycle of phase, two synchronizer stages and one edge to act
     - 4 ``pclk`` cycles
     - 4 ``pclk`` cycles (40 ns)
   * - ``presetn``
     - Assertion (1 edge), flush of the two unreset synchronizer stages of ``cfg_ack`` and ``core_rst`` so that they
       show the present state of the core when the reset ends (2), one cycle of phase (1)
     - 4 ``pclk`` cycles
     - 4 ``pclk`` cycles

``rst_n`` must meet both of its rows. In function mode the 40 ns govern (56 ``clk`` cycles). The 16 ``clk`` cycles leave
room for register stages that timing may add to the reset tree. Each such stage adds a cycle to assertion and to
release, and ``s_axis_tready`` and ``car<i>_ready`` must still rise within 8 ``clk`` cycles of ``rst_n`` rising, which
leaves room for three.

The resets run of the testbench drives each reset alone and both together, at the minimum lengths, in mid-traffic, from
a random start state and in each cycle of an APB transfer between the clocks, and makes an access on each port in the
first cycle after each reset ends.

APB handshake
~~~~~~~~~~~~~

APB reaches the core through one four-phase request and acknowledge handshake with two-flop synchronizers
(``mcb_sync``). Address, write data and read data are held stable while the request is up and are sampled only after the
synchronized edge, which is the qualified crossing scheme. The data-holding registers of the crossing have no reset, and
the acknowledge from the core falls only when the request falls or the core is reset. A reset in mid-transfer therefore
gives either the right data or ``pslverr``, never wrong data with an OKAY response. An access that reaches the core
takes about six ``pclk`` cycles (the setup cycle of the request, two synchronizer stages each way, less than a cycle in
the core and the response), and back-to-back accesses start about ten apart while the acknowledge falls (estimate).
Rewriting all 256 ACM entries after a core reset therefore takes about 26 us.

Pipeline and budgets
--------------------

Cycle budget
~~~~~~~~~~~~

One core cycle leaves about 500 ps for logic and wire at SS:

===============================================  =========
Item                                             ps
===============================================  =========
Clock period                                     711
Setup uncertainty                                -21
SDFH clock to output at SS, with the 5% derate   -89
Setup                                            -30
Clock OCV (5% of the uncommon part of the tree)  -25
Skew                                             -20
Remaining                                        526
Derated by 5%                                    about 500
===============================================  =========

That is about 18 loaded LVT gates (estimate). The macros have typical-only timing views, which sign-off derates by 10%:
218 ps clock to output becomes 240 ps, and 50 ps of setup or hold becomes 55 ps. A path that starts at the read output
of a macro therefore has (711 - 21 - 240 - 30 - 25 - 20) x 0.95 = about 356 ps, and the read data go straight into a
register beside their bank. Timing that rests on these views is an estimate.

The single-cycle loops are the fill count in the engine, from which the byte shift of the next cycle follows, the
remaining-bytes update in the allocator, the bank arbiters and the credit counters. The fill count is kept both as a
binary count and as a one-hot byte position, so that the byte-lane selects come from registers and their fanout over 256
bits is buffered within the cycle.

Latency
~~~~~~~

From the edge that takes the first beat of a packet to the edge at which the carrier port shows the beat with its first
byte, at most 14 cycles may pass when every byte of earlier packets has left the ports and an engine sends idle fill on
a carrier with credit. The units share it as follows (the cycle-by-cycle contract is in *Nardoo-MCB units*, section
Latency budget):

===================================================================================  ======
Step                                                                                 Cycles
===================================================================================  ======
Ingress input register to line write signals                                         1
Macro write, descriptor head shows the bytes                                         1
Allocator drops its "nothing allocatable" flag                                       1
Engine asks for a fragment at its next header position                               1
Allocator grants                                                                     1
Read request and bank grant                                                          1
Macro address, macro read, bank read register, crossbar register (``READ_LATENCY``)  3
Align, insert header, pack                                                           2
Carrier port register                                                                1
Total                                                                                12
===================================================================================  ======

This leaves 2 cycles of margin. A unit that needs another stage for timing takes it from that margin.

Buffer rate and prefetch
~~~~~~~~~~~~~~~~~~~~~~~~

An engine sends 16 bytes a cycle, but it reads more than one line a cycle, because the last line of a packet is partial.
A 65-byte packet takes five lines and fills 69 frame bytes with its header, so it needs 5 / (69 / 16) = 1.16 lines for
each beat sent. Each engine therefore has two read ports, and the ``2 x ENGINES`` ports share the eight banks through a
round-robin arbiter for each bank. At four engines the banks are read 4 x 1.16 / 8 = 58% of the cycles. Writes use the
macros' own write ports and never meet the reads.

A prefetch slot is held from the read request until the aligner has used the line: one cycle for the grant, three for
``READ_LATENCY`` and one in the aligner, five in all. At 1.16 lines a cycle an engine keeps 5.8 lines in flight. Its
prefetch buffer holds eight, and the two spare lines cover about two cycles of lost arbitration.

The fragment loop is similar. From the request of an engine to the first byte of the fragment in the packer takes about
seven cycles, and a 65-byte fragment lasts 4.3 beats. Each engine therefore holds up to two granted fragments ahead of
the one it sends (8.6 beats), and accepts its next frame once the last fragment of its current frame is granted. With
two engines it loses no cycle between fragments or between frames of 64 beats and more. With five, while every engine
has a frame and the buffer holds more than 4 KiB, about 0.5% of the frame cycles carry no beat, half of them just before
a beat that starts a header and half inside a fragment. The engine rate is then about 15.91 to 15.93 bytes a cycle
(15.915 in the workload run of run 17.7), above the goal of 15.8.

Allocator rate
~~~~~~~~~~~~~~

The allocator cuts one fragment a cycle. With 64-byte packets each engine needs 16 / 68 = 0.235 fragments a cycle, 0.94
for four engines. The end of each frame also splits a packet unless it falls on a packet boundary, which adds 4 x (64 /
68) / F = 3.76 / F fragments a cycle for frames of F beats. At the smallest frame, 64 beats, four engines ask for 0.94 +
0.06 = 1.00, which is what the allocator gives. This is why frames shorter than 64 beats are not allowed (32 beats would
ask for 1.06). Five engines would ask for 1.25 at these sizes, and with ``ENGINES`` = 5 the smallest packets in the
smallest frames run at about 80% of the engine rate. The 512-byte cap costs no allocator rate, since a full-size
fragment asks for only 4 x 16 / 516 = 0.12 fragments a cycle.

Credit, buffer and queue depths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is assigned only when the credit of the carrier covers it, and the next request of a carrier waits for its
current frame to end. At that moment the modem still holds the frame that has just left, up to 2,048 beats, and the next
frame can be assigned at once only if the modem has room for another. The credit pool of the modem must therefore hold
at least two frames of its largest profile, 4,096 beats (64 KiB) at the largest legal size. The credit count is 16 bits
wide and saturates at 65,535 beats.

The buffer holds 1,024 lines (16 KiB), about 330 ns of traffic at 400 Gb/s. The descriptor queue holds 64 packets, so
with 64-byte packets it fills at 256 lines, a quarter of the buffer. The queue, not the buffer, limits how many small
packets can wait.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeregfile_128x64`` (1R1W)
     - 16
     - 8.36 x 33.6
     - Byte buffer, two macros a bank, row ``line[9:3]``, bank ``line[2:0]``
   * - ``fakeram7_256x32`` (1RW)
     - 1
     - 8.36 x 42.0
     - ACM table at {carrier, profile}, size in beats in bits 15:0

Lines are written whole, so the write mask is tied high. A line is not read in the cycle in which it is written, because
its bytes are allocated only after the descriptor shows them. APB accesses to the ACM table wait for a cycle in which
the scheduler does not read it. The model of ``fakeregfile_128x64`` in the kit has the wrong ports, and the project has
its own simulation model of both macros. Each macro obstructs M1 to M4 and has its supply on M4 stripes. Its pins are on
its left edge on M4 and need 50 ps of hold at every corner, which takes about five hold buffers on each input
(estimate).

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The outline is sized at 56% starting utilization, counting standard cells with their scan flip-flops and the macros over
the core. The starting figure is set low because the crossbars and shifters route on a short stack.

===============================================================  ============
Item                                                             um2
===============================================================  ============
Standard cells, about 87,500 at 0.117 um2 on average (estimate)  10,200
16 buffer macros, 8.36 x 33.6 each                               4,494
ACM macro, 8.36 x 42.0                                           351
Total                                                            15,045
Core at 56%                                                      about 27,000
===============================================================  ============

At 4:3 the core is about 189 x 142 um (estimate). Its height is a whole number of row pairs (0.54 um), so that both
rails end alike, and its width a whole number of sites. A margin of 2.16 um on each side gives a die of about 193.5 x
146.3 um. Until the outline is frozen with the RTL, the floorplan takes the cell area from the netlist that it is given,
so the first synthesis replaces the estimate.

Placement
~~~~~~~~~

Data flows west to east::

                                      north
          0       20                                              123                   189 um
          +-------+-----------------------------------------------+---------------------+ 142
          |       |  bank 0      bank 1      bank 2      bank 3   |                     |
          |       |  [m]|[m]     [m]|[m]     [m]|[m]     [m]|[m]  | engine pack stages  | car0
          |       +-----------------------------------------------+ and output FIFOs,   |
          |ingress|                                               | output crossbar,    |
     west | pin   |  read crossbar, descriptor queue, allocator,  | credit counters,    | east
          | regs, |  engine fetch and align                       | port registers      |
          | line  |                                               |                     |
          | split +-----------------------------------------------+ scheduler, APB and  |
          |       |  [m]|[m]     [m]|[m]     [m]|[m]     [m]|[m]  | registers    [ACM]  | car7
          |       |  bank 4      bank 5      bank 6      bank 7   |                     |
          +-------+-----------------------------------------------+---------------------+ 0
                            south: clocks, resets, APB, scan

          [m] buffer macro    | channel with the bank's registers and hold buffers

The bank rows sit flush with the north and south core edges, east of a 20 um ingress strip. In each bank the two macros
face each other across a channel of about 9 um, the first one mirrored (MY) and the second unrotated (R0), so that both
pin edges face the channel. Macros are not rotated. The channel holds the address and read registers of the bank and the
hold buffers. Its width comes from the 272 wires (128 write, 128 read, 16 address and enable) that leave the mouth of
the channel on M3, M5 and M7 (M7 only where no band lies over it). A partial placement blockage of 50% keeps room in the
channel for them. A bank with its channel is 25.7 um wide, and a row of four ends about 123 um from the west core edge.
The ACM macro sits in the south-east corner, 20 um in from the east edge, beside the scheduler.

The ingress rotates the lines of each beat into per-bank write data in the west strip, so that each bank receives only
the 128 bits it stores. The engines' fetch and align stages lie in the middle band between the bank rows, next to the
read crossbar, and their pack stages and output FIFOs lie east of the banks beside the output crossbar. Splitting the
engines keeps both regions within about ten points of the average density:

=====================================  ===============  ================  ===============  =======
Region                                 Free area (um2)  Cells (estimate)  Cell area (um2)  Density
=====================================  ===============  ================  ===============  =======
West strip, 20 x 142                   2,840            6,000             700              25%
Bank channels, 8 of 9 x 33.6           2,420            5,000             590              24%
Middle band, 103 x 73                  7,480            34,000            3,980            53%
East, 66 x 142 less the ACM macro      9,020            42,500            4,970            55%
Block                                  22,020           87,500            10,240           46%
=====================================  ===============  ================  ===============  =======

If the first placement finds the middle band or the east region well above these figures, the APB completer and
registers can move to the south end of the west strip, which is sparse. Density is checked region by region at the first
placement, and the overflow of the global route at the channel mouths and in the east region.

Pins
~~~~

Pins keep 3 um clear of the die corners. At one pin every 0.192 um on each layer, which is four M4 or M5 tracks (0.048
um) and three M6 tracks (0.064 um), each edge holds its pins with room to spare:

=====  ======  ========================================  ===================  ===========
Edge   Layers  Pins                                      Length at 0.192 um   Edge length
=====  ======  ========================================  ===================  ===========
East   M4, M6  1,112 (139 a carrier)                     556 a layer, 107 um  146 um
West   M4, M6  579                                       290 a layer, 56 um   146 um
South  M5      118 (4 clock and reset, 81 APB, 33 scan)  23 um                193 um
North  none    0
=====  ======  ========================================  ===================  ===========

On the east edge each carrier gets an equal slot of about 17.5 um in modem order, carrier 0 at the north end, and needs
13.3 um of it. On the south edge ``clk``, ``rst_n`` and ``scan_en`` sit in the middle, the APB domain (``pclk``,
``presetn``, the APB ports and scan chain 15) east of the banks, and each core scan chain below the strip of the core
that it runs through. Macro placement, pin placement, the grid and the bands are scripts that find their objects by
query.

Power grid and reserved M7 bands
--------------------------------

The top reserves one third of the M7 tracks over the block for the modem-to-SerDes buses that cross it. M7 runs
vertically, and the bands are vertical too. The top feeds the block at M7 feed points on a 30 um pitch, so the die is
divided into whole 30 um columns, centred on it. At the estimate that is six columns, with 6.75 um left over at each
side. Each column has one band in its middle, and the bands together take one third of the die width, 193.5 / 18 = 10.75
um each. Their edges lie on M7 tracks. The block puts no shape in a band, signal or power, and no V6 via there either,
because its M7 landing would be a block shape. The layout abstract marks the bands.

In the built outline (218.5 x 165.2 um) there are seven columns with 4.24 um left over at each side, and the bands
are 10.4 um wide.

Each column carries two straps of each net outside its band, all 0.544 um wide (the widest in the width table of the
kit). The fed pair takes the top's feed points every 30 um: a VDD strap 4.5 um east of the column's start and a VSS
strap 4.5 um west of its end. The second pair has no feed points. Its VSS strap lies midway between the VDD strap and
the band, and its VDD strap midway between the band and the VSS strap::

    |<------------------------------ 30 um column ----------------------------->|
    |    VDD  VSS        |/////// band, 10.4 um ///////|         VDD  VSS       |
    |<-4.5->|<-2.8->|                                           |<-2.8->|<-4.5->|

Two more straps stand at the die edges, a VSS strap 0.8 um inside the west core edge and a VDD strap 3.5 um inside
the east one, because the fed strap of that net nearest the edge is 25 um away. The top feeds only the fed pairs
(35 points for each net); the other straps reach the feed points through M6.

The grid below them is:

======  ====================================================================================
Layer   Use
======  ====================================================================================
M7      VDD and VSS straps, 0.544 um, two of each net in each 30 um column outside the band
        and one more at each die edge
M6      Horizontal straps, 0.288 um, 1.8 um pitch for each rail
M5      Vertical straps, 0.12 um, 5.4 um pitch for each rail, also across the macros' M4 stripes,
        and one more pair 1.7 um in from each macro edge of a bank channel
M1, M2  Followpins on each row
======  ====================================================================================

0.288 um is the only wide M6 width that the kit's M5 to M6 via rule takes, so M6 gains conductance by pitch rather
than width. Each bank channel has rows 6.9 um long between the macro halos, and the 5.4 um M5 pitch puts only one
strap pair over them, in one channel 0.3 um outside the rows. The channel pairs keep every channel cell within about
2.5 um of followpin from an M5 strap. A channel pair is left out where a pair of the main set already lies over the
rows within 1.2 um of its place, and it stays 1.7 um clear of the macro pins at the channel edge.

M6 and M7 also carry signals. The straps take about 43% of the M6 tracks and 7% of M7, and the bands another third of
M7, so signals keep about 57% of M6 and 60% of M7. The M6 to M7 vias are given an explicit cut pitch, because the
default via arrays break a spacing rule of the kit. Every crossing of an M5 and an M6 strap has a via, and so has
every crossing of an M6 and an M7 strap (an array of 4 x 7 cuts). Each M5 strap meets each followpin of its net over
the rows through a stack of 3, 2 and 2 cuts on V2 to V4.

The static IR drop must stay within 3% of 0.7 V, 21 mV, on each rail, at the power of the sustained workload with 1.2 mW
for each buffer macro and 0.8 mW for the ACM table. That workload gives 84 mW, 20.5 mW of it in the macros, or
3.4 uA/um2 on average. The drop has three parts:

* Vertical, along M7 from a feed point to the middle of the 30 um span. With one strap of each net per column a strap
  carries a 30 um wide strip, and at 3.4 uA/um2 that drops about 9 mV (0.74 ohm/um). The bank rows put 16 macros and
  their dense channels into the spans next to the north and south feed rows. The second pair halves this share.
* Sideways, along M6 to the nearest M7 strap of the net. West of the first fed VSS strap (x = 29.7 um) the ingress
  rows draw 7 to 9 uA/um2, and that current travels up to 27 um on M6. The same holds for VDD at the east edge, at a
  lower density. M6 at 1.8 um carries three times the first grid's current at the same drop.
* Locally, along the followpins to M5. This matters only in the bank channels, where the channel pairs shorten it.

The first routed grid (one strap of each net per column, M6 at 5.4 um, no channel straps) read 3.23% on VDD and 4.20%
on VSS. Doubling M7 and M6 brought that to 2.52% and 2.78%, with the worst points left in the bank channels and the
west ingress. The grid above, with the channel straps and M6 at 1.8 um, reads 10.0 mV
(1.43%) on VDD and 14.4 mV (2.06%) on VSS at 84.8 mW (run 05 in the run records, static IR drop).

Technology change
-----------------

The product drops M8 and M9 to save two masks. A project script generates the seven-layer set-up at build time, under
build/, from the installed ASAP7 kit. It links every kit file except the four that name the upper layers (the technology
LEF, the RC settings, the routing tracks and the KLayout technology), and writes those without M8, M9, V7 and V8. It
changes no other rule, which lets the rule decks of the kit apply unchanged. No kit file is copied into the repository.
The top routing layer and the top supply layer of the grid are M7.

A project script checks the stack on the merged GDS. It finds no shape on M8, M9, V7 or V8, and no block shape, signal
or power, inside a reserved M7 band.

Clock tree
----------

The tree builder builds ``core_clk``'s tree over the registers and clock gates to a slew of 60 ps at the slow corner
and a skew of 30 ps, the bound that the port budgets set on port registers. The 33 clock pins of the macros are taken
off the net first, because the builder would give them a tree of their own that clocks them well before their
registers. Each is then hung on the register tree through two buffers that stand for its last two levels: the first
beside the driver of the leaf nearest the macro, the second in the channel beside the pin. A register file's read and
write clocks get a second buffer each. The write clock's is fed from a first buffer of its own, up to two levels
further up the tree, where that stays at least three buffers below the port, and otherwise from the read clock's first
buffer. That first buffer stands halfway between its feed's driver and the channel, because the wire from a driver two
levels up is too long for one buffer within the slew limit. The write inputs come from flip-flops through an inverter
and the macro model asks 50 ps of hold on them, while the read address has the least setup slack of the macro paths
(about 45 ps at the slow corner), so only the write clock is moved. A macro whose nearest leaf hangs right below the
root buffer is fed one level lower, from the leaf's own input, so that no macro buffer loads the clock port's net: its
slew is set by the port's driver. For the same reason each clock port gets a ``BUFx16f`` beside its pin once the tree
is built, which drives the long wire to the root buffer and adds the same delay to every register of its clock.

The macros' first buffers and the spare flip-flops join nets that the builder sized without them, and hold buffers and
legalization move the loads again. The driver of every clock net with a pin over 57 ps at the slow corner is therefore
sized up a step (``BUFx2`` to ``BUFx24``), until none is over, once after the macros join the tree and again after the
hold repair. The 3 ps kept in hand cover the routed wires, which come out slower than the placement estimate. The final
stage reads the slew at every pin of the trees at the slow and the fast corner on the extracted layout, in each mode
(``6_final_clock_slew.rpt``), and the route gate fails on any pin over 60 ps. The typical corner's check, which sign-off
judges, follows in ``6_final_typical.rpt``.

Scan and clock gating
---------------------

All flip-flops except the four asynchronously cleared stages of the two reset synchronizers and the spare flip-flops
(see Spare cells) are scan flip-flops (``SDFH``). Their output is QN only. Each stage inverts, and the scan shift simulation expects that polarity. There are
16 chains, 15 on ``core_clk`` and one on ``apb_clk``. No chain mixes clocks, and no lockup latch is needed. The chains
are stitched by location after the first global placement, balanced in length, and do not end on the first stage of a
synchronizer. Once the clock tree is built, each chain keeps its flip-flops and both ends, and its flip-flops are put
in runs that share a clock leaf net, so that a shift from one to the next has almost no skew and needs no hold buffer.
``scan_en`` gets a buffer tree of its own. Chain lengths come from the first scan netlist.

Clock gates are ``mcb_clock_gate`` instances (``ICGx2`` with ``SE`` on ``scan_en``, so that shift mode opens them). They
switch each engine off while it has no frame and nothing in its pipeline, and each ingress and buffer register stage
while it has no valid data. The enable of each of these gates is forced high during the reset of its domain. From
release 1.3 synthesis adds finer gates, which follow the rules in Power.

Spare cells
-----------

The product saves two masks, so a fix after tape-out must change metal only. The base layers therefore carry spare
cells from release 1.1 on, in groups spread over the standard-cell area. ``flow/spares.tcl`` places them in the
placement stage, after global placement, and they are legalized with the rest of the design.

Each group holds 15 LVT cells of the drive strengths that the flow uses (no ``xp`` sizes) and two tie cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use in a metal-only change
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - Any function of a few inputs, a gated enable or a forced value
   * - ``INVx2``
     - 3
     - Polarity, and the select inverter of a 2:1 mux
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - 1 each
     - A term added to an existing condition in one cell
   * - ``AO22x1``
     - 1
     - With an inverter, a 2:1 mux (the library has no mux cell)
   * - ``BUFx2``
     - 2
     - A long or slow net, or a hold delay
   * - ``DFFHQNx1``
     - 2
     - A state bit or a retimed signal
   * - ``TIELOx1``
     - 2
     - The group's own ties

A group takes 1.85 um2. The groups stand on a grid of 9 x 7 cells over the core, each 23.8 x 23.0 um, one group at a
cell's centre. From there the farthest point of the cell lies half a diagonal away, 16.5 um. Where a cell holds 40 or
more registers of the units in which a late fix is likeliest (the scheduler, the register block and APB completer, and
the engines' control state: plan, queue, fetch, frame list, entry flags, requests, grants and output counters), it gets
four groups instead, one at the centre of each quarter, 8.3 um from any point of the quarter. An average cell holds
about 320 registers, so 40 is one register in eight. A centre that falls in a macro moves to the nearest free spot
within half a cell. Where there is none, as in the middle of a bank row, the cell gets no group, and the middle band's
groups reach the row's edge. The grid depends on the placement only through the dense cells, so the check allows each
region one dense cell more or fewer and a centre that moved:

.. list-table::
   :header-rows: 1

   * - Region
     - Groups in run 09
     - Allowed by the floorplan check
   * - West strip
     - 10
     - 8 to 14
   * - Middle band
     - 40
     - 36 to 48
   * - East
     - 46
     - 40 to 52
   * - Bank rows, channels
     - 0
     - 0

In run 09, 16 of the 63 cells were dense and 15 centres fell inside macros with no free spot near, which gives 96
groups: 1,632 cells (1,440 without the ties) and 177.8 um2, 1.2% of the synthesized cell area (14,453 um2). The
farthest point of the cell area from a group lay 16.3 um away.

Spares are kept out of the bank channels, whose rows belong to the banks' address and read registers and their hold
buffers. A change there uses a group at the channel's mouth, up to about 35 um from the far end of the channel, and the
reach figure leaves the channels out.

Every input is tied low by one of the group's two tie cells (14 and 15 inputs each), so no input floats and every
output settles, and every output is left open. The gates and ties are dont_touch, so that no repair resizes or removes
them. The flip-flops are not, because the tree builder refuses a dont_touch sink. A spare flip-flop's data pin is tied
low and its clock pin is on ``core_clk``. A register with no clock would be an unclocked endpoint, which sign-off's
constraint check counts, while a clocked one with a constant data pin is timed like any other. A fix that uses the
flip-flop then needs no new clock wiring, which is the hardest net to add in metal. The clock tree is built over the
design's registers alone, and each spare flip-flop then joins the leaf net of the register nearest to it, behind that
register's clock gate where it has one, so that the tree keeps its shape and the spare runs on the clock of the logic
around it. A leaf net takes one group's pair at most, because a net that picked up several groups stretched across
all of them and missed the slew limit. The 192 spare flip-flops are no scan flip-flops and join no chain, so scan
shift, equivalence and the four-state check see no difference.

Which leaf a spare flip-flop joined decides what a fix can do with it. One on an ungated leaf runs on every edge of
``core_clk``, while one behind a clock gate is clocked only while the gate's enable is high (an engine's gate opens
only while the engine has a frame or work in its pipeline) and holds its value otherwise. A fix that needs a
free-running state bit, such as a sticky flag or a counter that must keep going while the unit around it sleeps, can
therefore use only the first kind. ``make spare-clocks`` follows each spare flip-flop's clock net up through the
tree's buffers and gates to the ``clk`` port and counts them by region. On release 1.1's final layout (run 09, which
run 10 rebuilt exactly, ``6_final.def`` with a sha256 starting ``14aa1d56``) it gives:

.. list-table::
   :header-rows: 1

   * - Region
     - On an ungated leaf
     - Behind a clock gate
     - Total
   * - West strip
     - 12
     - 8
     - 20
   * - Middle band
     - 11
     - 69
     - 80
   * - East
     - 36
     - 56
     - 92
   * - All
     - 59
     - 133
     - 192

The gated ones sit behind 21 gates, 97 of them behind the five engines' gates. In the middle band only 11 of the 80
run freely, so a fix there that needs a free-running bit may have to reach a group farther away. The report names,
for every flip-flop, its leaf net, its gate and the registers that reach the gate's enable through at most two cells
of logic, where there are any (``reports/spare_clocks.tsv`` beside the layout). It stops with an error, and prints no table, on a clock pin that is
on no net or a driver that is not a clock buffer, inverter, clock gate or the ``clk`` port. ``make spare-clocks-bad``
shows this on a copy of the layout with one spare flip-flop's clock pin open.

A release whose spares must all run freely sets the layout flow's spare clock setting (``LAYOUT_SPARE_CLOCK``) to
``free``, as release 1.4 does. A spare flip-flop there can take no register's leaf, since near the banks and in the
engines most registers sit behind gates and the free-running leaves are few and far apart. Each group's pair instead
hangs on a small clock buffer (BUFx2) of its own, placed beside the load of the tree nearest to the group's first
flip-flop on a net with no clock gate above it and at least three buffers below the clock port: a leaf of free-running
registers, or a net that feeds gates or buffers. The net above carries one more pin and no long wire, so the tree keeps
its timing, and the spares run on the full clock about one gate delay before the gated registers around them, which a
metal fix that takes one can live with. In release 1.4 the 97 groups are at most 27.2 um from the load beside their
buffer (run 17.6). ``make spare-clocks-free`` is the report above, failing on every spare flip-flop behind a clock gate,
and ``make spare-clocks-free-bad`` shows it naming all of them on release 1.3's layout (``SPARE_CLOCKS_GATED_LAYOUT``
names that layout's folder). With the setting empty the stage places the spares as described above.

The floorplan check holds the placed spares to this plan: the contents of every group, inputs on their own ties,
outputs open, flip-flop clocks on the tree of the core clock, none on a scan chain or in a channel, the group count of
each region, their area against the synthesized cells, and every point of the cell area within 18 um of a group.
``make check-floorplan-spares-bad`` shows it failing on a placed design without the west groups and with one spare
input moved onto its output. ``make check-floorplan-final`` runs the same check on the routed layout, with the scan
chains in the order that the clock tree stage gave them. After timing repair 55 scan links of release 1.1 pass
through two or four inverters, so the check follows a link through buffers and any even number of inverters.

After a metal-only change, ``USED_SPARES`` (the check's ``--used-spares``) names the spare gates and flip-flops that
the change connected, one instance a line ('#' lines are comments). Each listed cell must keep the master and place
that it had in the layout before the change (the layout folder's ``6_final.def`` unless ``--base-def`` names another), and at least one of its inputs or outputs must be on a net other than a tie net. Inputs that the
fix does not use may stay tied. Every spare that is not listed is held to the rules above, and the group checks still
cover every group. The check also prints how many spare gates and flip-flops are used and how many are left in each
region. ``make check-floorplan-used-spares-bad`` takes a copy of the routed layout in which one spare inverter drives
an input of a spare NAND. The list of those two passes, and the check fails once the list also names a register or a
spare whose inputs are all still tied.

Metal-only changes
------------------

Release 1.2 is the first change made on spare cells. It has two parts (*Nardoo-MCB interface*, section APB): a
write to a read-only register ends with ``pslverr``, and ``ID`` reads ``0x4E4D_0101``. Both land in registers of the
register block that are loaded in the ``DECODE`` state, so the fix is two small cones in front of two D pins, and the
rest of the netlist stays as release 1.1 has it.

* ``cfg_err`` also loads 1 in ``DECODE`` on a write outside the ACM table: ``access_write`` and ``DECODE`` and not
  (address aligned with bits 11:10 = 01).
* ``cfg_rdata[0]`` also loads 1 in ``DECODE`` when all twelve address bits are 0.

The registers have only an inverted output, so the decode works on QN. A NAND of two QNs is the OR of the two bits,
and three levels of NAND and NOR reduce the twelve address bits to one. The old D net feeds the last gate of each cone
(an AO22 with its A inputs joined for ``cfg_rdata[0]``, a NAND with an inverter for ``cfg_err``), so the old logic is
kept whole and the new term is ORed in. The two cones take 20 gates: 10 NAND2 functions, 5 NOR2, 3 inverters, an
OAI21 and an AO22. A group holds only two NAND2 and two NOR2 cells, so an OAI21 with A1 and A2 joined stands in for a
NAND2, and an AOI21 or AOI22 with its pairs joined for a NOR2. The register block sits on the south edge at x = 172 to
200 um, where the dense-cell rule put four groups.

The layout stage (``eco/eco1.tcl``, ``make eco-layout``) works on release 1.1's final database:

1. It finds the registers by name and every free spare, one whose inputs are all on its group's tie net and whose
   output is open.
2. Each gate takes the nearest free spare that can stand in for it, from the middle of what it joins, and the choice is
   then improved gate by gate while the half-perimeter length of the patch's nets falls (397 to 297 um for release 1.2).
3. In an incremental global route, the spares' inputs leave their ties for the new signals, their outputs get new nets,
   the two D pins move to the cones' outputs, and every net that gained or lost a pin loses its wires.
4. The detailed router routes those nets with the design's layers, and the flow's own finish stage fills (nothing is
   left to fill), checks, writes the sign-off files and times the result.

No cell is added, removed, moved or resized, and no repair runs, so a hold or slew fix would have to come from spare
buffers too. The stage writes ``spares_used.txt`` with each spare's gate and its distance to the register that its cone
ends at, and ``make eco-compare`` compares the two layouts net by net and XORs the two GDS files layer by layer. The
sign-off configuration ``signoff/nardoo_mcb_eco1.toml`` names release 1.1's final DEF as the start of its frozen check
and keeps the base layers, ports, pins, pin order, outline, clock tree and the M7 and V6 masks, with goals of zero
cells added, removed, moved and resized.

The new wires stay off M7. Lower layers could not be held: with M5 as the router's top layer every net with wire above
it (8,149) was routed anew and the flow's own timing read 29 ps short at SS, and global routes held to M2-M4 still left two of the
changed nets on M6. One net that the change touches, the QN of ``access_addr[2]``, had wire on M5 before. The figures
of release 1.2 are in the run records (runs 11 and 12).

Power
-----

Release 1.2 draws 84.29 mW at TT in the testbench's workload run (run 11). The macros account for 20.0 mW of it, the
specification's 1.2 mW for each buffer macro and 0.8 mW for the ACM table, and their clock pins for another 0.5 mW.
The rest, about 64 mW, is the logic, its clock tree and its wires, and release 1.3 recovers power there. Its RTL is
release 1.2's, so ``ID`` still reads ``0x4E4D_0101``, and only the implementation changes.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` reads a final layout with the activity of our own gate-level run of the bench and gives the
power by group, by unit and by Vt, the nets and registers that take the most, and the flip-flops that hold their value
on a running clock (run 13). Its total for release 1.2 lies 2.2% above the sign-off command's, because the simulation
differs in a few details. For release 1.2:

.. list-table::
   :header-rows: 1

   * - Group (mW at TT)
     - Workload
     - Idle fill
   * - Clock network (buffers, gates and clock nets)
     - 12.62
     - 6.33
   * - Sequential cells
     - 32.81
     - 11.79
   * - Combinational cells
     - 20.16
     - 1.15
   * - Macros (the specification's figure and their pins)
     - 20.53
     - 20.01
   * - Total
     - 86.13
     - 39.27
   * - Leakage of the standard cells at SS, LVT and SLVT
     - 1.164 and 0.403
     - 1.386 and 0.461

The bench has no run without traffic. Its ``idle_fill`` run, in which two carriers take idle frames and then isolated
packets, stands in for idle. Half of the sequential power is the clock pins of flip-flops that do not change: 4,129
flip-flops on a running clock load a new value in fewer than one cycle in ten of the workload, and take 21.6% of the
sequential power (descriptor queue 1,713, register block 940, allocator 523, ACM table 325, scheduler 247). The engines'
slot bytes (``slot_data``, 5,120 bits) sit behind the engine's own gate, which is open whenever the engine is busy,
and take 1.4 mW an engine. Leakage is small at TT (0.19 mW) but about eight times that at SS, and a quarter of it comes
from the 5% of cells that are SLVT.

Changes
~~~~~~~

Each change was judged on a layout through the final stage, with the sign-off command's power and slack checks and
our own leakage figure (run records 13.1 to 13.8). Every setting of release 1.3 is a variable of its own make targets
(``r13/r13.mk``), with its own sign-off configuration and the same limits. Without them the scripts build release
1.1's database as before, bit for bit, and release 1.2's change on it.

.. list-table::
   :header-rows: 1

   * - Layout
     - Workload power at TT (mW, sign-off)
     - Setup at SS (ps, sign-off)
     - Leakage at SS (mW, own)
     - Run
   * - Release 1.2
     - 84.29
     - +45.0
     - 1.567
     - 11, 13
   * - Clock gates for registers with an enable, Vt recovery of the logic
     - 78.65
     - passed, figure not kept
     - not measured
     - 13.1
   * - Power weight in synthesis, so that the slot bytes share gates
     - 75.57
     - +24.4
     - not measured
     - 13.2
   * - Clock gates kept off SLVT, flip-flops behind synthesis' gates on RVT
     - 76.60
     - +18.5
     - 0.815 (52.0%)
     - 13.3
   * - Clusters of 64 sinks and 100 um (stopped after the tree: macro feeds at 76 to 87 ps)
     - n/a
     - n/a
     - not measured
     - 13.4
   * - Clusters of 48 sinks and 80 um, write clocks fed from higher up within 30 um
     - 75.44
     - +24.0
     - not measured
     - 13.5
   * - The builder's own clusters, write clocks over the target put back on the read clock
     - not measured
     - +8.1 (flow)
     - 0.830 (53.0%)
     - 13.6
   * - Both, with the Vt recovery down to 20 ps (hold at FF 4.3 ps, under the 5 ps target)
     - 75.37
     - +18.8
     - 0.765 (48.8%)
     - 13.7, 14
   * - The same, with hold repaired to 8 ps before the Vt recovery (adopted)
     - 75.41
     - +18.8
     - 0.766 (48.9%)
     - 13.8, 15

Clock gating. Synthesis gates the register bits that share a load condition, with ``ICGx1`` cells, and its own cost
model decides which sets get a gate. Without a weight on power it left the engines' slot bytes ungated, because their
load condition is a byte-lane write that the RTL spells as a choice between the new byte and the old one. With a
weight on power each byte lane of a slot gets a gate of its own (8 bits, 640 gates), and no gate keeps a multiplexer,
so every gated bit loads only through its gate (synthesis' report, run 13.2). A gate costs more than its own power, because its
clock pin is one more sink of the tree. In run 13.2 the 1,330 gates drew 2.4 mW (1.8 uW each) and the clock buffers
3.0 mW more than release 1.2's tree, about 2.3 uW a gate, so a gate costs about 4 uW in all. A flip-flop whose clock
runs idle takes 1.35 uW and one behind a shut gate 0.13 uW (``slot_data`` and the descriptor queue's entries in run
13.1). A set of N bits whose gate is open in a share d of the cycles therefore saves N x 1.2 x (1 - d) - 4 uW, which
pays from four bits up when d is below a sixth and from eight bits up when d is below a half. Most of synthesis' sets
are 5 to 8 bits, and the byte lanes, which are written about once in eight cycles, are the largest group.

Clock tree. With 1,300 more sinks the tree builder's default clusters took 1,589 buffers against release 1.2's 560,
and the clock network drew half as much again. Larger clusters take fewer and larger leaf buffers, but they also leave
fewer leaves near the banks to feed the macros from. At 64 sinks and 100 um six macros shared one feed and their first
buffers' inputs reached 76 to 87 ps (run 13.4). Clusters of up to 48 sinks and 80 um took 1,397 buffers and kept
the macro feeds within the limit. A register file's write clock is fed two levels above its read clock only where its
first buffer stands within 30 um of the channel, as every one did in release 1.1, and one whose first buffer's input
is still over the target after sizing goes back onto the read clock's buffer. With the new tree, feeds up to 50 um
away had left 12 clock pins at 61 to 74 ps, over the 60 ps limit (run 13.3). The write pins of a register file fed so
lose the two levels, and the hold repair covers them.

Vt. After routing, every logic cell off the clock network takes the RVT twin of its master where the slow corner's setup
slack through it stays above 20 ps in the flow's timing, which sign-off reads about 10 ps better, and SLVT cells the LVT
twin. The swaps go in rounds from the most slack down, and a swap that takes a path below the worst slack before the
recovery is taken back. An RVT input pin is 2 to 5% smaller than its LVT twin, so a swap never slows the cell that
drives it, but the timer gives a cell's output the slowest transition of all its inputs. A slower cell in the fan-in of
a path's cells therefore slows the path without lying on it: in run 13.3 four RVT cells on the side inputs of an adder
chain cost that chain 1.7 ps, and the worst slack fell from 11.7 to 8.0 ps. Release 1.4's rounds take back the swaps in
that fan-in, while release 1.3's rounds are kept as they were. At the end of the stage the swaps that can slow a path
below the start are taken back, from one level of drivers up to eight and then whole rounds from the last one, until the
worst setup slack of both corners is no lower than before the recovery. The stage fails if it cannot get there, and it
writes both figures for each corner to its report ``5_route_vt.tsv``. The twins differ only in their implant layers, so
no wire moves. Flip-flops on a running clock keep LVT, because an RVT flip-flop takes about a third more energy at its
clock pin. Those behind a gate of synthesis are clocked only when they load and may take RVT like logic, if their hold
at D stays above 5 ps. Before the recovery the ECO stage repairs hold to 8 ps in the flow's timing, because sign-off
read a scan link at FF 1.8 ps under the flow's figure (run 14) and the target is 5 ps. Clock gates are kept off SLVT:
the tree builder sized 595 of them up to SLVT in run 13.2, which cost about 0.15 mW of leakage at SS. SLVT stays below
25% of the cells (checked on the final DEF).

Rules for the gates
~~~~~~~~~~~~~~~~~~~

* Synthesis adds the gates and derives each enable from the registers' own load condition. A register with a
  synchronous reset loads during the reset, so its gate is open throughout the reset of its domain, as the RTL's own
  gates are. A register without a reset keeps its value in reset in release 1.2's RTL, and its gate follows that load
  condition: a gate held open in reset would load values that release 1.2 keeps.
* Each new gate's test enable is ``scan_en``. Synthesis ties it low, and the layout's scan stage connects it to
  ``scan_en`` before placement, so shift mode opens every gate and each flip-flop behind one shifts like the rest.
* The equivalence check proves the netlist with its gates equal to the patched RTL with ``scan_en`` held at 0, and
  fails on a netlist with one gate opened for good. The scan shift simulation runs every chain with the gates in
  place, and the four-state run from reset covers the layout's netlist as well as the RTL.

What only the RTL can recover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the changes, 1,254 flip-flops still run on a free-running clock and load in fewer than one cycle in ten (10.9%
of the sequential power, run 13.3). Synthesis cannot gate them, because the RTL gives them no load condition of their
own. Two changes for a later release would recover about 0.8 mW at TT. The figure is the registers' present power
less what they would still draw behind a shut gate (0.13 uW a bit) and the gates themselves (4 uW each):

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - mW at TT (run 13.3)
     - Change
   * - Event counters' low halves (``mcb_counter``, three a carrier)
     - 384
     - 0.68, about 0.53 to gain with 24 gates
     - Load the low half only on an event: it now adds the event, 0 or 1, every cycle
   * - ACM entry valid bits (``u_acm_table.entry_valid``)
     - 256
     - 0.45, about 0.29 to gain with 32 gates of 8 bits
     - Set them under the write strobe of their group of eight, so that one gate holds each group

The carrier credit counters (``u_out_xbar.credit``, 128 bits, 0.24 mW) are not on the list: a busy carrier's counter
changes in about half the cycles, so a gate would save about 6 uW a carrier.

Speed grade
-----------

Release 1.4 is the 1.5 GHz speed grade of release 1.3, for the modem generation that samples at 3.0 GS/s. Its core
clock runs at 666.7 ps, 44.4 ps less than the base grade's 711.1 ps. The function is release 1.2's (the patched RTL,
``ID`` 0x4E4D_0101), and outline, pins, reserved bands, feed points, grid and abstract are release 1.1's, so the top
sees only new timing and power views. The grade's limits are the base limits with two changes: ``core_clk`` at
0.666666 ns in ``func``, and the macros' power scaled with the clock, 1.28 mW for a buffer macro and 0.854 mW for the
ACM table. Its functional constraints (``constraints/nardoo_mcb_1g5_func.sdc``) differ from the base grade's in the
period alone, and shift mode is the same. Release 1.4 is built by ``r14/r14.mk`` and signed off with
``signoff/nardoo_mcb_1g5.toml``.

Period and budgets
~~~~~~~~~~~~~~~~~~

The port budgets stay the same in ns, because the top's external delays do not shrink with the block's clock. The
block's own share at each port therefore shrinks by the whole 44.4 ps:

.. list-table::
   :header-rows: 1

   * - Budget (ps, SS)
     - 1.40625 GHz
     - 1.5 GHz
   * - Logic and wire in one cycle: period less 21 uncertainty, 89 clock to output, 30 setup, 25 clock OCV and 20 skew,
       derated by 5%
     - 500
     - 458
   * - The same at the tree builder's skew bound of 30 ps
     - 490
     - 448
   * - From a macro's read output to its register: 240 clock to output with the 10% derate in place of the 89
     - 356
     - 314
   * - From a register to a macro's address, data or enable pin: 55 ps of derated setup in place of the 30
     - 476
     - 434
   * - Ingress inputs (320 ps outside), block's share less uncertainty
     - 370
     - 326
   * - Frame requests and credits (390 ps outside)
     - 300
     - 256
   * - Carrier outputs (356 ps outside)
     - 334
     - 290
   * - APB (4 ns each way of 10 ns) and scan (a fifth of the 10 ns shift period)
     - unchanged
     - unchanged

458 ps is about 16 loaded LVT gates where the base grade had 18. Port skew is held to 5% of the period, 33.3 ps, the
command's bound for ASAP7 (the larger of 5% and 30 ps). A macro input also needs 55 ps of derated hold at every
corner, so its hold cells, about five buffers at FF and twice their delay at SS, come out of the 434 ps. The read
address, with about 45 ps to spare at 711.1 ps, keeps a few ps at 666.7 ps, and the sign-off record reads it with
every other path (run 17.7).
The power, leakage and hold-buffer figures of the Targets below are goals of the release, not limits of the lock.

Where the time goes
~~~~~~~~~~~~~~~~~~~

Timed at 666.7 ps, release 1.1's routed layout still meets the grade by 0.5 ps at SS, with no RVT cell and its worst
paths half SLVT (run 17.0b). Release 1.3's misses by 25.7 ps, with 1,445 failing endpoints and 10.0 ns of TNS (run
17.0). Release 1.3 spent the 26 ps on power: 27% of the cells on its failing paths are RVT, and 1,387 of the 1,487
paths carry at least one. Wires are 2.5% of the data arrival on these paths, so placement is not where the time went.
By kind of path the shortfalls in release 1.3 were: bank arbiters 25.8 ps, allocator and descriptor queue 21.8 ps,
ports 21.4 ps (car\ *i*\ _profile into the scheduler through three or four hold buffers), beat assembly 20.5 ps,
allocator grant into an engine's plan 19.5 ps, an engine's plan and fetch 19.1 ps, clock-gate enables 16.3 ps, credit
counters 12.4 ps and the fill-count loop 12.2 ps. Each is less than one stage of a 14-stage path.

What closes each group
~~~~~~~~~~~~~~~~~~~~~~

Every group closes at the cell level, with no change to the RTL or the floorplan:

* Synthesis maps for 666.7 ps (80,835 cells where release 1.3 had 79,718), and placement, tree and route repair the
  grade's period with LVT and SLVT. SLVT is 3.7% of the cells in run 17.6, well under the 25% limit, and 62,974 cells
  still take RVT. The record run reads +17.0 ps of setup at SS (run 17.7).
* The Vt recovery after routing keeps its rule: a cell takes RVT only where the setup slack through it stays above
  20 ps at SS in the flow's timing, about 30 ps in sign-off's. The period is 44.4 ps shorter, so the cells that took RVT
  on release 1.3's failing paths keep LVT here. The recovery's rounds take back swaps in the fan-in of late paths, and
  the stage ends with the worst slack no lower than it started (see Power, Vt).
* The single-cycle loops (fill count, bank arbiters, credit counters, allocator update) keep their places in the
  floorplan. Their shortfall at 666.7 ps was 12 to 26 ps, one stage or less, which sizing and Vt give back.
* A clock gate's enable must settle a setup time before the clock reaches the gate, and the gate is clocked ahead of
  its registers by what lies between them. For a gate of synthesis, which drives its 5 to 16 flip-flops itself, that is
  one gate insertion, about 20 ps at SS. An RTL gate drives a tree of its own (an engine's gate two levels of buffers
  and the slot bytes' gates of synthesis below them), so its enable loses up to three insertions, about 60 ps, and has
  (666.7 - 21 - 89 - 30 - 25 - 20 - 60) x 0.95 = 401 ps. The RTL's gate enables come from registers through a few
  gates, and sign-off times every gate's enable (its gating check). The tree stage keeps the gates at ICGx1 to ICGx5,
  whose clock pins hold 2.13 fF against 5.75 fF for the DC gates, so the insertion above the gates stays short.
* Useful skew is spent at the output port registers alone. A gate or leaf whose output port registers the tree clocks
  more than 3 ps before the mean arrival at FF gets one buffer (BUFx2) at its clock input, and the check repeats up to
  three times. One buffer moves its registers by 13 to 18 ps at FF and about twice that at SS. In release 1.4's tree
  (run 17.6) twelve buffers went in, at the eight carrier port gates, which stood 3 to 4 ps early at FF, and at four
  leaves, and the hand-off's reference port register then stands 11 ps after the mean at SS, inside the port bound of
  33.3 ps, which sign-off judges at every corner (its port skew figure). The moved registers' own D and scan-in pins
  need that much more hold delay, which the hold repair after the move covers. Every other skew is left to the tree
  builder's 30 ps bound.

Hold buffers
~~~~~~~~~~~~

Release 1.3's final layout has 7,760 hold buffers (623.6 um2) against release 1.2's 3,851 (``make hold-report`` on the
run 15 layout, run 17.1). Each needs padding for a cause in the gated tree rather than in its data path, and the
causes are cut where they arise:

* The ingress input registers sit behind the RTL's input gate, and release 1.3's tree clocked them 11 ps after the mean
  at FF. Each ``s_axis_tdata`` bit then needs that, the 8 ps uncertainty, the register's hold time and the flow's
  hold margin (10 ps at the tree stage, 8 ps on extracted wires) less its own short path, about 30 ps, or six
  BUFx2. In release 1.4's tree they stand 3 ps after the mean, and the hold repair may use the kit's delay cells
  (HB1xp67 to HB4xp67) besides buffers, each with two to four times a buffer's delay in the same area, so a bit takes
  about two cells.
* Scan links cross clock leaves about 2,650 times, where release 1.1's chains crossed 800, because gated leaves are
  small. At the fast corner a link must cover the 5% derate on the part of the tree that its ends do not share. The
  chains keep their flip-flops and ends, and within every six leaf runs each step takes the run that shares the most of
  the tree with the run before it. This halved the scan hold buffers at the tree stage (712 to 351, run 17.4).
* The carrier port registers were clocked 14 ps before the mean at FF, so their outputs changed early and 330 outputs
  took hold buffers. The port delay buffers above move them to the mean.
* Macro write pins keep the write-clock feed of release 1.3. A macro whose nearest free leaf is far is fed at least
  two buffers below the clock port, through a chain of first buffers at most 30 um apart.

.. list-table::
   :header-rows: 1

   * - Class (hold buffers)
     - Release 1.3 (run 15 layout)
     - Release 1.4 (run 17.6)
   * - Ingress inputs (tdata, tkeep, tlast, tvalid)
     - 3,592
     - 1,247
   * - Frame requests, profiles, APB and scan inputs
     - 387
     - 156
   * - Scan links
     - 2,131
     - 944
   * - Macro inputs
     - 921
     - 456
   * - Macro outputs to registers
     - 142
     - 405
   * - Output ports
     - 338
     - 0
   * - Register to register
     - 249
     - 162
   * - Total
     - 7,760
     - 3,370

The macro read data rose, because a bank's read registers now sit on leaves that the tree clocks later than the macros,
and no measure was aimed at them. Hold repair on extracted wires after routing adds about a third to the tree stage's
count, most of it on scan links.

Power at 1.5 GHz
~~~~~~~~~~~~~~~~

Dynamic power scales with the clock. Release 1.3's 75.41 mW at 1.40625 GHz would be 80.4 mW at 1.5 GHz, and the macros
take the grade's figures, 16 x 1.28 + 0.854 = 21.33 mW, and 0.53 mW more at their clock pins. The budget is release 1.2's 84.29 mW, which leaves about
4 mW for the sizing that the period needs. Leakage at SS may be up to release 1.2's 1.567 mW: release 1.3 spent half of
that, so the grade can keep LVT on its late paths and still have room. The clock group falls where the gates stay
small, since each DC gate's clock pin loads the tree above the gates like 12 flip-flops, and it rises by the spare and
port delay buffers (about 100 BUFx2 cells).

Clock tree at SS
~~~~~~~~~~~~~~~~

The tree is built to 60 ps at every pin at SS, the limit that sign-off applies at TT, with 3 ps in hand for the routed
wires. Every clock net with a pin over 57 ps is driven a size up, to BUFx24 at most, and the spare and port delay
buffers drive one short net each. Two faults of the grade's first trees stand recorded: a macro's first buffer 86 um
from the root buffer's net (135 ps at its input, run 17.3) and an engine gate held to ICGx3, whose subtree's first
buffers saw 65 ps (run 17.5). The first is mended by the chain of first buffers, and the second by barring only the
DC gates, since ICGx4 and ICGx5 have the small clock pin too.

Two-engine derivative
---------------------

``nardoo_mcb_e2`` is the five-engine part's function with two packing engines, for a 200GbE product that never needs
more than two (release 2.0 has release 1.2's function, release 2.1 release 1.5's). Two engines give 32 bytes a cycle, well above what a 200GbE link needs (see Sizing). The derivative runs at
1.40625 GHz with the base grade's constraints, port budgets and limits, on an outline of its own at the specification's
56% starting utilization. Its sources are that release's patched copy with the top's default ``ENGINES`` set to 2, so
no file under ``rtl/`` changes and the sign-off command's bench, which overrides no parameter, builds two engines.
Synthesis uses release 1.3's clock gating, and the layout uses release 1.4's methods with the two changes given under
Clock tree and Vt recovery below. The settings are in ``e2/e2.mk``. The flow scripts are the five-engine part's. They
find every object by query and take every coordinate from the outline and the netlist, so each figure below comes from
the derivative's netlist and its first layout (run 18.1, whose floorplan and placement run 18.2 kept).

Netlist
~~~~~~~

The first synthesis (run 01) counted release 1.1's RTL at two engines without clock gating. The derivative's
synthesis (run 18) compares with it unit by unit as follows:

.. list-table::
   :header-rows: 1

   * - Unit
     - First synthesis (run 01)
     - Derivative (run 18)
   * - Engine 0
     - 9,830
     - 9,590
   * - Engine 1
     - 9,585
     - 9,328
   * - Top level
     - 1,735
     - 1,651
   * - Ingress
     - 2,980
     - 3,105
   * - Byte buffer
     - 2,467
     - 2,500
   * - Read crossbar
     - 2,631
     - 2,630
   * - Descriptor queue
     - 6,761
     - 3,451
   * - Fragment allocator
     - 1,837
     - 1,720
   * - Capacity scheduler
     - 720
     - 729
   * - ACM table
     - 1,166
     - 1,164
   * - Output crossbar
     - 3,263
     - 3,376
   * - Register block
     - 4,760
     - 4,181
   * - APB completer
     - 221
     - 158
   * - Reset synchronizers
     - 8
     - 8
   * - Standard cells
     - 47,964
     - 43,591
   * - Macros
     - 17
     - 17

Synthesis' clock gates take the place of the multiplexers that held the registers of the descriptor queue and the
register block, which shrink by 3,310 and 579 cells. Every other unit moves by less than 7%, apart from the small APB
completer. The floorplan stage reads the areas from the netlist:

.. list-table::
   :header-rows: 1

   * - Item (run 18)
     - Value
   * - Flip-flops with a scan twin (the four reset synchronizer stages have none)
     - 12,634
   * - Clock gates (763 of synthesis, 24 of the RTL)
     - 787
   * - Standard-cell area as synthesized
     - 7,199.9 um2
   * - The same with every flip-flop at its scan twin's area
     - 8,120.9 um2
   * - Macros, 16 of 8.36 x 33.6 um and one of 8.36 x 42.0 um
     - 4,845.5 um2

Outline
~~~~~~~

The core is sized as the five-engine part's was: (8,120.9 + 4,845.5) / 0.56 = 23,154.3 um2, which at 4:3 is 175.71 x
131.78 um. The height is rounded to the nearest whole row pair (0.54 um, two rows of 0.27 um), 244 pairs, and the
width, the area over that height, to the nearest whole site (0.054 um), 3,254 sites. Cells and macros fill 56.0% of
that core. The margin of 2.16 um on each side is 8 rows and 40 sites, so rows, sites and the die corner lie on one
grid, and the die is a whole 3,334 sites by 252 row pairs.

.. list-table::
   :header-rows: 1

   * - Item
     - Place (um)
     - Size (um)
     - Area (um2)
     - Aspect
   * - Core
     - (2.160, 2.160) to (177.876, 133.920)
     - 175.716 x 131.760
     - 23,152.340
     - 1.334
   * - Die
     - (0, 0) to (180.036, 136.080)
     - 180.036 x 136.080
     - 24,499.299
     - 1.323

The die is 68% of the five-engine part's 36,102.3 um2.

Bands and feed points
~~~~~~~~~~~~~~~~~~~~~

``flow/pdn.tcl`` applies the rule of Power grid and reserved M7 bands to the new width. The die holds six whole 30 um
columns (180.036 / 30 = 6.001), centred with 0.018 um left over at each side. Each band aims at 180.036 / 18 = 10.002
um about the middle of its column, and its edges go to the nearest M7 track (0.064 um pitch). The bands of columns 0
and 4 come out 10.048 um wide and the other four 9.984 um, 60.032 um in all. That is 33.34% of the die width, 0.020
um more than a third, which is what rounding to the tracks adds.

The fed VDD strap stands 4.5 um east of each column's start and the fed VSS strap 4.5 um west of its end. The
straps of the first column lie on M7 tracks, and the others follow at 30 um, which is 468.75 tracks, so they stand up to
half a track off the grid, as on the five-engine die. The feed points lie along the fed straps every 30 um in rows
centred on the die. The rule takes as many rows as whole 30 um tiles fit in the height (four here, 136.08 / 30 =
4.5), where five would fit inside the core, so the derivative has 24 feed points for each net, against 35 on the
five-engine die. The positions are listed under Frozen outline.

Pins
~~~~

The ports do not depend on ``ENGINES``, so the derivative has the five-engine part's 1,809 pins on the same edges and
layers, placed anew on its outline by ``flow/pins.tcl``. Pins keep 3 um clear of the die corners, and the pin placer
keeps a step of two tracks between neighbours on a layer, one free track between them. The smallest pin-to-pin step
in the first floorplan is therefore 0.096 um on M4 and M5 (two tracks of 0.048 um) and 0.128 um on M6 (two tracks of
0.064 um). The pins are 0.118 um long.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - By layer (run 18)
     - Length at the smallest step
     - Edge less keep-outs
   * - East
     - 1,112 (139 a carrier)
     - 648 on M4, 464 on M6
     - 62.2 um on M4, 59.4 um on M6
     - 130.08 um
   * - West
     - 579
     - 331 on M4, 248 on M6
     - 31.8 um on M4, 31.7 um on M6
     - 130.08 um
   * - South
     - 118 (4 clock and reset, 81 APB, 33 scan)
     - 118 on M5
     - 11.3 um
     - 174.04 um
   * - North
     - 0
     -
     -
     -

The east edge is cut into eight equal slots of (136.080 - 2 x 3) / 8 = 16.26 um in modem order, carrier 0 at the
north end (116.82 to 133.08 um) and carrier 7 at the south end (3.00 to 19.26 um). The placer split each carrier's
139 pins into 78 to 86 on M4 and 53 to 61 on M6. At the steps above a slot holds 169 pins on M4 and 127 on M6, 296 in
all, and the fullest layer of any slot (carrier 3's 86 pins on M4) takes 8.3 um of the 16.26 um. The five-engine
part's pin table counted 0.192 um a pin on each layer. At that step a slot holds only 84 pins a layer, fewer than the
86 that the placer put on M4 for carrier 3, so the derivative's east edge relies on the placer's own step of two
tracks. The floorplan check holds each carrier's pins inside a span that no other carrier's pins enter, in modem
order.

On the south edge ``clk``, ``rst_n`` and ``scan_en`` sit in the middle (86.0 to 94.0 um). The APB domain and scan
chain 15 take the edge from 2 um east of the bank rows (128.0 um) to the corner keep-out, and each core scan chain
sits below its fifteenth of the core width (11.71 um). These ranges overlap (chain 7's fifteenth holds the clock
pins, and chains 11 to 14 lie under the APB range), and the pin placer interleaves the pins of overlapping ranges. At
0.096 um a pin the 118 south pins take 11.3 um of the 174 um edge.

Macros and regions
~~~~~~~~~~~~~~~~~~

``flow/macros.tcl`` places the macros by query from the core edges, as on the five-engine die. Banks 0 to 3 form a row
flush with the north core edge and banks 4 to 7 a row flush with the south edge, bank 4 below bank 0, starting at the
east side of the 20 um ingress column. In each bank the first macro (MY) and the second (R0) face each other across a
channel of 9.028 um. The ACM table sits in the south-east corner, flush with the south edge and 19.9 um in from the
east core edge. In the first layout of the derivative (run 18.1) they stand as follows:

.. list-table::
   :header-rows: 1

   * - Banks (north, south)
     - First macro, MY (x, um)
     - Channel (x, um)
     - Second macro, R0 (x, um)
   * - 0, 4
     - 22.464 to 30.824
     - 30.824 to 39.852
     - 39.852 to 48.212
   * - 1, 5
     - 48.384 to 56.744
     - 56.744 to 65.772
     - 65.772 to 74.132
   * - 2, 6
     - 74.304 to 82.664
     - 82.664 to 91.692
     - 91.692 to 100.052
   * - 3, 7
     - 100.224 to 108.584
     - 108.584 to 117.612
     - 117.612 to 125.972

The north row spans y = 100.320 to 133.920 um and the south row y = 2.160 to 35.760 um. A bank with its channel is
25.748 um wide, and the row ends at 125.972 um as on the five-engine die. The ACM table spans x = 149.580 to 157.940 um
and y = 2.160 to 44.160 um.

Data flows west to east, and that decides what shrinks. The ingress column holds the input registers of the 579 west
pins and the line rotation, and the bank rows hold the sixteen macros, so neither depends on ``ENGINES`` and both keep
their five-engine width. The ingress column is 29.16 um lower, so the same cells fill 51.2% of it against 42.0% on the
five-engine die. The die is 38.448 um narrower than the five-engine die, and all of it comes off the east
region, which holds the engines' pack stages and output FIFOs, the output crossbar with its credit counters and port
registers, and the scheduler and register block beside the ACM table. The die is also 29.16 um lower, which the middle
band between the bank rows takes whole (91.56 to 62.40 um). It holds the read crossbar, the descriptor queue, the allocator and
the engines' fetch and align stages. Against release 1.1's placement the middle band keeps 68% of its free area for 65%
of its cell area, and the east region 46% for 44%, so both stay near the average density:

=====================================  ================  ===============  ===============  =================
Region (run 18)                        Size (um)         Free area (um2)  Cell area (um2)  Density
=====================================  ================  ===============  ===============  =================
West ingress column                    20.0 x 131.8      2,639.7          1,351.1          51.2%
Bank rows, each with its channels      103.8 x 34.7      1,351.9          283.5, 251.7     21.0%, 18.6%
Bank channels, 8 of 9.028 x 33.6       within the rows   303.3 each       44.8 to 75.3     14.8% to 24.8%
Middle band                            103.8 x 62.4      6,475.7          3,536.6          54.6%
East, less the ACM macro               51.9 x 131.8      6,487.8          3,437.4          53.0%
Block                                                    18,306.9         8,860.3          48.4%
=====================================  ================  ===============  ===============  =================

Release 1.1's placement had the middle band at 57.1% and the east at 55.1%, so the two engines' stages fit east of the
banks with about two points of room more. The global route after placement has no overflow in any region, and the
middle band's M3 is the busiest layer at 81.0% of its tracks, against 90.3% in release 1.1. The channel mouths are the
8 um at the open end of each channel:

======================================  ====  ====  ====  ====  ====  ====
Routing demand, % of tracks (run 18)    M2    M3    M4    M5    M6    M7
======================================  ====  ====  ====  ====  ====  ====
West ingress column                     36.6  64.7  48.7  32.9  14.0  9.7
North bank row                          8.7   15.2  17.0  15.1  33.5  12.2
Middle band                             58.6  81.0  70.7  37.6  26.6  23.5
South bank row                          5.4   15.2  12.3  19.6  21.7  14.9
East                                    41.0  63.8  47.4  23.4  13.9  8.8
Busiest channel on each layer           22.5  48.5  43.9  37.2  25.2  38.5
Busiest channel mouth on each layer     59.3  77.1  83.6  49.0  44.8  51.8
======================================  ====  ====  ====  ====  ====  ====

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid follows the five-engine part's rules. Each column k carries two 0.544 um M7 straps of each net outside its
band, at x = 4.496 + 30k (VDD, fed), 7.376 + 30k (VSS), 22.608 + 30k (VDD) and 25.488 + 30k um (VSS, fed). One more
strap stands at each edge, VSS 0.8 um inside the west core edge (x = 2.960 um) and VDD 3.5 um inside the east one
(x = 174.352 um). M6 has 0.288 um straps at 1.8 um for each rail, M5 has 0.12 um straps at 5.4 um with the channel
pairs, and M1 and M2 carry the followpins. The 26 M7 straps take 7.9% of M7 and the bands a third, so signals keep
about 59% of it.

Before the derivative's sign-off run we estimated its workload power from release 1.3's, unit by unit. Each unit's
power in our breakdown of release 1.3's layout, macros aside, is scaled by its cell count in the derivative's
synthesis against release 1.3's (two engines for five, the read crossbar at 40%), and the macros keep the
specification's 20.0 mW and the 0.5 mW of their clock pins. That gives 55.9 mW by our breakdown, which read release
1.3 at 77.08 mW where sign-off read 75.41 mW. Scaling the cells' part alone to sign-off's reading, since the macros'
figure is fixed, gives about 55.1 mW (the table below scaled the whole, 54.7 mW). The estimate takes release 1.3's
activity per cell.

The grid of each column is the five-engine part's, so the static drop scales with the current that each feed point
carries. At 0.7 V, 54.7 mW is 78.1 mA over 24 points, and scaling the sign-off figures of releases 1.3 and 1.4 by the
current a point gives:

.. list-table::
   :header-rows: 1

   * - Static IR drop
     - Release 1.3 (run 15)
     - Release 1.4 (run 17.7)
     - Derivative (estimate)
   * - Workload power at TT
     - 75.41 mW
     - 73.50 mW
     - 54.7 mW
   * - Feed points of each net
     - 35
     - 35
     - 24
   * - Current a feed point
     - 3.08 mA
     - 3.00 mA
     - 3.25 mA
   * - VDD
     - 1.44%
     - 1.49%
     - 1.52% from release 1.3, 1.62% from release 1.4
   * - VSS
     - 2.01%
     - 1.90%
     - 2.12% from release 1.3, 2.06% from release 1.4

That is about 1.6% (11 mV) on VDD and 2.1% (15 mV) on VSS, inside the 3% limit. The estimate leaves out that the
columns are centred on a narrower die, so the fed straps stand about 4.2 um further west against the bank channels
than on the five-engine die, and the farthest channel point lies 14.4 um from a fed VSS strap instead of 11.2 um
(design review, D2). The sign-off command measured the second layout at 45.59 mW on the bench's workload run at two
engines (run 19): 1.15% (8.08 mV) on VDD and 1.37% (9.56 mV) on VSS, both worst at a macro clock buffer in the north
bank row. The estimate above was 20% high on power, since it took release 1.3's activity per cell, and 40 to 55%
high on the drop, more than the scaling by current explains. That difference was not traced.

Clock tree
~~~~~~~~~~

The tree is built as release 1.4's, at the base clock:

.. list-table::
   :header-rows: 1

   * - Part of the flow
     - Setting
   * - Sink clusters
     - Up to 48 sinks and 80 um
   * - Clock gates on the tree
     - ``ICGx1`` to ``ICGx5``, the DC gates barred
   * - Slew
     - 60 ps at every pin at SS, any driver over 57 ps sized up a step
   * - Macro clocks
     - First buffers in a chain at most 30 um apart, fed at least two levels below the clock port
   * - Output port registers
     - No more than 3 ps before the mean arrival at FF, through the port delay buffers
   * - Hold repair
     - The kit's delay cells ``HB1xp67`` to ``HB4xp67`` besides buffers, hold repaired to 8 ps before the Vt recovery
   * - Scan links
     - Ordered by the part of the tree that their ends share
   * - Spare flip-flops
     - On free-running nets, each group's pair through a ``BUFx2`` of its own

One rule changes. In release 1.4 a macro's read clock is fed one level above the driver of the leaf nearest the
macro, or from that leaf's own input where the net above is less than two levels deep, so distance alone picks the
feed. Run 17.11 found all 405 read-data hold cells of release 1.4 behind the three macros whose read clock arrived
67 to 74 ps before the mean arrival at their read registers at FF. The need for hold cells starts at about 65 ps
(between 64.4 and 66.9 ps). Macros clocked within 13 ps of their registers took 75 to 104 hold cells ahead of their
inputs instead, and those 34 to 53 ps early took no read-data hold cell and at most two input hold cells each.

The derivative's tree therefore chooses each macro's feed by arrival. Among the nets within reach of the macro's chain
of first buffers, it takes the one that puts the macro's read clock pin nearest 40 ps before the mean arrival at FF
of the registers that its read data reaches (64 for a buffer macro, 16 for the ACM table). The write clock keeps its
rule. Note that an earlier read clock also shortens the setup of the macro's inputs, which the timing after the
tree reads at SS. The first layout of the derivative (run 18.1) chose its feeds by distance. The second (run 18.2)
chose them by arrival (``LAYOUT_MACRO_FEED=arrival``), and the tree stage read the 17 read clocks 19.9 to 49.5 ps
before their registers at FF. Its final layout has no hold cell on the banks' read data and 47 ahead of macro inputs.
The feeds sit higher in the tree, and one net that carries four macro chains read 62.5 ps at SS once routed, over the
60 ps target, so the ECO stage sizes up the driver of any clock pin over the target on the extracted wires.

The same net explains the setup that the second layout lost. ``clknet_leaf_0_clk`` is two buffers below the clock
port and feeds the west half of the tree (the ingress, descriptor queue and allocator). With feeds by arrival it
carries eight sinks instead of four, since the four macro chains hang on it once the tree is balanced, and at the tree
stage every register below it is clocked 4 to 11 ps later at SS. The worst path of the tree stage runs from the
allocator's ``offset`` registers to the descriptor queue, and the stage read +15.4 ps against +23.4 ps with feeds by
distance on the same placement. Sign-off read +21.3 ps against +29.1 ps (run 19). The feeds by arrival also took 932
hold cells off the macro inputs, and the later ingress registers added 255 on ``s_axis_tdata``. The part meets its
setup target, so the feeds stay. A later layout could give the macro chains a buffer of their own on that net, so
that the balanced net keeps its load.

Vt recovery
~~~~~~~~~~~

The Vt recovery is release 1.4's (RVT only where the setup slack at SS stays above 20 ps in the flow's timing, and the
swaps in the fan-in of late paths taken back), with a stricter end rule. Release 1.4's stage ends once the worst setup
slack over both corners together is no lower than before the recovery. The fast corner's own worst slack may then
fall while the slow corner holds, as in run 17.6 (134.2 to 132.4 ps at FF). The derivative's stage holds each corner
separately (``LAYOUT_VT_RECOVERY_CORNERS=each``). It takes swaps back until the worst setup slack at SS and at FF are
each no lower than before the recovery. Its report gives both figures for each corner, and the check of that report
fails if either corner ends below its start.

Spare cells
~~~~~~~~~~~

The rule of Spare cells applies on the smaller core. A grid with cells of at most 24 um a side gives 8 x 6 cells of
22.0 x 22.0 um, with one group at each cell's centre, 15.5 um from the cell's farthest point, and four groups (7.8 um)
in a cell that holds 40 or more registers of the scheduler, the register block and APB completer or the engines'
control. In the first layout of the derivative (run 18.1), 12 of the 48 cells were dense and 11 centres fell in macros
with no free spot near, which gives 73 groups: 1,241 cells and 135.2 um2, 1.7% of the cell area with scan flip-flops.
The farthest point of the cell area outside the channels lies 15.6 um from a group, at the north-east corner of the
core. The floorplan check's ranges for the derivative allow as much either side of run 18's counts as release 1.1's
do:

.. list-table::
   :header-rows: 1

   * - Region
     - Groups in run 18
     - Allowed by the floorplan check
   * - West ingress column
     - 6
     - 4 to 10
   * - Middle band
     - 32
     - 28 to 40
   * - East
     - 35
     - 29 to 41
   * - Bank rows, channels
     - 0
     - 0

Every spare flip-flop runs on a free-running net, as in release 1.4. Each group's pair hangs on a ``BUFx2`` of its own
beside a load of the tree with no clock gate above it and at least three buffers below the clock port. In run 18 the
146 spare flip-flops hang on 73 such buffers, each group at most 21.9 um from the load beside its buffer.

Frozen outline
~~~~~~~~~~~~~~

The derivative's outline is frozen with its netlist. Its sign-off configuration holds the die by its area (the goal
``die_area_um2``, 24,497 to 24,502 um2) and lists the feed points as its power sources. The die, the bands and the
feed points are also written in ``e2/outline.txt``, and the floorplan check holds the layout's to that file line for
line, since an area alone would let the width move and the bands with it:

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um)
   * - Die
     - 180.036 x 136.080 (aspect 1.32)
   * - Core
     - (2.160, 2.160) to (177.876, 133.920), 175.716 x 131.760
   * - Starting utilization
     - 56.0% (standard cells with scan flip-flops and macros over the core)
   * - Reserved M7 bands (x from, x to)
     - 10.000 20.048, 40.016 50.000, 70.032 80.016, 100.048 110.032, 130.000 140.048, 160.016 170.000
   * - M7 feed points, VDD
     - x = 4.496 + 30 k, k = 0 to 5
   * - M7 feed points, VSS
     - x = 25.488 + 30 k, k = 0 to 5
   * - Feed points along each strap
     - y = 23.040 + 30 j, j = 0 to 3

Protocol model
--------------

The ordering rules of the bonding link, sequence numbers with first and last flags over fragments split across frames
and carriers, are the main job of the block, and they are model-checked before the allocator and engine RTL. One model
covers the messages between ingress, allocator, engines, carriers and a far-end reassembler. The other covers the
allocator and line-release pipeline cycle by cycle. Both run at the smallest size at which requests collide: two
engines, two carriers, three packets, a few lines, packets cut in mid-line and a carrier that withholds credit. They
check ownership of buffer lines, data, order and deadlock. ``make model`` runs them outside CI, and each counterexample
becomes a testbench case.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Checked by
   * - Core clock
     - 1.40625 GHz (711.1 ps), setup at SS 0.63 V 100 C, hold at SS and FF; 1.5 GHz (666.7 ps) for the speed grade
       of release 1.4
     - Sign-off timing
   * - APB and scan shift clocks
     - 100 MHz
     - Sign-off timing
   * - Uncertainty
     - Setup 21 ps, hold 8 ps, 5% OCV
     - Sign-off timing
   * - Input budgets
     - Ingress 320 ps, requests and credits 390 ps, APB 4 ns
     - Sign-off port budgets
   * - Output budgets
     - Carrier ports 356 ps, APB 4 ns
     - Sign-off port budgets
   * - Instances
     - About 85,000, sign-off ceiling 170,000
     - First synthesis
   * - Macros
     - 16 ``fakeregfile_128x64``, 1 ``fakeram7_256x32``
     - Placement check
   * - Outline
     - About 4:3, wider than tall, 56% starting utilization
     - Placement check
   * - Pin edges and layers
     - Ingress west, carriers east in modem order, APB and scan south, on M4 and M6 with M5 on the south edge
     - Placement check
   * - Routing layers
     - M1 to M7
     - Placement check, stack check
   * - Vt mix
     - SLVT at most 25% of cells, LVT unrestricted
     - Project script on the final netlist
   * - Static IR drop
     - At most 3% of 0.7 V (21 mV) per rail
     - Sign-off IR drop
   * - Stack
     - No shape on M8, M9, V7, V8, no block shape in a reserved band
     - Stack check script
   * - Throughput
     - At least 15.8 bytes a cycle per engine
     - Testbench, workload run
   * - Latency
     - At most 14 cycles from ingress beat to first byte at a carrier port
     - Testbench, latency run
   * - Scan
     - 16 chains, full scan, clock gating
     - Scan shift simulation, placement check
   * - Speed grade goals (release 1.4)
     - Workload power at most 84.29 mW at 1.5 GHz, leakage at SS at most 1.567 mW, at most 3,851 hold buffers, hold
       +5 ps at every corner
     - Sign-off power and goals, ``make r14-leakage``, ``make r14-hold-buffers``

Sign-off
--------

``make signoff`` rebuilds the design from the RTL to GDS and the hand-off views, runs the sign-off command on all of its
checks and then the project's own scripts, which cover what the command does not measure:

.. list-table::
   :header-rows: 1

   * - Own script
     - Target
   * - ``make check-floorplan``
     - Utilization, outline, keep-outs, pin sides, macro orientation, chains, routing layers, spare cells
   * - ``make scan-sim``
     - Scan shift through all 16 chains of the final netlist
   * - ``make xprop``
     - No control output unknown after reset, in a four-state simulation
   * - ``make equiv``
     - Synthesized and laid-out netlists equal to the RTL
   * - ``scripts/check_stack_gds.py``
     - No shape on M8, M9, V7 or V8, and no block shape in a reserved M7 band
   * - ``scripts/check_vt_mix.py``
     - SLVT at most 25% of cells
   * - ``scripts/check_route.py``
     - No router marker, no clock tree pin over 60 ps at SS or FF, and no negative slack that the pending list does not
       name
   * - ``make check-handoff-sdc``
     - Hand-off constraints time the final layout as the project's constraints do
   * - ``make model-compare``
     - Boundary slacks through the timing model against the block's own, within the limit that the integration notes
       derive

The design is signed off only when the command ends in SIGNOFF PASS and every own script passes. SIGNOFF OPEN means
that some check failed with its item on the pending list, and is not signed off. The block is one flat level, so the
flat timing across the levels of a hierarchy that the specification asks for does not apply.

RTL freeze
----------

The RTL is frozen at five engines, with the outline below. Later RTL changes need a reason from a report, a review row
or a failing test, written in the commit. The outline comes from the netlist of the frozen RTL (14,453 um2 of standard
cells with their scan flip-flops and 4,846 um2 of macros at 56%), and the bands and feed points follow from it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um)
   * - Die
     - 218.484 x 165.240 (aspect 1.32)
   * - Core
     - (2.160, 2.160) to (216.324, 163.080), 214.164 x 160.920
   * - Starting utilization
     - 56% (standard cells and macros over the core)
   * - Reserved M7 bands (x from, x to)
     - 14.032 24.464, 44.048 54.416, 74.064 84.432, 104.016 114.448, 134.032 144.464, 164.048 174.416,
       194.064 204.432
   * - M7 feed points, VDD
     - x = 8.720 + 30 k, k = 0 to 6
   * - M7 feed points, VSS
     - x = 29.712 + 30 k, k = 0 to 6
   * - Feed points along each strap
     - y = 22.620 + 30 j, j = 0 to 4

The bands take 73 um of the 218.5 um width, one third. After the tree, repair and buffers the cells and macros hold
61.4% of the core (run 06).
