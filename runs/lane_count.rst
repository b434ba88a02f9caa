Lane count from the first synthesis
===================================

The plan sets ``LANES`` within 3 to 5 from the first synthesis, to come
nearest 50,000 placed cells. The first full synthesis ran at four lanes,
with scan-ready flops, every register kept and every clock gate kept
(``make synth`` on the RTL of commit ``1f02478``, slow corner, LVT).

===================  =========  =========
Unit                 Cells      Plan
===================  =========  =========
kalman_tracker       27,611     10,000
stokes_correlator    11,785     13,000
rotator, 4 lanes     11,532     19,000
jones_convert        6,990      12,000
delay_line           992        1,500
ring_interface       939        2,000
reset control        26
total                60,158     58,000
===================  =========  =========

The tracker is nearly three times its estimate. Its correction stage holds
six 20 x 20 multipliers, the Jacobian stage four 20 x 12, and the gain
recursion three more, all of which the plan requires. A rotator lane is
about 2,880 cells, against the plan's 4,750.

Three lanes give about 57,300 cells and five about 63,000, so three lanes
are nearest 50,000, and ``LANES`` was set to 3. The subcarrier then runs at
1.5 GBd, which is the specification's least accepted rate. The synthesis at
three lanes gave 56,990 cells and 8,799 um2.

Placement
---------

=======  ======  ==================  =================  ===========
LANES    Cells   Placed WNS (slow)   Placed TNS         Utilization
=======  ======  ==================  =================  ===========
4        60,158  -28.7 ps            -143.9 ps          55.2%
3        56,990  -1.8 ps             -2.1 ps            55.7%
=======  ======  ==================  =================  ===========

At four lanes the worst paths ran from the core copy of NOISE r into the
predict step of the gain recursion. Both runs use ideal clocks and
parasitics estimated from placement, with 5% derates and 30 ps of setup
uncertainty. The figures at three lanes come from ``make place`` on the
RTL of commit ``8fa564c`` with bug fixes that were not yet committed.
