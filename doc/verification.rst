Nardoo-MCB verification
=======================

The testbench ``nardoo_mcb_tb`` drives the whole block, ``nardoo_mcb``, through its ports only. A packet source feeds
the ingress stream, eight modem models request frames and return credit, and a far-end model takes every carrier beat,
parses the fragments and rebuilds the packets in sequence order. The APB requester is part of the bench module. Each
run is one ``+test=NAME``, and all twelve are listed under ``bench`` in the design description. Stimulus and checks are
done at the falling edge of ``clk`` (``pclk`` for APB), so nothing in the bench races the block's edges.

Reference model
---------------

The model is the package ``mcb_ref_pkg``. It holds no copy of the packets. Each byte follows from the run's key, the
packet number and the byte index, so the far end can check any byte of any packet as it arrives.

.. list-table::
   :header-rows: 1

   * - Class
     - Role
   * - ``packet_source``
     - Sends packets of random or listed lengths with ``tkeep`` as the interface allows, at a chosen share of valid
       cycles. It counts the packets, beats, bytes and buffer lines taken, and it is reset with ``rst_n``, as the
       traffic manager is.
   * - ``modem``
     - Requests one frame at a time with a random profile, keeps a buffer of a fixed size that drains at a paced air
       rate, and returns one credit for each beat drained. It can withhold credit, and it returns credit for its whole
       buffer when ``car<i>_ready`` rises.
   * - ``far_end``
     - Checks frame length against the ACM entry that was requested, ``sof`` and ``eof``, the restart mark, headers,
       padding and credit (no beat beyond the credit returned). It orders fragments by sequence number and compares
       every packet byte for byte, with the first and last flags. It is normally cleared with the core reset. In
       ``core_reset`` it is not: each carrier can be given an air delay, and the far end follows the restart marks
       alone, with an epoch for itself and for each carrier as the protocol model's decision 7 states. Each fragment
       and mark carries the epoch in which the block sent it, and the far end reports any that it drops or takes
       against that epoch.

The ACM model takes a new size when the APB write starts, because a waiting request may be served before ``pready``.
The model was checked on its own by a self-test of the package (``tests/unit/mcb_ref_selftest.sv``).

Checks in every run
-------------------

Every run ends by stopping the traffic and waiting until every packet has been delivered and every credit returned.
It then reads ``RX_PACKETS``, ``TX_FRAGMENTS`` and, for each carrier, ``CAR_FRAMES``, ``CAR_DROPPED``, ``CAR_INVALID``
and ``CAR_CREDIT``, and compares them with what the source and the far end saw. Throughout the run the bench also
checks that no more frames are open than there are engines, that ``s_axis_tready``, ``car<i>_ready`` and
``car<i>_valid`` are low in core reset and that the ready outputs are up 8 cycles after ``rst_n`` rises, that
``car<i>_ready`` never falls outside reset, that no modem buffer overflows and that ``pready`` is never high outside
an access. A watchdog ends a run after 400,000 core cycles. The last line of a run is ``BENCH PASS`` or ``BENCH FAIL``.

Every run starts with both resets low for 80 cycles. ``presetn`` rises first, and an ``ID`` read starts in the same
instant, so that its setup phase falls in the first ``pclk`` cycle after the reset. It must end with the ID or with
``pslverr``, and never hang. ``rst_n`` follows 1.71 ns later.

Runs
----

The review rows are the findings of *Nardoo-MCB design review*. Its last column uses some older run names, which are
now ``paced`` (credit), ``acm_apb`` (acm), ``idle_fill`` (misc) and the three reset runs (resets).

