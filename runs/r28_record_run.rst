.. ============================================================================
.. r28_record_run.rst  record run of release 1.3, SIGNOFF PASS
.. ============================================================================

=============================================
r28: Record run of release 1.3, SIGNOFF PASS
=============================================

A clean checkout of commit ``5f04f8d`` with an empty build folder ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` from 10:46:15 to 11:35:26 (49
minutes). It built the release 1.3 layout and, beside it, the 1.2 reference
from commit ``004d985`` by 10:54, and then ran the sign-off command with six
jobs while the project's checks ran beside it. The final DEFs were
``29a1c5e6`` for release 1.3 (the flow's own ``00feeb2b``, as in r25) and
``11981c66`` for the 1.2 reference. A run of commit ``ca868c0`` started at
10:36 was stopped in its layout build when the stage's own clock report of
the same layout read a latest insertion of 373.9 ps.

The spare-cell stage hung the ``core_clk`` spare flops of each cluster on a
clock buffer fed from the net above the nearest ungated leaves:

.. code-block:: text

   spares: 46 nets feed the leaf buffers of ungated core_clk registers
   spares: 0           69.0 ps       0.0 ps     -11.6 ps     -11.6 ps       7.6 ps      136
   spares: 1           68.9 ps       0.0 ps      10.2 ps      10.4 ps      22.8 ps     4645
   spares: cells added 3338: 900 spares, 72 ties, 36 cluster clock buffers, 2330 repair buffers; start cells moved 0

Project's checks
================

The project's checks passed 12 of 12, among them:

.. code-block:: text

   PASS  insertion slow             median 280.7 ps, latest 339.9 ps, limit 350 ps
   PASS  skew slow                  46.1 ps (269.0 to 315.0), limit 80 ps
   PASS  skew fast                  34.6 ps (171.3 to 206.0), limit 80 ps
   PASS  hold-share                 4.73 % of 14708 um2 (macro inputs 0.11 %, scan shift 4.21 %, ports 0.30 %, other 0.11 %), limit 10 %
   PASS  tolerance_csr_clk_late     47.0 ps, at least 20 ps
   PASS  tolerance_csr_clk_early    37.6 ps, at least 20 ps
   PASS: every north input at most 5.00 fF
   PASS  flop clocks: 108 of 108 spare flops on 39 ungated clock nets
   SCAN PASS 16 chains, 4026 cycles of 10 ns, longest chain 1342
   bench_four_state: 12 passed, 0 failed

Sign-off reports
================

The sign-off command printed ``SIGNOFF PASS`` with 29 checks passed and
none open:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 264 s
   PASS  bench        17 of 17 items passed
   PASS  mutants      2 of 2 items passed, 1660 s
   PASS  clocks       13 of 13 items passed
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=14708 wire_length_um=1.0482e+06 power_mw=156.76 period_ns=1.25 setup_slack_ns=0.069634 hold_slack_ns=0.010385 ...
   SIGNOFF PASS secchiara_dmc-1.3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its items give: setup +69.6 ps at SS and hold +10.4 ps at FF (goal at least
+6 ps); clock slew at most 35.1 ps at TT against 60 ps; the outline, ports,
pins and pin order of the 1.2 layout kept (no change in any of the four);
28 of 30 mutants and 20 of 20 in control caught, the two survivors of
earlier releases (``rtl/dmc_read_lookup.sv:158`` and
``rtl/dmc_class_arbiter.sv:65``); 100% of 842 lines and 99.74% of 384
branches covered; 156.8 mW at TT and a static drop of 0.97% on VDD and
1.19% on VSS (estimates, from the macros' typical-only views); no routing
violation and no net above M7; LVS with metal traced to the cells' pins and
no device extracted, as the kit has no LVS deck; and DRC on its draw of 71
windows with no marker of a judged rule.

``runs/signoff.csv`` gained the 17 rows of ``secchiara_dmc-1.3`` from this
run.

Before and after
================

The sign-off figures against those of release 1.2 (record run r23) are
given in the following table.

=========================================  ===================  ===================
Figure                                     1.2, run r23         1.3, run r28
=========================================  ===================  ===================
Setup slack, functional, SS                +40.5 ps             +69.6 ps
Hold slack at FF                           +9.9 ps              +10.4 ps
Cells after synthesis                      72,550               74,503
Standard-cell area                         14,009 um2           14,708 um2
Wire length                                -                    1,048,200 um
Power at TT, bench workload (estimate)     156.2 mW             156.8 mW
Static drop, worst rail (estimate)         1.19%                1.19%
Mutants caught, all and control            28 of 30, 20 of 20   28 of 30, 20 of 20
Bench runs passed                          12 of 12             12 of 12
=========================================  ===================  ===================

Not checked
===========

Each sign-off DRC run judges 71 of the die's 352 windows; the other windows
of the new die are given in run r29. The release bars (``--release``) were
not applied.
