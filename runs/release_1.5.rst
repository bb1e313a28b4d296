Release 1.5
===========

Release 1.5 mends the slice's TX rate in a run of one-beat lines. The free list takes a cell in every cycle, and
the reorder buffer parks a DRS whose bank is being read, so that reads go first. The slice is laid out afresh by
the flow that CI runs, and the top keeps release 1.1's layout and netlist, as in releases 1.2 to 1.4.

The change
----------

The bench's case of 700 stored packets of 1 to 16 bytes over every queue (commit 832a9ee) failed on release 1.4's
RTL. With ``tx_ready`` raised 2,000 cycles after the writes, all 128 lines that the first 120 TX cycles carry are
in the reorder buffer, yet TX idled once in about nine cycles::

    slice 0: TX took 108 beats in 120 cycles from its first beat, 12 idle
    slice 0: first idle TX cycle 18 cycles after the first beat, TX from cycle 10: SSSSSSSS.SSSSSSSS.SSSSSSSS.SSSSS

Each one-beat line ends a cell, so a cell went back to the free list in every TX cycle. The allocator took none in
the cycle that wrote its full gather word of eight, so the release queue of two cells filled, and once in nine
cycles a line that ends a cell could not enter the line register. With the memory's latency drawn from 20 to 40
cycles, a second cause showed once the first was mended: a DRS write to the bank of the next read held the read
off for a cycle. Where lines have more than one beat, the held line registers fill ahead and cover that cycle, but
in a run of one-beat lines the buffer reads one line a cycle and sends one, so no held line is ever in stock.

Commit f296583 mends both. The cell that comes back while the allocator writes its gather word goes into the first
entry of the next word. The reorder buffer has a park register of one line (512 data flops with the slot and the
poison bit, on a clock gate of its own): a DRS whose bank is being read, or whose bank the parked DRS takes, waits
there and is written once its bank is free. A read now waits only in a cycle in which the parked DRS and a new one
both need its bank. Trial edits that take either part back, run in a scratch worktree and not committed, fail the
cases (seed 1):

===================================================== ======================== ========================
Case (beats a cycle, idle cycles in 120)              20-cycle memory          Memory of 20 to 40 cycles
===================================================== ======================== ========================
Release 1.4's RTL, seeds 1 to 4                       0.900, 12                0.892 to 0.908, 11 to 13
f296583, seeds 1 to 4                                 1.000, 0                 1.000, 0
f296583 with the allocator of release 1.4             0.900, 12                0.900, 12
f296583 with the reorder buffer of release 1.4        1.000, 0                 0.967, 4
===================================================== ======================== ========================

The cases also pass with ``QUEUES`` = 96 (seeds 1 and 2, a scratch build). Every other bench figure stays within
its bound; the specification's table gives them at commit 832a9ee.

A second case (commit f4ec62f) stores 133 or 134 one-beat packets on the slow queues ahead of three 2,048-byte
packets, so that the long packets' lines are read into the slots that free while TX still reads a one-beat line in
every cycle, and their DRS come on consecutive cycles. With the memory of 20 to 40 cycles it left one idle cycle at
seed 1 on f296583, 86 cycles after the first beat, where a parked DRS and a new one both needed the bank of the read
while the held lines were spent. It also catches the term that picks a new DRS for one bank stuck at 0, which
sign-off's mutants check had drawn on f296583 (survivor 102) and which no case caught. Commit bfab472 adds a second
park register: each bank takes its oldest waiting DRS, parked or new, in each cycle in which it is not read, and a
read waits only when both parked DRS and a new one all need its bank. The workload run then passes at seeds 1 to 20
with no idle cycle in any stored case, and the other three runs pass at seed 1 with the same figures. The two park
registers add 1,043 registers (19,628) and take synthesis from 50,455 to 54,422 cells.

The layouts
-----------

Every layout below is the flow's own at 14 threads, from the start, judged at the views stage by the mean clock
arrival at the port registers, whose place against the frozen top decides the hold of the paths across the slice
pins. Small changes of the netlist or the constraints move the placement, and with it the tree:

=========================================== ============ ============ ================== =====================
Slice layout                                 SS (ps)      FF (ps)      Tree               Outcome
=========================================== ============ ============ ================== =====================
Release 1.4 (3fccd79)                        278.7        174.9        7 to 9 levels      released
f296583, one park register                   299.7        186.5        8 to 10, 1,228     top hold +2.3 ps
                                                                       leaves
