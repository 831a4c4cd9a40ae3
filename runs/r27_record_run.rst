.. ============================================================================
.. r27_record_run.rst  second record run of release 1.3, stopped
.. ============================================================================

==============================================
r27: Second record run of release 1.3, stopped
==============================================

A clean checkout of commit ``5fc93f2`` with an empty build folder ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` from 09:53. It built both layouts
by 10:02, the 1.2 reference again to ``11981c66`` and release 1.3 to a final
DEF of md5 ``e475e4ec`` (the flow's own ``00feeb2b``, as in r25 and r26).
The spare-cell stage gave each cluster a clock buffer (commit ``7ce31cc``):

.. code-block:: text

   spares: 0           69.0 ps       0.0 ps      -0.4 ps      -0.4 ps       8.7 ps      145
   spares: 1           69.0 ps       0.0 ps      10.2 ps      10.4 ps      22.4 ps     5109
   spares: cells added 3566: 900 spares, 72 ties, 36 cluster clock buffers, 2558 repair buffers; start cells moved 0

The project's checks passed 10 of 12 and failed two:

.. code-block:: text

   FAIL  skew slow                  126.1 ps (181.5 to 307.6), limit 80 ps
   FAIL  skew fast                  82.4 ps (119.1 to 201.5), limit 80 ps
   FAIL  flop clocks: 99 of 108 spare flops on 36 ungated clock nets
         spare_c06_flop_0 CLK is on net clknet_spare_c06, which reaches no other flop's clock pin and no buffer drives from the clock tree

The stage had chosen the feed net of a cluster buffer among every ungated
net above the registers, and for clusters c06, c10 and c28 it took nets high
in the tree (``clknet_3_4__f__021563_`` for c06), which clocked their spare
flops up to 100 ps before the registers and drove no leaf buffer or clock
gate of registers. The run was stopped at 10:16, before the sign-off command
had ended. Commit ``1ec77f0`` takes the feed net only among the first
ungated nets above the registers, which feed their leaf buffers or clock
gates. Record run r28 judges the result.
