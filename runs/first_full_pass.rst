First full pass
===============

This run took both levels of the frozen RTL through every stage to GDS and through a whole sign-off run each. The
layout figures come from the flow at commit 709f274 to 77d4b8c (the stages that changed in between reran), and the
sign-off runs from commit 77d4b8c.

Routing and the ECO stage
-------------------------

The routing stage now saves its database before extraction, which drops the router's patches, and a new stage
(``6_final``) makes a timing ECO on the routed database. It takes hold buffers off failing setup paths where the
endpoint keeps 5 ps of hold without them, repairs setup and hold on the extracted wires, legalizes only new and
resized cells and reroutes their nets. The GDS, the timing views, the hand-off views and sign-off read ``6_final``.

At the slice, the routed setup miss of -11.1 ps sat at the Interlaken RX pin registers, behind seven or eight hold
buffers each:

.. code-block:: text

   hold10758/Y (BUFx2_ASAP7_75t_SL) ... hold15524/Y (BUFx3_ASAP7_75t_SL)
   u_segmenter.pin_beat[137]$_DFF_P_/D      1195.79 arrival   1184.70 required   -11.09 slack (VIOLATED)

At FF the same endpoint had 19.9 ps of hold slack, because routing moved the clock of the pin registers from where
the hold repair before routing had seen it. The ECO took 46 of those buffers off.

The new slice views changed the top's timing. Its placement went from +59.4 ps to -72.3 ps and its routing from
-11.0 ps to -40.5 ps, again on paths behind hold buffers. The ECO took 549 of them off. A first trial of the ECO on
the top, with the hold repair's padding of endpoints that already meet hold, added 8,907 buffers, rerouted 13,600
nets and ended at -11.6 ps setup and -8.9 ps hold, so the top's ECO repairs hold just under zero margin.

============================= ======== ======== ======== ========= ========== ====== ===========
Run                           Level    WNS (ps) TNS (ns) Hold (ps) Overflow   DRC    Utilization
============================= ======== ======== ======== ========= ========== ====== ===========
Placement                     slice    +43.8    0        -11.0     --         --     62.7%
Clock tree                    slice    -4.1     -0.01    -0.0      --         --     63.8%
Routing                       slice    -11.1    -0.37    +4.5      543        0      64.2%
ECO                           slice    +0.0     0        +2.8      --         0      64.2%
Placement                     top      -72.3    -1.93    -9.5      --         --     77.0%
Clock tree                    top      -10.6    -0.02    +0.1      --         --     77.2%
Routing                       top      -40.5    -1.25    -5.7      524        0      77.7%
ECO                           top      +6.2     0        +3.6      --         0      77.7%
============================= ======== ======== ======== ========= ========== ====== ===========

Setup is at SS and hold at FF, both with the flow's extraction and both corners in one session. The slice ECO's
setup slack is +0.005 ps.

GDS
---

``scripts/def2gds.py`` merges the cells' layouts, and at the top the slice's GDS, into the final DEF with the
platform's layer map, and fails on any cell without a layout but the two SRAM models, which stay empty. The slice's
GDS takes about 90 s and the top's about 3 minutes. The file has no dates, so a rebuild of the same database gives
the same bytes.

Sign-off
--------

Each level had one whole sign-off run on commit 77d4b8c, the slice first and the top beside it, from a checkout of
its own (so the lock check read no locked folder there; CI runs it in the project). The first slice run, on
ba1b7cf, was stopped after its gate-level runs had all failed at time 0 on the design's own checks, which started
from a synchronized reset whose registers start arbitrary:

.. code-block:: text

   FAIL  gatesim      0 of 8 items passed
         fail synth/test=workload,seed=1: fails from seed2, seed3, ones: skid_buffer.sv:96: Assertion failed in
         tb_tejat_qm.dut.u_cxl_port0.u_drs_skid: skid buffer read pointer copies disagree

That run also found 29 unread inputs, now listed with their reasons, and the IR drop of 0.84%. Commit c251758 made
the checks wait for a reset, and the bench assert its resets with an edge; the top's run of 77d4b8c then failed at
cycle 0 on M2S messages judged before the first reset had acted, and two cycles in on a reset pulse made of the
starting values of the reset's own registers. Commits 0174dbe and 2f0014b mended both, and sign-off's gate-level
check then passed at both levels (``--only gatesim``, 8 of 8 items each, on 2f0014b).

