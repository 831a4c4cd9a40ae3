.. ============================================================================
.. specification.rst  Design and limits of secchiara_dmc
.. ============================================================================

###########################
Secchiara-DMC Specification
###########################

.. sectnum::

======
Design
======

Secchiara-DMC is the front end of one x16 LPDDR5X channel. It takes AXI4
traffic from the interconnect bridge on a 256-bit slave port, sorts reads into
three latency classes by ARQOS and issues them to the channel back end over a
valid/ready command port. Writes enter a buffer of 128 bursts in four banks.
The buffer merges writes to the same burst, serves reads that hit a fully
written burst, and releases writes to the back end in drain batches that start
at a high watermark and stop at a low one. An AXI4-Lite slave on its own clock
holds the watermarks, the urgent-read thresholds, the class thresholds, the
starvation limit and the bank hash.

The block moves one 256-bit beat per core cycle in each direction. At 800 MHz
that is 25.6 GB/s each way, against the channel's peak of 17.07 GB/s
(8,533 MT/s on 16 data bits), so the front end never limits the channel.

Addresses are 34-bit byte addresses. Every legal burst is 64 bytes, carried as
two beats of 32 bytes, and the burst address is ``addr[33:6]``. Beat 0 holds
the lower 32 bytes of the burst.

A read passes the AR intake, where its class is set, and the read lookup, which
compares it with every buffered burst. A miss is queued in its class and issued
to the back end by the class arbiter. A hit on a fully written burst is served
from the buffer. A hit on a partly written burst first sends that burst to the
back end and is then issued as a miss. Every read takes a token of the return
path when it is issued, and R returns data in token order.

A write is accepted on AW, its two W beats are staged, and it then merges into
the buffered entry of its burst or allocates a new entry in the bank that the
hash selects. B is returned once both beats are in the buffer. The drain engine
later reads the entry out and sends it to the back end as a write command with
two beats of data and byte strobes.

The design is implemented flat in ASAP7 as one level, ``secchiara_dmc``, with
20 register-file macros (``fakeregfile_64x64``). The layout of run r13 holds
88,810 standard cells after routing.

==========
Interfaces
==========

Pin groups
----------

The wide interfaces abut the bridge and the back end on the north edge. They
are placed from west to east in the order of the following table, each bus
with its LSB to the west and the signals of a group in the order of the port
table below. The slow and static pins use the west edge.

=====  =========================  ===========  =====  =====  ======  ========
Order  Interface                  Prefix       Pins   Edge   Layers  Clock
=====  =========================  ===========  =====  =====  ======  ========
1      AXI4 read address          s_axi_ar       63   north  M5, M7  core_clk
2      AXI4 write address         s_axi_aw       59   north  M5, M7  core_clk
3      AXI4 write data            s_axi_w       291   north  M5, M7  core_clk
4      AXI4 read data             s_axi_r       271   north  M5, M7  core_clk
5      AXI4 write response        s_axi_b        14   north  M5, M7  core_clk
6      Back-end command           be_cmd\_       39   north  M5, M7  core_clk
7      Back-end write data        be_wd\_       291   north  M5, M7  core_clk
8      Back-end read return       be_rd\_       265   north  M5, M7  core_clk
\-     Clocks                     \-              3   west   M4, M6  \-
\-     Resets                     \-              2   west   M4, M6  \-
\-     Test                       scan\_         34   west   M4, M6  scan_clk
\-     AXI4-Lite slave            s_axil\_      106   west   M4, M6  csr_clk
=====  =========================  ===========  =====  =====  ======  ========

The north edge carries 1,293 pins and the west edge 145.

Ports
-----

The ports are listed in the following table in the order of the module
header. The protocol at each port is given in the Secchiara-DMC Interface
document.

==================  ======  =====  ===========================================
Port                Dir     Width  Function
==================  ======  =====  ===========================================
core_clk            in      1      core clock, 800 MHz
csr_clk             in      1      register-file clock, 400 MHz
scan_clk            in      1      shift clock, 100 MHz
core_rst_n          in      1      channel reset, active low
csr_rst_n           in      1      register-file reset, active low
scan_mode           in      1      selects scan_clk and bypasses the reset
                                   synchronizers
scan_en             in      1      shift enable, also the clock gates' test
                                   enable
scan_in             in      16     chain inputs
scan_out            out     16     chain outputs
s_axil_awvalid      in      1      AXI4-Lite write address
s_axil_awready      out     1
s_axil_awaddr       in      12
s_axil_wvalid       in      1      AXI4-Lite write data
s_axil_wready       out     1
s_axil_wdata        in      32
s_axil_wstrb        in      4
s_axil_bvalid       out     1      AXI4-Lite write response
s_axil_bready       in      1
s_axil_bresp        out     2
s_axil_arvalid      in      1      AXI4-Lite read address
s_axil_arready      out     1
s_axil_araddr       in      12
s_axil_rvalid       out     1      AXI4-Lite read data
s_axil_rready       in      1
s_axil_rdata        out     32
s_axil_rresp        out     2
s_axi_arvalid       in      1      AXI4 read address
s_axi_arready       out     1
s_axi_arid          in      10
s_axi_araddr        in      34
s_axi_arlen         in      8
s_axi_arsize        in      3
s_axi_arburst       in      2
s_axi_arqos         in      4
s_axi_awvalid       in      1      AXI4 write address
s_axi_awready       out     1
s_axi_awid          in      10
s_axi_awaddr        in      34
s_axi_awlen         in      8
s_axi_awsize        in      3
s_axi_awburst       in      2
s_axi_wvalid        in      1      AXI4 write data
s_axi_wready        out     1
s_axi_wdata         in      256
s_axi_wstrb         in      32
s_axi_wlast         in      1
s_axi_rvalid        out     1      AXI4 read data
s_axi_rready        in      1
s_axi_rid           out     10
s_axi_rdata         out     256
s_axi_rresp         out     2
s_axi_rlast         out     1
s_axi_bvalid        out     1      AXI4 write response
s_axi_bready        in      1
s_axi_bid           out     10
s_axi_bresp         out     2
be_cmd_valid        out     1      back-end command
be_cmd_ready        in      1
be_cmd_write        out     1      1 for a write
be_cmd_addr         out     28     burst address
be_cmd_tag          out     6      return token of a read, 0 for a write
be_cmd_class        out     2      class of a read, 3 for a write
be_wd_valid         out     1      back-end write data
be_wd_ready         in      1
be_wd_data          out     256
be_wd_strb          out     32
be_wd_last          out     1      second beat of a write
be_rd_valid         in      1      back-end read return
be_rd_ready         out     1
be_rd_data          in      256
be_rd_tag           in      6      echo of the command's tag
be_rd_last          in      1      second beat of a return
==================  ======  =====  ===========================================

Every north output is driven from a register beside its pin. Every north
input has exactly one load at its pin, an input buffer or a hold buffer no
more than 5.3 um away, so that it presents at most 1.6 fF to its neighbour.
Behind that buffer the inputs reach their first registers as the following
table gives, from the routed netlist of release 1.1 (``make
eco-input-registers``, run r16, whose record lists the inputs). Buffers
only means that no other cell stands between the pin and the register.
Inverters only means one or two inverters, the netlist's way of buffering a
wide load. Logic means the load select of a skid register or the handshake
logic behind a valid or ready.

==================  ======  =======  =========  =====  ======
Interface           Inputs  Buffers  Inverters  Logic  Unread
==================  ======  =======  =========  =====  ======
AXI4 read address   62      0        0          62     0
AXI4 write address  58      0        0          58     0
AXI4 write data     290     288      0          1      1
AXI4 read data      1       0        0          1      0
AXI4 write reply    1       0        0          1      0
Back-end command    1       0        0          1      0
Back-end write      1       0        0          1      0
Back-end read       264     34       222        1      7
==================  ======  =======  =========  =====  ======

