Tejat-QM slice port budgets
===========================

The slice ``qm_slice`` is hardened once and placed six times, so one set of port budgets must hold in all six places.
Every slice port is registered at the slice pins, and every top register that faces a slice stands in the band
under the slice's column. A budget is the time outside the slice, counted from the mean clock arrival at the slice's
registers. The slice is timed with these budgets as its port delays, and the top is timed against the slice's own
timing views. Flat timing across both levels (Tejat-QM flat timing and register stages) measures the time that the
top really takes outside each of the six copies, and the budgets are set from it.

All figures are at SS with 5% derates unless a corner is named. In ``func`` the period is 909 ps with 27 ps of setup
uncertainty, so 882 ps are shared between the inside and the outside of a slice.

Budgets
-------

=============================================== ========== ========= ========== =====================================
Ports                                           ``func``   ``func``  ``shift``  Far end
                                                outside    inside    outside
=============================================== ========== ========= ========== =====================================
Interlaken inputs (``rx_*``, ``tx_ready``)      620 ps     262 ps    2,400 ps   Interlaken pins on the south edge
Interlaken outputs (``tx_*``, ``rx_ready``)     645 ps     237 ps    2,400 ps   Interlaken pins on the south edge
Station inputs (``m2s_*_grant``, ``s2m_*``,     585 ps     297 ps    2,000 ps   Station under the slice's column
``cfg_req``, ``cfg_write``, ``cfg_addr``,
``cfg_wdata``, ``rst_n``)
Station outputs (the other ``m2s_*``,           640 ps     242 ps    2,000 ps   Station under the slice's column
``cfg_ack``, ``cfg_rdata``)
``scan_in*``, ``scan_out*``                     182 ps     700 ps    3,000 ps   Scan ports on the west edge
``scan_en``, ``test_mode``                      182 ps     700 ps    2,000 ps   Test ports, held by case analysis
=============================================== ========== ========= ========== =====================================

The minimum time outside is 10 ps for the Interlaken inputs and -10 ps for the Interlaken outputs, in both modes,
and 0 ps for every other port. In ``func`` the slice times the scan data ports at their
budget like any other port, while ``scan_en`` and ``test_mode`` are held at 0, so their row times nothing there. The
top gives the scan data paths two cycles in ``func`` (Tejat-QM specification, section Clocks and modes). The budgets
are the port delays of the slice's constraints and its ``[[timing.port]]`` entries in sign-off.

How the budgets are set
-----------------------

Each budget leaves a stated margin to both sides: to the top, against the worst time outside that flat timing measures
in any of the six places, and to the slice, against the worst slack of the slice's own timing at that budget.

==================== ========== ================== ========== =============== ==========
Group                Budget     Top needs          Top margin Slice needs     Slice
                     outside    (flat, worst of 6)            inside          margin
==================== ========== ================== ========== =============== ==========
Interlaken inputs    620 ps     575.3 ps           44.7 ps    237.5 ps of 262 24.5 ps
Interlaken outputs   645 ps     604.4 ps           40.6 ps    200.8 ps of 237 36.2 ps
Station inputs       585 ps     490.6 ps           94.4 ps    254.6 ps of 297 42.4 ps
Station outputs      640 ps     577.0 ps           63.0 ps    203.2 ps of 242 38.8 ps
Interlaken minimum   10 ps      32.7 ps at FF      22.7 ps    --              --
Interlaken, shift    2,400 ps   2,248.8 ps         151.2 ps   about 190 ps    over 6 ns
Scan, shift          3,000 ps   2,855.2 ps         144.8 ps   under 500 ps    over 6 ns
==================== ========== ================== ========== =============== ==========

Every figure comes from the release run of release 1.1 (commit 7e8d072, run record Release 1.1). The top's side is
``make flat-timing FLAT_FROM=signoff`` on the netlists and parasitics that the two whole sign-off runs extracted,
at SS in ``func`` and ``shift`` and at FF for the minimum (``u_slice0/rx_data[90]``). The slice is the same as in
release 1.0, so its side is unchanged. Against release 1.0 the designed clock trunk gave the station paths 49.8 ps
(outputs) and 79.0 ps (inputs) of top margin, and took 9.7 and 21.1 ps from the Interlaken inputs and outputs. The slice's side is the slice's own timing of its routed
layout at SS, with the constraints read after the parasitics as sign-off reads them. The tightest input is
``tx_ready`` into the reorder buffer's output clock gate, and the tightest output is ``tx_data[3]``. The slice's
shift figures come from its shift setup slack in sign-off (over 6.5 ns at SS). The SRAM views are typical only, so
every figure that rests on them is an estimate.

Earlier figures set the budgets. The Interlaken budget of 620 ps came from flat timing of 529a046 (551.4 ps), the
station budgets from flat timing of ad73af5 (616.3 ps out and 555.6 ps in), and the Interlaken output budget of
645 ps from flat timing of 3f834ca (624.4 ps at ``u_slice3/tx_data[115]``, a north-row output that crosses a
south-row slice to its die pin, while the slice kept 72.7 ps inside at 620 ps).

Interlaken ports
^^^^^^^^^^^^^^^^

The top passes the Interlaken buses between the slice pins and the die pins without a register, so the slice and the
controller share one cycle. Outside the slice the path holds the controller's 360 ps at the die pins (the top's own
budget), the top's port buffer, wire and crossing buffers, and the skew between the top's mean clock arrival and that
of the slice copy. Flat timing measures all of it together at up to 551.4 ps.

