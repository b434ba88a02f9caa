Sign-off at the fixed outline
=============================

The locked limits gained the outline as a goal (die area at most
17,428 um2), and the floorplan stage now takes the die, the core and the
unit regions from the flow settings instead of sizing them from the
netlist. The settings hold the boxes of the run at ``5db1c31``, so the
floorplan of the frozen netlist came out byte for byte the same, and every
later stage repeated that run's figures.

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
``84d0ace`` from synthesis to the GDS and the views:

.. code-block:: text

   Utilization 54.1% of the core, as scanned
   Routed slack: setup 33.07 ps, hold 12.07 ps
   PASS  goals        4 of 4 items passed
           pass 17427 (at most 17428)
   PASS  exceptions   3 of 3 items passed
           pass 0 of 17 exceptions have no reason
   figures: ... die_area_um2=17427 core_area_um2=16859 ... power_mw=34.933 period_ns=1
            setup_slack_ns=0.037991 hold_slack_ns=0.007902 ... exceptions=17 excepted_endpoints=320
   SIGNOFF PASS whinchat_sopt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   checks: 6 passed, 0 failed

The own scripts all passed, the outline check now holding the die and core
boxes to the flow settings. The floorplan check reported these densities
after global placement:

==================  =======
Region              Density
==================  =======
lane2               54.3%
ring_interface      55.0%
lane1               54.3%
lane0               54.4%
jones_convert       54.8%
kalman_tracker      54.4%
stokes_correlator   54.5%
==================  =======

``runs/signoff.csv`` was written again and is unchanged. Nothing failed, so
nothing needed burning down. The views of this run were the older ones,
with Liberty at the slow and fast corners only and no wires in the timing
model. The views were fixed after this run (run record "Hand-off views read
back").