Each address, ID, length, size, burst and QoS bit of AR and AW passes one
AO32 cell, the load select of the intake's skid register, before its two
registers, and each valid input reaches its skid and handshake registers
through logic. The 222 read-return data bits that pass inverters reach the
four entries of the return path's read FIFO. The four ready inputs
(``s_axi_rready``, ``s_axi_bready``, ``be_cmd_ready``, ``be_wd_ready``) also
drive the hold enable of their output register and of one skid register.
``s_axi_wlast``, ``be_rd_tag`` and ``be_rd_last`` are not read.

=========================
Clocks, resets and modes
=========================

Clocks
------

The block has the three clocks of the following table. Uncertainty is 35 ps
for setup and 8 ps for hold on every clock, and 20 ps more on the crossings
between ``core_clk`` and ``csr_clk`` (below).

=========  ===================================  ========  ===================================
Clock      Source                               Period    Domain
=========  ===================================  ========  ===================================
core_clk   subsystem PLL                        1.25 ns   everything but the register file
csr_clk    same PLL through the SoC divider     2.50 ns   AXI4-Lite slave and register file
scan_clk   test controller                      10.0 ns   both trees in scan shift
=========  ===================================  ========  ===================================

``csr_clk`` is ``core_clk`` divided by two with rising edges aligned. The
crossings between the two domains are therefore timed paths and carry no
synchronizers. The register outputs are static levels that the core uses
directly. Every core event that the register file records is held for two core
cycles, so at least one ``csr_clk`` edge samples it, and the sticky event bits
live in the register file. Status fields are sampled from core flops over the
same timed crossing.

The SoC divider stands between the two pins, so the ``csr_clk`` pin may arrive
up to 20 ps before or after the ``core_clk`` pin. The block must tolerate that
skew in both directions. Every crossing therefore carries 55 ps of setup and
28 ps of hold uncertainty in both directions, 20 ps more than the clocks. A
late ``csr_clk`` pin takes slack from the hold check of ``core_clk`` to
``csr_clk`` and from the setup check of ``csr_clk`` to ``core_clk``, and an
early pin from the other two. The crossing report measures the skew that the
layout tolerates with the clocks' own uncertainty on the crossings, as the
following table gives.

=========================  =========  =========  =====================
Direction of the skew      Tolerated  Required   Run
=========================  =========  =========  =====================
csr_clk pin late           34.7 ps    20 ps      r13
csr_clk pin early          42.3 ps    20 ps      r13
=========================  =========  =========  =====================

The layout of run r08, closed without the added uncertainty, tolerated a late
pin of 16.7 ps only. The crossing slacks themselves are given in the
Secchiara-DMC Integration Notes, section 3.2.

Resets
------

Each domain has its own synchronizer of three non-scan stages. The raw reset
pin is only sampled, so assertion and release are both synchronous. The port
valid and ready registers take the second stage as a synchronous reset, and
every other flop takes the third, because the ASAP7 scan flops have no
asynchronous reset. The ports therefore close one cycle before the logic
behind them is reset and reopen one cycle before it is released, so no port
accepts a transfer while that logic is in reset. While a domain is in reset,
every valid and ready output of that domain is 0.

``core_rst_n`` is the channel reset. Asserted alone, it clears every queue, tag,
tracker and buffered write, acknowledged or not, and keeps the register values.
The bridge's AXI4 state and the back end's command, write-data and return state
must be reset with it, because a command or return in flight across the reset
has no partner afterwards.

``csr_rst_n`` asserted alone returns every register to its reset value, clears
the event bits and drops any AXI4-Lite transaction in progress. Core traffic
continues and uses the reset values from then on. The AXI4-Lite master's
transaction state must be reset with ``csr_rst_n``, because a B or R that it
waits for across the reset is never sent.

The cycle-level behaviour at each reset is part of the Secchiara-DMC Interface
document.

Modes
-----

The block has the two modes of the following table. A clock mux ahead of each
tree selects ``scan_clk`` when ``scan_mode`` is 1, and ``scan_mode`` may change
only while both functional clocks are stopped low.

=====  =========  =======  ========  ==========================  =================
Mode   scan_mode  scan_en  Clock     Resets                      Clock gates
=====  =========  =======  ========  ==========================  =================
func   0          0        core_clk  through the synchronizers   functional enable
                           csr_clk
shift  1          1        scan_clk  pins drive the resets       enabled by scan_en
                                     directly, held at 1
=====  =========  =======  ========  ==========================  =================

===================
Units and pipeline
===================

Units
-----

The block is built from the units of the following table. The register file is
the only unit on ``csr_clk``.

=====================  ================================================  ======================================
Unit                   Function                                          Main storage
=====================  ================================================  ======================================
AR intake              landing, burst check, class from ARQOS            two entries
Read lookup            compares the read with all 128 tags, sets the     pipeline register
                       hit kind, links the read behind the youngest
                       older unissued read of its ID
Read class queue (x3)  oldest eligible pick and age update in one cycle  RQ_DEPTH entries, RQ_DEPTH x
                                                                         (RQ_DEPTH - 1) / 2 age bits
Class arbiter          fixed priority with a starvation limit, urgent    counters
                       count and oldest urgent age
Command port           picks a read or a drain write each cycle,         output register and one skid entry
                       registered output
AW and W intake        two-entry AW intake, W staging, merge lookup,     two AW entries, five W beats,
                       allocation, B in AW order                         B queue
Tag array              burst address, state, beat full flags and         128 entries of flops
                       pending-forward count of each entry
Buffer bank (x4)       write, drain and forward access to its macros     4 data macros, 1 strobe macro
Drain engine           batch control, entry choice, write data out       per-bank age order, eight-beat FIFO
Return path            token order, read-return intake, bank merge,      64 tokens, two-beat R buffer
                       R output
Register file          AXI4-Lite slave and registers                     flops
Wrappers               SRAM, clock gate, clock mux, reset synchronizer   none
=====================  ================================================  ======================================

``RQ_DEPTH`` sets the depth of each class queue. It is 16, and may move within
12 to 24 after the first synthesis. It moves the size of the block more than
any other parameter and does not change the throughput.

Forwarding pipeline
-------------------

A read served from the buffer, with nothing competing for the return path, the
bank read port or R, passes the stages of the following table. Cycle 0 is the
AR handshake.

=====  ==========================================================================
Cycle  Work
=====  ==========================================================================
0      AR handshake, the read lands in the AR intake
1      compare with the 128 tags and with the queued reads of its ID, registered
2      decision on the hit kind, tag update, token taken
3      bank read port granted, macro read address sampled at the end of the cycle
4      macro access, wire to the return path and bank merge into the R output
       register
5      first R beat valid
6      second R beat valid
=====  ==========================================================================

The first R beat is valid in cycle 5, which meets the interface's bound of five
cycles with no cycle to spare. No stage can be added to this path. A class
queue picks and updates its age matrix in one cycle, so a class can issue on
consecutive cycles.

A miss follows the same first three cycles and reaches ``be_cmd`` in cycle 4.
Its first R beat is valid three cycles after the first beat of its return is
taken on ``be_rd``.

============
Write buffer
============

Organization
------------

The buffer holds 128 bursts (8 KiB) in four banks of 32 entries. Each bank has
four data macros and one strobe macro, all 64 rows of 64 bits. Row
``2 * entry + beat`` of the four data macros holds one 256-bit beat, and the
macros take a bit mask expanded from the byte strobes. Row ``entry`` of the
strobe macro holds the 64 byte strobes of both beats, so rows 32 to 63 of every
strobe macro are unused. Both macro clocks are tied to ``core_clk`` after the
clock mux.

A write that needs a new entry allocates it in the bank that the hash selects
from the burst address ``ba = addr[33:6]``. The hash is chosen by
``hash_select`` (section 7). The tags are held in flops, and every lookup
compares all 128 of them whatever the hash, so a change of ``hash_select`` while
the buffer holds data changes only where new bursts are allocated.

Entry states
------------

Each tag entry is in one of the states of the following table. At most one
entry of a burst address is ever outside the draining state.

