.. ============================================================================
.. v08_mutant_proofs.rst  open-tool proofs of the two surviving mutants
.. ============================================================================

==================================================
v08: The two surviving mutants proved at a cut
==================================================

The mutants check leaves mutants 8 and 11 alive, and the record "v04: The
two surviving mutants" argues from the RTL that no port can see either. Its
proofs with the equivalence checker all ended without an answer (exit
status 2). This run proves both mutants equal to the unmutated RTL at the
ports of the same cuts, from reset, with Yosys (``read_slang``) and ABC,
which stand in for the checker at this step. The RTL is that of
``4bc6c55``, unchanged since the freeze, and the scripts are those of
``670c5ba``.

1. Method
=========

``scripts/prove_mutant_open.sh`` patches a copy of the RTL and builds a
proof netlist of each design with ``scripts/proof_read.tcl``. Every boxed
module and the register-file macro is read as a black box, and
``expose -evert`` turns each box pin into a port named after the instance
and the pin (``u_command_port.read_valid``), so both designs get the same
ports. ``scripts/proof_harness.py`` adds the clock, reset and power-up model
of section 2, and ``scripts/proof_miter.tcl`` joins the two designs with
``miter -equiv``. A box output is then one input shared by both designs,
and a box input is an output that is compared. The miter is written as
AIGER and proved by ABC's ``dprove``. Only ``Networks are equivalent`` passes.
A counterexample is named by a bounded run over one comparison per port.

Each box is the same RTL in both designs and sees equal inputs, so equality
at the ports of the cut carries over to the ports of the block. A patch
that changes a boxed module is refused (exit status 5).

The make targets are ``make prove-mutants-open`` and ``make
prove-mutants-open-bad``. Each proof has a budget of 1,500 s
(``PROOF_WALL_S``) for ABC, and a time-out fails.

The cuts are those of record v04 and are listed in the following table.
The flop bits are those of one design as Yosys counts them.

======  ===============================================  ==============================  =========
Cut     Kept                                             Mutant                          Flop bits
======  ===============================================  ==============================  =========
read    read lookup, three read queues, class arbiter,   8 (``decide_upper_first``)      6,482
        return path, four buffer banks, clock and
        reset wrappers
queues  three read queues, class arbiter, clock and      11 (``g_level[0].boosted``)     2,763
        reset wrappers
======  ===============================================  ==============================  =========

The read cut boxes the register file, the four event holds, the tag array,
the write intake, the drain engine, the AR intake and the command port. The
queue cut boxes also the read lookup, the return path and the banks. The
20 instances of ``fakeregfile_64x64`` are boxes in both cuts.

2. Statement
============

For each mutant, the proof shows that the two designs below give equal
values on every output of the cut, bit for bit, in every core cycle from
cycle 8 on, for every sequence of values on the inputs of the cut.

======================  ===================================================================
Item                    Value
======================  ===================================================================
Designs                 The RTL of ``rtl/`` at ``4bc6c55`` and the same RTL with the
                        mutant's patch
Outputs of the cut      Outputs of the block and input pins of every box
Inputs of the cut       Inputs of the block and output pins of every box, shared by both
Power-up                Every register of both designs is 0, the reset synchronizer
                        stages included
Reset                   ``core_rst_n`` and ``csr_rst_n`` low in cycles 0 to 7, free
                        inputs afterwards
Constants               ``scan_mode`` = 0 and ``scan_en`` = 0 in every cycle
Clock                   One step for each rising edge of ``core_clk``
Half-rate domain        Flops on ``csr_clk`` step at every second edge of ``core_clk``,
                        from the second edge on
Clock gates             A flop behind ``ICGx1_ASAP7_75t_R`` loads when ENA or SE is high
                        in that cycle
Open values             A bit that the RTL leaves undefined reads 0 in both designs
======================  ===================================================================

Every register of both cuts is clocked by ``core_clk`` through the clock
multiplexer, directly or through one of the kit's clock gates (107 in the
read cut, 36 in the queue cut), except the three stages of the register-file
reset synchronizer, which run on ``csr_clk``. Their outputs reach only the
pins of the register-file box. The clock gate is modelled after the kit's
simulation model, a latch that is open while CLK is low and an AND of CLK
with it. Both resets are free inputs after cycle 7, so later resets of
either domain in mid-traffic are covered.

The following are not covered:

- scan mode, and any change of ``scan_mode`` or ``scan_en``,
- a power-up with registers other than 0 (section 5),
- the release 1.1 RTL, which is built from a patched copy,
- the inside of a box, the synthesized netlist and the layout,
- glitches and crossings, since both clocks are modelled as ideal edges.

3. Results
==========

Both proofs from a power-up of 0 passed. The runs below were made with ``nice -n 10`` and
``ulimit -v 8000000``, one at a time. The wall time is that of the whole
script, reading and miter included.

