Whinchat-SOPT integration notes
===============================

Whinchat-SOPT is delivered as a hard block for the coherent DSP, one
instance for each digital subcarrier. It is built with three lanes, runs
its sample path on ``core_clk`` at 1.0 GHz and its register ring on
``ring_clk`` at 250 MHz, and holds four SRAM macros. You place it as a
black box from the views below and connect it by abutment or routing on
M4 to M7. Every figure here names the run that produced it. These notes
are for release 1.1, which is release 1.0 plus ECO 1 (the tracking-limit
flag). The release run is ``make signoff`` followed by the release
sign-off of both releases in a clean clone of commit ``8fb32c8``, and the
views are the ones that ``make eco-views`` writes from that run's ECO
database. Release 1.0's views, from commit ``b262ee3``, differ only in the
two register bits below, the scan chains and the figures of the release
run record. Release 2.0 is the four-lane derivative, and section
"Four-lane derivative" gives its views and figures.

Views
-----

``make eco-views`` writes the views into
``build/whinchat_sopt_eco1/build/whinchat_sopt/views`` and ``make
eco-views-readback`` reads each one back in a fresh session of the layout
tool, as the run record "Hand-off views read back" describes for release
1.0 (``make views`` and ``make views-readback``).

============================  ========================================================
File                          Content
============================  ========================================================
``whinchat_sopt.gds``         merged layout, the SRAM macros as empty black boxes
``whinchat_sopt.lef``         abstract: size of the die, signal pins on their edges,
                              VDD and VSS on M9, obstructions over the die on M1 to M9
``whinchat_sopt.v``           final netlist, with fill and tap cells
``whinchat_sopt_*.lib``       timing model at the slow, typical and fast corners
``whinchat_sopt_*.spef``      parasitics of the final layout for each corner
``whinchat_sopt_func.sdc``    functional constraints, written on the final tree
``whinchat_sopt_shift.sdc``   scan shift constraints, written on the final tree
============================  ========================================================

The loop latency stands in ``runs/loop_latency.txt``, and release 1.1's
testbench measures the same figure. It is 21 core cycles from the last counted
pair of a window on ``eq_data`` to the first output that carries its
correction, against the specification's 24.

The kit has no layout for the SRAM (``fakeregfile_128x64``), so the GDS
holds the macros as empty cells of that name and you must merge the
memory's own layout at the top. The SRAM's Liberty is typical only. Every
figure that rests on it (the memory's own paths, its power and the drop at
its pins) is an estimate, and the constraints derate its cells by 10%
early and late to cover the other corners.

The timing models hold the 5% OCV derates of the constraints in their
delay arcs and checks. Do not derate the block's instance again at the
top. The models were written without the driving cells of the
constraints, so your own drivers take their place. The three SPEF files
hold the same extraction, because the kit has one set of RC rules.

Outline and pins
----------------

The die is 144.396 x 120.690 um (17,427 um2) with the origin at its
lower-left corner, and the core is inset by 1.08 um on every side. Pins
are placed on the die edge:

=========  =====================================================  ======================
Edge       Pins                                                   Layers
=========  =====================================================  ======================
west       ``in_data``, ``in_valid``, each lane at its own band   M4 (52), M6 (33)
east       ``out_data``, ``out_valid`` at the rotator bands in    M4 (99), M6 (63)
           the south, ``eq_data``, ``eq_valid`` in the upper
           third
south      ``core_clk`` and ``core_rst_n`` at the west end,       M5 (25), M7 (15)
           scan and test pins, then the ring pins to the east
=========  =====================================================  ======================

Lane 0 enters and leaves at the top of the rotator bands and lane 2 at the
bottom, so the DSP's lane order runs from north to south on both edges.

Power
-----

The block has one supply, VDD at 0.7 V, with VSS. Its pins are the M9
straps of an M8 and M9 mesh at a pitch of 8.1 um, each strap 2.0 um wide.
The static drop figure assumes bumps on those straps, 48.6 um apart from
west to east and 45 um from south to north, nine for each net:

=====  =========================================================
Net    Supply points on M9 (x, y in um)
=====  =========================================================
VDD    x = 22.48, 71.08 and 119.68, each at y = 15.0, 60.0 and 105.0
VSS    x = 19.28, 67.88 and 116.48, each at y = 15.0, 60.0 and 105.0
=====  =========================================================

The drop figure below holds for supply fed at exactly these points. If
the parent's bumps or straps feed the block elsewhere, you should run the
drop analysis again at the top.

=============================================  =================
Figure (release run)                           Value
=============================================  =================
power at the typical corner, workload          34.4 mW
static drop, worst rail                        1.60% (VSS), 1.38% (VDD)
=============================================  =================

The power figure comes from the activity of the testbench's sustained
workload. Of it, 14.6 mW is the four SRAMs, their typical Liberty's own
power with the specification's 2 mW added for each, which makes both the
total and the drop estimates. Leakage is 0.66 mW of the total.

Clocks
------

``core_clk`` enters at the south-west corner and ``ring_clk`` on the south
edge. The clocks are asynchronous to each other and every crossing between
them is a handshake inside the block, so the parent needs no relation
between them. Balance the parent's tree against the insertion delays
below, the earliest and the latest arrival of the rising edge over the
6,106 clock pins of ``core_clk`` (registers and SRAMs) and the 254 of
``ring_clk``. They run from the block's clock pin, without the
constraints' driving cell, and include the derates. The timing models'
clock tree arcs give the same figures. With the ``BUFx8_ASAP7_75t_R``
driver of the constraints, the latest ``core_clk`` arrival is 214.3 ps at
the slow corner and 139.9 ps at the fast one.

=======  =====================  =====================  =====================
Corner   ``core_clk``           SRAM clock pins        ``ring_clk``
=======  =====================  =====================  =====================
slow     148.9 to 200.6 ps      148.9 to 196.4 ps      78.9 to 98.6 ps
typical  117.8 to 156.7 ps      118.9 to 153.1 ps      62.2 to 77.1 ps
fast     100.6 to 134.4 ps      103.3 to 130.4 ps      53.5 to 66.0 ps
=======  =====================  =====================  =====================

Port budgets
------------

The block was timed with the budgets below, as external input and output
delays against the mean clock arrival at the block's port registers, so
the budgets hold at the pins whatever the tree inside. Every input was
driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF, and
the clock pins by a ``BUFx8_ASAP7_75t_R``. Your side must meet them:

==============================  ==========  ================================  =================
Ports                           Clock       Block's budget at the pin         Your side
==============================  ==========  ================================  =================
``in_data``, ``in_valid``       core_clk    arrives by 0.4 ns, held 0 ns      at most 0.4 ns
``eq_data``, ``eq_valid``       core_clk    arrives by 0.5 ns, held 0 ns      at most 0.5 ns
``out_data``, ``out_valid``     core_clk    leaves 0.35 ns before the edge    at most 0.35 ns
``ring_in_*``                   ring_clk    arrives by 1.6 ns, held 0 ns      at most 1.6 ns
``ring_out_*``                  ring_clk    leaves 1.6 ns before the edge     at most 1.6 ns
``core_rst_n``, ``ring_rst_n``  none        asynchronous, synchronized        any
``scan_*``, ``test_mode``       shift only  4.0 ns in and out at 10 ns        at most 4.0 ns
==============================  ==========  ================================  =================

In the functional mode you must hold ``scan_en`` and ``test_mode`` low and
may leave ``scan_in`` low. The release run met every budget with a worst
setup slack of +38.0 ps and a worst hold slack of +8.2 ps over both modes
and all three corners.

Resets and the first transfer
-----------------------------

Each reset pin is active low, asynchronous at the pin and synchronized in
its own domain by two flops, so you can assert and release either one at
any time. Each domain resets alone. A core reset leaves the registers and
the ring untouched, and a ring reset leaves the sample path running. With
f the first cycle in which the pin is low and r the first in which it is
high again, both in the clock of the port:

* The port gates close from cycle f + 3 and open from cycle r + 4.
* The first sample accepted after a core reset is the one at the pins in
  cycle r + 4, and it leaves on ``out_data`` with ``out_valid`` in cycle
  r + 9.
* After a ring reset, ``ring_in_frame`` must be low for one cycle in r + 4
  or later before the first frame, whose first byte is accepted at the
  earliest in cycle r + 5.

At power-up the registers hold unknown values until the ring's units are
first in reset, and a core released before then can load them into its copy
until 28 ns after the ring's units leave reset.

The Whinchat-SOPT interface, section Resets, gives the full table, and
its section Registers the reset values.

Register ring
-------------

The registers are reached through a daisy-chained byte ring on the south
edge. Every byte that enters on ``ring_in_data`` leaves on ``ring_out_data``
two ``ring_clk`` cycles later, with the hop count decremented. A write reaches the core's copy of
the registers within 28 ns of the register's own update. The frame format,
the register map and the rules for requests that meet are given in the Whinchat-SOPT
interface, sections Registers, Ring frames and Requests that meet.

Release 1.1 adds two bits. STATUS bit 2 (``limit``) is a sticky flag that
sets when the tracker applies a correction scaled with a saturated secant
or tangent entry, that is, with angle 2 near 90 degrees Stokes, where a fast
rotation about a general axis can make the loop lose lock. Your software
should poll STATUS and treat a set flag as a warning that the fiber's state
of polarization has crossed that band. BYPASS bit 3 (``limit clear``) holds
the flag at 0 while it is 1. Write it 1 and then 0 to re-arm the flag. It
touches neither the angles nor the traffic, and BYPASS clear does not touch
the flag. A read returns the flag with the latency of the valid count. The
interface's section Tracking limit gives what a read returns around a set,
a limit clear and each reset. In release 1.0 both bits read 0.

Test
----

The block has eight scan chains of the kit's scan flops. The chains are
stitched by location after placement. Seven run on ``core_clk`` and one on
``ring_clk``, and no chain crosses between the clocks:

==============  ==========  =========================  =========================
Chain           Clock       Flops, release 1.0         Flops, release 1.1
==============  ==========  =========================  =========================
0 to 3, 5, 6    core_clk    870 each                   870 each
4               core_clk    870                        876
7               ring_clk    250                        252
==============  ==========  =========================  =========================

Release 1.1 appends the flag's six new core flops to the end of chain 4 and
its two ring flops to the end of chain 7, so your test program needs the
new lengths and the new last flops.

To shift, hold ``scan_en`` and ``test_mode`` high and clock both clocks at
the shift mode's 10 ns period, which the constraints of the shift mode time
with 4.0 ns budgets at the scan pins. ``scan_en`` opens every clock gate.
``test_mode`` makes each reset pin drive its domain's reset directly, so
the tester controls both resets. The kit's scan flop has only an inverting
output, so a chain inverts its data at every flop, and a chain of odd
length returns its pattern inverted. ``scan_out`` is ``scan_en`` AND the
chain's tail, so it stays low in the functional mode.

Lane count
----------

Releases 1.0 and 1.1 are built with LANES = 3 (1.5 GBd), and every view
above is of that configuration. The four-lane derivative below carries the
specification's 2 GBd. Five lanes run bit-exact with the model in the
testbench (``make lanes``) but have never been placed or routed.

Four-lane derivative
--------------------

Release 2.0 is the four-lane derivative ``whinchat_sopt_l4``. It is
release 1.1's design at LANES = 4, laid out from its own netlist on its own
outline (plan, section "Four-lane derivative"), and it carries the
specification's 2 GBd. Its top module, clocks, resets, register map and
scan ports keep their names, and only the sample buses are wider. Every
figure here comes from the release 2.0 run at commit ``3682a0a``.

Views
~~~~~