.. list-table::
   :header-rows: 1
   :widths: 12 58 12 18

   * - Run
     - What it does and checks
     - Review rows
     - Figures
   * - ``workload``
     - ACM sizes of 64, 512, 128 to 255 and 256 to 511 beats, every carrier requesting back to back with random
       profiles, packets of 64 to 1,518 bytes offered in every cycle. Over 20,000 cycles of steady state the ingress
       must not be held back in more than 1% of cycles. Then six backlog windows, where the engine rate must reach
       15.8 bytes a cycle.
     - R2, R3
     - ``block_bytes_per_cycle``, ``ingress_bytes_per_cycle``, ``engine_bytes_per_cycle``
   * - ``latency``
     - 512-beat frames of idle fill on every carrier and 160 isolated packets of 1 to 1,518 bytes (the first eight of
       1 to 8 bytes). The first byte must leave within 14 cycles of the edge that takes the first beat.
     -
     - ``first_byte_latency_cycles``
   * - ``idle_fill``
     - Carriers 0 and 1 with 64- and 100-beat frames and a 10-byte zero remainder in the modem. Frames of idle fill
       must end within their size. Then 96 pairs of short packets, one timed to beat 2 of a frame and one to 3 to 14
       beats before its end. At least one fragment must start with 20 to 28 bytes of the frame left, and frames with
       data may run at most 16 cycles over their size.
     - R1, R14
     -
   * - ``backlog``
     - A burst of exactly 1,024 lines with no frame requested, which must all be taken, then sent on one carrier,
       after which ``s_axis_tready`` must be up again. One engine on a full buffer of 1,500-byte packets (at least 15.0
       bytes a cycle) and of 65-byte packets (at least 14.5). All engines from a full buffer on 1,500-byte packets, and
       on 65-byte packets where the ingress must not be held back. A full buffer of 9,216-byte packets and 2,048-beat
       frames on every carrier, measured as a backlog window (at least 15.5 per engine). Then four windows with every
       fragment tag in use (see Protocol model cases), each after a core reset.
     - R2, S1
     - ``backlog_1500_one_engine_bytes_per_cycle`` and the four below it in the figures table
   * - ``small_frames``
     - 64-beat frames and 64-byte packets on eight carriers. The engines must reach 15.5 bytes a cycle unless the
       ingress is not held back, and a frame may start with at most one idle beat on average. Then 5,000 cycles of
       1- to 48-byte packets at full rate.
     - R3, R11
     - ``small_frames_bytes_per_cycle``, ``frame_start_idle_beats``
   * - ``midline``
     - Odd frame sizes of 65 to 301 beats, which cut packets in mid-line, with credit paced at a beat in four and
       600-beat modem buffers. Packets of 1 to 400 bytes, then 40 to 1,518, at 90% valid. The buffer must be full in
       at least 10% of offered cycles, and every byte is compared at the far end.
     - R4
     -
   * - ``paced``
     - 128-beat frames, credit paced at a beat in three and 256-beat modem buffers. Carrier 3 fades to a beat in 24,
       and carrier 5 withholds credit for 2 us from the middle of a fragment. Every other carrier must still get its
       paced share, less two frames.
     - R5
     -
   * - ``acm_apb``
     - Requests right after reset to unwritten, zero, 63-, 2,049-, 64- and 2,048-beat entries. Invalid ones get no
       frame, count once in ``CAR_INVALID`` and are served once a good entry is written. A request without credit waits,
       and two more are dropped and counted. Writes to read-only registers are ignored, 12 unmapped addresses give
       ``pslverr`` on read and write, all 256 ACM entries are written and read back, and credit saturates at 65,535
       and still pays for a 2,048-beat frame. 64 accesses run back to back, with ``psel`` held high from one access
       phase into the next setup phase, and with one to three idle cycles between them.
     - R9, S2
     -
   * - ``corners``
     - The descriptor queue fills at 64 packets and the line buffer at 900 to 1,024 lines while no frame is requested.
       Packet sizes at the edges, 9,216-byte packets over 64-beat frames (one must cross three carriers), as many
       frames open as engines, and tiny packets until the sequence number wraps.
     -
     -
   * - ``core_reset``
     - Three core resets alone, at the minimum length and in mid-traffic, with 1,024-beat modem buffers. An ``ID``
       read starts in the first ``pclk`` cycle after each reset, and a request and a credit arrive before
       ``car<i>_ready`` rises. ACM sizes survive and valid flags do not, every carrier starts with the restart mark,
       and the rate afterwards must be at least 90% of the rate before. Every carrier has its own air delay, and the
       far end keeps epochs. The eight delays (150, 500, 900, 1,700, 2,900, 3,000, 3,300 and 3,800 cycles) are dealt
       to the carriers by the seed. The first frames after a reset start about 2,200 cycles after it, so the new
       epoch is mostly opened by the carrier with 150 cycles, and the four carriers with 2,900 cycles or more still
       bring old frames after it, which are dropped. After each reset, old frames must arrive late on at least five
       carriers and after the new epoch on at least three. The first two resets come at random points. The last comes
       a few dozen fragments after the sequence number has wrapped (``TX_FRAGMENTS`` is polled), so the old fragments
       on the slow carriers carry low numbers, and at least one of them must arrive after the new epoch has taken that
       number or a higher one. Every packet taken after a reset must be rebuilt. A reset waits until every carrier's
       mark has reached the far end, as the interface requires.
     - R6 (part), R7, S3 (part), S4
     -
   * - ``apb_reset``
     - An APB reset alone at 16 points through an ACM write, in 2.3 ns steps, in mid-traffic. The entry holds the old
       or the new size and its eight neighbours are unchanged. An ``ID`` read starts in the first ``pclk`` cycle after
       each reset and must return the ID with OKAY. Then both resets together with an access in flight and another in
       the first cycle after, and at least 16 restart marks.
     - R10 (part), S3 (part)
     -
   * - ``reset_handshake``
     - A core reset in each core cycle of an APB read and of an ACM write. Every access is answered, a read gives the
       right data or ``pslverr``, and a write leaves the valid flag clear and the old or the new size. Both outcomes
       must occur.
     - R8
     -

Every run prints ``FIGURE cycles``, its length in core cycles. Rows R12, R13, R15 and R16 are checked by synthesis,
layout, timing and IR drop, not by this bench. The four-state part of R6 and the timing part of R10 need a four-state
simulation and sign-off timing. Outside ``core_reset`` the far end is reset with the block. In ``core_reset`` the slow
carriers of S3 that still bring old frames after a reset are modelled by an air delay on every carrier. After the
first two resets the late fragments carry sequence numbers above 2,000, which the new epoch has not reached when they
arrive. After the last reset they carry numbers just past the wrap, which the new epoch reaches within a few hundred
cycles of its first frames. That is the case of S3, where a far end that went by the numbers would join old and new
bytes. The far end drops them by epoch alone, whatever their number. To count them, the bench's far end notes the
numbers that it takes in each epoch. Because the delays are dealt by the seed, a run with another ``+seed`` sees
another carrier open the new epoch.

Protocol model cases
--------------------

Each testbench case of *Nardoo-MCB protocol model* is a part of one run, as below. Five were already done in full by an
existing run. The other four were added to ``backlog``, ``small_frames`` and ``core_reset``.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Case
     - Run
     - Part of the run
   * - ``shared_line_release``
     - ``midline``
     - The whole run as it stood. Odd frame sizes cut packets of 1 to 1,518 bytes in mid-line, consecutive fragments go
       to different engines, each of which holds up to two more fragments ahead of the one it sends, and the buffer is
       full in at least 10% of offered cycles.
   * - ``tready_full_buffer``
     - ``backlog``
     - One engine on 1,500-byte packets, as it stood. Beats are offered back to back with no frame requested until
       ``s_axis_tready`` has been low for 50 cycles, then carrier 0 starts and every packet is compared at the end.
   * - ``back_to_back_last_fragment``
     - ``small_frames``
     - Added: packets of 1 to 48 bytes at full rate on eight carriers with 64-beat frames. Almost every grant ends the
       head packet, and ``TX_FRAGMENTS`` is compared with the far end's count when the run ends.
   * - ``single_request``
     - ``idle_fill``
     - The pairs of short packets, as they stood. Carrier 1 stops requesting, so one engine has a frame, and each pair
       starts with a single packet of 1 to 60 bytes in an empty buffer.
   * - ``release_after_drain``
     - ``backlog``
     - Added: sixteen 1,024-byte packets fill exactly the buffer's 1,024 lines with no frame requested. They are sent on
       carrier 0, and after a pause of 500 cycles ``s_axis_tready`` must be high for the packets that follow.
   * - ``idle_under_request``
     - ``idle_fill``
     - The second packet of each pair, as it stood. It arrives 3 to 14 beats before the end of an idle frame, and at
       least one fragment must start with 20 to 28 bytes of the frame left.
   * - ``credit_short_oldest``
     - ``paced``
     - Carrier 5 withholding credit, as it stood. Its request becomes the oldest one pending while its credit is short,
       and every other carrier must still get its paced share.
   * - ``reset_after_restart``
     - ``core_reset``
     - Added: an air delay on every carrier and a far end that keeps epochs (see Reference model), and a last reset
       just after the sequence number wraps.
   * - ``outstanding_table_full``
     - ``backlog``
     - Added: four windows in which every fragment tag is in use, described below.

