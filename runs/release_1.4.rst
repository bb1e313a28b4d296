Release 1.4
===========

Release 1.4 mends the slice's TX rate after lines of one beat. The reorder buffer gets a second held line register
and a release queue of two cells, and the slice's clock tree is built with larger leaf clusters. The slice holds its
Interlaken outputs 10 ps past its mean, which gives the top 10 ps of their minimum time outside. The slice is laid
out afresh by the flow that CI runs, and the top keeps release 1.1's layout and netlist, as in releases 1.2 and 1.3.

The change
----------

The bench's case of 700 stored packets of 65 to 80 bytes (commit a4213ce) failed on release 1.3's RTL. Each packet
is a cell of two lines, a full line of four beats and a last line of one beat. With ``tx_ready`` raised after the
writes, TX idled one cycle after every packet once the first 14 had left::

    FIGURE stored_short_tx_beats_per_cycle 0.845
    FIGURE stored_short_tx_idle_cycles 155

A read lands in the line register or the held line register a cycle later, so it needs a free place a cycle
ahead. While a four-beat line was sent, the held register already held the next line, so the line after it could
be read only in the cycle in which the held line moved into the line register. When the held line had one beat,
that was the only cycle that kept TX at one beat a cycle, and a DRS write to the same bank took it. A release that
waited for the free list blocked the same cycle, and it also held a line that ends a cell out of the line register.

Commit dde0499 adds a second held line register (512 flops and its slot record, on a clock gate of its own). A
read now needs only a held register that is free after the current cycle's load. A release queue of two cells lets
a line that ends a cell load while one release waits. A second case (commit 0ec75f4) stores 300 packets of 129 to
144, 1 to 16 and 49 to 64 bytes in turn, so that three cells end on consecutive TX cycles. Both cases fail on
trial edits of the mended RTL that take either part back:

===================================================== ======================== ========================
Case (beats a cycle, idle cycles in 1,000)            Stored 65 to 80 bytes    Stored mixed lengths
===================================================== ======================== ========================
Release 1.3's RTL                                     0.845, 155               not run
dde0499                                               1.000, 0                 1.000, 0
dde0499 with one release entry                        1.000, 0                 0.992, 8
dde0499 with a read needing two free places           1.000, 0                 0.989, 11
===================================================== ======================== ========================

The trial edits were run in a scratch worktree and not committed. Every other bench figure stays within its
bound; the specification's table gives them at commit 47f554a.

The first layout and the clock tree
-----------------------------------

The slice with 562 more registers (18,585) was laid out by the flow at 14 threads. It met timing in the flow and in
sign-off's slack check (+16.2 ps setup, +2.8 ps hold), and its abstract equals release 1.1's. The release run of
dde0499 signed the slice off (SIGNOFF PASS, 28 checks) but the top's slack check failed on hold, and the run was
stopped there::

    FAIL  slack        41 of 45 items passed, 325 s
            fail hold/func/FF: -0.026532 ns (at least 0), il0_rx_data[115] to u_slice0/rx_data[115]; 272 of 33976
            endpoints miss, by 3.03 ns in all

