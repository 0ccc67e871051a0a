Run 40: drop with the supplies fed at bumps
==========================================

Sign-off feeds each rail along the whole length of its M9 straps, which is
the case of a top grid that joins every strap. Run 40 is ``make ir-feed``
on the 2.1 layout (layout run 36, DEF eed9023a): three sign-off runs of the
power and drop checks, side by side on 4 threads each, with the supplies
fed only at assumed bump sites (``flow/ir_feed.py``, written into
``build/ir_feed``). Nothing was laid out again, and the power was the same
34.501 mW in each run. The runs took 16 minutes together.

::

   build/signoff/ir_bumps_50_16  VDD  1.6975 %  10.7 mV  at u_builder.u_header_mem.g_64x28.u_macro (161.635, 86.736)  (pass)
   build/signoff/ir_bumps_50_16  VSS  1.8065 %  11.4 mV  at u_builder.u_header_mem.g_64x28.u_macro (161.635, 86.352)  (pass)
   build/signoff/ir_bumps_50_0  VDD  2.1449 %  13.5 mV  at u_builder.u_header_mem.g_64x28.u_macro (161.635, 86.736)  (pass)
   build/signoff/ir_bumps_50_0  VSS  3.7589 %  23.7 mV  at u_builder.u_header_mem.g_64x28.u_macro (161.635, 86.352)  (fail)
   build/signoff/ir_bumps_100_16  VDD  3.114 %  19.6 mV  at u_builder.u_header_mem.g_64x28.u_macro (161.635, 86.736)  (fail)
   build/signoff/ir_bumps_100_16  VSS  2.8624 %  18 mV  at u_builder.u_header_mem.g_64x28.u_macro (161.635, 86.352)  (pass)

==============================  ==============  ==============  ==============
Feed, each rail                 Points VDD/VSS  Drop VDD        Drop VSS
==============================  ==============  ==============  ==============
Along every strap (run 39)      20 / 21 straps  1.24%           1.26%
50 um pitch, 16 um pads         72 / 36         1.70%           1.81%
50 um pitch, one point a bump   15 / 8          2.14%           3.76%
100 um pitch, 16 um pads        36 / 12         3.11%           2.86%
==============================  ==============  ==============  ==============

The worst point stays at the header memory, as in run 21. At a 50 um pitch
the VSS grid has 8 bumps over the die against 15 for VDD. With one point a
bump the nearest fed VSS straps lie 25 um west and 29 um east of the header
memory (x 136.62 and 190.62 um), so its current crosses to them on the
lower layers. Pads that also reach a second strap of their rail take that
drop back to 1.81%. The figures are for the top level (integration notes,
Feeding the straps), not a target of the block, since the chip's bump plan
is not known here. The ``(fail)`` marks are sign-off's judgement of the
3% limit on these assumed feeds, and the target's exit status counts only
a run that gives no figure.
