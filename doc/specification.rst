Tejat-QM specification
======================

Tejat-QM is the packet buffer of a buffer-expansion chiplet that sits beside a switch die. It takes packets from six
100 Gb/s Interlaken segment buses, keeps each queue as a linked list of 512-byte cells in DRAM behind two CXL x16
ports, and sends the packets of each queue back out on the port they came from. The chiplet acts as the CXL.mem host.
The block is built in ASAP7 for a 1.1 GHz core clock at SS, 0.63 V, 100 C, as six copies of one hardened slice
joined to the CXL ports by a top level.

This page describes how the block works inside, how it is laid out and clocked, and where its main sizes and margins
come from. Everything you see at the pins and in the registers is given in the Tejat-QM interface, and this page
does not repeat it.

Data flow
---------

Each slice serves one Interlaken port and owns 8,192 cells of 512 bytes, or 4 MB of DRAM. A packet passes through
the slice in two halves. The enqueue half writes its lines to memory and links its cells to the tail of its queue.
The dequeue half reads lines from the heads of the queues and sends them out in order. The two halves share only
the free list, the link memory and the queue table.

Enqueue
^^^^^^^

The segmenter checks each packet at its ``_sop`` beat against the admission rules given in the interface (section
Packet admission). It registers the decision while the ``_sop`` beat waits behind the last beat of the packet
before, and counts a cell that this last beat takes, so the decision costs no cycle. Each line write waits in the
four-entry RwD output buffer until the top grants it, about nine cycles later, and the segmenter takes no beat while
all four entries are in use. Back-to-back packets enter at one beat a cycle when they need a line write for three
beats or more. Packets of up to 32 bytes, and of 65 to 80 bytes, enter more slowly (one-beat packets at 0.44 beats a
cycle, 32-byte packets at 0.80 and 80-byte packets at 0.83, with one port in use and a 20-cycle memory). It then
packs the 16-byte beats into 64-byte lines. A packet always starts a new cell, and a cell
holds up to eight lines. The allocator hands out cell pointers from a pop prefetch buffer in front of the free-list
FIFO. Each full line, and the packet's last line whether full or not, is put into the slice's RwD output buffer as
a write. Its line address is the cell pointer followed by the line's index within the cell.

The write tracker holds a descriptor for each cell of a packet in flight, 128 entries in all. Once the packet's
last beat has arrived and all of its line writes have been completed by NDRs, the tracker passes the
packet's cells to the append port of the queue table in arrival order. A packet becomes visible to the dequeue half
only then, because CXL.mem does not order a read behind an incomplete write to the same address.

A queue's admission count rises when a cell is allocated, not when it is appended. Cells still waiting in the
write tracker therefore count against the discard threshold. A packet that grows past 9,216 bytes (18 cells) is
dropped whole. Its cells go back to the free list only after all writes already issued for them have their NDRs, so
that no cell is handed out again while an old write to it is still outstanding.

Cells and the link memory
^^^^^^^^^^^^^^^^^^^^^^^^^

A queue is a singly linked list of cells. The link entry of a cell describes the cell after it, so one write to the
old tail's entry appends a cell. An entry holds the next pointer (13 bits), the next cell's line count (3 bits), an
end-of-packet bit and the byte count of the packet's last line (6 bits). These 23 bits are protected by a (32,26)
SEC-DED code, whose three remaining data bits are zero.

Four entries share each 128-bit word of the link memory, and the macros have no write mask. An append is therefore
a read-modify-write of the word. The link memory keeps a small write buffer that merges appends to the same word
and forwards its contents to any later read of that word.

When the next head of a queue is its tail and no append is in flight, the tail's entry has not been written yet and
is not used. The link memory is also initialized during the drain window after each core reset, so that no read
meets an entry that was not written.

Queue table and head advance
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The queue table is a multiported register file with one entry for each of the ``QUEUES`` queues. An entry holds the
head and its descriptor, the prefetched next head and its descriptor, the tail, the admission count, the discard
threshold and the group. With the next head already in the table, an advance reads the link entry that follows it
at once instead of first reading the entry of the head.

An advance moves a queue's head on by one cell. It is a single loop of four cycles:

===== ============================================================================
Cycle Step
===== ============================================================================
1     Read the queue's entry from the table
2     Read the link memory at the prefetched next head
3     Select the entry from the 128-bit word and correct it (SEC-DED)
4     Write the new head, next head and their descriptors back to the table
===== ============================================================================

The table forwards its own pending writes, so an append and an advance on the same queue that are in flight
together see each other's result. When an advance reaches a cell that is the old tail of an append still in
flight, the select stage takes the next pointer and descriptor from that append and not from the link memory,
because the append's read-modify-write has not landed yet. Waiting for it to land would stretch the loop to six
cycles. The loop's bound is derived under `Head advance`_.

Dequeue and reorder
^^^^^^^^^^^^^^^^^^^

