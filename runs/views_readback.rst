Hand-off views read back
========================

Whinchat-SOPT is handed to its parent as a merged GDS, a LEF abstract, a
netlist, Liberty and SPEF at the slow, typical and fast corners, and the
written constraints of the functional and shift modes. ``make views`` writes
them from the final database, and ``make views-readback`` reads each one
back in a fresh session of the layout tool. This run did both on a copy of
a routed final database (``final.odb`` sha256 ``69eb7e06...``,
``final.gds`` ``30dfed27...``, as the views stamp of its build lists them),
in a build folder of its own.

What is compared
----------------

===========================  =====================================  ==========================================  =========
View                         Read back as                           Compared with                               Tolerance
===========================  =====================================  ==========================================  =========
LEF                          the technology LEF and the abstract,   die, pin shapes and M9 straps of the        exact
                             with no design                         database, the planned pin edges and layers
netlist, SPEF, func SDC      timing at each corner                  worst setup and hold slack and the clock    1 ps
                                                                    insertion of the database at that corner
netlist, SPEF, shift SDC     timing at the slow corner              worst setup and hold slack of the database  1 ps
Liberty                      the only cell of a one-instance top    port slacks of the flat netlist with the    5 ps
                                                                    same corner's SPEF
Liberty clock tree arcs      the first entry of each table          clock insertion at the pins                 5 ps
GDS                          file present and not empty             nothing                                     none
===========================  =====================================  ==========================================  =========

The database's figures are taken in the session that writes each corner's
views, from an extraction handed straight to the timer, with the written
constraints. The read-back times the netlist with the SPEF file instead.

The Liberty is compared at its 265 data ports (``in_*``, ``eq_*``,
``ring_in_*``, ``out_*`` and ``ring_out_*``). Both the flat netlist and the
one-instance top get ideal clocks at the pins, inputs without delay or
driver, outputs without delay and with the 5 fF load of the constraints,
and no path between the two clocks. The flat netlist also gets the derates
of the constraints, which the model already holds. An input's setup and hold
slack then compares the model's check arcs, and an output's late and early
slack compares its clock-to-output arcs.

Results
-------

Every read-back passed, and each bad input under ``tests/cases`` failed:

.. code-block:: text

   LEF size 144.396 x 120.690 um, die 144.396 x 120.690 um
   pass 287 signal pins in the LEF, 287 in the database
   pass pins on their planned edges and layers
   pass VDD is a POWER pin on the M9 straps
   pass obstructions cover the die on M1 to M9 and nothing else
   netlist func slow: setup 33.073 ps, hold 31.883 ps
   netlist func slow: largest difference 0.000 ps
   model slow: 530 port slacks compared, largest difference 0.31 ps (out_data[54] setup, model 684.259644 ps, flat 684.568237 ps)
   pass core_clk min_clock_tree_path 149.131 ps in the Liberty, earliest insertion 148.924 ps at the pins
   FAIL LEF size equals the die
   tests/cases/views_lef_wrong_size.tcl caught
   FAIL Liberty slow within 5.0 ps of flat timing at the ports, except 2: {out_valid setup (10.3 ps)} {out_valid hold (10.0 ps)}
   tests/cases/views_model_shifted_arc.tcl caught
   FAIL build/whinchat_sopt/views_check/case_missing.spef is missing or empty
   tests/cases/views_netlist_missing_spef.tcl caught

=====================================  ===========  ===========  ===========  ==================
Comparison                             slow         typical      fast         largest difference
=====================================  ===========  ===========  ===========  ==================
func setup slack, netlist and SPEF     33.073 ps    305.304 ps   355.381 ps   0.000 ps
func hold slack, netlist and SPEF      31.883 ps    20.367 ps    12.067 ps    0.000 ps
shift setup and hold slack             5571.131,    (not run)    (not run)    0.000 ps
                                       24.313 ps
clock insertion, netlist and SPEF      equal        equal        equal        0.000 ps
Liberty port slacks (530 a corner)     0.31 ps      0.53 ps      0.37 ps      0.53 ps
Liberty clock tree arcs                0.207 ps     0.003 ps     0.005 ps     0.207 ps
=====================================  ===========  ===========  ===========  ==================

The abstract has 52 pins on M4 and 33 on M6 at the west edge, 99 on M4 and
63 on M6 at the east edge, and 25 on M5 and 15 on M7 at the south edge.
VDD has 17 and VSS 18 shapes, all on M9, as many as the database's M9
straps.