``make l4-views`` writes the views, with the names and content of the table
in the release's section "Views", into
``build/whinchat_sopt_l4/build/whinchat_sopt/views``, and ``make
l4-views-readback`` reads each one back. In the release 2.0 run every view
read back, and the timing models agreed with flat timing at the ports within
0.55 ps (``out_data`` setup at the slow and typical corners). The notes of
that section hold for
the derivative too. The GDS holds the SRAMs as empty cells, so you merge
the memory's own layout at the top, and the timing models hold the 5% OCV
derates of the constraints.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 149.742 x 125.280 um (18,760 um2) with the origin at its
lower-left corner, and the core is inset by 1.08 um on every side. The LEF
gives VDD and VSS as 18 straps each on M9, 2.0 um wide at a pitch of
8.1 um, and obstructions over the whole die on M1 to M9. Its 347 signal
pins lie on three edges of the die:

=========  =====================================================  ======================
Edge       Pins                                                   Layers
=========  =====================================================  ======================
west       ``in_data`` (112 bits) and ``in_valid`` from y = 5.3   M4 (68), M6 (45)
           to 28.3 um, each lane at its own band
east       ``out_data`` (128 bits) and ``out_valid`` from         M4 (106), M6 (88)
           y = 1.7 to 28.3 um, ``eq_data`` and ``eq_valid``
           from y = 95.9 to 120.6 um
south      ``core_clk`` and ``core_rst_n`` at x = 4.0 um, the     M5 (23), M7 (17)
           scan and test pins from x = 84.6 to 114.6 um, then
           the ring pins up to x = 136.2 um
=========  =====================================================  ======================

Lane 0 enters and leaves at the top of its edge's bands and lane 3 at the
bottom, so the DSP's lane order runs from north to south on both edges.

Power
~~~~~

The block has the release's supply, VDD at 0.7 V with VSS, on an M8 and M9
mesh over the larger die. The static drop figure assumes bumps on the M9
straps at these points, nine for each net:

=====  =========================================================
Net    Supply points on M9 (x, y in um)
=====  =========================================================
VDD    x = 22.48, 71.08 and 127.78, each at y = 20.9, 62.6 and 104.4
VSS    x = 19.28, 67.88 and 124.58, each at y = 20.9, 62.6 and 104.4
=====  =========================================================

The drop figure below holds for supply fed at exactly these points. If the
parent's bumps or straps feed the block elsewhere, you should run the drop
analysis again at the top.

=============================================  ==========================
Figure (release 2.0 run)                       Value
=============================================  ==========================
power at the typical corner, workload          37.3 mW
static drop, worst rail                        1.73% (VSS), 1.29% (VDD)
=============================================  ==========================

The power figure comes from the activity of the testbench's sustained
workload at four lanes. Of it, 14.6 mW is the four SRAMs, their typical
Liberty's own power with the specification's 2 mW added for each, and
leakage is 0.67 mW. The worst drop is 12.1 mV on VSS and 9.06 mV on VDD.

Clocks
~~~~~~

The clocks enter where the release has them, and the parent needs no
relation between them. Balance the parent's tree against the insertion
delays below, the earliest and the latest arrival of the rising edge over
the 6,637 clock pins of ``core_clk`` (registers and SRAMs) and the 254 of
``ring_clk``. They run from the block's clock pin, without the constraints'
driving cell, and include the derates. The timing models' clock tree arcs
give the same figures. With the ``BUFx8_ASAP7_75t_R`` driver of the
constraints, the latest ``core_clk`` arrival is 205.9 ps at the slow corner
and 132.3 ps at the fast one.

=======  =====================  =====================  =====================
Corner   ``core_clk``           SRAM clock pins        ``ring_clk``
=======  =====================  =====================  =====================
slow     142.1 to 192.3 ps      142.1 to 183.6 ps      82.9 to 99.9 ps
typical  113.1 to 149.1 ps      113.1 to 144.3 ps      64.7 to 77.7 ps
fast     97.7 to 126.9 ps       97.9 to 123.9 ps       55.1 to 66.2 ps
=======  =====================  =====================  =====================

