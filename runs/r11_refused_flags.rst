.. ============================================================================
.. r11_refused_flags.rst  whole run with the record and release flags at once
.. ============================================================================

===============================================
r11: Record and release bars in one run refused
===============================================

A clean checkout of commit ``9922d42`` with an empty build folder ran
``make signoff SIGNOFF_FLAGS="--record --release"``, meant as the closing
run and the release run in one.

Result
======

The sign-off command refused the two flags together and printed:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

It judged nothing, and ``runs/signoff.csv`` was not written. The flow
(synthesis to GDS and views) and the project's checks ran, and the project's
checks passed 6 of 6: floorplan, clock report, crossing report, scan shift,
four-state reset and random-start simulation.

What follows
============

The record and the release are two whole runs, one after the other: a run
with ``--record`` whose ``runs/signoff.csv`` is committed, and then a run
with ``--release`` from a clean checkout of that commit, which compares its
figures with the record. Runs r13 and r14 are those two runs.
