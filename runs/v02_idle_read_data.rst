.. ============================================================================
.. v02_idle_read_data.rst  bench check that caught mutant 104
.. ============================================================================

========================================
v02: Idle read data beside writes
========================================

The mutants check of the whole run r07 (testbench of ``3221736``) caught 19
of the 20 control mutants. The survivor held the data-macro read enable of
bank 3 high:

.. code-block:: text

   note: survivor 104 (control): rtl/dmc_buffer_bank.sv:77: g_bank[3].u_bank.drain_grant
         stuck at 1 in 'forward_grant || drain_grant', in the logic of
         g_bank[3].u_bank.data_read_enable

Cause
=====

The bank's own assertion, that a macro never reads a row in the cycle that
writes it, fires on this mutant at the first write into slot 0, and the bench
fails with it. The mutants check simulates the RTL without assertions,
however, and the valid data at the ports never differs. Drain data and
forwarded data are captured one cycle after their grants, from reads the
mutant leaves alone. The only trace is on ``s_axi_rdata`` between beats, where
the R output register keeps reloading from the bank that served the last
forwarded read, and no check watched the pins there.

Fix
===

Commit ``6f9882a`` ends the forward run with one phase for each bank. With
the high watermark at 200, so that nothing drains, the phase writes a burst,
reads it back as a forward, then sends a merge into that burst and a write
that allocates a new entry in the bank. Until both B responses arrive, it
checks that ``s_axi_rdata`` keeps the read's last beat whenever ``s_axi_rvalid``
is low. The interface document now states that writes alone never move
``rdata``. The RTL is unchanged.

Results
=======

In a scratch copy with the mutant applied to bank 3 and the bank's assertion
removed, the bench failed only in the forward run, on the new check. The
partial run ``signoff run signoff/secchiara_dmc.toml --only
lock,design,bench,coverage,mutants -j 4`` on ``6f9882a`` took 8 minutes 50
seconds and printed:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  mutants      2 of 2 items passed, 526 s
   figures: bench_read_gbps=25.6 bench_write_gbps=25.6

The following table compares the two runs.

===========================  =============  =============
Figure                       r07            v02
===========================  =============  =============
Mutants caught, all          28 of 30       28 of 30
Mutants caught, control      19 of 20       20 of 20
Lines covered                100%           100%
Branches covered             99.7%          99.7%
===========================  =============  =============

The two survivors of the whole set remain those listed in the README (a
register of the read lookup that exists only in the cycle after a pop, and a
class boost of queue 0, whose level is always 0). The new check relies on
``rdata`` between beats, which AXI leaves undefined, so it must change if the
block ever lets ``rdata`` move between beats for another reason.
