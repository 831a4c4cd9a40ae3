.. ============================================================================
.. r18_drc_release_1_1.rst  DRC of the windows that the 1.1 ECO changed
.. ============================================================================

=====================================================
r18: DRC of the changed and the never-drawn windows
=====================================================

The sign-off command's DRC check runs the kit's deck on 71 of the die's 352
windows of 10 um, drawn by its seed. Release 1.0 left 21 windows over the
macro row that no draw had taken (run r10), and the 1.1 ECO changed the
layout in others. This run judged both sets on the 1.1 GDS: first by the
sign-off command's own draws with other seeds, then by the project's
stand-in, the kit's deck on clips of single windows (``make drc-clips``,
``scripts/drc_clips.py``), on the windows that no draw had taken. It also
judged the 21 windows of release 1.0 on the 1.0 GDS by clips. All runs were
in a checkout of commit ``2da716d`` (``2f81f1a`` for the clips) whose build folder held the 1.0 layout
(final DEF md5 ``838dd6fd``) and the 1.1 layout (``3c7e429e``) of run r15.

Windows that the ECO changed
============================

``make changed-windows`` compares the 1.0 and 1.1 GDS layer by layer, in
every window of the die grid that the sign-off command's draws use, and
lists each window in which a layer's shapes differ. With no halo it found 34
windows; with a halo of 2 um, the clips' halo, so that a shape changed just
outside a window also counts, it found 39 (``CHANGED_HALO=2``, 295 s, 3.1
GB):

.. code-block:: text

   changed_windows: 39 of 352 windows changed (39 candidates), 25 of 45 layers differ, 295 s, peak 3137 MB
   0.5 0.6 0.7 0.8 0.9 1.4 1.5 1.6 1.7 1.8 2.4 2.5 2.6 2.7 2.8 3.6 3.7 4.6 4.7
   5.6 5.7 6.6 6.7 7.6 8.5 8.6 8.7 8.8 9.4 9.5 9.6 9.7 9.8 10.4 10.5 10.6 11.4 11.5 11.6

Windows are named column.row, column 0 at the west edge and row 0 at the
south edge. Together with the 21 windows of the macro row that no 1.0 draw
took, 60 windows had to be judged on the 1.1 GDS. The other 292 windows of
the 1.1 GDS hold the same shapes, halo included, as in the 1.0 GDS, where
the draws of run r10 judged them with no marker.

Draws of the sign-off command
=============================

Two runs of ``signoff run signoff/secchiara_dmc_eco.toml --only drc --seed
N -j 3`` judged the 1.1 GDS, each in 47 minutes beside other runs.
``scripts/drc_windows.py`` read their windows from the reports:

.. code-block:: text

   seed1101   seed 1101     verdict PARTIAL  drc pass markers 0   windows 71  layout f904dd4d2952
   seed1102   seed 1102     verdict PARTIAL  drc pass markers 0   windows 71  layout f904dd4d2952
   union  129 of 352 windows judged by 2 completed runs, 0 markers

Both passed with no marker of a judged rule; 52,606 and 53,486 markers
fell in the 14 rules that stock blocks break too, which the command does
not judge. Of the 60 windows, the draws took 14: 0.5, 0.8, 2.5, 2.8, 3.6,
8.6 and 9.6 (seed 1101) and 5.6, 5.7, 6.7, 8.5, 9.8, 10.5 and 27.1 (seed
1102), 27.1 being one of the macro row's.

Clips of the remaining windows
==============================

The remaining 46 windows were judged by clips of the 1.1 GDS. Each clip
holds the window with a halo of 2 um, the macros drawn from their LEF pins
as the sign-off command draws them, and every tap cell within 30 um for the
latch-up rule. The rules that the sign-off command does not judge are left
out of the count: the rules that the marker list of a sign-off run whose
DRC check passed names, 14 in run seed1101 for the 1.1 GDS and 13 in the
1.0 part of run r16 for the 1.0 GDS. The deck names two of them oddly in its marker
databases, M1.S.2 by two blanks and LIG.LISD.S.7 twice over, and the clips
read those from the category's description or collapse the doubled name
(``scripts/drc_full.py``). An earlier run of the 46 clips had left out
every category with a marker in the sign-off run's window databases, 23 in
all, nine of which that run's marker list does not name, so it may have
left out rules that sign-off judges. It also passed, but it is replaced by
the run below, with the rule narrowed to the marker list; a second try,
which still missed M1.S.2's blank name, was stopped.

.. code-block:: text

   drc_clips: 46 windows of a 32 x 11 grid, halo 2 um, 6 jobs, 14 rules left out (marked in 71 sign-off windows)
   drc_clips: window   counted  markers  seconds   peak MB  result
   drc_clips: 0.0            0      268     15.0       398  pass
   drc_clips: 1.5            0     1763    198.5       615  pass
   drc_clips: 11.5           0     2191    232.6       618  pass
   drc_clips: 21.1           0     1050     79.5       486  pass
   drc_clips: 46 windows, 0 failed, 0 markers counted, largest clip 707 MB, 1091 s in all
   PASS  drc_clips: no marker of a rule that sign-off judges touches the 46 windows

The 46 clips held 52,384 markers of the rules left out and none of a judged
rule. The clips took 1,091 s of job time at six jobs beside other runs.

On the 1.0 GDS, the 21 windows that no draw of run r10 took were judged the
same way, with the rules left out that the record run r16 marked:

.. code-block:: text

   drc_clips: 21 windows of a 32 x 11 grid, halo 2 um, 6 jobs, 13 rules left out (marked in 71 sign-off windows)
   drc_clips: 21 windows, 0 failed, 0 markers counted, largest clip 563 MB, 253 s in all
   PASS  drc_clips: no marker of a rule that sign-off judges touches the 21 windows

The clips held 10,714 markers of the rules left out.

The check was seen to fail on a bad input: ``make drc-clips-bad`` runs it on
a test die whose window 0.0 holds an M3 spacing fault, and it fails on that
window alone (``tests/cases/drc_clips``).

Result
======

Every window of the 1.1 GDS that the ECO changed, and every window that no
draw had taken, was judged by the kit's deck, 14 by the sign-off command's
draws and 46 by the project's clips, with no marker of a judged rule.
Nothing was found to fix. The kit's deck has still not been run on the
whole die in one piece (run r10), and the clips are the project's stand-in,
not the sign-off command.
