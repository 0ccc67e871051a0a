Run 5: one trunk buffer at the port
===================================

Stage reached: clock tree with repair. The feeds start from a trunk buffer
placed at the core_clk port.

The mean at the flops stayed at 262 ps, but the memories at the east end
of the bank row could not be reached in time. A ``BUFx12`` (LVT) stage
takes 30 to 36 ps at SS, and the counter memory is about 220 um of wire
from the port, so the best chain arrived at 210 ps against a target of
163 ps:

=================  =========  =========
Memory             Run 4      Run 5
=================  =========  =========
``u_list_mem``     87.3 ps    98.8 ps
``u_desc_bank0``   91.5 ps    99.5 ps
``u_desc_bank3``   98.5 ps    71.3 ps
``u_header_mem``   83.6 ps    62.9 ps
``u_count_mem``    75.0 ps    51.4 ps
=================  =========  =========

Hold buffers fell to 1,580 (1.58%). The search also tried only chains of
two stages for the far memories, because its delay model grew linearly
with the stage count, while a long wire costs more than a buffer.

Decision: the feeds use SLVT buffers, and the search prices a stage's wire
by the square of its length (run 6).
