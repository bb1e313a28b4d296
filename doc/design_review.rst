Tejat-QM design review
======================

The plan was reviewed before any design work by reviewers who were given only the requirements and the plan. They
worked concrete cases through it, recomputed its budgets and reported the faults they could show, each with a
failing case. Every finding was checked against the plan and the kit, and the plan was fixed before the RTL was
started. The fixes are part of the specification and the interface. Later changes to the architecture get the same
review, and their findings are added here.

The last column names the testbench run (its ``+test=`` plusarg, run with ``+seed=1``) or the check that covers each
case. The testbench has four runs, described in Testbench runs, and each holds several of the cases below. All four
pass in the simulator used by sign-off, last in the release run of dd38d1e. A check that still fails names its row in the pending list.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A controller stalls its M2S channel while lines granted in the last eight or so cycles are already in the
       slice-to-pin stages. The top holds no copy and cannot freeze the lane registers in time, so a line is lost,
       its NDR never comes, and the write tracker blocks the slice for good.
     - critical
     - M2S channels are credit based, 16 credits a channel. The arbiter grants only against credits and counts
       grants in flight as used. Credits are reloaded at the end of the drain window.
     - Covered by ``workload``, whose second part withholds credits at random while the CXL model checks that no
       message is sent without a credit and every line is written once, and the arbiter asserts that it grants only
       against credits. The message model (``make model``) checks the credit count.
   * - DR-2
     - On a queue of two cells, an append and an advance start in the same cycle. The advance reads the tail's link
       entry two cycles before the append's read-modify-write lands, and takes a stale pointer into another queue
       or the free list. Stalling instead makes the loop 6 cycles.
     - critical
     - The select stage compares the advancing pointer with the old tail of every append to that queue in flight,
       and on a match takes the next pointer and descriptor from the append.
     - Covered by ``errors``, which sends 64-byte packets to one queue of slice 4 every 7.4 cycles and then back to
       back, so that appends and advances meet on a queue of one or two cells, and by the pipeline model
       (``make model``).
   * - DR-3
     - 128 reorder slots allow 655 ns a line at 100 Gb/s. A 650 ns memory at the pins plus the stages makes about
       664 ns, which caps TX at 98.7 Gb/s. 65-byte packets read two lines and reach about 65% of line rate.
     - major
     - 650 ns is the budget of the whole read loop, and the workload's memory answers in 600 ns at the pins. A slot
       is freed when its line enters the TX register. The specification gives the lower rate of short odd-sized
       packets.
     - Covered by ``workload`` (``min_port_gbps``) and by ``errors``, with 65-byte packets on slice 5
       (``odd_port_gbps``). The specification gives both figures (section Throughput).
   * - DR-4
     - One slice holds two lines for different ports and both port arbiters grant it in one cycle, though it has a
       single RwD bus. Separately, with one grant latency for every column, grants to slices 0 and 4 two cycles apart
       meet in station 2's lane register.
     - major
     - The arbiter computes one matching of slices to ports a cycle, at most one Req and one RwD grant a slice.
       Every slice-to-pin path has the same number of stages.
     - Covered by the assertions in the arbiter and the stations that no slice is granted twice in a cycle and no
       lane slot is taken twice, in ``workload`` with all six slices loaded and in ``admission``, whose slice 2
       runs alone at the end.
   * - DR-5
     - S2M tags arrive 450 ps into the cycle, so a ready computed from them cannot leave the block in the 432 ps
       that remain. Two responses for one slice in one cycle are both taken.
     - minor
     - Registered skid buffers of two entries a channel absorb the message that waits, and ``_ready`` is set from
       their fill level.
     - Covered by ``errors``, with both CXL models returning to one slice in the same cycles at least 100 times
       (``same_cycle_returns``).
   * - DR-6
     - ``rst_n`` falls between clock edges. With synchronous resets, the RX and S2M readies are still high at the
       next one or two edges, and a beat or a DRS is taken by logic that is already in reset.
     - major
     - The readies are registers, lowered at a clock edge at least one cycle before the logic behind them is
       reset, so no transfer is taken by logic in reset. The plan's asynchronous gating of the readies was replaced
       under DR-16.
     - Covered by ``resets``, with a core reset at a random phase in mid-traffic and the bench's reset monitor
       checking the readies and valids from edge 3 on (as counted in the interface, section Core reset), and by
       ``make xcheck-rtl``.
   * - DR-7
     - A core reset falls just after the core side acknowledges a register read. The core reset clears the
       acknowledge and the read data, and the management side raises ``reg_ack`` with read data 0.
     - major
     - The core side of the handshake runs on ``clk`` under the synchronized management reset. A core reset only
       holds back the ``cfg_`` access, and an access it cut is issued again when it ends.
     - Covered by ``resets``, with a core reset during a register read and during a write, and a management reset
       during each and at an acknowledge.
   * - DR-8
     - A 9,216-byte packet is 144 lines and the reorder buffer holds 128, so its first lines have left when a later
       line returns poisoned. A packet cut at the length limit or by an uncorrectable link entry looks like a good
       shorter packet.
     - major
     - ``il<k>_tx_error`` is set with the ``eop`` of such a packet. Queues hold only whole packets, and an oversize
       packet is dropped whole.
     - Covered by ``errors``, which poisons line 140 of a 9,216-byte packet and sends packets of 9,217 and 12,000
       bytes and of exactly 9,216 bytes.
   * - DR-9
     - A double-bit error in one link entry makes an advance follow a garbage pointer. The queue sends and frees
       cells of another queue or of the free list, so two packets share a cell and the queue's remaining cells leak.
     - major
     - An uncorrectable entry stops its queue, which drops its arrivals until the next core reset, sets a status
       bit and ends a packet in progress with ``tx_error``. A free-list pointer with a parity error is discarded.
       The next core reset recovers the lost cells.
     - Covered by ``errors``, with single-bit and double-bit errors set through ``ERROR_INJECT``, checking
       correction in the first case and that only the hit queue stops in the second, and by ``admission``, which
       injects a free-list parity error.
   * - DR-10
     - At ``QUEUES`` = 24 the 5-bit queue field carries 24 to 31, and at 96 the 7-bit field carries 96 to 127. The
       table has no such entry.
     - minor
     - Such packets are dropped and counted in ``DROP_QUEUE_RANGE``.
     - Covered at ``QUEUES`` = 24 by ``workload`` and ``admission``, which send every number from 0 to 31 and check
       ``DROP_QUEUE_RANGE``. No build at 96 is run.
   * - DR-11
     - The slice is clocked 120 ps before the top registers, which the skew limit allows. The plan's budgets at the
       slice port added up to the whole period without the skew, so with both levels at zero slack every Interlaken
       path misses by about 130 ps flat.
     - major
     - The budgets are set from what each side needs in flat timing, with a stated margin to each side: 620 ps
       outside for the Interlaken ports, 585 ps into the slice and 640 ps out of it for the station ports, and
       minimums of 10 ps on the Interlaken inputs and -10 ps on the Interlaken outputs (Tejat-QM slice port
       budgets).
     - ``make flat-timing`` times both levels flat with extracted parasitics, one corner and mode a session, and
       measures the time outside each of the six slice copies against these budgets (run record Closure). The
       Interlaken output budget went to 645 ps when flat timing of 3f834ca read 624.4 ps on a north-row output. In
       the release run of dd38d1e the Interlaken paths take at most 565.6 ps in and
       583.3 ps out, the station paths 569.6 ps in and 626.8 ps out, and the skew between slice port and top
       registers is at most 54.8 ps. Flat setup and hold meet in both modes (run record Release 1.0).
   * - DR-12
     - Twelve 16.72 um macros in six facing pairs with 5 um of hold-buffer room at each pin edge need 260.6 um, more
       than the 258 um slice. At 62% that slice also left 6,994 um2 for cells, of which the scan flops alone take
       4,243 um2.
     - major
     - The slice is about 266 x 192 um with scan flops counted, and taps in channels under 14 um are placed by
       script. The die is about 826 x 510 um. The floorplan now derives the height from the netlist, which gives a
       slice of 266.0 x 200.1 um at 61.8% and a die of 822.4 x 523.3 um for the frozen RTL (run record First full
       pass).
     - Covered by ``make check-floorplan-qm_slice`` on the placed slice, which was then routed without a router
       violation (run record Slice routing).
   * - DR-13
     - The twelve 256x128 macros of a slice draw 48 mW in 266 x 84 um. A 40 um array that alternates VDD and VSS gives
       each rail one bump per 3,200 um2, and scaled ASAP7 figures give 2.3% to 4.8% of drop in the top, over its
       2.2% share.
     - major
     - Each rail has its own 40 um bump array, fed as straps under the bump pads. The split is 0.5% in the slice and
       2.5% in the top.
     - Sign-off's IR check of the slice, which drops 0.32% in the release run of dd38d1e, and at the top the project's
       own check (``make ir-top``), which spreads each slice's current over its supply pins: the top's grid drops at
       most 1.135% at a slice in that run (run record Release 1.0), since sign-off's top check puts each slice's
       power on one node (``tejat_qm:ir`` in the pending list).
   * - DR-14
     - The slice bus is about 1,404 bits before ``cfg_`` and scan, not 1,200, and about 2,440 lane wires fill 95%
       of M4 and M6 in a 100 um band after straps and the router's derating.
     - minor
     - The band is about 110 um tall, and the slice abstract carries about 1,500 pins.
     - The top's detailed route ends with no router violation, and sign-off's routing check passes (run record
       First full pass).

