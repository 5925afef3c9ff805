Top: placement with the partition's views and the spine stage
==============================================================

These runs took the top to placement (``make top-place``, 8 threads for the
layout, 4 for the partition) with the views that ``make part-views`` writes from
the placed partition, in place of the stand-in views of the floorplan record.
Timing is at SS with 5% derates, on placement estimates with ideal clocks, and
counts the partitions by their slow view, so paths inside a partition are left
out. Run numbers go on from the floorplan record.

Run 4 placed the RTL of the floorplan record. Run 5 placed the RTL with the
faster migration arbiter, the reworked mesh receivers and dispatcher, and the
register stage ``u_spine_stage`` on the dispatch and lookup lanes. Run 6 added a
region that holds the stage's 214 registers, found among the netlist's
registers by name, in a 20 um band at the middle of the spine. Run 7 also holds
the dispatcher's lane registers at the west end with the mesh receivers.

=====  ======================================  ========  ==========  =========  ======
Run    Change                                  WNS (ps)  TNS (ps)    Hold (ps)  Cells
=====  ======================================  ========  ==========  =========  ======
3      stand-in views (floorplan record)       -360.5    -178,739    6.2        29,780
4      views of the placed partition           -234.7    -71,821     4.9        30,022
5      new RTL with the spine stage            -239.3    -25,448     6.5        30,138
6      stage registers at the spine's middle   -294.1    -87,085     7.2        29,777
7      lane registers held at the west end     -197.7    -44,880     4.8        29,951
=====  ======================================  ========  ==========  =========  ======

Hold is the fast corner's. Runs 3 and 4 place the same RTL, and differ in the
partition's placement and in views written from the flow's constraints. Their
arcs differ by up to 48 ps (clock to output of ``mig_out_msg[0]``, 180 ps in the
stand-in and 132 ps now).

Failing endpoints
-----------------

Endpoints that miss, grouped by where they end, with the worst slack, the count
and the total slack (ps):

===========================  =====================  =====================  =====================  =====================
Endpoints                    Run 4                  Run 5                  Run 6                  Run 7
===========================  =====================  =====================  =====================  =====================
``mig_in_*`` (crossbar)      -234.7, 689, -58,903   -131.7, 479, -17,469   -198.5, 594, -43,076   -197.7, 550, -33,638
``lkq_*`` (lookup lanes)     -214.0, 86, -5,816     -239.3, 35, -3,087     none                   none
``mig_out_grant``            -204.5, 8, -1,375      -145.1, 8, -738        -294.1, 8, -1,695      -195.9, 8, -1,150
``mig_out_space``            -114.8, 18, -783       -164.3, 28, -1,416     -207.0, 37, -2,627     -140.8, 17, -1,014
``disp_*`` (dispatch lanes)  -117.5, 6, -373        -159.0, 22, -1,435     -0.6, 1, -1            none
``lkh_*`` (bank results)     -23.1, 5, -45          -83.7, 8, -348         -55.7, 5, -131         -162.2, 6, -338
dispatcher registers         -128.6, 26, -1,856     -92.7, 16, -858        -207.2, 222, -29,975   -197.6, 140, -6,298
mesh receivers               -125.0, 40, -2,668     -13.3, 5, -51          -274.6, 34, -7,251     -55.7, 27, -707
crossbar registers           -0.1, 2, -0.2          -24.9, 6, -46          -153.2, 31, -2,328     -127.3, 24, -1,735
``rel_in_*`` (releases)      -1.5, 1, -1.5          none                   none                   none
===========================  =====================  =====================  =====================  =====================

Left free in run 5, the stage's registers sat at a mean x of 70 um, next to
the dispatcher, and the lanes to ``u_part3`` and ``u_part7`` still missed by
239 ps::

    u_part3/lkq_line[53] (ahs_part)       724.46  963.73 -239.27 (VIOLATED)

The region of run 6 cleared the lookup lanes and all but one dispatch lane
endpoint (-0.6 ps), but timing-driven placement
then drew the dispatcher's lane registers east after the stage (mean x 67 um
in run 5, 87 um in run 6), away from the mesh receivers whose region keeps them
within 60 um of the west edge. The cycle from the mesh input registers through
the hashes back to the receivers' read select grew to 1,331 ps::

    u_mesh_receive1.read_select[1]$_DFFE_PP_/D (SDFHx3_ASAP7_75t_SL) 1056.55 1331.20 -274.64 (VIOLATED)

In run 7 the lane registers stay in the west region (mean x 47 um), as the
pipeline places them, and the mesh receivers miss by 56 ps at most. The landing
check's clean build of the same files placed the top again with exactly run 7's
figures.

Worst paths of run 7
--------------------

The migration crossbar binds. A home's request leaves ``u_part7`` 212 ps after
the clock, crosses about 250 ps of repeaters to the arbiter at the middle of
the spine, and takes about 330 ps through the arbiter and the grant's fanout
(two buffers for 61 loads) and 150 ps through the data multiplexer, before
another 250 ps of repeaters to ``u_part3``::

    u_part7/mig_out_valid (ahs_part)      211.77 ^
    rebuffer10788/Y (BUFx5_ASAP7_75t_R)   792.64 v
    u_part3/mig_in_msg[36] (ahs_part)    1197.31 v   required 999.60   slack -197.71

The same request loop returns the grant to the home in its own cycle
(``mig_out_grant``, -195.9 ps). The dispatcher's remap table misses by the same
amount, on a path from the core's copy of the seed through its fold and the
search for the next enabled engine::

    u_core_regs.image_seed[13]$_DFFE_PP_/QN    93.61
    u_dispatcher.home_table[8]$_DFFE_PP_/D   1243.22   required 1045.65   slack -197.56

Neither is a matter of placement alone. The crossbar's wires take about 500 ps
at SS against the 390 ps that the partition's budget assumed, and the arbiter and
the multiplexer 485 ps against 180 ps. The remap table is written only when a new
seed or mask is applied, after the drain, but its path is timed as a single
cycle.

The picture shows the density of the top's own cells in run 7. The stage and
the crossbar gather at the middle of the spine, the mesh receivers and the
dispatcher's lane registers at its west end.

.. image:: ahs_top_spine_stage.png

Not checked
-----------

These figures rest on placement estimates, ideal clocks, partition views from
placement and a typical-only SRAM model, so they are estimates. Hold is met at
both corners without repair, but the clock tree has not been built. Runs 5 to 7
were single draws of global placement, and earlier records saw 50 ps between
draws. The early sign-off of run 7's layout, with the views named as the
partition's Liberty, is in the landing check record.
