Runs 60 and 61: release 1.2's clock tree and the RTL mends
=========================================================

The flow's tree stage builds release 1.2's clock tree again (gates at their
loads' centroids, branches balanced below the gates), because the root
cluster tree of runs 58 and 59 missed the root enables' setup by up to
8.2 ns and never reached routing. Its script is at commit 410fb89. Both runs
start from an empty build folder with the north band split at 70% and the
global route's layer adjustments defined once in ``flow/settings.tcl``.

Run 60 is the tree and the global route on main's RTL of commit ec5d464 (the
nine registered root enables), 8 threads, to show that the old tree serves
the registered enables. Run 61 is the full run on the mended RTL (pilot
products in 24 bits, phase search on re^2 + im^2, cut symbols, resampler
evaluations at least 7 cycles apart, timing NCO pending steps without wrap,
tracking mean of one mode), 10 threads, through the final database, its GDS
and views. Sign-off was not run on it.

==========================  ================  =========  ========  ==========  ========
stage                       setup WNS / TNS   hold WNS   overflow  cell area   time (s)
                                                                   (mm2)
==========================  ================  =========  ========  ==========  ========
run 60, placement           +0.191 / 0.000    -0.717               0.744       186
run 60, clock tree          +0.151 / 0.000    +0.017               0.826       674
run 60, global route        -0.268 / -2.456   -0.173     83        0.846       1,770
run 61, placement           -0.109 / -0.210   -0.714               0.778       571
run 61, clock tree          -0.398 / -1.110   -0.063               0.864       1,296
run 61, global route        -1.408 / -8.681   +0.005     0         0.878       1,733
run 61, detailed route,     -0.582 / -1.477   -0.378               0.878       1,531
extracted
run 61, first repair,       -0.344 / -0.821   +0.006               0.883       1,840
extracted
run 61, second repair,      -0.229 / -0.700   +0.030               0.884       1,236
estimate
run 61, final, extracted    -0.285 / -0.885   -0.007               0.884       13
==========================  ================  =========  ========  ==========  ========

Setup at the slow corner and hold at the fast corner in ``func``, from each
stage's own report. Cell area is the placed standard-cell area without the
macros. Every detailed route ended with no violation and the final
database has no antenna violation.

The worst setup paths of run 61's final extraction all start at
``u_pilot.pilot_step`` and run through the shared operand select and the 12
by 14 bit multiplier:

::

    u_pilot.pilot_step[2]$_DFF_PN0_ to u_pilot.product[7]$_DFF_PN0_    -0.285 ns
    u_pilot.pilot_step[2]$_DFF_PN0_ to u_pilot.product[22]$_DFF_PN0_   -0.251 ns
    u_pilot.pilot_step[2]$_DFF_PN0_ to u_pilot.product[23]$_DFF_PN0_   -0.245 ns
    u_pilot.pilot_step[2]$_DFF_PN0_ to u_pilot.mac_term[28]$_DFF_PN0_  -0.104 ns
    hold, fast: u_pilot.any_pair$_DFFE_PN0P_ to u_pilot.cur_used$_DFF_PN0_  -0.007 ns
    8_final: port registers -0.128 to +0.440 ns from the mean, macros within 0.660 ns of their capture registers

The product is 24 bits since the mend of the -2048 by -2048 product, and
the synthesized path grew from 5.79 to 5.83 ns (slow corner, no wire,
estimate). At placement it was already the worst path of the block
(-0.109 ns at ``u_pilot.product[22]``), and the repairs did not recover it.
Selecting the multiplier's operands one cycle earlier takes the select out
of the path. That is the next change, with a full run after it.

The floorplan check on run 61's final database (``scripts/check_floorplan.tcl``):

::

    time_domain        358496     589672   60.8%   FAIL
    bin_interface       50562      87469   57.8%   PASS
    channel_a          100511     185419   54.2%   PASS
    channel_b          286205     420116   68.1%   FAIL
    channel_c           84745     137509   61.6%   FAIL
    block              883731    1585669   55.7%   PASS

The synthesized netlist has 37,519 logic cells (39,826 with buffers and
ties), against 35,000 before the mends. u_seq grew by about 1,880 cells for
its two squarers. The mutants check of sign-off on this RTL and bench
(``--only lock,design,bench,coverage,mutants -j 3``) caught 27 of 30 (2
proved equivalent, 5 set aside) and 14 of 20 in control, so the pending row
for the mutants was removed. Coverage was 97.9% of lines and 96.9% of
branches, and the 12 bench runs took 160 s together beside the layout run.

Sign-off (``signoff run signoff/isdbt_sync.toml -j 4``) on run 61's final
database and GDS, with run 61's views built but not committed, gave these
lines before the session ended (drc, power, ir and the netlist bench checks
had not finished):

::

    FAIL  rebuilt      1 of 4 items passed (the committed views are run 49's)
    FAIL  crossings    8 of 9 items passed
            fail synchroniser/u_tuner.u_fifo.read_bin[4]: matches no crossing that an earlier entry has not taken
    OPEN  slack        39 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.28443 ns, u_pilot.pilot_step[2]$_DFF_PN0_/Q to u_pilot.product[7]$_DFF_PN0_/D; 4 of 13382 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.007202 ns, u_pilot.any_pair$_DFFE_PN0P_/Q to u_pilot.cur_used$_DFF_PN0_/SCD
            fail hold/shift/fast_1p32V_m40C: -0.00721 ns, the same path
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 166.02 ps (at most 150), u_pilot.g_entry[8].sum_im[9]$_DFF_PN0_/CLK; 7 of 6042 pins over
    PASS  size, structure, placement, equiv, antenna, routing, parasitics,
          electrical, corners, grid, lvs, exceptions, constrained, sdc

The crossings entry named ``read_bin[4]``, which synthesis had merged with
the Gray pointer's top bit before the FIFO's added register stage. The entry
now names ``read_gray`` alone, and ``--only crossings`` on the same database
then passed (9 of 9). The clock pin slew and the slack stand in
signoff/pending.

Not run on run 61: the own checks other than the floorplan check, the
routed power ratios and the release.