=========  ===================================================================
State      Meaning
=========  ===================================================================
free       holds nothing
filling    allocated by a write whose beats are being written, no B sent yet
valid      holds acknowledged data, open to merges and forwards
merging    a merge is writing its beats, still open to forwards
draining   chosen for drain, closed to merges, freed one cycle after the
           back end takes its write command
=========  ===================================================================

A drain request moves an entry to draining at once and closes it to merges, so
a later write to that burst allocates a new entry. The drain command of an
entry leaves only after every W beat of the entry has been written into the
macros.

Write intake
------------

The W intake stages five beats, the data of two bursts and the first beat of
a third. AXI4 allows W before AW, and W beats belong to the AW bursts in
order. A legal write is decided only when both of its beats are staged, so no
buffer entry ever waits on the master's W data. A master that holds back W
until some read returns therefore cannot stall a drain or a read of the
buffer.

A write to a burst that has an open entry (valid or merging) merges into it,
once any earlier write into that entry has finished. A write that finds no
open entry allocates the lowest free slot of its hashed bank. The write
sequencer then runs the steps of the following table, where t is the cycle of
the decision.

=====  =======================================================================
Cycle  Work
=====  =======================================================================
t      tag update, entry marked busy
t+1    first staged beat written through the bit mask, strobe row written
       (all 64 strobes for an allocation, ones through the mask for a merge)
t+2    second beat written, strobe row read by a merge
t+3    entry done, full flags set from the strobes or the strobe row, B queued
=====  =======================================================================

Decisions are at least two cycles apart, which matches one W beat per cycle.
B is valid two cycles after it is queued, and B responses leave in AW order.
An illegal write takes one staged beat per cycle once the beats of earlier
writes are gone, then queues its SLVERR B. A write that must allocate in a
bank with no free entry waits in the decision stage, and ``s_axi_awready``
drops once the two AW entries behind it are full.

Read lookup
-----------

A read is compared with every tag. When several entries hold its burst, the
youngest of them decides the outcome, as follows.

* No matching entry is a miss, queued for the back end.
* A youngest entry that is valid or merging, with both beats fully written and
  fewer than 15 forwards pending, serves the read from the buffer. Its
  pending-forward count keeps the entry until both beats have been read out
  for this read.
* Any other youngest entry (partly written, still filling, draining, or with
  15 forwards pending) is closed to merges if it is open, and every entry of
  the burst is made urgent. The read waits until the command port has taken
  the youngest entry's write command and is then issued as a miss, so its read
  command reaches the back end behind the write.

A youngest entry that is still filling holds no acknowledged data, so draining
it before the read is allowed and the read may see the new data. A read served
from the buffer takes its token at once, unless an older read of the same ID is
still unissued. It then waits in its class queue like any other read, holding
its entry through the pending-forward count from the lookup on.

Drain order
-----------

Drains of one burst leave oldest first. An urgent drain pulls the older drains
of its burst ahead of it and never passes them. No drain command leaves for an
entry while an older entry of the same burst still has forwards pending.

Without the rule on pending forwards the following could happen. A miss R1 is
queued, a read R2 of the same ID hits the fully written entry E1 and waits
behind R1, and E1 drains. A new write W2 to the burst then allocates E2, which
also drains. If E2's command could leave before R1's, R1 would read W2 from the
back end and R2 would then return the older W1 from E1. E2 therefore waits
until R2 has read E1.

These rules follow from one condition on the choice of an entry. An entry can
be chosen for draining only when it holds acknowledged data, no write is in
progress into it, it has no forwards pending, it has not been chosen already,
and no older entry of its burst is still alive. An entry stays alive until the
back end takes its write command, and a read that waits on it is woken then,
so that its read command can never queue behind a write command that the back
end still holds.

Bank ports
----------

Each bank has one write port and one read port on its macros, each taking one
access per cycle. Writes of merges and allocations use the write port. Forwards
and drains share the data read port. A forward goes first, and a drain read
that has been refused in four consecutive cycles, the length of two forwards,
takes the next one. The strobe
read port serves a merge's full-flag read before a drain's strobe read.

A bank never reads a row in the cycle that writes it. The read waits one cycle
instead. This covers a strobe read for the full flags against a later merge's
strobe write, and a forward read of a data row that a merge is writing. The
macro's simulation model returns the row inverted and fires an assertion on
such a collision, so a violation is visible in any simulation.

Forwards take the bank read ports in token order, one beat per cycle, as the
return path fetches them. Otherwise a merge that lands between two forwards of
one ID could give the first read the new data and the second the old.

The strobe row is read once per merge and once per drain, and allocation needs
no strobe read, which keeps the strobe read port within one access per cycle at
full rate. An eight-beat drain data FIFO, two beats for each entry of the
drain ring, is filled ahead in idle read-port cycles, and a two-beat buffer
stands in front of R, so that a collision between a forward and a drain on one
bank costs no throughput while at most a quarter of the reads are
forwarded.

==============================
Arbitration and drain batches
==============================

Classes and queues
------------------

A read's class is set at the AR intake from ARQOS and the thresholds of
section 7. Class 0 is display and camera (urgent), class 1 is CPU and class 2 is
best effort. The AR intake passes reads on in order, so a read whose class
queue is full holds up the reads of other classes behind it.

A read is eligible unless an older read of its ID is still unissued or it
waits for a drain command (a partial hit). Each class queue picks the oldest
eligible read among those of its best level. A read's level is its class,
raised to the best class of the reads of its ID linked behind it, directly or
through other reads. A forwarded or illegal read that is not linked skips the
queue and takes its token at once, which needs two free tokens.

The lookup links a read behind the youngest older unissued read of the same ID,
in any class. Reads of one ID are therefore issued in AR order, and AXI4 order
holds with an in-order back end. Because a read is arbitrated at its level, a
display read never waits on best-effort priority. While a full class queue
keeps a read waiting at the AR intake, that queue is arbitrated at the best
class of the two reads in the intake, from the cycle after the block is seen.

Class arbiter
-------------

The arbiter grants the queue of the best level, and the lower-numbered queue
wins a tie.
A class-1 or class-2 queue that has had an eligible read for
``starvation_limit`` core cycles without a grant gets the next grant. When both
are starved, class 1 goes first. A pick is issued when a token is free and, for
a miss, when the command port has a slot.

A grant is the issue of a pick, the cycle in which the read leaves its queue.
While no token is free, or a miss finds no command slot, the arbiter grants
nothing and chooses again in every cycle, and the waiting counts go on. A count
is cleared only by a grant to its queue or by the queue having no eligible read.

A starved grant is a grant to a class-1 or class-2 queue that is starved while
a queue of a higher class (a lower class number) has an eligible read in the
same cycle, so that the grant goes against the class order. Levels do not
enter this comparison, so a class-2 queue raised to level 0 by a linked
display read is still below class 1. A grant to a starved queue while no
higher class has an eligible read is one that the class order gives, and it
is not a starved grant. When both lower classes are starved, class 1 is
granted, and the grant is a starved grant if class 0 has an eligible read.
Each starved grant sets EVENTS.starved_grant. The flag is computed from the
grant and the queues' eligible reads of the same cycle and held for two core
cycles like the other core events. Release 1.0 has no such flag, and its
EVENTS bit 4 reads 0.

For the urgent pause the arbiter counts the eligible reads in the class-0 queue
and takes the age of the oldest of them, in core cycles since its AR
handshake. Lower-class reads raised to level 0 do not count. Both figures are
registered twice, so the pause follows the queue by two cycles.

Command port
------------

The command port sends at most one command per cycle. A drain command wins the
port while a batch runs or while an urgent drain waits, and urgent drains
ignore any pause. Otherwise a drain that was already chosen goes only in a
cycle without a read command. Reads and writes each need one command every two
cycles at full rate, so the port carries both directions at full rate.

Drain batches
-------------

The batch control works on the occupancy of section 7.2. The conditions are
given in the following table, where ``low_eff`` is the smaller of ``low`` and
``high - 1`` taken as a signed number.

===========  =================================================================
Event        Condition
===========  =================================================================
start        occupancy >= ``high``
stop         occupancy <= ``low_eff``
pause        eligible reads in the class-0 queue > ``urgent_count``, or the
             oldest of them is older than ``urgent_age`` cycles
