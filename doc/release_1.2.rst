.. ============================================================================
.. release_1.2.rst  Release note of secchiara_dmc 1.2
.. ============================================================================

###########################
Secchiara-DMC Release 1.2
###########################

.. sectnum::

===========
What is in
===========

Release 1.2 is the tape-out database of the block. It is release 1.1 with no
change of function, the RTL and the bench being those of 1.1, and with two
additions that the block needs after tape-out (Secchiara-DMC Specification,
section Floorplan, subsections Spare cells and Hold margin for the parent):

* 36 spare clusters of 25 spare cells and two tie cells each, 900 spare
  cells in all, on a grid that puts every standard cell above the macro row
  within 26.0 um of a complete cluster. Their inputs are tied low, their
  outputs open, and their 108 flops are clocked on ungated leaves and left
  off the scan chains, so that a later fix can be made in V1 to M7 alone
  (Secchiara-DMC Integration Notes, section Spare cells and free sites);
* 2,224 hold buffers that keep every hold slack at FF at +9.9 ps or more in
  both modes, against +4.1 ps in 1.1, for a parent that times the block flat
  and reads hold inside it 4 to 6 ps worse.

It was built as a second ECO on the routed 1.1 database (final DEF md5
``3c7e429e``), with every 1.1 cell locked where it stood:

* ``rtl/``, ``eco/``, the 1.0 and 1.1 flows and their configurations are
  unchanged, so ``make`` still rebuilds both earlier layouts;
* ``flow/spares_eco.tcl`` (``make spares-finish``) finds the free sites,
  places the clusters and their ties, clocks the spare flops, routes the
  touched nets, repairs hold in one round on the sign-off extraction and
  finishes with the 1.0 scripts (run r22, final DEF md5 ``11981c66``);
* ``signoff/secchiara_dmc_spares.toml`` judges it with the same locked
  limits, a [frozen] table from the 1.1 final DEF that keeps ports, pins,
  pin order, outline, placement and clock tree (the spare flops excepted as
  new clock sinks), and goals of at most 3,636 cells added, none removed or
  moved, and a hold slack of at least +6 ps;
* ``make spares-handoff`` builds the hand-off folder with the same files as
  1.1. Its LEF and chain table are those of 1.1, byte for byte, so a parent
  that placed 1.1 places 1.2 unchanged (run t07).

The plan was reviewed on the first layout (run r21), and the review's cases
P1 to P10 are answered in the Secchiara-DMC Design Review. The first layout
clocked most spare flops behind clock gates and was replaced by r22.

====================
Which run signed it
====================

Release 1.2 is not yet signed off. Its record run r23 ran ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit ``ceb4487`` with an
empty build folder. It rebuilt the three layouts, with the final DEFs of
r19 for 1.0 and 1.1 and of r22 for 1.2 (``11981c66``), and judged the three
configurations side by side (``runs/r23_record_run.rst``). All three
printed ``SIGNOFF PASS``: 1.0 with 28 checks, 1.1 with 29 and 1.2 with 29,
its goals met (3,196 cells added, none removed or moved, hold +9.9 ps at
FF), and the project's checks passed on the three layouts. Setup at SS is
+40.5 ps in sign-off (+41.7 ps in 1.1), power 156.2 mW and drop 1.19%
(estimates). The release run with the release bars and the tag ``v1.2``
are still to come.

The figures of the 1.2 stage against those of release 1.1 (run r19) are
given in the following table. Slack, crossings and tolerance are those of
the stage's own timing on the sign-off extraction and of the project's
crossing report (run r22).

=========================================  ===================  ===================
Figure                                     1.1, run r19         1.2, run r22
=========================================  ===================  ===================
Setup slack, functional, SS                +34.0 ps             +32.8 ps
Hold slack at FF, functional and shift     +4.0 and +4.0 ps     +9.9 and +9.9 ps
Setup slack, csr_clk to core_clk, SS       +34.0 ps             +32.8 ps
Hold slack, core_clk to csr_clk, FF        +14.7 ps             +26.1 ps
Skew tolerance of csr_clk, late and early  34.7 and 42.3 ps     46.1 and 42.3 ps
Cells after routing                        88,837               92,033
Standard-cell area                         13,764 um2           14,009 um2
Hold buffers, share of cell area           3.35%                4.22%
Leakage of the cells at SS                 0.971 mW             0.975 mW
Clock insertion at SS, median and latest   278.4 and 317.6 ps   278.5 and 319.0 ps
Skew at SS and FF                          22.7 and 24.8 ps     25.3 and 27.7 ps
=========================================  ===================  ===================

The worst setup path of 1.1, from ``starvation_limit[1]`` to the urgency
flag of the class-2 queue, lost 9.0 ps against 1.0, 7.7 ps of it to the
ECO inverter ``eco_cell_16`` tapped onto net ``_044073_``, which was
rerouted from 7.6 to 11.0 um and gave its driver a third load (run v12).

========================================
What is not signed off or was not run
========================================

* The release bars were not applied yet: the release run gives them.
* The power and drop figures and the Liberty arcs through the macros rest on
  the register file's typical-only views. They are estimates.
* No fix has been made in metal on a copy of the layout, so the metal-only
  procedure, the chain link of a used spare flop and the don't-touch setting
  in a later stage are planned, not tried (Secchiara-DMC Design Review,
  cases P2, P6 and P9). The cells of the macro channels lie up to 49 um from
  a cluster (case P3).
* The 108 spare flops are left off the scan chains, with D, SI and SE tied
  low, so that the chain table and the patterns of 1.1 hold. A fix that uses
  one stitches it in.
* DRC: each sign-off run judges 71 of the die's 352 windows. The 281 windows
  that the stage changed were judged by three draws with other seeds and by
  clips, with no marker (run r24); the kit's whole deck has not run on the
  whole die in one piece.
* Two mutants survive, as in releases 1.0 and 1.1.
* The known weaknesses of the Secchiara-DMC Integration Notes hold for this
  release.
