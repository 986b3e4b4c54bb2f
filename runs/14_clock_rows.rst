Clock trunk by band
===================

The macros block Metal1 to Metal4, so a net can cross a macro row only in a
column gap, in the empty slots W1 and W2 or in the 8 um strip at the east
edge. The tree of runs/08_clock_structure.rst did not know this. Its trunk
buffers were placed at the centroid of loads grouped by x, and the tree
builder put its buffers in the middle of sink regions that spanned a row. In
run 15 ``clock_trunk_2`` landed in channel A at (1920, 1262) and drove
u_fft's data gate back in the north band at (2090, 1561), and the buffer of
the always-clocked registers sat in the north band behind ``clock_trunk_1``
in channel A. Global routing overflowed by 810, mostly on nets forced over
the east macros because the gap between columns C and E was full.

The second fault showed at global route. Run 15's tree stage put the port
registers within -0.100 to +0.146 ns of a mean clk arrival of 4.633 ns on
placement parasitics. After the global-route repair the mean was 4.142 ns and
the port registers lay from -0.365 to +0.652 ns, against the 300 ps of the
port-skew limit, and the tuner_clk mean was 5.123 ns. The tree was the same.
Branches that are mostly wire became faster on routed parasitics, and
branches made of delay cells did not (u_fft's data gate has 7 of them ahead
of it for its gating check)::

    mean clk        slow 4.142 fast 1.575
    mean tuner_clk  slow 5.123 fast 1.947
    port u_fft.bin_im[0]$_DFFE_PN0N_/CLK    slow 4.793 fast 1.890 offset +0.652

Tree by band
------------

``flow/cts.tcl`` now sorts every clock cell into a band: the north band with
the empty part of column W, channel A, channel B or channel C. A point in a
column gap counts with the nearer channel. The root gates go to the centroid
of their loads in the band that holds most of them. The always-clocked
registers get one buffer for each group of neighbours in a band. North band
loads hang on trunk buffers of up to five neighbouring loads each, under the
root buffer at the clk port. A load in a channel is reached through the
column gap nearest to it, with a buffer in each channel on the way down the
gap. After the tree builder, every tree buffer and delay cell whose loads lie
mostly in another band is moved there, leaf first.

All trials ran from run 20's ``5_place.odb`` in
``/var/cache/tarija-sync/build_clock2`` at 4 threads, against run 20's own
``6_cts.odb`` and ``7_global_route`` reports at 8 threads.

The first trial took every trunk net from the north band into channel A at
the west edge. u_interp's gate output then arrived at 2.186 ns (1.589 ns in
run 20), and the balance target rose to 5.546 ns (4.853 ns), which every
branch would have been padded to. It was stopped before the repair, and the
trunk takes the nearest gap since.

The second trial built the trunk as above. At the tree stage it ended at
-0.769 ns setup and -0.306 ns hold, against -0.827 and -0.659 ns in run 20.
At the first global route the overflow stayed where it was, and twice as many
clock nets went over the macros, all of them upper levels of the trees below
u_interp's stage gates and u_seq's carrier gate, whose registers lie on both
sides of row 1. Before repair, hold stood at -4.341 ns (run 20: -1.962 ns)
on the u_pilot branch::

     1    0.438    0.109    0.278    0.676 ^ clock_passage_A_027635/X (sg13g2_buf_8)
     1    0.508    0.170    1.161    1.837 ^ clock_passage_B_027634/X (sg13g2_buf_8)
     1    0.003    0.086    1.432    3.269 ^ u_pilot.u_root_gate.u_cell/GCLK (sg13g2_slgcp_1)

The tree builder had moved u_pilot's root gate from channel B to (617, 1005),
on the far side of row 3 from the trunk buffer placed for it, and the router
took the net through the other gap. That run was stopped in its hold repair.
The third trial, which the flow keeps, puts the root gates back where the
trunk expects them after the tree builder.

A buffer below each gate for the loads in another band was also tried. The
tree builder skips a net that already drives a buffer (CTS-0105), so the
trees of 34 gate nets were not built and the balance target rose to
8.641 ns. That trial was stopped at once.

Balance on routed estimates
---------------------------

``flow/global_route.tcl`` balances tuner_clk again after its repairs and
before the antennas. Its root delay cells are removed or made smaller until
the two means are within 0.15 ns, and setup and hold are then repaired
again. The stage also writes the clock skew of the worst setup paths to
``reports/7_global_route_skew.txt``. A second step moved port registers more
than 0.2 ns from the mean, by a delay cell at the clock pin of an early one
and by removing delay cells of a late one's own branch where no gate below
them lost its gating check. It could not be run and is left out (below).

