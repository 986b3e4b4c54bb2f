Row refinement of the placement
===============================

The placement stage (``flow/place.tcl``) now moves a standard cell across
a macro row when its nets are cheaper on the far side, once on the global
placement and again after ``repair_design`` and after ``repair_timing``,
each time before ``detailed_placement``. The step is in
``flow/row_refine.tcl`` and its settings are at the top of ``place.tcl``.
It was run alone on run 20's ``4_global_place.odb`` at 3 threads, and run
20's own ``5_place.odb`` (main flow, 8 threads, same global placement) is
the comparison. Both placements were routed globally with
``flow/congestion.tcl`` at 3 threads. Every placement and global-route
figure below is an estimate.

Cause
-----

Global placement counts a net's length as a straight line, so it puts a
cell between its connections even when a macro row lies between them, and
legalization then drops the cell on one side of the row. The macros block
Metal1 to Metal4, so such a net reaches the other side only through a
column gap, the empty slots W1 and W2 or the 8 um strips at the core edges.
Repair buffers are the plainest case. In run 20's placement ``place21279``
stands in channel A at (1270, 1203) and drives ``place21278`` in channel C
at (1269, 247), across two row groups and 390 um from either gap, and
``place21282`` to ``place21283`` and several like them run from channel B
to channel A over column E.

Fix
---

Each net is costed as its bounding box plus, for every row group that the
box spans where its x range meets no passage, twice the distance to the
nearest passage. Rows 2 and 3 and rows 4 and 5 stand back to back and are
one group each, whose passages are those free in every row that the box
spans. Clock nets (any net on a CLK, GCLK, GATE_N or A_CLK pin), supply nets
and nets of more than 10 pins are left out, and cells that drive a clock net
stay where they are.

A cell in a band beside a group, with macros above or below it in every row
of that group, is tried in the band across the group. It keeps its distance
from the row edge up to 20 um, beyond the 4 um keep-out, and keeps its x or
goes up to 100 um towards its pins in the new band. Moves are taken best
first, in up to four passes, and each must save at least 40 um. A moved cell
lands up to 20 um deep and is then legalized, which changes each of its nets
(two on most cells) by about as much, so smaller gains lie within the
estimate. No move goes into a band above 65% of its row area, and none was
refused in these runs. The log gives the moves of each call::

    global_place: 85 cells (878 um2) moved across macro rows, estimated 21276 um shorter, 0 refused by band fill (0% 52% 61% 63% 50% from south)
    repair_design: 11 cells (245 um2) moved across macro rows, estimated 2956 um shorter, 0 refused by band fill (0% 54% 61% 64% 50% from south)
    repair_timing: 32 cells (671 um2) moved across macro rows, estimated 7698 um shorter, 0 refused by band fill (3% 54% 62% 64% 50% from south)

Results
-------

Crossing nets are those with pins in more than one band, where a macro pin
counts in the band that its edge faces. East nets have every pin east of
x = 876 um. The second count of east nets takes each cell at its origin and
counts nets with pins in two of the north band and channels A, B and C. The
refined placement is the ``5_place.odb`` written by this trial.

=============================================  ==================  ==================
figure                                         run 20, 5_place     refined, 5_place
=============================================  ==================  ==================
cells moved across a row                       none                128
east nets across bands                         583                 562
east nets with cells in two bands, at origins  519                 491
nets away from a passage (all)                 514                 468
estimated detour of those nets (um)            167,406             141,986
rows 2 and 3: nets across, away from a gap     466, 294            464, 271
rows 4 and 5: nets across, away from a gap     154, 75             154, 57
row 1: nets across, away from a gap            210, 155            204, 151
row 6: nets across, away from a gap            33, 0               33, 0
placement setup WNS, TNS (ns)                  -0.460, -3.009      -0.460, -7.164
placement hold WNS, TNS (ns)                   -0.701, -260.237    -0.701, -259.787
global route overflow, total                   152                 55
global route overflow on Metal4                10                  4
nets on zero-capacity edges (entries)          12 (75)             5 (36)
global route wirelength (um)                   4,050,532           4,009,132
setup WNS, TNS at global route (ns)            -2.797, -195.443    -2.549, -214.394
channel A and channel B utilization            45.6%, 56.7%        45.8%, 56.7%
=============================================  ==================  ==================

By the passage nearest to each crossing net:

================  ==========  ==========  ==========  ==========
row group         west edge   west gap    east gap    east edge
================  ==========  ==========  ==========  ==========
row 1             93 to 93    -           99 to 93    18 to 18
rows 2 and 3      67 to 67    176 to 182  205 to 201  18 to 14
rows 4 and 5      4 to 1      28 to 35    116 to 116  6 to 2
row 6             0 to 0      17 to 17    16 to 16    0 to 0
================  ==========  ==========  ==========  ==========

Row 1 has one west passage, from the core edge to x = 876 um, where slot
W1 is empty. The global route lines of the two placements::

    run 20:  Metal4          372499         31847            8.55%             0 /  1 / 10
             Total          1489071        435581           29.25%             6 /  3 / 152
    refined: Metal4          372499         30885            8.29%             1 /  1 /  4
             Total          1489071        431154           28.95%             5 /  2 / 55

The floorplan check passes on the refined placement, with every region
within its limits and the scan chains intact. The placement TNS is larger
because the timing repair ends in a different place on the changed
placement, and before the last refinement it already stood at -8.4 ns
against run 20's -3.3 ns in the repair's own table. The setup TNS at
global route is also larger, while its WNS is better. A trial with a
minimum gain of 20 um, on its own ``5_place.odb`` from the same global
placement, moved 142 cells and gave 72 overflow, 1 on Metal4, 6 nets on
zero-capacity edges and -2.433 ns, so the result does not hang on the
threshold. The unchanged stage at 3 threads gives run 20's placement and
global route figures exactly.

Not done
--------

Most of the nets that still cross away from a passage are the design's own
traffic between channels, which no move across a row removes. They would
need cells moved along their band towards a gap. The clock tree, the global
route stage after it (where run 20 counted 1,450 overflow, 854 of it on
Metal4), detailed routing and sign-off were not run on the refined
placement, so its effect there is not measured.
