.. ============================================================================
.. release_1.0.rst  Release note of secchiara_dmc 1.0
.. ============================================================================

###########################
Secchiara-DMC Release 1.0
###########################

.. sectnum::

===========
What is in
===========

Release 1.0 is the flat ASAP7 block ``secchiara_dmc`` at 800 MHz, with 20
register-file macros, on the die of 318.330 x 109.080 um fixed at RTL
freeze. It holds:

* the RTL of ``rtl/``, frozen at ``e1bf69a``, with the one later change of
  ``9805fc6`` (the assertions wait for the core reset; the netlist is the
  same);
* the constraints of the functional and shift modes in ``constraints/``;
* the flow from the RTL to the GDS and the timing views, with the layout
  whose final DEF has md5 ``838dd6fd``;
* the hand-off folder that ``make handoff`` builds: GDS, LEF abstract,
  Liberty models at SS, TT and FF, final netlist, SPEF, the SDC of each mode,
  the pin order, the skew schedule, the scan chain table and a manifest. The
  Secchiara-DMC Integration Notes, section 8, list what each holds and leaves
  out;
* the committed pin table ``doc/pin_order.tsv``, which the floorplan check
  holds the placed pins to;
* the Specification, the Interface document, the Integration Notes and the
  Design Review.

====================
Which run signed it
====================

The record run r13 at commit ``1312549`` printed ``SIGNOFF PASS`` with 28
checks passed and none open, and the project's own checks passed 6 of 6
(floorplan, clock report, crossing report, scan shift, four-state reset and
random-start simulation). It wrote ``runs/signoff.csv``.

Release 1.0 is commit ``472ced5``, the commit that added this note. The
release run r14 ran ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of it with an empty build folder, which applies the sign-off
command's release bars and compares the figures with those of r13. It
rebuilt the same layout (final DEF md5 ``838dd6fd``) and printed
``SIGNOFF PASS`` with 29 checks passed and none open, the record check
among them, and the project's checks passed 6 of 6. The hand-off folder of
r14 passed the placement trial 11 of 11 (run t03). The records are
``runs/r14_release.rst`` and ``runs/t03_release_trial.rst``.

The main figures of r13 are: setup +50.6 ps at SS and hold +4.1 ps at FF in
the functional mode, 88,810 cells on the frozen die of 34,723 um2, clock
insertion 278.4 ps median at SS with 22.8 ps of skew, crossing skew
tolerated 34.7 ps late and 42.3 ps early, hold buffers 3.35% of the cell
area, and 156.0 mW at TT with 1.19% static drop (both estimates). The
placement trial t02 placed, routed and timed the hand-off in a stand-in
parent and passed 11 of 11 checks.

========================================
What is not signed off or was not run
========================================

* The power and drop figures and the Liberty arcs through the macros rest on
  the register file's typical-only views. They are estimates.
* DRC: each sign-off run judges 71 of the die's 352 windows, and its draw
  seldom takes a window of the macro row. With r13's draw, five runs with
  other seeds had judged 238 of the 352 windows at this commit, with no
  marker (run r10).
  After the release commit, 33 runs with other seeds had judged 331 of the
  352 windows, all with no marker; 21 windows over the macro row were
  judged by none. The kit's deck on the whole die (``make drc-full``), the
  project's own stand-in, did not run to its end (run r10).
* DRC and LVS take the macros as their LEF pins, and LVS traces metal to the
  cells' pins without extracting devices; the kit has no LVS deck.
* Two mutants survive (``rtl/dmc_read_lookup.sv:158`` and
  ``rtl/dmc_class_arbiter.sv:63``). No test kills them, and the proofs from
  reset ended without an answer (run v04).
* The sign-off command printed N/A for frozen, antenna, rebuilt, levels and
  faults: the configuration freezes nothing, the kit has no antenna rules, no
  rebuilt view or hardened macro is listed, and no fault is listed.
* The placement trial (t02), the Murphi models (``make model``) and the
  mutant proofs (``make prove-mutants``) run outside CI and outside
  ``make signoff``; the trial ran on the hand-off of the same layout as r13.
* The known weaknesses of the Secchiara-DMC Integration Notes, section 9,
  hold for this release.
