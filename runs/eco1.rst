ECO 1: tracking-limit flag
==========================

ECO 1 adds the tracking-limit flag (STATUS bit 2, BYPASS bit 3) to the
routed database of release 1.0. ``eco/limit_flag.tcl`` opens the release's
final layout, finds every register, pin and chain by query, and adds the
flag as kit cells. The same script, run on the release's synthesized
netlist, writes the reference that the routed result is proved against.
The figures below come from the release run of commit ``8fb32c8`` (run
record "Release run"), whose ECO stage gave the same database as the first
run at ``672b1b4``.

Edit
----

The saturated mark is formed from the secant and tangent registers of
cycle 7 (each +8,191 or -8,191) and travels through three new flops on the
close pipeline's clock gate to a fourth beside the correction register,
which takes it only with a correction. The flag is a fifth flop beside the
tracking bit of STATUS. BYPASS bit 3 is a new bit of the ring's register
file, with its held copy on the ring side and its core copy, and the read
multiplexer gets one OR term on bit 3. Bit 2 of the held STATUS word lost
its tie cell and takes the flag.

Every release register is read through a tap of its own (a buffer, or an
inverter where the net with the most loads is a true one), placed at its
driver. The first edit hung the new gates straight on the registers' QN
pins, and the flow's slack fell from 33.07 to 28.28 ps on the tangent
products (``scaled[2]``): the 0.6 fF of the new wire on ``tangent_value[1]``
slowed its QN by 4 ps. With the taps on the inverters that QN drives, the
loss is 0.42 ps.

==========================================  ========================
Figure (ECO stage log)                      Value
==========================================  ========================
cells added                                 106 (8 flops, 1 hold buffer)
release cells removed                       1 (the tie cell of STATUS bit 2)
release cells moved or resized              0
fill cells taken out and put back           538 out, 195 in, the rest kept by name
nets routed anew                            172
router violations after the ECO             0
new paths as routed, setup and hold         +543.5 ps, +17.9 ps
chain 4 (core_clk), chain 7 (ring_clk)      876 and 252 flops, the others 870
==========================================  ========================

The new core flops join chain 4 and the ring flops chain 7. All seven core
chains held 870 flops, so the tie went to the chain that ends nearest to
the first new flop. Repair was allowed to size the new cells and buffer
the new and changed nets only, with every release cell and every other net
kept from it. It added one hold buffer, on the scan input of
``saturated_correction``, to keep the new paths above the 15 ps of hold
that the release's repair left its own.

Flow timing before and after
----------------------------

Extracted in one session at the slow and fast corners, as the flow times
it (``report_worst_slack`` after ``extract_parasitics``):

==============  ===========  ========
Figure          Release 1.0  ECO 1
==============  ===========  ========
setup, slow     +33.07 ps    +32.65 ps
hold, fast      +12.07 ps    +12.20 ps
==============  ===========  ========

Sign-off
--------

``signoff/whinchat_sopt_eco1.toml`` includes the same locked limits as the
release and adds the ECO's goals. Its ``[frozen]`` table starts from the
release's final DEF and names the removed tie cell. The reference netlist
(``files.synth``) is the release's synthesized netlist with the same edit,
which ``make eco`` checks against a synthesis of the patched RTL: both hold
the same 6,426 registers and clock gates by name. Against that fresh
synthesis, whose arithmetic is drawn anew, sign-off's ``equiv`` left
267 registers of the tracker's products undecided in a first run, so the
reference is the edited netlist.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 2134 of 19750 compare points rest on 20000 random cycles
   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 1 changes
   PASS  mutants      2 of 2 items passed
           pass all | 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
           pass control | 90 % (at least 70), 18 of 20 caught
   PASS  ir           2 of 2 items passed
           pass drop/VDD | 1.383 % (at most 2)
           pass drop/VSS | 1.5996 % (at most 2)
   PASS  goals        6 of 6 items passed
           pass cells_moved | 0 (at most 0)
           pass cells_added | 106 (at most 200)
   SIGNOFF PASS whinchat_sopt_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults

==========================  ===========  ===========
Sign-off figure             Release 1.0  Release 1.1
==========================  ===========  ===========
setup slack                 +37.99 ps    +37.99 ps
hold slack                  +7.90 ps     +8.24 ps
static drop, VSS and VDD    1.61, 1.39%  1.60, 1.38%
power, typical corner       34.93 mW     34.43 mW
cell area                   8,406.8 um2  8,416.9 um2
timed endpoints             26,868       26,902
excepted endpoints          320          324
nets routed anew            (none)       188
==========================  ===========  ===========

Sign-off counts 188 rerouted nets where the stage counted 172 nets whose
wires it destroyed, because the router also moves neighbours' wires. The
power is lower because the patched testbench's workload run is 351 ns
longer (8,860 against 8,509 ns), with the input and the returns idle over
the added end, while its energy rose from 297.2 to 305.1 nJ.

The own checks, on the routed ECO layout and the patched sources, all
passed (``make eco-own-checks``, 8 of 8): the chains at 870, 876 and 252
flops, the four-state simulation, 214.3 ps of insertion and 27.5 ps of
skew at the slow corner over 6,106 core and 254 ring sinks, the SLVT share
of 13.6%, the outline, a loop latency of 21 cycles, and the ECO stage
stopping on a layout without ``u_kalman_tracker.counted_10``.

Equivalence step
----------------

The ECO's reference netlist is the release's synthesized netlist with the
edit. A fresh synthesis of the patched RTL draws every unit's arithmetic
anew, so it is not the netlist that the ECO edits. The equivalence checker
found no answer for the patched RTL straight against the reference netlist:
with the release's stage hints, 906 compare points were open after 1,200 s
on 8 threads in the release run (1,384 on 4 threads), the hints of both
syntheses left 765 open after 1,800 s, and a job on the routed netlist
found no relation between the registers.

``make eco-equivalence`` now proves the reference netlist in a chain.
Synthesis runs the release's RTL again and writes the choices by which it
built each operator, and it must give the release's netlist byte for byte.
A second synthesis builds the patched RTL with those choices, and builds 277
of its 290 operators as the release's run did. The checker then proves the
patched RTL against this guided netlist with its own stage hints, and the
guided netlist against the reference netlist with every register paired by
name (both hold the same 6,426 registers and clock gates). When both jobs
pass, the reference netlist acts as the patched RTL, with ``scan_en`` held
at 0 and without a check of glitches on clocks and resets.

==============================================  ==========================================  ===========
Job                                             Result                                      Wall time
==============================================  ==========================================  ===========
patched RTL against the guided netlist          equivalent, 912 of 912 compare points       53 to 150 s
guided netlist against the reference netlist,   no answer, 112 of 13,624 points open        1,200 s
4 threads
the same, the chain's budget                    no answer, 58 of 13,624 points open         2,400 s
the same, in the closing run at ``f117b79``      no answer, 57 of 13,624 points open         2,395 s
the same, one flag gate changed to NAND2        not equivalent at the flag's data pin       8 s
==============================================  ==========================================  ===========

The second job has no answer, so ``make eco-equivalence`` still fails
and stays in ``make signoff``. The points that stay open are data pins of
the tracker's gain products (``angle_product``), which the two netlists map
to different cells (553 cells before ``angle_product[1][20]`` in the guided
netlist, 571 in the reference netlist). Their count halved when the budget
doubled. These did not close the gap:

* the second job with the stage hints of both syntheses (116 open after 900 s)
* the stages of both syntheses chained as hints (4,015 open after 900 s)
* a choices file in which the 14 operators that the patched run listed under
  new keys were matched by shape, so that all 290 operators followed
  (118 open after 1,200 s)

