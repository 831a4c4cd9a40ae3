.. ============================================================================
.. r20_drc_whole_die.rst  DRC of the whole die: latch-up rule, deck, clips
.. ============================================================================

=====================================================
r20: DRC of the whole die, the latch-up rule first
=====================================================

The kit's deck had never run to its end on the whole GDS: both tries of run
r10 stayed over an hour on the first ACTIVE.LUP.1 line (script line 186),
so the die was judged window by window only, by sign-off's draws and the
project's clips (runs r10 and r18). This run takes that rule out of the
deck and judges it on the whole die in a form that finishes, and then
tries the rest of the deck on the whole die again.

The GDS files are those of the build folder of runs v11 and t05, streamed by
``make gds`` and ``make eco-finish`` from the final DEFs of r19 (md5
``838dd6fd`` for 1.0 and ``3c7e429e`` for 1.1). The window databases that
``scripts/drc_full.py`` reads to leave out the rules that the sign-off
command does not judge are those of r19's two configurations.

The latch-up rule on the whole die
==================================

``scripts/drc_latchup.drc`` (commit ``a7655f6``) writes ACTIVE.LUP.1 flat,
in a stricter form than the deck's: every part of an active area that forms
a transistor must lie within 30 um of a tap of its own well or substrate.
The deck sizes each transistor's active area by 30 um, merges the result
over the die and flags a merged region that holds no tap; a die on which
every transistor lies within 30 um of a tap passes that form too. ``make
drc-latchup`` (commit ``7d20190``) ran it on both GDS files:

.. code-block:: text

   1.1  latch-up: 4412 substrate taps, 4412 well taps, 173910 n and 193069 p transistor active areas
        drc_full: 1 rules run, 0 markers in 0 rules; 13 rules marked in 71 windows that sign-off passed
        PASS  drc_full: every rule marked on the whole die is marked in windows that sign-off passed
   1.0  latch-up: 4412 substrate taps, 4412 well taps, 173870 n and 193026 p transistor active areas
        drc_full: 1 rules run, 0 markers in 0 rules; 13 rules marked in 71 windows that sign-off passed
        PASS  drc_full: every rule marked on the whole die is marked in windows that sign-off passed

Each took under three minutes (138 s and 152 s) in 1.3 GB. The 1.1 die has
40 n and 43 p transistor active areas more than 1.0, those of the cells
that the ECO added. ``make drc-latchup-bad``, a step of CI since
``256290a``, gives two markers on a test die whose second transistor pair
lies 55 um from any tap, and none on the same die with taps beside it.

So ACTIVE.LUP.1 is judged on each die in one piece, with no marker.

The rest of the deck on the whole die
=====================================

``make drc-die`` (commit ``a7655f6``) runs a run-time copy of the kit's
deck without its two ACTIVE.LUP.1 lines, in the deck's own hierarchical
mode at eight threads. It ran on both GDS files side by side, beside other
runs, and neither finished:

============================  ==================  ==================
Figure                        1.1 GDS             1.0 GDS
============================  ==================  ==================
Wall time when stopped        2 h 30 min          2 h 27 min
Script line reached           190                 190
Rule at that line             GCUT.GATE.EX.1      GCUT.GATE.EX.1
Time on that line             about 1 h 45 min    about 1 h 45 min
Resident memory when stopped  6.4 GB              6.8 GB
============================  ==================  ==================

Script line 190 is the file's line 207 in the copy (209 in the kit's
deck), the enclosure of GATE inside GCUT by GCUT, with projection. Both
runs had passed the other front-end rules up to it, the slowest of them the
projection spacings of lines 150 and 156 (five to eight minutes each). A
try of the same copy in KLayout's tiled mode (20 um by 120 um tiles, the
deck's 1 um border, six threads), made by hand beside them, reached script
line 160 in 45 minutes and was stopped as well. The rest of the deck on
the whole die therefore still did not run to its end, and counts as
failed, not as passed.

Every clip of the die
=====================

``make drc-clips DRC_CLIP_WINDOWS=all`` (commit ``9f0fb16``) judges each of
the die's 352 windows with the kit's deck on a clip with a 2 um halo and
the taps within 30 um, as run r18 did for the windows that no draw took.
It ran on the 1.1 GDS with six jobs, for its first half hour beside the
two whole-die runs above, for three quarters of an hour beside the tiled
try, and for a quarter of an hour beside a second run of the same target on
the 1.0 GDS. It was stopped after 58 minutes, for the session's time, with
173 of the 352 clips run; a window of the logic took three to four minutes
of one job.
The script judges the windows only once all have run, so this run gives
no verdict on any window, and none is claimed. The 1.0 run was stopped
after 53 clips, also without a verdict.

Result
======

The latch-up rule, which had stopped every whole-die run of the deck, is
judged on the whole of both dies with no marker. The other rules are still
judged window by window only: on the 1.0 die every window by a draw or a
clip with no marker (runs r10 and r18), and on the 1.1 die the windows that
the ECO changed and those that no draw took, by draws and clips with no
marker (run r18). The kit's deck has not run to its end on either die in
one piece.
