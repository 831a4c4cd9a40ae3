.. ============================================================================
.. integration.rst  Placement, timing and hand-off of the block
.. ============================================================================

###############################
Secchiara-DMC Integration Notes
###############################

.. sectnum::

=====
Block
=====

Secchiara-DMC is the write-drain-aware QoS front end of one x16 LPDDR5X
channel. It is delivered as one flat ASAP7 block, ``secchiara_dmc``, that sits
between the interconnect bridge and the channel back end. Its behaviour at the
ports is given in the Secchiara-DMC Interface document, and its design in the
Secchiara-DMC Specification.

The die is 318.330 x 109.080 um and the core 314.010 x 104.760 um, with a
margin of 2.16 um on every side. The outline was fixed at RTL freeze (commit
``e1bf69a``) from the cell area measured in run r05, and it is the same in
every later run.

The contents of the block are given in the following table with the run that
measured them. The runs and their commits are listed in the project's Runs
document.

============================  ===================================  =====
Figure                        Value                                Run
============================  ===================================  =====
Standard cells after routing  88,810                               r13
Flops                         19,111, of which 19,105 scan flops   r13
Standard-cell area            13,761 um2 without taps              r13
Starting utilization          52.0%                                r13
Register-file macros          20 ``fakeregfile_64x64``, 8.36 x     \-
                              28 um each, in a row along the
                              south edge
============================  ===================================  =====

The figures are those of release 1.0. Releases 1.1 to 1.3 change them as
subsections 1.1, 1.2 and 1.3 give.

Release 1.1
-----------

Release 1.1 adds EVENTS.starved_grant to the register file (Secchiara-DMC
Specification, section Release 1.1 ECO). It was built as an ECO on the
routed 1.0 layout: the outline, the pins and their order, the abstract's
obstructions, the supply pins, the clock tree and the place of every 1.0
cell are those of release 1.0, and only the cells of the change were added
(run r15). A parent that placed release 1.0 places release 1.1 unchanged,
with the views of the 1.1 hand-off; section 8.1 gives what differs in them.

============================  ===================================  =====
Figure                        Release 1.1                          Run
============================  ===================================  =====
Cells added by the ECO        30: 19 logic cells, 3 scan flops     r15
                              and 8 buffers that take far taps
Cells removed                 3, left without loads by the change  r15
1.0 cells moved               0                                    r15
Standard cells after routing  88,837                               r16
Flops                         19,114, of which 19,108 scan flops   r15
Standard-cell area            13,764 um2 without taps              r16
============================  ===================================  =====

Release 1.2
-----------

Release 1.2 is the tape-out database. It adds spare cells and a hold margin
for the parent as a second ECO on the routed 1.1 layout, with every 1.1 cell
where it stood and the outline, pins, pin order, supply pins and clock tree
of 1.1 (run r21). A parent that placed release 1.1 places release 1.2
unchanged.

============================  ===================================  =====
Figure                        Release 1.2                          Run
============================  ===================================  =====
Spare cells added             900 in 36 clusters, with 72 ties     r21
Hold buffers added            2,220 HB1xp67 cells                  r21
1.1 cells moved or removed    0                                    r21
Standard cells after routing  92,029                               r21
Standard-cell area            14,009 um2 without taps              r21
Worst hold slack at FF        +9.5 ps in both modes                r21
============================  ===================================  =====

Release 1.3
-----------

Release 1.3 mends three faults of the 1.1 RTL, which release 1.2 carries:
the limit of 15 pending forwards, the write rate when a quarter of the reads
are forwarded, and the end of a forced batch at ``high`` = 0 (Secchiara-DMC
Specification, sections Read lookup, Bank ports, Drain batches and Buffers
and throughput). The drain data FIFO grows from four beats to eight, 1,152
flops more, so release 1.3 is a new layout rather than an ECO: the flow lays
out the sources from synthesis on, and the spare-cell and hold-margin stage
of release 1.2 runs on the finished layout (runs r25 and r28). The outline,
the pins and their order, the abstract and the supply pins are those of
release 1.2, so a parent that placed release 1.2 places release 1.3
unchanged. The
placement, the clock tree, the scan chains and the timing views are new, as
sections 3.3, 7 and 8.3 give.

============================  ===================================  =====
Figure                        Release 1.3                          Run
============================  ===================================  =====
Flops after synthesis         20,282                               r25
Spare cells added             900 in 36 clusters, with 72 ties     r28
Cluster clock buffers         36, one for each cluster             r28
Hold buffers added            2,330 by the spare-cell stage        r28
Standard cells after routing  96,169                               r28
Standard-cell area            14,708 um2 without taps              r28
Utilization at placement      56.0%                                r25
Worst hold slack at FF        +10.2 ps functional, +10.4 ps shift  r28
============================  ===================================  =====

Spare cells and free sites
--------------------------

The 36 spare clusters of releases 1.2 and 1.3 stand in three rows of twelve
over the logic, with the cells of the cluster table in the specification's
floorplan section. Cluster ``N`` is in row ``N / 12`` (south to north) and
column ``N mod 12`` (west to east), at the centres of the following table,
within 0.7 um of these figures for every cluster of release 1.2 (run r21)
and within 1.2 um for release 1.3 (run r28). ``make spare-cells`` prints the
exact centre of each.

=======  ======================================================================
Row      Centre y, and the centre x of columns 0 to 11 (um)
=======  ======================================================================
0        y 43.1, x 15.2, 41.2, 67.6, 93.8, 119.9, 146.1, 172.0, 198.6, 224.6,
         250.8, 277.1, 303.1
1        y 68.6, at the same x within 0.7 um
2        y 94.2, at the same x within 0.7 um
=======  ======================================================================

Every standard cell above the macro row lies within 26.0 um of a complete
cluster in both releases, Manhattan and centre to centre, against the 30 um
of the plan. The
cells in the macro channels, below the top of the macros, are not covered by
that bound, and a fix among them takes the nearest cluster of row 0.

A fix in metal alone is made as follows.

1. The cells are taken from the nearest complete cluster, and only those
   lose their don't-touch setting. The others stay tied and held.
2. Each used input is cut from its tie net and joined to its new net. Its
   output, which is open, is routed to its loads.
3. A used flop keeps its clock leaf. Its reset goes through a spare AND2 or
   NOR2 in front of D, as every register of the block resets synchronously,
   and it joins the scan chain of its leaf by one link: SI from the previous
   link's net and QN to the next SI, with SE on the nearest scan-enable net.
   The chain table then gains the flop. While D, SI and SE stay tied, the
   floorplan check allows a spare flop off the chains, and fails a used one
   that is left off.
