Tejat-QM release notes
======================

Release 1.5
-----------

Release 1.5 mends one fault of the slice: in a run of one-beat lines, as with stored packets of 1 to 16 bytes, TX
idled about once in nine cycles although the buffer held the next line. The free list took no cell in the cycle
that wrote its gather word, and a DRS write held off a read of the same bank. The free list now takes a cell in
every cycle, and the reorder buffer parks a DRS whose bank is being read in one of two park registers, so that a
read waits only when both parked DRS and a new one all need its bank (specification, Dequeue and reorder). No
register or pin changes. The slice is laid out afresh by the flow that CI runs, and its routing ECO pads the
Interlaken outputs to 35 ps of hold. The top keeps release 1.1's layout and netlist (run record Release 1.5).
Release 1.5 is built from commit b617627 (tag ``v1.5``).

Sign-off
^^^^^^^^

The release run is one ``make signoff THREADS=14 SIGNOFF_RUN_ARGS=--record`` from a checkout whose ``build/`` held
only release 1.1, built beforehand by ``make eco-base`` (run record Release 1.5). It ran 102 min, with CI's run
beside it for its first 47 min, and ended with status 0.

======================================== ============================================================================
Step                                     Result
======================================== ============================================================================
Slice, whole sign-off run                SIGNOFF PASS, 28 checks; setup +41.8 ps, hold +5.8 ps, 123.0 mW
Top, whole sign-off run                  SIGNOFF OPEN, 29 checks pass, only IR open (``tool:``); ``frozen``
                                         passing; setup +20.6 ps, hold +8.0 ps, 766.4 mW
Top, own IR check (``make ir-top``)      PASS, 1.132% at most at a slice (2.5%), 1.544% with the slice's own (3%)
Flat timing, both modes, SS and FF       PASS: setup and hold met (+12.9 and +2.8 ps), skew 75.6 ps at most, every
                                         slice port budget met, the Interlaken output minimum at -5.3 ps (-10 ps)
Slice abstract against release 1.1       PASS, outline, 1,497 pins and obstructions the same
Hand-off views loaded back               PASS at SS, TT and FF
Pin order, scan shift of all 29 chains   PASS
======================================== ============================================================================

Changes for chip integration
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* TX keeps one beat a cycle in a run of one-beat lines while the buffer holds the next line and ``tx_ready`` is
  high, also while DRS writes come on consecutive cycles.
* The slice has 1,043 more registers (19,628), 1,024 of them the two park registers' lines. Its four scan chains now
  hold 4,907 registers each, and all four invert (Tejat-QM integration notes, section Scan and test mode).
* The pins and the abstract are those of release 1.1. The slice's timing views are new, with the mean clock arrival
  at its port registers at 267.6 ps at SS and 170.1 ps at FF (release 1.4: 278.7 and 174.9 ps).
* The slice holds its Interlaken outputs about 45 ps past its mean at FF, where its constraints ask for 10 ps, and
  the Interlaken inputs' 10 ps and outputs' -10 ps minimum times outside now hold in ``shift`` too (Tejat-QM slice
  port budgets, Minimum delays).

Known limits and open items
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The limits of release 1.4 stand, but for its small slice margins. The slice's tree builder gives its port
registers a mean clock arrival that moves with the placement (168.5 to 190.9 ps at FF over the layouts tried for
this release), and the top's hold into the slice pins and out of them move in opposite ways with it. The released
layout's margins are flat hold +2.8 ps at FF on ``u_slice2``'s Interlaken outputs and slice hold +5.8 ps. The slice's scan chains are 23% longer than the plan's 4,000 registers, and its
starting utilization is 64.51% against 62% +- 1. The second entry of the release queue is no longer reached. The
top's mutants check leaves a new survivor, 103, in the park registers' read wait, which no bench case reaches.

Rebuilding it
^^^^^^^^^^^^^

From a clean checkout of ``v1.5``, run ``make signoff THREADS=14``. It rebuilds release 1.1 from commit 7e8d072 in
``build/base/`` for the top, lays the slice out and signs off both levels. Releases 1.2 to 1.4 are rebuilt from
their own commits, d484063, 87989e8 and 3fccd79, in the same way.

Release 1.4
-----------