Results
-------

Run 20 is the main flow on the same placement. Every figure is an estimate:
tree-stage figures on placement parasitics, global-route figures on the
router's own parasitics, at the slow corner for setup and the fast one for
hold. Clock-pin slew is at the typical corner on the placement estimate of
each ``6_cts.odb``. Crossings count clock nets with pins east of x 876 on
both sides of a macro row, and nets over the macros are those in
zero-capacity entries of ``7_global_route_congestion.rpt``.

=============================================  ==================  ==================
figure                                         run 20              third trial
=============================================  ==================  ==================
tree stage, setup WNS / TNS (ns)               -0.827 / -8.842     -0.783 / -11.169
tree stage, hold WNS / TNS (ns)                -0.659 / -2.769     -0.327 / -2.715
balance target (ns)                            4.853               5.321
clk / tuner_clk mean, tree stage (ns)          4.918 / 4.907       5.378 / 5.525
port registers from the mean, tree stage (ns)  -0.088 to +0.232    -0.085 to +0.157
clock nets across a row east of x 876          54                  48
of them between north band and channel A       35                  25
clock buffers                                  1,874               1,877
delay cells (dlygate4sd and buf_1)             1,088               1,198
register clock-pin slew, worst (ns)            0.287, 46 over      0.260, 17 over
gate clock-pin slew, worst (ns)                0.444, 34 over      0.444, 29 over
standard-cell area, tree stage (mm2)           0.8294              0.8304
first global route, overflow (Metal4)          1,450 (854)         1,392 (759)
zero-capacity entries                          1,302               1,322
nets over the macros (clock nets)              54 (9)              52 (15)
first global route, setup WNS / TNS (ns)       -9.074 / -756.9     -3.842 / -427.0
first global route, hold WNS / TNS (ns)        -1.962 / -168.8     -1.839 / -265.4
end of global route, clk / tuner_clk mean      4.569 / 5.021       not reached
end of global route, port registers (ns)       -0.367 to +0.213    not reached
=============================================  ==================  ==================

Run 20's figures come from ``/var/cache/tarija-sync/run20/pnr`` (its
``6_cts.odb``, ``6_cts.log`` and ``7_global_route.log``), and the third
trial's from ``6_cts.odb``, ``6_cts.log`` and ``7_global_route_eval.log`` in
the build folder above. The second trial's tree stage read -0.769 ns setup
and -0.306 ns hold with 1,139 delay cells, and its first global route
overflowed by 1,448 (Metal4 1,021) with 18 clock nets over the macros.

The third trial went through the first global route, the slew repair and the
balance on routed parasitics, without the timing repairs, which take over
an hour at 4 threads. There, tuner_clk stood 0.410 ns after the clk mean,
and one root delay cell made smaller brought it to 0.096 ns::

    tuner_clk round 0: +0.410 ns from the clk mean
    tuner_clk root delay cells: 0 removed, 1 made smaller
    tuner_clk round 1: +0.096 ns from the clk mean
    port register round 0: 57 early, 0 late
    [ERROR EST-0104] inconsistent parasitics state

The port registers were from -0.554 to +0.041 ns of the mean, 57 of them more
than 0.2 ns early, and the first delay cell stopped the run. With the edits
made on the placement estimate, the second run inserted all 57 and then
crashed in the incremental router while the new cells were legalized::

    port register round 0: 0 delay cells removed, 57 added
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin

The port-register step and the addition of tuner_clk delay cells are
therefore not in the stage. The route repair's own port balance on extracted
parasitics remains the only one after the tree stage.

Open
----

The full global-route stage has not run with this tree, so its repaired
timing, the tuner_clk step inside the stage and the skew report of the worst
setup paths are still to be measured, and detailed routing, power and
sign-off were not run. Port registers at the first global route lie 0.554 ns
early, outside the 300 ps of the port-skew limit. The tree costs 110 more delay cells than run 20's, because
putting u_interp's root gate back 390 um from where the tree builder had
built its tree made its latest register 0.42 ns later (5.543 ns against
5.120 ns in the second trial) and raised the balance target. Only gates that
the tree builder took into another band need to go back.

Clock nets over the macros rose from 9 to 15. They are the upper levels of
the trees below u_interp's stage gates and u_seq's carrier gate, whose
registers sit on both sides of row 1 east of the gap between columns C and E.
A tree per band below such a gate needs the band buffers to be added after
the tree builder, since it skips a net that already drives a buffer.
