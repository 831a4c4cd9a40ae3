.. ============================================================================
.. v09_four_state_bench.rst  whole bench in four-state simulation
.. ============================================================================

==================================================
v09: The whole bench in four-state simulation
==================================================

The sign-off command runs the bench two-state, so an X at a port has never
been judged by the bench. Run v07 ran ``+test=extremes`` under the
four-state simulator and found, in passing, that ``+test=backpressure`` and
``+test=random +seed=1`` failed there on the 1.0 sources, while the sign-off
command's bench step passed both. This run finds the cause and runs every
bench run four-state on both releases.

Cause
=====

Each failure was the check that a back-end write-data beat is held until
``be_wd_ready``:

.. code-block:: text

   backpressure cycle 146: back-end write data dropped or changed before be_wd_ready

A copy of the scoreboard printed the beat at each failure. In all 25
failures of ``backpressure`` (seed 1, 1.0 sources at ``4bc6c55``) the beat
was valid and equal to the held one under ``===``, and the bytes that read X
were exactly the bytes without a strobe:

.. code-block:: text

   cycle 146 xbytes c3c3c3c3 strb 3c3c3c3c overlap 00000000
   cycle 180 xbytes ffff0000 strb 0000ffff overlap 00000000

Those bytes come from macro words that no write has filled, which the
macro model leaves X. The check compared the beat with ``==``, which gives X
on such a beat, so the check failed though nothing had changed. The design
is not at fault, and the data checks of the scoreboard, which look only at
strobed bytes, passed.

Fix
===

The 1.1 bench patch in ``eco/`` now compares the held beat with ``===``
(commit ``39ef31f``). Two-state runs read it as before. The 1.0 bench in
``tb/`` is frozen with release 1.0 and keeps ``==``. ``make
eco-bench-four-state`` runs every bench run of the patched copy under the
four-state simulator, from the runs that the design description lists, and
passes a run only on exit status 0, its ``BENCH PASS`` line and no error
line (``scripts/bench_four_state.sh``). It is one of the 1.1 project checks
of ``make signoff`` and a CI step.

Results
=======

The runs of the following table used the script and bench patch of commit
``2f30b7d``, with seed 1, one at a time, while the release run r19 ran
beside them.

==================================  ==========  ======  ==================================
Sources                             Runs        Passed  Failed
==================================  ==========  ======  ==================================
1.0 sources and bench (``tb/``)     12          10      ``backpressure`` (25 errors),
                                                        ``random +seed=1`` (12 errors)
1.1 patched copy                    12          12      none, in 22 s
1.1 copy, drain engine that         12          7       ``reset_core``, ``forward``,
inverts a held beat (bad input)                         ``full``, ``backpressure``,
                                                        ``random +seed=1``
==================================  ==========  ======  ==================================

The bad input is ``tests/cases/eco_write_data_changed_in_hold.patch``,
applied by hand to a copy of the patched sources. Its first error was the
check of the held beat:

.. code-block:: text

   reset_core cycle 374: back-end write data dropped or changed before be_wd_ready

The sign-off command's bench step on the patched copy, run as ``make
eco-bench`` runs it but on one core, printed after the change:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 253 s

The coverage and mutant steps of the 1.1 configuration then ran on the
changed bench (``signoff run signoff/secchiara_dmc_eco.toml --only
lock,design,bench,coverage,mutants -j 2`` at commit ``54452a9``, with the
release run beside it) and gave the figures of v06:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 346 s
   PASS  bench        17 of 17 items passed, 428 s
   PASS  mutants      2 of 2 items passed, 1102 s
         note: survivor 8 (all): .../eco/src/rtl/dmc_read_lookup.sv:158
         note: survivor 11 (all): .../eco/src/rtl/dmc_class_arbiter.sv:65

Lines were covered at 100% and branches at 99.7%. The mutants were caught
28 of 30 in the whole draw and 20 of 20 in the control draw, whose two
other mutants the command found equivalent.

Not run
=======

- Only seed 1 was run four-state.
- The 1.0 bench keeps the ``==`` compare, so its ``backpressure`` and
  ``random +seed=1`` runs fail under the four-state simulator. This is a
  fault of the bench check, not of the 1.0 design, and it is listed in the
  README.
- The other stability checks of the scoreboard (R, B, the back-end command
  and the AXI4-Lite responses) still compare with ``==``. None of them failed
  four-state, because those ports carry no X in these runs.