Release 1.4 mends one fault of the slice: TX left an idle cycle after a line of one beat whenever the read of the
line after it met a DRS write to the same bank, as with stored packets of 65 to 80 bytes, which left at 0.845 beats
a cycle. The reorder buffer now has two held line registers behind the TX line register and a release queue of two
cells, so TX moves one beat a cycle while the buffer holds the next line, after lines of one beat too
(specification, Dequeue and reorder). No register or pin changes. The slice is laid out afresh by the flow that CI
runs, with a clock tree whose port registers are clocked when release 1.1's were, and the top keeps release 1.1's
layout and netlist (run record Release 1.4). The slice holds its Interlaken outputs 10 ps past its mean, which gives
the top 10 ps of their minimum time outside (Tejat-QM slice port budgets, Minimum delays). Release 1.4 is built from
commit 3fccd79 (tag ``v1.4``). The fresh top
that CI lays out, which is not released, now anchors the registers behind each CXL port's DRS data pins over 200
rows, since its ECO's reroute had failed among them.

Sign-off
^^^^^^^^

The release run is one ``make signoff THREADS=14 SIGNOFF_RUN_ARGS=--record`` from a checkout whose ``build/`` held
only release 1.1, built beforehand by ``make eco-base`` (run record Release 1.4). It ran 86 min and ended with
status 0.

======================================== ============================================================================
Step                                     Result
======================================== ============================================================================
Slice, whole sign-off run                SIGNOFF PASS, 28 checks; setup +10.9 ps, hold +0.9 ps, 123.4 mW
Top, whole sign-off run                  SIGNOFF OPEN, 29 checks pass, only IR open (``tool:``); ``frozen``
                                         passing; setup +13.1 ps, hold +8.0 ps, 775.4 mW
Top, own IR check (``make ir-top``)      PASS, 1.136% at most at a slice (2.5%), 1.512% with the slice's own (3%)
Flat timing, both modes, SS and FF       PASS: setup and hold met (+3.2 and +0.9 ps), skew 77.3 ps at most, every
                                         slice port budget met, the Interlaken output minimum at -1.5 ps (-10 ps)
Slice abstract against release 1.1       PASS, outline, 1,497 pins and obstructions the same
Hand-off views loaded back               PASS at SS, TT and FF
Pin order, scan shift of all 29 chains   PASS
``signoff run --release``                slice SIGNOFF PASS, record passing (36 of 36); the top's was not run
======================================== ============================================================================

Changes for chip integration
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* TX keeps one beat a cycle after lines of one beat, as with packets of 65 to 80 bytes or cells that end on
  consecutive cycles, while the buffer holds the next line and ``tx_ready`` is high.
* The slice has 562 more registers (18,585), 512 of them the second held line register. Its four scan chains now
  hold 4,647, 4,647, 4,647 and 4,644 registers, and chains 0 to 2 of each slice invert while chain 3 does not
  (Tejat-QM integration notes, section Scan and test mode).
* The pins and the abstract are those of release 1.1. The slice's timing views are new, with the mean clock arrival
  at its port registers at 278.7 ps at SS and 174.9 ps at FF (release 1.1: 283.9 and 179.4 ps).
* The slice's constraints hold its Interlaken outputs 10 ps past its mean (minimum output delay -10 ps), so the top's
  part of those paths may be as short as -10 ps (Tejat-QM slice port budgets, Minimum delays).
* The specification states the RX rate of short packets, which the slice's line writes limit (Enqueue).

Known limits and open items
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The limits of release 1.3 stand. The timing margins are small: flat setup +3.2 ps at SS (``il3_rx_data[113]`` into
``u_slice3``) and the slice's hold +0.9 ps at FF (into an SRAM macro's write data, whose views are typical only).
The slice's scan chains are 16% longer than the plan's 4,000 registers. One-beat
packets enter at 0.43 beats a cycle, and 32-byte and 80-byte packets at 0.80 and 0.83 in probe runs, since the
slice's four line writes wait for their grants (specification, Enqueue). A stored backlog of short packets leaves at
one beat a cycle only while the reorder buffer holds the next line: in a probe run over 2,500 cycles the buffer ran
down and TX idled from cycle 1,844 (0.953 beats a cycle), where the dequeue engine's rate for short packets sets the
pace. That rate was not traced further.

Rebuilding it
^^^^^^^^^^^^^

From a clean checkout of ``v1.4``, run ``make signoff THREADS=14``. It rebuilds release 1.1 from commit 7e8d072 in
``build/base/`` for the top, lays the slice out and signs off both levels. Releases 1.2 and 1.3 are rebuilt from
their own commits, d484063 and 87989e8, in the same way.

Release 1.3
-----------

