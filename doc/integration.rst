Tejat-QM integration notes
==========================

Tejat-QM is delivered to chip integration as one hard block of 822.4 x 523.3 um in ASAP7, with its long edge to
the south (run record Release 1.0). It contains six copies of the hardened slice ``qm_slice`` and the top logic
``tejat_qm``. All data pins are on the south edge, facing the six Interlaken controllers and the two CXL
controllers, and ``clk`` stands among them between the IL3 and the IL4 pins. ``mgmt_clk``, the resets, the register
port and scan are on the west edge. The north and east edges have no pins.
The block uses all metal layers: signals on M1 to M7, power on M8 and M9 with the bumps on M9, so nothing can be
routed across it.

What the block does at its pins is specified in the Tejat-QM interface. These notes give what you need to place it,
clock, reset and power it, connect its controllers and test it.

Release 1.2 adds one register to each slice, ``FREE_CELLS_MIN``, made as a functional ECO on the routed slice of
release 1.1 (run record Functional ECO). The slice's abstract, the top's layout and every pin are those of release
1.1, so the pin and clock sections give the layouts of release 1.1, built from commit 7e8d072 (run record Release
1.1), and hold for release 1.2. Release 1.1 changed only the top's clock distribution and the place of ``clk``, so
the other figures below come from release 1.0, built from commit dd38d1e (run record Release 1.0), unless another
run is named. The run records of releases 1.1 and 1.2 give their own views check, timing and power figures. The project README (section Status) lists what is still open. The top's IR check in sign-off
is held open there as a fault of the check, and ``make ir-top`` stands in for it and passes.

Hand-off views
--------------

``make views`` builds the views into ``build/handoff/`` from the final databases of the slice and the top, after
their routing and timing ECO. A view that is missing stops the target. Each timing view of a level is written in a
session that reads only that corner. The Liberty figures rest on SRAM timing views that exist only at the typical
corner, and are estimates in that respect.

====================== ================================================================================
View                   Contents
====================== ================================================================================
GDS                    The top with its six slices merged in, one slice cell placed six times
LEF                    Abstract of the top: outline, pins with layers and positions, power pins, and
                       obstructions over the whole outline on M1 to M9. The slice abstract (1,495 pins)
                       comes with it.
Liberty                The top and the slice as timing models, one file for each of SS, TT and FF
Netlist                Gate-level Verilog of the top and of the slice, with scan stitched
SPEF                   Extracted parasitics of the top and of the slice. The kit has one extraction
                       rule set, so one SPEF serves every corner.
SDC                    One file for each mode, ``func`` and ``shift``, and the top's ``func`` file once
                       more for each corner (see `Clock`_)
Pin order              ``tejat_qm.pins.csv``: every pin with its edge, position, direction, layer and
                       point, in order along each edge, taken from the routed top
Scan chains            ``LEVEL.scan_chains.txt``: see `Scan and test mode`_
====================== ================================================================================

Two checks read the hand-off folder. Both need a routed build and ``make views``, so they stay out of CI. Each has a
negative case that must fail. ``make test-pin-order`` runs the pin order check on a committed order with one pair of
pins swapped and needs no build. ``make test-views-check`` runs the timing check on three broken copies of the SS
views.

========================= ======================================================================================
Target                    What it checks
========================= ======================================================================================
``make pin-order-check``  Every Interlaken and CXL pin on the south edge, ports 0 to 5 and then CXL 0 and 1 from
                          west to east with no overlap, the clocks, resets, register port and scan on the west
                          edge in that order from south to north within the band, and each pin on its layers
``make views-check``      For each corner in a fresh timing session: the slice abstract and timing view, the
                          top's netlist with the six slices linked as macros, its SPEF and its ``func`` SDC of
                          that corner, then setup and hold. A missing view, an instance without a timing cell,
                          a driver with loads but no parasitics, an SDC without clocks or an empty timing report
                          fails the corner.
========================= ======================================================================================

On the views of release 1.0 both checks pass. The timing session gives these worst slacks:

====== ============ ===========
Corner Setup (ps)   Hold (ps)
====== ============ ===========
SS     +24.1        +20.2
TT     +172.4       +13.9
FF     +221.9       +9.2
====== ============ ===========

Pins
----

