.. ============================================================================
.. design_review.rst  Failing cases, their fixes and coverage
.. ============================================================================

############################
Secchiara-DMC Design Review
############################

.. sectnum::

=======
Results
=======

The architecture was worked through concrete cases before any design work, in
two passes. Each case that failed is listed in the following table with its
severity, the fix now in the design and the test or run that covers it. Cases
O1 to O5 concern ordinary operation, L1 to L5 limits, errors and mode changes,
B1 to B4 budgets, and S1 to S5 come from the second pass. Case B4 was added
later, from the crossing slacks of the layout of run r08.

Bench runs are named by their ``+test`` value. ``make model`` runs the two
Murphi models. A status names the run of the runs table in which the
covering test passed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - A display read waits on a draining entry whose command is not yet
       accepted, ages past the urgent age and pauses the batch, so the entry
       never leaves and the read hangs.
     - high
     - A drain that a read waits on becomes urgent. Urgent drains ignore the
       pause, and a pause stops only the choice of new batch entries.
     - ``urgent``, ``make model``
     - passed in v01 and ``make model``
   * - O2
     - A read matches an older draining entry and a newer acknowledged one,
       waits only for the older drain and misses the newer bytes. Or the newer
       entry's urgent drain passes the older one and the back end ends with the
       older data.
     - high
     - The youngest entry decides a multiple hit. Drains of one burst leave
       oldest first, and an urgent drain pulls the older ones ahead.
     - ``make model``, ``forward``
     - passed in v01 and ``make model``
   * - O3
     - An urgent drain of a merging entry leaves before the merge's W beats
       arrive. The entry is freed and reused, the late beats corrupt the new
       owner and the acknowledged write never reaches the back end.
     - high
     - A drain request closes the entry to merges at once, and its command
       leaves only after every W beat of the entry is written.
     - ``make model``, ``forward`` (W ten cycles behind AW)
     - passed in v01 and ``make model``
   * - O4
     - With forwarded reads, forwards and drains collide on one bank about one
       cycle in four, and each lost cycle is lost for good at full rate.
     - medium
     - An eight-beat drain data FIFO, two beats for each ring entry, filled
       up to three entries ahead; a drain read that takes the bank port only
       after four refusals; a two-beat buffer in front of R.
     - ``workload`` (a quarter of reads forwarded, 25.6 GB/s each way),
       sign-off goals check; ``drain_rate`` in ``forward`` (a read and a
       write offered every cycle, a quarter of reads forwarded, one beat per
       cycle each way over 20,000 cycles)
     - passed in v13 (20,000 beats each way); the four-beat FIFO of 1.1
       failed ``drain_rate`` (v13)
   * - O5
     - A best-effort read and a later display read share an ID, so the display
       read waits on best-effort priority and its age pauses drains for
       nothing. A full best-effort queue blocking the AR intake does the same.
     - medium
     - A read is arbitrated at the highest class linked behind it, a full
       queue blocking the intake takes the class waiting there, and only
       eligible urgent reads count toward the pause.
     - ``same_id`` (mixed QoS on one ID under load)
     - passed in v01
   * - L1
     - A core reset alone leaves the neighbours half done. The back end pairs
       later data with the wrong commands after a drain command lost its data
       beats, and a return arrives at a cleared tracker.
     - high
     - ``core_rst_n`` is the channel reset. The bridge's AXI4 state and the
       back end's state are reset with it, as the integration notes require.
     - ``reset_core`` (a drain and a read outstanding at assertion, bench
       bridge and back end reset together)
     - passed in v01
   * - L2
     - The reset falls just before an edge, so some synchronous-reset flops
       reset and others load their next state. A neighbour can accept a
       corrupted command, and a registered ready can complete a handshake while
       the logic behind it resets.
     - high
     - Three-stage synchronizer with synchronous assertion and release. Port
       valid and ready registers take stage two and all other flops stage
       three.
     - ``reset_core`` and ``reset_csr`` (reset edge swept across the clock
       phase), four-state reset simulation, sign-off crossings check
     - passed in v01 and the four-state check
   * - L3
     - A registered ``be_cmd_ready`` cannot stop the output register in the
       cycle the command is refused, which halves the command rate.
     - medium
     - Ready inputs drive the hold enable of the output register and one skid
       register through buffers only, with 590 ps (AXI4) or 765 ps (back end)
       for that fanout.
     - ``backpressure`` at full rate, sign-off slack check on the routed design
     - passed in v01, slack passed in r03 and r07
   * - L4
     - With both watermarks at 64, start and stop hold together, and an update
       written as two registers passes through such a state.
     - medium
     - Both watermarks sit in one register, and the low watermark in effect is
       ``min(low, high - 1)``. The outcomes at 0 and above 128 are specified.
     - ``extremes``
     - passed in v01
   * - L5
     - A read-to-clear of a sticky bit wipes a core event that set it after the
       value was read.
     - low
     - Core events are held for two core cycles, the sticky bits live in the
       register file and are cleared by writing 1, and an event wins over a
       clear in the same cycle.
     - ``illegal`` (an event in the cycle of a status read and of a clear)
     - passed in v01
   * - B1
     - The outline was not derived from 52% utilization, and the macro area
       was taken from Liberty instead of the 234.08 um2 footprint.
     - high
     - Core = (cell area after scan + 4,682) / 0.52 at 3:1, with the channel,
       pin and trunk budgets following the width.
     - utilization script on the placed design, sign-off placement check, die
       area at RTL freeze
     - met in r05 and r07 (52.0%)
   * - B2
     - A 280 ps median plus a 120 ps late offset gives 400 ps against the
       350 ps insertion cap.
     - medium
     - median + late offset + 15 ps stays within 350 ps, larger offsets are
       early, the target is 260 ps, and clock buffers count in the SLVT share.
     - insertion, skew and schedule scripts and SLVT share on the routed
       design, sign-off clocks check
     - met in r03 and r07 (273 ps median, 22.6 ps skew)
   * - B3
     - The 2,840 macro inputs are each about 25 ps short of hold at FF. At
       five buffers each, plus scan-shift hold, the hold buffers reach 12 to
       15% of cell area.
     - medium
     - Hold is budgeted by source, with one delay cell per shared stem, macro
       clock pins on the register tree and no late offset on macro clock pins.
     - hold-buffer share by source on the routed design, sign-off slack check
       at FF
     - met in r03 (3.5%) and r07 (3.33%)
   * - B4
     - The SoC divider's output arrives at ``csr_clk`` 20 ps after
       ``core_clk`` reaches its pin. The hold slack from ``core_clk`` to
       ``csr_clk`` was +16.7 ps at FF in r08, so the crossing fails.
     - high
     - Every crossing between the two clocks carries 20 ps more uncertainty
       than the clocks in both directions (55 ps setup, 28 ps hold), and the
       layout was closed with it.
     - crossing report (project check of ``make signoff``), with the
       tolerance required in each direction
     - met in r13 (34.7 ps late, 42.3 ps early); the check failed on r08's
       layout (16.7 ps late, run r09)
   * - S1
     - The back end reorders two drained writes to one burst, and the older
       data stays in DRAM for good.
     - high
     - The back-end contract requires writes to the same burst address to be
       performed in command order.
     - ``random`` and ``workload`` with the bench's back end reordering all
       else, ``make model``
     - passed in v01 (random)
   * - S2
     - A bank reads and writes one macro row in the same cycle, as a strobe
       read for the full flags against a later merge's strobe write or a
       forward read of a row being merged, and the read data is undefined.
     - high
     - A bank never reads a row in the cycle that writes it, and the read waits
       a cycle. The macro's simulation model returns inverted data and asserts
       on such a collision.
     - every bench run, ``forward`` (merge and forward on one entry back to
       back), ``make model``
     - passed in v01 and ``make model``
   * - S3
     - AW and AR to one burst, with W sent only after R. A partial-hit read
       waits for an urgent drain that waits for the W beats, which wait for
       the read.
     - high
     - The W intake stages two bursts, and a legal write merges or allocates
       only when both its beats are staged, so no entry waits on the master's
       W data.
     - ``backpressure`` (W held back until the read returns), ``make model``
     - passed in v01 and ``make model``
   * - S4
     - Two same-ID reads of one burst return new data and then older data.
       R1 misses, R2 hits E1 and waits behind R1, E1 drains, W2 takes E2 and
       drains, R1 reads W2 from DRAM and R2 then returns W1.
     - high
     - No drain command leaves for an entry while an older entry of the same
       burst has forwards pending. The reference model checks successive
       same-ID reads of one burst together.
     - ``same_id``, ``make model``
     - passed in v01 and ``make model``
   * - S5
     - A register-file reset alone leaves the AXI4-Lite master waiting for a B
       or R that never comes.
     - medium
     - The specification and the integration notes require the AXI4-Lite
       master's transaction state to be reset with ``csr_rst_n``.
     - ``reset_csr`` (an access outstanding at the reset)
     - passed in v01 (reset_csr)


