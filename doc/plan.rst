Whinchat-SOPT block plan
========================

Whinchat-SOPT is the fast state-of-polarization tracker of a 200G coherent
DSP. One instance serves one digital subcarrier. It rotates every incoming
dual-polarization sample by a 2x2 unitary Jones matrix, measures what
rotation is left by correlating the equalizer's decisions with its own
delayed input, filters that residual with a constant-velocity Kalman filter
on three angles, and turns the angles back into a Jones matrix every cycle.
The block is closed at 1.0 GHz on ASAP7 as one flat level.

The block follows the block LMS form of *A High-Performance Energy-Efficient
Architecture for FIR Adaptive Filter Based on New Distributed Arithmetic
Formulation of Block LMS Algorithm* (Mohanty and Meher, IEEE Transactions on
Signal Processing, 2013), section II: the update is a block sum of
input-times-error products, applied with a known delay.

This document is the specification. The ports and registers are given in
"Whinchat-SOPT interface". The NumPy model in
``model/`` follows this document bit for bit and cycle for cycle.

Notation
--------

``RNE(x, s)`` divides the integer ``x`` by ``2**s`` and rounds to the
nearest integer, ties to even. ``SAT(x, w)`` clamps ``x`` to the signed
range of ``w`` bits. ``WRAP(x, w)`` keeps the low ``w`` bits of ``x`` as a
signed number. A register "in cycle t" is its value between clock edge t and
edge t + 1. A port value "at the pins in cycle t" is sampled at edge t + 1.

Sizes
-----

The lane count ``LANES`` is a parameter of the top module (3 to 5, default
3). Each lane carries one sample of both polarizations per cycle at two
samples per symbol, so the block takes ``LANES / 2`` symbols per ns.

Numeric formats
---------------

==========================  ======================  ===========================
Quantity                    Format                  Note
==========================  ======================  ===========================
input sample component      signed 7 bit            X I, X Q, Y I, Y Q
output sample component     signed 8 bit            bypass gives 2 x input
returned symbol component   signed 8 bit            same scale as the output
Jones coefficient           signed 10 bit, 8 frac   256 is 1.0
sine and cosine table       signed 12 bit, 10 frac  1024 is 1.0
secant and tangent table    signed 14 bit, 10 frac  saturates at +-8191
angle                       unsigned 22 bit, wraps  2**22 is a full turn of the half-angle
rate                        signed 32 bit, 10 frac  angle units per cycle
Stokes component            signed 12 bit           ``RNE(S, 6)``
tracker data path           signed 20 bit           residual, innovation
covariance, noise           unsigned 20 bit, Q4.16  saturating
gains K1, K2                unsigned 20 bit, Q0.20
angle gain KA               unsigned 20 bit, Q6.14
==========================  ======================  ===========================

Jones matrix from the angles
----------------------------

The three angles ``A1``, ``A2`` and ``A3`` give the half-angles
``phi_k = 2 pi A_k / 2**22``. The matrix is ``J = J3 J2 J1`` with

* ``J1 = diag(exp(-j phi1), exp(j phi1))``, a rotation about S1,
* ``J2 = [[cos phi2, -sin phi2], [sin phi2, cos phi2]]``, about S3,
* ``J3 = [[cos phi3, -j sin phi3], [-j sin phi3, cos phi3]]``, about S2.

With the Stokes vector ``S = (|X|**2 - |Y|**2, 2 Re(X Y*), 2 Im(X Y*))`` the
three act on S as ``Rx(-2 phi1)``, ``Rz(2 phi2)`` and ``Ry(-2 phi3)``. The
Stokes angle is twice the half-angle, so 2**20 is 180 degrees on the
Poincare sphere and 2**19 is 90 degrees. A wrap of an angle leaves J
continuous.

Tables. ``SIN(n) = round(1024 sin(2 pi n / 1024))`` for ``n`` in 0 to 1023
and ``COS(n) = SIN((n + 256) mod 1024)``. The table is quarter-wave
symmetric, so the RTL holds entries 0 to 256 and folds the index. An angle
indexes the table as ``n(A) = ((A + 2**11) >> 12) mod 1024``. The doubled
angle, used by the Jacobian, indexes it as ``n2(A) = ((A + 2**10) >> 11) mod
1024``.

``SEC(n) = SAT14(round(1024 / cos(2 pi n / 1024)))`` and ``TAN(n) =
SAT14(round(1024 tan(2 pi n / 1024)))``, clamped to -8191 to 8191. At
``n = 256`` both are 8191. At ``n = 768``, SEC is -8191 and TAN is 8191.
The model's table generator is the reference for both tables.

Conversion pipeline. Each stage is one register.

1. Tables: ``c_k = COS(n(A_k))``, ``s_k = SIN(n(A_k))`` for k = 1, 2, 3.
2. J2 J1 products: ``P = RNE(c2 c1, 10)``, ``Q = RNE(c2 s1, 10)``,
   ``U = RNE(s2 c1, 10)``, ``V = RNE(s2 s1, 10)``; ``c3`` and ``s3`` are
   carried.
3. J3 products: the eight products ``c3 P``, ``s3 V``, ``c3 Q``, ``s3 U``,
   ``c3 U``, ``s3 Q``, ``c3 V``, ``s3 P``.
4. J3 sums and rounding to 10 bits, saturated to -512 to 511:

   * ``a_re = SAT(RNE(c3 P - s3 V, 12), 10)``, ``a_im = SAT(RNE(-(c3 Q + s3 U), 12), 10)``
   * ``b_re = SAT(RNE(s3 Q - c3 U, 12), 10)``, ``b_im = SAT(RNE(-(c3 V + s3 P), 12), 10)``
   * ``c_re = SAT(-b_re, 10)``, ``c_im = b_im``, ``d_re = a_re``, ``d_im = SAT(-a_im, 10)``

   so that ``J = [[a, b], [c, d]]``.
