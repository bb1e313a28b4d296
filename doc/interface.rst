Tejat-QM interface
==================

Tejat-QM takes packets from six Interlaken segment buses, stores them as 512-byte cells in DRAM behind two CXL.mem
ports and sends each queue's packets back out on the Interlaken port they came from. This page gives everything that
is seen at the pins and in the registers. You can verify the design from it alone. Parameter values are those of the
package ``qm_pkg`` (``QUEUES`` = 24, so the queue field ``QW`` is 5 bits wide; a queue number from 24 to 31 is out of range).

All data ports are synchronous to the rising edge of ``clk``. The register port is synchronous to ``mgmt_clk``.
The two clocks are asynchronous to each other.

Clocks, resets and test
-----------------------

============== ====== ===============================================================================
Port           Dir    Description
============== ====== ===============================================================================
``clk``        in     Core clock, 1.1 GHz (0.909 ns) in ``func``, 100 MHz in ``shift``.
``rst_n``      in     Core reset, active low, asynchronous. Hold it low for at least 8 ``clk`` cycles.
``mgmt_clk``   in     Management clock, 200 MHz (5 ns) in ``func``, 100 MHz in ``shift``.
``mgmt_rst_n`` in     Management reset, active low, asynchronous. Hold it low for at least 8 ``mgmt_clk``
                      cycles.
``scan_en``    in     Scan shift enable. Tie to 0 in ``func``.
``test_mode``  in     Test mode. Tie to 0 in ``func``. When 1, the reset synchronizers are bypassed.
``scan_in``    in     29 scan chain inputs.
``scan_out``   out    29 scan chain outputs. They are 0 in the RTL, since chains are stitched by the flow, and
                      carry no function in ``func``.
============== ====== ===============================================================================

Core reset
^^^^^^^^^^

``rst_n`` is synchronized to ``clk`` in both directions, so its assertion and its release both act at a clock edge.
You can count on the following, where edge 0 is the first rising ``clk`` edge at which ``rst_n`` is seen low:

* From edge 3 on, every ``il<k>_rx_ready``, ``cxl<p>_s2m_ndr_ready`` and ``cxl<p>_s2m_drs_ready`` is low, and every
  ``cxl<p>_m2s_req_valid``, ``cxl<p>_m2s_rwd_valid`` and ``il<k>_tx_valid`` is low. A transfer that completes at
  edges 0 to 2 is taken by logic that is still running and is then lost with the rest of the state.
* A TX packet in progress is cut without ``eop``. The controller must discard it.
* Every queue, counter and slice register returns to its reset value. Top registers on the core side (``BASE``)
  return to theirs as well.
* The register port keeps working. An access to ``SCRATCH``, or to an address in blocks 7 to 15, is answered at
  once. Any other access is held until the core reset has ended and is then carried out whole (see
  `Register port`_). An access in flight at edge 0 either takes effect before the reset, which then resets its
  register, or is carried out once after it. Which one is free.

After ``rst_n`` rises, the drain window starts within 6 ``clk`` cycles and lasts exactly 4,096 cycles. During the
window the free list and the link memory are initialized, every S2M message is accepted (``_ready`` high) and
discarded (a bad tag or opcode among them is still counted in ``TAG_ERRORS`` or ``NDR_OPCODE``), no M2S message leaves, and ``_credit`` pulses are ignored. At its end each M2S channel holds 16 credits
and every ``il<k>_rx_ready`` rises. The controllers must have answered every M2S message taken before the reset,
and returned its credit, by the end of the window, since a late response could meet a reused tag and a late credit
pulse would raise a count that has already been reloaded. An RX beat offered in the first cycle that ``rx_ready`` is high is taken.

After a core reset, each slice discards RX beats until it sees a beat with ``_sop``. These beats are counted in
``DROP_FRAMING``. A controller that resumes a packet cut by the reset therefore loses the rest of that packet and
nothing else.

Management reset
^^^^^^^^^^^^^^^^

``mgmt_rst_n`` resets only the register port and the handshake logic behind it. The data path keeps running, and no
register value changes except ``SCRATCH``, which returns to 0. With edge 0 the first ``mgmt_clk`` edge at which
``mgmt_rst_n`` is seen low, ``reg_ack`` is low from edge 3 on. An access in flight completes whole at its target or
has no effect there, and it is never acknowledged. The first access after the reset ends may start at the first
``mgmt_clk`` edge at which ``mgmt_rst_n`` is seen high.