Clock insertion
---------------

Each corner's session prints the earliest early and the latest late arrival
of the rising edge at the register clock pins and, for ``core_clk``, the
SRAM clock pins (6,100 sinks of ``core_clk`` and 252 of ``ring_clk``). The
derates of the constraints are included. You balance the parent's clock
tree against the figures at the pins, which leave out the driving cell of
the constraints, because the parent's own driver replaces it. The Liberty's
clock tree arcs at an ideal edge give the same figures.

=======  ======================  ======================  ======================
Corner   core_clk at the pins    SRAM clock pins         ring_clk at the pins
=======  ======================  ======================  ======================
slow     148.9 to 200.6 ps       148.9 to 196.4 ps       78.8 to 98.5 ps
typical  117.7 to 156.7 ps       118.9 to 153.1 ps       62.2 to 77.1 ps
fast     100.5 to 134.4 ps       103.3 to 130.4 ps       53.4 to 65.9 ps
=======  ======================  ======================  ======================

With the constraints' driving cell on the clock pins, the latest
``core_clk`` arrival is 214.3 ps at the slow corner and 139.9 ps at the fast
one. These match the clock insertion under Targets and results in the
project overview (214 ps and 140 ps).

Cause and fix
-------------

The views script of commit ``84d0ace``, run on the same database, wrote
Liberty at the slow and fast corners only, and its Liberty failed the
read-back by up to 301 ps. The extraction in that script was not handed to
the timer, so the timing model was written without any wires. The script
now extracts twice in each corner's session, once with couplings for the
SPEF file and once for the timer.

With the wires in place, every output port was still beyond 5 ps, by up to
27 ps at the slow corner. The model's setup and hold checks carry the
derates of the constraints, but its clock-to-output and clock tree arcs were
written without them, so their late delays were 5% short and their early
delays 5% long. The script
now scales those delay tables by the late derate (1.05) and, in the groups
that hold early times, by the early derate (0.95). It takes both factors
from the written constraints. The unscaled model is kept in
``views_check/model_raw_CORNER.lib`` of the build folder.

The abstract of ``write_abstract_lef`` with its default settings kept the
detailed shapes of every layer, the Vt implants included. The script now
asks for each occupied layer to be blocked over the whole die and drops the
obstructions on layers that are not routing layers, which leaves M1 to M9.

The typical corner reads the kit's TT Liberty with the same Vt groups as
the other corners, and the SRAM's own typical view.

=================================  ======================================  ==========================
Figure                             Before                                  After
=================================  ======================================  ==========================
Liberty corners                    slow, fast                              slow, typical, fast
Liberty slow, largest difference   301.12 ps (out_valid setup),            0.31 ps
                                   507 of 530 slacks beyond 5 ps
Liberty fast, largest difference   175.27 ps, 521 beyond 5 ps              0.37 ps
wires only, without the derates    26.74 / 19.53 / 15.39 ps at slow,       as above
                                   typical, fast (every output beyond)
core_clk max clock tree arc, slow  132.31 ps                               200.56 ps
LEF obstructions                   13 layers with the Vt implants,         M1 to M9, each the die
                                   detailed shapes
LEF length                         39,959 lines                            2,379 lines
=================================  ======================================  ==========================

``make views`` took about a minute and ``make views-readback`` about half a
minute, one session at a time on 8 threads.

Not checked
-----------

* The GDS is only checked to exist. Its top cell, outline and the SRAM's
  empty cell were not read back.
* The reset and scan ports of the Liberty were not compared. The resets
  carry exceptions in the constraints, and the functional model has no arcs
  at ``scan_out``, which is held low there. No model of the shift mode is
  written.
* The Liberty's pin capacitances, limits, minimum pulse width, minimum
  period and power were not compared.
* Whether the parent's router reaches the pins under the whole-die
  obstructions was not tried.
* The three SPEF files hold one extraction, because the kit's extraction
  rules have a single process corner. The corners differ in their cell
  libraries only.
* At the typical corner the SRAM keeps the 10% derate of the constraints,
  which is meant for its use at the slow and fast corners.
* The written constraints fix the reference pins of the port budgets as
  they were chosen at the slow corner, and every corner reads them so.
* Sign-off was not run again on these views, and the views were not
  rebuilt from a clean clone.