Second review
-------------

A second review of the plan, made the same way, found six more cases. The answers stand in the interface.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-15
     - An oversize packet is dropped while some of its line writes are still outstanding. Its cells go back to the
       free list at once, are allocated to a later packet and written again, and the old write can land after the
       new one.
     - critical
     - A dropped packet's cells return to the free list only once all issued writes have their NDRs.
     - Covered by ``errors``, with a 9,217-byte packet whose NDRs are held for 4.5 us with traffic behind it,
       checking ``FREE_CELLS`` and the memory model's rule that no line is written while an earlier write of it is
       outstanding, and by the message model (``make model``).
   * - DR-16
     - ``rst_n`` and ``mgmt_rst_n`` are asserted asynchronously. Used directly, they drive synchronous D-path
       resets and the controllers' ready inputs between clock edges, where they can be taken in part or glitch a
       ready.
     - major
     - The reset synchronizers resample the assertion as well as the release. Each ready is a register and is
       lowered at least one cycle before the logic behind it is reset.
     - Covered by ``resets``, with each reset at a random phase, and by the four-state reset check
       (``make xcheck-rtl``, from X and from random values). Sign-off's crossing check passes at both levels, at the
       top since the synchronizers' test bypass is a cell of its own (run record Closure, and the whole runs of
       the release run of dd38d1e).
   * - DR-17
     - An advance onto a queue's tail, with no append in flight, reads the tail's link entry, which has not been
       written. After a core reset the entry can hold anything, including an uncorrectable code that stops the
       queue.
     - major
     - The tail's entry is not used when the next head is the tail and no append is in flight. The link memory is
       initialized in the drain window.
     - Covered by ``errors``, whose one queue on slice 4 drains as fast as it fills, by ``resets``, with traffic
       after a core reset in mid-traffic, and by the pipeline model (``make model``).
   * - DR-18
     - A core reset cuts an RX packet. The controller then sends the rest of it, which the slice would take as the
       start of a new packet.
     - minor
     - After a core reset a slice discards beats until the first ``_sop`` and counts them in ``DROP_FRAMING``.
     - Covered by ``resets``, whose core reset cuts RX packets and which checks ``DROP_FRAMING``, and by
       ``admission``, which sends beats without ``_sop``.
   * - DR-19
     - The discard threshold is compared with the cells linked to the queue only. A burst to one queue is admitted
       far past its threshold while its cells wait in the write tracker.
     - major
     - The admission count includes cells allocated and not yet appended.
     - Covered by ``admission``, with a burst of 20 minimum-size packets to an empty queue with a threshold of 8,
       of which exactly the first 8 must be admitted, and by the message model (``make model``).
   * - DR-20
     - Chip integration clocks the controllers in phase with the block's ``clk`` pin. The block's port registers
       are clocked one insertion delay later, so TX data reaches the controllers that much later than their 360 ps
       assume, and the paths fail at the chip although both sides meet their budgets.
     - major
     - The budgets count from the mean clock arrival at the port registers, which the sign-off requires.
       Integration must clock the controllers in phase with that arrival at both corners. The integration notes
       give the required match, and the hand-off constraints carry it.
     - ``make views`` writes the top's hand-off ``func`` SDC once for each corner, with virtual controller clocks
       whose latency is the mean arrival (783.7 ps at SS, 603.0 ps at TT and 500.1 ps at FF in the run of
       77d4b8c). Sign-off's clocks check judges the port registers' arrivals against that mean.

