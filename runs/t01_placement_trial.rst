.. ============================================================================
.. t01_placement_trial.rst  Placement trial of the hand-off views
.. ============================================================================

==========================================
t01: Placement trial of the hand-off views
==========================================

The trial places ``secchiara_dmc`` in a parent as the channel owner would,
from the hand-off views and the kit alone. It routes every north pin to a
stand-in register, times the parent paths with the block's Liberty model at
SS and FF, and compares the model with the flat timing of the signed-off
block. It runs with ``make trial`` (``trial/trial.mk``), outside CI, and
took 30 s at 4 threads. The command was the following, with the folders
outside the checkout.

.. code-block:: text

   make BUILD_DIR=<own folder> HANDOFF_DIR=<stand-in folder> \
        TRIAL_FLAT_BUILD=<build folder of r08> TRIAL_FLAT_SDC=<func.sdc of ae9c26d> trial

It ended with 8 checks passed and 3 failed, and wrote its tables to
``summary.txt`` in its folder. The rule check fails at the abutted edge,
and the model differs from the flat block by up to 52.8 ps at SS and
23.9 ps at FF. Both are listed below with their cause and fix.

Views
=====

No hand-off folder had been built by ``make handoff`` yet, so a stand-in
folder was made from the build of run r08 (commit ``ae9c26d``). Its files
and their sources are listed in the following table.

==========================  =================================================
File                        Copied from the r08 build
==========================  =================================================
``secchiara_dmc.lef``       ``finish/secchiara_dmc.lef``
``secchiara_dmc_ss.lib``    ``finish/secchiara_dmc_slow.lib``
``secchiara_dmc_tt.lib``    ``finish/secchiara_dmc_typical.lib``
``secchiara_dmc_ff.lib``    ``finish/secchiara_dmc_fast.lib``
``secchiara_dmc.gds``       ``route/secchiara_dmc.gds``
``secchiara_dmc.v``         ``finish/secchiara_dmc.final.v``
``secchiara_dmc.spef``      ``finish/secchiara_dmc.spef``
``secchiara_dmc_func.sdc``  ``finish/secchiara_dmc.sdc``
``scan_chains.tsv``         ``place/scan_chains.tsv``
``skew_schedule.tsv``       ``flow/skew_schedule.tsv`` and the insertion and
                            skew lines of r08's clock report
==========================  =================================================

The shift-mode SDC, ``pin_order.tsv`` and ``MANIFEST.tsv`` were not in the
stand-in folder. The trial reads only the LEF, the SS and FF models and the
skew schedule, with the kit's technology and cell LEFs, Liberty, track
script, RC values and extraction rules. The comparison with the flat block
read r08's ``route/secchiara_dmc.final.def``, the sign-off extraction
``signoff/secchiara_dmc/parasitics/SS.spef`` and ``FF.spef``, and
``constraints/func.sdc`` as of ``ae9c26d``.

Parent
======

The parent is 341.226 x 289.440 um. The block is placed from its abstract
at R0, fixed, with its origin at (12.096, 17.280) um. Every one of the 1,293
north pins has its own stand-in register (``DFFHQNx1_ASAP7_75t_L``). The
698 AXI4 stand-ins stand in eight rows 150.12 um north of the block's north
edge, each over its pin, and the 595 back-end stand-ins stand in eight rows
abutted to that edge. A stand-in that drives a block input toggles through
its own QN. The west pins are left open, except ``core_clk`` and
``csr_clk``, which come from parent ports on the west edge. The stand-ins'
clock comes from a third port and is routed without a tree. The parent has
no power grid and no supply nets, so the stand-ins' rails are not connected.

All 1,296 parent nets were routed on M2 to M7, 108.2 mm of wire. The
150 um bridge nets run mostly on M3 (68.0 mm of it), and each block pin is
reached on its own layer, 647 on M5 and 646 on M7. The connectivity check
(``trial/connectivity.tcl``) joins each net's routed metal box by box and
counts the pins that the metal does not reach. The results are listed in
the following table.

=====================================  ====================================
Item                                   Result
=====================================  ====================================
Router markers (``detailed_route``)    0
Rule check markers (``check_drc``)     75, all M1 shorts at the north edge
Nets checked for connectivity          1,296
Unconnected pins                       0
Largest legalizing move                0.000 um
Bridge net wire, longest               153.2 um
Back-end net wire, longest             3.0 um
=====================================  ====================================

The 75 markers are the M1 rails of the first back-end row. A rail is 18 nm
wide and centred on the row edge, so it reaches 9 nm into the block, whose
abstract obstructs M1 over its whole outline. The router does not count
such markers, since they lie between cells and a block. With the back-end
rows started one row (0.27 um) higher, in a scratch run of the same
scripts, the rule check found none. The block's rows, and with them its
M1, end at its core, 2.16 um inside the edge, so the layout itself is clean
there. The rule check stays failed until either the abstract leaves the
outer 2.16 um free of its M1 obstruction or the integration notes ask
neighbours for one row of space.