The RTL's allocator frees a tag as soon as its fragment is done, so the model's full table cannot occur (see *Nardoo-MCB
protocol model*, Decisions). What can occur is that all five engines hold three fragments each and the allocator gives
out its sixteenth tag. That fragment must keep its lines until it is read. Its lines are at risk only when it is the
oldest fragment left, with most of its lines unread, while the ingress waits right behind its first line. This needs
the engine that holds it to be behind the others. Each window therefore empties the block, applies a core reset, so
that the allocator, engines and buffer pointers always start alike, fills the buffer with a listed head of the stream
followed by 9,216-byte packets, and then lets every carrier request 1,024-beat frames for 300 cycles. The four heads
mix 16- to 1,024-byte packets so that one engine gets two long fragments back to back while the others run ahead on
short ones. They were found by a search of random heads against the allocator with mutant 23 below (about one head in
300 hits). With the first head, for example, that fragment becomes the oldest one left with all its 32 lines unread
and the ingress 26 lines behind its first line.

Figures
-------

Data-fragment bytes are the headers and payload of data fragments. Idle fill, restart marks and padding are not counted.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Figure
     - Run
     - Definition
   * - ``engine_bytes_per_cycle``
     - ``workload``
     - Data-fragment bytes that leave all carrier ports per cycle and per engine, over six backlog windows together. For
       each window the carriers hold their requests until the buffer is full and ``s_axis_tready`` is low, then all
       request back to back while the ingress is still offered in every cycle. The window opens in the first cycle in
       which every engine has a frame at a port, and closes when the backlog falls under 4 KiB.
   * - ``block_bytes_per_cycle``
     - ``workload``
     - Data-fragment bytes that leave all carrier ports per cycle, over 20,000 cycles of steady state with no backlog.
       It is the ingress rate plus the headers.
   * - ``ingress_bytes_per_cycle``
     - ``workload``
     - Packet bytes taken at the stream port per cycle, over the same window
   * - ``first_byte_latency_cycles``
     - ``latency``
     - The longest time, over 160 packets, from the edge that takes a packet's first beat to the cycle in which its
       first byte is at a carrier port
   * - ``backlog_1500_one_engine_bytes_per_cycle``, ``backlog_65_one_engine_bytes_per_cycle``
     - ``backlog``
     - Data-fragment bytes per cycle on one carrier over 10,000 cycles of a backlog
   * - ``backlog_1500_all_engines_bytes_per_cycle``, ``backlog_65_all_engines_bytes_per_cycle``
     - ``backlog``
     - Data-fragment bytes per cycle and per engine over 10,000 cycles, all carriers requesting. The ingress is the
       limit here once the buffer has drained.
   * - ``backlog_9216_all_engines_bytes_per_cycle``
     - ``backlog``
     - As ``engine_bytes_per_cycle``, for one backlog window of 9,216-byte packets and 2,048-beat frames
   * - ``small_frames_bytes_per_cycle``
     - ``small_frames``
     - Data-fragment bytes per cycle and per engine over 10,000 cycles
   * - ``frame_start_idle_beats``
     - ``small_frames``
     - Idle beats before the first data fragment of a frame, per frame, over the same window

The backlog is the packet bytes taken at the ingress less the payload bytes delivered at the carrier ports. With the
buffer full it is about 16,200 bytes, and five engines bring it down by about 18.5 bytes a cycle against a full-rate
ingress, so a window lasts about 550 cycles. The backlog includes the fragments that the engines already hold, so
an engine can run dry while others still hold bytes. A trace of the first windows, in 16-cycle steps, showed the
engines at 15.6 to 16.0 bytes a cycle each down to a backlog of about 2 KiB, and at the ingress rate below it. The
window closes at twice that. The figure hardly moves with the threshold (``workload`` with ``+seed=1`` to ``3`` on the
RTL of the results below, in copies of the bench with the threshold changed):

.. list-table::
   :header-rows: 1

   * - Threshold
     - Seed 1
     - Seed 2
     - Seed 3
   * - 2 KiB
     - 15.906
     - 15.913
     - 15.905
   * - 4 KiB
     - 15.915
     - 15.931
     - 15.871
   * - 8 KiB
     - 15.883
     - 15.934
     - 15.867

Deliberate faults
-----------------

Each fault was put into a copy of the RTL, and the bench was built on the copy and run.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Fault
     - Run
     - First failing message
   * - Sequence number steps by two (fragment allocator)
     - ``workload``
     - ``far end: sequence gap: 2049 fragments wait for 1``
   * -
     - ``latency``
     - ``latency: 1 packets not delivered after 4000 cycles``
   * - Credit check 64 beats short (scheduler)
     - ``paced``
     - ``far end: carrier 0: beat 620 received against 619 beats of credit``
   * -
     - ``acm_apb``
     - ``far end: carrier 6: beat 1 received against 0 beats of credit``
   * - Last flag set without the packet complete (fragment allocator)
     - ``workload``
     - ``far end: packet 1: last fragment 0 after 384 of 1455 bytes``
   * - Line release ignores unfinished fragments, R4 (fragment allocator)
     - ``midline``
     - ``far end: packet 1833: byte 288 is 0xe3, sent 0xb9 (fragment 3127, carrier 5)``
   * - An access starts only on a setup phase, as before the completer's fix (APB completer)
     - ``apb_reset``, ``workload``
     - ``APB access to 0x000 never completes`` (the read in the first cycle after power-up)
   * - An engine asks for a fragment only with its queue empty, R2 (packing engine)
     - ``workload``
     - ``engines on a backlog: 15.196 bytes a cycle each``
   * -
     - ``backlog``
     - ``one engine on 65-byte packets: 13.504 bytes a cycle``
   * - An engine takes its next frame only when its frames are done, R3 (packing engine)
     - ``workload``
     - ``engines on a backlog: 15.471 bytes a cycle each``
   * -
     - ``small_frames``
     - ``64-beat frames and 64-byte packets: 12.287 bytes a cycle for each of 5 engines, ingress held back in 9.6% of
       cycles``

