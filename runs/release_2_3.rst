Release 2.3 run
===============

Release 2.3 (``whinchat_sopt_eco2``) carries two mends of the level first
delivered as a metal-only change (run record "Release 2.3 metal-only
run"). With ``limit drop`` set as the interface advised, a fiber that
entered the saturated band and stayed there was lost, because the bit
zeroed every marked correction and the tracker then took none at all. And
a reset of one side of the register or STATUS handshake loaded the reset
value into the held word while the other side could be loading it. Both
mends change the RTL and add flops, more than the spares carry, so the
level is now synthesized from its patched RTL and laid out by a run of its
own with release 2.2's flow settings.

The release run was ``make signoff SIGNOFF_ARGS="-j 7"`` in a clean clone
of commit ``a4fdfe5`` placed beside the locked files, with ``build/`` a
link to an empty folder and an empty ``HOME``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS whinchat_sopt_l4lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === l4lp-signoff: exit 0 after 1452 s
   SIGNOFF PASS whinchat_sopt_l4sp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === l4sp-signoff: exit 0 after 1582 s
   SIGNOFF PASS whinchat_sopt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === release-signoff: exit 0 after 1012 s
   SIGNOFF PASS whinchat_sopt_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === l4-signoff: exit 0 after 1186 s
   SIGNOFF PASS whinchat_sopt_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   === eco-signoff: exit 0 after 949 s
   SIGNOFF FAIL whinchat_sopt_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   === eco2-signoff: exit 2 after 1568 s
   peak memory in use: 40245 MB of 48330 MB

Release 2.3's only failed check was ``record``: its row in
``runs/signoff.csv`` still held the metal-only layout's figures, and the
new layout's wire length is 3.5% longer (``3.5309e+05, recorded as
3.4104e+05``). Every level's own scripts and read-back passed, ECO 1's
composed chain included. The row was renewed on the same layout in the same
clone by ``signoff run signoff/whinchat_sopt_eco2.toml --record``:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS whinchat_sopt_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/whinchat_sopt_eco2.toml --release`` in the same
clone, with the renewed row, then gave:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS whinchat_sopt_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mends
---------

Limit drop. A marked correction now keeps every term that no saturated
entry scales: the scale stage registers 0 for angle 1 and ``u2`` alone for
angle 3 while the core copy has the bit in cycle 7 of the loop table. The
tracker's unit bench found the deciding cycle (0 mismatches in 5,690
cycles at cycle 7, 608 to 1,088 at cycles 6, 8, 9 and 10). The model's
band scenarios at four lanes, over cycles 30,000 to 42,000:

=====================  ==========================  ==========================
Scenario               First form of the bit       Now
=====================  ==========================  ==========================
``band_stay_drop``     285.8 mrad worst, FAIL      30.8 mrad, 0 of 15,897
                                                   decisions wrong
``band_still_drop``    224.1 mrad worst, FAIL      26.3 mrad, 0 of 13,916
``band_drop`` (set)    154.5 mrad, writer exits 1  33.0 mrad, 0 of 8,158
=====================  ==========================  ==========================

The same streams with the bit at 0 give 26.7 and 22.4 mrad. The bench's
run ``limit`` on the first form's RTL against the new vectors gave 8,841
mismatches.

Handshakes. The held word has no reset and a settle count holds the first
capture after a reset (4 ``ring_clk`` cycles, 20 ``core_clk`` cycles for
STATUS). The new assertion beside the source failed on the old handshake in
``core_reset`` (the STATUS source, at 3,506 and 6,545 ns) and in the new
ring resets of ``ring_reset`` (the register copy's source), and passes in
every run now. The ring interface's unit test, run by hand with Verilator
on the five ring-interface files and the clock-gate models, measured 25.3
ns at most against the 28 ns copy bound; a scratch variant of it with 200
more resets at drifting phases gave 23.5 ns after a write, 25.6 ns after a
ring reset and 16.0 ns after a core reset, and STATUS crossed within 35.5
ns of a core reset, under 9 of the 12 ``ring_clk`` cycles allowed.

Layout
------

A first new run (``f40d948`` with the first form's patches) met setup at
+18.87 ps but left 142 endpoints below the 45 ps reserve, against 56 on
release 2.2, and its pin placer moved 325 pins and reordered 284, which the
frozen check against release 2.2 caught. Two settings of the level mend
both: the setup repairs after the tree and on the global routes aim at
45 ps, and the floorplan places each pin shape from release 2.2's final
layout. A trial with pins placed by centre and size failed the frozen
check on 135 half-unit roundings; the shapes are now copied in database
units.

Setup and hold are the flow's figure after recovery and then sign-off's:

============================  ===============  ===============  ========  ==========  ==========
Run                           Setup (ps)       Hold (ps)        Below 45  Power (mW)  Frozen
============================  ===============  ===============  ========  ==========  ==========
no margin, own pins           +18.87           +5.29            142       not run     not run
margin 45, own pins           +45.01, +48.3    +6.89, +2.0      0         33.16       pins fail
margin 45, listed pins        +45.00, +44.6    +12.97, +7.3     0         33.37       pass
============================  ===============  ===============  ========  ==========  ==========

The last row is the release run's layout.

The own reserve count on both final layouts, with the same timer and
extraction:

.. code-block:: text

   Reserve: 56 setup endpoints below 45.0 ps at the slow corner     (release 2.2)
   Reserve: 0 setup endpoints below 45.0 ps at the slow corner      (release 2.3)
   reserve: PASS 0 endpoints below 45 ps on release 2.3's layout, 56 on release 2.2's

Other figures of release 2.3: power 33.37 mW (leakage 0.63), drop 1.71%
and 1.30%, 58,300 cells synthesized and 64,673 placed, SLVT 6.4%,
insertion 250.7 ps and skew 38.7 ps at the slow corner, coverage 100% of
lines and branches, mutants 29 of 30 and 16 of 20, gate-level runs on
both netlists, DRC and LVS with no marker beyond a stock block's, views
read back within 0.56 ps.

CI
--

Two runs of ``.ci/run`` from an empty build folder, with the full chain on
release 2.3 and the early sign-off on every level, passed 19 of 19 steps in
438 s and 504 s with other benches running beside them.
