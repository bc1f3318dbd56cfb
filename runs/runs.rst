Runs
====

One row per run that reached a result. Slack is at ss_100C_1v60 and hold at ff_n40C_1v95, with 5% derate; the flow's own figures for s1 to r18, sign-off's for f1 to f3 and b2. Overflow counts gcell edges over the adjusted capacity. Cells are placed standard cells without taps, and area is the standard-cell area with taps in um2, as utilization counts it. A commit marked * had later-stage scripts that were not yet committed.

=====  ========  =====  ==============  ========  =======  ========  ==========  =====  ======  =======  ======================
Run    Commit    BANDS  Stage reached   WNS (ns)  TNS      Hold WNS  Overflow    DRC    Cells   Area     Record
=====  ========  =====  ==============  ========  =======  ========  ==========  =====  ======  =======  ======================
s1     4cc508c   8      synthesis       +0.04     0        —         —           —      17,096  —        s1
p1     6c4e89a   8      detailed place  +0.263    0        —         8 edges     —      21,689  366,803  p1
r1     6c4e89a*  8      GDS             +0.273    0        +0.092    92 edges    120    24,454  410,594  r1
r18    38074f8   10     GDS             +0.313    0        +0.111    414 edges   0      24,955  413,112  r18
v1     953645d   10     mutants         —         —        —         —           —      —       —        v1
p2     841bbdf   10     macro place     —         —        —         —           —      —       —        p2
p3     de314fd   10     global route    +1.325    0        —         1726 edges  —      23,180  391,106  p3
p4     de314fd   10     macro place     —         —        —         —           —      —       —        p4
f1     0e1d281   10     sign-off        +1.293    0        +0.087    —           0      24,955  413,112  f1 to f3
f2     de4ac67   10     sign-off        +1.293    0        +0.087    —           0      24,955  413,112  f1 to f3
f3     ba36b51   10     sign-off        +1.293    0        +0.087    —           0      24,955  413,112  f1 to f3
b2     8e4f270   10     sign-off        +1.917    0        +0.109    —           0      25,223  414,455  b2
e1     1521d34*  10     respin ECO      -2.198    —        —         —           —      24,955  413,112  e1
f4     71c2c05   10     sign-off        +1.917    0        +0.109    —           0      25,223  414,455  f4
e2     71c2c05   10     respin sign-off +0.899    0        +0.109    —           0      25,223  414,455  f4
=====  ========  =====  ==============  ========  =======  ========  ==========  =====  ======  =======  ======================

Three studies read the timing of run f2 without a new layout: t1 (worst paths by class, and why the flow's +0.313 ns reads +1.293 ns at sign-off), t2 (the causes of the +0.087 ns hold at ff, a proposed hold margin, and the paths that the respin's spares join) and t3 (slews at the memory pins against the 0.04 ns end of their tables).

Run b2 is the whole sign-off of the base rebuilt for the status fault, the launch-stage flag register, the 0.13 ns hold margin, buf_8 memory-input buffers and the decoder's spare groups. It failed only the record check, because its figures moved from run f2's. The flow's own report of that layout reads -0.30 ns, on a path from test_mode that sign-off does not time.
