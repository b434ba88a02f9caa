Sign-off timing of the first routed layout
==========================================

The first routed layout (``pair_pitch_final``) went through the sign-off
groups slack, electrical and clocks. Setup and hold in the functional mode
and every clock check passed. Two checks failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 140 ports meet logic with no buffer or pad between: core_rst_n, eq_data[0], ...
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.050584 ns (at least 0), scan_in[6] to u_ring_interface.u_status_source.data_held[13]$_DFF_P_/SI; 10 of 13277 endpoints miss
   PASS  clocks       16 of 16 items passed

================  ===============  ===============  ================
Mode and corner   Setup (ns)       Hold (ns)        Source
================  ===============  ===============  ================
func SS           +0.0184          +0.0283          sign-off
func FF           +0.3622          +0.0081          sign-off
shift SS          +5.6488          -0.0506          sign-off
shift FF          +5.7897          -0.0352          sign-off
================  ===============  ===============  ================

The ports had no buffers because the flow never placed any. Detailed
placement now buffers every input and output port, and gives the two test
controls (``scan_en``, ``test_mode``), which the port buffering skips under
case analysis, a buffer each.

The failing hold paths are the heads of the scan chains. In scan shift,
``scan_in`` arrives with no delay against the mean clock arrival, and the
flow repaired hold in the functional mode only, where ``scan_en`` disables
every SI pin. Reading the shift constraints over the functional ones in one
session left the SI pins timed at the functional period (a setup slack of
-3206 ps), so the shift repair has a stage of its own
(``flow/scan_hold.tcl``) between the clock tree and routing. At the placed
estimate it found 1,030 endpoints under its margin of 15 ps and added 923
hold buffers.

After both changes, the RTL of that time gave -11.1 ps at placement,
-7.8 ps after the tree and -1.1 ps after routing. The ECO stage then
repaired to +0.9 ps setup and +13.1 ps hold. Global routing ended with an
overflow of 2 tracks in one gcell of M2 (119.7, 9.7 um, in a rotator lane),
which detailed routing cleared (0 violations).
