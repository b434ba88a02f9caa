SRAM pin channels
=================

The first detailed route ended with 480 violations that the router could
not clear. Global routing had no overflow (25% of the tracks in use, the
tightest gcell at 89%). All 480 lay at the pin edge of one SRAM, bank 2,
on M4 and M5, between the wires into its pins and the ends of its own
supply bars, so the extraction after the route refused the layout:

.. code-block:: text

   violation type: Corner Spacing
       srcs: net:u_delay_line._0400_ net:VDD
       bbox = (33.1920, 87.4320) - (33.2050, 87.4560) on Layer M4
   [WARNING DRT-9910] 480 violations are left after 5 rounds; this layout does not close.
   [ERROR RCX-0577] 14 faults of the layout; no parasitics are kept.

The pins of the other three macros routed clean. The second pair of macros
sat 23.8 um east of the first, which is no multiple of the M5 track pitch
(0.048 um) together with the core's M5 strap pitch (5.4 um), so its pin
edges met the tracks and straps otherwise than the first pair's. Moving the
second pair onto the strap pitch alone (26.0 um) moved the faults to bank 3.
The floorplan now starts the second pair 32.4 um from the first, a whole
number of the common pitch of 10.8 um, so that both pairs meet the tracks
and straps alike. The SRAM row grows from 46.5 to 55.1 um, and the
correlator's region narrows by the same amount.

======================  =======  ========  ============  =====================
Run                     DRC      Overflow  Setup (ps)    Second pair at (um)
======================  =======  ========  ============  =====================
``route_first``         480      0         not timed     24.88, 39.24
``route_strap_pitch``   262      0         not timed     28.08, 42.44
``pair_pitch_route``    0        0         +1.0          33.48, 47.84
======================  =======  ========  ============  =====================

After the change the placed slack was -6.9 ps, the tree stage repaired it
to +0.6 ps, and the routed layout gave +1.0 ps of setup and +10.3 ps of hold
in the routing stage's own extraction. The ECO stage read that extraction
back as +12.8 ps and +8.5 ps and made no change. The cause of the rule
itself (why one offset blocks the pin access) was not traced further than
the strap and track phase, so a change of the macro's grid or of the strap
pitch must be checked with a detailed route again.
