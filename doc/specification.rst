Falcon-RPL specification
========================

Falcon-RPL is one replication slice of a packet broker. It accepts packets
and their copy lists from the filter stage on the west edge, stores each
packet once in a 32 KB cell buffer, and sends one copy for each entry of the
copy list to the MAC cluster on the east edge. A copy can have one header
span removed and can be truncated at a slice length. The block runs at
900 MHz at the SS corner (0.63 V, 100 C) on ASAP7, with RVT and LVT cells
only.

This document is the plan that the RTL, the testbench and the flow are built
from. What you see at the ports and registers is defined in
:doc:`interface`. The review of this plan is kept in :doc:`design_review`.

Terms
-----

A *beat* is 32 bytes, the width of every data port and of every bank word. A
*cell* is 128 bytes, four beats. The buffer holds 256 cells, numbered 0 to
255. Byte 0 of a beat travels on bits 7:0.

A *copy* is one entry of a packet's copy list. Its *source* is the stored
packet and its *output* is the byte stream sent on the egress port.

Copy rules
----------

For a packet of ``L`` bytes (1 to 16,383) and a copy whose profile gives an
offset ``o`` (0 to 127) and a span ``s`` (0 to 64), and whose slice length is
``n``:

=====================  ====================================================
Value                  Rule
=====================  ====================================================
effective span ``se``  ``min(s, L - o)`` when ``o < L``, otherwise 0
slice ``ne``           ``n`` from the copy list when it is not 0, otherwise
                       the port's SLICE register; 0 there means no limit
output length ``N``    ``L - se``, then limited to ``ne`` when ``ne`` is
                       not 0
=====================  ====================================================

Output byte ``i`` is source byte ``i`` when ``i < o``, and source byte
``i + se`` otherwise. The strip is therefore removed first and the slice
length counts output bytes. A copy with ``N = 0`` (for example a 10-byte
packet with offset 0 and span 64) sends no beat. It still counts as done for
the packet's reference count and increments the EMPTY counter.

These rules give ``N`` for every packet length, profile and slice, a slice
of 0 in the copy list or in the SLICE register included. Because a resolved
slice of 0 never limits, ``N`` is 0 only when the strip covers the whole
packet, that is when ``o = 0`` and ``s >= L`` (a 64-byte packet with offset 0
and span 64, for example).

The output is sent as ``ceil(N / 32)`` beats. Every beat but the last carries
32 bytes. ``out_bytes`` gives the number of valid bytes (1 to 32) and the
bytes above it are 0. ``out_port`` gives the copy's tool port on every beat.

The profile and slice values that a copy uses are those in force when its
packet's last beat is accepted, also when the list comes later or the packet
waits in the queue of finished packets (see `Descriptor push`_). A later
register write does not change a copy whose packet has ended.

Data flow
---------

.. code-block:: text

   in_*  ->  rpl_ingress  ->  write queue  ->  rpl_cell_buffer (4 banks, link RAM)
   cl_*  ->  copy-list FIFO      |                     |
                 descriptors  -> rpl_copy_queue        v
                                   |              rpl_read_lanes (3 lanes)
                                   v                   |
   rpl_cell_alloc  <->  rpl_scheduler  -> requests     v
                                                  rpl_realigner (window)
                                                       |
                                                  rpl_egress  ->  out_*
   apb_*  ->  rpl_regs  (apb_clk)  -- configuration and counters -- core

Storage
-------

=================  ======================  =====  ==========================
Store              Macro                   Count  Contents
=================  ======================  =====  ==========================
bank 0 to 3        ``fakeram_256x128``     8      bytes 0 to 15 (low) and
                                                  16 to 31 (high) of a beat
link RAM           ``fakeram7_256x32``     1      one link word for each cell
copy queue         ``fakeregfile_128x64``  2      bits 63:0 and 127:64 of a
                                                  descriptor
=================  ======================  =====  ==========================

Every macro sits behind ``rpl_sram_sp`` (single port) or
``rpl_regfile_1r1w``. A read returns its data one cycle after the request
edge, and the wrappers register it beside the macro, so read data is used two
cycles after the request is registered. A bank's read-data registers load
only at the edge after a macro read, so they hold the beat that the bank read
last (see `Read reuse`_).

The macros' Liberty has a typical view only, so the constraints give every
macro a guard band of 10% at both corners, on top of the 5% OCV of the
standard cells. The clock-to-output delay counts 10% longer for setup and 10%
shorter for hold, and the setup and hold times at the inputs count 10%
longer (a 50 ps hold time at ``we_in`` is checked as 55 ps).

Cell placement
~~~~~~~~~~~~~~

Beat ``k`` of a packet lies in bank ``(sb + k) mod 4`` at the address of its
cell, which is cell ``k div 4`` of the packet's chain. ``sb``, the start bank,
is the writer's count of accepted beats, modulo 4, at the packet's first
beat. Consecutive beats therefore use the banks in turn across packet
boundaries, and a copy reads its beats in turn as well.

Link word
~~~~~~~~~

==========  ==========================================================
Bits        Field
==========  ==========================================================
7:0         next cell of the chain (0 in the last cell)
15:8        bytes held by this cell (1 to 128)
16          last cell of the packet
31:17       0
==========  ==========================================================

Every cell of a packet gets its link word, the last cell too. The writer
writes a cell's word when the next cell is taken, or at the packet's last
beat.

Descriptor
~~~~~~~~~~

One descriptor is pushed for each copy. Fields are resolved by the writer so
that the scheduler can start a copy without arithmetic on its critical path.

==========  ===================  =============================================
Bits        Field                Meaning
==========  ===================  =============================================
7:0         ``head``             cell 0 of the chain
15:8        ``cell1``            cell 1 (valid when the packet has 2 cells)
23:16       ``cell2``            cell 2 (valid when the packet has 3 cells)
25:24       ``start_bank``       ``sb``
39:26       0
53:40       ``out_length``       ``N``
60:54       ``offset``           ``o``, or 0 when ``se`` is 0
67:61       ``span``             ``se``
70:68       ``port``             tool port
78:71       ``cells``            cells in the chain, ``ceil(L / 128)``
79          0
93:80       ``src_end``          source bytes the copy needs: ``N`` when
                                 ``N <= o`` or ``se = 0``, else ``N + se``
127:94      0
==========  ===================  =============================================

Bits 63:0 go to the low register file and 127:64 to the high one.

Reference counts and release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The allocator keeps a 4-bit reference count for each possible head cell, in
flops. The writer sets ``count[head]`` to the number of copies when it takes
the packet's first copy, whether it pushes that copy's descriptor or takes a
copy with ``N = 0`` itself. The writer decrements the count for every copy
with ``N = 0`` that it takes, and the scheduler decrements it when a sending
copy ends. The decrement that brings the count to 0 releases the packet's
cells. When the writer and the scheduler decrement the same head in one
cycle, the writer's write takes both decrements and the scheduler releases
the cells. A copy with ``N = 0`` belongs to a packet of one cell, because the
span is at most 64 bytes, so a release by the writer frees the head cell
alone, one cycle after the decrement.

When the scheduler's decrement reaches 0, it frees the cells that the
descriptor names in the next cycle: the head cell, ``cell1`` when the packet
has two or more cells, and ``cell2`` when it has exactly three. A packet of
up to three cells is therefore released without a link read. For a longer
packet, the rest of the chain from ``cell2`` is marked for a walk in a
256-bit tail map, at the bit of ``cell2``. The lowest marked tail is held in
a register and goes to the next of eight release walkers that is idle. A
walker frees its cell when the link read of that cell is granted and goes on
with the next cell from the word, until it frees a cell whose word has the
last-cell bit. The walkers use the link-RAM cycles that the scheduler and the
writer leave free. A word that arrives while the read request is free is read
on at once, so one chain takes three cycles a cell and the other walkers fill
the cycles in between.