Unit tests
----------

Each file in ``tests/unit`` holds one testbench module of the same name, which drives one unit, or a few units
together, through their ports. ``make unit`` runs all of them and ends with a count of passed and failed tests. A test
passes when it exits normally and prints ``UNIT PASS`` (``SELFTEST PASS`` for the model's self-test) and no error.
Most run on the project's simulator, in four states. The ingress and register tests were written for Verilator and
run there, because the simulator refuses the ingress test, which writes its scoreboard from more than one process, and
in four states the register test reads x from ACM entries that were never written, where it expects 0.

.. list-table::
   :header-rows: 1
   :widths: 22 54 12 12

   * - Test
     - Units and checks
     - Simulator
     - Time
   * - ``mcb_counter_tb``
     - Event counter, below
     - project's
     - 0.0 s
   * - ``mcb_frag_alloc_tb``
     - Fragment allocator and descriptor queue, with four engine models
     - project's
     - 0.1 s
   * - ``mcb_ingress_tb``
     - Ingress, descriptor queue, buffer and read crossbar
     - Verilator
     - 23.3 s
   * - ``mcb_pack_engine_tb``
     - Packing engine against allocator, buffer and scheduler models, with a frame parser
     - project's
     - 0.5 s
   * - ``mcb_ref_selftest``
     - The far-end model on hand-made frames
     - project's
     - 0.0 s
   * - ``mcb_regs_tb``
     - APB completer, register file and ACM table on two clocks
     - Verilator
     - 16.2 s
   * - ``mcb_scheduler_tb``
     - Scheduler, ACM table and output crossbar with stand-in engines
     - project's
     - 0.3 s

The times are those of ``make unit THREADS=2`` from an empty ``build/unit`` on the RTL of release 1.0, all seven
passing. The two Verilator times include the build.

The event counter is 32 bits wide and wraps, and its upper half counts on a registered carry flag. The bench cannot
reach the upper half (mutant 9 below), so the unit test counts 131,172 events at random from reset, through two carries.
Then it starts from preset values just below a carry. The upper halves are 2^k - 1 for k = 0 to 15, so that the
increment carries into every bit once, 20 random values, and 0xFFFF for the wrap at 2^32. The counter has no load
port, so the test forces the preset value onto the count register for one edge without an event. It compares the
count with its model in every cycle, with events back to back across a carry and with a carry that waits at 0xFFFF
for its event. A reset must clear the count and the carry flag, also when an event and a full lower half meet it in
the same cycle. On the RTL it counts 132,552 events with 41 carries and passes.

Mutants
-------

The sign-off mutant check draws 50 mutants of the RTL (30 over all modules and 20 in control logic) and counts one as
caught when a run of this bench fails or hangs. With the bench before the back-to-back APB accesses and the cases of
the protocol model, it left six survivors. Each
was then put by hand into a copy of the RTL, and the bench was built on the copy and run with all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Outcome
   * - 0
     - Packing engine 3, port 0: bit 0 of the rotation stuck at 0 in the lane mask of the bytes that wrap into the next
       slot
     - Cannot change an output. The mutated comparison is lane 9 against the rotation (``9 >= r``), and for an odd lane
       ``9 >= r`` and ``9 >= (r & ~1)`` agree for every ``r``. All twelve runs give logs identical to those of the real
       RTL.
   * - 4
     - Bank 5 arbiter: a grant of port 7 no longer moves the round-robin pointer past ports 8 and 9
     - Not caught. After port 7 wins, ports 8 and 9 lose their turn once, and every waiting request is still served
       within a few cycles. The engines fetch up to eight beats ahead, so the delay does not reach the carrier ports
       as a rate or latency loss. The order in which read ports are served is not part of the interface. With this
       mutant the bench passes with equal or higher figures (``backlog_9216_all_engines_bytes_per_cycle`` 16.000
       against 15.982, ``engine_bytes_per_cycle`` 15.917 against 15.915).
   * - 9
     - Upper half of ``CAR_INVALID[7]``: bit 1 of the increment inverted
     - Out of the bench's reach. The upper half first counts at the 65,536th event. Each event needs a new request on
       an invalid or out-of-range entry, and that request must be served (a frame of at least 64 beats) before the
       next one is taken, with two ACM writes between events. That is over 4 million core cycles, far past the bench's
       time budget. Caught by the counter's unit test (see Unit tests), which ``make unit-mutant`` runs on a copy of
       the RTL with the mutant put in by ``tests/cases/mutant_9_counter.sed``. The test fails at the first carry
       into the upper half: ``ERROR: after 65536 events: count 0x00030000, expected 0x00010000``.
   * - 23
     - Fragment allocator: the busy flag of tag 15 clears one cycle after it is set
     - Caught by ``backlog`` since the windows with every tag in use were added (see Protocol model cases), in all four
       windows: ``far end: packet 9909: byte 240 is 0x1c, sent 0x15 (fragment 21, carrier 1)``. Without them it was not
       caught, although tag 15 is given out (63 times in ``workload``). The ingress writes 4 lines a cycle and an engine
       reads 1, so an early release overwrites unread lines only when the ingress is within a few dozen lines of the
       fragment's first line at the moment when everything older is done. Five engines drain the buffer faster than
       the ingress fills it, and in the other runs the ingress was 200 to 900 lines behind at that moment.
   * - 98
     - Ingress: the core reset no longer enables the clock of the output stage
     - Cannot change an output. The registers behind that clock gate (line rows and data, descriptor fields) are read
       only in a cycle where ``wr_en`` or ``beat_valid`` is high, and both rise at the same edge that loads them. The
       reset term only sets their values while nothing reads them. All twelve runs give logs identical to those of the
       real RTL.
   * - 103
     - APB completer: the registered ``penable`` stuck at 1
     - Caught by ``acm_apb``. The completer then starts an access only after ``psel`` has been low for a cycle, so an
       access that follows another with no idle cycle never completes (``APB access to 0x460 never completes``).
       The back-to-back accesses were added to ``acm_apb`` for this.

The mutant check was run again with the back-to-back accesses in the bench (sign-off mutant check, default seed, the
same 50 mutants):

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - All modules
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - Control logic
     - 18 of 20 (90.0%)
     - 19 of 20 (95.0%)

Mutants 0, 4, 9, 23 and 98 survived that check. Mutants 0 and 98 cannot change an output, and mutant 9 is out of the
bench's reach.
Mutant 4 changes only the grant order of read ports. Mutant 23 was put by hand into a copy of the RTL (bit 15 of
``busy & ~done_mask`` held at 0) after the windows with every tag in use were added. There ``backlog`` fails with four
far-end errors, one for each window, and the other eleven runs pass. On the unchanged RTL all twelve pass. The mutant
check of the whole sign-off run (run 06 in the run records) then caught it too: there 27 of 30 over all modules and 19 of
20 in control logic were caught, and mutants 0, 4, 9 and 98 survived.

The sign-off mutant check runs this bench only, not the unit tests, so the counter's unit test does not change its
score. Mutant 9 stays a survivor there, with 0, 4 and 98 for the reasons above, and ``make unit-mutant`` is the check
that it is caught.

Running the bench
-----------------

``make bench`` builds the bench with Verilator into ``build/bench/`` and runs the twelve runs, with a log for each in
``build/bench/test_NAME.log``. A single run is repeated with
``build/bench/nardoo_mcb_tb +test=NAME +period_ns=0.711112``, and ``+seed=N`` gives other random choices.

Sign-off also builds the bench against the synthesized and the final netlists, with Verilator splitting long functions.
There a ``fork ... join`` in the long initial block can be cut in two, and the build then fails to compile (it did on
the first sign-off run of release 1.1, run 09's record). Each reset that runs beside an APB access is therefore started
with ``join_none`` and waited for on the flag ``reset_done``, and the bench has no ``fork ... join`` left.

``make bench-bad`` builds two edited copies of the bench from ``tests/cases``, on which ``core_reset`` must fail. With
``bench_one_air_delay.sed`` only carrier 0 has an air delay, and too few carriers bring old frames after a reset. With
``bench_no_sequence_wrap.sed`` the last reset comes at a random point, and no old fragment arrives after the new epoch
has reached its number. ``make unit`` and ``make unit-mutant`` run the unit tests and the counter's test on mutant 9.

Results
-------

The latest results are from ``make bench`` on the RTL of release 1.0 (unchanged since commit fe16745), with the
testbench that deals the air delays by the seed and resets just after the sequence number wraps (commit a35d6d1). All
twelve runs passed in 6.7 s of run time, with Verilator on one thread for each run. The testbench of commit bea0f93
starts each reset that runs beside an access with ``join_none`` (see Running the bench) and gives the same figures,
except that the cycles from a core reset to the new epoch count from just before the reset's random offset (2,415
and 2,761 in place of 2,414 and 2,760).

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Run
     - Result
     - Time
     - Figures and notes
   * - ``workload``
     - Pass
     - 0.9 s
     - ``engine_bytes_per_cycle`` 15.915 (6 windows, 3,348 cycles), ``block_bytes_per_cycle`` 64.424,
       ``ingress_bytes_per_cycle`` 61.506
   * - ``latency``
     - Pass
     - 0.3 s
     - ``first_byte_latency_cycles`` 11
   * - ``idle_fill``
     - Pass
     - 0.2 s
     -
   * - ``backlog``
     - Pass
     - 1.1 s
     - Burst: 1,024 lines taken with no frame requested. One engine: 15.622 (1,500 bytes), 15.595 (65 bytes). All
       engines: 13.140 (1,500 bytes) and 7.300 (65 bytes), both held by the ingress, which was not held back.
       ``backlog_9216_all_engines_bytes_per_cycle`` 16.000
   * - ``small_frames``
     - Pass
     - 0.3 s
     - ``small_frames_bytes_per_cycle`` 13.600, held by the ingress. ``frame_start_idle_beats`` 0.000 over 669 frames
   * - ``midline``
     - Pass
     - 0.5 s
     -
   * - ``paced``
     - Pass
     - 0.4 s
     -
   * - ``acm_apb``
     - Pass
     - 0.7 s
     - 64 APB accesses back to back and with idle cycles between
   * - ``corners``
     - Pass
     - 0.3 s
     - Descriptor queue full after 64 packets, buffer full after 1,022 lines, a packet across 8 carriers
   * - ``core_reset``
     - Pass
     - 0.9 s
     - Air delays of carriers 0 to 7 at seed 1: 3,300, 2,900, 3,800, 3,000, 900, 500, 1,700 and 150 cycles. The new
       epoch was opened by carrier 7, 5 and 7, 2,414, 2,760 and 2,423 cycles after the three resets. Old frames
       arrived late on all eight carriers each time, and after the new epoch on carriers 0 to 3, the four slowest.
       Old fragments dropped at the far end: 323, 417 and 629 after the three resets (counted from the start). The
       last reset came after 16,421 fragments (number 37 when read), and 26 old fragments arrived after the new epoch
       had reached their number, 7 of them after it had taken the same number. The first was number 1 on carrier 3,
       with the new epoch at 103. Reads in the first cycle after a reset: 1 OKAY, 3 ``pslverr``
   * - ``apb_reset``
     - Pass
     - 0.6 s
     - Reads in the first cycle after a reset: 18 OKAY
   * - ``reset_handshake``
     - Pass
     - 0.5 s
     - 116 reset points for each access kind: 67 OKAY and 49 ``pslverr`` for reads and for writes

No run failed. The other ten runs each made one read in the first cycle after power-up, and each got the ID with
OKAY. Against the results before the cases of the protocol model were added, ``backlog_65_one_engine_bytes_per_cycle``
moved from 15.606 to 15.595 and ``backlog_9216_all_engines_bytes_per_cycle`` from 15.982 to 16.000, because the burst
at the start of ``backlog`` shifts the later windows. Every other figure is unchanged. Against the bench with fixed
air delays only ``core_reset`` changed, and it now runs 52,321 cycles instead of 40,159 for the wrap before its last
reset.

Other seeds deal the delays differently. ``core_reset`` passed at seeds 1 to 40 (by hand, ``+seed=N``), and the
carrier that opened the new epoch after the three resets was:

.. list-table::
   :header-rows: 1

   * - Seed
     - Carrier with 150 cycles
     - Opened the new epoch after resets 0, 1 and 2
     - Old fragments after the new epoch reached their number, last reset
   * - 1
     - 7
     - 7, 5, 7
     - 26
   * - 2
     - 7
     - 7, 7, 7
     - 30
   * - 3
     - 5
     - 5, 5, 5
     - 46
   * - 4
     - 7
     - 7, 7, 7
     - 54
   * - 5
     - 3
     - 3, 3, 3
     - 100
   * - 6
     - 4
     - 4, 4, 4
     - 69
   * - 7
     - 6
     - 6, 6, 6
     - 41
   * - 8
     - 7
     - 7, 7, 7
     - 28
   * - 9
     - 4
     - 4, 4, 4
     - 45
   * - 10
     - 3
     - 3, 3, 3
     - 69
   * - 11
     - 0
     - 0, 0, 0
     - 50
   * - 18
     - 6
     - 2, 6, 6
     - 55
   * - 21
     - 5
     - 5, 5, 2
     - 36
   * - 23
     - 2
     - 2, 2, 2
     - 50
   * - 24
     - 1
     - 1, 1, 1
     - 28
   * - 40
     - 7
     - 7, 7, 7
     - 5

Each carrier opened the new epoch at some seed. It is the carrier with 150 cycles unless that carrier's first frame
after the reset starts late, as when it waits for one of the five engines. The last reset brought 5 to 100 old
fragments after the new epoch had reached their number, 5 at seed 40 and 26 at the default seed.

Release 1.2 testbench
---------------------

From release 1.2 a write to a read-only register ends with ``pslverr``, and ``ID`` reads ``0x4E4D_0101``
(*Nardoo-MCB interface*, section APB). Release 1.1 must still build from its own sources, so the change to the RTL, to
this testbench and to the register unit test is kept as one patch, which ``make eco-sources`` applies to a copy under
``build/eco1/src``. The copy has its own design description, which the sign-off of release 1.2 reads.

The patched bench expects ``pslverr`` on every write to a read-only register and reads the register back afterwards:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Writes to read-only registers
   * - ``apb_reset``
     - All 36 in mid-traffic, before the APB reset sweep. Then one in the first ``pclk`` cycle after each of the 16 APB
       resets and after both resets together, with the ``ID`` read following with no idle cycle. These 17 step by five
       through the map, so they reach every carrier and all four registers of a carrier.
   * - ``core_reset``
     - One in the first ``pclk`` cycle after each core reset, in place of the ``ID`` read, which comes later
   * - ``acm_apb``
     - ``ID``, ``CONFIG``, ``RX_PACKETS`` and ``CAR_FRAMES[2]`` while no frame flows, each read back exactly. The grouped
       accesses write ``ID`` and ``CONFIG`` between the others, back to back and with idle cycles.

A write that ends with OKAY fails the run with ``write of read-only NAME (ADDRESS) ended with OKAY``. The register
must then read as before the write. ``ID`` and ``CONFIG`` hold their values. A counter may move on its own between the
read before the write and the read after it, but only forwards and by at most one a core cycle. A credit count may rise
by one a cycle and fall by one a cycle plus one frame of 2,048 beats, because a carrier's next frame is assigned only
after the last one has left. The value written is the one read before with bits 31 and 15 flipped, which neither rule
allows. A copy of the RTL was made that keeps the data of the last such write (all 32 bits, or only bits 15:0) and
returns it on reads of that register. There ``apb_reset`` fails at the first register (``ID (0x000) reads 0xce4d8101
after a write of 0xce4d8101``), and ``acm_apb`` fails as well.

After a core reset the write ends with ``pslverr`` on either release, because the core domain is still in reset when it
arrives. The ``ID`` read and the read-back run beside the wait before the rate window, so ``core_reset`` keeps the
traffic of release 1.1's bench. Its log is the same apart from the count of these writes, and it passes at seeds 1 to
40 as before. Power-up keeps its ``ID`` read, and the other nine runs print the same lines as with release 1.1's bench.
``apb_reset`` grows from 38,038 to 55,636 cycles, and the twelve runs together from 520,693 to 538,291.

``make eco1-bench`` runs the twelve runs of the copy's design description on the patched RTL and bench, in
``build/eco1/bench``, with the verdict of ``make bench``. ``make eco1-unit`` runs the copy's unit tests with the verdict
of ``make unit``. The register unit test writes every read-only register, expects ``pslverr`` and reads the value
back. On release 1.1's RTL it fails at the ``ID`` read and at each of these writes (``write 00000000:
pslverr 0``). ``make eco1-bench-bad`` builds the patched bench on release 1.1's RTL, and passes only when ``acm_apb`` and
``apb_reset`` both fail with a read-only write that ended with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Result
   * - ``make eco1-bench``
     - 12 passed, 0 failed, 7.9 s of run time against 6.9 s for release 1.1's bench. The machine was shared, so each
       run's time varies by a few tenths of a second.
   * - ``make eco1-unit``
     - 7 passed, 0 failed
   * - ``make eco1-bench-bad``
     - Both runs failed, each first with ``write of read-only ID (0x000) ended with OKAY``. Every run also fails its
       ``ID`` reads there, because release 1.1's ``ID`` differs in bit 0.
   * - Sign-off function of release 1.2
     - Coverage 99.8% of lines and 99.4% of branches. Mutants caught: 27 of 30 over all modules, 19 of 20 in control
       logic, with survivors 0, 4, 9 and 98 as for release 1.1