forced       any bank has no free entry
forced end   every bank has a free entry, and occupancy < ``high`` or
             ``high`` = 0
===========  =================================================================

A pause stops only the choice of new batch entries. It never stops a drain
already chosen, and urgent drains ignore it, so a read that waits on a drain
always proceeds.

The drain engine chooses at most one entry per cycle, while its ring of four
chosen entries has room. It takes the candidates in the following order.

1. Entries closed by reads (urgent drains).
2. In a forced batch, open entries of the full banks.
3. In a forced batch or an unpaused watermark batch, any open entry.

The entry that a write is deciding to merge into and the entry that a read is
deciding on are never candidates in that cycle. Each bank's age order picks
its oldest candidate, and the banks are served in turn. The ring reads beat 0
of an entry with its strobe row and beat 1 when a data slot is free, and the
write command is offered once both beats are in the data FIFO. The data beats
leave only for entries whose command the command port has taken.

============
Register map
============

Registers
---------

The registers are 32 bits wide at word-aligned offsets of a 12-bit byte
address, as listed in the following table.

======  =========  =====  =================  ======  =====
Offset  Name       Bits   Field              Access  Reset
======  =========  =====  =================  ======  =====
0x000   WATERMARK  7:0    high               RW      96
\       \          23:16  low                RW      32
0x004   URGENT     7:0    urgent_count       RW      4
\       \          31:16  urgent_age         RW      64
0x008   HASH       1:0    hash_select        RW      1
0x00C   QOS        3:0    display_threshold  RW      12
\       \          11:8   cpu_threshold      RW      4
0x010   STARVE     15:0   starvation_limit   RW      256
0x014   STATUS     7:0    occupancy          RO      0
\       \          8      batch_active       RO      0
\       \          9      batch_forced       RO      0
\       \          10     batch_paused       RO      0
0x018   EVENTS     0      illegal_read       W1C     0
\       \          1      illegal_write      W1C     0
\       \          2      bank_full          W1C     0
\       \          3      urgent_pause       W1C     0
\       \          4      starved_grant      W1C     0
======  =========  =====  =================  ======  =====

Bits not listed read 0 and ignore writes. Offsets not listed read 0 and ignore
writes, with an OKAY response.

Fields
------

**high** and **low** set the drain batches of section 6.4. Both sit in one
register so that they can change together. ``low_eff`` is
``min(low, high - 1)`` taken as a signed number. With ``high`` = 0, ``low_eff``
is -1, so a batch starts at once and never stops and the buffer drains
continuously. With ``high`` above 128 no watermark batch ever starts, and
writes leave only by forced batches and urgent drains. A ``low`` at or above
``high`` acts as ``high - 1``.

**urgent_count** pauses a batch while the eligible reads in the class-0 queue
outnumber it. With 0, a single eligible class-0 read pauses the batch. With
``RQ_DEPTH`` or more, only the age can pause.

**urgent_age** pauses a batch while the oldest eligible class-0 read is older
than this many core cycles. With 0, any eligible class-0 read pauses the batch,
because no read is eligible in the cycle of its AR handshake. Ages are counted
modulo 65536 cycles, so with 65535 the age never pauses.

**hash_select** picks the bank of a new allocation from the burst address
``ba``. Every value is legal.

=====  =============================================
Value  Bank
=====  =============================================
0      ``ba[1:0]``
1      ``ba[1:0] ^ ba[3:2]``
2      ``ba[1:0] ^ ba[13:12]``
3      ``ba[1:0] ^ ba[3:2] ^ ba[5:4] ^ ba[7:6]``
=====  =============================================

**display_threshold** and **cpu_threshold** set the class of a read. A read
with ``ARQOS >= display_threshold`` is class 0, else one with
``ARQOS >= cpu_threshold`` is class 1, else it is class 2. With
``display_threshold`` = 0 every read is class 0. With ``cpu_threshold`` = 0 no
read is class 2. With ``cpu_threshold`` at or above ``display_threshold`` no
read is class 1. The class of a read is set as it leaves the AR intake, from
the thresholds then in effect, so a change also applies to the reads that wait
in the intake when the write completes.

**starvation_limit** is the number of core cycles that a lower class may hold
an eligible read without a grant before it gets the next grant. 0 disables the
limit. With 1 and a grant in every cycle, a single lower class with eligible
reads takes every other grant, and when both lower classes have eligible reads
they take every grant between them while class 0 waits. When grants come
further apart than ``starvation_limit`` cycles, a lower class with an eligible
read is starved at every grant and takes each one.

**occupancy** is the number of entries that are not free, less those whose
write command the command port holds (at most two), 0 to 128.
**batch_active** is 1 during any batch, **batch_forced** during a forced batch,
and **batch_paused** while a batch that is not forced is paused.

**illegal_read** is set when an illegal read passes the read lookup, and
**illegal_write** when an illegal write has consumed its W beats and its B is
queued. **bank_full** is set in every cycle in which a write waits for a free
entry in its bank. **urgent_pause** is set when a batch that is not forced
enters a pause. **starved_grant** is set by every starved grant of section
6.2, so that software sees when ``starvation_limit`` overrides the class order.
Each bit is set at most two ``csr_clk`` cycles after its event.
Writing 1 clears a bit and writing 0 leaves it, and only byte lane 0 clears.
An event in the cycle of a clear wins, so no event is lost. An event that
comes while the register file is in reset is lost. A core reset alone clears
the event holds and the starvation counts but not the EVENTS bits, so a bit set
before the reset stays set. The cycle-level rule for an event at the core
reset is given in the Secchiara-DMC Interface document.

=====
Sizes
=====

The sizes of this section were estimated from the register widths of the RTL
and the cell areas of the kit, and the outline was then fixed from the cell
area measured at RTL freeze. Where the layout measured a figure, it follows
the estimate with its run.

Flops
-----

The flops are estimated unit by unit in the following table, at ``RQ_DEPTH`` =
16.

============================  ================================================  ======
Unit                          Basis                                              Flops
============================  ================================================  ======
Tag array                     128 x 49 bits (address 28, four state flags,       6,272
                              full flags 2, forward count 4, urgent, chosen,
                              younger link 8, older flag)
Age matrices                  4 x 496 for the drain order (32 entries) and       2,344
                              3 x 120 for the class queues (16 entries)
Class queue entries           3 x 16 x 61 bits (address 28, ID 10, link 7,       3,184
                              wait index 7, kind, level, five flags), and 16
                              age stamps of 16 bits in the class-0 queue
Return path                   64 tokens x 21 bits and the fetch registers        1,750
Landing FIFOs                 AR 2 x 77, AW 2 x 57, W 5 x 288, be_rd 3 x 263     2,497
Output stages                 register and skid of B (12), command (37),         1,214
                              be_wd (289) and R (269)
Drain engine                  eight-beat data FIFO (2,304), candidate vector,    2,696
                              ring of four entries, held strobes
Intake, lookup and the rest   decision stages, write sequencer, B queue,           950
                              register file and AXI4-Lite slave
Total                                                                           20,907
============================  ================================================  ======

The block was estimated at about 76,000 cells, of which about 20,900 are
flops and 261 are clock gates on the wide data registers. The kit's flops have
only an inverted output, so keeping each register's polarity costs about one
inverter per flop (20,000 cells). The two lookups compare 28 bits against 128
tags each (about 10,000 cells). Load enables without a clock gate, the datapath
muxes, the tag update and the queue logic make up the remaining 26,000 or so.

The measured counts are given in the following table.

==============================  ===========  =====
Figure                          Measured     Run
==============================  ===========  =====
Cells after synthesis           74,503       r25
Cells after routing             96,169       r28
Flops                           20,282       r25
Scan flops                      20,276       r25
Clock gates                     250          r25
==============================  ===========  =====

Cell area
---------

