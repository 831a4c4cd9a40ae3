.. ============================================================================
.. r14_release.rst  release run of 1.0
.. ============================================================================

================================
r14: Release run of release 1.0
================================

A clean checkout of commit ``472ced5``, the release commit of 1.0, with an
empty build folder ran ``make signoff SIGNOFF_FLAGS=--release``, which
applies the sign-off command's release bars and compares the run's figures
with ``runs/signoff.csv`` of run r13. The flow rebuilt the layout from the
RTL, and the final DEF came out the same as in r09 to r13 (md5
``838dd6fd``).

The run printed ``SIGNOFF PASS`` with 29 checks passed and none open, with
the release bars applied (``"release": true`` in its report, no item left
out), and the project's checks passed 6 of 6. The record check found the 19
compared figures within their bounds; each equals r13's.

Run time
========

==================================  ============
Part                                Time
==================================  ============
Synthesis to GDS and views          10 min
Sign-off command                    50 min
Project's checks                    2 min
Whole ``make signoff``              61 min 41 s
==================================  ============

Other runs were on the machine at the same time (DRC runs of r10 with
other seeds), so the times are those of a loaded machine.

Sign-off report
===============

The command printed the following lines (notes shortened).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  bench        17 of 17 items passed, 289 s
   PASS  coverage     3 of 3 items passed, 319 s
   PASS  lvs          7 of 7 items passed, 633 s
   PASS  gatesim      24 of 24 items passed, 649 s
   PASS  slack        36 of 36 items passed, 877 s
   PASS  drc          3 of 3 items passed, 900 s
           note: the deck ran on 71 of the die's 352 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 908 s
           note: survivor 8 (all): rtl/dmc_read_lookup.sv:158
           note: survivor 11 (all): rtl/dmc_class_arbiter.sv:63
   PASS  power        5 of 5 items passed, 976 s
   PASS  ir           2 of 2 items passed, 1125 s
   PASS  routing      5 of 5 items passed, 1156 s
   PASS  exceptions   3 of 3 items passed, 3011 s
   PASS  constrained  19 of 19 items passed, 3013 s
   PASS  clocks       13 of 13 items passed, 3013 s
   PASS  sdc          22 of 22 items passed, 3014 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... die_area_um2=34723 ... cell_area_um2=13761 ... power_mw=155.97
            period_ns=1.25 setup_slack_ns=0.050637 hold_slack_ns=0.004067 ...
   SIGNOFF PASS secchiara_dmc: 29 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults

The other checks (size, structure, placement, crossings, equiv, grid,
macros, rtl, parasitics, electrical, corners) passed as well. The N/A items
are those of r13: the configuration freezes nothing, the kit has no antenna
rules, no rebuilt view, hardened macro or fault is listed.

Project's checks
================

The floorplan check passed 10 of 10 (pin order included), the clock report
11 of 11, the crossing report 7 of 7, and the scan shift, four-state reset
and random-start simulations passed, with the same lines as in r13:

.. code-block:: text

   PASS  insertion slow             median 278.4 ps, latest 317.6 ps, limit 350 ps
   PASS  skew slow                  22.8 ps (268.5 to 291.3), limit 80 ps
   PASS  macro-pins slow            20 pins at -2.0 to +11.7 ps from the register median, limit 80 ps
   PASS  insertion fast             median 176.7 ps, latest 203.9 ps, limit 350 ps
   PASS  skew fast                  24.8 ps (165.0 to 189.8), limit 80 ps
   PASS  macro-pins fast            20 pins at +1.4 to +13.1 ps from the register median, limit 80 ps
   PASS  slvt-share                 1.7 % (1485 of 88810 cells), limit 28 %
   PASS  hold-share                 3.35 % of 13761 um2 (macro inputs 0.16 %, scan shift 2.87 %, ports 0.26 %, other 0.06 %), limit 10 %
   PASS  tolerance_csr_clk_late     34.7 ps, at least 20 ps
   PASS  tolerance_csr_clk_early    42.3 ps, at least 20 ps
   SCAN PASS 16 chains, 3792 cycles of 10 ns, longest chain 1264
   6 passed, 0 failed

The skew schedule of the hand-off holds no offset, and its measured figures
are the clock report's above.

Not signed off
==============

The release bars left no item open. What the sign-off command does not
judge is listed in the release note: the estimates that rest on the macro's
typical-only views, the DRC windows outside each run's draw (run r10), the
two mutant survivors, and the checks that run outside ``make signoff``.