No mutant of the default draw falls in the changed logic. A copy of the patched RTL without the write term of the
error (release 1.1's rule with the new ``ID``) fails ``acm_apb`` and ``apb_reset``, as release 1.1's RTL does.

Release 1.3
-----------

Release 1.3 changes no RTL and no bench: its testbench is release 1.2's patched one, which sign-off runs on the RTL
and on release 1.3's synthesized and final netlists (gatesim), and whose workload run gives the activity for power.
What changes is the netlist, which now has 1,297 clock gates that synthesis added. The checks that cover them:

* ``make r13-equiv`` proves the synthesized and the final netlists equal to the patched RTL with ``scan_en`` held
  at 0, and ``make r13-equiv-bad`` runs the same proof with the first added gate's enable tied high, which must not
  pass (it ends with no answer after about three minutes, and the equivalence check names that gate as its suspect). That case
  shows only that the proof fails. ``make r13-equiv-differs`` shows that the check proves a difference: the APB
  completer's select register takes ``psel`` straight from the pin in a copy of the synthesized netlist, so reset
  no longer clears it, and the proof must find the designs different at ``pready``, ``pslverr`` or ``prdata`` and
  write the waves of an input sequence that shows it. No answer fails that case.
* ``make r13-scan-sim`` shifts every chain, the 8,756 flip-flops behind the added gates included, since shift mode
  opens every gate through ``scan_en``.
* ``make r13-xprop`` runs the four-state reset check on the patched RTL, and ``make r13-xprop-netlist`` the same
  bench on the layout's netlist with the cell models, so that the gates' latches also start from x.
  ``make xprop-netlist-bad`` shuts carrier 0's output gate for good in a copy of a netlist and must fail on
  ``car0_valid is unknown``.

Release 1.4
-----------

Release 1.4, the 1.5 GHz grade, changes no RTL and no bench either. Sign-off runs the patched bench on the RTL and on
release 1.4's netlists, and its workload run at the grade's period (``+period_ns=0.666666``, given in the
configuration's power settings ahead of the design file's period) gives the activity for power. The netlist has the
same 1,297 gates as release 1.3's, and the layout adds the kit's delay cells, spare clock buffers and port delay
buffers. The same checks run on it (``make r14-checks``): the equivalence of both netlists to the patched RTL, the
gate-open case that must not pass, the select-register case that must be proven different with its waves (run 17.6:
different at ``pready``), the scan shift through all 16 chains (the floorplan check follows scan links through the
delay cells), and the four-state runs on the RTL and on the layout's netlist.

Release 1.5 testbench
---------------------

Release 1.5's bench is release 1.2's with a request-order scene in ``acm_apb``, right after the back-to-back accesses
(``r15/scheduler.patch``). It checks from the ports alone, by the order in which frames start at the far end, that an
engine always takes the oldest request that can be served. Carrier 5 makes the older request and carrier 6 the
younger one, and carriers 0 to ``ENGINES`` - 1 fill every engine, so the scene runs the same at five and at two
engines. It adds 21,994 cycles to the run at five engines (102,209 in all, about 2.1 s).

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - Case
     - Scene
     - Release 1.2's RTL, five and two engines
   * - 1
     - Carrier 5 asks with no credit while every engine is idle, carriers 0 to ``ENGINES`` - 1 ask 40 cycles later
       and take every engine, carrier 5's 200 credits come back from cycle 240 and carrier 6 asks at 600
     - Carrier 6's frame starts first: 1,724 and 1,793 cycles after carrier 5's request (2,009 and 2,078)
   * - 2
     - As case 1, with carrier 5's entry out of range until it is written good at cycle 240
     - Carrier 6 first
   * - 3
     - Carriers 0 to 5 wait short of credit beside free engines, carrier 5's 64 credits come back and carrier 6 asks 8
       cycles after carrier 5 could be served. 32 tries, the credit one cycle later in each, which covers two rounds
       of lookups over the six waiting requests
     - Carrier 6 first in 25 of 32 tries (24 of 32)
   * - 4
     - Carrier 5's entry is written good beside a free engine, and carrier 6 asks 8 cycles after ``pready``
     - Passes

Each case prints ``request order, case N: carrier 5 served first in K of K tries``, and a frame of carrier 6 that
starts first fails the run with the cycles of both requests and both frames. With carrier 6 asking in the very cycle
in which carrier 5 could be served, the mended RTL still serves carrier 5 first in all 32 tries of case 3, so the
margin of 8 cycles is not near its edge. Case 4 passes on release 1.2's RTL too, and no check at the ports can make it
fail: a write shows at ``pready``, about 38 cycles after it reached the table, and by then both versions of the
scheduler have served carrier 5. The part of the mend that it stands for, a mark dropped after a table write while an
engine is free, is therefore checked only with every engine busy, in case 2.

Three targets must fail ``acm_apb`` with the message of one case (``r15/r15.mk``), and each did:

* ``make r15-order-release-1-2`` builds the bench on release 1.2's RTL, expecting that release's ``ID``
  (``tests/cases/bench_id_release_1_2.sed``), and fails in case 1, which is the example of the specification.
* ``make r15-order-no-credit-clear`` keeps a mark set for credit until a new round of lookups
  (``tests/cases/scheduler_no_credit_clear.sed``) and fails in case 3 (and in case 1).
* ``make r15-order-no-write-clear`` keeps the marks past a table write (``tests/cases/scheduler_no_write_clear.sed``)
  and fails in case 2.

``make r15-bench`` and ``make r15-unit`` run the bench and the unit tests on release 1.5's sources. Release 2.1 runs
the same bench at two engines.

Two-engine derivative
---------------------

The derivative runs the bench of release 1.2 at ``ENGINES=2``, and the bench reads the engine count from ``CONFIG``.
Below four engines the engines drain the buffer slower than the ingress fills it with a 64-byte beat a cycle
(``engines_behind``: 16 bytes times the engine count is less than 64). Four runs then change their stimulus or add a
check, and no other run does. At four and five engines every run drives the same stimulus and makes the same checks
as before: ``make bench`` and ``make eco1-bench`` gave the same logs before and after the change, apart from the
simulator's closing lines.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - At two engines
     - Figures at two engines (seed 1)
   * - ``workload``
     - The steady window must also reach 15.8 bytes a cycle per engine. In each backlog window the ingress is offered
       in a share of cycles that brings half of what the engines carry (25% at two engines), so the backlog drains
       and the engines have bytes throughout.
     - 32.000 bytes a cycle from the block in the steady window; ``engine_bytes_per_cycle`` 15.998 over 6 windows and
       4,137 cycles; latency 11 cycles
   * - ``backlog``
     - The backlog windows as in ``workload``. The 65-byte window of all engines must also reach the engine rate.
     - 16.000 bytes a cycle per engine on 9,216-byte and on 65-byte packets
   * - ``paced``
     - Credit paced at a beat in six cycles (from the engine count, so that the eight carriers ask at most two thirds
       of the engines' rate). Then an over-subscribed case: every carrier at the full air rate, odd carriers on
       64-beat frames and even ones on 128, over 8,000 cycles. Requests are served oldest first, so each carrier gets
       one frame a round whatever its frame size. Frame counts may differ by two at most, because an engine holds up
       to three frames (*Nardoo-MCB units*, Packing engine) and a carrier whose frame still waits in one is passed
       over, and the engines must send every beat of the window less one an engine. Last, both engines are kept busy
       with 512-beat frames, carriers 7, 4, 6, 2 and 5 ask one at a time, and their frames must start in that order,
       which neither carrier order nor a rotating pointer gives.
     - 1,280 to 1,408 beats per carrier in 8,000 cycles (floor 1,077); over-subscribed 20 to 21 frames per carrier,
       15,999 to 16,000 beats of 16,000 over seeds 1 to 12; the ordered frames start 224, 496, 736, 1,008 and 1,248
       cycles after the first request
   * - ``core_reset``
     - The four air delays of 2,900 cycles and more grow by 1,024 cycles for each round of first frames beyond the
       two of five engines (4,948 to 5,848 cycles at two engines), and the last reset waits 50 more fragments past the
       sequence wrap, so that at least three carriers' old frames arrive after the new epoch.
     - old frames after the new epoch on 4, 4 and 4 carriers

``drain`` at the end of every run keeps the carriers requesting until the buffer is empty when the engines are
behind, because a full buffer can hold more than the frames already asked for carry.

Each run whose judgment changes at two engines fails on a planted fault at two engines, in a copy of the
derivative's sources (``e2/checks.mk``; each takes about 70 s). A review of the first version against the
specification found that a round-robin scheduler, a one-cycle gap after each frame and the short sequence wait all
passed, and the request-order case, the tighter total and the last two targets came from it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target and fault
     - Run
     - Message
   * - ``e2-bench-fault-engine-stall``: engine 0 sends nothing in one cycle of four (``tests/cases/engine_stall.sed``)
     - ``workload``
     - ``engines on a backlog: 13.999 bytes a cycle each``
   * - ``e2-bench-fault-engine-stall-backlog``: the same fault
     - ``backlog``
     - ``all engines on 9,216-byte packets in 2,048-beat frames: 14.000 bytes a cycle``
   * - ``e2-bench-fault-fixed-priority``: the scheduler serves the lowest pending carrier first
       (``tests/cases/scheduler_fixed_priority.sed``)
     - ``paced``, over-subscribed case (the windows within the engines' rate pass)
     - ``over-subscribed: carrier 6 gets 0 frames in 8000 cycles, carrier 1 gets 36``
   * - ``e2-bench-fault-round-robin``: the scheduler serves carriers round-robin by index
       (``tests/cases/scheduler_round_robin.sed``)
     - ``paced``, request-order case
     - ``request order: carrier 7 asked before carrier 4, whose frame started first``
   * - ``e2-bench-fault-frame-gap``: an engine loses a cycle after every frame (``tests/cases/engine_frame_gap.sed``)
     - ``paced``, over-subscribed case
     - ``over-subscribed: 2 engines send 15834 beats in 8000 cycles, at least 15998 expected``
   * - ``e2-bench-bad-air-delays``: the five-engine air delays (a bench edit, since no design fault needs the longer
       delays to show; ``tests/cases/bench_air_delays_unstretched.sed``)
     - ``core_reset``
     - ``old frames arrived after the reset on 6 carriers and after the new epoch on 0``
   * - ``e2-bench-bad-sequence-wrap``: the last reset without the 50 more fragments, at ``+seed=9`` (a bench edit;
       ``tests/cases/bench_sequence_wrap_short.sed``)
     - ``core_reset``
     - ``no old fragment arrived with a number that the new epoch had reached``

The sign-off command's coverage passes at two engines. Its mutant check catches 25 of the 30 mutants drawn over all
modules, one short of its bar of 26, and 17 of 20 in control logic. Four survivors act on logic that two engines never
reach: fragment tags 13 to 15 (survivors 2, 20 and 21; tags are taken lowest first and two engines hold at most six)
and a fetch position 128 beats or more from the output (survivor 24; the fetch never runs more than 8 ahead). The
fifth is the upper half of carrier 7's ``CAR_INVALID`` counter (survivor 9), which needs 65,536 invalid requests. The
command's proofs leave the four undecided, so the item stays open in ``signoff/pending``.

At four engines, a configuration that no release uses, ``workload`` and ``backlog`` fail with ``backlog does not
drain``, before and after the change, since four engines barely outrun the ingress. Four and five engines keep their
stimulus, so this stays as it was. Three engines pass all twelve runs (seeds 1 to 20), and the over-subscribed total
keeps 98% there, since nine frames held for eight carriers can leave an engine without a carrier to serve. The bench
does not judge at two engines that the ingress of a 200GbE link is never held back (the ``workload`` check of at most
1% held back applies from four engines).
