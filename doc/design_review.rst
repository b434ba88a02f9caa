Design review
=============

The plan was reviewed twice against the block implementation specification
by working concrete cases through it. Each row below gives the failing
case, its severity, the fix that the plan ("Whinchat-SOPT block plan") now carries,
and the test or run that covers it. The state column says what has been run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - A 0.5 rad step about S1: every decision is still right, so the
       correlation of returns with the delayed input does not depend on the
       rotator, and the angle ramps until decisions fail.
     - serious
     - The delay line keeps the upper 16 bits of the three angles with each
       group, and a monitor lane rotates each delayed sample by the group's
       matrix before the Stokes products.
     - model and testbench step runs
     - passes: bench ``step``, model step scenario
   * - R2
     - D = 1,024: about 65 windows measure the same old residual, and an
       angle gain of 0.1 overshoots to 3.2 rad.
     - serious
     - The innovation is formed against the stored angles and the state
       predicted back over L, and the angle gain carries ``(L / N) K2``.
     - model and testbench runs at D = 64 and 1,024 with equal gains
     - passes: bench ``long_delay``, model D = 1,024 scenarios
   * - R3
     - With angle 3 at 2**20 a correction of angle 1 turns the output the
       other way, and the residual grows each window.
     - serious
     - The residual is mapped through the Jacobian of J3 J2 J1 (turn by R3
       transposed, secant and tangent of angle 2, saturating).
     - model and testbench runs from angle 3 = 2**20 and across angle 2 =
       2**19
     - passes: bench ``angles``, model scenarios
   * - R4
     - A radix-2 divider makes a gain step 25 to 29 cycles, longer than a
       16-cycle window.
     - serious
     - A radix-4 divider and three multipliers on a 16-cycle schedule.
     - RTL assertion that the gains are complete before each close at
       WINDOW = 16; bit-exact comparison with the model
     - passes: the assertion holds in every bench run
   * - R5
     - After a short core reset the correlator pairs returns with stale
       SRAM words, which are unknown in four-state simulation.
     - serious
     - A fill count restarts at core reset and at each change of D, and
       pairs start only at a window start after ``D + 64`` writes.
     - testbench runs with a core reset at D = 1,024 and DELAY changes;
       four-state simulation after reset
     - passes: bench ``core_reset`` and ``registers``, own four-state simulation
   * - R6
     - An odd equalizer delay in symbols puts odd symbols in the low
       return slot, which lane 0 never holds.
     - serious
     - RETURN_SLOT selects the slot, and the stored lane follows the
       symbol-phase bit.
     - testbench run with an odd equalizer delay and RETURN_SLOT = 1
     - passes: bench ``odd_delay``
   * - R7
     - A block reset in the middle of a forwarded frame passes on a
       truncated frame that a later block misreads.
     - serious
     - Frame length follows from the address, short frames are dropped,
       and after a ring reset nothing is parsed or forwarded until the
       strobe has been low for a cycle.
     - testbench runs with a ring reset inside a forwarded and an addressed
       frame
     - passes: bench ``ring_reset``
   * - R8
     - Reset reached the ports only on clock edges, and the first access
       after release had no stated latency.
     - serious
     - Clocked port gates behind the reset synchronizer, opened after the
       last reset copy; the interface document states the cycles.
     - testbench checks of each reset alone in mid-traffic
     - passes: bench ``core_reset``, ``ring_reset`` and ``latency``
   * - R9
     - The north-east region held the correlator and the filter at 84% and
       more.
     - serious
     - The tracker moves to the centre, and each region is sized from its
       unit's area.
     - placement region density report, global route without overflow
     - densities 54 to 56%; global route left 3 tracks of overflow in one M2 cell, which detailed routing cleared
   * - R10
     - An unbalanced tree below a hand-made trunk, and an ICGx1 into an
       SRAM clock pin, put the SRAM at about 430 ps of insertion.
     - serious
     - Equal gate depth on every leaf, strong gates on the SRAM clock pins,
       the clock wire on M5, a budget for each level.
     - own insertion and skew script after the tree and at sign-off
     - passes: 205 ps of insertion and 24 ps of skew at the slow corner on the routed layout
   * - R11
     - The J3 stage summed two 10x10 products in one cycle, about 1,070 ps
       at the slow corner.
     - minor
     - J3 is split into products and sums.
     - placed timing at the slow corner
     - passes: setup +12.0 ps at sign-off

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - D = 1,024 and half of a window's pairs missing: the residual sum
       halves while the stored-minus-predicted term does not, so the
       innovation takes the wrong sign. With no pair at all the filter
       undoes good corrections.
     - serious
     - The stored-minus-predicted term is scaled by ``n / N``. A window
       with no counted pair makes no correction, and the covariance then
       takes its predicted value.
     - model run with missing pairs; testbench run with ``eq_valid`` low
       for part of a window and for a whole window
     - passes: bench ``windows``, model missing-pairs scenario
   * - S2
     - D = 1,024 with an angle gain of 0.1: without a delay term in the
       angle correction the error update has a determinant of 1.24, and
       the tracker diverges.
     - serious
     - ``KA = K1 + (L / N) K2``, formed in the gain recursion while its
       multipliers are idle.
     - model and testbench runs at D = 1,024 from the start-up gains
     - passes: bench ``long_delay``
   * - S3
     - WINDOW = 64 under a steady rotation: four groups with four
       reference matrices, measured against one group's angles, leave a
       24 mrad offset.
     - serious
     - Windows are aligned to groups, and the whole window is measured
       against its first group's angles and matrix.
     - model run at WINDOW = 64 under 1 Mrad/s
     - passes: bench ``windows``, model WINDOW = 64 scenario
   * - S4
     - At LANES = 3 the return has no defined format, and at 5 lanes the
       symbols do not fit two slots.
     - serious
     - The plan states the stored symbol for every LANES value (the first
       on-time sample of the cycle), how the symbol-phase bit starts and
       moves, and that the selected slot must carry the stored symbol.
     - every bench run, since the first synthesis set LANES to 3; ``make lanes``
       at four and five lanes
     - three lanes built and tested; four and five lanes pass every bench
       run bit-exact with the model and synthesize, but are not laid out
   * - S5
     - An asynchronously asserted reset gates ``out_valid`` inside the
       equalizer's setup window, and on release the ports open before the
       logic leaves reset.
     - serious
     - The reset synchronizer asserts and releases on the clock, the port
       gates are flops, and they open only after the last reset copy has
       released.
     - testbench checks of each reset alone; interface document timing
     - passes: bench ``core_reset`` and ``ring_reset``
   * - S6
     - Hold freezes the angle but the rate keeps taking corrections, and
       clear keeps the old rate.
     - serious
     - Hold blocks every correction and the rate update, and clear zeroes
       the angle, the rate and every correction in flight.
     - model and testbench run of a long hold with a nonzero residual,
       then release
     - passes for hold: bench ``step``; clear in flight is checked only by properties