The south edge carries 4,082 signal pins in the controllers' order, not in the order of the slices behind them.
Each pair of Interlaken ports lies under the west part of the column of slices that serves it, and the CXL ports
take the east end. Every pin is 0.6 um deep from the die edge and as wide as a wire of its layer.

============ ================== ======== ============================= ==================================
Port         x (um)             Pins     Layers                        Serves
============ ================== ======== ============================= ==================================
IL0          1.161 to 51.093    283      M3 142, M5 141                Column 0, slice 0
IL1          51.849 to 101.637  283      M3 142, M5 141                Column 0, slice 1
IL2          278.937 to 328.869 283      M3 142, M5 141                Column 1, slice 2
IL3          329.481 to 379.413 283      M3 142, M5 141                Column 1, slice 3
IL4          556.713 to 606.645 283      M3 142, M5 141                Column 2, slice 4
IL5          607.257 to 657.189 283      M3 142, M5 141                Column 2, slice 5
CXL0         681.996 to 751.932 1,192    M5 680, M7 512                CXL port 0
CXL1         752.028 to 821.916 1,192    M5 683, M7 509                CXL port 1
============ ================== ======== ============================= ==================================

With ``QUEUES`` = 24 the queue field is 5 bits wide, and an Interlaken port has 141 RX and 142 TX pins. A CXL port
has 64 Req, 576 RwD, 21 NDR and 531 DRS pins. Within an Interlaken port the pins follow the slice's pins, and
within a CXL port they follow the port names in order. The pin order file gives the place of every pin.

``clk`` stands alone on M5 at x = 541.500 um, under the slice clock pins of the middle column, where the block's
clock trunk splits (release 1.1, commit 7e8d072). In release 1.0 it stood on the west edge.

The west edge carries 146 pins on M4 and M6, within the band of top logic (the lowest 110 um), from south to north:

=================================== ================= ======
Pins                                y (um)            Count
=================================== ================= ======
``mgmt_clk``, ``mgmt_rst_n``,       5.004 to 6.288    3
``rst_n``
Register port ``reg_``              7.020 to 63.180   83
``scan_en``, ``scan_in``,           63.888 to 104.336 60
``scan_out``, ``test_mode``
=================================== ================= ======

``reg_addr[1]`` and ``reg_addr[0]`` reach no logic, because the registers are word addressed. Connect them all the
same.

Controllers
-----------

The Interlaken controllers abut the south edge under their ports. The CXL controllers lie farther east along the
edge. Every budget counts from the controllers' clock, which must be in phase with the block's mean clock arrival
(see `Clock`_), and every minimum delay is 0.

============== ============ ============== ================ ===================================
Ports          Clock        Outside, max   Output load      Input driver
============== ============ ============== ================ ===================================
``il<k>_*``    ``clk``      360 ps         3 fF             ``BUFx4_ASAP7_75t_L``
``cxl<p>_*``   ``clk``      450 ps         8 fF             ``BUFx4_ASAP7_75t_L``
``reg_*``      ``mgmt_clk`` 2,000 ps       5 fF             ``BUFx4_ASAP7_75t_L``
============== ============ ============== ================ ===================================

The loads and the driver are those that the block was timed with, and the hand-off SDC carries them. The budgets are
derived in the Tejat-QM specification (sections Interlaken budget and CXL path) and the Tejat-QM slice port budgets.

M2S channels
^^^^^^^^^^^^

The M2S Req and RwD channels have no ready. They run on credits, and each controller must meet these rules:

* Provide an input buffer of at least 16 entries for each channel of each port.
* Return one credit on ``cxl<p>_m2s_req_credit`` or ``cxl<p>_m2s_rwd_credit`` for each entry that drains from that
  buffer. Each cycle in which ``_credit`` is high returns one credit. Never return more credits than messages
  received.
* Have its buffers empty by the end of the block's drain window (see `Resets`_).

The block's share of the credit loop is about 10 cycles. To keep a channel at one message a cycle, a controller
must return a credit within about 6 cycles of taking the message. At the rate six full ports need (about 0.53 lines
a cycle a port) the whole loop may take up to about 28 cycles. The derivation is in the Tejat-QM specification
(section Credits).

S2M channels
^^^^^^^^^^^^