A tail keeps its first cell until a walker frees it, so no two marked tails
share a bit and the map never fills. The scheduler therefore never waits for
a release. The single link-RAM port bounds the walk: a chain of ``n`` cells
takes ``n - 2`` link reads, so one-beat copies of long packets can end faster
than their cells are freed, and their tails then wait in the map while the
copies behind them go on. After the last copy ends, every cell still taken is
free within 3 cycles a cell.

A cell is freed only after the last read request of its last copy has been
issued. Reads are always granted in the cycle in which they are issued, so a
freed cell that is taken again at once is written after every earlier read.

Free cells
~~~~~~~~~~

The allocator keeps a 256-bit free map and up to two prefetched free cells,
which leave the map when they are prefetched. The writer takes the older one
without waiting. Each cycle the allocator searches the map for its lowest
free cell and refills the prefetch whenever it holds fewer than two, so the
writer can take one cell in every cycle. It frees up to five cells a cycle: the head, ``cell1`` and ``cell2``
of a packet that the scheduler releases, a walker's cell at its read grant,
and the head of a packet that the writer releases.

Pipeline and latency
--------------------

Cycle 0 is the edge at which the scheduler's read request for the first beat
of a copy is registered at the bank arbiter.

=====  ===============================================  =====================
Cycle  Work                                             Unit
=====  ===============================================  =====================
0      bank arbitration, address and chip enable to     ``rpl_cell_buffer``
       the macro
1      macro read, read data registered beside the      ``rpl_cell_buffer``
       macro
2      4:1 bank select for each of three lanes, lane    ``rpl_read_lanes``,
       register, window write control                   ``rpl_realigner``
3      lane rotate, window write                        ``rpl_realigner``
4      window slot select, output beat register         ``rpl_realigner``
5      egress FIFO bypass, egress output register       ``rpl_egress``
=====  ===============================================  =====================

The first beat of a copy is on ``out_*`` 6 cycles after cycle 0, with
``out_valid`` high after the sixth edge. This holds for every copy,
including one whose strip starts in its first beat, because all pieces of an
output beat are read in the same cycle. The required bound is 7 cycles.

Credit loop
~~~~~~~~~~~

The scheduler holds one credit for each entry of the egress FIFO and the
output register together. A step of the scheduler takes as many credits as
the output beats it completes (0, 1 or 2). A credit returns one cycle after
the beat leaves the port. Written out edge by edge for a single beat:

=====  ==========================================================
Edge   Event
=====  ==========================================================
0      request registered, credit taken
1-5    macro, lane, window and output beat stages
6      beat in the egress output register, ``out_valid`` high
7      transfer edge (``out_ready`` high)
8      credit return registered in the egress unit
9      credit counter in the scheduler incremented
=====  ==========================================================

A credit is therefore reused 9 cycles after it was taken. The FIFO holds 11
beats and the output register one more, 12 credits in all, which leaves three
credits of margin for the cycles in which a step completes two beats. With
``out_ready`` held high, no output cycle is lost to credits.

Realigner
---------

Source window
~~~~~~~~~~~~~

The window is a circular buffer of ``WINDOW_BYTES`` bytes, divided into
32-byte slots. Each copy starts at a slot boundary, because an output beat
never mixes copies. The output side therefore always reads one whole slot,
and the realignment is done on the write side. ``WINDOW_BYTES`` is 64 or
96, the two multiples of 32 in the accepted range of 48 to 96. It is 64
unless the cell count calls for 96 (see `Size`_).

The realigner stops elaboration with an error for any other value. A window
of 48 bytes, for example, would hold one whole slot only. With offset 14 and
span 4, beat 0 leaves 28 kept bytes, too few for an output beat, and the next
32 bytes do not fit beside them, so the copy would never complete. A value
that is not a multiple of 32 would be cut to whole slots without notice.

Steps
~~~~~

The scheduler sends one *step* per cycle. A step brings up to three pieces.
Each piece is a run of bytes from one source beat:

* piece 0, on lane 0: the kept bytes before the strip, ``p = o mod 32``
  bytes, written unrotated into the slot at the window's write position
  (which is then slot-aligned);
* piece 1, on lane 1: bytes ``a`` to ``b - 1`` of its beat;
* piece 2, on lane 2: bytes 0 to ``c - 1`` of the beat after piece 1's.

Pieces 1 and 2 are written right after piece 0 in the window. Both are
rotated by the same amount, ``(wp + p - a) mod 32``, where ``wp`` is the
write position, so the realigner needs one rotation value for a step.

For a copy with ``se > 0`` and ``N > o``, the steps are:

1. one step for each source beat wholly before the offset (``32k + 32 <= o``),
   32 bytes on lane 1, unrotated;
2. the strip step: piece 0 from beat ``o div 32`` when ``p > 0``, piece 1
   from beat ``A = (o + se) div 32`` from byte ``(o + se) mod 32``, and piece
   2 from beat ``A + 1`` only when piece 0 and piece 1 together bring fewer
   than 32 bytes;
3. one step for each later beat, on lane 1.

Without a strip (``se = 0``), or when the copy ends before the offset
(``N <= o``), every step is one beat on lane 1. In every case the last step
ends at source byte ``src_end``, so pieces are cut at the copy's end. Beats
that lie wholly inside the strip are never read, and neither is any beat
after ``src_end``. Piece 0 and piece 1 can come from the same beat (offset 12,
span 4): the bank is read once and both lanes take it.

Every step but the last completes exactly one slot: the strip step brings
between 32 and 63 bytes and every other step 32. The last step completes one
or two slots, the second holding the copy's final partial beat. The window
outputs one completed slot per cycle.

Window occupancy
~~~~~~~~~~~~~~~~

The realigner never stalls, because the egress FIFO has room for every beat
that the scheduler has credits for. The scheduler keeps an exact copy of the
window's slot count, advanced at issue time instead of three cycles later. A
step is issued only if, after the window's output at the same edge, the
completed slots, the open partial slot and the slots the step writes fit in
``WINDOW_BYTES / 32`` slots.

At 64 bytes this holds one cycle back only a strip step of more than 32
bytes that follows a copy whose last step completed two slots. That copy's
final beat is output during the held cycle, so the egress stream has no gap.
At 96 bytes a step is held back only when two-slot steps follow each other, and
the window still outputs one beat in every cycle.

Scheduler
---------

The scheduler pops descriptors in order through a prefetch buffer, so it can
start a new copy in every cycle. For each copy it walks the cell chain. Cells
0 to 2 come from the descriptor. For cell ``k >= 3`` it reads the link word
of cell ``k - 1`` as soon as that cell's number is known, which is at least
six steps ahead of its first use.

A step is issued when the next descriptor or the current copy has one, the
window has room, the credits cover the beats it completes, and (for a step
that needs it) the next cell's number has arrived. Issue does not depend on
the banks, because reads win every bank.

A copy ends with its last step. A copy with ``N = 0``, which has no step,
never reaches the scheduler. The writer takes it at the end of the descriptor
build instead of pushing it, once its packet's writes are done, so it takes
no copy-queue cycle, issues no read or step and takes no credit. The writer
decrements the packet's reference count, releases the head cell when the
count reaches 0, and pulses the EMPTY event. Every descriptor in the copy
queue has ``N > 0``.

Arbitration
-----------

