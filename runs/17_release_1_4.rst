Run 17: release 1.4
===================

Release 1.4 is the 1.5 GHz speed grade of release 1.3. Its functional constraints are release 1.3's with core_clk at
666.7 ps instead of 711.1 ps, 44.4 ps less, and shift mode is unchanged. Before any change to the layout we timed the
routed layouts of releases 1.3 and 1.1 against the grade's constraints, to see how far each is from the new period and
where the missing time lies. Run 17.0 is release 1.3's layout at 666.7 ps, and run 17.0b is release 1.1's layout at
666.7 ps.

Where the 44 ps must come from
------------------------------

The sign-off command judged each layout on the grade's configuration, with the slack and clock checks alone:

::

    signoff run signoff/nardoo_mcb_1g5.toml -D build=build/r13 --only slack,clocks -j 4 --out build/grade/r13_slack
    signoff run signoff/nardoo_mcb_1g5.toml -D build=build/nardoo_mcb --only slack,clocks -j 4 \
      --out build/grade/r11_slack

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17.0 (release 1.3's layout)
     - Run 17.0b (release 1.1's layout)
   * - Setup WNS at SS at 711.1 ps, sign-off (runs 15 and 09)
     - +18.8 ps
     - +45.0 ps
   * - Setup WNS at SS at 666.7 ps, sign-off
     - -25.7 ps
     - +0.5 ps
   * - Setup TNS at SS at 666.7 ps, sign-off
     - -9,966 ps
     - 0
   * - Failing setup endpoints, sign-off
     - 1,445 of 42,380
     - none
   * - Hold WNS at FF, sign-off
     - +10.4 ps
     - +6.7 ps
   * - Slack items passed
     - 41 of 42
     - 42 of 42

::

    FAIL  slack        41 of 42 items passed, 704 s
            fail setup/func/SS: -0.025662 ns (at least 0), g_engine[1].u_engine.rd_line[12]$_DFFE_PP_/QN to
              g_engine[2].u_engine.fetch_beat[1]$_DFF_P_/D; 1445 of 42380 endpoints miss, by 9.966 ns in all
    PASS  clocks       16 of 16 items passed, 3502 s
    figures: period_ns=0.66667 setup_slack_ns=-0.025662 hold_slack_ns=0.010357

::

    PASS  slack        42 of 42 items passed, 955 s
    PASS  clocks       16 of 16 items passed, 2524 s
    figures: period_ns=0.66667 setup_slack_ns=0.00051 hold_slack_ns=0.006716

Both layouts lose the whole 44.4 ps by which the period shrank. Release 1.3's worst path goes from +18.8 to -25.7 ps and
fails, while release 1.1's goes from +45.0 to +0.5 ps and still meets the grade. The only failing item of release 1.3 is
setup at SS in functional mode. Hold does not depend on the period and stays as it was, above the grade's 5 ps. Release
1.1's worst setup path at 666.7 ps runs from the allocator's grant to engine 2's plan position
(``u_frag_alloc.frag_gnt[2]`` to ``g_engine[2].u_engine.plan_pos[7]``).

Failing endpoints by unit and kind
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grade-paths`` times a routed layout at SS in functional mode with the grade's SDC, read after the clock tree flag
as the flow reads it, so the clocks are propagated. It lists every failing setup endpoint with its slack and groups the
endpoints by the unit that holds them and by the kind of path, and it takes the worst paths apart cell by cell. The
tables below use the sign-off command's own extraction at SS, since with it our figures come closest to the sign-off
command's (see the end of this section):

::

    make grade-paths GRADE_LAYOUT=build/r13/layout GRADE_SPEF=build/grade/r13_slack/parasitics/SS.spef \
      THREADS=3 LAYOUT_THREADS=3 LAYOUT_CPUS=12-14
    make grade-paths GRADE_LAYOUT=build/nardoo_mcb/layout GRADE_SPEF=build/grade/r11_slack/parasitics/SS.spef \
      THREADS=3 LAYOUT_THREADS=3 LAYOUT_CPUS=12-14

The kind of a path follows from the names of its start and end registers, and the first kind in this table that fits
names it. Three of the plan's single-cycle loops have a kind of their own (the engines' fill count, the bank arbiters
and the credit counters), and the fourth, the allocator's remaining-bytes update, falls under allocator_queue
(*Nardoo-MCB plan*, Cycle budget). The kinds after fill_loop split what would otherwise all be "other".

.. list-table::
   :header-rows: 1

   * - Kind
     - Paths
   * - ports
     - from an input port, or to an output port
   * - clock_gates
     - to the enable (``ENA``) or test enable (``SE``) of a clock gate, the RTL's or one that synthesis added
   * - credit
     - to a carrier's credit count or its credit pulse register (``u_out_xbar.credit``, ``credit_in``)
   * - bank_arbiters
     - to a bank's arbiter state (``upper``, ``read_port``, ``read_valid``) or a macro's read address and enable, or
       from an engine's ``rd_req`` or ``rd_line`` through a bank's grant back into an engine
   * - allocator_grant
     - from the allocator's grant and fragment registers (``frag_gnt``, ``frag_none``, ``frag``) into an engine
   * - fill_loop
     - to an engine's lane flags (``lane_full``) or output position (``out_slot``, ``out_beat``, ``out_count``,
       ``out_first``, ``out_last``, ``out_valid``, ``out_sof``, ``out_eof``) or frame count (``frame_head``,
       ``frame_count``)
   * - engine_assembly
     - to an engine's ``out_data``, ``out_carrier`` or the registers that write the assembly buffer (``control_*``,
       ``granted_*``, ``aligned_*``, ``arrived_*``)
   * - engine_plan
     - to any other register of an engine: plan position, fragment queue, line fetch and read requests
   * - crossbars
     - to the read crossbar or the output crossbar's port registers
   * - allocator_queue
     - to the allocator or the descriptor queue
   * - registers
     - to the register block
   * - other
     - the rest

