.. ============================================================================
.. r05_grid_and_spacing.rst  macro spacing and macro power straps
.. ============================================================================

=====================================
r05: Macro spacing and macro straps
=====================================

Two layout faults of r03 were fixed and the layout rebuilt from the
floorplan with ``make gds views``. Commit ``6e26883`` keeps one more site
between back-to-back macros and freezes the outline, and commit ``37a093c``
gives every macro its own M6 and M7 straps and packs the M8 pins twice as
close. A layout with the first fix alone (r04, flow only) already routed
with no marker. The layout of ``37a093c`` was copied into a clean checkout
and judged by partial sign-off runs.

The following table compares the runs.

=============================  ================  ================
Figure                         r03               r05
=============================  ================  ================
Router markers                 27                0
Setup WNS at SS (flow)         +75.2 ps          +61.0 ps
Hold WNS at FF (flow)          +6.3 ps           +5.2 ps
Static drop, VDD               4.73%             1.25% (estimate)
Static drop, VSS               7.47%             1.23% (estimate)
Cells after routing            88,780            88,502
=============================  ================  ================

The drop figures rest on 2 mW for each macro and on the macro's own power
tables (129 mW of the 156 mW in all), so they are estimates. The drop run
printed the following lines.

.. code-block:: text

   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=156.11

The layout checks of the same copy printed the following lines.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...'
                at (236.44, 84.11), (31.40, 100.58)

The project's floorplan check passed 9 of 9 items on the placed design,
with the utilization at 52.0% (12,408 um2 of cells, 4,682 um2 of macros,
32,896 um2 of core), 1,293 north pins on M5 and M7 in interface order, and
16 scan chains (155 csr_clk flops in chain 0, 1,263 or 1,264 in the others).

The gate-level runs, which had failed on the macro model's assertion in
r03, all pass. The DRC deck, which runs on a sample of the die's windows,
found two markers of one rule where the router's vias land on M1, against
one in r03 at another place. They stay open in the pending list.

The project's own checks (``make project-checks``) passed 4 of 4 on the
same layout. The clock report gave the following lines.

.. code-block:: text

   PASS  insertion slow             median 273.1 ps, latest 307.9 ps, limit 350 ps
   PASS  skew slow                  21.6 ps (262.4 to 284.1), limit 80 ps
   PASS  insertion fast             median 172.9 ps, latest 195.9 ps, limit 350 ps
   PASS  skew fast                  18.0 ps (165.0 to 183.0), limit 80 ps
   PASS  slvt-share                 2.2 % (1974 of 88502 cells), limit 28 %
   PASS  hold-share                 3.33 % of 13739 um2 (macro inputs 0.07 %, scan shift 2.84 %, ports 0.34 %, other 0.07 %), limit 10 %
   SCAN PASS 16 chains, 3792 cycles of 10 ns, longest chain 1264
   XPROP PASS 420 samples known in 20 cycles

Not checked
===========

Slack, clocks, electrical, sdc, constrained, exceptions and the rest of the
whole run were not repeated on this layout. The timing figures above are the
flow's own, not sign-off's.