=====================  =====================================================
Resource               Order of priority
=====================  =====================================================
bank 0 to 3            scheduler read, then writer
link RAM               scheduler read, then writer, then release walkers
free map               the writer's take and all five releases in one cycle
reference count        the writer's write and the scheduler's decrement in
                       one cycle; on one head cell the writer's write takes
                       both decrements
copy queue             one push and one pop in one cycle
=====================  =====================================================

A bank read and a write to the same bank in one cycle cannot both happen. The
write waits in the write queue. A read never meets a pending write to the
same beat, because a descriptor is pushed only after its packet's beats and
link words are all written (see `Descriptor push`_).

Read reuse
~~~~~~~~~~

A lane that names a bank and cell that any lane named in the cycle before is
served from that bank's read-data registers, without a macro access, so a
waiting write can use the bank in that cycle. The scheduler flags such a lane
when it registers the request (``rq_repeat``), and a bank reads its macro
only when no lane that names it has the flag. Lanes that name one bank always
name one cell, so a single flagged lane covers the others. The read-data
registers load only at the edge after a macro read, so they still hold the
beat.

The held beat always equals the beat in the bank. A cell is freed only after
the last read request of its packet's last copy, and the next packet to use
it reads it only after writing it and pushing a descriptor, which takes
several cycles. A cell that is read in consecutive cycles therefore belongs
to one packet in all of them, and no write can reach it in between. Reuse
changes only which cycles are left to the writer, never an output.

Consecutive copies of one packet often read the same beats, for example
copies sliced to 32 bytes, which read only beat 0 whether or not they strip
bytes from it. Without reuse, packets of 256 bytes with eight such copies all
start in the same bank and need ten accesses of it in every eight cycles, so
ingress and egress fall to about 0.73 beat per cycle. With reuse the bank is
read once for each packet while the scheduler issues a step in every cycle.

The read-data registers of a bank share one clock gate, enabled by a
register that records a macro read. Their load therefore does not depend on
what the macro drives on its output while it is idle or writing.

Write queue
~~~~~~~~~~~

The writer keeps a queue of four entries for each bank, sixteen beats in all.
Because consecutive beats go to consecutive banks, each bank's queue takes at
most one beat in four cycles at full rate. An entry is written to its bank in
the first cycle in which the bank has no macro read. The steps of short
packets with several copies can read the same bank on many consecutive
cycles, but a beat that was also read in the cycle before needs no macro
access (see `Read reuse`_). A full queue takes the next beat in the cycle in
which its oldest entry is written.

When the copies need a bank on at most 15 of any 20 consecutive cycles, every
beat is written by the 16th cycle after the one that took it. The ``m``-th
beat since the queue was last empty, at cycle ``u``, is taken no earlier than
cycle ``u + 4(m - 1)`` and is written in the ``m``-th cycle after ``u`` that
has no macro read of the bank. The ``4m + 12`` cycles from ``u + 1`` have at
least ``m`` such cycles, since every 20 of them have 5 and every 16 have one.
A queue therefore holds at most the four beats taken in the last 16 cycles,
and ingress does not stop. ``in_ready`` is low for the next cycle in any of
these cases:

* the queue of the next beat's bank will still be full;
* no free cell is prefetched at a cell boundary;
* a packet's last beat would arrive while the queue of finished packets is
  still full;
* a last beat accepted before the reset values of the configuration landed
  waits for them;
* the APB side is in reset, or no configuration has landed since the core
  reset.

The clock gate of a write-queue entry, and of a link-word queue entry, opens
whenever a beat waits for that bank and the entry at the queue's write
pointer is free, whether or not the write goes ahead. A free entry may thus
take a beat that is not yet written; the same beat is taken again at the
write, and the entry becomes valid only then. The enables so come from
registers alone: those gates are clocked early in the tree, and the write
checks above are long paths.

Descriptor push
~~~~~~~~~~~~~~~

When a packet's last beat is accepted, it joins a queue of 21 finished
packets, whether or not its copy list is complete. With it the writer records
how many entries each bank's write queue and the link-word queue hold after
that edge, the packet's own last writes included, and it decrements each
count whenever that queue writes an entry. Each queue writes in order, so
when all the counts are 0 every beat and link word of the packet is written.
That includes a first beat that waited behind reads of its bank while the
later beats went to other banks.

The oldest finished packet issues its descriptors into the three build
stages, one a cycle, once its list is complete. Its copy count is taken when
the first descriptor is issued and sets the reference count with that
descriptor. The entry marked ``cl_last`` ends the packet; the ``cl_last`` bit
of the oldest list entry is kept in a register, so that the pop of the
finished queue takes no select over the 16 list entries. The counts travel
with each descriptor through the build stages, and the last stage holds a
descriptor until they are 0. The writer accepts the next packets' beats
meanwhile.

Descriptors are issued in packet order, so a packet whose writes are still
pending holds back every packet behind it, while one-beat packets can end
one a cycle. The queue depth follows from the longest stay of a packet in the
queue, under the conditions of the interface guide's Throughput and with room
in the copy queue:

* A beat is written within 16 cycles of being taken (see `Write queue`_). The
  scheduler has at most one link read in flight, so the link RAM is free at
  least every other cycle and a link word is written within 8 cycles. A packet
  ``P`` whose last beat is taken in cycle ``t`` thus has all its writes done
  in cycle ``t + 16``, and so has every packet before it.
* Let ``s`` be the last cycle before ``t + 17`` in which the last stage held a
  descriptor of a packet ``Q`` with ``c`` copies, whose last beat was taken in
  cycle ``t_Q``, so ``s <= t_Q + 16``. The three stages then held issued
  descriptors of ``Q`` or later packets. The packets after ``Q`` up to ``P``
  have no more copies than the beats taken in cycles ``t_Q + 1`` to ``t``, and
  a descriptor is issued in every cycle from ``s + 1``. At the start of cycle
  ``t + 17`` at most ``c - 3 + (t - t_Q) - (t + 16 - s)`` descriptors up to
  ``P`` are left, which is ``c - 3`` or fewer, 5 for eight copies.
* ``P`` therefore leaves the queue by cycle ``t + 21``. In a cycle without a
  pop, the queue holds only packets that ended in the 20 cycles before, and
  one more can end in that cycle, so 21 entries never refuse a beat.

A packet with eight copies whose last beat waits through a run of 15 macro
reads of its bank, followed by one-beat packets, stays the full 21 cycles.
The copy-list FIFO holds 16 entries, and ``cl_ready`` is low when it is full.

The core keeps two configuration sets, the current one and the one before
it, and a 1-bit epoch. Each accepted beat is tagged with the epoch, and a
last beat carries its tag into the finished queue. The first build stage
reads the set that the tag names. When a set lands while ended packets still
to be built use the current set, the current set becomes the previous one and
the epoch toggles. Otherwise the current set is overwritten. If ended packets
use both sets, a new set waits in its transfer, with CONFIG_BUSY at 1, until
the older packets have issued their descriptors. APB writes go on meanwhile.

Clocks and resets
-----------------

=============  ========  ========  =========================================
Clock          Period    Mode      Registers
=============  ========  ========  =========================================
``core_clk``   1.111 ns  func      every unit but the APB register file
``apb_clk``    10 ns     func      ``rpl_regs`` APB side
both           10 ns     shift     scan chains
=============  ========  ========  =========================================

Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks. The two
clocks are asynchronous.

Each domain has an active-low reset port. ``rpl_reset_sync`` asserts its
output asynchronously and releases it after two edges of its own clock. In
``test_mode`` the port drives the output directly. Control registers take the
synchronized reset synchronously. Datapath registers (bank data, lanes,
window, FIFO data) have no reset.

