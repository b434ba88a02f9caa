Sign-off pass
=============

The layout with the denser grid (``signoff_timing_4``) met the drop limit
but missed setup by 8.3 ps at the slow corner. Every failing endpoint ran
from the correlator's ``win_angles`` into the tracker's turn by R3
transposed:

.. code-block:: text

   fail setup/func/SS: -0.0083 ns ... u_stokes_correlator.win_angles[37]$_DFF_P_/QN
        to u_kalman_tracker.turned[2][2]$_DFF_P_/D

That stage looked up the sine and cosine of the window's angle 3, formed two
20 x 12 products, added them, rounded and saturated, all in one cycle: about
45 cells deep, every one already SLVT. The window's angles are loaded at the
window's start and hold until after its close, so the tracker now looks the
sine and cosine up one cycle ahead and registers them. The result is the
same in every cycle, the bench stayed bit-exact, and the loop latency is
unchanged at 21 cycles. The tracker's unit test now holds each window's
angles for the cycle before its close, as the correlator does. This is the
one RTL change after the freeze (commit ``5db1c31``).

``make signoff SIGNOFF_ARGS=--record`` then ran in a clean clone of that
commit, from synthesis to the GDS and the views:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  crossings    6 of 6 items passed
   figures: ... setup_slack_ns=0.037991 hold_slack_ns=0.007902 ... power_mw=34.933 ...
   SIGNOFF PASS whinchat_sopt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================  ================  ===============  =================
Figure              signoff_timing_4  signoff_pass     Limit
==================  ================  ===============  =================
setup (ns)          -0.0083           +0.0380          0
hold (ns)           +0.0076           +0.0079          0
IR drop, worst      1.76%             1.61%            2%
SLVT share          not measured      13.6%            32%
final stage (ps)    -13.92            +33.07           0
==================  ================  ===============  =================

The placed slack rose by about 16 ps and repair needed far fewer SLVT cells
(11.5% at placement, against 24% before). The ECO stage found nothing to
repair (+33.1 ps setup and +12.1 ps hold in its own extraction). The final
global route left no gcell above its capacity, and detailed routing ended
with 0 violations. The figures are in ``runs/signoff.csv``.

Not checked by this run: the SRAM's timing, power and drop rest on its
typical-only Liberty, so they are estimates, and the mode ``shift`` is not
searched for crossings.
