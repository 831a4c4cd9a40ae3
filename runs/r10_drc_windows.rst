.. ============================================================================
.. r10_drc_windows.rst  sign-off DRC on other windows of the die
.. ============================================================================

=====================================
r10: DRC on other windows of the die
=====================================

The sign-off DRC check runs the kit's deck on a draw of 71 of the die's 352
windows of 10 um (32 columns by 11 rows). This run repeated the check with
other draws, each as ``signoff run signoff/secchiara_dmc.toml --only drc
--seed N -j 3 --out FOLDER`` in the checkout of run r13, on its layout
(final DEF md5 ``838dd6fd``, sha256 ``a71fbbd01930``).

How the windows were counted
============================

``scripts/drc_windows.py`` reads each output folder. It takes the number of
windows from the report's note ("the deck ran on 71 of the die's 352
windows"), requires one GDS clip and one marker database for each, and
places each clip on the grid by the bounding box of its vias (V1 to V7),
which stay inside the window and its halo; the clip's cells and wires can
reach further. It fails if a clip fits no tile or two, if two clips fall on
one tile, if the folders judged different layouts, or if any window is left.
The draw of the whole run r13 (``default``) is counted with the seeds.

Result at the release commit
============================

Every run passed its drc check with no marker, and each noted 50,889 to
52,431 markers in the 13 or 14 rules that stock blocks break too, which the
check does not judge.

.. code-block:: text

   default    seed default  verdict PASS     drc pass markers 0   windows 71  layout a71fbbd01930
   seed101    seed 101      verdict PARTIAL  drc pass markers 0   windows 71  layout a71fbbd01930
   seed102    seed 102      verdict PARTIAL  drc pass markers 0   windows 71  layout a71fbbd01930
   seed104    seed 104      verdict PARTIAL  drc pass markers 0   windows 71  layout a71fbbd01930
   seed105    seed 105      verdict PARTIAL  drc pass markers 0   windows 71  layout a71fbbd01930
   seed106    seed 106      verdict PARTIAL  drc pass markers 0   windows 71  layout a71fbbd01930

   die    318.330 x 109.080 um, 32 x 11 windows of 10 um
   union  238 of 352 windows judged by 6 completed runs, 0 markers

          column 0 at the left, row 0 at the bottom, # judged
      10  ####.###..####.###########.####.
       9  ####.##..############..####.###.
       8  .####.#############.######.#####
       7  #.###################.##########
       6  ##.#.##..#####.#####.###########
       5  #########.####.#.###############
       4  #####.###.##################.#..
       3  .....#.#############.#####.#.###
       2  .........#..##.#....#..#........
       1  ............#..#..#......##...#.
       0  .......##...##.###.###...#.#....

   FAIL  114 windows not judged, 0 folders unjudged

The draw is not uniform. Rows 0 to 2 lie over the macro row, and the draws
took them about a fifth as often as the rows of logic, so the last windows
there would take many more seeds. Draws made only to see which windows a
seed takes (stopped once the clips were written, 6 seeds) gave the same
picture. Each seed's run took 17 to 22 minutes.

The project's own stand-in is ``make drc-full``, the kit's deck once on the
whole GDS (``scripts/drc_full.py``), which fails on a marker of any rule
that the windows passed by sign-off do not show. It was seen to fail on a
hand-written marker database with such a marker (``make drc-full-bad``).

After the release commit
========================

The runs went on during and after the release run r14, on the same layout.
Each seed after 122 was chosen among draws of seeds 200 to 252, each
stopped once its clips were written, by the number of windows not yet
judged that its draw held. Four runs stopped by the machine's memory
guard (seeds 206, 210, 212 and 225) have no report and are not counted.

.. code-block:: text

   default, seeds 101 to 122, 200, 204, 205, 220, 226, 232, 233, 238, 240, 244, 247:
   every run verdict PASS or PARTIAL, drc pass, markers 0, windows 71, layout a71fbbd01930

   die    318.330 x 109.080 um, 32 x 11 windows of 10 um
   union  331 of 352 windows judged by 34 completed runs, 0 markers

          column 0 at the left, row 0 at the bottom, # judged
      10  ################################
       9  ################################
       8  ################################
       7  ################################
       6  ################################
       5  ################################
       4  ################################
       3  ################################
       2  .#...#.###############.########.
       1  .##.#########.#######..####..##.
       0  .#########.###.###.#########.#.#

   not judged  0.0 0.1 0.2 2.2 3.1 3.2 4.2 6.2 10.0 13.1 14.0 18.0 21.1 22.1 22.2 27.1 28.0 28.1 30.0 31.1 31.2
   FAIL  21 windows not judged, 0 folders unjudged

Every one of the 34 runs passed its drc check with no marker, and noted
49,514 to 54,939 markers in the 12 to 14 rules that stock blocks break too.
The 21 windows left lie in rows 0 to 2, over the macro row, where the last
draws held one new window or none.

The kit's deck on the whole die
================================

The deck was run twice on the whole GDS, as ``make drc-full`` runs it
(``klayout -b -r`` on the platform's deck, which sets eight threads):

============================  ==================  ==================
Figure                        r13's GDS           r14's GDS
============================  ==================  ==================
Wall time when stopped        78 min              103 min
Script line reached           186                 186
Line in the deck file         203 of 561          203 of 561
Rule at that line             ACTIVE.LUP.1        ACTIVE.LUP.1
Resident memory when stopped  18.4 GB             22.8 GB
============================  ==================  ==================

Both runs reached line 186 of the deck's script within about 20 minutes and
stayed there, one thread busy and the memory growing. The first was stopped
to keep memory for the release run, the second when its memory had stopped
four seed runs. So ``make drc-full`` did not run to its end on this machine,
and counts as failed, not as passed.

KLayout numbers the lines of the script, which starts on line 18 of the
deck file, inside its ``<text>`` element. Line 186 of the script is line 203
of the file, the first of the two ACTIVE.LUP.1 rules, which size every
transistor's active area by 30 um over the whole die. An earlier version of
this record took the file's line 186 and named ACTIVE.S.2A; that was wrong.
The project's clips (``scripts/drc_clips.py``, run r18) judge that rule on
each window with every tap cell within 30 um added to the clip.

Result
======

The requirement that every window be judged at least once is not met: 331
of the 352 windows were judged by sign-off runs, with no marker, and 21
windows over the macro row were not judged by any run. The whole-die deck,
the project's stand-in, did not finish. Nothing was found to fix.