By unit of the endpoint (ps):

.. list-table::
   :header-rows: 1

   * - Unit
     - Run 17.0: endpoints
     - WNS
     - TNS
     - Run 17.0b: endpoints
     - WNS
     - TNS
   * - u_ingress
     - 15
     - -12.1
     - -98.8
     - 0
     -
     -
   * - u_desc_queue
     - 122
     - -17.2
     - -866.3
     - 1
     - -1.2
     - -1.2
   * - u_frag_alloc
     - 66
     - -21.8
     - -627.3
     - 0
     -
     -
   * - u_buffer
     - 63
     - -15.0
     - -448.9
     - 0
     -
     -
   * - u_read_xbar
     - 6
     - -10.0
     - -31.3
     - 0
     -
     -
   * - u_scheduler
     - 53
     - -21.4
     - -628.2
     - 0
     -
     -
   * - u_acm_table
     - 1
     - -8.8
     - -8.8
     - 0
     -
     -
   * - g_engine[0].u_engine
     - 208
     - -20.4
     - -1,420.6
     - 0
     -
     -
   * - g_engine[1].u_engine
     - 153
     - -17.6
     - -768.6
     - 0
     -
     -
   * - g_engine[2].u_engine
     - 164
     - -25.8
     - -1,287.7
     - 0
     -
     -
   * - g_engine[3].u_engine
     - 212
     - -19.1
     - -1,217.4
     - 1
     - -0.9
     - -0.9
   * - g_engine[4].u_engine
     - 260
     - -19.5
     - -1,678.2
     - 0
     -
     -
   * - u_out_xbar
     - 49
     - -17.9
     - -295.1
     - 0
     -
     -
   * - u_regs
     - 115
     - -17.4
     - -1,002.1
     - 0
     -
     -
   * - all
     - 1,487
     - -25.8
     - -10,379.3
     - 2
     - -1.2
     - -2.1

By kind of path (ps):

.. list-table::
   :header-rows: 1

   * - Kind
     - Run 17.0: endpoints
     - WNS
     - TNS
     - Run 17.0b: endpoints
     - WNS
     - TNS
   * - ports
     - 54
     - -21.4
     - -698.7
     - 0
     -
     -
   * - clock_gates
     - 28
     - -16.3
     - -247.2
     - 0
     -
     -
   * - credit
     - 24
     - -12.4
     - -142.2
     - 0
     -
     -
   * - bank_arbiters
     - 146
     - -25.8
     - -1,219.2
     - 0
     -
     -
   * - allocator_grant
     - 77
     - -19.5
     - -669.8
     - 1
     - -0.9
     - -0.9
   * - fill_loop
     - 172
     - -12.2
     - -502.4
     - 0
     -
     -
   * - engine_assembly
     - 493
     - -20.4
     - -2,847.3
     - 0
     -
     -
   * - engine_plan
     - 143
     - -19.1
     - -1,310.0
     - 0
     -
     -
   * - crossbars
     - 21
     - -10.0
     - -65.8
     - 0
     -
     -
   * - allocator_queue
     - 186
     - -21.8
     - -1,490.7
     - 1
     - -1.2
     - -1.2
   * - registers
     - 115
     - -17.4
     - -1,002.1
     - 0
     -
     -
   * - other
     - 28
     - -12.6
     - -183.9
     - 0
     -
     -
   * - all
     - 1,487
     - -25.8
     - -10,379.3
     - 2
     - -1.2
     - -2.1

Release 1.3's failing endpoints are spread over the whole design. No unit stands out by its worst slack, which lies
between -8.8 and -25.8 ps, and 1,058 of the 1,487 endpoints miss by at most 10 ps, 420 by 10 to 20 ps and 9 by more than
20 ps. The engines hold two thirds of them (997 endpoints, 61% of TNS), most in the beat assembly (493 endpoints, 27% of
TNS), where line data and headers pass the lane writes into ``out_data``. The kinds that need the most are the bank
arbiters (25.8 ps, engine 1's ``rd_line`` through a bank's arbiter to engine 2's ``fetch_beat``), the allocator and
descriptor queue (21.8 ps, an engine's ``frag_space`` to the allocator's ``offset``), the ports (21.4 ps,
``car*_profile`` into the scheduler through three or four hold buffers), the beat assembly (20.5 ps, ``out_beat`` to
``control_header``), the allocator's grant (19.5 ps) and the engines' plan and fetch (19.1 ps). The fill-count loop
needs 12.2 ps, the credit counters 12.4 ps and the clock gates' enables 16.3 ps.

Cells on release 1.3's failing paths, by kind (wire share is the net delay over the data arrival, hold the hold buffers
on all paths of the kind):

.. list-table::
   :header-rows: 1

   * - Kind
     - Paths
     - Stages (mean)
     - LVT (%)
     - SLVT (%)
     - RVT (%)
     - Wire share (%)
     - Hold buffers
   * - ports
     - 54
     - 5.5
     - 39.3
     - 0.0
     - 60.7
     - 2.4
     - 221
   * - clock_gates
     - 28
     - 14.0
     - 35.4
     - 45.8
     - 18.8
     - 2.8
     - 0
   * - credit
     - 24
     - 16.1
     - 76.7
     - 3.4
     - 19.9
     - 0.9
     - 0
   * - bank_arbiters
     - 146
     - 16.5
     - 41.0
     - 49.4
     - 9.6
     - 2.9
     - 23
   * - allocator_grant
     - 77
     - 16.0
     - 46.7
     - 36.5
     - 16.7
     - 1.9
     - 5
   * - fill_loop
     - 172
     - 14.4
     - 42.7
     - 37.6
     - 19.6
     - 2.2
     - 0
   * - engine_assembly
     - 493
     - 12.3
     - 41.5
     - 18.7
     - 39.8
     - 3.2
     - 0
   * - engine_plan
     - 143
     - 17.0
     - 55.5
     - 29.1
     - 15.4
     - 1.2
     - 3
   * - crossbars
     - 21
     - 8.6
     - 39.4
     - 2.2
     - 58.3
     - 5.9
     - 0
   * - allocator_queue
     - 186
     - 16.6
     - 33.6
     - 46.5
     - 19.9
     - 2.1
     - 0
   * - registers
     - 115
     - 15.1
     - 55.2
     - 2.6
     - 42.3
     - 1.1
     - 2
   * - other
     - 28
     - 11.2
     - 45.9
     - 7.3
     - 46.8
     - 4.0
     - 0
   * - all
     - 1,487
     - 14.1
     - 44.0
     - 29.1
     - 26.9
     - 2.5
     - 254

