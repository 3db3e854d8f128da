Nardoo-MCB protocol model
=========================

The bonding link puts packets back together at the far end from sequence numbers, first and last flags and frame
positions, while the block cuts fragments on several engines, frees buffer lines in order and sends frames on carriers
that return credit at their own pace. We check these ordering rules with two small Rumur models before the allocator
and engine RTL is written. Both run at the smallest size at which requests collide: two engines, two carriers, three
packets, a buffer of a few lines of two bytes each, packets cut in mid-line, and a carrier that stops returning credit.

``model/mcb_messages.m`` has the messages between ingress, allocator, engines, carriers and a far-end reassembler. A
state that receives a message it does not expect (a grant without a request, a frame while one is queued, a
``frag_done`` for a tag that is not outstanding) stops the run with an error. ``model/mcb_release.m`` has the allocator
and line-release pipeline one clock edge at a time, with the descriptor head, the outstanding fragment table and its
tags, ``rel_ptr``, the write pointer and the ingress registers, and only the stalls and bypasses that the unit contracts
state.

Properties
----------

Bytes are modelled by their packet and byte number, so that a wrong or stale byte is seen wherever it lands.

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Release model
   * - Ownership
     - No line is written while a fragment that covers it is not done. The modem buffer never overflows.
     - Same check at the macro write edge. No beat is given a line before ``rel_ptr``. ``rel_ptr`` never moves back.
       No line is read at the edge at which it is written.
   * - Data
     - The far end rebuilds every packet byte for byte, starting at byte 0 under a first flag and ending at its length
       under a last flag. No fragment crosses a frame's end, and no fragment is granted into room already sent.
     - Every byte an engine reads is the byte that its fragment names.
   * - Order
     - Packets are delivered in order. The far end sees each sequence number once and no number twice. Only packets
       that were in the block at the core reset may be missing.
     - Fragments are cut in stream order with consecutive sequence numbers, each granted to the engine that asked.
   * - Deadlock
     - From every reachable state a state is reachable in which every packet taken since the reset has been
       delivered (Rumur ``liveness``), also when carrier 1 never returns credit again. No state is without an enabled
       rule.
     - From every reachable state all packets can be read and every line released. No state is stuck.

Message model
-------------

The ingress writes one line a step and opens a descriptor for each packet. The allocator cuts the oldest bytes that
have arrived into fragments of at most two bytes and at most the room the engine asked for. Its "nothing allocatable"
flag follows the descriptor head one step late, so an engine may act on a stale value either way. An engine holds a
current and a queued frame. It asks for a fragment ahead of its header position, reads the fragment's lines, reports
``frag_done`` once the last line is read, and writes the header and payload into the carrier's modem buffer. With
nothing to send it writes idle fill, and it pads the end of the frame. The scheduler assigns a frame when the carrier's
credit covers it and takes the credit at once. The modem hands whole frames to the air, and the far end takes a frame
off either carrier in any order, so fragments arrive out of sequence. A slot of the model frame stands for a 4-byte
header, so a frame of three slots holds a header and two payload bytes.

The run starts at power-up, with a restart mark due on both carriers. One core reset may come at any later point. It
clears the block, the traffic manager abandons an open packet, and each modem drops its partial frame and returns
credit for all its free space. Carrier 1 may also fade at any point, after which it never returns credit.

Release model
-------------

One rule firing is one rising edge of ``core_clk``. The inputs of each cycle are free: ``s_axis_tvalid``, whether each
engine asks for a fragment and with which ``frag_space`` (1 or 2 bytes), and the read arbiter's winner when both
engines read one line. The contracts modelled are these:

* A beat taken at edge 0 is in the ingress input register, gets its line and ``wr_ptr`` at edge 1, and is written to
  the macro at edge 2, where the descriptor head also shows its bytes.
* ``s_axis_tready`` is a register. Its next value counts the lines from ``rel_ptr`` to ``wr_ptr``, the beat in the
  input register and the beat taken in the current cycle.
* ``alloc_empty`` is registered from the cycle's head and offset, so it falls one edge after the head shows bytes.
* ``frag_gnt`` is registered one edge after the request. The allocator ignores ``frag_req[e]`` in the cycle where
  ``frag_gnt[e]`` is high, and rotates its priority.
* ``head_pop`` is a registered pulse, and the head advances at the edge that ends the pulse.
* A read is granted in the request cycle, and the macro samples the line at the next edge. ``frag_done`` pulses in the
  cycle after the grant of a fragment's last line.
* ``rel_ptr`` is registered from the table as it stands in the cycle, so a ``frag_done`` moves it two edges later.

The first and third packets take every length from 1 to 3 bytes, and the second is 1 byte long. The buffer has four
lines, so the third packet wraps round.

Decisions
---------

The models could only be written, or only pass, with the rules below. The specification needs them.

#. The outstanding fragment table frees entries in order, so a done fragment keeps its tag until every older fragment
   is done. While the table is full, the allocator answers ``frag_none``.