The dequeue engine chooses the next packet to send. Queues of the fast group are served ahead of the slow group
whenever both have a packet ready, and the queues within a group take turns packet by packet. This strict priority
of fast over slow queues is that of the shared-memory ATM switch fabric in *Property Verification Using Theorem
Proving and Model Checking* (EE Times), whose memory manager keeps a fast and a slow queue for each output port,
each with a discard threshold (description of the switch fabric, before the section Switch specification).

The engine issues line reads ahead, across cells, packets and queues, for as long as the reorder buffer has a free
slot. Each read takes the next slot in order. Its DRS can come back on either CXL port and in any order, and is
written into its slot by tag. The buffer reads the lines out in slot order, and a slot is freed as its line is read.
A line goes into the TX line register, from which up to four beats a line go out on the TX bus, or into one of two
held line registers behind it while the line register is still sending. A read needs a held register that is free
after the current cycle's load, so the next line is read while the line register and one held register are busy,
and TX moves one beat a cycle while the buffer holds the next line, after lines of one beat too. Reads go ahead of
DRS writes. A DRS whose bank is being read, or whose bank an older DRS takes, waits in one of two park registers
of one line until its bank is free, and a read waits only in a cycle in which both parked DRS and a new one all
need its bank. A cell pointer goes back to the
free list once the cell's last line has entered the TX line register, so that a cell is never written while a read
of it is outstanding. The free list takes a cell in every cycle, since the cell that comes in while it writes a
full gather word starts the next one. The release queue holds two cells for it, and a line that ends a cell waits
in its held register only while both entries are full. ``TX_PACKETS`` counts each ``_eop`` beat as it is
transferred on TX.

Arbitration and lanes
^^^^^^^^^^^^^^^^^^^^^

A slice keeps each M2S message in an output buffer (at most 8 a channel) and offers it to the top with a
pulse that names the message's CXL port. The port of a line is address bit 6 XOR bit 9, so one-line cells spread
over both ports. Each cycle the arbiter in the top computes one matching of slices to ports, with at most one Req
grant and one RwD grant for each slice and for each port. It takes the slices in round robin, and grants only
against M2S credits, counting grants in flight as used. A slice sends a granted message exactly two cycles after
its grant.

Each CXL port has an eastbound lane that carries one Req and one RwD a cycle, and a westbound lane that carries one
NDR and one DRS a cycle. The lanes run along the band at the south of the die and merge column by column through
three stations, one under each column of slices. Every path from a slice port register to a CXL pin has the same
number of register stages, with the eastern columns padded. A grant therefore maps to exactly one lane slot at the
pins, two grants never meet in a lane, and the top keeps no data buffer for a slice. The CXL port adds ``BASE`` and
the slice index to the address, and the slice index to tag bits 15 to 13.

Westbound, S2M messages land in registered skid buffers of two entries a channel, and each ``_ready`` is a register
set from the fill level of its buffer. Responses are routed to a slice by tag bits 15 to 13 alone. When both ports
return to one slice on the same channel in the same cycle, one of the two messages waits a cycle in its skid buffer.

Errors
^^^^^^

A poisoned DRS line, an uncorrectable link entry and a free-list pointer with a parity error are handled as the
interface describes (section Errors). An uncorrectable link entry stops only the queue it belongs to. A pointer
with a parity error is discarded. The cells lost in either case come back with the free-list initialization at the
next core reset.

Free-list low-water mark
^^^^^^^^^^^^^^^^^^^^^^^^

``FREE_CELLS_MIN`` (Tejat-QM interface, section Register map) is a 14-bit register in ``slice_regs``, which
compares it with the allocator's free-list count. Each cycle it takes the count when the count is
lower, and a write to its address loads the count of that cycle. The core reset loads 8,192, which the count holds
through the drain window.

The register is read through the slice's read multiplexer like every other. Its flip-flops are full scan, like
all others.

Levels and instances
--------------------

The slice ``qm_slice`` is hardened once and placed six times. The sizing parameter is ``QUEUES`` in the package
``qm_pkg``, accepted from 24 to 96 and set to 24. The slice is instantiated with no parameter override.

========== ========== ============================ ============== ======================
Level      Module     Instances                    Planned cells  Macros
========== ========== ============================ ============== ======================
Slice      qm_slice   ``u_slice0`` to ``u_slice5`` 45,000 each    16 each
Top        tejat_qm   top                          35,000         96, in the six slices
========== ========== ============================ ============== ======================

The plan took ``QUEUES`` = 64, but the first synthesis gave 83,472 cells a slice at that value (run record First
synthesis of both levels). Only the queue table depends on ``QUEUES``, and 24 is the accepted value nearest the
planned 45,000 cells, so the planned size holds at 24. The slice RTL of commit 3bfd15a synthesizes to about 46,200
cells, and that of release 1.4 to 50,439 with the reorder buffer's two held line registers. The unit sizes below are the
plan's.

Slice units:

=================== ================================================================================= ========
Unit                Function                                                                          Cells
=================== ================================================================================= ========
``segmenter``       Admits packets, packs beats into lines, cuts cells of up to 8 lines, issues       4k
                    line writes
``allocator``       Free-list FIFO of 8,192 pointers in 4 banks, pop prefetch and push gather         2k
                    buffers
