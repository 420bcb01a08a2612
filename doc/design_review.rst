Design review
=============

The plan was reviewed before design work against the requirements. Each
finding below was worked through as a concrete case, and the plan was changed
before the RTL was written. The last column names the test or run that covers
the fix. Bench runs are those of ``tb/falcon_rpl_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 1518-byte copy with ``out_ready`` low for one cycle. The output stage
       used a registered ready, loaded the next beat over the unaccepted one,
       and later presented a taken beat again.
     - serious
     - ``out_ready`` selects the load of the egress output registers and the
       FIFO pop through a buffer tree beside the east pins. A registered copy
       returns the credits.
     - Bench run ``test=backpressure`` (random and long low ``out_ready``,
       every beat checked once and in order). Timing of the ``out_ready``
       paths at SS in ``runs/``: with the select in ``rpl_out_select`` none
       was among the 30 worst at the global route of run r06, nor among the
       setup misses of its sign-off run at SS.
   * - R2
     - 64-byte packets with two copies sliced to 32 bytes, all starting in
       bank 0. Bank 0 needed a write and two reads every two cycles, so
       ingress and egress fell to 0.67 beat per cycle.
     - serious
     - Beat ``k`` is stored in bank ``(sb + k) mod 4``, with ``sb`` the
       writer's beat count at the packet's first beat, carried in the
       descriptor. Each bank has its own write queue.
     - Bench run ``test=workload``, phases of 32-byte and 64-byte packets
       with short copies, held to the specification's throughput goals.
   * - R3
     - 32-byte copies with a 4-byte tag removed at offset 12. Each output
       beat needed three pieces over two lanes, so copies ran at 0.67 beat
       per cycle. Offset 1 with span 33 needs three different beats.
     - serious
     - Each copy starts at a slot boundary of the window. The kept bytes
       before the strip go unrotated through a third lane, and the two
       rotating lanes carry the rest in the same cycle.
     - Bench run ``test=corners`` (offset 12 span 4, offset 1 span 33, offset
       127 span 64) and the strip phases of ``test=workload``.
   * - R4
     - A credit taken at the read request returned only after 9 to 10
       cycles. With 8 credits the scheduler sent 8 beats every 9 cycles.
     - serious
     - The egress FIFO and the credits are sized to the loop written out
       edge by edge in the specification, section Credit loop: 12 credits
       for a 9-cycle loop.
     - Bench run ``test=workload``: no idle egress cycle in the window.
   * - R5
     - A 1518-byte packet with one copy sliced to 64 bytes, followed by
       short packets with four copies. The last copy walked ten links to
       free the tail and the scheduler waited 10 to 20 cycles.
     - serious
     - The cells that the descriptor names (head, ``cell1``, ``cell2``) are
       freed in the cycle after the count reaches 0, and longer tails go to
       eight walkers that share the free link-RAM cycles. Tails that wait
       for a walker are marked in a map that cannot fill, so the scheduler
       never waits for a release (G3). A single walker behind a 4-entry
       queue, the first fix, stopped egress for 272 cycles while it walked
       a 103-cell chain.
     - Bench runs ``test=workload`` (long packets sliced to 64 between
       short multi-copy packets), ``test=longslice`` and
       ``test=long_release`` (a 103-cell chain ahead of short packets, and
       three-cell packets with one-beat copies). Every run ends with
       FREE_CELLS = 256.
   * - R6
     - While a release walk held the link RAM, a 257-byte packet was written
       and its descriptor pushed before its link writes. The scheduler read
       the third cell's link before it was written.
     - serious
     - A descriptor is pushed only after the packet's last beat and last
       link word are written.
     - Bench run ``test=longslice`` (a long truncated packet followed at once by
       a three-cell packet).
   * - R7
     - After a core reset alone, the core's copies of the profiles and slice
       lengths were reset while the APB registers kept their values. A
       counter read during the core reset never completed.
     - serious
     - Each domain's reset state is synchronized into the other. A counter
       read during a core reset ends with ``apb_pslverr``. After a core
       reset the configuration is sent again, and the readies stay low
       until it lands. After an APB reset the reset values are sent ahead
       of any later write (G1). The
       readies are low while the APB side is in reset, and a packet that
       ends before the reset values land waits for them, because holding
       the readies low until they land could wait for a list that the
       filter stage sends only after more beats.
     - Bench runs ``test=core_reset`` and ``test=apb_reset``, each with an
       access in the first cycle after the reset ends.
   * - R8
     - ``core_rst_n`` fell just before an edge with ``in_valid`` and
       ``in_ready`` high. The ready came from a synchronously reset
       register, so a beat was accepted and then dropped.
     - serious
     - ``in_ready``, ``cl_ready`` and ``apb_pready`` are ANDed with their
       domain's asynchronously asserting reset after their register.
     - Bench assertions in ``test=core_reset`` and ``test=apb_reset`` that
       no ready is high while its reset is asserted.
   * - R9
     - The size estimate left out hold buffers on the 1,434 macro inputs,
       scan hold buffers and a reset gate on every flop, which put the block
       at 56,000 to 67,000 instances.
     - serious for the size target
     - Only control state is reset. The macros are clocked about 50 ps early
       so that their inputs need no hold buffers. Cells are counted by unit
       and kind at the first synthesis and placement before
       ``WINDOW_BYTES`` is set.
     - Cell counts in ``runs/``, and the hold buffers by kind from
       ``make check-clock``. Run r11 (release 1.0):
       3,590 hold buffers against a goal of 1,200, none driving a macro
       pin. 2,257 are on scan inputs, 566 on port inputs and 767 on data
       paths; 3,283 of them come from the base flow and 307 from the ECO.
       The macros are clocked 92 to 162 ps ahead of the register mean at
       SS and 53 to 101 ps at FF. Run r10f had 3,668. In r10e every scan
       input with a hold buffer was fed from a flop on another clock leaf.
       The cause is the spread of register clock latency (156.3 ps at SS in
       r11, goal 80 ps). A latest-first stitch took the count after the
       tree from 2,033 to 1,844 (r10d), but legalization then failed in the
       bank channels. The tree by placement region of run r13 held
       1,943 hold buffers after global routing, against 3,283 for the stock
       tree at that stage: 1,149 on scan inputs, 752 on port inputs and 42 on
       data paths, with the macros clocked 92 to 142 ps ahead of the
       register mean at SS on the global routes. After its first ECO round
       the routed database held 2,183: 1,368 on scan inputs, 771 on port
       inputs and 44 on data paths (``make check-clock``), with the macros
       90.9 to 139.7 ps ahead of the register mean at SS. Every one of the
       1,354 buffers on shift paths between two flops sat on one of the
       2,600 paths between two clock leaves; none of the 12,766 paths
       within one leaf has a buffer. After its second round it held 2,214
       (1,399 scan, 771 port, 44 data). The chains are now stitched by a
       walk of the clock tree (specification, Test): in run r14 that left
       648 hold buffers after the tree stage and 719 after global routing,
       against 1,700 and 1,943 for r13. The routed base of run r16 (the
       same stages, detailed route and final report) holds 719: 50 on scan
       inputs, 658 on port inputs and 11 on data paths, with the macros
       51.5 to 65.6 ps ahead of the register mean at FF (``make
       check-clock`` on the base variant). After both ECO rounds of r16 the
       design of record holds 740: 66 on scan inputs, 658 on port inputs
       and 16 on data paths, none driving a macro pin, within the goal of
       1,200, with the macros 51.3 to 65.9 ps ahead of the register mean
       at FF and 93.4 to 116.8 ps at SS (``make check-clock`` in r16's
       ``make signoff``, which passes). Most of what is left are the port
       inputs behind the ingress clock gate.