Release 1.3 mends three faults of the slice. ``TX_PACKETS`` now counts a packet when its ``_eop`` beat is
transferred on TX, so a read never counts a packet that has not left. TX moves one beat a cycle while the slice's
reorder buffer holds the packet's next line and ``tx_ready`` is high, where it took five or more cycles for each line
of four beats. RX no longer loses a cycle at each packet's ``_sop`` beat, so back-to-back packets enter at one
beat a cycle where the slice's line writes allow it (specification, Enqueue). No register or pin changes. The slice is laid out afresh by
the flow that CI runs, and the top keeps release 1.1's layout and netlist (run record Release 1.3). Release 1.3 is
built from commit 87989e8 (tag ``v1.3``).

Sign-off
^^^^^^^^

The release run is one ``make signoff THREADS=14 SIGNOFF_RUN_ARGS=--record`` from a clean checkout with ``build/``
empty (run record Release 1.3). It ran 124 min, 25 of them rebuilding release 1.1, with other runs beside it for
part of the time.

======================================== ============================================================================
Step                                     Result
======================================== ============================================================================
Slice, whole sign-off run                SIGNOFF PASS, 28 checks; setup +8.3 ps, hold +2.7 ps, 123.9 mW
Top, whole sign-off run                  SIGNOFF OPEN, 29 checks pass, only IR open (``tool:``); ``frozen``
                                         passing; setup +25.2 ps, hold +1.3 ps, 787.5 mW
Top, own IR check (``make ir-top``)      PASS, 1.141% at most at a slice (2.5%), 1.534% with the slice's own (3%)
Flat timing, both modes, SS and FF       PASS, every slice port budget in all six places, skew 89.1 ps at most
Slice abstract against release 1.1       PASS, outline, 1,497 pins and obstructions the same
Hand-off views loaded back               PASS at SS, TT and FF
Pin order, scan shift of all 29 chains   PASS
``signoff run --release``                slice SIGNOFF PASS, record passing; the top's was not run
======================================== ============================================================================

Changes for chip integration
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* ``TX_PACKETS`` counts a packet in the cycle after its ``_eop`` beat is transferred, no longer up to two beats
  ahead of the pins.
* The TX and RX rates above. A TX packet's beats now follow each other without idle cycles while ``tx_ready`` is
  high, unless a line's read from memory is late.
* The slice has 542 more registers (18,023), 512 of them the reorder buffer's held line register. Its four scan
  chains now hold 4,506, 4,506, 4,506 and 4,505 registers, and chains 0 to 2 of each slice no longer invert while
  chain 3 does (Tejat-QM integration notes, section Scan and test mode).
* The interface states more of what the block already did: each cycle with ``_credit`` high returns one credit,
  every ``il<k>_rx_ready`` rises after the drain window, when cells are allocated and freed, how late a counter
  counts, which link entry ``ERROR_INJECT`` damages, when a queue stops, what an access in flight at a core reset
  does, the order of turns within a group, and when ``mgmt_clk`` may stop. The scan ports' ``func`` timing is
  stated as the constraints hold it.
* The pins and the abstract are those of release 1.1. The slice's timing views are new, with the mean clock arrival
  at its port registers at 296.4 ps at SS (release 1.2: 284.0 ps).

Known limits and open items
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The limits of release 1.2 stand, but for the fresh layout's setup miss, which is gone: CI's slice layout is the
released one and meets timing. The slice's scan chains are 13% longer than the plan's 4,000 registers. One-beat
packets enter at 0.43 beats a cycle, which the bench holds only to 0.1775, and 32-byte and 80-byte packets at 0.80
and 0.83 in probe runs, since the slice's four line writes wait for their grants (specification, Enqueue). In the release
run's mutants check the slice left four survivors, two of them (22 and 99) in the changed logic; cases added after
the release run, on commit cfeb107, catch both (``doc/coverage.rst``).

Rebuilding it
^^^^^^^^^^^^^

From a clean checkout of ``v1.3``, run ``make signoff THREADS=14``. It rebuilds release 1.1 from commit 7e8d072 in
``build/base/`` for the top, lays the slice out and signs off both levels. Release 1.2 is rebuilt from its own
commit, d484063, in the same way; its functional ECO runs there.

Release 1.2
-----------