``in_ready``, ``cl_ready`` and ``apb_pready`` are ANDed with their own
domain's synchronized reset after their register. No transfer is accepted at
an edge at which the reset is asserted.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ============================================================
Event           Behaviour
==============  ============================================================
core reset      Every queue, cell and copy in progress is dropped, counters
                clear, and the free map shows all 256 cells free. A copy in
                progress on egress ends without ``out_last``. ``in_ready``
                and ``cl_ready`` stay low after the release until the
                register file has sent the configuration again. The first
                beat and list entry accepted after that start a new packet
                and a new list. The filter stage and the MAC cluster restart
                their side of the ports with it (see below).
APB reset       The registers return to their reset values and the core sees
                that the APB side is in reset. The core then holds
                ``in_ready`` and ``cl_ready`` low, and keeps queued copies
                running. After the release the reset values are sent ahead
                of any later write. Ingress resumes at once, and a last beat
                accepted before the reset values land waits for them.
==============  ============================================================

Neighbours after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset also restarts the ingress, copy-list and egress interfaces. The
filter stage and the MAC cluster are therefore reset with the core domain of
the slice, or told of its reset. Packets and lists are paired afresh from the
reset, so the first packet accepted after it takes the first list accepted
after it.

The filter stage drops the rest of a packet that the reset cut and the rest
of a list that it had begun. After the reset it sends the first beat of a
packet and the first entry of that packet's list. A packet whose list went out
before the reset and which the filter stage still sends gets its whole list
again. Packets that the block had already accepted are lost with the reset
and are not sent again.

The MAC cluster drops a copy that the reset cut, which it recognizes by the
missing ``out_last``, and takes the next beat as the first beat of a copy.

Crossings
---------

Every crossing uses ``rpl_sync`` (two flops) on a level signal, and held data
that does not change while its request is high.

================  =========  =================  ============================
Signal            From       Scheme             Use
================  =========  =================  ============================
``core_rst_n``    port       reset              ``rpl_reset_sync`` in core
``apb_rst_n``     port       reset              ``rpl_reset_sync`` in APB
core in reset     core       synchronizer       APB side: counter reads end
                                                with an error, transfers wait
config held       core       synchronizer       APB side: a transfer starts
                                                while it is low
APB in reset      APB        synchronizer       core holds ingress
config request    APB        synchronizer       four-phase handshake
config ack        core       synchronizer       four-phase handshake
config data       APB        qualified          224-bit transfer copy, held
                                                while the request is high
snapshot request  APB        synchronizer       four-phase handshake, with a
                                                4-bit counter index held
snapshot ack      core       synchronizer       four-phase handshake
snapshot data     core       qualified          32 bits held while the ack is
                                                high
================  =========  =================  ============================

The four-phase handshake keeps each side's request or acknowledge as a level,
so a reset of either side returns both to 0 without a lost or doubled
transfer.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The APB side raises the request whenever its registers differ from what the
core last took, after the APB side leaves reset, and whenever the core
reports that it holds no configuration. The core keeps that report as a
level, config held, which is also ``cfg_valid``. A core reset or an APB reset
clears it, and the core sets it when it takes a transfer.

A transfer carries a copy of all 224 configuration bits, loaded from the
registers at the edge at which the request rises and held until the next
request. An APB write therefore always completes in its first access cycle,
and a write made while a transfer is in flight is sent by the next one. The
core copies the transfer when its synchronized request rises and then raises
its acknowledge. During a core reset no request is raised, and the registers
are sent after the reset.

An APB reset clears the transfer copy along with the registers, and the first
request after it sends that copy, the reset values, without reloading it.
Writes made after the reset but before that request rises are sent by the
request after it. A packet whose last beat is accepted while ``cfg_valid`` is
low takes the epoch of the next set to land, which is therefore always the
reset values.

The core holds the current set and the previous one (see `Descriptor
push`_). While ended packets that still wait for their descriptors use both,
the core takes no transfer, and the request waits in the core until the older
packets have been built. The APB side goes on taking writes meanwhile.

Because config held is a level, a core reset of any length is followed by a
transfer. That includes a pulse that starts and ends between two ``apb_clk``
edges, which the APB side may never see as core in reset. ``core_rst_n``
therefore needs no minimum pulse width beyond that of the reset
synchronizer's flops.

Counter snapshot
~~~~~~~~~~~~~~~~

A counter read raises the snapshot request with the counter's index. The
request rises at the end of the read's setup phase, or, right after another
counter read, once that read's acknowledge has fallen. The core copies that
counter into a holding register when the synchronized request rises and
raises its acknowledge. The APB side completes the read with the held value
when it sees the acknowledge. If the core is in reset
when the read starts, the read completes at once with ``apb_pslverr`` and
zero data.

After its reset the core reports core in reset, and answers no request,
until it has seen both requests low. A read whose request is high during a
core reset, however short, therefore sees core in reset for as long as its
request stays high, and ends with ``apb_pslverr`` and zero data. Only a read
whose acknowledge reached the APB side before it saw core in reset ends
normally, with the value taken before the reset. No counter read waits for
ever.

Test
----

Full scan uses 34 chains of at most 500 flops, one for each pair of scan
ports. The RTL has 16,417 ``core_clk`` and 499 ``apb_clk`` scan flops, so
``core_clk`` needs 33 chains and ``apb_clk`` one. Chains never mix clock
domains. The flow swaps flops for ``SDFHx*`` and stitches the chains after
the clock tree is built, in the order of a walk of the tree: the flops of one
clock leaf stay together, the leaves below one tree net stay together, and at
each net the walk takes next the branch whose flops lie nearest the leaf that
it left. Each domain's flops are cut into its chains at equal counts in that
order. A shift path between two leaves then starts below a near common net:
such a path has about 20 ps of delay at FF, and the part of the clock path
that launch and capture do not share is derated 5% each way. In the routed
database of run r13, stitched by location in strips of the core, all 1,354
scan hold buffers sat on the 2,600 shift paths between leaves, and none on
the 12,766 within one. Reset synchronizer flops
are not scanned. ``scan_en`` is the test
enable of every clock gate, and ``test_mode`` bypasses both reset
synchronizers. In the RTL, ``scan_out`` is driven low. The flow connects the
chains to the scan ports.

Wrappers
--------

======================  ============================================================
Wrapper                 Contents
======================  ============================================================
``rpl_sram_sp``         one ``fakeram_256x128`` or ``fakeram7_256x32`` by
                        parameter, and its read-data register on ``read_clk``
``rpl_regfile_1r1w``    one ``fakeregfile_128x64``, full write mask
``rpl_clock_gate``      ``ICGx1_ASAP7_75t_R``, test enable from ``scan_en``
``rpl_sync``            two flops, parameterized width
``rpl_reset_sync``      two flops with asynchronous reset, test bypass
======================  ============================================================

Clock gating
~~~~~~~~~~~~

Registers that load as a group under one enable are clock-gated: window
slots, egress FIFO entries, write queue entries, descriptor prefetch entries,
the bank read-data registers, the configuration shadow, the configuration
transfer copy on ``apb_clk`` and the snapshot holding register.

Floorplan
---------

.. figure:: images/placement.png
   :width: 100%

   Placed cells of run ``r09`` after its ECO, coloured by unit, with the
   macros in grey and the pin sides as black bars. Cells of the top level
   (repair, hold and clock buffers) are not coloured. ``make picture`` draws
   it.

Outline
~~~~~~~

