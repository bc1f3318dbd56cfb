p2: the outline that 46% would give
===================================

Runs p1 and r18 placed the block at 33.9% and 36.6% utilization in the planned core of 2,115 x 1,409 um. This run tried the outline that the measured area of r18 gives at 46%: 395,807 um2 of cells and taps need 860,450 um2 of free core, and with the macros' 1,898,163 um2 that is a core of 2,034 x 1,356 um at 1.5:1. The flow was run through placement in a build folder of its own with only the two outline settings changed (commit 841bbdf).

Both macro rows still fit, with gaps of 62.8 um (south) and 71.0 um (north), but the middle band is 457 um high and V is 416.5 um, so its channels shrink to less than half of what p1 had:

.. code-block:: text

   [INFO FLW-0912] channels beside V: 18.16 um below, 22.74 um above
   [ERROR FLW-0904] A channel beside V is 18.16 um, outside 40 to 60 um; change the outline.

With the channel bound lowered to 15 um for this trial alone, the macros were placed, but the encoder pins no longer fit at the channel mouths on the east edge:

.. code-block:: text

   [ERROR FLW-0905] 12 pins do not fit on the east edge between 902.80 and 915.54 um.

==============================  ===============  ===============
Figure                          r18              p2
==============================  ===============  ===============
Core (um)                       2,115 x 1,409    2,034 x 1,356
Channels beside V (um)          45.8, 43.4       18.2, 22.7
Lower west mouth at placement   82.6 % (p1)      not reached
Utilization                     36.6 %           46 % planned, not placed
==============================  ===============  ===============

The lower west mouth already used 82.6% of its capacity at 45.8 um in p1, so a channel of 18 um cannot carry V's buses, and the encoder pins that the plan puts at the mouths have no room. The 46% target conflicts with V's channels at this logic size, so the outline stays at r18's and the miss stays listed with its figure.