4. The touched nets are routed again on M2 to M7. Fin, active, gate, the
   local interconnect, V0 and M1 must not change, so only V1 to M7 and the
   vias between them are remade.

The spare flops are clocked in the database as delivered, on nets that no
clock gate drives, so a fix adds no clock load and the tree keeps the
insertion and skew of the release. In release 1.2 each hangs on the leaf of
its nearest ungated register. In release 1.3 the ``core_clk`` flops of each
cluster hang on a BUFx4 of their own beside it (``clkbuf_spare_cNN`` on net
``clknet_spare_cNN``), driven from the nearest ungated tree net that feeds
clock gates and leaf buffers, because every register in the middle of the
die is behind a clock gate there. A register behind a clock gate is rebuilt
on a spare flop with its enable in D, through the cluster's AO22.

With the fillers taken out, the 1.1 layout leaves the free area of the
following table, in four columns of one bank each, from west to east, and
three bands (run r21, equal to r15 but for the 3.2 um2 that 1.1 took). The
north band is the top 10 um of the core, where the port registers stand,
and the macro row reaches the top of the macros.

============  ===========  ===========  ===========  ===========
Band          Column 0     Column 1     Column 2     Column 3
============  ===========  ===========  ===========  ===========
North band    325.9 um2    287.7 um2    318.4 um2    355.3 um2
Logic         2,097.9 um2  2,197.0 um2  2,226.3 um2  2,305.5 um2
Macro row     828.4 um2    833.9 um2    848.6 um2    843.1 um2
============  ===========  ===========  ===========  ===========

Release 1.2 took 245 um2 of this area: 115 um2 of spare clusters in the
logic band and 129 um2 of hold buffers beside their sinks.

=========
Placement
=========

Orientation and neighbours
--------------------------

The block is placed unchanged (R0), with its long edge to the north. Its pins
use only the north and west edges. The neighbours of each edge are given in the
following table.

=====  ===========================  =========================  ====================
Edge   Pins                         Span                       Neighbour
=====  ===========================  =========================  ====================
North  ``s_axi_*``, 698 pins        x = 2.268 to 172.944 um    bridge, 150 um north
North  ``be_*``, 595 pins           x = 182.364 to 314.844 um  back end, abutted
West   clocks, resets, test and     y = 54.540 to 82.188 um    clock and reset
       ``s_axil_*``, 145 pins                                  sources, test
                                                               controller,
                                                               AXI4-Lite master
South  none                         \-                         \-
East   none                         \-                         \-
=====  ===========================  =========================  ====================

The back end abuts the north edge over the ``be_`` pins. The bridge sits 150 um
north of the ``s_axi_`` pins, and its wires to them are part of the AXI4 port
budget of section 4.

The block's origin must lie on a multiple of 0.192 um in x, where the tracks
of M4 to M7 repeat. With its origin at x = 10.8 um the router of the
placement trial found no access to the north pins on M7. The trial placed it
at (12.096, 17.280) um, which is also on the 0.27 um row grid in y (runs t01
and t02).

Pin order
---------

The north pins are placed every 0.192 um and alternate between M5 and M7, so
each layer carries a pin every 0.384 um. The interfaces run from west to east
in the order of the following table, each bus LSB first and the signals of a
group in the order of the module header.

=====  ======================  ===========  =====  ========================
Order  Interface               Prefix       Pins   Neighbour
=====  ======================  ===========  =====  ========================
1      AXI4 read address       s_axi_ar       63   bridge
2      AXI4 write address      s_axi_aw       59   bridge
3      AXI4 write data         s_axi_w       291   bridge
4      AXI4 read data          s_axi_r       271   bridge
5      AXI4 write response     s_axi_b        14   bridge
6      Back-end command        be_cmd\_       39   back end
7      Back-end write data     be_wd\_       291   back end
8      Back-end read return    be_rd\_       265   back end
=====  ======================  ===========  =====  ========================

The west pins alternate between M4 and M6 at the same pitch. They rise from
the middle of the west edge in the order clocks, resets, test pins and
AXI4-Lite slave.

The position, layer and order of every signal pin are given in the pin order
table (doc/pin_order.tsv), which the pin stage generates. The hand-off holds
the same table.

Layers and obstructions
-----------------------

The block uses M1 to M7 for its signals and clocks, and M8 for its supply
straps and pins. Its router wires lie on M2 to M7 (run r13), and M1 holds only
the cells' own pins and rails, all inside the core.

The abstract obstructs M2 to M8 and the threshold-voltage implant layers over
the whole outline, and M1 over the core alone. The rows of a neighbour may
therefore abut the die edge with their M1 rails, as the back end's rows do in
the placement trial (run t02), while a parent M2 rail must stop at the edge. A
parent may route over the block on M9 only, and never on M8, where the block's
supply pins lie. The signal pins sit on the north and west edges on M4 to M7
and are reached from outside the outline.

Supply pins
-----------

The supply pins are horizontal M8 straps, 1.6 um wide, that run the width of
the core from x = 2.16 um to x = 316.17 um. VDD and VSS alternate every 5.4 um,
as the following table gives.

=====  ======  ======================  ================
Net    Shapes  First centre line       Pitch of one net
=====  ======  ======================  ================
VDD    10      y = 4.86 um             10.8 um
VSS    9       y = 10.26 um            10.8 um
=====  ======  ======================  ================

The parent's grid must join all 19 shapes, with M9 straps that cross them
along the width of the block. The block's drop (section 6) was computed with
every shape held at the supply over its whole length, so a shape that is left
unjoined or fed from one end only raises the drop. The drop of the parent's
grid up to these pins adds to the block's own and must be budgeted at the
channel level.

=================
Clocks and resets
=================

Clocks
------

The block takes the three clocks of the following table.

=========  =====================================  ========  ===============
Clock      Source                                 Period    Mode
=========  =====================================  ========  ===============
core_clk   subsystem PLL                          1.25 ns   func
csr_clk    the same PLL through the SoC divider   2.5 ns    func
scan_clk   test controller                        10 ns     shift
=========  =====================================  ========  ===============

``csr_clk`` must be ``core_clk`` divided by two, with rising edges aligned at
the block's pins. The crossings between the two domains are timed paths with
no synchronizer. ``scan_clk`` is muxed onto both trees inside the block when
``scan_mode`` is 1, and it may be idle in functional mode.

Pin-to-pin skew
---------------

The ``csr_clk`` pin may arrive up to 20 ps before or after the ``core_clk``
pin, and the channel's clock tree must keep the two pins within that window at
every corner. The constraints give every crossing 20 ps more uncertainty than
the clocks in both directions (55 ps for setup and 28 ps for hold), and the
layout was closed with it.

