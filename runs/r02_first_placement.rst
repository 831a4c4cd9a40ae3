.. ============================================================================
.. r02_first_placement.rst  first placement of the full RTL
.. ============================================================================

==============================
r02: First placement
==============================

The RTL of commit ``c4c34c7`` (read-queue depth 12) was synthesized and taken
through the floorplan, pin, macro, tap, grid, scan-swap, stitch and placement
stages of commit ``862cab4`` with ``make place``. The outline was derived from
the netlist's cell area after the scan swap, 12,286 um2, at 52% and 3:1.

The stage summary reported the following lines.

.. code-block:: text

   floorplan: cell area after scan            12285.9 um2
   floorplan: core                            312.876 x 104.220 um
   place: cells                     79621
   place: utilization                54.4 %
   place: setup WNS                  53.5 ps
   place: failing endpoints             0

Outline
=======

The plan's outline of about 274 x 91 um rested on 8,300 um2 of cells after
scan. A first placement on that outline reached 73% utilization and missed
setup by 80 ps (308 endpoints), with the worst paths from the write intake's
merge decision to the tag array's busy flags. With the measured area the core
is 312.9 x 104.2 um, the slow-corner setup slack at placement is +53.5 ps in
the functional mode, and no endpoint fails. The outline follows the measured
area until the RTL is frozen, when it is fixed.

Not checked
===========

Hold, the clock tree and routing were not part of this run. The slack
counts ideal clocks and estimated wires.
