.. ============================================================================
.. r07_whole_signoff.rst  first whole sign-off run that passed
.. ============================================================================

======================================
r07: Whole sign-off from a clean build
======================================

A clean checkout of commit ``535b516`` with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record``. The Makefile synthesized the RTL,
built the layout to GDS, ran the whole sign-off command in both modes at
SS, TT and FF, and then the project's own checks. The run printed
``SIGNOFF PASS`` and the project's checks passed 4 of 4.

The layout picture of the run, drawn by the GDS step, shows the routing of
M3 to M7 over the macro row along the south edge.

.. image:: ../doc/layout.png
   :alt: Routed layout of secchiara_dmc in run r07

Run time
========

The following table gives the time of each part, from the files' times in
the build folder.

==================================  ============
Part                                Time
==================================  ============
Synthesis to GDS                    6 min
Sign-off command                    81 min
Project's checks                    8 min
Whole ``make signoff``              94 min 26 s
==================================  ============

The timing audits (clocks, sdc, constrained, exceptions) ran for 81
minutes, nearly the whole of the sign-off command, against 128 minutes in
r03. The three Liberty views of the hand-off were not built in this run,
because ``make signoff`` did not ask for them then. Commit ``89eb1ea`` adds
them.

Sign-off report
===============

The command printed the following lines (notes shortened).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  placement    4 of 4 items passed, 78 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  bench        17 of 17 items passed, 121 s
   PASS  grid         7 of 7 items passed, 148 s
   PASS  macros       7 of 7 items passed, 164 s
   PASS  crossings    4 of 4 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  coverage     3 of 3 items passed, 326 s
   PASS  mutants      2 of 2 items passed, 436 s
           note: survivor 104 (control): rtl/dmc_buffer_bank.sv:77: g_bank[3].u_bank.drain_grant
                 stuck at 1 in 'forward_grant || drain_grant'
   PASS  gatesim      24 of 24 items passed, 721 s
   PASS  lvs          7 of 7 items passed, 828 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the
                 cells' pins, and no device was extracted
   PASS  rtl          6 of 6 items passed, 948 s
   PASS  electrical   13 of 13 items passed, 1088 s
   PASS  parasitics   3 of 3 items passed, 1090 s
   PASS  slack        36 of 36 items passed, 1096 s
   PASS  corners      11 of 11 items passed, 1097 s
   PASS  power        5 of 5 items passed, 1289 s
   PASS  drc          3 of 3 items passed, 1340 s
           note: the deck ran on 71 of the die's 352 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1526 s
   PASS  routing      5 of 5 items passed, 1592 s
   PASS  exceptions   3 of 3 items passed, 4841 s
   PASS  constrained  19 of 19 items passed, 4842 s
   PASS  clocks       13 of 13 items passed, 4842 s
   PASS  sdc          22 of 22 items passed, 4844 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS secchiara_dmc: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record

The mutants check passed its bars with 28 of 30 and 19 of 20 control
mutants caught. The control survivor was answered by a new bench check
(run v02). The record check wrote ``runs/signoff.csv`` and compared
nothing, since the run recorded it.

Figures
=======

The following table holds the main figures of the run. The worst setup path
runs between flops of the AR intake at SS, and the worst hold path from
``s_axil_wdata[17]`` into the register file at FF. Neither touches the
register-file macro, whose timing view is typical only. The power and drop
figures rest on that macro's view and are estimates.

====================================  ======================  ====================
Figure                                SS                      FF
====================================  ======================  ====================
Setup slack, functional               +71.2 ps                +351.8 ps
Hold slack, functional                +19.5 ps                +4.8 ps
Setup slack, shift                    +4,873 ps               +5,415 ps
Hold slack, shift                     +19.5 ps                +5.6 ps
Clock arrival, core_clk and csr_clk   273.6 and 284.3 ps      173.6 and 171.1 ps
====================================  ======================  ====================

Clock skew was 22.4 ps, port skew 11.3 ps and the clock slew at the pins
32.0 ps. Power in the workload window was 156.2 mW, of which 129.5 mW are
the macros' own tables and 2 mW each, and the static drop 1.26% (8.8 mV).
The DRC deck found no marker in any judged rule. The router's wires total
987,079 um on M2 to M7, with none on M1.

Project's checks
================

The project's checks printed the following lines.

.. code-block:: text

   PASS  utilization            52.0 % (12408 um2 cells, 4682 um2 macros, 32896 um2 core)
   PASS  scan-chains            16 chains, chain 0 of 155 csr_clk flops, core chains of
                                1263 to 1264, 19105 scan flops once each, as the table lists
   PASS  routing-layers         signals on M2 to M7
   PASS  insertion slow         median 273.4 ps, latest 308.0 ps, limit 350 ps
   PASS  skew slow              22.6 ps (262.3 to 284.9), limit 80 ps
   PASS  insertion fast         median 173.1 ps, latest 196.1 ps, limit 350 ps
   PASS  skew fast              18.0 ps (165.2 to 183.2), limit 80 ps
   PASS  slvt-share             2.2 % (1974 of 88502 cells), limit 28 %
   PASS  hold-share             3.33 % of 13739 um2 (macro inputs 0.07 %, scan shift
                                2.84 %, ports 0.34 %, other 0.07 %), limit 10 %
   SCAN PASS 16 chains, 3792 cycles of 10 ns, longest chain 1264
   XPROP PASS 420 samples known in 20 cycles

In this run the scan shift simulation still read the placed netlist. Commit
``345883a`` moved it to the routed netlist, and on the same layout it then
printed ``SCAN PASS`` with every chain; with one scan input of the routed
netlist tied low, it printed ``SCAN FAIL`` on chain 3.

Not run
=======

The DRC deck judged 71 of the die's 352 windows. The register-file macro
has no layout, so DRC and LVS took it as its LEF pins, and no device was
extracted, because the kit has no LVS deck.
