.. ============================================================================
.. release_1.3.rst  Release note of secchiara_dmc 1.3
.. ============================================================================

###########################
Secchiara-DMC Release 1.3
###########################

.. sectnum::

===========
What is in
===========

Release 1.3 is release 1.2 with three faults of the RTL mended, which
releases 1.1 and 1.2 carry (Secchiara-DMC Specification, sections Read
lookup, Bank ports, Drain batches and Buffers and throughput):

* A read decided in the cycle after another read of the same entry was
  forwarded could see 14 pending forwards while the 15th was being added,
  so an entry could take 16 or more, its count wrapped, the entry drained
  and was reused with forwards pending, and forwarded reads returned another
  burst's data. The limit now counts the forward being added.
* With a read and a write offered every cycle and a quarter of the reads
  forwarded, W fell to 24.8 GB/s, because the four-beat drain FIFO held
  only the entry being sent and the next. The FIFO now has two beats for
  each of the four ring entries, and a drain read waits out two forwards
  before it takes the bank port. W and R take one beat per cycle.
* At ``high`` = 0 a forced batch never ended, so a waiting class-0 read
  could not pause the watermark batch. A forced batch now ends once every
  bank has a free entry when ``high`` is 0.

The bench gained a round for each fault (run v13), and each fails on the
1.1 RTL. The documents also state five rules as the block keeps them and
eight that were left open.

The larger FIFO adds 1,152 flops, so release 1.3 is a new layout rather
than an ECO:

* the sources hold the 1.1 change, folded in from ``eco/``, and the three
  mends, and the flow lays them out from synthesis on (run r25). The input
  buffers are now held at their pins through timing repair, after the first
  layout loaded ``be_rd_data[12]`` with 21.5 fF;
* the spare-cell and hold-margin stage of release 1.2 runs on the finished
  layout: 36 clusters of 25 spare cells and two ties, and 2,330 hold buffers
  for at least +6 ps of hold at FF (run r28, final DEF md5 ``29a1c5e6``).
  The ``core_clk`` spare flops of each cluster now hang on a clock buffer of
  their own, fed from the net above the nearest ungated leaves, because a
  leaf chosen by its nearest register broke the clock slew limit in record
  run r26 (runs r26 and r27);
* ``signoff/secchiara_dmc_1_3.toml`` judges it with the same locked limits,
  a [frozen] table that keeps the ports, pins, pin order and outline of the
  1.2 final DEF, which ``make reference`` rebuilds from commit ``004d985``,
  and the goal of a hold slack of at least +6 ps;
* the LEF and the pin order of the hand-off are those of 1.2 apart from
  comment lines, so a parent that placed 1.2 places 1.3 unchanged. The
  netlist, parasitics, chain table and timing views are new
  (Secchiara-DMC Integration Notes, section Release 1.3 views).

The 1.1 ECO stage, its patches and the configurations of releases 1.0 to
1.2 stay in the tree and run at commit ``004d985``.

====================
Which run signed it
====================

Release 1.3 was signed off by record run r28: a clean checkout of commit
``5f04f8d`` with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=8``, which built the 1.3 layout (final DEF md5
``29a1c5e6``) and the 1.2 reference (``11981c66``) and printed ``SIGNOFF
PASS`` with 29 checks and none open, the frozen outline and pins of 1.2
kept and the hold goal met, while the project's checks passed 12 of 12
(``runs/r28_record_run.rst``). The placement trial of its hand-off passed
11 of 11 (run t08). The release run with the release bars and the tag
were not run.

The figures of release 1.3 against those of release 1.2 are given in the
following table.

=========================================  ===================  ===================
Figure                                     1.2, runs r22, r23   1.3, run r28       
=========================================  ===================  ===================
Setup slack, functional, SS (sign-off)     +40.5 ps             +69.6 ps
Hold slack at FF (sign-off)                +9.9 ps              +10.4 ps
Cells after routing                        92,033               96,169
Standard-cell area                         14,009 um2           14,708 um2
Hold buffers, share of cell area           4.22%                4.73%
Clock insertion at SS, median and latest   278.5 and 319.0 ps   280.7 and 339.9 ps
Skew at SS and FF                          25.3 and 27.7 ps     46.1 and 34.6 ps
Skew tolerance of csr_clk, late and early  46.1 and 42.3 ps     47.0 and 37.6 ps
Leakage of the cells at SS                 0.975 mW             1.102 mW
Power at TT, bench workload (estimate)     156.2 mW             156.8 mW
=========================================  ===================  ===================

========================================
What is not signed off or was not run
========================================

* The release bars were not applied: no release run and no tag.
* The power and drop figures and the Liberty arcs through the macros rest on
  the register file's typical-only views. They are estimates.
* DRC: the record run judged 71 of the die's 352 windows, and three more
  sign-off draws judged 221 of 352 windows in all (run r29), with no marker
  of a judged rule. The other windows of the new die were not judged, and
  the kit's whole deck has not run on the whole die in one piece.
* The scan-shift hold buffers take 4.21% of the cell area, over the
  specification's budget of 4% for them; all hold buffers take 4.73%,
  within the limit of 10%.
* The latest flop is clocked 339.9 ps after the clock pin at SS, 10.1 ps
  inside the limit of 350 ps.
* No fix has been made in metal on a copy of the layout, as for 1.2.
* Two mutants survive, those of releases 1.0 to 1.2.
* The known weaknesses of the Secchiara-DMC Integration Notes hold for this
  release.
