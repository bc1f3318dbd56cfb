Runs
====

One row per run that reached a result. Slack is at ss_100C_1v60 and hold at ff_n40C_1v95, with 5% derate; the flow's own figures for s1 to r18 and a1 to a14 (from a test_mode path where negative, which sign-off holds constant), sign-off's for f1 to f5, b2, a10, e2 and e3. Overflow is that of the global route of the placement with a 0.2 adjustment on every layer for p3 and a1 to a14. For a7, a8, a10 and a13, whose build folders later runs reused, cells and area are those of the placement. Overflow counts gcell edges over the adjusted capacity. Cells are placed standard cells without taps, and area is the standard-cell area with taps in um2, as utilization counts it. A commit marked * had later-stage scripts that were not yet committed.

=====  ========  =====  ===============  ========  =======  ========  ==========  =====  ======  =======  ======================
Run    Commit    BANDS  Stage reached    WNS (ns)  TNS      Hold WNS  Overflow    DRC    Cells   Area     Record
=====  ========  =====  ===============  ========  =======  ========  ==========  =====  ======  =======  ======================
s1     4cc508c   8      synthesis        +0.04     0        —         —           —      17,096  —        s1
p1     6c4e89a   8      detailed place   +0.263    0        —         8 edges     —      21,689  366,803  p1
r1     6c4e89a*  8      GDS              +0.273    0        +0.092    92 edges    120    24,454  410,594  r1
r18    38074f8   10     GDS              +0.313    0        +0.111    414 edges   0      24,955  413,112  r18
v1     953645d   10     mutants          —         —        —         —           —      —       —        v1
v3     84990c0   10     bench            —         —        —         —           —      —       —        v3_restart_race
p2     841bbdf   10     macro place      —         —        —         —           —      —       —        p2
p3     de314fd   10     global route     +1.325    0        —         1726 edges  —      23,180  391,106  p3
p4     de314fd   10     macro place      —         —        —         —           —      —       —        p4
f1     0e1d281   10     sign-off         +1.293    0        +0.087    —           0      24,955  413,112  f1 to f3
f2     de4ac67   10     sign-off         +1.293    0        +0.087    —           0      24,955  413,112  f1 to f3
f3     ba36b51   10     sign-off         +1.293    0        +0.087    —           0      24,955  413,112  f1 to f3
b2     8e4f270   10     sign-off         +1.917    0        +0.109    —           0      25,223  414,455  b2
e1     1521d34*  10     respin ECO       -2.198    —        —         —           —      24,955  413,112  e1
f4     71c2c05   10     sign-off         +1.917    0        +0.109    —           0      25,223  414,455  f4
e2     71c2c05   10     respin sign-off  +0.899    0        +0.109    —           0      25,223  414,455  f4
a1     c8f64e6   10     global route     +0.23     0        —         228 edges   —      23,390  391,729  a1 to a14
a2     56568c1   10     global route     +1.08     0        —         116 edges   —      23,371  391,931  a1 to a14
a2r    56568c1   10     global route     +1.08     0        —         565 edges   —      23,404  389,975  a1 to a14
a3     56568c1   10     global route     +1.31     0        —         376 edges   —      23,255  390,312  a1 to a14
a4     56568c1   10     global route     +0.63     0        —         58 edges    —      23,493  390,809  a1 to a14
a5h    56568c1   10     global route     +0.49     0        —         50 edges    —      23,395  390,530  a1 to a14
a6     56568c1   10     global route     -0.29     -4.53    —         5 edges     —      23,545  391,320  a1 to a14
a7     b0ac117*  10     GDS              +0.09     0        —         5 edges     0      23,545  391,320  a1 to a14
a7n    b0ac117*  10     GDS              +0.35     0        —         237 edges   0      24,963  408,404  a1 to a14
a7w    b0ac117*  10     global route     +0.69     0        —         22 edges    —      23,558  392,308  a1 to a14
a8     b0ac117*  10     GDS              +0.16     0        —         27 edges    0      23,618  391,059  a1 to a14
a9     b0ac117*  10     GDS              +0.05     0        —         345 edges   0      26,166  416,339  a1 to a14
a10    9e6c6f0   10     sign-off         +1.322    0        +0.121    56 edges    0      23,558  390,919  a1 to a14
a11    89ec806*  10     GDS              +0.26     0        —         38 edges    0      25,196  413,406  a1 to a14
a13    89ec806*  10     GDS              +0.37     0        —         39 edges    0      23,568  393,116  a1 to a14
a13a   89ec806*  10     GDS              +0.25     0        —         39 edges    0      26,146  416,309  a1 to a14
a13b   89ec806*  10     GDS              +0.44     0        —         39 edges    0      25,490  412,757  a1 to a14
a13c   89ec806*  10     GDS              -0.21     —        —         39 edges    0      26,200  417,088  a1 to a14
a14    89ec806   10     GDS              +0.37     0        —         39 edges    0      25,763  413,381  a1 to a14
a15    a0454ac   10     GDS              +0.48     0        —         67 edges    0      25,773  412,861  a1 to a14, e3
a15s   a0454ac*  10     GDS              +0.33     0        —         —           0      26,030  415,370  e3
a16    d81612e   10     GDS              +0.45     0        —         65 edges    0      26,116  416,052  e3
e3s1   9e6c6f0   10     respin slack     -1.840    —        —         —           0      —       —        e3
e3s2   2f32734   10     respin slack     -6.573    —        —         —           0      —       —        e3
e3s3   2f32734*  10     respin slack     -3.150    —        —         —           0      —       —        e3
e3s4   2f32734*  10     respin slack     -0.795    —        —         —           0      —       —        e3
e3s5   a0454ac*  10     respin slack     met       —        —         —           0      —       —        e3
e3s6   a0454ac*  10     respin slack     met       —        —         —           0      —       —        e3
e3s7   a0454ac*  10     respin slack     met       —        —         —           0      —       —        e3
e3s8   d81612e   10     respin slack     +1.373    —        +0.114    —           0      —       —        e3
f5     bf3c8e3   10     sign-off         +1.375    0        +0.114    —           0      26,116  416,052  f5 and e3
e3     bf3c8e3   10     respin sign-off  +1.373    0        +0.114    —           0      26,116  416,052  e3, f5 and e3
v2     0334062   10     mutants          —         —        —         —           —      —       —        v2
f6     96aac6f   10     sign-off         +1.375    0        +0.114    —           0      26,116  416,052  f6 and e4
e4     96aac6f   10     respin sign-off  +1.373    0        +0.114    —           0      26,116  416,052  f6 and e4
v4     a39f28b   10     mutant proofs    —         —        —         —           —      —       —        v4_mutant_proofs
v5     1db2ae2   10     mutant proofs    —         —        —         —           —      —       —        v5_mutant_survivors
n0     7c01979   10     GDS              +0.45     0        +0.25     65 edges    0      26,116  416,052  n1 to n3
n1     7c01979*  10     global route     +0.371    0        —         13 edges    —      23,789  395,591  n1 to n3
n2p60  7c01979*  10     global route     +0.897    0        —         1025 edges  —      23,891  394,637  n1 to n3
n2p85  7c01979*  10     global route     +0.561    0        —         2293 edges  —      23,930  394,714  n1 to n3
n2q    7c01979*  10     global route     +0.708    0        —         59 edges    —      23,985  395,519  n1 to n3
n2qf   7c01979*  10     global route     -0.070    -0.345   —         35 edges    —      24,000  395,691  n1 to n3
n2c    7c01979*  10     global route     +0.610    0        —         8 edges     —      23,927  395,054  n1 to n3
n2     7c01979*  10     global route     -0.286    -2.081   —         77 edges    —      24,000  395,743  n1 to n3
n3q    7c01979*  10     global route     +0.097    0        —         152 edges   —      23,919  395,608  n1 to n3
n3a    7c01979*  10     global route     +1.103    0        —         169 edges   —      23,968  395,747  n1 to n3
n3r    7c01979*  10     global route     +0.467    0        —         97 edges    —      24,081  396,299  n1 to n3
n3     808b4af   10     GDS              +0.46     0        +0.17     122 edges   0      26,066  416,059  n1 to n3
t4b    7c01979   10     sign-off slack   +1.375    0        +0.114    —           0      26,116  416,052  t4_flow_modes
t4n    7dd2c10   10     sign-off slack   +1.349    0        +0.092    —           0      25,917  414,858  t4_flow_modes
t4a    7dd2c10   10     sign-off slack   +1.634    0        +0.113    —           0      25,977  415,679  t4_flow_modes
k1a    68b7b48*  10     clock tree       —         —        —         —           —      —       —        k1_clock_structure
k1b    68b7b48*  10     clock tree       —         —        —         —           —      —       —        k1_clock_structure
k1c    80e7300*  10     GDS              —         —        —         —           —      —       —        k1_clock_structure
k1d    80e7300*  10     GDS              —         —        —         —           —      —       —        k1_clock_structure
k1g1   822c28d*  10     GDS              —         —        —         —           —      —       —        k1_clock_structure
k1g2   822c28d*  10     GDS              —         —        —         —           —      —       —        k1_clock_structure
k1g3   822c28d   10     GDS              —         —        —         —           —      —       —        k1_clock_structure
k1     120392b   10     sign-off         +1.375    0        +0.114    38 edges    0      27,925  430,251  k1_clock_structure
k2     120392b   10     clock check      —         —        —         —           —      —       —        k2_dense_rebuild
t4k    120392b   10     sign-off slack   +1.375    0        +0.114    —           0      27,925  430,251  t4_flow_modes
f7     821a53b   10     sign-off         +1.375    0        +0.114    38 edges    0      27,925  430,251  f7_release_signoff
e6     821a53b   10     respin sign-off  +0.612    0        +0.114    —           0      27,925  430,251  f7_release_signoff, e5
k3p1   821a53b*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3p2   821a53b*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3p3   821a53b*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3p5   821a53b*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3p7   821a53b*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3p8   821a53b*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3p9   821a53b*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3p10  821a53b*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3q1   7271494*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3q3   7271494*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3q16  7271494*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3q19  7271494*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3q22  7271494   10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3q24  7271494*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3s1   a145727*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3s2   a145727*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3s3   a145727*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3s4   a145727*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3v1   a145727*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3v2   a145727*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3v3   a145727*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3h15  a145727*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3h17  a145727*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3c2   a145727*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3c3   a145727*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3c1   2ed3395   10     sign-off checks  +1.221    0        +0.130    —           —      —       —        k3_clock_power
k3b-c  7693b84*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3b-d  7693b84*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3b-e  7693b84*  10     clock tree       —         —        —         —           —      —       —        k3_clock_power
k3f3a  a64822d*  10     sign-off checks  —         —        —         —           —      —       —        k3_clock_power
k3f3b  a64822d*  10     sign-off checks  —         —        —         —           —      —       —        k3_clock_power
k3d    2ed3395   10     clock check      —         —        —         —           —      —       —        k3_clock_power
f8     9eae25b   10     sign-off         +1.221    0        +0.130    36 edges    0      26,153  411,950  f8_release_signoff
e7     9eae25b   10     respin sign-off  +0.562    0        +0.130    —           0      26,153  411,950  f8_release_signoff
g1     c3e3758   10     synthesis        —         —        —         —           —      17,598  —        g1_clock_gating
k4a    030347f*  10     clock tree       —         —        —         —           —      —       —        k4_gated_tree
k4b    030347f*  10     clock tree       —         —        —         —           —      —       —        k4_gated_tree
k4c    030347f*  10     clock tree       —         —        —         —           —      —       —        k4_gated_tree
k4d    030347f*  10     clock tree       —         —        —         —           —      —       —        k4_gated_tree
k4e    c3e3758*  10     sign-off checks  +1.636    0        +0.059    —           —      —       —        k4_gated_tree
k4f    0bb1fe2*  10     sign-off checks  +1.951    0        +0.134    —           —      —       —        k4_gated_tree
k4g    0bb1fe2*  10     clock tree       —         —        —         —           —      —       —        k4_gated_tree
k4h    0bb1fe2*  10     clock tree       —         —        —         —           —      —       —        k4_gated_tree
k4i    0bb1fe2*  10     clock tree       —         —        —         —           —      —       —        k4_gated_tree
t7     4d9fcf3   10     scan check       —         —        —         —           —      —       —        t7_capture_case
e8a    a5d0235*  10     respin slack     met       0        +0.13     —           —      —       —        e8_respin_rebase
e8b    a5d0235*  10     respin slack     met       0        +0.13     —           —      —       —        e8_respin_rebase
e8c    a5d0235*  10     respin slack     met       0        +0.13     —           —      —       —        e8_respin_rebase
e8d    a5d0235*  10     respin slack     met       0        +0.13     —           —      —       —        e8_respin_rebase
e8e    a5d0235*  10     respin slack     met       0        +0.13     —           —      —       —        e8_respin_rebase
e8f    a5d0235*  10     respin slack     met       0        +0.13     —           —      —       —        e8_respin_rebase
e8g    a5d0235*  10     respin slack     met       0        +0.13     —           —      —       —        e8_respin_rebase
f9     26fd77c   10     sign-off         +1.822    0        +0.131    —           0      26,206  381,007  f9_release_signoff
e8     26fd77c   10     respin sign-off  +1.818    0        +0.130    —           0      26,206  381,007  f9_release_signoff, e8
e9     7e77c9b   10     respin proof     —         —        —         —           —      —       —        e9_respin_proof
e9b    9830e1e   10     respin proof     —         —        —         —           —      —       —        e9_respin_proof
e9c    ac878ef   10     respin proof     —         —        —         —           —      —       —        e9_respin_proof
e9d    8087350   10     respin proof     —         —        —         —           —      —       —        e9_respin_proof
n4     9eae25b   10     global route     +0.250    0        —         36 edges    —      23,939  394,423  n1 to n3
n5     26fd77c   10     global route     +1.583    0        —         367 edges   —      22,764  351,860  n1 to n3
n5d    26fd77c   10     global route     +1.650    0        —         69 edges    —      22,618  350,562  n1 to n3
p5a    5d1ee23*  10     floorplan        —         —        —         —           —      —       —        p5_outline
p5b    5d1ee23*  10     global route     —         —        —         —           —      —       —        p5_outline
p5c    5d1ee23*  10     global route     —         —        —         —           —      —       —        p5_outline
p5d    5d1ee23*  10     GDS              +1.22     0        —         —           0      —       346,785  p5_outline
p5e    5d1ee23*  10     global route     —         —        —         —           —      —       —        p5_outline
p5f    5d1ee23*  10     global route     —         —        —         —           —      —       —        p5_outline
p5g    5d1ee23   10     GDS              +1.80     0        —         —           0      —       347,125  p5_outline
k5a    5d1ee23   10     clock check      —         —        —         —           0      —       —        k5_stage_margins
k5b    5d1ee23*  10     clock check      —         —        —         —           0      —       —        k5_stage_margins
k5c    5d1ee23*  10     clock check      —         —        —         —           0      —       —        k5_stage_margins
k5d    5d1ee23*  10     clock check      —         —        —         —           0      —       —        k5_stage_margins
k5e    5d1ee23*  10     clock check      —         —        —         —           0      —       —        k5_stage_margins
k5f    dcd7867   10     clock check      —         —        —         —           0      —       —        k5_stage_margins
k5g    5d1ee23*  10     clock check      —         —        —         —           0      —       —        k5_stage_margins
p5h    dcd7867   10     sign-off slack   +1.963    0        +0.137    —           0      —       —        p5_outline
p5i    dcd7867*  10     sign-off slack   +1.982    0        +0.133    —           0      —       347,416  p5_outline
p5j    dcd7867*  10     sign-off slack   +1.921    0        +0.137    —           0      —       —        p5_outline
p5k    dcd7867*  10     sign-off slack   +1.608    0        +0.132    —           0      —       346,758  p5_outline
p5l    dcd7867*  10     sign-off slack   +2.115    0        +0.039    —           0      —       346,874  p5_outline
p5m    972fcfc   10     sign-off slack   +2.066    0        +0.190    —           0      —       346,874  p5_outline
v6     b004108   10     mutant proofs    —         —        —         —           —      —       —        v6_splice_survivors
c2     8e73e07   10     CI parts         —         —        —         —           —      —       —        c2_ci_time
e10a   9830e1e   10     respin slack     +1.819    0        +0.190    —           —      —       —        e10_respin_recut
e10b   9830e1e*  10     respin slack     +1.989    0        +0.190    —           —      —       —        e10_respin_recut
e10c   9830e1e*  10     respin slack     +2.000    0        +0.151    —           —      —       —        e10_respin_recut
e10d   82b66ef   10     respin checks    +2.001    0        +0.151    —           0      —       —        e10_respin_recut
f10    09818e5   10     sign-off         +2.066    0        +0.190    —           0      28,793  389,790  f10_release_signoff
e10    09818e5   10     respin sign-off  +2.001    0        +0.151    —           0      28,793  389,790  f10_release_signoff, e10
h1     1b86b3e*  10     timing at 10 ns  +0.059    0        +0.182    —           —      28,793  389,790  h1_grade_timing
h6     1b86b3e*  10     timing at 10 ns  -0.320    -13.861  —         —           —      28,793  389,790  h1_grade_timing
h2     fc130f5   10     grade slack      +0.675    0        +0.196    —           0      —       —        h2_grade_closure
h3     b51321a*  10     grade slack      +0.675    0        +0.196    —           0      —       —        h2_grade_closure
h4     587ac6d   10     grade sign-off   +0.675    0        +0.196    —           0      28,419  390,687  h2_grade_closure
h5     f8d5b4a*  10     grade timing     +0.008    0        —         —           —      28,419  390,687  h2_grade_closure
c3     76977a2   10     CI               —         —        —         —           —      —       —        c2_ci_time
f11    7a7006e   10     sign-off         +2.066    0        +0.190    —           0      28,793  389,786  f11_release_signoff
e11    7a7006e   10     respin sign-off  +2.001    0        +0.151    —           0      28,793  389,786  f11_release_signoff
h7     7a7006e   10     grade sign-off   +0.675    0        +0.196    —           0      28,419  390,687  f11_release_signoff
v7     dc37b16   10     bench            —         —        —         —           —      —       —        v7_defect_cases
r19    dadc98d   10     wire stage       —         —        —         —           0      —       —        r19_wire_stage
f12    fad4100   10     sign-off         +1.890    0        +0.189    —           0      28,883  392,770  f12_release_signoff
e12    fad4100   10     respin sign-off  +1.885    0        +0.189    —           0      28,883  392,770  f12_release_signoff, e12
h8     fad4100   10     grade sign-off   +0.413    0        +0.187    —           0      28,690  393,690  f12_release_signoff
c4     371bf0e   10     CI               —         —        —         —           —      —       —        c2_ci_time
v8     db5a9ae   10     bench            —         —        —         —           —      —       —        v8_frame_tail
f13    ea1606d   10     sign-off         +1.787    0        +0.179    —           0      28,885  391,377  f13_release_signoff
e13    ea1606d   10     respin sign-off  +1.317    0        +0.174    —           0      28,885  391,377  f13_release_signoff, e13
h9     ea1606d   10     grade sign-off   +0.437    0        +0.198    —           0      29,171  395,389  f13_release_signoff
c5     1a455c6   10     CI               —         —        —         —           —      —       —        c2_ci_time
=====  ========  =====  ===============  ========  =======  ========  ==========  =====  ======  =======  ======================

