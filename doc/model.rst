Reference model
===============

The reference model in ``model/`` computes what Whinchat-SOPT does, bit for
bit and cycle for cycle, from the arithmetic and the register cycles of the
plan. It is written in Python with integers for every value the block
holds, and NumPy only for the fiber and the noise. The RTL unit tests use
its stage functions, and the top-level testbench compares the block's
outputs with the vector sets that it writes.

Running
-------

You run every command from the repository root.

=====================================================  ==========================================
Command                                                Result
=====================================================  ==========================================
``python3 model/tables.py --sv rtl/trig_tables.svh``   writes the table include of the RTL
``python3 model/test_model.py``                        self-checks of the model, 0 failures to pass
``python3 model/scenarios.py``                         closed-loop scenarios and their figures
``python3 model/vectors.py``                           vector sets in ``tests/cases/``
``python3 model/vectors.py --check``                   replays every set through the model
=====================================================  ==========================================

``scenarios.py`` takes ``--only TEXT`` to run the scenarios whose name
contains TEXT. A scenario of 20,000 cycles takes about 12 s.

Both scripts take ``--lanes 4`` or ``--lanes 5`` to model the block at
another lane count. ``vectors.py`` then needs ``--out``, because
``tests/cases/`` holds the sets of the built block at three lanes. The
testbench reads such sets with ``+cases``, as its guide describes under
Four and five lanes. All the sets of one lane count take about 35 s.

Structure
---------

``model/tables.py`` holds ``SIN``, ``COS``, ``SEC`` and ``TAN`` as the plan
defines them. Its include file gives the RTL the functions
``sine_quarter`` (entries 0 to 256), ``secant`` and ``tangent`` (1,024
entries each) as case statements, included inside a module body.

``model/whinchat.py`` has one function for each step of the plan, so that a
unit test can check a stage alone:

==============================================================  ================================
Functions                                                       Step
==============================================================  ================================
``rne``, ``sat``, ``wrap``                                      notation
``convert_tables``, ``convert_j2j1``, ``convert_j3_products``,  conversion stages 1 to 5
``convert_j3_sums``, ``coefficient_sums``
``lane_preadd``, ``lane_products``, ``lane_sums``,              rotator lane
``lane_output``, ``rotate``
``stokes``, ``cross``, ``window_residual``                      measurement
``jacobian_turn``, ``jacobian_scale``, ``saturated_scale``      Jacobian
``back_prediction``, ``stored_minus_predicted``,                innovation and corrections
``innovation``, ``correction``
``gain_predict``, ``gain_divide``, ``gain_gains``,              gain recursion, step by step
``gain_covariance``, ``gain_step``
==============================================================  ================================

``Block(lanes)`` is the whole block, with three lanes unless told. ``reset(config)`` puts the core logic
into its state right after the synchronous core reset, and ``step(in_data,
in_valid, eq_data, eq_valid, config)`` runs one core cycle and returns
``(out_data, out_valid)`` at the pins in that cycle. ``out_data`` is
``None`` until the first valid sample has reached the output register,
because the rotator's data registers are not reset. The delay line's
memory is kept across ``reset``, as the SRAMs keep their words.
``status()`` returns STATUS as the core holds it after the last step.

The ring interface and its clock crossing are not modeled. ``config`` is a
``Config`` value that the model takes as the core's shadow copy in that
cycle. Cycle 0 is the first cycle after core reset, in which the units
leave reset and the input port opens ("Whinchat-SOPT interface"). The core copy
holds the registers' reset values from the second cycle of core reset and is reloaded by
the handshake after it, so the scenarios and vector sets give the model the
reset values up to cycle 4 and the set's own values from cycle 5
(``SHADOW_LOAD_CYCLE`` in ``model/scenarios.py``). The testbench releases
core reset on the phase of the handshake that gives that cycle.

Readings of the plan
--------------------

Where the plan leaves a detail open, the model takes the reading below. The
RTL must follow the same reading, or the outputs differ.

* The write index is the core cycle count modulo 1,024, so the symbol at
  the pins in cycle t is written with index t + 1. The stored angles of a
  group are those of cycle t - 4 for its first symbol at the pins in cycle t.
