Tejat-QM flat timing and register stages
========================================

Each level of Tejat-QM is signed off on its own: the slice against its port budgets, and the top against the
slice's timing view. Neither sign-off sees a path across the slice pins as one path. The checks described here
join the two levels and measure what the levels' own sign-off can't: timing across both levels with extracted
parasitics, the slice port budgets in all six places, the clock skew between slice and top registers, and the
register stages that the specification bounds.

=============================== ============================================================ ============
Target                          What it runs                                                 Time
=============================== ============================================================ ============
``make flat-timing``            Flat timing at SS and FF in ``func`` and ``shift``, then the 4 to 8 min
                                judge over all four
``make register-stages``        Register stages from the slice ports to the CXL pins and     about 15 s
                                back, and the head-advance loop
``make test-flat-timing``       The judge on two committed reports that must fail            under 1 s
``make test-register-stages``   The stage count on two committed netlists that must fail     about 6 s
=============================== ============================================================ ============

The targets are defined in ``scripts/flat.mk``. Every result goes to ``build/flat/``.

Flat timing
-----------

The timer reads the top's netlist and the slice's netlist, and links ``tejat_qm`` with the slice's gates under each
of ``u_slice0`` to ``u_slice5``. The copies are found in the top's netlist by their module. It then reads the top's
SPEF and the slice's SPEF once for each copy, under that copy's instance. The fill, decap and tap cells are dropped
from both netlists first, because they carry no signal. Each session loads the libraries of one corner (LVT and
SLVT cells at SS or FF, and the typical views of the two SRAM macros), so a run makes four sessions.

By default the inputs are the routed databases of both levels. After a whole sign-off run, time the netlists and
parasitics that sign-off extracted instead:

.. code-block:: sh

   make flat-timing FLAT_FROM=signoff

You can also set ``FLAT_TOP_NETLIST``, ``FLAT_SLICE_NETLIST``, ``FLAT_TOP_SPEF`` and ``FLAT_SLICE_SPEF`` one by one.
In a SPEF path, ``{CORNER}`` stands for ``SS`` or ``FF``. A run is repeated only when one of its inputs changes.

Constraints
^^^^^^^^^^^