=================================  ======  ========  ==========  ===========  =========
Input                              Cut     Power-up  Budget (s)  Exit status  Wall time
=================================  ======  ========  ==========  ===========  =========
Mutant 8                           read    0         1,500       0            5 min 53 s
Mutant 11                          queues  0         1,500       0            1 min 53 s
Mutant 8                           read    free      1,200       2            21 min 11 s
Mutant 11                          queues  free      1,500       2            25 min 38 s
=================================  ======  ========  ==========  ===========  =========

For mutant 8, ABC's induction over the signals of the retimed miter closed
the proof with no relation added by hand, so the relation that holds only
while ``decide_valid`` is high needed no strengthening. The log ends as
follows:

.. code-block:: text

   Min-reg retiming:     Latches = 12582. Nodes = 104908. Time =     1.80 sec
   K-step (K= 1,I= 30):  Latches =     0. Nodes =      0. Time =   271.15 sec
   Networks are equivalent.  Time =   293.78 sec

Mutant 11 closed in the same step. The relation it needs is that the
level registers of queue 0 stay 0, which holds in every state reached from
a power-up of 0:

.. code-block:: text

   Min-reg retiming:     Latches =  5254. Nodes =  39865. Time =     0.16 sec
   K-step (K= 1,I= 26):  Latches =     0. Nodes =      0. Time =    21.79 sec
   Networks are equivalent.  Time =    79.06 sec

From a clean build folder, ``make prove-mutants-open`` took 7 min 45 s and
``make prove-mutants-open-bad`` 3 min 22 s, and both passed.

4. Bad inputs
=============

A proof that cannot fail would pass any mutant, so four bad inputs were run
with the same scripts and must each end with a counterexample (exit status
1). Besides the inverted issue ID of record v04, each cut has a change of
its own that reaches a port:

- ``mutant_open_bad_upper_first.patch`` (read cut) makes the queues store
  the beat order of the read behind the one enqueued,
- ``mutant_open_bad_queue_2_boost.patch`` (queue cut) boosts queue 2, not
  queue 0, whenever the intake is blocked, so queue 2 can win against
  queue 1.

All four were rejected, as the following table shows. The cycle is the
first cycle of the counterexample in which the named port differs.

=================================  ======  ===========  ==========================================  =====  =========
Input                              Cut     Exit status  First difference                            Cycle  Wall time
=================================  ======  ===========  ==========================================  =====  =========
Issue ID inverted                  read    1            ``s_axi_rid``                                16     1 min 04 s
Issue ID inverted                  queues  1            ``u_return_path.queue_id``                   8      37 s
Next head's beat order             read    1            ``g_bank[3].u_bank.g_data[1].u_macro``       16     1 min 03 s
                                                        ``.u_macro.raddr_in``
Queue 2 boosted on any block       queues  1            ``u_command_port.read_class``                12     37 s
=================================  ======  ===========  ==========================================  =====  =========

5. Free power-up
================

With ``PROOF_POWER_UP=free`` every register of both designs loads one shared
free value in cycle 0, the reset is low in cycles 1 to 8, and ports are
compared from cycle 9. The reset synchronizers then start from free values
too, so the logic can run for up to three cycles before the reset reaches
it. In those cycles a nonzero level of queue 0 lets mutant 11 choose
another queue, and the slots that are loaded, and so their payload
registers without reset, differ between the designs. After the reset these
payloads cannot be seen until the slot is loaded again, but that is a
relation for each slot and bit, not an equivalence of registers. ABC's
induction left 5,345 latches, and PDR was still working at the budget:

.. code-block:: text

   K-step (K= 4,I=  7):  Latches =  5345. Nodes =  43893. Time =    38.55 sec
   Property UNDECIDED after interpolation.  Time =    12.39 sec
   16 : ... 527 1 2 77 144 337 434 426 473 584 620 721 939 1748 10851       3  4598   1237.80 sec

Mutant 8 needs no relation for each slot, because the changed register
matters only while ``decide_valid`` is high. Its run from a free power-up
had 11,011 inputs instead of 4,528, and within its budget of 1,200 s ABC
did not finish its first step after the bounded check:

.. code-block:: text

   No output failed in 8 frames.  Time =     1.63 sec
   Reached local conflict limit (2000).

Both runs are no answer. Each mutant is proved only from a power-up of 0.
The free run of mutant 11 was made with the script alone, with the
content of ``670c5ba`` before it was committed, and that of mutant 8 with
make and ``PROOF_POWER_UP=free``.

6. Not run
==========

No run used more than 1,500 s for ABC, and none was tried with a
strengthening or with sby, Yices or Z3. The 1.1 RTL, scan mode and
the synthesized netlist were not proved, and the mutants check of the
sign-off command was not rerun, so it still counts both mutants as
survivors. The bench is unchanged.