The worst 20 paths of release 1.3's layout. Stages count the cells with an arc on the data path, the launch register
included, and Vt counts the same cells. Wire share is the net delay over the data arrival, which runs from the launch
clock's edge at the launch register to the endpoint.

.. list-table::
   :header-rows: 1

   * - #
     - Slack (ps)
     - Start
     - End
     - Kind
     - Stages
     - LVT / SLVT / RVT
     - Wire share (%)
     - Hold buffers
   * - 1
     - -25.8
     - ``g_engine[1].u_engine.rd_line[12]``
     - ``g_engine[2].u_engine.fetch_beat[1]``
     - bank_arbiters
     - 21
     - 11 / 10 / 0
     - 1.5
     - 1
   * - 2
     - -24.0
     - ``g_engine[1].u_engine.rd_line[12]``
     - ``g_engine[2].u_engine.fetch_beat[7]``
     - bank_arbiters
     - 20
     - 13 / 7 / 0
     - 1.0
     - 0
   * - 3
     - -24.0
     - ``g_engine[1].u_engine.rd_line[12]``
     - ``g_engine[2].u_engine.fetch_beat[5]``
     - bank_arbiters
     - 20
     - 13 / 7 / 0
     - 0.9
     - 0
   * - 4
     - -21.8
     - ``g_engine[1].u_engine.frag_space[13]``
     - ``u_frag_alloc.offset[13]``
     - allocator_queue
     - 19
     - 13 / 6 / 0
     - 1.5
     - 0
   * - 5
     - -21.6
     - ``g_engine[1].u_engine.rd_line[12]``
     - ``g_engine[2].u_engine.fetch_beat[6]``
     - bank_arbiters
     - 20
     - 10 / 10 / 0
     - 1.5
     - 0
   * - 6
     - -21.4
     - ``car2_profile[4]``
     - ``u_scheduler.profile_in[2][4]``
     - ports
     - 5
     - 1 / 0 / 4
     - 3.2
     - 4
   * - 7
     - -21.0
     - ``car1_profile[2]``
     - ``u_scheduler.profile_in[1][2]``
     - ports
     - 4
     - 1 / 0 / 3
     - 6.4
     - 3
   * - 8
     - -20.4
     - ``g_engine[0].u_engine.out_beat[4]``
     - ``g_engine[0].u_engine.control_header[8]``
     - engine_assembly
     - 15
     - 7 / 3 / 5
     - 4.5
     - 0
   * - 9
     - -20.3
     - ``g_engine[0].u_engine.out_beat[4]``
     - ``g_engine[0].u_engine.control_header[9]``
     - engine_assembly
     - 15
     - 7 / 3 / 5
     - 4.5
     - 0
   * - 10
     - -19.9
     - ``g_engine[1].u_engine.rd_line[12]``
     - ``g_engine[2].u_engine.fetch_beat[4]``
     - bank_arbiters
     - 20
     - 10 / 10 / 0
     - 1.5
     - 0
   * - 11
     - -19.7
     - ``g_engine[0].u_engine.frag_space[10]``
     - ``u_frag_alloc.offset[11]``
     - allocator_queue
     - 21
     - 14 / 7 / 0
     - 1.0
     - 0
   * - 12
     - -19.5
     - ``car1_profile[4]``
     - ``u_scheduler.profile_in[1][4]``
     - ports
     - 4
     - 0 / 0 / 4
     - 5.3
     - 3
   * - 13
     - -19.5
     - ``g_engine[0].u_engine.out_beat[4]``
     - ``g_engine[0].u_engine.control_header[27]``
     - engine_assembly
     - 15
     - 7 / 3 / 5
     - 4.5
     - 0
   * - 14
     - -19.5
     - ``g_engine[0].u_engine.out_beat[4]``
     - ``g_engine[0].u_engine.control_header[5]``
     - engine_assembly
     - 15
     - 7 / 3 / 5
     - 4.3
     - 0
   * - 15
     - -19.5
     - ``u_frag_alloc.frag[20]``
     - ``g_engine[4].u_engine.entry_fetched[1]``
     - allocator_grant
     - 17
     - 13 / 4 / 0
     - 0.8
     - 0
   * - 16
     - -19.3
     - ``g_engine[0].u_engine.out_beat[4]``
     - ``g_engine[0].u_engine.control_header[28]``
     - engine_assembly
     - 15
     - 7 / 3 / 5
     - 4.5
     - 0
   * - 17
     - -19.3
     - ``u_frag_alloc.frag[20]``
     - ``g_engine[4].u_engine.entry_fetched[2]``
     - allocator_grant
     - 17
     - 13 / 4 / 0
     - 0.8
     - 0
   * - 18
     - -19.1
     - ``g_engine[3].u_engine.out_beat[3]``
     - ``g_engine[3].u_engine.fetch_line[9]``
     - engine_plan
     - 17
     - 10 / 5 / 2
     - 0.7
     - 0
   * - 19
     - -19.0
     - ``g_engine[0].u_engine.out_beat[4]``
     - ``g_engine[0].u_engine.control_header[25]``
     - engine_assembly
     - 15
     - 7 / 3 / 5
     - 4.3
     - 0
   * - 20
     - -19.0
     - ``g_engine[0].u_engine.out_beat[4]``
     - ``g_engine[0].u_engine.control_header[11]``
     - engine_assembly
     - 15
     - 7 / 3 / 5
     - 4.5
     - 0