The core is a 3:2 rectangle, long side east-west, sized so that the
synthesized cells and the macros fill 46% of it. ``flow/floorplan.py``
computes it from the synthesis report. The core height is rounded to a
multiple of 2.16 um, the least common multiple of the 0.27 um row and the
0.048 um M4 track, so that the macros flush with the south and north core
edges sit on both grids. Of the two heights around the ideal one, the script
takes the one whose utilization is nearer 46%. The die adds 1.08 um on the
west and east and 2.16 um on the south and north. The macro area is
8 x 16.72 x 84.0 + 8.36 x 42.0 + 2 x 8.36 x 33.6 um2.

=====================================================  =========================
Step                                                   Value
=====================================================  =========================
standard-cell area, synthesis of ``r09``               9,200.3 um2
macro area                                             12,148.8 um2
ideal core, (9,200.3 + 12,148.8) / 0.46                46,411 um2,
                                                       263.85 x 175.90 um
core height, 81 x 2.16 um (82 x 2.16 um gives 45.37%)  174.96 um
core width, 1.5 x 174.96 um                            262.44 um
core area and starting utilization                     45,916.5 um2, 46.50%
die, 264.60 x 179.28 um                                47,437.5 um2
=====================================================  =========================

The specification's die-area limit (47,437 to 47,438 um2) holds this outline
from RTL freeze on. The script keeps it for a synthesized cell area from
8,710 to 9,232 um2. Above that it takes the next height (a 265.68 x 177.12 um
core), and the die-area limit fails. ``r09`` is 32 um2 below the upper
bound, so check the synthesis report of any change that adds cells before
you run the flow on it.

Macros
~~~~~~

Every macro is placed by ``flow/scripts/macro_place.tcl`` at the position
that ``flow/floorplan.py`` computes, in R0 or MY. All three macro types have
their signal pins on the west edge in R0, on M4, and block M1 to M4 only.
No standard cell is placed within 2 um of a macro edge (``MACRO_ROWS_HALO_X``
and ``_Y`` in ``flow/config.mk``, and the halo of the macro power grid).

=======================  ==============  ===========  =====================
Macro                    Size (um)       Signal pins  Pin pitch
=======================  ==============  ===========  =====================
``fakeram_256x128``      16.72 x 84.0    267          0.288 um (6 tracks)
``fakeram7_256x32``      8.36 x 42.0     75           0.528 um
``fakeregfile_128x64``   8.36 x 33.6     210          0.144 um (3 tracks)
=======================  ==============  ===========  =====================

The eight bank macros stand in one row, flush with the south core edge. The
low half of each bank is placed MY and the high half R0, so both pin edges
face a 14 um channel that holds the bank's arbiter and read-data registers.
The backs of neighbouring banks abut.

=============================================  ====================
Step                                           Value
=============================================  ====================
bank width, 2 x 16.72 + 14                     47.44 um
row width, 4 x 47.44                           189.76 um
west and east margin, (262.44 - 189.76) / 2    36.34 um (673 sites)
bank 0 low half, west edge                     x = 37.422 um
row height                                     y = 2.16 to 86.16 um
=============================================  ====================

The channel width is set by its placement room. Between the 2 um halos,
10 um x 84 um = 840 um2 of rows remain in each channel. A bank's own logic
is about a quarter of ``u_cell_buffer`` (779 um2 in ``r09``), about 195 um2,
so it takes less than a quarter of the channel. The placer fills the rest
with the write queues of ``u_ingress`` beside banks 0 and 1, and with
``u_read_lanes`` and ``u_realigner`` beside banks 2 and 3. In the ECO
database of ``r09`` the channels hold these cell areas:

=======  =========  ========  ==================================
Channel  Cells      Area      Share of the 840 um2 of rows
=======  =========  ========  ==================================
bank 0   2,771      482 um2   57%
bank 1   3,174      544 um2   65%
bank 2   4,544      608 um2   72%
bank 3   3,888      519 um2   62%
=======  =========  ========  ==================================

A narrower channel would push the bank's registers away from its pins.
Buses do not need the channel, because they cross the macros on M5 to M7.

The link RAM and the two copy-queue register files are placed MY along the
north edge, with their top edges flush with it and their pins facing east
toward the scheduler. From the core centre (x = 132.30 um) westward, each
macro leaves a 12 um channel on its east side, which is 8 um of rows between
the halos: the high queue half at x = 111.942 um, the low half at 91.584 um,
and the link RAM at 71.226 um (each snapped to the 0.054 um site).

Placement regions
~~~~~~~~~~~~~~~~~

The flow sets no region or fence. Each unit is drawn to its pins and macros
by the placer, and ``r09`` placed them as follows (the 10th to 90th
percentile of each unit's cell positions in the ECO database):

=================  =======  ========  ============  ===========================
Unit               Cells    x (um)    y (um)        Where
=================  =======  ========  ============  ===========================
``u_ingress``      19,049   35-178    53-162        north-west beside the west
                                                    pins, write queues above
                                                    and between banks 0 and 1
``u_cell_alloc``   10,568   40-146    108-140       west of the centre
``u_scheduler``    3,193    108-135   109-132       centre, below the queue
``u_copy_queue``   930      98-121    135-151       in front of its macros
``u_cell_buffer``  5,316    63-229    9-95          bank channels
``u_read_lanes``   4,386    153-239   11-91         beside banks 2 and 3
``u_realigner``    12,218   200-250   44-102        beside bank 3 and east of
                                                    the bank row
``u_egress``       8,002    204-255   112-150       north-east at the east pins
``u_regs``         4,051    132-180   149-170       north centre at the APB pins
=================  =======  ========  ============  ===========================

Pins
~~~~

``in_*`` and ``cl_*`` are on the west edge and ``out_*`` on the east edge, in
the order of ``flow/pins/west.txt`` and ``flow/pins/east.txt``. The APB,
clock, reset and test ports are on the north edge, in the order of
``flow/pins/north.txt``, with ``core_clk`` at the centre of the edge. The
east-edge order is a hand-off view.

The west and east pins are on M4, which is horizontal, between 5 um above the
bank row's halo and 5 um below the north core edge (y = 93.16 to 172.12 um,
78.96 um). ``flow/scripts/pins.tcl`` spreads them evenly and snaps each to
the 0.048 um M4 track grid. It stops with an error when the spacing falls
below three tracks (0.144 um), so either edge could take up to 549 pins.

The north pins are on M5, which is vertical, at 1.2 um. With 67 pins west of
``core_clk`` and 83 east of it, the last pin is 99.6 um east of
``core_clk``, inside the 126.2 um that half of the core width offers after a
5 um margin.

=====  =====  =====  =================  ============  ====================
Edge   Pins   Layer  Span (um)          Mean pitch    Pitch after snapping
=====  =====  =====  =================  ============  ====================
west   288    M4     y 93.18 to 172.14  0.275 um      0.240 or 0.288 um
                                        (5.7 tracks)
east   268    M4     y 93.18 to 172.14  0.296 um      0.288 or 0.336 um
                                        (6.2 tracks)
north  151    M5     x 51.90 to 231.90  1.2 um        1.2 um (25 tracks)
=====  =====  =====  =================  ============  ====================

East-edge budget
~~~~~~~~~~~~~~~~

The MAC cluster is across the die, behind a channel of repeaters only. Its
wire on that channel and its own capture take the specification's 720 ps of
the 1,111 ps period, on ``out_*`` outputs and on ``out_ready``. Port budgets
count from the mean clock arrival at the block's registers, so 391 ps remain
inside the block. Each egress output comes from a register in the egress
region at the east edge, and ``out_ready`` drives a buffer tree beside those
registers.

=============  =======================  ======  ==============================
Path           Arithmetic (ps)          Budget  ``r09`` at SS
=============  =======================  ======  ==============================
``out_*``      1,111 - 720 - 35         356 ps  321 ps on ``out_data[93]``,
                                                slack 34.9 ps