``cxl<p>_s2m_ndr_ready`` and ``cxl<p>_s2m_drs_ready`` are register outputs. A message offered while its ready is
high is always taken, whatever else happens in that cycle. A response may come back on either port, and responses
may come back in any order. Bits 15 to 13 of the tag name the slice, and a response that names slice 6 or 7 is
discarded and counted. The NDR opcode should be Cmp. The bridge counts any other opcode and treats it as Cmp.

Interlaken ports
^^^^^^^^^^^^^^^^

``il<k>_rx_ready`` is a register output. A packet that ends with ``il<k>_tx_error`` must be dropped. What the ports
do across a reset is given under `Resets`_.

Clock
-----

``clk`` runs at 1.1 GHz (909 ps) in ``func`` and ``mgmt_clk`` at 200 MHz (5 ns). They are asynchronous to each
other. In ``shift`` the tester drives both at 100 MHz. The block builds its clock trees from the two pins, and the
skew inside it, at most 120 ps between slice port registers and top registers, is closed within the block.

The port budgets count from the mean arrival of each clock at the top's registers, not from the clock pin. You must
deliver the controllers' clock to their interface registers in phase with that mean arrival, at each corner. The
views stage measured it on the routed top with its parasitics:

====== ======================= ========================== ==========================
Corner ``clk`` mean arrival    ``mgmt_clk`` mean arrival  ``clk`` in release 1.0
====== ======================= ========================== ==========================
SS     643.0 ps                136.2 ps                   805.5 ps
TT     481.3 ps                103.5 ps                   617.9 ps
FF     390.5 ps                85.3 ps                    510.4 ps
====== ======================= ========================== ==========================

These are the figures of release 1.1 (commit 7e8d072), which releases 1.2 to 1.4 measure again with their own
slices. Its designed clock trunk brings ``clk`` to the top's
registers 162.5 ps earlier at SS than release 1.0 did, so the controllers' clock phase changes with the release:
take the figures and the per-corner constraints of the release that you integrate. The arrival of ``clk`` at SS is
266.0 ps short of a whole period, so you can also see it as the controllers' clock running 266.0 ps ahead of the
``clk`` pin. The difference between the corners is the spread of the tree's insertion delay.

The budgets keep no margin for an offset between the controllers' clock and the mean arrival, so the required
match is zero offset at each corner, and any offset that remains must be absorbed by the controllers. With the
controllers' clock d ps away from the mean arrival, their paths change as follows (Interlaken figures, CXL in
parentheses):

====================== ============================================ ============================================
Controllers' clock     Controllers' outputs (RX, S2M, credits)      Controllers' inputs (TX, M2S, readies)
====================== ============================================ ============================================
Late by d              Must reach the block's pins within 360 - d   Must tolerate data that changes d ps before
                       ps (450 - d) of their own clock edge         their capture edge
Early by d             Must not change until d ps after their own   Have d ps less of the 360 ps (450 ps) for
                       clock edge                                   their own wire and setup
====================== ============================================ ============================================

The hand-off ``func`` SDC of each corner (``tejat_qm.func.ss.sdc``, ``tejat_qm.func.tt.sdc`` and
``tejat_qm.func.ff.sdc``) carries the figure of its corner. Its Interlaken, CXL and register port sections set each
input and output delay against a virtual clock of the controllers (``clk_controllers`` and ``mgmt_controllers``)
whose source latency is that figure. You can therefore time the controllers at chip level against the same reference
as the block. Use the file of the corner that you are timing, because a mean arrival taken from one corner and
applied to another is wrong by the difference in insertion delay.

The generic ``tejat_qm.func.sdc`` and ``tejat_qm.shift.sdc`` are the block's own constraints. They count the budgets
from the one register whose arrival is nearest the mean at every corner of the session, found as they are read with
sign-off's SDC procedures (``/opt/signoff/sdc.tcl``), so they can be read only where those are installed. A path is
then timed from that register's own arrival with the timing derates applied: the late arrival for setup and the
early one for hold, about half the tree's early-to-late spread on either side of the mean (at SS in flat timing of
the closure's layouts, 738.3 and 847.1 ps at the reference register, whose midpoint is the mean). In a session with
several corners loaded, as in the layout flow, the register is chosen for all corners at once, and in the closure's
layouts it sat about 72 ps after the mean at SS.