Two other methods were tried. Synthesis refuses to write a word-level
reference of the patched RTL with the netlist's register names for this
design, because an instantiated clock gate stands for no register of the
source, and the plain RTL reference can't be paired register by register,
because synthesis removed 33 register bits (6,459 against 6,426). A proof
unit by unit is not possible, because synthesis writes one flat netlist with
logic optimized across the units' borders.

The bad case is a copy of the reference netlist with ``eco1_limit_taken``
changed from NOR2 to NAND2. The chain stopped with exit 1 at the data pin of
``status_limit`` and named that gate as the suspect.

Word-level chain
----------------

The second method of the issue is a word-level reference of the patched
RTL with the netlist's register names. Synthesis had refused to write one
because of the instantiated clock gate cells. Read as boxes, one box module
for each drive, the clock gates no longer stop it, and ``make
eco-equivalence-words`` chains four steps (tool notes, section "ECO 1
word-level chain"): the patched RTL synthesized with the boxes and its
reference written, the patched RTL against that run's netlist, the
reference against the same netlist register by register, and the
reference against the ECO's reference netlist with its clock gate cells
turned into the same boxes. The figures come from ``make
eco-equivalence-words`` with the make files of commit ``f117b79``, in a
working checkout whose build held the release's and the ECO's synthesized
netlists, and from the same target on a copy of the reference netlist with
the flag gate ``eco1_limit_taken`` changed to NAND2. The two ran side by
side on 4 threads each, beside the closing run:

==============================================  ==========================================  ===========
Job                                             Result                                      Wall time
==============================================  ==========================================  ===========
synthesis with boxes, and its reference         47,453 cells, 6,352 registers               13 s
patched RTL against that netlist                equivalent, 920 of 920 compare points       51 s
reference against that netlist, paired          equivalent, 13,624 of 13,624 points         44 s
reference against the reference netlist,        no answer, 3,975 of 13,624 points open      1,791 s
paired                                          at the budget of 1,800 s
the same, flag gate changed to NAND2            no answer, 3,975 points open                1,788 s
==============================================  ==========================================  ===========

The last job has no answer, and it leaves far more open than the first
chain's last job. Among the open points are the enables of the clock gates
and the data pins of ``ring_out_data`` and ``read_shift``, small cones that
the first chain proves, as well as the tracker's products. Two jobs on the
same inputs, written by hand before the target and not kept in the make
files, add to this: a single sweep (``search: points``, 600 s on 2 threads)
found no point that differs and left 4,498 undecided, and with the release's
stages as hints the checker read no stage, because they hold the clock gate
cells where both sides hold boxes, and left 4,804 points open after
1,800 s. On the bad copy the job also ends without an answer, so the chain
fails there too, but it does not name the changed gate as the first chain
does; this chain has not been seen to find a fault.

Composed chain
--------------

The fourth method goes through the release, so that the tracker's products of
two syntheses need to match only where the edit changed something: the
release RTL against its netlist, which the release's own stages guide, then
the two netlists against each other and the two RTLs against each other, where
the edit and the patch must change the same points, and last the patched RTL
against the reference netlist through the guided netlist of the first chain.
``make eco-equivalence-composed`` runs the jobs and a script that names the
points of each job in the netlist's register names and decides (tool notes,
section "ECO 1 composed chain").

#. The release RTL against the release's synthesized netlist, with that
   synthesis's stages as hints, as the release's equivalence step runs.
#. The release netlist against the reference netlist, register by register,
   with every point that differs or stays open named. The release netlist gets
   the eight new registers as unloaded copies with their data tied low, so that
   every register has its namesake.
#. The release RTL against the patched RTL, each flip-flop cut into an input
   for its output and outputs for its data and clock, compared output by output
   at word level by an open tool (Yosys), because the equivalence checker
   refuses word-level logic on both sides.