============ ================================= =================================================================
Check        Slice (77d4b8c)                   Top (77d4b8c)
============ ================================= =================================================================
placement    PASS                              PASS
size         PASS                              PASS
structure    PASS (29 unread inputs listed)    PASS (2 unread inputs listed)
grid         PASS                              PASS
design       PASS                              PASS
crossings    PASS                              FAIL: reset/rst_n, through the merged test bypass
equiv        PASS                              PASS
rtl          PASS                              PASS
lvs          PASS                              PASS
coverage     PASS                              PASS
parasitics   PASS                              PASS
corners      PASS                              PASS
bench        PASS                              PASS
macros       PASS                              PASS
power        PASS                              PASS
routing      PASS                              PASS
ir           FAIL: 0.84% against 0.5%          PASS: 1.51% VDD, 2.10% VSS against 2.5%
electrical   FAIL: 3 ports without a buffer    FAIL: slew up to 1.09 ns on 507 pins, 283 ports without a buffer
slack        FAIL: hold -5.1 ps at FF          FAIL: setup -35.6 ps at SS, hold -2.3 ps at FF
gatesim      PASS                              FAIL at 77d4b8c, PASS at 2f0014b
clocks       PASS                              PASS
sdc          PASS                              PASS
constrained  PASS                              PASS
exceptions   PASS                              PASS (the scan multicycle paths rest on the equivalence proof)
drc          PASS (108 of 540 windows)         not finished (16 of 880 windows in the first 25 minutes)
mutants      OPEN: 25 of 30, bench of 77d4b8c  not reported before the run was stopped
levels       N/A                               OPEN on 7e14602: the slice's run says FAIL
record       ERROR: no runs/signoff.csv        OPEN on 7e14602: no runs/signoff.csv
============ ================================= =================================================================

