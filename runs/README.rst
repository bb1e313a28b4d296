Tejat-QM runs
=============

Each run that decided something has a record in this folder. The table lists the layout runs in order, with the
figures of the last stage that each reached. Setup is at SS with 5% derates, hold at FF. Placement figures use
ideal clocks and placement parasitics; later stages use the built tree. From the top's fifth closure run on, the
flow derates the top's crossing wires to sign-off's wire delays, so its setup figures read lower than before for
the same layout. Rows whose stage is sign-off give sign-off's slack check on the routed layout, since the flow's
figures of those runs were not kept.

======================================== ======== ============ ======== ======== ========= ========== ====== =========== ===========================
Run                                      Level    Stage        WNS (ps) TNS (ns) Hold (ps) Overflow   DRC    Utilization Record
======================================== ======== ============ ======== ======== ========= ========== ====== =========== ===========================
Stand-in, density 0.70                   slice    placement    +56.6    0        -10.0     0          --     62.8%       Slice layout flow bring-up
Stand-in, density 0.55                   slice    placement    +44.9    0        -10.0     0          --     62.8%       Slice layout flow bring-up
Stand-in, macro clock buffers            slice    clock tree   +9.2     0        +4.3      --         --     63.7%       Slice layout flow bring-up
Reorder buffer over the DRS pins         slice    placement    -50.6    -2.05    -10.0     0          --     62.6%       Slice placement
Reorder buffer over the TX pins          slice    clock tree   -171.3   -5.24    +0.8      --         --     64.9%       Slice placement
Macros off the M4 tracks                 slice    global route --       --       --        4,351      --     --          Slice routing
Port registers beside their pins         slice    placement    -70.7    -2.21    -10.9     0          --     62.7%       Slice placement
Reorder buffer in four channels          slice    placement    -63.5    -1.87    -10.8     0          --     62.8%       Slice placement
Chains by place alone                    slice    clock tree   -101.1   -4.01    -64.7     --         --     65.2%       Slice clock tree
Chains grouped by clock gate             slice    clock tree   -117.0   -4.15    +4.9      --         --     63.8%       Slice clock tree
Final, placement                         slice    placement    -60.4    -2.19    -10.0     0          --     62.7%       Slice placement
Final, clock tree                        slice    clock tree   -109.3   -7.46    +5.7      --         --     63.8%       Slice clock tree
Final, routing                           slice    route        -103.2   -5.16    +6.7      3,823      0      64.2%       Slice routing
Port registers fixed, placement          slice    placement    +43.8    0        -11.0     0          --     62.7%       Slice after the port register fixes
Port registers fixed, clock tree         slice    clock tree   -4.1     -0.01    -0.0      --         --     63.8%       Slice after the port register fixes
Port registers fixed, routing            slice    route        -11.1    -0.37    +4.5      543        0      64.2%       Slice after the port register fixes
Top, no slice timing                     top      placement    +64.0    0        +0.1      2          --     76.1%       Top floorplan and placement
Top, slice views, density 0.70           top      placement    -581.3   -14.05   +1.0      --         --     76.5%       Top floorplan and placement
Top, density 0.30, no column rows        top      placement    -594.5   -28.76   -9.3      18         --     76.7%       Top floorplan and placement
Top, station registers in a strip        top      placement    -382.9   -8.19    -9.4      8          --     76.8%       Top floorplan and placement
Top, strip of 40 rows                    top      placement    -609.0   -141.73  -9.4      18         --     76.6%       Top floorplan and placement
Top, station registers spread            top      placement    -658.9   -14.78   -9.5      4          --     76.6%       Top floorplan and placement
Top, VSS strap along the south edge      top      placement    -481.7   -24.34   -9.5      1          --     76.6%       Top floorplan and placement
Top, padding stages anchored             top      placement    -604.5   -33.22   -9.5      7          --     76.7%       Top floorplan and placement
Top, slice's own views                   top      placement    -528.2   -31.96   -9.5      1          --     77.1%       Top floorplan and placement
Top final, VSS strap inside the core     top      placement    -468.4   -29.71   -9.5      1          --     77.0%       Top floorplan and placement
Top, netlist of the current RTL          top      placement    -475.3   -63.21   -9.9      2          --     77.1%       Top floorplan and placement
Top, estimates by layer                  top      placement    -213.0   -5.64    -10.2     1          --     77.1%       Top crossings and clock model
Top, crossing buffers                    top      placement    -129.1   -0.48    -9.5      2          --     77.1%       Top crossings and clock model
Top, first clock tree                    top      clock tree   -11.3    -0.04    -132.8    --         --     77.3%       Top crossings and clock model
Top, cells put on rows                   top      placement    +18.9    0        -9.5      1          --     77.1%       Top legalization under the slices
Top, cells put on rows                   top      clock tree   -26.2    -0.15    +0.0      --         --     77.4%       Top legalization under the slices
Top, cells put on rows                   top      route        -10.8    -0.02    +2.2      2,438      0      77.7%       Top legalization under the slices
Top, cells on rows, new slice views      top      placement    +59.4    0        -9.5      2          --     77.1%       Top legalization under the slices
Top, cells on rows, new slice views      top      clock tree   -27.4    -0.10    +0.0      --         --     77.3%       Top legalization under the slices
Top, cells on rows, new slice views      top      route        -11.0    -0.04    -6.6      355        0      77.6%       Top legalization under the slices
First full pass, routing                 slice    route        -11.1    -0.37    +4.5      543        0      64.2%       First full pass
First full pass, ECO                     slice    ECO          +0.0     0        +2.8      --         0      64.2%       First full pass
First full pass, placement               top      placement    -72.3    -1.93    -9.5      --         --     77.0%       First full pass
First full pass, clock tree              top      clock tree   -10.6    -0.02    +0.1      --         --     77.2%       First full pass
First full pass, routing                 top      route        -40.5    -1.25    -5.7      524        0      77.7%       First full pass
First full pass, ECO                     top      ECO          +6.2     0        +3.6      --         0      77.7%       First full pass
Band 1, landing and port buffers         top      placement    +67.8    0        +0.4      --         --     77.2%       Top band buffers
Band 1, landing and port buffers         top      clock tree   -10.2    -0.03    +0.2      --         --     77.5%       Top band buffers
Band 1, landing and port buffers         top      ECO          +12.4    0        +1.1      --         0      77.9%       Top band buffers
Band 2, own ties, buffers held           top      placement    +94.8    0        +0.6      --         --     77.2%       Top band buffers
Band 2, own ties, buffers held           top      clock tree   -7.3     -0.02    +0.0      --         --     77.5%       Top band buffers
Band 2, own ties, buffers held           top      route        +4.6     0        +1.6      353        0      77.6%       Top band buffers
Band 2, own ties, buffers held           top      ECO          +6.2     0        +1.6      --         0      77.6%       Top band buffers
Band 3, test_mode crossings              top      ECO          +13.9    0        +0.5      --         0      77.8%       Top band buffers
Closure 1, budgets and both modes        slice    ECO          +15.1    0        +7.1      --         0      64.3%       Closure
Closure 2, slew repair after setup       slice    ECO          +10.9    0        +7.7      --         0      64.2%       Closure
Closure 3, grid, station by direction    slice    ECO          +18.2    0        +7.7      --         0      64.3%       Closure
Closure 4, outline fixed at 200.07 um    slice    ECO          +6.9     0        +7.0      --         0      64.1%       Closure
Closure 5, buffers sized up in the ECO   slice    placement    +60.9    0        -2.1      --         --     62.8%       Closure
Closure 5, buffers sized up in the ECO   slice    clock tree   +4.1     0        +5.2      --         --     63.7%       Closure
Closure 5, buffers sized up in the ECO   slice    route        +4.9     0        +7.0      2,069      0      64.1%       Closure
Closure 5, buffers sized up in the ECO   slice    ECO          +7.1     0        +6.9      --         0      64.1%       Closure
Closure 1, reset bypass, test controls   top      ECO          -16.6    -0.02    +3.9      --         0      77.7%       Closure
Closure 2, wide crossings after GRT      top      route        --       --       --        --         22,823 --          Closure
Closure 3, wide crossings before GRT     top      route        --       --       --        10         --     77.4%       Closure
Closure 4, new top grid                  top      ECO          +6.2     0        +3.8      --         0      77.8%       Closure
Closure 5, crossings derated, pads       top      ECO          -38.8    --       +5.0      --         0      77.7%       Closure
Closure 6, slice clocks delayed          top      placement    +61.0    0        +0.6      --         --     77.2%       Closure
Closure 6, slice clocks delayed          top      clock tree   -49.9    -10.77   +3.4      --         --     77.4%       Closure
Closure 6, slice clocks delayed          top      route        -77.7    -1.20    +6.5      48         0      77.7%       Closure
Closure 6, slice clocks delayed          top      ECO          -10.0    -0.06    +6.2      --         0      77.7%       Closure
Closure 7, hold buffers given back       slice    sign-off     +13.1    --       +4.3      --         --     --          Closure
Closure 7, clocks, spaced crossings      top      sign-off     +3.6     --       +5.3      --         --     --          Closure
Closure 8, Interlaken out 645 ps         slice    sign-off     +26.1    --       +2.2      --         --     --          Closure
Closure 8, Interlaken out 645 ps         top      sign-off     -2.3     --       -5.7      --         --     --          Closure
Release, first attempt (c982f25)         slice    ECO          +20.9    0        +4.8      --         0      64.6%       Release 1.0
Release, first attempt (c982f25)         top      ECO          +9.5     0        -4.5      --         0      78.0%       Release 1.0
Release 1.0 (dd38d1e)                    slice    placement    +40.1    0        -2.1      --         --     62.8%       Release 1.0
Release 1.0 (dd38d1e)                    slice    clock tree   +16.4    0        +5.7      --         --     64.0%       Release 1.0
Release 1.0 (dd38d1e)                    slice    route        -7.1     -0.32    +3.0      499        0      64.7%       Release 1.0
Release 1.0 (dd38d1e)                    slice    ECO          +20.9    0        +4.8      --         0      64.6%       Release 1.0
Release 1.0 (dd38d1e)                    top      placement    +68.3    0        +0.6      --         --     77.2%       Release 1.0
Release 1.0 (dd38d1e)                    top      clock tree   +0.7     0        +0.6      --         --     77.5%       Release 1.0
Release 1.0 (dd38d1e)                    top      route        -12.0    -0.09    +2.2      413        0      78.0%       Release 1.0
Release 1.0 (dd38d1e)                    top      ECO          +8.0     0        +10.0     --         0      78.1%       Release 1.0
Top clock, west pin, split trunk         top      clock tree   +2.2     0        +5.5      --         --     77.3%       Top clock distribution
Top clock, west pin, split trunk         top      route        -27.4    -0.71    -7.5      --         --     77.6%       Top clock distribution
Top clock, south pin                     top      ECO          +25.7    0        +10.1     --         --     77.4%       Top clock distribution
Top clock, south pin                     top      sign-off     +2.4     --       -13.5     --         --     --          Top clock distribution
Top clock, 90 um steps                   top      ECO          +15.7    0        +10.1     --         --     77.5%       Top clock distribution
Top clock, 90 um steps                   top      sign-off     -3.3     --       -14.7     --         --     --          Top clock distribution
Top clock, 35 um steps                   top      ECO          +10.1    0        +10.1     --         --     77.5%       Top clock distribution
Top clock, 35 um steps                   top      sign-off     +12.0    --       +1.3      --         --     --          Top clock distribution
Top clock, 60 um steps (7e8d072)         top      ECO          +21.1    0        +14.5     --         0      77.6%       Top clock distribution
Top clock, 60 um steps (7e8d072)         top      sign-off     +18.7    --       +8.0      --         --     --          Top clock distribution
FREE_CELLS_MIN, first route (d484063)    slice    ECO          -19.1    -0.07    +4.9      0          0      --          Functional ECO
FREE_CELLS_MIN, final (d484063)          slice    ECO          +19.4    0        +5.0      0          0      --          Functional ECO
FREE_CELLS_MIN, final (d484063)          slice    sign-off     +22.8    --       +2.1      --         --     --          Functional ECO
FREE_CELLS_MIN, top (d484063)            top      sign-off     +18.7    --       +8.0      --         --     --          Release 1.2
Rates, ECO on release 1.2 (2fb39f5)      slice    ECO          -14006.2 -8325.65 -2567.6   4,231      7,651  --          Release 1.3
Rates, fresh, scan limit (dd4b823)       slice    placement    --       --       --        --         --     --          Release 1.3
Rates, fresh (dd4b823)                   slice    clock tree   -29.5    -0.03    +5.0      --         --     64.6%       Release 1.3
Rates, fresh (dd4b823)                   slice    route        -13.4    -0.10    +6.3      --         --     64.9%       Release 1.3
Rates, fresh (dd4b823)                   slice    ECO          -13.2    -0.01    +4.4      --         0      64.9%       Release 1.3
Release 1.3 (87989e8)                    slice    placement    +59.8    0        -2.1      --         --     63.6%       Release 1.3
Release 1.3 (87989e8)                    slice    clock tree   +4.7     0        +5.7      --         --     64.7%       Release 1.3
Release 1.3 (87989e8)                    slice    route        +2.1     0        +5.6      --         --     64.9%       Release 1.3
Release 1.3 (87989e8)                    slice    ECO          +3.4     0        +4.0      --         0      64.9%       Release 1.3
Release 1.3 (87989e8)                    slice    sign-off     +8.3     --       +2.7      --         --     --          Release 1.3
Release 1.3 (87989e8)                    top      sign-off     +25.2    --       +1.3      --         --     --          Release 1.3
Stored packets, stock tree (dde0499)     slice    clock tree   +3.7     0        +5.2      --         --     65.4%       Release 1.4
Stored packets, stock tree (dde0499)     slice    ECO          +4.7     0        +4.0      --         0      65.7%       Release 1.4
Stored packets, stock tree (dde0499)     slice    sign-off     +16.2    --       +2.8      --         --     --          Release 1.4
Stored packets, stock tree (dde0499)     top      sign-off     --       --       -26.5     --         --     --          Release 1.4
Release 1.4 (e324932)                    slice    placement    +57.3    0        -2.1      --         --     64.2%       Release 1.4
Release 1.4 (e324932)                    slice    clock tree   +1.0     0        +5.9      --         --     65.3%       Release 1.4
Release 1.4 (e324932)                    slice    route        +16.2    0        +2.6      --         --     65.6%       Release 1.4
Release 1.4 (e324932)                    slice    ECO          +20.3    0        +4.4      --         0      65.6%       Release 1.4
Release 1.4 (e324932)                    slice    sign-off     +22.8    --       +3.4      --         --     --          Release 1.4
Release 1.4 (e324932)                    top      sign-off     +23.6    --       +7.9      --         --     --          Release 1.4
Top, DRS registers 100 rows (e324932)    top      route        +9.1     0        -18.6     770        0      77.4%       Release 1.4
Top, DRS registers 100 rows (e324932)    top      ECO          --       --       --        --         775    --          Release 1.4
Top, DRS registers 200 rows (c9c854f)    top      route        +27.7    0        -23.3     166        0      77.4%       Release 1.4
Top, DRS registers 200 rows (c9c854f)    top      ECO          +22.0    0        +16.1     --         0      77.5%       Release 1.4
Output minimum 0 ps (2d2f0a4)            slice    ECO          +20.3    0        +4.4      --         0      65.6%       Release 1.4
Output minimum 0 ps (2d2f0a4)            slice    sign-off     +22.8    --       +3.4      --         --     --          Release 1.4
Output minimum 0 ps (2d2f0a4)            top      sign-off     +23.6    --       +7.9      --         --     --          Release 1.4
Root buffer BUFx16f trial (2d2f0a4)      slice    ECO          +16.2    0        +1.4      --         --     65.6%       Release 1.4
Release 1.4 (3fccd79)                    slice    placement    +57.3    0        -2.1      --         --     64.2%       Release 1.4
Release 1.4 (3fccd79)                    slice    clock tree   +2.7     0        +5.5      --         --     65.3%       Release 1.4
Release 1.4 (3fccd79)                    slice    route        +9.1     0        +2.6      --         --     65.7%       Release 1.4
Release 1.4 (3fccd79)                    slice    ECO          +8.7     0        +5.1      --         0      65.7%       Release 1.4
Release 1.4 (3fccd79)                    slice    sign-off     +10.9    --       +0.9      --         --     --          Release 1.4
Release 1.4 (3fccd79)                    top      sign-off     +13.1    --       +8.0      --         --     --          Release 1.4
Fresh top, slice of 3fccd79              top      ECO          +24.5    0        +16.0     --         0      --          Release 1.4
One park register (f296583)              slice    ECO          +17.8    0        +6.0      --         0      66.9%       Release 1.5
One park register (f296583)              slice    sign-off     +18.0    --       +3.3      --         --     --          Release 1.5
One park register (f296583)              top      sign-off     +25.2    --       +2.3      --         --     --          Release 1.5
Two park registers (950d2cf)             slice    ECO          +13.0    0        +4.9      --         0      67.6%       Release 1.5
Two park registers (950d2cf)             top      sign-off     +11.5    --       +7.1      --         --     --          Release 1.5
Outputs at -45 ps in the SDC, trial      slice    ECO          +5.9     0        +1.4      --         0      --          Release 1.5
Outputs at -45 ps in the SDC, trial      slice    sign-off     +13.1    --       +0.2      --         --     --          Release 1.5
Outputs at -45 ps in the SDC, trial      top      sign-off     +25.2    --       -6.6      --         --     --          Release 1.5
Outputs padded in the ECO (639d865)      slice    ECO          +11.8    0        +5.1      --         0      67.6%       Release 1.5
Outputs padded in the ECO (639d865)      slice    sign-off     +15.0    --       -0.8      --         --     --          Release 1.5
Release 1.5 (b617627)                    slice    placement    +42.2    0        -2.1      --         --     65.7%       Release 1.5
Release 1.5 (b617627)                    slice    clock tree   +14.6    0        +5.5      --         --     67.2%       Release 1.5
Release 1.5 (b617627)                    slice    route        +26.5    0        +6.9      --         0      67.4%       Release 1.5
Release 1.5 (b617627)                    slice    ECO          +29.9    0        +6.9      --         0      67.5%       Release 1.5
Release 1.5 (b617627)                    slice    sign-off     +41.8    --       +5.8      --         --     --          Release 1.5
Release 1.5 (b617627)                    top      sign-off     +20.6    --       +8.0      --         --     --          Release 1.5
======================================== ======== ============ ======== ======== ========= ========== ====== =========== ===========================

Overflow is in routing tracks at the end of global routing, and DRC is the router's count of violations. A dash
stands for a figure that the run did not reach. The top's utilization counts the six slices, and its WNS at
placement is that of the scan ports, which the top's run record splits from the other paths.

``signoff.csv`` is written by sign-off itself (``signoff run signoff/LEVEL.toml --record``) and holds the figures of
the last whole run of each level that is to be held; sign-off's record check compares later runs with it.