Release 1.2 adds one register to each slice, ``FREE_CELLS_MIN`` at offset 0x038 of its block, which holds the lowest
level that the slice's free list has reached since the last core reset or the last write to it (Tejat-QM
interface, section Register map). Software that sets the discard thresholds can read it in place of sampling
``FREE_CELLS``. The change was made as a functional ECO on release 1.1's routed slice, rebuilt from commit 7e8d072:
148 cells were added to each slice, three were swept, and no other cell moved (run record Functional ECO). The
slice's abstract, every pin and the top's layout and netlist are release 1.1's. The released layout is this ECO.
CI's flow still lays the current RTL out from the start, and that layout is not released. Release 1.2 is built from
commit d484063 (tag ``v1.2``).

Sign-off
^^^^^^^^

The release run is one ``make signoff THREADS=14 SIGNOFF_RUN_ARGS=--record`` from a clean checkout with ``build/``
empty, alone on the machine (run record Release 1.2). It ran 89.0 min.

======================================== ============================================================================
Step                                     Result
======================================== ============================================================================
Slice, whole sign-off run                SIGNOFF PASS, 29 checks, ``frozen`` and ``equiv`` passing; setup +22.8 ps,
                                         hold +2.1 ps, 123.3 mW
Top, whole sign-off run                  SIGNOFF OPEN, 29 checks pass, only IR open (``tool:``); ``frozen``
                                         passing; setup +18.7 ps, hold +8.0 ps, 781.9 mW
Top, own IR check (``make ir-top``)      PASS, 1.135% at most at a slice (2.5%), 1.455% with the slice's own (3%)
Flat timing, both modes, SS and FF       PASS, every slice port budget in all six places, skew 90.2 ps at most
Slice abstract against release 1.1       PASS, outline, 1,497 pins and obstructions the same
Hand-off views loaded back               PASS at SS, TT and FF
Pin order, scan shift of all 29 chains   PASS
``signoff run --release``                slice SIGNOFF PASS; top SIGNOFF FAIL on IR alone (``tool:``), record passing
======================================== ============================================================================

Changes for chip integration
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Each slice's register block has ``FREE_CELLS_MIN`` at 0x038 (type RS, reset value 8192). Offset 0x038 read 0 and
  ignored writes before.
* Scan chain 3 of each slice, and so chains 3, 7, 11, 15, 19 and 23 of the block, grow from 4,366 to 4,380
  registers and still do not invert. The other chains are unchanged.
* The pins, the abstract, the clock arrival at the port registers and the budgets are those of release 1.1.

Known limits and open items
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The limits of release 1.1 stand. In addition, the fresh layout of the changed RTL, which CI's flow builds, misses
setup by 32.4 ps in the flow and is not released (``flow-qm_slice-setup`` in ``signoff/pending``). Three start gates
of the slice's old read path were swept by the ECO; they are named under ``except`` in its ``[frozen]`` table.

Rebuilding it
^^^^^^^^^^^^^

From a clean checkout of ``v1.2``, run ``make signoff THREADS=14``. It rebuilds release 1.1 from commit 7e8d072 in
``build/base/``, makes the ECO on it and signs off both changed levels. ``make signoff-fresh`` signs off the fresh
layout of the current RTL instead, which is not the released one.

Release 1.1
-----------

Release 1.1 gives the top a designed clock distribution in place of the one tree that the tree builder made from
the west-edge pin. ``clk`` now enters on the south edge under the middle column's slice clock pins, a trunk splits
there into two equal legs, each column has a branch point under its slices' clock pins with a feed for each slice,
and the column's top registers hang on leaf trees below delay chains that make up for the slice's own latency
(Tejat-QM floorplan, section Clock distribution). The kit's hold cells serve hold repair. The slice, the RTL, the
testbench and the port budgets are those of release 1.0. It is built from commit 7e8d072 (tag ``v1.1``).

Sign-off
^^^^^^^^

The release run is one ``make signoff THREADS=14 SIGNOFF_RUN_ARGS=--record`` from a clean checkout of 7e8d072 with
``build/`` empty, alone on the machine (run record Release 1.1). It ran 94.8 min.

======================================== ============================================================================
Step                                     Result
======================================== ============================================================================
Slice, whole sign-off run                SIGNOFF PASS, 28 checks, the figures of release 1.0
Top, whole sign-off run                  SIGNOFF OPEN, 28 checks pass, only IR open (``tool:``); setup +18.7 ps,
                                         hold +8.0 ps, 782.0 mW