``write_tracker``   Holds cell descriptors until a packet is whole and written, then appends its      6k
                    cells in arrival order (128 entries)
``queue_table``     Register file of ``QUEUES`` entries                                               15k
``link_memory``     8 banks of four entries a word, SEC-DED, read-modify-write with forwarding        4k
``dequeue_engine``  Fast group over slow group, round robin within a group, line reads ahead          4k
``reorder_buffer``  128 line slots in 4 macros, in-order release, frees cell pointers                 4k
``slice_port``      M2S output buffers until granted, S2M inputs, tags, drain window                  4k
``slice_regs``      Thresholds, groups, counters and status on the ``cfg_`` bus                       2k
=================== ================================================================================= ========

Top units:

================== ================================================================================= ========
Unit               Function                                                                          Cells
================== ================================================================================= ========
``station`` (3)    Registers its two slices' M2S buses, merges granted lines onto the eastbound      3 x 6k
                   lanes, delivers westbound lanes to its slices
``cxl_arbiter``    One matching of slices to ports a cycle, round robin, against credits             3k
``cxl_port`` (2)   CXL registers, credit counters, address assembly, S2M skid buffers                2 x 4k
``reg_block``      Register port on ``mgmt_clk``, crossing to ``clk``, ``cfg_`` master, top          3k
                   registers
================== ================================================================================= ========

Clocks and modes
----------------

======== ============ ============= ========================================================
Clock    ``func``     ``shift``     Drives
======== ============ ============= ========================================================
clk      0.909 ns     10 ns         Slices, stations, arbiter, CXL ports, core side of the
                                    register block
mgmt_clk 5.0 ns       10 ns         Front end of the register port
======== ============ ============= ========================================================

The two clocks are asynchronous. The clock uncertainty is 27 ps for setup and 8 ps for hold in both modes. There
are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift``, both are 1 and the tester drives both
clock ports at 100 MHz. Each scan chain stays within one clock domain, so no lockup latches are needed. In
``shift`` the tester drives ``rst_n`` on the core clock like any other input. ``mgmt_rst_n`` reaches the registers
of both clocks through its bypassed synchronizers, so it is bounded to one core period from its pin, and the
tester changes it only while both clocks are low.

The slice's ``func`` constraints time the scan data ports (``scan_in`` and ``scan_out``) as ordinary ports, 182 ps
outside the slice. The top's ``func`` constraints give the paths from ``scan_in`` and to ``scan_out`` two cycles for
setup, because the slices' chain heads and tails lie up to 1,100 um from the west-edge pins. This is safe, since with
``scan_en`` at 0 a scan input reaches only deselected scan inputs of the flops, and a chain output carries no
function. The equivalence check of the stitched netlist against the RTL holds ``scan_en`` at 0 and so proves that no
register or output depends on them.

Clock gating uses the ``clock_gate`` wrapper around the kit's integrated clock gate. Its scan enable holds the gate
open while ``scan_en`` is 1.

Resets
------

The core reset ``rst_n`` and the management reset ``mgmt_rst_n`` are active low and asserted asynchronously. Each is
brought into its clock domain in the top by a ``reset_sync`` instance, which resamples the assertion as well as the
release. A flop that uses the reset then changes only at a clock edge, and no D path or ready sees an asynchronous
edge. ASAP7 scan flops have no reset pin, so the scan flops take their reset in the D path. The synchronizers use
flops with an asynchronous reset and are kept out of the scan chains. In ``test_mode`` they are bypassed.

The bypass is a module of its own, ``reset_bypass``, built from an inverter and an AO22 of the kit. In ``func``
its ``test_mode`` input holds low the AND term that takes the raw reset, so no path leads from the reset pin past
the synchronizer. Left to synthesis, the core reset's multiplexer was built with a redundant term of both data
inputs, and that term kept such a path open.

The slices receive a registered copy of the synchronized core reset from the top. A slice registers it again at
its pin and gives each unit a copy of its own, so the units see the reset two cycles after the slice pin and no
path from the pin fans out to the whole slice. The ready outputs toward the controllers are registers, and they are
lowered at least one cycle before the logic behind them enters reset. What this means at the pins, edge by edge, is
given in the interface (sections Core reset and Management reset).

After a core reset, the block spends a drain window of 4,096 cycles before it takes traffic. During the window the
free list and the link memory are initialized, every S2M message is taken and discarded, and no M2S message leaves.
At its end each M2S channel is given 16 credits. Each slice then discards RX beats until it sees a ``_sop``, to avoid
taking the rest of a packet that the reset cut.

A management reset resets only the register port and the handshake behind it. The core side of that handshake runs
on ``clk`` but is reset by the synchronized management reset. A core reset only holds back a ``cfg_`` access, and an
access that the core reset cut is issued again once the reset ends.

Memories
--------

Every memory is single-port, with one access a cycle and read data in the next cycle. The RTL reaches the macros
only through the wrappers ``sram_256x128`` and ``sram_64x256``. The kit ships an empty model for
``fakeram7_64x256``, so the project provides a simulation model of it. The macros' timing views exist only at the
typical corner, so the figures that rest on them are estimates.