5. Coefficient sums, for each coefficient ``k`` of a, b, c, d:
   ``p_k = k_re`` (10 bit), ``m_k = k_im - k_re`` and ``g_k = k_re + k_im``
   (11 bit each), 128 bits in all. With BYPASS identity set, this register
   takes the identity: ``p = 256``, ``m = -256``, ``g = 256`` for a and d,
   and zero for b and c.
6. Broadcast: one copy of the 128 bits for each lane, placed with the lane.

The broadcast register in cycle t therefore holds the matrix of the angles
that the angle register held in cycle t - 6. The first stages have no
reset, so the coefficient register takes the identity while the core is in
reset and for four cycles after. A sample is thus never rotated by angles
from before a core reset, however short the reset was.

Rotator
-------

Each lane takes ``X = xr + j xi`` and ``Y = yr + j yi`` and forms
``X' = a X + b Y`` and ``Y' = c X + d Y`` with three multipliers for each
complex product. For a coefficient ``k`` and a sample ``u``:
``k1 = p_k (u_re + u_im)``, ``k2 = m_k u_re``, ``k3 = g_k u_im``, and the
product is ``(k1 - k3) + j (k1 + k2)``.

The lane pipeline, for a sample at the pins in cycle t:

============  =========  ===================================================
Register      Cycle      Content
============  =========  ===================================================
input         t + 1      the sample and its valid bit
pre-add       t + 2      ``xr + xi``, ``yr + yi`` (8 bit) and the four components
multiply      t + 3      the twelve products, with the broadcast register of cycle t + 2
sum           t + 4      ``Xr = k1a - k3a + k1b - k3b``, ``Xi = k1a + k2a + k1b + k2b``, and Y alike from c and d
output        t + 5      ``SAT(RNE(v, 7), 8)`` of each sum
============  =========  ===================================================

A sample at the pins in cycle t is thus rotated by the angles of cycle
t - 4. Each stage loads only when its valid bit is set, so ``out_data`` keeps
the last valid sample while ``out_valid`` is low.

Lane l of ``in_data`` holds bits ``28 l`` to ``28 l + 27``: X I in the low 7
bits, then X Q, Y I and Y Q. ``out_data`` and each returned symbol use the
same order at 8 bits.

Symbols, the delay line and pairing
-----------------------------------

Sample index ``LANES t + l`` is carried by lane l in cycle t, counting
cycles with ``in_valid`` set from core reset. Samples with an even index are
on time. In every cycle the block stores the first on-time sample of the
cycle: lane 0 when the sample count at the start of the cycle is even, and
lane 1 otherwise (a symbol-phase bit that toggles on each valid cycle when
LANES is odd and stays 0 when LANES is even). An idle cycle stores its lane
0 with the valid bit clear and does not move the phase.

The write index ``w`` (10 bit) counts every cycle from core reset. The
symbol at the pins in cycle t is written with index ``i = w(t + 1)``: bank
``i[9:8]``, row ``i[7:1]``, half ``i[0]``. A word holds two symbols of 29
bits (sample and valid bit) in bits 0 to 57, and 6 bits of the group's
angles in bits 58 to 63. A group is the 16 symbols with equal ``i[9:4]``.
The group's angles are the upper 16 bits of A1, A2 and A3 in the cycle
whose matrix rotated the group's first symbol (four cycles before that
symbol was at the pins). Word ``i[3:1] = k`` of the group holds bits
``6 k`` to ``6 k + 5`` of ``{A3[21:6], A2[21:6], A1[21:6]}``.

The returned symbol at the pins in cycle t is paired with the symbol that
was at the input pins in cycle ``t - D``, where D is the DELAY register's
value clamped to 64 to 1,024. ``RETURN_SLOT`` selects ``eq_data[31:0]``
(0) or ``eq_data[63:32]`` (1). D must equal the round trip from the input
pins through the equalizer to the return pins, and the equalizer must place
in the selected slot the decision on the stored symbol. The equalizer
returns in each cycle the decisions on the on-time samples of one output
cycle, the first in slot 0 and the second, if any, in slot 1. The stored
symbol is the first of them, so ``RETURN_SLOT`` is 0 for such an
equalizer at any LANES. An equalizer that frames its words one symbol later
(an odd delay in symbols when LANES is 4) returns the stored symbol in slot
1 and the symbol before it in slot 0, and then needs ``RETURN_SLOT = 1``.
When LANES is 3 or 5 the symbol-phase bit only decides which lane holds the
stored symbol, and the slot does not change with it.

The delay line reads each word once for its two symbols and once for its
angle bits, on alternate cycles, so the single read port of each macro
serves both. Read and write never address the same row for any D from 64
to 1,024.

Fill. A fill count restarts at core reset and whenever the shadow copy of D
or ``RETURN_SLOT`` changes. Pairs are taken from the first window start at
which the count has reached ``D + 64``, so no pair and no group angle comes
from a word written before the restart.

Measurement
-----------

A window is 16, 32 or 64 pairs (WINDOW length code 0, 1, 2; code 3 is 16).
Windows follow the groups of the paired symbols: a window of N pairs covers
``N / 16`` groups and starts at a group whose number is a multiple of
``N / 16``. A new length takes effect at the next window start. The length
code is taken three cycles before the window's first pair is at the return
pins, because the monitor matrix must be chosen by then. A pair
counts when its stored valid bit, ``eq_valid`` and the fill condition are
all set. Windows count cycles, not valid pairs.