Interlaken ports
----------------

Each of the six ports (k = 0 to 5) has an RX bus into the bridge and a TX bus out of it. A beat carries 16 bytes of
one packet. Byte 0 of a beat is ``_data[7:0]``, byte 15 is ``_data[127:120]``. A packet of L bytes takes
ceil(L/16) beats. The first beat has ``_sop``, the last has ``_eop``, and ``_empty`` gives the unused bytes at the
top of the last beat (0 to 15; 0 on other beats). A one-beat packet has ``_sop`` and ``_eop`` together. A beat is
transferred at each rising ``clk`` edge at which ``_valid`` and ``_ready`` are both 1. The source must not change a
beat until it has been transferred. ``_valid`` must not depend on ``_ready``.

==================== ====== ========= ============================================================
Port                 Dir    Width     Description
==================== ====== ========= ============================================================
``il<k>_rx_valid``   in     1         Beat valid
``il<k>_rx_ready``   out    1         Bridge takes the beat
``il<k>_rx_sop``     in     1         First beat of a packet
``il<k>_rx_eop``     in     1         Last beat of a packet
``il<k>_rx_empty``   in     4         Empty bytes in the last beat
``il<k>_rx_queue``   in     QW        Queue number, read on the ``_sop`` beat
``il<k>_rx_data``    in     128       Packet bytes
``il<k>_tx_valid``   out    1         Beat valid
``il<k>_tx_ready``   in     1         Controller takes the beat
``il<k>_tx_sop``     out    1         First beat of a packet
``il<k>_tx_eop``     out    1         Last beat of a packet
``il<k>_tx_empty``   out    4         Empty bytes in the last beat
``il<k>_tx_queue``   out    QW        Queue the packet left, constant over the packet
``il<k>_tx_data``    out    128       Packet bytes
``il<k>_tx_error``   out    1         With ``_eop``: the packet is damaged and must be dropped
==================== ====== ========= ============================================================

Packet admission
^^^^^^^^^^^^^^^^

RX packets must arrive whole and not interleaved. A packet is admitted at its ``_sop`` beat when all of these hold:

* its queue number is below ``QUEUES``;
* the queue is not stopped (see `Errors`_);
* the queue's admission count is below its discard threshold;
* the free list holds at least 18 cells.

A free-list pointer with a parity error counts among the 18 cells, and in ``FREE_CELLS``, until it is popped and
discarded, so a packet admitted then can wait on RX for a cell that TX frees.

The admission count of a queue is the number of cells allocated to the queue and not yet freed: cells of admitted
packets that are still being written count from the moment they are allocated. A cell is allocated after its first
beat is transferred on RX and before the first RwD that names it. A cell is freed after the DRS of its last line and
at most 8 cycles after that line's first beat is transferred on TX. The checks are made in the order given, and a
refused packet is counted once, under the first check that fails. A packet that is refused, or that turns out longer
than 9,216 bytes, is dropped whole. An oversize packet's cells are freed once its own issued writes and those of
every earlier packet of the port have their NDRs. A packet is never cut: every admitted packet
of at most 9,216 bytes leaves on TX whole. Cells are 512 bytes and a packet starts a new cell, so a packet of L bytes
takes ceil(L/512) cells.

TX order and rate
^^^^^^^^^^^^^^^^^

A slice sends each packet on the TX bus of its own port, with the bytes it received, and the packets of one queue in
the order they arrived. Between queues the order is set by the scheduler: queues of the fast group are served
before queues of the slow group whenever both have a packet ready, and queues within a group take turns packet by
packet. Within a group the queues take turns in ascending queue number, from the one after the queue that the group
served last, wrapping to the lowest. Packets of different queues are never interleaved on TX. A packet becomes eligible only once all its lines
are written and completed at the CXL port, so a packet leaves no earlier than one memory write and one memory read
after its last beat arrived.

Each port carries at least 100 Gb/s of packet bytes in each direction for packets whose length is a multiple of 64
bytes, with a memory that answers within 600 ns at the pins. A packet whose length is not a multiple of 64 reads a
partial last line as a whole line. A 65-byte packet therefore reads two lines, and the 128 reorder slots against a
read loop of about 650 ns give at least 50 Gb/s of packet bytes a port for such packets (about 65% of the packet
rate of a 100 Gb/s Ethernet line).

