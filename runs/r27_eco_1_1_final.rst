Run 27: the release 1.1 ECO with the final RTL change
=====================================================

Stage reached: GDS of the flow variant ``eco_1_1``, then sign-off of the
1.1 configuration without the function group and the faults
(``signoff run signoff/schio_fhs_1_1.toml -j 8 --only
logic,timing,layout,decks,goals``). The start is run 24's database as
``make gds`` rebuilt it in the main build, whose ``6_final.def`` has the
released MD5 sum (``make eco-start-check``).

Run 26 took the first draft of the RTL change. The final one, after the
review, adds ``FRAME_SIZE`` (a write decode, a read-back word and the merge
into the written copies) and the named pop-to-first-beat assertion, which
synthesis leaves out. Its netlist has 47,887 cells and 11,527 registers.

What failed
-----------

The first ECO of the final netlist stopped in placement::

   [WARNING DPL-0006] Site aligned check failed (15).
    _056220_
    ...
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The 15 cells were new gates of the 1.1 netlist. The two syntheses number
their gates alike, and ``update_netlist`` kept the new netlist's names, so
15 new gates came with the names of 1.0 gates that it had just removed.
The script locks every cell whose name it saw at the start, so these were
locked in the unlegalized places that ``update_netlist`` gives. With the
draft netlist of run 26 no name had met a removed one. A new cell whose
name, master or place differs from the start's cell of that name is now
renamed ``eco_NAME`` before placement (``FLW-1006``), so that the frozen
check sees a removed cell and an added one.

Results
-------

================================  ===================  ===================
Figure                            Run 26 (draft)       Run 27 (final)
================================  ===================  ===================
Register inputs with a new        113                  110
signal (``ECO-0020``)
Cells added, removed              274, 95              408, 73
Cells resized, moved              0, 0                 0, 0
Nets rerouted, ECO's count        614                  783
Nets rerouted, sign-off's count   719                  885
Router violations                 0 left               0 left (251 in the
                                                       first pass)
Flow setup WNS, SS / FF           +174.5 / +427.4 ps   +154.1 / +427.3 ps
Flow hold WNS, SS / FF            +30.5 / +11.8 ps     +30.5 / +11.8 ps
================================  ===================  ===================

Of the 408 added cells, 34 are the new scan flops, 102 ``INVxp33`` and 20
tie cells that ``update_netlist`` puts in to mend kept gates, and the rest
logic and repair buffers. Sign-off's figures of the run:

- Setup WNS, func SS / TT / FF: +169.4 / +388.9 / +445.8 ps. The worst SS
  path runs from ``u_builder.u_merge.mac_tvalid`` to
  ``u_builder.builder_pop_ok``, as in run 26, since the new
  ``builder_idle`` logic loads ``mac_tvalid``. 1.0 had +229.0 ps at SS.
- Hold WNS, SS / TT / FF: +30.5 / +20.0 / +11.8 ps, as in 1.0.
- Shift setup SS / TT / FF: +977.0 / +1063.3 / +1112.0 ps.
- frozen: ports, pins, pin order, outline, placement and clock tree pass,
  with 73 removed cells and 34 added clock sinks excepted.
- equiv, rtl, structure, crossings, placement, grid, routing, drc (0 on
  its sample of 56 of 276 windows), lvs, electrical, clocks, parasitics,
  corners, sdc, constrained and exceptions pass. IR drop 2.5% (15.75 mV),
  power 51.5 mW. goals failed only because the bench did not run.

The own checks on the ECO's layout (scan, reset on the RTL and the netlist,
clock tree, cell mix, skew schedule, store queue) pass. The clock check
gives a ``cfg_clk`` spread of 10.7 ps at FF (9.9 ps in 1.0) and the
offsets of 1.0: memories 48.0 to 53.9 ps at FF, insert key 25.3 to 27.9 ps.
Not run here: the bench, coverage, mutants, gate simulation, the faults
and the pin skew check, which the record and release runs do.