Third review
------------

These findings come from a reading of the signed-off project at commit
``111e8be``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
     - State
   * - T1
     - Three mutants survive, and the testbench document does not name them.
     - moderate
     - A bench run times register writes at the outputs against the
       handshake's earliest cycle and the 28 ns bound. The testbench
       document lists each survivor with the run that catches it or the
       argument why no port shows it.
     - bench ``core_copy``; mutant check of the sign-off
     - mutant 17 caught; 106 and 108 stay survivors, with their arguments
   * - T2
     - The overview lists Liberty at three corners, but the views stage
       writes the slow and fast corners only.
     - moderate
     - The views stage writes Liberty and SPEF at the slow, typical and
       fast corners, and each view is read back. The read-back found the
       timing model written without wires and its delay arcs without the
       derates, and both are fixed.
     - ``make views-readback``, also in ``make signoff``
     - passes, largest Liberty difference 0.53 ps at the ports
   * - T3
     - The targets table says "sign-off" or "own script" where a figure
       needs the run that gave it.
     - minor
     - Every figure in the overview names its run and commit.
     - the overview's targets table
     - fixed
   * - T4
     - The floorplan derives the outline from the netlist on every run.
     - moderate
     - Die, core and unit regions stand in the flow settings, and the
       locked limits hold the die area.
     - floorplan check and own outline script, with a moved outline kept
       as a bad input; sign-off goal ``die_area_um2``
     - passes

ECO 1 review
------------

