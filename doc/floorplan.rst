Tejat-QM floorplan
==================

Tejat-QM is laid out in two levels. The slice ``qm_slice`` is hardened once and placed six times in the top
``tejat_qm``, which adds about 34,000 cells of its own (stations, arbiter, CXL ports and register block) in a band
along the south edge. All coordinates are in micrometres from the die's lower left corner.

Top level
---------

The six slices stand in two rows of three, all in orientation R0, above a band of top logic that runs the full
width of the die along its south edge. Column c holds ``u_slice2c`` in the south row and ``u_slice2c+1`` in the
north row. The floorplan script reads the slice outline from the slice abstract and derives the die from it, so
the top follows the slice when the slice changes size.

Outline
^^^^^^^

A slice is placed on a 0.432 um grid in x. That grid is the least common multiple of the site width (0.054 um) and
the M3 and M5 track pitches (0.036 and 0.048 um), so every slice pin lands on a top track. In y the slices step by
whole rows of 0.27 um.

================================ ============================================ ==========
Item                             Derivation                                   Value (um)
================================ ============================================ ==========
Slice                            slice abstract                               266.000 x 200.070
Column pitch                     266 + 12 rounded down to the 0.432 grid      277.776
Channel between columns          277.776 - 266                                11.776
Channel between rows             44 rows of 0.27                              11.880
Row pitch                        200.07 + 11.88                               211.950
Band                             408 rows of 0.27                             110.160
Core width                       2 x 277.776 + 266, up to whole sites         821.556
Die width                        core width + 2 x 0.432                       822.420
Die height                       0.54 + 110.16 + 211.95 + 200.07 + 0.54       523.260
================================ ============================================ ==========

The die is 822.420 x 523.260 um (0.4303 mm2), a ratio of 1.572 with the long edge south. These are the figures of
the frozen RTL (Tejat-QM specification, section RTL freeze), measured by the floorplan stage of the run at commit
709f274.

============ ============================= ============= =============
Column       x of the column               South row     North row
============ ============================= ============= =============
0            0.432                         ``u_slice0``  ``u_slice1``
1            278.208                       ``u_slice2``  ``u_slice3``
2            555.984                       ``u_slice4``  ``u_slice5``
============ ============================= ============= =============

The south row stands at y = 110.700 and the north row at y = 322.650.

Band and channels
^^^^^^^^^^^^^^^^^

The top's standard cells are placed in the band. The slices only use M1 to M6, so a north-row slice reaches the band
on M7 over the slice below it. No net needs the channels between columns, because every slice pin faces south, so
the rows there are removed (a row halo of 6 um beside each slice). The channel between the rows keeps its rows under
a soft placement blockage. Global placement therefore keeps the top logic in the band, and repair can still put a
buffer at a north-row slice's pins.

The band's height is set by its wires, and its cells fill only about a tenth of it. Global placement therefore works
to a density of 0.30, which spreads the stations over the band's height and leaves room for the slice pins and the
lane wires. At a density of 0.70 the cells packed into the band's top 25 um under the slice pins, and the first
global route overflowed by 1.4 million tracks.

The placer's regions act as fences that close the region to every other cell, and the synthesized netlist names only
registers, so a region built from register names would push the registers' own logic out of it. The station
registers that take from or drive a slice pin are instead anchored under that pin while the rest of the logic is
placed around them, in the same way as the flow anchors the top's own port registers beside their pins. They are
spread over the band's height below its top 6 um, so that the lane wires between them use the whole band. The wires
to a north-row slice already cross the slice below it, and the slice's output ports are weak, so a station register
far along the band misses the clock. Without the anchors the stations spread along the band as pipeline chains, and
station 0 stood under column 1.

The top's own port registers are spread over 100 rows (27 um) beside their pins, because about 3,500 CXL registers
stand behind 140 um of pins. The 1,024 registers behind each CXL port's DRS data, whose 512 pins stand within
30 um and each load both entries of the skid buffer, go over 200 rows (54 um): in 100 rows, with their input and
hold buffers, they filled 87% of the box over the pins after routing, and the ECO's reroute there failed. The
scan ports are left out of that step, because after stitching the last flop of a chain drives its scan output and
would be pulled to the west edge.