* The returned symbol at the pins in cycle t is paired with index
  ``t + 1 - D``, with D the clamped shadow value of cycle t. A window opens
  at a return cycle whose paired index is a multiple of 16 and whose group
  number is a multiple of ``N / 16``, with N taken from the shadow WINDOW
  code of cycle t - 3. It closes at the cycle whose paired index is
  ``N - 1`` modulo N, and ``win_close`` follows 6 cycles later.
* The fill count is 0 in cycle 0 and in the first cycle in which the shadow
  D or ``RETURN_SLOT`` differs from the cycle before. A window opens only
  when the count has reached ``D + 64`` in its first cycle. Before that no
  window opens, closes or starts a gain step. A restart drops the open
  window without a close.
* ``q/4`` and ``q/2`` in the predict step are ``q >> 2`` and ``q >> 1``.
* ``L = D + N / 2 + 10`` in ``Lr`` takes D and N from the shadow copy of the
  cycle it is formed in. The scaling by ``log2 N`` in ``v`` and in
  ``drate`` uses the length of the closed window.
* A gain step that starts with the close in cycle c (cycle 6 of the loop
  table) takes ``P_u`` or ``P_p`` held in cycle c, and its gains and
  covariances are held from cycle c + 16. The corrections of that close use
  the gains held in cycle c + 3. The step of the close in cycle 6 of the
  loop table takes q, r, D and N of the shadow copy in cycle 5. The step
  that a core reset starts in its last cycle takes the copy of the cycle
  before, which holds the reset values only from the second cycle of the
  units' reset.
* In every cycle with clear set or tracking disabled, the held gains are
  zero, ``P_u`` and ``P_p`` take the start values, and a gain step restarts
  from the start values. The first gains appear 16 cycles after the last
  such cycle. Core reset acts in the same way in cycle -1, so the first
  gains after reset are held from cycle 15.
* A correction is made only if the window had a counted pair, tracking is
  enabled and hold is low in cycle 10, and clear is low in cycles 6 to 10.
  The angle update then applies hold and clear of cycle 11.
* The rate register wraps at 32 bits. ``dA`` wraps at 22 bits.
* The group converter of the correlator never takes the identity.
* The tracking bit of STATUS is the shadow copy's tracking enable of the
  cycle before, and 0 in cycle 0.

Tracking-limit flag
-------------------

From release 1.1, STATUS bit 2 is a sticky flag that tells software that
angle 2 has reached the saturated band of the secant and tangent tables,
where the loop can lose lock. BYPASS bit 3 (``limit_clear`` in ``Config``)
holds it at 0. The model of release 1.1 is ``model/`` with the patch
``eco/bench.patch`` applied, which ``make eco-sources`` writes to
``build/whinchat_sopt_eco1/model``, and the names below are in that copy. The model keeps the flag in ``status_limit`` and the first
cycle it set in ``limit_set_cycle``.

* A window's correction is marked saturated when ``SEC[n]`` or ``TAN[n]``
  is +-8191 with ``n = double_index(G2)``, which holds for n from 236 to
  276 and from 748 to 788 (``saturated_scale``). The mark travels with the
  correction and is 0 whenever the correction is dropped, so only a window
  with a counted pair can carry it.
* The flag sets at the end of the cycle in which the angle register takes a
  marked correction, with hold and clear low in that cycle (``limit_taken``
  in the model), unless limit clear is 1 in that cycle.
* The flag is 0 in every cycle with limit clear set, and core reset clears
  it. BYPASS clear leaves it as it is, and the flag changes no output.

``vectors.py`` writes the marks of each set to ``NAME_limit.hex`` and the
flag after the set to ``NAME_cfg.hex``, as the guide *Vector sets*
describes.

Limit drop
----------

From release 2.3, BYPASS bit 4 (``limit_drop`` in ``Config``) takes the
saturated entries out of a marked correction. The model of release 2.3 is
``model/`` with release 2.2's patches and ``eco2/bench.patch`` applied,
which ``make eco2-sources`` writes to ``build/whinchat_sopt_eco2/model``.

