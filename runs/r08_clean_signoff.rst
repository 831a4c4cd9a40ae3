.. ============================================================================
.. r08_clean_signoff.rst  whole sign-off of the final flow
.. ============================================================================

=========================================
r08: Whole sign-off with the record check
=========================================

A clean checkout of commit ``ae9c26d`` with an empty build folder ran
``make signoff``. Against r07, this commit adds the bench check of run v02,
runs the scan shift simulation on the routed netlist, builds the three
Liberty views in ``make signoff``, and holds ``runs/signoff.csv`` from r07,
so that the record check compared this run's figures with it. The RTL, the
constraints and the layout scripts are those of r07, and the final DEF came
out the same.

The run printed ``SIGNOFF PASS`` with 29 checks passed, and the project's
checks passed 4 of 4.

Run time
========

The following table gives the time of each part, from the files' times in
the build folder.

==================================  ============
Part                                Time
==================================  ============
Synthesis to GDS and views          7 min
Sign-off command                    93 min
Project's checks                    12 min
Whole ``make signoff``              111 min 58 s
==================================  ============

The timing audits ran for 93 minutes this time, against 81 in r07, on the
same layout and with no other run on the machine.

Sign-off report
===============

The command printed the following lines (notes shortened).

.. code-block:: text

   PASS  bench        17 of 17 items passed, 137 s
   PASS  mutants      2 of 2 items passed, 440 s
           note: survivor 8 (all): rtl/dmc_read_lookup.sv:158
           note: survivor 11 (all): rtl/dmc_class_arbiter.sv:63
   PASS  gatesim      24 of 24 items passed, 619 s
   PASS  lvs          7 of 7 items passed, 757 s
   PASS  slack        36 of 36 items passed, 950 s
   PASS  drc          3 of 3 items passed, 1218 s
   PASS  ir           2 of 2 items passed, 1458 s
   PASS  routing      5 of 5 items passed, 1631 s
   PASS  exceptions   3 of 3 items passed, 5586 s
   PASS  constrained  19 of 19 items passed, 5587 s
   PASS  clocks       13 of 13 items passed, 5587 s
   PASS  sdc          22 of 22 items passed, 5589 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS secchiara_dmc: 29 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults

Every other check passed as in r07. The mutants check caught 28 of 30
mutants and 20 of 20 in the control set. The figures equal those of r07
(setup +71.2 ps at SS, hold +4.8 ps at FF, 156.2 mW, 88,502 cells), and
the record check found all 17 within their bounds.

Project's checks
================

The scan shift simulation read the routed netlist
(``build/finish/secchiara_dmc.final.v``) and printed
``SCAN PASS 16 chains, 3792 cycles of 10 ns, longest chain 1264``. The
floorplan check, the clock report and the four-state reset check printed
the same lines as in r07.

Not run
=======

As in r07, the DRC deck judged 71 of the die's 352 windows, and the
register-file macro was taken as its LEF pins for DRC and LVS.
