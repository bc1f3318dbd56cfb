Runs
====

One row per run that reached a result. Slack is at ss_100C_1v60 with 5% derate unless the record says otherwise. Cells are placed standard cells without taps, and area is the standard-cell area with taps in um2, as utilization counts it.

=====  ========  =====  ==============  ========  =======  ========  ==========  =====  ======  =======  ======================
Run    Commit    BANDS  Stage reached   WNS (ns)  TNS      Hold WNS  Overflow    DRC    Cells   Area     Record
=====  ========  =====  ==============  ========  =======  ========  ==========  =====  ======  =======  ======================
s1     4cc508c   8      synthesis       +0.04     0        —         —           —      17,096  —        s1_first_synthesis
p1     6c4e89a   8      detailed place  +0.263    0        —         8 edges     —      21,689  366,803  p1_placement
=====  ========  =====  ==============  ========  =======  ========  ==========  =====  ======  =======  ======================