Pins
^^^^

Every Interlaken and CXL pin is on the south edge, in the controllers' order from west to east. The pins of port 2c
stand exactly under the matching pins of slice 2c, on the same layer, so that those wires run straight north. Port
2c+1 follows east of it, and its wires reach the north-row slice on M7.

=========== ================= ============= ===========================================
Group       x span            Layers        Pins
=========== ================= ============= ===========================================
IL0, IL1    1.2 to 101.6      M3, M5        283 a port
IL2, IL3    278.9 to 379.4    M3, M5        283 a port
IL4, IL5    556.7 to 657.2    M3, M5        283 a port
CXL0, CXL1  682.0 to 821.9    M5, M7        1,192 a port
=========== ================= ============= ===========================================

A pin takes every second track of its layer, so that each pin has a free track on either side for its access via.
In the east 140 um that gives 1,458 slots on M5 (pitch 0.096 um) and 1,093 on M7 (pitch 0.128 um). The script drops
the slots beside the band's M5 and M7 straps, which leaves 2,494 for the 2,384 CXL pins, and spreads the pins evenly
over the slots that remain.

``clk`` stands alone on M5 on the south edge, under the slice clock pins of column 1 (x = 541.5 um), between the
IL3 and the IL4 group, where the clock trunk splits. Resets, ``mgmt_clk``, the register port and scan stand on the
west edge within the band, from y = 5 to 105, on M4 and M6.

The as-built order is written to ``build/tejat_qm/reports/pins.txt``.

Clock distribution
^^^^^^^^^^^^^^^^^^

