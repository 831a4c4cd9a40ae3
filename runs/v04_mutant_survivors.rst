.. ============================================================================
.. v04_mutant_survivors.rst  proofs of the two surviving mutants
.. ============================================================================

========================================
v04: The two surviving mutants
========================================

The mutants check of the whole run r08 (commit ``ae9c26d``) caught 28 of the
30 mutants of the whole draw. Its ``mutants.csv`` lists the two survivors as
follows:

.. code-block:: text

   8,all,survived,,"rtl/dmc_read_lookup.sv:158: u_read_lookup.decide_upper_first
     stuck at 1 in 'if (head_pop) begin', in the logic of u_read_lookup.decide_upper_first"
   11,all,survived,,"rtl/dmc_class_arbiter.sv:63: 'blocked_queue == 2'(queue)' stuck
     at 1, in the logic of u_class_arbiter.g_level[0].boosted"

The check's own proof logs of both mutants are empty, so the check found
neither an equivalence nor a difference and counted both as survivors. This
record gives the reason why the ports cannot see either mutant and the proofs
that were tried. Neither proof found an answer, so both mutants stay listed
survivors, and the bench is unchanged.

Mutant 8
========

The mutant loads ``decide_upper_first`` in every cycle instead of only on a
pop. The register is read in two places. A read queue stores
``enqueue_upper_first`` only in the cycle of an enqueue, and the return path
uses ``direct_upper_first`` only for a direct issue. Both need
``decide_valid``, which is high exactly in the cycle after a pop, and in that
cycle the mutant holds the value loaded at the pop, as the design does.

In every other cycle the changed bit still reaches the return path, because
``write_direct_entry`` is loaded in every cycle and becomes the fetch entry
while the tracker is empty and nothing is written. There it sets the low bit
of ``bank_forward_row`` and the fetch source. The banks use the forward row
only under ``bank_forward_valid``, and the fetch source is registered only on
a fetch, and both need ``fetch_valid``, which is low in that state. No port
and no macro pin can differ, so no bench check can catch the mutant.

Mutant 11
=========

The mutant boosts queue 0 whenever the intake is blocked at a level below
``pick_level[0]``, whatever queue is blocked. The level registers of queue 0
are reset to 0, loaded with 0 (the queue's class) and only ever lowered by a
boost, so they stay 0 after reset. Then ``any_urgent`` equals
``any_eligible`` in queue 0, and ``pick_level[0]`` is 0 whenever
``pick_any[0]`` is high, where no level is lower. While ``pick_any[0]`` is
low, ``pick_level[0]`` reads 2 and the mutant can lower ``level[0]``, but the
arbiter reads ``level[0]`` only together with ``pick_any[0]``. The choice of
queue never changes. A difference needs a nonzero level in queue 0, which
only a start without reset can hold.

Proofs
======

Each mutant was written as a patch of the RTL (``tests/fixtures``) and proved
with ``tools/prove_mutant.sh``. The script synthesizes the patched copy as
the flat synthesis does, writes the reference of the unmutated RTL, and
proves the two equal after a reset of both clock domains, with ``scan_mode``
and ``scan_en`` held at 0. The whole block ended without an answer, so the
later runs box the modules outside the read path. Each box is the same RTL in
both designs and its pins are compared, so a proof of the cut would have
covered the block. The cut of mutant 8 cannot be smaller, because its
changed bit reaches the read queues, the return path and the banks.

All runs used 4 threads on the RTL of ``cd39047``, unchanged since the freeze,
while other jobs held the machine's load between 9 and 26. The whole-block
runs used an earlier form of the script that ran the flat synthesis script
unchanged. The cut runs used the script of ``fade2d0`` apart from its check
of the changed files, which was rewritten after them. The bad input ran at
``a6f19f2``.

The following table lists the runs. The time is that of the whole script,
synthesis included. The runs of the first four rows ran two at a time.

===========================  ======  =========  ==========  ===========  =========
Input                        Cut     Registers  Budget (s)  Exit status  Wall time
===========================  ======  =========  ==========  ===========  =========
Mutant 8                     none    19,111     1,200       2            22 min
Mutant 11                    none    19,111     1,200       2            22 min
Mutant 8                     read    6,394      900         2            15 min
Mutant 11                    read    6,394      900         2            15 min
Mutant 11                    queues  2,675      600         2            9 min
Issue ID inverted (bad)      read    6,394      1,200       1            2 min
===========================  ======  =========  ==========  ===========  =========

The read cut boxes the register file, the event holds, the tag array, the
write intake, the drain engine, the AR intake and the command port. The
queue cut also boxes the read lookup, the return path and the banks, leaving
the three read queues and the arbiter. The registers are those of the
mutant's netlist as synthesis counted them.

Every run of a mutant stopped at its budget while it was still looking for a
relation between the registers of the two designs, and none found a trace in
which the designs part. In the queue cut of mutant 11, the checker named the
issue outputs at the command port (``read_valid``, ``read_addr`` and 194 more
pins) as the points that differ. For mutant 8 it named the data input of
``decide_upper_first`` as the one point whose change would mend all.

The bad input, a patch in ``tests/cases`` that inverts the issue ID, was
rejected with a difference at ``s_axi_rid[0]``, and ``make
prove-mutants-bad`` passed. A patch that changes a boxed module is refused
before synthesis (exit status 5 at ``a6f19f2``, seen with the arbiter boxed).

As a check of the job itself, the whole-block netlist of mutant 11 was proved
by hand against a reference written from the mutated RTL, with the same job
and a budget of 300 s. It passed in 71 s, so the reset and the constants are
accepted, and what stays open is the relation that each mutant needs. For
mutant 8 that relation holds only while ``decide_valid`` is high, and for
mutant 11 it is an invariant of the level registers of queue 0.

Results
=======

The bench was not changed. The partial run ``signoff run
signoff/secchiara_dmc.toml --only lock,design,bench,coverage,mutants -j 4``
on a clean checkout of ``06c72ac`` took 10 minutes 10 seconds and printed:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 175 s
   PASS  mutants      2 of 2 items passed, 607 s
           note: survivor 8 (all): rtl/dmc_read_lookup.sv:158: ...
           note: survivor 11 (all): rtl/dmc_class_arbiter.sv:63: ...

The following table compares it with the check of r08.

===========================  =============  =============
Figure                       r08            v04
===========================  =============  =============
Mutants caught, all          28 of 30       28 of 30
Mutants caught, control      20 of 20       20 of 20
Survivors                    8 and 11       8 and 11
Lines covered                100%           100%
Branches covered             99.7%          99.7%
===========================  =============  =============

Not run
=======

No proof was given more than 1,200 s, and none ran on an idle machine. The
bench-only run was not made, because the bench is unchanged. The checker's
hint files, which can carry a relation to be checked, were not written. No
open equivalence tool was tried in place of the checker. The proofs hold
``scan_mode`` at 0, so scan mode is not covered. The two mutants are not
proved equivalent, and the argument above rests on reading the RTL.
