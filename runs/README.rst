Runs
====

Each row is a run of the flow at full size. Slack is at the slow corner for
setup and the fast corner for hold, in the ``func`` mode with 5% derates and
the specification's uncertainty, estimated from placement, global routing or
extraction as the stage allows. The sign-off row is the command's own: setup
at the slow corner with maximum RC, the worst hold of both modes (here shift),
and the router violations it counts. Overflow is the global router's. Area is
placed standard-cell area without the macros (2.402 mm2) and without fill.

===  ===========================  ============  ========  ========  =========  ========  =======  ==========  ======
run  netlist                      stage         WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC      area (mm2)  cells
===  ===========================  ============  ========  ========  =========  ========  =======  ==========  ======
1    central read mux             placement     -0.192    -0.507    +0.025     1,691     not run  0.779       45,452
2    per-channel read gather      placement     -0.027    -0.192    +0.024     1         not run  0.788
3    same                         clock tree    -2.043    -5.379    +0.030     39        not run  0.857
4    same                         global route  -1.351    -12.9     +0.030     39        not run
5    table derotator, new Farrow  placement     -1.487    -60.85    +0.025                        0.754       48,029
6    same                         clock tree    -1.695    -48.8     +0.030
7    registered Farrow branches   placement     -0.006    -0.006    +0.023               not run  0.747       46,340
8    table derotator, new Farrow  global route  -3.630    -402.4    -0.189     190       43        0.840
9    registered Farrow branches   clock tree    -1.099    -4.753    +0.030                         0.815
10   same                         global route  -1.768    -161.4    -0.270     229                 0.831
11   same                         extracted     -2.753    -297.9    -0.472     229       187       0.832       50,878
12   frozen RTL, full pass        placement     -0.006    -0.006    +0.023                        0.747       46,340
12   same                         clock tree    -0.055    -0.263    +0.030                        0.815
12   same                         global route  -0.779    -55.47    -0.773     270                 0.836
12   same                         extracted     -1.602    -95.98    -0.576     270       75        0.836
12   same                         sign-off      -1.701    -118.9    -0.621     270       85        0.841       51,468
13   sg13g2_buf_1 chain buffers   clock tree    -0.766    -2.117    +0.028
14   delay cells for chains       clock tree    -0.903    -12.93    -0.047                        0.815
15   corner RC, new clock tree    placement     -0.552    -3.216    -0.700                        0.755
15   same                         clock tree    -0.775    -7.066    -0.295                        0.837
15   same                         global route  -1.565    -318.0    -0.323     810                 0.856
16   clock structure (run 12)     clock tree    -0.132    -2.686    -0.042
17   fixed outline, corner RC     placement     -0.865    -5.534    -0.691                        0.752
17   same                         clock tree    -1.473    -81.08    +0.028
17   same                         GR, raw       -1.988    -316.3    -0.771     106
18   unit regions                 global route  -1.706    -187.1    -0.190     0                   0.736
19   route repair (run 12)        repaired      -0.800    -12.27    -0.101
20   Horner split, lighter GR     placement     -0.460    -3.009    -0.701                        0.739
20   same                         clock tree    -0.827    -8.842    -0.659                        0.829
20   same                         GR, raw       -9.074    -756.9    -1.962     1,450
20   same                         global route  -11.759   -1,285    -6.751     1,450               0.861       52,024
21   gap adjustments (run 15)     GR, raw       -3.93               -0.57      756
22   channel A adjustments        GR, raw       -2.52               -1.05      1,852
23   lighter vertical layers      GR, raw       -1.61               -0.86      449
24   registered pilot entry read  placement     -0.616    -35.74    -0.714                        0.741
26   row refinement (run 20)      placement     -0.460    -7.164    -0.701
26   same                         placed GR     -2.549    -214.4               55
25   entry read, row refinement   placement     -0.616    -35.79    -0.714                        0.742
25   same                         clock tree    -1.088    -80.09    -0.483                        0.830
25   same                         GR, raw       -7.397    -1,243    -1.190     1,441
27   trunk by band (run 20)       clock tree    -0.783    -11.17    -0.327                        0.830
27   same                         GR, raw       -3.842              -1.839     1,392
28   merged tree (run 25)         clock tree    -1.149    -89.98    -0.004                        0.834
29   merged tree (run 28)         GR, raw       -8.713    -1,582    -5.571     896
30   unit regions, macro lead     placement     -0.064    -0.088    -0.709                        0.740
30   same                         clock tree    -0.697    -4.551    -0.146                        0.827
30   same                         GR, raw       -2.662    -261.6    -3.700     142
32   clock branches by band (30)  clock tree    -0.431    -2.243    +0.024                        0.802
32   same                         GR, raw       -1.629    -183.4    -0.406     0
31   entry update, runs 30, 32    placement     +0.180    0.000     -0.706                        0.741
31   same                         clock tree    -0.132    -0.345    -0.002                        0.812
31   same                         GR, raw       -1.730    -36.53    -0.352     0
31   same                         global route  -0.277    -1.427    -0.094     0                   0.823       50,140
31   same                         extracted     -0.096    -0.110    -0.163     0         0        0.823
31   same                         sign-off      -0.213    -0.213    -0.006     0         0        0.830       50,714
33   buf_16 band buffers (31)     clock tree    +0.178    0.000     +0.008                        0.819
33   same                         GR, raw       -1.246    -34.41    -0.700     0
34   band trees (33), 2 rounds    global route  -0.228    -0.575    +0.001     0                   0.831
34   same                         extracted     -0.054    -0.095    -0.123     0         0        0.831
34   same                         repaired      +0.015    0.000     +0.010     0         0        0.833
34   same                         sign-off      +0.015    0.000     +0.023     0         0        0.835       50,591
40   unit spreading (RTL of 34)   placement     -0.217    -0.461    -0.710
40   same                         clock tree    -0.822    -3.090    -0.048
40   same                         GR, raw       -3.114    -68.1     -0.394     0
40   same                         global route  -0.636    -5.270    +0.023     0
42   registered pilot selects     placement     -0.661    -0.661    -0.704                        0.740       37,389
42   same                         clock tree    -1.144    -1.865    +0.019                        0.816
42   same                         GR, raw       -1.361    -40.96    -0.522     0
42   same                         global route  -1.234    -3.999    +0.025     0                   0.829
42   same                         extracted     -2.389    -12.59    -0.119     0         0        0.829
42   same                         repaired      -0.801    -2.347    +0.030     0                   0.834
42   same                         extracted 2   -0.729    -1.961    +0.011     0         0        0.834
42   same                         final         -0.710    -1.984    +0.011     0         0        0.835
42   same                         sign-off      -0.710    -1.984    +0.011     0         0        0.835       50,533
43   TMCC operand register        placement     +0.122    0.000     -0.698                        0.741       37,386
43   same                         clock tree    +0.179    0.000     -0.078                        0.825
43   same                         GR, raw       -3.560    -82.47    -0.701
43   same                         global route  -0.504    -2.871    -0.032     1                   0.848
44   TMCC pass at 0.7 (run 43)    placement     -0.138              -0.706
45   TMCC cells held (run 43)     placement     +0.231    0.000     -0.712
45   same                         clock tree    +0.194    0.000     -0.056
45   same                         GR, raw       -0.854    -17.76    -0.420     5
45   same                         global route  -0.038    -0.094    -0.055     5
46   bin interface +4 points      placement     +0.182
46   same                         GR, raw       -2.463                         1,787
47   macro pin buffers (run 42)   extracted     -0.713    -2.025    +0.011
48   TMCC cells held, full run    placement     +0.231    0.000     -0.712                        0.735
48   same                         clock tree    +0.194    0.000     -0.056                        0.809
48   same                         GR, raw       -0.854    -17.76    -0.420     5
48   same                         global route  -0.038    -0.094    -0.055     5                   0.821
48   same                         extracted     +0.095    0.000     -0.238     5         0        0.821
48   same                         repaired      -0.005    -0.005    +0.030                         0.826
48   same                         extracted 2   +0.065    0.000     -0.015               0        0.827
48   same                         repaired 2    -0.016    -0.016    +0.031                         0.827
48   same                         final         +0.065    0.000     +0.015               0        0.827
48   same                         sign-off      -0.013    -0.013    +0.015     0         0        0.827       49,765
49   scan heads, hold cells (48)  repaired      +0.312    0.000     +0.030                         0.827
49   same                         extracted 2   +0.264    0.000     -0.024               0        0.827
49   same                         repaired 2    +0.264    0.000     +0.030                         0.828
49   same                         final         +0.213    0.000     +0.003               0        0.828
49   same                         sign-off      +0.213    0.000     +0.003     0         0        0.828       49,805
50   channel B 180 um (48)        placement     -0.607    -1.878    -0.707
51   same, column W kept at 46.9  placement     -4.197    -534.2    -0.694                        0.771
52   bin interface +1 point (48)  placement     +0.127    0.000     -0.701                        0.740
52   same                         clock tree    +0.202    0.000     +0.005                        0.822
52   same                         GR, raw       -1.121    -43.31    -0.554     1,213
53   channel B cells held (48)    global place  GPL-0305
54   run 49's flow, empty folder  sign-off      +0.213    0.000     +0.003     0         0        0.828       49,805
55   north band split at 70%      placement     +0.186    0.000     -0.713                        0.741
55   same                         clock tree    +0.199    0.000     +0.017                        0.824
55   same                         GR, raw       -1.472    -59.39    -0.485     160
55   same                         global route  -0.050    -0.158    -0.056     160                0.840
55   same                         extracted     -1.028    -3.326    -0.431               0        0.840
55   same                         repaired      +0.118    0.000     +0.031                        0.847
55   same                         extracted 2   +0.255    0.000     +0.002               0        0.848
55   same                         repaired 2    RSZ-0074
55   same, stale-route fix        extracted 3   +0.260    0.000     +0.026               0
55   same, fix in both rounds     extracted 2   +0.173    0.000     +0.016               0
55   same, fix in both rounds     extracted 3   +0.175    0.000     +0.025               0
56   B's handed cells held (55)   placement     -0.637    -4.930    -0.712                        0.751
56   same                         clock tree    -0.639    -2.695    -0.857                        0.838
57   B to A cells held (55)       placement     -0.693    -4.723    -0.703                        0.742
57   same                         clock tree    +0.200    0.000     -0.116                        0.832
58   root cluster tree (55)       clock tree    -5.782    -40.28    -3.020
59   same, registered enables     placement     +0.191    0.000     -0.717                        0.744
59   same                         clock tree    -8.192    -120.0    -3.595                        0.820
60   release 1.2 tree, main RTL   placement     +0.191    0.000     -0.717                        0.744
60   same                         clock tree    +0.151    0.000     +0.017                        0.826
60   same                         global route  -0.268    -2.456    -0.173     83                  0.846
61   RTL mends, full run          placement     -0.109    -0.210    -0.714                        0.778
61   same                         clock tree    -0.398    -1.110    -0.063                        0.864
61   same                         global route  -1.408    -8.681    +0.005     0                   0.878
61   same                         extracted     -0.582    -1.477    -0.378               0        0.878
61   same                         repaired      -0.344    -0.821    +0.006               0        0.883
61   same                         repaired 2    -0.229    -0.700    +0.030               0        0.884
61   same                         final         -0.285    -0.885    -0.007               0        0.884
62   registered pilot selects     placement     +0.151    0.000     -0.705                        0.777
62   same                         clock tree    -0.103    -0.185    +0.015                        0.864
62   same                         global route  -0.342    -1.071    -0.064     4                   0.882
62   same                         extracted     -0.332    -1.827    -0.241               0        0.882
62   same                         repaired      -0.093    -0.098    +0.050               0        0.889
62   same                         extracted 2   -0.162    -0.237    +0.014               0        0.889
62   same                         repaired 2    -0.037    -0.037    +0.050               0        0.889
62   same                         final         -0.161    -0.234    +0.043               0        0.889
63   one-hot pilot selects        placement     -0.590    -0.728    -0.715                        0.775
63   same                         clock tree    -0.817    -2.240    -0.001                        0.860
64   loop step register           placement     -1.057    -4.003    -0.709
65   same, channel A 72 um        placement     +0.201    0.000     -0.707                        0.775
65   same                         clock tree    +0.010    0.000     +0.018                        0.861
65   same                         global route  -1.856    -41.68    -0.954     1,621               0.861
66   same, channel A 80 um        placement     -0.558    -1.692    -0.703                        0.775
66   same                         clock tree    -0.759    -2.645    +0.006                        0.859
67   operand registers            placement     -0.068    -0.097    -0.708                        0.777
67   same                         clock tree    +0.134    0.000     +0.024                        0.863
67   same                         global route  -0.038    -0.079    -0.007     1                   0.879
67   same                         extracted     -0.399    -1.129    -0.287               0        0.887
67   same                         repaired      +0.048    0.000     +0.035               0        0.887
67   same                         extracted 2   -0.261    -0.825    +0.034               0        0.888
67   same                         repaired 2    +0.097    0.000     +0.035               0        0.888
67   same                         final         +0.125    0.000     +0.034               0        0.888
67   same                         sign-off      +0.125    0.000     +0.034     0         0        0.888       53,860
68   same, run 62's channels      placement     -2.632
69   delay line, macro lead (67)  clock tree    -0.128    -0.273    -0.038                        0.846
69   same                         global route  -0.195    -0.557    -0.439     2                   0.861
69   same                         extracted     -1.379    -4.317    -0.305               0        0.861
69   same                         repaired      +0.154    0.000     +0.050               0        0.869
69   same                         extracted 2   +0.031    0.000     +0.026               0        0.869
69   same                         repaired 2    +0.001    0.000     +0.050               0        0.870
69   same                         final         +0.028    0.000     +0.050               0        0.870
69   same                         sign-off      +0.000    0.000     +0.050     0         0        0.870       52,598
70   groups without tree (69)     clock tree    -0.128    -0.273    -0.061                        0.846
71   groups, clock stage (67)     clock tree    -0.128    -0.273    +0.024                        0.845
71   same                         global route  -0.204    -0.305    -0.030     1                   0.860
71   same                         extracted     -0.349    -0.933    -0.125               0        0.860
71   same                         repaired      +0.065    0.000     +0.050               0        0.867
71   same                         extracted 2   +0.069    0.000     +0.043               0        0.867
71   same                         repaired 2    +0.069    0.000     +0.050               0        0.868
71   same                         extracted 3   +0.020    0.000     +0.043               0        0.868
71   same                         final         +0.023    0.000     +0.043               0        0.868
71   same                         sign-off      +0.023    0.000     +0.043     0         0        0.868       52,515
72   tree buffer sizes (71)       clock tree    +0.097    0.000     +0.027                        0.837
72   same                         global route  -0.331    -1.066    -0.058     8                   0.859
72   same                         extracted     -0.564    -9.056    -1.130               0        0.859
72   same                         repaired      +0.038    0.000     +0.050               0        0.864
72   same                         extracted 2   +0.012    0.000     +0.026               0        0.865
73   ungated buffers (71)         clock tree    -0.135              +0.011
74   macro diodes (main, empty)   clock tree    -0.128    -0.273    +0.024                        0.845
74   same                         global route  -0.262    -0.567    -0.059     1                   0.871
74   same                         extracted     -0.823    -1.929    -0.113               0        0.871
74   same                         repaired      +0.096    0.000     +0.050               0        0.879
74   same                         extracted 2   +0.074    0.000     -0.119               0        0.880
74   same                         repaired 2    +0.074    0.000     +0.050               0        0.881
74   same                         extracted 3   +0.068    0.000     -0.013               0        0.882
74   same                         clock stage   +0.069    0.000     -0.076               0        0.882
74   same                         repaired 3    +0.069    0.000     +0.050               0        0.882
74   same                         final         +0.069    0.000     +0.050               0        0.883
74   same                         sign-off      +0.069    0.000     +0.050     0         0        0.883       55,016
75   shared diodes (74)           global route  -0.204    -0.305    -0.030     1                  0.870
76   shared ties (75)             clock tree    -0.131    -0.250    +0.026                        0.827
76   same                         global route  -0.272    -0.550    -0.030     3                  0.858
77   clock refine (76)            clock tree    -0.131    -0.250    +0.029                        0.824
77   same                         global route  -0.017    -0.057    -0.076     2                  0.850
77   same                         extracted     -0.366    -1.407    -0.208               0        0.850
77   same                         repaired      +0.011    0.000     +0.050               0        0.858
77   same                         extracted 2   -0.068    -0.068    +0.037               0        0.858
77   same                         repaired 2    +0.102    0.000     +0.050               0        0.859
77   same                         extracted 3   -0.013    -0.035    +0.014               0        0.859
77   same                         clock stage   -0.012    -0.032    -0.074               0        0.859
77   same                         repaired 3    +0.198    0.000     +0.051               0        0.860
77   same                         final         +0.198    0.000     +0.051               0        0.860
77   same                         sign-off      +0.198    0.000     +0.051     0         0        0.860       51,807
78   ungated buffers (77)         idle stage    +0.198    0.000     +0.047               0        0.859
78   same                         final         +0.198    0.000     +0.043               0        0.859
78   same                         sign-off      +0.198    0.000     +0.043     0         0        0.859       51,807
===  ===========================  ============  ========  ========  =========  ========  =======  ==========  ======