A scan flop (SDFHx1) is 0.3645 um2 against 0.2916 um2 for the plain flop, and
the other cells average about 0.10 um2. The outline was sized from the
estimate at RTL freeze, before the drain FIFO grew to eight beats: 19,750
flops and 55,300 other cells, for a cell area after scan of 19,750 x 0.3645
+ 55,300 x 0.10 = 7,199 + 5,530, about 12,700 um2, of which scan adds about
1,440 um2. The eight-beat FIFO adds about 420 um2 of scan flops to that.

Macros and core
---------------

Each macro has a footprint of 8.36 x 28 um = 234.08 um2, so the 20 macros take
4,682 um2. The core is sized for a starting utilization of 52% and an aspect
of 3:1 with the north edge long, as follows.

* Core area = (cell area after scan + 4,682) / 0.52
  = (12,700 + 4,682) / 0.52 = 33,430 um2.
* Width = sqrt(3 x 33,430) = 317 um, height = 317 / 3 = 106 um.

The project's utilization script measures the placed design the same way, and
the outline was fixed from its figure at RTL freeze. At freeze the netlist
measured 12,407.7 um2 of cells after scan (run r05), which gives a core of
314.010 x 104.760 um (32,896 um2) and a die of 318.330 x 109.080 um with a
2.16 um margin. Above the 28 um macro row, 314.01 x 76.76 = 24,103 um2 remains
for cells, a density of 51%.

Macro channels
--------------

The 20 macros stand in ten mirrored pairs along the south edge, at a pair pitch
of one tenth of the core width (31.7 um in the estimate, 31.374 um on the
frozen core). Neighbouring pairs stand back to back, because a gap between
them would be narrower than two macro halos. A pair takes 16.72 um of macros,
which left 15.0 um for the channel between its two pin edges in the estimate.
On the frozen core the east macro of each pair stands one site short of the
next pair, and the channel is 14.590 um wide. Each macro has a halo of
1.08 um.

A macro has 208 signal pins on M4 along its west edge at a pitch of 0.096 um,
so a channel serves 416 pins. The macros block only M1 to M4. The wires leave a
pair northward on M3 in the channel (416 tracks), and on M5 (48 nm pitch) and
M7 (64 nm pitch) over the channel and both macros (1,155 tracks). The pins thus
use 26% of the 1,571 tracks that cross the top of a pair, before the power
straps take their share.

Pins
----

The 1,293 north pins share the 314.01 um edge of the frozen core, an average
pitch of 0.243 um. M5 and M7 offer tracks at 0.048 and 0.064 um. The pins are
placed at 0.384 um on each layer (every eighth M5 track and every sixth M7
track), staggered between the layers, for an effective pitch of 0.192 um. The
pins then take 248 um, and the 66 um left over goes into seven equal gaps
between the groups, each rounded down to 9.216 um so that every pin stays on
the 0.384 um grid. Each group of pins sits above the unit that uses it, and
the north band of port registers is about 5 um deep.

The 145 west pins on M4 and M6 take 28 um of the 104.76 um edge at the same
pitch. They rise from the middle of the edge, so that the clock pins sit where
the clock trunk starts.

Buffers and throughput
----------------------

The buffer sizes follow from the rates in the following table.

===================  =========================================================
Quantity             Basis
===================  =========================================================
25.6 GB/s each way   32 bytes per beat x 800 MHz
Command rate         one read command and one write command per two cycles at
                     full rate in both directions, one per cycle in total
64 tokens            cover 128 cycles (160 ns) of back-end read latency at one
                     read per two cycles
Drain FIFO, 8 beats  the bursts of the four ring entries, so that three are
                     filled ahead of the one being sent, to absorb forward and
                     drain collisions on one bank (about one cycle in four
                     with a quarter of reads forwarded)
R buffer, 2 beats    one burst, so that R keeps one beat per cycle past a lost
                     bank cycle
===================  =========================================================

==============
Timing budgets
==============

Port budgets
------------

The port budgets are the specification's. They count from the mean clock
arrival at the registers, and minimum delays are 0 on every port. The inside
budget is what remains of the period after the outside delay and the 35 ps of
setup uncertainty. Every input is driven by a BUFx4_ASAP7_75t_R cell in both
modes. The functional budgets are given in the following table.

==========  ========  ========  ========  =====  =====================  ========
Ports       Clock     Input     Output    Load   Inside (in / out)      Neighbour
==========  ========  ========  ========  =====  =====================  ========
s_axi\_*    core_clk  625 ps    560 ps    25 fF  590 ps / 655 ps        150 um
be\_*       core_clk  450 ps    450 ps    5 fF   765 ps / 765 ps        abutted
s_axil\_*   csr_clk   1,250 ps  1,250 ps  10 fF  1,215 ps / 1,215 ps    \-
scan\_*     core_clk  625 ps    625 ps    10 fF  590 ps / 590 ps        \-
==========  ========  ========  ========  =====  =====================  ========

The scan ports are idle in functional mode and carry a budget only so that
every port is timed. The reset pins have an input delay of 0 against their own
clock and a maximum delay of one period (1,250 ps for ``core_rst_n``, 2,500 ps
for ``csr_rst_n``) to the first synchronizer stage, with no hold check.

In shift mode every port but the three clocks, ``scan_mode`` and ``scan_en``
has 4,000 ps outside against ``scan_clk`` (40% of the period) each way, with
the loads above.

A ready input drives the hold enable of its output register and of one skid
register, about 540 flops for ``s_axi_rready`` and 580 for ``be_wd_ready``. It
has the whole inside input budget for that fanout, 590 ps for the AXI4 readies
and 765 ps for the back-end readies, enough for a buffer tree of about five
levels.

Macro cycle
-----------

The macro's Liberty view is typical only, so every macro figure here is an
estimate. Its clock-to-output is 218 ps, and 240 ps with the 10% derate that
typical-only views get. Of the 1,215 ps left after setup uncertainty, 975 ps
remain for the wire to the return path, the bank merge and the setup of the
merge register. An early ``rclk`` offset (section 11) can lend more.

===========
Floorplan
===========

The die is 3:1 with the north edge long. The 20 macros stand in one row along
the south core edge in mirrored pairs, so that two pin edges (M4, the west side
of an unmirrored macro) face one shared channel. Banks run west to east, 0 to
3, with five macros each, and each bank's datapath registers lie in a band
just above its macros.

Above that band the read control (AR intake, lookup, class queues) sits in the
west under AR and AW. The tag array, the write intake and the drain engine sit
in the middle under W. The return path sits under R and reaches east to the
read-return port, and the command port sits under ``be_cmd_``. The north band
holds every port register in pin order. The register file, the clock muxes,
the reset synchronizers and the scan ports sit at the west edge.

A soft placement blockage covers each channel and its mouth, 4.32 um above the
macro row, so that global placement leaves that area to buffers and to the 416
wires of the pair where they turn north.

Spare cells
-----------

From release 1.2 the block holds spare cells, so that a later fix can be made
in metal alone. They are placed as clusters, each a complete set of the cells
in the following table, with two tie cells shared by its inputs. The gates are
RVT, the kit's middle threshold, and the flops are the scan twin of the
block's flops, LVT as all of them.

===================  =====  ==========  =====================================
Cell                 Count  Area (um2)  Use in a fix
===================  =====  ==========  =====================================
INVx2_ASAP7_75t_R    4      0.2333      polarity, the second input of a gate
INVx4_ASAP7_75t_R    1      0.0875      driving a split net
BUFx2_ASAP7_75t_R    3      0.2187      a tap, a repeater or a hold delay
BUFx4_ASAP7_75t_R    1      0.1021      a long rerouted wire
NAND2x1_ASAP7_75t_R  3      0.2624      any two-input function with inverters
NOR2x1_ASAP7_75t_R   3      0.2624      any two-input function with inverters
AND2x2_ASAP7_75t_R   1      0.0875      an enable or a synchronous reset term
OR2x2_ASAP7_75t_R    1      0.0875      a set term or a merged request
AOI21x1_ASAP7_75t_R  1      0.1166      a qualified clear of a held bit
OAI21x1_ASAP7_75t_R  1      0.1166      a qualified set of a held bit
AO22x1_ASAP7_75t_R   1      0.1312      a 2:1 select with one inverter
AOI22x1_ASAP7_75t_R  1      0.1458      an inverted 2:1 select
XOR2x2_ASAP7_75t_R   1      0.1604      a compare or parity bit
SDFHx1_ASAP7_75t_L   3      1.0935      a new register
TIELOx1_ASAP7_75t_R  2      0.0875      input ties, 25 inputs each
===================  =====  ==========  =====================================

