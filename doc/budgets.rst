Tejat-QM slice port budgets
===========================

The slice ``qm_slice`` is hardened once and placed six times, so one set of port budgets must hold in all six places.
Every slice port is registered at the slice pins, and every top register that faces a slice stands in the band
under the slice's column. A budget is the time outside the slice, counted from the mean clock arrival at the slice's
registers. The slice is timed with these budgets as its port delays, and the top is timed flat against the slice's
own timing views. All figures are at SS with 5% derates, and the period is 909 ps with 27 ps of setup uncertainty, so
882 ps are shared between the inside and the outside of a slice.

Budgets
-------

===================================================== ======== ========= ==============================================
Ports                                                 Outside  Inside    Far end
===================================================== ======== ========= ==============================================
``rx_*``, ``tx_*``                                    690 ps   192 ps    Interlaken pins on the south edge of the die
``m2s_*``, ``s2m_*``, ``cfg_*``, ``rst_n``            450 ps   432 ps    Station under the slice's column
``scan_*``, ``scan_en``, ``test_mode``                182 ps   700 ps    Test ports, a fifth of the period
===================================================== ======== ========= ==============================================

In shift mode every port has 2,000 ps outside, a fifth of the 10 ns period. In ``func`` the scan data ports are
false paths and ``scan_en`` and ``test_mode`` are held at 0 (Tejat-QM specification, section Clocks and modes), so
the test row times nothing there. The budgets are the port delays of the slice's constraints and its
``[[timing.port]]`` entries in sign-off.

Interlaken ports
----------------

The top passes the Interlaken buses between the slice pins and the die pins without a register, so the slice and
the controller share one cycle. Outside the slice the path holds the controller's 360 ps, up to 200 ps of top wire,
120 ps of skew between the slice's registers and the top's, and 10 ps for the derate on the top wire, which is
690 ps. This leaves 192 ps inside the slice, enough for the input buffer and setup of a register at the pin, or for
clock-to-output and an output buffer.

Station ports
-------------

The ``m2s_`` and ``s2m_`` buses, the ``cfg_`` bus and the registered core reset run between the slice pins and a
register in the station under the slice's column. The ``cfg_`` bus passes from station to station, so its last
register also stands under the column. The longest wire is that of a north-row slice, which reaches the band over
the slice below it on M7: 200.1 um of slice, an 11.9 um channel and up to about 100 um into the band, about 310 um
in all (Tejat-QM floorplan, section Outline). This is the length of the longest Interlaken wire, so the same 200 ps
of wire are counted.

========================================= =========== ============ ================================================
Term                                      Into slice  Out of slice Basis
========================================= =========== ============ ================================================
Station register, clock to output         90 ps                    DFFHQNx1 and its output inverter at SS
Station register, setup                               20 ps        DFFHQNx1 at SS
Top wire, about 300 um on M7, buffered    200 ps      200 ps       as for the Interlaken wire
Skew, slice registers to top registers    120 ps      120 ps       the specification's limit
Derate on the outside delay               15 ps       15 ps        5% of about 300 ps
Sum                                       425 ps      355 ps
Budget                                    450 ps      450 ps
========================================= =========== ============ ================================================

One budget of 450 ps serves both directions and all six places, with 25 ps of margin into the slice. A south-row
slice has about 100 um less wire, so its place is easier than the north row's. Inside, 432 ps remain, against about
100 ps that a register at the pin needs, so the slice closes these ports with room to spare.

What is not yet measured
------------------------

The wire term is an estimate until the top is routed. The budgets are to be checked by flat timing across both
levels with extracted parasitics, on the ports of all six slices, which has not been run. The top has only been
placed so far. With its own clocks still ideal, the global route of its last run gives paths across the slice ports
that miss by up to 116 ps, from a north-row slice to the Interlaken TX pins (run record Top floorplan and
placement, run 12). Every figure that rests on the SRAM views is an estimate, because those views are typical
only.
