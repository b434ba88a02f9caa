Release run
===========

Release 1.0 comes from a clean clone of commit ``b262ee3``, in which
``make signoff`` rebuilt every stage from the RTL to the GDS and the views,
ran the whole sign-off, the own scripts and the read-back of the views, and
``signoff run signoff/whinchat_sopt.toml --release`` then ran the release
bars on the same build. Nothing was listed as pending.

.. code-block:: text

   Utilization 54.1% of the core, as scanned
   Routed slack: setup 33.07 ps, hold 12.07 ps
   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
           pass all | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
           pass control | 90 % (at least 70), 18 of 20 caught
   PASS  ir           2 of 2 items passed
           pass drop/VDD | 1.3903 % (at most 2)
           pass drop/VSS | 1.6081 % (at most 2)
   PASS  goals        4 of 4 items passed
   PASS  record       20 of 20 items passed
   figures: ... die_area_um2=17427 ... power_mw=34.933 period_ns=1 setup_slack_ns=0.037991
            hold_slack_ns=0.007902 ... exceptions=17 excepted_endpoints=320
   SIGNOFF PASS whinchat_sopt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: 6 passed, 0 failed
   model typical: 530 port slacks compared, largest difference 0.53 ps

   signoff run signoff/whinchat_sopt.toml --release
   PASS  record       20 of 20 items passed
   SIGNOFF PASS whinchat_sopt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout, and so every figure of the layout, is the same as in the runs
at ``5db1c31`` and ``84d0ace``, because neither the netlist nor the
floorplan changed. What changed since the sign-off at the fixed outline is
the testbench (the ``core_copy`` run, which catches mutant 17, so the bench
and gate-level simulation have one run more), Liberty at the typical corner
and the read-back of every view, which ``make signoff`` now runs. The loop
latency of this run is recorded in ``runs/loop_latency.txt``, and the
layout picture of the project overview is this run's.

Not checked by this run: the SRAM's timing, power and drop rest on its
typical-only Liberty, so they are estimates; the mode ``shift`` is not
searched for crossings; the DRC deck ran on a sample of the die's windows,
as the sign-off notes; and four and five lanes were simulated and
synthesized only.
