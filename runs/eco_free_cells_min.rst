Functional ECO
==============

Release 1.2 adds ``FREE_CELLS_MIN`` to each slice (Tejat-QM specification, section Free-list low-water mark) as a
functional ECO on release 1.1's routed slice. The figures below come from the release run of release 1.2 on commit
d484063 (run record Release 1.2). The dev runs before it gave the same cells, nets and slacks, since the flow
repeats at its pinned thread count.

The change
----------

The RTL change adds 18 lines to ``rtl/slice/slice_regs.sv``: the 14-bit register, its next state (core reset to
8192, a write to 0x038 loads the free-list count, otherwise the count when it is lower) and one case of the read
multiplexer. Between release 1.1 (7e8d072) and the change no other RTL file, constraint or design description
differs.

A first version had a read register of its own ORed onto ``cfg_rdata`` (commit e67d54e). An ECO trial of it on
the routed slice of release 1.1 missed the ``cfg_rdata`` output budget by 63 to 88 ps at SS, since the OR stood
between the port register and the pin. Reading the register through the multiplexer, ahead of the port register,
gives its path the whole cycle (commit b60c3d9).

The stages
----------

``make eco-base`` exports commit 7e8d072 into ``build/base/src`` and runs its synthesis and layout flow there, at
the release run's thread count. Its slice ended at +20.9 ps setup and +4.8 ps hold in the flow, and its top at
+21.1 and +14.5 ps, as in release 1.1 (run record Release 1.1). Then:

#. ``scripts/eco_netlist.py`` takes the changed RTL's netlist and gives it the start's scan cells and chains. It
   renames the new netlist's numbered gates so that none meets a start gate's name, gives the 17,481 registers that
   pair by name the start's scan cell and chain links, and stitches the 14 new registers, in name order, into the
   chain link nearest the centroid of the ``u_slice_regs`` registers.
#. ``flow/stages/eco_function.tcl`` loads the start's routed database and parasitics, locks all 153,099 start
   cells (fill and decap included), and takes the changed netlist on through the router's netlist update. Each new
   cell that drives a start register is put beside it. Fill and decap give up their sites only within
   ``eco_fill_window_x`` (4.0 um) along the row and ``eco_fill_window_rows`` (two rows) around each new cell. The
   new cells are legalized and only the changed nets are routed.
#. Setup and hold are repaired only where they are below ``function_eco_setup_margin`` (5 ps) and
   ``function_eco_hold_margin`` (0 ps), under the start's worst slack, with every start cell under dont_touch.
   The gaps are filled again with ``ECO_FILLER_`` cells, and the stage writes the routed database, DEF, netlist
   and parasitics.
#. The slice's views are written one corner a session, and ``make eco-lef-check`` compares its abstract with
   release 1.1's.
#. The top keeps release 1.1's database and netlist. Its GDS is merged again with the changed slice, its views and
   hand-off constraints are written again with the slice's new views, and sign-off times it with the slice's new
   views and parasitics.

The patch
---------

The router's netlist update reports::

    [INFO ECO-0020] Of 74492 inputs of registers, blocks and output ports 67 get another signal. 36 gates of the new
    netlist come, 12 signals are mended by a few gates, 6 inputs of gates move. The solver proved 3695 nets equal and
    gave up on 0.
    [WARNING ECO-0027] 3 fixed cell(s) went, as the new netlist has no use for them, such as _060826_.
    [INFO ECO-0022] Registers, blocks and cells that pair by name: 14 come, 0 go, 0 change their kind, 0 their name,
    0 hold the inverse. Ports: 0 come, 0 go.

Of the start's cells only three go: ``_060826_`` and ``_060857_`` (OA332x1) and ``_060858_`` (OAI21x1), which the
changed netlist has no use for, since new gates take their part in the next state of the registers that changed.

============================== ======= ==============================================================
Class                          Cells   Cells by master
============================== ======= ==============================================================
Flip-flops                     14      SDFHx1 14
Logic                          98      INV 28, AO32 20, OR2 13, NOR3 11, AND2 10, OA332 6, OA331 3,
                                       OA22 2, AOI211, OA211, AO21, NOR2 and AND3 1 each
Repair buffers                 36      BUFx2 15, BUFx4 10, BUFx3 6, BUFx6f 4, BUFx5 1
Hold cells                     0
Total added                    148
Removed (swept logic)          3       OA332x1 2, OAI21x1 1
Fill and decap removed         690
Fill and decap added           648     ``ECO_FILLER_`` cells
Start cells moved or resized   0
============================== ======= ==============================================================

The netlist change gave 161 nets other pins. The new registers hang on two leaves of the existing tree, 13 on
``clknet_leaf_291_clk`` (16 sinks before) and one on ``clknet_leaf_293_clk`` (17 before), each within 1.8 um of a
start sink on its leaf. Chain 3 grows from 4,366 to 4,380 registers between ``counter[36]`` and ``counter[42]`` of
``u_slice_regs``, and its inversion is unchanged, since the 14 added scan cells invert an even number of times.

The stage's timing, in the flow at SS and FF::

    eco: start setup 20.9 ps, hold 4.8 ps, shift setup 6581.3 ps, hold 4.8 ps
    eco: routed setup -19.1 ps, hold 4.9 ps, shift setup 6578.5 ps, hold 4.9 ps
    eco: repaired setup 21.6 ps, hold 5.1 ps, shift setup 6578.2 ps, hold 5.1 ps
    eco: 0 start cells moved, 690 fill and decap cells removed, 3 other cells removed
    eco: final setup 19.4 ps, hold 5.0 ps, shift setup 6580.9 ps, hold 5.0 ps