The per-corner files are the contract for integration: the budgets count from the mean arrival of their own
corner, as the specification states them. The block's own constraints, which sign-off judges, are stricter on both
sides of that contract, because setup is judged from the reference register's late arrival and hold from its
early one. On the same CXL input path the flow's timing of the routed top of 529a046 (run record Top band buffers)
found +6.2 ps of setup slack with the block's own constraints and +77.9 ps with the per-corner file. The shift
constraints have no per-corner file, since the tester's clock is not in phase with anything inside the block.

Resets
------

Both resets are active low and may be asserted asynchronously. Each one may be asserted alone, and when both are
asserted together each acts as it does alone, whichever is released first. Keep both clocks running while a reset is
held, because the block acts on a reset's assertion and release at clock edges. Inside the block each reset is
brought into every clock domain that it resets by a synchronizer, and its spread from the pin to the synchronizers
is held to one core period.

============== ============================== ====================================================================
Reset          Hold low for at least           Resets
============== ============================== ====================================================================
``rst_n``      8 ``clk`` cycles                The data path, the queues, the counters and the core-side registers
``mgmt_rst_n`` 8 ``mgmt_clk`` cycles           The register port, its handshake and ``SCRATCH``
============== ============================== ====================================================================

Core reset
^^^^^^^^^^

Edge 0 below is the first rising ``clk`` edge at which ``rst_n`` is seen low. A transfer that completes at edges 0
to 2 is taken by logic that is still running and is then lost with the rest of the state. After ``rst_n`` rises,
the drain window starts within 6 ``clk`` cycles and lasts exactly 4,096 cycles (3.7 us).

========================= ============================ ============================ ==============================
Ports                     From edge 3 to the release   Drain window                 After the window
========================= ============================ ============================ ==============================
``il<k>_rx_ready``        low                          low                          rises, and the first beat
                                                                                    offered then is taken
``il<k>_tx_valid``        low, a packet in progress    low                          packets stored after the
                          is cut without ``_eop``                                   reset leave
``cxl<p>_m2s_*_valid``    low                          low                          sent against 16 credits a
                                                                                    channel
``cxl<p>_m2s_*_credit``   ignored                      ignored                      each cycle high returns one
                                                                                    credit
``cxl<p>_s2m_*_ready``    low                          high, every message taken    high while the block has room
                                                       and discarded
``reg_*``                 working, see below           working                      working
========================= ============================ ============================ ==============================

A controller must discard a TX packet that a core reset cut. After the reset each slice discards RX beats until the
first ``_sop`` and counts them in ``DROP_FRAMING``, so a controller that resumes a packet cut by the reset loses the
rest of that packet and nothing else.

The drain window lets the controllers finish what they hold. They must have answered every M2S message taken before
the reset, and returned its credit, by the end of the window. The block discards every S2M message in the window,
but still counts a bad tag in ``TAG_ERRORS`` and a bad opcode in ``NDR_OPCODE``. Credit pulses in the window are
dropped, and at its end each M2S channel of each port is loaded with 16 credits. A late response could meet a reused
tag, and a late credit pulse would raise a count that has already been reloaded. ``STATUS`` bit 0 in the top's
registers reads 1 during the window.

During a core reset the register port keeps working. ``SCRATCH`` and the addresses of blocks 7 to 15 are answered at
once. Any other access is held and carried out once, 8 ``clk`` cycles after the reset ends.

Management reset
^^^^^^^^^^^^^^^^

With edge 0 the first ``mgmt_clk`` edge at which ``mgmt_rst_n`` is seen low, ``reg_ack`` is low from edge 3 on. An
access in flight completes whole at its target or has no effect there, and it is never acknowledged. ``SCRATCH``
returns to 0, and no other register changes. The data path keeps running and every data port goes on as before.
The first access after the reset may start at the first ``mgmt_clk`` edge at which ``mgmt_rst_n`` is seen high.

Both resets
^^^^^^^^^^^

With both resets asserted, the data ports act as in a core reset and ``reg_ack`` as in a management reset. Either
reset may be released first. An access started after ``mgmt_rst_n`` is released and while the core reset is still
held waits for the core reset as above, unless it is to ``SCRATCH`` or blocks 7 to 15. The drain window runs from
the release of ``rst_n`` whatever the state of ``mgmt_rst_n``.