The block's origin must also sit on a multiple of 0.192 um, where the
kit's tracks of M4 to M7 repeat. With the origin at x = 10.8 um the router
found no access point on the 646 north pins on M7 and stopped. The
integration notes do not yet state this.

Interface timing
================

Each corner is timed in its own session, with the block's model of that
corner and the kit's Liberty. ``core_clk`` (1,250 ps) and ``csr_clk``
(2,500 ps, rising edges aligned) have 35 ps of setup and 8 ps of hold
uncertainty. The 5% derates are set on the stand-ins and the parent's wires
only, because the model was expected to hold the block's own. The parent
wires are extracted from the routed parent with the kit's rules.

The block's clock ports are propagated. In a first run with ideal clocks,
the model's clock pin was moved early by its clock tree path (241.4 ps
early and 280.0 ps late at SS). That put the block's registers at the ideal
edge and took as much off every block output time. The stand-ins are
clocked at the block's median insertion from the skew schedule (273.4 ps at
SS, 173.1 ps at FF), taken 5% late for launch and 5% early for capture
(287.1 and 259.7 ps at SS, 181.8 and 164.4 ps at FF). The model's clock
tree paths span 241.4 to 280.0 ps at SS, so their midpoint would have been
12.7 ps earlier than the median.

The parent delay of a path into the block is the stand-in's clock-to-output
and the wire up to the block pin. For a path out of the block it is the
wire from the block pin and the stand-in's setup. The following table gives,
for each interface and direction, the worst setup slack at SS, the worst
hold slack at FF, the largest parent delay at SS against its budget and the
smallest parent delay at FF, in ps.

====================  ===  =====  ======  =====  ======  ======  ====
Interface             Dir  Paths  Setup   Hold   Parent  Budget  Min
====================  ===  =====  ======  =====  ======  ======  ====
AXI4 read address     in   62     629.3   106.7  143.7   625     62.2
AXI4 read address     out  1      978.8   61.6   36.0    560     3.0
AXI4 write address    in   58     588.0   109.1  144.3   625     62.7
AXI4 write address    out  1      1011.1  48.4   37.9    560     5.4
AXI4 write data       in   290    641.4   104.2  142.9   625     59.9
AXI4 write data       out  1      1002.3  50.4   36.1    560     3.0
AXI4 read data        in   1      706.2   125.3  132.9   625     63.0
AXI4 read data        out  270    897.1   34.9   47.5    560     2.8
AXI4 write response   in   1      673.9   140.5  149.1   625     70.6
AXI4 write response   out  13     884.2   73.3   54.9    560     3.8
Back-end command      in   1      559.3   64.3   60.5    450     27.0
Back-end command      out  38     797.2   72.7   16.8    450     -8.2
Back-end write data   in   1      803.4   111.0  60.2    450     26.9
Back-end write data   out  290    734.7   42.8   17.1    450     -8.2
Back-end read return  in   264    491.9   72.4   161.4   450     23.8
Back-end read return  out  1      852.2   127.1  16.6    450     -6.3
====================  ===  =====  ======  =====  ======  ======  ====

Every timed path meets setup at SS and hold at FF, and every parent delay
is within its budget. Eight inputs have no check in the model or in the
flat block, because the design does not use them (``s_axi_wlast``,
``be_rd_tag[5:0]``, ``be_rd_last``). Their parent delays are within budget
too. The back-end outputs have a negative smallest parent delay, because
the stand-in's hold time is up to 8.2 ps longer than its wire. The port
budgets give 0 as the minimum delay, so such a neighbour leans on the
block's hold margin at its outputs, which is at least 42.8 ps at FF. The
bridge nets load the block's outputs with at most 13.6 fF of wire, against
the 25 fF of the budget.

The largest parent delay of the back-end read return (161.4 ps) comes from
the block's input pins. The model gives eight ``be_rd_data`` inputs 10.0 to
18.8 fF of pin capacitance, against under 1 fF on most north inputs. In the
flat block, ``be_rd_data[148]`` reaches entries 0 and 3 of
``u_return_path.u_rd_fifo`` through an input buffer and two inverters, 298 ps
after the pin at SS. That is not the register beside the pin that the
specification's section Interfaces, Ports describes. Only the paths of this
one port were read, so the other inputs were not checked for it.

Model against the flat block
============================

