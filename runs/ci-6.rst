ci-6: CI on the release 1.2 declaration
=======================================

``.ci/run`` ran on a clean clone of e52e2d2, the declaration of release 1.2 (95424b5) and one
record commit after it, whose layout, flow, constraints and RTL are those of fa358e3, with an
empty HOME and no other run beside it. It exited 0 after 14.5 minutes (871 s).

::

   PASS  design       14 of 14 items passed
   PASS  bench        18 of 18 items passed
         note: the runs took 96 s in all; over 40 s makes gatesim and mutants slow
   base_netlist.v: OK
   Verdict: EQUIVALENT (exit 0)   (placed base netlist with the function patch, against the RTL)
   Verdict: EQUIVALENT (exit 0)   (logical ECO's netlist, against the RTL)
   eco-patch-bad: renamed stopped: eco patch: 0 registers named u_core.u_lms_engine.offered_ref, one expected
   eco-patch-bad: twice stopped: eco patch: the patch is applied already (eco_upd_offer_select or eco_upd_offer exists)
   SIGNOFF PARTIAL dragonet (not signed off): 3 passed; not applicable: lock, placement; ...

The bench's twelve runs took 96 s in all, against 68 s in ci-5 and the advice of 40 s.
