Nardoo-MCB units
================

The block is one flat level, ``nardoo_mcb``, built from the units below. Each unit is one module in ``rtl/``, and the
top only connects them. This page gives the contract at each unit boundary: what a signal means, in which cycle it is
valid and what the other side may assume. Sizes come from ``mcb_pkg``.

Conventions
-----------

* ``core_rst`` is the core domain's reset, active high, synchronous, from the last flip-flop of ``mcb_reset_sync``.
  ``apb_rst`` is the same for ``pclk``. Every flip-flop except those of the two reset synchronizers uses a synchronous
  reset or none, because no ASAP7 scan flip-flop has a reset pin.
* Data-holding registers (wide data, addresses) need no reset where their valid bit has one.
* Every output of a unit that crosses the die (to another unit) comes from a flip-flop, except where a signal below is
  marked combinational.
* Clock gates are ``mcb_clock_gate`` instances, with ``test_enable`` on ``scan_en``. Every gate's enable is forced high
  while ``core_rst`` is high, so that gated registers see the reset.
* A cycle is named by the edge that starts it: a signal registered at edge ``n`` is visible in cycle ``n``.
* Pointers into the buffer are 11-bit line pointers (``LINE_AW + 1``): bits 9:0 give the line, bit 10 tells a full
  buffer from an empty one. Bank is line bits 2:0, row is line bits 9:3. A byte address is 14 bits, line times 16 plus
  the byte in the line, modulo 16,384.

Latency budget
--------------

The specification allows 14 cycles from the edge that takes a packet's first beat to the edge at which the carrier port
shows the beat with its first byte. The units share it as below, for a packet that arrives when every byte of earlier
packets has left the ports, while an engine sends idle fill on a carrier with credit.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - Ingress input register takes the beat
   * - 1
     - Ingress drives ``wr_en``, ``wr_row``, ``wr_data`` and ``beat_*``
   * - 2
     - Macro write; the descriptor queue's head shows the bytes
   * - 3
     - Allocator drops ``alloc_empty``
   * - 4
     - Engine raises ``frag_req`` at its next header position
   * - 5
     - Allocator raises ``frag_gnt``
   * - 6
     - Engine raises ``rd_req`` for the fragment's first line; the buffer grants it in this cycle
   * - 9
     - ``rd_valid`` and ``rd_data`` at the engine (``READ_LATENCY`` = 3 after the grant cycle)
   * - 11
     - Engine's ``out_valid`` with the beat that holds the first byte (at most two edges after ``rd_valid``)
   * - 12
     - Carrier port register

That leaves two cycles of margin. A unit that needs another pipeline stage for timing must take it from that margin and
say so here.

Ingress to buffer and descriptor queue
--------------------------------------

``mcb_ingress`` registers the stream at the pins (edge 0) and, one edge later, drives each bank's line write:
``wr_en[b]``, ``wr_row[b]`` and ``wr_data[b]`` (16 bytes, byte 0 in bits 7:0). A beat writes up to four consecutive lines,
so never two lines in one bank. The macros take the write at the next edge. In the same cycle as the write signals the
ingress drives one descriptor update: ``beat_valid``, ``beat_first`` (the beat opens a packet whose first line is
``beat_start_ptr``), ``beat_last`` and ``beat_bytes`` (1 to 64).

Packets start on a line: after a packet's last beat the next packet starts at the next free line. The ingress keeps
its write pointer and drops ``s_axis_tready`` early enough that no beat it has taken can overrun ``rel_ptr`` or the
descriptor queue, counting every beat that may be taken while ``s_axis_tready`` (a register) falls.
``s_axis_tready`` is low while ``core_rst`` is high. ``event_packet`` pulses once for each beat with ``tlast`` that is
taken.

``mcb_desc_queue`` holds 64 descriptors (first line pointer, bytes written, complete flag). ``desc_full`` is registered
and high while fewer than four descriptors are free. The head outputs are registered and show a beat's bytes at the edge
after the beat's update, also when the queue was empty. ``head_pop`` is a one-cycle pulse from the allocator, combinational
in the cycle where the allocator cuts the packet's last byte, so that a packet change costs no cycle. The next head shows
at the next edge.

Fragment allocator
------------------

``mcb_frag_alloc`` cuts fragments from the head packet. It keeps the byte offset already allocated in the head packet
and the sequence number. Bytes are allocatable when the head is valid and its bytes written exceed the offset.

``alloc_empty`` is registered and high when nothing is allocatable. It falls at most one edge after the head shows new
bytes. It may be low while another engine's grant takes the last bytes, so a request can end with ``frag_none``. The
allocator does not see the descriptor behind the head, so after a cut that pops the head ``alloc_empty`` stays low for
one cycle and rises at the next edge only if no further packet is there. With minimum-size packets every cut pops the
head, and a rise at each pop would stop new requests in every cycle that follows a cut.

