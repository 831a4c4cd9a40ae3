.. ============================================================================
.. v11_views_and_clock_pins.rst  corner order of the views, clock pin transition
.. ============================================================================

================================================================
v11: Corner order of the timing views, and clock pin transition
================================================================

The sign-off command's notes on closing (section "asap7, at 20,000 cells and
more") say that a block's timing view written in a session with several
corners loaded got the slow corner's clock-to-output in its fast view, which
hides hold misses at a parent, and that a parent's flat timing found hold
inside a block 4 to 6 ps worse than the block alone. This run checks the
first on both releases' views and measures how the block's slack depends on
the one figure of a parent's clock tree that the block's constraints fix,
the transition at its clock pins. It also gives the leakage at each corner,
which the notes say sign-off reads at TT only.

Commit ``0db8942`` added both checks. They ran in the build folder of the
main checkout at that commit, with four threads, on the layouts whose final
DEFs are those of the release run r19 (md5 ``838dd6fd`` for 1.0 and
``3c7e429e`` for 1.1). The six timing views there are byte for byte those
of r19's build folder (md5 of the 1.1 views: slow ``f18deddf``, typical
``f44a23c4``, fast ``7241d4ff``). ``make project-checks`` and ``make
eco-project-checks``, which now include both checks, passed 8 of 8 and 11 of
11 on them.

Corner order of the views
=========================

The view stage has written each corner's view in a session of its own, with
that corner's libraries alone and without the constraints' input driver,
since the stage was first committed (``390c234``); ``flow/finish.tcl`` and
``flow/route.mk`` are unchanged since release 1.0. ``scripts/view_corners.py``
evaluates every delay table of the clock-to-output and clock tree arcs and
every minimum period of the slow, typical and fast views at one common point
(20 ps of input transition, 2.88 fF of load), since the corners' tables have
different indices. It fails unless every such arc is in the order fast <=
typical <= slow within 0.05 ps and the median ratio of slow to fast
clock-to-output is at least 1.2.

``make view-corners`` and ``make eco-view-corners``:

.. code-block:: text

   release_1.0: PASS  2684 delay and period arcs (max_clock_tree_path, min_clock_tree_path, minimum_period, rising_edge) in corner order, fast <= typical <= slow
   release_1.0: PASS  median slow-to-fast ratio of 2672 clock-to-output arcs 1.75, at least 1.2
   release_1.0:       slow     clock-to-output   352.6 to   733.3 ps
   release_1.0:       typical  clock-to-output   258.9 to   515.0 ps
   release_1.0:       fast     clock-to-output   207.1 to   392.6 ps
   release_1.0:       minimum period of core_clk   slow  1200.5  typical   895.9  fast   804.9 ps
   release_1.0:       minimum period of csr_clk    slow   686.9  typical   480.8  fast   363.5 ps
   release_1.0: view corners: PASS
   release_1.1: PASS  2684 delay and period arcs (max_clock_tree_path, min_clock_tree_path, minimum_period, rising_edge) in corner order, fast <= typical <= slow
   release_1.1: PASS  median slow-to-fast ratio of 2672 clock-to-output arcs 1.75, at least 1.2
   release_1.1:       minimum period of core_clk   slow  1200.5  typical   896.0  fast   805.0 ps
   release_1.1:       minimum period of csr_clk    slow   707.8  typical   494.5  fast   373.2 ps
   release_1.1: view corners: PASS

The check on faulty inputs:

* ``make view-corners-session`` wrote the fast view of the 1.1 layout in one
  session that holds the slow and the fast libraries, as the view stage must
  not, from ``tests/cases/view_corners/two_corners.tcl``. The check failed on
  it beside the layout's own slow and typical views, at both minimum periods,
  which took the slow corner's figures:

  .. code-block:: text

     FAIL  4 of 2684 delay and period arcs are out of corner order (fast <= typical <= slow)
             core_clk   core_clk   minimum_period   rise_constraint slow   1200.50  typical    896.00  fast   1200.50 ps
             csr_clk    csr_clk    minimum_period   rise_constraint slow    707.84  typical    494.50  fast    707.84 ps
     view corners: FAIL

  In this session the clock-to-output, setup and hold arcs were those of the
  fast corner: a probe on the 1.0 layout, with the view stage's derates
  applied to the two-corner view, found it equal line by line to the
  single-corner fast view but for the two minimum periods. Without a named
  corner the layout tool refused to write the view. The tool's messages are
  in the tools' README, section 7.
* ``make view-corners-test`` (a step of CI since ``0db8942``) passed the good
  set of ``tests/cases/view_corners/views.py`` and failed each of four faulty
  fast views: the slow minimum period, the slow view copied under the fast
  name (8 of 8 arcs out of order, ratio 1.00), one output's arcs missing,
  and a view cut off inside its cell.

So the hand-off views of both releases carry each corner's own delays, and
the fault that the notes describe is not in them.