Wires are not where the time goes. The net delay is 2.5% of the data arrival over all of release 1.3's failing paths and
at most 6.4% on the worst 20, though the wires' load still sits in the cells' delays. A failing path has 14 stages and
580 ps of data arrival on average, about 41 ps a stage, so the 10 to 26 ps that each kind needs is less than one stage,
or 2 to 5% of the path. Release 1.3 took much of its power from RVT, which 71,629 of its 99,840 cells use. The Vt
recovery after routing let every cell with setup slack to spare take an RVT master down to 20 ps of slack in the flow's
timing (run 13.7), and so it left many paths just where 44.4 ps less period puts them below zero. RVT cells make up 27%
of the cells on the failing paths, and 1,387 of the 1,487 paths carry at least one. The worst ones are another matter.
The bank arbiter and allocator paths at the top carry no RVT, so the Vt recovery did not put them there, and 6 to 10 of
their 19 to 21 cells are already SLVT. The ports miss because of hold buffers. The port paths are only 4 or 5 stages
long, but three or four RVT hold buffers stand between each carrier input with its 390 ps budget and the first register,
because the inputs' minimum delay is 0.

The top five of release 1.1's layout:

.. list-table::
   :header-rows: 1

   * - #
     - Slack (ps)
     - Start
     - End
     - Kind
     - Stages
     - LVT / SLVT / RVT
     - Wire share (%)
     - Hold buffers
   * - 1
     - -1.2
     - ``u_desc_queue.head_bytes[0]``
     - ``u_desc_queue.desc_full``
     - allocator_queue
     - 23
     - 4 / 19 / 0
     - 1.3
     - 0
   * - 2
     - -0.9
     - ``u_frag_alloc.frag_gnt[3]``
     - ``g_engine[3].u_engine.frag_space[15]``
     - allocator_grant
     - 17
     - 7 / 10 / 0
     - 0.7
     - 0
   * - 3
     - +0.4
     - ``u_frag_alloc.frag[21]``
     - ``g_engine[2].u_engine.frag_req``
     - allocator_grant
     - 17
     - 2 / 15 / 0
     - 0.6
     - 0
   * - 4
     - +0.4
     - ``u_frag_alloc.frag_gnt[2]``
     - ``g_engine[2].u_engine.plan_pos[7]``
     - allocator_grant
     - 17
     - 4 / 13 / 0
     - 0.8
     - 0
   * - 5
     - +0.7
     - ``u_scheduler.credit_take[4]``
     - ``u_out_xbar.credit[63]``
     - credit
     - 21
     - 12 / 9 / 0
     - 1.4
     - 0

Release 1.1's layout meets 666.7 ps in the sign-off command's timing with LVT and SLVT alone, by 0.5 ps. In ours two
endpoints miss by 1.2 and 0.9 ps, in the descriptor queue and in the allocator's grant to an engine. Its worst paths
have 17 to 23 stages, 9 to 19 of them SLVT, and no hold buffer, and its whole layout has 5,037 SLVT cells of 100,500 and
no RVT. It has no margin left, so every ps that the grade wants beyond zero must come from the allocator's grant into
the engines, the descriptor queue's head and the credit counters, which are its five worst paths.

Own timing against the sign-off command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Our timing comes close to the sign-off command's when it reads the sign-off command's extraction. With the layout's own
SPEF, which the flow extracts with its own settings, the worst slack reads 7.5 ps worse for release 1.3 and 10.6 ps
worse for release 1.1. The flow's timing was known to read setup about 10 ps worse than sign-off (run 13.7).

.. list-table::
   :header-rows: 1

   * - Timing
     - Release 1.3: WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Release 1.1: WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - Sign-off command
     - -25.7
     - -9,966
     - 1,445
     - +0.5
     - 0
     - 0
   * - Ours, sign-off's extraction at SS
     - -25.8
     - -10,379
     - 1,487
     - -1.2
     - -2.1
     - 2
   * - Ours, the layout's SPEF
     - -33.2
     - -43,685
     - 3,135
     - -10.1
     - -117.8
     - 36

With the sign-off command's extraction our worst slack of release 1.3 is 0.1 ps off, on the same path, and the TNS 4%
more negative. Endpoint by endpoint, 1,443 endpoints fail in both, 44 fail only in ours (together -90 ps) and 2 only in
the sign-off command's. 1,228 of the 1,443 agree within 0.5 ps, and the largest difference is 8.7 ps at
``g_engine[4].u_engine.fetch_line[2]`` (ours -15.7 ps, sign-off -7.0 ps). Our run with the sign-off command's copies of
the sequential Liberty files, which drop a ``when`` condition on the clock gates' arcs, gave the same figures. For
release 1.1 our worst slack lies 1.7 ps below the sign-off command's, on the other side of zero. We compared its worst
endpoint cell by cell (``u_desc_queue.desc_full``, ours -1.2 ps, sign-off +3.0 ps). The launch and capture clocks and
every cell but one agree within 0.1 ps. The one is ``u_desc_queue._12036_`` (``AO332x1_ASAP7_75t_L``, ``A1`` to ``Y``),
which takes 41.5 ps in ours and 37.8 ps in the sign-off command's with the same input slew (15.3 ps) and load (0.76 fF).
Our figures therefore agree with the sign-off command's within a few ps at most endpoints, but a few multi-input cells
are timed differently, and the sign-off command's figures are the ones that count. We did not find out which arc each
timer takes there.

With the layout's own SPEF the wall of paths that the Vt recovery left at 20 ps in the flow's timing falls to about
-24 ps, and release 1.3's TNS is four times as large.

Not checked: hold at 666.7 ps was read only from the sign-off command's items, and our script times setup alone. The
clock checks passed on both layouts (16 of 16 items). The macros' timing views are typical only, so every path through a
macro is an estimate, as in every earlier run.

