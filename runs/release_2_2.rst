Release 2.2 run
===============

Release 2.2 is the four-lane block with spare cells ``whinchat_sopt_l4sp``.
The run is ``make signoff SIGNOFF_ARGS="-j 7"`` in a clean clone of commit
``9897a75`` placed beside the locked files, with ``build/`` a link to an
empty folder, followed by ``signoff run signoff/whinchat_sopt_l4sp.toml
--release -j 6`` on the level's build once only ECO 1 was left. ``make
signoff`` ran the five levels two at a time. Nothing was listed as pending.

Spare stage
-----------

The spare stage ran after stitching on the globally placed design. The
grid script laid the staggered lattice over the rows and added a group
wherever a row point was more than 11 um from every grid point, taking
each time the place that reached the most such points and, among equals,
the one furthest from the other groups:

.. code-block:: text

   spare grid: 64 lattice and 24 extra groups, farthest row point 11.00 um from a grid point, 54954 points sampled
   Spares: 88 groups (64 on the lattice, 24 extra), 1760 cells, 178.3 um2, 2.05% of the cell area
   Spares moved by legalization: at most 1.84 um

With no shift of the lattice the script needed 99 groups (72 and 27), and
a first tie-break that took the lowest candidate put pairs of groups a
few um apart along the south edge. The shift of 7 um east and 8.5 um
north came from a search over shifts 2 um apart, then 0.5 um apart, in
which the totals ranged from 88 to 104 groups. The stage's area share
counts every cell but the taps, and the spare check's 1.98% counts the
standard cells without taps and fillers.

The first database left the spare flops' clock pins open. The stage took
only the pins that the library marks as signal pins, and ``CLK`` is a
clock pin. The shift simulation's clock watch and the spare check both
reported it on that database, and the stage now ties clock pins too.

Clock tree
----------

On the level's first placement the tree stage's SRAM balancing added one
BUFx2 ahead of three SRAM clock pins that were 18 to 21 ps early, and each
ended 63 to 73 ps late. The tree check then read 95.9 ps of skew at the
slow corner, against the design target of 60 ps and the specification's
80 ps. The buffer stood at the macro's south-west corner, far from the
pin. It now stands under the pin, and the stage takes out a buffer that
leaves the pin further from the mean than it was. In the release layout
that took out the buffer on four pins:

.. code-block:: text

   Mean register clock arrival 267.0 ps
   u_delay_line.g_bank[0].u_memory.u_macro/wclk: took back a delay buffer that left it 40.7 ps after the mean
   u_delay_line.g_bank[2].u_memory.u_macro/rclk: took back a delay buffer that left it 65.7 ps after the mean
   u_delay_line.g_bank[2].u_memory.u_macro/wclk: took back a delay buffer that left it 59.9 ps after the mean
   u_delay_line.g_bank[3].u_memory.u_macro/rclk: took back a delay buffer that left it 63.5 ps after the mean
   pass core_clk slow insertion 251.8 ps (limit 300), skew 33.2 ps (limit 60)

A buffer under the pin still added about 80 ps, so no delay buffer stays
in this layout. The other four levels insert no delay buffer, so neither
change reaches them.

Recovery with the reserve
-------------------------

The timing ECO needed no repair (setup +22.81 ps, hold +10.34 ps in the
flow). The recovery stage then kept the reserve of 45 ps:

.. code-block:: text

   Reserve: 45 ps of setup slack at the slow corner; 61 setup endpoints are below it
   Left out: 1760 spare, 7499 clock, 224 test, 2159 scan, 2635 shift hold cells
   Pass 1: left out with the reserve
   Pass 2: 6263 of 9257 SLVT cells swapped to LVT; setup 22.81 ps, hold 10.34 ps
   Reserve: 61 setup endpoints below 45 ps at the start and 56 at the end, 0 of them new; worst loss of slack 0.0001 ps
   Reserve: 0 changed cells on paths below it; final setup 22.81 ps
   pass shift hold 10.34 ps, floor 10.34 ps

Five endpoints rose above the reserve after the swaps, and none fell. The stage without the setting was run again on
release 2.1's ``eco.odb`` and wrote a ``final.def`` byte-identical to
release 2.1's.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS whinchat_sopt_l4lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === l4lp-signoff: exit 0 after 2348 s
   PASS  lock         3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       20 of 20 items passed
   figures: ... power_mw=33.277 period_ns=1 setup_slack_ns=0.03496 hold_slack_ns=0.010964 ...
   SIGNOFF PASS whinchat_sopt_l4sp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: 8 passed, 0 failed
   gate_assertions: 12 runs passed, 2 bad gates failed on their assertions
   layout: PASS
   bad cases: 7 of 7 caught
   spare_check PASS
   === l4sp-signoff: exit 0 after 2589 s
   SIGNOFF PASS whinchat_sopt_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === l4-signoff: exit 0 after 1787 s
   SIGNOFF PASS whinchat_sopt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === release-signoff: exit 0 after 1793 s
   SIGNOFF PASS whinchat_sopt_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release: exit 0 after 74 s
   rtl_guided: exit 0 after 59 s
   guided_reference: exit 0 after 1664 s
   === eco-signoff: exit 0 after 2278 s
   peak memory in use: 36227 MB of 48330 MB
   make signoff exit 0 after 6660 s
   signoff run signoff/whinchat_sopt_l4sp.toml --release -j 6      (2,243 s)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS whinchat_sopt_l4sp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two four-lane low-power levels ran first, side by side, then the
