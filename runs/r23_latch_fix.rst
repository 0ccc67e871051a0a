Run 23: the netlist after the last RTL changes
==============================================

Two RTL changes came from verification after run 22. A latched
``bytes[63:32]`` read whose handshake fell in the cfg cycle in which
``core_ready`` dropped still ended OKAY with the latched word, while a
packets read at the same moment ended with SLVERR. ``+test=latch_reset``
sweeps the read against the fall of ``core_rst_n`` and failed at 12
offsets, one cfg cycle wide:

::

   offsets (ps) -1150 -950 -750 -550 -350 -150 50 250 450 650 850 1050:
   packets read refused at once, latched high word answered OKAY

The latch now also needs ``core_ready``. The second change moves the send
rule that the walker's formal proofs assume into ``rtl/fhs_walker.sv`` as
an assertion, which synthesis drops. Synthesis ran again (47,836 cells,
from 47,755), equivalence with the RTL passed, and the flow ran from the
floorplan.

=================================  ==================  ==================
Figure                             Run 22              Run 23
=================================  ==================  ==================
Setup SS / FF (flow, ps)           +108.3 / +370.6     +114.8 / +422.1
Hold SS / FF (flow, ps)            +27.4 / +10.3       +29.8 / +9.0
Sign-off setup, func SS (ps)       +116.7              +132.6
Sign-off hold, func FF (ps)        +9.2                +8.0
Sign-off hold, shift FF (ps)       +9.2                +7.8
Overflow, router DRC               1, 0                1, 0
Standard cells (um2)               7,980               7,935
core_clk insertion SS / FF (ps)    303.7 / 173.9       313.0 / 179.5
Insert-key offset FF (ps)          22.9 to 24.6        14.6 to 15.9
Hold buffers, SLVT                 2.65%, 1.52%        2.40%, 0.76%
=================================  ==================  ==================

The full sign-off of run 23 gave SIGNOFF PASS with 29 checks passed,
the lock included. It was run from a checkout of commit eedf347, which
has the RTL fix but not yet the three new tests, so its coverage (99.7%
of lines, 99.5% of branches) is lower than with them. Every own check
passed on the same layout. The insert-key offset at FF came out 12.4 ps
under its plan of 27 ps, inside the 15 ps allowed but with little to
spare. We have not traced why it moved from run 22.
