.. ============================================================================
.. r26_record_run.rst  first record run of release 1.3
.. ============================================================================

=========================================
r26: First record run of release 1.3
=========================================

A clean checkout of commit ``0d99439`` with an empty build folder built the
layouts with ``make -j 2 THREADS=8 build/synth/secchiara_dmc.v spares-finish
reference`` from 08:18 to 08:27, and then ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from 08:50, which found both layouts built and
started the sign-off command at once. The final DEFs were those of run r25
(``dc4cef34``, the flow's own ``00feeb2b``), and the 1.2 reference, rebuilt
from commit ``004d985`` at six threads, was that of r22 (``11981c66``).

The project's checks passed 12 of 12. The sign-off command ended at 09:37
with ``SIGNOFF FAIL``, 28 checks passed and one failed:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 2810 s
           fail slew/func/TT: 72.635 ps (at most 60), spare_c06_flop_0/CLK; 7 of 20390 pins over
           fail slew/shift/TT: 72.635 ps (at most 60), spare_c06_flop_0/CLK; 7 of 20390 pins over
   PASS  frozen       4 of 4 items passed, 350 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=14702 ... power_mw=156.64 period_ns=1.25 setup_slack_ns=0.069328 hold_slack_ns=0.009774 ...
   SIGNOFF FAIL secchiara_dmc-1.3 (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

The seven pins are on leaf ``clknet_leaf_96__021563_``, whose buffer stands
at x = 121.7 um. The spare-cell stage had hung on it the three flops of
cluster c05 (x = 146 um) and of cluster c06 (x = 174 to 179 um), since its
register ``u_write_intake.seq3_full[0]`` at x = 154.7 um was the nearest
ungated register to both. The leaf ran 57 um from its buffer, with 26
sinks. In the first layout of run r25 the same rule had passed the check.
In the middle of the die every register of the drain engine and the tag
array is behind a clock gate, and the nearest buffer of an ungated leaf was
50 to 90 um from seven of the 36 clusters.

A first change, one spare flop a leaf on the leaf with the nearest buffer
(commit ``dfca185``), sent the flops of those clusters to leaves 60 to
90 um away and was stopped in the stage. Commit ``7ce31cc`` gives the
``core_clk`` flops of each cluster a BUFx4 of their own beside it, driven
from the ungated tree net nearest to the cluster among those that feed
clock gates and leaf buffers, and commit ``9c64c20`` lets the spare-cell
check accept such a net, with a bad case that feeds the buffer from a data
net. Record run r27 judges the layout that follows.

The other figures of this run were: setup +69.3 ps at SS, hold +9.8 ps at
FF, 156.6 mW at TT and a drop of 1.19% (estimates), 27 of 30 mutants and 20
of 20 in control caught, 100% of lines and 99.7% of branches covered. Its
rows of ``runs/signoff.csv`` were not committed.

The three survivors of the mutants check were the two of earlier releases
(``rtl/dmc_read_lookup.sv:158`` and ``rtl/dmc_class_arbiter.sv:65``) and one
in the new limit logic, bit 2 of the pending count inverted in the compare
of entry 116 (``rtl/dmc_tag_array.sv:129``). The forward-limit rounds bring only
the entries that their bursts take to the limit, so that mutant, which
changes the limit of entry 116 alone, survives.
