.. ============================================================================
.. r16_record_run.rst  whole sign-off of 1.0 and the 1.1 ECO with the record
.. ============================================================================

======================================================
r16: Record run of release 1.0 and the release 1.1 ECO
======================================================

A clean checkout of commit ``2da716d`` with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--record THREADS=4``. The target builds the 1.0 flow
and judges it with ``signoff/secchiara_dmc.toml`` and the project's checks,
then builds the 1.1 ECO on the routed 1.0 database and judges it with
``signoff/secchiara_dmc_eco.toml`` and the project's checks on the patched
design. The 1.0 layout came out as in runs r09 to r14 (final DEF md5
``838dd6fd``), and the ECO's as in run r15 (``3c7e429e``).

Both configurations printed ``SIGNOFF PASS`` with none open: 1.0 with 28
checks passed, the ECO with 29, its frozen table and its goals on the cells
among them. The project's checks passed 6 of 6 on 1.0 and 8 of 8 on 1.1.
The sign-off command wrote the 17 figures of each configuration to
``runs/signoff.csv``; the 1.0 figures equal r13's.

The whole run took 15,054 s (4 h 11 min). DRC runs with other seeds, DRC
clips and a CI run shared the machine, and the timing audits took 65 minutes
of the 1.0 sign-off and 72 of the ECO's, against 37 in r13.

Sign-off report of release 1.0
==============================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 366 s
   PASS  mutants      2 of 2 items passed, 789 s
   PASS  lvs          7 of 7 items passed, 991 s
   PASS  slack        36 of 36 items passed, 1509 s
   PASS  drc          3 of 3 items passed, 2011 s
   PASS  routing      5 of 5 items passed, 2392 s
   PASS  sdc          22 of 22 items passed, 6282 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS secchiara_dmc: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record

The other checks (size, structure, design, placement, grid, crossings,
coverage, macros, gatesim, rtl, electrical, parasitics, corners, power, ir,
exceptions, clocks, constrained) passed as well, and every figure equals
r13's.

Sign-off report of the release 1.1 ECO
======================================

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        17 of 17 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 724 s
           note: compared only with scan_en = 0
   PASS  mutants      2 of 2 items passed, 1094 s
           note: survivor 8 (all): .../eco/src/rtl/dmc_read_lookup.sv:158
           note: survivor 11 (all): .../eco/src/rtl/dmc_class_arbiter.sv:65
   PASS  frozen       7 of 7 items passed, 1141 s
           note: placement: frozen.except allows 3 changes
           note: clock_tree: frozen.except allows 3 changes
   PASS  lvs          7 of 7 items passed, 1552 s
   PASS  rtl          6 of 6 items passed, 1761 s
   PASS  slack        36 of 36 items passed, 1770 s
   PASS  drc          3 of 3 items passed, 2226 s
           note: the deck ran on 71 of the die's 352 windows; --seed draws others
   PASS  routing      5 of 5 items passed, 2673 s
   PASS  sdc          22 of 22 items passed, 6990 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS secchiara_dmc-eco: 29 passed; not applicable: antenna, rebuilt,
                levels, faults, record

The frozen check found 0 changes of ports, pins, pin order, outline,
placement and clock tree beyond the six listed cells, and every listed name
matched a change. Its figures: 30 cells added, 3 removed, 0 resized, 0
moved, 90 nets rerouted. The goals: ``cells_added 30 (at most 54)``,
``cells_removed 3 (at most 3)``, ``cells_moved 0 (at most 0)``, and the
bench throughput and die area as for 1.0. The equivalence check compared
the routed netlist with the synthesized patched netlist, and the rtl check
with the patched RTL. The mutant survivors are those of 1.0; line 65 of
the patched arbiter is line 63 of the 1.0 file.

Before and after
================

==========================================  ====================  ====================
Figure                                      1.0 (r13)             1.1 (r16)
==========================================  ====================  ====================
Setup slack, functional, SS                 +50.6 ps              +41.7 ps
Hold slack, functional, FF                  +4.1 ps               +4.1 ps
Setup slack, shift, SS                      +4,855 ps             +4,846 ps
Crossing csr_clk to core_clk, setup, SS     +43.0 ps              +34.0 ps
Skew tolerance, late and early              34.7 and 42.3 ps      34.7 and 42.3 ps
Cells after synthesis, after routing        72,033 and 88,810     72,550 and 88,837
Standard-cell area                          13,761 um2            13,764 um2
Wire length, vias                           996,029 um,           996,670 um,
                                            1,105,480             1,105,961
Router markers, opens, shorts               0, 0, 0               0, 0, 0
Power at TT (estimate)                      156.0 mW              156.0 mW
Static drop, VDD and VSS (estimate)         1.18% and 1.19%       1.18% and 1.19%
Hold buffers, share of cell area            3.35%                 3.35%
Clock insertion at SS, median and latest    278.4 and 317.6 ps    278.4 and 317.6 ps
Skew at SS and FF                           22.8 and 24.8 ps      22.7 and 24.8 ps
Largest north input pin capacitance         1.514 fF              1.514 fF
Mutants caught, control set                 28 of 30, 20 of 20    28 of 30, 20 of 20
Line and branch coverage                    100% and 99.7%        100% and 99.7%
==========================================  ====================  ====================

