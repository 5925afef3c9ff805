Top: first IR map
=================

``make top-ir`` computes the static drop of the top's grid on the floorplan, at
the typical corner, with the bumps as the only sources. It checks the split of
the specification's drop: 2.1% on the top grid and 0.3% inside a partition.

Grid and bumps
--------------

======  ====================================================================
Layer   Straps
======  ====================================================================
M1, M2  rails in the top's own rows
M5, M6  0.12 um every 2.16 um and 0.288 um every 4.32 um, outside the partitions
M7      0.544 um every 10.8 um over the whole die, joined to the partitions'
        M6 pins with vias spread to 0.34 by 0.08 um
M8, M9  1.6 um every 8 um for each net; the layers' widest strap is 2.0 um
======  ====================================================================

VDD and VSS bumps alternate on a 50 um pitch, 28 and 27 of them on this die. Each
feeds its net's M9 straps under its 16 um pad, at points 2 um apart (448 points
for VDD, 432 for VSS). The same points are written for sign-off's power.sources.

Virus power
-----------

No virus run has given its activity yet, so the power is estimated. The inputs
switch at an activity of 0.2, as in the partition's own map, and the timer
carries it through the logic on placement parasitics with ideal clocks. The
SRAMs' Liberty charges about 5 mW each, so the timer's macro power is left out
and each SRAM counts 2.0 mW.

=======================  ========
Part                     mW
=======================  ========
partition cells          34.6
partition SRAMs          4.0
partition total          38.6
eight partitions         308.9
top's own cells          15.0
total                    323.9
=======================  ========

That is 2.4 W per mm2 over the die. At an activity of 0.5 a partition draws
47.1 mW and the block 398 mW.

Results
-------

The analysis sinks a hardened block's current at the middle of each of its
supply pin shapes. With the abstract as written, each partition's whole load
sat on one column of its M6 straps, and the drop there passed the share:

=====  ====================================  ======  ======  =========================
Run    Model                                 VDD     VSS     Worst place
=====  ====================================  ======  ======  =========================
1      abstract as written                   2.38%   2.19%   middle of ``u_part5``
2      supply straps cut into 5 um pieces    0.87%   0.89%   top cells in the spine
=====  ====================================  ======  ======  =========================

A partition's cells draw current over its whole area, so ``ir_map.tcl`` now reads
a run-time copy of the abstract whose supply straps are cut into overlapping
pieces of about 5 um, each taking an equal share. In run 2 the partitions' pins
drop 0.42% to 0.56%, and the worst drop lies in the middle of the spine, over
the crossbar logic, as the plan expected.

The flow's own analysis, in the final report's hook, reads the abstract as
written and gives 1.09% on VDD and 1.29% on VSS on the placed top (325 mW), and
1.35% and 1.57% at an activity of 0.5 (398 mW). With the partition's own 0.17%
the worst case is 1.5% against the 2.4% that the virus power allows, so the
split holds on the uniform grid.

.. image:: ahs_top_ir_vdd.png

The map shows the drop on VDD at M6, where the partitions' pins meet the top's
grid. Each partition shows as the drop at its pins.

.. image:: ahs_top_ir_vss.png

These figures are estimates. The activity is assumed, the clock tree and its
buffers are missing, the partitions' power comes from their placed netlist, and
the SRAM's Liberty is a typical view only. The map takes 10 minutes, most of it
in the analysis of the dense M8 and M9 vias.