#. In the cycle where ``head_pop`` is high the head outputs still show the packet just finished. The allocator treats
   the head as empty in that cycle, for grants and for the next value of ``alloc_empty``.
#. ``rel_ptr`` is the first line of the oldest fragment not done. With none outstanding it is the line of the next byte
   to allocate, which moves on to the next packet's first line when the head packet is fully allocated.
#. ``s_axis_tready`` is computed from the registered ``rel_ptr``, ``wr_ptr`` (which already counts the beat in the
   write stage), the beat in the input register and the beat taken in the same cycle. One line must be left for a beat
   taken in the next cycle.
#. An engine with a request outstanding for its current frame sends nothing at that header position until the answer
   comes. On ``frag_none`` it writes one idle header there.
#. A pending request whose carrier has a frame in flight or too little credit does not hold up the requests of other
   carriers. Among the requests that can be served, the oldest goes first.
#. The far end keeps an epoch for itself and for each carrier. A restart mark from a carrier that is already in the
   far end's epoch starts a new epoch, and the far end drops every fragment it holds. A restart mark from a carrier
   behind the epoch brings that carrier up to it. Data fragments from a carrier behind the epoch are dropped.
#. A second core reset must not come before the first frame after the previous reset on every carrier has reached the
   far end. A restart mark carries no count of resets, so otherwise the far end cannot place it (see
   ``reset_unsynced_carrier`` under Testbench cases). A system that cannot keep to this must reset the far end with the block.

The fragment allocator of the RTL keeps decision 3 but not the in-order table of decision 1. It frees a fragment's tag
as soon as that fragment is done, and takes ``rel_ptr`` from the first line of the oldest busy tag, which it finds from
a record of the tags cut before each one. A done fragment therefore never holds a tag. Each of the five engines holds at
most three fragments, so at most 15 of the 16 tags are busy, counting a freed tag for the two cycles until its flag
clears. The table cannot fill with done fragments, and the allocator never needs ``frag_none`` for a full table.

Findings
--------

The first runs stopped on three gaps in the unit contracts, which decisions 1, 2 and 8 close.

* With in-order release, a fragment that is done keeps its table entry while an older fragment on another engine is
  still being read. The table can therefore fill with entries of engines that hold nothing, so the limit of 3 per
  engine does not bound it.
* The descriptor head's registered outputs show the finished packet for one more cycle after ``head_pop``. A grant in
  that cycle cuts the finished packet again from offset 0, and the queue is then popped twice.
* A restart mark cannot be placed by the far end when a carrier sent no frame between two core resets (power-up
  counts as one). That carrier's single mark then stands for both resets, and its new sequence number 0 is taken for
  the old epoch's.

Results
-------

Both models pass. The figures below come from ``make model`` on 2 threads, the model sizes as committed.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Seconds
     - Result
   * - ``mcb_messages``
     - 6,229,210
     - 29,970,926
     - 186
     - No error found
   * - ``mcb_release``
     - 105,801
     - 3,808,836
     - 75
     - No error found

Each model is generated with ``rumur --threads 2 --deadlock-detection stuck``, compiled with
``cc -O2 -mcx16 ... -lpthread`` and run under a time-out of 300 seconds. ``make model`` fails when a model reports an
error, does not finish or crashes. Most of the message model's time goes into proving the liveness property.

``make model-faults`` applies a one-line sed patch to a copy of a model in ``build/model/faults/`` and expects the
named error. Each property fails in at least one of them. The first four repeat findings R4, R1 and R5 of the
*Nardoo-MCB design review* (shared line, idle fill under a request, credit-short carrier) and the restart finding
above.

.. list-table::
   :header-rows: 1

   * - Fault
     - Patch
     - Property
     - Error reported
   * - ``messages_release_shared_line``
     - ``rel_ptr`` passes the first line of a fragment that starts in mid-line
     - Ownership
     - line overwritten under a fragment
   * - ``messages_idle_under_request``
     - Idle fill goes on while a request for that header position is outstanding
     - Data
     - fragment granted into space already sent
   * - ``messages_reset_unsynced``
     - Core reset before every carrier's restart frame has reached the far end
     - Order
     - sequence number already delivered
   * - ``messages_strict_age``
     - The oldest request blocks the others while its credit is short
     - Deadlock
     - deadlock
   * - ``release_tready_late``
     - ``s_axis_tready`` does not count the beat taken while it falls
     - Ownership
     - beat overruns rel_ptr
   * - ``release_head_pop_unmasked``
     - The allocator uses the head in the ``head_pop`` cycle
     - Data
     - fragment out of stream order
   * - ``release_request_in_grant_cycle``
     - The allocator does not ignore a request in its grant cycle
     - Order
     - grant without a request
   * - ``release_point_stuck``
     - ``rel_ptr`` stays put when the table empties
     - Deadlock
     - liveness property violated

Testbench cases
---------------

