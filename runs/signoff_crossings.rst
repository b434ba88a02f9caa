Sign-off of crossings and design rules
======================================

The layout with port buffers and the shift hold stage passed every slack
check at sign-off (setup +8.3 ps, hold +5.4 ps), and the groups crossings
and electrical failed:

.. code-block:: text

   fail reset/core_rst_n: core_rst_n to u_core_reset.reset_stage: stage 1 of 2 (u_core_reset.reset_stage)
        must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset.port_open, ...
   fail other/u_ring_interface.u_config_source.data_held: ... matches no crossing that an earlier entry has not taken
   fail slew/func/SS: 8 pins over; worst u_kalman_tracker.u_gains.product[1][13]$_DFFE_PP_/SE 0.3247 ns (at most 0.32)
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...

The scan shift mode is not searched for crossings, so its entry for the
held words matched nothing and was removed from the configuration.

The scan outputs and the test controls are held constant by case analysis
in both modes, so the port buffering and the design rule repair passed
them over. Each of these ports now gets a buffer by hand, kept from later
repair, and the routing stage repairs design rules once more with their
case analysis lifted.

The reset failure comes from synthesis. In ``reset_sync`` the test bypass
``test_mode ? reset_n_pin : second_stage`` was mapped to one OA222 cell
with a consensus term, so that the reset pin reaches the D pin of
``reset_stage`` through an arm that no value of ``test_mode`` shuts:

.. code-block:: text

   OA222x2 u_core_reset._10_ (.A1(~test_mode), .A2(~core_rst_n), .B1(test_mode),
                              .B2(~second_stage), .C1(~core_rst_n), .C2(~second_stage))

With ``test_mode`` at 0 the function is that of ``second_stage`` alone, but
the structural search of the crossing check still sees the pin reach
``reset_stage`` and ``port_open``. Synthesis keeps the shape of logic
behind untimed inputs free of new pulses, which is what adds the term. This
is open: it needs a bypass mux whose form synthesis keeps (a kit cell behind
a wrapper in the RTL, or a synthesis setting that keeps that mux plain).