The whole window is measured against the angles of its first group,
``G_k = {A_k[21:6] stored, 6'b0}``. A group converter in the correlator
computes the matrix of ``G`` with the same tables and rounding as the
conversion pipeline, in the preceding window. A monitor lane of 12
multipliers rotates each paired input sample by that matrix exactly as a
rotator lane does, giving ``m``. The returned symbol is ``r``.

Stokes vectors, for an 8-bit pair ``(X, Y)``:
``S1 = xr**2 + xi**2 - yr**2 - yi**2``, ``S2 = 2 (xr yr + xi yi)``,
``S3 = 2 (xi yr - xr yi)``, each then ``RNE(S, 6)`` (12 bit).

Cross product: ``e = s(r) x s(m)``, that is ``e1 = r2 m3 - r3 m2``,
``e2 = r3 m1 - r1 m3``, ``e3 = r1 m2 - r2 m1``, exact. It is the
antisymmetric part of the 3x3 outer product. The window sum of e over its
counted pairs (32 bit each) and the count n are taken at the window's close.
``E_k = SAT(RNE(w_k sum_k, 8), 20)`` with the weights ``w = (51, 77, 77)``.
A Stokes component is at most 1,024 in size, so ``|e_k|`` is below ``2**21``
and the sum of 64 pairs below ``2**27``. The sum never wraps, and the
weights may be applied to each pair before the sum (35 bits and a sign).

For a small residual rotation ``omega`` in the output frame, ``E`` is a
positive multiple of ``omega`` on each axis. With the nominal level of the
16QAM input (levels +-16 and +-48) one angle unit of residual gives about
1.26 (axis 1) and 0.83 (axes 2 and 3) units of ``sum / 4`` over 16 pairs,
because S1 of 16QAM varies less than S2 and S3. The weights bring each axis
to 1.0, so E is in angle units. The innovation below cancels G only when
this scale is 1.0, and the closed loop at D = 1,024 diverged with the
unweighted sums.

Jacobian. The residual is mapped into angle increments at the window's
angles G. With ``c = COS(n2(G3))``, ``s = SIN(n2(G3))``:

* turn by R3 transposed: ``u1 = SAT(RNE(c E1 + s E3, 10), 20)``,
  ``u2 = E2``, ``u3 = SAT(RNE(c E3 - s E1, 10), 20)``;
* scale: ``d1 = SAT(RNE(u1 SEC(n2(G2)), 10), 20)``, ``d2 = SAT(-u3, 20)``,
  ``d3 = SAT(u2 - RNE(u1 TAN(n2(G2)), 10), 20)``.

Near ``A2 = 2**19`` (90 degrees Stokes) angles 1 and 3 turn about the same
axis. SEC and TAN saturate at 8.0 there (within about 7 degrees of the
point), so the corrections of angles 1 and 3 stay bounded and share the
residual, while angle 2 is corrected normally and carries the state
through the point.

Innovation, with ``N`` the window length and ``L = D + N / 2 + 10`` the
delay from the window's mean pair to the angle register of cycle 6 below:

* ``Lr_k`` is a two-stage product register: ``Lr_k(t) = RNE(L(t - 2)
  rate_k(t - 2), 10)``, so it follows the rate two cycles late;
* ``b_k = WRAP(G_k - A_k(6) + Lr_k(6), 22)``, registered in cycle 7 beside
  ``u``;
* ``v_k = SAT(RNE(d_k, log2(N / 16)) + RNE(n b_k, log2 N), 20)``.

The stored-minus-predicted term is scaled by ``n / N`` as the residual sum
is, so a window with missing pairs moves the state in proportion and a
window without any pair moves nothing.

Kalman tracker
--------------

Each angle has a constant-velocity state: the angle register (22 bit) and
the rate register (32 bit, 10 fraction bits). The filter runs in window
steps, with the process noise ``q`` on the acceleration, the measurement
noise ``r`` and one covariance (``P11``, ``P12``, ``P22``) shared by the
three angles.

Corrections. At a window's close, with gains K1, K2 and KA of the current
step:

* ``dA_k = RNE(KA v_k, 14)``, a 22-bit wrapping increment;
* ``drate_k = RNE(K2 v_k, 10 + log2 N)``.

No correction is made when the window had no counted pair, when tracking
is disabled, or while BYPASS hold or clear is set.

The angle loop. In every cycle, for each angle:

``A <= clear ? 0 : hold ? A : A + rate[31:10] + dA``

``rate <= clear ? 0 : hold ? rate : rate + drate``

``dA`` and ``drate`` are registers that are zero except in the one cycle in
which a window's correction is taken. Clear also zeroes every correction in
flight. The angle add is the block's one-cycle loop: nothing lies between
the angle register and the table stage, and the loop has no timing
exception.

Tracking limit (release 1.1). Near angle 2 = 90 degrees Stokes the
secant and tangent entries saturate at 8,191, so the corrections lose
their scale there and a fast rotation about a general axis can lose lock.
From release 1.1 the tracker flags this in STATUS bit 2 (``limit``). A
saturated mark is registered beside the scaled residual in cycle 8 when the
window's folded ``n2(G2)`` index reads a saturated SEC or TAN entry (a
secant or tangent register at +8,191 or -8,191). The mark travels beside
the innovation and the gain products, and enters a register beside the
correction in cycle 11 only when that correction is taken, that is, from a
window with a counted pair, with tracking enabled and neither hold nor
clear set. The flag sets in cycle 12, in the cycle the angle register takes
the correction, under that register's own enable:

``limit <= (reset | limit clear) ? 0 : (marked & ~hold & ~clear) ? 1 : limit``