============== =================== ===== ============= ========== =====================================================
Store          Macro               Count Size (um)     Power      Organization
============== =================== ===== ============= ========== =====================================================
Free list      ``fakeram_256x128`` 4     16.72 x 84.0  4 mW each  1,024 words of eight 16-bit slots (13-bit pointer,
                                                                  parity, two spare bits)
Link memory    ``fakeram_256x128`` 8     16.72 x 84.0  4 mW each  8,192 entries of 32 bits, four to a word
Reorder buffer ``fakeram7_64x256`` 4     33.25 x 46.8  2.5 mW     Two banks of two macros, one 512-bit line a slot,
                                                       each       bank chosen by the slot's low bit
============== =================== ===== ============= ========== =====================================================

The free list reads and writes whole words. A pop fills the prefetch buffer with eight pointers, and the push
gather buffer collects eight freed pointers before it writes them back.

Floorplan
---------

The die is 822.4 x 523.3 um, with its long edge to the south (run record First full pass). The six
slices stand in two rows of three, all in orientation R0, above a band of top logic 110 um tall that runs the full
width of the die along the south edge. Column c holds slice 2c in the south row and slice 2c+1 in the north row.
The channels between slices are just under 12 um wide.

======== ====== ========= =====================
Column   x (um) South row North row
======== ====== ========= =====================
0        0.4    slice 0   slice 1
1        278.2  slice 2   slice 3
2        556.0  slice 4   slice 5
======== ====== ========= =====================

All slice signal pins are on the slice's south edge. A south-row slice faces the band directly. A north-row slice
reaches the band on M7 over the slice below it, which uses only M1 to M6. The band holds a station under each column,
the register block at its west end, and the arbiter and the CXL registers at its east end. The detailed coordinates
are in the Tejat-QM floorplan document.

Pins
^^^^

======= ========================================================================================================
Edge    Pins, in order
======= ========================================================================================================
South   IL0 and IL1 under the west part of column 0, IL2 and IL3 under that of column 1, ``clk`` under column 1's
        slice clock pins, IL4 and IL5 under the west part of column 2, then CXL0 and CXL1 in the east 140 um on
        M5 and M7
West    Resets, ``mgmt_clk``, register port and scan, within the height of the band
======= ========================================================================================================

At ``QUEUES`` = 24 the south edge carries 4,082 signal pins. The six Interlaken ports take 283 each (141 RX, 142
TX) and the two CXL ports 1,192 each. The order is set by the controllers and not by the placement of the slices.

Macro rows
^^^^^^^^^^

In each slice the twelve 256x128 macros (eight of the link memory, four of the free list) stand along the north
edge in six pairs. The west macro of each pair is mirrored so that both pin edges face a shared channel about 10 um
wide, which leaves about 5 um in front of each pin edge for hold buffers. The four reorder-buffer macros stand near
the south edge, beside the TX and S2M logic that they feed. The standard tap script skips rows shorter than 14 um
beside a macro, so taps in those channels are placed by the floorplan script.

Clocking
--------

``clk`` enters on the south edge under the middle column's slice clock pins. A trunk of repeaters runs from it to
that column's branch point, where it splits into a west and an east leg of equal length to the outer columns'
branch points. From each branch point a feed runs north to the ``clk`` pin on each of the column's two slices,
and a leaf tree serves the column's station, with the arbiter and the CXL ports in the east column. The feeds to the
north-row slices cross the south-row slices on M7 with the rest of those slices' wires. Inside the slice a tree is
built once, and its insertion delay is carried in the slice's Liberty view. Delay between each branch point and its
leaf tree makes up for that latency, so a slice's port registers and its station's registers share the clock path
up to their branch point. The Tejat-QM floorplan (section Clock distribution) derives the arrivals.

The skew between slice port registers and top registers must be at most 120 ps. It is measured on the flat design
with extracted parasitics, in all six placed contexts, and the same 120 ps is counted in the Interlaken budget at the
slice port (see `Interlaken budget`_). ``mgmt_clk`` has a separate small tree in the register block at the west end.

The port budgets count from the mean clock arrival at the block's port registers, at each corner. Chip integration
must clock the controllers to match that arrival. The requirement and the way the hand-off constraints carry it
are given in the Tejat-QM integration notes (section Clock).

Sizes and margins
-----------------

The outlines are those of the frozen RTL's floorplan. The other figures are planned values, and the figures measured
on placed and routed designs are recorded with the runs that made them. The first full pass (run record First full
pass) measured the skew at 62.3 ps, the Interlaken time outside the slice at 611.0 ps, the station time outside the
slice at up to 628.2 ps, over its 450 ps, and the IR drop at 0.84% in the slice. The top's layout of 529a046 (run
record Top band buffers) measured the skew at 68.5 ps, the Interlaken time outside the slice at 551.4 ps and the station
time at up to 490.9 ps, still over its 450 ps. Sign-off's figure for the top's IR drop, 6.6%, rests on each slice's
power drawn at one point (``tejat_qm:ir`` in the pending list); the project's own check (``make ir-top``) finds the
top's grid 2.62% down at the north-row slices on VDD, over the top's 2.5%.