Records: ``01_first_placement.rst`` (run 1), ``03_clock_tree.rst`` (runs 3
and 6), ``04_final_placement.rst`` (run 7). ``sizing.rst`` records the first
synthesis, ``02_power_estimate.rst`` the power estimates and
``05_function_checks.rst`` the function checks and CI, and
``06_routing.rst`` the routing attempts of runs 4, 8, 10 and 11, and
``07_full_pass.rst`` the first full pass (run 12) and the clock tree power
trials (runs 13 and 14). ``11_oneseg_copy.rst`` records the copy of
``oneseg`` in the resampler, with its synthesis and function checks, and
``13_horner_split.rst`` the split of the three-tap resampler's Horner steps,
with its synthesis, side-by-side simulation and function checks. ``08_clock_structure.rst`` records the clock structure (run 16 and its
root trials), ``09_route_repair.rst`` the route repair on global-route
estimates (run 19), ``10_regions.rst`` the unit regions (run 18), and
``12_closure_run.rst`` the estimates against extraction, the placement of
the fixed outline (run 17) and the closure run (run 15).
``16_gap_routing.rst`` records the global route trials through the column
gaps (runs 21 to 23), ``15_pilot_read.rst`` the pilot extractor's
registered entry read, ``17_row_refinement.rst`` the row refinement of
placement (run 26, on run 20's global placement), ``14_clock_rows.rst``
the clock trunk built by band (run 27, on run 20's placement), and
``18_closure_run_20.rst`` runs 20 and 25, both stopped after global
routing, and run 28, the tree stage of the merged flow on run 25's
placement. Run 24
took the registered entry read through placement and was stopped at the
tree for run 25, which adds the row refinement.
``21_long_drives_run_42.rst`` records runs 40 and 41 (stopped), run 42,
the registered pilot operand selects, the unit spreading and the route
repair's buffers for slow drivers, from an empty build folder through
sign-off and the release run, and run 43 (the TMCC operand register)
through global routing. ``20_band_trees_run_34.rst`` records run 34, the band trees, the
tuner_clk balance without EST-0104 and the second route repair round on run
31's placement, through sign-off. ``19_regions_run_30.rst`` records run 29 (the global route of run 28's
tree), run 30 (the unit regions and the macro clock lead) and run 32 (the
clock branches by band on run 30's placement), run 31, the current flow
and RTL from an empty build folder through sign-off, and run 33, the band
buffers outside the tree builder's list on run 31's placement.
``22_tmcc_hold_run_48.rst`` records runs 44 and 45 (the TMCC decoder's
channel A cells in the timing-driven placement pass, on run 43's grid), run
46 (the bin interface's larger share, stopped at global routing), run 47
(the macro pin buffers and the tree delay cells' buffers, a third route
repair round on run 42's routes) and run 48, the full run on their result.
``23_scan_heads_run_49.rst`` records run 49 (the route repair's balance of
the scan chains' heads and tails and its hold cell resize, on run 48's
detailed route, through sign-off and the release run), runs 50 and 51
(channel B 14 um taller, stopped at placement) and run 52 (one point of
the north band for the bin interface, stopped at global routing) and run 53
(channel B's cells held through the timing-driven placement pass, which
diverged), run 54 (run 49's flow from an empty build folder through
sign-off), run 55 (the north band split at 70%, stopped in its second route
repair round) run 56 (channel B's handed cells held, stopped after the tree) and
run 57 (only those handed to channel A held, stopped after the tree).
``25_route_repair_run_55.rst`` records run 55's second route repair round
to its end with the stale-route count by the router's own walk.
``24_root_cluster_run_58.rst`` records runs 58 and 59, the root cluster
clock tree with its spines on run 55's placement and, with the nine
registered root enables, from an empty build folder, both stopped at the
tree stage. ``26_defect_mends_run_61.rst`` records run 60 (release 1.2's
tree on the registered root enables, through global routing) and run 61,
the full run of the RTL mends, through the final database.
``27_pilot_selects_run_62.rst`` records run 62, the full run with the
registered pilot operand selects and the route repair's tighter clock slew
target and hold margin, with its sign-off. ``28_operand_registers_run_67.rst`` records runs 63 to 68:
the multiplier's one-hot selects and then its operand registers, the loop
step register, channel A at 72 um (overflowed) and channel C at 56 um, the
bench fixes at FARROW_TAPS = 6, and the idle power of run 62 by cell.
``29_clock_delay_lines_run_69.rst`` records run 69, run 67's placement
with one always-clocked delay line, a 1.2 ns macro lead and scan chains
reordered by clock arrival (SIGNOFF FAIL on port skew, clock pin slew and
one capacitance pin; not main's layout), and run 70, a tree-stage trial. ``30_clock_groups_run_71.rst`` records run 71
(run 67's placement with run 69's tree, the always-clocked groups without
a tree and the clock stage after the route repair, through sign-off) and
run 72 (the tree buffers at the smallest size for their loads, stopped in
its second route repair round) and run 73 (smaller buffers on the ungated
clock nets, tree stage only). ``31_antenna_diodes_run_74.rst`` records run
74 (main's flow from an empty build folder, with antenna diodes at the
macros, a third route repair after the clock stage and a last drive stage;
SIGNOFF PASS, and the strict antenna count of its GDS as an own check).
``32_shared_ties_runs_77_78.rst`` records run 75 (antenna diodes shared by the
pins of a net, on run 74's tree, stopped in its first route repair), run 76
(tie cells shared along the macro edges, stopped when the tree stage's row
refinement moved a clock drive buffer) and run 77 (both, with the
refinement kept off the clock network, through sign-off; channel C 55.6%)
and run 78 (run 77 with smaller buffers on the ungated clock nets, through
sign-off; idle ratio 24.7%, estimate).

Course of the runs
------------------

Runs 15 to 28 showed that routing was decided by the traffic across the
macro rows, which block Metal1 to Metal4, so that nets between bands cross
a row only in the two 80 um column gaps or at the edges. Runs 30 to 34
removed the two causes found. Unit regions fence a first global placement,
and each clock gate whose loads lie in several bands drives one buffer a
band in the column gap nearest its loads. Run 48 held the TMCC decoder's
cells in channel A through the timing-driven placement pass (commit
86be4dc), which kept its product out of the north band (runs 44 and 45),
and its route repair buffered macro pins over their design-rule margin and
tree delay cells on slow clock nets (commit 26cc03e, run 47). Run 49
changed only the route repair (commit b5d996f). Runs 50 to 53 and 55 to 57
are attempts on the utilization of channel B and the bin interface. Of
these only run 55's split of the north band at 70% of the width is in the
flow (commit fb2a1ba), and no full run has been made with it, since run 55
stopped in its second route repair round at RSZ-0074.

Releases
--------

=======  ========  ===  ==============================================================
release  commit    run  state
=======  ========  ===  ==============================================================
1.0      d9b887b   42   not signed off: setup -0.710 ns, clock pin slew, macro pin
                        slew and capacitance
1.1      2c0799e   48   not signed off: setup -0.013 ns, port register skew 0.546 ns,
                        and the three own checks that fail in run 49
1.2      ed666f4   49   SIGNOFF PASS in the sign-off (30 checks) and in the release run
                        (31 checks, the record check among them); not signed off as a
                        whole: channel B 63.8%, the bin interface 49.6% and the idle
                        power ratio 20.2% (estimate)
=======  ========  ===  ==============================================================

Release 1.2 was built by ``make views`` and ``make signoff`` at commit
e0a3897, which adds only the removal of two pending rows, at 10 threads and
8 sign-off jobs. Its stages up to the detailed route are run 48's, built
from an empty build folder on commit ce957eb. Commit b5d996f changed only
the route repair script, so make built the two repair rounds and the final
stage again, and ed666f4 adds the views that the run built. The release run
(``signoff run signoff/isdbt_sync.toml --release``, 6 jobs) followed on the
same build at commit cc7ff9d, with runs/signoff.csv renewed from the
sign-off. ``make own_checks`` passed scan shift and capture, gating, reset,
macro enables and the view read-back, and failed on the three rows above.
