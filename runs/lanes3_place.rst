Placement at three lanes
========================

The first placement after LANES went from 4 to 3 missed setup by 63 ps at
the slow corner, against 29 ps at four lanes. Of the 108 failing endpoints,
69 started at the core side of the configuration handshake
(``u_ring_interface.u_config_sink.data_out``) and ended in the tracker's
predict step. The shadow registers belonged to the ring interface's region
in the south-east corner, so the path began with about 200 ps of wire:

.. code-block:: text

   u_ring_interface.u_config_sink.data_out[45]$_DFF_P_/QN  13.66 fF  125.65 ps
   _1070_/Y (INVx2_ASAP7_75t_SL)                             15.48 fF   73.84 ps
   ...
   u_kalman_tracker.back_product[1][25]$_DFF_P_/D                      -63.25 slack

The core side of the handshake now joins no unit (``unit_of`` in
``flow/setup.tcl``), so the placer puts its registers next to the units that
read them. The RTL changed between the two runs as well (the tracker takes
its configuration through a register of its own), so the gain is not due to
the floorplan alone.

==============================  ========  ==========  ===========
Run                             WNS (ps)  TNS (ps)    Area (um2)
==============================  ========  ==========  ===========
``lanes3_place``                -63.25    -2773.84    9526
``shadow_free``                 -1.76     -2.12       9548
==============================  ========  ==========  ===========

The remaining paths of ``shadow_free`` run from ``win_angles`` of the
correlator into the tracker's turn by R3 transposed.
