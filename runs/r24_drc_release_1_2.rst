.. ============================================================================
.. r24_drc_release_1_2.rst  DRC of the windows that release 1.2 changed
.. ============================================================================

=================================================
r24: DRC of the windows that release 1.2 changed
=================================================

The sign-off command's DRC check runs the kit's deck on 71 of the die's 352
windows of 10 um, drawn by its seed. The 1.2 stage adds 900 spare cells, 72
ties and 2,224 hold buffers, with their wires, to the routed 1.1 layout, and
so changes most windows of the die. This run judged each changed window of
the 1.2 GDS, first by the sign-off command's own draws with other seeds and
then by the project's stand-in for the windows that no draw took, the kit's
deck on clips of single windows (``make drc-clips``), as run r18 did for
1.1.

The layout judged is that of run r22, built by the ``flow/spares_eco.tcl``
of commit ``8ea309a`` from the 1.1 layout of r19. The first 1.2 layout
(run r21, commit ``522723f``) was rebuilt to r22's while this run went on,
so the work on it stopped part way (see the section on the first layout
below). The files are listed in the following table.

==============  ====================================  ==================================
Layout          Final DEF md5                         GDS md5
==============  ====================================  ==================================
1.1 (r19)       ``3c7e429ef8e12120c7b71d46f51219e7``  ``cb1ee6677ca25051254ae6f935967c5c``
1.2 (r22)       ``11981c66124d24a625daa6162230b92e``  ``6a545d197a434a852e87e6a36ffb9b03``
1.2 (r21)       ``df0fb5752f9c3bbebfd0fa09201eb023``  ``6e6ee5e20a72567b87fc142c63a1b155``
==============  ====================================  ==================================

Most runs on r22's layout read copies of these files, with the same md5,
in a build folder of their own, so that a further rebuild could not change
the layout under them. The first two clip batches read the GDS in r22's
build folder, which held the same file before and after them. All runs were
in checkouts of ``536bac2`` and ``75fc7dd``, which hold the same DRC
scripts, make files and sign-off configuration.

Windows that the stage changed
==============================

``make changed-windows`` with ``CHANGED_HALO=2``, the clips' halo, compared
the 1.1 and 1.2 GDS files in each window of the die grid:

.. code-block:: text

   changed_windows: die 318.330 x 109.080 um, 32 x 11 windows, halo 2 um
   changed_windows: candidates from 0 changed cells, 54619 changed instances, 23465 changed top-level shapes
   changed_windows: layer 20/0    differs in 272 windows
   changed_windows: layer 70/0    differs in  77 windows
   changed_windows: 281 of 352 windows changed (281 candidates), 25 of 45 layers differ, 1526 s, peak 3147 MB

No layer above M7 differs. Of the 71 windows left unchanged, 61 lie over
the macro row (rows 0 to 2). They hold the same shapes, halo included, as
the 1.1 GDS, which runs r10 and r18 judged window by window with no
marker. The same comparison against r21's GDS
gave the same 281 windows.

Draws of the sign-off command
=============================

The draws favour windows that hold more wires and take the macro row
rarely, so the seeds were chosen by how many changed windows their draws
add. The full draw of seed 1201 on r21's layout and draws of seeds 1202 to
1208, each stopped once its 71 clips were written (4 to 6 min each), gave
the windows of each seed. The three chosen, 1201, 1202 and 1208, then ran
in full on r22's layout as ``signoff run signoff/secchiara_dmc_spares.toml
--only drc --seed N -j 2``, two at a time beside other runs. On r22's
layout seed 1201 drew window 23.4 in place of 5.6, because the draw weighs
each window by its wires, which the rebuild moved a little. The other two
seeds drew the same windows as on r21's layout. ``scripts/drc_windows.py``
read their reports:

.. code-block:: text

   seed1201   seed 1201     verdict PARTIAL  drc pass markers 0   windows 71  layout e77af49a2eae
   seed1202   seed 1202     verdict PARTIAL  drc pass markers 0   windows 71  layout e77af49a2eae
   seed1208   seed 1208     verdict PARTIAL  drc pass markers 0   windows 71  layout e77af49a2eae

   reference  build/layouts/spares/route/secchiara_dmc.final.def  sha256 e77af49a2eae

   die    318.330 x 109.080 um, 32 x 11 windows of 10 um
   union  169 of 352 windows judged by 3 completed runs, 0 markers

Each passed its drc check with no marker of a judged rule. They took 2,510,
2,379 and 2,806 s and noted 51,608, 53,044 and 50,900 markers in the 14, 13
and 14 rules that stock blocks break too, which the command does not judge.
The 169 windows hold 157 of the 281 changed windows: 68 first taken by
seed 1201, 50 by seed 1202 and 39 by seed 1208. A fourth draw (seed 1207,
28 more changed windows) was left out, because the machine's free memory
fell to 4 GB beside other runs and a draw holds about 3.5 GB, against at
most 0.8 GB for a clip job.

Clips of the remaining windows
==============================

The other 124 changed windows were judged by clips of r22's GDS, in six
batches of 14 to 33 windows at two jobs each, with ``DRC_CLIP_TIMEOUT=2400``.
A batch gives its verdicts only when all its clips have run, so the windows
were split to get verdicts along the way. The rules left out are the 14
that the marker list of draw seed1201 names (``DRC_CLIP_JUDGED``). That
draw ran on r21's layout, and the draw of the same seed on r22's layout
names the same 14 rules. The first and the last batch read:

.. code-block:: text

   drc_clips: 22 windows of a 32 x 11 grid, halo 2 um, 2 jobs, 14 rules left out (marked in 71 sign-off windows)
   drc_clips: 22 windows, 0 failed, 0 markers counted, largest clip 686 MB, 2054 s in all
   PASS  drc_clips: no marker of a rule that sign-off judges touches the 22 windows

   drc_clips: 14 windows of a 32 x 11 grid, halo 2 um, 2 jobs, 14 rules left out (marked in 71 sign-off windows)
   drc_clips: window   counted  markers  seconds   peak MB  result
   drc_clips: 14.9           0     2726    154.2       607  pass
   drc_clips: 18.0           0      310     36.1       430  pass
   drc_clips: 24.4           0     2123    163.7       635  pass
   drc_clips: 14 windows, 0 failed, 0 markers counted, largest clip 687 MB, 1179 s in all
   PASS  drc_clips: no marker of a rule that sign-off judges touches the 14 windows

All six batches passed, with no failed or timed-out clip. The 124 clips
held 188,383 markers of the rules left out and none of a judged rule. A
clip of the logic took 96 to 256 s of one job (median 167 s), one of the
macro row 39 s (median), and none needed more than 755 MB.

Windows judged
==============

The windows judged were established in two parts. ``scripts/drc_windows.py``
placed the 71 clips of each draw on the grid by their vias, as in run r10,
and the ``result.txt`` of each clip batch names each window with its
verdict. A few lines of Python in the build folder joined both with the
list of changed windows. The following map shows the outcome for r22's
layout.

.. code-block:: text

          column 0 at the left, row 0 at the bottom
          D changed, judged by a draw   C changed, judged by a clip   . unchanged
      10  DCDDDCCCCDCDDDDDCDCC..DDCD.CC...
       9  CCCCCCCCCDCCDDCCDDDDCDDCDD.DCDCC
       8  DDDDDDCDDCCDCDDDCDDDDDDDDD.CCDDD
       7  DCCDDDDCDDDDDDDDDDDDCDDDDDCDDDCD
       6  CDDCCCCCCDDDDDDDDCDDDDDCCDDCDDCD
       5  DDCCDDCCDDDDDCDDDCDCCDCDDCCDDCDD
       4  CDCDCCDCDCDDCDDCDDCCCDDDCDDCDDD.
       3  DDDDDDCDDDDCCDDDDDDCDCDCDDDCCCC.
       2  ..CC........CC....CCC....CC.....
       1  CCC.CC.CCCCCCCCC..C.C...........
       0  CCC.C...CCCDC.....C.............

