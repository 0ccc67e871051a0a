Run 9: offset allowance, ECO trim and cfg_clk balance
=====================================================

Stage reached: GDS. Changes from run 8, all at the clock tree or later:

- the port buffers are set dont_touch before the tree,
- repair keeps 10 ps of hold in hand (5 before),
- the memories aim 106 ps early on the placed wires,
- the ECO trims an offset that is over plan by more than 3 ps, moving
  stages of its feed from SLVT to LVT or RVT, which keeps every cell and
  wire in place,
- the cfg_clk root takes a feed from its port that waits for the
  difference of the two trees' means, so the two arrive together.

The first try of the ECO stopped, because the feed buffers are dont_touch
and the database refuses to swap the master of such a cell. The ECO now
releases each buffer for its own swap. The repeated run trimmed three
offsets, and all eight ended within 7 ps of plan at SS:

=================  ================  ================
Offset             Before the ECO    After the ECO
=================  ================  ================
``u_header_mem``   104.6 ps          98.6 ps
``u_desc_bank1``   105.4 ps          100.2 ps
``u_list_mem``     104.0 ps          98.5 ps
``u_desc_bank3``   93.0 ps           93.0 ps
``insert_key``     50.5 ps           50.5 ps
=================  ================  ================

The two trees met at SS (core_clk 248.2 ps, cfg_clk 250.1 ps), but at FF
the cfg_clk flops came 16.6 ps after core_clk (158.1 against 141.5 ps),
since the cfg_clk feed was of SLVT buffers and the tree of LVT ones. That
difference showed in run 11.

==========================  ==============  ==============
Figure                      Run 8           Run 9
==========================  ==============  ==============
Setup WNS, SS and FF        +120.0, +381.0  +109.7, +385.2
Hold WNS, SS and FF         +8.4, +4.4      +18.9, +6.1
Global route at the end     2 edges over    3 edges over
Router violations           0               0
Hold buffers                2.54%           3.03%
Memory offsets, SS          86.6 to 107.3   93.0 to 101.9
Insert key, SS and FF       52.8, 24.2      50.5, 22.1
==========================  ==============  ==============

The global router still ended with three gcell edges, all at the east
edge of bank 2, one track over the capacity that it keeps after holding
back a quarter of the tracks. That is taken up in run 11.