``out_ready``  1,111 - 720 - 35 - 42    314 ps  260 ps to ``u_egress/tail[0]``,
                                                slack 5.2 ps
=============  =======================  ======  ==============================

The 35 ps are the setup uncertainty, and the 42 ps the setup time of the
``SDFHx1`` register that captures ``out_ready`` at SS.

The ``r09`` figures come from one OpenSTA session on the ECO database and its
parasitics at SS with ``flow/constraints/func.sdc``, not from sign-off. On
``out_data[93]`` the register's clock-to-output takes 111.5 ps, one inverter
97.9 ps (the scan flop has a QN output only) and the output buffer 97.5 ps, and the register is clocked 13 ps
after the mean. The ``out_ready`` path spends 38 ps at the port, 137 ps in
three buffers and 85 ps in the select and the pointer logic. Its capture
register is clocked 49 ps before the mean, which takes most of the 54 ps that
the path leaves. The west edge, with 445 ps outside, is not critical. The
worst path from ``in_valid`` and ``in_data`` has 364 ps of slack in the same
session.

Power
~~~~~

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps and an M8 and M9
mesh that carries power only. Signals and clocks use M2 to M7.

=====  ==========  ==========  ==========  =======================
Layer  Direction   Width (um)  Pitch (um)  Use
=====  ==========  ==========  ==========  =======================
M1     horizontal  0.018       0.54        rails on the cell rows
M2     horizontal  0.018       0.54        rails on the cell rows
M5     vertical    0.12        5.4         straps
M6     horizontal  0.288       5.4         straps
M7     vertical    0.544       10.8        straps
M8     horizontal  2.0         10.8        mesh, 16 straps a rail
M9     vertical    2.0         10.8        mesh, 24 straps a rail
=====  ==========  ==========  ==========  =======================

The block is fed from the chip's bump array above it. The bumps are taken as
a checkerboard of VDD and VSS on a 40 um pitch with 16 um pads, centred on the
die, in 7 columns and 4 rows, which is 14 bumps of each rail. Bumps of one
rail are 80 um apart along a row or column. Each pad lies over one or two M9
straps of its own net, because the straps of one net leave 8.8 um between
them. Sign-off gets each bump as three points 8 um apart along each such
strap, not as whole straps. ``flow/scripts/power_sources.py`` writes these
points into the sign-off configuration from the routed database.

The static drop limit is 2.5% on each rail, with 3 mW for each bank macro and
1 mW for each other macro at full load. The block is one flat level, so the
whole 2.5% is its own. Sign-off reads the drop at 0.70 V (16.1 mV is 2.29%
in ``r09``), so the limit is 17.5 mV.

The mesh is sized to first order as follows. The drop analysis of ``r09``
loads each rail with 87.0 mW, which is 124 mA at 0.70 V, or 8.9 mA for each
bump, and an average of 2.7 uA for each um2 of core. A strap of one rail
serves a band one pitch wide, and M8 and M9 each carry about half of it, so
each strap collects 0.5 x 2.7 x 10.8 = 14.6 uA for each um of its length.
Its farthest point is about 40 um from a bump, so it carries 0.58 mA into
each side of a feed. At 0.4 ohm a square, a strap is 0.20 ohm/um at 2.0 um
wide and 0.25 ohm/um at 1.6 um. The drop along the 40 um of a uniformly
loaded strap is i r L\ :sup:`2` / 2, with i the current for each um:

=====  ==============  ==================  ============  ================
Run    M8, M9 straps   Mesh estimate       Measured VDD  Measured VSS
=====  ==============  ==================  ============  ================
r06    1.6 um, 21.6    5.8 mV (0.83%)      4.22%         3.39%
r08    1.6 um, 10.8    2.9 mV (0.42%)      2.51%         within the limit
r09    2.0 um, 10.8    2.3 mV (0.33%)      2.29%         1.86%
=====  ==============  ==================  ============  ================

The measured steps (1.71% and then 0.22%) are two to four times the
estimated ones (0.41% and 0.09%), because the load is not even. The macros draw 60.0 of the 87.0 mW
on a quarter of the core, and the worst point of ``r06`` and ``r08`` was at
the copy queue's register files on the north edge, north of the last row of
bumps. The estimate shows the trend that decided the mesh. Halving the pitch
helps most, and the width is at its limit, since 2.0 um is the largest that
the technology LEF allows on M8 and M9 (MAXWIDTH). With ``r09`` at 2.29%,
0.21% (1.5 mV) of the budget is left. If the drop grows, the next step is a
finer pitch. A pair of straps (2.0 um, a 2.0 um gap, 2.0 um) takes 6.0 um of
each 10.8 um pitch, so there is room for it.

Clock
~~~~~

``core_clk`` enters at the north edge at x = 132.3 um. Its tree is designed
from the data flow and built by ``flow/scripts/clock_tree.tcl``, which finds
the sinks by query: the register and clock-gate clock pins on the port's net
before the tree is built. The macro clock pins are taken off the net first and
hung on the finished tree (below).

Sinks. About 15,100 flops are on ``core_clk``. Some 10,300 of them sit behind
the 52 clock gates of ``rpl_clock_gate`` (``ICGx1``); the rest are clocked
directly. The stock tree of r09 put each gate where its enable logic is, up
to 90 um from its flops. The read-data gate of bank 2, for example, stood at
(111, 29) um and its flops at x = 151 to 238 um, beyond two macros. The
builder then drew one tree from each gate across the bank row. Those trees
and one trunk net that crossed the bank channels made the read lanes and the
bank write queues the latest flops on every stage (r10, Clock latency by
stage).

Regions. The tree has one branch for each placement region. Below 110 um, each
region is a column of the bank row that holds one channel between two macro
pairs, with the band above the macros. That is where the read-data registers
of a bank, its write-queue entries and the read lanes beside it are placed.
Above 110 um the regions are west, middle and east:

========  ===================  ===============================================
Region    x, y (um)            Flops
========  ===================  ===============================================
col_w     0-37.4, 0-110        west edge of the bank row: queue entries of
                               bank 0
ch0       37.4-84.9, 0-110     channel of bank 0: its read data, write queues
                               of banks 0 to 2
ch1       84.9-132.3, 0-110    channel of bank 1, likewise
ch2       132.3-179.7, 0-110   channel of bank 2, read lanes
ch3       179.7-227.2, 0-110   channel of bank 3, read lanes, realigner
col_e     227.2-264.6, 0-110   east edge: read lanes, realigner window
top_w     0-90, 110-179.3      writer and the west half of the allocator
top_m     90-175, 110-179.3    scheduler, allocator, copy queue, register file
top_e     175-264.6, 110-179.3 egress FIFO, realigner control
========  ===================  ===============================================

Clock gates. A gate whose flops lie in more than one region gets a clone in
each further region that holds any of them, on the same enable and test
enable, and each gate or clone is placed on the flop nearest the centre of
its own flops. Cloning a gate changes no function: each clone passes the same
clock under the same enable. Run r12 made 66 clones: 32 of write-queue
entry gates, 22 of egress FIFO entry gates (whose flops straddle the 110 um
line), 5 of bank read-data gates, 2 of realigner window slots and 5 of the
writer's and register file's gates. No gate output
crosses a region edge. A gate that kept a few flops of a neighbouring region
(runs r12c and r12d) sent their leaf net around a macro, up to 130 ps late
on the global routes.