CXL.mem ports
-------------

Each CXL port (p = 0 or 1) has two M2S channels out of the bridge and two S2M channels into it. A line is 64 bytes.
Byte 0 of a line is ``_data[7:0]``. ``_addr`` holds address bits 51 to 6 of the line.

========================== ====== ======= ==============================================================
Port                       Dir    Width   Description
========================== ====== ======= ==============================================================
``cxl<p>_m2s_req_valid``   out    1       Read request (MemRd) in this cycle
``cxl<p>_m2s_req_credit``  in     1       Returns one Req credit in each cycle it is high
``cxl<p>_m2s_req_tag``     out    16      Tag
``cxl<p>_m2s_req_addr``    out    46      Line address
``cxl<p>_m2s_rwd_valid``   out    1       Write request with data (MemWr) in this cycle
``cxl<p>_m2s_rwd_credit``  in     1       Returns one RwD credit in each cycle it is high
``cxl<p>_m2s_rwd_tag``     out    16      Tag
``cxl<p>_m2s_rwd_addr``    out    46      Line address
``cxl<p>_m2s_rwd_data``    out    512     Line data
``cxl<p>_s2m_ndr_valid``   in     1       Completion of a write
``cxl<p>_s2m_ndr_ready``   out    1       Bridge takes the NDR
``cxl<p>_s2m_ndr_tag``     in     16      Tag of the completed write
``cxl<p>_s2m_ndr_opcode``  in     3       0 (Cmp) expected; any other value is counted and otherwise treated as Cmp
``cxl<p>_s2m_drs_valid``   in     1       Read data
``cxl<p>_s2m_drs_ready``   out    1       Bridge takes the DRS
``cxl<p>_s2m_drs_tag``     in     16      Tag of the read
``cxl<p>_s2m_drs_poison``  in     1       The data is poisoned
``cxl<p>_s2m_drs_data``    in     512     Line data
========================== ====== ======= ==============================================================

M2S flow control
^^^^^^^^^^^^^^^^

The M2S channels have no ready. Each channel of each port starts with 16 credits at the end of the drain window, and
the bridge sends a message only when it holds a credit for it. The controller returns a credit on ``_credit`` as an
entry of its input buffer drains, and it must provide at least 16 entries a channel. Each cycle in which ``_credit``
is high returns one credit. The
controller must never return more credits than it received messages.

S2M flow control
^^^^^^^^^^^^^^^^

An S2M message is transferred at each rising edge at which ``_valid`` and ``_ready`` are both 1. ``_ready`` is a
register output. It is high whenever the port's skid buffer for that channel has room for one more message,
whatever the bridge does in the same cycle, so a ``_ready`` seen high always takes the message offered. When both
ports return a message for one slice on the same channel in the same cycle, one of them waits in its skid buffer for
a later cycle. The order in which the two reach the slice is free.

Addresses, tags and hashing
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A line address within a slice is 16 bits: the cell pointer (13 bits) and the line within the cell (3 bits). The
address of a line at the pins is the concatenation of ``BASE`` (address bits 51 to 25), the slice index (bits 24
to 22) and the line address (bits 21 to 6). Each slice therefore owns 4 MB. The CXL port of a line is address bit 6
XOR bit 9, that is, line address bit 0 XOR bit 3.

A tag's bits 15 to 13 give the slice index. Bits 12 to 0 are the slice's own tag, and responses are routed by bits
15 to 13 alone. A response whose tag names slice 6 or 7 is accepted and discarded, and counted in
``TAG_ERRORS``. A response may come back on either port, and responses may come back in any order.

Memory ordering
^^^^^^^^^^^^^^^

The bridge keeps to these rules, and a memory model may check them:

* A line is read only after its write has completed with an NDR at the bridge.
* A line is written again only after every read of it has returned its DRS, and never while an earlier write of it
  is still outstanding.
* Each tag is unique among the requests outstanding on both ports.

Register port
-------------