A late ``csr_clk`` pin takes slack from the hold check of ``core_clk`` to
``csr_clk`` and from the setup check of ``csr_clk`` to ``core_clk``. An early
pin takes it from the other two checks. The crossing report, a project check
of ``make signoff``, times the worst crossing of each direction and fails if
either tolerance is below 20 ps. Its figures are given in the following table.
The tolerances are the smaller slack of each pair with the crossings timed at
the clocks' own uncertainty (35 ps setup, 8 ps hold).

============================  ======  =========  =====
Check                         Corner  Figure     Run
============================  ======  =========  =====
Setup, core_clk to csr_clk    SS      +671.0 ps  r13
Hold, core_clk to csr_clk     FF      +14.7 ps   r13
Setup, csr_clk to core_clk    SS      +43.0 ps   r13
Hold, csr_clk to core_clk     FF      +22.3 ps   r13
Tolerance, csr_clk pin late   \-      34.7 ps    r13
Tolerance, csr_clk pin early  \-      42.3 ps    r13
============================  ======  =========  =====

The slacks were timed on sign-off's extraction of the layout. The layout of
run r08 was closed without the added uncertainty and tolerated a late
``csr_clk`` pin of 16.7 ps only, and the crossing report fails on it (run
r09).

Insertion delay
---------------

The parent's tree must balance its own sinks against the block's clock
insertion from the clock pins to the flops, which is given in the following
table. The Liberty views of the hand-off carry the insertion of each clock pin
as clock tree path arcs.

======================================  ==================  ==================  =====
Figure                                  SS                  FF                  Run
======================================  ==================  ==================  =====
Insertion, median of unscheduled flops  278.4 ps            176.7 ps            r14
Insertion, latest flop                  317.6 ps            203.9 ps            r14
Skew of unscheduled flops               22.8 ps             24.8 ps             r14
Macro clock pins from the median        -2.0 to +11.7 ps    +1.4 to +13.1 ps    r14
Release 1.3, median                     280.7 ps            180.9 ps            r28
Release 1.3, latest flop                339.9 ps            221.2 ps            r28
Release 1.3, skew                       46.1 ps             34.6 ps             r28
Release 1.3, macro clock pins           -1.1 to +13.8 ps    -3.5 to +11.0 ps    r28
======================================  ==================  ==================  =====

The specification limits the insertion to 350 ps at SS. No deliberate offset
is scheduled, so the skew schedule of the hand-off is empty; it holds the
measured figures of the table above instead. The 20 macro clock pins hang on
the register tree and lie within the skew of the registers.

The hold buffers that the layout added take 3.35% of the 13,761 um2 of
standard-cell area (the specification's limit is 10%), by the source of the
hold miss that each repairs: macro inputs 0.16%, scan shift 2.87%, ports
0.26% and other paths 0.06% (clock report of run r14). In release 1.3,
whose spare-cell stage repairs hold to +8 ps, they take 4.73% of
14,708 um2: macro inputs 0.11%, scan shift 4.21%, ports 0.30% and other
paths 0.11% (run r28).

The latest flop of release 1.3 comes 10.1 ps inside the 350 ps limit at
SS, and its skew is about twice that of release 1.0, within the 80 ps
limit (run r28).

Clock pin transition
--------------------

The constraints drive each clock pin with the kit's BUFx4 cell, which gives
19.6 ps of transition at the first clock buffer at SS and 10.1 ps at FF. The
block's slack hardly depends on it: with ideal transitions of 5 to 160 ps at
both clock pins, no worst setup slack at SS moved by more than 2.6 ps and no
worst hold slack at FF by more than 1.1 ps, and every figure stayed
positive, on the 1.0 and the 1.1 layout (run v11, ``make
clock-pin-transition``, a project check of ``make signoff``). The worst hold
inside core_clk did not move, since launch and capture share the pin. The
parent's tree may therefore drive each clock pin with up to 160 ps of
transition.

Resets
------

Both resets are active low and may be asserted and released at any time. Each
is synchronized inside the block by its own clock and must be held low for at
least four cycles of that clock. The resets of the neighbours must follow the
rules of the following table.

==============  ================================================================
Reset           Must also reset
==============  ================================================================
core_rst_n      the bridge's AXI4 state, and the back end's command, write-data
                and return state
csr_rst_n       the AXI4-Lite master's transaction state
==============  ================================================================

``core_rst_n`` is the channel reset. It discards the block's queues, tokens and
buffered writes, including writes already acknowledged. A command or return in
flight across the reset would otherwise have no partner afterwards, and the
back end would pair later data with the wrong commands.

``csr_rst_n`` resets the register file alone and returns the registers to their
reset values while traffic continues. An AXI4-Lite transaction in progress at
that reset is dropped, and its B or R never comes, so the master must forget it
at the same reset.

============
Port budgets
============

The block was timed with the outside delays and loads of the following table,
counted from the mean clock arrival at its port registers, and with a
BUFx4_ASAP7_75t_R cell driving every input. The neighbours must meet them.
Minimum delays are 0.

==========  ========  ========  ========  =====  =====================
Ports       Clock     Input     Output    Load   Neighbour
==========  ========  ========  ========  =====  =====================
s_axi\_*    core_clk  625 ps    560 ps    25 fF  bridge, 150 um away
be\_*       core_clk  450 ps    450 ps    5 fF   back end, abutted
s_axil\_*   csr_clk   1,250 ps  1,250 ps  10 fF  AXI4-Lite master
==========  ========  ========  ========  =====  =====================

Every north output is driven from a register beside its pin. Every north
input has one load at its pin, an input buffer or a hold buffer, and
reaches its first registers as the Secchiara-DMC Specification, section
Interfaces, gives. The flow marks the input buffers don't-touch before
timing repair, so that they stay at their pins. The largest pin capacitance
of each interface in the Liberty models of release 1.3 is given in the
following table (``make spares-pin-loads``, run r28). The limit for a north
input is 5 fF. In releases 1.0 to 1.2 the largest was 1.514 fF
(``be_rd_data[34]``, run r16).

======================  ======  ========  ========  ========  ==================
Interface               Inputs  SS        TT        FF        Largest at
======================  ======  ========  ========  ========  ==================
AXI4 read address       62      1.237 fF  1.270 fF  1.330 fF  ``s_axi_araddr[24]``
AXI4 write address      58      1.241 fF  1.275 fF  1.334 fF  ``s_axi_awlen[2]``
AXI4 write data         290     1.065 fF  1.113 fF  1.188 fF  ``s_axi_wdata[247]``
AXI4 read data          1       0.894 fF  0.942 fF  1.017 fF  ``s_axi_rready``
AXI4 write response     1       0.949 fF  0.997 fF  1.072 fF  ``s_axi_bready``
Back-end command        1       1.048 fF  1.096 fF  1.171 fF  ``be_cmd_ready``
Back-end write data     1       0.999 fF  1.047 fF  1.122 fF  ``be_wd_ready``
Back-end read return    264     1.138 fF  1.186 fF  1.261 fF  ``be_rd_data[95]``
======================  ======  ========  ========  ========  ==================

In shift mode every port but the
clocks, ``scan_mode`` and ``scan_en`` has 4,000 ps outside against
``scan_clk``.

The placement trial of the hand-off views places the block in a stand-in
parent with the bridge 150 um away and the back end abutted, and times these
ports through the Liberty models at SS and FF. On the hand-offs of runs r12
(run t02) and r14 (run t03), of the same layout, every interface path met
setup and hold and its budget, and the models agreed with the flat layout within 1.1 ps at SS and 0.5 ps at FF. The
worst parent-side delays were 149.0 ps against the 625 ps of an AXI4 input,
55.2 ps against the 560 ps of an AXI4 output, and 64.3 ps against the 450 ps
of a back-end input.
With the same parent timed flat, the hand-off netlist and SPEF in place of
the model (``make trial-flat``, run t05), no interface path of either
release differed from its model figure by more than 1.43 ps at SS and 0.90
ps at FF, the flat figure being the better but for at most 0.03 ps.

=================
Back-end contract
=================

The back end must keep the contract of the Secchiara-DMC Interface, section
4.4. Its rules are summarized in the following table.

=========================  =====================================================
Subject                    Rule
=========================  =====================================================
Commands                   at most one command per cycle on ``be_cmd``, class 3
                           and tag 0 for a write
Write data                 two beats per write, paired with write commands in
                           order, and taken before or after its command
Read return                two beats per read, with no other return between
                           them, in read-command order, with ``be_rd_tag``
                           equal to the command's tag
Same burst address         writes performed in command order, and a write and
                           a later read, or a read and a later write, also in
                           command order
Reset                      command, write-data and return state reset with
                           ``core_rst_n``
=========================  =====================================================

Everything else may be reordered. Write data can reach ``be_wd`` before its
command reaches ``be_cmd``, so the back end must either take it into its write
data buffer or hold ``be_wd_ready`` low until the command arrives. Illegal
bursts never reach the back end, because the block answers them itself with
SLVERR.

=================
Power and IR drop
=================

The sign-off power check measured the block at TT (0.7 V) with the activity of
the bench's workload run between its window figures, 3,750 ns of full-rate
reads and writes. The sign-off drop check then took the same instance powers
into a static analysis with ideal supplies on the block's M8 pin shapes (VDD on
its 10 shapes, VSS on its 9). Their figures are given in the following table.

