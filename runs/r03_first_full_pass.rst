.. ============================================================================
.. r03_first_full_pass.rst  first routed design and whole sign-off run
.. ============================================================================

======================================
r03: First full pass and sign-off run
======================================

The RTL of commit ``9733335`` was taken through every stage of commit
``390c234`` (synthesis, floorplan, scan swap and stitching, placement, clock
tree, routing, ECO, finishing and GDS) with ``make gds views``. A copy of the
synthesized netlist, the final DEF and the GDS was then judged by the whole
sign-off run, in both modes at SS, TT and FF, with
``signoff run signoff/secchiara_dmc.toml -D build=build/snap_r03``.

Flow figures
============

The finish stage reported the following lines.

.. code-block:: text

   cells                         88780
   cell area                   13710.3 um2
   setup WNS slow                 75.2 ps
   hold WNS fast                   6.3 ps
   shift hold WNS fast             4.6 ps
   routing markers                  27

The clock report on the final DEF passed 9 of 9 items. At SS the insertion
delay was 273.2 ps at the median and 312.3 ps at the latest sink, the skew of
unscheduled sinks 23.8 ps, the SLVT share 5.2% of cells and the hold-buffer
share 3.50% of standard-cell area (macro inputs 0.11%, scan shift 2.94%,
ports 0.38%, other 0.07%). The skew schedule holds no offset.

Sign-off
========

The following lines are taken from the run's log.

.. code-block:: text

   PASS  size         2 of 2 items passed
   FAIL  structure    4 of 6 items passed
           fail constant_output: 4 constant outputs not listed ... s_axil_bresp[0] ...
           fail unread_input: 12 unread inputs not listed ... be_rd_last, be_rd_tag[0] ...
   PASS  bench        16 of 16 items passed
   PASS  crossings    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      0 of 22 items passed
           fail synth/test=urgent: fails from ones: ... u_strobe.u_macro.read_write_collision ...
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (266.19, 74.66)
   PASS  power        5 of 5 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.7334 % (at most 3), 33.1 mV at g_bank[2].u_bank.g_data[2].u_macro.u_macro
           fail drop/VSS: 7.4683 % (at most 3), 52.3 mV at g_bank[3].u_bank.u_strobe.u_macro
   PASS  routing      5 of 5 items passed

The worst slack over both modes and all three corners, from the run's timing
tables, is given in the following table.

=====  =======  =================  ================
Mode   Corner   Setup slack (ps)   Hold slack (ps)
=====  =======  =================  ================
func   SS       +95.6              +18.9
func   TT       +284.3             +11.6
func   FF       +361.6             +6.1
shift  SS       +5,025             +18.9
shift  FF       +5,488             +6.1
=====  =======  =================  ================

Causes and fixes
================

The structure check named inputs that the design reads nowhere (the back
end's tag and last, WLAST and the byte offsets of the AXI4-Lite addresses) and
the AXI4-Lite responses, which are always OKAY. Each is now listed with its
reason in the sign-off configuration.

Every gate-level run failed from the all-ones start because the macro model
asserted on a read and a write of one row before the design's reset had
acted. The assertion moved into the banks, where it is qualified by reset,
and the model only returns the row inverted (commit ``e1bf69a``).

The static drop failed at the macro row. Each macro's current had to cross
thin M6 straps to a core M7 strap up to 20 um away. Run r05 gives every macro
its own M6 and M7 straps and packs the M8 pins twice as close.

The 27 router markers were M1 to M3 spacing between the obstructions of
back-to-back macros 10 nm apart. The sign-off routing check passed, but the
macros now stand one site further apart (commit ``6e26883``), and the next
layout routed with no marker. The one DRC marker lay in a window of the logic
area and was not examined further in this run.

Timing audits
=============

The audits of the constraints ran for more than two hours on one thread
each, and passed.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 7631 s
   PASS  constrained  19 of 19 items passed, 7633 s
   PASS  clocks       13 of 13 items passed, 7633 s
   PASS  sdc          22 of 22 items passed, 7654 s
   PASS  goals        2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for secchiara_dmc
   SIGNOFF FAIL secchiara_dmc (not signed off): 24 passed; failed: gatesim, structure, ir, drc, record

The run was not made with ``--record``, so the record check had no figures
to compare with. It stays open until a whole run on the current layout is
recorded.
