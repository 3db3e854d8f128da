Nardoo-MCB design review
========================

The plan was reviewed before any design work by working concrete cases through it: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Every finding
below was shown with a failing case, and the plan was fixed before the specification was written. A second pass over the
fixed plan found four more cases, S1 to S4. Release 1.2, a metal-only change of release 1.1, adds E1. The plan's Power
section for release 1.3 was reviewed the same way, from the specification and the plan alone, and adds P1 to P8. The
Speed grade section for release 1.4, the 1.5 GHz grade, adds G1 to G8. P6 is closed by release 1.4's spare clocks. The
Two-engine derivative section, reviewed from the specification and that section alone, adds D1 to D8.

Run names in the last column are runs of the testbench (``+test=NAME``), with their figures from the latest bench run
(*Nardoo-MCB verification*). The others are stages of the flow or checks of
the sign-off. The table says where each case is covered, and the results are kept with the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Idle fill that asks the allocator for every header runs at 2 bytes a cycle. With an empty buffer each 4-byte
       idle header waits two cycles for its answer, so a 100-beat frame takes 800 cycles. A request still in flight
       while idle fill goes on can also be granted into bytes that have already left.
     - Serious
     - A registered "nothing allocatable" flag lets an engine send idle fill at 16 bytes a cycle without asking. A
       request holds its header position until the answer comes.
     - idle_fill: an N-beat frame from an empty buffer ends within N cycles plus the pipeline depth, and a packet
       arrives with 20 to 28 bytes of the frame left. The far-end checker sees no fragment across a frame's end and
       no gap in the sequence.
   * - R2
     - Prefetch and fragment lookahead are shorter than the fetch loop. A line's slot is held about five cycles from
       request to use, so four slots give 0.8 lines a cycle. One held fragment and a five-cycle loop from grant to data
       give 13.8 bytes a cycle on 65-byte packets.
     - Serious
     - Eight-line prefetch in each engine, and two fragments held ahead of the one being sent.
     - backlog: one engine, then all five, on a backlog of 1,500-byte and of 65-byte packets, bytes a cycle per engine
       over 10,000 cycles; one engine reaches 15.62 and 15.61. workload: engine rate over backlog windows, 15.915.
   * - R3
     - An engine that takes its next frame only after the current one ends idles 7 to 8 cycles at each change. With
       64-beat frames it averages 14.2 bytes a cycle.
     - Serious
     - An engine accepts its next frame once the last fragment of its current frame is granted.
     - small_frames: 64-beat frames, bytes a cycle per engine and the idle beats at each frame start (0 over 669
       frames).
   * - R4
     - A line that two fragments use is freed too early. A 100-byte packet is cut after byte 36, engine A finishes
       lines 40 to 42 and line 42 is freed while engine B has still to read its bytes 4 to 15. The next ingress beat
       overwrites them.
     - Serious
     - A line is freed only when every fragment that covers part of it is done. The release point never passes the
       first line of the oldest unfinished fragment.
     - midline: frame sizes that cut packets in mid-line on a full buffer, with a byte compare at the far end. The
       line-release model also cuts packets in mid-line.
   * - R5
     - An engine that waits for carrier credit blocks the buffer and the other carriers. With one carrier's credit
       paced at its air rate, or withheld for 2 us, the in-order release stops, the buffer fills in about 300 ns and
       every carrier drops to the slow one's rate.
     - Serious
     - A frame is assigned only when its carrier's credit covers the whole frame, and the credit is taken at once. The
       modem's credit pool holds at least two frames of its largest profile.
     - paced: eight carriers on paced credit, one faded to an eighth and one withheld for 2 us in mid-fragment, while
       the others keep their rate. The message model has a carrier that withholds credit for good.
   * - R6
     - Clock-gated registers miss the synchronous reset. The engines' gates are closed during the reset, so the fill
       count, prefetch valid bits and held fragments stay unknown, and the first frame drives X on ``car0_valid``.
     - Serious
     - Every clock gate is enabled while its domain is in reset, and the minimum reset length counts the gate's latch
       cycle.
     - ``make xprop``: the four-state run from all X with a first frame on every engine. core_reset: resets at their
       minimum length in mid-traffic; the bench also passes from a random start state.
   * - R7
     - A core reset alone breaks the credit count. Credits returned during the reset are lost, so the count restarts
       at 0 and the carrier stalls for good, or at the buffer size and the modem overflows.
     - Serious
     - New outputs ``car<i>_ready``, low during a core reset. When one rises, the modem drops any partial frame and
       returns credit for its whole free space.
     - core_reset: core resets alone at random points in mid-traffic, with a modem model of finite buffer. No overflow,
       and every carrier returns to at least 90% of its rate.
   * - R8
     - A core reset during an APB read returns wrong data with an OKAY response. A reset that lands between the two
       acknowledge synchronizer stages clears the read data before the APB side samples it.
     - Serious
     - The crossing's data-holding registers have no reset, and the acknowledge falls only with the request or with
       the core reset.
     - reset_handshake: a core reset in each core cycle of an APB read and of a write. Every access gives the right
       data or ``pslverr``.
   * - R9
     - An unwritten or zero ACM entry gives a zero-length or a huge frame. After power-up an entry holds anything. Zero
       makes the room less four underflow, and a large value holds an engine for seconds, with X reaching
       ``car0_eof``.
     - Serious
     - A valid flag for each entry, cleared by the core reset, and legal sizes of 64 to 2,048 beats. A request that
       finds a bad entry gets no frame. Since S2 it stays pending rather than being dropped.
     - acm_apb: requests for unwritten, zero, 63-, 2,049-, smallest and largest entries right after a reset.
       ``make xprop`` runs from all X before the table is written.
   * - R10
     - An asynchronous reset assertion splits one clock edge across flip-flops with synchronous reset. When
       ``presetn`` falls 40 ps before an edge, the nearby address registers clear while the distant request registers
       still load, and the core writes a wrong ACM entry.
     - Serious
     - The reset synchronizer ends in a plain flip-flop, so the reset tree asserts and releases on the clock and is a
       timed path.
     - Sign-off timing of the routed design, both modes, SS, TT and FF: the reset tree is timed like any path, and
       recovery at the synchronizers has 0.72 ns of slack at SS. apb_reset: the reset swept through an ACM write in
       2.3 ns steps, with no stray write.
   * - R11
     - The allocator is short of rate at small frames. 64-byte packets at four engines need 0.94 + 3.76 / F
       fragments a cycle for F-beat frames, 1.06 at 32 beats and 1.18 at 16, against one a cycle.
     - Serious if small frames are legal
     - The smallest frame is 64 beats, where the need is 1.00.
     - small_frames: 64-byte packets in 64-beat frames at five engines. The allocator cuts one fragment a cycle and
       the ingress is never held back (13.6 B/cycle per engine, the one-fragment-a-cycle limit at five engines).
   * - R12
     - The floorplan starves either the bank channels or the engine region. At 190 x 143 um, engines east of the banks
       need 98.5 um of the width, which leaves 3.9 um channels for 272 wires each. Wider channels put the engines at
       71% density.
     - Serious
     - Channels of about 9 um. The engines' fetch and align stages move into the band between the bank rows, and
       density is checked region by region.
     - First floorplan and global placement (run 02): west 53.3%, middle band 58.0%, east 53.8%, no global-route
       overflow, the busiest spot at a channel mouth. Routed design (run 04): no overflow, no router marker, channels
       22 to 29% used once their blockages turn soft after global placement.
   * - R13
     - Two engines cannot carry 400GbE. They give 32 bytes a cycle, and 1,518-byte packets with their headers need
       about 35.4.
     - Minor
     - Stated in the plan. The sizing rule gave five engines (85,260 cells).
     - First synthesis: cell counts for each value of ``ENGINES`` in the run table.
   * - R14
     - Frame sizes are in beats but the modem's payload is in bytes. A 7,274-byte payload is 454 beats and 10 bytes,
       and those 10 bytes are read as headers unless they are zero.
     - Minor
     - Software rounds the size down to whole beats, and the modem fills the remainder with zeros, which read as idle.
     - idle_fill: far-end parse of frames with a 10-byte zero-filled remainder in the modem.
   * - R15
     - The logic budget per cycle was too generous. 711 - 21 - 89 - 30 - 25 - 20 = 526 ps leaves about 500 ps after
       the 5% derate, not 550.
     - Minor
     - 500 ps, derived in the plan.
     - Routed design at SS: setup met in sign-off timing (run 04: +36 ps), with paths of up to about 20 cells.
   * - R16
     - The IR drop holds only with wide M7 straps and dense M6. With 0.288 um M7 straps, M7 alone takes the whole
       21 mV.
     - Minor
     - M7 straps of 0.544 um and M6 straps at about 5 um pitch, derived in the plan. That grid read 3.2% and 4.2% at
       84.9 mW, so each column now has a second M7 strap of each net, M6 straps at 1.8 um and M5 pairs in the bank
       channels (run 05).
     - Sign-off ir on the routed design: under 3% on both rails after the fix (run 05 and the whole run, run 06).
   * - S1
     - Uncapped fragments and the in-order release cut throughput below half. The buffer holds a 9,216-byte packet A
       (576 lines) and the first 448 lines of packet B, and four engines start 2,048-beat frames. Engine 0 takes all
       of A, engine 1 all 7,168 bytes of B, and the other two send idle fill. No line is freed until A's fragment
       ends about 577 cycles later, so 16,384 bytes leave in 577 cycles, 28 bytes a cycle.
     - Serious
     - A fragment's payload is capped at 512 bytes. The twelve fragments that four engines can hold then cover at
       most 396 lines, and the rest of the buffer keeps the ingress and the other engines busy.
     - backlog: a full buffer of 9,216-byte packets and 2,048-beat frames on every carrier, 15.98 B/cycle per
       engine.
   * - S2
     - Requests made before the ACM table is written are lost, and the carrier hangs. A core reset clears every valid
       flag, ``car<i>_ready`` rises a few cycles after it, and each modem sends its request at once. Rewriting the
       table over APB takes far longer, so each request finds an invalid entry and is only counted. The port has no
       reject, and the modem waits for good.
     - Serious
     - A request whose entry is invalid or out of range stays pending, without holding up the other carriers, and is
       served once software writes a good entry. It is counted once in ``CAR_INVALID``.
     - acm_apb: modems request right after a reset, and the table is written afterwards. Every carrier gets its
       frame.
   * - S3
     - After a core reset the far end cannot tell new sequence numbers from old ones. Numbering starts again at 0
       while the far end may expect 9,000. If the reset comes at number 20, a slow carrier may still deliver a whole
       old frame with fragments 10 to 19 while fast carriers bring new ones with the same numbers, and the far end
       joins old and new bytes.
     - Serious
     - A restart mark, header ``0x0002_0000`` (first flag, length 0, sequence 0), starts the first frame of every
       carrier after a core reset. The far end drops what it holds from that carrier and restarts at 0.
     - core_reset and apb_reset: every carrier's first frame after a reset starts with the mark and numbering starts
       again at 0. In core_reset the far end keeps its epochs across the reset and every carrier has its own air
       delay, dealt by the seed, so old frames arrive after other carriers' marks on five or more carriers at each
       reset, and the far end drops them. The last reset comes just after the sequence number wraps, and the run
       fails unless an old fragment arrives after the new epoch has taken its number (26 at the default seed, 7 of
       them with the very same number). The message model covers one reset at any point.
   * - S4
     - A core reset in mid-packet sends the packet's tail as a whole packet. The block has taken four beats of a
       10-beat packet when the core is reset. A traffic manager that is not reset sees only back-pressure and goes on
       with beat 5, and beats 5 to 10 leave with first and last flags.
     - Serious
     - ``rst_n`` also resets the traffic manager's stream output, which then starts again with the first beat of a
       packet. This is part of the interface specification.
     - core_reset: the traffic manager model is reset with ``rst_n``. *Nardoo-MCB interface*, section Resets, states
       the rule.
   * - E1
     - A write to a read-only register ends with OKAY. Software that writes ``RX_PACKETS`` to clear it gets OKAY while
       the count goes on, and it cannot tell that the write was ignored. ``ID`` reads ``0x4E4D_0100`` in every release
       up to 1.1, so software cannot tell a metal-only change from the release that it changes.
     - Minor
     - From release 1.2 a write to ``ID``, ``CONFIG``, ``RX_PACKETS``, ``TX_FRAGMENTS`` or a carrier's ``CAR_FRAMES``,
       ``CAR_DROPPED``, ``CAR_INVALID`` or ``CAR_CREDIT`` ends with ``pslverr`` and changes nothing, so every write
       outside the ACM table does. ``ID`` reads ``0x4E4D_0101``, its low byte being the metal revision.
     - apb_reset of the release 1.2 bench: a write to each of the 36 read-only registers in mid-traffic, and one in
       the first cycle after each APB reset, must end with ``pslverr`` (check ``write of read-only ... ended with
       OKAY``) and leave the register as it was. core_reset and acm_apb do the same after a core reset and when
       idle. ``mcb_regs_tb`` writes every read-only register and reads it back. ``make eco1-bench-bad`` runs the
       release 1.2 bench on release 1.1's RTL, where acm_apb and apb_reset must fail with that check.
   * - P1
     - The section adopted a clock tree (clusters of 64 sinks and 100 um) that no routed layout had shown, and its only
       figure for it (clock power 22.7 to 15.8 mW) was taken at the tree stage with 120 um clusters. Write-clock feeds
       up to 50 um long had already left 12 tree pins at 61 to 74 ps, over the 60 ps limit.
     - Serious
     - The changes table carries a row for every layout tried, with the adopted one's routed figures. At 64 sinks and
       100 um twelve macro feeds reached 76 to 87 ps at the tree stage (run 13.4), so the release takes 48 sinks and
       80 um. A write clock is fed from higher up only within 30 um of its channel, and one whose first buffer is
       still over the target after sizing goes back onto the read clock's buffer.
     - Route gate on release 1.3's layout (``6_final_clock_slew.rpt``, every tree pin at SS and FF, mode by mode),
       runs 13.4 to 13.8, sign-off clocks check in runs 14 and 15.
   * - P2
     - Release 1.3's synthesis and tree settings, edited into the flow in place, would rebuild release 1.1 with 1,300
       gates, and release 1.2's change on it would no longer find its spares or pass its frozen check.
     - Moderate
     - Every release 1.3 setting is a variable of ``r13/r13.mk``. Unset, each leaves the scripts as release 1.1's, and
       the section says so.
     - Run 16: release 1.1's DEF and release 1.2's DEF rebuilt with the same sha256 as in runs 10 and 12.
   * - P3
     - RVT on flip-flops behind synthesis' gates costs clock energy at TT (a third more for each clock edge) to save
       leakage that is tiny at TT. From run 13.2 to 13.3 the workload power rose by 1.03 mW.
     - Moderate
     - Kept, with the reason given in the plan: the target on leakage is at SS, where an LVT flip-flop leaks about
       11 nW more than an RVT one. The rise from run 13.2 to 13.3 came with the tree (clock buffers +1.7 mW,
       flip-flops -0.2 mW). The adopted layout meets the power target with them (runs 14 and 15).
     - Runs 13.3, 14 and 15: power by group, sign-off power against 75.8 mW.
   * - P4
     - The gate-cost rule says a set pays only from four bits up at a low open share, but synthesis gates by its own
       cost model: a 2-bit field loaded in 30% of cycles loses 2.3 uW.
     - Moderate
     - None in this release. Synthesis chose 25 sets of 2 and 3 bits out of 1,297. The breakdown does not yet give
       each gate's open share, which a fix would need. Listed as open in the run record.
     - Gate widths from the layout (run 13.2); listed as open.
   * - P5
     - A gate whose bits keep their multiplexers could be stuck open without any check seeing it, because each bit
       still holds its value.
     - Moderate
     - The section was wrong on the slot bytes: each byte lane has a gate of its own, and synthesis reports that no
       gate keeps a multiplexer, so every gated bit loads only through its gate. The text is corrected.
     - Synthesis' report (``SEQ-011``, 0 gates keep a multiplexer). ``make r13-equiv-bad``: the first gate's enable
       tied high, which the proof does not pass.
   * - P6
     - Spare flip-flops join the leaf of their nearest register, and with 1,300 fine gates that leaf is often behind a
       gate of synthesis, so a spare runs only when an unrelated set loads and adds load to a small gated net.
     - Moderate
     - Not changed in release 1.3. Spares are left out of the Vt recovery by name. Their clocks are counted by
       ``make r13-spare-clocks`` and listed in the run record. Release 1.4's new base layers hang every spare pair on a
       buffer of its own on a free-running net (Spare cells in the plan).
     - ``make r13-spare-clocks``; release 1.4: ``make r14-spare-clocks`` fails on any spare behind a gate, and
       ``make r14-spare-clocks-free-bad`` shows it failing on release 1.3's layout.
   * - P7
     - Swapping flip-flops after the last clock repair changes the load on gated nets after the final sizing, and the
       5 ps hold rule names no corner.
     - Minor
     - The 5 ps is the worst hold slack at D over both corners of the stage. The final stage reads the slew at every
       tree pin on the extracted layout, and hold is signed off at every corner with the 5 ps target. Run 14 read
       4.3 ps at FF on a scan link where the flow had read 6.1 ps, so the ECO stage of release 1.3 repairs hold to
       8 ps before the Vt recovery.
     - Route gate (clock slew at SS and FF), sign-off hold goal of +5 ps (run 14 failed it, runs 15 and 16).
   * - P8
     - The RTL proposals gave the registers' present power (1.4 mW) as the saving, and counting credits on every beat
       would load a busy carrier's counter in half the cycles.
     - Minor
     - The section now gives the net saving (about 0.8 mW) and leaves the credit counters out.
     - Plan, Power.
   * - G1
     - The hold-buffer plan did not add up: release 1.3's 7,760 less the savings that the section named (ingress at two
       cells a bit, scan halved at the tree stage, carrier ports to none) still leaves about 4,900, over the goal of
       3,851. The stated causes did not match the counts either: 11 ps of lateness and 8 ps of uncertainty make two
       buffers a bit, not six, and 338 buffers are fewer than the 1,056 carrier output bits.
     - Serious
     - The section now counts every class of release 1.3 and release 1.4 side by side, and each cause with the flow's
       own hold margins (10 ps at the tree stage, 8 ps on extracted wires) and the register's hold time, about 30 ps
       a tdata bit. The carrier figure is 330 outputs of the 1,056. The macro read data, which rose, are named.
     - ``make r14-hold-buffers`` (at most 3,851, run 17.6: 3,370) and its bad case on release 1.3's count.
   * - G2
     - An RTL gate drives a tree of its own, so its enable loses up to three insertions (about 60 ps), not one, and
       has about 401 ps where the section implied 439.
     - Serious
     - The section gives the lead for each kind of gate and the 401 ps budget of an RTL gate's enable. The RTL's
       enables come from registers through a few gates. No gate was cloned, since every enable closes.
     - Sign-off's gating setup check at SS in the record run (run 17.7).
   * - G3
     - The port delay buffers were given at FF only. A buffer that moves a leaf by 18 ps at FF moves it by about
       twice that at SS, which can take a leaf that was at the mean at SS over the 33.3 ps port bound, and the moved
       registers' own pins then need more hold delay.
     - Minor
     - The section gives release 1.4's figures: twelve buffers at gates and leaves 3 to 4 ps early at FF, and the
       reference port register 11 ps after the mean at SS, and says that hold repair runs after the move.
     - Sign-off's port skew at SS, TT and FF (run 17.7), and hold at FF.
   * - G4
     - The cycle budget assumed 20 ps of skew while the tree builder is bounded at 30 ps: 448 ps, not 458.
     - Minor
     - Both figures are in the budget table.
     - Plan, Speed grade; setup at SS in sign-off.
   * - G5
     - No budget row for paths into the macros, whose read address had about 45 ps to spare at 711.1 ps and so a few
       ps at 666.7 ps, with the macro's 55 ps of derated hold padded at every corner.
     - Minor
     - The table has the row (434 ps), and the section names the macro paths as the ones to watch.
     - Setup at SS and hold at FF at the macro pins in sign-off (run 17.7).
   * - G6
     - The macros' power was given as 21.3 mW with their pins, which is their figure without the pins.
     - Minor
     - 21.33 mW and 0.53 mW more at their clock pins.
     - The power breakdown of release 1.4 (``make r14-power``).
   * - G7
     - The Vt bullet mixed two rules (within 28 ps of the period and 20 ps of flow slack) and said the period came
       20 ps closer where it shrank by 44.4 ps.
     - Minor
     - One rule: a swap only where the setup slack through the cell stays above 20 ps at SS in the flow's timing.
     - ``make r14-vt-recovery`` (the stage's report ``5_route_vt.tsv``).
   * - G8
     - The section said the limits change in two places but named the power, leakage and hold-buffer figures as if
       they were limits, and left open whether the port skew bound follows the period.
     - Minor
     - The bound is the command's, 5% of the period (33.3 ps), and the three figures are the release's own goals.
     - Plan, Speed grade; sign-off's clocks check.
   * - D1
     - The section kept the five-engine pin table's 0.192 um a pin as a fallback, saying that a carrier's 70 pins a
       layer take 13.4 um of its 16.26 um slot. The placer split the carriers 78 to 86 on M4, and 86 pins at 0.192 um
       take 16.5 um, so at that step carrier 3 would reach into its neighbours' slots and out of modem order.
     - Serious
     - The section counts the pins at the step the placer uses (two tracks, 0.096 um on M4 and 0.128 um on M6: the
       fullest slot layer takes 8.3 um) and says that the 0.192 um step would not hold carrier 3. The floorplan check
       now also holds each carrier's pins in a span that no other carrier's pins enter.
     - ``make e2-check-floorplan`` (the carrier span check) and ``make e2-check-floorplan-bad`` (a pin of carrier 3
       among carrier 2's).
   * - D2
     - The IR estimate scaled the five-engine figures by the current a feed point and said the bank channels were
       unchanged. The 30 um columns are centred on the die, so the fed straps moved 4.2 um west against the channels,
       and the farthest channel point from a fed VSS strap is 14.4 um, against 11.2 um on the five-engine die. With
       the drop growing between linearly and with the square of that distance, VSS reads 2.7% to 3.5%.
     - Serious
     - The estimate is replaced by the sign-off command's static IR drop on the derivative's routed layout, with the
       specification's macro powers. The section states the figure and the run.
     - Sign-off IR drop of the derivative's second layout (run 18.2).
   * - D3
     - The configuration holds the outline only by its area. A die of 3,400 sites by 247 row pairs has nearly the same
       area and moves every band and feed point by 1.8 um, and one 177 um wide has five columns instead of six, and a
       band check that reads the bands that the flow derives from the same die passes both.
     - Serious
     - The die, the six bands and the 48 feed points are frozen in ``e2/outline.txt``, and the floorplan check holds
       the layout's die and ``bands.txt`` to that file line for line. The configuration's power sources are the same
       feed points.
     - ``make e2-check-floorplan`` (the frozen outline check) and ``make e2-check-floorplan-bad`` (one band moved
       1.8 um).
   * - D4
     - "Four rows of feed points, the most that the die height holds" is wrong: five rows at 30 um fit inside the
       core. The four come from the rule that counts whole 30 um tiles in the height.
     - Minor
     - The section states the rule. The fifth row is not taken, so that the rule stays the five-engine part's.
     - Plan, Two-engine derivative; the feed points of ``e2/outline.txt``.
   * - D5
     - The power estimate scaled release 1.3's figure by the ratio of sign-off's reading to ours over the whole,
       macros included, where the macros are the specification's fixed 20.5 mW: 55.1 mW, not 54.7 mW.
     - Minor
     - The sign-off command's power of the derivative's layout replaces the estimate.
     - Sign-off power of the derivative's second layout (run 18.2).
   * - D6
     - The section said that every fed strap lies on an M7 track. 30 um is 468.75 tracks of 0.064 um, so only the
       first column's straps are on the grid.
     - Minor
     - The section says so. The straps and feed points stand where the grid script draws them, and the frozen outline
       lists those positions, which the configuration's power sources repeat.
     - Sign-off grid check (the feed points on their straps), runs 18.1 and 18.2.
   * - D7
     - The section said that the ingress column keeps its five-engine size and that the middle band takes almost all
       of the lost height. The column loses 29.16 um of height like the rest, so its density rises from 42.0% to
       51.2%, and the middle band takes all of the lost height.
     - Minor
     - Reworded, with both densities.
     - Plan, Two-engine derivative; placement densities by region (run 18.1).
   * - D8
     - The south pin ranges overlap: chain 7's fifteenth holds the clock pins, and chains 11 to 14 lie under the APB
       range.
     - Minor
     - The section says that the pin placer interleaves overlapping ranges. The 118 south pins take 11.3 um of the
       edge.
     - ``make e2-check-floorplan`` (pin sides and layers).
