Run 22: scan chains end on reset flops
======================================

The four-state reset simulation of run 21's netlist left three scan outputs
unknown after reset:

::

   FAIL  scan_out[0] unknown in 12 of 400 samples, first at 11.171 ns
   FAIL  scan_out[1] unknown in 14 of 400 samples, first at 11.171 ns
   FAIL  scan_out[4] unknown in 400 of 400 samples, first at 11.171 ns

The stitch had ended those chains wherever the location walk ended, on data
flops that no reset clears (``u_intake.accept_data[46]``,
``u_intake.c2_desc[92]`` and ``u_builder.u_merge.skid_data[53]``). In
functional use ``scan_out`` shows the last flop of its chain, so it followed
those flops' unknown contents.

The stitch now ends each chain on a flop that the reset clears. It traces
each flop's D input back through buffers and inverters to the gate that
drives it, and takes the flop as reset when that gate reads the output of
one of the three reset synchronizers. The reset flop nearest the end of the
walk moves to the end of its chain, which lengthens one link. The flow ran
again from the first placement.

The shift check also runs a second time now, with the 51 capture points
whose hold the shift constraints cut held unknown: the first stages of the
air-domain synchronizers and the functional inputs of ``frame_time``. Every
chain shifted exactly. A case that holds the scan input of an air-domain
flop unknown as well fails chain 7, as it must.

=================================  ==================  ==================
Figure                             Run 21              Run 22
=================================  ==================  ==================
Reset check, netlist               3 outputs unknown   passed
Shift check, capture points X      not run             passed
Setup SS / FF (flow, ps)           +119.3 / +408.6     +108.3 / +370.6
Hold SS / FF (flow, ps)            +26.2 / +6.3        +27.4 / +10.3
Sign-off setup, func SS (ps)       +125.3              +116.7
Sign-off hold, func FF (ps)        +8.0                +9.2
Overflow, router DRC               1, 0                1, 0
Standard cells (um2)               7,982               7,980
core_clk insertion SS / FF (ps)    318.3 / 184.7       303.7 / 173.9
Hold buffers, SLVT                 2.94%, 1.11%        2.65%, 1.52%
=================================  ==================  ==================

The full sign-off of run 22 gave SIGNOFF PASS with 28 checks passed. It
was run from a separate checkout of commit 505925c, where the locked
limits were not at hand, so its lock check read N/A. Every own check
passed on the same layout.
