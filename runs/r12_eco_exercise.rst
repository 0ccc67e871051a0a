Run 12: the ECO's repair path, forced
=====================================

Stage reached: ECO, in a scratch copy of run 11's routed database under
another flow variant. Nothing from this run went on.

No routed run so far had a setup or hold miss, so the ECO had never gone
past its offset trim. We ran a copy of the ECO script that treats the
layout as failing, with a hold margin of 25 ps, to see that the repair,
the incremental routing and the extraction after it work.

Repair added 6,305 hold buffers. The router had already taken the wires
off every net that repair touched, so the ECO's own pass found none left
to remove (it stays for other routers). Detailed routing of the changed
nets went from 497 violations in its first pass to none in its fifth, and
the whole ECO took 28 s.

==========================  ==============  ==============
Figure                      Before          After
==========================  ==============  ==============
Hold WNS, SS                +24.9 ps        +43.8 ps
Hold WNS, FF                +8.6 ps         +26.4 ps
Setup WNS, SS               +118.7 ps       +119.5 ps
Router violations           0               0
==========================  ==============  ==============

The hold buffer share after this run was not measured. The forced copy is
not part of the flow.
