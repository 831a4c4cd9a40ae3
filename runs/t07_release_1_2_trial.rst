.. ============================================================================
.. t07_release_1_2_trial.rst  placement trial of the r22 hand-off of 1.2
.. ============================================================================

======================================================
t07: Placement trial of the release 1.2 hand-off, r22
======================================================

Trial t06 placed the hand-off of the first 1.2 layout (run r21). This run
repeats it on the layout of run r22 (final DEF md5 ``11981c66``), whose
spare flops hang on ungated leaves, as a channel owner who placed 1.1 would
take it: the hand-off folder alone for the placement and the model timing,
and the build that wrote it for the flat parent.

At commit ``75fc7dd`` ``make spares-handoff RUN=t07`` wrote build/spares/handoff
with its manifest, and ``make spares-trial spares-trial-flat THREADS=4`` ran
in 30 s. The flat parent read the layout's own extraction
(``flow/extract.tcl``) as the SS and FF parasitics, which equal sign-off's
extraction but for the date line (run t06). The trial passed 11 of 11:

.. code-block:: text

   PASS  connectivity           1296 nets, 0 unconnected pins, 0 interface nets unchecked
   PASS  setup at SS            0 of 1285 timed paths below 0
   PASS  hold at FF             0 of 1285 timed paths below 0
   PASS  port budgets           0 paths over their budget
   PASS  model at SS            largest difference +1.1 ps (output_max of be_cmd_addr[20]), tolerance 3 ps
   PASS  model at FF            largest difference +0.5 ps (output_max of be_cmd_addr[16]), tolerance 3 ps
   11 passed, 0 failed
     largest difference of one path: +0.89 ps (n_s_axi_rdata_147)
     worst setup inside the flat block at SS: +35.53 ps, 19242 register clock pins
     worst hold inside the flat block at FF: +9.87 ps, 19242 register clock pins

``make spares-compare-views`` against the 1.1 hand-off of t06 found the LEF
and the chain table equal byte for byte and the pin order equal but for its
comment line that names the run. The Liberty models differ as in t06, with
the same largest changes (setup of the AXI4 write data inputs up 63.1 ps at
SS, hold of the back-end read return down 57.0 ps), since the hold buffers
are those of r21 but for four.

The following table compares the figures with those of 1.1 (t05) and of
the first 1.2 layout (t06).

==========================================  ============  ============  ============
Figure                                      1.1 (t05)     r21 (t06)     r22 (t07)
==========================================  ============  ============  ============
Trial checks                                11 of 11      11 of 11      11 of 11
Worst interface hold at FF                  +19.4 ps      +19.4 ps      +19.4 ps
AXI4 read address setup at SS               +625.8 ps     +596.5 ps     +596.5 ps
Flat parent against the model, SS and FF    +1.43, +0.90  +1.43, +0.90  +1.43, +0.89
Worst setup inside the flat block, SS       +36.71 ps     +35.51 ps     +35.53 ps
Worst hold inside the flat block, FF        +4.05 ps      +9.49 ps      +9.87 ps
==========================================  ============  ============  ============

Not checked: a parent with its own clock tree and extraction; the flat
parent reads the block's own extraction, not a sign-off run's folder.