Runs 17.1 to 17.6: from release 1.3's settings to release 1.4's
---------------------------------------------------------------

Each run below is ``make r14-layout`` at 8 threads on cores 0 to 7, synthesis to the final stage in 10 to 20 minutes,
judged at the tree stage first and then on the final layout with the flow's own timing, the route gate, the hold-buffer
report (``make hold-report``) and the clock-pin slew at SS. Ideas were tried at the tree stage on copies of the placed
design (``4_cts`` only, about 1.5 minutes each) before a full run.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS / hold FF, flow (ps)
     - Hold buffers
     - Clock buffers
     - Router violations
     - Clock-pin slew at SS
   * - 17.1
     - Release 1.3's settings with the grade's constraints
     - +13.9 / +9.1
     - 8,619
     - 1,220
     - 0
     - not read
   * - 17.2
     - Delay cells for hold, output port registers within 3 ps of the mean, spare flip-flops as sinks of the tree,
       large gates barred from placement on
     - +8.9 / +9.1
     - 3,631
     - 1,348
     - 570
     - 63.4 ps, 22 pins over
   * - 17.3
     - Large gates barred from the tree stage on only, scan runs by arrival, spare pairs on buffers of their own
     - +5.6 / +10.2
     - 4,657
     - 1,393
     - 82
     - 134.5 ps, 9 pins over
   * - 17.4
     - Scan runs by the shared part of the tree, violating nets rerouted
     - +3.8 / +10.0
     - 4,207
     - 1,393
     - 0
     - 135.3 ps, 7 pins over
   * - 17.5
     - Macro clocks fed two buffers below the port, first buffers at most 30 um apart
     - +12.4 / +9.1
     - 2,935
     - 1,425
     - 0
     - 65.0 ps, 2 pins over
   * - 17.6
     - Only the DC gates barred, Vt recovery on the fan-in of late paths
     - +16.9 / +10.5
     - 3,370
     - 1,419
     - 0
     - under 60 ps

Run 17.1 showed that the grade closes in the flow with release 1.3's settings: synthesis and repair at 666.7 ps gave
+15.5 ps after routing. It kept release 1.3's faults and added one. The hold buffers rose to 8,619 (input ports 3,032 at
the tree stage alone, with the ingress registers 11 ps after the mean at FF and the carrier port registers 14 ps
before it), and the Vt recovery broke its own floor::

    Vt recovery: worst setup 15.4 ps before, kept above 14.9 ps
    Vt recovery: round at 50 ps, 9052 swapped, 31 taken back, worst setup 13.9 ps

The trace of that round found one RVT inverter on a side input of the worst path (``TRACE group side: 1 swaps, end
slack 14.53 with them, 15.44 without``): the timer gives a cell's output the slowest transition of its inputs, so a
swap in a path's fan-in slows the path without lying on it, and the rounds only took back swaps on the path's own
nets. Run 13.3's fall from 11.7 to 8.0 ps had the same cause (four RVT cells on the side inputs of an adder chain, 1.7
ps). Release 1.4's rounds take back the swaps in that fan-in, and at the end of the stage swaps are taken back until the
worst slack of both corners is no lower than before; ``make r14-vt-recovery`` reads the stage's report, and
``check-vt-recovery-bad`` fails on run 13.3's figures. On run 17.6: ``worst setup 16.27 ps before, 16.93 ps after, 0
swaps taken back at the end``. The same script with release 1.3's settings gives release 1.3's ECO DEF bit for bit.

Tree-stage tries on run 17.1's placement (hold buffers at the tree stage):

.. list-table::
   :header-rows: 1

   * - Try
     - Hold buffers
     - Clock buffers
     - Setup SS (ps)
     - Reading
   * - Release 1.3's settings
     - 5,789
     - 1,220
     - +15.6
     - ingress +11.1, carrier ports -13.9 ps from the mean at FF, sd 11.8 ps
   * - Skew bound 15 or 20 ps instead of 30
     - 5,395
     - 1,696
     - +1.1
     - sd 5.4 ps, but 476 more clock buffers and a later tree: not taken
   * - Tree builder's own clusters
     - 5,311
     - 1,697
     - +4.1
     - more buffers: not taken
   * - Delay cells for hold (setup repaired again after hold)
     - 2,565
     - 1,220
     - +16.5
     - input ports from 3,032 to 1,024
   * - Delay cells free for the whole repair
     - 2,577
     - 1,220
     - +0.2
     - 2,108 delay cells taken as setup buffers: not taken
   * - Output port registers within 3 ps of the mean
     - 2,509
     - 1,286
     - +21.7
     - one buffer at each of the eight port gates, carrier ports -0.7 ps
   * - Spare flip-flops as sinks of the tree
     - 2,850
     - 1,707
     - +19.2
     - 1,087 gates sized to the DC cells and 421 more buffers: not taken

The delay cells (HB1xp67 to HB4xp67, barred with every ``xp`` cell by the platform) are freed for the hold repair alone.
Free for the whole repair, the setup repair took 2,108 of them as buffers.

