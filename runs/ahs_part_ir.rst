Partition: first IR map
=======================

``make part-ir`` computes the static drop of the placed partition at the
typical corner. The cells' power comes from the timer with a switching activity
of 0.2 on the inputs (35.0 mW, no clock tree yet), each SRAM counts 2.0 mW, and
the supplies are fed along the M6 straps, which are the partition's pins, as
the top's M7 straps will feed them. The partition's share of the drop is 0.3%.

A grid like the platform's, M1 rails with M5 and M6 straps every 5.4 um, reached
each SRAM only through the one or two M5 straps that cross it, and dropped five
times the share beside the SRAMs. The grid now doubles the rails on M2, puts M5
and M6 straps every 2.7 um, and adds M5 straps every 1.08 um over each SRAM's M4
supply bars.

=====  ==========================================  ========  ========  ====================
Run    Grid                                        VDD       VSS       Worst place
=====  ==========================================  ========  ========  ====================
5      M1 rails, M5 and M6 every 5.4 um            11.57 mV  11.73 mV  beside ``g_sram[1]``
5      M1 and M2 rails, M5 and M6 every 2.7 um,    1.43 mV   1.48 mV   home and queue logic
       M5 every 1.08 um over the SRAMs
6      the same                                    1.18 mV   1.16 mV   home logic
=====  ==========================================  ========  ========  ====================

Run numbers are those of the floorplan record. The worst drop of run 6 is 0.17%
of the 0.7 V supply, against 1.65% for the platform-like grid.

The map below shows the worst drop on VDD in squares of half a micron, from blue
(none) to red at the limit of 0.3% (2.1 mV); the bar runs to twice the limit.

.. image:: ahs_part_ir_vdd.png

These figures are estimates. The activity is assumed, not that of the virus run,
the clock tree is missing, and the SRAM's Liberty is a typical view only. The
straps take a quarter of M6 and an eighth of M5, which routing has not yet been
tried against.
