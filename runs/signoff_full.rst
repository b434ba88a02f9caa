First whole sign-off
====================

``make signoff`` on the layout ``test_ports_final`` gave 24 passing groups
and five failing ones:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed
   FAIL  gatesim      18 of 20 items passed
           fail synth/test=odd_delay: fails from seed1, seed2, seed3: BENCH FAIL, after: EQUALIZER MISMATCH odd_delay line 72
           fail final/test=odd_delay: fails from seed1, seed2, seed3: ...
   FAIL  constrained  18 of 19 items passed
           fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], ...
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.7961 % (at most 2), 19.6 mV at rebuffer2112 (9.288, 84.51)
           fail drop/VSS: 4.005 % (at most 2), 28 mV at u_delay_line.g_bank[0].u_memory.u_macro (5.26, 103.632)
   ERROR record       runs/signoff.csv has no row for whinchat_sopt
   SIGNOFF FAIL whinchat_sopt (not signed off): 24 passed; failed: gatesim, crossings, ir, constrained, record

Setup (+12.0 ps), hold (+5.3 ps), clocks, electrical, routing, DRC, LVS,
equivalence, the RTL check, power (35.1 mW) and the goals passed.

========================  ===========================  =======================================
Failure                   Cause                        Fix or state
========================  ===========================  =======================================
crossings, reset          consensus term in the reset  open, see ``signoff_crossings.rst``
                          bypass mux
gatesim ``odd_delay``     fails on the synthesized     open: the synthesized netlist fails as
                          netlist as well              the final one does, so layout is not
                                                       the cause
constrained               no input delay on            budgets on the chain clocks added to
                          ``scan_in`` in ``func``      ``constraints/func.sdc``; passes
                                                       (``signoff_timing_3``)
ir                        VSS worst at SRAM bank 0,    open and not traced: bumps at about
                          VDD just below the SRAM row  50 um, one feed point each on M9; the
                                                       SRAMs' own grid has M5 straps only
record                    no recorded figures          needs one run with ``--record``
========================  ===========================  =======================================

After the scan input budgets, a run of constrained, slack, electrical and
crossings on the rebuilt layout (``scan_in_budget_final``) passed all but
the reset crossing, with +11.6 ps of setup and +5.7 ps of hold. The
project's own checks passed there too (``checks: 6 passed, 0 failed``),
once the tool include exported the simulator's command. The whole sign-off
was not run again on this layout.
