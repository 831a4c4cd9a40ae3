.. ============================================================================
.. v10_more_starved_rounds.rst  bench of three more starved-grant cases
.. ============================================================================

=======================================================
v10: Bench of three more starved-grant cases of 1.1
=======================================================

Runs v06 and v07 left three rules of EVENTS.starved_grant without a bench
round. A best-effort read had never been granted by starvation beside a CPU
read that was not starved, no starved grant had come during a register-file
reset, and the starvation counts after a core reset had not been checked.
The bench patch in ``eco/`` now adds one round for each to the starved-grant
sequence at the end of ``+test=extremes``, because the sign-off command
accepts at most 12 bench runs and the bench already has 12. The rounds were
written from the Class arbiter section and the EVENTS fields of the
specification and from the Resets section of the Interface document, and
they observe the ports only. The three items of the "Not run" list of v07
and the first three of the "Not checked" list of v06 are covered by these
rounds. Both records keep their text.

Checks added
============

In the first round CPU reads (ARQOS 8) are kept two deep at AR with no
display read, at ``starvation_limit`` = 24, and one best-effort read is sent.
At its command the bench requires that a CPU read accepted 8 cycles before
the grant was still waiting, that a CPU command was taken within the limit
before the grant, so that the CPU queue's count was below the limit, and that
no display read was open. EVENTS.starved_grant must then be set. This follows
the sentence of the Class arbiter section that a starved grant is a grant to
a starved class-1 or class-2 queue while a queue of a higher class has an
eligible read in the same cycle. The converse is given exactly by the next
sentences, that a grant to a starved queue while no higher class has an
eligible read is not a starved grant. The round of v06 with a CPU read over a
best-effort queue raised by a display read already checks it, so no new round
was added for it.

In the second round ``starvation_limit`` is written to its reset value of
256, so that the register-file reset leaves the grant where it was. With the
display stream running, ``csr_rst_n`` is asserted, and 12 core cycles later a
best-effort read is sent. It is granted by starvation during the reset, and
the pin is released 40 core cycles after its command. The Interface document
states no cycle-level boundary for an event during a register-file reset, so
the bench requires the register edge of the event to be edge 8 of the reset
or later and at least 8 register edges before edge 1 of the release. Bit 4
must read 0 in the first access after the release and again 20 cycles later,
and a starved grant after the release must set it. This follows the
sentence of the Register-file reset alone section that ``csr_rst_n`` clears
the EVENTS bits and that core events that come during the reset are lost.

In the third round a best-effort read has waited 12 cycles against the
display stream at limit 24 when a core reset comes. The reset is held for 8
cycles, and the read must get no command. After the release and 150 cycles
in which the display queue fills again, a new best-effort read is sent.
EVENTS is read back to back until 24 edges after its AR handshake, and every
read that completes by then must show bit 4 clear. The grant cycle of the
read must end at least 24 edges after the handshake, with a display read
accepted 8 cycles earlier still waiting, and bit 4 must then be set. This
follows the sentence of the Core reset alone section that the starvation
counts restart from 0, so that no grant is starved until a queue has waited
``starvation_limit`` cycles again.

A count is cleared by a grant to its queue or by the queue having no
eligible read (Class arbiter section), and the core reset empties the
queues. A count that only the reset fails to clear is therefore cleared in
the first cycle after the reset, and no check at the ports can see it. The
third round catches a count that is held through the reset and while its
queue has no eligible read.

Results
=======

On the patched copy at commit ``7514095``, the four-state simulator passed
``+test=extremes`` with seeds 1, 2 and 3. Seed 1 printed the lines below,
and seeds 2 and 3 gave the same distance of 28 edges, four EVENTS reads and
register edges of the reset.

.. code-block:: text

   best effort over CPU reads: AR at edge 4875, grant cycle ends at edge 4903
   counts after a core reset: grant cycle ends 28 edges after the AR handshake,
     4 EVENTS reads before
   starved grant in a register reset: event at register edge 139 of the reset,
     22 edges before the release