Run 17.2's 570 router violations lay over bank 4's low macro and the ingress beside it (M6 and M4 at 148% of the
tracks over the macro's top edge in the global route). The router stopped where its count no longer fell, and a second
call on the same wires left all 102 of run 17.3's. Destroying the wires of the nets that the report names and routing
them again gave 0 on run 17.3's database in one round; the route and ECO stages now do so while the count falls
(run 17.4: 27 violations, 37 nets, 0; run 17.6: 39, then 28, then 0).

Runs 17.3 and 17.4 broke the clock slew at a macro's first buffer (135 ps at ``clkbuf_macro_7_trunk/A``). Near the north
banks most registers sit behind gates, and the nearest free leaf to bank 2's macros was one whose driver hangs on the
root buffer's net: the first buffers of four macros stood at the north end of a wire from the root buffer at the south
edge, 116 um long. In release 1.4 a macro's feed is at least two buffers below the clock port, and a far leaf gets a
chain of first buffers at most 30 um apart (run 17.5: bank 2's low macro through three buffers about 21 um apart).

Run 17.5 held every gate to ICGx1 to ICGx3, and an engine's RTL gate, whose subtree of 639 flip-flops starts with two
levels of buffers, left 65 ps at its first buffers. ICGx4 and ICGx5 have the same 2.13 fF clock pin as ICGx1, so run 17.6
bars only the DC gates (5.75 fF): the tree took 94 ICGx4 and 8 ICGx5 and no pin is over 60 ps.

Scan order, tree-stage tries on run 17.2's placement: chain order 924 scan hold buffers, runs by arrival within six
runs 798 (867 of 2,656 leaf crossings still capture later than they launch), runs by the shared part of the tree 351.
The nominal arrival matters less than the derate on the part of the tree that a link's two ends do not share.

Spare flip-flops: as sinks of the tree they cost 421 clock buffers and a different tree; on the nearest free-running
leaf, two spares to a net, release 1.3's tree had 228 such leaves, 35 of them in the middle band for 76 spares, and
the nearest-first match left spares 108.6 um from their net. Release 1.4 hangs each group's pair on a BUFx2 beside
the nearest load of a free-running net at least three buffers below the port: 97 buffers, groups at most 27.2 um away
in run 17.6,
``make r14-spare-clocks``: all 194 spare flip-flops on free-running leaves (release 1.3: 182 behind gates, which
``make r14-spare-clocks-free-bad`` names).

Run 17.7: the record
--------------------

``signoff run signoff/nardoo_mcb_1g5.toml -j 6 --record`` on run 17.6's layout (DEF sha256 ``4c81770c...``), 50
minutes::

    PASS  slack        42 of 42 items passed, 888 s
    PASS  power        4 of 4 items passed, 947 s
    PASS  clocks       16 of 16 items passed, 2953 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nardoo_mcb_1g5: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first record run stopped at power and IR drop: the bench ran ``clk`` at the design file's 0.712 ns, and the
command judges the workload at the mode's period ("the workload test=workload runs clk at 0.712 ns, and the mode func
signs it off at 0.66667 ns"). The configuration now names the workload run with ``+period_ns=0.666666``, which the
bench reads ahead of the design file's period, and the locked bench and design file are unchanged.

The worst setup path of release 1.4 at SS is an input port, ``car1_req`` into the scheduler's request register through
one delay cell, at +16.8 ps in our timing with the command's extraction; 14 of the worst 20 paths are input ports with
one to four hold cells, then the allocator's grant (+22.3 ps), the beat assembly (+22.7 ps), the fill-count loop
(+23.8 ps) and the register block (+24.0 ps) (``make grade-paths`` on run 17.6 with the record's SS extraction). No
endpoint fails, where release 1.3's layout had 1,445 at this period.

Release 1.4 against release 1.3
-------------------------------

Release 1.3's figures are those of run 15 at 1.40625 GHz (and its layout's hold buffers counted again in run 17.1);
release 1.4's are those of run 17.7 at 1.5 GHz, with our own power breakdown of run 17.6 (``make r14-power``, the
workload and idle_fill runs at 0.666666 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 15, 711.1 ps)
     - Release 1.4 (run 17.7, 666.7 ps)
   * - Setup WNS func SS / TT / FF (ps)
     - +18.8 / +106.2 / +152.8
     - +17.0 / +87.2 / +125.7
   * - Setup TNS (ps)
     - 0
     - 0
   * - Hold SS / TT / FF (ps)
     - +27.1 / +15.8 / +10.4
     - +24.0 / +15.4 / +9.7
   * - Setup shift SS (ps)
     - +5,768
     - +5,790
   * - Workload power at TT, sign-off (mW)
     - 75.41
     - 73.50 (clock 13.01, macros 21.85)
   * - Workload power at TT, own (mW): clock / sequential / combinational / macros
     - 77.08: 17.95 / 20.21 / 18.42 / 20.50
     - 75.28: 13.44 / 21.61 / 18.33 / 21.90
   * - Idle (idle_fill) at TT, own (mW)
     - 34.80
     - 34.51
   * - Leakage of the standard cells at TT / SS (mW)
     - 0.084 / 0.766
     - 0.108 / 0.879
   * - IR drop VDD / VSS
     - 1.44% / 2.01%
     - 1.49% / 1.90%
   * - Port registers from the mean (ps, limit)
     - 15.0 (35.6)
     - 19.1 (33.3)
   * - Clock-pin slew at TT (sign-off) / worst tree pin at SS (own)
     - 38.9 / 59.1 ps
     - 38.7 / under 60 ps
   * - DRC / LVS
     - 0 (75 of 374 windows) / clean
     - 0 (75 of 374 windows) / clean
   * - Cells placed (spares included, no fill or tap)
     - 99,840
     - 96,409
   * - Cells by Vt: LVT / SLVT / RVT
     - 26,829 / 1,382 / 71,629
     - 29,879 / 3,556 / 62,974
   * - Flip-flops / logic / ties / spare cells
     - 19,883 / 66,518 / 1,058 / 1,802
     - 19,883 / 67,772 / 1,058 / 1,649
   * - Clock buffers / clock gates (counted alike on the final DEF)
     - 1,489 / 1,330
     - 1,347 (97 of them for spare pairs, 12 port delays) / 1,330
   * - Hold buffers (um2)
     - 7,760 (623.6)
     - 3,370 (246.3)
   * - Cell area (um2) / utilization
     - 16,530 / 62.5%
     - 15,729 / 60.2%
   * - Synthesized cells
     - 79,701
     - 80,818

Power at 1.5 GHz is lower than release 1.3's at 1.40625 GHz, by the clock network above all: the gates stay at ICGx1 to
ICGx5 (1,188 of the 1,330 x1 or x2 after the tree stage), and the tree above the gates draws 3.04 mW where release 1.3's drew 4.60 mW at the
slower clock. Leakage rose by 0.11 mW at SS with more LVT and SLVT on the late paths, still 56.1% of release 1.2's.

Not checked or left open: the hold of the macros' read data into their registers rose (142 to 405 buffers), and no
measure was aimed at it (traced in run 17.11). The fast corner's setup may fall in the Vt recovery, whose end rule reads both corners
together. The release run from a fresh clone follows below.

Run 17.9: release 1.4 at the base clock
---------------------------------------

``make r14-base-clock`` (``signoff run signoff/nardoo_mcb_1g5_base_clock.toml --only slack,power -j 4``), run 17.6's
layout with the base limits and the base functional constraints, ran beside the release run::

    figures: power_mw=69.308 period_ns=0.71111 setup_slack_ns=0.06141 hold_slack_ns=0.009712
    SIGNOFF PARTIAL nardoo_mcb_1g5_base_clock (not signed off): 2 passed; ...

Setup at SS / TT / FF is +61.4 / +131.6 / +170.2 ps and hold +24.0 / +15.4 / +9.7 ps at 1.40625 GHz, and the workload
draws 69.31 mW (clock network 12.26, macros 20.49 mW at the base figures). The part serves both clocks.

Run 17.8: the release run from a fresh clone
--------------------------------------------

A fresh clone of 8cb5643 beside the locked limits, with an empty ``build/``, ran ``make signoff SIGNOFF_ARGS='-j 6
--release' THREADS=8 LAYOUT_THREADS=8`` with two sign-off runs side by side. Releases 1.1 (then release 1.2's change
on it), 1.3 and 1.4 were built side by side in 15 minutes (``times.tsv``: build 236 s, release 1.2's change 133 s,
release 1.3 888 s, release 1.4 871 s), and the four final DEFs equal the working layouts':