950d2cf, two park registers                  270.2        168.5        7 to 8             flat hold -3.8 ps
950d2cf with the outputs held to -45 ps      307.1        190.9        8 to 10            top hold -6.6 ps
in the SDC
639d865, outputs padded in the ECO           270.2        168.8        7 to 8             slice hold -0.8 ps
b617627, inputs at 10 ps in shift            267.6        170.1        7 to 8             released
=========================================== ============ ============ ================== =====================

The slice's tree builder took the same settings each time. On f296583 the write tracker's entries were placed
along 100 um in the north-west instead of together in the east, so their clock gates' 29 registers each took up
to ten leaves (1,228 leaves, 16 registers a leaf, against 792 and 24 in release 1.4), and the whole tree came 24 ps
later at the clock tree stage. Two trials of the tree options on that placement went the wrong way (cluster
diameter 150 um: 36 ps later; ``-load_ratio 0.8``: 1,567 leaves, 20 ps later), and none was taken.

The top's hold into the slice pins and the top's hold out of them move in opposite ways with the slice's clock.
On 950d2cf the top's own slack check (sign-off, ``--only slack``) met hold by +7.1 ps, but flat timing on
sign-off's netlists and parasitics missed hold by 3.8 ps from ``u_slice2/tx_data[24]`` to ``il2_tx_data[24]``
(18 endpoints, all Interlaken outputs of ``u_slice2``), where the slice held the output 25.2 ps past its -10 ps
minimum. Holding the outputs to -45 ps in the SDC moved the placement and gave the late tree in the last row, with
which the top missed hold by 6.6 ps into ``u_slice0/rx_data[53]``. That change was taken back.

The layout of 950d2cf was then kept, and two scripted steps of the routing ECO (``flow/stages/eco.tcl``, commit 639d865)
mend it without touching the tree or the route before the ECO (the same ``5_route.def``):

* Each Interlaken output and ``rx_ready`` whose hold slack at FF is under 35 ps, while its setup keeps 40 ps, gets
  one BUFx2 before its port buffer (139 outputs). ``tx_data[24]`` now holds 37.1 ps past its -10 ps minimum in the
  flow's timing at FF (25.2 ps before), and the least is 27.6 ps at ``rx_ready``. The tightest output setup at SS
  falls from +58.6 ps to +31.5 ps (``tx_valid``).
* The padded layout failed sign-off's electrical check, 337.6 ps of slew against 320 ps at the scan enable pin of
  the reorder buffer's output clock gate and at five skid registers on the same net, where the flow read 173 ps.
  The ECO sizes up the scan enable buffers whose farthest SE pin passes 150 ps in the flow (two, BUFx4 to BUFx8).

The Interlaken outputs' minimum time outside in ``shift`` is now -10 ps, as in ``func`` (commit 6c1f174), since
flat timing on the flow's parasitics read -2.1 ps at ``u_slice2/tx_data[66]`` there against 0 ps. The slice's
shift SDC, sign-off's shift port entries and the flat judge carry it, and the judge's case has a shift report.
The slice's four scan chains hold 4,907 registers each, so the flow's limit is 5,000 (commit 2ae06a7).

================== =========== ========= ========= ========= ===========
Slice stage        WNS (ps)    TNS (ns)  Hold (ps) DRC       Utilization
================== =========== ========= ========= ========= ===========
placement          +42.2       0         -2.1      --        65.7%
clock tree         +0.2        0         +5.4      --        67.3%
route              +5.2        0         +6.9      0         67.6%
final              +11.8       0         +5.1      0         67.6%
================== =========== ========= ========= ========= ===========

The padded layout (639d865) then passed sign-off's electrical check but missed hold in ``shift`` by 0.8 ps at FF,
from ``rx_data[12]`` to ``u_segmenter.pin_beat[12]`` (three endpoints), where the flow read +4.1 ps. The Interlaken
inputs had a minimum time outside of 0 ps in ``shift`` against 10 ps in ``func``, so the earlier repairs had put
hold buffers on the RX inputs for ``shift``, and the ECO took 349 of them off the inputs' setup paths. The top's
wire to these pins is the same in both modes, so commit b617627 gives the inputs 10 ps in ``shift`` too. The
placement moved with it, but the tree came out at 170.1 ps at FF, 1.6 ps from 950d2cf's; the ECO took 14 hold
buffers off and padded 118 outputs, and the flow ended at setup +29.9 ps and hold +6.9 ps. Before the release run,
the slice's sign-off checks of parasitics, slack and electrical passed on that layout (setup +41.8 ps, hold +5.8
ps), and flat timing on those parasitics with the top's passed (setup +12.9 ps, hold +2.8 ps).

Release run, commit b617627
---------------------------