Clock pin transition
====================

The functional constraints drive every input, the clock pins too, with the
kit's BUFx4 cell, which gives 19.6 ps of transition at the first clock buffer
at SS and 10.1 ps at FF. ``scripts/clock_pin_transition.tcl`` times the layout
on its extraction (the open extractor with sign-off's settings), setup at SS
and hold at FF, each corner in a session of its own, first as constrained,
then with the clock pins' driver replaced by ideal transitions of 5 to 160
ps while the other inputs keep theirs. Each column is the worst slack of the
paths launched or captured as it names; the clock columns include the ports
that carry that clock's budgets. These are the layout tool's figures with the
project's constraints, not sign-off's.

``make eco-clock-pin-transition`` (1.1):

.. code-block:: text

   # transition at the clock pins' loads as constrained: core_clk 19.6 ps, csr_clk 19.7 ps
   slow setup as constrained        inputs   +123.2  outputs   +238.7 core_clk    +49.5  csr_clk   +611.2 core>csr   +295.8 csr>core    +34.0  PASS
   slow setup transition 5 ps       inputs   +125.7  outputs   +241.3 core_clk    +49.5  csr_clk   +613.7 core>csr   +298.2 csr>core    +36.6  PASS
   slow setup transition 160 ps     inputs   +123.9  outputs   +239.5 core_clk    +49.5  csr_clk   +612.0 core>csr   +296.4 csr>core    +34.8  PASS
   # transition at the clock pins' loads as constrained: core_clk 10.1 ps, csr_clk 10.1 ps
   fast hold  as constrained        inputs     +4.6  outputs    +34.6 core_clk     +4.0  csr_clk     +4.6 core>csr    +14.7 csr>core    +22.3  PASS
   fast hold  transition 5 ps       inputs     +5.5  outputs    +34.6 core_clk     +4.0  csr_clk     +5.5 core>csr    +15.7 csr>core    +23.3  PASS
   fast hold  transition 160 ps     inputs     +4.5  outputs    +34.6 core_clk     +4.0  csr_clk     +4.5 core>csr    +14.7 csr>core    +22.2  PASS

The rows at 10, 20, 40 and 80 ps lie between those shown, and all 14 rows
passed. ``make clock-pin-transition`` (1.0) passed all 14 too. Its figures
lie within 0.4 ps of those of 1.1 but in the setup of csr_clk (+623.1 ps as
constrained) and of csr>core (+43.0 ps as constrained, +43.8 at 160 ps),
the crossing that the ECO slowed (r19 gives +43.0 and +34.0 ps for it at
1.0 and 1.1 as well). The worst hold of
the inputs and of csr_clk are one path, an AXI4-Lite input captured by
csr_clk.

From 5 to 160 ps at the clock pins, no setup figure moved by more than 2.6
ps and no hold figure by more than 1.1 ps. The worst hold inside core_clk,
+4.0 ps at FF, did not move at all, since launch and capture share the
clock pin and the timer removes the common part of their paths. A parent's
clock tree can therefore drive each pin with any transition up to 160 ps.
The hold figure inside the block is smaller than the 4 to 6 ps that the
notes found lost at a parent's flat timing elsewhere; the integration notes
list this, and run t05 times the trial's parent flat.

``make clock-pin-transition-bad`` read ``tests/cases/clock_pin_transition/
hold_uncertainty.sdc`` after the constraints, which raises the hold
uncertainty inside core_clk from 8 to 20 ps. All 7 hold rows of the 1.1
layout failed (core_clk -8.0 ps) and all 7 setup rows passed.

Leakage by corner
=================

The sign-off power check reads TT only, and the closing notes give leakage
at SS as about 7 times that at TT. ``make leakage`` and ``make
eco-leakage`` (commit ``ef8f9ae``) read each corner in a session of its
own, with the layout's extraction and no activity, and print the leakage
column of the power report by group. Both layouts gave the same lines:

.. code-block:: text

   slow     cells   0.971 mW (sequential 0.511, combinational 0.125, clock 0.335)  macros   2.580 mW  total   3.550 mW
   typical  cells   0.115 mW (sequential 0.053, combinational 0.013, clock 0.049)  macros   2.580 mW  total   2.690 mW
   fast     cells   0.067 mW (sequential 0.029, combinational 0.008, clock 0.030)  macros   2.580 mW  total   2.650 mW

The standard cells leak 8.4 times as much at SS (100 C, 0.63 V) as at TT.
The total at TT equals the 2.7 mW of sign-off run r13. The macros' figure
comes from the register file's typical-only view at every corner, so it is
an estimate. The report has no limit; it fails only if the power report
lacks a group.

Not run
=======

* No flat timing of the block inside a parent in this run; run t05 timed
  the trial's parent flat afterwards.
* The transition at the clock pins was varied for both clocks together, not
  for each alone, and not in the shift mode.
