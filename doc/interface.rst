Falcon-RPL interface
====================

This page gives what you see at the ports and registers of ``falcon_rpl``,
fully enough to build a testbench from. The copy rules (strip, slice and
output length) are in :doc:`specification`, section Copy rules, and apply
unchanged here.

Ports
-----

================  =====  =====  =========  =======================================
Port              Dir    Bits   Clock      Meaning
================  =====  =====  =========  =======================================
``core_clk``      in     1                 900 MHz core clock
``core_rst_n``    in     1      async      core reset, active low
``in_valid``      in     1      core_clk   ingress beat valid
``in_ready``      out    1      core_clk   ingress beat accepted at this edge
``in_data``       in     256    core_clk   beat, byte 0 on bits 7:0
``in_last``       in     1      core_clk   last beat of a packet
``in_bytes``      in     6      core_clk   valid bytes in the beat, 1 to 32
``cl_valid``      in     1      core_clk   copy-list entry valid
``cl_ready``      out    1      core_clk   entry accepted at this edge
``cl_port``       in     3      core_clk   tool port, 0 to 7
``cl_slice``      in     14     core_clk   slice length, 0 selects the port's
``cl_profile``    in     3      core_clk   strip profile, 0 to 7
``cl_last``       in     1      core_clk   last entry of a packet's list
``out_valid``     out    1      core_clk   egress beat valid
``out_ready``     in     1      core_clk   beat taken at this edge
``out_data``      out    256    core_clk   beat, bytes at and above
                                           ``out_bytes`` are 0
``out_bytes``     out    6      core_clk   valid bytes, 1 to 32
``out_last``      out    1      core_clk   last beat of a copy
``out_port``      out    3      core_clk   tool port of the copy
``apb_clk``       in     1                 100 MHz register clock
``apb_rst_n``     in     1      async      register reset, active low
``apb_psel``      in     1      apb_clk    APB3 select
``apb_penable``   in     1      apb_clk    APB3 enable
``apb_pwrite``    in     1      apb_clk    APB3 write
``apb_paddr``     in     12     apb_clk    byte address, bits 1:0 ignored
``apb_pwdata``    in     32     apb_clk    write data
``apb_prdata``    out    32     apb_clk    read data
``apb_pready``    out    1      apb_clk    transfer ends at this edge
``apb_pslverr``   out    1      apb_clk    transfer ends with an error
``scan_en``       in     1      both       scan shift enable, 0 in use
``test_mode``     in     1      static     test mode, 0 in use
``scan_in``       in     34     both       scan chain inputs
``scan_out``      out    34     both       scan chain outputs
================  =====  =====  =========  =======================================

Every input drives a register, and every output comes from a register, with
two exceptions. ``out_ready`` selects the load of the egress output
registers in the same cycle. ``in_ready``, ``cl_ready`` and ``apb_pready`` pass
one AND gate with their domain's synchronized reset after their register.

Ingress
-------

A beat is transferred at each ``core_clk`` edge at which ``in_valid`` and
``in_ready`` are both high. A packet is 1 to 16,383 bytes, sent as beats of
32 bytes with ``in_bytes`` = 32, except the last beat, which carries
``in_last`` and 1 to 32 bytes. Bytes of the last beat at and above
``in_bytes`` are ignored. The sender may raise or lower ``in_valid`` at any
edge.

A core reset ends the packet on the port. The filter stage must not send the
rest of a packet that the reset cut. The next beat it sends after the reset is
the first beat of a packet.

Copy list
~~~~~~~~~

Every packet has a copy list of 1 to 8 entries, the last one marked by
``cl_last``. The n-th list belongs to the n-th packet. Lists may be sent
before, during or after their packets, and the block holds 16 entries.
``cl_valid`` may also rise or fall at any edge. Up to 21 finished packets
can wait for their lists. A finished packet whose list is not complete waits
for it, and ``in_ready`` can then fall at a later packet's last beat. The
filter stage must send a list without waiting for any later beat to be
accepted, because ``in_ready`` can stay low until the list is complete.

Lists and packets are counted afresh from a core reset, so the first list
accepted after the reset belongs to the first packet accepted after it. The
filter stage drops the rest of a list that the reset cut. A packet whose list
was sent before the reset, and which is sent after it, needs its whole list
again.

Egress
------

The block sends one copy for each list entry, in the order in which the
packets were accepted and, within a packet, in list order. A copy is
``ceil(N / 32)`` beats with no other copy's beat between them. A copy with
``N = 0`` sends nothing.

``out_valid`` stays high with ``out_data``, ``out_bytes``, ``out_last`` and
``out_port`` unchanged until the beat is taken. ``out_ready`` may change at
any edge. With ``out_ready`` held high, the block sends one beat in every
cycle for as long as copies are queued.

A copy cut by a core reset has no ``out_last`` and is not continued. The MAC
cluster drops it and takes the next beat as the first beat of a copy.

Throughput
~~~~~~~~~~

With ``out_ready`` high, the block takes one ingress beat and sends one egress
beat in every cycle, as long as the copies of the accepted packets need as
many egress beats as the packets bring, every list arrives no later than its
packet, every packet has at least as many beats as copies, the copies never
need a bank on more than 15 of any 20 consecutive cycles, and the packets
held at once, from their first beat to the end of their last copy, fit in the
buffer's 256 cells. A beat that was also read in the cycle before does not
need the bank, so the copies of one packet that each read only its first beat
need the bank once. This holds for every packet length, including 32-byte and
64-byte packets with several short copies and packets of equal length whose
copies are all sliced to 32 bytes, and for every strip profile.

Latency
~~~~~~~