A correction that hold or clear drops on its way therefore never sets the
flag. The flag is sticky. BYPASS bit 3 (``limit clear``) holds it at 0
while it is 1, and a core reset clears it. BYPASS clear does not touch it,
so software can re-arm the flag while tracking goes on. ``limit clear``
reaches the core with the register copy and ``limit`` reaches the ring with
STATUS, so a read returns it with the same latency as the valid count.
Both bits exist from release 1.1, which adds them to release 1.0 by ECO.

Gain recursion. The recursion does not depend on data, except for one bit
(whether the window had a counted pair). It takes q, r, D and N through a
register of its own, so these reach the recursion one cycle after the
shadow copy changes. The step of the close in cycle 6 of the loop table
takes q, r, D and N of the shadow copy in cycle 5. The step that a core
reset starts in its last cycle takes the copy of the cycle before, which
holds the reset values only from the second cycle of the units' reset.
Each step starts in the cycle of its close and finishes within 16 cycles:

================  ======  ===================================================
Step              Cycles  Operation
================  ======  ===================================================
predict           1       ``P11p = P11 + 2 P12 + P22 + q/4``, ``P12p = P12 + P22 + q/2``, ``P22p = P22 + q``, ``S = min(P11p + max(r, 1.0), 2**20 - 1)``
divide            10      ``inv = min(floor(2**36 / S), 2**20 - 1)``, radix 4, 2 bits a cycle
gains             2       ``K1 = min(RNE(P11p inv, 16), 2**20 - 1)``, ``K2`` alike from ``P12p``
covariance        2       ``P11u = P11p - RNE(K1 P11p, 20)``, ``P12u = P12p - RNE(K1 P12p, 20)``, ``P22u = P22p - RNE(K2 P12p, 20)``, and ``KA = min(RNE(K1, 6) + RNE(L K2, 6 + log2 N), 2**20 - 1)``
write             1       gains, ``P11p``..``P22p`` and ``P11u``..``P22u`` held for the next close
================  ======  ===================================================

All covariance values are unsigned Q4.16 and saturate at ``2**20 - 1``; a
difference that falls below zero is taken as zero. Three 20-bit multipliers
serve the gain, covariance and ``L K2`` products. At the next close the
covariance becomes ``P_u`` if that window had a counted pair and ``P_p``
otherwise, and the gains of this step are used for its corrections. So the
gains used at the close of window n are completed during window n.

``KA = K1 + (L / N) K2`` moves the angle by the rate correction over the
loop delay, so that each residual is corrected once whatever D is. With
this form the error that is back-predicted over L evolves exactly as that
of a Kalman filter without delay, and the loop is stable for every D.

Start values. After core reset, while clear is set, and while tracking is
disabled, the covariance takes its start values ``P11 = 1.0``, ``P12 = 0``
and ``P22 = 1/1024``, and the recursion restarts from them. The last
cycle of core reset starts the first step, so the first gains are held
from cycle 15 after the release (cycle 0 being the first cycle out of
reset). A small start
value of P22 keeps the first rate corrections small, because at long D the
angle gain KA carries ``L / N`` times the rate gain. With 1/64 the first
windows at D = 1,024 reached KA = 1.1 against 0.2 in the steady state, and
the loop lost lock on a fixed fiber 0.26 rad (Stokes) from the identity.

Loop latency
------------

The loop latency runs from the last pair of a window at the return pins
(cycle 0) to the first output sample rotated with its correction.

================================================  =====  ==================
Stage                                             Cycle  Unit
================================================  =====  ==================
return input register                             1      correlator
Stokes products                                   2      correlator
Stokes sums                                       3      correlator
cross products                                    4      correlator
cross differences                                 5      correlator
accumulate and close the window                   6      correlator
turn by R3 transposed                             7      tracker
secant and tangent products, ``n b`` product      8      tracker
innovation sums                                   9      tracker
Kalman correction products                        10     tracker
correction register (rounding)                    11     tracker
angle register takes the correction               12     tracker
sine and cosine tables                            13     conversion
J2 J1 products                                    14     conversion
J3 products                                       15     conversion
J3 sums                                           16     conversion
coefficient sums                                  17     conversion
broadcast register                                18     conversion
multiply (sample at the pins in cycle 16)         19     rotator
sum                                               20     rotator
output register, at the pins                      21     rotator
================================================  =====  ==================

The loop is 21 cycles, against the specification's 24. The three cycles
in hand are kept for registers that placed timing may need. The testbench
measures the latency at the pins and prints ``FIGURE loop_latency_cycles``.

Units
-----

Every module has its own file in ``rtl/``. The core units take ``clk``
(``core_clk``), ``rst`` (an active-high synchronous reset, one pipelined
copy for each unit) and ``scan_en`` (the test enable of their clock gates).
Every core register sits behind one ``clock_gate`` (a free-running group
behind a gate whose enable is tied high), so every leaf of the tree is at
the same gate depth.

==================  =========================================================
Module              Content
==================  =========================================================
whinchat_sopt       top: reset synchronizers, port gates, units, scan ports
rotator             LANES ``rotator_lane`` instances
rotator_lane        one lane: input, pre-add, multiply, sum and output registers
jones_convert       conversion stages 1 to 5 and the per-lane broadcast registers
sine_table          quarter-wave SIN and COS lookup (combinational)
delay_line          symbol selection, write and read pointers, fill count, four ``sram_2p_128x64``
stokes_correlator   group converter, monitor lane (a ``rotator_lane``), Stokes, cross products, window control and sums
kalman_tracker      Jacobian, innovation, gain recursion, corrections, angle and rate registers
ring_interface      frame parser and forwarding, registers, shadow handshake (both clocks)
sram_2p_128x64      wrapper of one ``fakeregfile_128x64``
clock_gate          wrapper of the kit's ICG cell
reset_sync          two-flop reset synchronizer with the test bypass
sync_2ff            two-flop synchronizer
==================  =========================================================