Port budgets
~~~~~~~~~~~~

The derivative is timed with the release's functional and shift
constraints, unchanged, so the budgets, drivers and loads of the release's
section "Port budgets" hold at its pins. Nothing in the constraints depends
on the lane count. They name the sample buses by wildcard, so the budgets
of ``in_data`` and ``out_data`` cover every bit of the wider buses, and
they take the mean clock arrival at the derivative's own port registers.

Test
~~~~

The derivative has the release's eight scan chains, stitched by location
after placement, with seven on ``core_clk`` and one on ``ring_clk``. Only
their lengths differ:

==============  ==========  ==========================
Chain           Clock       Flops, release 2.0
==============  ==========  ==========================
0 to 5          core_clk    947 each
6               core_clk    945
7               ring_clk    252
==============  ==========  ==========================

Every ``core_clk`` chain has an odd length, so each one returns its pattern
inverted, and chain 7 returns its pattern as it went in. You shift them as
the release's section "Test" describes.

Timing and latency
~~~~~~~~~~~~~~~~~~

The release 2.0 run met every budget over both modes and all three
corners, and the testbench measured the loop latency from the last counted
pair of a window on ``eq_data`` to the first output that carries its
correction:

=============================================  ===================================
Figure (release 2.0 run)                       Value
=============================================  ===================================
worst setup slack                              +38.6 ps (functional mode, slow)
worst hold slack                               +10.5 ps (shift mode, fast)
loop latency                                   21 core cycles (specification 24)
=============================================  ===================================

As in the release, the SRAM's Liberty is typical only. The timing of the
memory's own paths, its 14.6 mW share of the power and the drop at its
pins rest on it and are estimates, and the constraints derate its cells by
10% early and late to cover the other corners.

Release 2.1
-----------

Release 2.1 is the low-power four-lane block ``whinchat_sopt_l4lp``. It is
release 2.0's function at the same clock, outline, pins and constraints,
with clock gates enabled where registers hold, a smaller clock tree, cells
swapped to LVT where paths have slack and area-oriented synthesis (plan,
section "Power recovery of the four-lane block"). Every figure here comes
from the release 2.1 run at commit ``13be7a1``.

What is unchanged
~~~~~~~~~~~~~~~~~

The ports, their edges, layers and positions, the LEF's outline, supply
straps and obstructions, the register map, the resets, the modes and the
port budgets are release 2.0's, and so are the views' names and the way
they are written and read back (``make l4lp-views`` and ``make
l4lp-views-readback``, into ``build/whinchat_sopt_l4lp/build/whinchat_sopt/views``).
In the release 2.1 run the timing models agreed with flat timing at the
ports within 0.52 ps (``out_data`` setup at the slow corner). The loop
latency stays 21 core cycles, and the testbench's outputs are bit-exact
with release 2.0's on every run.

Clock gates
~~~~~~~~~~~

No clock gate was removed, and every register still sits behind exactly
one gate, so every leaf keeps the gate depth that the tree is balanced for:

=====================================  ====================================================  ===============================
Gates                                  Enable                                                Place
=====================================  ====================================================  ===============================
``table_gate``, ``j21_gate``,          a table index moved, carried down the stages as a     ``u_jones_convert``
``j3_product_gate``,                   toggle, or the reset, the flush or a change of the
``j3_sum_gate``, ``coef_sum_gate``,    identity choice (these were tied high)
``broadcast_gate`` of each lane
``u_write_gate``, ``u_read_gate``      the macro's own write or read enable, in place of     each SRAM wrapper, beside its
(new)                                  one gate for both clock pins                          macro
``u_back_product_gate``,               the load of the registers that they copy, a           ``u_kalman_tracker``
``u_back_angle_gate``,                 configuration copy or a new window, and the reset
``u_correction_gate``,
``u_recursion_gate``,
``u_turn_gate`` (new)
``u_config_gate`` (new)                a change of D or ``RETURN_SLOT``, the restart after   ``u_delay_line``
                                       it, and the reset
