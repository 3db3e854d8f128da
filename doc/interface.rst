Nardoo-MCB interface
====================

Nardoo-MCB takes packets from the traffic manager on a 512-bit AXI4-Stream, keeps them in a 16 KiB byte buffer and
cuts them into fragments that up to eight modems carry in fixed-size frames. The far end rebuilds the packets from the
fragment headers. This page gives what is seen at the ports and in the registers, fully enough to build a testbench
from. Where two requests can meet on one resource, the outcome is stated, or the order is stated to be free.

Byte order is the same on every data bus: byte ``k`` of a beat is bits ``8k+7:8k``, and byte 0 is the first in stream
order. A 32-bit header is sent most significant byte first.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk``
     - in
     -
     - Core clock ``core_clk``, 711.1 ps (1.40625 GHz) in function, 10 ns in scan shift
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     -
     - APB clock ``apb_clk``, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``s_axis_tdata[511:0]``
     - in
     - clk
     - Ingress data, 64 bytes a beat
   * - ``s_axis_tkeep[63:0]``
     - in
     - clk
     - Byte enables: all ones before the last beat, contiguous from byte 0 in it
   * - ``s_axis_tlast``
     - in
     - clk
     - Last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - clk
     - Beat valid
   * - ``s_axis_tready``
     - out
     - clk
     - The block takes the beat in a cycle where ``tvalid`` and ``tready`` are both high
   * - ``car<i>_data[127:0]``
     - out
     - clk
     - Frame beat for carrier ``i`` (0 to 7)
   * - ``car<i>_valid``
     - out
     - clk
     - Beat valid; may be low for some cycles inside a frame
   * - ``car<i>_sof``, ``car<i>_eof``
     - out
     - clk
     - First and last beat of a frame, qualified by ``car<i>_valid``
   * - ``car<i>_ready``
     - out
     - clk
     - High while the core is out of reset and takes requests and credits
   * - ``car<i>_req``
     - in
     - clk
     - Frame request: each cycle in which it is high is one request
   * - ``car<i>_profile[4:0]``
     - in
     - clk
     - ACM profile of the requested frame, sampled with ``car<i>_req``
   * - ``car<i>_credit``
     - in
     - clk
     - Each cycle in which it is high returns one beat of modem buffer space
   * - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``
     - in
     - pclk
     - APB requester signals
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - pclk
     - APB completer signals
   * - ``scan_en``
     - in
     -
     - Scan shift enable, 0 in function
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - clk, pclk
     - Scan chains 0 to 14 on ``clk``, chain 15 on ``pclk``

Every input and output is registered next to its pin. All outputs are driven from flip-flops.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are asynchronous inputs. Each passes through a
reset synchronizer, so the domain enters and leaves reset on its own clock edge, and both clocks must run while either
reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``pclk`` cycles (40 ns)
     - The buffer's pointers, the descriptor queue, the allocator and sequence number, the engines, credit counts,
       pending requests, ACM valid flags, counters and the core half of the APB handshake
     - ACM table contents (software must rewrite an entry to make it valid again)
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The APB completer and its half of the handshake
     - All traffic, which continues

While the core domain is in reset, no port accepts a transfer. ``s_axis_tready`` and every ``car<i>_ready`` are low,
``car<i>_valid`` is low, requests and credits are ignored, and an APB access ends with ``pslverr``. ``s_axis_tready``
and ``car<i>_ready`` rise within 8 ``clk`` cycles after ``rst_n`` rises.

A core reset alone drops every packet in the block. The system resets the traffic manager's stream output together with
``rst_n``, so the traffic manager abandons an open packet and starts again with the first beat of a packet. A stream
that continues in mid-packet after a core reset is outside this specification (the block would take the rest as a new
packet). When ``car<i>_ready`` rises, the modem drops any partial frame and returns credit for its whole free space.

After a core reset, the first frame on each carrier starts with a restart mark (see Fragments), so that the far end can
tell new sequence numbers from old ones. The mark carries no count of resets, so a second core reset may come only after
the first frame of every carrier since the previous reset has reached the far end. Otherwise the far end must be reset
with the block.

An APB reset alone ends an APB access in progress without a response. A write that it ends may or may not have been
stored, depending on whether it had already crossed to the core. Core traffic is not affected.

Ingress stream
--------------

Packets are 1 to 9,216 bytes. A beat is taken in each cycle where ``s_axis_tvalid`` and ``s_axis_tready`` are high.
``s_axis_tready`` is high while at least 12 lines of the buffer and 4 entries of the descriptor queue are free. Up to
three more beats can be taken while it falls, and the block never drops a beat that it has taken. Each packet starts on
a 16-byte line of the buffer, so a packet of ``n`` bytes uses ``ceil(n / 16)`` lines. The buffer holds 1,024 lines and
the descriptor queue 64 packets.

Fragments
---------

