Release 2.3 metal-only run
==========================

Release 2.3 is ECO 2, ``whinchat_sopt_eco2``: BYPASS bit 4 (``limit
drop``) wired from spare cells on release 2.2's routed database. The
release run was ``make signoff`` in a clean clone of commit ``7a9e822``
placed beside the locked files, with ``build/`` a link to an empty folder.
It did not give one passing result for all six levels. ECO 2's level
stopped on a make rule, and two levels were ended by the machine's
out-of-memory killer after a second sign-off was started beside the run.
ECO 2 was then signed off alone in the same clone at ``bbdfdac``, which
fixes the rule. Nothing was listed as pending.

The edit
--------

The edit ran on release 2.2's final database in both the working build and
the clean clone, with the same table:

.. code-block:: text

   ECO: take tree of 5 nets, 75 loads to move
   ECO: u_kalman_tracker.correction_taken$_DFF_P_/D stays on net1620
   ECO: u_kalman_tracker._26682_/B stays on net1615
   ECO: bypass_bit           spare_g005_flop_a        SDFHx1_ASAP7_75t_L       8.2 um
   ECO: held_bit             spare_g005_flop_b        SDFHx1_ASAP7_75t_L       6.1 um
   ECO: copy_bit             spare_g048_flop_b        SDFHx1_ASAP7_75t_L       7.3 um
   ECO: bypass_write         spare_g005_or2           OR2x2_ASAP7_75t_L        4.2 um
   ECO: bypass_next          spare_g005_oai22         OAI22xp5_ASAP7_75t_L     3.0 um
   ECO: held_next            spare_g005_nor2_a        NOR2xp33_ASAP7_75t_L     2.0 um
   ECO: copy_next            spare_g048_nor2_b        NOR2xp33_ASAP7_75t_L     1.5 um
   ECO: read_term            spare_g067_or2           OR2x2_ASAP7_75t_L        4.8 um
   ECO: read_product         spare_g067_and2          AND2x2_ASAP7_75t_L       4.4 um
   ECO: keep_mark            spare_g030_or2           OR2x2_ASAP7_75t_L       10.7 um
   ECO: correction_load      spare_g036_and2          AND2x2_ASAP7_75t_L       7.2 um
   ECO: correction_load_1    spare_g035_buf           BUFx4_ASAP7_75t_L        9.2 um
   ECO: correction_load_2    spare_g028_inv_a         INVx2_ASAP7_75t_L        6.3 um
   ECO: 13 spares used, 79 release pins moved, 24 objects lifted from dont_touch, 44 nets to route
   ECO: unused spares left: and2 86, aoi22 88, buf 87, flop 173, hold 88, inv 175, nand2 176, nor2 174, oai22 87, or2 85, xnor2 88, xor2 88
   ECO: chain 7: spare_g005_flop_a between u_ring_interface.u_config_source.data_held\[42\]$_DFF_P_ and u_ring_interface.u_config_source.data_held\[4\]$_DFF_P_ (1.3 um)
   ECO: chain 7: spare_g005_flop_b between u_ring_interface.u_config_source.data_held\[6\]$_DFF_P_ and u_ring_interface.u_config_source.data_held\[9\]$_DFF_P_ (2.2 um)
   ECO: chain 2: spare_g048_flop_b between hold5625 and u_stokes_correlator.win_angles\[12\]$_DFF_P_ (1.4 um)

Each row's pins and the 79 moved pins stand in ``limit_drop_table.txt``.
The same edit of release 2.2's synthesized netlist gave 7,023 registers,
the same names as the fresh synthesis of the patched RTL.

Routing and the reserve
-----------------------

The 44 changed nets were routed on M2 to M4 with no violation, and no
other net changed. The reserve count reads both final databases with the
same timer and RC extraction (``eco2/reserve_count.tcl``). Four routings
were measured in the working build:

==============================================================  ==========================
Routing of the changed nets                                     Endpoints below +45 ps
==============================================================  ==========================
release 2.2, no change                                          56
the layers' own spacing (``5b25cf7``)                           68
twice the layers' spacing for every changed net                 63
three times the layers' spacing                                 65
twice the spacing, nets that only gained pins start from their  63
wiring (``2663757``, the release's)
==============================================================  ==========================

Worst setup stayed at +22.81 ps and hold at +10.34 ps on the flow's timer
in every case. In the first routing, endpoints lost up to 1.55 ps on paths
whose wiring did not change, where the extracted capacitance rose beside
the rerouted nets (for example 2.24 to 2.37 fF at one full adder's carry in
the tracker). With the spacing rule, the rerouted nets with the longest
runs beside such nets were mostly release 2.2's nets that the router had
routed whole again, among them two scan-enable nets of 52 and 67 pins that
had only gained one pin each. Twelve changed nets only gained pins, and
starting them from their wiring kept it whole on three of them and moved
part of it on the other nine:

.. code-block:: text

   extended net net44: 335 of 403 release shapes moved
   extended net net6747: 216 of 235 release shapes moved
   extended nets: 3 of 12 kept their release wiring whole
   router: layers M2-M4, 0 violations
   pass: only the 44 listed nets changed, each routed and joined on layers up to M7

Handing that wiring to the router as fixed wiring kept it, but the router
added wire beside it that closed rings on six nets (86.9 um of rings on
``net44``), and that routing was not kept. The seven new
endpoints in the release's routing lie between +44.65 and +45.0 ps in the
tracker and rotator. The change therefore raises the count, and finding C4
is not met.

The slack of every new path, by the same timer:

.. code-block:: text

   New path through eco2_bypass_bit            max slow slack  3767.39 ps to u_ring_interface.read_shift[4]$_DFFE_PP_/D
   New path through eco2_bypass_bit            min fast slack    19.77 ps to u_ring_interface.u_config_source.data_held[4]$_DFF_P_/SI
   New path through eco2_copy_bit              max slow slack   432.91 ps to u_kalman_tracker.rate_correction[2][26]$_DFF_P_/D
   New path through eco2_copy_bit              min fast slack    23.74 ps to u_stokes_correlator.win_angles[12]$_DFF_P_/SI
   New path through eco2_correction_load       max slow slack   323.05 ps to u_kalman_tracker.rate_correction[2][26]$_DFF_P_/D
   New path through eco2_correction_load       min fast slack    87.42 ps to u_kalman_tracker.angle_correction[2][4]$_DFF_P_/D
   New path through eco2_held_bit              max slow slack   699.13 ps to spare_g048_flop_b/D
   New path through eco2_held_bit              min fast slack    41.59 ps to u_ring_interface.u_config_source.data_held[9]$_DFF_P_/SI
   New path through eco2_keep_mark             max slow slack   429.99 ps to u_kalman_tracker.rate_correction[2][26]$_DFF_P_/D
   New path through eco2_keep_mark             min fast slack   108.73 ps to u_kalman_tracker.angle_correction[2][4]$_DFF_P_/D

Frozen figures and masks
------------------------

Sign-off's frozen check against release 2.2's final DEF found 0 changes to
ports, pins, pin order, outline, placement, base layers, M8, M9, V7 and V8,
and the figures cells_added, cells_removed, cells_resized and cells_moved
were 0 and nets_rerouted 44. The mask list of the own checks compared the
two GDS files layer by layer:

.. code-block:: text

   20/0   M2 drawing           yes          2.066958      0  yes
   21/0   V1 drawing           yes          0.111456      0  yes
   ...
   70/0   M7 drawing           yes          1.046976      0  yes
   12 of 47 layers changed, after 985.9 s
   pass: only M1 to M7 and V1 to V6 changed

The changed layers are M2 to M7 and V1 to V6. On release 2.1's GDS against
release 2.2's the same script failed, with 26 layers changed, the base
layers among them.

Verdicts
--------

The release run at ``7a9e822``:

.. code-block:: text

   SIGNOFF PASS whinchat_sopt_l4lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: 8 passed, 0 failed
   === l4lp-signoff: exit 0 after 3090 s
   SIGNOFF PASS whinchat_sopt_l4sp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: 8 passed, 0 failed
   bad cases: 7 of 7 caught
   === l4sp-signoff: exit 0 after 3617 s
   SIGNOFF PASS whinchat_sopt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === release-signoff: exit 0 after 1907 s
   [ERROR STA-0340] flow/views.tcl can't be opened.
   === eco2-signoff: exit 2 after 415 s
   checks: 8 passed, 0 failed
   make[2]: *** [Makefile:349: l4-signoff] Error 137
   === l4-signoff: exit 2 after 2520 s

Releases 2.2, 2.1 and 1.0 signed off at their recorded figures, each with
its own scripts and read-back passing. ECO 2's level wrote its views before
its copy of the sources existed, because the views rule did not depend on
the copy, and stopped at the first view. In the working build the copy had
always been there. ``bbdfdac`` makes the views depend on it.

ECO 2 was then started alone with ``make eco2-signoff`` in the same clone
at ``bbdfdac``, beside the derivative and ECO 1, which were still running.
Three sign-offs at once took the memory in use to 48,330 MB of 48,330 MB,
and the kernel ended the derivative's and ECO 1's sign-off processes
(``Error 137``). The derivative's own checks and read-back had passed.
``make signoff`` was then stopped, so the derivative and ECO 1 have no
verdict in this run.

ECO 2 alone at ``bbdfdac``, in the clone's build, whose final DEF is
byte-identical to that of the working build from which
``doc/eco2_layout.png`` was drawn, and then its release bars once its
sign-off had ended:

.. code-block:: text

   SIGNOFF PASS whinchat_sopt_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed
   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   figures: ... power_mw=33.279 period_ns=1 setup_slack_ns=0.03496 hold_slack_ns=0.010672 ...
   rtl_guided: exit 0 after 93 s
   guided_reference: exit 2 after 3597 s
   step 4: all 169 changed or added points proved through the guided netlist, and 156 points not decided, each unchanged by steps 2 and 3 and proved by step 1
   compose: PASS, the reference netlist equals the patched RTL
   reserve          FAIL    35 s  exit 1
   checks: 12 passed, 1 failed
   Views readback: PASS
   === eco2-signoff: exit 2 after 4973 s
   signoff run signoff/whinchat_sopt_eco2.toml --release -j 6      (2,222 s)
   SIGNOFF PASS whinchat_sopt_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

==========================================  ==========================  ==========================
Figure                                      Release 2.2                 Release 2.3
==========================================  ==========================  ==========================
power at the typical corner, workload       33.28 mW                    33.28 mW (goal at most 34.0)
leakage, inside the above                   0.63 mW                     0.63 mW
setup, slow corner, func                    +35.0 ps                    +35.0 ps
hold, worst over modes and corners          +11.0 ps (fast, both)       +10.7 ps (fast, both)
setup endpoints below 45 ps (same timer)    56                          63
static drop                                 1.73% (VSS), 1.29% (VDD)    1.73% (VSS), 1.29% (VDD)
cells synthesized, placed                   57,350, 63,720              57,362, 63,720
cells added, removed, resized, moved        none                        0, 0, 0, 0
nets rerouted, masks changed                none                        44, 12 of 47
spare logic cells left, complete groups     1,408, 88                   1,395, 81
SLVT share                                  7.4%                        7.4%
clock insertion (slow), skew (slow)         252 ps, 33.2 ps             252 ps, 33.2 ps
hold in shift mode on the new chain links   none                        +11.25 ps (fast)
views read-back, largest difference         0.61 ps                     0.61 ps
mutants, all and control                    29 of 30, 16 of 20          29 of 30, 15 of 20
gate-level runs                             24 of 24                    24 of 24
==========================================  ==========================  ==========================

CI
--

``.ci/run`` in a clean clone of ``9778b83`` with an empty environment
passed 14 of 14 steps in 1,300 s, beside a sign-off of the level in the
working build: among them ECO 2's sources, its lock, design and bench
(16 of 16) and the patched model's own tests.

The composed chain's last job ran to its budget of 3,600 s and left 156
points undecided, none of which the edit or the patch changed, and each of
which step 1 proves, so the chain passes as it did for ECO 1. Every own
check but the reserve count passed, and so did the read-back of the views.
``git status --short`` in the clone was empty afterwards. The release bars
of ECO 2 ran while its composed chain was still at work, with no other
level running.

``.ci/run`` in a clean clone of ``481cc01``, which holds these records,
passed 14 of 14 steps in 689 s on an otherwise idle machine.
