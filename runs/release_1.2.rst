Release 1.2
===========

Release 1.2 is release 1.1's layout with ``FREE_CELLS_MIN`` added to the routed slice by a functional ECO (run
record Functional ECO). It was made by one ``make signoff THREADS=14 SIGNOFF_RUN_ARGS=--record`` from a clean
checkout of commit d484063 with ``build/`` empty, alone on the machine, and then by ``signoff run --release`` at each
level, each run alone. The commits after d484063 change documents and ``runs/signoff.csv`` only.

Release run, commit d484063
---------------------------

The run ended with status 0 after 5,338 s (89.0 min), against 5,688 s for release 1.1. Release 1.1 was built again
from commit 7e8d072 in ``build/base/`` in 22 min, its flow ending at +20.9 ps setup and +4.8 ps hold on the slice
as in release 1.1's own run. The slice's ECO took about 90 s. Every make step before the whole runs passed: the LEF
comparison (outline, 1,497 pins and obstructions the same), the views loaded back at SS, TT and FF (worst setup
+76.5, +180.6 and +235.4 ps, hold +21.5, +21.3 and +16.0 ps), the pin order (4,229 pins) and the scan shift of all
29 chains, the six slice chains 3 at 4,380 registers.

The slice's whole run ends in SIGNOFF PASS, with ``frozen`` and ``equiv`` passing::

    PASS  slack        36 of 36 items passed, 215 s
    PASS  frozen       7 of 7 items passed, 221 s
    PASS  mutants      2 of 2 items passed, 714 s
    figures: ... power_mw=123.28 period_ns=0.909 setup_slack_ns=0.022751 hold_slack_ns=0.002081 ...
    SIGNOFF PASS qm_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top's whole run ends in SIGNOFF OPEN, with only its IR check open on its ``tool:`` row, which read 6.12% and
6.39% as before::

    PASS  frozen       4 of 4 items passed, 106 s
    PASS  slack        45 of 45 items passed, 416 s
    OPEN  ir           0 of 2 items passed, 1185 s
            fail drop/VDD: 6.1229 % (at most 2.5), 42.9 mV at u_slice1 (133.407, 421.557) [open: tool: ...]
            fail drop/VSS: 6.3949 % (at most 2.5), 44.8 mV at u_slice5 (688.959, 421.173) [open: tool: ...]
    figures: ... power_mw=781.94 period_ns=0.909 setup_slack_ns=0.018674 hold_slack_ns=0.007967 ...
    SIGNOFF OPEN tejat_qm_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Mutants: the slice caught 29 of 30 and 19 of 20 (survivors 7 and 93), the top 27 of 30 and 19 of 20 (survivors 8,
15, 21 and 90), which ``doc/coverage.rst`` argues. Flat timing on sign-off's netlists and parasitics passed in both
modes at SS and FF, with every budget in all six places::

    flat_timing: corner  mode   setup   hold  IL in  IL out  station in  station out    test   skew
    flat_timing:     ss  func    11.3   22.7  575.2   604.5       490.5        577.1       -   71.0
    flat_timing:     ss  shift  283.5   22.7 2215.2  2248.9       490.5        577.1  2855.1      -
    flat_timing:     ff  func   174.5    7.3  525.2   572.7       311.1        391.5       -   90.2
    flat_timing:     ff  shift  548.1    7.3 2165.2  2215.4       311.1        391.5  2517.2      -

(columns shortened from the report, all in ps). ``make ir-top`` passed as before: 1.135% at most at a slice
(``u_slice1``, VSS), 1.455% with the slice's own 0.32%. The figures of both whole runs are in ``runs/signoff.csv``
under ``qm_slice_eco`` and ``tejat_qm_eco``.

Against release 1.1
-------------------

======================================== ======================== ========================
Figure                                   Release 1.1 (7e8d072)    Release 1.2 (d484063)
======================================== ======================== ========================
Wall time of ``make signoff``            5,688 s at 14 threads    5,338 s at 14 threads
Slice whole run                          SIGNOFF PASS             SIGNOFF PASS
Top whole run                            SIGNOFF OPEN, IR only    SIGNOFF OPEN, IR only
Slice setup at SS / hold at FF           +26.1 / +2.2 ps          +22.8 / +2.1 ps
Top setup at SS / hold at FF             +18.7 / +8.0 ps          +18.7 / +8.0 ps
Power at TT, slice / top                 123.3 / 782.0 mW         123.3 / 781.9 mW
Flat setup / hold                        +11.3 / +2.7 ps          +11.3 / +7.3 ps
Skew, slice port to top registers        71.0 ps SS, 90.2 ps FF   71.0 ps SS, 90.2 ps FF
Station time outside, in / out           490.6 / 577.0 ps         490.5 / 577.1 ps
Interlaken time outside, in / out        575.3 / 604.4 ps         575.2 / 604.5 ps
Mutants, slice / top                     29 and 19 / 26 and 19    29 and 19 / 27 and 19
Bench cycles a cell, one queue           5.69                     5.62
======================================== ======================== ========================

The bench's figures moved because the bench now also reads ``FREE_CELLS_MIN``; the throughput of every port is
104.80 Gb/s as before.

``signoff run --release``
-------------------------

Each run ran alone on the machine after the release run, in the release run's checkout and build, with the figures
that it recorded in ``runs/signoff.csv``.

The slice's ran to its end in 1,169 s and ends in SIGNOFF PASS, its record check included::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS qm_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top's ran to its end in 2,903 s and ends in SIGNOFF FAIL on its IR check alone, its record check passing::

    FAIL  ir           0 of 2 items passed, 1281 s
            fail drop/VDD: 6.1229 % (at most 2.5), 42.9 mV at u_slice1 (133.407, 421.557) [open: tool: ...]
            fail drop/VSS: 6.3949 % (at most 2.5), 44.8 mV at u_slice5 (688.959, 421.173) [open: tool: ...]
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF FAIL tejat_qm_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

The release bars allow nothing open, so the IR check's ``tool:`` row fails there, as in releases 1.0 and 1.1.

Pictures
--------

The top's layout and clock nets are release 1.1's, so ``runs/pictures/tejat_qm_final.png`` and
``runs/pictures/tejat_qm_clock.png`` show release 1.2 as well. The clock picture draws the trunk, legs, branches,
slice feeds, delay chains and leaf trees in colours of their own over the slices' outlines
(``scripts/clock_picture.py``).
