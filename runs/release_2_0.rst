Release 2.0 run
===============

Release 2.0 is the four-lane derivative ``whinchat_sopt_l4``, signed off on
the outline that its locked limits now hold. It comes from a clean clone of
commit ``3682a0a`` with ``build/`` a link to an empty folder. ``make
signoff`` built the derivative from its sources to the GDS and its views,
signed it off beside its own scripts and the read-back of its views, and
then did the same for release 1.0 and ECO 1. ``signoff run
signoff/whinchat_sopt_l4.toml --release`` then ran the release bars on the
derivative's build. Nothing was listed as pending.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS whinchat_sopt_l4: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   checks: 8 passed, 0 failed
   === l4-signoff: exit 0 after 2118 s

   signoff run signoff/whinchat_sopt_l4.toml --release        (3,274 s)
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS whinchat_sopt_l4: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check needs the locked files beside the checkout, which a clean
clone does not have, so it was not applicable there. ``signoff run ...
--only lock`` in the working checkout at the same content passed for all
three levels (3, 3 and 2 items).

What changed
------------

The derivative's layout is the one of the closing run (run record
"Four-lane sign-off"). The run rebuilt it from the committed files and
gave the same figures. Three things changed around it:

* ``l4/bench.patch``, applied after ECO 1's bench patch, instantiates the
  top without the ``LANES`` override (review finding D5). Sign-off now
  builds the testbench on both netlists and on the mutated RTL, so design,
  gatesim, mutants, power and ir run on the derivative itself.
* The five pending rows of the derivative, the stand-in scripts
  ``l4/gatesim.sh`` and ``l4/ir_drop.sh`` and their cases are gone.
* The locked limits hold the die goal of at most 18,760 um2, and the
  level's configuration no longer carries its own.

Figures
-------

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
throughput, lanes                      2.0 GBd at 4 lanes (bench, 16 of 16)
setup, slow corner, func               +38.6 ps
hold, worst over modes and corners     +10.5 ps (shift, fast)
die                                    149.742 x 125.280 um, 18,760 um2
                                       (goal at most 18,760, passed)
gate-level runs                        24 of 24, each from three random starts
                                       and from all ones, on both netlists
mutants                                30 of 30 (one more proved equivalent),
                                       18 of 20 in control logic
power, typical corner, workload        37.35 mW, of it 14.62 mW in the SRAMs
                                       and 0.67 mW leakage
static drop                            1.73% (VSS, 12.1 mV), 1.29% (VDD,
                                       9.06 mV), limit 2%
coverage                               100% of lines and branches
DRC, LVS, routing                      pass, 0 router violations
clock insertion, own report, final     205.9 ps (slow), 132.3 ps (fast), skew
                                       26.2 ps and 13.1 ps
SLVT share                             14.5% of 64,799 instances
loop latency                           21 cycles, equal to the committed record
views read-back                        pass, largest difference 0.55 ps
                                       (``out_data`` setup, slow and typical)
=====================================  ==========================================

The stand-in drop script had read 1.49% and 1.44% on this layout and was
taken to read about 7% low. Sign-off's own figure for the worse rail, 1.73%,
is above that estimate of 1.61% but within the limit. The two survivors of
the mutant draw are the releases' 106 and 108 (top-level testbench, section
"Mutants of the four-lane derivative").

Releases
--------

Release 1.0 signed off with ``SIGNOFF PASS whinchat_sopt: 28 passed`` and
release 1.1 with ``SIGNOFF PASS whinchat_sopt_eco1: 29 passed``, each with
its record check at 20 of 20 and the same figures as the release run of
``8fb32c8``: setup +37.99 ps for both, hold +7.90 and +8.23 ps, power 34.93
and 34.43 mW, drop 1.61% and 1.60%. Each count is one lower than in that
run because the lock check was not applicable in the clone. Their own
scripts and the read-back of their views passed (largest difference
0.53 ps).

While release 1.0 was being signed off, the clone was moved on to commit
``0ac6f52``, which ``make signoff`` read when it started the ECO level. It
changes the ECO's equivalence step alone (``tools/``, the call in the ECO's
sign-off target and run records), so the derivative and release 1.0 had
already run with the same inputs. The ECO level then ran the composed
equivalence chain (run record "ECO 1", section "Composed chain") beside the
ECO's sign-off, and every job of it passed:

.. code-block:: text

   release: exit 0 after 54 s
   edit: exit 2 after 5 s          (10 compare points seem to differ and 0 are not decided)
   patch: after 20 s               (13674 proven and 18 unproven)
   compose: steps 1 to 3 agree
   rtl_guided: exit 0 after 56 s
   guided_reference: exit 0 after 1392 s
   step 4b: equivalent, 13616 of 13616 compare points, register by register
   compose: PASS, the reference netlist equals the patched RTL
   === eco-signoff: exit 0 after 2037 s
   make signoff exit 0 after 7324 s

``make signoff`` ended with exit 0 for the first time, after 7,324 s
(122 minutes, on a machine that also ran the equivalence chain's trials for
its first hour). ``git status`` printed nothing afterwards.