After the first route the new read multiplexer's paths to the ``cfg_rdata`` register missed by 19.1 ps, with
unbuffered fanout of the new registers and the address decode. The 36 repair buffers on those nets brought them
back above the start's slack.

Sign-off
--------

Both levels were signed off on the ECO layouts with ``signoff/qm_slice_eco.toml`` and ``signoff/tejat_qm_eco.toml``,
which include the locked limits and add a ``[frozen]`` table whose start is the rebuilt release 1.1. The slice's
whole run ends in SIGNOFF PASS::

    PASS  equiv        6 of 6 items passed, 191 s
    PASS  frozen       7 of 7 items passed, 221 s
            note: clock_tree: frozen.except allows 14 changes
            note: placement: frozen.except allows 3 changes
    PASS  rtl          6 of 6 items passed, 229 s
    figures: ... cells_added=148 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=385 ...
    SIGNOFF PASS qm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``equiv`` proved all 753 outputs and the next states, clocks and resets of all 17,481 registers equal to the
changed RTL's netlist, with ``scan_en`` at 0. ``frozen`` found no change of ports, pins, pin order, outline,
placement or clock tree beyond those under ``except``: the 14 new registers on the clock tree, and the three swept
gates in the placement. Fill and decap are not counted as placement. 385 nets were routed again in the slice.

The top's whole run ends in SIGNOFF OPEN on its IR check alone, the ``tool:`` row of ``signoff/pending``, which
reads 6.12% and 6.39% as in releases 1.0 and 1.1. Its ``frozen`` check holds ports, netlist, logic and clock tree
against release 1.1's routed netlist (0 changes, 0 cells added, removed or resized). Sign-off refuses a start whose
DEF is the same as the final one, and the top's DEF is release 1.1's, copied, so its placement, pins and outline
are kept by construction and not judged by the check. No net of the top was routed again.

The LEF comparison, the views loaded back at SS, TT and FF, the pin order, the scan shift of all 29 chains, flat
timing and ``make ir-top`` passed in the same run::

    compare_lef: PASS outline, 1497 pins and obstructions are the same in build/eco/qm_slice/views/qm_slice.lef
    scan: tejat_qm chain 3 traced, 4380 flops, 4512 inversions (383 buffers, 132 inverters), clock clk, through u_slice0 chain 3
    scan: chain 3 PASS, 4380 flops, length 4380 cycles, not inverting, 0 of 4444 bits wrong
    flat_timing: PASS 4 corners and modes

Before and after
----------------

======================================== ======================== ========================
Figure                                   Release 1.1 (7e8d072)    Release 1.2 (d484063)
======================================== ======================== ========================
Slice whole run                          SIGNOFF PASS             SIGNOFF PASS, ``frozen``
                                                                  and ``equiv`` passing
Top whole run                            SIGNOFF OPEN, IR only    SIGNOFF OPEN, IR only,
                                                                  ``frozen`` passing
Slice setup at SS / hold at FF           +26.1 / +2.2 ps          +22.8 / +2.1 ps
Top setup at SS / hold at FF             +18.7 / +8.0 ps          +18.7 / +8.0 ps
Slice cells added / removed / moved      --                       148 / 3 / 0
Slice nets routed again / top            --                       385 / 0
Slice power at TT on the workload        123.3 mW                 123.3 mW
Top power at TT on the workload          782.0 mW                 781.9 mW
Slice IR drop                            0.32%                    0.32%
Flat setup / hold                        +11.3 / +2.7 ps          +11.3 / +7.3 ps
Skew, slice port to top registers        71.0 ps SS, 90.2 ps FF   71.0 ps SS, 90.2 ps FF
Interlaken time outside, in / out        575.3 / 604.4 ps         575.2 / 604.5 ps
Station time outside, in / out           490.6 / 577.0 ps         490.5 / 577.1 ps
Shift time outside, Interlaken / scan    2,248.8 / 2,855.2 ps     2,248.9 / 2,855.1 ps
Mean ``clk`` arrival, slice views        283.9 ps SS, 179.4 FF    284.0 ps SS, 179.4 FF
Mean ``clk`` arrival, top views          643.0 ps SS, 390.5 FF    643.0 ps SS, 390.5 FF
Slice chain 3                            4,366, not inverting     4,380, not inverting
======================================== ======================== ========================

Flat timing's worst hold rose from +2.7 to +7.3 ps. Its worst path is now a scan link inside the slice port
(``quarter[106]`` to the ``SI`` of ``quarter[103]`` in every slice), which the ECO did not touch. The path of
release 1.1's figure was not kept, so the cause of the change was not traced. The budgets and the skew are
unchanged to within 0.1 ps. The register stages and
the head advance were not timed again, since no register of those paths changed.

What failed or went unchecked
-----------------------------

* Three start cells were removed, where the target allowed none other than fill and decap. They are logic gates
  that the changed netlist has no use for, named under ``except`` in the slice's ``[frozen]`` table with the reason.
* The top's placement, pins and outline are kept because its DEF is release 1.1's, not because sign-off judged
  them: sign-off refuses a start identical to the final DEF.
* The fresh layout of the changed RTL, which CI's flow builds, misses setup by 32.4 ps on ``tx_ready`` to the
  reorder buffer's output clock gate (``flow-qm_slice-setup`` in ``signoff/pending``). That layout is not released.
* No gate-level simulation of the changed slice was run beyond sign-off's own and the scan shift; ``equiv`` stands
  for it. No ATPG was run, since none is installed.
* The top's IR check stays open as a fault of the check (``tool:``). It was tried again on this run and read the
  same; ``make ir-top`` stands in and passes at 1.135% and 1.455%.