Top clock distribution review
-----------------------------

The plan of the top's clock distribution (Tejat-QM floorplan, section Clock distribution) was reviewed in the same
way, by a reviewer who was given only the specification and the plan. The reviewer recomputed the plan's figures
from the kit's Liberty and wire values and found eight cases. The plan was corrected, and the figures that it now
gives are the measured ones. The runs are described in the run record Top clock distribution.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-21
     - The trunk cannot reach 25 ps for each 120 um at SS. A BUFx24 into 25 fF of wire at the chain's own slew
       takes about 60 ps, so from the west pin the last column's branch point arrives at about 430 ps, not 180.
     - major
     - BUFx16f repeaters at most 60 um apart, and ``clk`` moved to the south edge under the middle column, so
       that the trunk splits at the pin into two legs of 278 um. The branch points arrive at 205 to 223 ps at SS
       on the placement's estimate (release 1.1).
     - ``4_cts_slice_clocks.rpt`` of the clock tree stage, which lists every trunk buffer's arrival at SS and FF
   * - DR-22
     - The north-row feed shares the branch net and drives 212 um of M7 that no repeater can break. Its wire and
       the extra load on the shared leg make the feed about 168 ps at SS, not 55.
     - major
     - Each slice has its own feed buffer at the top of the band, driven from the branch buffer, and the
       north-row feed drives the M7 span alone.
     - ``4_cts_slice_clocks.rpt``, the feed buffers' and slice clock pins' arrivals
   * - DR-23
     - The plan's mean arrival of 530 ps at SS is far under what the trunk can give. Controllers clocked at the
       plan's figure would lose the difference on every Interlaken TX path.
     - major
     - The hand-off constraints carry the mean arrival that the views stage measures on the routed top at each
       corner, never a planned figure.
     - ``make views``, the per-corner hand-off SDC, and sign-off's clocks check
   * - DR-24
     - The derate's gain on a slice-to-station path is overstated: the paths not shared are about 463 ps a side,
       so the gain is 11 to 17 ps, not 22.
     - minor
     - The plan no longer counts on a gain. The top's setup is taken from sign-off.
     - Top sign-off slack check, before-and-after table of the run record
   * - DR-25
     - Cells speed up at FF by 0.47 to 0.59 and the feed wires not at all. A column balanced at SS leaves a
       north-row slice about 49 ps late at FF, so the S2M inputs need hold buffers.
     - major
     - The clock tree stage balances a weighted mean of the SS and FF arrivals, so that the errors at the two
       corners come out about equal and opposite, and reports both.
     - ``4_cts_slice_clocks.rpt`` at SS and FF, flat timing's skew and hold at FF, the hold cells by class
   * - DR-26
     - The slice's latency is given as 295 ps in the plan and about 254 ps elsewhere. A compensation built for
       the wrong one leaves the top registers 41 ps late at SS.
     - minor
     - The clock tree stage reads the slice's mean latency to its port registers from its timing views at each
       corner when it builds the tree (283.9 ps at SS, 179.4 ps at FF).
     - Clock tree stage log, ``cts: ... port registers`` lines
   * - DR-27
     - A leaf buffer and four levels take 230 to 270 ps, not 120, and registers behind a clock gate sit one gate
       delay away from the others.
     - minor
     - The tree builder builds the nets behind the clock gates first and the leaf nets after them, so that each
       leaf tree allows for its gates' latency. The stage reports each column's spread.
     - Clock tree stage log, ``cts: balanced`` lines with each column's spread, and flat timing's skew
   * - DR-28
     - With taps along one trunk from the west, column 0 catches up about 310 ps in delay buffers that the lane
       paths to the other columns do not share.
     - minor
     - The trunk splits at the middle column into two legs of equal length, so the lanes share the trunk up to
       the split.
     - Top sign-off slack check on the lane paths