================================ ========================= ===============================
Item                             Value                     Derived in
================================ ========================= ===============================
Slice outline                    266.0 x 200.1 um          `Slice outline`_
Die outline                      822.4 x 523.3 um          `Slice outline`_
Band height                      110 um                    `Band height`_
IR drop, slice and top           0.5% and 2.5% of 0.63 V   `IR drop`_
Interlaken budget at slice port  690 ps                    `Interlaken budget`_
Interlaken time inside the slice about 190 ps              `Interlaken budget`_
CXL time inside the top          432 ps                    `CXL path`_
Reorder buffer                   128 slots                 `Reorder buffer`_
Head advance                     4 cycles, limit 5         `Head advance`_
M2S credits                      16 a channel              `Credits`_
Drain window                     4,096 cycles              `Drain window`_
================================ ========================= ===============================

Slice outline
^^^^^^^^^^^^^

The width is set by the north macro row. Twelve macros 16.72 um wide, with a 10 um channel in each of the six
pairs, need 12 x 16.72 + 6 x 10 = 260.6 um, and the halos at the slice edges bring that to 266 um.

The height follows from 62% utilization at the floorplan, counting standard cells, macros and taps over the core.
Before the RTL existed, the plan estimated it with the scan flops as the only certain cells:

======================================================= ===========
Item                                                    Area (um2)
======================================================= ===========
Slice, 266 x 192 um                                     51,072
Placed objects at 62%                                   31,665
Macros, 12 x 16.72 x 84.0 + 4 x 33.25 x 46.8            23,080
Left for standard cells and taps                        8,585
Scan flops, about 11,600 at 0.3645 um2                  4,243
Left for the other cells and taps                       4,342
======================================================= ===========

A slice of 258 um, as first planned, left only 6,994 um2 for cells. That estimate gave a slice of 266 x 192 um and
a die of about 826 x 510 um.

The floorplan derives the slice height from the synthesized netlist. The RTL is frozen at commit c251758 (see
`RTL freeze`_), whose slice netlist (46,209 cells) gives 737 rows and an outline of 266.000 x 200.070 um at 61.84%
starting utilization. Three columns with channels of 11.8 um, two rows with a channel of 11.9 um and a band of
110.2 um then make a die of 822.420 x 523.260 um, a ratio of 1.57 and an area of 0.4303 mm2. Both outlines were
measured by the floorplan stages of the layout run at commit 709f274 (run record First full pass). The derivation,
to the row and the site, is in the Tejat-QM floorplan (section Outline).

RTL freeze
^^^^^^^^^^

The RTL of both levels is frozen at commit c251758. Its last change starts the design's checks at the first reset
and leaves the logic as it was, so both levels synthesize to the same netlists as at commit 3bfd15a. From then on an
RTL change needs a reason from a report, a review, a failing test or a new requirement of the interface, given in
its commit message. A new requirement goes into the interface first and gets a review of its own (Tejat-QM design
review). Changes to the testbench, the constraints and the layout scripts go on.

============ ===================================================================================================
Commit       Change after the freeze, and the report line that called for it
============ ===================================================================================================
2f0014b      The design's checks start after four cycles of reset in a row. Sign-off's gate-level runs of the top
             failed from random starts two cycles in (``slice_port.sv:281: Assertion failed in
             tb_tejat_qm.dut.u_u_slice0.u_slice_port``), from a reset pulse made of the starting values of the
             registers that the reset passes through. The logic and both netlists are unchanged.
ea9a1de      The test bypass of ``reset_sync`` is a ``reset_bypass`` instance of two kit cells (INVx1 and AO22x1)
             in place of the ``?:``. Sign-off's crossings check of the top failed on ``reset/rst_n``, because
             synthesis built the core reset's bypass as an OA222 with a redundant term of ``rst_n`` and the
             synchronized reset. A path from ``rst_n`` then reached the station registers in ``func``, although
             ``test_mode`` = 0 blocks it logically. In the AO22, ``test_mode`` = 0 holds low the input beside
             ``rst_n``. On the synthesized top of ea9a1de the check finds the raw resets only at the six
             synchronizer stages. The slice netlist is unchanged. The top's netlist has 33,858 cells (34,306
             before) and is proved equal to the RTL of both commits.
