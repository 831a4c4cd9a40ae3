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

Fourth round
============

A fourth round, at commit ``160f100``, grants a best-effort read by
starvation while display and CPU reads are both eligible and class 1 is not
starved. It runs after the first round with both streams on, the CPU reads
kept two deep and the display queue full, at ``starvation_limit`` = 64.
Class 0 has an eligible read in every cycle, so the arbiter grants class 1
only when it is starved, and every CPU grant of the round is itself a
starved grant. Class 2 still reaches its limit, because a count is cleared
only by a grant to its own queue or by the queue having no eligible read,
and a class-2 queue that is starved while class 1 is not gets the next
grant. A read of EVENTS after a grant could therefore not tell the two
events apart without a clear between them.

The round first reads bit 4 set after a CPU grant. The best-effort read is
sent so that its grant falls about 40 cycles after the next CPU grant.
EVENTS is cleared 6 cycles after that CPU grant and must read 0 before the
best-effort command. At the grant the bench requires that a display read and
a CPU read accepted 8 cycles earlier were both still waiting, that the last
CPU grant came fewer than 64 edges before (so that the CPU queue's count was
below the limit), and that the clear landed more than 4 edges after the CPU
grant and no later than the best-effort grant. The 4 edges are the two
``csr_clk`` cycles within which the EVENTS field text sets a bit. EVENTS is
read 6 cycles after the command, and no lower-class command may be taken
before the read completes. Bit 4 must then be set, and the model is told of
the grant as in the other rounds. This follows the sentence of the Class
arbiter section that a starved grant is a grant to a class-1 or class-2
queue that is starved while a queue of a higher class has an eligible read
in the same cycle, and the EVENTS field text that every starved grant sets
the bit.

The first round accepts a CPU command up to ``starvation_limit`` edges
before the grant, which admits a CPU queue that has just reached the limit.
The fourth round asks for fewer than 64 edges between the two grant cycles.

The four-state simulator passed ``+test=extremes`` with seeds 1, 2 and 3.
The round printed the lines below, shown here without the round's name.

.. code-block:: text

   seed 1: AR at edge 5463, CPU grant at 5491, clear at 5501, grant at 5531,
           read back by 5543
   seed 2: AR at edge 5535, CPU grant at 5563, clear at 5573, grant at 5603,
           read back by 5615
   seed 3: AR at edge 5517, CPU grant at 5545, clear at 5555, grant at 5585,
           read back by 5597

``make eco-bench-four-state`` passed 12 of 12 runs in 17 s. The bench step
of the sign-off command (``signoff run signoff/secchiara_dmc_eco.toml
--only lock,design,bench -j 1``) printed the first line below, and its
``extremes`` log ends with the other lines.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 180 s
   best effort over display and CPU reads: AR at edge 5483, CPU grant at
     5511, clear at 5521, grant at 5551, read back by 5563
   SUMMARY extremes: 38647 checks, 0 errors, 3755 reads, 266 writes, 12275 core cycles
   BENCH PASS

The round added the figures of the following table to ``extremes``. The
first column is a four-state run of the parent commit ``aa0c7df``.

==========  ==================  ==================  ==================
Figure      Four-state,         Four-state,         Sign-off bench,
            seed 1, aa0c7df     seed 1, 160f100     160f100
==========  ==================  ==================  ==================
Checks      36,202              38,615              38,647
Cycles      11,641              12,255              12,275
Reads       3,461               3,755               3,755
==========  ==================  ==================  ==================

The new check was seen to fail on a bad input. The patch in
``tests/cases/`` sets the flag for class 2 only when exactly one of classes
0 and 1 has an eligible read. It was applied by hand to a copy of the
patched sources at ``160f100``, and the four-state simulator ran
``+test=extremes`` with seed 1 on the copy, with the result of the
following table.

==============================================  ======  ====================================
Input                                           Errors  Failing line
==============================================  ======  ====================================
``eco_starved_grant_one_higher_class.patch``    1       best effort over display and CPU
                                                        reads: EVENTS 00000008 misses the
                                                        starved grant due at edge 5533
==============================================  ======  ====================================

No other check failed. The round at limit 1 also grants class 2 while
display and CPU reads wait, but its CPU grants set the bit as well. The
model's check did not fire either, because the model judges a bit only from
16 cycles after its event, and the read is issued sooner than that.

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