``FREE_CELLS_MIN`` change
-------------------------

The change that adds ``FREE_CELLS_MIN`` (Tejat-QM specification, section Free-list low-water mark) was reviewed
from the specification, the interface and the plan of the change alone: its function, resets, meeting cases, the
register path's timing, the cells and where they go, clock, scan and sign-off. The review gave the fifteen cases
below. The runs named in the last column are those of ``make bench`` and of the release run of release 1.2 (run
records Functional ECO and Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-29
     - A wrong register passes sign-off, since ``equiv`` only proves the layout equal to the changed RTL and the
       ``[frozen]`` table only bounds what moved.
     - critical
     - The reference model keeps the mark as bounds: the least count that the free list may have reached and
       the least that it must have reached since the last restart. The bench judges every read of the register
       against them, with bits 31 to 14 at 0.
     - Every run. ``admission`` drains slices 2 and 5 below half and slice 2 to 26 free cells with TX held.
       ``resets`` checks that one one-cell packet on slice 1 lowers its mark to 8191 while slices 2 to 5 keep 8192.
   * - DR-30
     - A write or a read of the mark in a cycle in which cells are allocated or freed loads a value that the
       compare then skips, or reads above an earlier ``FREE_CELLS`` read.
     - major
     - The mark compares the same count that ``FREE_CELLS`` reads, and the write loads that count. The bench
       reads ``FREE_CELLS``, writes and reads the mark, and reads ``FREE_CELLS`` again, and holds the mark between
       the two reads and below the first.
     - ``admission`` (slices 2 and 5 written while cells are allocated, slice 2 while they are freed and with TX
       held after a discard), ``workload`` (every slice written at full load)
   * - DR-31
     - The new registers hang on a gated clock leaf, or on a leaf whose added load moves the clock arrival of the
       slice's port registers.
     - major
     - The RTL clocks the mark on ``clk`` like the counters beside it, synthesis infers no clock gate, and the
       netlist change takes each new register to the leaf that serves its neighbours. The ECO stage reports each
       new register's leaf, its sinks before the change and the nearest sink.
     - ECO stage log (``eco: ... on clock net`` lines), sign-off's ``equiv`` and port register skew of the slice,
       mean ``clk`` arrival at the port registers in the slice's views against release 1.1's
   * - DR-32
     - The mark latches a false low while the free list is initialized, a read held through a core reset
       returns a stale value, or the new registers take their reset from the slice pin and not from the
       register block's own copy.
     - major
     - The registers sit in ``slice_regs`` under its ``rst_n``, like its counters, so the core reset loads 8192
       through the block's own copy, and the count holds 8192 through the drain window.
     - ``resets``: a read of the mark held through a core reset, both resets together, and a core reset alone
       with the mark read in the first cycle after it. ``errors`` and ``admission`` end with a core reset that
       returns every mark to 8192. Sign-off's ``equiv`` and ``crossings`` checks of the slice.
   * - DR-33
     - The start database is a copy, or its RTL differs from the change's in more than the register, so that
       more registers change their next state than planned.
     - major
     - ``make eco-base`` exports commit 7e8d072 and builds it from synthesis on. Between 7e8d072 and the change
       only ``rtl/slice/slice_regs.sv`` differs (18 lines added).
     - Release run's ECO stage log (registers whose inputs changed, cells removed) and the ``[frozen]`` check of
       the slice
   * - DR-34
     - Start nets that gain loads, the allocator's count and the register port's address, slow paths that the
       ECO did not touch, and the repair cannot mend them under dont_touch.
     - major
     - The ECO repairs only below 5 ps of setup and 0 ps of hold, under the start's worst slack (+20.9 and
       +4.8 ps), and times every path of the slice after routing.
     - ECO stage log (slack before and after), the slice's sign-off slack check in ``func`` and ``shift``
   * - DR-35
     - The read adds a gate between the ``cfg_rdata`` register and its pins, which misses the port budget.
     - major
     - The register is read through the read multiplexer, in front of the existing read register. No SDC
       exception is added; the constraints are those of release 1.1.
     - Slice sign-off slack check with the port budgets, flat timing's station figures
   * - DR-36
     - The slice's new timing views change its insertion delay, which moves the skew and the budgets at the top.
     - minor
     - The top's views and timing are made again with the slice's new views and parasitics.
     - Top sign-off slack check, flat timing's skew and budgets in all six places, against release 1.1's
   * - DR-37
     - Cells of a stopped queue or a discarded pointer come back into ``FREE_CELLS``, or a discard is missed, so
       that the mark reads above the lowered count.
     - major
     - Those cells leave the free list until the next core reset, and the model keeps them counted.
     - ``errors`` (cells lost after a queue stops and after the appends of queue 15, a damaged free-list pointer
       on slice 2), ``admission`` (cells lost after queue 14 stops on slices 0, 3 and 4)
   * - DR-38
     - A management reset alone replays a stale write to 0x038 and restarts the mark.
     - major
     - The management reset clears only the handshake. A write that it cuts either restarts the mark or does
       nothing, and is never acknowledged.
     - ``resets``: management resets in mid-traffic with no mark rising across them, one during a mark write in
       mid-traffic, and seven cut points of a mark write at rest, each followed by a read at once
   * - DR-39
     - The new registers stay out of the chains, break the chain's inversion, or miss hold in ``shift`` beside a
       counter register.
     - major
     - The netlist change gives the new registers scan cells, ``scan_en`` and a place in chain 3, between two
       counter registers, which grows from 4,366 to 4,380; the scan chain view is written again.
     - ``make eco-scan-shift`` through every chain of the top, the scan chain views, the slice's sign-off slack
       check in ``shift``
   * - DR-40
     - The new cells reroute clock leaves and change the slice's abstract, which would move the top.
     - major
     - Fill gives up sites only around the new cells, and the abstract is compared with release 1.1's.
     - ``make eco-lef-check``, the ``[frozen]`` checks of both levels, with every added and swept cell named
   * - DR-41
     - The decode of 0x038 also catches another address, a write to it clears a counter, or a write to one
       slice restarts another slice's mark.
     - minor
     - The read multiplexer and the write decode take address bits 11 to 2 only.
     - ``resets``: register map with 0x03C unmapped and 0x038 unmapped at the top and beyond the slices, writes
       with byte offsets 1 and 2, slices 2 to 5 unchanged by slice 1's traffic; counters are held to the model
       at the end of each run
   * - DR-42
     - The new cells break DRC, LVS or the slice's IR drop.
     - minor
     - Fill is put back around the new cells after routing.
     - The slice's sign-off run: DRC, LVS and IR checks
   * - DR-43
     - A mis-copied cone or a swept cell that still served breaks the function of the released layout.
     - critical
     - The changed layout's netlist is proved equal to the changed RTL's netlist.
     - Sign-off's ``equiv`` check of the slice, and the four bench runs with their throughput figures. No
       gate-level simulation of the released slice was run.