``clk`` is distributed by a designed trunk, and the tree builder builds only the leaves. The structure follows the
data. Each station exchanges data with the two slices of its column (the station muxes their M2S lines into its
first lane stage, and its S2M selects drive both slices' pins), and the lanes run from station to station along the
band to the CXL ports at the east end. A slice's port registers and the station registers that they talk to should
therefore share as much of their clock path as the slice's own latency allows, and the stations should be clocked
together.

The clock path has these parts:

* A root buffer at the ``clk`` pin on the south edge, right under the middle column's slice clock pins, which
  drives the trunk up to the median height of the top's registers, where it splits.
* A west and an east leg of equal length from the split to the outer columns' branch points, with BUFx16f
  repeaters one every 60 um or less. The middle column's branch point stands at the split and makes up the legs'
  delay with delay buffers in front of its branch buffer.
* One branch point for each column, under its two slices' clock pins (which share one x). The branch buffer drives
  a feed buffer at the top of the band for each slice. The south-row feed drives a short stub to its slice's pin,
  and the north-row feed drives 212 um of M7 across the south-row slice, where no repeater can stand.
* From the branch buffer, a chain of delay buffers to a leaf buffer at the median place of the column's registers,
  and below it the tree that the tree builder makes, first on the nets behind the clock gates and then on the leaf
  net, so that the leaf tree allows for the gates' latency.

The delay chain makes up for the slice's own latency, so that the top registers and the slice port registers of a
column meet at the same mean arrival. A slice whose port registers come early gets delay buffers in front of its
feed. The script measures each part on the placement's wire estimate and balances a weighted mean of the SS and
FF arrivals, because cells speed up at FF by about 0.6 while wires do not, and the slice side holds more wire than
the top side. The errors at the two corners then come out about equal and opposite. The trunk, leg, branch and feed
nets are routed on M6 and M7 with a non-default rule of double width and double spacing. ``mgmt_clk`` keeps its own
small tree at the west end. The script finds every sink by its connection to ``clk`` and its column by its place,
so it follows the floorplan.

The column's branch point is the last point that a slice-to-station pair shares, so the path from the pin to the
branch point is common to both ends, and CRPR takes the derate off it. What is not common is the slice's feed and
latency on one side, and the delay chain and the leaf tree on the other. Lane paths between columns share the
trunk up to the split. The figures below were measured by the clock tree stage of release 1.1 (commit 7e8d072, run
record Release 1.1) on the placement's estimate, late at SS and early at FF with the derates, and replace the
planned values that the review corrected.

=========================================== ============ ============ =========================================
Item                                        SS (ps)      FF (ps)      Part
=========================================== ============ ============ =========================================
Trunk repeater step, at most 60 um          about 30     about 17     BUFx16f into the next step's wire
Branch buffer input, every column           205 to 223   105 to 121   root, split, legs, middle column's delay
North-row feed to the slice clock pin       85           59           feed buffer and 212 um of M7
Slice latency to its port registers         283.9        179.4        slice timing views
Delay chain between branch and leaf         about 230    about 115    BUFx4f, about 17.5 ps each at SS
Leaf buffer, clock gates and leaf tree      about 220    about 120    tree builder
Mean arrival at the top's registers         676.0        356.1        all of the above
Mean arrival in release 1.0                 921.2        --           one tree from the west-edge pin
=========================================== ============ ============ =========================================

The smallest mean arrival that keeps the slice port registers and the top's registers within the specification's
120 ps is set by the slices. A north-row slice's port registers cannot arrive before its branch point plus the
feed and the slice's latency, about 633 ps at SS and 380 ps at FF, so the top's registers could start 120 ps before
that at the earliest. The flow puts them at the slices' arrival instead, because every picosecond of skew is taken
from the Interlaken budget and from the station paths. Balanced on the weighted mean, the top's registers of a
column come 20 to 60 ps after its slices' port registers at SS and 15 to 35 ps before them at FF.

The clock pin moved from the west edge to the south edge for this trunk. From the west edge the trunk ran about
820 um to the east column's branch point, 370 ps at SS on the routed wires, where the split at the pin leaves two
legs of 278 um. The port budgets count from a reference register's late arrival against the capturing register's
early one, with no CRPR between them, so the 5% derates cost about a tenth of the mean arrival on every port path,
and a shorter trunk is worth about as much there as it saves in insertion.

Power grid
^^^^^^^^^^

The slices bring their supplies up to M6 straps. The top joins them with M7 straps and carries the supplies on M8
and M9 from the bumps.

======= =========== ========== ============ ================================================
Layer   Direction   Width (um) Pitch (um)   Where
======= =========== ========== ============ ================================================
M1, M2  east-west   0.018      0.54         rails of the rows in the band and channels
M5      north-south 0.12       10.8         band and channels
M6      east-west   0.288      10.8         band and channels
M7      north-south 0.544      21.6         whole die, over the slices' M6 pins
M8      east-west   1.6        6 and 8      three straps under each row of bumps, the rails
                                            alternating
M9      north-south 1.6        40           three straps under each column of bumps
M8      east-west   1.6        one strap    VSS, along the south edge
======= =========== ========== ============ ================================================

The pitch is that of one rail, with VDD and VSS half a pitch apart, except on M8, where it is the distance from one
strap to the next, whatever its rail.

Each rail has its own square bump array with a pitch of 40 um, and the two arrays are offset by 20 um in x and in
y, so every column and every row of bumps holds one rail. The die holds 41 x 26 sites from (11.21, 11.63), of which
273 are VDD and 260 are VSS. The first row is a VDD row and the last a VSS row. Three M9 straps run under each
column of pads, at -6, 0 and +6 um from the pad's centre, all of the column's rail. Three M8 straps run under each
row at the same offsets. The bumps land on M9 alone, so only the middle M8 strap of a row carries the row's rail,
and the outer two carry the other rail. Along the die's height the M8 straps therefore alternate between VDD and
VSS, and each rail has a strap every 12 or 14 um.

The M7 straps are the weak part of the grid. They cover about 2.5% of the area a rail, and they end at the slices'
last supply pins (518.9 um for VDD and 518.5 um for VSS at the north row). A rail must therefore have an M8 strap
close to every slice edge and within a few micrometres of the next one. Had all three straps of a row carried the
row's rail, each rail would run on M7 alone over 28 um between its own rows, and VDD over 21 um to the north-row
slices' top pins, since the last row is a VSS row. With the outer straps on the other rail, the last row's outer
straps (505.63 and 517.63 um) carry VDD and the first row's (5.63 and 17.63 um) carry VSS, so both rails reach the
north and the south edge. In x the M8 straps of both rails cross every slice.

The band's densest registers sit along the south edge, about 30 um from the nearest VSS bumps. An extra VSS strap on
M8 serves them. It lies 6 um south of the first row's outer strap, or as far south as the core allows.

The grid generator ends each strap at its last via. The M9 straps under the first row's VDD pads therefore start
at 10.83 um, and those under the last row's VSS pads end at 512.43 um, so those pads land on their straps over
8.8 um of their 16 um. The via arrays from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 one of
0.114 um, because the grid generator's own arrays break the cut spacing of the rules there. Wide M8 and M9 wires
need 1 um of spacing. The closest two straps, the extra VSS strap and the first row's outer strap, are 2.7 um apart,
and all others at least 4.4 um.

The sign-off IR check feeds each rail at three points on every strap under each of its 16 um pads, 2,457 points for
VDD and 2,340 for VSS. ``make bumps-tejat_qm`` writes them from the floorplan into ``signoff/tejat_qm.bumps.toml``,
which the top's sign-off configuration includes. Run it after every change of the grid. The top's share of the IR
drop is 2.5% of the supply, and the sum with the slice's own drop must stay within 3%. The project's own check of
the top's grid reads at most 0.72% on VDD and 1.13% on VSS at a slice, on the floorplan of commit 302baa9 (run
record Top power grid).