At the same commit ``make eco-bench-four-state`` passed all 12 runs with
seed 1 in 20 s. The bench step of the sign-off command at commit
``b35d1aa``, run as ``make eco-bench`` runs it but on one core (``-j 1``),
printed the first line below, and the log of its ``extremes`` run ends with
the other two.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 213 s
   SUMMARY extremes: 36234 checks, 0 errors, 3461 reads, 266 writes, 11661 core cycles
   BENCH PASS

The sequence of ``extremes`` grew as the following table shows. Run alone
three times, the compiled bench of the sign-off step took 1.7 s for
``+test=extremes``, against its budget of 40 s. The four-state simulator's
times include its compilation.

==========  ==================  ==================  ==================
Figure      Four-state,         Four-state,         Sign-off bench,
            seed 1, 954c8e0     seed 1, 7514095     b35d1aa
==========  ==================  ==================  ==================
Checks      30,695              36,202              36,234
Cycles      10,329              11,641              11,661
Reads       2,809               3,461               3,461
Run time    \-                  3.2 to 3.4 s        1.7 s
==========  ==================  ==================  ==================

Each new check was seen to fail on a bad input. The patches in
``tests/cases/`` were applied by hand to a copy of the patched sources at
``7514095``, and the four-state simulator ran ``+test=extremes`` with seed 1
on each copy, with the results of the following table.

==========================================  ======  ====================================
Input                                       Errors  Failing line
==========================================  ======  ====================================
``eco_starved_grant_class_0_only.patch``    2       best effort over CPU reads: EVENTS
                                                    00000008 misses the starved grant
                                                    due at edge 4905
``eco_event_kept_in_register_reset.patch``  1       starved grant in a register reset:
                                                    after the release: register 018
                                                    reads 00000010, expected 00000000
                                                    under mask 00000010
``eco_counts_kept_in_core_reset.patch``     4       counts after a core reset: EVENTS
                                                    bit 4 read set at edge 7743, 24
                                                    edges after the AR handshake
``eco_counts_not_reset.patch``              0       none
==========================================  ======  ====================================

The flag beside class 0 only also failed the model's check of the same read.
The event held through the register reset read 0 in the first access after
the release, because the register file records it only once its logic runs,
and failed the read 20 cycles later. The counts held through the core reset
also failed the check of the grant's distance (16 edges after the AR
handshake, limit 24) and two lines of the v07 round at edge 5 of a core
reset. The counts without their reset passed, as explained above.

At commit ``80d790f``, ``make eco-bench-four-state`` passed 12 of 12 runs
again in 17 s, and the coverage and mutant steps of the 1.1 configuration
(``signoff run signoff/secchiara_dmc_eco.toml --only
lock,design,bench,coverage,mutants -j 2``) printed:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 442 s
   PASS  coverage     3 of 3 items passed, 456 s
   PASS  mutants      2 of 2 items passed, 1124 s
         note: survivor 8 (all): .../eco/src/rtl/dmc_read_lookup.sv:158
         note: survivor 11 (all): .../eco/src/rtl/dmc_class_arbiter.sv:65

Lines were covered at 100% and branches at 99.7%, and the mutants were
caught 28 of 30 and 20 of 20 in control, as in v06 and v09.

Not run
=======

- The random-start and four-state reset runs and the whole sign-off were
  not run on this bench.
- Only seed 1 was run for the runs other than ``extremes``.
- The edges at which a register-file reset begins and ends losing events are
  not checked, because the Interface document does not give them. The grant
  of the second round lies well inside the reset.
- A starvation count that only the core reset fails to clear cannot be seen
  at the ports.
- The first round has class 0 idle throughout. No round grants class 2 by
  starvation while class 0 and class 1 both have eligible reads and class 1
  is not starved.