The kit has no mux cell, so the AO22 with an inverter on its select serves as
one. A cluster holds 25 spare cells of 3.106 um2 and two ties of 0.087 um2.
Every spare and tie is named with the prefix ``spare_``, as
``spare_c07_nand2_2`` and ``spare_c07_tielo_0`` for cluster 7, and its tie
nets as ``spare_c07_tie_0``. The composition is kept as a table in the flow,
which the layout script and the spare-cell check both read.

Every standard cell outside the macro row must lie within 30 um of the centre
of a complete cluster, Manhattan and centre to centre. The clusters stand at
the centres of an even grid of three rows and twelve columns over the band
above the macros (76.76 um by 314.01 um), at pitches of 26.17 um east to west
and 25.59 um south to north. No point of the band is then farther than
13.08 + 12.79 = 25.9 um from a grid point, which leaves 4.1 um for each
cluster to spread over the free sites around its point. A grid of eleven
columns would leave only 2.9 um. The north band of port registers lies within the reach of the
third row, whose points stand 12.8 um below the core's north edge.

The 36 clusters hold 900 spare cells and 72 ties, 1.0% and 1.1% of the
88,837 cells of the routed 1.1 layout. Their 115.0 um2 are 0.84% of its 13,764 um2 of
standard cells, within the 3% that the block allows for spares. Each logic
column of the free-site table in the integration notes has 2,098 to
2,306 um2 free and takes nine clusters (29 um2). The densest logic, the class
queues in the west, still has 10 to 18 um2 free within 3 um of each grid
point, against the 3.2 um2 of a cluster, so no cluster is pushed far from its
point.

The cells below the top of the macros, the macro input and hold buffers of
the channels, are outside the 30 um rule. A fix among them takes the nearest
cluster of the first row, up to 49 um away, and the wire it adds enters the
setup and hold of the macro inputs that it touches, which must be timed
again. A cluster in each channel was not added, because the macro inputs are
timed paths that a fix would rebuild anyway.

A spare's inputs, with the flops' D, SI and SE, are tied low, and its outputs
are left open. A spare takes no part in function until a fix uses it, and
every stage after the spares are placed (repair, fill and a later ECO)
holds them with a don't-touch setting, released only for the cells that a fix
uses. The database carries the don't-touch flag, and the prefix selects them
in every tool.

Each spare flop is clocked now, on a net that no clock gate drives, so that a
fix adds no clock wire beyond the cluster and the tree keeps the insertion,
skew and clock slew measured on the release. The ``core_clk`` flops of a
cluster share a clock buffer of their own beside it (``clkbuf_spare_cNN``),
driven from the ungated tree net nearest to the cluster among those that
feed clock gates and leaf buffers, so that they stand one buffer below that
net, as the registers of an ungated leaf do. In the middle of the die every
register is behind a clock gate, and an ungated leaf's buffer can be 50 to
90 um from a cluster. In release 1.2 each flop took the leaf of its nearest
ungated register instead. A register
behind a gate is rebuilt on a spare flop with its enable in D, through the
AO22 and the flop's own QN and an inverter. About 63% of the ``core_clk``
registers are behind a clock gate. In release 1.2 a register on an ungated
leaf stood within 27 um of every cluster point. The three clusters within 30 um of a
``csr_clk`` register take one flop on that clock, and the other 105 flops are
on ``core_clk``. The block's registers reset synchronously, through their
D logic, so a spare flop takes its reset from the unit's synchronized reset
through a spare AND2 or NOR2 in front of D. The spare flops stay off the scan
chains, so that the chain table and the patterns of 1.1 still hold. A fix
that uses a flop also moves one chain link in metal: SI from the previous
link's net, its QN to the next SI and SE from the nearest scan-enable net, as
the 1.1 ECO joined its three registers. The link costs about twice the
distance from the cluster to its neighbour register in wire (about 36 um for
a neighbour 18 um away), the chain's output polarity flips, and the chain
table and that chain's patterns are written again. A ``csr_clk`` spare joins
only chain 0.

The cells' pins are on M1, with the scan flop's D, SI and SE reaching M2
through V1 inside the cell, and the router lays signals on M2 to M7 only, so
the block has no M1 signal wire. A metal-only fix may therefore change the
signal wires and vias of V1 to M7. Fin, active, gate, the local
interconnect, V0 and M1 stay as they are, and so do the shapes of the power
grid, which uses M1 and M2 rails, M5 to M7 mesh and M8 straps (the block has
no M9). A spare's input is cut from its tie on M2 beside the cell and joined
to its new net.

The spares cost 1.8 to 2.1 uW of leakage at SS (0.2% of the block's cells,
two thirds of it in the flops) and, as clock sinks, 53 fF of pin and 26 fF of
wire load on their leaves, about 85 uW of clock power at TT if every leaf
runs (1.6% of the clock network).

Hold margin for the parent
--------------------------

A parent that times the block flat, with its own tree and extraction, reads
hold inside the block 4 to 6 ps worse than the block alone. Release 1.2
therefore keeps every hold slack at FF at least +6 ps in both modes, against
+4.0 ps in 1.1 (a scan-shift link, and a path inside ``core_clk`` in the
functional mode). The stage that adds the margin and the spare cells runs
on the finished layout of the flow, the routed 1.1 layout for release 1.2,
and every cell of that layout keeps its place and its placement status.
The margin is added as hold buffers in the free sites beside
their sinks, in rounds timed on the sign-off extraction, with every cell of
1.1 and every spare held. Repair aims at +8 ps, so that one round reaches the
target with room for the difference between extractions. Hold buffers must
stay under 10% of the standard-cell area, and setup at SS, the crossing slacks
and the tolerance of at least 20 ps on the clock pins are compared before and
after.

=================
Clock tree
=================

The core tree starts at the west clock pin, passes the test mux beside it and
runs a trunk east along the middle of the core on upper layers with a
non-default rule. Clock buffers are LVT or SLVT and count in the SLVT share.
The macro clock pins hang on the register tree, not on a separate macro tree.

Insertion delay is at most 350 ps, with a target of 260 ps at SS.
Unscheduled flops stay within 80 ps of each other, and port registers carry no
offset. The clock report measured the figures of the following table on the
routed layout.

======================================  ========  ========  =====
Figure                                  SS        FF        Run
======================================  ========  ========  =====
Insertion, median of unscheduled flops  278.4 ps  176.7 ps  r14
Insertion, latest flop                  317.6 ps  203.9 ps  r14
Skew of unscheduled flops               22.8 ps   24.8 ps   r14
======================================  ========  ========  =====

Deliberate offsets are allowed only on macro clock pins, the flops beside the
macros and the age-matrix flops. Each is at most 120 ps from the unscheduled
median, is listed with its reason in the skew schedule, and must be met within
15 ps. A late offset must keep median + offset + 15 ps within 350 ps, so at the
260 ps target a late offset is at most 75 ps and larger offsets are early ones.
An early ``rclk`` lends time to the read-out cycle. No late offset goes on a
macro clock pin, because each 10 ps of lateness there costs about 150 um2 of
hold buffers.

The skew schedule is a table with one row per group of clock pins. It gives
the group as a query on instance and pin names, the offset in ps from the
unscheduled median (negative is early), the reason, and after the clock tree
the measured median, arrival and error of the group.

The ``csr_clk`` tree is balanced to the core tree's insertion, because the
crossings between the two domains are timed.

==========
Power grid
==========