The register port is a four-phase handshake on ``mgmt_clk``. You raise ``reg_req`` with ``reg_write``, ``reg_addr``
and (for a write) ``reg_wdata`` stable. The bridge raises ``reg_ack`` when the access is done, with ``reg_rdata``
valid for a read while ``reg_ack`` is high. You then lower ``reg_req``, and the bridge lowers ``reg_ack``. You may
start the next access once ``reg_ack`` is low. The address is a byte address of a 32-bit register, and bits 1 and 0
are ignored.

============== ====== ======= ==================================
Port           Dir    Width   Description
============== ====== ======= ==================================
``reg_req``    in     1       Request
``reg_ack``    out    1       Acknowledge
``reg_write``  in     1       1 for a write, 0 for a read
``reg_addr``   in     16      Byte address
``reg_wdata``  in     32      Write data
``reg_rdata``  out    32      Read data, valid while ``reg_ack`` is 1
============== ====== ======= ==================================

An access takes at most 64 ``mgmt_clk`` cycles from ``reg_req`` to ``reg_ack`` while no core reset is in
progress. ``mgmt_clk`` may stop while no access is in flight and neither reset is held. ``SCRATCH`` and the addresses of blocks 7 to 15 are answered on the ``mgmt_clk`` side, so a core reset
does not hold them. Any other access during a core reset waits until the reset and 8 more ``clk`` cycles have
passed, and is then carried out once. An address that maps to no register reads 0 and ignores writes, and is
acknowledged like any other.

Register map
^^^^^^^^^^^^

Bits 15 to 12 of the address select the block: 0 for the top, 1 to 6 for slices 0 to 5. Other values map to no
register. Counters are 32 bits wide, wrap, and are cleared by a write of any value. A counter counts an event at
most 40 ``clk`` cycles after the slice has taken the beat or message that shows it. An RX beat can wait in the
slice's four-beat input buffer while the slice's line writes are held back. Unlisted bits read 0.
Types: RO is read only, RW read and write, RC a counter that a write clears, and RS a status that a write of any
value restarts.

Top registers (block 0):

========= ================== ===== ========== =========================================================
Offset    Name               Type  Reset      Description
========= ================== ===== ========== =========================================================
0x000     ``ID``             RO    0x54514D01 Identification
0x004     ``SCRATCH``        RW    0          Free for software, reset by ``mgmt_rst_n`` only
0x008     ``BASE``           RW    0          Address bits 51 to 25 of the DRAM region, in bits 26 to 0.
                                              Change it only while no packet is stored.
0x00C     ``STATUS``         RO    -          Bit 0: drain window in progress
0x010     ``TAG_ERRORS``     RC    0          S2M messages whose tag names no slice
0x014     ``NDR_OPCODE``     RC    0          NDRs with an opcode other than Cmp
========= ================== ===== ========== =========================================================

The ``SCRATCH`` register sits on the management side. Every other register sits on the core side and is reset by
the core reset.

Slice registers (block 1 + k for slice k):

========= ======================== ===== ======== ===================================================
Offset    Name                     Type  Reset    Description
========= ======================== ===== ======== ===================================================
0x000     ``STATUS``               RO    -        Bit 0: initialization done. Bit 1: some queue stopped.
0x004     ``FREE_CELLS``           RO    8192     Cells on the free list, bits 13 to 0
0x008     ``DROP_QUEUE_RANGE``     RC    0        Packets whose queue number is ``QUEUES`` or more
0x00C     ``DROP_STOPPED``         RC    0        Packets for a stopped queue
0x010     ``DROP_THRESHOLD``       RC    0        Packets refused by the discard threshold
0x014     ``DROP_RESERVE``         RC    0        Packets refused because the free list held fewer than 18
0x018     ``DROP_OVERSIZE``        RC    0        Packets longer than 9,216 bytes
0x01C     ``DROP_FRAMING``         RC    0        Beats outside a packet (no ``_sop`` seen)
0x020     ``RX_PACKETS``           RC    0        Packets admitted
0x024     ``TX_PACKETS``           RC    0        Packets sent, with or without ``tx_error``
0x028     ``LINK_CORRECTED``       RC    0        Link entries with a corrected single-bit error
0x02C     ``LINK_UNCORRECTABLE``   RC    0        Link entries with an uncorrectable error
0x030     ``POISONED``             RC    0        DRS lines received with poison
0x034     ``FREE_PARITY``          RC    0        Free-list pointers discarded for a parity error
0x038     ``FREE_CELLS_MIN``       RS    8192     Bits 13 to 0: the least value of ``FREE_CELLS`` since the later of
                                                  the last core reset and the last write to this register. A write
                                                  of any data restarts it at the current ``FREE_CELLS``.