=====================================  ====================================================  ===============================

Before the tree is built, a gate whose registers spread over more than
30 um is copied for each strip of them, as in release 2.0, so the layout
holds 161 ICGx4 and 8 ICGx8DC cells, against 152 and 4. The tree is built
of BUFx4 and BUFx8 from a BUFx4 root.

Power
~~~~~

The supply points and their caveat are release 2.0's (section "Four-lane
derivative", "Power"). Power is in mW at the typical corner over the whole
workload run at four lanes:

=============================================  ===========  ===========
Group                                          Release 2.0  Release 2.1
=============================================  ===========  ===========
clock network, buffers and gates               4.35         2.83
registers                                      8.74         7.18
combinational logic                            9.64         9.51
SRAM macros, with the fixed 2 mW each          14.62        13.77
total                                          37.35        33.30
leakage, inside the figures above              0.67         0.61
static drop, worst rail                        1.73% (VSS)  1.71% (VSS)
static drop, other rail                        1.29% (VDD)  1.26% (VDD)
=============================================  ===========  ===========

The worst drop is 12.0 mV on VSS and 8.8 mV on VDD. The figure comes from
activity without cell delays, so glitch power is left out.

Clocks
~~~~~~

The tree is shallower and its leaves slower than release 2.0's, so the
insertion delays are later. Balance the parent's tree against these
arrivals of the rising edge over the 6,683 clock pins of ``core_clk`` and
the 254 of ``ring_clk``, from the block's clock pin without the driving
cell, derates included. With the ``BUFx8_ASAP7_75t_R`` driver of the
constraints, the latest ``core_clk`` arrival is 253.9 ps at the slow corner
and 151.9 ps at the fast one.

=======  =====================  =====================  =====================
Corner   ``core_clk``           SRAM clock pins        ``ring_clk``
=======  =====================  =====================  =====================
slow     168.3 to 234.4 ps      178.2 to 225.4 ps      112.3 to 133.0 ps
typical  127.1 to 177.1 ps      136.5 to 170.5 ps      85.3 to 100.4 ps
fast     103.5 to 145.0 ps      112.8 to 139.2 ps      70.2 to 82.6 ps
=======  =====================  =====================  =====================

Test
~~~~

The eight chains are stitched as in release 2.0, and the patch's 46 new
flops change their lengths:

==============  ==========  ==========================  ==========================
Chain           Clock       Flops, release 2.0          Flops, release 2.1
==============  ==========  ==========================  ==========================
0 to 5          core_clk    947 each                    954 each
6               core_clk    945                         949
7               ring_clk    252                         252
==============  ==========  ==========================  ==========================

Chains 0 to 5 and 7 now have an even length and return their pattern as it
went in, and chain 6 returns it inverted. After scan shift and capture you
must assert the core reset before functional traffic. The gated conversion
stages, tracker registers and delay-line configuration load only when their
inputs move, so without a reset a state left by the test can stay until a
table index or the configuration changes.

Timing
~~~~~~

=============================================  ===================================
Figure (release 2.1 run)                       Value
=============================================  ===================================
worst setup slack                              +14.2 ps (functional mode, slow)
worst hold slack                               +8.9 ps (shift mode, fast)
loop latency                                   21 core cycles (specification 24)
=============================================  ===================================

Release 2.2
-----------

Release 2.2 is ``whinchat_sopt_l4sp``, release 2.1's design with spare
cells in the base layout for later metal-only changes (plan, section
"Spare cells for metal-only changes"). Every figure here comes from the
release 2.2 run at commit ``9897a75``.

What is unchanged
~~~~~~~~~~~~~~~~~

