#########################
Secchiara-DMC Interface
#########################

.. sectnum::

========
Overview
========

Secchiara-DMC presents an AXI4 slave to the interconnect bridge, a command,
write-data and read-return port to the channel back end, and an AXI4-Lite slave
for its registers. This document gives everything that can be seen at those
ports and registers. The port list, the register map and the meaning of each
register field are given in the Secchiara-DMC Specification (sections 2 and
7).

Every port of one interface belongs to one clock. The AXI4 and back-end ports
are on ``core_clk``, the AXI4-Lite ports on ``csr_clk``. Cycles are counted in
rising edges of that clock. Cycle n is the period that ends with edge n, and a
handshake "in cycle n" is sampled at edge n.

Every accepted transaction completes as long as the master takes R and B and
the back end takes commands and write data and returns its reads. No output
depends combinationally on an input.

============
AXI4 slave
============

Bursts
------

A burst is legal when it matches one of the rows of the following table. Every
legal burst covers one 64-byte burst address ``addr[33:6]``.

=======  ====  =====  =================  ================================
Burst    Len   Size   Address            Beat order
=======  ====  =====  =================  ================================
INCR     1     5      ``addr[5:0]`` = 0  lower half, then upper half
WRAP     1     5      ``addr[4:0]`` = 0  the half that ``addr[5]`` names
                                         first, then the other
=======  ====  =====  =================  ================================

Every other burst is illegal. This includes FIXED and the reserved burst type
3, any size other than 5, any length other than 1, and a misaligned address.
An illegal burst has no effect on the buffer, the back end or any later
transaction, and is answered as follows.

