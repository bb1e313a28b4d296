Top band buffers
================

Landing buffers, port buffers and held crossing buffers in the top's band.

These runs took the top ``tejat_qm`` from the layout of the first full pass (``runs/first_full_pass.rst``) to the
layout of commit 529a046. The slice, its views and the top's netlist stayed those of the first full pass. Each run
started from the floorplan on four threads, and sign-off judged the routed result with
``signoff run signoff/tejat_qm.toml --only slack,electrical,crossings``. You can repeat the kept run with::

    make gds-tejat_qm
    signoff run signoff/tejat_qm.toml --only slack,electrical,crossings --out build/signoff/tejat_qm.band

What the first full pass left
-----------------------------

The whole sign-off run of the first full pass (commit c9c7afa, whose layout is that of 77d4b8c) found 507 pins over
the slew limit of 320 ps at SS and 283 ports that meet logic without a buffer. The worst slew was on the net from
a north-row slice output to a gate in the band::

    fail slew/func/SS: 507 pins over; worst _55685_/B 1.086 ns (at most 0.32), _55686_/B 0.9978 ns (at most 0.32)
    fail port_buffers: 283 ports meet logic with no buffer or pad between: cxl0_s2m_drs_tag[14],
         cxl0_s2m_drs_tag[15], cxl0_s2m_drs_valid, cxl0_s2m_ndr_tag[14], cxl0_s2m_ndr_tag[15] and 278 more

``crossing_3627`` stood in the channel at (776.2, 312.9) and its only load, ``_55685_``, in the band at
(462.5, 66.0): the net ran 212 um down over the south-row slice and then 314 um along the band on M6 and M7. The
flow keeps each crossing net from repair (``dont_touch``), so that repair puts no buffer over a slice, where no row
is; the net's part in the band was kept from repair as well.

Run 1: landing buffers and port buffers
---------------------------------------

Each output crossing now ends in a second BUFx12f, a landing buffer at the top of the band under the pin, and only
the wire between the two buffers is kept from repair. ``buffer_ports -inputs -outputs`` gives every port that
switches a buffer of its own, before the port registers are anchored (they are found through it).

At placement setup went from -72.3 ps to +67.8 ps, and the flow's electrical report went from 83 slew misses to
none; after the tree, from 107 to none. After the routing ECO setup was +12.4 ps and hold +1.1 ps, but the flow's
report had 110 slew misses again. Two causes:

* The legalization after the clock tree's repair moved the landing buffers along the band, by 24.9 um at the median,
  975 of the 2,271 by more than 30 um and ``landing_3540`` by 95.3 um; each drew its crossing wire that far along
  M6 (``landing_3570/A`` at 441.7 ps).
* One ``TIELOx1`` drove the ``cfg_addr[1:0]`` crossings of all three north-row slices over 550 um of band
  (``crossing_2985/A`` at 2,114 ps): repair leaves a constant net as it is.

Run 2: ties of their own, buffers held
--------------------------------------

``repair_tie_fanout -dont_touch_loads`` gives each crossing buffer its own tie, and the crossing and landing buffers
are set ``FIRM`` once placement has legalized them, so that later legalizations go round them. The router's global
route ended with an overflow of 353 (524 in the first full pass), and the routed top holds 16,480 hold buffers
where the first full pass had 27,004.

Sign-off on the routed result (``--only slack,electrical,crossings``)::

    OPEN  crossings    5 of 6 items passed
    FAIL  electrical   7 of 14 items passed
          fail slew/func/SS: 5 pins over; worst u_slice1/test_mode 0.3872 ns (at most 0.3076),
               landing_84/A 0.3714 ns (at most 0.32)
    FAIL  slack        41 of 44 items passed
          fail setup/shift/SS: -0.007425 ns (at least 0), mgmt_rst_n to u_reg_block.reg_rdata[26]$_DFFE_PP_/D;
               1 of 33978 endpoints miss

The port buffer item passes, func setup is +8.2 ps at SS (``cxl0_s2m_drs_data[506]``) and hold +1.2 ps at FF, where
the first full pass had -35.6 ps and -2.3 ps. The remaining slew misses:

* ``test_mode`` into ``u_slice1`` at 387 ps against the slice's 308 ps. ``test_mode`` takes no crossing buffer, and
  it is constant under case analysis in both modes, so repair does not buffer it.
* Four landing buffer inputs up to 371 ps. Their crossing wires run straight, about 204 um on M7 and a few um on M5,
  and the flow's own report reads them under the limit; in sign-off's extraction the wire itself is too slow for
  any driver.

The shift setup miss is on a path that only the shift constraints time: with ``test_mode`` at 1 the reset
synchronizer's bypass passes ``mgmt_rst_n`` through seven LVT buffers from the west edge into the register block's
data logic. The flow optimizes the func constraints only; in the whole run of the first full pass the worst shift
setup at SS was +18.6 ps.

Run 2 repeats exactly: built again from commit 529a046, whose script differs only in a comment, it gave the same
DEF. It is the kept layout.

Run 3: test_mode through crossing buffers (not kept)
----------------------------------------------------

With ``test_mode`` taken off the list of nets that skip the crossing buffers, the port itself drove the three
crossing buffers of the north-row slices across the band, and repair left that constant net as it was::

    fail slew/func/SS: 19 pins over; worst crossing_4336/A 2.344 ns (at most 0.32), crossing_2843/A 2.114 ns
    fail setup/func/SS: -0.012904 ns (at least 0), il5_rx_queue[0] to u_slice5/rx_queue[0]; 4 of 33980 endpoints

A test input needs a buffer tree of its own, laid out like the scan enable's, before it can cross.

Flat timing
-----------

``make flat-timing`` on the flow's netlists and parasitics of run 2:

======== ====== ============= ============ ================ ============= ======== =========
Corner   Mode   Setup (ps)    Hold (ps)    Interlaken (ps)  Station (ps)  Test     Skew (ps)
======== ====== ============= ============ ================ ============= ======== =========
SS       func   +18.4         +3.3         551.4            490.9         --       68.5
SS       shift  -44.8         +3.3         2,195.7          490.9         2,650.8  --
FF       func   +182.0        +1.3         503.9            325.0         --       39.9
FF       shift  +368.2        +1.3         2,146.6          325.0         2,466.9  --
======== ====== ============= ============ ================ ============= ======== =========

The Interlaken time outside the slice fell from 611.0 to 551.4 ps (limit 690) and the station time from 628.2 to
490.9 ps, still over its 450 ps at four slices. The skew of the slice port registers against the top's registers is
68.5 ps at SS (limit 120).

What was not run
----------------

The whole sign-off run of the top was made on the first full pass's layout (c9c7afa), not on this one: DRC, LVS, IR
and the rest of the checks have not judged run 2's layout. The flow's own checks pass (no router violation, no open,
setup +6.2 ps and hold +1.6 ps), as do the equivalence check of the routed netlist, the scan shift simulation, the
register stages and the early sign-off run (``make flow-gate register-stages equiv-tejat_qm scan-shift-tejat_qm
early-tejat_qm``).