============================================  ========================  =====
Figure                                        Value                     Run
============================================  ========================  =====
Standard cells, clock network                 5.3 mW                    r13
Standard cells, sequential                    11.3 mW                   r13
Standard cells, combinational                 9.9 mW                    r13
Standard cells in all                         26.5 mW                   r13
Macros, internal power tables                 89.5 mW, 4.48 mW each     r13
Macros, added by the sign-off configuration   40.0 mW, 2 mW each        r13
Macros in all                                 129.5 mW                  r13
Total power                                   156.0 mW                  r13
Leakage of cells and macros, in the above     2.7 mW                    r13
Static drop, VDD                              1.18% (8.26 mV)           r13
Static drop, VSS                              1.19% (8.30 mV)           r13
============================================  ========================  =====

The sign-off power check reads TT only. The leakage of each corner, each
read in a session of its own (``make leakage`` and ``make eco-leakage``,
run v11), is given in the following table; the two layouts gave the same
figures. Leakage is independent of the activity. The register file's
figure comes from its typical-only view at every corner, so it is an
estimate.

=================================  ==========  ==========  ==========  =====
Leakage                            SS          TT          FF          Run
=================================  ==========  ==========  ==========  =====
Library conditions                 0.63 V,     0.70 V,     0.77 V,     \-
                                   100 C       25 C        0 C
Standard cells                     0.971 mW    0.115 mW    0.067 mW    v11
Register file macros (estimate)    2.580 mW    2.580 mW    2.580 mW    v11
In all                             3.550 mW    2.690 mW    2.650 mW    v11
Standard cells, release 1.2        0.975 mW    0.116 mW    0.068 mW    r22
=================================  ==========  ==========  ==========  =====

Release 1.2 adds 4 uW at SS, in the spare clusters and the hold buffers
(``make spares-leakage`` on the layout of run r22). Release 1.3 leaks
1.102 mW at SS, 0.134 mW at TT and 0.079 mW at FF in its standard cells
(run r28), 0.127 mW more than 1.2 at SS.

The macro part holds two terms. The internal power tables of the register
file's typical-only view give 89.5 mW at the workload's activity. The sign-off
configuration then adds the specification's 2 mW at full load to every
instance on top of those tables. The drop check counts each macro at about
6.5 mW, more than three times the specification's 2 mW. Both the power and the
drop are therefore estimates on the high side. The limit on the drop is 3% on
each rail (21 mV).

====
Scan
====

The block has 16 scan chains, stitched by location in the layout. Chain n
runs from ``scan_in[n]`` to ``scan_out[n]``. Chain 0 holds the register file
and chains 1 to 15 the core, with the lengths of the following table.

======================================  ========  ===============  =====
Chains                                  Clock     Flops per chain  Run
======================================  ========  ===============  =====
0                                       csr_clk   155              r13
3, 6, 9, 12 and 15                      core_clk  1,264            r13
1, 2, 4, 5, 7, 8, 10, 11, 13 and 14     core_clk  1,263            r13
======================================  ========  ===============  =====

Release 1.1 adds one scan flop to chain 0, which then holds 156, and one
each to chains 5 and 7, which then hold 1,264 (run r15). The other chains
are those of release 1.0. Release 1.2 keeps the chains of 1.1. Its 108 spare
flops (``spare_c00_flop_0`` to ``spare_c35_flop_2``) are left off the chains
with D, SI and SE tied low, so that the chain table and the patterns of 1.1
still hold. A fix that uses one stitches it into a chain, as section 1.4
gives. A parent's optimization must keep every ``spare_*`` cell, tied and
open as delivered, with a don't-touch setting.

Release 1.3 is a new layout, so its chains are stitched again: chain 0
holds 156 flops, chains 3, 6, 9, 12 and 15 hold 1,342 and the others 1,341
(run r25). Its 108 spare flops are left off the chains as in release 1.2.
A parent's test program takes the chain table of the 1.3 hand-off.

