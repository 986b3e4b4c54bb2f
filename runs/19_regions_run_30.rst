Unit regions and clock branches by band (runs 29 to 32)
======================================================

Run 29: global route of run 28's tree
-------------------------------------

Run 29 took the global route stage of the merged flow (commit a0c13a5) on
run 28's tree, at 8 threads, and was stopped after its first global route.

::

    Metal2          362593        121305           33.45%             0 /  1 / 444
    Metal3          365110        210740           57.72%             2 /  0 / 164
    Metal4          430305         41644            9.68%             0 /  1 / 264
    Metal5          444800        119684           26.91%             2 /  0 / 24
    Total          1602808        493373           30.78%             4 /  2 / 896
    worst slack max -8.713

The congestion report, binned by row group and column, puts 467 of the 896
on vertical edges over the correlator memory in slot W3 (all of zero
capacity) and 113 more in the west gap beside it. Traced through the
registers in the fan-in and fan-out of each net across rows 2 and 3, about
200 of the 624 such nets join two u_pilot registers, and 82 more are
u_pilot's own clock nets. The placer had put 7,517 um2 of u_pilot flip-flops
in the empty slot W2, above the correlator memory, and 53,692 um2 in channel
B below it. Channel B was full, and W2 was the nearest free area by the
placer's straight-line measure.

Run 30: unit regions and macro clock lead
-----------------------------------------

The unit regions of runs/10_regions.rst were not taken then, because setup
at the placed design's global route was 0.6 ns worse. They are taken now,
because the traffic that decides routing arrives with the tree. Run 30
(commit 6fbf2c6) took them from run 25's floorplan at 6 threads, with the
macros clocked 0.4 ns ahead of their capture registers (slow corner), so that
their data inputs need fewer hold buffers. Its global route stage was
stopped during its hold repair, for the reason below.

======================================  ===============  ===============
figure                                  run 25 / 28      run 30
======================================  ===============  ===============
placement setup (ns)                    -0.616 / -35.79  -0.064 / -0.088
placement hold (ns)                     -0.714           -0.709
nets across rows 2 and 3, placement     492              413
tree setup (ns)                         -1.149 / -89.98  -0.697 / -4.551
tree hold (ns)                          -0.004           -0.146
hold cells at the tree                  1,980            1,656
hold cells at macro data inputs         602              444
tree area (mm2)                         0.834            0.827
nets across rows 2 and 3, tree          624              490
nets across row 1, tree                 291              204
first global route overflow             896              142
nets over the macros                    41               10
GR setup, raw (ns)                      -8.713 / -1,582  -2.662 / -261.6
GR hold, raw (ns)                       -5.571           -3.700
======================================  ===============  ===============

u_pilot's flip-flops in slot W2 fell from 7,517 to 1,867 um2, and the
overflow over the correlator memory went away. What is left lies in channel
A over column E and over the east macros of rows 1 to 3. After the stage's
slew and setup repairs setup stood at -1.680 ns on 33 endpoints, and the hold
repair found 1,445 endpoints with up to -2.675 ns. Its worst paths end at
u_interp's stage registers, whose clock arrives at 5.035 ns at the fast
corner against 2.188 ns at the reset synchronizer::

    Endpoint: u_interp.stage_1[57]$_DFF_PN0_
       5.035    5.035   clock network delay (propagated)
                                        -1.751   slack (VIOLATED)

The tree builder spans each gate's sinks with straight wires, and u_interp's
root gate feeds gates in channels A, B and C. On the routed estimate those
top-level wires run around the macro rows, and the setup path above starts
at a buffer with 1.905 ns of wire delay in front of it::

     7    0.807    0.274    0.276    2.262 ^ clkbuf_1_0_1_u_interp.root_clk/X (sg13g2_buf_8)
     4    0.121    0.179    1.905    4.167 ^ clkbuf_leaf_7_u_interp.root_clk/X (sg13g2_buf_8)

The macro lead did not remove the data-input hold buffers. At the fast
corner the write-word registers of data macro 0 arrive 0.11 ns before its
clock pin, because the lead was measured against the capture registers at
the slow corner, and the launching registers sit behind delay cells that
scale differently between the corners.

Run 32: clock branches by band
------------------------------

