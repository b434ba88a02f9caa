Release 2.1 run
===============

Release 2.1 is the low-power four-lane block ``whinchat_sopt_l4lp``. The
run is ``make signoff SIGNOFF_ARGS="-j 8"`` in a clean clone of commit
``13be7a1`` placed beside the locked files, with ``build/`` a link to an
empty folder, followed by ``signoff run signoff/whinchat_sopt_l4lp.toml
--release -j 6`` on the level's build once its own sign-off had ended. The
release bars ran beside ``make signoff``'s later levels. Nothing was listed
as pending.

Verdicts
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       20 of 20 items passed
   figures: ... power_mw=33.298 period_ns=1 setup_slack_ns=0.014217 hold_slack_ns=0.008926 ...
   SIGNOFF PASS whinchat_sopt_l4lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: 8 passed, 0 failed
   gate_assertions: 12 runs passed, 2 bad gates failed on their assertions
   === l4lp-signoff: exit 0 after 2628 s
   signoff run signoff/whinchat_sopt_l4lp.toml --release -j 6      (2,521 s)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS whinchat_sopt_l4lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   SIGNOFF PASS whinchat_sopt_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === l4-signoff: exit 0 after 2180 s
   SIGNOFF PASS whinchat_sopt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === release-signoff: exit 0 after 1873 s
   SIGNOFF PASS whinchat_sopt_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release: exit 0 after 57 s
   rtl_guided: exit 0 after 60 s
   guided_reference: exit 0 after 1097 s
   checks: 8 passed, 0 failed
   === eco-signoff: exit 0 after 1776 s
   make signoff exit 0 after 8458 s

``git status --short`` in the clone was empty afterwards. Each level's own
scripts and the read-back of its views passed, and ECO 1's composed
equivalence chain passed beside its sign-off, its last job in 1,097 s
against the budget of 3,600 s.

The report lines that decided the level's goals:

.. code-block:: text

   Recovery: 0 cells downsized, 8131 swapped to LVT; setup 10.60 ps (from 32.66), hold 12.27 ps (from 12.10)
   pass shift hold 8.45 ps, floor 8.35 ps
   pass core_clk slow insertion 253.9 ps (limit 300), skew 37.3 ps (limit 60)
   pass core_clk fast insertion 151.9 ps (limit 300), skew 25.2 ps (limit 60)
   slvt_share: SLVT 3.6% of 62023 instances, limit 32%
   loop_latency: FIGURE loop_latency_cycles 21, limit 24, bench: BENCH PASS
   model slow: 650 port slacks compared, largest difference 0.52 ps (out_data[4] setup, ...)

Every level's record check passed 20 of 20, so the earlier levels kept
their recorded figures: release 2.0 at 37.35 mW with +38.6 ps of setup and
+10.5 ps of hold, release 1.0 at 34.93 mW with +37.99 ps and +7.90 ps, and
ECO 1 at 34.43 mW with +37.99 ps and +8.23 ps (review finding P3).

Figures
-------

==========================================  ==========================  ==========================
Figure                                      Release 2.0 (``3682a0a``)   Release 2.1 (``13be7a1``)
==========================================  ==========================  ==========================
power at the typical corner, workload       37.35 mW                    33.30 mW (goal at most 34.0)
clock network                               4.35 mW                     2.83 mW
registers                                   8.74 mW                     7.18 mW
combinational logic                         9.64 mW                     9.51 mW
SRAM macros, with 2 mW each fixed           14.62 mW                    13.77 mW
leakage, inside the above                   0.67 mW                     0.61 mW
setup, slow corner, func                    +38.6 ps                    +14.2 ps
hold, worst over modes and corners          +10.5 ps (shift, fast)      +8.9 ps (shift, fast)
static drop                                 1.73% (VSS), 1.29% (VDD)    1.71% (VSS), 1.26% (VDD)
cells synthesized, placed                   60,669, 64,799              57,350, 62,019
SLVT share                                  14.5%                       3.6%
clock insertion (slow), skew (slow)         206 ps, 26.2 ps             254 ps, 37.3 ps
mutants, all and control                    30 of 30, 18 of 20          29 of 30, 16 of 20
gate-level runs                             24 of 24                    24 of 24
==========================================  ==========================  ==========================

The layout is byte-identical to the one of the level's first full
sign-off, run in the working checkout with the content of ``13be7a1`` but
for ``runs/signoff.csv``, which that run wrote with ``--record``. The
record check of the release run compares its 20 figures with those.

CI
--

``.ci/run`` in a clean clone of ``13be7a1`` with an empty environment
passed 10 of 10 steps in 638 s, run at low priority beside the release
run's first level: the level's lock, design, bench, coverage and mutants
(468 s), its gate assertions (142 s), its flow through global placement
(213 s), equivalence (60 s), the early sign-off (254 s) and the floorplan
check (14 s), and the other levels' lock, design and bench (65, 77 and
117 s) with the lane benches (102 s).

Not done
--------

``l4lp/breakdown.py`` sorts release 2.0's instances by unit, and it stops
on the new registers of release 2.1 (``coef_sum_toggle``) because it has no
unit for them, so the by-unit table of release 2.1 was not written. The
by-group figures above are sign-off's own.