Each ``scan_out`` pin is driven through a buffer by the last flop of its chain.
Shift is on the rising edge of ``scan_clk``. The scan flops have only an
inverted output, so every link inverts, and a chain of L flops returns
``scan_in`` on ``scan_out`` after exactly L edges, inverted when L is odd. The
chain table of the hand-off gives the chain, position, instance, clock and
polarity of every scan flop. The six reset synchronizer flops are not scanned.

In shift, ``scan_mode`` and ``scan_en`` are both 1, both trees run on
``scan_clk`` and both resets must be held at 1. In functional operation both
are 0. ``scan_mode`` may change only while both functional clocks are stopped
low. Shift is the only test mode that is timed, by the shift mode constraints
of the hand-off.

==============
Hand-off views
==============

``make handoff`` copies or writes the views of the routed layout into the
hand-off folder (build/handoff). The files are listed in the following table
with what each holds and what it leaves out.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - File
     - Content
     - Left out
   * - secchiara_dmc.gds
     - merged layout of the block
     - the layout of the macro cells, which are empty because the kit has no
       layout for the register file
   * - secchiara_dmc.lef
     - abstract with the outline, the signal pins on M4 to M7, the supply pins
       on M8, obstructions on M2 to M8 over the whole outline and on M1 over
       the core
     - antenna figures, and the clock mark on the clock pins, which are
       written as signal pins
   * - secchiara_dmc_ss.lib, secchiara_dmc_tt.lib, secchiara_dmc_ff.lib
     - timing models of the functional mode at SS, TT and FF, each written in
       a session with that corner's libraries alone, on the extraction of
       the hand-off SPEF, with the port arcs and the insertion of each clock
       pin. The clock-to-output and clock tree arcs carry the constraints'
       5% derates. The macro's arcs rest on its typical-only view, so they
       are estimates. ``make view-corners`` checks that every delay and
       minimum period lies in the order FF <= TT <= SS (run v11)
     - the shift mode, and the input driver of the constraints, so that the
       parent's own drivers apply
   * - secchiara_dmc.v
     - final netlist with scan, clock tree and buffers
     - taps, fillers and supply connections
   * - secchiara_dmc.spef
     - parasitics of the final layout from the open extractor with the kit's
       rules and via resistances, equal to sign-off's extraction but for its
       date line
     - corner variation, since one extraction serves every corner
   * - secchiara_dmc_func.sdc, secchiara_dmc_shift.sdc
     - constraints of each mode with the port budgets resolved, read back and
       checked to give the same worst slacks at SS as the project's
       constraints. The budgets refer to register clock pins inside this
       netlist, so the files suit this netlist only
     - the helper file that the project's constraints source, so each file
       stands alone
   * - pin_order.tsv
     - position, layer and order of every signal pin, the same table as
       doc/pin_order.tsv
     - the supply pins
   * - skew_schedule.tsv
     - deliberate clock offsets with their reasons (none is scheduled), and
       the insertion, skew and macro clock pin spread measured by the clock
       report at each corner
     - \-
   * - scan_chains.tsv
     - chain, position, instance, clock and polarity of every scan flop
     - the six reset synchronizer flops, which are not scanned
   * - MANIFEST.tsv
     - size and sha256 of every other file, with the commit and the run that
       built them
     - \-

Release 1.1 views
-----------------

``make eco-handoff`` builds the hand-off of release 1.1 from the ECO's
layout into build/eco/handoff, with the same files, and ``make
compare-views`` compares it with the 1.0 folder of the same build. The
comparison of run t04 found:

* LEF: the same apart from its comment lines, so the outline, pins,
  obstructions and supply pins are unchanged.
* Pin order: the same 1,438 pins apart from the comment lines.
* Liberty models: the same ports, arcs and groups. The area grows by 3.2
  um2. On the AXI4 and back-end interfaces the largest change of a check or
  clock-to-output value is 0.9 ps at SS (the hold of ``be_rd_valid``), and
  their pin capacitances change by 0.002 fF at most; the reset inputs change
  by 1.4 ps. The AXI4-Lite inputs change by up to 21.0 ps in setup and 12.1
  ps in hold at SS (``s_axil_araddr[3]``), and the model's minimum period of
  ``csr_clk`` by 20.9 ps, because the read data of EVENTS now passes the new
  select; their budgets of 1,250 ps leave room for it. The scan ports
  change by up to 3.1 ps.
  Some tables of the AXI4-Lite and scan ports are written over other index
  values.
* Netlist, parasitics and chain table: changed by the ECO, as expected.
* Constraints: the same apart from the reference pin of the port budgets,
  which is the register clock pin nearest to the mean clock arrival and now
  falls on another register; the budgets themselves are unchanged.
* Skew schedule: the measured lines change by 0.1 ps at most.

Section 4 gives the port budgets that the trial of run t04 met with the 1.1
models.

Release 1.2 views
-----------------

``make spares-handoff`` builds the hand-off of release 1.2 into
build/spares/handoff, with the same files, and ``make spares-compare-views``
compares it with the 1.1 folder of the same build. The comparison of runs
t06 and t07 found:

* LEF: the same, byte for byte, and the pin order but for its comment line
  naming the run, so a parent that placed 1.1
  places 1.2 unchanged.
* Liberty models: the same ports, arcs and groups. The area grows by
  244.4 um2. The hold buffers in front of input registers raise the setup
  and lower the hold values of the inputs, by at most the figures of the
  following table (ps, at SS, TT and FF), and the minimum period of
  ``csr_clk`` by 30.3, 20.5 and 14.7 ps. Clock-to-output changes by 8.8 ps
  at most (``be_cmd_addr[9]``, SS), and the largest pin capacitance of each
  north input group by 0.001 fF at most.
* Netlist and parasitics: changed by the 972 spare cells and ties and the
  2,220 hold buffers. The chain table is the same, byte for byte.
* Constraints: the same apart from the reference pins of the port budgets.
* Skew schedule: the measured lines change by 1.9 ps at most.

=========================  =====================  =====================
Port group                 Setup rise (ps)        Hold fall (ps)
=========================  =====================  =====================
AXI4 write data            63.1, 40.2, 28.7       33.2, 21.0, 15.2
Back-end read return       44.0, 28.9, 20.6       57.0, 36.7, 27.0
AXI4 write address         35.0, 20.4, 14.3       30.6, 17.7, 12.4
AXI4 read address          32.3, 21.0, 14.8       27.1, 17.6, 12.4
AXI4-Lite                  35.3, 21.3, 16.1       31.8, 20.7, 14.6
Scan inputs                31.0, 21.7, 13.9       27.7, 17.6, 12.6
=========================  =====================  =====================