#. The patched RTL against the reference netlist through the guided netlist,
   in two jobs. The patched RTL is proved against the guided netlist with the
   guided synthesis's stages as hints, in the form of the first job (4a), and
   the guided netlist is compared with the reference netlist register by
   register, in the form of the second job (4b).

Soundness
~~~~~~~~~

A point is the data or clock input of a register, an output bit or an input
pin of a box, named by the netlist's register names. The second job shows that
the reference netlist computes every point outside a set C exactly as the
release netlist does, from the same inputs and the same register outputs
paired by name. The third shows the same for the patched and the release RTL,
and C must be the same set in both. The padded registers have no loads, so
they change no point of the release netlist, and a point that read a new
register would differ in both jobs and fall into C. The first job shows the
release netlist equal to the release RTL in every point. Job 4a must prove the
patched RTL equal to the guided netlist, and job 4b must find no point that
differs and leave no point of C open, so that every point of C of the
reference netlist equals the guided netlist's and through it the patched
RTL's. A point that job 4b leaves open then lies outside C, and the first job,
read through the second and third, covers it. Where job 4b leaves no point
open, jobs 4a and 4b prove the reference netlist alone, as the first chain
would.

This holds because all the jobs take the same inputs and constants
(``scan_en`` held at 0, ``scan_out`` removed from every reference and netlist,
no check of glitches on clocks and resets), the checker's jobs treat the SRAMs
as boxes compared at their pins and model the clock gate cells alike, and the
third job opens the SRAMs, clock gates and the reset synchronizers' two kit
cells into ports on both sides, which asks more. The third job leaves
``scan_en`` free, which also asks more. The first job and job 4a run in the
same mode (each power-up of the netlist acts as one of the RTL, whose unset
registers take whatever values serve). The first job pairs the release RTL's
registers with the release netlist's through the release stages, and every
release register keeps its name in the reference netlist. Job 4a pairs the
patched RTL's registers with the guided netlist's through the guided
synthesis's stages, and job 4b pairs the guided netlist's registers with the
reference's by name. The guided and the reference netlist hold the same 6,426
register names, and the step fails if they do not.

Two assumptions remain. The checker does not show on what it proves each
point of the first job, so the argument takes the first job's proof of a point
to rest only on the pairing of registers that it reads from the release
stages, and not on a property of the reachable states that the patch could
change. It also takes the register that the guided stages pair with an RTL
register in job 4a to be the guided netlist's register of that RTL register's
name, which job 4b then pairs with its namesake.

Figures
~~~~~~~

The figures come from ``make eco-equivalence-composed`` with the make files
and composing script of commit ``62e7855``, in a folder of its own beside the
earlier run's, each equivalence job on 4 threads on a machine shared with a
release run. The target ended with exit 0 after 2,853 s:

==============================================  ==========================================  ===========
Job                                             Result                                      Wall time
==============================================  ==========================================  ===========
release RTL against the release netlist         equivalent, 912 of 912 compare points       62 s
release netlist, padded, against the            13,616 compare points, 10 differ, none      5 s
reference netlist                               open
release RTL against patched RTL                 13,692 outputs, 18 points changed or added  21 s
release synthesis again                         the release's netlist, byte for byte        29 s
guided synthesis                                277 of 290 operators built as the           26 s
                                                release built them
4a: patched RTL against the guided netlist      equivalent, 912 of 912 compare points       413 s
4b: guided netlist against the reference        equivalent, 13,616 of 13,616 compare        2,287 s
netlist                                         points, none open
==============================================  ==========================================  ===========

The edit and the patch change the same points: the data inputs of STATUS bit 2
(``u_status_source.data_held[2]``) and of the read shift register's bit 3, and
the data and clock inputs of the eight new registers (the three stages of the
saturated mark, ``saturated_correction``, ``status_limit``, BYPASS bit 3 and
its held and core copies of the configuration word). Job 4b left no point open,
so the 18 points of C are proved through the guided netlist and no point rests
on the first job alone. The guided netlist is the same file, byte for byte, as
the one that ``make eco-equivalence`` builds.