==================
Release 1.2 review
==================

The spare cells and the hold margin of release 1.2 were worked through
concrete fixes on the first 1.2 layout (run r21), by a review with no part in
the plan: two gates and a flop among the class queues, one beside the north
port registers, one in a macro channel, the cell farthest from a cluster, the
spares' leakage at SS, taps and the power grid under a cluster, and the DRC
windows that the stage touches. Cases P1 to P10 in the following table are
the faults that this found, with the fix in the plan or the flow and the
cover. Cases it found sound: every cluster complete and within reach of the
north band (25.9 um worst), taps within 24.95 um of every spare, rails on
both edges of every spare, no cluster under the straps over the macros, tie
nets of 25 inputs over 5.8 to 13.1 um, and the sign-off structure,
equivalence, frozen and placement checks passing with the unloaded spares.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - Each spare flop hung on the leaf of the nearest register, which is
       usually behind a clock gate (11,909 of 18,955 ``core_clk`` registers),
       so 65 of the 108 spare flops were gated and 21 clusters held no
       ungated flop. A fix for ``g_queue[1].u_queue.g_entry[10].slot_info[3]``
       found the flops of cluster 1 behind the gate of entry 1, and would
       have needed a cut and a new wire on a clock net.
     - high
     - Each spare flop hangs on the nearest leaf that no clock gate drives,
       and a gated register is rebuilt with its enable in D. The
       specification and the integration notes say so.
     - ``make spare-cells`` fails a spare flop behind a clock gate (the
       ``gated_clock`` case of ``make spare-cells-test``, and the r21 layout:
       43 of 108 ungated)
     - passed in r22
   * - P2
     - A used spare flop lies about 18 um from the chain link it joins and
       12 um from the synchronized reset, and the plan gave no figure for
       the link's wire, the chain's polarity or the patterns.
     - low
     - The specification gives the link's wire, the flip of the chain's
       output polarity, the new chain table and patterns, and chain 0 for a
       ``csr_clk`` spare.
     - no fix was made in metal on a copy of the layout, so nothing covers
       it
     - open, listed
   * - P3
     - The 794 cells below the top of the macros are outside the 30 um rule,
       and the plan did not say what a fix among them does. The farthest is
       48.9 um from a cluster.
     - medium
     - The specification states that such a fix takes the nearest cluster of
       the first row, up to 49 um away, and that the macro inputs it touches
       are timed again. No cluster was added in the channels.
     - the review's figures of r21; the spare-cell check measures only the
       cells above the macros
     - stated, not covered by a check
   * - P4
     - The reach figures did not add up: 25.9 um to a grid point, not 25.7,
       leaves 4.1 um, not 4.3, and eleven columns 2.9 um, not 3.1. The 972
       spares and ties are 1.1% of the cells, not 1.0%.
     - low
     - Corrected in the specification.
     - ``make spare-cells`` (reach 25.96 um in r21)
     - passed in r22
   * - P5
     - The hold round raised the scan-shift share from 2.86% to 3.67%, over
       its 3% budget in the Hold budget section.
     - medium
     - The scan-shift budget is 4% and that of ports and the rest 4%, with
       the parent's margin as the reason. The 10% limit is unchanged.
     - ``make spares-clock-report`` (hold share by source)
     - passed in r22
   * - P6
     - The metal-only paragraph put the power grid on M8 and M9. The grid
       uses M1 and M2 rails, M5 to M7 mesh and M8 straps, and the block has
       no M9. The scan flop's D, SI and SE reach M2 through V1 inside the
       cell.
     - medium
     - The paragraph gives the grid's layers, keeps its shapes fixed in a
       fix, and cuts a spare input on M2 beside the cell.
     - a metal-only fix judged by the frozen check with the base layers
       kept, which was not run
     - text fixed, not covered
   * - P7
     - The stage changed 249 of the 352 DRC windows, every layer included,
       and the plan did not say how they are judged.
     - medium
     - The kit's deck judges the changed windows, by the sign-off command's
       draws with other seeds first and clips of the rest.
     - three sign-off draws with other seeds (157 changed windows) and the
       kit's deck on clips of the other 124, no marker of a judged rule; the
       latch-up rule on the whole die, no marker
     - passed in r24
   * - P8
     - The four clock-mux cells, fixed in 1.1, came out placed in r21,
       because the hold round set every locked cell back to placed.
     - low
     - Every held cell gets its own placement status back after each
       legalization.
     - the r22 DEF, whose four clock-mux cells are fixed as in 1.1
     - passed in r22
   * - P9
     - The don't-touch flag of the spares is in the database, but no flow
       for a later metal fix exists, and the 1.1 ECO script clears every
       start cell's flag at its end.
     - medium
     - The specification requires every later stage to hold ``spare_*``
       cells and release only those a fix uses. The 1.1 ECO script is not
       run on 1.2.
     - a dry run of a metal fix on a copy of the layout, which was not made
     - open, listed
   * - P10
     - The plan called a spare inert and gave no cost. The spare flops are
       clock sinks with 53 fF of pin and 26 fF of wire load, about 85 uW of
       clock power at TT, and the clusters leak 1.8 to 2.1 uW at SS.
     - low
     - The specification gives the leakage, the load and the clock power.
     - ``make spares-leakage`` (0.975 mW of cells at SS against 0.971 mW in
       1.1), ``make spares-clock-report``
     - passed in r22