The trial of run t07 met every port budget at SS and FF with the 1.2 models,
and its parent, also timed flat with the hand-off netlist and SPEF, read the
worst hold inside the block as +9.87 ps at FF, against +4.05 ps for 1.1 in
t05. The flat part of the trial reads the build's final DEF and a sign-off
run's parasitics of the same layout (``SPARES_TRIAL_PARASITICS``), so it
runs in the build that wrote the hand-off, not from the hand-off alone.

Release 1.3 views
-----------------

``make spares-handoff`` builds the hand-off of release 1.3 into
build/spares/handoff, and ``make spares-compare-views`` compares it with the
1.2 folder that ``make reference-handoff`` builds at the 1.2 commit. The
comparison for the layout of run r28 found:

* LEF: the same as 1.2 apart from comment lines, and the pin order too
  (1,438 pins), so a parent that placed 1.2 places 1.3 unchanged.
* Liberty models: the same ports and groups. The area grows from 18,595.2
  to 19,294.4 um2. Most timing arcs have new table indexes, so they are not
  compared value by value and must be read from the 1.3 views. Of the arcs
  with the same indexes, input setup and hold change by up to 137.9 and
  122.4 ps at SS (``be_rd_data[245]``) and the minimum period of
  ``csr_clk`` by 61.7 ps at SS. The largest pin
  capacitance of each north input group is at most 1.331 fF (section 4).
* Netlist, parasitics and chain table: new, as the layout is new.
* Constraints: the same apart from the reference pins of the port budgets.
* Skew schedule: the measured lines of section 3.3.

=================
Known weaknesses
=================

The following weaknesses are known from the runs and are not answered.

* The power and drop figures and the Liberty arcs through the macros rest on
  the register file's typical-only views, so they are estimates.
* Each sign-off DRC run judges 71 of the die's 352 windows of 10 um, and its
  draw seldom takes a window of the macro row. On the 1.0 layout, 34 draws
  judged 331 of the 352 windows with no marker (run r10), and the project's
  stand-in, the kit's deck on clips of single windows (``make drc-clips``),
  judged the other 21 with no marker (run r18). On the 1.1 layout the
  windows that the ECO changed and those that no draw took were judged by
  draws and clips as run r18 gives. The kit's deck on the whole die did not
  run to its end (run r10), so the die has never been judged in one piece
  by the whole deck. Its latch-up rule, on which those runs stayed, was
  judged on the whole of both dies in a stricter flat form with no marker;
  the rest of the deck on the whole die did not finish in 2 h 30 min (run
  r20).
  The macros were taken as their LEF pins for
  DRC and LVS, and LVS traced metal to the cells' pins without extracting
  devices, because the kit has no LVS deck.
* Two mutants survive (runs r08 and v04). One loads a register of the read
  lookup in every cycle, though it is read only in the cycle after a pop, and
  the other boosts class 0, whose levels stay 0 after reset. Neither can
  change a port by a reading of the RTL, but proofs from reset with the
  equivalence checker ended without an answer, so neither is proved.
* One bench check reads ``s_axi_rdata`` while ``s_axi_rvalid`` is low, which
  AXI leaves undefined. It is the only check that sees a data-macro read
  outside the bank's grants (run v02), and the Interface document states the
  behaviour that it relies on.
* The forwarded read meets its bound of five cycles exactly, and the read
  throughput reaches 25.6 GB/s with no beat to spare.
* The RTL's assertions are judged only after the core reset has been low on
  three clock edges in a row (commit ``9805fc6``), through an enable that
  exists only in simulation. Runs from random and all-ones starts pass (run
  v03), and a bench that never holds reset that long runs without them.
* The north inputs of AXI4 read and write address reach their first
  registers through the load select of a skid register, and 222 read-return
  data bits through one or two inverters, not through buffers alone
  (Secchiara-DMC Specification, section Interfaces; run r16). Each input
  still has a single buffer at its pin and presents at most 1.514 fF.
* The back-end outputs leave a parent-side minimum delay of -8.2 ps in the
  placement trial, because a stand-in register's hold time is longer than
  its abutted wire. The block's hold margin of at least 29.2 ps at FF covers
  it (run t02).
* The timing audits of the whole sign-off run use one thread and took 81
  minutes in r07, 93 in r08 and 37 in r13, the larger part of the sign-off
  command.
* Releases 1.0 and 1.1 have no spare cells. Releases 1.2 and 1.3 have 36
  clusters (subsection 1.4), but no fix has yet been made in metal on a copy
  of either layout, so the procedure there, the cost of a used flop's chain link and
  the don't-touch setting in a later stage are planned, not tried (design
  review, cases P2, P6 and P9). The cells in the macro channels lie up to
  49 um from a cluster, outside the 30 um rule (case P3).
* In releases 1.0 and 1.1 the worst hold slack inside the block is +4.1 ps
  at FF in sign-off (run r19), on top of 8 ps of hold uncertainty; it is a
  scan shift link. Release 1.2 raises every hold slack at FF to at least
  +9.9 ps in both modes (run r22), and release 1.3 to +10.2 ps (run r28),
  for the margin below. The
  sign-off command's notes on closing (section "asap7, at 20,000 cells and
  more") report hold inside a block 4 to 6 ps worse in a parent's flat
  timing than in the block alone. In the trial's stand-in parent timed flat
  it was the same as alone, +4.05 ps in the layout tool (run t05), and the
  transition at the clock pins does not move it (run v11); a parent with
  its own clock tree and extraction was not timed flat. A parent that times
  the block flat should check hold inside it.
* Two cases of the release 1.1 review, the event of the cycle that ends at
  the third edge of a core reset and ``starvation_limit`` = 1 with both
  lower classes waiting, gained bench rounds after the release commit (run
  v07), as did four more rules of ``starved_grant`` (run v10). The bench
  of the tag ``v1.1`` does not hold them; the 1.2 record run carries them.
* The 1.0 bench fails two runs under the four-state simulator, because one
  check compares write-data bytes without a strobe, which read X, with
  ``==``. The 1.1 bench compares them with ``===`` and passes all 12 runs
  four-state (run v09).
* The release 1.1 bench leaves the same two mutants alive as release 1.0
  (run v06).
* The two surviving mutants are ``rtl/dmc_read_lookup.sv:158`` and
  ``rtl/dmc_class_arbiter.sv:63``. At a cut of the design, with Yosys and
  ABC (``make prove-mutants-open``), both were proved equal to the RTL at
  the ports of the cut from reset after a power-up of 0 (run v08). From a
  free power-up neither proof ended, so the mutants check still counts both
  as survivors.
* The two runs of the 1.0 bench that fail four-state are ``backpressure``
  and ``random +seed=1``, and the design is not at fault. The 1.0 bench
  stays frozen with its release (run v09).
