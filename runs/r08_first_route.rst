Run 8: first route to GDS
=========================

Stage reached: GDS, then sign-off's slack, electrical and clocks checks.
Tree of run 7, routing with the platform's settings, final report on the
extracted layout. The whole flow took 4 min 59 s from an empty results
folder.

Timing met in the flow at both corners, and sign-off's slack and clocks
checks passed. Three things failed or came out thin.

The electrical check failed on port buffers::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: axil_wdata[2], axil_wdata[4], axil_wdata[7]

The placed DEF still had the buffer on each of these ports. Repair after
the tree rebuilt the logic behind them and folded the buffers in.

Hold was only 2.1 to 2.4 ps above zero at sign-off, against 4.4 ps in the
flow. At SS the worst hold path runs from a memory output straight into
its read register::

    hold/func/SS pass 0.002394 ns, u_counters.u_count_mem.g_128x64.u_macro/rd_out[59] to u_counters.read_word[59]$_DFF_P_/D

The memory clock arrives 100 ps early, its output comes 196 ps after that
at the early derate, and the capturing flop's late clock is at 276 ps.
The offset that helps the memory inputs costs this margin on the read
side, which the plan did not count. The flow kept 5 ps of hold margin.

Once extracted, the memory offsets had drifted by up to 9 ps from where
the tree set them on the placed wires, while the insert key held:

=================  =============  =============  =============
Offset             Tree (SS)      Global route   Extracted
=================  =============  =============  =============
``u_list_mem``     95.2 ps        101.0 ps       86.6 ps
``u_desc_bank1``   94.2 ps        99.3 ps        87.6 ps
``u_desc_bank0``   97.0 ps        101.2 ps       89.2 ps
``u_header_mem``   104.7 ps       111.5 ps       107.3 ps
``insert_key``     54.1 ps        60.0 ps        52.8 ps
=================  =============  =============  =============

All were still within 15 ps of plan, ``u_list_mem`` by 1.6 ps only.

==========================  ======================================
Figure                      Run 8 (extracted, flow constraints)
==========================  ======================================
Setup WNS, SS and FF        +120.0 ps, +381.0 ps (TNS 0)
Hold WNS, SS and FF         +8.4 ps, +4.4 ps
Sign-off setup and hold     +105.6 ps (func SS), +2.1 ps (shift FF)
Global route                2 gcell edges one track over the
                            derated capacity at the end
Router violations           0
Standard cells              55,863, 7,955.9 um2
Hold buffers                2,500, 2.54% of cell area
SLVT cells                  1.0%
core_clk insertion, spread  288.8 ps, 32.5 ps (SS)
Clock-pin slew at TT        26.7 ps (sign-off)
==========================  ======================================

Decisions for run 9: the port buffers are kept out of repair, repair keeps
10 ps of hold in hand, the memories aim 6 ps further early and the ECO
trims what routing leaves over by threshold swaps. The cfg_clk tree is
balanced to core_clk, as the plan asks.