Job 4b took 2,287 s of its budget of 2,400 s. A first run of the same job, on
the guided netlist that ``make eco-equivalence`` had left, was equivalent
after 1,332 s on a machine less loaded. The first chain's last job compares
the same two netlists with ``scan_out`` kept, ``scan_en`` free, the glitch
check on and the full search, and left 57 of 13,624 points open at the same
budget. Job 4a took 56 s in the bad case below and 53 to 150 s in the first
chain.

The chain's first form proved the patched RTL straight against the reference
netlist in the form of the first job. That job left 629 compare points open
at 1,200 s and named only 24 of them (data inputs of ``angle_product[0]`` and
``angle_product[2]``), so it could not show the changed points proved, and
it is no longer run.

The chain fails on two bad copies of the reference netlist, each run with the
make files of ``62e7855``:

==============================================  ==========================================  ===========
Copy of the reference netlist                   Where the chain stopped                     Wall time
==============================================  ==========================================  ===========
STATUS bit 3 also takes the flag                the netlist job found 11 points that        94 s
                                                differ and the RTL job the same 18 as
                                                before, so ``data_held[3]`` changed in the
                                                netlists only
flag gate ``eco1_limit_taken`` changed from     steps 1 to 3 and 4a passed, and job 4b      2,598 s
NOR2 to NAND2                                   found the data input of ``status_limit``
                                                different (85 points left open)
==============================================  ==========================================  ===========

In both the script ended with exit 1 and ``make`` with exit 2. The script
also stops on a report with a line that it can't read, on a guided netlist
with a register renamed, and on a job 4b report that lists a changed point as
open.

State of the step
-----------------

Four methods were tried, each from a different start. Three miss, and the
fourth proves the reference netlist:

#. A synthesis that builds each operator as the release's run built it:
   the patched RTL is proved against it, but the last job, that netlist
   against the reference netlist, leaves 57 of 13,624 points open at its
   budget of 2,400 s in the closing run (run record "Four-lane sign-off";
   58 in the earlier run), all at the tracker's gain products.
#. The word-level reference with the netlist's register names: the patched
   RTL and the reference are proved against the run that wrote it, but the
   reference against the reference netlist leaves 3,975 of 13,624 points
   open at 1,800 s.
#. A proof unit by unit is not possible: synthesis writes one flat netlist
   and optimizes across the units' borders.
#. The composed chain through the release: the release RTL is proved against
   its netlist, the edit and the patch change the same 18 points, and the
   patched RTL is proved against the guided netlist and that netlist against
   the reference netlist in all 13,616 compare points (commit ``62e7855``,
   2,287 s of a budget of 2,400 s). ``make eco-equivalence-composed`` ended
   with exit 0. Its first form, the patched RTL straight against the
   reference netlist, named only 24 of its 629 open points.

An open tool was also tried where the checker found no answer: the guided
and the reference netlist, each flattened into Liberty logic with every
flip-flop, clock gate and macro cut into inputs and outputs by name, joined
in one miter of 472,439 AND nodes by Yosys and given to ABC's ``&cec``.
It had no answer after 30 minutes, and its script was not kept.

Of the chains that miss, the first leaves the fewest points open (57 of
13,624), at the tracker's gain products, which the guided and the reference
netlist map to different cells (553 against 571 cells before
``angle_product[1][20]``). Even a choices file that matched all 290
operators by shape left 118 points open after 1,200 s. The composed chain
compares the same two netlists with ``scan_out`` removed and ``scan_en`` held
at 0, as all its jobs do, and closes them within its budget, with 113 s to
spare in the run above. ``make signoff`` now runs the composed chain, with
the budget of its last job raised to 3,600 s. In the release 2.0 run it
passed beside the ECO's sign-off (step 4b equivalent after 1,392 s), and
``make signoff`` ended with exit 0 for the first time (run record "Release
2.0 run").