* The four rules of ``starved_grant`` that gained rounds in run v10 are a
  class-2 grant beside a CPU read that is not starved, with and without a
  waiting display read, an event during a register-file reset, and the
  starvation counts after a core reset. The rounds rest on a command being
  offered one edge after its grant, which holds with a back end that never
  stalls. A starvation count that only the core reset fails to clear cannot
  be seen at the ports.
* The parent-side minimum delay of -8.2 ps of the back-end outputs was the
  same in the placement trials of runs t03 and t04.
* The timing audits took 65 and 72 minutes in r16 (1.0 and 1.1) and 61 and
  57 minutes in r19, each beside other runs.
* Release 1.3 is a new layout, so the DRC windows that runs r10, r18 and
  r24 judged on the earlier dies do not carry over to it. Section 9.1 gives
  what was judged on the 1.3 die.
* The latest flop of release 1.3 is clocked 339.9 ps after the clock pin
  at SS, 10.1 ps inside the limit of 350 ps, and its skew at SS is 46.1 ps
  (run r28), against 317.6 and 22.8 ps in release 1.0.
* The scan-shift hold buffers of release 1.3 take 4.21% of the cell area,
  over the specification's budget of 4% for them (run r28).

DRC coverage
------------

The sign-off DRC check runs the kit's deck on a draw of 71 of the die's 352
windows of 10 um (32 columns by 11 rows), so the rest of each die was judged
by the runs of the following table. Rows 0 to 2 of the grid lie over the
macro row. The runs judged the final DEFs of release 1.0 (md5 ``838dd6fd``)
and 1.1 (md5 ``3c7e429e``), and a marker counts only in a rule that the
sign-off command judges. None of these runs is part of CI or of ``make
signoff``.

.. list-table::
   :header-rows: 1
   :widths: 8 11 8 33 40

   * - Run
     - Commit
     - Die
     - Judged by
     - Result
   * - r10
     - ``1312549``
     - 1.0
     - 34 sign-off draws, r13's and 33 with other seeds
     - 331 of the 352 windows, no marker. The 21 windows left lie over the
       macro row
   * - r10
     - ``1312549``
     - 1.0
     - the kit's whole deck on the whole die (``make drc-full``), twice
     - not finished, stopped after 78 and 103 minutes, both on the
       latch-up rule ACTIVE.LUP.1 from about the twentieth minute
   * - r18
     - ``2f81f1a``
     - 1.0
     - the kit's deck on clips of single windows with a 2 um halo and the
       taps within 30 um (``make drc-clips``)
     - the 21 windows that no draw took, no marker
   * - r18
     - ``2da716d``
     - 1.1
     - two sign-off draws with other seeds
     - 14 of the 60 windows to judge, no marker. These are the 39 windows
       that the ECO changed (``make changed-windows``, 2 um halo) and the 21
       that no 1.0 draw took
   * - r18
     - ``2f81f1a``
     - 1.1
     - clips, as above
     - the other 46 of the 60 windows, no marker
   * - r20
     - ``7d20190``
     - 1.0, 1.1
     - ACTIVE.LUP.1 alone on the whole die, in a stricter flat form
       (``make drc-latchup``)
     - no marker on either die, in under three minutes each (138 s and
       152 s)
   * - r20
     - ``a7655f6``
     - 1.0, 1.1
     - the rest of the kit's deck on the whole die (``make drc-die``)
     - not finished, stopped after 2 h 30 min and 2 h 27 min on
       GCUT.GATE.EX.1
   * - r20
     - ``9f0fb16``
     - 1.1, 1.0
     - clips of every window (``make drc-clips DRC_CLIP_WINDOWS=all``)
     - stopped with 173 (1.1) and 53 (1.0) of the 352 clips run, before
       any verdict
   * - r24
     - ``75fc7dd``
     - 1.2
     - three sign-off draws with other seeds, then clips of the rest
     - the 281 windows that the 1.2 stage changed (final DEF md5
       ``11981c66``, 2 um halo): 157 by the draws and 124 by clips, no
       marker
   * - r24
     - ``75fc7dd``
     - 1.2
     - ACTIVE.LUP.1 alone on the whole die (``make drc-latchup``)
     - no marker, in 163 s

So every window of the 1.0 die, and every window of the 1.1 die that the
ECO changed or that no draw took, was judged with no marker. The other 292
windows of the 1.1 die hold the same shapes as the 1.0 die, halo included.
Every window of the 1.2 die that the stage changed was judged with no
marker, and its other 71 windows hold the shapes of the 1.1 die.
The latch-up rule was judged on the whole of both dies with no marker. The
rest of the kit's deck has not run to its end on either die in one piece,
and counts as failed, not as passed. ``scripts/drc_windows.py`` reads the
output folders of sign-off DRC runs with different ``--seed`` values and
reports which windows they judged (run r10).

=============
Build targets
=============

The Makefile builds every result from a clean checkout. The build folder
(build/) may be a link to a folder outside the checkout. Each stage reruns
when the content of its inputs or scripts changes, not when their dates do.
The tool that runs each step, and its version, is given in the Tools
document of the tools folder, sections 1 and 2.

