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

Four and five lanes
-------------------

The block stays at three lanes, and four and five lanes are kept working
as the specification allows them. The synthesis script takes the lane count
from ``LANES`` in the environment and sets the top's parameter with it.
Without the variable it reads the RTL as before. Each lane count was
synthesized once with the same script, with three lanes again for
comparison, on the RTL of commit ``5db1c31`` (the signed-off RTL). Each
build ran the command of ``$(SYNTHESIS)`` with ``LANES`` set, a folder of
its own (``/var/cache/whinchat/lanes/4``) and the RTL files.

=====  ======  =========  ==========  ===============  ==========  ============
LANES  Cells   Registers  Area, um2   Clock estimate   WNS         TNS
=====  ======  =========  ==========  ===============  ==========  ============
3      55,610  6,344      8,631.5     missed by 16 ps  -131.8 ps   -32,245.9 ps
4      59,833  6,875      9,178.8     missed by 27 ps  -188.1 ps   -57,058.8 ps
5      63,752  7,408      9,758.1     met, 15 ps       -171.4 ps   -24,311.5 ps
=====  ======  =========  ==========  ===============  ==========  ============

The area includes the four macros. The clock estimate is the synthesis
tool's estimate of the layout. WNS and TNS come from the script's own
timing report before placement, which gives -131.8 ps for the three-lane
RTL that was signed off at 1.0 GHz. The cells, registers, area and clock
estimate are those of the summary line of each synthesis log. Each build
took about 30 s on eight threads.

The units below count every cell under each instance, with its clock gates
and submodules.

==================  ======  ======  ======
Unit                3       4       5
==================  ======  ======  ======
rotator             8,971   12,032  15,113
kalman_tracker      24,247  25,180  25,682
stokes_correlator   12,940  13,018  13,090
jones_convert       7,211   7,339   7,539
delay_line          1,023   996     1,025
ring_interface      941     953     951
reset control       31      31      31
top level           246     284     321
==================  ======  ======  ======

A lane adds about 3,060 cells to the rotator and 130 to 200 to the
conversion, which holds a broadcast register for each lane. ``LANES`` does
not reach the tracker, so its 933 and 1,435 more cells come from how each
build met the clock, not from the lane count. Three lanes remain nearest the plan's
50,000 cells. The three-lane count is lower than the 56,990 above, because
the RTL changed after that run.

Simulation
~~~~~~~~~~

``make lanes`` writes the model's vector sets at four and five lanes into
a build folder, builds the testbench at each lane count and runs the ten
runs of the sign-off bench. Every run passed bit-exact against the model,
with the bench's equalizer equal to the model's in every cycle:

===========  ===============  ===============
Run          4 lanes          5 lanes
===========  ===============  ===============
workload     8,000 cycles     8,000 cycles
latency      21 cycles        21 cycles
core_reset   12,005 cycles    12,005 cycles
ring_reset   4,000 cycles     4,000 cycles
registers    10,097 cycles    10,097 cycles
step         16,049 cycles    16,049 cycles
long_delay   6,000 cycles     6,000 cycles
angles       15,228 cycles    15,228 cycles
odd_delay    5,000 cycles     5,000 cycles
windows      20,000 cycles    20,000 cycles
===========  ===============  ===============

The cycles are those compared with the model, and the latency row is
``FIGURE loop_latency_cycles``. The workload run gave ``FIGURE gbaud``
2.000 at four lanes and 2.500 at five, with a last residual block of 38.45
and 39.26 against the limit of 64. The target also changes one digit of
the expected workload outputs (``tests/cases/lanes_out_digit.sed``), which
each lane count caught::

    MISMATCH workload line 2000 cycle 2500: out_valid 1 out_data 331d18bf281ae2e820e9d2d91a97efe0, expected 1 331d18bf281ae2e820e9d2d91a97efe1
    lanes 4: tests/cases/lanes_out_digit.sed caught
    lanes: 24 passed, 0 failed

The target took 92 to 113 s on four cores, most of it in the two builds,
and CI runs it after the sign-off bench. At three lanes the ten runs still
pass with the changed testbench, and the sign-off's design and bench
checks passed on a copy of commit ``ee36e67`` with these changes. The vector sets
that the model writes at three lanes equal those in ``tests/cases``, and
``python3 model/test_model.py`` ended with 0 failures.

No lane count failed. The netlists of four and five lanes were neither
placed nor simulated, and no equivalence check was run on them. The
model's scenarios at four and five lanes (``--quick``, D = 64) gave the
same verdicts as at three, with ``rotation_generic`` unsettled at every
lane count.
