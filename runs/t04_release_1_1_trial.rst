.. ============================================================================
.. t04_release_1_1_trial.rst  placement trial of the release 1.1 hand-off
.. ============================================================================

================================================
t04: Placement trial of the release 1.1 hand-off
================================================

In the checkout and build folder of the record run r16 (commit ``2da716d``),
after its ECO sign-off had written its parasitics, ``make handoff RUN=r16``
and ``make eco-handoff RUN=r16`` wrote the hand-off folders of release 1.0
(build/handoff) and release 1.1 (build/eco/handoff), each with 12 files and
a manifest naming run r16 and the commit, in 4 min 23 s together with the
comparison below. ``make eco-trial`` then placed, routed and timed the 1.1
hand-off in the stand-in parent of runs t02 and t03, as a new user would
with the hand-off folder alone, in 39 s at four threads. The flat timing
that the models are compared with came from the ECO sign-off's extraction
of r16.

.. code-block:: text

   build/eco/handoff: 12 files of run r16 at 2da716ddb4fa2f891e5b84c4aa2d6976bec2fbb9
   PASS  router markers         0
   PASS  rule check             0 markers: none
   PASS  connectivity           1296 nets, 0 unconnected pins, 0 interface nets unchecked
   PASS  block pin layers       reached on M5, M7
   PASS  setup at SS            0 of 1285 timed paths below 0
   PASS  hold at FF             0 of 1285 timed paths below 0
   PASS  port budgets           0 paths over their budget
   PASS  checks alike at SS     0 port figures with a check on one side only []
   PASS  model at SS            largest difference +1.1 ps (output_max of be_cmd_addr[20]), tolerance 3 ps
   PASS  checks alike at FF     0 port figures with a check on one side only []
   PASS  model at FF            largest difference +0.5 ps (output_max of be_cmd_tag[0]), tolerance 3 ps
   11 passed, 0 failed

The parent placed the 1.1 block at the place of the 1.0 block with the same
scripts and settings; nothing in them was changed for 1.1.

Interface paths
===============

Setup and parent delay at SS, hold at FF, in ps, from the trial's summary:

.. code-block:: text

   interface              dir  paths untimed    setup     hold   parent  budget     min
   AXI4 read address      in      62       0    625.9    101.5    141.9     625    61.8
   AXI4 write address     in      58       0    621.5     96.8    142.7     625    62.1
   AXI4 write data        in     290       1    655.6     97.3    141.7     625    59.8
   AXI4 read data         out    270       0    901.5     19.4     47.7     560     3.0
   AXI4 write response    out     13       0    826.1     65.8     55.2     560     4.5
   Back-end command       out     38       0    744.8     61.4     16.7     450    -8.2
   Back-end write data    out    290       0    798.5     29.1     16.7     450    -8.2
   Back-end read return   in     264       7    509.3     47.2     64.3     450    23.7

The worst setup slack is +509.3 ps at SS (back-end read return inputs) and
the worst hold slack +19.4 ps at FF (AXI4 read data outputs), against +509.3
and +19.5 ps in run t03 on the 1.0 hand-off. Every parent delay lies within
its budget. The parent-side minimum delay of the back-end outputs is -8.2
ps, as in t02 and t03. The eight unused inputs (``s_axi_wlast``,
``be_rd_tag[5:0]``, ``be_rd_last``) have no check in the model or the flat
block, as in 1.0.

Differences from the 1.0 views
==============================

``make compare-views`` compared the two hand-off folders of r16 (report
``build/eco/compare_views.txt``). It gave the same report as on the folders
of run r15's build, line for line:

.. code-block:: text

   1. LEF
     identical apart from comments
   2. Pin order
     identical apart from comments (1438 pins)
   3.1 Liberty, ss corner
     area: old [18347.39], new [18350.568] (differ)
     backend_read       hold                257     0.860 ps be_rd_valid            20.000% be_rd_data[57]
     resets             setup                 2     1.400 ps core_rst_n            140.625% core_rst_n
     test               setup                16     3.130 ps scan_in[11]           195.570% scan_in[11]
     control            setup                60    20.950 ps s_axil_araddr[3]      190.625% s_axil_wstrb[1]
     control            hold                 60    12.050 ps s_axil_araddr[3]      198.990% s_axil_araddr[10]
     clocks             min_period            2    20.943 ps csr_clk                 2.959% csr_clk
   4. Other files
     secchiara_dmc.lef          equal    compared in section 1
     pin_order.tsv              equal    compared in section 2
     secchiara_dmc_func.sdc     differ   without comment lines
     secchiara_dmc_shift.sdc    differ   without comment lines
     skew_schedule.tsv          differ

Each Liberty line gives the group of ports, the kind of value, the number of
arcs compared, the largest change and its port, and the largest relative
change. On the AXI4 and back-end groups the largest change at SS is 0.86 ps
and the largest pin capacitance change 0.002 fF; the AXI4-Lite group
(``control``) changes by up to 21.0 ps, because the read data of EVENTS
passes the new select, and the model's minimum period of ``csr_clk`` with
it. The TT and FF models change less (13.7 and 9.6 ps on the AXI4-Lite
setup). The constraints differ only in the reference register of the port
budgets, the one nearest to the mean clock arrival, and the skew schedule
in its measured lines by 0.1 ps.

Result
======

The 1.1 hand-off places, routes and times in the parent of 1.0 unchanged,
with every interface path within its budget, and its LEF and pin order
equal those of 1.0 but for their comments.
