.. ============================================================================
.. v06_starved_grant.rst  bench of EVENTS.starved_grant on both RTLs
.. ============================================================================

==================================================
v06: Bench, coverage and mutants of release 1.1
==================================================

Release 1.1 adds EVENTS bit 4, ``starved_grant``, by three patches in
``eco/``, which ``make eco-sources`` applies to a copy of the design in the
build folder. The bench patch was written from the specification's Class
arbiter section and the Interface document, without the RTL patch. It adds
a sequence of starved-grant rounds at the end of ``+test=extremes``, because
the sign-off command accepts at most 12 bench runs and the bench already
has 12.

Checks added
============

The rounds observe grants at the ports only: with the back end always
ready, a read command seen at ``be_cmd`` was granted in the cycle before,
so the bit is due at the next ``csr_clk`` edge.

- Grants that the class order gives leave the bit clear: best-effort reads
  alone, CPU and best-effort reads both starved behind a held back end, and
  a CPU read over a best-effort queue raised to level 0 by a linked display
  read (no class-0 read is eligible, so the class order is kept).
- A best-effort read granted against a full display queue sets the bit. The
  bench proves that a display read accepted at least 8 cycles earlier was
  still waiting at the grant, and fails the round if it was not.
- W1C writes of bit 4 from nine cycles before to four cycles after the
  setting edge leave the bit set when they are performed at or before that
  edge and clear it after it, with at least one write exactly at the edge.
- ``starvation_limit`` = 0 never sets the bit, and 1 does.
- A core reset alone in mid-traffic keeps the bit, during the reset, on a
  read submitted at the release and 150 cycles later, and a new starved
  grant sets it again. A register-file reset alone clears it, which an
  access in the first cycle after the release reads.

The reference model gains a fifth event bit, so that its register reads
and clears follow bit 4, and it requires each starved grant that the bench
reports to show in EVENTS within the usual two ``csr_clk`` cycles.

The first version of the patch expected the bit set in the round with the
raised best-effort queue. The specification was corrected by review finding
E1 (the class order, not the level, decides), and the round now expects the
bit clear. A precondition of the same sequence then failed under the
command's simulator because the bench paired display reads with commands by
count from time zero, which earlier steps of ``extremes`` had put out of
step. It now tracks every open read by ID and burst.

Results
=======

On the 1.0 RTL with the patched bench and model, in a scratch copy, the
simulator ran ``+test=starved_grant`` (the same sequence alone) and
``+test=extremes``:

.. code-block:: text

   simulator, +test=starved_grant   BENCH FAIL, 20 errors
     starved grant: EVENTS 00000000 misses the starved grant due at edge 713
     during core reset: register 018 reads 00000000, expected 00000010
   simulator, +test=extremes        BENCH FAIL, 21 errors (the 20 above and
     starved grant at starvation limit 1: register 018 reads 00000008,
     expected 00000010)

The register-file reset checks cannot fail on 1.0, because bit 4 reads 0
there. On the patched copy, ``make eco-bench`` and then
``signoff run signoff/secchiara_dmc_eco.toml --only
lock,design,bench,coverage,mutants`` printed:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 100 s
   PASS  coverage     3 of 3 items passed, 118 s
   PASS  mutants      2 of 2 items passed, 283 s
         lines 100 % (836 of 836), branches 99.738 % (381 of 382)
         all 93.333 % (28 of 30), control 100 % (20 of 20)
   SUMMARY extremes: 17953 checks, 0 errors, 1474 reads, 266 writes, 7289 core cycles

The two surviving mutants are those of release 1.0 (``dmc_read_lookup.sv``
line 158 and ``dmc_class_arbiter.sv`` line 65, line 63 before the patch). No
mutant of the draw falls in the new flag's logic, so the mutants say nothing
about it. The random-start runs (14 of 14) and the four-state reset run
pass on the patched RTL (``make eco-random-start eco-xprop``).

Not checked
===========

- An event during a register-file reset being lost, because the grant's
  cycle cannot be set from the ports while the limit returns to its default.
- The starvation counts restarting after a core reset, because the reset
  also empties the queues.
- A class-2 grant made by starvation while an eligible class-1 read is not
  starved, because with the back end held both lower classes starve
  together. The rule is covered by the RTL's one expression and by review.
- The event of the cycle that ends at edge 3 of a core reset, lost when
  edge 4 is not a ``csr_clk`` edge (Interface document, Core reset alone).