The first budget of 690 ps counted 200 ps of top wire and 120 ps of skew as estimates. It left the slice 192 ps
inside, and ``tx_ready`` could not meet it: it enables the output clock gate of the reorder buffer, which the tree
clocks 121 ps before the mean because the gate's own branch to its 530 pin registers follows it, and the gate's
setup is 54 ps at SS. With its port buffer the path missed by 24.3 ps. At 620 ps it meets with 19.9 ps to spare, and
the Interlaken RX pin registers, whose hold buffers cost setup, meet with 15.1 ps.

Station ports
^^^^^^^^^^^^^

The ``m2s_`` and ``s2m_`` buses, the ``cfg_`` bus and the registered core reset run between the slice pins and a
register in the station under the slice's column. The first budget of 450 ps both ways had been set from estimates
of the wire alone. The two directions need different shares:

* Out of the slice, the station selects about 560 bits of the slice's write data by its valid and port before the
  lane register, and the valid enables the lane's clock gate, which the tree clocks early because its own branch to
  the 560 payload registers follows it. Flat timing measures up to 616.3 ps outside (``u_slice3/m2s_rwd_valid``).
* Into the slice, the station's lane registers drive the slice pins over the band or across a south-row slice, up
  to 555.6 ps (``u_slice0/s2m_drs_data[261]``). Inside, the slice's worst input is the enable of its read-data
  clock gate (``s2m_drs_valid``), which needs 263 ps.

Shift ports
^^^^^^^^^^^

In shift the tester drives and samples the die pins with 2,000 ps, a fifth of the 10 ns period, and the top's wire
to each slice adds to that. Flat timing in shift measures up to 2,248.8 ps outside on the Interlaken ports and
2,855.2 ps on the scan ports in the release run of release 1.1, whose wires run from the west edge across the die.
The slice's shift budgets are these with a margin of at least 200 ps. The station ports face top registers on the same shift clock and keep a
fifth of the period.

Minimum delays
^^^^^^^^^^^^^^

At FF the top's wire gave the Interlaken inputs at least 20.2 ps outside in all six places in flat timing of
ad73af5, so 10 ps of it stand as their minimum budget. In the release run of release 1.1 the least is 32.7 ps
(``u_slice0/rx_data[90]``). Each picosecond of
hold buffer at the RX pin registers at FF costs about two at SS, and the top's worst setup path in sign-off ended at
a north-row slice's RX pins.

The Interlaken outputs go the other way: the slice holds them 10 ps past its mean, so the top's part of the path may
be as short as -10 ps. The minimum time outside of an output counts from the late mean arrival of the slice copy,
while its launch comes with the early arrival, so it reads the derate spread of the top's clock path (52.2 ps at FF
between early and late at ``u_slice2`` in the release run of release 1.4) against the top. At a minimum of 0 ps, the
release run of commit 2d2f0a4 read -0.5 ps at ``u_slice2/tx_data[46]`` at FF, where the path met hold by +7.8 ps,
and the slice's own timing of that layout at FF held every Interlaken output 31.4 ps past a 0 ps minimum
(``tx_data[110]``, flow parasitics). The slice was laid out again with the new minimum, since the flow's repairs
read the constraints, and its own timing at FF holds every Interlaken output 25.7 ps past -10 ps (``tx_data[83]``,
flow parasitics). In the release run of release 1.4 (commit 3fccd79, run record Release 1.4) the least is -1.5 ps at
``u_slice2/tx_data[28]``, so the top keeps 8.5 ps.

The outputs' paths are the same in ``shift``, so their minimum there is -10 ps too. The slice of commit 950d2cf
clocks its port registers 6.4 ps earlier at FF than release 1.4's, and flat timing on the flow's parasitics read
-2.1 ps at ``u_slice2/tx_data[66]`` in ``shift`` against the 0 ps that stood there, and -4.6 ps in ``func``. The
slice's own SDC for ``shift`` sets the same -10 ps, which leaves its layout as it was (the same final DEF).

The minimum time outside does not cover the whole of a path's hold, because the top's die pin has a hold
requirement of its own. On sign-off's parasitics of that layout, ``u_slice2/tx_data[24]`` to ``il2_tx_data[24]``
missed hold by 3.8 ps while the time outside was -8.5 ps at its least, and the slice held the output 25.2 ps past
its -10 ps minimum. The slice's routing ECO therefore pads each Interlaken output (and ``rx_ready``) whose hold
slack at FF is under 35 ps, where setup keeps 40 ps, with one buffer before its port buffer, so that the outputs
hold about 45 ps past the mean while the budget stays at -10 ps. A constraint of -45 ps in the SDC did the same,
but it moved the placement and the clock tree (run record Release 1.5).

The top's wire to the Interlaken inputs is the same in ``shift``, so their 10 ps minimum holds there too. With
the 0 ps that stood there before, the layout of commit 639d865 missed hold in ``shift`` by 0.8 ps at
``rx_data[12]`` in sign-off, and its routing ECO had taken 349 hold buffers off the RX inputs' setup paths. With the
10 ps minimum, the earlier repairs put few hold buffers on the RX inputs, the ECO takes 14 off, and the layout's
setup is +29.9 ps in the flow.

Every other minimum time outside is 0 ps, and the slice meets hold against it with the flow's hold repair.