The RTL, ports, pins, LEF outline, supply straps, obstructions, register
map, resets, modes, port budgets, clock gates and scan chains are release
2.1's, and so are the views' names and the way they are written and read
back (``make l4sp-views`` and ``make l4sp-views-readback``, into
``build/whinchat_sopt_l4sp/build/whinchat_sopt/views``). The chains keep
release 2.1's lengths (954 flops on chains 0 to 5, 949 on chain 6 and 252
on chain 7), because no spare flop is stitched. You must still assert the
core reset after scan shift and capture.

Spare cells
~~~~~~~~~~~

The netlist holds 88 spare groups named ``spare_g000`` to ``spare_g087``.
Each has these cells, all LVT, with every input on one of the group's four
tie-low nets (``spare_gNNN_low_a`` to ``_d``) and every output open:

=========================================  ===============================
Instances                                  Cell
=========================================  ===============================
``_nand2_a``, ``_nand2_b``                 NAND2xp5
``_nor2_a``, ``_nor2_b``                   NOR2xp33
``_inv_a``, ``_inv_b``                     INVx2
``_and2``, ``_or2``                        AND2x2, OR2x2
``_aoi22``, ``_oai22``                     AOI22xp5, OAI22xp5
``_xor2``, ``_xnor2``                      XOR2xp5, XNOR2xp5
``_buf``                                   BUFx4
``_hold``                                  HB1xp67
``_flop_a``, ``_flop_b``                   SDFHx1, clock, D, SI and SE tied
``_tie_a`` to ``_tie_d``                   TIELOx1
=========================================  ===============================

64 groups stand on a staggered lattice (rows 11 um apart, groups 22 um
apart, alternate rows offset by 11 um) and 24 along the core's edges and
under the SRAM row. ``spares.txt`` and ``spares_groups.txt`` in the
layout's folder list every spare with its place and every group with its
grid point. Every point of the rows lies within 13.5 um of wire of the
farthest logic cell of a complete group.

A metal-only change that uses a spare disconnects its inputs from the tie
net and connects them to the new signals, and connects its output. A spare
flop's clock pin goes to the leaf net of the gate whose registers it joins,
and its tree must be timed again. A spare flop can be stitched into a chain
by an ECO, which then changes that chain's length and parity. The recovery
stage left every path that was below 45 ps of setup at the slow corner as
the timing ECO left it, and the worst setup slack is +35.0 ps, so a change
of one spare gate and its wire (about 30 ps) can be absorbed on any path.

Timing and power
~~~~~~~~~~~~~~~~

=============================================  ===================================
Figure (release 2.2 run)                       Value
=============================================  ===================================
worst setup slack                              +35.0 ps (functional mode, slow)
worst hold slack                               +11.0 ps (fast, both modes)
setup endpoints below 45 ps                    56 (61 before the recovery stage)
power at the typical corner, workload          33.28 mW, leakage 0.63 mW inside
static drop                                    1.73% (VSS), 1.29% (VDD)
loop latency                                   21 core cycles (specification 24)
=============================================  ===================================

Clocks
~~~~~~

Balance the parent's tree against these arrivals of the rising edge over
the 6,683 clock pins of ``core_clk`` and the 254 of ``ring_clk``, from the
block's clock pin without the driving cell, derates included. The spare
flops are sinks of no clock.

With the ``BUFx8_ASAP7_75t_R`` driver of the constraints, the latest
``core_clk`` arrival is 251.8 ps at the slow corner and 152.2 ps at the fast
one.

=======  =====================  =====================  =====================
Corner   ``core_clk``           SRAM clock pins        ``ring_clk``
=======  =====================  =====================  =====================
slow     170.4 to 233.2 ps      171.6 to 233.2 ps      111.9 to 132.7 ps
typical  130.2 to 176.7 ps      130.5 to 176.3 ps      85.0 to 100.2 ps
fast     107.0 to 145.6 ps      107.5 to 145.2 ps      69.9 to 82.5 ps
=======  =====================  =====================  =====================

The timing models agreed with flat timing at the ports within 0.61 ps
(``out_data`` setup at the slow corner) in the release 2.2 run.

