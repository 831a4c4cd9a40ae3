.. ============================================================================
.. r01_first_synthesis.rst  read-queue depth from the first synthesis
.. ============================================================================

=====================================
r01: First synthesis and queue depth
=====================================

The whole RTL of commit ``fd5247e`` was synthesized three times at the slow
corner, with LVT, RVT and SLVT cells, kept registers and the same polarity,
once for each read-queue depth. The SDC was a trial one with the two clocks
and no port budgets, so the slack below is the synthesis estimate only.

The following table gives the counts, with the 20 macros included in the
cells and their Liberty area (229.3 um2 each) included in the area.

=========  =======  =========  ==========  ==================
RQ_DEPTH   Cells    Registers  Area (um2)  Estimated slack
=========  =======  =========  ==========  ==================
12         72,394   18,781     15,484      +1 ps
16         75,350   19,743     15,966      0 ps
24         82,122   21,877     17,103      +6 ps
=========  =======  =========  ==========  ==================

Decision
========

The specification plans about 50,000 cells before scan and lets the depth
move between 12 and 24. Every depth is above the plan, so the depth is set
to 12, the nearest. The queue depth moves the count by about 740 cells a
step of one.

Cause of the overrun
====================

The kit's flip-flops have only an inverted output. Synthesis keeps each
register's polarity, so about one inverter stands behind every register
(about 19,000 cells). The two 128-entry lookups of 28 bits cost about
10,000 cells more. By unit at depth 16, the tag array holds 32,567 cells
(6,272 registers), the seven age matrices 9,933 and the class queues 8,653.
The count stays below the block's ceiling of 100,000 cells.

Not checked
===========

No port budgets, placement or clock tree were in this estimate.
