.. ============================================================================
.. v03_random_start.rst  RTL assertions in runs from a random start
.. ============================================================================

========================================
v03: Assertions from a random start
========================================

The RTL's immediate assertions were judged whenever the synchronized core
reset was high. That reset is the last stage of a three-stage synchronizer,
and in a simulation that starts every register from random values it is
random itself until the stages have been flushed. The new script
``scripts/random_start.sh`` runs the testbench on the RTL with every variable
of ``secchiara_dmc`` and below started from drawn two-state values (seeds 1 to
6) and from all ones. Each start runs ``+test=forward`` and
``+test=reset_core``, 14 runs in all. A run fails on a non-zero exit of the
simulator (any error or failed assertion), on a missing ``BENCH PASS``, or
after 60 s of wall time.

Cause
=====

At commit ``7e152dc``, which holds the RTL of ``cd39047``, 6 of the 14 runs
failed. The script printed:

.. code-block:: text

   random:5   forward       14 s  FAIL (exit 1)
   random:5   reset_core     5 s  FAIL (exit 1)
   random:6   forward       12 s  FAIL (exit 1)
   random:6   reset_core     4 s  FAIL (exit 1)
   ones       forward       13 s  FAIL (exit 1)
   ones       reset_core     4 s  FAIL (exit 1)
   random_start: FAIL (8 passed, 6 failed)

Both runs of each failing start fired the same assertions, which are listed
in the following table. The bench still printed ``BENCH PASS`` in these runs,
because it counts only its own checks.

========  ===============  ==================================  ===============================================
Start     Time (ps)        Instance                            Message
========  ===============  ==================================  ===============================================
random:5  625              ``u_tag_array``                     free of entry 9 that was not chosen
random:6  625              ``u_tag_array``                     free of entry 80 that was not chosen
random:6  625              ``u_return_path``                   R buffer overflow
ones      625              ``u_return_path``                   R buffer overflow
ones      625              ``g_bank[3].u_bank``                strobe row 31 read and written in one cycle
ones      1,875 and 3,125  ``g_queue[0].u_queue.u_age``        alloc_onehot 000000000000 is not one-hot
========  ===============  ==================================  ===============================================

The first core clock edge is at 625 ps. The testbench holds ``core_rst_n``
low from time 0, but the synchronizer passes it on only at the fourth edge.
From all ones, ``rst_logic_n`` stays high for the first three edges (625,
1,875 and 3,125 ps), which are exactly the edges at which the checks fired. A
drawn start fails only where its stages and the state that the checks read
happen to break a check. In a loop of ``reset_core`` runs on the same RTL
before the script was written, seeds 5, 6 and 13 of 1 to 16 failed.

One low edge of ``rst_logic_n`` is not enough either. Where the drawn third
stage is 0 and the second is 1, the logic registers are reset at the first
edge while the port registers, which take ``rst_port_n`` from the second
stage, keep drawn values for another cycle.

Fix
===

Commit ``9805fc6`` gives each of the five modules with assertions
(``dmc_age_matrix``, ``dmc_buffer_bank``, ``dmc_command_port``,
``dmc_return_path`` and ``dmc_tag_array``, all in the core domain) a
simulation-only check enable, kept out of synthesis by ``ifndef SYNTHESIS``.
An initial block clears it, and it is set at the third clock edge in a row
at which the module's reset is low. Three low edges of the last stage mean
that all three stages held 0 at the first of them, so port and logic
registers were reset together, as after a real reset. Every assertion is
then judged only while the reset is high and the enable is set. The register
domain has no assertions.

The enable is itself a variable of the design, so a random start draws it
too. The simulator applies the draw before initial blocks run, which a
small trial design showed at all ones and at two seeds. The all-ones runs
below pass only because the enable starts cleared.

Results
=======

The following table lists the runs. Both random-start runs used the script
as it was committed after them.

=================================  ===========  ====================  ==========
Run                                Commit       Result                Wall time
=================================  ===========  ====================  ==========
Random start, before the fix       ``7e152dc``  8 of 14 runs passed   2 min 12 s
Random start, after the fix        ``9805fc6``  14 of 14 runs passed  2 min 28 s
``reset_core``, seeds 7 to 30      ``9805fc6``  24 of 24 runs passed  not timed
Sign-off lock, design and bench    ``9805fc6``  3 of 3 checks passed  3 min 13 s
Four-state reset check (xprop)     ``9805fc6``  ``XPROP PASS``        2 s
=================================  ===========  ====================  ==========

The run after the fix shared the machine with the sign-off run, which is why
it took longer. The partial run ``signoff run signoff/secchiara_dmc.toml
--only lock,design,bench -j 4`` printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  bench        17 of 17 items passed, 188 s
   figures: bench_read_gbps=25.6 bench_write_gbps=25.6 bench_window_start_ns=1038.8 bench_window_end_ns=4788.8

Synthesis (``make synth``) of ``cd39047`` and of the same tree with the five
fixed files gave netlists with the same sha256
(``8dd9fdf34f697d89ede401ee90b9afa86b975683a140ee71970a8fa40a376deb``), and
all other inputs of both runs had equal sums.

The script was seen to fail on bad inputs in scratch copies. With the
data-macro read enable of every bank tied high, like mutant 104 of run v02 in
bank 3, all 14 runs failed on the bank's assertion, the first at 131,875 ps,
so the checks are live after the reset. With the bench's pass line renamed, the run
failed with ``FAIL (no BENCH PASS)``, with a limit of 2 s with ``FAIL
(time-out after 2 s)``, and with the random start removed from the simulator
command line with ``FAIL (exit 3)``.

Not run were the coverage and mutant checks of the sign-off command, which
also see the new enable logic, the equivalence proofs, and every other
sign-off check. The bench under the sign-off command still starts from its
own default state, not from a random one. The script is not yet a target of
the Makefile or one of the project's checks.