The plan's section on ECO 1 (tracking-limit flag, release 1.1) was
reviewed against the same specification, across the flag's function, the
database edit, the scan chains, the crossing and what its sign-off
compares. The plan was fixed as stated before the ECO was built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - E1
     - Angle 2 in the saturated band, a window's correction scaled in
       cycle t with hold at 0, and a BYPASS hold that reaches the core copy
       in cycle t + 2. The angle register drops the correction two stages
       later, but a flag decided at the scale stage has already set, and
       releasing hold in that gap applies a saturated correction that the
       flag misses.
     - serious
     - A saturated mark travels beside the correction to the angle
       register, and the flag sets in the cycle that register takes the
       correction, under its own enable (no hold, no clear).
     - bench ``limit``: hold and tracking enable toggled in the band with
       STATUS read before and after, and hold and clear landing in the very
       cycle the angle register would take a marked correction (D = 76, so
       every correction meets a copy reload)
     - passes
   * - E2
     - The crossing of angle 2 that the release tracks sets the flag, and
       the only clears were a core reset and BYPASS clear, which zeroes the
       angles in mid-traffic.
     - serious
     - BYPASS bit 3 ``limit clear`` holds the flag at 0 while it is 1, and
       BYPASS clear no longer touches the flag.
     - bench ``limit``: the flag set by the ``pole`` set, cleared and
       re-armed by ``limit clear`` in traffic while every output is
       compared with the model
     - passes, 16,927 cycles with no mismatch
   * - E3
     - A core reset while angle 2 is in the band, or windows with
       ``eq_valid`` low: the zero correction of a window is still scaled
       with a stale angle in the band, so the flag sets with no measured
       correction applied.
     - serious
     - The flag sets only from a window that took at least one pair,
       because the mark enters the correction register only with the
       correction.
     - bench ``limit``: a core reset alone in the band and windows without
       a pair, each with STATUS read after, and the first read after each
       reset ends
     - passes
   * - E4
     - A set term qualified by "not cleared" beside a clear that already
       forces 0 is redundant, so its mutant cannot be caught, and no run
       held, cleared or disabled tracking in the band, so the mutants that
       drop those terms survive.
     - serious
     - The set term carries only what the angle register's enable needs
       (hold, clear), and the bench runs of E1 to E3 exercise each term.
     - sign-off coverage and mutants of ``whinchat_sopt_eco1``; eight hand
       mutants of the flag's terms (testbench document, section "Mutants")
     - passes, coverage 100% of lines and branches, mutants 30 of 30 and
       18 of 20, every hand mutant caught
   * - E5
     - The new flops hang on existing clock gates and no tree is rebuilt,
       so the script that runs after the tree never sees them, and the
       sign-off checks skew only at port registers.
     - minor
     - The own scripts, insertion delay and skew to every flop and SRAM
       among them, run on the ECO's routed database.
     - ``make eco-own-checks``, also in ``make signoff``
     - passes, 214.3 ps of insertion and 27.5 ps of skew at the slow corner

Four-lane derivative review
---------------------------

The plan's section "Four-lane derivative" was reviewed against the
specification and the released design's measured figures, across the
outline, the broadcast, the clock insertion, the drop, the pin pitch, the
throughput, the pairing and the loop latency. The plan was fixed as stated
before the derivative was built. D5 was found later, at the derivative's
first sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - D1
     - CI repeats the release's whole chain for the derivative at 7.6%
       more cells, about 31 minutes in all, against its aim of 20.
     - serious
     - The full chain runs on the derivative, the level under work, and the
       frozen releases get lock, design and bench only, in groups that run
       side by side.
     - a CI run of the landed commit, its time in the run record
       "Four-lane sign-off"
     - passes: 8 of 8 steps in 426 s in a clean clone of ``88f3e73``
   * - D2
     - ``make signoff`` reaches the derivative only after the releases'
       93 minutes, so a failed run and its repeat fill most of a session.
     - minor
     - ``make signoff`` signs off the derivative first, then release 1.0
       and ECO 1, and each level has a target of its own (``l4-signoff``,
       ``release-signoff``, ``eco-signoff``).
     - the closing run, with each level's time printed by ``make signoff``
     - passes: in the closing run at ``f117b79`` the derivative's verdict
       came after 2,073 s, then release 1.0 after 1,327 s and ECO 1 after
       2,857 s
   * - D3
     - The release's die goal of 17,428 um2 would fail the derivative's die
       of about 18,500 um2 at its first placement.
     - minor
     - The derivative's locked limits held no outline, so its
       configuration held its own die as a goal on ``die_area_um2``. Once
       the die was fixed, the locked limits took the goal (at most
       18,760 um2) and the configuration dropped its own.
     - the derivative's first sign-off, and each sign-off since
     - passes, 18,760 um2 against the goal of 18,760
   * - D4
     - ``in_*`` and ``out_*`` are 113 and 129 pins with the valid pins, so
       a pin script or check written from 112 and 128 leaves the valid pins
       without an edge.
     - minor
     - The plan names the buses and their valid pins, and the floorplan
       places and checks every block pin by its name's prefix.
     - the floorplan check on the derivative, with ``in_valid`` moved to
       the east edge as a bad case
     - passes, every pin on its edge; the moved pin is caught
   * - D5
     - The locked testbench reaches four lanes only under ``TB_LANES``,
       which also sets the top's ``LANES`` parameter. The derivative's
       netlists and its mutated RTL have no such parameter, and sign-off's
       design check refuses the override, so design, gatesim, mutants,
       power and ir stayed open, and two own scripts stood in for sign-off
       checks.
     - serious
     - ``l4/bench.patch``, applied after ECO 1's bench patch, instantiates
       the top without the override, since the derivative's RTL defaults
       to four lanes. The locked testbench and ECO 1's bench patch stay
       unchanged, and the two stand-in scripts and their cases are removed.
     - SIGNOFF PASS of ``whinchat_sopt_l4`` with design, gatesim, mutants,
       power and ir passing and no pending row, in the release 2.0 run
     - passes: in the release 2.0 run at ``3682a0a``, ``SIGNOFF PASS
       whinchat_sopt_l4`` with 28 passed, gatesim 24 of 24, mutants 30 of
       30 and 18 of 20, power 37.35 mW, drop 1.73%, and no pending row