Runs h1 to h7 belong to the 100 MHz grade, timed at 10.0 ns. h1 times release 1.6's base and h6 its respin at the grade's period with the flow's extracted wires (``make timing-classes``), and h5 the grade's layout with the 82.5 MHz port budgets in ns; their slack and hold are the flow's. h2 and h3 are the grade's two attempts, judged by sign-off's slack and electrical checks (h2 failed electrical on three slews, run record h2), and h4 and h7 its whole sign-off. Run c3 is CI on a fresh clone with the grade's part (run record c2, section Release 1.7).

Runs p5a to p5m are the floorplan's attempts at the outline of release 1.6, and k5a to k5g the clock tree's on p5g's placement; p5a to p5g and k5a to k5g ran with settings on the command line over the commit named (their figures are in run records p5 and k5). From p5h on, slack and hold are sign-off's, from its slack and electrical checks alone.

Run e9 is the equivalence checker's proof of both respin stages on their layout netlists, with the clock tree's gate copies merged into their gates (run record e9). Runs e9b and e9c are the same proof on the release 1.6 base, first as it stood, when the lockout stage ended without an answer, and then with the unused spare flops tied off in the proved copy. Run e9d is the proof on the re-cut respin of run record e10, in two steps through each stage's synthesized netlist, since the single step again ended without an answer on the lockout stage.

