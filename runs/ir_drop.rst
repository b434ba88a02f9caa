Static IR drop
==============

The first whole sign-off failed the drop limit of 2% on both rails:

.. code-block:: text

   fail drop/VDD: 2.7961 % (at most 2), 19.6 mV at rebuffer2112 (9.288, 84.51)
   fail drop/VSS: 4.005 % (at most 2), 28 mV at u_delay_line.g_bank[0].u_memory.u_macro (5.26, 103.632)

Cause
-----

The drop was high everywhere, not only at the SRAMs. Even the cells next to
a bump saw 8.6 mV on VSS and 4.9 mV on VDD, and the average was 12.8 mV and
9.5 mV. The M8 and M9 mesh at 16.2 um with 1.6 um straps acts as a sheet of
about 4 ohm a square in each direction at the sign-off's 0.4 ohm a square,
and each bump feeds 5.6 mA into one strap through it. Most of the drop was
spent spreading the current out from the bumps.

On top of that, the SRAM row had the weakest path down to M5. Each macro's
M5 straps reach the core's M6, but the core's M7 at 10.8 um left one M7
strap of each net over a macro at best. The VDD straps missed banks 1 and 3
entirely, and only two M8 VSS straps crossed the row. The current of every
macro (3.5 to 3.9 mW with the 2 mW that the specification adds) therefore
ran along M6 and one M7 strap, which put the SRAM pins at 24 to 28 mV on VSS.

Fix
---

The grid was changed in ``flow/pdn.tcl`` in one step:

* The M8 and M9 mesh is at 8.1 um instead of 16.2 um, with straps 2.0 um
  wide and 1.2 um apart. The bumps stand 48.6 um apart, six of the new
  pitches, so each still lands on a strap of its own net and the feed points
  in the sign-off configuration are unchanged. A denser mesh would need the
  bumps to move, because the grid generator wants a pitch of at least twice
  the 3.2 um from a VSS bump to its VDD bump (5.4 um was refused).
* The macro grid has M7 straps at 4.32 um, two of each net over every macro,
  joined to the core's M6 (with the wider cut pitch) and to the M8 mesh.

M8 and M9 carry no signals, so the mesh costs no routing tracks. The M7
straps over the macros take about a quarter of the M7 tracks there.

The change was tried first on the signed-off placement in a scratch session
of OpenROAD (the grid rebuilt and the drop analysed with the same
feed points and resistances), which gave 1.84% on VSS and 1.67% on VDD,
against 4.0% and 2.8% for the old grid on the same placement.

Result
------

The run ``grid_mesh`` rebuilt the layout from synthesis, together with the
floorplan and constraint changes of commit ``688ff06``. The sign-off run of
power, ir, routing, grid and macros passed every check:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   drop/VDD: 1.4444 % (at most 2), 10.1 mV at rebuffer2236 (13.122, 85.59)
   drop/VSS: 1.7641 % (at most 2), 12.3 mV at rebuffer2237 (13.014, 85.32)

==========================  ================  ================
Figure                      Before            After
==========================  ================  ================
VDD worst drop              19.6 mV (2.80%)   10.1 mV (1.44%)
VSS worst drop              28.0 mV (4.00%)   12.3 mV (1.76%)
VDD average drop            9.5 mV            2.9 mV
VSS average drop            12.8 mV           3.8 mV
SRAM VSS pins               23.9 to 28.0 mV   8.4 to 10.1 mV
vias M6-M7 over the row     30 VDD, 36 VSS    60 VDD, 60 VSS
vias M7-M8 over the row     15 VDD, 12 VSS    50 VDD, 40 VSS
global route overflow       3                 4
router violations           0                 0
power                       35.1 mW           35.1 mW
==========================  ================  ================

Timing no longer holds on this layout. The sign-off run of slack and
electrical passed electrical and hold (+7.6 ps) but missed setup:

.. code-block:: text

   fail setup/func/SS: -0.0083 ns (at least 0), u_stokes_correlator.win_angles[37]$_DFF_P_/QN to u_kalman_tracker.turned[2][2]$_DFF_P_/D; 24 of 13280 endpoints miss, by 0.1212 ns in all

The flow read the same path at -26.2 ps after the clock tree, -26.0 ps after
routing and -13.9 ps after the ECO stage, against +0.9 to +6.7 ps in the
earlier final layouts. The path lies between the correlator and the tracker,
away from the SRAM row, and M8 and M9 carry no signals. This run also took
in the new floorplan and constraints of ``688ff06``, so the loss of setup
slack has not been assigned to either change. A layout with the new grid on
the previous floorplan, or the reverse, would separate them.

Open points
-----------

The worst cells now sit in the short rows from y = 84.8 to 85.9 um below the
gap between banks 0 and 1. The core's M5 straps on either side stop at
84.3 um (VSS) and 84.5 um (VDD), under the macros' halo, so the rails of
these rows reach M5 only through the one strap that passes the gap. A macro
grid halo of 0.3 um at the bottom did not change the drop in the scratch
analysis, and this was not traced further. VSS keeps 0.24% of margin.