The worst setup path of 1.1 at SS runs from ``starvation_limit[1]`` in the
register file to the urgency flag of the class-2 queue (``sta.tsv`` of the
ECO's timing at SS). Which added cell or wire slowed it was not traced.

Project's checks
================

On 1.0 the checks gave the lines of r13: floorplan 10 of 10, clock report
11 of 11, crossing report 7 of 7, scan shift, four-state reset and random
start (14 runs) passed; 6 passed, 0 failed. On 1.1:

.. code-block:: text

   PASS  scan-chains            16 chains, chain 0 of 156 csr_clk flops, core chains of 1263 to 1264, 19108 scan flops once each, as the table lists
   PASS  pin-order              1438 pins on the edge, layer and centre of pin_order.tsv
   PASS  insertion slow             median 278.4 ps, latest 317.6 ps, limit 350 ps
   PASS  skew slow                  22.7 ps (268.6 to 291.3), limit 80 ps
   PASS  macro-pins slow            20 pins at -2.0 to +11.6 ps from the register median, limit 80 ps
   PASS  skew fast                  24.8 ps (165.0 to 189.8), limit 80 ps
   PASS  slvt-share                 1.7 % (1485 of 88837 cells), limit 28 %
   PASS  hold-share                 3.35 % of 13764 um2 (macro inputs 0.16 %, scan shift 2.86 %, ports 0.26 %, other 0.06 %), limit 10 %
   PASS  setup_csr_clk_to_core_clk  +34.0 ps at SS, u_regfile.cfg_starvation_limit[1]$_DFFE_PP_/QN -> g_queue[2].u_queue.any_urgent$_SDFF_PP0_/D
   PASS  hold_csr_clk_to_core_clk   +22.3 ps at FF
   PASS  tolerance_csr_clk_late     34.7 ps, at least 20 ps
   PASS  tolerance_csr_clk_early    42.3 ps, at least 20 ps
   SCAN PASS 16 chains, 3792 cycles of 10 ns, longest chain 1264
   XPROP PASS 420 samples known in 20 cycles
   random_start: PASS (14 runs)
   PASS: every north input at most 5.00 fF
   8 passed, 0 failed

The floorplan check passed 10 of 10, the clock report 11 of 11 and the
crossing report 7 of 7. The largest north input is ``be_rd_data[34]`` with
1.514 fF at FF. ``eco-input-registers`` traced every north input of the
routed 1.1 netlist to its first registers and listed those that pass more
than buffers:

.. code-block:: text

   interface            inputs  buffers inverters  logic  unread
   axi_read_address         62        0         0     62       0
   axi_write_address        58        0         0     58       0
   axi_write_data          290      288         0      1       1
   axi_read_data             1        0         0      1       0
   axi_write_reply           1        0         0      1       0
   backend_command           1        0         0      1       0
   backend_write             1        0         0      1       0
   backend_read            264       34       222      1       7
   backend_read through inverters: be_rd_data[64:0], be_rd_data[78:66], be_rd_data[91:81],
     be_rd_data[95:94], be_rd_data[97], be_rd_data[100:99], be_rd_data[102], be_rd_data[105:104],
     be_rd_data[107], be_rd_data[117:114], be_rd_data[119], be_rd_data[121], be_rd_data[129:127],
     be_rd_data[136:131], be_rd_data[141:138], be_rd_data[144:143], be_rd_data[166:147],
     be_rd_data[176:168], be_rd_data[182:178], be_rd_data[189:184], be_rd_data[248:191],
     be_rd_data[251:250], be_rd_data[255:253]
   axi_read_address through logic: s_axi_arvalid, s_axi_arid[9:0], s_axi_araddr[33:0], s_axi_arlen[7:0],
     s_axi_arsize[2:0], s_axi_arburst[1:0], s_axi_arqos[3:0]
   axi_write_address through logic: s_axi_awvalid, s_axi_awid[9:0], s_axi_awaddr[33:0], s_axi_awlen[7:0],
     s_axi_awsize[2:0], s_axi_awburst[1:0]
   axi_write_data through logic: s_axi_wvalid
   axi_read_data through logic: s_axi_rready
   axi_write_reply through logic: s_axi_bready
   backend_command through logic: be_cmd_ready
   backend_write through logic: be_wd_ready
   backend_read through logic: be_rd_valid

The specification's Interfaces section gives the same counts and what the
logic is.

Not run
=======

The DRC deck judged 71 of the die's 352 windows in each configuration; run
r18 records the windows that the ECO changed. The power and drop figures
rest on the register file's typical-only views and are estimates. The
placement trial of this run's hand-off is run t04.