* With ``limit_drop`` 1 in cycle 7 of the loop table (``SCALE_LAG`` cycles
  before the correction is formed) and the mark set, ``jacobian_scale``
  gives ``(0, sat(-u3), sat(u2))`` instead of ``(sat(rne(u1 SEC, 10)),
  sat(-u3), sat(u2 - rne(u1 TAN, 10)))``. Every stored-minus-predicted
  term, the gains, the rounding and the mark are those of ``limit_drop``
  0.
* The band scenarios take angle 2 linearly from 0 to 2^19 over cycles 0 to
  20,000 and hold it there, with angle 3 at 0 and angle 1 still or turning
  from cycle 2,000 at 200 krad/s Stokes, at D = 64 and four lanes. They are
  judged over cycles 30,000 to 42,000 by the settling rule below and by
  the decisions: no on-time decision may be wrong among the samples whose
  7-bit input did not clamp. About a third of the on-time samples clamp in
  the band, and their decisions fail at either value of the bit.

The table was made by ``python3 model/scenarios.py --lanes 4 --only band``
in ``build/whinchat_sopt_eco2`` at commit ``a4fdfe5``:

=====================  ==========  ===========  ===========  ====================  ==========
Scenario               Limit drop  Worst, mrad  Floor, mrad  Wrong decisions       Limit flag
=====================  ==========  ===========  ===========  ====================  ==========
``band_stay``          0           26.7         11.2         0 of 15,897           window 1153
``band_stay_drop``     1           30.8         10.9         0 of 15,897           window 1153
``band_still``         0           22.4         10.5         0 of 13,916           window 1158
``band_still_drop``    1           26.3         10.4         0 of 13,916           window 1158
=====================  ==========  ===========  ===========  ====================  ==========

"Worst" is the largest mean residual of a 16-cycle window in the judged
cycles. The vector set ``band_drop`` is a shorter run of the same fiber
with angle 1 turning, which ``vectors.py`` judges over cycles 6,000 to
11,999 in the same way (worst window 33.0 mrad, 0 of 8,158 decisions
wrong) and refuses to write if the judgment fails.

Equalizer
---------

The scenarios and the testbench close the loop with the same equalizer. It
is a fixed delay of E cycles with an identity matrix and hard decisions. A
sample is on time when its index, counted over the valid cycles since core
reset, is even, so an output cycle holds two on-time samples (lanes 0 and
2) or one (lane 1) in turn when LANES is 3.
At four lanes every output cycle holds lanes 0 and 2. At five lanes it
holds lanes 0, 2 and 4 or lanes 1 and 3 in turn, and the equalizer returns
only the first two of three.

* Each component of an on-time output sample is decided to 96 if it is 64
  or more, to 32 if it is 0 or more, to -32 if it is -64 or more, and to
  -96 otherwise. An unknown ``out_data`` is decided as 0.
* The word returned in cycle t holds the decision on the first on-time
  sample of output cycle ``t - E`` in ``eq_data[31:0]`` and that on the
  second, if any, in ``eq_data[63:32]`` (0 when there is none). The block
  then needs ``D = E + 5`` and ``RETURN_SLOT = 0``.
* An equalizer that frames its words the other way (an odd delay in
  symbols at four lanes) returns the first on-time sample of cycle
  ``t - E`` in ``eq_data[63:32]`` and the last on-time sample of cycle
  ``t - E - 1`` in ``eq_data[31:0]``. The block then needs ``D = E + 5`` and
  ``RETURN_SLOT = 1``.
* ``eq_valid`` in cycle t is ``out_valid`` of cycle ``t - E``, and is low
  for ``t < E``.

Noise settings
--------------

The reset values of NOISE are ``q = 0x00001`` and ``r = 0x40000`` (4.0).
Only the ratio of q to r sets the gains. In the steady state these give
``K1 = 0.063`` and ``K2 = 0.0020``, with ``KA = 0.073`` at D = 64 and
``KA = 0.20`` at D = 1,024 (WINDOW 16). A larger q follows a faster
acceleration, but at D = 1,024 the angle gain then carries ``L / N`` times
a larger rate gain, which the 0.5 rad step turns into an overshoot. With
q = 0x00004 the loop lost lock after that step at D = 1,024. q is the
noise of one window step, so with WINDOW 32 or 64 you should multiply it by
8 or 64 to keep the same tracking speed.

Fiber and scenarios
-------------------

