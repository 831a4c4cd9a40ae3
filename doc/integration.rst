###############################
Secchiara-DMC Integration Notes
###############################

.. sectnum::

=====
Block
=====

Secchiara-DMC is the write-drain-aware QoS front end of one x16 LPDDR5X
channel. It is delivered as one flat ASAP7 block, ``secchiara_dmc``, that sits
between the interconnect bridge and the channel back end, both of which abut
its north edge. Its behaviour at the ports is given in the Secchiara-DMC
Interface document, and its design in the Secchiara-DMC Specification.

The outline is estimated at 317 x 106 um (3:1, north edge long) and is fixed at
RTL freeze from the measured cell area. It holds about 75,000 standard cells
and 20 register-file macros. These figures are estimates, because the design
has not yet been placed.

==============
Pins and edges
==============

North edge
----------

The wide interfaces use the north edge on M5 and M7. They are placed from west
to east in the order of the following table, with each bus LSB to the west and
the signals of a group in the order of the module header.

=====  ======================  ===========  =====  ========================
Order  Interface               Prefix       Pins   Neighbour
=====  ======================  ===========  =====  ========================
1      AXI4 read address       s_axi_ar       63   bridge, 150 um away
2      AXI4 write address      s_axi_aw       59   bridge
3      AXI4 write data         s_axi_w       291   bridge
4      AXI4 read data          s_axi_r       271   bridge
5      AXI4 write response     s_axi_b        14   bridge
6      Back-end command        be_cmd\_       39   back end, abutted
7      Back-end write data     be_wd\_       291   back end, abutted
8      Back-end read return    be_rd\_       265   back end, abutted
=====  ======================  ===========  =====  ========================

The pins are placed every 0.384 um on each layer, staggered between M5 and M7.
The exact positions are in the pin-order file of the hand-off.

West edge
---------

The west edge carries the clocks, the two resets, the test pins and the
AXI4-Lite slave on M4 and M6, 145 pins in all.

Layers
------

The block routes its signals and clocks within M1 to M7 and has its supply
straps on M8. Its wires run on M2 to M7; M1 holds only the cells' own pins
and rails, since router wires on M1 beside a cell pin break the kit's
V0.M1.AUX.3 rule. Wires of the channel can cross the block only on M9,
which they share with the channel's own connections to the M8 straps.

=================
Port budgets
=================

The block was timed with the outside delays and loads of the following table,
counted from the mean clock arrival at its port registers, and with a
BUFx4_ASAP7_75t_R cell driving every input. The neighbours must meet them.
Minimum delays are 0.

==========  ========  ========  ========  =====
Ports       Clock     Input     Output    Load
==========  ========  ========  ========  =====
s_axi\_*    core_clk  625 ps    560 ps    25 fF
be\_*       core_clk  450 ps    450 ps    5 fF
s_axil\_*   csr_clk   1,250 ps  1,250 ps  10 fF
==========  ========  ========  ========  =====

Every north output is driven from a register beside its pin, and every north
input lands in a register beside its pin.

======
Clocks
======

The block takes the three clocks of the following table.

=========  =====================================  ========  ===============
Clock      Source                                 Period    Mode
=========  =====================================  ========  ===============
core_clk   subsystem PLL                          1.25 ns   func
csr_clk    the same PLL through the SoC divider   2.5 ns    func
scan_clk   test controller                        10 ns     shift
=========  =====================================  ========  ===============

``csr_clk`` must be ``core_clk`` divided by two, with rising edges aligned at
the block's pins. The crossings between the two domains are timed paths with no
synchronizer, so any skew between the two pins adds directly to them. The
block's insertion delay is at most 350 ps, with a target of 260 ps at SS, to
match the back end. The ``csr_clk`` tree is balanced to the same insertion. The
clock latencies of the finished block will be given in its Liberty view.

``scan_clk`` is muxed onto both trees inside the block when ``scan_mode`` is
1. It may be idle in functional mode.

======
Resets
======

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
flight across the reset would otherwise have no partner afterwards, and the back
end would pair later data with the wrong commands.

``csr_rst_n`` returns the registers to their reset values while traffic
continues. An AXI4-Lite transaction in progress at that reset is dropped, and
its B or R never comes, so the master must forget it at the same reset.

==================
Back-end contract
==================

The back end must keep the contract of the Secchiara-DMC Interface, section
4.4. Two of its rules need care in the back end's scheduler. Writes to the same
burst address must be performed in command order, and so must a write and a
later read, or a read and a later write, of the same burst address. Everything else
may be reordered. Read data must come back in read-command order with the
command's tag, and write data is paired with write commands in order. Write
data can reach ``be_wd`` before its command reaches ``be_cmd``, so the back end
must either take it into its write data buffer or hold ``be_wd_ready`` low
until the command arrives.

=====
Power
=====

The supply pins are M8 straps over the whole core. The block holds its own
static drop under 3% on each rail, measured from those straps. The drop of the
channel's grid up to the straps adds to it and must be budgeted at the channel
level.

The load is estimated at about 100 mW at full traffic, of which 40 mW are the 20
macros at 2 mW each. No power has been measured yet.

====
Scan
====

The block has 16 scan chains, with the inputs and outputs of the following
table. They are stitched by location in the layout. ``scan_out`` is driven low
in the RTL until then. Shift is on the rising edge of ``scan_clk``. A chain of
L flops returns ``scan_in`` on ``scan_out`` after exactly L edges, inverted when
L is odd, because every link inverts. The chain table of the hand-off gives the
length of each chain and the position and polarity of every scan flop.

==========================  ========  ======================================
Chain                       Clock     Flops
==========================  ========  ======================================
scan_in[0] to scan_out[0]   csr_clk   register file, 155
scan_in[n] to scan_out[n]   core_clk  core, about 1,300 each for n = 1 to 15
                                      (estimate)
==========================  ========  ======================================

In shift, ``scan_mode`` and ``scan_en`` are both 1, both trees run on
``scan_clk`` and both resets must be held at 1. In functional operation both
are 0. ``scan_mode`` may change only while both functional clocks are stopped
low. Shift is the only test mode that is timed, with 4,000 ps outside on every
other port against ``scan_clk``.

==============
Hand-off views
==============

The views of the following table are built by ``make gds views`` from the
routed database, in build/finish and build/route, and are handed over
together. The pin order and the chain table are written by the layout
stages (build/floor and build/place).

=============  ==============================================================
View           Content
=============  ==============================================================
GDS            the merged layout of the block (secchiara_dmc.gds); the
               register-file macro cell is empty, because the PDK has no
               layout for it
LEF            abstract with pins, M1 to M7 obstructions and M8 supply pins
Liberty        timing model at the slow, typical and fast corners, each
               written in a session with that corner alone, macros derated
Netlist        final Verilog netlist with scan
SPEF           parasitics of the final layout
SDC            constraints of the func and shift modes
Pin order      position and layer of every pin
Skew schedule  the deliberate clock offsets with their reasons and errors
               (flow/skew_schedule.tsv, with no offset at present)
Chain table    chain, position, instance, clock and polarity of every scan flop
=============  ==============================================================

The block is signed off by the whole sign-off runs r07 and r08, with no
open item. The figures of this document that rest on the macro's
typical-only views are estimates.
