.. ============================================================================
.. v01_verification.rst  bench, coverage and mutants at RTL freeze
.. ============================================================================

=====================================
v01: Bench, coverage and mutants
=====================================

The RTL of commit ``e1bf69a`` and the testbench of commit ``3221736`` (twelve
runs) were judged with
``signoff run signoff/secchiara_dmc.toml --only lock,design,bench,coverage,mutants``
in a clean checkout of ``3221736``. The run took 9 minutes 35 seconds.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_read_gbps=25.6 bench_write_gbps=25.6

The figures of the run are given in the following table, with those of the
first bench that passed every run (r03, eleven runs) for comparison.

===========================  =============  =============
Figure                       r03            v01
===========================  =============  =============
Read, write (GB/s)           25.6, 25.6     25.6, 25.6
Mutants caught, all          passed         28 of 30
Mutants caught, control      passed         19 of 20
Lines covered                passed         100%
Branches covered             passed         99.7%
===========================  =============  =============

Between the two, the urgent run was made independent of the seed (it had
failed on ten of sixty seeds, because a random back end let the display read
issue before it aged), four surviving mutants were answered with new sweeps
of the forward run, and a twelfth run plays the shortest failures of both
buffer models. Every run passed on seeds 1 to 200 in a build with sign-off's
options.

The two survivors are a register of the read lookup that exists only in the
cycle after a pop, and a class boost of queue 0, whose level is always 0. The
one uncovered branch is the starvation counter saturating at 65,535 cycles.