Release 2.1 review
------------------

The plan's section "Power recovery of the four-lane block" was reviewed
against the specification and release 2.0's measured power. Findings P1 to
P5 were found before the measures were made, and the plan was fixed as
stated. The measures themselves were then reviewed before the RTL patch
landed, against the budgets and at the mode changes (scan shift with
``test_enable``, each reset alone, bypass and flush); those findings are
Q1 onwards.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - P1
     - The power goal and every power setting would sit in the level's own
       configuration, which is not locked. A window that ends at 4,000 ns
       measures only the slow start of the workload's rotation, and one
       that starts inside the 860 ns of reset and configuration, or
       another bench run, moves ``power_mw`` on the same netlist.
     - serious
     - The level's locked limits include the derivative's and hold the
       power mode and corner, the goal of at most 34.0 mW and a goal of
       exactly 8,860 ns on ``workload_ns``. The level's configuration sets
       no window and no other workload.
     - the level's sign-off with its lock and goals
     - passes: in the release 2.1 run at ``13be7a1``, lock 3 of 3 and goals 9 of 9 (``power_mw`` 33.30, ``workload_ns`` 8,860)
   * - P2
     - Nearly every core register already sits behind a gate enabled by
       its load condition, so a rule that gates only registers which hold
       gated nothing. The groups that hold, the conversion stages and the
       broadcast copies, sat behind gates tied high, and removing such
       gates takes a gate delay off their leaves against +11.9 ps of hold at
       the fast corner and the equal gate depth the tree is balanced for.
     - serious
     - Those groups get enables from a changed bit carried beside the
       conversion pipeline, including the reset wherever a flush shifts on
       the gated clock. No gate is removed.
     - the bench's runs with each gate's assertion, the bad-gate case, and
       the level's hold and clock report
     - passes: every bench run with the assertions, both bad gates caught, hold +8.9 ps and the clock report within 300 ps and 60 ps in the release 2.1 run
   * - P3
     - The stage scripts and the synthesis script serve all four levels,
       and release 1.0's database is ECO 1's start. A tree change that
       saves 0.8 mW moves release 2.0's 37.35 mW beyond its 2% record
       band, and a mapping change moves every level's cell count, found
       only in ``make signoff``.
     - serious
     - Each flow measure is switched on by a setting that only the level's
       flow settings carry, and the defaults reproduce the earlier levels.
     - SIGNOFF PASS of the three earlier levels in the release 2.1 run,
       with their record checks at the recorded figures
     - passes: in the release 2.1 run, SIGNOFF PASS of ``whinchat_sopt_l4``
       (29), ``whinchat_sopt`` (29) and ``whinchat_sopt_eco1`` (30), each
       with record 20 of 20
   * - P4
     - Sign-off's design check refuses a bench that reaches inside the
       design, so an assertion bound beside the locked bench fails CI's
       first landing, and the RTL's register names do not exist in the
       netlists.
     - serious
     - Each gate's assertion stands in the RTL patch beside the gate.
       Synthesis and the mutant draw leave it out, and every RTL bench run
       checks it.
     - CI's design and bench checks of the level, and the bad-gate case
     - passes: CI at ``13be7a1`` (design 14 of 14, bench 16 of 16, gate assertions with both bad cases), and the release 2.1 run
   * - P5
     - Three minor points. The tree was allowed the specification's 350 ps
       and 80 ps against the plan's design targets of 300 ps and 60 ps.
       Clock gates and clock buffers in the SLVT-to-LVT swap add skew,
       since the gates are SLVT to meet the insertion delay. The tree is
       already built with the M5 wire RC, and the nets of highest activity
       are the sample paths, not the coefficient broadcast.
     - minor
     - The level's own checks hold the tree to 300 ps and 60 ps. The
       recovery stage leaves clock gates and clock buffers alone. The tree
       measure is fewer buffer levels, estimated alone.
     - the level's own clock report, and the recovery stage's log
     - passes: 253.9 ps and 37.3 ps at the slow corner on the final layout, and the stage left 7,529 clock cells out
   * - Q1
     - The gate assertions were off in reset. With the reset dropped from
       the J3 sum stage's enable, the flush register does not shift in a
       reset of the conversion alone, and wrong coefficients reached the
       lanes for 632 to 3,127 cycles of a unit run before any assertion
       fired, since the reset cycles are the ones in which the flush input
       differs from its output.
     - minor
     - The assertions also hold in reset. Every enable includes the reset,
       so a correct gate is open there and the check passes.
     - the level's gate assertions with a second bad case (the J3 sum
       enable without the reset), which must fail on ``j3_sum_holds``
     - passes: the workload with ``flush_reset.patch`` stops on ``j3_sum_holds`` at 3 ns, in CI and in the release 2.1 run
   * - Q2
     - After scan shift and capture with no reset, a held table index that
       equals the current one and equal toggles leave every stage closed,
       so a matrix left by the test stays until a table index moves. From
       an all-ones start with the angles still, the unit kept a zero matrix
       for 20,000 cycles, where release 2.0 had the identity by cycle 10.
     - minor
     - The interface (section "Resets") and the integration notes
       (release 2.1, test) require the core reset after scan and before
       functional traffic.
     - the documented reset after test; the unit run from all ones without
       a reset shows the case
     - documented in the interface and the integration notes; the unit run was made once and is not a project test
   * - Q3
     - The recovery stage guarded hold in the functional mode only. On
       release 2.0's layout it took the shift-mode hold of the reset pin's
       path to its synchronizer from 9.17 to 8.27 ps without changing a
       cell on it, through the re-routes of downsizing rounds that were
       then taken back.
     - minor
     - The stage times the shift mode's constraints too and keeps a hold
       floor in each mode, and leaves hold and port buffers at their size.
     - the stage's log with setup and both modes' hold before and after,
       and the level's sign-off hold in both modes
     - passes: shift hold 8.45 ps against its floor of 8.35 ps, and sign-off hold +8.9 ps (shift, fast) in the release 2.1 run
   * - Q4
     - The synthesis stamp did not cover the flow settings, so adding the
       area-mapping setting to a built copy left the old netlist in use.
     - minor
     - The synthesis stamp includes the flow settings.
     - the clean build of the release run
     - fixed; the release 2.1 run built from an empty folder
   * - Q5
     - The reset terms of five enables and the reset on the toggles only
       add a reload of the identity after a reset, so a mutant of them
       changes no output, and the draw found one (survivor 101).
     - minor
     - The terms stay, because they keep every enable known from the first
       reset edge in the four-state simulator and keep one rule for every
       gate. The survivor is argued in the testbench notes.
     - the level's mutants check
     - survivor 104 argued, with 28, 91, 94 and 96 (testbench notes, section "Mutants of the low-power block"); 29 of 30 and 16 of 20
   * - Q6
     - The patch adds 41 flops, so the chains grow and chain 6 becomes
       even, which then returns its pattern as it went in, while the
       integration notes say that every core chain returns it inverted.
     - minor
     - The integration notes give release 2.1's chain lengths and parity
       from its run.
     - the level's scan shift check and the notes' chain table
     - passes: scan shift of all eight chains (954 x 6, 949 and 252), and the notes give the lengths and parity
   * - Q7
     - The breakdown priced the changed-bit logic as five flops and one
       compare, while the patch adds 41 flops.
     - minor
     - The run record gives the 41 flops and measures the line after the
       patch.
     - the release 2.1 run's power
     - measured: 1.72 mW for the conversion gating with its 41 flops (run record "Power recovery")
   * - Q8
     - Sign-off's bench build passes no option for assertions, and the
       simulator's older version on the machine drops them without one,
       so a failing assertion can print BENCH PASS. CI did not run the
       level's gate assertions.
     - minor
     - CI runs ``l4lp/gate_assertions.sh``, which switches the assertions
       on, and the tool notes give the simulator's version.
     - CI's log of the gate assertions and both bad cases
     - passes: CI at ``13be7a1`` ran the gate assertions (142 s)

