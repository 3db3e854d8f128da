Run 01: first synthesis and the number of engines
=================================================

The whole RTL was synthesized at the slow corner for two to five engines (``make counts``, four threads), to apply the
sizing rule of the specification: ENGINES is the value whose count comes nearest the planned 85,000 cells.

.. list-table:: Standard cells by unit (macros: 17 in every case)
   :header-rows: 1

   * - Unit
     - 2 engines
     - 3 engines
     - 4 engines
     - 5 engines
   * - each engine
     - 9,585 to 9,830
     - 10,519 to 10,665
     - 9,895
     - 9,914
   * - ``u_desc_queue``
     - 6,761
     - 6,683
     - 6,815
     - 6,311
   * - ``u_read_xbar``
     - 2,631
     - 3,952
     - 5,263
     - 6,587
   * - ``u_out_xbar``
     - 3,263
     - 3,761
     - 4,387
     - 4,387
   * - ``u_regs``
     - 4,760
     - 4,608
     - 4,813
     - 4,553
   * - ``u_buffer``
     - 2,467
     - 2,648
     - 2,843
     - 3,027
   * - ``u_ingress``
     - 2,980
     - 3,028
     - 2,996
     - 2,982
   * - ``u_frag_alloc``
     - 1,837
     - 2,119
     - 1,985
     - 2,144
   * - ``u_acm_table``, ``u_scheduler``, ``u_apb``, resets
     - 2,115
     - 2,120
     - 2,127
     - 2,102
   * - top-level glue
     - 1,735
     - 1,972
     - 3,111
     - 3,597
   * - **total**
     - **47,964**
     - **62,668**
     - **73,920**
     - **85,260**
   * - SLVT share
     - 2.8%
     - 4.4%
     - 6.0%
     - 6.2%

Five engines come nearest 85,000, so the top's ``ENGINES`` is 5. Against the plan's estimate, an engine is smaller
(9,900 against 12,000), the descriptor queue larger (6,300 against 2,500, 64 descriptors of 26 bits with two read
multiplexers) and the read crossbar about 1,300 cells a port pair. The fifth engine is not needed for the ingress rate
(four carry it); it gives headroom on long frames, and the allocator, which cuts one fragment a cycle, limits five
engines only with 64-byte packets in 64-beat frames (1.25 fragments a cycle asked for).