Second review
-------------

A second reading of the plan against the requirements, after RTL freeze,
gave six more cases. Each now has a directed bench run, and each was run on
the frozen RTL first. The ``directed`` run plays cases S1, S2, S5 and S6 in
one simulation, and each also has a vector file of its own
(``+test=queued_read``, ``short_reset``, ``reset_midpacket`` and
``empty_copy``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 28 25

   * - ID
     - Case
     - On the frozen RTL
     - Resolution
     - Covered by
   * - S1
     - A packet's first beat waits in its bank's write queue behind 16 reads
       of that bank while its later beats and link word are written. A
       descriptor pushed on the last beat alone would let a copy read the
       cell's old contents.
     - passes
     - Already handled: the writer counts each queue's outstanding writes
       from the last beat and pushes only when all counts are 0. The rule is
       now written out in the specification, section Descriptor push.
     - ``directed`` and ``queued_read`` (28 rounds, B after 0 to 27 idle
       cycles). A scratch RTL that pushes on the link word alone fails it.
   * - S2
     - A 3 ns core reset just after an ``apb_clk`` edge, never seen by the
       APB side. The core loses its configuration and a waiting counter
       read could hang.
     - passes
     - Already handled: ``cfg_valid`` is a level that the APB side watches,
       and the core reports itself in reset until both requests are low.
       The specification now states that ``core_rst_n`` needs no minimum
       pulse width.
     - ``directed`` and ``short_reset`` (five pulses, readies back within
       16 ``apb_clk`` cycles, reads end with data or ``apb_pslverr``).
   * - S3
     - 256-byte packets with eight 32-byte copies, all starting in one
       bank: ten accesses of that bank in eight cycles.
     - fails, 0.74 and 0.72 beat per cycle
     - Fixed: a read of the bank and cell read in the cycle before is served
       from the bank's read-data registers, which load only after a macro
       read, so the write queue gets the bank (specification, section Read
       reuse).
     - ``same_bank``: 4000 of 4000 beats on both sides after the fix.
   * - S4
     - A 48-byte window after a strip at offset 14 holds 28 bytes, too few
       for a beat, and has no room for the next 32, so the copy hangs.
     - not reached (``WINDOW_BYTES`` is 64)
     - Fixed: the realigner stops elaboration for values other than 64 and
       96 (specification, section Source window).
     - Elaboration with ``WINDOW_BYTES`` = 48 stops in Yosys and Verilator.
   * - S5
     - A core reset in mid-packet. A filter stage that resumed the cut packet
       would pair it with the next packet's list, and so on for ever.
     - passes, under the rule settled below
     - Settled in the specification (section Neighbours after a core reset)
       and the interface guide: the filter stage and the MAC cluster restart
       their side of the ports with a core reset.
     - ``directed`` and ``reset_midpacket`` (ingress cut after 3 of 10
       beats, egress cut after 3 beats with the FIFO full).
   * - S6
     - A copy with no bytes left (offset 0, span 64 on a 64-byte packet) has
       no read and no last beat, and a slice of 0 may select a SLICE
       register of 0.
     - passes
     - Already specified: ``N`` = 0 sends no beat, still completes and counts
       EMPTY, and a resolved slice of 0 means no limit. The writer takes such
       a copy without pushing it (case F5 below).
     - ``directed`` and ``empty_copy`` (empty copies first, last, alone and
       160 in a row), with FREE_CELLS back at 256.

Third review
------------

A reading of release 1.1 against the interface guide found seven more cases.
Each was run on the RTL of release 1.1 with ``WINDOW_BYTES`` of 64 and 96,
with the same result. Each has a bench run of ``python3 tb/run_bench.py``
that fails on that RTL and passes on the repaired one, at both window sizes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 14 28 23

   * - ID
     - Case
     - On release 1.1
     - Resolution
     - Covered by
   * - F1
     - New PROFILE and SLICE values land while a packet waits for its list.
       Its copy used them, because the values were read at the first build
       stage, not at the packet's last beat.
     - fails (40 bytes from byte 64, expected 180)
     - The core keeps the current and the previous set, and each last beat
       carries the epoch of the set in force (specification, section
       Descriptor push).
     - ``config_at_end``
   * - F2
     - A finished packet whose list is late. Its copy count was read at the
       last beat, so the beat stayed in the port register and ingress
       stopped at the next packet's second beat.
     - fails (2A stops after one packet, 2B refuses 351 of 4,009 beats,
       2C locks up)
     - The count is taken with the first descriptor, so a last beat joins
       the finished queue at once.
     - ``late_lists``
   * - F3
     - A packet with B copies followed by B one-beat packets. With four
       finished entries, the fifth last beat was refused while the first
       packet pushed its descriptors.
     - fails (629 of 4,002 beats refused)
     - Eight finished entries, derived from one push a cycle and at most
       eight copies a packet. Sixteen since G4.
     - ``finish_queue``
   * - F4
     - A 103-cell chain being freed while short packets' tails queue behind
       it, and three-cell packets with one-beat copies.
     - fails (egress idle 272 of 719 cycles, and 66 of 106)
     - Named cells freed at the decrement, eight interleaved walkers (R5).
     - ``long_release``
   * - F5
     - Two copies with ``N = 0`` ahead of each sending copy. The scheduler
       dropped at most one a cycle, and the copy queue gives one descriptor
       a cycle.
     - fails (egress idle 46 of 86 cycles)
     - The writer takes copies with ``N = 0`` without pushing them.
     - ``empty_lists``
   * - F6
     - PACKETS read while a list is held back.
     - fails (reads 0, expected 1)
     - PACKETS counts at the handshake of the last beat.
     - ``packet_count``
   * - F7
     - The macro derate scaled the macros' delay arcs only, so the setup
       and hold times at their inputs had no guard band.
     - 50 ps checked as 50 ps
     - Check derates of 1.10 early and late on the three macro masters
       (specification, section Storage).
     - ``check_place`` derate item in CI, and ``make check-derate-bad``

Fourth review
-------------

A second reading against the interface guide found four cases that the
repairs of the third review left or brought. Each was run on the RTL of run
r19 with ``WINDOW_BYTES`` of 64 and 96, with the same result, and each has a
case in the ``directed`` run of ``python3 tb/run_bench.py`` that fails on
that RTL and passes on the repaired one at both window sizes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 14 28 23

   * - ID
     - Case
     - On r19's RTL
     - Resolution
     - Covered by
   * - G1
     - An APB reset while ended packets hold both configuration sets. The
       reset values could not be sent, so writes after the reset completed
       at once, and a packet that ended before them took the first of them.
     - fails (a 200-byte copy of 136 bytes from byte 64, expected all 200)
     - A transfer carries its own copy of the registers. An APB reset
       clears the copy, and the first request after it sends the reset
       values without reloading (specification, section Configuration
       transfer).
     - ``apb_reset_wait``
   * - G2
     - A request raised just before the core reported both sets in use.
       The core refused it until egress moved, and every later PROFILE or
       SLICE write waited behind it with ``apb_pready`` low.
     - fails (a write waited 34 ``apb_clk`` cycles, for as long as egress
       was held)
     - Writes go to the registers and never wait. The request waits in the
       core with its copy, and the configuration-blocked level is removed.
     - ``config_write_wait``, and the write during a transfer in
       ``registers``
   * - G3
     - One-beat last copies of packets of four or more cells. Each chain
       of ``n`` cells needs ``n - 2`` link reads, and the last step of a
       copy waited while eight chains held the walkers' claims.
     - fails (31 beats in 40 cycles; egress idle 124 and 369 cycles with
       copies queued in the two round inputs)
     - Tails waiting for a walker are marked in a 256-bit map at their
       first cell, which they hold until walked, so the map cannot fill and
       no step waits for a release (specification, section Reference counts
       and release).
     - ``tail_release``
   * - G4
     - A one-beat packet whose beat waits in its bank's write queue through
       a run of 15 reads holds back the descriptors of the packets behind
       it, which end one a cycle. Eight finished entries filled. With 16,
       a full bank queue still refused the beat that arrived in the cycle of
       its first write.
     - fails (234 of 4,095 ingress beats refused)
     - 21 finished entries, the longest stay of a packet in the queue
       (see H1), and a full bank queue takes a beat in the cycle in which
       its oldest entry is written (specification, sections Write queue and
       Descriptor push).
     - ``read_run``, ``bank_read_wait``

Fifth review
------------

A reading of run r20 against the interface guide and the targets found three
more cases. H1 was run on the RTL of run r20 with ``WINDOW_BYTES`` of 64 and
96, with the same result, and has a bench run of ``python3 tb/run_bench.py``
that fails on that RTL and passes on the repaired one at both window sizes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 14 28 23

   * - ID
     - Case
     - On r20's RTL
     - Resolution
     - Covered by
   * - H1
     - A packet with eight copies whose last beat waits in its bank's write
       queue through a run of 15 reads. Its descriptors wait at the last
       build stage, and the one-beat packets behind it end one a cycle.
     - fails (96 of 4,064 ingress beats refused, three a round)
     - The queue holds 21 finished packets, the longest stay of a packet
       under the Throughput conditions: all writes are done within 16 cycles
       of its last beat, and at most five of its descriptors are left then
       (specification, section Descriptor push).
     - ``bank_read_wait``, and ``pending_counts`` for the count of every
       entry and bank
   * - H2
     - The Throughput condition allowed a bank to be read on 15 of every 16
       cycles while its queue takes every fourth beat, which no queue holds.
     - condition not met by the design
     - The condition is at most 15 of any 20 consecutive cycles, and every
       beat is then written within 16 cycles (specification, section Write
       queue).
     - the derivation in Write queue, ``read_run``, ``bank_read_wait``
   * - H3
     - The finished queue and the tail map added 709 ``core_clk`` flops,
       and the 31 ``core_clk`` chains of the 32 scan port pairs held 520 and
       521 flops, over the 500 of the targets.
     - fails (31 chains over 500 in r20)
     - 34 scan port pairs, 33 of them for ``core_clk``, and the chain count
       taken from the ports (specification, section Test).
     - ``make handoff-check`` and the chain table of the integration notes
