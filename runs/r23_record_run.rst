.. ============================================================================
.. r23_record_run.rst  record run of releases 1.0, 1.1 and 1.2
.. ============================================================================

==============================================
r23: Record run of releases 1.0, 1.1 and 1.2
==============================================

A clean checkout of commit ``ceb4487`` with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--record THREADS=4`` from 16:53. The target built the
1.0 layout, the 1.1 ECO and the 1.2 stage in turn, and by 17:31 it had the
final DEFs of r19 for 1.0 (``838dd6fd``) and 1.1 (``3c7e429e``) and of r22
for 1.2 (``11981c66``), with the same hold round:

.. code-block:: text

   spares: 0           33.0 ps       0.0 ps       4.1 ps       4.1 ps      13.1 ps      106
   spares: 1           32.8 ps       0.0 ps       9.9 ps       9.9 ps      17.7 ps     4444
   spares: cells added 3196: 900 spares, 72 ties, 2224 repair buffers; start cells moved 0

It then started the three configurations on three cores each, each five
minutes after the one before and only with 20 GB free, while the project's
checks of the three layouts ran one after another beside them:

.. code-block:: text

   signoff: layouts built at 17:31:43
   signoff: release_1.0 started at 17:36:43
   signoff: release_1.1 started at 17:41:43
   signoff: release_1.2 started at 19:28:44

The first two runs held 10 to 12.5 GB each in the sign-off command, and
with a DRC run of three sign-off draws beside them the machine came down to
3.1 GB free at 17:59. The third run waited until 19:28. Within a quarter of
an hour its own command held 12.7 GB and two timing sessions 3.6 GB each,
and the machine came down to 0.3 GB free. A swap file of 16 GB was then
added to the machine by hand (19:44) so that no run would be stopped for
memory; up to 5 GB of it was used. Since commit ``832bcd3`` a configuration
starts only with 28 GB free.

Project's checks
================

The project's checks of the three layouts passed 8 of 8 on 1.0, 11 of 11 on
1.1 and 9 of 9 on 1.2, with the spare-cell check among the last:

.. code-block:: text

   PASS  scan-flops             19108 scan flops, 6 synchronizer stages plain, 108 unused spare flops off the chains
   PASS  hold-share                 4.22 % of 14009 um2 (macro inputs 0.17 %, scan shift 3.67 %, ports 0.30 %, other 0.08 %), limit 10 %
   PASS  tolerance_csr_clk_late     46.1 ps, at least 20 ps
   PASS  reach: worst of 90265 standard cells above the macro row (top edge 30.160 um) 25.96 um from c31, at most 30 um
   PASS  flop clocks: 108 of 108 spare flops on 34 ungated clock leaves
   bench_four_state: 12 passed, 0 failed

The 1.1 checks ran the patched bench with the rounds of runs v07 and v10,
and the checks of run v11 (view corners and clock pin transition) ran on
all three layouts, so this run carries them.

Sign-off reports
================

Releases 1.0 and 1.1 printed ``SIGNOFF PASS`` at 20:19 and 20:23, after
2 h 43 min and 2 h 41 min. Their timing audits (the exceptions and sdc
checks, one thread each) took 9,689 and 9,605 s, against 61 and 57 minutes
in r19, where they ran one configuration at a time; beside each other and
under the memory pressure above, the side-by-side runs saved no time. Both
wrote their 17 figures to ``runs/signoff.csv``, each equal to the row that
r16 had written.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2563 s
   PASS  drc          3 of 3 items passed, 5830 s
   PASS  exceptions   3 of 3 items passed, 9689 s
   PASS  sdc          22 of 22 items passed, 9694 s
   SIGNOFF PASS secchiara_dmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  frozen       7 of 7 items passed, 672 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS secchiara_dmc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 1.2 configuration, started at 19:28 and alone from 20:23, printed
``SIGNOFF PASS`` at 22:22 with 29 checks passed, after 2 h 53 min, and wrote
its 17 figures to ``runs/signoff.csv``. ``make signoff`` ended with exit 0 at
22:22:20, 5 h 29 min after it started, far over the 4 hours it was meant to
keep to: the memory gate held the third configuration back for 1 h 47 min,
and the timing audits ran about 2.7 times slower side by side than alone.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 710 s
           note: clock_tree: frozen.except allows 108 changes
   PASS  slack        36 of 36 items passed, 2671 s
   PASS  drc          3 of 3 items passed, 5618 s
   PASS  exceptions   3 of 3 items passed, 10371 s
   PASS  sdc          22 of 22 items passed, 10374 s
   PASS  goals        7 of 7 items passed, 0 s
   goals: cells_added 3196 (at most 3636), cells_removed 0, cells_moved 0,
          hold_slack_ns 0.009878 (at least 0.006)
   SIGNOFF PASS secchiara_dmc-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Before and after
================

The sign-off figures of 1.2 against those of 1.1 (r16, equal in r23) are
given in the following table.

==========================================  ===================  ===================
Figure                                      1.1                  1.2
==========================================  ===================  ===================
Setup slack, functional, SS                 +41.7 ps             +40.5 ps
Hold slack at FF, functional and shift      +4.1 and +4.1 ps     +9.9 and +9.9 ps
Setup slack, shift, SS                      +4,846 ps            +4,847 ps
Crossing csr_clk to core_clk, setup SS      +34.0 ps             +32.8 ps
Skew tolerance of csr_clk, late and early   34.7 and 42.3 ps     46.1 and 42.3 ps
Cells after routing                         88,837               92,033
Standard-cell area                          13,764 um2           14,009 um2
Power at TT (estimate)                      156.0 mW             156.2 mW
Leakage of the cells at SS                  0.971 mW             0.975 mW
Static drop, VDD and VSS (estimate)         1.18% and 1.19%      1.18% and 1.19%
Hold buffers, share of cell area            3.35%                4.22%
Clock insertion at SS, median and latest    278.4 and 317.6 ps   278.5 and 319.0 ps
Skew at SS and FF                           22.7 and 24.8 ps     25.3 and 27.7 ps
Mutants, control set; coverage              28/30, 20/20; 100%,  28/30, 20/20; 100%,
                                            99.7%                99.7%
==========================================  ===================  ===================

Not run here: the release bars, which the release run applies.
