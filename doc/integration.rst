Tejat-QM integration notes
==========================

Tejat-QM is delivered to chip integration as one hard block of 822.4 x 523.3 um in ASAP7, with its long edge to
the south (run record First full pass). It contains six copies of the hardened slice ``qm_slice`` and
the top logic ``tejat_qm``. All data pins
are on the south edge, facing the six Interlaken controllers and the two CXL controllers. Clocks, resets, the
register port and scan are on the west edge. The north and east edges have no pins. The block uses all metal
layers: signals on M1 to M7, power on M8 and M9 with the bumps on M9, so nothing can be routed across it.

What the block does at its pins is specified in the Tejat-QM interface. These notes give what you need to place it,
clock and power it, and connect its controllers.

Hand-off views
--------------

Every view is built by ``make views`` into ``build/handoff/`` from the final databases of the slice and the top,
after their routing and timing ECO (run record First full pass). A view that is missing stops the target. The
Liberty figures rest on SRAM timing views that exist only at the typical corner, and are estimates in that respect.
The block is not signed off yet: the README lists what is open.

====================== ================================================================================
View                   Contents
====================== ================================================================================
GDS                    The top with its six slices merged in, one slice cell placed six times
LEF                    Abstract of the top: outline, pins with layers and positions, obstructions on M1
                       to M7, power pins on M9. The slice abstract (about 1,500 pins) comes with it.
Liberty                The top as a timing model, one file for each corner (SS at 0.63 V and 100 C for
                       setup, FF for hold). The slice's Liberty and its port budgets come with it.
Netlist                Gate-level Verilog of the top and of the slice, with scan stitched
SPEF                   Extracted parasitics of the top and of the slice. The kit has one extraction
                       rule set, so one SPEF serves both corners.
SDC                    One file for each mode, ``func`` and ``shift``. The ``func`` file is written for
                       each corner (see `Clock`_).
As-built pin order     Every pin with its edge, layer and position, in order along each edge, taken from
                       the routed top
Scan chain report      Length and inversions of each of the 29 chains
====================== ================================================================================

Pins
----

The south edge carries 4,082 signal pins, in the controllers' order and not in the order of the slices behind
them. Each pair of Interlaken ports lies under the west part of the column of slices that serves it, and the CXL
ports take the east end. The spans below are those of the placed top (run record Top floorplan and placement).

============ ================ =============================================== ===========
Pins         x (um)           Serves                                          Count
============ ================ =============================================== ===========
IL0, IL1     1.2 to 101.6     Column 0 (slices 0 and 1)                       2 x 283
IL2, IL3     278.9 to 379.4   Column 1 (slices 2 and 3)                       2 x 283
IL4, IL5     556.7 to 657.2   Column 2 (slices 4 and 5)                       2 x 283
CXL0, CXL1   682.0 to 821.9   Arbiter and CXL registers, on M5 and M7         2 x 1,192
============ ================ =============================================== ===========

With ``QUEUES`` = 24 the queue field is 5 bits wide, and an Interlaken port has 141 RX and 142 TX pins. A CXL port
has 64 Req, 576 RwD, 21 NDR and 531 DRS pins. The order of the pins within a port is given by the as-built pin
order.

The west edge carries 147 pins within the height of the band of top logic (the lowest 110 um): ``clk``, ``rst_n``,
``mgmt_clk`` and ``mgmt_rst_n``, the 83 pins of the register port, and 60 scan pins (``scan_en``, ``test_mode``, 29
``scan_in`` and 29 ``scan_out``).

Controllers
-----------

The Interlaken controllers abut the south edge under their ports. Their budget is 360 ps outside the block on each
path, in both directions. The CXL controllers lie farther east along the edge, with a budget of 450 ps outside.
Both budgets count from the mean clock arrival at the block's port registers (see `Clock`_), with a minimum delay of 0.

M2S channels
^^^^^^^^^^^^

The M2S Req and RwD channels have no ready. They run on credits, and each controller must meet these rules:

* Provide an input buffer of at least 16 entries for each channel of each port.
* Return one credit, as a one-cycle pulse on ``cxl<p>_m2s_req_credit`` or ``cxl<p>_m2s_rwd_credit``, for each entry
  that drains from that buffer. Never return more credits than messages received.
* Have its buffers empty by the end of the block's drain window, 4,096 cycles after a core reset. The block ignores
  credit pulses during the window and starts each channel with 16 credits at its end.

The block's own share of the credit loop is about 10 cycles. To keep a channel at one message a cycle, a controller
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

``il<k>_rx_ready`` is a register output and stays low from a core reset to the end of the drain window. A TX packet
cut by a core reset ends without ``_eop``, and the controller must discard it. A packet that ends with
``il<k>_tx_error`` must be dropped. After a core reset the block discards RX beats until the first ``_sop``, so a
controller that resumes a packet cut by the reset loses the rest of that packet and nothing else.

Clock
-----