Slice
-----

The slice ``qm_slice`` is hardened once. Its floorplan is built by ``make floorplan-qm_slice`` from the scripts and
settings in ``flow/qm_slice/``, and ``make check-floorplan-qm_slice`` holds the placed design to the targets in this
section. The figures below are those of the frozen RTL of commit c251758 (46,209 cells, 17,467 registers, the same
netlist as at commit 3bfd15a), measured by the floorplan stage of the run at commit 709f274.

Outline
^^^^^^^

The width is set by the north macro row, and the height follows from 62% utilization at the floorplan, counting
standard cells, macros and taps over the core. The floorplan script derives the height from the netlist every time
it runs. With the RTL frozen, the derived height no longer changes.

================================ ============================================== ==============
Item                             Derivation                                     Value
================================ ============================================== ==============
Core margins                     3 rows south, 1 row north, 4 sites east, west  0.81, 0.27, 0.216 um
North row                        6 x (2 x 16.72 + 10) + 5 x 0.108, on sites     261.2 um
Die width                        north row with room to spare, and margins      266.000 um
Standard cells                   synthesized area, flops at their scan size     9,373 um2
Macros                           12 x 16.72 x 84.0 + 4 x 33.25 x 46.8           23,078 um2
Taps                             one every 25 um and two end caps a row         about 280 um2
Core height                      sum / 0.62 / 265.518 um, up to whole rows      737 rows, 198.99 um
Die height                       core height and margins                        200.070 um
================================ ============================================== ==============

The outline is 266.000 x 200.070 um, and the floorplan comes out at 61.84%. The first estimate of 192 um (Tejat-QM
specification, section Slice outline) took 62% of the die, with no margins and no taps, before the RTL existed. A scan flop (``SDFHx1``, 0.3645 um2) is 0.0729 um2
larger than the flop it replaces, which adds 1,273 um2 for 17,467 flops.

Macros
^^^^^^

Each macro has all its pins on one side edge, on M4. In the north row every pair stands with its pin edges facing
a shared channel of 10 um, the west macro mirrored (``MY``), so that each pin edge has 5 um of room for the hold
buffers of its inputs. Soft placement blockages cover those 5 um, which keeps global placement out and lets repair
put buffers there. Each macro is placed so that its pins fall on M4 tracks, since the router cannot reach pins
between tracks.

==================== =================== ===== ================================ ===========================
Group                Macro               Count Place                            Why
==================== =================== ===== ================================ ===========================
Free list            ``fakeram_256x128`` 4     two west pairs of the north row  next to the segmenter,
                                                                                which pops pointers
