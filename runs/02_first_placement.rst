Run 02: first placement
=======================

The first full placement (four engines, 75,826 cells, ``make place``) ran before the sizing rule was applied. The
floorplan, grid, scan swap and stitching worked as planned, and the floorplan check passed 22 items.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core, die
     - 201.69 x 151.74 um, 206.01 x 156.06 um
   * - Utilization by region
     - west ingress 53.3%, middle band 58.0%, east engines 53.8%, bank rows 7.3%
   * - Trial global route
     - no overflow; the busiest spot (121% of raw tracks on M3) at the mouth of bank 4's channel
   * - Scan
     - 17,383 flip-flops swapped, 16 chains (15 of 1,153, one of 88)
   * - WNS, TNS at SS
     - -103.5 ps, -4,011 ps, before timing repair

The worst paths were logic depth, not wire:

.. code-block:: text

   u_regs packets/fragments/invalid/dropped   32-bit counter carry, 18 gates       -103.5 ps
   u_frag_alloc.frag -> g_engine[*].fetch_beat  14 gates                             -100.1 ps
   u_apb.cfg_addr -> u_regs.cfg_rdata          read-back decode on the crossing bound -62.4 ps

The counters now count their upper half on a registered carry flag, and the register unit copies the held APB
request at the synchronized edge and decodes the copy a cycle later, so only the copy registers lie on the crossing.
The fragment broadcast was left to the placement repair and the routed run (run 03).
