.. ============================================================================
.. v12_worst_setup_trace.rst  stage trace of 1.1's slower crossing path
.. ============================================================================

===========================================================
v12: Stage trace of the slower csr_clk to core_clk crossing
===========================================================

The crossing report gives the setup slack of csr_clk to core_clk at SS as
+43.0 ps on release 1.0 and +34.0 ps on the release 1.1 ECO, on the same
path in both, from ``u_regfile.cfg_starvation_limit[1]$_DFFE_PP_/QN`` to
``g_queue[2].u_queue.any_urgent$_SDFF_PP0_/D``, the urgency flag of the
class-2 queue. Run r16 left open which change of the ECO cost the 9 ps. This
run times the path on both layouts and compares it stage by stage.

Both layouts were rebuilt from commit ``cda6f37``, with final DEF md5
``838dd6fd`` for 1.0 and ``3c7e429e`` for 1.1. ``scripts/trace_path.tcl``
times a layout as the crossing report does, with the SS libraries, the
functional constraints, propagated clocks and the open extractor's
parasitics. It writes one row per pin of the launch clock, data path and
capture clock, and one row per net with its wire capacitance, loads and a
CRC of its decoded route. ``scripts/compare_paths.py`` lines the two tables
up by pin, and flags nets whose loads or routes differ. The 1.0 build folder
held no extraction, because its views had not been built. The 1.0 DEF was
therefore extracted in the trace folder by ``flow/extract.tcl``. The same
rule run on the 1.1 DEF gave the ECO's own extraction byte for byte, except
for its date line, so both layouts are timed on the same extraction.

The run used a checkout of ``cda6f37`` with the trace scripts added and four
threads. ``make -f Makefile -f flow/trace_path.mk trace-path`` was run with
``TRACE_BEFORE`` and ``TRACE_AFTER`` set to the finish folders of 1.0 and of
the ECO in the build folder above. ``TRACE_BEFORE_SPEF`` was set to
``build/trace/before/finish/secchiara_dmc.extracted.spef``. With the 1.0
extraction, it took 1 min 57 s.

Result
======

The trace reproduces both figures of the crossing report. The comparer gave
the following figures:

.. code-block:: text

   figure                          1.0        1.1    change
   slack                        43.035     34.001    -9.034
   data arrival               1375.932   1385.090    +9.158
   data required              1418.967   1419.091    +0.124
   launch clock latency        305.588    305.603    +0.015
   capture clock latency       246.584    246.707    +0.123
   library setup time          -22.617    -22.617    +0.000
   uncertainty                 -55.000    -55.000    +0.000

   net _023273_: same route, wire 0.914 > 1.023 fF (coupling to changed neighbours)
   net _044073_: new load eco_cell_16/A (INVx1_ASAP7_75t_L, 0.599 fF)
   net _044073_: rerouted, 7.551 > 10.978 um, 8 > 15 vias, wire 0.819 > 1.284 fF

   launch clock   delay change +0.015 ps, 3 stages differ
   data path      delay change +9.141 ps, 17 stages differ
   capture clock  delay change +0.121 ps, 7 stages differ

The path keeps its 54 data stages and its cells in 1.1. The stages whose
delay changed by 0.1 ps or more are listed in the following table, with
each figure given as 1.0 / 1.1.