Register port
-------------

The register port is a four-phase handshake on ``mgmt_clk``. Every ``reg_`` input is sampled at the rising edge of
``mgmt_clk``, and ``reg_ack`` and ``reg_rdata`` are register outputs of that clock. An access runs as follows:

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and (for a write) ``reg_wdata``, and keep them stable
   until ``reg_ack`` rises.
2. The block raises ``reg_ack`` when the access is done. For a read, ``reg_rdata`` is valid while ``reg_ack`` is
   high.
3. You lower ``reg_req``, and the block then lowers ``reg_ack``.
4. You may start the next access once ``reg_ack`` is low.

Inside the block the request crosses to ``clk`` and the acknowledge crosses back, each through a two-register
synchronizer, and the held address and data are timed to settle within one ``clk`` period. No phase relation
between the two clocks is needed. An access takes at most 64 ``mgmt_clk`` cycles from ``reg_req`` to ``reg_ack``
while no core reset is in progress. The register map is given in the Tejat-QM interface (section Register map).
From release 1.2 each slice's block has ``FREE_CELLS_MIN`` at offset 0x038, the lowest level that the slice's free
list has reached since the last core reset or the last write to it, which restarts it.

Power and bumps
---------------

The block has one supply, VDD, and its ground, VSS. Each rail has a separate bump array at a pitch of 40 um, and the
two arrays are offset by 20 um in x and in y. The pads are 16 um squares on M9. The chip's bump map must place a
bump of the right rail on every pad of the two arrays, as the LEF and GDS show them.

===== ====== ======================================== ====================================
Rail  Pads   Pad centres (um)                         Feed points in sign-off
===== ====== ======================================== ====================================
VDD   273    x = 11.21 + 40i (i = 0 to 20),           2,457
             y = 11.36 + 40j (j = 0 to 12)
VSS   260    x = 31.21 + 40i (i = 0 to 19),           2,340
             y = 31.36 + 40j (j = 0 to 12)
===== ====== ======================================== ====================================

Three M9 straps run under each column of pads and three M8 straps under each row, 6 um apart. The sign-off IR check
feeds each rail at the nine crossings of those straps under each of its pads. The feed points are listed in
``signoff/tejat_qm.bumps.toml``, which ``make bumps-tejat_qm`` writes from the floorplan.

Static IR drop inside the block is limited to 3% of the 0.63 V supply on each rail, counted from the bumps: 0.5%
(3.2 mV) in the slices and 2.5% (15.8 mV) in the top. Drop outside the block, in the bumps, the package and the
chip's supply network, is not in this share, which assumes the nominal supply at the bumps.

================================ ======== ============ ============ ======================================
Share                            Limit    VDD          VSS          Run
================================ ======== ============ ============ ======================================
Slice grid                       0.5%     0.307%       0.320%       slice sign-off, dd38d1e
Top grid at the slice pins       2.5%     0.723%       1.135%       ``make ir-top``, c982f25
Top grid in the band, at M6      2.5%     0.526%       0.627%       ``make ir-top``, c982f25
Whole block from the bumps       3.0%     1.043%       1.455%       ``make ir-top``, c982f25
================================ ======== ============ ============ ======================================

Every share is within its limit. ``make ir-top`` spreads each slice's current over the 444 to 481 M6-to-M7 via
stacks on its supply pins and solves the top's M6 to M9 grid with the rails held at the bump feed points. Its
worst drop at a slice is at ``u_slice3`` on VDD and at ``u_slice1`` on VSS, and the last row adds to both the
slice's own 0.32%, the worse of its two rails. In the band the top's cells draw their power at the M5-to-M6 vias,
so the drop from M6 down to their rails is not in the third row. The checks state each drop in percent of 0.7 V. In
millivolts the worst sum is 10.2 mV, within the 18.9 mV that 3% of 0.63 V allows.

The ``make ir-top`` figures come from the first release attempt on c982f25 (run record Release 1.0, section First
attempt). Its slice layout is the same as the release's, and its top lacks the 2,094 final hold buffers of the
release. Sign-off's IR check of the top puts each slice's power on one node at the slice's centre and reads over 6%
on each rail, so its figures are not used here. Sign-off's power figure is 123.3 mW for the slice (release run,
dd38d1e) and 786.2 mW for the top, which counts each slice at that 123.3 mW (first release attempt, c982f25). The 96
macros draw 348 mW by their views (72 at 4 mW and 24 at 2.5 mW).