Each counterexample, and the case that forced decision 1, becomes a case of the top-level testbench. The name in front
is the run of the testbench that holds it (*Nardoo-MCB verification* gives the part of the run). Every case ends with
the far-end checker comparing all packets byte for byte, with no gap in the sequence numbers.

``midline/shared_line_release``
   Packets whose length is not a multiple of 16 bytes, with frame sizes chosen so that fragments end in mid-line, and
   a traffic manager that keeps the buffer full so that the ingress waits on ``rel_ptr``. The fragment after a mid-line
   cut goes to another engine and is read late (its engine is busy with a long frame). The line shared by both
   fragments must not be written before the second fragment is done.

``backlog/tready_full_buffer``
   No carrier requests a frame while the traffic manager sends back-to-back beats of long packets. ``s_axis_tready``
   must fall before the buffer overflows, and after carriers start, every packet must arrive whole, including the
   beats taken in the cycle where ``s_axis_tready`` fell.

``small_frames/back_to_back_last_fragment``
   Short packets (1 to 48 bytes) that each fit in one fragment, with two engines asking in consecutive cycles, so that a
   grant lands in the cycle after the grant that finished the head packet. No packet may appear twice, and
   ``TX_FRAGMENTS`` must equal the number of data fragments at the far end.

``idle_fill/single_request``
   One engine asks once while the buffer holds a single short packet and no other engine asks. The allocator must
   answer exactly once. This is also a unit assertion of the allocator: ``frag_gnt[e]`` only in the cycle after a
   request seen outside a grant cycle of ``e``.

``backlog/release_after_drain``
   A burst that fills the buffer exactly, is fully sent, and is followed after a pause by more packets.
   ``s_axis_tready`` must rise again once the last fragment is done with none outstanding.

``idle_fill/idle_under_request``
   An engine is sending idle fill when a packet arrives and ``alloc_empty`` falls while the engine's request is
   outstanding, with 20 to 28 bytes of the frame left. No data fragment may be granted into room already sent as idle
   fill, and no fragment may cross the frame's end.

``paced/credit_short_oldest``
   Carrier 1 requests first and then stops returning credit, and carrier 0 requests after it. Carrier 0 must get
   frames and carry every packet, while carrier 1 stays pending.

``core_reset/reset_after_restart``
   Both carriers carry a frame after power-up, then a core reset comes in mid-traffic, and carrier 1 gets the first
   frame after the reset while frames sent before it are still on their way on carrier 0. Each carrier's first frame
   after the reset must start with the restart mark, and a far-end checker that keeps decision 7 must rebuild every
   packet taken after the reset. The counterexample ``reset_unsynced_carrier`` is the same case with carrier 1 unused
   before the reset (no valid ACM entry). There the far end takes carrier 1's new sequence number 0 for one already
   delivered. That order breaks decision 8, lies outside the specification and is not a testbench case.

``backlog/outstanding_table_full``
   In the model this case fills the in-order table behind a slow engine. The RTL's table cannot fill (see Decisions),
   so the case becomes the one where every tag is in use: five engines each hold three fragments on a full buffer, and
   the allocator gives out its last tag. The fragment with that tag must keep its lines until it is read, also when it
   is the oldest one left with all its lines unread and the ingress waits right behind it, and no tag that is still
   busy may be given out again.

What the models leave out
-------------------------

Both models are far smaller than the block, and some features were cut to finish in under five minutes on 2 threads.

* The message model's engines hold one granted fragment (the block holds two ahead of the one it sends), and its
  modems buffer one frame (the block asks for two). A trial with two of each, packets of 3, 1 and 3 bytes and a
  three-line buffer explored 36 million states in five minutes without finishing, so it was cut down.
* The message model has packets of 2, 1 and 2 bytes, a buffer of two lines and frames of three slots. Idle fill is
  written one slot a step, and a slot stands for a 4-byte header.
* Sequence numbers do not wrap, so wrap-round at 16,384 and the far end's window across it are not checked.
* ACM entries, invalid entries, dropped requests, counters and APB are not modelled. Requests always find a valid
  entry of the carrier's one frame size.
* Only one core reset after power-up is modelled, and only carrier 1 can fade. Credit returns in whole frames when a
  frame leaves the modem.
* The release model has one read port per engine, and a beat of one line (the block writes up to four). The macro read
  latency beyond the sampling edge and the read crossbar are not modelled.
* Engines in the release model raise a read as soon as they hold a fragment, because a free input that holds a read
  back (a full prefetch buffer) made the run go past five minutes. With reads that prompt, the ingress pipeline hides
  a release that passes a shared line, so that fault is shown only in the message model, where reads may come at any
  time.
* Neither model has more than two engines or carriers, and neither checks throughput or latency.
* ``frag_done`` comes exactly in the cycle after the last read grant. Sending it in the grant cycle would probably still
  pass, because the ingress needs at least two more edges to write a freed line, but that margin was not checked.