b60c3d9      ``FREE_CELLS_MIN`` at offset 0x038 of each slice (first in e67d54e with a read register of its own,
             which the ECO's trial missed by up to 88 ps at the ``cfg_rdata`` outputs). Software that sets the
             discard thresholds needs the lowest level of each free list, which it cannot sample often enough
             through ``FREE_CELLS``. The top's RTL and netlist are unchanged.
dd4b823      The reorder buffer reads the next line while the line register sends, into a held line register
             when the line register is busy, the segmenter decides a packet while its ``_sop`` beat waits behind
             the packet before, and ``TX_PACKETS`` counts the transfer of each ``_eop`` beat. The bench's rate
             cases failed: TX left 475 idle cycles in three 9,216-byte packets and carried 0.77 to 0.80 beats a
             cycle with long packets on six ports, RX took 0.800 beats a cycle of back-to-back 64-byte packets,
             and ``TX_PACKETS`` read 2 with TX held.
6d63361      The pin register's clock gate of the reorder buffer opens without ``tx_ready``, which picks the
             register's data instead. The fresh slice layout of dd4b823 missed setup by 13.2 ps on ``tx_ready``
             to that gate's enable, because the tree clocks the gate about 130 ps before the port registers.
dde0499      The reorder buffer has two held line registers and a release queue of two cells. The bench's case of
             700 stored packets of 65 to 80 bytes left an idle TX cycle after each packet (0.845 beats a cycle),
             because a read behind a held line of one beat had a single cycle, which a DRS write to the same bank
             took.
f296583      The free list takes a cell in the cycle that writes its gather word, and a DRS waits in a park
             register while its bank is read. The bench's case of 700 stored packets of 1 to 16 bytes, with a
             memory that answers 20 to 40 cycles after each request, left 12 to 14 idle TX cycles in the 120
             from the first beat, once in nine cycles for a release that the free list refused and once for each
             DRS write to the bank of the next read.
bfab472      The reorder buffer has a second park register, and each bank takes its oldest waiting DRS. The
             bench's case of one-beat packets ahead of long ones, with the memory of 20 to 40 cycles, left an idle
             TX cycle at seed 1, where a parked DRS and a new one both needed the bank of the read.
============ ===================================================================================================

Released layouts
^^^^^^^^^^^^^^^^

The slice is laid out from the start by the flow that CI runs, at the same thread count, so CI's slice layout is
the released one. The top keeps release 1.1's layout and netlist, built again from its commit (7e8d072). Its GDS is
merged again with the new slice, and its views are written again with the slice's timing views. The slice's
abstract must stay as release 1.1's (``make eco-lef-check``), so that the top's wires still meet its pins, and the
top's sign-off runs with a ``[frozen]`` table whose start is release 1.1's routed netlist.

Release 1.2's slice was a functional ECO of release 1.1's routed slice (run record Functional ECO). Its scripts
(``scripts/eco_netlist.py``, ``flow/stages/eco_function.tcl`` and the hook that the tools' notes name) stay in the
tree and run at commit d484063 (``make eco-base eco`` there). From release 1.3 on, the slice is laid out afresh with
each RTL change, because that of release 1.3 added 542 registers behind a clock gate of their own, which the patch
left without a clock tree (run record Release 1.3).

Band height
^^^^^^^^^^^

The band's height is set by the lane wires that run east-west along it on M4 and M6. Each CXL port has about 584
eastbound wires (Req and RwD with tag, address and 512 data bits) and about 547 westbound (NDR and DRS), so the two
ports need about 2,260. The offer and grant wires of the six slices, the ``cfg_`` bus and the resets bring the count
to about 2,440.

M4 has a pitch of 48 nm and M6 one of 64 nm, which gives 36.5 tracks a micrometre on the two layers together. The
straps and the router's derating leave about 70% of them. A 100 um band would then hold about 2,550 usable tracks
and be 95% full before any of the wiring inside the stations. At 110 um it holds about 2,810, and the lanes fill 87%.

The north-row slices cross the south row on M7. About 1,600 wires over a width of 266 um take 38% of the 4,150 M7
tracks there. The global route of the placed top gives a mean M7 demand of 37.4% over the south-row slices (run
record Top floorplan and placement, run 11).

The same count sets the slice abstract. At ``QUEUES`` = 24 a slice bus is 1,404 bits (RX 141, TX 142, Req 34, RwD
546, NDR 14, DRS 527), and with the ``cfg_`` bus, scan, clock and reset the slice floorplan places 1,495 pins on its
south edge (run record Slice placement).

IR drop
^^^^^^^

Static IR drop is limited to 3% a rail, which is 18.9 mV at 0.63 V. The drops of the two levels add, so the limit is
shared out: 0.5% (3.2 mV) in the slice and 2.5% (15.8 mV) in the top, counted from the bumps on M9.

The top's share is set by the macro rows. The twelve 256x128 macros of a slice draw 12 x 4 = 48 mW in a strip of
266 x 84 um, about 2.2 W/mm2 before any logic. A 40 um bump array that alternates VDD and VSS gives each rail one bump
per 3,200 um2, and scaling measured ASAP7 grids to that density gives 2.3% to 4.8% of drop in the top. Each rail
therefore has its own 40 um bump array, one bump per 1,600 um2, fed as straps on M9 under the bump pads. Halving the
area that a bump feeds brings the scaled estimate to about 1.2% to 2.4%, within the top's 2.5%. The slice gets the
0.5% that remains. Its grid stops at M6 and is fed from the top's straps directly above it, so its currents travel
only a short way. Both shares are to be checked by the sign-off IR analysis at each level, with the bumps as the
sources at the top.

Interlaken budget
^^^^^^^^^^^^^^^^^

The Interlaken port registers stand at the slice pins. A path from a controller to a slice port register, or back,
must fit one period of 909 ps:

====================================================== ========
Part                                                   ps
====================================================== ========
Outside the block (controllers abut)                   360
Top wire, south pin to slice pin                       200
Clock skew, slice port register against top registers  120
Derate                                                 10
**Budget at the slice port**                           **690**
Setup uncertainty                                      27
Left inside the slice                                  192
====================================================== ========

The skew is counted because the limit allows a slice to be clocked 120 ps before the top registers. Without it, a
slice and a top that each close at zero slack would together miss by about 130 ps on each Interlaken path. The
190 ps left inside covers the pin buffer, a short wire and the port register's setup or clock-to-output, which is
why the port registers must stand at the pins. The slice budgets themselves are in the Tejat-QM slice port budgets
document.

CXL path
^^^^^^^^

The CXL controllers lie farther along the edge, and their budget is 450 ps outside. That leaves 909 - 27 - 450 = 432
ps between each CXL pin and its register in the CXL port, which stands at the east end of the band close to the
pins. From a slice port register to a CXL pin there are at most four register stages each way, about one for each
column crossed and one at the CXL port. The stations stand a column pitch (278 um) apart, so a stage spans at most
about 280 um of lane. The first stage of a north-row slice also climbs about 200 um over the slice below it.

Reorder buffer
^^^^^^^^^^^^^^

The reorder buffer must hold each line whose read is in flight. At 100 Gb/s of whole lines a port needs
100 Gb/s / 512 bits = 195.3 M lines/s, so 128 slots allow 128 / 195.3 M = 655 ns from slot allocation to release.
That whole read loop is budgeted at 650 ns: the slice's request stages, four stages to the CXL pin, the memory, four
stages back, the buffer write and read, and the TX register. The sustained workload's memory answers in 600 ns at
the pins, which leaves about 50 ns (55 cycles) for the stages. A memory that took the full 650 ns at the pins would
make the loop about 664 ns and cap TX at about 98.7 Gb/s. The memory model's measured answer time is given under
`Throughput`_.

A packet whose length is not a multiple of 64 bytes reads a partial last line, and its rate is lower. A 65-byte
packet reads two lines, so with the whole 655 ns loop the slots carry 195.3 M / 2 = 97.7 M packets/s, which is
50.8 Gb/s of packet bytes. A 100 Gb/s line with 20 bytes of preamble and gap carries 147 M such packets a second,
so the port reaches about 65% of line rate (97.7 M of 147 M packets a second). The testbench measures a little more
(see `Throughput`_), because its read loop is shorter than 655 ns.

Head advance
^^^^^^^^^^^^

A queue can advance by one cell per turn of the loop. One queue fed with minimum-size packets at line rate needs a
cell every 7.4 cycles, because a 64-byte packet with 20 bytes of preamble and gap takes 672 bits, or 6.72 ns at
100 Gb/s, and each packet starts a new cell. The loop is limited to 5 cycles and planned at 4:

======================================================= ==========
Step                                                    Cycles
======================================================= ==========
Table read                                              1
Link memory read at the prefetched next head            1
Entry select and SEC-DED correction                     1
Table write                                             1
**Loop**                                                **4**
======================================================= ==========

At 4 cycles a queue advances 275 M cells/s against the 148.8 M it needs. One queue's advance also keeps pace with
the TX bus for 64-byte packets, which take four beats each. Stalling the advance behind the link memory's
read-modify-write instead of taking the bypass would make the loop 6 cycles, over the limit.

The testbench's ``errors`` run feeds one queue of a slice with 64-byte packets, first one every 7.4 cycles and then
back to back (see `Throughput`_). Back to back, the measured spacing of its cells is longer than the 4-cycle loop,
because the whole path from RX to TX sets it, and is still within the 7.4 cycles needed.

Credits
^^^^^^^

The arbiter counts a credit as used when it grants, so a credit is out for one whole loop. The loop inside the block
is planned at about 10 cycles: two from grant to the slice's grant input, two in the slice, four to the CXL pin, and
two from the ``_credit`` pin back to the arbiter. Sixteen credits keep a channel at one message a cycle as long as
the controller returns each credit within 6 cycles of taking the message.

Full rate is more than the block needs. Six ports at 100 Gb/s write 600 Gb/s / 512 bits = 1.17 G lines/s, about
586 M lines/s a port or 0.53 lines a cycle. Sixteen credits carry that as long as the whole loop takes at most
16 / 0.53 = 30 cycles, and at the workload's 105 Gb/s at most 28 cycles. The controller must provide at least 16
entries a channel, so credits and entries match.

Drain window
^^^^^^^^^^^^

After a core reset, responses to requests issued before the reset can still arrive, and the controllers' buffers may
still hold messages. The drain window is 4,096 cycles, 3.7 us, more than five times the 650 ns round trip. Every
S2M message in it is taken and discarded. The credit counters are set to 16 at its end, because by then the
controllers' buffers have drained. Initializing the free list takes 256 cycles (1,024 words in four banks written
in parallel) and the link memory the same (2,048 words in eight banks), both well inside the window.

Write tracker
^^^^^^^^^^^^^

A cell's descriptor stays in the write tracker for the write's round trip. A queue of minimum-size packets at line
rate uses 148.8 M cells/s, so 650 ns holds about 97 cells, and 128 entries leave about 30% to spare. Longer packets
use fewer cells a second.

Throughput
----------

Each port carries at least 100 Gb/s of packet bytes in each direction for packets whose length is a multiple of 64
bytes. The testbench's sustained workload offers each port 105 Gb/s of packets of 256 to 1,536 bytes in whole
lines, spread over all queues and both groups, with TX ready always high and a CXL memory model that answers 600 ns
after a request at the pins. It reports the lowest of the twelve per-port rates (``min_port_gbps``) over a window of
at least 20 us after the buffers settle. The goal is at least 100 Gb/s, and it stands in the top's sign-off limits.

The workload run also measures the rates of one port in beats a cycle, with a memory that answers 20 cycles after a
request and returns each credit in the next cycle: three 9,216-byte packets to one queue must leave with no idle TX
cycle after their first lines, 64-byte and 512-byte packets offered back to back must never find ``rx_ready`` low
while the slice has room, and long packets (whole lines, 1 to 9 kB) on all six ports must leave at 0.99 or more of
the RX rate. After slice 0's held NDRs have stalled RX, 48-byte packets must enter with at most 5 refused beats in
400 cycles, the four-beat input FIFO and the pin register. One-beat packets are held only to the packet rate of
64-byte packets at 100 Gb/s (0.1775 a cycle), since each takes a cell and a line write. Slice 0 also stores 700
packets of 65 to 80 bytes (a full line and a one-beat last line each) while ``tx_ready`` is held low, and when
``tx_ready`` rises 2,000 cycles after their writes have completed, TX must leave no idle cycle in the 1,000 cycles
that start with its first beat. It then stores 300 packets of 129 to 144, 1 to 16 and 49 to 64 bytes in turn, on
slow queues so that they leave in order and three cells end on consecutive TX cycles, and TX must again leave no
idle cycle in the 1,000 cycles from its first beat. Last, it stores 700 packets of 1 to 16 bytes over every queue,
once with the 20-cycle memory and once with a memory that answers 20 to 40 cycles after each request, the latency
drawn for each request. TX must leave no idle cycle in the 120 cycles from its first beat, whose lines are all in
the reorder buffer when ``tx_ready`` rises. The same holds for 133 and for 134 one-beat packets on the slow queues
ahead of three 2,048-byte packets, with the 20-cycle memory, and for 133 with the memory of 20 to 40 cycles, so
that the long packets' DRS come on consecutive cycles while TX reads a one-beat line in every cycle.

All four testbench runs pass in the simulator used by sign-off at commit bfab472, each with ``+seed=1``. The
figures they report are:

============================================== =========== =============================================================
Figure                                         Run         Result
============================================== =========== =============================================================
``min_port_gbps``                              workload    104.78 Gb/s (lowest RX 105.00, lowest TX 104.78)
``rx_beats_per_cycle_64``                      workload    1.000 beats a cycle, 64-byte packets back to back
``rx_beats_per_cycle_512``                     workload    1.000 beats a cycle, 512-byte packets back to back
``rx_beats_per_cycle_one_beat``                workload    0.427 beats a cycle, one-beat packets back to back
``rx_beats_per_cycle_48``                      workload    1.000 beats a cycle, 48-byte packets after an RX stall
``tx_idle_cycles``                             workload    0 in three 9,216-byte packets after their first lines
``stored_short_tx_beats_per_cycle``            workload    1.000 beats a cycle, no idle cycle, stored 65 to 80-byte
                                                           packets
``stored_mixed_tx_beats_per_cycle``            workload    1.000 beats a cycle, no idle cycle, stored packets whose
                                                           cells end on consecutive cycles
``stored_one_beat_tx_beats_per_cycle``         workload    1.000 beats a cycle, no idle cycle in 120, stored one-beat
                                                           packets, 20-cycle memory
``stored_one_beat_jitter_tx_beats_per_cycle``  workload    1.000 beats a cycle, no idle cycle in 120, stored one-beat
                                                           packets, memory of 20 to 40 cycles
``stored_one_beat_long_*_tx_beats_per_cycle``  workload    1.000 beats a cycle, no idle cycle in 120, in each of
                                                           ``odd``, ``even`` and ``jitter`` (one-beat packets ahead
                                                           of long ones)
``long_tx_beats_per_cycle``                    workload    1.000 beats a cycle on the slowest of six ports (RX 1.000)
``offered_cycles_per_cell``                    errors      7.42 cycles, one queue offered a cell every 7.4 cycles
``cycles_per_cell``                            errors      5.59 cycles, one queue fed back to back
``odd_port_gbps``                              errors      53.18 Gb/s with 65-byte packets
``same_cycle_returns``                         errors      2,213 cycles in which both ports returned to one slice
``read_response_cycles``                       all four    642.1 (errors), 557.9 (resets), 1,364.3 (admission) and 428.6
                                                           (workload, with its 20-cycle memory) cycles from a read to
                                                           its DRS
============================================== =========== =============================================================
