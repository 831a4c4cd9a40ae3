.. ============================================================================
.. r12_cut_off.rst  whole run with the record flag, cut off
.. ============================================================================

=============================
r12: Record run, cut off
=============================

The checkout and build folder of run r11 (commit ``9922d42``) ran
``make signoff SIGNOFF_FLAGS=--record``. The flow was already built there,
with the final DEF of run r09 (md5 ``838dd6fd``).

Result
======

The machine stopped while the timing audits (exceptions, constrained,
clocks, sdc) were running, about 45 minutes into the sign-off command. The
run has no verdict and wrote no ``runs/signoff.csv``, and its build folder
and log were lost with the machine.

Up to then, every check that had ended had passed: lock, size, structure,
design, placement, bench, grid, crossings, coverage, equiv, macros, lvs, rtl,
electrical, gatesim, parasitics, corners, slack, mutants (the same two
survivors as in r08), drc (71 of the 352 windows), power, ir and routing.
These lines were read from the live log and are not a sign-off. Run r13
repeats the record run from a clean checkout.
