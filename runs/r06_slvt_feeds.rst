Run 6: SLVT feed buffers
========================

Stage reached: clock tree with repair. Feeds of ``BUFx12`` SLVT, and a
search that weighs the wire of each stage by the square of its length.

Six memories came within 12 ps of plan. The counter memory, the farthest
from the port, still arrived 21 ps late:

=================  =========  =========
Memory             Run 5      Run 6
=================  =========  =========
``u_list_mem``     98.8 ps    106.0 ps
``u_desc_bank0``   99.5 ps    101.8 ps
``u_desc_bank3``   71.3 ps    97.1 ps
``u_header_mem``   62.9 ps    88.8 ps
``u_count_mem``    51.4 ps    78.0 ps
=================  =========  =========

The insert key was 49.7 ps early. Hold buffers were 1,508 (1.51%) and the
SLVT share 1.0%.

Decision: the feeds use ``BUFx16f`` SLVT, which drives the long stages
harder, and the search tries up to ten choices of up to six stages (run 7).