Without contention, the first beat of a copy is on ``out_*`` 17 cycles after
its packet's last beat, or the last entry of its list if that is later, was
accepted. Of these, 6 cycles run from the copy's first read request at the
bank arbiter to the port, against a bound of 7.

Registers
---------

Byte addresses, 32-bit registers. Fields not listed read 0 and ignore
writes. Every register not listed, and every write to a read-only register,
ends with ``apb_pslverr`` and reads 0.

============  ===========  ====  ==========  ======================================
Address       Name         Acc.  Reset       Fields
============  ===========  ====  ==========  ======================================
0x000-0x01C   PROFILE[i]   RW    0           6:0 OFFSET (0 to 127), 14:8 SPAN (0 to
                                             64)
0x020-0x03C   SLICE[p]     RW    0           13:0 LENGTH, 0 means no limit
0x040         STATUS       RO                0 CORE_RESET, 1 CONFIG_BUSY
0x100         PACKETS      RO    0           packets accepted
0x104         COPIES       RO    0           copies whose last beat was sent
0x108         BEATS        RO    0           egress beats sent
0x10C         EMPTY        RO    0           copies with ``N = 0``
0x110         FREE_CELLS   RO    256         free cells of the buffer
0x120-0x13C   PORT_COPIES  RO    0           copies sent to port p
============  ===========  ====  ==========  ======================================

``PROFILE[i]`` is at ``4 i`` and ``SLICE[p]`` at ``0x020 + 4 p``. A write of a
SPAN above 64 ends with ``apb_pslverr`` and changes nothing. Every PROFILE or
SLICE write, a refused one too, starts a configuration transfer. The counters
count in the core domain, wrap at 2^32 and clear on a core reset. PACKETS
counts a packet at the edge that accepts its last beat, and EMPTY a copy with
``N = 0`` when the core takes it from its list. BEATS, COPIES and PORT_COPIES
count at the egress transfer. A counter read includes an event when its
snapshot is taken 3 cycles (PACKETS, EMPTY) or 4 cycles (BEATS, COPIES,
PORT_COPIES) or more after it.

Access timing
~~~~~~~~~~~~~

=======================  =====================================================
Access                   Completion
=======================  =====================================================
read of PROFILE, SLICE,  first access cycle (no wait state)
STATUS, unmapped
write of PROFILE, SLICE  first access cycle (no wait state)
(a refused write too)
write of STATUS, a       first access cycle, with ``apb_pslverr``
counter or an unmapped
address
read of a counter        after the core's snapshot returns, about four
                         ``apb_clk`` cycles; at once with ``apb_pslverr`` and
                         zero data when the core is in reset
=======================  =====================================================

When STATUS reads CONFIG_BUSY = 0, the core holds every configuration value
written before that read.

Requests that meet
------------------

===============================  ==============================================
Case                             Outcome
===============================  ==============================================
bank read and write in one       The read is done. The write waits in the write
cycle                            queue. Only ``in_ready`` can show it.
link read and link write         The read is done and the write waits. A read
                                 never targets a link word with a write
                                 pending, so its data is never stale.
configuration write while        Copies whose packets ended before the value
copies are queued                landed keep the old value. A value can land
                                 from the start of the write's last access
                                 cycle, before the write completes. Packets
                                 whose last beat is accepted after CONFIG_BUSY
                                 has read 0 use the new one. In between the
                                 order is free. The core holds two sets. A
                                 transfer that would need a third waits, with
                                 CONFIG_BUSY at 1, until the packets that
                                 ended under the older set have their
                                 descriptors built (their lists complete and
                                 room in the copy queue). PROFILE and SLICE
                                 writes complete without wait states
                                 meanwhile. Do not wait for CONFIG_BUSY = 0
                                 before sending the lists of packets already
                                 accepted.
counter read and counter         The snapshot holds every increment up to the
increment                        cycle in which the core takes it. An increment
                                 in that cycle is either in or out (free).
APB access during APB reset      No access completes while ``apb_rst_n`` is low
                                 or until its synchronizer releases. An access
                                 that is held then completes normally.
configuration write during       Completes at once, and the value is sent when
core reset                       the core leaves reset.
counter read during core reset   Ends with ``apb_pslverr`` and zero data.
ingress beat or list entry at    Not accepted: the ready is low from the
the edge at which the core       asserting edge of ``core_rst_n``.
reset is asserted
egress during core reset         ``out_valid`` is low from the first
                                 ``core_clk`` edge of the reset. A copy cut
                                 by the reset has no ``out_last``.
===============================  ==============================================

Reset of one domain alone
-------------------------

==============  =============================================================
Event           What you see
==============  =============================================================
core reset      Every packet, list and copy held by the core is dropped and
                the counters clear. After ``core_rst_n`` rises, ``in_ready``
                and ``cl_ready`` stay low until the register file has sent
                the configuration again, at most 9 ``apb_clk`` cycles. The
                first beat and entry accepted then start a new packet and a
                new list. FREE_CELLS reads 256. The filter stage and the
                MAC cluster restart their side of the ports with the reset,
                as described under Ingress, Copy list and Egress.
APB reset       The registers return to 0, and the reset values are sent
                to the core ahead of any value written after the reset. ``in_ready`` and ``cl_ready`` fall within one
                ``apb_clk`` period and 4 ``core_clk`` cycles after
                ``apb_rst_n`` falls, and rise within 4 ``apb_clk`` and 4
                ``core_clk`` cycles after it rises. A packet whose last beat
                is accepted before they fall may use the old values. One
                whose last beat is accepted after they rise uses the reset
                values, and waits for them to land. Copies already queued
                keep running with the values they were built with.
==============  =============================================================

Idle state
----------

After the last beat of the last copy leaves the port, FREE_CELLS reads 256 at
most 3 ``core_clk`` cycles per cell then still taken.