One ``make signoff THREADS=14 SIGNOFF_RUN_ARGS=--record`` ran from a clone of commit b617627 whose ``build/`` held
only release 1.1, built from commit 7e8d072 by ``make eco-base``, in 102 min, with CI's run of the same commit
beside it for the first 47 min. Every make step before the whole runs passed: the LEF comparison (outline, 1,497
pins and obstructions the same as release 1.1's), the views loaded back at SS, TT and FF, the pin order, and the
scan shift of all 29 chains. The slice's final DEF has the same checksum as the development run's (88906d18).

The slice's whole run ends in SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 313 s
    PASS  mutants      2 of 2 items passed, 1206 s
            note: survivor 7 (all): rtl/slice/link_decoder.sv:37: 'syndrome == POSITION[i]' stuck at 0 ...
            note: survivor 93 (control): rtl/slice/link_memory.sv:136: 'line_valid[l] && ...' stuck at 0 ...
    SIGNOFF PASS qm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +41.8 ps at SS, hold +5.8 ps at FF, 123.0 mW at TT, IR drop 0.41%, port register skew 34.4 ps
from the mean at SS, coverage 1,031 of 1,036 lines and 502 of 507 branches (the release queue's second entry, see
``doc/coverage.rst``), mutants 29 of 30 and 19 of 20.

The top's whole run ends in SIGNOFF OPEN, with only its IR check open on its ``tool:`` row::

    PASS  slack        45 of 45 items passed, 618 s
    OPEN  ir           0 of 2 items passed, 1502 s
            fail drop/VDD: 6.1089 % (at most 2.5), 42.8 mV at u_slice1 (133.407, 421.557) [open: tool: ...]
            fail drop/VSS: 6.38 % (at most 2.5), 44.7 mV at u_slice5 (688.959, 421.173) [open: tool: ...]
    SIGNOFF OPEN tejat_qm_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Setup +20.6 ps at SS, hold +8.0 ps at FF, 766.4 mW, ``frozen`` passing with no change. Its mutants check caught 27
of 30 and 18 of 20: release 1.4's survivors 8, 15, 21 and 90, and a new one, 103, in the park registers' read wait
(``doc/coverage.rst``), which stays open.

Flat timing on sign-off's netlists and parasitics passes every check::

    flat_timing: corner  mode   setup   hold  IL in  IL out  station in  station out    test   skew
    flat_timing:     ss  func    12.9   19.9  592.0   588.5       506.1        561.5       -   75.6
    flat_timing:     ss  shift  283.5   19.9 2232.0  2232.9       506.1        561.5  2868.9      -
    flat_timing:     ff  func   181.7    2.8  534.5   563.6       319.1        383.1       -   67.8
    flat_timing:     ff  shift  548.1    3.7 2174.5  2206.3       319.1        383.1  2508.8      -
    flat_timing: PASS 4 corners and modes

(columns shortened from the report, all in ps). The least Interlaken output minimum is -5.3 ps at
``u_slice2/tx_queue[0]`` at FF in ``func`` against -10 ps. ``make ir-top`` passed at 1.132% at most at a slice
against 2.5%, 1.544% with the slice's own against 3.0%. The figures of both whole runs are in ``runs/signoff.csv``.
``make cell-classes``, ``make slvt`` and the slice's ``signoff run --release`` were not run on this release.

CI's run of commit b617627 (``.ci/run`` from a clean clone with an empty ``HOME``, ``make test THREADS=14``) passed
all 21 steps in 47 min beside the release run. The register stages read 4 eastbound at every slice and 2 to 4
westbound, and the head advance 4 cycles.

Against release 1.4
-------------------

======================================== ======================== ========================
Figure                                   Release 1.4 (3fccd79)    Release 1.5 (b617627)
======================================== ======================== ========================
Slice whole run                          SIGNOFF PASS             SIGNOFF PASS
Top whole run                            SIGNOFF OPEN, IR only    SIGNOFF OPEN, IR only
Slice setup at SS / hold at FF           +10.9 / +0.9 ps          +41.8 / +5.8 ps
Top setup at SS / hold at FF             +13.1 / +8.0 ps          +20.6 / +8.0 ps
Power at TT, slice / top                 123.4 / 775.4 mW         123.0 / 766.4 mW
Flat setup / hold                        +3.2 / +0.9 ps           +12.9 / +2.8 ps
Interlaken output minimum outside        -1.5 ps against -10 ps   -5.3 ps against -10 ps
Slice port registers' mean, SS / FF      278.7 / 174.9 ps         267.6 / 170.1 ps
Slice registers / synthesized cells      18,585 / 50,439          19,628 / 54,406
Mutants, slice / top                     29 and 19 / 27 and 19    29 and 19 / 27 and 18
======================================== ======================== ========================