The slice's FF view asked 181.4 ps of hold at ``rx_data[115]``, against 151.0 ps for release 1.3's slice. Its
clock tree had 9 to 12 levels (release 1.1's had 8 to 9), and the port registers' mean clock arrival was 341.4 ps
at SS and 216.6 ps at FF, against 283.9 and 179.4 ps for release 1.1, whose views the frozen top's tree is balanced
to. The tree builder chose its own leaf clusters, as for release 1.1, whose slice had 17,467 registers.

Trials on the same placement, judged at the clock tree stage by the mean arrival at the port registers at SS
(placement parasitics):

====================================== =================== ================= =============
Tree builder options                   Levels              Latency (ps)      Mean (ps)
====================================== =================== ================= =============
Stock (dde0499)                        9 to 12             346.8 to 369.4    350.4
Clusters of 40                         8 to 10             320.8 to 344.0    321.7
Cluster diameter 80 um                 9 to 11             317.4 to 345.2    322.2
Clusters of 40 within 80 um            7 to 9              318.3 to 346.4    327.6
Clusters of 48 within 100 um           7 to 9              312.6 to 339.3    320.1
Clusters of 56 within 120 um           7 to 8              331.2 to 350.4    334.4
Buffers at most 150 um apart           9 to 12             346.8 to 369.4    not measured
Release 1.1's slice                    8 to 9              312.7 to 334.5    316.6
====================================== =================== ================= =============

Clusters of 40 and of 48 within 100 um were routed. Their views gave 281.8 and 279.5 ps at SS and 176.5 and 175.5
ps at FF, with hold +2.0 and +4.4 ps in the flow, so commit e324932 sets 48 sinks within 100 um.

Release run, commit e324932
---------------------------

One ``make signoff THREADS=14 SIGNOFF_RUN_ARGS=--record`` ran from a checkout of commit e324932 whose ``build/`` held
only release 1.1, built from commit 7e8d072 by ``make eco-base`` in the same folder before the release runs (22
min). The run's ``make eco-base`` found it up to date. The slice's layout took 7 min. Every make step before the
whole runs passed: the LEF comparison (outline, 1,497 pins and obstructions the same as release 1.1's), the views
loaded back at SS, TT and FF, the pin order, and the scan shift of all 29 chains, the slice's at 4,647 and 4,644
registers. The slice's final DEF has the same checksum as the development run's of the same commit.

================== =========== ========= ========= ========= ===========
Slice stage        WNS (ps)    TNS (ns)  Hold (ps) DRC       Utilization
================== =========== ========= ========= ========= ===========
placement          +57.3       0         -2.1      --        64.2%
clock tree         +1.0        0         +5.9      --        65.3%
route              +16.2       0         +2.6      --        65.6%
final              +20.3       0         +4.4      0         65.6%
================== =========== ========= ========= ========= ===========

The slice's whole run ends in SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 316 s
    PASS  mutants      2 of 2 items passed, 1174 s
            note: survivor 7 (all): rtl/slice/link_decoder.sv:37: 'syndrome == POSITION[i]' stuck at 0 ...
            note: survivor 93 (control): rtl/slice/link_memory.sv:136: 'line_valid[l] && ...' stuck at 0 ...
    PASS  ir           2 of 2 items passed, 1464 s
    SIGNOFF PASS qm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +22.8 ps at SS, hold +3.4 ps at FF, 123.5 mW at TT, IR drop 0.37%, port register skew 24.4 ps
from the mean, mean clock arrival at the port registers 304.5 ps at SS and 185.7 ps at FF (sign-off's extraction),
coverage 1,004 of 1,004 lines and 490 of 490 branches, mutants 29 of 30 and 19 of 20.

The top's whole run ends in SIGNOFF OPEN, with only its IR check open on its ``tool:`` row::

    PASS  frozen       4 of 4 items passed, 170 s
    PASS  slack        45 of 45 items passed, 636 s
    OPEN  ir           0 of 2 items passed, 1432 s
            fail drop/VDD: 6.1316 % (at most 2.5), 42.9 mV at u_slice1 (133.407, 421.557) [open: tool: ...]
            fail drop/VSS: 6.4039 % (at most 2.5), 44.8 mV at u_slice5 (688.959, 421.173) [open: tool: ...]
    figures: ... power_mw=776.01 period_ns=0.909 setup_slack_ns=0.023641 hold_slack_ns=0.007903 ...
    SIGNOFF OPEN tejat_qm_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The top's hold at FF is +7.9 ps (release 1.3: +1.3 ps), setup +23.6 ps. Coverage reached 100% of lines and
branches at the top (1,360 and 619) with the two excluded guards, and its mutants check caught 27 of 30 and 19 of
20, with release 1.3's survivors 8, 15, 21 and 90.

Flat timing on sign-off's netlists and parasitics met setup and hold in both modes at SS and FF, but one budget
check failed, so ``make signoff`` ended with status 1 after 96 min::

    flat_timing: FAIL ff func budget u_slice2 interlaken_out min -0.5 ps under 0 ps at u_slice2/tx_data[46]
    flat_timing: corner  mode   setup   hold  IL in  IL out  station in  station out    test   skew
    flat_timing:     ss  func    13.7   21.0  579.6   600.2       493.6        570.3       -   65.1
    flat_timing:     ss  shift  283.5   21.0 2219.6  2244.5       493.6        570.3  2857.1      -
    flat_timing:     ff  func   183.9    1.7  529.3   569.2       313.9        386.9       -   77.7
    flat_timing:     ff  shift  548.1    3.4 2169.3  2211.9       313.9        386.9  2518.1      -

(columns shortened from the report, all in ps). The minimum time outside for the Interlaken outputs is 0 ps
(Tejat-QM budgets, section Minimum delays). At ``u_slice2/tx_data[46]`` the top takes 37.3 ps from the slice's
output buffer to ``il2_tx_data[46]`` and requires the data to hold at that buffer until 407.3 ps at FF. The budget
counts from the slice copy's mean port register arrival, 398.8 ps late at FF, and the 8 ps hold uncertainty, which
give 406.8 ps. The path itself meets hold by +7.8 ps in flat timing, and the worst flat hold is +1.7 ps. The
slice's port registers now arrive earlier at FF than release 1.3's, which raised the top's hold into the slice from
+1.3 to +7.9 ps and lowers this figure. The budget stays as it is, and the miss is listed as open.

``make ir-top`` passed: 1.137% at most at a slice (``u_slice1``, VSS) against 2.5%, 1.504% with the slice's own
0.37% against 3.0%. The figures of both whole runs are in ``runs/signoff.csv`` under ``qm_slice`` and
``tejat_qm_eco``. On the release run's layouts, ``make cell-classes`` counts 465,700 cells as placed at both levels
(63,156 a slice, 86,764 at the top) without fill, decap and taps, and ``make slvt`` 5.36% SLVT in the slice and
12.37% at the top.

Release run, commit 2d2f0a4
---------------------------

After the fresh top's mend (c9c854f) and CI's passing run of 535949a, one more ``make signoff THREADS=14
SIGNOFF_RUN_ARGS=--record`` ran from a clean clone of commit 2d2f0a4, whose ``build/`` held only a copy of the
release 1.1 build above, in 96 min. The commits after e324932 change the floorplan check, the fresh top's placement,
which the release does not use, and documents. The run gave the same results as the run of e324932, figure for
figure: the slice's final DEF has the same checksum, its whole run ends in SIGNOFF PASS with 28 checks (setup +22.8
ps, hold +3.4 ps, 123.5 mW), the top's in SIGNOFF OPEN with 29 checks passing and only its IR check open on its
``tool:`` row (6.1316% and 6.4039%; setup +23.6 ps, hold +7.9 ps, 776.0 mW), ``make ir-top`` passes at 1.137% and
1.504%, and flat timing gives the table above and fails the same budget::

    flat_timing: FAIL ff func budget u_slice2 interlaken_out min -0.5 ps under 0 ps at u_slice2/tx_data[46]
    signoff: make signoff ended with status 1

Its ``--record`` wrote ``runs/signoff.csv`` unchanged. On its layouts ``make slvt`` gives 5.36% SLVT in the slice and
12.37% at the top (the release top's netlist), and ``scripts/cell_classes.py`` 378,936 cells in the six slices and
86,764 at the top, 465,700 in all. Release 1.4 was not handed off from this commit: its flat timing missed the budget, which commit 3fccd79 sets again (below).

The slice's ``signoff run --release`` ran after the release run, in its checkout and build, in 32 min, and ends in
SIGNOFF PASS with its record check::

    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's was not run, since its IR check's ``tool:`` row fails there by the release bars, as in releases 1.0 to
1.3.

Against release 1.3
-------------------

======================================== ======================== ======================== ========================
Figure                                   Release 1.3 (87989e8)    2d2f0a4                  Release 1.4 (3fccd79)
======================================== ======================== ======================== ========================
Slice whole run                          SIGNOFF PASS             SIGNOFF PASS             SIGNOFF PASS
Top whole run                            SIGNOFF OPEN, IR only    SIGNOFF OPEN, IR only    SIGNOFF OPEN, IR only
Slice setup at SS / hold at FF           +8.3 / +2.7 ps           +22.8 / +3.4 ps          +10.9 / +0.9 ps
Top setup at SS / hold at FF             +25.2 / +1.3 ps          +23.6 / +7.9 ps          +13.1 / +8.0 ps
Power at TT, slice / top                 123.9 / 787.5 mW         123.5 / 776.0 mW         123.4 / 775.4 mW
Slice IR drop                            0.39%                    0.37%                    0.38%
Flat setup / hold                        +17.7 / +4.2 ps          +13.7 / +1.7 ps          +3.2 / +0.9 ps
Interlaken output minimum outside        met (0 ps)               -0.5 ps against 0 ps     -1.5 ps against -10 ps
Skew, slice port to top registers        84.2 ps SS, 89.1 ps FF   65.1 ps SS, 77.7 ps FF   65.3 ps SS, 77.3 ps FF
Interlaken time outside, in / out        561.8 / 618.4 ps         579.6 / 600.2 ps         581.0 / 600.1 ps
Station time outside, in / out           474.6 / 589.7 ps         493.6 / 570.3 ps         494.2 / 570.5 ps
Slice registers / synthesized cells      18,023 / 49,087          18,585 / 50,439          18,585 / 50,439
SLVT share, slice / top                  not counted              5.36% / 12.37%           1.28% / 12.37%
Cells as placed, both levels             450,502                  465,700                  466,900
Mutants, slice / top                     28 and 18 / 27 and 19    29 and 19 / 27 and 19    29 and 19 / 27 and 19
Bench cycles a cell, one queue           5.59                     5.59                     5.59
======================================== ======================== ======================== ========================

CI on the same layouts
----------------------

CI's run of commit e324932 (``.ci/run`` from a clean checkout with an empty ``HOME``, ``make test THREADS=14``, 45
min beside another run) failed three of its 21 steps, so release 1.4 was not handed off:

* ``floorplan-check``: the slice's starting utilization is 63.18% against 62 +- 1, since the outline is release
  1.1's and the RTL grew. Commit 8d411a6 lets an open row bound it.
* ``flow-ci``: the fresh top, which CI lays out with the new slice's views and which is not released, missed hold
  by 18.6 ps after routing (``g_station[2].u_station.g_merge[0].u_rwd_stage.out_payload[516]``, against -3.1 ps for
  release 1.1's top). Its ECO stage padded 1,013 input endpoints and added 17 hold buffers, and its detailed route
  left 775 violations, most of them within 15 um of (735, 13) near the die's south-east corner, where 474 BUFx2,
  326 HB4xp67 and 325 scan flops stand. The extraction then stopped on the shorts (RCX-0577).
* ``flow-gate``: the top reached only its routed stage, with hold at -18.6 ps and no row to excuse it.

The ECO repaired the routed hold miss (17 hold buffers, +1.8 ps after repair); what failed was its reroute. Every
one of the 726 violations in its report lies within x 727 to 751 um and the lowest 27 um, over the 512
``cxl0_s2m_drs_data`` pins, which stand within 30 um (x 719 to 750 um). Each of those pins loads both entries of
the port's DRS skid buffer, and the flow anchors every port register in the lowest 100 rows above its pin, so 1,024
registers stood in that box. Counted from the layouts of that run, with fill, decap and taps left out:

================================ ============= ============= =============
Box x 719 to 751 um, y 0 to 27   Placement     Route         ECO
================================ ============= ============= =============
Cells filling the box            63%           87%           90%
Hold buffers                     --            1,861         1,861
Input endpoints padded           --            --            387
================================ ============= ============= =============

The routed stage's congestion report put its worst congestion there (2,132 tracks over capacity in the 25 um square
at (725, 0), of 4,765 over the die). The new slice's views made the ECO pad 1,013 input endpoints against 657 in CI's run of 2118ba2,
but that run had padded more in the box (395) and routed it with the same crowding (2,324 over): the box was full
in both, and only the reroute's outcome differed.

Commit c9c854f anchors the registers behind the DRS data pins over 200 rows (54 um). The fresh top of the same slice
views then fills 53% of the box after routing, its congestion there is 769 tracks over (the global route's total
770 falls to 166), the ECO pads 45 input
endpoints and routes with no violation, and the flow gate passes (setup +22.0 ps, hold +16.1 ps, 0 violations).
The released top is release 1.1's and does not change.

CI's run of commit 535949a (``.ci/run`` from a clean clone with an empty ``HOME``, ``make test THREADS=14``) passed
all 21 steps in 33 min. Its slice DEF has the same checksum as the release run's of e324932, and its fresh top's
DEF the same as the trial's above. The register stages read 4 eastbound at every slice and 2 to 4 westbound, and
the head advance 4 cycles.

Trials on the slice's tree for the Interlaken output budget
-----------------------------------------------------------

The budget miss of ``u_slice2`` grows smaller as the slice's port registers are clocked later at FF, and the top's
hold into the slices (+7.9 ps, ``il0_rx_data[101]`` into ``u_slice0``) grows smaller by the same amount, so a shift
of about 4 ps would meet both. Three trials from the placement of e324932, judged by the views' mean arrival at the
port registers, were not taken:

================================================ ============ ============ =========================
Slice clock tree (views, mean at port registers)  SS (ps)      FF (ps)      Flow setup / hold (ps)
================================================ ============ ============ =========================
e324932, root buffer BUFx24                        279.5        175.5        +20.3 / +4.4
Root buffer BUFx16f                                284.2        177.2        +16.2 / +3.7
Root buffer BUFx12f                                278.7        172.6        not read
BUFx4f between the clock port and the root         306.2        185.0        +20.2 / +3.5
Release 1.1                                        283.9        179.4        --
================================================ ============ ============ =========================

A smaller root buffer moves the tree by a step that the tree builder's own choices outweigh, and a buffer at the
port moves it by 9.5 ps at FF, more than the top's hold allows. The BUFx16f trial was laid out again with the flow
of 2d2f0a4 at 14 threads: the same view means (284.2 and 177.2 ps), hold +3.7 ps in ``func`` but +1.4 ps in
``shift`` (2d2f0a4: +4.4 ps in both), and in flat timing on the flow's parasitics with release 1.1's top the least
Interlaken output minimum of ``u_slice2`` rose from 3.2 to 4.6 ps, where sign-off's parasitics had read 3.7 ps less
for 2d2f0a4. None of the trials was taken.

The Interlaken outputs' minimum, commit 3fccd79
-----------------------------------------------

The minimum time outside of an output counts from the late mean arrival of the slice copy, while the output's launch
comes with the early arrival, so the figure reads the derate spread of the top's clock path against the top (52.2
ps at FF between early and late at ``u_slice2`` in the run below). The slice's own timing of the layout of 2d2f0a4
at FF held every Interlaken output 31.4 ps past the 0 ps minimum (``tx_data[110]``, flow parasitics). Commit
3fccd79 gives 10 ps of that to the top: the slice's constraints set the Interlaken outputs' minimum output delay to
-10 ps, sign-off's port entries for ``rx_*`` and ``tx_*`` in ``func`` give ``output_ns = [-0.01, 0.645]``, and the
flat judge holds the outputs to -10 ps. Its own case gains an output at -10.4 ps, which must fail, and one at -9.6
ps, which must pass and fails under the old minimum.

The flow's repairs read the constraints, so the slice's layout changed from the clock tree stage on (the synthesized
netlist, floorplan and placement have the same checksums as 2d2f0a4's). Laid out at 14 threads:

================== =========== ========= ========= ========= ===========
Slice stage        WNS (ps)    TNS (ns)  Hold (ps) DRC       Utilization
================== =========== ========= ========= ========= ===========
placement          +57.3       0         -2.1      --        64.2%
clock tree         +2.7        0         +5.5      --        65.3%
route              +9.1        0         +2.6      --        65.7%
final              +8.7        0         +5.1      0         65.7%
================== =========== ========= ========= ========= ===========

The views' mean clock arrival at the port registers is 278.7 ps at SS, 212.3 ps at TT and 174.9 ps at FF (2d2f0a4:
279.5, 213.1 and 175.5 ps), and the slice's own timing at FF holds every Interlaken output 25.7 ps past -10 ps
(``tx_data[83]``, flow parasitics). Before the release run, flat timing on the flow's parasitics with release 1.1's
top passed every budget, with the least Interlaken output minimum at 1.8 ps (``u_slice2``), and the fresh top that
CI lays out with these views passed the flow gate (setup +24.5 ps, hold +16.0 ps, 0 violations).

Release run, commit 3fccd79
---------------------------

One ``make signoff THREADS=14 SIGNOFF_RUN_ARGS=--record`` ran from a clean clone of commit 3fccd79 whose ``build/``
held only a copy of release 1.1, built by ``make eco-base`` from commit 7e8d072 on the same machine beforehand (28
min); the run found it up to date. It ended with status 0 after 86 min. Every make step before the whole runs
passed: the LEF comparison (outline, 1,497 pins and obstructions the same as release 1.1's), the views loaded back at
SS, TT and FF, the pin order, and the scan shift of all 29 chains, the slice's at 4,647, 4,647, 4,647 and 4,644
registers. The slice's final DEF has the same checksum as the development run's of the same commit.

The slice's whole run ends in SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 243 s
    SIGNOFF PASS qm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +10.9 ps at SS (``tx_ready`` to ``u_reorder_buffer.tx_eop``), hold +0.9 ps at FF
(``u_allocator.gather[125]`` to the write data of bank 2's SRAM macro), 123.4 mW at TT, IR drop 0.38%, port
register skew 24.5 ps from the mean, coverage 1,004 of 1,004 lines and 490 of 490 branches, mutants 29 of 30 and 19
of 20 with survivors 7 and 93.

The top's whole run ends in SIGNOFF OPEN, with only its IR check open on its ``tool:`` row, tried again here with
sign-off 1.6d::

    PASS  frozen       4 of 4 items passed, 169 s
    PASS  slack        45 of 45 items passed, 549 s
    OPEN  ir           0 of 2 items passed, 1280 s
            fail drop/VDD: 6.1264 % (at most 2.5), 42.9 mV at u_slice1 (133.407, 421.557) [open: tool: ...]
            fail drop/VSS: 6.3986 % (at most 2.5), 44.8 mV at u_slice5 (688.959, 421.173) [open: tool: ...]
    SIGNOFF OPEN tejat_qm_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The top's setup is +13.1 ps at SS, hold +8.0 ps at FF, 775.4 mW at TT, port register skew 35.2 ps; coverage 100% of
lines and branches (1,360 and 619) with the two excluded guards, mutants 27 of 30 and 19 of 20 with survivors 8, 15,
21 and 90.

Flat timing on sign-off's netlists and parasitics passed every check::

    flat_timing: corner  mode   setup   hold  IL in  IL out  station in  station out    test   skew
    flat_timing:     ss  func     3.2   13.5  581.0   600.1       494.2        570.5       -   65.3
    flat_timing:     ss  shift  283.5   13.5 2221.0  2244.5       494.2        570.5  2857.6      -
    flat_timing:     ff  func   178.4    0.9  530.7   569.1       314.6        386.1       -   77.3
    flat_timing:     ff  shift  548.1    0.9 2170.7  2211.8       314.6        386.1  2518.1      -
    flat_timing: PASS 4 corners and modes

(columns shortened from the report, all in ps). The least Interlaken output minimum is -1.5 ps, at
``u_slice2/tx_data[28]`` at FF, 8.5 ps above -10 ps; the next is ``u_slice0`` at 20.8 ps. The worst setup, +3.2 ps
at SS, runs from ``il3_rx_data[113]`` across the pin into ``u_slice3``'s RX pin register, and the worst hold, +0.9 ps
at FF, is the slice's own worst hold path, in all six copies.
``make ir-top`` passed: 1.136% at most at a slice (``u_slice1``, VSS) against 2.5%, 1.512% with the slice's own
against 3.0%.

Its ``--record`` wrote the figures of both whole runs to ``runs/signoff.csv``. On its layouts ``make slvt`` gives
1.28% SLVT in the slice (2d2f0a4: 5.36%) and 12.37% at the top, and ``scripts/cell_classes.py`` 63,356 cells a slice
(380,136 in the six) and 86,764 at the top, 466,900 in all, without fill, decap and taps. Release 1.4 is built from
this commit (tag ``v1.4``).

The slice's ``signoff run --release`` ran after the release run, in its checkout and build (``--out
build/signoff-release/qm_slice``), in 22 min, and ends in SIGNOFF PASS with its record check::

    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS qm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's was not run, since its IR check's ``tool:`` row fails there by the release bars, as in releases 1.0 to
1.3.

CI's run of commit 3fccd79 (``.ci/run`` from a clean clone with an empty ``HOME``, ``make test THREADS=14``, at low
priority beside the release run and the slice's ``--release``) passed all 21 steps in 71 min. Its slice DEF has the
same checksum as the release run's, and its fresh top's DEF the same as the development run's above (flow gate:
setup +24.5 ps, hold +16.0 ps, 0 violations). The register stages read 4 eastbound at every slice and 2 to 4
westbound, and the head advance 4 cycles.

