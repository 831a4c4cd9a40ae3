.. ============================================================================
.. t05_flat_parent.rst  placement trial with the parent timed flat
.. ============================================================================

======================================================
t05: Placement trial with the parent also timed flat
======================================================

The sign-off command's notes on closing (section "asap7, at 20,000 cells and
more") report that a parent which timed a block flat, with both netlists and
each one's parasitics, found hold inside the block 4 to 6 ps worse than the
block timed alone. The placement trials t02 to t04 timed the parent with the
block's model only, and compared the model with the block timed alone at
its ports. This run times the same parent flat as well.

``make trial-flat`` (commit ``aa61f4c``) links the hand-off netlist into the
trial's parent netlist and reads the parent's parasitics and the hand-off
SPEF below ``u_block``. The constraints are the parent's (``trial/trial.sdc``)
with the block's own derates, crossing margins and functional mode on its
scan pins added (``trial/flat.sdc``), since the model held them. Each corner
is timed in a session of its own. The interface paths of the parent are
timed as in the model's session, a launch into the block through the
block's pin to its registers, and ``trial/compare_flat.py`` sets them
against the model's parent timing. The paths from the block's registers to
its registers are timed as well. The report has no limit of its own.

At commit ``eb108fd``, in the build folder of run v11 (final DEFs md5
``838dd6fd`` and ``3c7e429e``, those of r19), ``make handoff RUN=t05`` and
``make eco-handoff RUN=t05`` wrote both hand-off folders, with manifests
naming the commit and the run. ``make trial trial-flat`` then ran on each,
with four threads; the flat block of the trial's own port check read the
parasitics of sign-off run r19. Both trials passed 11 of 11, with the
figures of t03 and t04.

Release 1.1
===========

.. code-block:: text

   Setup at SS: 1293 interface paths, worst slack in ps
     interface  dir   paths      model       flat flat-model
     AR         in       62    +625.84    +625.84      +0.00
     B          out      13    +826.09    +827.52      +1.43
     R          out     270    +901.53    +902.67      +1.14
     RD         in      257    +509.28    +509.32      +0.04
     WD         out     290    +798.52    +799.60      +1.08
     largest difference of one path: +1.43 ps (n_s_axi_bid_6)
     without a check on either side: 8 (n_be_rd_last n_be_rd_tag_0 ... n_s_axi_wlast)
     worst setup inside the flat block at SS: +36.71 ps, 19134 register clock pins

   Hold at FF: 1293 interface paths, worst slack in ps
     AR         in       62    +101.45    +101.46      +0.01
     R          out     270     +19.41     +19.73      +0.32
     RD         in      257     +47.23     +47.20      -0.03
     WD         out     290     +29.10     +29.14      +0.04
     largest difference of one path: +0.90 ps (n_s_axi_rdata_147)
     worst hold inside the flat block at FF: +4.05 ps, 19134 register clock pins

The lines shown are those of the largest groups and of the largest
differences; the report (``build/eco/trial/flat_summary.txt``) gives all 16
groups of each corner. No interface path differs from the model's figure by
more than +1.43 ps in setup and +0.90 ps in hold, and no flat figure is more
than 0.03 ps worse than the model's. The eight unread inputs have a check on
neither side, as in t02 to t04.

Release 1.0 gave the same interface figures within 0.11 ps, the same worst
hold inside the block (+4.05 ps at FF), and +45.74 ps of setup inside it at
SS, where 1.1 has +36.71 ps on the crossing that the ECO slowed.

Hold inside the block
=====================

The worst hold inside the flat block, +4.05 ps at FF, is the figure of the
block timed alone in the same tool on the same extraction (run v11, clock
pin transition report, core_clk column), so the parent's flat timing took
nothing from it here. Its path is a scan shift link, from the QN of one
write-data beat register of the drain engine to the SI of the next, with
the functional clock's 8 ps of hold uncertainty; the scan flops' hold arcs
at SI carry no condition on the scan enable, so the functional mode times
them too. The 4 to 6 ps of the notes were therefore not seen with this
parent, whose clock reaches the block's pins through short wires with an
ideal edge. A parent whose own tree drives the pins with another
transition is covered by the clock pin transition report of run v11, which
found no change of this figure from 5 to 160 ps.

Not run
=======

* The parent is the trial's stand-in parent; a parent with its own clock
  tree and a different extraction of its wires was not timed.
* The flat timing is the layout tool's, not the sign-off command's.