===========================
Release 1.1 and 1.0 review
===========================

The specification's change for EVENTS.starved_grant was worked through
concrete cases before the patches were written: a grant in the cycle of a
W1C write and one cycle either side, a core reset alone in mid-traffic with
an access in the first cycle after it, a register-file reset alone,
``starvation_limit`` 0 and 1, class 0 idle, both lower classes starved, a
starved queue that is also the best level, and a grant blocked by a token
or a command slot. Cases E1 to E8 in the following table are the faults that
this found, each with its fix in the specification and its cover.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - A class-2 queue raised to level 0 by a linked display read waits, and
       a starved CPU queue is granted. The flag by level is set, while the
       class order was kept. The opposite case clears a flag that the class
       order calls for.
     - high
     - The class order decides: a starved grant is a grant to a starved
       class-1 or class-2 queue while a higher class has an eligible read.
       Levels do not enter it.
     - ``extremes`` (a CPU read over a best-effort queue raised by a linked
       display read, expected clear; best effort against display reads,
       expected set)
     - passed in v06
   * - E2
     - Two queues share a level, and "the lower queue wins a tie" reads as
       queue 2, against the new text, which names the lower-numbered queue.
     - medium
     - The arbiter section names the lower-numbered queue, as the 1.0 RTL
       does. The flag does not depend on ties.
     - ``extremes`` (the starvation order checks of release 1.0)
     - passed in v06
   * - E3
     - Both lower classes are starved and class 2 is the best level. "Class 1
       goes first" and "a starved queue at the best level takes its
       priority grant" pick different queues.
     - medium
     - Class 1 is granted. The grant is a starved grant only if class 0 has
       an eligible read.
     - ``extremes`` (CPU and best-effort reads starved together behind a
       held back end, expected clear)
     - passed in v06
   * - E4
     - No token is free, or a miss finds no command slot. The arbiter's choice
       is computed every cycle, so the flag would be set in every stalled
       cycle although nothing leaves its queue.
     - high
     - A grant is the issue of a pick. While the pick cannot issue, the
       choice stands, nothing is granted and the waiting counts go on.
     - ``extremes`` (grants held by the back end until release)
     - passed in v06
   * - E5
     - At a core reset, the event of the cycle that ends at edge 3 is lost
       when edge 3 is a ``csr_clk`` edge, while the text named the last
       cycle before the reset (edge 4).
     - medium
     - The Interface document gives the rule by edge: an event of the cycle
       ending at edge 3 is recorded only if edge 4 is a ``csr_clk`` edge, and
       one ending at edge 4 never.
     - ``extremes`` (a starved grant predicted from its AR handshake and
       placed at edges 1 to 5 of a core reset, each in both ``csr_clk``
       phases)
     - passed in v07
   * - E6
     - With ``starvation_limit`` = 1 and both lower classes waiting, they take
       every grant between them and class 0 waits, against "about every
       other grant".
     - low
     - The field and the Interface document state it. The behaviour is that
       of release 1.0.
     - ``extremes`` (display, CPU and best-effort reads held at the back
       end and released at limit 1, expected order and bit set)
     - passed in v07
   * - E7
     - The Interface row for ``starvation_limit`` = 1 sets the flag "while a
       better level waits", which differs from the arbiter section.
     - low
     - The row names an eligible read of a higher class.
     - ``extremes`` (limit 1, expected set)
     - passed in v06
   * - E8
     - The scan section counts 155 flops in chain 0, and release 1.1 adds
       EVENTS bit 4 to it.
     - low
     - The scan section gives 156 for release 1.1.
     - ``make eco-scan-shift`` (chain 0 of 156)
     - passed in r16