Signals between units (core clock, all registered at the source):

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Signal
     - From and to
     - Meaning
   * - ``angle[65:0]``
     - tracker to conversion and delay line
     - A3, A2, A1 (22 bit each, A1 low)
   * - ``coef[LANES*128-1:0]``
     - conversion to rotator
     - broadcast registers, lane l at ``128 l``: a, b, c, d (a low), each {g, m, p} with p low
   * - ``dl_sample[27:0]``, ``dl_valid``
     - delay line to correlator
     - paired input symbol, in the cycle five before the return register holds its pair (the monitor lane has five registers)
   * - ``dl_index[9:0]``
     - delay line to correlator
     - that symbol's index
   * - ``dl_fill``
     - delay line to correlator
     - the fill count has reached D + 64, timed to the return register
   * - ``dl_restart``
     - delay line to correlator
     - one-cycle pulse when the fill restarts, timed to the return register
   * - ``grp_angles[47:0]``, ``grp_num[5:0]``, ``grp_strobe``
     - delay line to correlator
     - angles of group ``grp_num``, at least 24 cycles before its first symbol on ``dl_sample``
   * - ``win_close``, ``win_sum[59:0]``, ``win_count[6:0]``, ``win_angles[47:0]``, ``win_length[1:0]``
     - correlator to tracker
     - in cycle 6 of the loop table: E3, E2, E1 (20 bit each), n, the window's G (held from the window's start to past its close) and its length code
   * - ``cfg_*``
     - ring interface to units
     - the core's shadow copy of the registers
   * - ``status[15:0]``
     - units to ring interface
     - STATUS

Modes and test
--------------

The block has two modes. In ``func`` both clocks run at their rates
(``core_clk`` 1.0 ns, ``ring_clk`` 4.0 ns) with ``scan_en`` and
``test_mode`` low. In ``shift`` both clocks run at 10 ns with ``scan_en``
and ``test_mode`` high. Each mode has its own constraints file, which holds
the two test inputs by case analysis.

Every flop is a scan flop except the four flops of the two reset
synchronizers. The scan flop of the kit has no asynchronous reset, which is
why the core resets synchronously. Eight chains are stitched by location
after global placement: seven on ``core_clk`` and one (chain 7) on
``ring_clk``, so no chain changes clock, and none ends on a synchronizer's
first stage. The kit's scan flop has only an inverting output, so a chain
inverts at each flop. ``scan_out`` is ``scan_en`` AND the chain's tail, so
it stays low in ``func``. ``scan_en`` opens every clock gate through its
test enable, and ``test_mode`` makes each reset synchronizer pass its pin.

Floorplan
---------

The outline was derived from the scan netlist at a starting utilization of
54% and a width-to-height ratio of 1.2, and is fixed since RTL freeze. With
the synthesized cell area counted at the scan flops' size (7,993 um2) and
the four macros (1,124 um2), the core is 9,117 / 0.54 = 16,883 um2, which
gives a core of 142.2 x 118.5 um (16,859 um2 on the site grid) and, with a
margin of four rows, a die of 144.4 x 120.7 um (17,427 um2). These figures
come from the floorplan stage of the run at commit ``5db1c31``. The die and
core boxes, and the unit regions below, now stand in the flow settings
(``DIE_AREA``, ``CORE_AREA`` and ``REGION_*`` in ``flow/config.mk``), so
the outline, the pins and the supply points stay where they are whatever
the netlist does. The limits of the specification hold the die area to
17,428 um2 at most. Utilization is a measured figure from then on, and the
floorplan stage prints it with each region's density.

Each unit has a region whose area was sized from its own cell area at 54%:

==================  ======================  ==============================================
Region              Contents                Place
==================  ======================  ==============================================
SRAM row            four macros             north edge, from the west corner
stokes_correlator   12,940 cells            north-east, beside ``eq_*`` and the SRAM channels
jones_convert       6,824 cells             centre, west
kalman_tracker      24,247 cells            centre, east, under the correlator
lane0 to lane2      about 3,120 cells each  horizontal bands in the south, lane 0 at the top
ring_interface      830 cells               south-east corner, beside the ring pins
==================  ======================  ==============================================

The macros' pins are all on one edge. The macros stand in pairs that face
each other (MY then R0), so each pair shares one pin channel of 6 um, and
the whole row with its channels is kept free of standard cells. The second
pair starts a whole multiple of 10.8 um from the first, which is the common
pitch of the M5 tracks and the core's M5 straps, because other offsets left
the router unable to reach the pins of one macro. The row stays clear of
the path from the south-west corner to the far corner.

The ``in_*`` pins spread over the west edge at the height of their lanes,
the ``out_*`` pins over the east edge at the same heights, and ``eq_*`` take
the upper third of the east edge. ``core_clk`` and ``core_rst_n`` enter at
the south-west corner, the ring pins at the south-east, and the scan and
test pins between them. The regions hold their units through global
placement and are then removed, so that the tree's and repair's buffers can
be legalized near their loads. The placement stage reports each region's
density, which was 54.3% to 55.0% in the signed-off run.

Clock tree
----------

The ``core_clk`` tree starts at the south-west pin. Every register sits
behind one clock gate (a free-running group behind a gate whose enable is
tied high), so every leaf is at the same gate depth. Each SRAM clock pin
has a gate of its own in the SRAM wrapper. The tree is built with the clock
wire's RC set to M5. Before the tree is built, each gate becomes a strong
SLVT gate (ICGx4, or ICGx8DC at the SRAMs), and a gate whose registers
spread over more than 30 um is copied once for each strip of them, so that
no gate drives a branch across the block.

