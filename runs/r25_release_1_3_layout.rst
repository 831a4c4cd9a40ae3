.. ============================================================================
.. r25_release_1_3_layout.rst  layout of release 1.3 from the sources
.. ============================================================================

============================================
r25: Layout of release 1.3 from the sources
============================================

Release 1.3 mends the forward limit, the drain rate with forwarded reads
and the forced end at ``high`` = 0 (run v13). The drain data FIFO grows
from four to eight beats, 1,152 flops and their clock gates and output
multiplexer, which is more than an ECO on the routed 1.2 database could
place among its locked cells. The sources now hold the 1.1 patches and the
three mends, and the flow laid them out from synthesis to the finished
layout, after which the spare-cell and hold-margin stage of release 1.2
(``flow/spares_eco.tcl``) ran on it unchanged. All runs used
``THREADS=8``.

First layout
============

A layout of the RTL before the bank port's change reached routing
(+42.3 ps of setup at SS) and was stopped. The first layout of the final
RTL (commit ``16b5f66``) routed with no marker, and its stage reached
+90.7 ps of setup at SS and +10.1 ps of hold at FF. The project's pin-load check
failed on it:

.. code-block:: text

   backend_read            264    21.307    21.391    21.518    21.518  be_rd_data[12]
   over limit  backend_read       be_rd_data[12]         21.518 fF
   over limit  backend_read       be_rd_data[171]        15.474 fF
   over limit  backend_read       be_rd_data[182]        13.039 fF
   over limit  backend_read       be_rd_data[203]         8.178 fF
   FAIL: 4 north inputs above 5.00 fF

The placement's setup repair had replaced the port buffer of
``be_rd_data[12]`` by the inverter ``rebuffer8287`` at x = 182.7 um, 84 um
from its pin at x = 266.8 um. In releases 1.0 to 1.2 every north input had
its buffer at the pin (1.514 fF at most). Commit ``1ba9e3a`` marks the
750 input buffers that ``buffer_ports`` places don't-touch before repair.
A whole sign-off run of the first layout, beside the layout below, passed
29 checks and failed only ``record``, since ``runs/signoff.csv`` had no row
of the new configuration yet.

Layout
======

The layout of commit ``1ba9e3a`` (final DEF md5 ``dc4cef34``, the flow's
own final DEF ``00feeb2b``) gave the stage figures below:

.. code-block:: text

   place: 750 input buffers held at their pins
   place: utilization                56.0 %
   place: setup WNS                  38.2 ps
   route: setup WNS slow, routed             59.7 ps
   route: hold WNS fast, routed               3.1 ps
   spares: 0           68.7 ps       0.0 ps       0.6 ps       0.6 ps      14.8 ps      105
   spares: 1           68.6 ps       0.0 ps      10.2 ps      10.5 ps      23.2 ps     4595
   spares: cells added 3272: 900 spares, 72 ties, 2300 repair buffers; start cells moved 0

The project's checks passed 12 of 12, among them:

.. code-block:: text

   PASS  insertion slow             median 280.4 ps, latest 339.9 ps, limit 350 ps
   PASS  skew slow                  44.6 ps (270.5 to 315.1), limit 80 ps
   PASS  hold-share                 4.72 % of 14702 um2 (macro inputs 0.11 %, scan shift 4.20 %, ports 0.30 %, other 0.11 %), limit 10 %
   PASS  tolerance_csr_clk_late     46.3 ps, at least 20 ps
   PASS  tolerance_csr_clk_early    38.0 ps, at least 20 ps
   PASS: every north input at most 5.00 fF
   PASS  reach: worst of 94358 standard cells above the macro row (top edge 30.160 um) 26.03 um from c26, at most 30 um
   SCAN PASS 16 chains, 4026 cycles of 10 ns, longest chain 1342
   bench_four_state: 12 passed, 0 failed

``make spares-compare-views`` found the LEF and the pin order equal to
those of 1.2 apart from comment lines, and the latch-up rule on the whole
die (``make drc-latchup``) found no marker among 4,412 substrate taps,
4,412 well taps and 392,421 transistor active areas. The leakage of the
standard cells is 1.099 mW at SS, 0.134 mW at TT and 0.079 mW at FF.

Before and after
================

The figures of the stage and the project's checks against those of release
1.2 (runs r22 and r23) are given in the following table.

=========================================  ===================  ===================
Figure                                     1.2, r22             1.3, r25
=========================================  ===================  ===================
Flops after synthesis                      19,114               20,282
Cells after routing                        92,033               96,103
Standard-cell area                         14,009 um2           14,702 um2
Utilization at placement                   54.3%                56.0%
Setup slack, functional, SS                +32.8 ps             +68.6 ps
Hold slack at FF, functional and shift     +9.9 and +9.9 ps     +10.2 and +10.5 ps
Hold buffers of the stage                  2,224                2,300
Hold buffers, share of cell area           4.22%                4.72%
Clock insertion at SS, median and latest   278.5 and 319.0 ps   280.4 and 339.9 ps
Skew at SS and FF                          25.3 and 27.7 ps     44.6 and 36.8 ps
Skew tolerance of csr_clk, late and early  46.1 and 42.3 ps     46.3 and 38.0 ps
Largest north input pin capacitance        1.514 fF             1.331 fF
Leakage of the cells at SS                 0.975 mW             1.099 mW
=========================================  ===================  ===================

Not run or not met
==================

Scan shift takes 4.20% of the cell area in hold buffers, over the
specification's budget of 4% for it, while the total stays at 4.72%
against the limit of 10%. The latest flop at SS is 10.1 ps inside the
350 ps limit. The first layout was not kept. The spare-cell stage of this
layout was replaced after record run r26 (runs r26 to r28), so the release
layout is that of r28.
