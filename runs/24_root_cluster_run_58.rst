Root cluster clock tree and registered root enables (runs 58 and 59)
====================================================================

Run 49's idle power (20.2% of full-seg, estimate) is mostly clock network
that runs in every cycle: the ungated trunk across the die (1.07 pF of routed
wire), the delay cells ahead of the gates and the balancing delay of the
always-clocked branch. The tree stage (``flow/cts.tcl``) now builds the
structure of the specification's Clock structure section. Every gate that
``clk`` drives directly, except u_fft's capture and data gates, is placed in a
cluster beside the root buffer at the ``clk`` port with its enable flop and
the always-clocked registers. Each gated net reaches its unit as a chain of
``sg13g2_buf_16`` repeaters along the north band and down the nearest column
gap, tapped by band buffers at most 400 um apart, and a north leg carries the
bin gates and the north link's always-running registers. Nine root enables
are flops one cycle ahead in the RTL (``make enables`` proves each equal to
the former enable), and the always-clocked registers get no balancing delay.

Neither run reached global routing. Both were judged at the tree stage, and
both show the same two blockers: the mean ``clk`` arrival stays far above the
2.5 ns aim, and the root enables' inputs and the two combinational root
enables miss setup in the cluster by up to 8 ns.

Runs
----

Run 58 is the tree stage alone, on run 55's placement (the RTL before the
registered enables, so every root enable was still combinational), at 4 and
6 threads, with ``flow/cts.tcl`` as of commit cce6ebd. It was stopped after
the tree report, before the repair. Run 59 is ``make cts THREADS=8`` from an
empty build folder on commit fcd1250, which adds the registered enables. Its
tree stage was stopped in the setup repair, since the misses below are not
repair work. Its tree-stage figures come from the same script run to the tree
report, which gave the same numbers as the stage's own log.

=================================  ===================  ===================  ===================
figure (slow corner, placement)    run 54 (run 49 flow)  run 58               run 59
=================================  ===================  ===================  ===================
mean clk arrival, slow / fast      5.004 / 1.888 ns     4.439 / 1.688 ns     5.032 / 1.901 ns
balance target (latest 1%)         not recorded         4.311 ns             4.858 ns
ungated clk wire, slow RC          1.34 pF, typical RC  0.348 pF             0.374 pF
ungated clk pin load               not recorded         0.153 pF             0.191 pF
delay cells ahead of gates         19 (run 49, spec.)   11 (bin gates)       13 (bin gates)
setup WNS at the tree report       -0.719 ns            -5.782 ns            -8.192 ns
hold WNS at the tree report        -0.686 ns            -3.020 ns            -3.595 ns
bin interface / channel B          48.5% / not kept     not measured         48.0% / 62.9%
=================================  ===================  ===================  ===================

The wire figure is the sum of the estimated wire capacitance of every net
between the ``clk`` port and the gates (root, cluster buffers, north leg and
its delay cells) with the flow's slow-corner scaling of 1.12 and detour
factor of 1.2, about 0.26 and 0.28 pF at nominal RC. Run 54's trunk figure is
the specification's placement estimate of run 49's trunk. The region figures
are the floorplan check on the tree-stage database before repair. Run 59's
check also reported spine buffers off VDD, since the script stopped before
the stage's ``global_connect``; that line is not a finding.

Power at the tree stage
-----------------------

The power check (``scripts/power``) ran on the tree-stage netlists with no
parasitics (estimate, typical corner, zero-delay simulation):

=====================  ==================  ==================  ==================
figure                 run 49, tree stage  run 58, tree stage  run 59, tree stage
=====================  ==================  ==================  ==================
idle                   0.369 mW            0.375 mW            0.483 mW
full-seg               2.423 mW            2.833 mW            2.979 mW
idle / full-seg        15.2%               13.2%               16.2%
one-segment / full     not recorded        61.9%               63.7%
=====================  ==================  ==================  ==================

