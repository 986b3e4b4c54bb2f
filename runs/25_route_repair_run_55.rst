Run 55, second repair round
===========================

Run 55 (commit fb2a1ba, the north band split at 70% of the width) stopped
at the start of its second route repair round. The stop was repeated on a
copy of its build folder at 6 threads, traced to the first round, and fixed
in the route repair (commits b073001 and 13dd641).

The stop
--------

::

    7_route_fix_loaded: 11 nets whose stored global routes miss a pin
    [WARNING EST-0026] Missing route to pin clock_delay_87424350/A in net clknet_0_clock_band_37_net23285.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'clkbuf_0_clock_band_37_net23285/X' and net 'clknet_0_clock_band_37_net23285' at grid (2307600, 1242000): found route to 1 pins, expected 2
    Error: route_eco.tcl, 132 RSZ-0074

In the first round the legalization of one macro output buffer
(``eco_macro_out_86``) displaced 793 placed cells. Among them was
``clock_delay_87424350`` (sg13g2_buf_1), which moved from (2347.68, 1232.28)
um in an MX row to (2352.48, 1236.06) um in an R0 row. Because the cell had
changed, it was unlocked in the legalization before the route of the
repaired nets and went on to (2396.64, 1243.62) um. It kept the pin access
of its MX placement, whose access point lies at y = 1245.30 um in the R0
placement, 0.25 um below the pin (1245.55 to 1245.88 um). The incremental
global route therefore ended the net in the gcell row centred at 1242.0 um.
The detailed router's pin access then moved the access point to 1245.72 um,
and on loading the database the router puts the pin at (2394.0, 1249.2) um,
one gcell above the end of the route. The Metal1 guide box still overlaps
the pin by 50 nm, so the count by guide boxes missed the net.

The same case on the smallest state: load ``7_route_eco.odb`` with its
constraints and routing layers, then

::

    grt::have_routes
    grt::estimate_path_resistance clkbuf_0_clock_band_37_net23285/X clock_delay_87424350/A
        -> 0.0 (no path)
    estimate_parasitics -global_routing
    repair_clock_nets -max_wire_length 100000
        -> RSZ-0074 on the same net

Why the nets were not routed again
----------------------------------

The global router routes a marked net again only when the grid positions of
its pins have changed since it was marked, and marking a net destroys its
detailed wire. Taking the stale pin off and putting it back inside one
incremental route therefore changed nothing. The start of an incremental
route on a routed block also computes every pin's grid position anew,
without the choice among access points that the loaded routes reach. An
incremental route with no edit took the stale count on run 55's first-round
database from 16 to 79 nets. Routing only the failing net again (its pin off
in one incremental route, back on in the next) connected it (128 ohm along
the route) and let ``repair_clock_nets`` pass, but the estimator then
reported missing routes on 73 other nets. Running pin access inside the
route of the repaired nets put the moved pin in the right gcell, but it
marked every net, and all 51,351 wires were destroyed.

Fix
---

The route repair now counts stale nets by the router's own walk along its
route from the driver's grid point, which is the resizer's test. When the
loaded block has any, each net found inside a first incremental route loses
the pin that its route misses there and gets it back in a second one, before
the first estimate. These nets then join the repaired ones in the detailed
route at the end of the round.

::

    7_route_fix_loaded: 16 nets whose stored global routes miss a pin
    7_route_fix_loaded: 79 nets routed again
    7_route_fix_loaded_routed: 0 nets whose stored global routes miss a pin
    7_route_fix: 1484 s

Slack in ns, setup at the slow corner and hold at the fast corner, on the
flow's extraction after each round unless marked as an estimate.

===========================================  ===============  ================  ===================
figure                                       run 55           fix, second       fix in both
                                                              round only        rounds
===========================================  ===============  ================  ===================
first round, stale nets at load              1 (boxes)        as run 55         1, routed again
first round, cells changed                   1,071            as run 55         452
first round, antenna nets by round           40, 2, 0         as run 55         35, 2, 1 (2 left)
after the first round                        +0.255 / +0.002  as run 55         +0.173 / +0.016
second round, stale nets at load             11 (boxes)       16                3
second round, nets routed again at start     none             79                59
second round                                 RSZ-0074         completed         completed
second round, estimate after repair          none             +0.119 / +0.031   +0.119 / +0.030
second round, router violations              none             0                 0
second round, antenna nets by round          none             1, 0              4, 1, 1 (1 left)
after the second round                       none             +0.260 / +0.026   +0.175 / +0.025
max slew pins over the limit                 9                9                 0
time at 6 threads (s)                        1,754 + 97       1,484             3,135 + 2,481
===========================================  ===============  ================  ===================

What was not checked
--------------------

A moved, flipped or resized cell is still routed at its old access points
in the round that changes it, so stale nets still reach the next round's
start (3 after the fixed first round). With the fix in the first round, no
insert_buffer call displaced a placed cell, and why was not traced. That
round ended with antenna violations on ``u_interp.u_queue.entries[60]`` and
``[63]``, and the second round left ``[60]``, which sign-off's antenna check
would fail. After ``repair_clock_nets`` on the second round's output, 4
nets were stale in the resizer's view, so a third round could meet the stop
again. Pins in the driver's gcell are not compared by layer. The final stage
and sign-off were not run, and the 1,484 s and 3,135 s rounds ran at the
same time.