The targets are listed in the following table, with what each builds or
checks and whether CI or ``make signoff`` runs it.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Target
     - Result
     - Run by
   * - ``make synth``
     - synthesized netlist
     - CI, ``make signoff``
   * - ``make place``
     - floorplan, pins, macros, grid, scan swap and stitching, placement
     - CI, ``make signoff``
   * - ``make equiv``
     - equivalence of the synthesized and the placed netlist with the RTL
     - CI (``equiv-placed``)
   * - ``make early``, ``make early-synth``
     - the sign-off command's early checks of the placed DEF or of the
       synthesized netlist
     - CI (``early``)
   * - ``make check-floorplan``
     - the placed floorplan, pins and scan against their targets and
       doc/pin_order.tsv
     - CI, ``make signoff``
   * - ``make bench``, ``make verify``
     - the bench through the sign-off command; the bench, coverage and
       mutants
     - CI (``verify``)
   * - ``make gds views``
     - clock tree, routing, ECO, final DEF, netlist, GDS and one Liberty
       view per corner. ``make gds`` also draws the routing of M3 to M7 into
       the build folder
     - ``make signoff``
   * - ``make signoff``
     - the flow and the spare-cell stage, and the 1.2 layout from its own
       commit, then the sign-off configuration of release 1.3 with the
       project's checks beside it
     - \-
   * - ``make project-checks``
     - the project's checks of the released layout (floorplan, clock
       report, crossing report, scan shift, input pin loads, the inputs'
       first registers, view corners, clock pin transition and spare cells),
       the four-state reset, the random start and every bench run in
       four-state simulation (``make bench-four-state``)
     - ``make signoff``, CI (``bench-four-state``)
   * - ``make reference``, ``make reference-handoff``
     - the 1.2 layout and its hand-off folder, built by the Makefile of its
       own commit under build/reference
     - ``make signoff`` (``reference``)
   * - ``make handoff RUN=name``
     - the hand-off folder build/handoff with every view and a manifest
     - \-
   * - ``make pin-order``
     - the pin table of the pin stage, as committed in doc/pin_order.tsv
     - \-
   * - ``make picture``
     - the floorplan picture of the routed layout of the flow
     - \-
   * - ``make clock-report``, ``make crossing-report``
     - clock insertion, skew and hold-buffer share; crossing slacks and
       skew tolerance
     - ``make signoff``
   * - ``make scan-shift``, ``make xprop``, ``make random-start``
     - scan flush of the routed netlist; four-state reset and random-start
       RTL simulations
     - ``make signoff``
   * - ``make view-corners``, ``make spares-view-corners``
     - the corner order of the timing views of the flow's layout and of the
       released layout. ``make view-corners-test`` and ``make
       view-corners-session`` fail it on faulty views
     - ``make signoff``, CI (``view-corners-test``)
   * - ``make clock-pin-transition``, ``make spares-clock-pin-transition``
     - the worst slacks with 5 to 160 ps at the clock pins.
       ``make clock-pin-transition-bad`` fails it
     - ``make signoff``
   * - ``make pin-loads``, ``make input-registers``
     - the largest pin capacitance of each north input group; the cells
       between each north input and its first registers
     - ``make signoff`` (on the released layout)
   * - ``make leakage``, ``make spares-leakage``
     - the leakage of the flow's layout and of the released layout at SS,
       TT and FF
     - \-
   * - ``make spares-finish``
     - the spare-cell and hold-margin stage on the finished layout of the
       flow: spare clusters, hold rounds, final DEF, netlist, GDS and views
     - ``make signoff``
   * - ``make spare-cells``
     - the spare-cell check of count, mix, area, reach, ties, open outputs
       and flop clocks. ``make spare-cells-test`` and ``make
       check-floorplan-spare-bad`` fail it and the floorplan check on bad
       layouts
     - ``make signoff``, CI (``spare-cells-test``)
   * - ``make spares-handoff RUN=name``, ``make spares-trial``,
       ``make spares-trial-flat``, ``make spares-compare-views``
     - the released hand-off folder build/spares/handoff; its placement
       trial, with the parent also timed flat; the differences from the 1.2
       views (after ``make reference-handoff``)
     - \-
   * - ``make spares-picture``
     - the floorplan picture of the released layout with the cells that the
       spare-cell stage added ringed, of which doc/layout.png is a copy
     - \-
   * - ``make trial``, ``make trial-flat``
     - the placement trial of the hand-off folder in a stand-in parent; the
       same parent timed flat with the hand-off netlist, against the model
     - \-
   * - ``make prove-mutants``
     - equivalence proofs of the two surviving mutants
     - \-
   * - ``make prove-mutants-open``, ``make prove-mutants-open-bad``
     - the same proofs at a cut with Yosys and ABC; the bad inputs that
       they must reject
     - \-
   * - ``make model``
     - the Murphi models of the write buffer
     - \-
   * - ``make drc-full``
     - the kit's whole deck on the whole die in one run.
       ``make drc-full-bad`` fails its judgement
     - \-
   * - ``make drc-latchup``, ``make drc-die``
     - the latch-up rule on the whole die, flat; the kit's deck without it
       on the whole die. ``make drc-latchup-bad`` fails the first
     - CI (``drc-latchup-bad``)
   * - ``make drc-clips``
     - the kit's deck on clips of chosen windows
     - \-
   * - ``make ci``
     - the test command of CI
     - CI

The placement trials (runs t02 to t07), the DRC draws and clips (runs r10,
r18, r20 and r24), the Murphi models and the mutant proofs run outside CI and
outside ``make signoff``. The installed sign-off command is needed for
``make bench``, ``make verify``, ``make early``, ``make ci`` and ``make
signoff``, and only its ``SIGNOFF PASS`` counts as signed off.

Releases 1.1 and 1.2 were built as ECO stages on the 1.0 and 1.1 layouts,
with the 1.1 change held as the patches in eco/ on the 1.0 sources. The
sources now hold that change, so the ECO stage of 1.1 (flow/functional_eco.mk
and flow/functional_eco.tcl, with the patches and their bad cases), the path
trace (flow/trace_path.mk), the window list of a changed layout
(flow/changed_windows.mk), the comparison of the 1.0 and 1.1 views
(flow/compare_views.mk) and the configurations secchiara_dmc.toml,
secchiara_dmc_eco.toml and secchiara_dmc_spares.toml are no longer built or
judged. They run at commit ``004d985``, where ``make signoff`` built and
judged releases 1.0, 1.1 and 1.2 (run r23), and the 1.2 layout that
``make reference`` rebuilds is that commit's.

``make signoff`` from an empty build folder took 4 h 11 min at commit
``2da716d`` (run r16) and 3 h 27 min at ``784c25d`` with the release bars
(run r19), beside other runs. ``make signoff SIGNOFF_FLAGS=--record`` also
writes the run's main figures to runs/signoff.csv. The sign-off command
refuses ``--record`` together with ``--release`` (run r11).

The CI script starts ``make ci``, which runs these steps in order and stops
at the first failure: ``verify``, ``bench-four-state``,
``view-corners-test``, ``drc-latchup-bad``, ``spare-cells-test``,
``synth``, ``place``, ``equiv-placed``, ``early`` and ``check-floorplan``.
These are the bench with its coverage and mutants, the bench in four-state
simulation, the tests of the view corner, latch-up and spare-cell checks,
and the flow up to placement with its equivalence, early and floorplan
checks. Up to commit ``004d985`` the bench steps ran on the patched copy of
the 1.0 sources. From an empty build folder and an empty home folder, the CI
script passed as the following table gives.

===========  ========  ===========  ===============================
Commit       Steps     Time         Beside
===========  ========  ===========  ===============================
``42a5953``  10 of 10  17 min 07 s  nothing, on a quiet machine
``256290a``  10 of 10  13 min 48 s  two whole-die DRC runs
``0db8942``  9 of 9    13 min 18 s  the project's checks of run v11
``ddb38fa``  8 of 8    13 min 00 s  nothing, on a quiet machine
``788c4c0``  8 of 8    14 min 51 s  the release run r19
``4d29c31``  7 of 7    20 min 37 s  the release run r17
===========  ========  ===========  ===============================