The model's figures were read in a shell that holds the model alone, and
the flat block's in a session with its routed DEF, the sign-off extraction
and the functional constraints less their ``set_driving_cell`` lines, as
the views are written. Every north port was timed against the core_clk edge
at the clock pin with no outside delay and the budget's loads. This gives
the setup and hold requirement of each input and the latest and earliest
output time of each output. The following table gives the largest
difference (model less flat, in ps) in each group, and the port where it
occurs.

=====================  ===  ===============  ======  =================  ======  =================
Interface              Dir  Figure           SS      Port at SS         FF      Port at FF
=====================  ===  ===============  ======  =================  ======  =================
AXI4 read address      in   setup            +5.9    s_axi_araddr[26]   +3.8    s_axi_araddr[26]
AXI4 read address      in   hold             -6.2    s_axi_arlen[7]     -3.9    s_axi_araddr[26]
AXI4 read address      out  latest output    -22.9   s_axi_arready      -14.3   s_axi_arready
AXI4 read address      out  earliest output  +24.2   s_axi_arready      +12.4   s_axi_arready
AXI4 write address     in   setup            +10.4   s_axi_awid[6]      +5.3    s_axi_awvalid
AXI4 write address     in   hold             -7.7    s_axi_awaddr[31]   -4.9    s_axi_awaddr[31]
AXI4 write address     out  latest output    -22.5   s_axi_awready      -14.2   s_axi_awready
AXI4 write address     out  earliest output  +21.2   s_axi_awready      +11.2   s_axi_awready
AXI4 write data        in   setup            +17.0   s_axi_wdata[21]    +8.6    s_axi_wdata[21]
AXI4 write data        in   hold             -14.3   s_axi_wdata[21]    -7.8    s_axi_wdata[21]
AXI4 write data        out  latest output    -21.8   s_axi_wready       -13.4   s_axi_wready
AXI4 write data        out  earliest output  +22.6   s_axi_wready       +12.0   s_axi_wready
AXI4 read data         in   setup            +6.2    s_axi_rready       +3.2    s_axi_rready
AXI4 read data         in   hold             -6.4    s_axi_rready       -3.7    s_axi_rready
AXI4 read data         out  latest output    -30.7   s_axi_rdata[15]    -17.4   s_axi_rresp[1]
AXI4 read data         out  earliest output  +31.9   s_axi_rdata[31]    +16.4   s_axi_rdata[31]
AXI4 write response    in   setup            +7.9    s_axi_bready       +3.8    s_axi_bready
AXI4 write response    in   hold             -3.3    s_axi_bready       -2.1    s_axi_bready
AXI4 write response    out  latest output    -28.2   s_axi_bid[9]       -17.2   s_axi_bid[5]
AXI4 write response    out  earliest output  +39.8   s_axi_bvalid       +20.0   s_axi_bvalid
Back-end command       in   setup            +16.7   be_cmd_ready       +7.8    be_cmd_ready
Back-end command       in   hold             -6.6    be_cmd_ready       -4.9    be_cmd_ready
Back-end command       out  latest output    -35.8   be_cmd_addr[22]    -20.2   be_cmd_addr[22]
Back-end command       out  earliest output  +51.2   be_cmd_addr[25]    +23.6   be_cmd_addr[25]
Back-end write data    in   setup            +9.8    be_wd_ready        +5.0    be_wd_ready
Back-end write data    in   hold             -8.9    be_wd_ready        -4.8    be_wd_ready
Back-end write data    out  latest output    -36.6   be_wd_data[34]     -22.7   be_wd_data[34]
Back-end write data    out  earliest output  +52.8   be_wd_last         +23.9   be_wd_last
Back-end read return   in   setup            +38.8   be_rd_data[148]    +19.2   be_rd_data[148]
Back-end read return   in   hold             -32.2   be_rd_data[148]    -17.1   be_rd_data[148]
Back-end read return   out  latest output    -22.9   be_rd_ready        -14.8   be_rd_ready
Back-end read return   out  earliest output  +35.7   be_rd_ready        +18.3   be_rd_ready
=====================  ===  ===============  ======  =================  ======  =================

The largest difference is +52.8 ps at SS and +23.9 ps at FF, both on the
earliest output time of ``be_wd_last``. The model puts the latest output
times too early and the earliest too late, and gives some inputs too little
hold, so most large differences make the parent look better than it is.
The setup of ``be_rd_data[148]``, 38.8 ps above the flat block's, is the
one large difference on the safe side.

Cause
-----

Two causes add up. They were told apart in scratch sessions of the layout
tool, which wrote views as the finishing stage does and timed the flat
block with either extraction.

The first is that ``write_timing_model`` leaves the derates out of the
clock-to-output arcs and the clock tree paths, while it puts them into the
setup and hold arcs. Views written with derates of 0%, 5% and 15%, set on
the design or on every instance, had the same clock-to-output arcs
(``be_cmd_valid`` rises after 494.26 ps in all of them) and the same clock
tree paths, while the setup of ``be_cmd_ready`` went from 258.84 to 295.93
and 370.11 ps. Timed with the extraction that the views were written from,
the model's output times equal the flat block's without derates within
1.2 ps at SS, and its setup and hold equal the derated flat block's within
0.01 ps.