* An illegal read returns ``arlen + 1`` beats with ``rresp`` = SLVERR (2'b10),
  ``rdata`` = 0 and ``rlast`` on the last beat. It keeps same-ID order like any
  read, and sets EVENTS.illegal_read.
* An illegal write consumes ``awlen + 1`` W beats and discards them, then
  returns one B with ``bresp`` = SLVERR. It keeps B order like any write, and
  sets EVENTS.illegal_write.

Legal bursts always get OKAY. The block never returns EXOKAY or DECERR.

Writes
------

W beats belong to the AW bursts in AW order, and W may come before its AW. The
block counts W beats against AWLEN and does not check WLAST, which the master
must still drive correctly. The first W beat of a WRAP write from the upper
half carries the upper 32 bytes.

Any strobe pattern is legal, including all zeros. A byte whose strobe is 0 is
left as it was.

The W intake stages five beats, the data of two bursts and one more beat.
A legal write enters the buffer
only when both of its beats are staged, either by merging into the buffered
entry of its burst or by allocating a new one. B is returned with OKAY once both
beats are in the buffer. B responses leave in AW order, whatever their IDs.

A write that must allocate in a bank with no free entry waits in the decision
stage until that bank frees an entry, and ``s_axi_awready`` drops once the two
AW entries behind it are full. The writes behind it wait too, including writes
that would merge.

Reads
-----

The beats of a read, illegal reads included, are not interleaved with beats of
another read, and R may pause between them. ``rlast`` is set on the second beat
of a legal read. The beat order follows the table above, so a WRAP read from
the upper half returns the upper 32 bytes first.

Reads with the same ID return in AR order, across classes too, and illegal
reads take part in that order. Reads with different IDs may return in any
order. There is no order between reads and writes beyond the data rule below.

A read waits at the head of the AR intake while the queue of its class is
full, and ``s_axi_arready`` drops once the two-entry AR intake is full.

``rdata`` is defined only while ``rvalid`` is high. After a read served from
the buffer, ``rdata`` between beats changes only when the buffer is read again
for a forward or a drain, because the data macros are read for nothing else.
Writes alone never move it.

Read data
---------

Each byte of a read is decided on its own. Take the writes that set that byte
(strobe 1), in AW order. Let W be the last of them whose B handshake came in a
cycle before the read's AR handshake. The byte then holds the data of W or of a
later write of that list whose W beats had all been taken before the R beat.
Without such a W, it holds the back end's content at the start or the data of
such a write of the list.

A read therefore always sees a write that was acknowledged before it was
requested. A write whose B comes in the cycle of the AR handshake or later may
be seen or not, byte by byte, so a read that overlaps a write without B can
see each beat old or new.

Two reads with the same ID of one burst never see new data and then older
data. When the first returns the data of a write W for a byte, the second
returns W's data or that of a later write for that byte. Reads with different
IDs carry no such guarantee.

===========================================
Requests that meet on one burst or resource
===========================================

Every case in which requests can meet on one burst address or one resource is
listed in the following table with its outcome. Where the table says the
order is free, the bench must accept every order.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Write to a burst held in the buffer and open to merges
     - Merges into that entry. Later bytes overwrite earlier ones, and the
       drain carries the union of all strobes. No extra write command appears.
   * - Write to a burst whose entry is draining
     - Allocates a new entry. The back end receives both write commands of
       the burst, the older first.
   * - Read of a burst held fully written (all 64 strobes set)
     - Served from the buffer. No read command appears at the back end.
   * - Read of a burst held partly written, still being filled, or with 15
       forwards pending
     - The entry is drained at once, ahead of reads and batch drains, and the
       read command follows that write command at the back end. A read that
       meets a write still being filled may therefore see that write.
   * - Read of a burst held in several entries
     - Decided by the youngest entry, as in the two rows above. The older
       entries of the burst drain first.
   * - Several writes to one burst drained
     - Write commands of one burst leave in the order of their entries,
       oldest first. The order between bursts is free.
   * - A miss and a later write to the same burst
     - Free. The read may return the later data (section 2.4).
   * - Two same-ID reads in different classes
     - R in AR order.
   * - Two same-ID reads of one burst
     - R in AR order, and never new data then older data.
   * - Reads with different IDs
     - Order free.
   * - Read overlapping a write without B
     - Each byte old or new (section 2.4).
   * - A write and a read with one ID
     - No order between them.
   * - Full bank
     - The write that needs it waits in the decision stage, and
       ``s_axi_awready`` drops once the two AW entries behind it are full. A
       forced batch drains the bank's oldest entries first. EVENTS.bank_full
       is set. Reads continue.
   * - Full buffer
     - As for a full bank, for every write that needs an entry.
   * - Full class queue
     - The read waits at the head of the AR intake. Its queue is arbitrated
       at the highest class waiting in the intake.
   * - W withheld until a read of the same burst returns
     - No effect on the read. The write is not in the buffer until its beats
       arrive, so the read misses or hits older data.
   * - Illegal burst among legal ones
     - Keeps its place in same-ID R order or in B order, and touches nothing
       else.
   * - Change of ``hash_select`` while data is buffered
     - Merges, forwards and drains still find every entry. Only new
       allocations move. No data changes.
   * - Register write during traffic
     - In effect by the write's B handshake (section 5.2).

=================
Back-end port
=================

Commands
--------

A command is transferred on ``be_cmd_valid`` and ``be_cmd_ready``, at most one
per cycle. Once ``be_cmd_valid`` is high, it and the command fields are held
until the handshake. The fields are given in the following table.

=============  ==============================  ==============================
Field          Read                            Write
=============  ==============================  ==============================
be_cmd_write   0                               1
be_cmd_addr    burst address ``addr[33:6]``     burst address
be_cmd_tag     return token, 0 to 63           0
be_cmd_class   the read's class, 0 to 2        3
=============  ==============================  ==============================

Every read takes the next return token, modulo 64, when it is issued. The
first read after a reset takes token 0. Reads served from the buffer and
illegal reads take tokens too but send no command, so the tags of successive
read commands increase with gaps. A read command of a WRAP read from the upper
half carries the burst address only, and the block reorders the returned beats
itself.

Write data
----------

Each write command has two beats on ``be_wd``, beat 0 first, with
``be_wd_last`` on the second. Once ``be_wd_valid`` is high, it and the beat are
held until the handshake. Write data follows write-command order. The beats
of a write can be offered before, with or after its command, also while
earlier commands are held on ``be_cmd``, because the drain data FIFO is filled
ahead of the command port.
``be_wd_strb`` carries the buffer's strobes of each beat, and a beat whose
strobes are all 0 is still sent.

Read return
-----------

Each read command gets two beats on ``be_rd``, beat 0 first, with no other
return between them, and idle cycles may come between the two beats.
``be_rd_last`` is set on the second beat, and ``be_rd_tag`` equals the
command's tag. Returns follow read-command order. The block may hold
``be_rd_ready`` low.

Contract
--------

The back end must keep the rules of the following table. The block relies on
them for the read data rule.

===  ==========================================================================
No.  Rule
===  ==========================================================================
1    A write is performed with its strobes. Bytes with strobe 0 keep their
     value.
2    Read data is returned in read-command order, as described above.
3    A write and a later read, and a read and a later write, of the same
     burst address are performed in command order.
4    Writes to the same burst address are performed in command order.
5    Write data is paired with write commands in order, and may be taken
     before or after its command. Neither port waits for a transfer on the
     other that belongs to a later write.
6    The command, write-data and return state is reset with ``core_rst_n``.
===  ==========================================================================

The back end may reorder anything else, for example a read ahead of an earlier
write to another burst, a read ahead of a later write to its own burst, or
writes to different bursts.

A read command for a burst is sent only after the write commands of every
write to that burst whose B came before the read's AR handshake. The block
does not check ``be_rd_tag`` or ``be_rd_last``. It takes the returns in
read-command order, two beats each.

================
AXI4-Lite slave
================

Transactions
------------

The slave takes AW and W in either order or together, and holds one write at a
time. The write is performed at the edge of the later of its AW and W
handshakes, or at the edge after the B handshake while an earlier B is still
waiting, and B is valid in the next cycle. An earlier B counts as waiting up
to and including the cycle of its handshake. ``s_axil_awready`` and
``s_axil_wready`` are low after the handshake of their channel until the write
is performed. The slave holds one read at a time. R is valid in the cycle after
the AR handshake. ``s_axil_arready`` is low from the cycle after the AR
handshake through the cycle of the R handshake. Both responses are always OKAY,
and ``rdata`` holds the last value read between reads.

Address bits 1 and 0 are ignored, and each byte lane follows its strobe, so an
unaligned address reaches the word that holds it. An offset not in the register
map reads 0 and ignores writes. A write to STATUS is ignored.

Races
-----

A register write takes effect at the edge that performs it, before its B, and
the core uses the new value from the next core cycle. A read returns the
registers as they stand at its AR handshake, so a read and a write performed in
the same cycle return the old value. STATUS is sampled from the core at the AR
handshake.

An event that sets an EVENTS bit in the cycle of a write of 1 to that bit
leaves the bit set. An event is never lost to a read either, because reading
does not clear.

A starved grant is made in one core cycle, and the ``core_clk`` edge that ends
that cycle takes the read from its queue. EVENTS.starved_grant is set at the
first ``csr_clk`` edge after that ``core_clk`` edge, one or two core cycles
later. A write of 1 to bit 4 performed at that ``csr_clk`` edge or earlier
leaves the bit set, and a later one clears it.

A change of ``high`` and ``low`` together needs one write with both strobes
(bytes 0 and 2). Written one at a time, the intermediate pair acts with
``low_eff`` = ``min(low, high - 1)``.

Extreme settings
----------------

The register fields are defined over their whole range. The outcomes of the
extreme settings, as seen at the ports, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Outcome at the ports
   * - ``high`` = 0
     - The buffer drains continuously. STATUS.batch_active stays 1.
   * - ``high`` above 128
     - No watermark batch. Write commands come only from forced batches and
       urgent drains.
   * - ``low`` at or above ``high``
     - Acts as ``high - 1``.
   * - ``urgent_count`` = 0
     - One eligible class-0 read pauses a batch that is not forced.
   * - ``urgent_age`` = 0
     - Any eligible class-0 read pauses a batch that is not forced.
   * - ``display_threshold`` = 0
     - Every read is class 0.
   * - ``cpu_threshold`` = 0
     - No read is class 2.
   * - ``cpu_threshold`` >= ``display_threshold``
     - No read is class 1.
   * - ``starvation_limit`` = 0
     - Strict priority, class 0 over 1 over 2. EVENTS.starved_grant is never
       set.
   * - ``starvation_limit`` = 1
     - With a grant in every cycle, a single lower class with eligible reads
       takes every other grant, and with class 1 and class 2 both waiting
       they take every grant between them while class 0 waits. When grants
       come two or more cycles apart, a lower class with an eligible read is
       starved at every grant and takes each one. Each of those grants made
       while a higher class has an eligible read sets EVENTS.starved_grant.

=======
Resets
=======

Timing at the ports
-------------------

Each reset pin is sampled by its own clock through a synchronizer. The timing
at the ports of the domain is given in the following table, where edge 1 is
the first edge that samples the pin at its new level.

=========  ========================================================================
Edge       Effect
=========  ========================================================================
1 to 2     the domain still works and can accept transfers
3          every valid and ready output of the domain is 0 from this edge on,
           and transfers accepted before it are discarded
4          the logic behind the ports is reset
=========  ========================================================================

On release, edge 1 is the first edge that samples the pin high. The ready
outputs rise at edge 3, so a transfer offered then is accepted at edge 4, in
the first cycle after the reset ends. The logic runs from edge 4. A reset pin
must be held low for at least four edges of its clock.

Core reset alone
----------------

``core_rst_n`` clears every queue, tag, token and buffered write, acknowledged
or not. The registers keep their values, and the AXI4-Lite slave keeps
working. STATUS reads occupancy 0 and no batch during the reset. The EVENTS
bits keep their values. Core events are held for two core cycles, and the
holds are cleared at edge 4 with the rest of the logic. An event of the cycle
that ends at edge 3 is therefore recorded only if edge 4 is a ``csr_clk``
edge, and one of the cycle that ends at edge 4 is never recorded, because that
edge resets the logic instead of acting on the event. The starvation counts
restart from 0, so after the reset no grant is starved until a queue has
waited ``starvation_limit`` cycles again.

The bridge's AXI4 state and the back end's command, write-data and return
state must be reset with ``core_rst_n``. Nothing issued before the reset is
answered after it. A read after the reset returns the back end's content as it
stands after the reset, under the read data rule for later writes.

Register-file reset alone
-------------------------

``csr_rst_n`` returns every register to its reset value and clears the EVENTS
bits, and core events that come during the reset are lost. Core traffic
continues without a pause and uses the reset values from
the edge at which the logic is reset. An AXI4-Lite transaction in progress at
the reset is lost. Its B or R never comes, so the AXI4-Lite master's
transaction state must be reset with ``csr_rst_n``.

==========
Latencies
==========

The bench may rely on the latencies of the following table, each counted as
in section 1.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Latency
   * - Read served from the buffer, nothing competing
     - AR handshake in cycle 0, first R beat valid in cycle 5 at the latest,
       second beat in the next cycle with ``s_axi_rready`` high
   * - Sustained traffic
     - One beat per cycle on W and on R together, with an ideal back end
       and at most a quarter of the reads served from the buffer. Writes
       that merge into one entry one after another are taken at one write
       per four cycles.
   * - AXI4-Lite B
     - Valid in the cycle after the later of the AW and W handshakes, when
       no earlier B is waiting
   * - AXI4-Lite R
     - Valid in the cycle after the AR handshake
   * - Reset release
     - Ready outputs high at edge 3 after release (section 6.1)

"Nothing competing" means that the return path holds no earlier read, no older
read of the same ID is unissued, the bank's read port is idle, no write merges
into the entry's rows, and ``s_axi_rready`` is high.