Trunk. From the pin the trunk runs straight down x = 132.3 um. That column is
clear of every macro: it passes east of the copy-queue macros and meets the
bank row at the edge between banks 1 and 2. Two hubs sit on it. The hub at
130 um, below the top macros, feeds the three north regions. The hub at
100 um, in the band above the bank macros (which end at 86.2 um), feeds the
six columns. Each branch runs along its hub's row, then up or down to a
region root, with a repeater at least every 60 um and none on a macro. A
region root stands on the sink nearest the centre of the region's sinks. The
trunk, the hubs, the repeaters and the roots are ``BUFx12f`` LVT.

Tree builder. Below each region root, below each clock gate and on
``apb_clk``, the flow's tree builder builds the tree (``-clk_nets``) from
``BUFx12f`` LVT only, with sink clustering and balanced levels. It leaves
the trunk alone. The gate of the configuration transfer copy on ``apb_clk``
is listed too, because a gate output left off the list gets no tree, and
the builder then balances the rest of its clock to that one net.

Balance. ``ctree::clock_balance`` times the tree on the placement estimate at
SS and takes the mean latency of each group of flops: the flops of one gate,
or the ungated flops of one region. Within each region, it delays every group
that is more than 6 ps ahead of the region's latest one. It does so with a
chain of ``BUFx4f`` LVT pads in front of the gate, or in front of the
subtree of those ungated flops. It then delays the early regions at their
roots in the same way. Each round sets the number of pads from the delay
that one pad gave that branch in the round before, rounded down, so that no
branch passes its target. Clock gates are thus balanced against the ungated
leaves, and the regions against one another.

Macros. The macro clock pins are hung on the finished tree, at a buffer
whose arrival clocks them about 50 ps ahead of the flops that launch their
inputs (design review R9). The inputs have about a nanosecond of setup
slack. The early clock therefore meets their 50 ps hold without a buffer on
each of the 1,434 inputs.

Layers and wire model. Nets that drive only clock buffers are routed on the
clock layers, M4 to M7 (``MIN_CLK_ROUTING_LAYER``). The tree builder and the
placement estimate take clock wires as M5 (19 ohm/um,
``set_wire_rc -clock -layer M5``). Nets that drive flops are routed like
signal nets on M2 to M7. In r09, 69% of the leaf wiring lay on M2 and M3,
but the leaf nets are short: a leaf buffer drives flops within about 10 um.
The trunk branches run through open rows and channels, so they need no
detour. On global routes without repair (run r12c), the mean latency of each
unit moved 6.6 to 23.7 ps from the tree's estimate, against 10.9 to 53.6 ps
for the stock tree (r10a).

Budget. Hold is the binding side of skew. A shift path from one flop's
``QN`` to the next flop's ``SI`` has about 20 ps of delay at FF, against 8 ps
of hold uncertainty and the flop's hold time. Two chain neighbours more than
about 10 ps apart therefore need a hold buffer. A data path has more delay.
The spread of register latency is held to 80 ps at SS and FF, and the hold
buffers to 1,200 (``make check-clock``). The tree's own spread on its
estimate was 45 ps at a mean insertion delay of 421 ps at SS in run r12c,
which leaves 35 ps for routing (``runs/r12_clock_tree_by_region.rst`` has
the runs).

The insertion delay is higher than the stock tree's 355 ps by the pads of
the balance. The far regions (the east column, the east channels) are about
200 ps later than the middle one before any pad, from their longer trunk and
their deeper gated trees, so the middle region gets a chain of about eleven
pads at its root. On a path within one region the pads are common to launch
and capture, and the flow's timer removes the early and late derates (0.95
and 1.05) from that common part: 63.6 ps on the scheduler's worst path in
run r12d. On a path between two regions
they are not common, and the derates count on the whole path below the
hubs: about 10% of 400 ps, or 40 ps, where the stock tree's neighbouring
flops shared all but their last two stages. A trunk whose branches are equal
in length, in place of the pads, would remove that cost; it is not built.

Useful skew. The ECO on the routed database (``flow/scripts/eco.tcl``) moves
whole leaves later where their registers miss setup and the rest of their
timing allows it (``flow/scripts/useful_skew.tcl``). A leaf qualifies when its
buffer drives register clock pins and the tree builder's dummy loads only. It
gets one to three of the tree's balance pads (``BUFx4f``, about 16 ps each
at SS) ahead of its buffer's input, as many as its worst setup miss plus a
10 ps margin asks for, and no more than the least of three bounds over its
registers: the setup slack of the paths that they launch, their hold slack at
the data inputs other than ``SI``, and the latest register clock arrival of
the block less their own, each less the margin. The last bound keeps the
spread of register latency where the tree left it. Whole leaves move, not
single registers, because the chains are stitched in leaf order: only a
chain's entry into a moved leaf can lose hold, and the hold repair that
follows mends it. The egress registers that capture ``out_ready`` are the
main users (East-edge budget): they were clocked about 40 ps before the mean
arrival to which the port budget counts.

``apb_clk`` enters beside ``core_clk`` at x = 133.5 um. It drives the 276
flops of the APB side of ``rpl_regs``, which are placed within 60 x 20 um
under its pin. The tree builder builds that tree directly from the pin,
about 100 ps deep at SS. It has no gate and no region.

Size
----

The plan was about 50,000 placed instances, with ``WINDOW_BYTES`` set after
the first synthesis to the value in range whose placed count is nearest that
figure. The first synthesis gave 63,859 cells at 64 bytes and the first
placement 66,335 instances without taps, so the window stays at 64 bytes, the
smallest value in range, and the planned size is corrected to about 66,000
placed instances. The writer's bank queues, which the sustained throughput
needs, and the allocator's reference counts account for most of the
difference. The counts by unit and kind are in ``runs/``.

Unit interfaces
---------------

All units but the APB side of ``rpl_regs`` run on ``core_clk`` and take
``rst_n``, the synchronized core reset, synchronously. Every unit that holds
clock gates also has a ``scan_en`` input for their test enable. A *pulse* is high for
one cycle. Per-bank and per-lane buses are flat, element 0 in the low bits.
Cycle numbers refer to the pipeline table.

rpl_ingress
~~~~~~~~~~~

=====================  =====  ==================================================
Signal                 Dir    Meaning
=====================  =====  ==================================================
``in_*``, ``cl_*``     port   ingress and copy-list ports; ``in_ready_q`` and
                              ``cl_ready_q`` are the registers before the reset
                              gate in the top
``cfg_valid``          in     the set that the register file holds has
                              landed
``cfg_open``           in     a set has landed since the core reset and the
                              APB side is out of reset
``cfg_epoch``          in     epoch of the current set
``cfg_offset[55:0]``   in     profile offsets, 7 bits each, profile 0 low
``cfg_span[55:0]``     in     profile spans, 7 bits each
``cfg_slice[111:0]``   in     port slice lengths, 14 bits each
``cfg_previous_*``     in     the previous set, as the current one
``cfg_current_used``   out    an ended packet still to be built, or a beat
                              accepted in the cycle before, uses the current
                              set
``cfg_previous_used``  out    registered: an ended packet still to be built
                              uses the previous set
``alloc_valid``        in     a prefetched free cell is available
``alloc_cell[7:0]``    in     the prefetched cell
``alloc_take``         out    pulse: the writer takes it
``rc_write``           out    pulse: write ``count[rc_cell]``
``rc_first``           out    with ``rc_write``: the packet's first copy, so
                              the count starts from ``rc_count``
``rc_drop``            out    with ``rc_write``: a copy with ``N = 0`` taken
                              without a push, so the count is decremented
