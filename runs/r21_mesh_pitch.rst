Run 21: supply mesh at half the pitch
=====================================

The full sign-off of run 20 passed every check but the static IR drop at
the slow corner:

::

   fail drop/VDD: 3.9011 % (at most 3), 24.6 mV at u_builder.u_header_mem.g_64x28.u_macro (161.635, 86.736)
   fail drop/VSS: 3.5717 % (at most 3), 22.5 mV at u_builder.u_header_mem.g_64x28.u_macro (161.635, 86.352)

The voltages that sign-off wrote for each pin showed an average drop of
only 1.8 mV. The worst points were the pins of the three small memories
(24.6 mV at the header memory, 14.5 mV at the list table, 14.0 mV at the
counter memory), and the standard cells around the header memory dropped
12 mV, against about 7 mV at the descriptor banks. Each small memory
draws 4.2 mW (2.2 mW from its view and 2 mW added by sign-off) over a
few square micrometres. Its current leaves the M5 straps over it on an M6
strap and runs along M6 up to 10.8 um to the nearest M7 strap, because
M7, M8 and M9 stood 21.6 um apart. About half of the drop was therefore
spread over the grid around the memory, and the rest on the narrow M5 and
M6 straps next to it.

We halved the pitch of the M7, M8 and M9 straps to 10.8 um, with the same
widths and offsets. That halves the longest M6 run to an M7 strap and
doubles the block's M9 supply pins (20 for VDD, 21 for VSS). M7 gives up
5% of its tracks to the straps. The flow ran again from the floorplan.

=================================  ============  ============
Figure                             Run 20        Run 21
=================================  ============  ============
Sign-off IR drop VDD / VSS         3.90 / 3.57%  2.45 / 2.50%
Flow's own drop VDD / VSS          2.35 / 3.17%  1.34 / 1.22%
Setup SS / FF (flow, ps)           +119.2/+402   +119.3/+409
Hold SS / FF (flow, ps)            +23.3/+7.7    +26.2/+6.3
Overflow, router DRC               1, 0          1, 0
Standard cells (um2)               7,999         7,982
core_clk insertion SS / FF (ps)    296.5/173.8   318.3/184.7
=================================  ============  ============

The flow's own drop leaves out the 2 and 5 mW that sign-off adds to each
memory. The worst point is still the header memory (15.5 mV). Timing is
the flow's figure on the extracted layout, with the memories'
typical-only views, and so an estimate. The full sign-off of this layout
is in runs/signoff.csv.