``clk`` runs at 1.1 GHz in ``func`` and ``mgmt_clk`` at 200 MHz. They are asynchronous to each other. In ``shift``
the tester drives both at 100 MHz. The block builds its clock trees from the two pins. The skew inside the block,
at most 120 ps between slice port registers and top registers, is closed within the block.

The Interlaken and CXL budgets are counted from the mean arrival of ``clk`` at the block's port registers, not from
the ``clk`` pin. For the Interlaken ports these are the port registers at the slice pins, and for the CXL ports the
registers of the two CXL ports in the band. The sign-off of the block requires this form. The mean arrival is the
insertion delay of the block's tree and differs between SS and FF.

Chip integration must therefore deliver the controllers' clock to their interface registers in phase with that mean
arrival, at SS and at FF. The block's budgets keep no margin for an offset between the two, so the required match
is zero offset at each corner, and any offset that remains must be absorbed by the controllers. With the controllers'
clock d ps away from the mean arrival, their paths change as follows (Interlaken figures, CXL in parentheses):

====================== ============================================ ============================================
Controllers' clock     Controllers' outputs (RX, S2M, credits)      Controllers' inputs (TX, M2S, readies)
====================== ============================================ ============================================
Late by d              Must reach the block's pins within 360 - d   Must tolerate data that changes d ps before
                       ps (450 - d) of their own clock edge         their capture edge
Early by d             Must not change until d ps after their own   Have d ps less of the 360 ps (450 ps) for
                       clock edge                                   their own wire and setup
====================== ============================================ ============================================

The block's ``func`` constraints compute the mean arrival in the timing session, after the clock tree is built.
The hand-off ``func`` SDC is written once for each corner and carries the figure instead, measured on the
signed-off clock tree. Its Interlaken and CXL sections set each input and output delay against a virtual clock for
the controllers whose latency is that figure. You can therefore time the controllers at chip level against the
same reference as the block. Use the file of the corner that you are timing, because a mean arrival taken from one
corner and applied to another is wrong by the difference in insertion delay.

Resets
------

Both resets are active low and may be asserted asynchronously. Each one may be asserted alone, and when both are
asserted together each acts as it does alone. Keep both clocks running while a reset is held, because the block
acts on a reset's assertion and release at clock edges.

============== ============================== ===================================================================
Reset          Hold low for at least           Effect
============== ============================== ===================================================================
``rst_n``      8 ``clk`` cycles                Resets the data path, the queues, the counters and the core-side
                                               registers. The drain window of 4,096 cycles starts within 6 cycles
                                               of the release, and the RX readies may rise at its end.
``mgmt_rst_n`` 8 ``mgmt_clk`` cycles           Resets only the register port and its handshake. The data path
                                               keeps running.
============== ============================== ===================================================================

A register access made during a core reset is held and carried out once, 8 ``clk`` cycles after the reset ends.
The cycle-by-cycle behaviour at the pins is given in the interface (sections Core reset and Management reset).
``STATUS`` in the top's registers shows a core reset or a drain window in progress.

Power and bumps
---------------

The block has one supply, VDD, and its ground, VSS. Each rail has a separate bump array at a 40 um pitch on M9, and the
block's M9 straps run under the bump pads. The chip's bump map must place a VDD or VSS bump on every pad of the two
arrays, as the LEF and GDS show them.

Static IR drop inside the block is limited to 3% of the supply on each rail, counted from the bumps: 0.5% in the
slices and 2.5% in the top. Drop outside the block, in the bumps, the package and the chip's supply network, is
not in this share, which assumes the nominal supply at the bumps. The 96 macros draw 348 mW (72 at 4 mW and 24 at
2.5 mW). The logic's power is taken from the testbench's sustained workload and is given with the signed-off run.

Scan
----

The block has 29 scan chains, each within one clock domain, so no lockup latches are needed. The chains are
stitched by the flow. A slice chain holds up to 4,359 flops and a top chain up to 3,641 (run records Slice
placement and Top floorplan and placement). ASAP7 scan flops have an inverted output, so a chain inverts at each
flop. The scan chain report gives the length and inversions of each chain. A shift simulation through every chain
of the placed slice and top passes (``make scan-shift-qm_slice`` and ``make scan-shift-tejat_qm``).

================ ============================== ================
Chains           Pins                           Clock
================ ============================== ================
Slice k, 4 each  ``scan_in[4k+3:4k]``           ``clk``
Top core, 4      ``scan_in[27:24]``             ``clk``
Management, 1    ``scan_in[28]``                ``mgmt_clk``
================ ============================== ================

``scan_out`` follows the same numbering. There are two modes:

========= =========== ============= ==========================================================
Mode      ``scan_en`` ``test_mode`` Clocks
========= =========== ============= ==========================================================
``func``  0           0             ``clk`` at 1.1 GHz, ``mgmt_clk`` at 200 MHz
``shift`` 1           1             Both at 100 MHz from the tester
========= =========== ============= ==========================================================

While ``test_mode`` is 1 the reset synchronizers are bypassed, so the reset pins act on the flops directly.