::

    14aa1d56d8137be2  build/nardoo_mcb/layout/6_final.def   (release 1.1, as runs 09 to 16)
    3bfdbeedb6819e04  build/eco1/layout/6_final.def         (release 1.2)
    26a827c6f0642bd4  build/r13/layout/6_final.def          (release 1.3, as runs 15 and 16)
    4c81770ce59c6593  build/r14/layout/6_final.def          (release 1.4, as runs 17.6 and 17.7)

::

    sign-off command, nardoo_mcb: SIGNOFF PASS
    sign-off command, nardoo_mcb_eco1: SIGNOFF (no verdict line)
    sign-off command, nardoo_mcb_r13: SIGNOFF PASS
    sign-off command, nardoo_mcb_1g5: SIGNOFF PASS
    own checks: 67 passed, 0 failed
    wall time: 90 min for the whole run; every part in build/signoff/times.tsv
    NOT SIGNED OFF: only SIGNOFF PASS on all four configurations with every own check passing is signed off

Releases 1.1, 1.3 and 1.4 passed under ``--release`` with 29 checks each, the lock and the record (27 of 27 figures)
among them. Release 1.2's run was ended 282 s in by the kernel for memory ("Out of memory: Killed process ... python3
... anon-rss:10623024kB"), while release 1.3's run, 1,592 s into its own, ran beside it. No own check ran then (the
last ended 3,226 s into the run, release 1.2's sign-off started at 3,981 s), so two sign-off runs together took the
machine's 48 GB. ``make signoff`` now takes one sign-off run at a time by default (``SIGNOFF_SLOTS=2`` keeps two),
which run 17.10 ran in full.

Release 1.2's sign-off run was then repeated alone in the same clone, on the layout that the run had built::

    signoff run signoff/nardoo_mcb_eco1.toml -j 6 --release

    PASS  frozen       8 of 8 items passed, 345 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS nardoo_mcb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

So all four configurations gave SIGNOFF PASS under ``--release`` on layouts built from one fresh clone, and every
own check passed. The script itself printed NOT SIGNED OFF, because release 1.2's verdict came from the repeated run.
Run 17.10 is the whole run again, one sign-off run at a time.

Run 17.10: the release run, one sign-off run at a time
------------------------------------------------------

A fresh clone of b1d5bab beside the locked limits, with an empty ``build/``, ran ``make signoff SIGNOFF_ARGS='-j 6
--release' THREADS=8 LAYOUT_THREADS=8`` with the script's default of one sign-off run at a time. b1d5bab differs from
8cb5643 (run 17.8) only in run records, documents, release 1.4 at the base clock (run 17.9) and the sign-off script's
one-at-a-time default. The script's end::

    sign-off command, nardoo_mcb: SIGNOFF PASS
    sign-off command, nardoo_mcb_eco1: SIGNOFF PASS
    sign-off command, nardoo_mcb_r13: SIGNOFF PASS
    sign-off command, nardoo_mcb_1g5: SIGNOFF PASS
    own checks: 67 passed, 0 failed
    wall time: 163 min for the whole run; every part in build/signoff/times.tsv
    SIGNED OFF: all four configurations give SIGNOFF PASS and every own check passes

The 67 passed steps count the shared inputs and the four builds among them, as in run 17.8. Each configuration passed
under ``--release`` with the lock and the record (27 of 27 figures) among its checks:
nardoo_mcb 29 passed (goals 4/4), nardoo_mcb_eco1 30 (frozen 8/8, goals 8/8), nardoo_mcb_r13 29 (goals 7/7) and
nardoo_mcb_1g5 29 (goals 6/6; setup +17.0 ps at SS, hold +9.7 ps, 73.501 mW, 15,729 um2, as run 17.7).
``signoff/pending`` has no row (the file is absent), and ``signoff lock`` passes in the clone. The four final DEFs are those of run 17.8::

    14aa1d56d8137be2  build/nardoo_mcb/layout/6_final.def   (release 1.1)
    3bfdbeedb6819e04  build/eco1/layout/6_final.def         (release 1.2)
    26a827c6f0642bd4  build/r13/layout/6_final.def          (release 1.3)
    4c81770ce59c6593  build/r14/layout/6_final.def          (release 1.4)

