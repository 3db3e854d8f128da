Run 08: release 1.0
===================

Release 1.0 was built from a fresh clone of commit a6b73bb, with ``build/`` a new empty link. The sign-off command
took the release bars, under which nothing may be open:

.. code-block:: text

   make signoff SIGNOFF_ARGS='-j 6 --release' THREADS=8 LAYOUT_THREADS=8
   make views

``make signoff`` rebuilt the design from the RTL to GDS and the hand-off views, ran
``signoff run signoff/nardoo_mcb.toml -j 6 --release`` and then the project's own checks; ``make views`` afterwards
found every view up to date. The whole run took 45 minutes. The layout is the one of run 07: its DEF has the same
sha256 (``9bb97a04...``), as the flow repeats exactly at a fixed thread count.

.. code-block:: text

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS nardoo_mcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS floorplan
   PASS scan-shift
   PASS four-state
   PASS equivalence
   PASS stack
   PASS vt-mix
   PASS route-gate
   PASS handoff-constraints
   PASS timing-model

   sign-off command: SIGNOFF PASS
   own checks: 10 passed, 0 failed
   SIGNED OFF: the sign-off command passes and every own check passes

The report marks the run as a release. It is the first run to judge the record: all 27 of its main figures lie within
2% of ``runs/signoff.csv``, which run 07 wrote. Frozen, rebuilt, levels and faults have
nothing to judge in a one-level block without an ECO, and the kit has no antenna rules. ``signoff/pending`` holds no
row.

.. list-table:: Figures of the release
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +32.9 / +137.0 / +176.5 ps
   * - Hold slack, both modes, SS / TT / FF
     - +25.9 / +15.5 / +9.3 ps
   * - Setup slack, shift, SS
     - +5,817.4 ps
   * - Static IR drop, VDD / VSS
     - 1.42% (9.9 mV) / 2.06% (14.5 mV), at 84.2 mW
   * - DRC, LVS, router markers
     - 0 (75 of 374 windows sampled), clean, 0
   * - Clock-pin slew at TT, port registers' spread
     - 39.1 ps, 8.8 ps
   * - Cells, area
     - 85,843 synthesized, 99,255 placed, 15,770 um2 of cells, die 36,102 um2
   * - Hold buffers
     - 4,331 (379.9 um2)
   * - Bench
     - 15.915 B/cycle per engine, first byte after 11 cycles
   * - Coverage, mutants
     - 99.8% of lines, 99.4% of branches; 27 of 30 and 19 of 20 caught

Views
-----

``make views`` wrote these to ``build/views/`` (sizes in bytes). *Nardoo-MCB integration notes* says what each is for.

.. code-block:: text

   194791906 nardoo_mcb.gds
      290068 nardoo_mcb.lef
     5081907 nardoo_mcb_slow.lib
     5245359 nardoo_mcb_typical.lib
     5024281 nardoo_mcb_fast.lib
    40140820 nardoo_mcb.v
   169494939 nardoo_mcb.spef
        7186 nardoo_mcb_func.sdc
        7263 nardoo_mcb_shift.sdc

The hand-off constraints agree with the project's within 0.91 ps of worst slack and 1.28 ps at any port, the offset of
their one reference register (``make check-handoff-sdc``). The timing models differ from the block by up to 4.8 ps at
a port group once the block's clock reconvergence credit is set aside (``make model-compare``).

Not run or left open
--------------------

- DRC ran on the command's sample of 75 of 374 windows; the 55,233 markers in the 12 rule classes that stock blocks
  also break are not judged.
- Paths through the SRAM macros, the macros' power and so the IR drop are estimates (typical-only views; power as the
  specification states it).
- The caveats of the README stand for the release.
