Run 13: cfg_clk feed of LVT buffers, new netlist
================================================

Stage reached: GDS. The RTL had changed, so the build synthesized again
(47,762 cells, one more register) and placed from the start. The cfg_clk
feed now uses the tree's own ``BUFx12`` LVT.

The two trees now stay together at FF as well as at SS:

===============================  ==============  ==============
Mean arrival at the flops        Run 11          Run 13
===============================  ==============  ==============
core_clk, SS                     247.1 ps        248.1 ps
cfg_clk, SS                      248.7 ps        245.7 ps
core_clk, FF                     140.9 ps        141.9 ps
cfg_clk, FF                      157.0 ps        150.2 ps
===============================  ==============  ==============

The memory offsets came out at 97.9 to 102.6 ps at SS and 46.0 to 54.7
ps at FF, the insert key at 49.6 and 23.2 ps. Timing in the flow was
+138.1 ps of setup at SS and +6.9 ps of hold at FF, and the router closed
with no violation. Hold buffers were 2,860 (2.87%), SLVT 1.3%.

On this placement the global router again ended with two gcell edges one
track over its derated capacity, at the east edge of bank 2, with a fifth
of every layer held back. The fifth was therefore not enough on its own.
We did not run sign-off on this layout.