Wall times from ``build/signoff/times.tsv`` (s from the start, and length):

.. list-table::
   :header-rows: 1

   * - Part
     - Start
     - Length
   * - release 1.1 build / release 1.2's change
     - 10 / 252
     - 242 / 118
   * - release 1.3 build / release 1.4 build
     - 10 / 10
     - 808 / 723
   * - sign-off nardoo_mcb
     - 252
     - 2,103
   * - sign-off nardoo_mcb_1g5
     - 2,355
     - 2,676
   * - sign-off nardoo_mcb_r13
     - 5,031
     - 2,605
   * - sign-off nardoo_mcb_eco1
     - 7,636
     - 2,174
   * - own checks, from the shared inputs to release 1.4's leakage bad case
     - 0
     - 2,926
   * - whole run
     - 0
     - 9,810 (163.5 min)

The sign-off runs follow each other with no gap, so the whole run is the first build (4 minutes) and the four
sign-off runs (2 h 39 min); every own check ends inside the second sign-off run. That meets the three-hour aim by
about 16 minutes. Used memory, sampled every 20 s with ``free``, peaked at 27.2 GB of the 48 GB during release 1.2's
sign-off run, whose largest process held 11.8 GB: two runs side by side, as in run 17.8, would have needed about twice
that.

Run 17.11: the macros' read-data hold, traced
---------------------------------------------

``make r14-macro-read-clocks`` and ``make r13-macro-read-clocks`` (``flow/macro_read_clocks.tcl``) time the final
layouts of releases 1.4 (run 17.6's, DEF ``4c81770c``) and 1.3 (run 15's, ``26a827c6``), one corner a session: at FF,
the clock arrival at each macro's read clock pin against the mean arrival at the 64 registers that its read data
reaches (16 for the ACM table), and the hold cells on those paths; at SS, the worst setup slack of the paths that
start at the macro. Times in ps; "early" is the registers' mean arrival less the macro's.

.. list-table::
   :header-rows: 1

   * - Macro
     - Release 1.3: read clock / early / hold cells / setup slack
     - Release 1.4: read clock / early / hold cells / setup slack
   * - bank 4 high
     - 190.2 / -0.4 / 0 / 407.5
     - 107.4 / 64.4 / 0 / 458.9
   * - bank 5 high
     - 105.1 / 78.8 / 142 / 407.9
     - 171.3 / 7.4 / 0 / 347.4
   * - bank 5 low
     - 193.7 / -10.4 / 0 / 364.5
     - 104.4 / 73.8 / 102 / 365.7
   * - bank 6 high
     - 135.9 / 53.2 / 0 / 491.9
     - 105.2 / 66.9 / 175 / 376.4
   * - bank 6 low
     - 136.4 / 52.3 / 0 / 482.6
     - 105.5 / 67.5 / 128 / 372.8
   * - the other twelve
     - -0.8 to 52.8 early, 0 hold cells, 369.7 to 482.7
     - -4.2 to 44.7 early, 0 hold cells, 346.0 to 441.7

Every read-data hold cell of both layouts sits behind the macros whose read clock arrives more than 64.4 ps before
their registers: release 1.3's 142 behind one macro (78.8 ps early), release 1.4's 405 behind three (66.9 to 73.8 ps;
102 + 175 + 128 = 405, the hold report's "macro output to register" class). Bank 4 high, 64.4 ps early, needs none, so
the need starts between 64.4 and 66.9 ps at FF. The report's last columns give each clock pin's buffers up to the
port: the four macros over 64 ps early in release 1.4 have five (the port's buffer, ``clkbuf_0_clk``,
``clkbuf_1_0__f_clk`` and the macro's own pair), as release 1.3's bank 5 high has, where the macros 34 to 53 ps early
have seven or eight and the others nine to eleven. Their nearest leaves, ``clkbuf_leaf_3_clk`` and ``clkbuf_leaf_4_clk``,
hang right below ``clknet_1_0__f_clk`` (``4_cts.log``: "write clock ... from clknet_1_0__f_clk, 0 levels above its
read clock's feed"), and the macro feed, which starts one level above the nearest leaf's driver, takes the leaf's own
input net where the net above is shallower than the feed depth of two. The feed is chosen by distance alone, not by
the arrival at the macro's registers. The early clock buys nothing on the read side: the paths from these macros keep
365 to 459 ps of setup slack at SS.

On the input side the same table counts the hold cells directly ahead of each macro's input pins (424 in release 1.4,
of the 456 of the report's "macro input" class; 281 of 921 in release 1.3, where the chains branch through other
cells before reaching the pins, so the column does not reach the class total there). They lie ahead of the macros
clocked within 13 ps of their registers (104 and 79 cells at bank 7, 75 at bank 1 high, 76 at bank 2 low), and at most
two ahead of a macro 34 to 79 ps early.

A measure for a later layout, not tried here: choose each macro's feed by the clock arrival that it gives, within
about 20 to 60 ps before the mean of its read registers at FF, rather than by distance; the macros 34 to 53 ps
early have no read hold cells and at most two input hold cells each. Release 1.4's layout is signed off as it is, and the count of 3,370
already meets its target; the measure would change the tree and needs a new layout and sign-off.

CI
--

``.ci/run`` on a clean clone with an empty HOME: every step one after another took 37.2 minutes on 0405f8f (55 passed)
while a sign-off run held six cores. With the eleven function steps in the background beside the layout steps it took
17.6 minutes on 38b6434, 17.8 minutes on faa3a54 and 17.1 minutes on 0b25555 (after run 17.10), 55 passed and 0
failed each time, with release 1.4's flow in the
background on cores 7 to 14 and done before it was waited for. Release 1.3's flow has left CI and stays in ``make
signoff``.