The insertion delay budget is 350 ps and the skew 80 ps (design target 300
and 60 ps). The project's clock report measures them from the ``core_clk``
pin to every flop and SRAM clock pin at the slow and fast corners, right
after the tree and on the final layout. ``ring_clk`` has a small tree of its
own near the south edge.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at
10.8 um, and an M8 and M9 mesh at 8.1 um with the block's supply pins on
M9. The mesh straps are 2.0 um wide, with 1.2 um between a VSS strap and
its VDD strap. The bumps stand 48.6 um apart across the block, which is
six mesh pitches, and each of them lands on a strap of its own net. Each
SRAM has a macro grid of its own: M5 straps at 2.16 um cross its M4 supply
bars, and M7 straps at 4.32 um take two straps of each net over every
macro up to the M8 mesh. Signals route on M2 to M7. The vias above M6 have
a wider cut pitch than the tool's default, whose arrays break the via
spacing rules.

Four-lane derivative
--------------------

The derivative ``whinchat_sopt_l4`` is the same design at ``LANES`` = 4,
which carries the subcarrier at 2 GBd. Its RTL is release 1.1's: the
release's RTL with ECO 1's patch and one patch of its own that sets the
``LANES`` default to 4 (``l4/lanes.patch``). Its testbench is release
1.1's with one patch of its own that instantiates the top without the
``LANES`` override (``l4/bench.patch``), since a netlist and the mutated
RTL have no such parameter. It is synthesized, placed and
routed from its own netlist on its own outline, and signed off by
``signoff/whinchat_sopt_l4.toml``. The top module, clocks, modes, resets,
register map, scan chains and SRAM wrapper keep their names, and releases
1.0 and 1.1 are unchanged beside it.

The ports are those of the release but for the two sample buses:

=============  ====  ===============================================
Ports          Pins  Edge
=============  ====  ===============================================
``in_data``    112   west, 28 bits at the height of each lane's band
``in_valid``   1     west, with lane 0
``out_data``   128   east, 32 bits at the height of each lane's band
``out_valid``  1     east, with lane 0
``eq_*``       65    east, upper third
others         42    south, as in the release
=============  ====  ===============================================

The outline comes from the four-lane scanned netlist at 54% utilization
and 1.2:1, as the release's did. Synthesis at four lanes gives 60,673
cells. Counted at the scan flops' size, the cells take 8,678 um2 and the
four macros 1,124 um2, so the core is 9,802 / 0.54 = 18,151 um2. On the
site grid that is a core of 147.582 x 123.120 um (18,170 um2) and, with
the margin of four rows, a die of 149.742 x 125.280 um (18,760 um2).
``l4/outline.tcl`` prints these figures and the regions from the netlist
(``make l4-outline``), and ``l4/config.mk`` holds them as the level's flow
settings. The outline is now fixed at the specification's limits for the
derivative, which hold the die to at most 18,760 um2 as a goal on
``die_area_um2``, so the level's own configuration no longer carries it.

The arrangement is the release's. The regions are sized again from each
unit's area at four lanes, each at 54%:

==================  ===========  ======================================  =========================================
Region              Cells        Box (um)                                Place
==================  ===========  ======================================  =========================================
SRAM row            four macros  1.08 to 56.20 wide, from y 90.58 up     north edge, from the west corner
stokes_correlator   13,031       62.200 83.099 148.662 124.200           north-east, beside ``eq_*``
jones_convert       6,889        1.080 28.287 31.914 82.655              centre, west
kalman_tracker      25,876       31.914 28.287 148.662 82.655            centre, east, under the correlator
lane0               3,168        1.080 21.948 148.662 28.287             top band in the south
lane1               3,153        1.080 15.622 148.662 21.948             second band
lane2               3,121        1.080 9.329 148.662 15.622              third band
lane3               3,156        1.080 1.080 114.597 9.329               lowest band, west of the ring interface
ring_interface      849          114.597 1.080 148.662 9.329             south-east corner, beside the ring pins
==================  ===========  ======================================  =========================================

The clock tree, the grid and their scripts are the release's. The die
grows by about 4% in each direction, so the tree keeps its structure and
its margin to the 350 ps budget, and the project's clock report measures
it again from the pin to every flop and SRAM. The supply points of
``[power]`` stand on the derivative's M9 straps in a grid of 3 x 3 over
its die: VDD at x = 22.48, 71.08 and 127.78 um and VSS 3.2 um west of
each, at y = 20.9, 62.6 and 104.4 um. The angle loop keeps its 21 cycles,
with no register added and no timing exception.

Power recovery of the four-lane block
-------------------------------------

Release 2.1 (``whinchat_sopt_l4lp``) is the four-lane derivative's
function at the same clock, outline, pins and limits, with at most 34.0 mW
at the typical corner on the sustained workload, against release 2.0's
37.35 mW. Sixteen instances sit in one DSP, so every milliwatt of the block
counts sixteen times. Its locked limits include the derivative's and add
the power mode and corner, the goal on ``power_mw`` and a goal of exactly
8,860 ns on ``workload_ns``, so that the figure comes from the whole
workload run. Its configuration keeps the derivative's supply points and
sets no power window.

The sources are the derivative's with one more RTL patch
(``l4lp/rtl.patch``), applied to a copy after the derivative's patches.
The testbench and the model that writes the vector sets are locked, because
the workload's activity is what the level is judged on. The function stays
bit-exact with the model at four lanes.

Each measure starts from a line of the breakdown of release 2.0's power
(run record "Power recovery") and is estimated before it is made:

* Clock gating where registers hold. The Jones conversion stages and the
  coefficient broadcast copies (about 1,000 flops) sat behind gates whose
  enable was tied high, although their inputs change only when a table
  index moves. Each stage now carries a toggle bit that flips when it loads,
  and the stage after it opens while its own toggle differs. The table
  stage opens when an angle's table index differs from the index it holds.
  Every enable includes the unit's reset, and a stage opens after a reset
  until the reset has passed through it, because the flush register shifts
  on the gated clock. The coefficient sum also opens when the identity
  choice (bypass or flush) changes. The gates stay where they are, one per
  group, so every leaf keeps its gate depth, and no stage is added to the
  loop. Beside each gate an assertion in the RTL checks, in every cycle in
  which the gate is closed outside reset and scan shift, that the group's
  data input equals its output. Synthesis and the mutant draw leave the
  assertions out, and every RTL bench run checks them.
* A gate for each SRAM clock pin. The wrapper drove both clock pins of a
  macro from one gate enabled by a read or a write, and the macro's
  Liberty charges each pulse on both pins. Each pin now has a gate of its
  own, enabled by its port's access enable.
* Gates for registers that hold. The tracker's back products and angles,
  its angle and rate corrections, its copy of the recursion settings and
  its turn table outputs, and the delay line's configuration registers sat
  behind gates tied high and hold in 83% to 94% of the workload's cycles.
  Each group of eight or more flops gets a gate of its own beside the
  others, at the same depth, enabled by the load of the registers that it
  copies, a configuration copy, a new window or a restart, and the reset.
  No register is added on the loop's data path, and each gate has its
  assertion.
* Clock tree. Fewer buffer levels and smaller buffers: BUFx4 and BUFx8
  only, from a BUFx4 root, with a leaf slew aim of 70 ps at the slow
  corner. Insertion and skew stay within the design targets of 300 ps and
  60 ps, which the project's clock report holds the level to.
* Recovery after closure. A stage after the timing ECO downsizes cells on
  paths with slack and swaps SLVT cells to LVT, leaving clock gates and
  clock buffers alone, and checks timing after each pass. It stops at a
  worst setup slack of +10 ps at the slow corner and never trades hold.
* Synthesis. Area-oriented mapping where paths have slack.

The stage scripts and the synthesis script are shared by all four levels,
so each measure is switched on by a setting that only the level's flow
settings (``l4lp/config.mk``) carry, and the defaults reproduce the
earlier levels' layouts. Every limit of the derivative holds, with 21
cycles of loop latency, no register added on the angle loop and no timing
exception added. The activity comes from a run without cell delays, so a
measure that only removes glitches does not show in the figure.

Spare cells for metal-only changes
----------------------------------

Release 2.2 (``whinchat_sopt_l4sp``) is release 2.1's design with spare
cells in the base layout, so that a later fix can be made in the metal and
via layers alone. Everything else is release 2.1's: RTL, model, testbench,
constraints, clocks, outline, pins, regions, grid, flow measures and
limits. Its locked limits include release 2.1's and add nothing. Its
sources are ``l4sp/``, flow settings appended after release 2.1's in a copy
of release 2.1's sources, with no RTL or bench patch.

Each spare group holds the cells that the commonest fixes need, all LVT:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - NAND2xp5, NOR2xp33
     - 2 each
     - terms of an enable or decode
   * - INVx2
     - 2
     - polarity
   * - AND2x2, OR2x2
     - 1 each
     - terms without an inverter
   * - AOI22xp5, OAI22xp5
     - 1 each
     - a multiplexer of two sources with an inverter
   * - XOR2xp5, XNOR2xp5
     - 1 each
     - a compare or a conditional polarity
   * - BUFx4
     - 1
     - a long or heavily loaded new net
   * - HB1xp67
     - 1
     - hold padding of a new path
   * - SDFHx1
     - 2
     - a new register bit, which an ECO can stitch into a chain
   * - TIELOx1
     - 4
     - ties, nine inputs each

The 16 logic cells take about 1.85 um2 and 6.9 um of row. A group stands in
three neighbouring rows around its grid point, and every input, the flops'
clock, D, SI and SE pins included, is tied low by one of the group's four
ties. The kit's tie cell has no capacitance or fanout limit in its
Liberty, so the design limits each tie to nine inputs within 3 um. Every
output is open, and no spare is on a scan chain. An ECO that uses a spare
flop connects its clock pin to the leaf net of the gate whose registers it
joins, and times the tree again.

Groups sit on a staggered lattice over the rows: lattice rows 11 um apart,
groups 22 um apart along a row, every other row offset by 11 um, so every
point inside the lattice lies within 11 um of wire from a grid point.
Along the core's edges and under the SRAM row's keep-out the lattice leaves
points beyond that reach, and extra groups are added there, each at the
place that brings the most such points within reach. The lattice is
shifted 7 um east and 8.5 um north from the core's south-west corner,
which needs 24 extra groups where no shift needs 27. That gives 88 groups,
64 of them on the lattice. The spare check then holds every point of the rows
within 15 um of wire of the farthest cell of a complete group, which leaves
4 um for the group's own size and its legalization.

The spares are created by a shared stage (``flow/spares.tcl``) after
global placement and stitching, with the design's cells already spread,
legalized by detailed placement next to their grid points and then fixed.
Logic spares and tie nets are marked dont_touch there. The spare flops are
marked only in the sessions after the tree, because the tree builder stops
at a dont_touch flop. The timing ECO, the shift-mode hold repair and the
recovery stage leave every cell named ``spare_*`` alone. The stage runs only
where the flow settings set ``SPARE_CELLS = 1``, which only ``l4sp/`` does.

