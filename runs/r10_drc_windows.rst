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

So the requirement that every window be judged at least once is not met by
the sign-off command at this commit. The project's own stand-in is ``make
drc-full``, the kit's deck once on the whole GDS (``scripts/drc_full.py``),
which fails on a marker of any rule that the windows passed by sign-off do
not show. It was seen to fail on a hand-written marker database with such a
marker (``make drc-full-bad``).
