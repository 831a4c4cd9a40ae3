.. ============================================================================
.. r17_release.rst  release run of 1.1, cut off
.. ============================================================================

===========================================
r17: Release run of release 1.1, cut off
===========================================

A clean checkout of commit ``784c25d``, the release commit of 1.1 (tag
``v1.1``), with an empty build folder started ``make signoff
SIGNOFF_FLAGS=--release THREADS=4`` at 19:01, with nothing else on the
machine. The target judges release 1.0 first and then the 1.1 ECO, each
with the sign-off command's release bars and a comparison of its figures
with those that the record run r16 wrote to ``runs/signoff.csv``.

The 1.0 part ended: the flow rebuilt the layout of r13 to r16 (final DEF
md5 ``838dd6fd``), the sign-off command printed ``SIGNOFF PASS`` with 29
checks passed and none open, the release bars applied (``"release": true``
in its report) and the record check among them (19 of 19 figures within
their bounds, each equal to r16's), and the project's checks passed 6 of 6.
It took 2 h 2 min, of which the sign-off command's timing audits took 71
minutes on one thread each.

The 1.1 part then built the ECO from the rebuilt 1.0 database with the
script of this commit, whose repair rounds are timed on the sign-off
command's extraction. It gave the layout of runs r15 and r16 (final DEF md5
``3c7e429e``) with no repair round:

.. code-block:: text

   eco: round    setup slow     TNS slow    hold func   hold shift     nets
   eco: 0           34.0 ps       0.0 ps       4.0 ps       4.0 ps       78
   eco: cells added 30, removed 3, start cells moved 0

The ECO's sign-off started at 21:10 with the release bars. By 21:49 it had
passed every check but the timing audits and the checks that follow them:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 566 s
   PASS  frozen       7 of 7 items passed, 935 s
   PASS  mutants      2 of 2 items passed, 941 s
   PASS  lvs          7 of 7 items passed, 1223 s
   PASS  slack        36 of 36 items passed, 1432 s
   PASS  rtl          6 of 6 items passed, 1464 s
   PASS  drc          3 of 3 items passed, 1789 s
   PASS  routing      5 of 5 items passed, 2322 s

with size, structure, placement, design, grid, crossings, coverage, macros,
gatesim, electrical, parasitics, corners, power and ir passed as well. The
timing audits (exceptions, constrained, clocks, sdc), which took 71 minutes
in the 1.0 part, would end after the session's time limit, so the run was
cut off before the goals, the record comparison and the 1.1 verdict. **The release run of the 1.1 configuration has not
been done**; release 1.1 rests on the record run r16, whose ECO sign-off
printed ``SIGNOFF PASS`` with 29 checks at commit ``2da716d``. Between
``2da716d`` and ``784c25d`` the ECO script changed in one respect, the
extraction of its repair rounds, and this run shows that the changed script
gives the same layout from an empty build folder.

Sign-off report of release 1.0
==============================

The command printed the following lines (notes shortened).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  bench        17 of 17 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 412 s
   PASS  mutants      2 of 2 items passed, 756 s
           note: survivor 8 (all): rtl/dmc_read_lookup.sv:158
           note: survivor 11 (all): rtl/dmc_class_arbiter.sv:63
   PASS  lvs          7 of 7 items passed, 942 s
   PASS  slack        36 of 36 items passed, 1249 s
   PASS  drc          3 of 3 items passed, 1510 s
           note: the deck ran on 71 of the die's 352 windows; --seed draws others
   PASS  routing      5 of 5 items passed, 1940 s
   PASS  exceptions   3 of 3 items passed, 6187 s
   PASS  sdc          22 of 22 items passed, 6192 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=72033 die_area_um2=34723 cell_area_um2=13761 power_mw=155.97
            setup_slack_ns=0.050637 hold_slack_ns=0.004067 ...
   SIGNOFF PASS secchiara_dmc: 29 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults

The other checks (size, structure, placement, crossings, coverage, gatesim,
grid, macros, rtl, electrical, parasitics, corners, power, ir, constrained,
clocks) passed as well.

Before and after
================

The figures of this run's 1.0 part equal those of r13 and of the release
run of 1.0 (r14):

==============================  =============  =============
Figure                          r13            r17, 1.0 part
==============================  =============  =============
Setup slack, functional, SS     +50.6 ps       +50.6 ps
Hold slack, functional, FF      +4.1 ps        +4.1 ps
Cells after synthesis           72,033         72,033
Standard-cell area              13,761 um2     13,761 um2
Power at TT (estimate)          156.0 mW       156.0 mW
==============================  =============  =============

Project's checks
================

.. code-block:: text

   floorplan 10 of 10, clock report 11 of 11, crossing report 7 of 7
   SCAN PASS 16 chains, 3792 cycles of 10 ns, longest chain 1264
   XPROP PASS 420 samples known in 20 cycles
   random_start: PASS (14 runs)
   6 passed, 0 failed

The release run r19 repeated this run at the same commit and ended, with
``SIGNOFF PASS`` for both configurations (``runs/r19_release.rst``).

Not run
=======

The 1.1 configuration's timing audits, goals and record comparison did
not run under the release bars, so it has no release verdict, and the
project's checks of this run did not reach the 1.1 layout. A release run of 1.1 needs about four hours on this machine at four
threads, most of it in the two configurations' single-threaded timing
audits.