==================  ====================  ======  ===============  =================  =================  =======
Pin                 Cell                  Fanout  Load (fF)        Slew (ps)          Delay (ps)         Change
==================  ====================  ======  ===============  =================  =================  =======
``_075413_/Y``      INVx1_ASAP7_75t_L     9       4.982 / 5.092    65.197 / 66.435    39.733 / 40.327    +0.594
``_088973_/Y``      AO32x1_ASAP7_75t_R    1       0.627 / 0.627    20.667 / 20.667    55.422 / 55.779    +0.357
``_096748_/Y``      OA331x1_ASAP7_75t_L   2 / 3   1.897 / 2.959    30.771 / 39.360    47.869 / 53.879    +6.010
``_106551_/B``      AO21x1_ASAP7_75t_L    wire                     30.784 / 39.382    0.368 / 0.560      +0.192
``_106551_/Y``      AO21x1_ASAP7_75t_L    2       1.168 / 1.168    16.679 / 17.010    31.623 / 33.130    +1.507
``rebuffer6791/Y``  INVx1_ASAP7_75t_L     2       1.692 / 1.692    24.606 / 24.668    17.340 / 17.450    +0.110
``_106558_/Y``      OR2x2_ASAP7_75t_L     17      15.927 / 15.974  102.055 / 102.347  66.068 / 66.209    +0.141
``_113575_/Y``      OA33x2_ASAP7_75t_SL   16      19.670 / 19.722  111.910 / 112.187  67.019 / 67.131    +0.112
Other data stages                                                                                        +0.118
Launch clock                                                                                             +0.015
==================  ====================  ======  ===============  =================  =================  =======

On the capture side, ``clkbuf_6_0__f__020392_/Y`` grew by 0.076 ps. Its net
kept its route but gained 0.114 fF of coupling. The capture clock as a whole
arrived 0.123 ps later, which gives that much back.

Cause
=====

The ECO's new inverter ``eco_cell_16`` (INVx1_ASAP7_75t_L, placed at 16.470,
65.880 um) takes its input from net ``_044073_``. This net is on the path,
between ``_096748_/Y`` and ``_106551_/B``. The new pin adds 0.599 fF, and the
net was rerouted from 7.551 to 10.978 um (8 to 15 vias), which adds 0.465 fF
of wire. The driver's load rises from 1.897 to 2.959 fF. Its delay grows by
6.0 ps, and its slew rises from 30.8 to 39.4 ps, which costs the wire 0.19 ps
and the next cell 1.5 ps. This one tap costs 7.7 of the 9.0 ps. Net
``_023273_`` kept its route, but new ECO wires nearby added 0.109 fF of
coupling, which costs 0.95 ps at ``_075413_`` and ``_088973_``. Coupling and
slew on the nets further down account for the last 0.48 ps. None of the eight
``eco_tap_*`` buffers or the three new registers is on the path or loads one
of its nets.

The ECO's far-tap rule takes a tap through a buffer beside its driver only
when the new cell's centre lies more than 10 um (Manhattan) from the
driver's centre. The distance is measured at the cell's mean position,
before legalization. In the final layout the two centres are 10.125 um
apart. The mean of the driver and ``eco_cell_13``, the inverter's only load,
at their final places puts the inverter's centre 9.88 um from the driver.
That is inside the limit, and legalization then moved it 0.24 um further.
This estimate takes ``eco_cell_13`` where it ended, and legalization may have
moved that cell too.

Faulty inputs
=============

``make trace-path-bad`` passed the data stages of this run's two tables
(``tests/cases/trace_path``). It then failed a 1.1 table cut off within a
stage line, and a layout that left no table:

.. code-block:: text

   compare_paths: tests/cases/trace_path/after_cut.path:33: stage line has 3 fields, not 12
   compare_paths: tests/cases/trace_path/after_missing.path: No such file or directory

A trace with ``FROM`` on the same start pin and ``TO`` on the capture
register's clock pin stopped at the first layout with ``trace: no setup
path``, and make failed. A trace with ``FROM`` and ``TO`` on the two ends of
the path gave the same comparison as the crossing's worst path.

Not checked
===========

The timing is the layout tool's with the project's constraints, not
sign-off's. Sign-off's functional setup slack at SS fell from +50.6 to
+41.7 ps in r16, close to the 9.0 ps here, but its worst path was not traced
stage by stage. Only setup at SS was traced, on this one path. Hold at FF
and the other paths that ``eco_cell_16`` or the rerouted nets touch were not
traced. The neighbouring wires behind the coupling on ``_023273_`` and on
the capture clock net were not identified. A buffer on the ``_044073_`` tap,
or a limit below 10 um in the rule, was not tried on the layout, so the
slack that it would recover is not known.
