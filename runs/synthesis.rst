Synthesis and the sorter depth
==============================

The plan sets ``SORT_DEPTH`` after the first synthesis, within 24 to 48,
to come nearest 50,000 cells. The first full synthesis (the RTL of the
first integration, flow constraints, slow corner) and a sweep of the depth
on that RTL gave:

==========  ======  =========  ==========================================
SORT_DEPTH  Cells   Registers  Note
==========  ======  =========  ==========================================
24          42,451             sweep
32          44,159  11,180     first full synthesis, the planned depth
40          46,373             sweep
48          47,991             sweep
==========  ======  =========  ==========================================

That is about 215 cells a sorter entry, close to the plan's 220. Depth 48
comes nearest 50,000 and was chosen. On the later RTL the counts were
43,674 cells at 32 and 47,939 at 48, and the netlist of the routed run 20
holds 47,762. The design therefore stays about 2,000 cells under the plan,
and the plan's estimate is corrected rather than the design padded. By
unit (hierarchical synthesis at depth 32), the descriptor store took 15,940
cells against 8,000 planned, mostly for its 16-entry write queue and the
free maps, while the builder took 9,477 against 16,000.