The fiber turns the transmitted Jones vectors of random DP-16QAM symbols
(levels +-16 and +-48 on 7 bits) by a unitary matrix of the cycle. It
carries two samples per symbol: the on-time sample is the symbol, and the
off-time sample is the mean of its two neighbours. Samples are numbered
over the valid cycles only, as the block counts them, and idle cycles carry
zero. Gaussian noise of 3 LSB
rms is added to every component, which is then rounded and clamped to 7
bits. Every moving fiber speeds up evenly and reaches 1 Mrad/s of Stokes
rotation in 4 us at the fastest, because no loop with 1 us of delay can
follow a sudden start.

The residual of a cycle is the Stokes angle of ``J(A) F``, with ``A`` the
angles that rotated the sample at the pins and ``F`` the fiber's matrix. A
scenario has settled when the mean residual of every later 16-cycle window
stays below 100 mrad, counted in 16-cycle windows from the event (the
start, the step, the end of the move or the release). The floor is the rms
residual of the last quarter of the run.

The table was made by ``python3 model/scenarios.py`` of release 1.1 (in
``build/whinchat_sopt_eco1``) at three lanes, with 20,000 cycles for each
scenario. The other columns are the same as those of release 1.0, because
the flag changes no output. The limit flag column counts 16-cycle windows
from the start of the run.

=========================  ====  =================  ===========  ==========  ==========  =============================
Scenario                   D     Settling, windows  Floor, mrad  Peak, mrad  Limit flag  Fiber
=========================  ====  =================  ===========  ==========  ==========  =============================
``rotation_s1``            64    0                  17.2         58          not set     1 Mrad/s about S1
``rotation_s1``            1024  366                32.9         430         not set     1 Mrad/s about S1
``rotation_generic``       64    did not settle     244.9        631         not set     1 Mrad/s about (1, 0.6, -0.8)
``rotation_generic``       1024  lost lock          2470         3134        window 361  1 Mrad/s about (1, 0.6, -0.8)
``step_0.5rad``            64    87                 12.6         512         not set     0.5 rad step
``step_0.5rad``            1024  325                25.9         534         not set     0.5 rad step
``angle3_start``           64    0                  10.2         70          not set     taken to angle 3 = 2^20
``angle3_start``           1024  83                 23.7         476         not set     taken to angle 3 = 2^20
``angle2_cross``           64    0                  14.6         108         window 222  through angle 2 = 2^19
``angle2_cross``           1024  154                26.9         478         window 303  through angle 2 = 2^19
``offset_start``           1024  106                27.6         256         not set     fixed, 0.26 rad from the
                                                                                         identity at the start
``odd_delay_slot1``        64    0                  17.2         58          not set     framed the other way,
                                                                                         slot 1
``odd_delay_slot1``        1024  366                32.9         430         not set     framed the other way,
                                                                                         slot 1
``missing_pairs``          64    0                  17.2         94          not set     ``eq_valid`` low in part or
                                                                                         all of some windows
``window32``               64    0                  15.4         78          not set     WINDOW 32, q = 0x00008
``window64``               64    257                13.5         116         not set     WINDOW 64, q = 0x00040
``hold_release``           64    10                 14.7         204         not set     hold for 400 cycles at
                                                                                         0.5 Mrad/s
``clear_D64``              64    4                  12.6         165         not set     clear for 4 cycles
=========================  ====  =================  ===========  ==========  ==========  =============================

The rotation about a fixed axis in general fails. Such a rotation takes
angle 2 near 90 degrees Stokes once in each half turn, where the rates of
angles 1 and 3 grow without bound and the secant and tangent tables
saturate. The residual rose to about 600 mrad at each of those points at
D = 64, and the loop lost lock at D = 1,024. A rotation about S1 moves only
angle 1 and is tracked at both delays. At D = 1,024 the residual peaks near
430 mrad while the fiber speeds up, which is close to where the decisions
fail.

The flag sets where angle 2 enters the saturated band, in the crossing of
angle 2 = 2^19 at both delays and in the rotation about the general axis at
D = 1,024. At D = 64 that rotation brings the tracked angle 2 no closer to
the pole than n2 = 234, two table steps short of the band, so the flag
stays clear although the residual peaks there.