Scan and test mode
------------------

The block has 29 scan chains, each within one clock domain, so no lockup latches are needed. ASAP7 scan flops have
an inverted output, so a chain inverts at each flop, and the buffers and inverters on a chain decide whether it
inverts as a whole. The lengths below were traced from the final netlists of release 1.5, and a shift simulation
through every chain of the final top passes there (run record Release 1.5). Release 1.5 lays the slice out afresh
with 1,043 more registers, so each slice chain changed its registers and its length, and all four now invert.

============================ ======================= ============ ============================ ===================
Chains                       Ports                   Clock        Length (registers)           Inverting
============================ ======================= ============ ============================ ===================
Slice k (k = 0 to 5), 4 each ``scan_in[4k+3:4k]``    ``clk``      4,907, 4,907, 4,907, 4,907   yes, yes, yes, yes
Top core, 4                  ``scan_in[27:24]``      ``clk``      3,670, 3,670, 3,670, 3,669   no, no, no, yes
Management, 1                ``scan_in[28]``         ``mgmt_clk`` 167                          yes
============================ ======================= ============ ============================ ===================

``scan_out`` follows the same numbering. The scan chain view ``tejat_qm.scan_chains.txt`` lists each chain's length,
clock, ports and inversions, then its registers in order from ``scan_in``, under a header with the shift protocol
and the commit that wrote it. ``make scan-views`` writes it for both levels into ``build/LEVEL/views/``, tracing
the final netlists and holding them to the flow's chain reports, and ``make views`` copies it into the hand-off
folder.

========= =========== ============= ==========================================================
Mode      ``scan_en`` ``test_mode`` Clocks
========= =========== ============= ==========================================================
``func``  0           0             ``clk`` at 1.1 GHz, ``mgmt_clk`` at 200 MHz
``shift`` 1           1             Both at 100 MHz (10 ns) from the tester
========= =========== ============= ==========================================================

In ``func`` you must hold ``scan_en`` and ``test_mode`` at 0. The scan data ports then carry no function.

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at 100 MHz. Each rising edge of a chain's
clock moves its bits one register on, so a chain of N registers shows on ``scan_out``, after its Nth rising edge,
the bit that ``scan_in`` held at its first, inverted where the chain inverts. While ``test_mode`` is 1 the reset
synchronizers are bypassed, and each reset acts on its registers directly. The tester drives ``rst_n`` on the core
shift clock, like ``scan_in``. ``mgmt_rst_n`` reaches the registers of both clocks through its two bypassed
synchronizers, so it is bounded, as in ``func``, to reach them within 909 ps of its pin; the tester changes it only
while both shift clocks are low. The shift simulation holds both resets high.

The tester has 2,000 ps outside the block on every other port in ``shift``, counted from the clock's arrival at the
block's registers in the same way as the functional budgets. Drive each input, ``rst_n`` included, at most 2,000 ps
after the rising edge of its clock and hold it until that edge. Take ``scan_out`` at the next rising edge, which it
reaches at least 2,000 ps before.

What integration must provide
-----------------------------

* A placement of the block with its south edge facing the controllers, and no routing across it on any layer.
* The controllers' clocks in phase with the block's mean clock arrival at each corner, within what the controllers
  can absorb (see `Clock`_). ``clk`` and ``mgmt_clk`` need no phase relation to each other.
* Controllers that meet the budgets, loads and drivers of `Controllers`_, timed at chip level with the per-corner
  ``func`` SDC, and the M2S buffers and credit returns of `M2S channels`_.
* Resets that can be asserted asynchronously with both clocks running, held for at least 8 cycles of their own
  clock, and, for test, driven by the tester as data of that clock.
* A register port master that keeps to the handshake under `Register port`_.
* A bump of the right rail on every pad of the two arrays, and a supply network whose drop is budgeted apart from
  the block's 3%.
* ``scan_en`` and ``test_mode`` held at 0 in functional use, and tester access to all 29 chains at 100 MHz.
