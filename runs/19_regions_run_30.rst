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

Sign-off of run 31 (``make signoff``, 4,149 s at ``-j 12``)::

    SIGNOFF FAIL isdbt_sync (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical, rebuilt, record; not applicable: frozen, levels, faults

Routing, antenna, DRC and LVS failed only on rows of signoff/pending under
which nothing fails any more (run 12's shorts, antenna nets, M4.b, NW.b1 and
the LVS short), and rebuilt on the views in ``views/``, which were run 12's
and are now run 31's. Record failed because ``runs/signoff.csv`` held run
12's figures. What is left:

=========================  ================================  ==================================
check                      run 12                            run 31
=========================  ================================  ==================================
setup, slow, func          -1.701 ns, 239 endpoints          -0.213 ns, 1 endpoint
hold, func                 met                               -0.006 ns, 2 endpoints
hold, shift                -0.621 ns, 66 endpoints           -0.006 ns, 2 endpoints (same path)
slew, slow corner          177 pins                          8 pins
capacitance, slow corner   120 pins                          8 pins
fanout                     met                               53 pins (clock band buffers)
clock pin slew, typical    440 ps, 153 pins                  343 ps, 572 pins
port register skew, clk    met                               0.731 ns, 24 of 164 registers
router violations          85 Metal4 and 9 Via4 shorts       none
antenna                    11 nets                           none
DRC                        680 M4.b, 4,900 NW.b1             none
LVS                        1 short                           clean
IR drop                    0.187%                            0.113% (1.354 mV)
power, workload            5.48 mW                           4.43 mW (clock 1.51, macros 1.02)
cell area (mm2)            0.841                             0.830
=========================  ================================  ==================================

The setup miss is the 13:1 entry read of the pilot extractor, whose select
``u_pilot.sel[0]`` is buffered out to the 13 entries::

    fail setup/func/slow_1p08V_125C: -0.21313 ns (at least 0), u_pilot.sel[0]$_DFFE_PN0P_/Q to u_pilot.entry_im[7]$_DFF_PN0_/D; 1 of 12968 endpoints miss

The fanout and clock-slew misses have one cause. The tree builder skips a
net whose driver is one of its own buffers, and the band buffers are
``sg13g2_buf_8``::

    [WARNING CTS-0105] Net "clock_band_42_net24806" already has clock buffer clock_band_4224911. Skipping...

All 74 band nets were skipped, so each band buffer drives its sinks without a
tree (up to 126), and their nets were not split either, because the split
looks only at nets that the builder marked as clock nets. The timing above
was met with that structure.

Run 33: band buffers outside the builder's list
-----------------------------------------------

Run 33 took run 31's placement through the tree stage (4 threads) and the
global route stage (8 threads) with ``sg13g2_buf_16`` band buffers, which
the builder does not count as its own. Every band net then got a tree.

=================================  ===============  ===============
figure                             run 31           run 33
=================================  ===============  ===============
clk balance target (ns)            5.298            5.083
port registers from the mean (ns)  -0.165 / +0.500  -0.051 / +0.166
tree setup (ns)                    -0.132 / -0.345  +0.178 / 0.000
tree hold (ns)                     -0.002           +0.008
hold buffers at the tree           224              1,059
first global route overflow        0                0
GR setup, raw (ns)                 -1.730 / -36.53  -1.246 / -34.41
GR hold, raw (ns)                  -0.352 / -5.906  -0.700 / -18.76
=================================  ===============  ===============

The global route stage then stopped in the tuner_clk balance, at the first
incremental route after it had taken delay cells out of the tuner_clk root::

    tuner_clk round 0: +1.134 ns from the clk mean
    [ERROR EST-0104] inconsistent parasitics state
    Error: global_route.tcl, 119 EST-0104

The change is therefore taken back, and the flow stays at run 31's. The
EST-0104 stop in the incremental route after a cell removal is the next
thing to trace, as is the same stop that kept the port-register balance out
of this stage (runs/14_clock_rows.rst).

A second run of the command on run 31's build, with ``views/`` and
signoff/pending renewed from the first and ``--record``, wrote
``runs/signoff.csv``::

    SIGNOFF OPEN isdbt_sync (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, levels, faults, record