A metal-only change can't resize, swap or add a cell, and one spare gate
with its wire costs about 30 ps at the slow corner. The recovery stage of
this level therefore keeps a reserve of 45 ps (``RECOVERY_RESERVE``). It
changes no cell on a path whose setup slack would fall below 45 ps at the
slow corner, makes no endpoint below that figure worse, and reports how
many endpoints are below it. Downsizing, whose new routes move the wires of
neighbouring nets, is left out with a reserve, and only the swap of SLVT
cells to LVT of the same footprint is made. The power goal of at most
34.0 mW is measured with the reserve kept.

The flow's unconstrained-endpoint check, the insertion and skew report and
the scan shift simulation list the spare flops by prefix with their count
and fail on any other flop without a clock. The spares' leakage is part of
the power figure.

``make signoff`` signs off the spare-cell level first, then the four
earlier levels, with at most two levels side by side (ECO 1 after release
1.0), because a flat level's flow and sign-off can take close to 20 GB of
the machine's 47 GB.

Release 2.3: limit drop and held handshake words
------------------------------------------------

Release 2.3 (``whinchat_sopt_eco2``) is release 2.2's design with two
changes. BYPASS bit 4, ``limit drop``, takes the products with a saturated
secant or tangent entry out of a marked correction, as "Whinchat-SOPT
interface", section "Limit drop", specifies. The register and STATUS
handshakes hold their word through a reset of either side (section "Core
copy"). Both change the RTL, so the level is synthesized from its own
patched RTL and laid out by a run of its own with release 2.2's flow
settings, on release 2.2's outline and pins.

The sources are ``eco2/``, patches for ``patch -p1`` applied to a copy of
release 2.2's sources: one for the RTL, one for the model, testbench and
vector sets, and one for the handshake and its bench case. The model is
changed only in that copy, so the locked model stays as it is.
``signoff/whinchat_sopt_eco2.toml`` includes release 2.2's locked limits,
so every limit of release 2.2 holds, the power goal of at most 34.0 mW on
the whole workload included. The build folder is
``build/whinchat_sopt_eco2/`` and the make targets are ``eco2-*``.

Limit drop. Near angle 2 = 90 degrees Stokes angles 1 and 3 turn about
nearly the same axis. The secant and tangent entries then scale the first
turned residual ``u1`` by nearly equal and opposite factors, which the
tables clamp at +-8191, so that part of the correction is wrong in size.
The second turned residual ``u2`` reaches angle 3 unscaled and corrects the
axis that angles 1 and 3 share, and ``-u3`` corrects angle 2. With the bit
set and the mark raised, the scale stage therefore registers 0 for angle 1
and ``u2`` alone for angle 3, and keeps angle 2's term. The innovation,
with the stored-minus-predicted term of every angle, the gains, the
rounding and the correction registers are those of release 2.2. The
choice is a multiplexer at the scaled registers' inputs, behind the
multipliers, and its select is the registered secant and tangent compare
with the core copy's bit. In the ring interface BYPASS widens to five bits
and the register copy to 60, with the new bit at the top.

Held handshake words. In release 2.2 a reset of a source side loaded the
reset value into its held word at once, so a reset of one domain alone
could change the word while the far side loaded it. In release 2.3 the
held word has no reset and changes only at a capture, which waits for the
synchronized acknowledge of the last request. Resetting the request can
withdraw a toggle that the far side has half seen, and the far side can
then still load the word for 1 ns (the wire bound of the crossing) plus
four of its own cycles: its first synchronizer flop, one cycle for a flop
that resolves late, the second flop and the load. A settle count therefore
holds the first capture after a reset:

==================  ==========  =================  ==========================
Source              Clock       Far side can load  Settle count
==================  ==========  =================  ==========================
register copy       ring_clk    5 ns               4 cycles (16 ns), a round
STATUS              core_clk    17 ns              20 cycles (20 ns)
==================  ==========  =================  ==========================

The register copy waits a whole round, so its rounds keep the phase that
the ring's release gives them and the core takes a set's registers in
cycle 5 as before. An assertion beside the source checks in every bench
run that the held word changes only while the synchronized acknowledge
equals the request.

Layout. The flow settings are release 2.2's with two of the level's own.
The floorplan places every signal pin exactly as release 2.2's final
layout has it, from a committed list that ``eco2/release_pins.py`` writes,
so the block takes release 2.2's place in the chip. The setup repairs
after the tree and on the global routes aim at 45 ps, because a new layout
of the same design landed with about 140 endpoints below the 45 ps reserve
that a metal-only change needs, against release 2.2's 56. The spare grid,
the recovery stage and its reserve are release 2.2's. The level's
``[frozen]`` table keeps release 2.2's ports, pins, pin order and outline.

The project's own checks are release 2.2's, run on the level's copy:
insertion delay and skew, scan shift, the four-state simulation of the
patched RTL, the outline, the SLVT share, the loop latency, the gate
assertions and the spare check. The setup endpoints below +45 ps are also
counted on release 2.2's final layout and on release 2.3's, by the same
timer and extraction, and release 2.3 must not have more.

Release 2.3 was first made as a metal-only change on release 2.2's routed
database, with the first form of the bit, which zeroed every marked
correction. That edit and its checks are kept in ``eco2/metal_only/``,
outside the build, and run at commit ``0b40b69``.

``make signoff`` signs off release 2.2 first and then release 2.3, whose
reserve count reads release 2.2's layout, beside the four earlier levels,
ECO 1 after release 1.0, with at most two levels side by side. CI runs the
full chain on release 2.3 and the early sign-off on every level. The
measured figures are in the run record.

RTL freeze
----------

The RTL is frozen from commit ``8354522``, with the testbench at 100% of
lines and branches and the outline derived above. From there on an RTL
change needs a reason from a report, a review finding or a failing test,
and each one is recorded in ``runs/``.
