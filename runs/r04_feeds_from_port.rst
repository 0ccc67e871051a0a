Run 4: buffer chains from the clock port
========================================

Stage reached: clock tree with repair. Each offset group now has a chain of
one to four ``BUFx12`` (LVT) stages, the first beside its source, tried
against the target one choice at a time on the placed wires.

All memories picked the port net as source, and the seven first stages
loaded the port's driver (``BUFx4``, as the SDC sets it), which slowed the
whole tree by 19 ps. The offsets were therefore set against a mean that
then moved:

=========================  ==============  ==============
Figure                     Run 3           Run 4
=========================  ==============  ==============
Mean at the flops, SS      277.9 ps        276.5 ps
Spread at the flops, SS    50.7 ps         29.7 ps
Memory offsets, SS         49.8 to 99.6    75.0 to 98.5 ps
Insert-key offset, SS      55.1 ps         48.0 ps
Hold buffers               1,849           1,678 (1.67%)
=========================  ==============  ==============

The spread came back to the tree's own 30 ps, since no tree net now
carries a long stub.

Decision: one trunk buffer at the port drives all memory feeds, so that
the port sees one more input (run 5).
