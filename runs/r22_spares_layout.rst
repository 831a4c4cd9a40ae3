.. ============================================================================
.. r22_spares_layout.rst  layout of release 1.2 on ungated clock leaves
.. ============================================================================

=========================================================
r22: Layout of release 1.2, spare flops on ungated leaves
=========================================================

The review of run r21 (design review, cases P1 and P8) found most spare
flops behind clock gates and the four fixed clock-mux cells set back to
placed. Commit ``8ea309a`` clocks each spare flop on the nearest register
leaf that no clock gate drives and gives every held cell its own placement
status back. In the build folder of r21, ``make spares-finish THREADS=8``
rebuilt the stage and its finishing from the 1.1 layout (``3c7e429e``) in
11 min 23 s, beside the start of the record run. The final DEF has md5
``11981c66``. The clusters stand where they stood in r21, since the free
sites and the grid did not change.

Stage
=====

.. code-block:: text

   spares: 7046 register clock pins of core_clk on ungated leaves, 11909 behind clock gates
   spares: 159 register clock pins of csr_clk on ungated leaves, 0 behind clock gates
   spares: 900 spare cells and 72 ties in 36 clusters, 1800 inputs tied
   spares: spare_c12_flop_0 clocked by clknet_leaf_4__020569_ (csr_clk) beside u_regfile.cfg_starvation_limit\[0\]$_DFFE_PP_
   spares: 106 nets to route
   spares: round    setup slow     TNS slow hold func FF hold shift FF      hold SS     nets
   spares: 0           33.0 ps       0.0 ps       4.1 ps       4.1 ps      13.1 ps      106
   spares: 1           32.8 ps       0.0 ps       9.9 ps       9.9 ps      17.7 ps     4444
   spares: cells added 3196: 900 spares, 72 ties, 2224 repair buffers; start cells moved 0

The 108 spare flops hang on 34 ungated leaves, 31 of ``core_clk`` and 3 of
``csr_clk``. The hold round added 2,224 HB1xp67 cells, each in front of one
sink: 2,054 scan inputs, 74 D pins, 71 inputs of logic and port buffers and
25 write data pins of the macros, at a median of 0.65 um from the sink and
22.3 um at most. The four clock-mux cells are fixed, as in 1.1, and the
router left no marker.

Checks of the layout
====================

``make spares-project-checks`` passed 9 of 9. The lines that differ from
1.1 were:

.. code-block:: text

   PASS  scan-flops             19108 scan flops, 6 synchronizer stages plain, 108 unused spare flops off the chains
   PASS  insertion slow             median 278.5 ps, latest 319.0 ps, limit 350 ps
   PASS  skew slow                  25.3 ps (268.6 to 293.9), limit 80 ps
   PASS  skew fast                  27.7 ps (165.0 to 192.7), limit 80 ps
   PASS  hold-share                 4.22 % of 14009 um2 (macro inputs 0.17 %, scan shift 3.67 %, ports 0.30 %, other 0.08 %), limit 10 %
   PASS  setup_csr_clk_to_core_clk  +32.8 ps at SS
   PASS  hold_core_clk_to_csr_clk   +26.1 ps at FF
   PASS  tolerance_csr_clk_late     46.1 ps, at least 20 ps
   PASS  tolerance_csr_clk_early    42.3 ps, at least 20 ps
   PASS  reach: worst of 90265 standard cells above the macro row (top edge 30.160 um) 25.96 um from c31, at most 30 um
   PASS  flop clocks: 108 of 108 spare flops on 34 ungated clock leaves

The ungated leaves are longer from the clusters than the gated leaves of
r21, so the skew rose by 2.6 ps at SS and 2.1 ps at FF, within the 80 ps
limit.

Before and after
================

The following table sets the figures of this build against those of the
1.1 layout (r19) and of r21. Slack is on the sign-off extraction, in the
stage's own timing. The sign-off figures are those of the record run.

=======================================  ==================  ==================  ==================
Figure                                   1.1 (r19)           r21                 1.2 (r22)
=======================================  ==================  ==================  ==================
Setup slack at SS, functional            +34.0 ps            +32.8 ps            +32.8 ps
Hold slack at FF, functional and shift   +4.0 and +4.0 ps    +9.5 and +9.5 ps    +9.9 and +9.9 ps
Crossing csr_clk to core_clk, setup SS   +34.0 ps            +32.8 ps            +32.8 ps
Crossing core_clk to csr_clk, hold FF    +14.7 ps            +26.1 ps            +26.1 ps
Tolerance of the csr_clk pin, late       34.7 ps             46.1 ps             46.1 ps
Cells                                    88,837              92,029              92,033
Standard-cell area                       13,764 um2          14,009 um2          14,009 um2
Hold share                               3.35%               4.22%               4.22%
Skew at SS and FF                        22.7 and 24.8 ps    22.7 and 25.6 ps    25.3 and 27.7 ps
Insertion at SS, median and latest       278.4 and 317.6 ps  278.5 and 317.6 ps  278.5 and 319.0 ps
Spare flops on ungated leaves            \-                  43 of 108           108 of 108
=======================================  ==================  ==================  ==================