A frame carries a run of fragments. A fragment starts with a 4-byte header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:18
     - Sequence number, modulo 16,384
   * - 17
     - First: the fragment holds the packet's first byte
   * - 16
     - Last: the fragment holds the packet's last byte
   * - 15:0
     - Payload length in bytes

Three kinds of header exist:

* A data fragment has a length of 1 to 512 and is followed by that many bytes of one packet.
* An idle fragment is a header of four zero bytes and has no payload. Idle fill is a run of idle fragments.
* A restart mark is ``0x0002_0000`` (first flag set, length 0, sequence 0) with no payload. It is the first header of
  the first frame on each carrier after a core reset. The far end then drops what it holds of earlier fragments from
  that carrier, and the next data fragment on any carrier has sequence number 0.

Sequence numbers count data fragments in the order in which the block cuts them, from 0 after a core reset. The block
cuts the packets' bytes in stream order, so that the fragments, ordered by sequence number, give the packets back in
order and byte for byte. A fragment takes the oldest bytes that have arrived and are not yet in a fragment, at most 512
and at most the room left in the frame less four. A packet that is still arriving, or that does not fit the room left,
therefore leaves in several fragments, possibly in frames of different carriers. A packet of ``n`` bytes needs at least
``ceil(n / 512)`` fragments.

The far end can order fragments by sequence number only while the fragments in flight on all carriers lie within 8,192
numbers of one another. The system keeps them so by sizing each modem's buffer against its air rate, since each modem
may hold two frames of up to 2,048 beats and the carriers' air rates differ.

Frames
------

A frame is exactly ``N`` beats of 16 bytes, where ``N`` is the ACM entry of the carrier and profile that were requested
(64 to 2,048 beats). ``car<i>_sof`` marks its first beat and ``car<i>_eof`` its last. ``car<i>_valid`` may be low
between beats of a frame while an engine waits for a fragment, and frames of one carrier never overlap or interleave.

Inside a frame the far end reads headers from byte 0. After a data fragment the next header follows its last byte,
after an idle fragment or a restart mark it follows four bytes later. A data fragment never crosses the frame's end.
When fewer than four bytes remain, they are zero (padding, read as idle). While no bytes wait to be sent, an engine
sends idle fill at 16 bytes a cycle. A frame may therefore hold only idle fill.

Requests and credits
--------------------

A request (``car<i>_req`` high in a cycle, profile on ``car<i>_profile``) asks for one frame. Each carrier holds at
most one pending request. A request that arrives while one is pending is dropped and counted in ``CAR_DROPPED``. A
frame is in flight from its assignment until its last beat has left the port, and a carrier has at most one frame in
flight, so a request made during a frame waits for that frame's end.

The block serves pending requests oldest first. Requests that arrive in one cycle count as older in carrier order
(carrier 0 first). A pending request is served when:

* the ACM entry at ``{carrier, profile}`` is valid and holds 64 to 2,048 beats,
* the carrier's credit count is at least the frame's beats, and
* the carrier has no frame in flight, and
* a packing engine can take a frame.

A request whose entry is invalid or out of range stays pending, and is counted once in ``CAR_INVALID``. It does not hold
up requests of other carriers, and it is served once software writes a good entry. A request whose credit is short also
stays pending until enough credit has come back, and it does not hold up other carriers either: only requests that can
be served compete, oldest first. The protocol model shows that the link can deadlock otherwise. A waiting request's
entry is read again at each try while the request waits for credit or an engine, and not while the carrier's frame is
in flight, so the frame gets the size of the last read, and ``CAR_INVALID`` counts the request once if any read found
the entry invalid or out of range.

When a frame is assigned, its beats are taken from the carrier's credit count at once, so the frame is never stopped by
credit. Each cycle with ``car<i>_credit`` high adds one beat. The count is 16 bits wide and saturates at 65,535, so a
credit that arrives while the count is 65,535 is lost. The modem's credit pool must hold at least two frames of its
largest profile. Requests and credits while ``car<i>_ready`` is low are ignored.

Latency and throughput
----------------------

Each engine packs 16 bytes a cycle. The block has five engines, so it carries the full ingress rate with one to spare.

When every byte of earlier packets has left the ports and an engine is sending idle fill on a carrier whose credit
covers the frame, the beat that holds a packet's first byte leaves the port of a carrier whose engine sends idle fill at
most 14 cycles after the edge that takes the packet's first beat.

APB
---

The APB completer follows AMBA APB with wait states. Every access that reaches the core takes several ``pclk`` cycles
(``pready`` low), because it crosses into the core domain and back. ``prdata`` is valid in the cycle where ``pready`` is
high on a read. ``pslverr`` is high in that cycle when the access failed.