Link memory          ``fakeram_256x128`` 8     four east pairs of the north row beside the queue table
Reorder buffer       ``fakeram7_64x256`` 4     in a row 16.2 um above the south feeds the TX pins
                                               edge, over the TX pins, each
                                               facing west into its own 10 um
                                               channel
==================== =================== ===== ================================ ===========================

The north row fills the core's width and stands against its north edge. The reorder buffer stands over the TX pins
because the TX outputs have only about 190 ps inside the slice, while the DRS data has a whole cycle from its input
registers to the macros. A reorder-buffer macro has 515 pins on its edge, twice as many as a north-row macro, so
the four do not share channels. The 16.2 um band below them holds port registers (run record Slice placement).

Rows stop 2 um short of each macro. The tap script places a tap every 25 um with an end cap at each end of every row,
and adds taps wherever a stretch of row lies farther than 25 um from one, as in the channels between macros. Each
cell must be within 30 um of a tap.

Port registers
^^^^^^^^^^^^^^

The interface budgets leave about 190 ps inside the slice for the Interlaken ports and 432 ps for the others, so
each register that a port reaches through buffers alone is placed beside its pin before the timing-driven placement
and held there while the rest of the logic is placed around it. The 1,447 port registers fill eight rows along the
south edge.

Pins
^^^^

Every signal pin is on the south edge, spread evenly from 0.7 to 265.5 um and grouped by interface. Neighbouring pins
alternate between M3 and M5, so each layer has a pin every 0.355 um (about 10 M3 or 7 M5 tracks), and no M5 pin
stands in line with an M5 strap.

============= ================ =====
Group         x span (um)      Pins
============= ================ =====
``rx_``       0.7 to 25.5      141
``tx_``       25.7 to 50.7     142
``m2s_req_``  50.8 to 56.7     34
``m2s_rwd_``  56.8 to 153.4    546
``s2m_ndr_``  153.5 to 155.8   14
``s2m_drs_``  156.0 to 249.2   527
``cfg_``      249.3 to 263.1   79
scan, clock   263.3 to 265.5   12
============= ================ =====

Power grid
^^^^^^^^^^

The slice's supply pins are its M6 straps, and no wire of the slice is above M6.

======= =========== ========== ========== =======================================================
Layer   Direction   Width (um) Pitch (um) Use
======= =========== ========== ========== =======================================================
M1, M2  east-west   0.018      0.54       rails of the rows
M5      north-south 0.12       5.4        straps over the whole core, macros included
M5      north-south 0.12       --         channel straps at the ends of short rows (below)
M6      east-west   0.288      5.4        straps over the whole core, and the block's supply pins
======= =========== ========== ========== =======================================================

The M5 straps cross the macros and join their M4 supply pins through a macro grid. The via arrays from M5 to M6 are
the grid generator's own, since the closing notes call for a cut pitch only above M6.

A cell draws its current along the rails, which are only 0.018 um wide, to the nearest M5 straps of its supply, and
that stretch of rail is the largest resistance on its way to the pins. Between two straps a rail is fed from both
ends. A rail end that runs on past its last strap is fed from one side only, and with evenly spread cells it drops as
much as the middle of a span when it is half a pitch (2.7 um) long. The rows in the channels between macros are 5.9
to 8.0 um long, and with a pitch of 5.4 um most of them reach one strap of each supply, with up to 5 um of rail
beyond it.

The grid script therefore builds the stock grid first and then walks the rows, counting the via stacks from each
rail up to M5. A rail falls short if it reaches fewer than two straps of its supply (``row_straps`` in the settings)
or runs on past its outermost strap by more than half a pitch. Abutting rows of the same x span form a channel. For
each channel with a short rail, the script lays a short M5 strap of that supply over the channel's full height at
each end that falls short. The strap stands on the first M5 track from the end that keeps 0.072 um from every other
strap, and it crosses the M6 straps of the channel, to which the grid generator joins it, as it joins the rails
below. The floorplan stops if a rail still falls short after that.

A quarter pitch would hold a big buffer at a rail end to the drop of one midway between two straps. It adds straps
at the east ends of the south channels, in front of the reorder-buffer pin edges, and the slice then lost setup slack
(run record Slice power grid), so the reach stays at half a pitch.