derivative and release 1.0, then ECO 1 beside the release bars of release
2.2. The memory in use on the machine, sampled every 10 s over the whole
``make signoff``, peaked at 36,227 MB of 48,330 MB. ``git status --short``
in the clone was empty afterwards. Each level's own scripts and the
read-back of its views passed, and ECO 1's composed equivalence chain passed
beside its sign-off, its last job in 1,664 s against the budget of 3,600 s.

Every earlier level's record check passed 20 of 20, so their figures are the
recorded ones (review finding P3 of release 2.1). Release 2.1's
``final.def`` in this run is byte-identical to the one of the release 2.1
run's build, and release 2.2's to the one of the level's first full
sign-off in the working checkout, from whose build ``doc/l4sp_layout.png``
was drawn.

Figures
-------

==========================================  ==========================  ==========================
Figure                                      Release 2.1 (``13be7a1``)   Release 2.2 (``9897a75``)
==========================================  ==========================  ==========================
power at the typical corner, workload       33.30 mW                    33.28 mW (goal at most 34.0)
clock network                               2.83 mW                     2.80 mW
registers                                   7.18 mW                     7.18 mW
combinational logic                         9.51 mW                     9.53 mW
SRAM macros, with 2 mW each fixed           13.77 mW                    13.77 mW
leakage, inside the above                   0.61 mW                     0.63 mW
setup, slow corner, func                    +14.2 ps                    +35.0 ps
hold, worst over modes and corners          +8.9 ps (shift, fast)       +11.0 ps (fast, both modes)
setup endpoints below 45 ps (flow)          not counted                 56
static drop                                 1.71% (VSS), 1.26% (VDD)    1.73% (VSS), 1.29% (VDD)
cells synthesized, placed                   57,350, 62,019              57,350, 63,720
spare groups, logic cells, ties             none                        88, 1,408, 352
worst row point from a complete group       none                        13.5 um (bound 15 um)
SLVT share                                  3.6%                        7.4%
clock insertion (slow), skew (slow)         254 ps, 37.3 ps             252 ps, 33.2 ps
views read-back, largest difference         0.52 ps                     0.61 ps
mutants, all and control                    29 of 30, 16 of 20          29 of 30, 16 of 20
gate-level runs                             24 of 24                    24 of 24
==========================================  ==========================  ==========================

The spare flops are 176 of the 7,105 flops that the shift simulation
watched, and the other 6,929 each saw a clock edge in shift.

CI
--

``.ci/run`` in a clean clone of ``46a89f3`` with an empty environment
passed 12 of 12 steps in 651 s, beside the level's first sign-off: the
level's lock, design, bench, coverage and mutants (447 s), its gate
assertions, its flow through the spare stage and the design check with
176 spare flops listed (237 s), the spare check on the spare stage's
database with its seven bad layouts (94 s), equivalence of the spare
stage's netlist (66 s), the early sign-off on that database and the
floorplan check, and the other four levels' lock, design and bench with
the lane benches.

After the release run, the design check got a bad case of its own in CI's
flow step. The clock report's case takes the clock pin of the core reset
synchronizer's second stage off in memory, and the design check on the
spare stage's database then fails as it must:

.. code-block:: text

   FAIL 1 register clock pins without a clock
   FAIL 2 unconstrained endpoints
   Design checks: 2 failed

This changes no layout and no check of the release run. ``.ci/run`` in a
clean clone of ``7e00feb``, which holds that step, passed 12 of 12 in
549 s on an otherwise idle machine.

The project's CI run on ``52a3b72`` then failed one of its 12 steps: the
gate assertions' bench build for the bad case ``flush_reset`` ended with
make's exit code 2, and the log's last five lines held no compiler
message. The same build had passed in both clean-clone runs above. When
the next session began, the machine's disk had 1.8 GB free, less than one
CI build folder takes (1.8 GB); that is the likely cause, and it was not
proven. Build folders of earlier runs were deleted (96 GB free after), and
``.ci/run`` now stops at once with less than 4 GB free for its build
folder (seen to stop on a 100 MB folder) while a failed bench build shows
the compiler's error lines and the free space. ``.ci/run`` in a clean
clone of ``7fbfea8`` with an empty environment passed 12 of 12 in 643 s.

Not done
--------

No metal-only change has been made on the layout, so the reserve of 45 ps
and the reach of 15 um rest on the plan's estimate of one spare gate and
its wire. The level's record rows were written by ``signoff run
--record`` with the checks that give the figures (bench, size, placement,
routing, power, slack, constrained, exceptions and goals) on the same
layout, whose ``final.def`` the release run rebuilt byte for byte.