0x040     ``STOPPED_0``            RO    0        Stopped queues 31 to 0, one bit each
0x044     ``STOPPED_1``            RO    0        Stopped queues 63 to 32
0x048     ``STOPPED_2``            RO    0        Stopped queues 95 to 64
0x050     ``ERROR_INJECT``         RW    0        One-shot error injection, cleared when used. Bits 1 and 0:
                                                  flip data bits 0 and 1 of the next link entry written.
                                                  Bit 4: flip the parity bit of the next pointer written to
                                                  the free list.
0x400+4q  ``QUEUE_CONFIG[q]``      RW    0x2000   Bits 13 to 0: discard threshold in cells. Bit 16: group,
                                                  1 for fast and 0 for slow.
0x800+4q  ``QUEUE_COUNT[q]``       RO    0        Bits 13 to 0: the queue's admission count
========= ======================== ===== ======== ===================================================

``FREE_CELLS_MIN`` follows ``FREE_CELLS`` in every cycle, so it never reads above a ``FREE_CELLS`` read that
came before it and after its last restart. Its reset value, 8192, is the value of ``FREE_CELLS`` once the free list is initialized; the free list
stays at 8192 during the drain window, so the register reads 8192 from the first access after a core reset until
cells are allocated. Cells that a stopped queue still held and free-list pointers discarded for a parity error leave
the free list until the next core reset, so they lower ``FREE_CELLS`` and count in ``FREE_CELLS_MIN`` like cells
that are allocated. A management reset alone does not change it.

The link entry that ``ERROR_INJECT`` damages is the old tail's when a cell is appended to a queue that holds two
cells or more, and the error is seen and counted only if that entry is later read from the link memory. The
initialization after a core reset uses no injection.

The threshold written to ``QUEUE_CONFIG[q]`` applies to packets whose ``_sop`` is transferred after ``reg_ack``
rises. The group applies to every choice of the scheduler after ``reg_ack`` rises, including packets of the queue
that are already stored. Whether a packet whose ``_sop`` arrives during the access, or a choice made during it,
sees the old or the new value is free.

Errors
------

A DRS with ``_poison`` set is used as it is, and the packet it belongs to leaves with ``tx_error`` on its ``eop``
beat. ``POISONED`` counts the line.

Each link entry carries a (32,26) SEC-DED code. A single-bit error is corrected and counted in ``LINK_CORRECTED``.
An uncorrectable entry stops its queue when its head advance reads the entry, which can be well before TX reaches
that cell. The queue then sends no cell beyond the last one it knows, a packet in progress
ends there with ``eop`` and ``tx_error``, the queue's ``STOPPED`` bit is set, and every later packet for the queue
is dropped and counted in ``DROP_STOPPED`` until the next core reset. A packet that was admitted before the stop but
had not yet become eligible to leave is lost as well. It counts in ``RX_PACKETS`` and in no drop counter. Other
queues are not affected. The cells that the stopped queue still held are lost until the next core reset, which
initializes the free list again. When the next head of a queue is its tail and no append is in flight, the link
entry of the tail is not used, so an advance to the tail never reads an unwritten entry.

A free-list pointer with a parity error is discarded and counted in ``FREE_PARITY``; its cell is lost until the
next core reset.

Where requests meet
-------------------

=============================================== =====================================================================
Case                                            Outcome
=============================================== =====================================================================
Append and advance on one queue, same cycle     Both take effect. The advance sees the appended cell when it
                                                advances onto the old tail.
Both CXL ports return to one slice, same cycle  Both are delivered, one later than the other. The order is free.
Two slices' lines for one CXL port, same cycle  The arbiter grants one a cycle a channel, round robin over slices.
``QUEUE_CONFIG`` write during traffic           The threshold applies to packets whose ``_sop`` follows ``reg_ack``,
                                                and the group to every choice of the scheduler after ``reg_ack``.
                                                For packets and choices during the access the order is free.
Counter write and counter event                 An event in the cycle of the clear or before it is lost with the
                                                clear, and a later one is counted, so the counter ends at 0 or 1.
                                                Which cycle of the access clears it is free.