Release 2.2 review
------------------

The plan's section "Spare cells for metal-only changes" was reviewed
against the specification, the earlier sections of the plan, the kit's cell
views and the sign-off command's notes before the spare stage was written.
Findings S1 to S5 were found, and the plan was fixed as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - On a square grid of 15 um pitch the centre of each square is
       15.0 um of wire from its four groups, with nothing left for the
       group's own 6.9 um of row or its legalization. Points on the core's
       edges between two columns and just below the SRAM keep-out were
       16.6 um and 18.9 um less the halo from a group, so the spare check
       would fail on the layout that the plan described.
     - serious
     - A staggered lattice (rows 11 um apart, groups 22 um apart in a row,
       alternate rows offset by 11 um) puts every point within 11 um of a
       grid point, and extra groups cover what it leaves along the core's
       edges and under the SRAM keep-out. The check measures to the
       farthest cell of a complete group and keeps the 15 um bound.
     - the spare check on the release layout, and its bad layout without
       a group
     - passes: in the release 2.2 run every one of 221,628 row points lies within 13.5 um of 88 complete groups, and the layout without ``spare_g035`` fails with 2,045 points beyond 15 um
   * - S2
     - Four of the five levels read no database of each other, so all
       could run at once. A flat level of about 60,000 cells can take close
       to 20 GB through the flow and sign-off, and three at once need more
       than the machine's 47 GB, so a router or sign-off job would be ended
       and ``make signoff`` would fail with no design cause.
     - serious
     - ``make signoff`` runs at most two levels side by side, ECO 1 after
       release 1.0, and samples the machine's memory in use for its peak,
       which the run record gives beside the wall time.
     - the release 2.2 run of ``make signoff``
     - passes: the release 2.2 run took 6,660 s with at most two levels at once, and the machine's memory in use peaked at 36,227 MB of 48,330 MB
   * - S3
     - Release 2.1's recovery stage spent every path's slack down to
       +10 ps for 0.21 mW. A metal-only change can't resize, swap or add a
       cell, and one spare NAND2xp5 with 15 um of wire costs about 30 ps at
       the slow corner, so a fix on a path recovered to +12 ps would end
       near -18 ps.
     - serious
     - The level's recovery stage changes no cell on a path whose slack
       would fall below +45 ps, makes no endpoint below that worse and
       reports how many endpoints are below it. Power is measured with the
       reserve kept.
     - the level's recovery log, and its power and setup at sign-off
     - passes: 61 endpoints below 45 ps before the stage and 56 after, none new, worst loss 0.0001 ps, no changed cell below it, and sign-off setup +35.0 ps at 33.28 mW in the release 2.2 run
   * - S4
     - CI's flow stopped at global placement and the spares are created
       after it, so CI would have repeated release 2.1's chain and checked
       none of the new work before the release run.
     - minor
     - CI's flow for the level goes on through the spare stage and its
       detailed placement, then runs the design check with the spare flops
       listed, the supply check, the spare check, the equivalence of that
       netlist and the early sign-off on that database.
     - CI's run
     - passes: CI at ``46a89f3`` ran 12 of 12 steps in 651 s, with 176 spare flops listed by the design check, the spare check and its seven bad layouts on the spare stage's database, its equivalence and the early sign-off
   * - S5
     - The table added up to 16 cells, not 17, and about 1.85 um2, and 70
       groups were about 1.5% of the cell area, not under 1%.
     - minor
     - 16 logic cells and a fixed number of ties (four) per group, with the
       count and area recomputed for the staggered grid and given from the
       layout.
     - the spare check's counts
     - passes: 88 groups of 16 logic cells and four ties (1,408 and 352), 178.3 um2 or 1.98% of the cell area, in the release 2.2 run

