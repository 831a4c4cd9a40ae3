.. ============================================================================
.. v05_pin_order_check.rst  floorplan check of the pins against their table
.. ============================================================================

=============================================
v05: Pin order check against the pin table
=============================================

The position of every pin is now a committed table, ``doc/pin_order.tsv``.
The pin stage writes it, ``make pin-order`` copies it to ``doc/`` with a
generated header, and ``make handoff`` puts the same table in the hand-off
folder. The floorplan check (``make check-floorplan``) compares the pins of
the placed DEF with the table and fails when a pin differs in edge, layer or
centre, when a pin is on one side only, or when a line of the table does
not parse.

The committed table was generated with ``RUN=r08`` from a build of commit
``cd39047`` with the new pin stage, in an empty build folder. The pin stage
reads the floorplan alone, and the placed DEF of run r08 passed the new check
against this table, so the pins of that build and of r08 are the same.

Check
=====

The check reads the placed DEF and the table, and compares each signal pin
to within half a database unit (0.5 nm). The existing order checks only
require the pins of each edge to rise in interface order, so a pin moved
along the edge without passing a neighbour went unseen before.

Results
=======

On the placed DEF of the build and on that of run r08 the check printed:

.. code-block:: text

   PASS  north-pins             1293 pins on M5 and M7, in interface order, LSB west
   PASS  west-pins              145 pins on M4 and M6, in group order
   PASS  pin-order              1438 pins on the edge, layer and centre of pin_order.tsv
   10 passed, 0 failed

A copy of the placed DEF with the layer and position of ``s_axi_arid[0]`` and
``s_axi_arid[1]`` exchanged failed, with exit status 1:

.. code-block:: text

   FAIL  north-pins             s_axi_arid[1] is out of order
   FAIL  pin-order              s_axi_arid[0]: layer M7, not M5, centre (2.832, 108.960), not (2.652, 108.960)
                                s_axi_arid[1]: layer M5, not M7, centre (2.652, 108.960), not (2.832, 108.960)
   8 passed, 2 failed

A copy with ``s_axi_arid[0]`` moved 36 nm west, still between its
neighbours, passed the order check and failed the new one:

.. code-block:: text

   PASS  north-pins             1293 pins on M5 and M7, in interface order, LSB west
   FAIL  pin-order              s_axi_arid[0]: centre (2.616, 108.960), not (2.652, 108.960)
   9 passed, 1 failed

With the table path set to a missing file, and with a copy of the table in
which one tab of the ``s_axi_wdata[7]`` line was a space, the check failed
with ``pin table /nonexistent/pin_order.tsv is missing`` and ``line 141 of
the pin table is unparsed``.

Layout tool
===========

The check ran under OpenROAD until now. It was run in the layout tool on
the same DEFs, and the following table compares the two. The PASS and FAIL
lines were the same, word for word, in every pair of runs.

==================================  ===================  ===================
Input                               OpenROAD             Layout tool
==================================  ===================  ===================
Placed DEF of r08, previous check   9 passed, 0 failed   9 passed, 0 failed
Placed DEF of r08, new check        10 passed, 0 failed  10 passed, 0 failed
Placed DEF of the build             10 passed, 0 failed  10 passed, 0 failed
Copy with two pins swapped          8 passed, 2 failed   8 passed, 2 failed
Wall time, placed DEF of r08        15.1 s               1.2 s
==================================  ===================  ===================

``make check-floorplan`` therefore runs the check in the layout tool.

Hand-off constraints
====================

``make handoff`` writes the SDC of each mode from a session of the layout
tool on the final design and the hand-off's parasitics, and checks that the
written file sources no file and gives the same worst setup and hold slack
at SS when read back. A clean checkout of ``43230f9`` ran ``make handoff``
from an empty build folder in 10 min 17 s and printed:

.. code-block:: text

   func mode: slack setup 43.035 hold 13.029 ps, as written and as read back
   shift mode: slack setup 4844.414 hold 13.029 ps, as written and as read back

The two SDC files took under half a minute, and the clock report that gives
the measured figures of the skew schedule took 21 s. The floorplan check
passed 10 of 10 on that build, and its pin stage wrote the same table as the
committed one. An earlier clean run of ``1907c16``, with the layout tool's
own extraction and the clock report under OpenROAD, had taken 26 min 46 s on
a loaded machine, 12 minutes of it in the clock report.

Of the twelve files, the GDS and the SPEF carry the date of their writing,
so their sha256 sums in the manifest change with every build of the same
layout. Between two builds of the same layout, the other files were equal
but for the run name in the pin order table.

The check of the make code was given two altered copies of the func file
written on the build of ``cd39047``. With a ``source`` line added, it failed
with ``... sources a file``. With the setup uncertainty of ``core_clk`` raised
from 35 to 135 ps, it failed with ``func mode, constraints/func.sdc and ...
time differently``, since the setup slack went from 61.564 to -38.436 ps.

Not checked
===========

The check reads the placed DEF, not the final one, and compares the layer
and centre of each pin, not its size. The moved pin, the missing table and
the unparsed line were run in the layout tool only. The read-back of the
constraints compares two worst slacks at SS, not each constraint, and the
FF corner is not timed in it. The table is to be generated again from the
release run.