Without wire the two idle figures are alike, because run 49's saving lies
in the trunk wire (0.22 mW at placement, 1.07 pF routed), which this netlist
does not carry. Run 58's idle by cell: the tuner domain's registers 0.063 mW,
six repeaters that run in idle (the north leg and the FIFO synchronizer
gate's spine, 0.059 mW), the trunk buffers 0.054 mW, the 11 delay cells ahead
of the bin gates 0.052 mW, the band buffer and tree of the synchronizer spine
0.036 mW, the always-clocked flops of u_core_rst and u_fft 0.020 mW, the 14
gates' clock pins 0.028 mW and leakage 0.018 mW. With the trunk wire of
0.26 pF at nominal RC (about 0.04 mW at 1.2 V and 115 MHz) idle would come
to about 0.42 mW, under the 15% limit of a full-seg that gains its branch
wire on routing, but that is an estimate that no routed run has checked.
Run 59 draws 0.108 mW more in idle than run 58: the nine enable flops
(0.045 mW), two more delay cells ahead of the bin gates (13 cells,
0.063 mW), the trunk's fifth buffer (0.070 mW for five), the tree below the
FIFO synchronizer gate (0.049 mW) and the tuner side's added synchronizer
stages (0.082 mW for u_tuner's registers). Its idle ratio on the routed
netlist is not known: the routed trunk wire adds to idle and the branch wire
to full-seg, so the ratio should fall below the tree-stage figure, but
that has not been measured.

What limits the latency
-----------------------

The spines themselves are fast: u_interp's root gate output is at 0.60 ns
and its spine reaches channel C at 1.6 to 2.0 ns. The rest is the gates
below the root gates, which the RTL nests two and three deep. In run 59 the
latest register (u_interp.data_rdata[184]) hangs below u_data_slice_2's
macro gate (2.13 ns), then balancing delay and a band split of that gate's
net (3.79 ns), then the macro's capture gate (4.15 ns), whose 64 capture
registers straddle the west gap and take a second band split with a
780 um drive (4.98 ns), and the tree below it (5.36 ns). u_corr's capture
registers sit below its control, memory and capture gates in the same way.
Each gate level adds a drive buffer, a band buffer and a tree of two levels,
0.5 to 0.7 ns at placement, and the balance to the latest 1% then brings
every branch up to the deepest. Cutting each band's loads into groups at
most 400 um wide took run 58's latest 1% before the balance from 4.83 to
4.31 ns, and moving the gates below the root to their loads' centre left it
there. The 2.5 ns aim needs the
nested gates flattened, for example each macro's capture registers clocked
by one gate fed from its spine tap.

On run 59's placement, before the balance, the ``clk`` registers group by
the number of clock gates above them like this (slow corner, placement
estimate, same script to the balance step):

==============  =========  ========  ========  ========
gates above     registers  median    90%       99%
==============  =========  ========  ========  ========
none            17         0.38 ns   0.39 ns   0.80 ns
1 (root gate)   328        1.83 ns   2.26 ns   2.57 ns
2               4,005      2.88 ns   3.24 ns   3.89 ns
3               1,150      3.54 ns   4.73 ns   4.88 ns
4               64         4.14 ns   4.14 ns   4.14 ns
==============  =========  ========  ========  ========

Registers one gate below the root arrive as the specification's latency
table expects (2.43 ns, estimate), and each further gate level adds 0.7 to
1.0 ns at the latest end, so the 1,214 registers below three or four gates
set the balance target.

Setup misses
------------

In run 59 the registered enables' inputs miss by up to 8.2 ns
(u_loops.ratio_offset[0] to u_tuner.root_enable, -8.192 ns; u_loops.pos_sum
to u_corr.root_enable, -7.545 ns; u_pilot.freq_err to u_seq.root_enable,
-7.344 ns). They are launched at about 5 ns and captured by a flop clocked at
0.39 ns, across up to 2 mm, through next-cycle cones that include the timing
NCO's adder. An ideal-clock analysis of the synthesized netlist gave these
cones only 2.83 ns (u_farrow) and 2.87 ns (u_tuner) of slack before any wire,
so the NCO's sum must be registered a cycle earlier as well as the mean
lowered. u_interp's root enable stays combinational, because its queue's
valid bit after a pop depends on ``eq_ready``, an east input, and it misses
by 6.203 ns in the cluster. u_fft's combinational root enable misses by
2.363 ns. The bin gates' enables took 13 delay cells from below the gates to
their clock pins, which the revised structure means to avoid, and the data
gate still missed by 0.257 ns: at a mean of 5 ns the bin gates must be
clocked about 3 ns after the edge.

The core reset synchronizer's recovery paths miss by up to 2.56 ns before
its registers are brought to the mean, since it is clocked at 0.38 ns; the
padding step after the tree then adds its delay cells (25 in all with the
north link's registers), and the port registers end within -0.139 to
+0.183 ns of the mean.

What was not run or checked
---------------------------

No global or detailed route, no sign-off, no routed power and no gap
congestion of the spines (review row CR3). The tree stage's hold repair did
not run. The crossings check was not run on the new RTL, since it needs a
final database: its entry for the FIFO pointers names ``read_bin[4]`` as the
Gray pointer's top bit merged by synthesis, which the new RTL no longer
merges. The function checks of the new RTL (``signoff run --only
lock,design,bench,coverage,mutants``) pass the bench (11 runs, 11,232 cycles
per symbol) and coverage (98.43% of lines, 97.44% of branches), and miss the
mutant bar of all modules by one (25 of 30 against 26), which signoff/pending
lists.
