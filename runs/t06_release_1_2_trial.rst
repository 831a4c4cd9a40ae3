.. ============================================================================
.. t06_release_1_2_trial.rst  placement trial of the release 1.2 hand-off
.. ============================================================================

================================================
t06: Placement trial of the release 1.2 hand-off
================================================

This trial ran on the first 1.2 layout (run r21), which the review of the
plan replaced by that of run r22; trial t07 repeats it on the r22 layout.

Release 1.2 is the routed 1.1 layout with 36 spare clusters (900 spare
cells and 72 ties) and 2,220 hold buffers that keep every hold slack at FF
at +6 ps or more (Secchiara-DMC Specification, section Floorplan,
subsections Spare cells and Hold margin for the parent). The outline, pins
and obstructions were to stay those of 1.1, so a parent that placed 1.1
should place 1.2 unchanged. This run placed the 1.2 hand-off in the
stand-in parent of runs t02 to t05, timed the parent through the models
and flat, and compared the 1.2 views with those of 1.1.

At commit ``b5397ab``, ``make spares-handoff RUN=t06`` and ``make
eco-handoff RUN=t06`` wrote build/spares/handoff (1.2) and build/eco/handoff
(1.1) from the same build folder, 12 files each with a manifest naming the
commit and the run. The final DEF of 1.2 has md5
``df0fb5752f9c3bbebfd0fa09201eb023``. That of 1.1 has md5 ``3c7e429e``, the
layout of r19 and t05. The trial then ran with four threads:

.. code-block:: text

   make spares-trial spares-trial-flat THREADS=4 SPARES_TRIAL_PARASITICS=<parasitics folder>

The flat block of the trial's port check read the SS and FF parasitics of a
partial sign-off run of the 1.2 layout, whose frozen DEF has the md5 above.
The hand-off SPEF equals that extraction but for its date line. Both targets
took 44 s together and wrote only into build/spares/trial. When the trial
started, the checkout was at commit ``e181211``, whose only change is to the
Tools document, so the trial's scripts are those of ``b5397ab``.

The trial passed 11 of 11, as t04 did on the 1.1 hand-off:

.. code-block:: text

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
   PASS  model at FF            largest difference +0.5 ps (output_max of be_cmd_addr[16]), tolerance 3 ps
   11 passed, 0 failed

The parent placed the 1.2 block at the place of the 1.0 and 1.1 blocks with
the same scripts and settings, and its largest legalizing move was 0 um.

Interface paths
===============

The parent delays and their minimums are those of t04 in every group that it
lists, because neither the parent nor the LEF changed. The worst slacks of
the large groups through the models are compared with those of t04 in the
following table (build/spares/trial/summary.txt), setup at SS and hold at FF
in ps.

======================  ===  =====  =========  =========  ========  ========
Interface               Dir  Paths  Setup 1.1  Setup 1.2  Hold 1.1  Hold 1.2
======================  ===  =====  =========  =========  ========  ========
AXI4 read address       in   62     625.9      596.5      101.5     102.3
AXI4 write address      in   58     621.5      621.3      96.8      102.0
AXI4 write data         in   290    655.6      655.6      97.3      101.1
AXI4 read data          out  270    901.5      901.8      19.4      19.4
AXI4 write response     out  13     826.1      826.2      65.8      65.8
Back-end command        out  38     744.8      745.1      61.4      61.4
Back-end write data     out  290    798.5      799.3      29.1      30.0
Back-end read return    in   264    509.3      510.2      47.2      52.1
======================  ===  =====  =========  =========  ========  ========

The worst setup slack is +510.2 ps at SS (``be_rd_valid``) and the worst
hold slack +19.4 ps at FF (``s_axi_rdata[202]``). Every parent delay lies
within its budget, and the back-end outputs keep their parent-side minimum
delay of -8.2 ps. The AXI4 read address inputs lost 29.3 ps of setup slack,
because the setup value of ``s_axi_arvalid`` in the SS model rose by about
30 ps. The hold rounds of 1.2 placed buffers on paths from some inputs to
their registers, and ``s_axi_wdata[217]``, for example, now passes three
hold buffers to one of its four registers where 1.1 had one. The input
groups gained up to 5.2 ps of hold slack for the same reason. The eight
unread inputs have no check in the model or the flat block, as before.