``rc_cell[7:0]``       out    head cell
``rc_count[3:0]``      out    number of copies, 1 to 8
``wq_valid[3:0]``      out    bank b's write queue has an entry
``wq_cell[31:0]``      out    cell (bank address) of its oldest entry
``wq_data[1023:0]``    out    beat of its oldest entry
``wq_done[3:0]``       in     pulse: bank b wrote that entry this cycle
``lw_valid``           out    link write request
``lw_cell[7:0]``       out    cell whose link word is written
``lw_data[31:0]``      out    link word
``lw_done``            in     pulse: the link word was written this cycle
``dq_valid``           out    descriptor push request
``dq_data[127:0]``     out    descriptor
``dq_ready``           in     the copy queue takes it at this edge
``ev_packet``          out    pulse: a packet's last beat was accepted
``ev_empty``           out    pulse: the writer took a copy with ``N = 0``
=====================  =====  ==================================================

rpl_cell_alloc
~~~~~~~~~~~~~~

=====================  =====  ==================================================
Signal                 Dir    Meaning
=====================  =====  ==================================================
``alloc_*``            out    as above
``alloc_take``         in
``free_valid[3:0]``,   in     releases from the scheduler and the walkers,
``free_cell[31:0]``           8 bits each
``rc_*``               in     from the writer
``dec_valid``          in     pulse: decrement ``count[dec_cell]``
``dec_cell[7:0]``      in
``dec_zero``           out    same cycle: the decrement reaches 0, a writer
                              drop on the same head in that cycle counted
``free_cells[8:0]``    out    number of free cells, the prefetched ones included
=====================  =====  ==================================================

rpl_copy_queue
~~~~~~~~~~~~~~

A 128-entry FIFO in the two register files, with a show-ahead output buffer
of two entries so that ``pop_valid`` can stay high for back-to-back pops.

=====================  =====  ==================================================
Signal                 Dir    Meaning
=====================  =====  ==================================================
``push_valid``,        in     from the writer (``dq_*``)
``push_data[127:0]``
``push_ready``         out    not full
``pop_valid``          out    ``pop_data`` holds the oldest descriptor
``pop_data[127:0]``    out
``pop_ready``          in     the scheduler takes it at this edge
=====================  =====  ==================================================

rpl_scheduler
~~~~~~~~~~~~~

The request and step outputs are registers. The cycle in which they are
first high is cycle 0.

=====================  =====  ==================================================
Signal                 Dir    Meaning
=====================  =====  ==================================================
``pop_*``              both   from the copy queue
``rq_valid[2:0]``      out    lane L reads a beat
``rq_bank[5:0]``       out    bank of lane L, 2 bits each
``rq_cell[23:0]``      out    cell of lane L, 8 bits each
``rq_repeat[2:0]``     out    lane L names a bank and cell that a lane with
                              ``rq_valid`` named in the cycle before
``st_valid``           out    a step is issued
``st_first``           out    first step of a copy
``st_last``            out    last step of a copy
``st_p[5:0]``          out    piece 0 bytes, 0 to 31
``st_a[4:0]``          out    first byte of piece 1
``st_q[5:0]``          out    piece 1 bytes, 0 to 32
``st_c[5:0]``          out    piece 2 bytes, 0 to 32
``st_port[2:0]``       out    tool port
``sl_valid``           out    link read request (scheduler)
``sl_cell[7:0]``       out
``sl_rdata_valid``     in     pulse: link word of the last granted request
``sl_rdata[31:0]``     in
``wl_valid``           out    link read request (release walkers)
``wl_cell[7:0]``       out
``wl_ready``           in     granted this cycle
``wl_rdata_valid``     in     pulse: link word of the walkers' last granted
                              request
``wl_rdata[31:0]``     in
``dec_*``              both   reference count decrement
``free_valid[3:0]``,   out    cell releases: the head, ``cell1`` and
``free_cell[31:0]``           ``cell2`` of a released packet, and a walker's
                              cell at its read grant
``credit_return``      in     pulse from the egress unit
=====================  =====  ==================================================

The scheduler's link read always wins the link RAM, so it needs no ready.

rpl_cell_buffer
~~~~~~~~~~~~~~~

=====================  =====  ==================================================
Signal                 Dir    Meaning
=====================  =====  ==================================================
``rq_*``               in     cycle 0 requests; a bank is read when any lane
                              names it, from its macro unless a lane that
                              names it has ``rq_repeat``
``wq_*``               both   write queue (a bank writes when it has no macro
                              read)
``rd_data[1023:0]``    out    bank read data, registered, valid in cycle 2,
                              held from the bank's last macro read
``sl_*``, ``wl_*``     both   link reads, data registered two cycles after
                              the grant
``lw_*``               both   link write, granted when no read uses the link
                              RAM
=====================  =====  ==================================================

rpl_read_lanes
~~~~~~~~~~~~~~

Selects, for each lane, the bank that the lane's request named two cycles
earlier, and registers it. It delays the step fields by two cycles, one ahead of
the lane data.

=========================  =====  ==============================================
Signal                     Dir    Meaning
=========================  =====  ==============================================
``rq_valid``, ``rq_bank``  in     cycle 0
``st_*``                   in     cycle 0
``rd_data[1023:0]``        in     cycle 2
``lane_data[767:0]``       out    cycle 3, lane 0 low
``ln_*``                   out    ``st_*`` delayed to cycle 2
=========================  =====  ==============================================

rpl_realigner
~~~~~~~~~~~~~

Keeps the window write position ``wp``, slot-aligns it at ``first``, writes the
step's pieces, and marks a slot complete when its byte 31 is written or when it
holds the end of a copy. It outputs the oldest complete slot each cycle. The
step fields arrive in cycle 2, one cycle ahead of the lane data, so that the
write position, the byte masks of each slot, the slot clock-gate enables and
the rotation are computed and registered before the data arrives. The clock
gates are clocked early in the tree, so their enables must come from flops.

=====================  =====  ==================================================
Signal                 Dir    Meaning
=====================  =====  ==================================================
``ln_*``                in     cycle 2
``lane_data``          in     cycle 3
``bt_valid``           out    cycle 5: an output beat is registered
``bt_data[255:0]``     out    bytes at and above ``bt_bytes`` are 0
``bt_bytes[5:0]``      out    1 to 32
``bt_last``            out    last beat of a copy
``bt_port[2:0]``       out
=====================  =====  ==================================================

rpl_egress
~~~~~~~~~~

Both outcomes of the cycle, beat taken or beat held, are prepared from
registers before ``out_ready`` arrives. ``out_ready`` then selects between
them in ``rpl_out_select``, a module kept through synthesis, so that it drives
only the last gate before each output, FIFO pointer and count register. When
the select was flattened, synthesis folded it into the data logic and left
three gates after it (run r04).

=====================  =====  ==================================================
Signal                 Dir    Meaning
=====================  =====  ==================================================
``bt_*``               in     from the realigner, never refused
``out_*``              port   egress port; ``out_ready`` drives the output
                              register's load and the FIFO pop
``credit_return``      out    pulse, registered, one per beat transferred
``ev_beat``            out    pulse: a beat was transferred
``ev_copy``            out    pulse: a beat with ``out_last`` was transferred
``ev_port[2:0]``       out    port of that beat
=====================  =====  ==================================================

rpl_regs
~~~~~~~~

=======================  =====  ============================================
Signal                   Dir    Meaning
=======================  =====  ============================================
``apb_*``                port   APB3 slave; ``apb_pready`` is gated inside
``apb_rst_sync_n``       in     synchronized APB reset
``core_rst_sync_n``      in     synchronized core reset
``scan_en``              in     clock gate test enable
``cfg_*``                both   core domain configuration sets and their
                                use, as for the writer
``ev_*``                 in     counter events (packet, beat, copy with port,
                                empty)
``free_cells[8:0]``      in     shown in the FREE_CELLS register
=======================  =====  ============================================
