p4: memories in columns with an upright logic band
===================================================

Runs p2 and p3 kept the logic in a band between two rows of memories. This run tried the other way to lay out nine memories on the goal outline: memories stacked in columns, with the logic in a band that stands upright between them, so that the channels between stacked memories open onto the band.

A column of three line buffers is 1,339.4 um high and leaves 15.2 um of the core's 1,354.56 um for the two pin channels it needs, so line buffers stand in pairs, one against the south edge with its pins facing north and one against the north edge facing south. V needs a channel on each data edge. The only stack of three with two channels of 40 um or more is R4, V and S (1,260.5 um of memories, 47.0 um a channel), where each of V's data edges shares a channel with the pins of its neighbour. The arrangement is therefore four columns, D0 and D1, R0 and R1, then the band, then R2 and R3, and R4, V and S at the east edge with V's 30 um clearance (`make outline-trial TRIAL=columns`, commit de314fd, build/flow-trial-columns).

.. code-block:: text

    D1      R1   |        |   R3     S
                 |  logic |          V
    D0      R0   |  band  |   R2     R4

The band needs about 465 um of width, which spreads the area that the logic took in r18's band (about 1,400 x 450 um) over the core's full height. The script found that the memory columns alone are wider than the core:

.. code-block:: text

   [INFO FLW-0992] columns: 2049.00 um of memories, 2 gaps of 60 um, V's clearance 30 um, a band of 465 um: 2664.00 um
   [ERROR FLW-0993] The columns need 2664.00 um of core width and the core is 2034.12 um; the memories alone take 2049.00 um.

Turning the line buffers on their side (446.46 um wide) would leave 11.6 um for every gap and the band together, and turning V would give it data edges on both long sides of its column, so no orientation helps.

To check the script itself, we ran it once on a core 2,665 um wide (build/flow-trial-columns-wide), where it placed the memories and the flow finished placement. The upper and lower channels beside V came out at 44.1 and 38.9 um on the 6.9 um grid. That outline is a die of 3.69 mm2, more than r18's 3.05 mm2, and its global route was not run.

==============================  ===============  ===============  ===============
Figure                          r18              p2               p4
==============================  ===============  ===============  ===============
Core (um)                       2,115 x 1,409    2,034 x 1,357    2,034 x 1,355
Memory width in columns (um)    —                —                2,049.0
Core width needed (um)          —                —                2,664
Stage reached                   GDS              macro place      macro place
Utilization                     36.6 %           not placed       not placed
==============================  ===============  ===============  ===============

Columns cannot stand on the goal outline, by 14.9 um before any gap or band, so nothing past the macro placement was reached and no routing figure exists for this arrangement.
