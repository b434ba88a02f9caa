Release 1.1 run
===============

Release 1.1 comes from a clean clone of commit ``8fb32c8``. ``make
signoff`` rebuilt release 1.0 from the RTL to the GDS and its views, signed
it off, ran its own scripts and read its views back, then applied ECO 1,
signed it off, ran the ECO's equivalence step, its own scripts and the
read-back of release 1.1's views. ``signoff run ... --release`` then ran
the release bars for both configurations on the same build. Nothing was
listed as pending.

.. code-block:: text

   Utilization 54.1% of the core, as scanned
   SIGNOFF PASS whinchat_sopt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed
   checks: 6 passed, 0 failed
   Views readback: PASS (release 1.0, largest difference 0.53 ps)

   registers: 6426, the same as synthesis of the patched RTL
   ECO: release cells moved 0, resized 0, removed 1
   ECO: cells added 106, of them 8 flops and 1 hold buffers
   ECO: new paths as routed: setup 543.5 ps, hold 17.9 ps
   PASS  frozen       6 of 6 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS whinchat_sopt_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted 906 compare points are not decided
   equivalence exit 2
   checks: 8 passed, 0 failed
   Views readback: PASS (release 1.1, largest difference 0.53 ps)
   make signoff exit 2 after 5593 s

.. code-block:: text

   signoff run signoff/whinchat_sopt.toml --release          (1543 s)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS whinchat_sopt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/whinchat_sopt_eco1.toml --release     (1737 s)
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS whinchat_sopt_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's database is the same, to the byte of its DEF, as that of the
first sign-off of the ECO at ``ab871c9``, and release 1.0's figures are
those of its own release run at ``b262ee3`` (record 20 of 20). ``make
signoff`` ended with exit 2 because of the ECO's equivalence step alone,
which has no answer (run record "ECO 1"). At this commit ``make signoff``
did not yet run the proof of the patched RTL's synthesis, so ``make
eco-synthesis-equivalence`` ran in the same clone beside it: equivalent, in
under a minute.

The machine also ran CI (``.ci/run`` with an empty home) on a clean clone
of the same commit beside the release run: 7 steps passed and none failed,
in about 29 minutes on a machine that the release run kept busy.