Runs e10a to e10d are the respin's cuts on the base of release 1.6, judged by sign-off's electrical, slack and frozen checks, and e10d also by its equiv, antenna, routing, drc and lvs checks (run record e10).

Runs n4 and n5 place releases 1.4 and 1.5 again at the flow's seed, and n5d places release 1.5 at a placement density of 0.56. Their runs at seeds 2 and 3 are in run record n1 to n3.

Runs k4a to k4i are the clock tree's trials for the gated registers of release 1.5, and e8a to e8g the respin's cuts on its base, judged by sign-off's electrical, slack and frozen checks (their figures are in run records k4 and e8). Runs k3p1 to k3f3b are the clock power trials of release 1.4, judged by the clock check and sign-off's power, and from k3s1 on by sign-off's clocks, electrical and slack checks (their figures are in run record k3); k3d is the release's tree rebuilt at a higher placement density for the clock check alone. Runs k1a to k1g3 are the clock tree's attempts on one placement, judged by the clock check at the placement's estimate or routed (their figures are in the record); k2 is the base rebuilt at a higher placement density for the clock check alone.


Three studies read the timing of run f2 without a new layout: t1 (worst paths by class, and why the flow's +0.313 ns reads +1.293 ns at sign-off), t2 (the causes of the +0.087 ns hold at ff, a proposed hold margin, and the paths that the respin's spares join) and t3 (slews at the memory pins against the 0.04 ns end of their tables).

Run b2 is the whole sign-off of the base rebuilt for the status fault, the launch-stage flag register, the 0.13 ns hold margin, buf_8 memory-input buffers and the decoder's spare groups. It failed only the record check, because its figures moved from run f2's. The flow's own report of that layout reads -0.30 ns, on a path from test_mode that sign-off does not time.

Runs r19a to r19h are the trials of the wire stage and e12a to e12f the respin's cuts on the base of release 1.8, each judged by sign-off's electrical check (run records r19 and e12).

Run v7 is the bench of the base, the splice copy and the respin with the cases of the three RTL changes of e335b5c, which also ran on the RTL of 1eff37d, where they fail (run record v7). Runs e13a to e13d are the respin's cuts on the base of release 1.9, judged by sign-off of the respin and the respin's own checks; e13 is the release's respin sign-off (run records e13 and f13). Run v8 is case frametail on the base, the splice copy, the respin and a BANDS 6 copy of the respin, on the RTL of 9ddc05c, where it fails, and of a32e584 (run record v8).
