Run 20: core resized for the SORT_DEPTH 48 netlist
==================================================

The layout check in CI failed on the floorplan utilization of run 19:

::

   FAIL  floorplan utilization 53% within 1 point (54.9% of 23328 um2)

The core of 216 by 108 um had been sized for the first netlist at
SORT_DEPTH 32 (43,762 cells). The netlist at SORT_DEPTH 48 holds 47,762
cells, so cells, taps and memories take 12,807 um2, which is 54.9% of that
core. At 53% they need 24,164 um2. The core height moves in steps of
2.16 um (whole rows, with the memories' top edges on the M4 pitch), so the
next 2:1 core is 220.32 by 110.16 um (408 rows), which gives 52.8%. The die
grows to 228.96 by 114.48 um. The macros keep their positions against the
north-west corner of the core, and the pin table was written again for the
wider edges.

The whole flow ran again from the floorplan in 4 minutes 40 seconds on 8
threads.

=======================  ===========  ===========
Figure                   Run 19       Run 20
=======================  ===========  ===========
Floorplan utilization    54.9%        52.8%
Setup SS / FF (ps)       +139.7/+369  +119.2/+402
Hold SS / FF (ps)        +30.5/+14.3  +23.3/+7.7
Overflow, router DRC     0, 0         1, 0
Standard cells (um2)     8,097        7,999
=======================  ===========  ===========

Setup and hold are the flow's own figures on the extracted layout, with
the memories' typical-only views, and so are estimates. The global router
left one track of overflow on one gcell edge, which the detailed router
resolved with no violation. The full sign-off of this layout is recorded in
runs/signoff.csv. It found the static IR drop over the 3% limit at the
small memories (3.90% in an earlier check of run 18, at the header
memory), which the next grid change must address.
