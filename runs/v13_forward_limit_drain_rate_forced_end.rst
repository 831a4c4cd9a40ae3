.. ============================================================================
.. v13_forward_limit_drain_rate_forced_end.rst  bench of three 1.1 faults
.. ============================================================================

==================================================================
v13: Bench of the forward limit, the drain rate and the forced end
==================================================================

Three bench tasks were written from the specification and the Interface
document for rules that the 1.1 RTL, which release 1.2 carries, does not
keep. The sign-off command accepts at most 12 bench runs, so the tasks run at
the end of existing runs: ``forward_limit`` and ``drain_rate`` at the end of
``+test=forward``, ``forced_end`` at the end of ``+test=extremes``, each
after a clean start (ideal back end, buffer empty, registers at reset) and
with a watchdog counted from its own start. Each can also be run alone by its
own ``+test`` name. The tasks were committed in ``6dfae07`` and folded in
``430beb6``, on the 1.1 RTL, and the RTL was mended in ``16b5f66``.

Checks added
============

``forward_limit`` writes one full burst, holds R and the back end's
returns, and sends 20 reads of the burst one AR a cycle, then a full write
to the same bank, and releases R. The specification serves a read from the
buffer only while its entry has fewer than 15 forwards pending, and the
count holds the entry until both beats have been read out for the read. The
first pass sends a miss, whose return is held, ahead of the 20 reads, so
that no forward leaves the bank while R is held: at most 15 reads may be
forwarded. The second pass sends the same reads with no miss ahead. The
first forward's two beats then fit the two-beat R buffer and end its count,
so at most 16 may be forwarded there. Both passes require that the entry is
not drained while forwards are pending, that it drains once after R is
released, that the read commands of the burst follow that write command,
and that every byte of every read is that of the burst.

``drain_rate`` runs an ideal back end that returns every read 40 cycles
after its command. In every cycle a write to a new burst with full strobes
and a read (ARQOS random) are offered, and a quarter of the reads go to one
of the last eight bursts whose B has come, so they are served from the
buffer. After 4,000 cycles, W and R must each take at least 19,980 beats in
a window of 20,000 cycles, one beat per cycle with 0.1% for the window's
edges, with the data checked by the scoreboard.

``forced_end`` sets ``high`` = 0, ``low`` = 0 and both urgent figures to 0,
fills bank 3 with the command port held and requires a forced batch
(STATUS bits 8 and 9). After the back end is released and the buffer is
empty, 64 reads take every token with their returns held and one class-0
read waits. STATUS must then read 0x500: the forced batch has ended, since
every bank has a free entry, and the class-0 read pauses the watermark batch
that ``high`` = 0 keeps running.

The ``urgent`` run's bound on the drains that may go ahead of a class-0
read after a pause (``BATCH_OVERRUN``) was 5, from the four-beat FIFO. With
the eight-beat FIFO of the specification all four ring entries can hold
their data and offer their commands, and the command port holds two, so the
bound is now 6. The read came as command 4 on the 1.1 RTL and as command 6 on
the mended RTL.

Results
=======

The results are given in the following table. The 1.1 RTL is that of
``430beb6``, the mended RTL that of ``16b5f66``. The figures are the same
in four-state simulation and in the sign-off command's bench step in
Verilator, but for the drain rate of the 1.1 RTL, which is W 19,345 and R
19,972 beats alone in four-state simulation.

===========================================  ===============================  ==================
Check                                        1.1 RTL                          Mended RTL
===========================================  ===============================  ==================
Forwarded reads, miss ahead (at most 15)     16                               15
Forwarded reads, no miss (at most 16)        17                               16
Entry drained with forwards pending          yes, with underflow assertion    no
Bytes of another burst returned              yes, on every forwarded read     no
W beats in 20,000 cycles (in ``forward``)    19,333 (24.75 GB/s)              20,000 (25.60 GB/s)
R beats in 20,000 cycles (in ``forward``)    19,977 (25.57 GB/s)              20,000 (25.60 GB/s)
STATUS with a class-0 read waiting           0x300                            0x500
Bench runs passed (sign-off bench step)      10 of 12                         12 of 12
===========================================  ===============================  ==================

On the 1.1 RTL the first failing lines were the following.

.. code-block:: text

   forward limit, miss ahead: burst 0000100 drained at cycle 14589, forwards still pending
   rtl/dmc_tag_array.sv:257: pending-forward underflow on entry 0
   forward limit: 16 of 20 reads of burst 0000100 forwarded, limit 15
   drain rate: W 19387 beats in 20000 cycles (24.82 GB/s), at least 19980 needed
   drain rate: R 19971 beats in 20000 cycles (25.56 GB/s), at least 19980 needed
   forced end: watermark batch paused by a waiting display read, no bank full:
     register 014 reads 00000300, expected 00000500 under mask 000007ff

With the eight-beat FIFO alone and a drain read that takes the port after
two refusals, W reached 20,000 beats and R 19,971 in the four-state run of
``drain_rate``. A drain that took the port after three refusals gave R
19,980, and after four or six refusals R 20,000, so the mended RTL waits
four, the length of two forwards. The ``forward`` run takes 4.6 s in
Verilator, within the bench step's 40 s.

Not run
=======

The input as first reported had no miss ahead of the 20 reads and required
at most 15 forwards. With the two-beat R buffer of the specification, 16 is
within the rule there, and the bench requires 16 in that pass. Coverage and
mutants of the mended RTL are those of the sign-off runs of release 1.3.