On the frozen netlist the script lays 18 channel straps:

===================== ================ ================================
Channel rows, x (um)  Rows, y (um)     Channel straps, x (um)
===================== ================ ================================
45.522 to 51.462      14.85 to 65.88   45.612 VDD, 45.804 VSS
88.776 to 94.716      14.85 to 65.88   88.860 VDD, 89.052 VSS
132.030 to 137.970    14.85 to 65.88   132.108 VDD, 132.300 VSS
175.284 to 265.734    14.85 to 65.88   175.356 VDD, 175.548 VSS
20.844 to 26.784      113.40 to 199.80 26.508 VSS, 26.700 VDD
64.422 to 70.362      113.40 to 199.80 70.092 VSS, 70.284 VDD
108.000 to 113.940    113.40 to 199.80 113.532 VSS, 113.724 VDD
195.156 to 201.096    113.40 to 199.80 195.324 VDD, 195.516 VSS
238.734 to 244.674    113.40 to 199.80 238.812 VDD, 239.004 VSS
===================== ================ ================================

The M6 straps, and with them the supply pins that the top's M7 straps land on, are those of the stock grid. The pin
script steps each M5 pin past every M5 strap, the channel straps included, so 14 of the M5 pins on the south edge
stand 0.10 to 0.72 um east of the even spread.

Sign-off's IR check reads 0.30% on VDD and 0.45% on VSS against the slice's 0.5% on the layout of commit 906a22f,
whose grid is that of 0dfe924 (run record Slice power grid).

Scan and clock
^^^^^^^^^^^^^^

Every flop is swapped for its scan twin (``SDFHx1`` to ``x3``) after the floorplan. After a first global placement
the flops are cut into four strips by x, one chain a strip, and each chain runs north up the west half of its strip
and back south down the east half, so that it starts and ends near the south edge. Within a chain the flops behind
one clock gate stay together, because neighbours behind different gates are clocked up to 90 ps apart and would
need hold buffers on their scan inputs. All flops of the slice are on ``clk``. The chain order is written to ``build/qm_slice/reports/scan_chains.txt``. ASAP7 scan flops have only an
inverted output, so a chain inverts at every flop.

========= ===================== ===================================
Chain     Flops                 Scan ports
========= ===================== ===================================
0 to 3    4,907, 4,907, 4,907,  ``scan_in[k]`` to ``scan_out[k]``
          4,907
========= ===================== ===================================

The chains are 23% longer than the plan's 4,000 flops, because the reorder buffer's two held line registers and its
two park registers added 2,067 flops to the slice. The flow's limit is 5,000 a chain.

The tree's leaves take up to 48 registers within 100 um, which keeps the tree at seven to nine levels. With the
tree builder's own smaller clusters, the 18,585 registers took nine to twelve levels and reached the port registers
37 ps later at FF than the top's frozen tree allows for (run record Release 1.4). The same settings give trees of
seven to ten levels as the placement moves with the netlist and the constraints: the port registers' mean arrival
at FF ranged from 168.5 to 190.9 ps over the layouts of release 1.5, of which the released one has 170.1 ps (run
record Release 1.5).

The macros are taken off the clock before the tree is built, because the tree builder would give them a tree of
their own. Each macro then gets a clock buffer beside its clock pin, fed from the buffer tree of its own clock net at
the leaf nearest the foot of its pin edge. The clock pin stands at the far end of the pin edge, 84 um from the logic,
and carries 25 fF.

The timing views for the top are written from the routed slice with its extracted parasitics, one session a corner,
from the functional constraints without their driving cells: ``build/qm_slice/views/qm_slice.lef``,
``qm_slice.ss.lib``, ``qm_slice.tt.lib`` and ``qm_slice.ff.lib`` (``make views-qm_slice``). The typical view is
written because sign-off reads one for every hardened block. The views carry the slice's clock latency, a mean of 278.7 ps at SS and
174.9 ps at FF at the port registers in release 1.4. ``make views-qm_slice VIEWS_STAGE=3_place`` writes them from the placement instead,
with ideal clocks, for a top that must start before the slice is routed.