The review of release 1.0 after its sign-off gave the findings R1 to R5 of
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 22 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Eight ``be_rd_data`` inputs present 10 to 18.8 fF to the abutted back
       end in the model of run t01.
     - medium
     - None needed in release 1.1. The t01 model was that of r08's layout.
       In the release layout every north input has one buffer within 5.3 um
       of its pin, and the largest north input is 1.51 fF (FF). The ECO adds
       no buffer at the pins.
     - ``make pin-loads``, ``make eco-pin-loads`` (at most 5 fF)
     - passed in r16
   * - R2
     - Only ``be_rd_data[148]`` was read for the register beside its pin.
     - medium
     - Every north input is traced to its first registers in the routed
       netlist, and the specification's Interfaces section says what is
       built.
     - ``make eco-input-registers``
     - passed in r16
   * - R3
     - 21 windows of the macro row were judged by no sign-off draw, and the
       whole-die deck did not finish.
     - medium
     - The kit's deck runs on clips of the windows that no draw judged
       (``make drc-clips``), and finishes in minutes.
     - ``make drc-clips`` on 1.0 (21 windows) and 1.1
     - passed in r18
   * - R4
     - The layout holds no spare cells, so a fix after masks needs every
       layer.
     - low
     - The integration notes say so, with the free sites per region that
       the ECO found.
     - ``make eco-layout`` (free-site report)
     - stated in r15
   * - R5
     - Run t02 has a record but no row in the table of runs.
     - low
     - The row is added.
     - the table of runs
     - done