Top, own IR check (``make ir-top``)      PASS, 1.135% at most at a slice (2.5%), 1.455% with the slice's own (3%)
Flat timing, both modes, SS and FF       PASS, every slice port budget in all six places, skew 90.2 ps at most
Hand-off views loaded back               PASS at SS, TT and FF
Pin order against the controllers' order PASS, with ``clk`` in its new place
Equivalence, scan shift, register stages PASS at both levels
``signoff run --release``                slice SIGNOFF PASS; top SIGNOFF FAIL on IR (``tool:``) and on the record
                                         check, which compared it with release 1.0's figures
======================================== ============================================================================

Changes for chip integration
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* ``clk`` moved from the west edge to the south edge, on M5 at x = 541.500 um, between the IL3 and the IL4 pins.
  The controllers' pin order is unchanged.
* The mean arrival of ``clk`` at the port registers, to which the controllers must be clocked, is 643.0 ps at SS,
  481.3 ps at TT and 390.5 ps at FF (805.5, 617.9 and 510.4 ps in release 1.0). The per-corner hand-off SDC
  carries these figures.

Known limits and open items
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The limits of release 1.0 stand. In addition, the skew between slice port registers and the top's registers rose to
90.2 ps at FF in flat timing (54.8 ps in release 1.0), within the 120 ps of the specification, because the
trunk balances a weighted mean of SS and FF and the north-row slices' feeds are wire that does not speed up at FF.

Rebuilding it
^^^^^^^^^^^^^

From a clean checkout of ``v1.1``, run ``make signoff THREADS=14`` as for release 1.0. At its pinned thread count
the flow gives the same layouts.

Release 1.0
-----------

Release 1.0 is the first hand-off of Tejat-QM to chip integration: one hard block of 822.42 x 523.26 um in ASAP7
for a 1.1 GHz core clock, with six copies of the hardened slice ``qm_slice`` and the top logic ``tejat_qm``. It is
built from commit dd38d1e (tag ``v1.0``) with the RTL frozen at c251758 and the two changes listed in the Tejat-QM
specification, section RTL freeze.

Sign-off
^^^^^^^^

The release run is one ``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` from a clean checkout of dd38d1e with
``build/`` empty (run record Release 1.0). It ran 57 min, and its top whole run was cut short and run again on
its own on the same build. The verdicts:

======================================== ============================================================================
Step                                     Result
======================================== ============================================================================
Slice, whole sign-off run                SIGNOFF PASS, 28 checks
Top, whole sign-off run                  SIGNOFF OPEN, 28 checks pass, only IR open (``tool:``)
Top, own IR check (``make ir-top``)      PASS, 1.135% at most at a slice (2.5%), 1.455% with the slice's own (3%)
Flat timing, both modes, SS and FF       PASS, every slice port budget in all six places
Hand-off views loaded back               PASS at SS, TT and FF
Pin order against the controllers' order PASS
Equivalence, scan shift, register stages PASS at both levels
``signoff run --release``                slice SIGNOFF PASS; top stopped in DRC with IR failed
======================================== ============================================================================

The README's table gives every target of the specification with its measured figure from this run.

Known limits and open items
^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Sign-off's IR check of the top places each slice's current on a single node at the slice's centre and reads
  over 6% on each rail. The item stays open in ``signoff/pending`` as a fault of the check. The project's own check
  spreads each slice's current over its supply pins and passes.
* Two top inputs, ``reg_addr[0]`` and ``reg_addr[1]``, have no path to time, since the register port is word
  addressed. They stay listed in ``signoff/pending``.
* The SRAM macros have typical-only timing views and state their power only through those views, so paths through
  the macros, the power figures and the IR figures are estimates.
* Sign-off's DRC deck runs on a draw of windows (880 of the top's 4,399, 108 of the slice's 540). Markers in the
  rules that stock cells break too are not judged.
* LVS traces the GDS's metal and vias to the cells' pins. The kit has no LVS deck, so no devices are extracted.

Rebuilding it
^^^^^^^^^^^^^

From a clean checkout of ``v1.0``, with the tools of ``tools/README.rst`` and the ``signoff`` command installed
and ``$FLOW_HOME`` pointing at the ORFS platform files, run ``make signoff THREADS=8``. It rebuilds both levels from
RTL, writes the hand-off views into ``build/handoff/`` and runs every check above. The layout flow is repeatable at
its pinned thread count, so the same commit gives the same layouts. ``make views`` alone rebuilds the views from
routed layouts that are already in ``build/``. The integration notes (Tejat-QM integration notes) describe each
view and how to place, clock, reset, power and test the block.
