.. ============================================================================
.. r13_record_run.rst  whole sign-off with the record flag
.. ============================================================================

==================================
r13: Closing run with the record
==================================

A clean checkout of commit ``1312549`` ran ``make signoff
SIGNOFF_FLAGS=--record``. Its build folder held the flow of commit
``31669f0``, built there from an empty folder by ``make gds views`` (7 min
40 s); the two commits differ in documents and run records only, and the
checkout reran no stage, since every stage now reruns on its inputs'
content. The final DEF has md5 ``838dd6fd``, the same layout as runs r09 to
r12.

The run printed ``SIGNOFF PASS`` with 28 checks passed and none open, the
project's checks passed 6 of 6, and the sign-off command wrote the 17
figures of ``runs/signoff.csv``, which later runs compare with. The whole
``make signoff`` took 62 min 03 s with the flow already built; the timing
audits took 37 minutes of it.

Sign-off report
===============

The command printed the following lines (notes shortened).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 104 s
   PASS  crossings    4 of 4 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  coverage     3 of 3 items passed, 272 s
   PASS  mutants      2 of 2 items passed, 608 s
   PASS  gatesim      24 of 24 items passed, 654 s
   PASS  lvs          7 of 7 items passed, 719 s
   PASS  slack        36 of 36 items passed, 969 s
   PASS  drc          3 of 3 items passed, 1114 s
           note: the deck ran on 71 of the die's 352 windows; --seed draws others
           note: 51863 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  power        5 of 5 items passed, 1150 s
   PASS  ir           2 of 2 items passed, 1372 s
   PASS  routing      5 of 5 items passed, 1389 s
   PASS  exceptions   3 of 3 items passed, 3631 s
   PASS  constrained  19 of 19 items passed, 3632 s
   PASS  clocks       13 of 13 items passed, 3632 s
   PASS  sdc          22 of 22 items passed, 3633 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS secchiara_dmc: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record

The other checks (size, structure, design, placement, grid, macros, rtl,
electrical, parasitics, corners) passed as well. The goals check held the
die to the frozen outline: ``die_area_um2 34723 (at most 34724)``.

Figures
=======

==========================================  ==============================
Figure                                      r13
==========================================  ==============================
Setup slack, functional, SS                 +50.6 ps
Hold slack, functional, FF                  +4.1 ps
Setup slack, shift, SS                      +4,855 ps
Cells after synthesis, after routing        72,033 and 88,810
Standard-cell area                          13,761 um2
Wire length, vias                           996,029 um, 1,105,480
Router markers, opens, shorts               0, 0, 0
Power at TT (estimate)                      156.0 mW, of which macros 129.5
Static drop, VDD and VSS (estimate)         1.18% and 1.19%
Mutants caught, control set                 28 of 30, 20 of 20
Line and branch coverage                    100% and 99.7%
==========================================  ==============================

Project's checks
================

.. code-block:: text

   PASS  pin-order              1438 pins on the edge, layer and centre of pin_order.tsv
   PASS  insertion slow             median 278.4 ps, latest 317.6 ps, limit 350 ps
   PASS  skew slow                  22.8 ps (268.5 to 291.3), limit 80 ps
   PASS  macro-pins slow            20 pins at -2.0 to +11.7 ps from the register median, limit 80 ps
   PASS  insertion fast             median 176.7 ps, latest 203.9 ps, limit 350 ps
   PASS  skew fast                  24.8 ps (165.0 to 189.8), limit 80 ps
   PASS  macro-pins fast            20 pins at +1.4 to +13.1 ps from the register median, limit 80 ps
   PASS  slvt-share                 1.7 % (1485 of 88810 cells), limit 28 %
   PASS  hold-share                 3.35 % of 13761 um2 (macro inputs 0.16 %, scan shift 2.87 %, ports 0.26 %, other 0.06 %), limit 10 %
   PASS  setup_core_clk_to_csr_clk  +671.0 ps at SS
   PASS  hold_core_clk_to_csr_clk   +14.7 ps at FF
   PASS  setup_csr_clk_to_core_clk  +43.0 ps at SS
   PASS  hold_csr_clk_to_core_clk   +22.3 ps at FF
   PASS  tolerance_csr_clk_late     34.7 ps, at least 20 ps
   PASS  tolerance_csr_clk_early    42.3 ps, at least 20 ps
   SCAN PASS 16 chains, 3792 cycles of 10 ns, longest chain 1264
   XPROP PASS 420 samples known in 20 cycles
   random_start: PASS (14 runs)
   6 passed, 0 failed

The floorplan check passed 10 of 10, the clock report 11 of 11 and the
crossing report 7 of 7.

Not run
=======

The DRC deck judged 71 of the die's 352 windows; run r10 records the runs
with other seeds. The power and drop figures rest on the register file's
typical-only views and are estimates.
