.. ============================================================================
.. r19_release.rst  release run of 1.1
.. ============================================================================

===================================
r19: Release run of release 1.1
===================================

A clean checkout of commit ``784c25d``, the release commit of 1.1 (tag
``v1.1``), with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release THREADS=4`` from 22:10 to 01:37, 3 h 27 min in all.
The target judges release 1.0 first and then the 1.1 ECO, each with the
sign-off command's release bars and a comparison of its figures with those
that the record run r16 wrote to ``runs/signoff.csv``. It repeats the
release run r17, which the session's time limit cut off in the 1.1 timing
audits. Bench and proof work on later commits ran beside it on the same
machine (runs v07 to v10), as did a CI run with its synthesis and
placement, in build folders of their own.

The flow rebuilt the 1.0 layout of r13 to r17 (final DEF md5 ``838dd6fd``),
and the ECO script of the release commit rebuilt the 1.1 layout of r15 to
r17 from it (final DEF md5 ``3c7e429e``) with no repair round:

.. code-block:: text

   eco: round    setup slow     TNS slow    hold func   hold shift     nets
   eco: 0           34.0 ps       0.0 ps       4.0 ps       4.0 ps       78
   eco: cells added 30, removed 3, start cells moved 0

Both configurations printed ``SIGNOFF PASS`` under the release bars
(``"release": true`` in each report): release 1.0 with 29 checks passed and
release 1.1 with 30, the record comparison among them, 19 of 19 figures
within their bounds and each equal to r16's. The project's checks passed
6 of 6 on 1.0 and 8 of 8 on 1.1. This is the release run of 1.1 that r17
did not finish. The sign-off command's timing audits took 61 minutes for
1.0 and 57 for 1.1, on one thread each.

Sign-off report of release 1.0
==============================

The command printed the following lines (notes shortened). Size, structure,
placement, grid, crossings, macros, gatesim, lvs, rtl, electrical,
parasitics, corners, power, ir, constrained and clocks passed as well.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 309 s
   PASS  coverage     3 of 3 items passed, 318 s
   PASS  mutants      2 of 2 items passed, 513 s
   PASS  slack        36 of 36 items passed, 1095 s
   PASS  drc          3 of 3 items passed, 1412 s
           note: the deck ran on 71 of the die's 352 windows; --seed draws others
   PASS  routing      5 of 5 items passed, 1822 s
   PASS  exceptions   3 of 3 items passed, 5502 s
   PASS  sdc          22 of 22 items passed, 5506 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=72033 die_area_um2=34723 cell_area_um2=13761 power_mw=155.97
            setup_slack_ns=0.050637 hold_slack_ns=0.004067 ...
   SIGNOFF PASS secchiara_dmc: 29 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults

Sign-off report of release 1.1
==============================

The command printed the following lines (notes shortened). Size,
structure, placement, grid, design, crossings, macros, gatesim, lvs,
electrical, parasitics, corners, power, ir, constrained and clocks passed as
well.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 463 s
   PASS  mutants      2 of 2 items passed, 709 s
           note: survivor 8 (all): .../eco/src/rtl/dmc_read_lookup.sv:158
           note: survivor 11 (all): .../eco/src/rtl/dmc_class_arbiter.sv:65
   PASS  coverage     3 of 3 items passed, 722 s
   PASS  frozen       7 of 7 items passed, 729 s
           note: placement: frozen.except allows 3 changes
           note: clock_tree: frozen.except allows 3 changes
   PASS  slack        36 of 36 items passed, 1134 s
   PASS  rtl          6 of 6 items passed, 1386 s
   PASS  drc          3 of 3 items passed, 1598 s
           note: the deck ran on 71 of the die's 352 windows; --seed draws others
   PASS  routing      5 of 5 items passed, 1896 s
   PASS  exceptions   3 of 3 items passed, 5335 s
   PASS  sdc          22 of 22 items passed, 5338 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=72550 die_area_um2=34723 cell_area_um2=13764 power_mw=155.98
            setup_slack_ns=0.041693 hold_slack_ns=0.004067 ...
   SIGNOFF PASS secchiara_dmc-eco: 30 passed; not applicable: antenna, rebuilt,
                levels, faults

