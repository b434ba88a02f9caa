Clock tree
==========

The first tree missed both clock limits. At the slow corner the insertion
delay reached 435 ps and the skew 171 ps, with the latest registers in the
rotator lanes and the ring interface's core side, next to the clock pin:

.. code-block:: text

   FAIL core_clk slow insertion 435.0 ps (limit 350), skew 170.9 ps (limit 80)
     latest u_ring_interface.u_status_source.u_acknowledge_sync.first_stage$_DFF_P_/CLK
     earliest u_delay_line.stored_sample[17]$_DFF_P_/CLK

Three causes were found by listing, for each clock gate, its place, the
arrival at its clock pin and the spread of its registers:

* The unit regions fence out every cell that joins no unit. Of the tree's
  380 buffers, 358 were legalized into the free strip between the tracker
  and the correlator (y = 70 to 90 um), far from the lanes they drive.
  Repair buffers of placement went the same way.
* Each rotator lane is a band 144 um wide and 6 um high, so one gate drives
  registers across the whole block. Its branch took 120 to 170 ps behind the
  gate, against 60 to 100 ps in the correlator.
* The RTL's gates are ICGx1 RVT cells, slow at SS and 0.63 V.

The regions are now dropped once global placement is done
(``flow/place_detail.tcl``). The tree stage swaps every gate for
ICGx4_ASAP7_75t_SL (ICGx8DC_ASAP7_75t_SL at the SRAMs) and copies each gate
whose registers spread over more than 30 um, one copy per strip of its
registers, before the tree is built.

========================================  ==============  ==========
Tree (slow corner, estimated wires)       Insertion (ps)  Skew (ps)
========================================  ==============  ==========
first tree                                435.0           170.9
strong gates                              334.8           106.2
strong gates, split                       306.3           92.6
regions dropped, strong gates, split      217.9           25.0
========================================  ==============  ==========

``repair_clock_tree`` on the first tree gave 15 ps of skew back and was not
kept. ``-clone_clock_gates`` changed nothing. After the last tree the SRAM
clock pins sat within 6 ps of the mean register arrival, so the SRAM
balancing step of ``flow/cts.tcl`` added no buffer. Setup after the tree and
its repair was +25.4 ps and hold +9.8 ps at the fast corner.
