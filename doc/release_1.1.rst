.. ============================================================================
.. release_1.1.rst  Release note of secchiara_dmc 1.1
.. ============================================================================

###########################
Secchiara-DMC Release 1.1
###########################

.. sectnum::

===========
What is in
===========

Release 1.1 is release 1.0 with one functional change, EVENTS bit 4,
``starved_grant`` (W1C, reset 0). The bit is set when the class arbiter
grants a class-1 or class-2 read because that class's wait reached
``starvation_limit`` while a read of a higher class was eligible in the same
cycle, so that software can see when the limit overrides class priority.
The Secchiara-DMC Specification (sections Register map, Class arbiter and
Release 1.1 ECO) and the Secchiara-DMC Interface document give its rules.
No port, pin, clock or mode changes.

The change was made as an ECO on the routed 1.0 database (final DEF md5
``838dd6fd``), as a block after sign-off would be changed:

* ``rtl/``, the flow and the 1.0 sign-off configuration are those of
  release 1.0, so ``make`` still rebuilds the 1.0 layout;
* ``eco/`` holds the patches of the RTL, the reference model and the bench,
  which ``make eco-sources`` applies to a copy in the build folder;
* the ECO script (``flow/functional_eco.tcl``, planned by
  ``flow/eco_plan.py``) synthesizes the patched copy, grafts the difference
  into the routed 1.0 database with every 1.0 cell locked, routes the
  touched nets, repairs and finishes the layout (final DEF md5
  ``3c7e429e``): 30 cells added, 3 removed, none of the 1.0 cells moved
  (run r15);
* ``signoff/secchiara_dmc_eco.toml`` judges the ECO with the same locked
  limits, a [frozen] table that holds ports, pins, pin order, outline,
  placement and clock tree to the 1.0 final DEF, and goals on the cells
  added, removed and moved;
* the hand-off folder that ``make eco-handoff`` builds, with the same files
  as 1.0 (Secchiara-DMC Integration Notes, section Hand-off views, which
  also gives what differs from 1.0's views).

A parent that placed release 1.0 places release 1.1 unchanged: the LEF
abstract and the pin order table are the same but for their comment lines.

====================
Which run signed it
====================

The record run r16 ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``2da716d`` with an empty build folder. It rebuilt the
1.0 layout (``838dd6fd``) and printed ``SIGNOFF PASS`` for it with 28
checks passed, then built the ECO (``3c7e429e``) and printed
``SIGNOFF PASS`` for it with 29 checks passed and none open, among them the frozen 1.0 layout and the goals of at most 54 cells added, 3 removed and none moved (30, 3 and 0), and the project's checks passed
on both layouts. It wrote the figures of both configurations to
``runs/signoff.csv``.

Release 1.1 is commit ``784c25d``, the commit that added this note,
tagged ``v1.1``. Its release run r19 ran ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of it with an empty build
folder. It rebuilt both layouts with the same DEFs, and both configurations
printed ``SIGNOFF PASS`` with the release bars applied, 1.0 with 29 checks
and 1.1 with 30, each with the 19 recorded figures equal to r16's. The
project's checks passed on both layouts (``runs/r19_release.rst``). An
earlier release run, r17, was cut off in the 1.1 timing audits
(``runs/r17_release.rst``).

The main figures of r16 against those of release 1.0 (run r13) are given in
the following table.

=========================================  ===================  ===================
Figure                                     1.0, run r13         1.1, run r16
=========================================  ===================  ===================
Setup slack, functional, SS                +50.6 ps             +41.7 ps
Hold slack, functional, FF                 +4.1 ps              +4.1 ps
Setup slack, shift, SS                     +4,855 ps            +4,846 ps
Setup slack, csr_clk to core_clk, SS       +43.0 ps             +34.0 ps
Skew tolerance of csr_clk, late and early  34.7 and 42.3 ps     34.7 and 42.3 ps
Cells after synthesis                      72,033               72,550
Cells after routing                        88,810               88,837
Flops, of which scan flops                 19,111 and 19,105    19,114 and 19,108
Standard-cell area                         13,761 um2           13,764 um2
Wire length, vias                          996,029 um,          996,670 um,
                                           1,105,480            1,105,961
Power at TT (estimate)                     156.0 mW             156.0 mW
Static drop, VDD and VSS (estimate)        1.18% and 1.19%      1.18% and 1.19%
Hold buffers, share of cell area           3.35%                3.35%
Clock insertion at SS, median and latest   278.4 and 317.6 ps   278.4 and 317.6 ps
Skew at SS and FF                          22.8 and 24.8 ps     22.7 and 24.8 ps
Mutants caught, control set                28 of 30, 20 of 20   28 of 30, 20 of 20
Line and branch coverage                   100% and 99.7%       100% and 99.7%
=========================================  ===================  ===================

The worst setup path of 1.1 at SS runs from ``starvation_limit[1]`` in the
register file to the urgency flag of the class-2 queue, a crossing from
``csr_clk`` to ``core_clk``, with +41.7 ps in the sign-off command's report;
the crossing report gives that crossing +34.0 ps against +43.0 ps in 1.0.
Which added cell or wire slowed it was not traced.

========================================
What is not signed off or was not run
========================================

* The power and drop figures and the Liberty arcs through the macros rest on
  the register file's typical-only views. They are estimates.
* DRC: each sign-off run judges 71 of the die's 352 windows. The windows
  that the ECO changed and those that no 1.0 draw took were judged on the
  1.1 GDS, 14 by two sign-off draws with other seeds and 46 by the
  project's clips with the kit's deck, with no marker of a judged rule (run
  r18). The clips are the project's stand-in, and the kit's deck has not run
  on the whole die in one piece.
* DRC and LVS take the macros as their LEF pins, and LVS traces metal to the
  cells' pins without extracting devices; the kit has no LVS deck.
* The block holds no spare cells: a change after masks needs every layer.
* Two mutants survive, as in release 1.0 (run v06). The two review cases of
  the change that the release bench did not test, E5 and E6 of the
  Secchiara-DMC Design Review, gained bench rounds after the release commit
  (run v07), and the bench now also runs four-state (run v09).
* The placement trial (run t04), the DRC runs of r18, the Murphi models and
  the mutant proofs run outside CI and outside ``make signoff``.
* The known weaknesses of the Secchiara-DMC Integration Notes hold for this
  release.
