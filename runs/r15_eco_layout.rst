.. ============================================================================
.. r15_eco_layout.rst  layout of the release 1.1 ECO
.. ============================================================================

====================================
r15: Layout of the release 1.1 ECO
====================================

In a checkout of commit ``2da716d`` with an empty build folder, ``make gds
views`` rebuilt the 1.0 layout (final DEF md5 ``838dd6fd``, as in runs r09
to r14), and ``make eco-sources eco-finish`` applied the patches of
``eco/`` to a copy of the RTL, synthesized it, planned the change, grafted
it into the routed 1.0 database and finished the layout: 22 min 52 s for
both at four threads, beside the record run r16. The final DEF of the ECO
has md5 ``3c7e429e``, the same as the last layout of the earlier tries
described below. Its GDS differs from one run to the next only in the
time stamps of its header.

Plan
====

The plan (``flow/eco_plan.py``) compared the routed 1.0 netlist with the
synthesized patched netlist on 4,096 random words and found four endpoints
of the change:

.. code-block:: text

   plan: 4 endpoints changed, 3 registers added, 19 cells added, 3 cells left dead
   plan: endpoint u_regfile.s_axil_rdata[4]$_DFFE_PP_ D
   plan: endpoint u_regfile.events[4]$_DFF_P_ D
   plan: endpoint u_starved_grant_hold.event_delayed$_SDFF_PP0_ D
   plan: endpoint u_starved_grant_hold.event_out$_SDFF_PP0_ D

The three dead cells are the old read data select of bit 4
(``_089754_``, ``_089755_``, ``_089756_``).

Graft, placement and scan
=========================

.. code-block:: text

   eco: start layout holds 93242 cells without fillers
   eco: 22 cells added (3 registers), 1 pins moved, 3 dead cells removed
   eco: u_regfile.events\[4\]$_DFF_P_ clocked by clknet_leaf_0__020569_ beside u_regfile.held_word\[2\]$_DFFE_PP_
   eco: u_starved_grant_hold.event_delayed$_SDFF_PP0_ clocked by clknet_leaf_36__020392_ beside u_return_path.fetch_beat\[0\]$_SDFFE_PP0P_
   eco: u_starved_grant_hold.event_out$_SDFF_PP0_ clocked by clknet_leaf_34__020392_ beside u_write_intake.seq1_valid$_SDFF_PP0_
   eco: 8 far taps taken through a buffer beside their driver
   eco: u_regfile.events\[4\]$_DFF_P_ joins chain 0 after position 13, 1.1 um from it
   eco: u_starved_grant_hold.event_delayed$_SDFF_PP0_ joins chain 5 after position 215, 4.2 um from it
   eco: u_starved_grant_hold.event_out$_SDFF_PP0_ joins chain 7 after position 1051, 1.4 um from it
   eco: 78 nets to route

The 19 logic cells lie between x = 4.4 and 86.8 um and y = 61.6 and 76.7
um, in the logic band of bank column 0, beside the arbiter and the
register file. The three registers are SDFHx1 scan flops. Chain 0 then
holds 156 flops, chains 5 and 7 hold 1,264, and the other core chains 1,263
or 1,264 as in 1.0.

Free sites
==========

With the fillers taken out, the 1.0 layout leaves the following free area in
its twelve regions (``build/eco/route/free_sites.rpt``). Columns are the four
banks from west to east.

============  ===========  ===========  ===========  ===========
Band          Column 0     Column 1     Column 2     Column 3
============  ===========  ===========  ===========  ===========
North band    325.9 um2    287.7 um2    318.4 um2    355.3 um2
Logic         2,100.2 um2  2,197.8 um2  2,226.3 um2  2,305.5 um2
Macro row     828.4 um2    833.9 um2    848.6 um2    843.1 um2
============  ===========  ===========  ===========  ===========

Routing and repair
==================

The 78 touched nets were routed incrementally. The extraction of the
patched layout met setup and hold before any repair round, so no round ran:

.. code-block:: text

   round    setup slow     TNS slow    hold func   hold shift     nets
   0           21.2 ps       0.0 ps       4.8 ps       4.9 ps       78
   cells added 30, removed 3, start cells moved 0

These figures are those of the router's own extraction, which the script
used at commit ``2da716d``. That extraction gives 188.0 pF of net
capacitance on this layout where the sign-off command's gives 173.9 pF. From
commit ``f0caa39`` each round is timed on the sign-off command's
extraction (``flow/eco_extract.tcl``). The ECO stage rerun with it on the
same build folder gave round 0 as:

.. code-block:: text

   round    setup slow     TNS slow    hold func   hold shift     nets
   0           34.0 ps       0.0 ps       4.0 ps       4.0 ps       78
   cells added 30, removed 3, start cells moved 0

and again needed no round; its database was the same, so the finishing
stages did not rerun and the final DEF stayed ``3c7e429e``. The sign-off
figures of this layout are in run r16. The worst
paths into the new registers at SS (``secchiara_dmc.eco_paths.rpt``) are
+40.6 ps into EVENTS bit 4 from the event hold, +51.8 ps between the two
hold flops and +90.8 ps from ``starvation_limit`` into the hold.

Earlier tries
=============

The layout above is the last of several tries of the same script in an
earlier build folder, whose figures were not kept. Each try changed one rule
of the script, and each rule is written in the script beside the stage it
governs:

* The plan first held ``scan_mode`` at 0 with ``scan_en``. A net that follows
  a reset synchronizer's stage only while ``scan_mode`` is 0 then matched the
  stage itself, and the graft took the wrong net. ``scan_mode`` now stays
  free in the random words.
* Nets that seldom toggle matched by chance. A net that toggles in fewer than
  64 of the 4,096 words is now never matched, and one word in eight holds a
  whole bus at 0 or 1.
* A new register first took the nearest clock leaf, which lay behind another
  clock gate. It now takes the leaf of the nearest register behind the same
  clock gate or mux.
* A new scan flop first joined the nearest chain position on another leaf,
  and the shift mode's hold failed on the new link. It now joins after the
  nearest scan flop on its own leaf.
* New cells placed at the mean of their loads lengthened the arbiter's nets
  that they tap. A tap far from its driver now goes through one buffer
  beside the driver (the 8 far taps above).