Each gate whose loads lie in more than one band now drives, through a buffer
beside it, one buffer a band, and each band buffer gets the tree
(doc/specification.rst, section Clock structure). Run 32 ran the tree stage
with this change on run 30's placement at 8 threads, and its global route
stage was stopped after the first global route, once run 31 had the same
change on the current RTL. Two first versions were stopped at the balance
step, because the latest register arrival rose from 5.907 to 7.530 and 6.630
ns. In the first, the band buffers were sinks of the gate's tree and added a
second tree below it. In the second, the gate (``sg13g2_slgcp_1``) drove the
wires to the gaps itself, and u_interp's root gate output took 2.861 ns
instead of 1.846 ns.

======================================  ===============  ===============
figure                                  run 30           run 32
======================================  ===============  ===============
clk balance target (ns)                 5.907            4.620
u_interp latest register (ns)           6.904            4.642
clock nets across bands, east           84               1
nets across rows 2 and 3, tree          489              414
tree setup, before repair (ns)          -1.433           -0.506
tree setup (ns)                         -0.697 / -4.551  -0.431 / -2.243
tree hold (ns)                          -0.146           +0.024
hold buffers at the tree                1,657            968
tree area (mm2)                         0.827            0.802
first global route overflow             142              0
GR setup, raw (ns)                      -2.662 / -261.6  -1.629 / -183.4
GR hold, raw (ns)                       -3.700 / -363.7  -0.406 / -6.132
======================================  ===============  ===============

::

    Metal2          362593        115717           31.91%             0 /  0 /  0
    Metal3          365110        190435           52.16%             0 /  0 /  0
    Metal4          430305         34212            7.95%             0 /  0 /  0
    Metal5          444800        107991           24.28%             0 /  0 /  0
    Total          1602808        448355           27.97%             0 /  0 /  0

The worst path at the raw global route is the pilot extractor's entry update
from ``u_pilot.sel[0]`` into ``g_entry[8].sum_re[23]`` (-1.629 ns), which the
registered entry read of commit 1adf94f takes apart. Run 31 has that RTL.

Run 31: the current flow from an empty build folder
---------------------------------------------------

Run 31 took the flow and RTL of commit 26c3757 (the registered entry update
read, the unit regions, the macro clock lead and the clock branches by band)
from an empty build folder with ``make signoff THREADS=6``. Synthesis to
global routing ran under make at 6 threads. Detailed routing (10 threads)
and the route repair (12 threads) ran alone from the same scripts, to finish
inside the session, with the stamps that make writes for them, and make then
took the final stage, the GDS, the views and the sign-off.

============================  ================  ======================
stage                         setup (ns)        hold (ns)
============================  ================  ======================
placement                     +0.180 / 0.000    -0.706
clock tree                    -0.132 / -0.345   -0.002
global route, raw             -1.730 / -36.53   -0.352
global route                  -0.277 / -1.427   -0.094
detailed route, extracted     -0.096 / -0.110   -0.163 / -3.691
route repair                  +0.075 / 0.000    +0.030
============================  ================  ======================

Slack is at the slow corner for setup and the fast corner for hold. The
extracted rows use sign-off's RC corners, and the repair row times the nets
that it changed on global-route estimates. The tree stage inserted 224 hold
buffers and the global route stage 58. At global routing the floorplan check
put channel B at 61.8%, over its 60% ceiling, and every other region inside
(time domain 58.0%, bin interface 50.5%, channel A 51.6%, channel C 58.1%,
block 51.9%).

The first global route had no overflow, and detailed routing ended without
violations after seven passes::

    [INFO DRT-0199]   Number of violations = 20452.
    [INFO DRT-0199]   Number of violations = 7030.
    [INFO DRT-0199]   Number of violations = 6185.
    [INFO DRT-0199]   Number of violations = 207.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

It left 34 nets over the antenna ratio. The route repair resized clock
drivers for slew (1,526 clock pins over 0.22 ns at the slow corner before, 539
after), gave 148 early port registers delay cells, repaired setup and hold,
and in shift mode took hold from -0.041 ns to +0.030 ns with 9 buffers at
the FIFO's write-pointer synchronizer. Three antenna rounds took the
antenna nets from 45 to 4, 1 and none, each followed by a detailed route
that ended without violations.