Flat parent
===========

With the hand-off netlist and SPEF in place of the model, the report
(build/spares/trial/flat_summary.txt) gave the following lines among its 16
groups of each corner:

.. code-block:: text

   Setup at SS: 1293 interface paths, worst slack in ps
     interface  dir   paths      model       flat flat-model
     AR         in       62    +596.54    +596.55      +0.01
     B          out      13    +826.17    +827.60      +1.43
     R          out     270    +901.79    +902.64      +0.85
     RD         in      257    +510.20    +510.23      +0.03
     WD         out     290    +799.27    +800.34      +1.07
     largest difference of one path: +1.43 ps (n_s_axi_bid_6)
     without a check on either side: 8 (n_be_rd_last n_be_rd_tag_0 ... n_s_axi_wlast)
     worst setup inside the flat block at SS: +35.51 ps, 19242 register clock pins
     worst hold inside the flat block at SS: +16.95 ps, 19242 register clock pins

   Hold at FF: 1293 interface paths, worst slack in ps
     AR         in       62    +102.34    +102.34      +0.00
     R          out     270     +19.41     +19.73      +0.32
     RD         in      257     +52.12     +52.10      -0.02
     WD         out     290     +29.99     +30.05      +0.06
     largest difference of one path: +0.90 ps (n_s_axi_rdata_147)
     worst setup inside the flat block at FF: +445.93 ps, 19242 register clock pins
     worst hold inside the flat block at FF: +9.49 ps, 19242 register clock pins

No interface path differs from its model figure by more than +1.43 ps in
setup and +0.90 ps in hold, the same bounds and paths as in t05. A flat
figure is worse than the model's by at most 0.03 ps at SS
(``s_axi_wdata[225]``) and 0.08 ps at FF (``be_rd_data[34]``). The flat
block has 108 register clock pins more than in t05, those of the spare
flops, which are clocked.

Hold inside the block
=====================

The worst hold inside the flat block at FF rose from +4.05 ps in 1.1 (run
t05) to +9.49 ps. This is the +9.5 ps that the 1.2 layout stage reported in
both modes after its hold round, on the same layout. Its path has moved. In
1.1 it was a scan shift link, and in 1.2 it runs from a write staging
register (``u_write_intake.u_w_staging.g_entry[3].entry_data[136]``) to
``wdata_in[8]`` of the register-file macro of bank 0, data 2, with 8 ps of
hold uncertainty:

.. code-block:: text

   Startpoint: u_block/u_write_intake.u_w_staging.g_entry[3].entry_data[136]$_DFF_P_
   Endpoint: u_block/g_bank[0].u_bank.g_data[2].u_macro.u_macro
     20.43  252.16 v u_block/g_bank[0].u_bank.g_data[2].u_macro.u_macro/wdata_in[8] (fakeregfile_64x64)
     55.00  242.68   library hold time
              9.49   slack (MET)

The 55 ps hold time of the macro pin comes from its typical-only view, so
this figure is an estimate. The worst ``csr_clk`` path is a scan shift link
at +12.03 ps. A parent that reads 4 to 6 ps less hold inside the block than
the block alone, as the sign-off command's notes report, still leaves
about +3.5 ps on this path. Setup inside the block at SS fell from +36.71 to
+35.51 ps.

Differences from the 1.1 views
==============================

``python3 scripts/compare_views.py --old build/eco/handoff --new
build/spares/handoff`` compared the two folders in 24 s. ``make
compare-views`` was not used, because it compares 1.0 with 1.1. The report
gave, in part:

.. code-block:: text

   1. LEF
     identical apart from comments
   2. Pin order
     identical apart from comments (1438 pins)
   3.1 Liberty, ss corner
     area: old [18350.568], new [18594.988] (differ)
     group              kind               arcs      largest at                    relative at                     old   new index
     axi_read_address   setup                49    32.320 ps s_axi_arburst[1]      197.570% s_axi_araddr[31]         0     0    26
     axi_write_data     capacitance         293     0.064 fF s_axi_wdata[120]       10.151% s_axi_wdata[120]         0     0     0
     axi_write_data     setup               274    63.080 ps s_axi_wdata[217]      200.000% s_axi_wdata[2]           0     0    30
     axi_write_data     hold                274    33.150 ps s_axi_wdata[87]        26.884% s_axi_wdata[135]         0     0    30
     backend_command    clock-to-output      76     8.770 ps be_cmd_addr[9]          1.433% be_cmd_addr[9]           0     0     0
     backend_read       setup               257    44.010 ps be_rd_data[227]       200.000% be_rd_data[223]          0     0     0
     backend_read       hold                257    56.990 ps be_rd_data[233]       175.000% be_rd_data[164]          0     0     0
     clocks             min_period            2    30.288 ps csr_clk                 4.103% csr_clk                  0     0     0
   4. Other files
     secchiara_dmc.gds          differ
     secchiara_dmc.lef          equal    compared in section 1
     secchiara_dmc_ss.lib       differ   compared in section 3
     secchiara_dmc_tt.lib       differ   compared in section 3
     secchiara_dmc_ff.lib       differ   compared in section 3
     secchiara_dmc.v            differ   expected to change
     secchiara_dmc.spef         differ
     secchiara_dmc_func.sdc     differ   without comment lines
     secchiara_dmc_shift.sdc    differ   without comment lines
     pin_order.tsv              equal    compared in section 2
     skew_schedule.tsv          differ
     scan_chains.tsv            equal    expected to change

The LEF is the same file as that of 1.1, with the same sha256 in both
manifests, so the outline, signal pins, supply pins and obstructions are
unchanged. The pin order table is the same file too.

The Liberty models have the same ports and arcs at every corner, and no arc
is found on one side only. The area grows by 244.4 um2. The largest change
of a value in each port group is given in the following table, in ps, over
the tables written on the same index values. Another 324 tables at SS, 336
at TT and 338 at FF are written over other index values and are not in it.

======================  ===============  =====  =====  =====
Port group              Value            SS     TT     FF
======================  ===============  =====  =====  =====
AXI4 read address       setup            32.3   21.0   14.8
AXI4 read address       hold             27.1   17.6   12.4
AXI4 write address      setup            35.0   20.4   14.3
AXI4 write address      hold             30.6   17.7   12.4
AXI4 write data         setup            63.1   40.2   28.7
AXI4 write data         hold             33.2   21.0   15.2
AXI4 read data          clock-to-output  4.6    3.1    2.2
AXI4 write response     clock-to-output  0.1    0.1    0.1
Back-end command        clock-to-output  8.8    5.6    3.4
Back-end write data     clock-to-output  3.7    2.5    1.9
Back-end read return    setup            44.0   28.9   20.6
Back-end read return    hold             57.0   36.7   27.0
AXI4-Lite               setup            35.3   21.3   16.1
AXI4-Lite               hold             31.8   20.7   14.6
Scan                    setup            31.0   21.7   13.9
Scan                    hold             27.7   17.6   12.6
Resets                  setup            3.0    2.7    2.5
csr_clk                 minimum period   30.3   20.5   14.7
Clocks                  clock tree       2.7    2.3    2.1
======================  ===============  =====  =====  =====

On the input groups the setup values rose and the hold values fell, as a
delay added after the pin does, and no value of a table's worst entry moved
the other way by more than 3.7 ps. The single inputs of the output
interfaces (``s_axi_rready``, ``s_axi_bready``, ``be_cmd_ready`` and
``be_wd_ready``) change by 0.6 ps at most. A pin capacitance changes by
0.066 fF at most (``scan_mode``), and the largest capacitance of each north
input group is that of 1.1 within 0.001 fF (``scripts/pin_loads.py`` on both
folders), 1.514 fF at most against the limit of 5 fF.