``frag_req[e]`` is a register in engine ``e``. ``frag_space[e]`` is the largest payload that fits (room left in the frame
less the four header bytes), at least 1 while ``frag_req[e]`` is high. At most one ``frag_gnt`` bit is high in a cycle,
registered, one edge after the request was seen. With the grant, ``frag`` or ``frag_none`` is valid for that cycle only.
The engine updates ``frag_req`` and ``frag_space`` at the next edge, so the allocator ignores ``frag_req[e]`` in the cycle
where ``frag_gnt[e]`` is high. The allocator rotates its priority among requesting engines.

A granted fragment has length ``min(allocatable, frag_space, MAX_FRAG_PAYLOAD)``, the next sequence number, the byte
address of its first payload byte, ``first`` when the offset was zero and ``last`` when the packet is complete and the
fragment reaches its end. ``tag`` names the fragment among those outstanding (at most 16, 3 per engine). ``frag_none``
with a grant means that nothing was cut, and no sequence number was used. ``event_fragment`` pulses for each data
fragment cut.

``frag_done[e]`` pulses with ``frag_done_tag[e]`` once engine ``e`` has had the read of the fragment's last line
granted; it does not need the fragment's lines after that. It may come no earlier than the cycle after that grant.

``rel_ptr`` is registered. Lines before it are free for the ingress. It is the first line of the oldest fragment not yet
done, or, with none outstanding, the line of the next byte to allocate (the start of the next packet once the head is
complete and fully allocated: the packet's first line plus its lines). A line shared by two fragments is therefore freed
only when both are done. ``rel_ptr`` never moves back.

Byte buffer and read crossbar
-----------------------------

``mcb_buffer`` holds eight banks, each of two ``mcb_buffer_ram`` (bytes 0 to 7 and 8 to 15 of the line). Each of the
``PORTS = 2 * ENGINES`` read ports raises ``rd_req[p]`` from a register with ``rd_line[p]`` stable. A round-robin arbiter
for each bank grants one port a cycle, and ``rd_gnt[p]`` is combinational in the request's cycle. The port may change its
request at the next edge. The granted row goes to the macro at the next edge, and the read data goes into the bank's
read register one edge later, with ``bank_valid[b]`` and the one-hot ``bank_port[b]``.

``mcb_read_xbar`` registers, for each port, the bank data that carries its bit. ``rd_valid[p]`` and ``rd_data[p]`` are
therefore high exactly ``READ_LATENCY`` (3) cycles after the grant cycle, in grant order. There is no backpressure: a
port asks only for lines that it has room for.

A line is never read in the cycle in which it is written, because bytes are allocated only after the descriptor shows
them, which is after the write.

Capacity scheduler and ACM table
--------------------------------

``mcb_scheduler`` registers ``car_req`` and ``car_profile`` at the pins and ignores them while ``core_rst`` is high. It
keeps for each carrier a pending flag with the profile and its age order, an in-flight flag, and a restart flag that
``core_rst`` sets. It tries pending requests oldest first, skipping those whose carrier has a frame in flight, and
looks each one up with ``acm_rd_en`` and ``acm_rd_addr = {carrier, profile}``. The answer, ``acm_rd_entry_valid`` and
``acm_rd_beats``, is valid two cycles after ``acm_rd_en``.

A request is served when the entry is valid, its size lies from 64 to 2,048 beats, ``credit[c]`` is at least the size
and an engine's ``frame_ready`` is high. The scheduler then pulses ``frame_valid[e]`` for one engine with ``frame``
(carrier, beats, restart), pulses ``credit_take[c]`` with ``credit_take_beats`` in the same cycle, sets the in-flight
flag, clears the pending and restart flags and pulses ``event_frame[c]``. ``frame_ready[e]`` is a register, so the
scheduler ignores it in the cycle after it assigned engine ``e``. ``frame_end[c]`` clears the in-flight flag.

A request that fails on its entry or on credit stays pending and is marked as tried, so that the lookups go on to the
requests behind it. The marks are cleared after an assignment and once every candidate has been tried, and a mark also
goes as soon as its cause does. One set for credit goes once ``credit[c]`` covers the beats that the try found, and every
mark goes at the edge after ``acc_written``, when no lookup that read the entry before the write is still on its way.
``event_req_invalid[c]`` pulses the first time for each request. ``event_req_dropped[c]`` pulses for a request that
arrives while one is pending.

``mcb_acm_table`` holds ``mcb_acm_ram`` (256 words of 32 bits) and 256 valid flags that ``core_rst`` clears. A lookup
(``rd_en`` in cycle ``n``) reads the macro at edge ``n + 1`` and gives ``rd_entry_valid`` and ``rd_beats`` (bits 15:0 of
the word) registered at edge ``n + 2``. A register access pulses ``acc_req`` with ``acc_write``, ``acc_addr`` and
``acc_wdata`` and is done when ``acc_done`` pulses, with ``acc_rdata = {valid, 15'b0, word[15:0]}`` for a read. It uses
the macro only in a cycle without ``rd_en``. A write stores ``acc_wdata`` and sets the valid flag, and ``acc_written``
pulses with its ``acc_done``.

Packing engine
--------------

``mcb_pack_engine`` fills one carrier's frame at a time, 16 bytes a cycle.

``frame_ready`` is registered. It is high when the engine holds no queued frame and either has no current frame or
needs no further fragment for it (the room left after the fragments already granted is under 5 bytes). ``frame_valid``
pulses with ``frame`` to hand it a frame. A frame whose ``restart`` bit is set starts with ``RESTART_HEADER``.

While ``alloc_empty`` is high and it holds no fragment, the engine sends idle fill without asking. Otherwise it asks for
a fragment ahead of the header position where it will go, holding up to two granted fragments ahead of the one that it
sends. It does not ask in the cycle after a grant whose fragment has ``last`` set, because ``alloc_empty`` does not yet
show whether another packet waits, and a ``frag_none`` answer there would hold the beat with the fragment's end. If the
engine reaches a header position with no fragment granted while a request is outstanding, it holds that position
(``out_valid`` low) until the answer comes, and on ``frag_none`` writes an idle header there. When fewer than five bytes
of the frame remain, it pads with zeros.

Each engine has two read ports and a prefetch buffer of eight lines. It asks only for lines that have a free slot, and
reports ``frag_done`` once the read of a fragment's last line is granted.

``out_valid``, ``out_sof``, ``out_eof``, ``out_carrier`` and ``out_data`` are registered. A frame of ``N`` beats gives
exactly ``N`` beats with ``out_valid``, the first with ``out_sof`` and the last with ``out_eof``. The beat that holds a
fragment's first payload byte leaves at most two edges after that byte's line arrives on ``rd_valid``. The engine's
clock gate is closed while it has no frame and nothing in its pipeline.

Output crossbar and credits
---------------------------

``mcb_out_xbar`` registers each carrier port from the engine whose ``out_carrier`` names it; at most one engine sends
to a carrier at a time, because a carrier has one frame in flight. ``car_valid`` is low outside frames. ``frame_end[c]``
is high in the cycle where the port shows ``car_valid`` with ``car_eof``.

``car_credit`` is registered at the pins. ``credit[c]`` is a registered count: it gains one beat in each cycle in which
the registered ``car_credit[c]`` is high, saturating at 65,535, and loses ``credit_take_beats`` when ``credit_take[c]``
is high; both may happen in one cycle.
``car_ready`` is registered, low while ``core_rst`` is high and for the first cycle after. Counts are cleared by
``core_rst`` and credit pulses are ignored while ``car_ready`` is low.

APB and registers
-----------------

``mcb_apb`` runs on ``pclk``. For an access that reaches the core it raises ``cfg_req``, with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` stable from one cycle before ``cfg_req`` rises until it falls. It synchronizes
``cfg_ack`` and ``core_rst`` with ``mcb_sync``. When the synchronized ``cfg_ack`` is high it samples ``cfg_rdata`` and
``cfg_err``, completes the APB access (``pready``, with ``pslverr = cfg_err``) and drops ``cfg_req``. If the
synchronized ``core_rst`` is high before that, it completes the access with ``pslverr`` and drops ``cfg_req``. An access
that starts while the synchronized ``core_rst`` is high ends with ``pslverr`` at once. A new ``cfg_req`` rises only
after the synchronized ``cfg_ack`` has been seen low.

``mcb_regs`` synchronizes ``cfg_req`` with ``mcb_sync`` and starts an access on its rising edge. The register that
holds the previous value for the edge resets to 1, so a request that is already high when the core leaves reset is not
taken. The access decodes ``cfg_addr`` (ACM entries through ``mcb_acm_table``), places ``cfg_rdata`` and ``cfg_err`` in
registers without reset, and then raises ``cfg_ack``. ``cfg_ack`` falls when the synchronized ``cfg_req`` falls or
``core_rst`` is high. Counters are 32 bits, wrap, and are cleared by ``core_rst``.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``mcb_buffer_ram``
     - One ``fakeregfile_128x64``: write on ``wclk`` with ``wen_in``, read on ``rclk`` with ``ren_in``, both on ``clk``;
       ``wmask_in`` tied high
   * - ``mcb_acm_ram``
     - One ``fakeram7_256x32``, one port
   * - ``mcb_clock_gate``
     - One ``ICGx2_ASAP7_75t_L`` (``ENA`` enable, ``SE`` test enable)
   * - ``mcb_sync``
     - Two flip-flops per bit, no reset
   * - ``mcb_reset_sync``
     - Two flip-flops cleared by the reset input, then one plain flip-flop that gives the active-high reset
