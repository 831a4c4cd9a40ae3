.. ============================================================================
.. t02_placement_trial.rst  trial of the hand-off of the closing layout
.. ============================================================================

==============================================
t02: Placement trial of the closing hand-off
==============================================

Run t01 found the Liberty views up to 52.8 ps off the flat block at the
north ports, and 75 M1 markers where the back end's rows abut the north
edge. Commit ``7771ee2`` changed the flow that writes the views, as t01
proposed:

- The views read a new extraction of the final DEF (``flow/extract.tcl``,
  the open extractor with the kit's rules and via resistances). On the
  layout of r09 it equalled sign-off's SPEF of every corner but for the date
  line. The hand-off SPEF is the same file.
- The clock-to-output and clock tree arcs of each view are scaled by the
  constraints' late and early derates (1.05 and 0.95), which the timing
  model leaves out.
- The abstract obstructs M1 over the core only. The block has no M1 wire,
  and its cells and rails end at the core, 2.16 um inside the die edge.

The trial of this run read a real hand-off folder. A clean checkout of
``9922d42`` ran ``make handoff RUN=r12`` and then ``make trial`` at 4
threads, in 34 s, with the flat timing taken from sign-off's extraction of
the whole run r12 of the same commit. The layout is the one of r09 and r12
(final DEF md5 ``838dd6fd``).

.. code-block:: text

   PASS  router markers         0
   PASS  rule check             0 markers: none
   PASS  connectivity           1296 nets, 0 unconnected pins, 0 interface nets unchecked
   PASS  block pin layers       reached on M5, M7
   PASS  setup at SS            0 of 1285 timed paths below 0
   PASS  hold at FF             0 of 1285 timed paths below 0
   PASS  port budgets           0 paths over their budget
   PASS  model at SS            largest difference +1.1 ps (output_max of be_cmd_addr[20]), tolerance 3 ps
   PASS  model at FF            largest difference +0.5 ps (output_max of be_cmd_tag[0]), tolerance 3 ps
   11 passed, 0 failed

Interface timing
================

The following table gives, for each interface and direction, the worst
setup slack at SS, the worst hold slack at FF, and the largest parent delay
at SS against its budget, in ps.

====================  ===  =====  ======  =====  ======  ======
Interface             Dir  Paths  Setup   Hold   Parent  Budget
====================  ===  =====  ======  =====  ======  ======
AXI4 read address     in   62     625.8   101.4  141.9   625
AXI4 read address     out  1      997.1   30.9   36.1    560
AXI4 write address    in   58     621.5   96.7   142.7   625
AXI4 write address    out  1      996.5   32.3   37.9    560
AXI4 write data       in   290    655.6   97.2   141.7   625
AXI4 write data       out  1      951.5   51.4   36.3    560
AXI4 read data        in   1      691.9   112.5  132.5   625
AXI4 read data        out  270    901.5   19.5   47.7    560
AXI4 write response   in   1      687.3   138.9  149.0   625
AXI4 write response   out  13     826.1   65.9   55.2    560
Back-end command      in   1      642.6   61.9   59.7    450
Back-end command      out  38     744.9   61.5   16.7    450
Back-end write data   in   1      732.8   106.4  59.2    450
Back-end write data   out  290    798.5   29.2   16.7    450
Back-end read return  in   264    509.3   47.1   64.3    450
Back-end read return  out  1      900.7   84.3   10.7    450
====================  ===  =====  ======  =====  ======  ======

The following table compares the largest difference between the model and
the flat block in t01 and here.

=====================================  ==============  ==============
Figure                                 t01 (r08)       t02 (r12)
=====================================  ==============  ==============
Largest difference, SS                 +52.8 ps        +1.1 ps
Largest difference, FF                 +23.9 ps        +0.5 ps
Rule check markers at the abutment     75              0
Checks passed                          8 of 11         11 of 11
=====================================  ==============  ==============

The smallest hold slack of the parent is now 19.5 ps, at the AXI4 read data
outputs at FF, against 34.9 ps in t01. The old views had overstated it.
The back-end outputs still have a smallest parent delay of -8.2 ps, because
a stand-in's hold time is longer than its wire, and the block's hold margin
of at least 29.2 ps at FF covers it. Eight unused inputs (``s_axi_wlast``,
``be_rd_tag[5:0]``, ``be_rd_last``) have no check in the model or the flat
block.

Not done
========

As in t01, the parent has no power grid, no clock tree and no supply
connections, its west pins other than the two clocks are open, and only
the functional mode at SS and FF was timed. The stand-ins are clocked at
the block's median insertion of r12's clock report. No DRC or LVS deck was
run on the parent.
