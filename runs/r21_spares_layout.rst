.. ============================================================================
.. r21_spares_layout.rst  layout of release 1.2, spares and hold margin
.. ============================================================================

==================================================
r21: Layout of release 1.2, spares and hold margin
==================================================

In a build folder that commit ``cda6f37`` had filled with the 1.0 and 1.1
layouts (final DEF md5 ``838dd6fd`` and ``3c7e429e``, as in r19), commit
``522723f`` ran ``make spares-layout`` and ``make spares-finish THREADS=8``.
The stage took 6 min 10 s and the finishing, extraction, three views and
GDS 4 min 10 s. The final DEF has md5 ``df0fb575``, and the spare and hold
figures below are those of this build. Later commits up to ``b5397ab`` left
``flow/spares_eco.tcl`` and the cluster table unchanged.

Clusters
========

The free sites of the 1.1 layout, with its fillers taken out, are those of
the following report, in the bands and columns of r15.

.. code-block:: text

   region           column 0     column 1     column 2     column 3
   north band       325.9 um2     287.7 um2     318.4 um2     355.3 um2
   logic           2097.9 um2    2197.0 um2    2226.3 um2    2305.5 um2
   macro row        828.4 um2     833.9 um2     848.6 um2     843.1 um2

Each cluster point of the 3 x 12 grid had 10.0 to 17.7 um2 free within
3 um, the least at cluster 2 in the class queues, against the 3.19 um2 of a
cluster. The stage printed:

.. code-block:: text

   spares: start layout holds 93269 cells without fillers
   spares: 18955 register clock pins of core_clk
   spares: 159 register clock pins of csr_clk
   spares: spare_c00 at   15.244   42.953,  50 inputs tied,  14.33 um2 free within 3 um
   spares: spare_c02 at   67.579   42.953,  50 inputs tied,  10.01 um2 free within 3 um
   spares: 900 spare cells and 72 ties in 36 clusters, 1800 inputs tied
   spares: spare_c00_flop_0 clocked by clknet_leaf_0__020569_ (csr_clk) beside u_csr_reset.stage_1$_DFF_P_
   spares: 111 nets to route

Three flops, in clusters 0, 12 and 24 at the west edge, are on ``csr_clk``
leaves, and the other 105 on 36 ``core_clk`` leaves. No cell of the 1.1
layout moved, and the router left no marker.

Hold rounds
===========

Round 0 is the layout with the clusters routed. One round of repair, aimed
at +8 ps, gave every FF hold slack at least +9.5 ps in both modes, on the
sign-off extraction:

.. code-block:: text

   round    setup slow     TNS slow hold func FF hold shift FF      hold SS     nets
   0           33.0 ps       0.0 ps       4.0 ps       4.0 ps      13.1 ps      111
   1           32.8 ps       0.0 ps       9.5 ps       9.5 ps      16.9 ps     4436
   cells added 3192: 900 spares, 72 ties, 2220 repair buffers; start cells moved 0

The repair added 2,220 HB1xp67 cells, each in front of one sink: 2,050 scan
inputs, 82 D pins, 65 inputs of logic and port buffers, and 23 write data
pins of the macros. The median distance from a buffer to its sink is
0.65 um, 95% lie within 1.08 um, and the farthest is 20.9 um. The clusters
moved setup at SS from +34.0 to +33.0 ps, through the spare flops' load on
their leaves, and the hold buffers by 0.2 ps more.

Checks of the layout
====================

``make spares-project-checks`` on this build passed the clock, crossing,
scan, pin-load, input-register, view-corner and clock-pin checks and the
spare-cell check. The floorplan check failed on its first run, because it
required every scan flop in a chain, and passed once it left a spare flop
with D, SI and SE tied low off the chains (commit ``4de9ff4``). The lines
that differ from 1.1 were:

.. code-block:: text

   PASS  scan-flops             19108 scan flops, 6 synchronizer stages plain, 108 unused spare flops off the chains
   PASS  skew slow                  22.7 ps (268.6 to 291.3), limit 80 ps
   PASS  skew fast                  25.6 ps (165.0 to 190.6), limit 80 ps
   PASS  hold-share                 4.22 % of 14009 um2 (macro inputs 0.17 %, scan shift 3.67 %, ports 0.30 %, other 0.09 %), limit 10 %
   PASS  setup_csr_clk_to_core_clk  +32.8 ps at SS
   PASS  tolerance_csr_clk_late     46.1 ps, at least 20 ps
   PASS  tolerance_csr_clk_early    42.3 ps, at least 20 ps
   PASS  reach: worst of 90263 standard cells above the macro row (top edge 30.160 um) 25.96 um from c31, at most 30 um
   PASS  area: spares and ties 114.95 um2, 0.835% of 13764 um2, at most 3%

A partial sign-off run of this layout with its own configuration
(``--only`` size, structure, placement, grid, crossings, equiv, rtl,
electrical, parasitics, slack, corners and routing, then frozen) passed
every check it ran. The frozen check noted 108 changes of the clock tree
that ``spare*`` excepts. The run was stopped in its timing audits, which
the record run judges.

Before and after
================

The following table sets the figures of this build against those of the
1.1 layout (r19). Slack is on the sign-off extraction.

=======================================  ==================  ==================
Figure                                   1.1 (r19)           1.2 (r21)
=======================================  ==================  ==================
Setup slack at SS, functional            +34.0 ps            +32.8 ps
Hold slack at FF, functional and shift   +4.0 and +4.0 ps    +9.5 and +9.5 ps
Crossing csr_clk to core_clk, setup SS   +34.0 ps            +32.8 ps
Crossing core_clk to csr_clk, hold FF    +14.7 ps            +26.1 ps
Tolerance of the csr_clk pin, late       34.7 ps             46.1 ps
Cells                                    88,837              92,029
Standard-cell area                       13,764 um2          14,009 um2
Hold share                               3.35%               4.22%
Skew at SS and FF                        22.7 and 24.8 ps    22.7 and 25.6 ps
Insertion at SS, median and latest       278.4 and 317.6 ps  278.5 and 317.6 ps
=======================================  ==================  ==================

Not checked here: power, drop, DRC and the sign-off timing audits.

The review of this layout (design review, case P1) found 65 of the 108
spare flops on leaves behind a clock gate, where a fix could use them only
for a register of the same gate. The spare-cell check now fails such a flop,
and this layout fails it with 43 of 108 flops ungated. The stage was changed
to clock the spare flops on ungated leaves, and run r22 rebuilt the layout.
This layout is therefore not release 1.2, and its figures stand only as
the first try.