The top's constraints of the mode are used with propagated clocks. Their port delays count from the mean clock
arrival at the level's registers, and read on the flat design that mean would also take in the 105,000 registers of
the slices. The top's ports would then be timed against a reference that the top's own sign-off and the hand-off
views do not use. Each corner and mode therefore starts with a short session on the top alone, with the slice as
its timing view of that corner. It reads the constraints as the top's sign-off does and writes them out with the
reference register resolved (``tejat_qm.sdc`` in the run's folder). The flat session reads that file, so the top's
ports are timed against the same reference as in the top's own timing.

The slice's constraints widen the variation on the SRAM macros to 10%, because their views are typical only. The
flat session does the same. Every figure that rests on those views is an estimate.

Limits
^^^^^^

=============================================== ================== ===========================================
Check                                           Limit              Source
=============================================== ================== ===========================================
Setup and hold slack, every corner and mode     0 ps or more       Tejat-QM specification, Clocks and modes
Interlaken inputs in ``func``                   620 ps outside     Tejat-QM slice port budgets, Budgets
Interlaken outputs in ``func``                  645 ps outside     Tejat-QM slice port budgets, Budgets
Station inputs of the slice in ``func``         585 ps outside     Tejat-QM slice port budgets, Budgets
Station outputs of the slice in ``func``        640 ps outside     Tejat-QM slice port budgets, Budgets
Interlaken ports in ``shift``                   2,400 ps outside   Tejat-QM slice port budgets, Budgets
Scan and test ports in ``shift``                3,000 ps outside   Tejat-QM slice port budgets, Budgets
Station ports in ``shift``                      2,000 ps outside   Tejat-QM slice port budgets, Budgets
Minimum time outside, Interlaken in ``func``    10 ps or more      Tejat-QM slice port budgets, Minimum delays
Minimum time outside, Interlaken out ``func``   -10 ps or more     Tejat-QM slice port budgets, Minimum delays
Minimum time outside, every other port          0 ps or more       Tejat-QM slice port budgets, Budgets
Skew, slice port register to top register       120 ps             Tejat-QM specification, Clocking
Loaded nets without parasitics                  none
=============================================== ================== ===========================================

The skew is judged at each corner in ``func``. The test ports are not judged in ``func``, where ``scan_en`` and
``test_mode`` are held at 0.

Port budgets
^^^^^^^^^^^^

A slice is timed against its budgets from the mean clock arrival at its own registers, so each copy is measured
against the mean over its own flops in the flat design, with macros and clock gates left out. The mean is taken as
the slice's constraints take it, late on the launch side and early on the capture side for setup, and the other way
round for hold. An input is timed at its first loads inside the copy and an output at its driver inside the copy,
so the short wire from the slice pin to that cell counts as outside.

========= ======= ============================================================================================
Direction Side    Time outside the copy
========= ======= ============================================================================================
Input     setup   Latest arrival at the first loads, less the copy's late mean
Input     hold    Earliest arrival at the first loads, less the copy's early mean
Output    setup   Period, plus the copy's early mean, less the setup uncertainty and the required time at the
                  driver
Output    hold    The copy's late mean, plus the hold uncertainty, less the hold required time at the driver
========= ======= ============================================================================================

With these terms, an outside time equal to the budget means that the flat path and the slice's own constraint ask
exactly the same of the slice. The summary keeps the worst pin of each copy and group, and ``budgets.rpt`` holds the
full path through it. A slice input that nothing inside the copy reads is counted as unused.

Skew
^^^^

For every station pin of a copy, the timer lists the setup paths through it, and each path between a slice register
and a top register gives one pair. The skew of a pair is the capture register's clock arrival less the launch
register's, each taken midway between its early and late arrival. The summary keeps the largest skew of each copy
in either direction. The Interlaken ports talk to the controllers and not to a top register, so their share of the
skew is in their outside time.

Results
^^^^^^^

Each run writes into ``build/flat/CORNER_MODE/``:

================= =============================================================================================
File              Contents
================= =============================================================================================
``flat.txt``      The summary that the judge reads: the reference register, each copy's mean, the slack of each
                  side and of the paths across a slice pin, the worst outside time of each copy and group, and the
                  largest skew of each copy
``setup.rpt``     The 10 worst setup paths of each path group
``hold.rpt``      The 10 worst hold paths of each path group
``budgets.rpt``   The path through the worst pin of each copy, group and side
``tejat_qm.sdc``  The top's constraints with the reference resolved
================= =============================================================================================

``scripts/flat_timing.py`` reads the four summaries and fails on every miss against the limits above. It also fails
on a line that it can't read, a summary without its end line, a copy or group without a figure, a station or
Interlaken pin without a constrained path in ``func``, and a corner or mode that is missing. Its table gives each
corner and mode in one line, and ``build/flat/flat_timing.log`` keeps the last judgement.

Register stages
---------------

The stage count reads gate netlists of both levels, the synthesized ones by default (``STAGES_TOP_NETLIST`` and
``STAGES_SLICE_NETLIST`` take others), and the Liberty files of the cells and macros. It builds a graph in which a
path through logic costs nothing and entering a register or an SRAM macro costs one stage. Clock pins, the
asynchronous set and clear of the reset synchronizers, and the scan pins of the scan flops are no part of it. A clock
gate ends a path, because its output is a clock.

The limits are those of the Tejat-QM specification, sections CXL path and Head advance:

============================================ ============================================ =========
Path                                         Counted                                      Limit
============================================ ============================================ =========
Slice port register to a CXL pin, eastbound  Registers after the slice's ``m2s_`` outputs 4
                                             up to each ``cxl<p>_m2s_`` pin
CXL pin to a slice port register, westbound  Registers from each ``cxl<p>_s2m_`` pin up   4
                                             to the slice's ``s2m_`` inputs
Head advance                                 Registers around the loop                    5 cycles
============================================ ============================================ =========

Each count is the least number of stages from the start to that pin, so it is the latency of the lane that carries
the data. The script reports, for each copy, the least and the largest count over the CXL pins or slice inputs that
it reaches, and fails where the largest is over the limit or where a copy reaches no pin. The count stops at the
slice pins. It is therefore also checked on the slice's own netlist that no slice output follows an input without a
register in between, which would put the port register deeper in the slice.

Head-advance loop
^^^^^^^^^^^^^^^^^

The loop is identified from the RTL of the queue table and the link memory. It starts and ends at the next-head
pointer registers of the queue table (``u_queue_table.g_queue[q].next_cell_held``), which the table reads when it
advances a queue and writes with the successor that the link memory returns. In between lies the read of the link
memory's SRAM macros (``u_link_memory.g_bank[b].u_sram``). The loop's length is the number of stages from the
next-head registers into a link memory macro, plus the number from the macros back into the next-head registers:

============================= ============================================================== ======
Leg                           Registers entered in the RTL                                   Stages
============================= ============================================================== ======
Table read to link read       ``a1_entry`` in the queue table, then the SRAM macro           2
Link read to table write      ``read_codeword`` in the link memory, then ``next_cell_held``  2
============================= ============================================================== ======

The dequeue engine pops a queue again only once the table has written the successor of its last pop, so a turn
of the loop through these registers sets the rate at which one queue advances. The append bypass and the table's
forwarding of its own pending writes skip the link memory or the table's registers, so they can only shorten a
turn.

Release 1.4
-----------

The release run of release 1.4 (commit 3fccd79, run record Release 1.4) timed sign-off's own netlists and
parasitics of both levels, with release 1.1's top and the slice laid out afresh:

====== ======= ====== ====== =========== ============ =========== ============ ====== ======
Corner Mode    Setup  Hold   Interlaken  Interlaken   Station in  Station out  Scan   Skew
                             in          out
====== ======= ====== ====== =========== ============ =========== ============ ====== ======
SS     func    +3.2   +13.5  581.0       600.1        494.2       570.5        --     65.3
SS     shift   +283.5 +13.5  2,221.0     2,244.5      494.2       570.5        2857.6 --
FF     func    +178.4 +0.9   530.7       569.1        314.6       386.1        --     77.3
FF     shift   +548.1 +0.9   2,170.7     2,211.8      314.6       386.1        2518.1 --
====== ======= ====== ====== =========== ============ =========== ============ ====== ======

Every check passes. The worst setup runs from ``il3_rx_data[113]`` into ``u_slice3``'s RX pin register, and the
worst hold is the slice's own, into an SRAM macro's write data, in all six copies. The least Interlaken output
minimum is -1.5 ps at ``u_slice2/tx_data[28]`` at FF, against -10 ps.

Release 1.1
-----------

The release run of release 1.1 (commit 7e8d072, run record Release 1.1) timed sign-off's own netlists and
parasitics of both levels in the same way. The top's clock is the designed trunk of the Tejat-QM floorplan (section
Clock distribution), and the slice is that of release 1.0:

====== ======= ====== ====== =========== ============ =========== ============ ====== ======
Corner Mode    Setup  Hold   Interlaken  Interlaken   Station in  Station out  Scan   Skew
                             in          out
====== ======= ====== ====== =========== ============ =========== ============ ====== ======
SS     func    +11.3  +22.7  575.3       604.4        490.6       577.0        --     71.0
SS     shift   +283.5 +22.7  2,215.3     2,248.8      490.6       577.0        2855.2 --
FF     func    +174.5 +2.7   525.3       572.6        311.1       391.5        --     90.2
FF     shift   +548.1 +2.7   2,165.3     2,215.4      311.1       391.5        2517.2 --
====== ======= ====== ====== =========== ============ =========== ============ ====== ======

The judge passes all four corners and modes, and every copy keeps inside each budget of its group. The tightest are
now the Interlaken outputs (604.4 ps against 645 ps) and inputs (575.3 ps against 620 ps). At FF the least
Interlaken input time outside is 32.7 ps (``u_slice0/rx_data[90]``) against the minimum of 10 ps. The skew rose
from 54.8 to 90.2 ps at FF, still under 120 ps: it is ``u_slice1``'s port registers against station 0's, because the
trunk is balanced on a weighted mean of SS and FF, and the north-row slices, whose feeds cross 212 um of M7, come
late at FF where wires do not speed up as cells do (``u_slice1``'s registers arrive 415.4 to 475.2 ps at FF against
the reference register's 385.0 to 441.0 ps). The register stages are those of release 1.0, since the synthesized
netlists did not change: 4 eastbound from every copy, 2 to 4 westbound, and a head advance of 4 cycles.

Release 1.0
-----------

The release run of release 1.0 (commit dd38d1e, run record Release 1.0) timed sign-off's own netlists and
parasitics of both levels (``make flat-timing FLAT_FROM=signoff``). All figures are in ps, and the outside times are
the worst of the six copies:

====== ======= ====== ====== =========== ============ =========== ============ ====== ======
Corner Mode    Setup  Hold   Interlaken  Interlaken   Station in  Station out  Scan   Skew
                             in          out
====== ======= ====== ====== =========== ============ =========== ============ ====== ======
SS     func    +7.3   +24.7  565.6       583.3        569.6       626.8        --     51.6
SS     shift   +234.6 +24.7  2,205.6     2,227.4      569.6       626.8        2887.1 --
FF     func    +173.0 +2.7   502.4       557.8        325.3       398.3        --     54.8
FF     shift   +521.7 +2.7   2,142.4     2,200.5      325.3       398.3        2569.7 --
====== ======= ====== ====== =========== ============ =========== ============ ====== ======

The judge passes all four corners and modes. Setup and hold meet everywhere, the skew stays under 120 ps, and
every copy keeps inside each budget of its group. The tightest are the station outputs (626.8 ps against 640 ps)
and inputs (569.6 ps against 585 ps). At FF the least Interlaken input time outside is 56.1 ps
(``u_slice4/rx_data[100]``) against the minimum of 10 ps. The first release attempt on c982f25 missed hold by 9.5 ps
at FF on one CXL input (run record Release 1.0).

The register stages on the synthesized netlists of that run:

============ ========== ========== ========== ==========
Copy         Eastbound  CXL pins   Westbound  Slice
             stages     reached    stages     inputs
============ ========== ========== ========== ==========
``u_slice0`` 4          1,168      4          541
``u_slice1`` 4          1,168      4          541
``u_slice2`` 4          1,168      3          541
``u_slice3`` 4          1,168      3          541
``u_slice4`` 4          1,144      2          541
``u_slice5`` 4          1,152      2          541
============ ========== ========== ========== ==========

The head advance takes 2 stages from the table to the link memory and 2 back, 4 cycles against 5.

Cases that must fail
--------------------

``test-flat-timing`` runs the judge on ``tests/cases/flat/ss_func.txt`` and ``ff_func.txt``. The first is complete,
with one Interlaken outside time of 702.4 ps and one skew of 131.0 ps. The second has a hold WNS of -3.2 ps, a line
that the judge can't read, and no end line. All five must be reported.

``test-register-stages`` counts ``tests/cases/flat/top_extra_stage.v`` with ``slice_extra_stage.v``. The top takes
five stages from the slice to the CXL pin, and the slice's head advance holds the link memory's read twice more,
which makes the loop six cycles. Both must be reported.

What is not covered
-------------------

The SRAM views are typical only, so the slack of every path through a macro is an estimate. The kit has one set of
extraction rules, so the same SPEF serves both corners. The outside time is measured at the cells next to each slice
pin, not at the pin itself, because the timer has no arrival at a hierarchical pin. The skew is measured on the
register pairs of the worst setup paths through each station pin, up to 16 a pin, and not on every pair. The stage
count takes the least count to each pin, so a longer path beside a shorter one to the same pin is not seen.