An access ends with ``pslverr`` when its address is not in the map below (an address with ``paddr[1:0]`` not zero is
not in it), when it writes a read-only register (from release 1.2), or when the core domain is in reset before the core
has completed the access. An access that the core completed before its reset ends normally, with the data of that time,
and the reset then acts on what such a write stored, so an ACM entry written that way is left invalid. Any other write
that ends with ``pslverr`` changes nothing, except that one which meets a core reset may have stored an ACM size, which
is left invalid as well. Reads have no side effects.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4E4D_0200``
     - Block identifier, bits 15:8 the design revision and bits 7:0 the metal revision (each release's value below)
   * - ``0x004``
     - ``CONFIG``
     - RO
     - ``0x0000_0085``
     - Bits 3:0 number of engines, bits 7:4 number of carriers
   * - ``0x010``
     - ``RX_PACKETS``
     - RO
     - 0
     - Packets taken (beats with ``s_axis_tlast``), wraps at 2^32
   * - ``0x014``
     - ``TX_FRAGMENTS``
     - RO
     - 0
     - Data fragments cut, wraps at 2^32
   * - ``0x100 + 0x10 * i``
     - ``CAR_FRAMES[i]``
     - RO
     - 0
     - Frames assigned to carrier ``i``, wraps at 2^32
   * - ``0x104 + 0x10 * i``
     - ``CAR_DROPPED[i]``
     - RO
     - 0
     - Requests of carrier ``i`` dropped because one was pending
   * - ``0x108 + 0x10 * i``
     - ``CAR_INVALID[i]``
     - RO
     - 0
     - Requests of carrier ``i`` that found an invalid or out-of-range entry, once each
   * - ``0x10C + 0x10 * i``
     - ``CAR_CREDIT[i]``
     - RO
     - 0
     - Carrier ``i``'s credit count in beats
   * - ``0x400 + 4 * (32 * i + p)``
     - ``ACM[i][p]``
     - RW
     - see below
     - Frame size in beats of carrier ``i``, profile ``p``

An ``ACM`` entry reads as the valid flag in bit 31, zeros in bits 30:16 and the size in bits 15:0. A write stores bits
15:0 of ``pwdata`` and sets the valid flag. A core reset clears every valid flag and keeps the sizes. Counters are
cleared by the core reset only. The ``CONFIG`` value shows five engines; it follows the top's ``ENGINES``.

A write to a read-only register never changes it, but its response, the ``ID`` value and the order in which requests
are served depend on the release. Release 1.2 is a metal-only change of release 1.1. Releases 1.3 and 1.4 (the 1.5 GHz
grade) and release 2.0 (two engines) are new layouts of release 1.2's RTL, and releases 1.5 (the 1.5 GHz grade) and 2.1
(two engines) new layouts of the RTL with the scheduler's order mended.

.. list-table::
   :header-rows: 1

   * - Release
     - Write to a read-only register
     - ``ID``
     - Request order
   * - 1.1 and earlier
     - Ignored, ends with OKAY
     - ``0x4E4D_0100``
     - A waiting request can miss its turn (below)
   * - 1.2, 1.3, 1.4 and 2.0
     - Ignored, ends with ``pslverr``
     - ``0x4E4D_0101``
     - A waiting request can miss its turn (below)
   * - 1.5 and 2.1
     - Ignored, ends with ``pslverr``
     - ``0x4E4D_0200``
     - Oldest request that can be served first, as in Requests and credits

From release 1.2 every write outside the ACM table therefore ends with ``pslverr``. Software tells the releases apart
into these three groups by ``ID``, and by engine count with ``CONFIG``. Releases of one group with the same engine count
differ only in timing and power.

Up to releases 1.4 and 2.0 a request that failed a try on its credit or its entry stays marked as tried after its credit
has come back or its entry has been written, until an assignment or until the other waiting requests have been tried.
While every engine is busy that lasts until an engine frees, so the first engine to free can go to a younger request
(for example, carrier 5 asks with no credit while every engine is idle, carriers 0 to 4 then take all five engines,
carrier 5's credit comes back and carrier 6 asks, and carrier 6's frame starts first). The older request is served at
the next free engine and is never starved.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two or more carriers request in one cycle
     - Served oldest first, carrier order within a cycle, as far as credit, entries and engines allow
   * - A request while one is pending, including the cycle in which the pending request is assigned
     - Dropped and counted in ``CAR_DROPPED``; the pending request is unchanged
   * - A request while the carrier's frame is in flight
     - Pending until the frame's last beat has left the port
   * - An APB write to ``ACM[i][p]`` while the scheduler looks it up
     - The write waits for a cycle without a lookup. A lookup uses the entry as it stood when the table was read, so
       a request that meets the write gets the old or the new size (order free), never a mix of both
   * - A credit pulse and a frame assignment in one cycle on one carrier
     - Both apply: the count gains one beat and loses the frame's beats, except that a pulse while the count is 65,535
       is lost
   * - Several engines ask for a fragment in one cycle
     - One fragment is cut each cycle. The order among engines is free; sequence numbers follow the order of cutting
   * - A fragment whose packet is still arriving
     - It holds the bytes that have arrived; later bytes go into later fragments
   * - An APB access while ``rst_n`` is low or rises
     - ``pslverr``, or a normal response if the core left reset before the access reached it; never wrong data with
       an OKAY response