The grid has M1 and M2 rails along the rows, a mesh of M5, M6 and M7 straps
over the cells, denser straps on the same layers over each macro that land on
its M4 supply bars, and M8 straps over the whole core. The M8 straps are the
block's supply pins. The layers are listed in the following table, with the
pitch between two straps of one net. Static drop stays under 3% on each rail,
21 mV at the 0.7 V of the power corner.

=================  ========  ========  =======================================
Layer              Width     Pitch     Use
=================  ========  ========  =======================================
M1, M2             0.018 um  0.27 um   rails on every row
M5                 0.120 um  5.76 um   mesh over the cells
M6                 0.288 um  7.56 um   mesh over the cells
M7                 0.544 um  21.6 um   straps over the cells
M5 over macros     0.120 um  2.88 um   straps crossing the M4 supply bars
M6 over macros     0.288 um  2.88 um   straps
M7 over macros     0.544 um  4.32 um   straps
M8                 1.600 um  10.8 um   block supply pins, VDD and VSS 5.4 um
                                       apart
=================  ========  ========  =======================================

The grid was sized for a load of about 100 mW at full traffic, of which 40 mW
are the macros at their stated 2 mW each, about 25 mW the clock network of
19,750 flops and about 35 mW the logic and datapath. That is
about 140 mA on each rail. At 2 mW a macro draws 8.5 uW/um2 against about
2 uW/um2 for the logic, which is why the straps over the macros are denser
than over the cells.

The sign-off power and drop checks measured the figures of the following
table at TT, with the activity of the bench's workload run.

===============================  =====================  =====
Figure                           Measured               Run
===============================  =====================  =====
Total power                      156.0 mW               r13
Standard cells                   26.5 mW                r13
Macros                           129.5 mW               r13
Static drop, VDD                 1.18% (8.26 mV)        r13
Static drop, VSS                 1.19% (8.30 mV)        r13
===============================  =====================  =====

The macro figure holds 89.5 mW from the internal power tables of the macro's
typical-only view and the 2 mW per macro above, which the sign-off
configuration adds to every instance on top of the tables. The drop check
counts each macro at about 6.5 mW, more than three times the stated 2 mW, so
both the power and the drop are estimates on the high side. The breakdown is
given in the Secchiara-DMC Integration Notes, section 6.

============
Hold budget
============

Hold buffers stay under 10% of the standard-cell area, about 1,270 um2. The
budget is shared by source as in the following table, which also gives the
estimate for each source.

=============  ======  ========  =================================================
Source         Budget  Estimate  Basis
=============  ======  ========  =================================================
Macro inputs   2%      1.3%      the 2,840 macro inputs need about 63 ps (50 ps
                                 hold, 55 ps with the 10% derate, plus 8 ps
                                 uncertainty) against 33 to 41 ps of
                                 clock-to-output at FF. One delay cell goes on
                                 each shared stem (one per byte strobe for its
                                 eight mask pins), about 1,800 cells of 0.09 um2
Scan shift     4%      2.5%      about a quarter of 19,750 shift paths need one
                                 delay cell of 0.065 um2
Ports, rest    4%      \-        mostly ports with 0 minimum delay and the timed
                                 crossings
=============  ======  ========  =================================================

From release 1.2 the parent's hold margin of +6 ps adds a buffer to about
2,050 shift links, so the scan-shift budget is 4% and that of ports and the
rest 4%. The clock report measured 3.67% for scan shift and 4.22% in all on
the layout of run r21. On the new layout of release 1.3 it measured 4.21%
for scan shift, over that budget, and 4.73% in all, within the limit of 10%
(run r28).

Five buffers on every macro input instead would cost about 625 um2, half the
whole budget, and every 10 ps of late offset on macro clock pins about
150 um2, which is why the macro pins are fixed at shared stems and get no late
offset. The macro figures rest on the typical-only view and are estimates.

The routed layout measured the shares of the following table.

=============  ============================  =====
Source         Measured                      Run
=============  ============================  =====
Macro inputs   0.16%                         r14
Scan shift     2.87%                         r14
Ports          0.26%                         r14
Other          0.06%                         r14
All            3.35% of 13,761 um2           r14
=============  ============================  =====

====
Scan
====

Scan uses 16 chains. Chain 0 (``scan_in[0]`` to ``scan_out[0]``) holds every
scan flop of the ``csr_clk`` tree, the register file's 155 in release 1.0 (70
register and event bits and 85 of the AXI4-Lite slave) and 156 in release 1.1,
which adds EVENTS bit 4. Chains 1 to 15 hold the core flops in lengths equal to
within one flop, 1,263 or 1,264 each in the layout of run r13, for 19,105 scan
flops in all, and 19,108 in release 1.1 (section 15.4). The chains are stitched
by location after the first global placement, in a serpentine over the
placement, stay within one clock tree and never end on a synchronizer's first
stage, so they need no lockup latches. The reset synchronizer flops are not
scanned.

The scan flops have only an inverted output, so every link of a chain inverts.
The chain table that the layout writes gives the chain, position, instance,
clock and polarity of every scan flop.

In shift mode ``scan_mode`` and ``scan_en`` are 1, both trees run on
``scan_clk`` at 100 MHz, and both reset pins must be held at 1. Clock gates are
the kit's ICG cells behind the wrapper, with the test enable driven by
``scan_en``. The RTL ties ``scan_out`` low, and the stitching stage replaces
each tie with a buffer driven by the last flop of its chain.

=================
Release 1.1 ECO
=================

Change
------

Release 1.1 adds EVENTS.starved_grant (section 6.2) to the signed-off 1.0
layout as an ECO. The RTL, the reference model and the bench of 1.0 are
changed by patches in ``eco/``, which ``make eco-sources`` applies to a copy
in the build folder. The copy is synthesized by the 1.0 synthesis script,
and the ECO script (``flow/functional_eco.tcl``) grafts the difference into
the routed 1.0 database. Ports, pins, pin order, outline, placement and
clock tree are kept, and the sign-off configuration
``signoff/secchiara_dmc_eco.toml`` holds the layout to them against the 1.0
final DEF. The sources now hold the change, and release 1.3 is laid out
from them by the flow, so the ECO of this section and its configuration
run at commit ``004d985``, where ``make`` builds releases 1.0 to 1.2.

Patch plan
----------

No tool computes the functional difference, so ``flow/eco_plan.py`` finds it
by simulation. Both the routed 1.0 netlist and the new netlist are evaluated
on 4,096 random words given to every register output, macro output and input
port, which share their names in both designs, with ``scan_en`` held at 0 as
the equivalence check holds it. ``scan_mode`` stays free, because it selects
the reset synchronizers' bypass, and a net that follows a synchronizer stage
only while ``scan_mode`` is 0 must not stand in for the stage itself. In one pattern in eight a whole bus is held at 0 or
at 1, and in one in four every bus takes the same value at the same bit, so
that zero tests, decodes and bus compares see their rare values. A register
input whose value differs, or that an added register reaches, is an
endpoint of the change. Its cone in the new netlist is copied back to nets
whose values the 1.0 layout already holds. A net that toggles in fewer than
64 of the 4,096 words is never matched, and neither is a net that an added
register reaches. Cells of the 1.0 layout that the change leaves without
loads are removed. The plan is a table of cells to add, pins to connect or
move and cells to remove. The sign-off command's equivalence check then
proves the result against the new netlist.

The plan of release 1.1 has four endpoints: the two flops of the new event
hold, EVENTS bit 4 and the read data register of bit 4. It adds 19 logic
cells and three registers and removes the three cells of the old read data
select of bit 4.

Placement and routing
---------------------

Every cell of the 1.0 layout is locked in place, and the fillers are taken
out. Each new register takes the clock leaf of the nearest register behind
the same clock gate or mux and stands beside it, so that no leaf net grows.
The logic cells start at the mean position of the cells that they connect
to and are legalized into free sites. The nets whose pins changed lose their
wires and are routed again incrementally. Repair rounds then run as in the
1.0 flow, with the 1.0 cells held, so that repair may only resize the new
cells and add buffers. Each round is timed on the sign-off command's
extraction, made by the open extractor from a DEF of the round's layout,
because the router's own extraction gives about 8% more wire capacitance.
At most three rounds run, and none runs once setup and hold are met. The
1.0 finishing scripts fill the rows and write the views.