The slice's verdict is SIGNOFF FAIL, on ir, slack, electrical and record, with mutants open. The new bench cases of
7a7c580 then took the slice's mutants to 29 of 30 and kept the top's at 26 of 30, with coverage at 100% of the
points left after the three exclusions at both levels (``--only lock,design,bench,coverage,mutants`` on 93c5813,
where the design's checks start after four cycles of reset).

The top's run was stopped after 5,515 s, still in its DRC and mutants, so that CI could run on the machine; it
printed no verdict, and the table gives every check that had reported. Its DRC needs a run of its own, and its
mutants passed on 93c5813 as given above.

The top's whole run
-------------------

The top had a whole run of its own on commit c9c7afa (``signoff run signoff/tejat_qm.toml -j 11 --record``, from a
checkout beside the project so that the lock check read the locked folder), on the layout of 77d4b8c, which no
commit in between had changed. It took 7,391 s, most of it in the DRC of 880 windows, and ended::

    SIGNOFF FAIL tejat_qm (not signed off): 23 passed; failed: ir, drc, record; open: crossings, slack,
    electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Lock, size, structure, design, bench, equiv, coverage, placement, rtl, gatesim, grid, parasitics, corners, macros,
power, mutants (26 of 30), lvs, routing, exceptions, clocks, constrained, sdc and goals passed. The failures:

* drc: the deck found nothing beyond the rules that stock blocks break (421,227 such markers, not judged); the check
  failed only because the pending list still held a row for it, which is now gone::

      FAIL  drc          3 of 4 items passed, 7391 s
            fail pending/*: nothing fails under the pending row tejat_qm:drc: remove the row
            note: the deck ran on 880 of the die's 4399 windows; --seed draws others

* record: the run wrote its 25 figures to ``runs/signoff.csv`` and failed on the pending row that said there were
  none, now replaced.
* ir, 6.58% on VDD and 6.68% on VSS against 2.5%::

      FAIL  ir           0 of 2 items passed, 2348 s
            fail drop/VDD: 6.581 % (at most 2.5), 46.1 mV at u_slice1 (133.407, 421.557)
            fail drop/VSS: 6.6781 % (at most 2.5), 46.7 mV at u_slice4 (688.959, 209.223)

  The six worst nodes are the six slices, each at its centre. The check gives each slice the power of the slice's
  own run, 123.2 mW, on that one node; its own current file shows all of the 176 mA coming in over the 444
  M6-to-M7 via stacks on the slice and running along the slice's M6 supply pins to the centre. In the layout the
  slice's own grid takes it from those pins over the whole slice, and the slice's run judges that part (0.84%). The
  worst of the top's own cells reads 1.51% on VDD and 2.10% on VSS, the figures that the stopped run of 77d4b8c gave
  for the whole top; why the slices did not count in that run was not traced. The row ``tejat_qm:ir`` holds this as
  a fault of the check. The project's own check, ``make ir-top``, stands in for it (see the README).

Open, each with its row: crossings (the core reset's test bypass, as before), electrical (slew on 507 pins up to
1.09 ns and 283 ports without a buffer, as before), slack (setup -35.6 ps at SS, hold -2.3 ps at FF, as before) and
levels, which reads the slice's report of 77d4b8c as older than the slice's RTL::

    OPEN  levels       0 of 1 items passed, 0 s
          fail qm_slice: build/signoff/qm_slice/report.json says FAIL, but changed since: rtl/slice/allocator.sv,
          rtl/slice/link_memory.sv, rtl/slice/queue_table.sv, rtl/slice/reorder_buffer.sv, ... and 4 more

The slice's RTL changed at 2f0014b only in the design's own assertions, which synthesis does not read.

The slice's whole run on the frozen RTL
---------------------------------------

The slice's run of 77d4b8c was older than the slice's RTL of 2f0014b, which the top's levels check reads. The slice
had a second whole run on commit 3a40cbb (``signoff run signoff/qm_slice.toml -j 10 --record``, same layout, 3,264 s),
which ended::

    SIGNOFF OPEN qm_slice (not signed off): 24 passed; open: ir, slack, electrical; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults, record

Lock passed there, mutants caught 29 of 30, DRC passed on 108 of 540 windows, and ir (0.84%), hold at FF (-5.1 ps)
and the three ports without a buffer stood as before, each under its row. The run wrote 23 figures to
``runs/signoff.csv``.

Trials that were not kept
-------------------------

A buffer on every input port that meets logic, added in the ECO before the hold buffers come off, fixed the slice's
three unbuffered ports but left setup at -9.5 ps (TNS -0.02 ns): ``tx_ready`` feeds the reorder buffer's output
clock gate enable through one gate, and that gate is clocked 70 ps before the mean arrival. The ECO was kept without
it, and the ports stand in the pending list.

A synthesis trial kept the outputs of the three reset synchronizers of the top as ``dont_touch`` nets, so that no
logic behind them could take in the test bypass. The netlist still built the core reset's bypass as
``OA222x2 _41676_``, whose third term joins ``rst_n`` with the synchronized arm beside the two arms, and a copy
for other loads (``_46617_``): synthesis keeps a choice on an asynchronous input free of glitches, and that term is
how. The trial was not kept; the bypass needs a cell of its own.

Next
----

The band's landing and port buffers are done (run record Top band buffers). What is left:

* Feed the north-row slices better on VDD: the own IR check (``make ir-top``) reads the top's grid at 2.62% there
  on VDD and 1.41% at most on VSS. The last row of bumps is a VSS row, so VDD's M8 and M9 straps end 24 um short of
  the slices' top edge. A VDD strap on M8 north of that row, tried beside the VSS strap that the south edge has,
  was dropped by the grid generator: the M7 straps end at the slices' last pins and nothing joined it. The bump
  array's rows, or M7 straps that reach the core's edge, are the next things to try.
* Give the reset synchronizer's test bypass a cell of its own in the RTL: keeping the synchronizer outputs as
  ``dont_touch`` nets in synthesis left the same redundant term inside the multiplexer.
* A buffer tree for ``test_mode`` up to the north-row slices, and crossing wires to the landing buffers that meet
  320 ps in sign-off's extraction (a wider wire on M7, or the landing nearer).
* Repair the reset bypass paths that only ``shift`` times.
* Build the clock branch of the slice's RX pin registers nearer the mean arrival at both corners.
* Reach the supply rails of the short rows at the top of the slice's north channels from both ends.
* The station paths against their 450 ps at the top.
* A whole sign-off run of the top's layout of 529a046, recorded with ``--record``.