The second is the extraction. The views are written from the finishing
stage's own extraction, whose capacitance is 8.3% above the sign-off
extraction in total (median net 8.4%). At ``be_rd_data[148]`` the input
buffer's net has 18.62 fF against 16.33 fF, and the data reaches its
register at 332.9 ps against 297.7 ps. An extraction of the final DEF with
OpenROAD, the kit's rules and the cut resistances of the sign-off command
(17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and
V9) gave every net exactly the sign-off's capacitance, in 140 s at 4
threads. The finishing stage's extraction kept its capacitance when it was
given the sign-off's cut resistances and other coupling and context
settings, so no setting of it closes the gap.

Fix
---

Both fixes belong in the view branch of ``flow/finish.tcl`` (the part run
with ``VIEW_CORNER``), which was not changed by this run.

1. After ``write_timing_model``, rewrite the written file so that each
   table of ``cell_rise`` and ``cell_fall`` in a timing group of type
   ``rising_edge`` is multiplied by the late derate (1.05) where the group
   has no ``sdf_cond``, and by the early derate (0.95) where it has
   ``sdf_cond : "1'b1"``. The ``max_clock_tree_path`` and
   ``min_clock_tree_path`` tables take 1.05 and 0.95 in the same way.
   Transition tables and the setup and hold tables stay as written. The
   factors are the ``-late`` and ``-early`` cell and net derates of
   ``constraints/func.sdc``. One factor per arc is exact here because every
   cell and wire on a port's clock-to-output path carries the same 5% and no
   macro lies on such a path.
2. Replace ``read_spef $finish_dir/$design.spef`` by a read of the
   sign-off-style extraction above, and hand that SPEF off as the block's
   parasitics. The extraction needs its own OpenROAD step on the final DEF
   ahead of the views, since the layout tool cannot run it.

Views made this way in scratch sessions (the layout tool with the sign-off
SS and FF extraction, then a scratch script for the scaling) were run
through the same trial. The following table compares them with the
hand-off's views, in ps.

================================================  ========  ================  ====================  ==========
Figure                                            Hand-off  Derate fix alone  Extraction fix alone  Both fixes
================================================  ========  ================  ====================  ==========
Largest model against flat difference, SS         +52.8     +38.8             -34.8                 +1.2
Largest model against flat difference, FF         +23.9     +19.2             -18.8                 -1.8
Worst hold slack at FF, AXI4 read data out        34.9      \-                \-                    24.9
Worst hold slack at FF, back-end write data out   42.8      \-                \-                    33.0
Worst setup slack at SS, back-end read return in  491.9     \-                \-                    494.9
================================================  ========  ================  ====================  ==========

With both fixes the trial passed every check but the rule check. The
hand-off's views overstate the parent's hold margin at the AXI4 read data
outputs by 10.0 ps at FF.

Checks seen to fail
===================

Each check of the trial was seen to fail on a bad input, as listed below.

- Connectivity, with ``TRIAL_FAULT=backend_be_cmd_valid``, which moves that
  stand-in by 2.16 um after routing. The check counted 2 unconnected pins
  on 2 nets (the moved D pin and its clock pin), and the extraction then
  stopped on the same two nets.
- Setup at SS and port budgets, with ``TRIAL_BRIDGE_DISTANCE=1200``. Of
  1,285 timed paths, 552 missed setup, and all 698 AXI4 paths were over
  budget (parent delay up to 1,843.7 ps).
- The model check, on the hand-off's views (above), and passed on the
  corrected scratch views.
- The rule check, on the abutted back-end rows (above), and clean with one
  row of space.
- Router markers, block pin layers, hold at FF, checks alike, and an
  unparsed report line, by feeding ``trial/report.py`` a scratch copy of a
  trial's results with 3 router markers, one block pin on M6, one hold
  slack of -2 ps, one flat check removed, and one line of free text in the
  layout report. Each failed, and the free text stopped the report.

Not done
========

The parent has no power grid, no clock tree and no supply connections, so
neither the rails of the stand-ins nor a parent tree were checked. The west
pins other than the two clocks were left open and not routed. Only
functional mode was timed, and only at SS and FF, with the stand-ins on an
ideal clock without slew. The AXI4-Lite, reset and scan ports were not
timed. The parent's GDS was not merged, and no DRC or LVS deck was run on
the parent. Crosstalk between the parent's wires was not analysed. The
fixes to ``flow/finish.tcl`` were tried only in scratch sessions, and the
real hand-off rule has not yet been run through the trial.