Release 2.3
-----------

Release 2.3 is ``whinchat_sopt_eco2``, release 2.2's design with BYPASS
bit 4 (``limit drop``) and register and STATUS handshakes that hold their
word through a reset of either side, laid out by a run of its own with
release 2.2's flow settings on release 2.2's outline and pins (plan,
section "Release 2.3: limit drop and held handshake words"). Every figure
here comes from the release 2.3 run at commit ``a4fdfe5`` (run record
"Release 2.3 run").

The changed register
~~~~~~~~~~~~~~~~~~~~

BYPASS (address 3) gets bit 4, ``limit drop``, reset value 0. While its
core copy is 1, a correction that carries the saturated mark loses its
products with the saturated secant and tangent entries and keeps every
other term, so the tracker keeps a fiber that crosses or stays in the band.
The tracking limit in STATUS bit 2 sets as before. With the bit at 0 every
result equals release 2.2's. You can set the bit before traffic and leave
it set. A BYPASS write sets all five bits, so your driver must write hold,
clear, identity and ``limit clear`` with the values they must keep. The
interface's section "Limit drop" gives the case table.

The handshakes
~~~~~~~~~~~~~~

In release 2.3 the held register copy and STATUS word have no reset, and
after a reset of its own side each source waits (4 ``ring_clk`` cycles,
or 20 ``core_clk`` cycles for STATUS) before it takes a new word, so every
load takes a word that the other side held whole. The copy bounds of the
interface hold as before. Releases 1.0 to 2.2 load the reset value into
the held word at a reset of its side, so a reset of one domain alone can,
about once in a few hundred resets, leave a core copy or a STATUS copy
that mixes two words until the next round of the handshake (within 28 ns
for the core copy, 12 ``ring_clk`` cycles for STATUS). With those
releases, read STATUS again after a core reset alone, and expect one more
fill restart after a ring reset alone.

What is unchanged
~~~~~~~~~~~~~~~~~

The ports, their edges, layers, positions and order, the outline, the
supply straps and points, the modes, port budgets, resets, clock gates, the
other registers, the spare grid and the views' names are release 2.2's.
The sign-off's frozen check against release 2.2's final layout found no
change to ports, pins, pin order or outline. Every mask is new, because
the layout is.

Test, spares and reserve
~~~~~~~~~~~~~~~~~~~~~~~~

Chains 0 to 5 have 955 flops, chain 6 has 949 and chain 7 (``ring_clk``)
257. You must still assert the core reset after scan shift and capture.
The 88 spare groups are all complete and unused, and every row point lies
within 13.5 um of wire of a group. No setup endpoint lies below the 45 ps
reserve at the slow corner (release 2.2: 56), so a metal-only change of one
spare gate and its wire can be absorbed on any path.

Timing and power
~~~~~~~~~~~~~~~~

=============================================  ===================================
Figure (release 2.3 run)                       Value
=============================================  ===================================
worst setup slack                              +44.6 ps (functional mode, slow)
worst hold slack                               +7.3 ps (shift mode, fast)
power at the typical corner, workload          33.37 mW, leakage 0.63 mW inside
static drop                                    1.71% and 1.30%
loop latency                                   21 core cycles (specification 24)
=============================================  ===================================

Clocks
~~~~~~

Balance the parent's tree against these arrivals of the rising edge over
the 6,689 clock pins of ``core_clk`` and the 259 of ``ring_clk``, from the
block's clock pin with its driving cell, derates included. The 176 spare
flops are sinks of no clock.

=======  =====================  =====================
Corner   ``core_clk``           ``ring_clk``
=======  =====================  =====================
slow     181.7 to 250.7 ps      119.3 to 144.1 ps
typical  134.8 to 183.9 ps      89.7 to 107.5 ps
fast     108.2 to 148.8 ps      73.3 to 87.5 ps
=======  =====================  =====================

The timing models agreed with flat timing at the ports within 0.56 ps.