The frozen check found 0 changes of ports, pins, pin order, outline,
placement and clock tree beyond the listed cells, with 30 cells added, 3
removed, 0 resized, 0 moved and 90 nets rerouted. The goals read
``cells_added 30 (at most 54)``, ``cells_removed 3 (at most 3)`` and
``cells_moved 0 (at most 0)``. The 30th check beside r16's 29 is the record
comparison, which a record run writes instead of judging.

Project's checks
================

On 1.0 the checks gave the lines of r13 and r17:

.. code-block:: text

   floorplan 10 of 10, clock report 11 of 11, crossing report 7 of 7
   PASS  insertion slow             median 278.4 ps, latest 317.6 ps, limit 350 ps
   PASS  skew slow                  22.8 ps (268.5 to 291.3), limit 80 ps
   PASS  setup_csr_clk_to_core_clk  +43.0 ps at SS
   SCAN PASS 16 chains, 3792 cycles of 10 ns, longest chain 1264
   XPROP PASS 420 samples known in 20 cycles
   random_start: PASS (14 runs)
   6 passed, 0 failed

On 1.1 the checks printed:

.. code-block:: text

   floorplan 10 of 10, clock report 11 of 11, crossing report 7 of 7
   PASS  insertion slow             median 278.4 ps, latest 317.6 ps, limit 350 ps
   PASS  skew slow                  22.7 ps (268.6 to 291.3), limit 80 ps
   PASS  hold-share                 3.35 % of 13764 um2 (... scan shift 2.86 % ...), limit 10 %
   PASS  setup_csr_clk_to_core_clk  +34.0 ps at SS
   PASS  tolerance_csr_clk_late     34.7 ps, at least 20 ps
   SCAN PASS 16 chains, 3792 cycles of 10 ns, longest chain 1264
   XPROP PASS 420 samples known in 20 cycles
   random_start: PASS (14 runs)
   PASS: every north input at most 5.00 fF
   8 passed, 0 failed

The inputs' first registers gave the table of r16.

Before and after
================

The figures of both parts of this run against release 1.0's record run r13
are given in the following table. The 1.0 part equals r13 in every row.

==========================================  ====================  ====================
Figure                                      1.0 (r13)             1.1 (r19)
==========================================  ====================  ====================
Setup slack, functional, SS                 +50.6 ps              +41.7 ps
Hold slack, both modes, FF                  +4.1 ps               +4.1 ps
Setup slack, shift, SS                      +4,855 ps             +4,846 ps
Cells after synthesis, after routing        72,033 and 88,810     72,550 and 88,837
Standard-cell area                          13,761 um2            13,764 um2
Power at TT (estimate)                      156.0 mW              156.0 mW
Static drop, VDD and VSS (estimate)         1.18% and 1.19%       1.18% and 1.19%
Hold buffers, share of cell area            3.35%                 3.35%
Clock insertion at SS, median and latest    278.4 and 317.6 ps    278.4 and 317.6 ps
Skew at SS and FF                           22.8 and 24.8 ps      22.7 and 24.8 ps
Crossing csr_clk to core_clk, setup, SS     +43.0 ps              +34.0 ps
==========================================  ====================  ====================

Not run
=======

The DRC deck judged 71 of the die's 352 windows in each configuration, as
in every sign-off run; run r18 records the windows that the ECO changed.
The power and drop figures rest on the register file's typical-only views
and are estimates. The run judged the bench of the release commit, without
the rounds that runs v07 and v10 added later. The placement trial of the
1.1 hand-off is run t04, of r16's layout, which this run rebuilt unchanged.
