Run 7: BUFx16f SLVT feeds
=========================

Stage reached: clock tree with repair. This is the tree that the later runs
build on.

Every offset came within 3 ps of plan at SS. Timing was read in a separate
session on the placed wires with the flow's constraints: setup +65.6 ps at
SS (the pacing credit, ``u_window.credit[45]``), hold +7.2 ps at FF.
From ``4_cts_clock.rpt``::

    core_clk flops  10879  mean  266.5  earliest  250.2  latest  279.9  spread  29.7  insertion  303.5 ps
    offset u_count_mem    pins   1  arrival  165.4  early by  101.1 ps (plan 100 at the slow corner)
    offset insert_key     pins  24  arrival  219.9  early by   46.6 ps (plan 50 at the slow corner)

=============================  ==================  ==================
Offset                         SS                  FF
=============================  ==================  ==================
Memories                       97.6 to 102.5 ps    43.1 to 54.7 ps
Insert key                     46.6 ps             21.5 ps
=============================  ==================  ==================

Hold buffers were 1,527 (1.53%), SLVT 1.2%. The cfg_clk tree's mean was
212 ps against 266 ps for core_clk, 54 ps apart, where the plan builds
them alike. Timing between the two met with over 400 ps of setup, so we
left that to the routed runs.