The 1.0 layout holds no spare cells. The free sites of the 1.0 layout with
its fillers taken out are given in the following table, in four columns of
one bank each and three bands (run r15).

============  ===========  ===========  ===========  ===========
Band          Column 0     Column 1     Column 2     Column 3
============  ===========  ===========  ===========  ===========
North band    325.9 um2    287.7 um2    318.4 um2    355.3 um2
Logic         2,100.2 um2  2,197.8 um2  2,226.3 um2  2,305.5 um2
Macro row     828.4 um2    833.9 um2    848.6 um2    843.1 um2
============  ===========  ===========  ===========  ===========

The north band is the top 10 um of the core, and the macro row reaches the
top of the macros.

Scan of the new registers
-------------------------

Each new register is a scan flop that joins a chain of its own clock after
the nearest scan flop on its own clock leaf, so that the new link sees no
skew. Only the shortest chains of that clock are offered, which keeps the
core chains within one flop of each other. EVENTS bit 4 joins chain 0,
which then holds 156 flops, and the two flops of the event hold join two
core chains of 1,263 flops. The ECO writes the chain table of the patched
layout, and the scan shift simulation flushes every chain of the patched
netlist.

======
Limits
======

The specification's limits are collected in the following table. Each is
checked by the sign-off command or by one of the project's scripts.

============================  ================================================
Limit                         Value
============================  ================================================
Clock periods                 core_clk 1.25 ns, csr_clk 2.5 ns, scan_clk 10 ns
Clock uncertainty             35 ps setup, 8 ps hold, and 55 ps setup and
                              28 ps hold on the crossings between core_clk
                              and csr_clk
Pin-to-pin skew               csr_clk pin up to 20 ps early or late against
                              core_clk
Timing corners                setup and hold at SS (0.63 V, 100 C), hold also
                              at FF (0.77 V, 0 C), 5% OCV, 10% on the
                              typical-only macros
Port budgets                  section 9.1
SLVT share                    at most 28% of cells
Hold buffers                  under 10% of standard-cell area
Static IR drop                under 3% on each rail
Routing layers                M1 to M7 for signals and clocks
Insertion delay               at most 350 ps
Skew of unscheduled flops     at most 80 ps
Offsets                       at most 120 ps from the median, met within 15 ps
Utilization at start          52%, aspect 3:1, outline fixed at RTL freeze
Cells                         at most 100,000
Throughput                    25.6 GB/s each way in the workload run
Forwarded read                first R beat at most 5 cycles after AR
============================  ================================================

============
Verification
============

Reference model
---------------

The reference model is a SystemVerilog transaction model that the testbench
uses. It tracks, for every byte, the writes that a read may return under the
rules of the Secchiara-DMC Interface document, and it checks successive reads
of one ID and one burst together.

Model checking
--------------

The buffer's ordering rules (merge, forward, partial hit, drain and reuse of an
entry) are model-checked in Murphi with two models at the smallest size at
which requests collide. The message model treats any message that a state does
not expect as an error. The pipeline model follows the buffer cycle by cycle
with its tables and only the stalls and bypasses stated here. They run with
``make model``, outside CI.

The two models are listed in the following table. Each holds a switch for
every rule that it checks. All switches are on for the design, and turning one
off removes that rule so that the properties can be seen to fail.

=========  =================================================  ==================================
Model      Scope                                              Size
=========  =================================================  ==================================
Messages   AXI4 and back-end messages, entry states, a back   2 bursts, 2 entries, 2 writes,
           end that performs commands in any order that its   2 reads, 2 IDs
           contract allows
Pipeline   one bank cycle by cycle, with its tags, read       1 burst, 3 entries, 3 writes,
           queue, command port, bank read port, drain FIFO,   2 reads, 1 ID, 2 command slots
           macro data corrupted on a row collision
=========  =================================================  ==================================

The rules under switches are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Rule
     - Models
   * - W intake stages two bursts before a write is decided
     - messages
   * - a drain request closes the entry to merges
     - messages, pipeline
   * - the youngest entry decides a multiple hit
     - messages, pipeline
   * - drains of one burst leave oldest first
     - messages
   * - pending forwards hold their entry
     - messages
   * - no drain while an older entry of the burst has forwards pending
     - messages, pipeline
   * - forwards read the bank in token order
     - messages
   * - a write and a later read of one burst keep command order
     - messages, pipeline
   * - reads of one ID issue in AR order
     - pipeline
   * - a bank never reads a row in the cycle that writes it
     - pipeline
   * - a read whose drain command is taken in its decision cycle is queued
       without a wait
     - pipeline
   * - an entry holds acknowledged data once its first write ends, even while
       a later write into it is in progress
     - pipeline

The message model explores 2.5 million states in about a minute, the pipeline
model 6.3 million in about two, so ``make model`` takes three to four minutes.
Both pass. ``make model-variants`` turns off each switch in turn, and each of
the sixteen weakened models fails with the error that its rule prevents. The
shortest trace of each failure is kept in ``tests/cases/model_*.txt``.

Four failures came from rules that the plan left open, and the design now
holds the rule that each needed, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Failure in the model
     - Rule now in the design
   * - two same-ID forwards with a merge between them returned new, then old
       data
     - forward reads take a bank's read port in token order
   * - a back end that moved a write ahead of an earlier read of the same
       burst let same-ID reads see new, then old data
     - the back end keeps a read and a later write of one burst in order
       (rule 3 of the back-end contract)
   * - a read after B missed an entry that was still filling and returned
       old data
     - a read whose youngest entry is filling is a partial hit, with an urgent
       drain and a wait, as the lookup in section 5 states
   * - a drain command taken in the cycle of a read's lookup left the read
       waiting for ever
     - the decision cycle checks the entry again, and a wait that ends in the
       enqueue cycle is dropped

Both models check that no burst has two open entries, that no entry is reused
while a forward or a drain of it is pending, the data that every read and the
back end end up with, the order of same-ID reads, and deadlock. Neither
covers the class arbitration, the drain batches or the register file, and the
pipeline model has one bank, one burst and one ID, so order across banks and
IDs rests on the message model. Byte strobes inside a beat, R and B back
pressure, illegal and WRAP bursts, resets, the register file and the
forwarding latency are left out of both.

Testbench
---------

The testbench is written from this specification and the interface document,
separately from the RTL. Its runs are listed in the following table. Its back
end reorders every pair of commands that the back-end contract leaves free.

============  ================================================================
Run           Content
============  ================================================================
workload      concurrent full-rate reads and writes with an ideal back end, a
              quarter of reads served from the buffer, prints read and write
              throughput over a steady window and gives the activity for power
random        random traffic of all classes and random register settings
forward       forwards, partial hits with W ten cycles behind AW, several
              entries of one burst, merge and forward on one entry back to back
full          a full bank and a full buffer, forced batches
urgent        urgent pauses by count and by age, a tiny urgent age with a read
              waiting on a draining entry
same_id       same-ID order across classes, mixed QoS on one ID under load,
              same-ID reads of one burst across drains
backpressure  back pressure on every ready at full rate, W held back until a
              read of the same burst returns
extremes      watermark and threshold extremes, a hash change with data
              buffered
illegal       every illegal burst form, events against W1C writes
reset_core    core reset alone in mid-traffic with a drain and a read
              outstanding at the back end, access in the first cycle after
reset_csr     register-file reset alone in mid-traffic with an AXI4-Lite
              access outstanding, access in the first cycle after
model         the shortest failures of both buffer models as directed
              sequences: held W, merge after a drain, youngest match, forward
              reuse, older forwards, forward order, read then write at the
              back end, filling entry, drain taken at lookup, same-ID link,
              row collision
============  ================================================================

Scripts
-------

The project's own scripts add a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, the
measurements of utilization, insertion delay, skew, schedule error, SLVT
share and hold-buffer share by source, and the crossing report, which times
the crossings between the two clocks and the pin-to-pin skew that they
tolerate.