Two defects were found while the level was built. The spare stage first
tied only the pins that the library marks as signal pins, so the spare
flops' clock pins were left open. The scan shift simulation's clock watch
and the spare check both showed it, and the stage now ties clock pins as
well. The tree stage's SRAM balancing also overshot on the level's first
placement. One BUFx2 ahead of a clock pin put three pins 63 to 73 ps after
the mean register arrival and the tree's skew at 95.9 ps at the slow
corner, against the design target of 60 ps. The buffer now stands under its
pin, and one that leaves the pin further from the mean than it was is taken
out again. In the release layout that took out the buffer on four pins,
which would have put them 41 to 66 ps after the mean, and the skew at the
slow corner is 33.2 ps. The other four levels insert no delay buffer, so
neither change reaches their layouts.

Release 2.3 review
------------------

Findings C1 to C6 were found in a review of the plan for release 2.3 as a
metal-only change on release 2.2's routed database, before the edit was
written. Release 2.3 is now laid out by a run of its own (plan, section
"Release 2.3: limit drop and held handshake words"), so C1, C2, C3 and C5,
which concern the edit, no longer apply to its layout; the state column
gives what holds now, from the release 2.3 run at ``a4fdfe5``, and what
the metal-only edit showed at ``0b40b69``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - C1
     - Release 2.2 marks every spare and spare net dont_touch, so the
       database refuses to move a spare's pin off its tie net and no spare
       is ever connected.
     - serious
     - The edit lifts dont_touch from the spares and tie nets in its table
       and from nothing else.
     - the edit's log, and the spare check's dont_touch step on the ECO's
       database with its bad table ``spare_table_unmarked.tcl``
     - not applicable to the new layout, whose spares are all unused and keep dont_touch (spare check passes); the edit at ``0b40b69`` lifted 24 objects, each in its table
   * - C2
     - A spare flop that stores the complement of the RTL's bit fails the
       composed equivalence chain, and the sign-off's equivalence if the
       reference keeps the true bit.
     - serious
     - Every new flop keeps the RTL's polarity, and the logic that reads it
       is built for QN.
     - the composed equivalence chain and the sign-off's equivalence on the
       ECO's database
     - not applicable: the new layout's netlist is synthesized from the patched RTL, and sign-off's equivalence passes on it; the composed chain passed at ``0b40b69``
   * - C3
     - One gate at the root of the take tree also moves the saturated
       mark's and the taken correction's registers, so with ``limit drop``
       = 1 the flag never sets.
     - minor
     - Only the correction registers' loads, or buffers that drive only
       them, move to the new term, and the table lists each moved pin.
     - the bench's scenario in the band with the bit at 1 on the RTL and on
       the ECO's netlist, and the equivalence chain
     - superseded: the bit now acts in the scale stage, and the correction registers, the mark and the flag load on take as in release 2.2; run ``limit`` passes on the RTL and both netlists (gate-level 24 of 24), with the flag set in ``band_drop``
   * - C4
     - The 56 endpoints below +45 ps are the flow's count, and a count on
       the ECO taken with another timer can move with no design change.
     - minor
     - Count with the same timer and extraction on release 2.2's final
       database and on the ECO's, and compare the two.
     - the reserve count of the own checks
     - passes: 56 on release 2.2 and 0 on release 2.3, whose setup repair aims at 45 ps; the metal-only edit had 63
   * - C5
     - The router also moves neighbours and clock trunks, which can move
       arrivals beyond the hold margin and counts moved neighbours as
       rerouted.
     - minor
     - Route in a scratch session with every other net held as special
       wiring, splice the new wiring back on the lowest layers that reach,
       and compare the rerouted nets and changed masks with the table.
     - the frozen check's figures, the mask list and hold at the fast
       corner
     - not applicable: release 2.3 is a new mask set; the edit at ``0b40b69`` rerouted its 44 nets on M2 to M7 only
   * - C6
     - CI might leave the level's lock, design and bench out, and its own
       scripts left out the four-state simulation.
     - minor
     - CI runs lock, design and bench on ``whinchat_sopt_eco2`` on every
       landing, and the own checks include the four-state simulation.
     - CI's run and the level's own checks
     - passes: CI runs the full chain on release 2.3 (19 of 19 steps in two runs), and the four-state simulation passes in the own checks

