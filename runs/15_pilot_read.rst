Pilot entry read and frequency integral
=======================================

After the clock tree of run 20 (commit 19d0a9f, ``pnr/6_cts.odb``, slow
corner, placement parasitics at sign-off's maximum RC, so every slack here
is an estimate) two classes of path still missed. The worst was the F pass of u_pilot, where ``sel`` drives the
13:1 read of the entry sums and the read value goes straight into the low
half of the add into x and y::

    Startpoint: u_pilot.sel[0]$_DFFE_PN0P_
    Endpoint: u_pilot.x[15]$_DFFE_PN0P_
                       0.065    0.011    4.777 ^ u_pilot.sel[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
                       0.113    0.000   13.467 ^ u_pilot.x[15]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                        -0.827   slack (VIOLATED)

The entries sit in separately gated groups spread over channel B. In the
layout the read took about 2 ns, the operand select and its wire another
2 ns and the 16-bit add about 4 ns. The second
was u_loops. Loading the same database with the flow's constraints and RC
estimates gives the same slack and shows that the path starts in u_corr.
``acq_valid`` chose the addend of the frequency integral, so it ran through
the whole 29-bit carry chain and the saturation::

    Startpoint: u_corr.acq_valid$_DFF_PN0_
    Endpoint: u_loops.freq_integral[7]$_DFF_PN0_
                       0.043    0.003    4.895 ^ u_corr.acq_valid$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
                       0.046    0.000   12.574 v u_loops.freq_integral[7]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                        -0.163   slack (VIOLATED)

On the synthesized netlist this path is only 5.244 ns, under the 6.0 ns
aimed at for logic. The layout adds about 2.4 ns, mostly the wire across
the block from the time-domain region to the north band, and the launching
clock arrives 0.64 ns after the capturing one. The routing margin that the
6.0 ns assumes therefore does not hold for this path.

Fix
---

u_pilot registers the selected sums in ``entry_re`` and ``entry_im`` in each
F pass cycle and adds them in the next. ``entry_valid`` carries the entry's
used flag beside them. The last entry is added in the first normalization
cycle and its carry in the second. The T pass already needs both cycles for
its last product, so the schedule keeps its length, ``err_valid`` stays 247
cycles after ``sym_done`` and every result is bit-exact in the same cycle.
The 48 data flip-flops load through a gate opened only in the F pass, and
``entry_valid`` sits with the other compute registers behind the
``busy`` gate.

u_loops forms the tracking sum and the reacquisition sum of the frequency
integral side by side, saturates each, and lets ``acq_valid`` pick one at
the register. This costs a second adder of 21 bits and no flip-flop.

Results
-------

Synthesis is ``make synth`` in two build folders, one with the RTL of
commit 9bd9f45 and one with the new RTL. Timing is OpenSTA on each flat
netlist with the slow Liberty files and ``constraints/isdbt_sync.sdc``,
ideal clocks and no parasitics. Arrival is at the data pin and includes the
launching flip-flop. The function checks before the change are those of
``13_horner_split.rst``, and after it ``make function`` with three jobs.

=============================================  ==================  ==================
figure                                         before              after
=============================================  ==================  ==================
``sel`` to x, y and their carries (ns)         5.742               no path
worst path into x or y (ns)                    5.742               5.151
entry read into ``entry_re`` (ns)              none                4.682
entry read-modify-write, to ``sum_re`` (ns)    6.051               5.674
worst u_pilot path, to ``product`` (ns)        6.161               6.037
``acq_valid`` to ``freq_integral`` (ns)        5.244               1.352
worst path into ``freq_integral`` (ns)         5.244               5.226
worst u_loops path, to ``phase_step`` (ns)     5.705               5.677
u_pilot cells, flip-flops                      6,189, 995          6,292, 1,044
u_pilot area (um2)                             97,868              100,126
u_loops cells, flip-flops                      2,947, 311          3,106, 311
u_loops area (um2)                             38,885              40,433
block cells, flip-flops                        36,744, 5,793       37,023, 5,842
always-clocked flip-flops                      29                  29
flip-flops behind a gate                       99.5%               99.5%
bench                                          11 runs pass        11 runs pass
bench_symbol_cycles                            11,232              11,232
lines, branches                                97.9%, 96.9%        98.0%, 97.0%
mutants, all and control                       26 of 30, 14 of 20  26 of 30, 14 of 20
=============================================  ==================  ==================

u_corr also came out 17 cells larger with the same RTL, because ABC buffers
``acq_valid`` for its new loads.

The function checks ended SIGNOFF PARTIAL with every check run passing.
Coverage counts 1,777 of 1,813 lines and 962 of 992 branches. The bench
never saturates the frequency integral, so its two saturated values stay
uncovered, where before the saturation test and both of its values did. The
mutant draw is the same as before, with the same verdicts, and its ten
survivors are those of run 12. No mutant of the draw changes the new
registers or the two sums, and the four in ``pilot_extractor.v`` and
``sync_loops.v`` were caught. The four-state reset check
(``scripts/reset``) finds no unknown control output on either RTL. The
gating check (``scripts/gating``) finds all 1,043 flip-flops of u_pilot
behind gates, against 994 before.

Side-by-side simulation
-----------------------

Each old module ran beside the new one in Icarus on the same random
stimulus, and every output was compared in every cycle. It ran from the
build folder and is not kept in the repository, because the testbench and
the model stay as they are.

The u_pilot bench draws one of eight kinds of symbol: no pilot, one to
three pilots, or up to 480 pilots on entries 0 and 1 only, on every entry in
turn, or on random entries. In three kinds, three operands in four sit at
the full-scale corners. Pilots are 6 to 9 cycles apart, or 6 to 35 in the
sparse kinds, and one in eight has ``pil_use`` low. Up to three pilots come
after ``sym_done``, some later than the 24 cycles that the specification
covers and some closer together than 6 cycles. One symbol in 50 is followed
by a reset.

=====  ===========  =======  ===================  =====================  ==========
seed   clk cycles   symbols  ``freq_err`` not 0   ``timing_err`` not 0   mismatches
=====  ===========  =======  ===================  =====================  ==========
11     1,106,925    400      385                  304                    0
12     1,038,723    400      386                  306                    0
13     1,180,417    400      385                  333                    0
=====  ===========  =======  ===================  =====================  ==========

The u_loops bench changes gains and mode every 5,000 cycles. Three error
values in five are at full scale or at a large value of one sign, and one
``acq_freq`` in three at full scale of that sign, so that both sums of the
integral saturate. ``acq_valid`` comes about once in 64 cycles.

=====  ===========  ======================  ===============  ====================  ==========
seed   clk cycles   ``phase_step_valid``    ``acq_valid``    cycles at a limit     mismatches
=====  ===========  ======================  ===============  ====================  ==========
11     200,015      29,642                  3,162            53,955                0
12     200,009      28,927                  3,231            52,329                0
13     200,009      29,291                  3,204            51,641                0
=====  ===========  ======================  ===============  ====================  ==========

Both benches see their new logic. Reading ``read_re`` in place of
``entry_re``, or closing the entry gate in the cycle of entry 12, gives
mismatches in u_pilot from the first symbols. Swapping the saturation
values of either sum, or loading the reacquisition sum in every cycle,
gives mismatches in u_loops within 100 cycles. Dropping the used flag from
``entry_valid`` gives none, because an unused entry holds zero, as it did
before the change.

What is left
------------

The product path of u_pilot is now the unit's longest, at 6.037 ns on the
synthesized netlist. Run 20's clock tree stage has it at -0.433 ns
(``u_pilot.product[20]``, from ``count[1]`` through the operand selects and
the multiplier), and the entry read-modify-write at -0.089 ns. Neither was
changed here. The new netlist was not placed, so no slack after placement
is given, and the flow, the clock tree, routing and the sign-off timing of
this RTL were not run.
