Run 41: release 2.1 rebuilt with the TT views
============================================

After release 2.1 the project gained a proof of the fix outside a cfg reset,
``make ir-feed`` and hand-off views at TT. None of these touches the RTL,
the layout scripts or sign-off's configuration, so the release should come
out as run 39 did, with two more models and two more constraint files. Run
41 is ``make release`` of commit 67a1726 from a clean clone, on 8 threads,
in 4,358 s (73 minutes).

::

   PASS  frozen       5 of 5 items passed, 345 s
   PASS  faults       11 of 11 items passed, 918 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS schio_fhs-2.1: 30 passed; not applicable: lock, antenna, rebuilt, levels
   PASS  build/formal/fix_window
   PASS  build/formal/fix_regs
   PASS  build/formal/fix_regs_reach
   PASS  func TT: slack of all 1456 port-path endpoints within 1.0 ps of sign-off's (largest difference 0.0008 ps)
   PASS  shift TT: slack of all 1468 port-path endpoints within 1.0 ps of sign-off's (largest difference 0.0014 ps)
   PASS  func TT clock-to-output is below SS on all 228 outputs with a clock arc in all three models
   HANDOFF CHECK PASSED
   func_tt shift_tt: new, release 2.0 has no such view to compare with

The run rebuilt release 2.0's DEF (4099fd5f) and the ECO's DEF of layout
run 36 (eed9023a). Sign-off gave 117 of its 118 figures exactly as in run
39, all but the simulation time, and the hand-off wrote the same four SS
and FF models as run 39 and the same TT models as the first TT run on run
39's sign-off. The model comparison with 2.0 again found 6 tables at SS and
4 at FF moved by 1 ps or more in each mode.

The clone had no locked limits beside it, so sign-off's ``lock`` was not
applicable here, where run 39 passed it. The limits file itself is the one
that run 39 compared, and the ``record`` check matched all 23 figures of
``runs/signoff.csv``. ``make ir-feed`` is not part of a release run.
