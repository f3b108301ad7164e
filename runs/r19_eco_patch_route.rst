r19: the ECO stage's patch route
================================

Since r09 a patch route of the ECO stage, which routes only the changed nets, counted
over a million markers in its first pass (r09, and r10 with the guides of unchanged nets
cleared), so the stage took every wire off and routed the whole block again when it had
something to repair (57 minutes in r12). This run found the cause and gave the stage a
patch route. It is a set of trials on r17's routed database, which r18 rebuilt byte for
byte, in build folders of their own; the release is not changed by it.

Cause
-----

The stage extracted the route in its own session before it repaired and routed. A count
of every signal net's wire on r17's route, before and after ``extract_parasitics`` in one
session:

.. code-block:: text

   before:           96,966 nets, 4,784,587 wire entries, 188,934 patch rectangles
   after extraction: 96,966 nets,   875,079 wire entries,       0 patch rectangles
   nets whose wire changed: 96,966 of 96,966

Extraction rewrites every wire of the session and drops the router's patches, as the
final stage's comments already said of its own database. A router started after that
sees the whole block damaged, not just the changed nets.

Fix
---

The route is now extracted in a session of its own (``flow/extract.tcl``, make stage
``10_rcx``, which writes ``10_route.spef``). The ECO stage reads that file, repairs, takes
the wires off the nets of new and resized cells only, and routes with the rest of the
wires in place. It still fails when the route leaves more markers than the main route
did. The extraction for the stage's closing report comes after its checkpoint is written,
as before.

Trials
------

The stage as committed, on r17's route (``make eco`` in a build folder with copies of the
work area's checkpoints and stamps):

.. code-block:: text

   10_rcx 29 s      10_eco 70 s
   routed, extracted   slow setup WNS 18.3 ps   fast hold WNS 2.1 ps
   no violation, no change

The SPEF equals the one that the stage used to write, but for its date, and the stage's
checkpoint is byte for byte the old stage's, so r18's figures stand for this flow too.

The route has nothing to repair, so the repair branch was run with a hold margin of 6 ps
in place of 3 ps, which gives it work. First a trial script with the same steps, then the
committed stage with only the margin and the no-violation exit changed:

.. code-block:: text

   trial script:    12 cells new or resized, 24 nets of changed cells
                    router passes 243, 242, 242, 6, 0 markers
                    detailed route 1,889 s with pin access, peak 38.3 GB
                    after, extracted: slow setup +18.2 ps, slow hold +28.1 ps, fast hold +6.6 ps
   committed stage: 12 cells new or resized, 0 threshold swaps
                    patch route: 24 nets of changed cells, 0 wires taken off
                    router passes 243, 242, 242, 6, 0 markers; router markers 0, 0 left by the main route
                    detailed route 17.5 minutes, peak 38.1 GB; stage 21 minutes
                    after, extracted: slow setup +18.2 ps, slow hold +27.6 ps, fast hold +6.5 ps

The markers of the first passes were metal spacing on M1 (80) and M2 (162), spread over
the die, as the router in a fresh session checks the wires it is given; they cleared in
the fourth pass. Repair had already taken the wires off the 24 nets that it split, so no
wire was taken off by the stage. The committed stage's patch route took 17.5 minutes (the trial's 31, on a
busier machine) against the 57 minutes of the whole-block route in r12, most of it in the
first two passes over the die.

Sign-off on the patch route
---------------------------

The committed stage's result went through the final stage and GDS in a build folder of
its own, and ``signoff run --only routing,drc,lvs,slack`` judged it (build/signoff/eco_trial):

.. code-block:: text

   PASS  lvs          0 of 97004 nets open, 0 shorts, 0 of 316 ports unlabelled
   PASS  slack        setup/func/SS +18.2 ps; hold/func/SS +27.7, TT +18.1, FF +6.6 ps
   PASS  drc          ran 258 rules, no marker
   PASS  routing      0 of 97002 signal nets open, 0 shorts, 0 violations
   SIGNOFF PARTIAL sinr (not signed off): 4 passed

The other checks were not run on it, since this database is a trial with a hold margin
that the flow does not use; it is not the release.