Register read and a change of its value         The read returns the value of one cycle of the access. Which cycle
                                                is free.
``FREE_CELLS_MIN`` write while cells are        The register restarts at ``FREE_CELLS`` of one cycle of the access
allocated or freed                              and from then on takes the least value of every later cycle, so it
                                                ends at most at the ``FREE_CELLS`` that follows the access. Which
                                                cycle of the access restarts it is free.
Bad tags or opcodes on several channels in one  ``TAG_ERRORS`` and ``NDR_OPCODE`` count each message, from both
cycle                                           ports and both channels.
``ERROR_INJECT`` write while an injection is    The write replaces an injection not yet used. One used during the
armed                                           access takes the old or the new value, which is free, and the value
                                                written is never lost: it is used or stays armed.
Queue stopped while packets for it are not yet  Those packets are lost with the queue's cells. They count in
eligible to leave                               ``RX_PACKETS`` and in no drop counter.
Core reset alone                                See `Core reset`_. The register port keeps working.
Management reset alone                          See `Management reset`_. The data path keeps running.
Both resets together                            Each acts as when alone, and they may be released in either order.
Register access during core reset               ``SCRATCH`` and blocks 7 to 15 are answered at once. Any other
                                                access is held, then carried out once after the reset.
=============================================== =====================================================================

Scan
----

There are 29 scan chains: 4 in each slice (``scan_in[4k+3:4k]`` for slice k), 4 in the top's ``clk`` domain
(``scan_in[27:24]``) and 1 in the ``mgmt_clk`` domain (``scan_in[28]``). In ``shift`` mode (``scan_en`` = 1,
``test_mode`` = 1), each chain shifts one bit a clock edge of its domain. ASAP7 scan flops have only an inverted
output, so a chain inverts a bit at each flop; the chain's length and inversions are given by the flow's chain
report.

Slice partition ports
---------------------

The slice ``qm_slice`` is a hardened partition. Its ports are registered at its pins. These are the ports chip
integration does not see, given for the top's designers.

=========================== ====== ======== =====================================================================
Port                        Dir    Width    Description
=========================== ====== ======== =====================================================================
``clk``, ``rst_n``          in     1        Core clock, and the top's registered synchronous core reset
``scan_en``, ``test_mode``  in     1        Test controls
``scan_in``, ``scan_out``   in/out 4        Scan chains
``rx_*``                    in/out          As ``il<k>_rx_*``. ``rx_valid`` arrives already ANDed with the top's
                                            ready enable.
``tx_*``                    in/out          As ``il<k>_tx_*``
``m2s_req_offer``           out    1        One pulse a line put in the Req output buffer
``m2s_req_offer_port``      out    1        CXL port of that line
``m2s_req_grant``           in     1        One pulse a granted line, in offer order
``m2s_req_valid``           out    1        Granted line leaves, exactly 2 cycles after its grant pulse
``m2s_req_port``            out    1        Its CXL port
``m2s_req_tag``             out    13       Slice tag
``m2s_req_addr``            out    16       Line address
``m2s_rwd_offer``           out    1        As for Req
``m2s_rwd_offer_port``      out    1
``m2s_rwd_grant``           in     1
``m2s_rwd_valid``           out    1
``m2s_rwd_port``            out    1
``m2s_rwd_tag``             out    13
``m2s_rwd_addr``            out    16
``m2s_rwd_data``            out    512
``s2m_ndr_valid``           in     1        NDR for this slice; always taken
``s2m_ndr_tag``             in     13
``s2m_drs_valid``           in     1        DRS for this slice; always taken
``s2m_drs_tag``             in     13
``s2m_drs_poison``          in     1
``s2m_drs_data``            in     512
``cfg_req``                 in     1        One-cycle pulse starts an access; one access at a time
``cfg_write``               in     1
``cfg_addr``                in     12       Byte address within the slice
``cfg_wdata``               in     32
``cfg_ack``                 out    1        One-cycle pulse, at most 8 cycles after ``cfg_req``
``cfg_rdata``               out    32       Valid with ``cfg_ack``
=========================== ====== ======== =====================================================================

A slice holds at most 8 offered and ungranted lines a channel. The top grants each offer exactly once, in order, and
only when it holds a credit of the offer's port, so a slice never needs to check a grant.