The other views differ as the following table gives, with the sizes and
counts of the two t06 folders.

===================  =====================  =====================  ===================================
View                 1.1                    1.2                    Difference
===================  =====================  =====================  ===================================
Netlist              88,837 cells,          92,029 cells,          900 spares, 72 ties and 2,220 hold
                     11,920,342 bytes       12,186,791 bytes       buffers (HB cells 7,545 to 9,765)
SPEF                 90,916 nets,           93,208 nets,           the nets of the added cells
                     204,820,177 bytes      206,826,910 bytes
GDS                  169,968,094 bytes      171,014,114 bytes      the added cells and their wires
Constraints          4,342 and 4,317 lines  4,342 and 4,317 lines  the reference pins of the port
                                                                   budgets only
Skew schedule        latest flop at FF      latest flop at FF      measured lines within 1.9 ps
                     203.9 ps, skew 24.8    205.8 ps, skew 25.6
Scan chains          1,349,166 bytes        1,349,166 bytes        none, the spare flops are off the
                                                                   chains
===================  =====================  =====================  ===================================

The comparison marks the chain table "expected to change", a label that
suits 1.1 against 1.0, while for 1.2 the table must stay the same, and it
did.

Integration Notes
=================

The hand-off, placement and trial sections of the Integration Notes were
followed as written. They give no 1.2 figures, views or targets, and a new
channel owner would miss the following:

* The 1.2 hand-off folder (build/spares/handoff), its targets
  (``spares-handoff``, ``spares-trial``, ``spares-trial-flat``) and the
  other ``spares-`` targets, which the Build targets section does not list.
  Its row for ``make signoff`` names the 1.0 and 1.1 parts only.
* That the trial's flat part reads the final DEF of the build folder and
  the parasitics of a sign-off run (``SPARES_TRIAL_PARASITICS``, by default
  those of a whole ``make signoff``), so it cannot run from the hand-off
  folder alone.
* A way to compare the 1.1 and 1.2 views, since ``make compare-views``
  compares 1.0 with 1.1 and writes its report into build/eco.
* The 108 spare flops, which the chain table leaves out beside the six reset
  synchronizer flops, and the spare cells in the netlist with their inputs
  tied and outputs open, which a parent's own optimization must keep.
* The 1.2 changes of the Liberty input values, of the skew schedule and of
  the worst hold inside the block, which the Port budgets and Known
  weaknesses sections give for 1.1 only.

Before and after
================

The figures of the two releases are set side by side in the following
table. Those of 1.1 are from t05, and t04 where t05 repeats them.

==========================================  ===========  ===========
Figure                                      1.1 (t05)    1.2 (t06)
==========================================  ===========  ===========
Trial checks                                11 of 11     11 of 11
Worst interface setup at SS                 +509.3 ps    +510.2 ps
Worst interface hold at FF                  +19.4 ps     +19.4 ps
AXI4 read address setup at SS               +625.8 ps    +596.5 ps
Model against flat block at SS              +1.1 ps      +1.1 ps
Model against flat block at FF              +0.5 ps      +0.5 ps
Flat parent against model at SS             +1.43 ps     +1.43 ps
Flat parent against model at FF             +0.90 ps     +0.90 ps
Flat figure worse than the model's          0.03 ps      0.08 ps
Worst setup inside the flat block at SS     +36.71 ps    +35.51 ps
Worst hold inside the flat block at FF      +4.05 ps     +9.49 ps
Register clock pins of the flat block       19,134       19,242
==========================================  ===========  ===========

Not run
=======

* The 1.1 trial was not run again in this build. Its figures are those of
  t04 and t05, on the same 1.1 DEF.
* The parent is the trial's stand-in parent, timed at SS and FF only. A
  parent with its own clock tree and extraction was not timed flat, and the
  flat timing is the layout tool's, not the sign-off command's.
* The trial does not check that a parent's optimization keeps the spare
  cells, and no spare was used in a fix.
* The Liberty tables written over other index values were not compared
  value by value.