The windows judged by clips were these:

.. code-block:: text

   macro row   0.0 0.1 1.0 1.1 2.0 2.1 2.2 3.2 4.0 4.1 5.1 7.1 8.0 8.1 9.0 9.1 10.0 10.1
               11.1 12.0 12.1 12.2 13.1 13.2 14.1 15.1 18.0 18.1 18.2 19.2 20.1 20.2 25.2 26.2
   logic       0.4 0.6 0.9 1.7 1.9 1.10 2.4 2.5 2.7 2.9 3.5 3.6 3.9 4.4 4.6 4.9 5.4 5.6
               5.9 5.10 6.3 6.5 6.6 6.8 6.9 6.10 7.4 7.5 7.6 7.7 7.9 7.10 8.6 8.9 8.10
               9.4 9.8 10.8 10.9 10.10 11.3 11.9 12.3 12.4 12.8 13.5 14.9 15.4 15.9
               16.8 16.10 17.5 17.6 18.4 18.10 19.3 19.4 19.5 19.10 20.4 20.5 20.7 20.9
               21.3 22.5 23.3 23.6 23.9 24.4 24.6 24.10 25.5 26.5 26.7 27.3 27.4 27.6
               27.8 27.10 28.3 28.8 28.9 28.10 29.3 29.5 30.3 30.6 30.7 30.9 31.9

The latch-up rule was also judged on the whole 1.2 die with ``make
drc-latchup`` (run r20's flat form), in 163 s:

.. code-block:: text

   latch-up: 4412 substrate taps, 4412 well taps, 177610 n and 196877 p transistor active areas
   drc_full: 1 rules run, 0 markers in 0 rules; 14 rules marked in 71 windows that sign-off passed
   PASS  drc_full: every rule marked on the whole die is marked in windows that sign-off passed

The first layout of 1.2
=======================

Before the rebuild, the same work had started on r21's layout: the changed
windows (the same 281, in 1256 s), draws of seeds 1201, 1202 and 1208 (all
passed with no marker, in 2,608, 2,930 and 2,968 s) and clips of 53
windows (33 and 20, both batches passed). The draw of seed 1207 was
stopped at 49 of its 71 windows once the layout was replaced, and two
further clip batches were cut from r22's GDS instead, so 70 changed windows
of r21's layout were never judged. The following table sets the two
layouts side by side.

==========================================  ==============  ==============
Figure                                      r21 layout      r22 layout
==========================================  ==============  ==============
Changed windows (halo 2 um)                 281             281
Draws run to their end                      3               3
Changed windows judged by draws             158             157
Changed windows judged by clips             53              124
Changed windows not judged                  70              0
Markers of a judged rule                    0               0
==========================================  ==============  ==============

Timing
======

The steps on r22's layout took the following times, beside the record run
and other work. Each draw used two cores and each clip batch two jobs, so
this run kept to six cores.

============================  ===============  =========================
Step                          Wall time        Work
============================  ===============  =========================
Changed windows               25 min           one job, 3.1 GB
Draws 1201 and 1202           42 and 40 min    side by side
Draw 1208                     47 min
Six clip batches              2 h 27 min       16,906 s of job time
Latch-up on the whole die     3 min
============================  ===============  =========================

Result
======

Every window of r22's 1.2 GDS that the stage changed was judged by the
kit's deck, 157 by the sign-off command's draws and 124 by the project's
clips, with no marker of a judged rule, and the latch-up rule passed on the
whole die. Nothing was found to fix. The clips are the project's stand-in,
not the sign-off command, and the kit's deck has still not run to its end
on a whole die (run r20).
