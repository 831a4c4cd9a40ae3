.. ============================================================================
.. v07_review_cases.rst  bench of review cases E5 and E6
.. ============================================================================

====================================================
v07: Bench of review cases E5 and E6 of release 1.1
====================================================

Review cases E5 and E6 of release 1.1 had no test after run v06. The bench
patch in ``eco/`` now adds two sets of rounds to the starved-grant sequence at
the end of ``+test=extremes``, because the sign-off command accepts at most 12
bench runs and the bench already has 12. The rounds were written from the
Class arbiter section and the starvation_limit field of the specification and
from the Resets section of the Interface document. Like the rounds of v06,
they observe the ports only.

Checks added
============

For case E6 the back end's command port is held while four best-effort
fillers, four CPU reads, six best-effort reads and then eight display reads
are queued, each read with an ID of its own. The lower classes are queued
first, so that both are starved when the display reads arrive. After the
release at ``starvation_limit`` = 1 the read commands must show no display
command while both lower classes still have reads to issue, and the classes
of successive commands must alternate while display reads and one lower
class remain. Every read must get its command, and EVENTS.starved_grant must
be set. The reference model is told the window of the starved grants.

For case E5 a best-effort read is sent against the display stream, and its
grant is predicted from its AR handshake. Two calibration rounds without a
reset, with the edge after the grant on a ``csr_clk`` edge in one and not in
the other, measure the distance from the handshake to the end of the grant
cycle, which ends one edge before the command is offered. The two distances
must agree. Ten rounds then assert ``core_rst_n`` so that the predicted grant
cycle ends at edge 1, 2, 3, 4 or 5 of the reset, each in both ``csr_clk``
phases. Each release of a reset moves the display stream by one core cycle
for the next round, and an edge whose rounds did not see both phases fails.
EVENTS.starved_grant must be set for edges 1 and 2, set for edge 3 only when
edge 4 is a ``csr_clk`` edge, and clear for edges 4 and 5. For edges 1 and 2
the command must be offered at the predicted edge, and for later edges it
must not reach the port. The model is told only of the grants that must be
recorded.

The bench's bridge and back end were reset at the pin, so RREADY and
``be_cmd_ready`` fell before edge 1, and no R beat and no command was taken
in the first cycles of the reset, unlike in the calibration. With that
reset, in a copy of the bench of commit c5b0270 run by the simulator, the
grants at edge 2 never reached the port, and the grant at edge 3 set no bit
although edge 4 was a ``csr_clk`` edge:

.. code-block:: text

   grant at core reset edge 2, edge 8152 no register edge: best-effort
     command at edge -1, predicted at 8152
   grant at core reset edge 3, edge 8861 a register edge: EVENTS 00000008,
     expected bit 4 1

The bench can now reset both models after edge 3 (``late_reset``), as the
Interface document has the block's own ports reset, and the new rounds use
it. The other runs keep the reset at the pin.

The arbiter rules give one half of the alternation for any grant timing,
because at limit 1 a lower class that has been passed over once is starved.
The other half, class 0 after every lower-class grant, also needs the grants
to come in consecutive cycles. That holds here with the ideal back end, and
the check follows the field's sentence that a single lower class takes every
other grant.

Results
=======

On the patched copy at commit c5b0270, the simulator passed
``+test=extremes`` with seeds 1, 2, 3, 5 and 7 and ``+test=starved_grant``
with seed 1. The limit-1 round gave the command classes below, with the four
fillers first.

.. code-block:: text

   limit 1, both lower classes waiting: read command classes 2212121212020202020000

Every calibration of these runs gave a distance of 28 edges, and each of
edges 1 to 5 was seen in both phases with the expected bit. The bench step
of the sign-off command, run as ``make eco-bench`` runs it but on one core
(``-j 1``), printed:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 208 s
         pass run/test=extremes: BENCH PASS
   SUMMARY extremes: 30727 checks, 0 errors, 2809 reads, 266 writes, 10349 core cycles

The sequence of ``extremes`` grew as the following table shows. Run again
alone, the compiled bench of the sign-off step took 1.1 s for
``+test=extremes``, against its budget of 40 s. The simulator's times include
its compilation.

==========  ================  ================  ================  ================
Figure      Sign-off bench,   Sign-off bench,   Simulator,        Simulator,
            v06, 4b37743      v07, c5b0270      4bc6c55           c5b0270
==========  ================  ================  ================  ================
Checks      17,953            30,727            17,922            30,695
Cycles      7,289             10,349            7,269             10,329
Reads       1,474             2,809             1,474             2,809
Run time    \-                1.1 s             1.6 to 1.8 s      2.2 to 2.7 s
==========  ================  ================  ================  ================

Each new check was seen to fail on a bad input. The patches in
``tests/cases/`` were applied by hand to a copy of the patched sources, and
the simulator ran ``+test=extremes`` on each copy, with the results of the
following table.

=======================================  ======  =======================================
Input                                    Errors  Failing line
=======================================  ======  =======================================
``eco_hold_kept_in_core_reset.patch``    3       grant at core reset edge 3, edge 8626
                                                 no register edge: EVENTS 00000018,
                                                 expected bit 4 0
``eco_hold_cleared_at_edge_3.patch``     4       grant at core reset edge 2, edge 8152
                                                 no register edge: EVENTS 00000008,
                                                 expected bit 4 1
``eco_class_0_every_other_grant.patch``  1       limit 1, both lower classes waiting: 3
                                                 display commands while both lower
                                                 classes had reads
                                                 (2210101010202020202222)
1.0 RTL with the patched bench and       39      limit 1, both lower classes waiting:
model                                            register 018 reads 00000008, expected
                                                 00000010 under mask 00000010
=======================================  ======  =======================================

The hold kept in the core reset also failed at edge 4 in both phases. The
hold cleared at edge 3 also failed at edge 3 with a ``csr_clk`` edge at edge
4, and the model failed both reads too. On the 1.0 RTL the order checks of
the limit-1 round passed, since the specification gives the order as that of
release 1.0. Its EVENTS check, the three calibrations and the five rounds at
edges 1 to 3 that expect the bit failed, with the model's lines for them and
the 21 errors of v06.

Under the simulator, ``+test=backpressure`` and ``+test=random +seed=1``
fail with "back-end write data dropped or changed before be_wd_ready" on the
1.0 sources and on the copy before this change alike. The sign-off bench
step passes both.

Not run
=======

- The coverage and mutant steps of the sign-off command, the random-start
  and four-state runs (``make eco-random-start eco-xprop``) and the whole
  sign-off were not run.
- The half of the limit-1 alternation that depends on grant timing is not
  checked with a back end that stalls.
- The unchecked items of v06 other than case E5 remain: an event during a
  register-file reset, the starvation counts after a core reset, and a
  class-2 grant by starvation beside a class-1 read that is not starved.
