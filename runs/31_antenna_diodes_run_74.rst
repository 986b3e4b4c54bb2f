Run 74: antenna diodes at the macros, a strict antenna count of the GDS, and two last route stages
====================================================================================================

Run 74 builds main's RTL and flow from an empty build folder (8 threads)
through synthesis, placement, the clock tree and every route stage to its
final database, GDS, views, sign-off and own checks. Its stages up to the
clock tree give the same figures as run 71's (run 67's placement): the tree
stage read -0.128 ns of setup, -0.273 ns of TNS and +0.024 ns of hold in
both. Against run 71 it adds antenna diodes at the macros and two route
stages after the clock stage.

Antennas
--------

check_antennas takes a macro's pins from its LEF. It does not count the
macro's own wire behind an input, and it counts a macro output's diffusion
on every layer, though that joins the net only on the pin's layer. A copy of
the kit's antenna deck in which a diode or driver counts only from the
layer that joins it, run on the final GDS with the macros' layouts merged
in, found u_corr.u_corr_mem.u_macro/A_ADDR[4] of the layout before this run
at a ratio of 221 on Metal4, against the technology LEF's 200.

Mends:

* flow/diodes.tcl (commit 8565b83): before the antenna repair of global
  routing, each macro input on a driven net (1,124) and each cell input
  that a macro output drives (916) gets an ``sg13g2_antennanp`` on its net,
  placed at the pin outside the macro's halo and legalized (largest move
  51.6 um). The 3,420 macro inputs tied to a constant have a tie cell each
  and no diode. Each later route stage gives a diode to every such pin
  whose net has none within 40 um: 201 after the first route repair, 65
  after the second, 43 after the clock stage, 48 after the third repair and
  43 after the drive stage, 2,440 in all, besides 189 from the router's
  antenna repair. About 43 pins take a new diode in every stage, since
  their diode is legalized more than 40 um away each time.
* scripts/antenna (commits 955ea82, ce803a9 and d08508c): the strict
  count as an own check in ``make own_checks``. A cumulative metal ratio up
  to 220 stands, as the sign-off command's notes on this deck allow, since
  a diode that joins on a higher layer leaves the lower layers' ratios in
  every higher sum; any other result fails. ``make test`` runs it on a
  damaged layout of three gates at ratios of about 12,300, 221 and 210,
  and needs the first two to fail and the third to stand.

On run 74's final GDS the count gave 34 results on two nets, all standing:
u_corr.mem_rdata[20] (a scan flop, six gates) at 201.3 from Metal4 up, and
the nor2 ``_54682_`` at 200.1 from Metal3 up (build/checks/antenna). The
same count on the database before the third repair had one more, inside
u_interp.u_data_mem_6.u_macro near A_ADDR[6] at 207.9, which the third
repair's new routes took away. It ran in about 9 minutes at 4 threads.

Route stages
------------

* 7_route_clock_fix (commit 4d8ca56): a third round of
  flow/route_eco.tcl on the extraction of the clock stage's routes. The
  clock stage's four group buffers clocked u_interp.u_data_mem_4.write
  later, and the final database before this stage read -0.076 ns of hold
  (fast corner) from u_interp.k_3[9]; the second repair round's own
  extraction had already read -0.013 ns. The round repaired 13 hold
  endpoints.
* 7_route_drv (flow/route_drv.tcl, commit 93286b1): on the extraction of the third round's
  routes, the driver of each signal pin over a slew or capacitance limit
  takes the next drive strength. Before it, sign-off failed its electrical
  check on fanout25234 (sg13g2_buf_1) at 301.6 fF against 300 fF (slow
  corner), on a net that the third round had routed anew; the stage made
  it an sg13g2_buf_2 and routed 45 nets again.

Runs
----

=====  ===========================  ==============  ========  ========  =========  ========  =====  ==========
run    netlist                      stage           WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC    area (mm2)
=====  ===========================  ==============  ========  ========  =========  ========  =====  ==========
74     diodes (main)                clock tree      -0.128    -0.273    +0.024                      0.845
74     same                         global route    -0.262    -0.567    -0.059     1                0.871
74     same                         extracted       -0.823    -1.929    -0.113               0      0.871
74     same                         repaired        +0.096    0.000     +0.050               0      0.879
74     same                         extracted 2     +0.074    0.000     -0.119               0      0.880
74     same                         repaired 2      +0.074    0.000     +0.050               0      0.881
74     same                         extracted 3     +0.068    0.000     -0.013               0      0.882
74     same                         clock stage     +0.069    0.000     -0.076               0      0.882
74     same                         repaired 3      +0.069    0.000     +0.050               0      0.882
74     same                         extracted 4     +0.066    0.000     +0.050               0      0.882
74     same                         final           +0.069    0.000     +0.050               0      0.883
=====  ===========================  ==============  ========  ========  =========  ========  =====  ==========

Area is the cells' area without the macros (Design area less 2.4016 mm2);
the diodes add about 14,300 um2 (2,629 of 5.44 um2) against run 71's 0.868
mm2. The clock stage row is the extraction of its routes, before the third
repair.

Sign-off and own checks
-----------------------

The sign-off (``signoff run signoff/isdbt_sync.toml -D build=build -j 7
--record``, the command of ``make signoff``) ended SIGNOFF PASS, 30 checks:
setup +0.069 ns (u_interp.stage_4[26] to u_interp.u_queue.entries[290],
slow corner), hold +0.050 ns (fast corner, func and shift), port register
skew 0.391 ns (slow; shift 0.724 ns against 1.2), clock pin slew 139.5 ps
(u_interp.u_data_mem_4.read, against 150), IR drop 0.261%, power 4.97 mW
(clock network 1.87 mW, macros 1.02 mW), 55,016 placed cells, bench runs
85 s in all, mutants 28 of 30 and 16 of 20, coverage 98.4% and 97.7%. The
sign-off before the drive stage had failed only its electrical check, on
fanout25234 (above).

Own checks (``make own_checks`` on the same database): the antenna count
(above), scan shift and capture through the 16 chains, gating (99.4% of
flops behind a gate, 39 always clocked), root enable cones, reset, macro
enables in one segment and the view read-back pass. Power (estimates,
typical corner, zero-delay activity on the routed netlist with its SPEF):
full-seg 4.025 mW, one-segment 64.2%, idle 25.2% (1.015 mW), which fails.
The floorplan check of that run left antenna cells out of utilization;
from commit a6e2735 it counts them, as the specification defines
utilization, and run again on the same database it gives:

=============  ==========  ===========  ==============
region         cells um2   utilization  without diodes
=============  ==========  ===========  ==============
time domain    360,302     61.4%        61.2%
bin interface  48,327      56.1%        56.0%
channel A      98,321      53.0%        51.1%
channel B      284,438     67.7%        66.8%
channel C      87,732      61.9%        57.8%
block          882,673     55.7%        54.8%
=============  ==========  ===========  ==============

Channel C goes over the 60% ceiling with the diodes, and channel B and the
time domain stay over it (signoff/pending).
