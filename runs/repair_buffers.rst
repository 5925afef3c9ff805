Both levels: repair buffers of the signed-off layouts
=====================================================

The final top holds 40,776 standard cells of its own and the final partition
36,824, against 17,920 and 30,590 instances in their synthesized netlists. This
record classes every buffer and inverter that the flow added after synthesis by
the path that it serves, so that each large class can be mended where it
arises. All figures come from the databases of the clean ``make signoff`` run
of commit 1ae0cad, which passed sign-off at both levels (*Top: final layout,
flat timing and sign-off* and *Partition: whole sign-off run*). They were
written by ``make repair-classes`` with ``REPAIR_FROM`` set to that run's build
folder, in 42 s on one thread.

Release 1.0: before and after
-----------------------------

The fixes of ``runs/ahs_top_repair.rst`` (stitch by clock leaf after the tree,
the planned scan_en tree, hold margin of 5 ps after the tree and only the
misses on global routes at the top) were classed again on the layouts of the
release 1.0 run, the clean ``make signoff`` of commit 453b0ec, by ``make
repair-classes REPAIR_FROM=<that run's build>`` with that run's sign-off
parasitics. Before is the run of commit 1ae0cad below.

The top: 32,872 cells of its own (40,776 before), 14,702 added buffers and
inverters (22,834), 14,472 of them outside the clock tree (22,603).

=========================================================  ==============  =============
class                                                      1ae0cad         453b0ec
=========================================================  ==============  =============
hold: scan links across clock leaves, one branch kind      3,607           56
hold: scan links across gated and ungated branches         459             15
hold: scan links within one leaf                           380             3
hold: partition pins to engine ports                       4,075           0
hold: mesh ports to their input registers                  1,018           1,107
hold: AHB-Lite ports                                       70              70
hold: all others [#]_                                      210             63
hold buffers in all                                        9,819           1,314
scan_en tree                                               300, 26 levels  235 [#]_
spine repeaters (four classes)                             10,211          10,659
=========================================================  ==============  =============

.. [#] after: 26 inside the core registers, 12 on scan ports and partition
   scan pins, 8 from engine ports to partition pins and 17 in smaller classes
.. [#] 192 buffers of the planned tree in four levels, 32 added by the slew
   repair of placement and 11 under two other names

The scan links and the engine ports lost their hold buffers at the cause: the
links now join flops of one leaf, and the repair on global routes no longer
pads ends that already meet hold. The mesh inputs keep theirs: each of the 192
ends needs about 72 ps of padding at FF (the input register sits late on its
branch, ``runs/ahs_top_repair.rst``), and none would meet hold without it. The
spine repeaters serve the function (ends with 280 to 540 ps of mean setup slack
on wires of 185 to 480 um) and stay; without them global routing overflowed
(trial D).

The partition: 35,340 cells (36,824 before), 4,843 added buffers and inverters
(6,294), 4,301 of them outside the clock tree (5,750).

=========================================================  ==============  =============
class                                                      1ae0cad         453b0ec
=========================================================  ==============  =============
hold: scan links across clock leaves, one branch kind      1,991           210
hold: scan links across gated and ungated branches         101             27
hold: SRAM inputs                                          274             326
hold: spine ports to the queue, staging and bank           606             781
hold: logic to registers inside the units                  179             290
hold: others                                               35              28
hold buffers in all                                        3,186           1,662
=========================================================  ==============  =============

The partition's hold margin stayed at 15 ps. Its scan hold buffers fell by
1,855. The SRAM input, spine port and unit classes grew by 338: the table
bank's region is now taken off before the tree (``runs/ir_hot_spots.rst``), so
the leaves are placed differently. Of the 3,392 ends of the class ``u_staging:
spine port to u_staging logic``, 3,081 would meet hold at sign-off without
their buffers and 1,675 would also keep the flow's margin, as would most ends
of the bank's port-to-logic class: these buffers answer the flow's estimate of
the tree at global route rather than sign-off's timing, and are the first to
look at when the partition's cell count is next taken down. Neither class is a
table, a queue, an SRAM input or a repeater, so this stays open.

How a buffer is classed
-----------------------

``scripts/repair_classes.tcl`` reads a level's ``6_final.odb``, its
synthesized netlist, the flow's final SDC and sign-off's SS and FF parasitics.
A repair buffer is a BUF, INV, CKINV or HB cell whose instance is not in the
synthesized netlist. Each one is traced up through the other added buffers to
the driver of its chain (the start) and down to the pins beyond them (the
ends). The classes are taken in this order:

- the clock tree, by its ``clkbuf*`` names or by ends that are all clock pins
- the scan_en, test_mode and reset trees, by their port or, for resets, by the
  reset registers and the test bypass just behind them
- hold buffers (``hold*``), on a Q to SI link by the clock leaves of its two
  flops, and otherwise by start and end
- port buffers and repeaters, by interface, by partition pins at either end of
  the chain, or by a chain that spans more than 60 um
- buffers on short nets, by the unit that they serve

Synthesis keeps no module name on logic cells, so such a cell is named after
the unit of the named cells that its output reaches first (``u_part logic``
feeds a partition pin, ``SRAM logic`` an SRAM pin). The stage that added a
buffer is the first of the netlists of placement (``3_place.v``), clock tree,
global route and detailed route that holds it. The latter three are written
from each stage's database, since the flow writes none there.

For a hold class, each end is traced back and the delays of its hold buffers
are summed from the earliest arrivals (the padding). Its hold slack over both
corners and every clock of the SDC, less that padding, tells whether the end
would meet hold without its hold buffers, at sign-off (at zero) and at the
flow's ``HOLD_SLACK_MARGIN`` (10 ps at the top, 15 ps in the partition). Removing
a buffer is taken to change nothing else.

The top
-------

Of the 40,776 cells, 22,834 are added buffers, 22,603 of them outside the
clock tree (55.4%). 306 other cells were added too (gates that the repairs
rebuilt, and tie cells), and 284 synthesized instances are gone.

Hold buffers:

===========================================  =======  =================================  ==========  =========  =========================
class                                        buffers  added at                           area (um2)  share (%)  cell types
===========================================  =======  =================================  ==========  =========  =========================
partition pin to engine port                 4075     clock_tree 15, global_route 4060   317.83      10.0       BUFx2_R 3363, BUFx4_R 712
scan, across leaves of one branch kind       3607     clock_tree 547, global_route 3060  270.36      8.8        BUFx2_R 3353, BUFx4_R 254
mesh port to u_mesh_receive register         1018     clock_tree 1015, global_route 3    95.21       2.5        BUFx4_R 720, BUFx2_R 298
scan, across gated and ungated branches      459      clock_tree 101, global_route 358   36.35       1.1        BUFx2_R 360, BUFx4_R 99
scan, one clock leaf                         380      global_route 380                   32.54       0.9        BUFx2_R 214, BUFx4_R 166
AHB-Lite port to u_ahb_regs logic            70       clock_tree 70                      6.09        0.2        BUFx2_R 36, BUFx4_R 34
u_core_regs logic to u_core_regs register    60       clock_tree 27, global_route 33     4.72        0.1        BUFx2_R 48, BUFx4_R 12
u_dispatcher logic to u_dispatcher register  50       global_route 50                    3.88        0.1        BUFx2_R 42, BUFx4_R 8
smaller classes                              39       clock_tree 17, global_route 22     3.28        0.1        BUFx2_R 24, BUFx4_R 15
partition pin to u_dispatcher register       27       clock_tree 1, global_route 26      2.29        0.1        BUFx2_R 16, BUFx4_R 11
u_counters logic to u_counters register      23       clock_tree 2, global_route 21      1.79        0.1        BUFx2_R 19, BUFx4_R 4
u_ahb_regs logic to u_ahb_regs register      11       clock_tree 11                      0.92        0.0        BUFx2_R 7, BUFx4_R 4
===========================================  =======  =================================  ==========  =========  =========================

Setup, slew and port buffers:

========================================  =======  ==============================================  ==========  =========  ================================================
class                                     buffers  added at                                        area (um2)  share (%)  cell types
========================================  =======  ==============================================  ==========  =========  ================================================
spine repeaters, top cells to partitions  4546     placement 4366, clock_tree 173, global_route 7  421.67      11.1       BUFx3_SL 1728, BUFx3_R 656, BUFx2_L 453, 23 more
spine repeaters, partitions to top cells  2622     placement 2341, clock_tree 280, global_route 1  223.42      6.4        BUFx2_L 550, BUFx2_R 488, BUFx3_R 488, 20 more
spine repeaters, between top cells        1633     placement 975, clock_tree 657, global_route 1   139.78      4.0        BUFx2_R 622, BUFx3_R 564, BUFx4_R 89, 20 more
spine repeaters, partition to partition   1410     placement 1370, clock_tree 38, global_route 2   146.95      3.5        BUFx3_SL 265, BUFx4_R 231, BUFx3_R 182, 19 more
engine outputs                            840      placement 840                                   61.70       2.1        BUFx2_R 824, BUFx4_R 16
local nets, u_migration_xbar, u_part      234      placement 196, clock_tree 37, global_route 1    25.60       0.6        BUFx3_SL 120, BUFx6f_SL 73, BUFx2_SL 12, 9 more
local nets, u_dispatcher, u_mesh_receive  195      placement 190, clock_tree 5                     16.49       0.5        BUFx2_R 116, BUFx4_R 18, BUFx3_R 16, 11 more
mesh inputs                               194      placement 194                                   17.22       0.5        BUFx3_SL 179, BUFx6f_SL 5, BUFx4_R 3, 4 more
scan ports and partition scan pins        192      placement 154, clock_tree 36, global_route 2    20.35       0.5        BUFx3_SL 56, BUFx6f_SL 35, BUFx4_R 20, 14 more
local nets, u_dispatcher                  153      placement 100, clock_tree 53                    12.28       0.4        BUFx2_R 81, BUFx3_R 20, BUFx2_L 16, 10 more
local nets, u_part                        78       placement 68, clock_tree 10                     8.47        0.2        BUFx3_SL 30, BUFx6f_SL 25, BUFx5_SL 8, 6 more
engine inputs                             72       placement 72                                    5.51        0.2        BUFx2_R 63, BUFx4_R 9
local nets, u_core_regs                   52       placement 51, clock_tree 1                      4.84        0.1        BUFx3_R 30, BUFx4_R 14, BUFx2_R 3, 3 more
AHB-Lite inputs                           51       placement 51                                    3.81        0.1        BUFx2_R 45, BUFx3_R 6
local nets, u_counters                    38       placement 24, clock_tree 12, global_route 2     2.73        0.1        BUFx2_R 33, INVx1_SL 2, BUFx4_R 1, 2 more
smaller classes                           35       placement 26, clock_tree 9                      2.70        0.1        BUFx2_R 23, BUFx3_R 6, BUFx2_SL 2, 3 more
AHB-Lite outputs                          34       placement 34                                    3.46        0.1        BUFx4_R 33, BUFx3_R 1
local nets, u_migration_xbar              25       placement 8, clock_tree 14, global_route 3      1.36        0.1        INVx1_R 9, BUFx2_R 8, INVx1_L 3, 2 more
local nets, u_ahb_regs                    23       placement 21, clock_tree 2                      2.22        0.1        BUFx2_R 7, BUFx4_R 7, BUFx3_R 5, 3 more
local nets, u_mesh_receive                16       placement 8, clock_tree 8                       1.17        0.0        BUFx2_R 11, BUFx2_L 4, BUFx2_SL 1
========================================  =======  ==============================================  ==========  =========  ================================================

Control trees and clock tree:

==============  =======  ==========================================  ==========  =========  ===========================================
class           buffers  added at                                    area (um2)  share (%)  cell types
==============  =======  ==========================================  ==========  =========  ===========================================
scan_en tree    300      placement 287, clock_tree 13                31.59       0.7        BUFx5_R 116, BUFx3_R 97, BUFx4_R 60, 4 more
reset tree      24       placement 17, clock_tree 1, global_route 6  2.10        0.1        BUFx2_R 11, BUFx3_R 6, BUFx4_R 2, 5 more
test_mode tree  17       placement 13, clock_tree 4                  1.85        0.0        BUFx3_R 10, BUFx2_R 3, BUFx4_R 2, 2 more
==============  =======  ==========================================  ==========  =========  ===========================================

=======================  =======  ==============  ==========  =========  ================================================
name pattern             buffers  added at        area (um2)  share (%)  cell types
=======================  =======  ==============  ==========  =========  ================================================
clkbuf_leaf*             124      clock_tree 124  27.76       0.3        BUFx12f_SL 57, BUFx6f_SL 44, BUFx24_SL 8, 4 more
clkbuf*                  78       clock_tree 78   13.75       0.2        BUFx6f_SL 33, BUFx8_SL 17, BUFx4_SL 9, 4 more
clkbuf_scan_delay*       18       clock_tree 18   1.84        0.0        BUFx4_SL 18
clkbuf_register_delay*   9        clock_tree 9    0.92        0.0        BUFx4_SL 9
clkbuf_partition_trunk*  1        clock_tree 1    0.20        0.0        BUFx10_SL 1
clkbuf_port_fabric_clk*  1        clock_tree 1    0.20        0.0        BUFx10_SL 1
=======================  =======  ==============  ==========  =========  ================================================

The flow's name patterns:

=======================  =======  ==================================  =========
name pattern             buffers  added at                            share (%)
=======================  =======  ==================================  =========
rebuffer*                10920    placement 9591, clock_tree 1329     26.8
hold*                    9829     clock_tree 1810, global_route 8019  24.1
output*                  895      placement 895                       2.2
load_slew*               359      placement 353, global_route 6       0.9
input*                   352      placement 352                       0.9
max_length*              215      placement 215                       0.5
clkbuf_leaf*             124      clock_tree 124                      0.3
clkbuf*                  78       clock_tree 78                       0.2
remap*                   33       clock_tree 20, global_route 13      0.1
clkbuf_scan_delay*       18       clock_tree 18                       0.0
clkbuf_register_delay*   9        clock_tree 9                        0.0
clkbuf_partition_trunk*  1        clock_tree 1                        0.0
clkbuf_port_fabric_clk*  1        clock_tree 1                        0.0
=======================  =======  ==================================  =========

Hold classes by the slack of their ends:

===========================================  =======  ====  ============  ==========  ==========  ===========  ==============
hold class                                   buffers  ends  padding (ps)  slack (ps)  worst (ps)  met without  margin without
===========================================  =======  ====  ============  ==========  ==========  ===========  ==============
partition pin to engine port                 4075     768   67.9          84.1        66.2        768          717
scan, across leaves of one branch kind       3607     1705  27.4          41.5        21.8        1705         1619
mesh port to u_mesh_receive register         1018     192   75.5          18.8        13.2        0            0
scan, across gated and ungated branches      459      211   30.1          43.3        22.1        209          164
scan, one clock leaf                         380      193   28.5          49.6        38.7        193          193
AHB-Lite port to u_ahb_regs logic            70       156   27.7          20.6        6.2         21           15
u_core_regs logic to u_core_regs register    60       40    18.2          25.4        18.6        37           10
u_dispatcher logic to u_dispatcher register  50       15    40.1          79.2        45.7        15           15
partition pin to u_dispatcher register       27       6     70.4          90.4        84.5        6            6
u_counters logic to u_counters register      23       6     45.7          92.5        65.5        6            6
u_ahb_regs logic to u_ahb_regs register      11       6     24.3          12.6        8.7         1            0
===========================================  =======  ====  ============  ==========  ==========  ===========  ==============

Setup, slew and port classes by net span and setup slack at their ends:

========================================  =======  ====  =====  =========  ===========  ================  ==========
setup, slew and port class                buffers  nets  ends   span (um)  widest (um)  setup slack (ps)  worst (ps)
========================================  =======  ====  =====  =========  ===========  ================  ==========
spine repeaters, top cells to partitions  4546     1256  3533   220        523          291.0             70.7
spine repeaters, partitions to top cells  2622     986   11222  173        409          320.2             58.9
spine repeaters, between top cells        1633     372   4040   215        514          413.5             58.9
spine repeaters, partition to partition   1410     136   1087   479        508          378.9             147.7
engine outputs                            840      840   840    5          5            198.9             155.1
local nets, u_migration_xbar, u_part      234      63    5056   52         64           173.1             87.4
local nets, u_dispatcher, u_mesh_receive  195      139   2322   22         71           730.8             118.3
mesh inputs                               194      194   194    20         69           22.6              4.2
scan ports and partition scan pins        192      38    38     297        557          257.5             97.6
local nets, u_dispatcher                  153      132   1501   17         68           432.0             100.5
local nets, u_part                        78       31    1556   43         64           180.1             102.5
engine inputs                             72       72    72     5          5            207.4             17.9
local nets, u_core_regs                   52       34    865    31         48           451.5             256.9
AHB-Lite inputs                           51       51    187    37         48           588.9             279.2
local nets, u_counters                    38       38    209    14         51           680.7             100.0
AHB-Lite outputs                          34       34    34     40         46           748.7             730.4
local nets, u_migration_xbar              25       24    37     12         46           375.1             95.7
local nets, u_ahb_regs                    23       19    432    19         33           807.1             381.4
local nets, u_mesh_receive                16       16    55     19         37           646.0             113.2
========================================  =======  ====  =====  =========  ===========  ================  ==========

Engine outputs
~~~~~~~~~~~~~~

The 4,075 hold buffers between the partitions' issue pins and the engine ports
are 10.0% of the top's cells, and 4,060 of them came in the repair on global
routes. At sign-off's parasitics every one of their 768 ends meets hold without
them, 717 with the 10 ps margin as well. The path to ``eng0_issue_msg[5]`` at
FF carries six, all of them from global route::

    194.4  363.0 ^ u_part0/issue_msg[5] (ahs_part)
     13.2  376.2 ^ hold21937/Y (BUFx2_ASAP7_75t_R)
     10.8  387.0 ^ hold21938/Y (BUFx2_ASAP7_75t_R)
     14.9  401.9 ^ output511/Y (BUFx4_ASAP7_75t_R)
     11.4  413.3 ^ hold24865/Y (BUFx2_ASAP7_75t_R)
     11.2  424.5 ^ hold24866/Y (BUFx2_ASAP7_75t_R)
     11.1  435.6 ^ hold28235/Y (BUFx2_ASAP7_75t_R)
     16.2  451.8 ^ hold28236/Y (BUFx2_ASAP7_75t_R)
           89.2   slack (MET)

The hold pass on global routes found 200 ends under its margin, the worst at
-1.2 ps, and held one of them at -1.214 ps for 19 iterations while it put in
buffers about 1,560 at a time (``grt.log`` of the run)::

    [INFO RSZ-0046] Found 200 endpoints with hold violations.
            1 |       1 |    1560 |            0 |    +0.1% |  -1.214 |  -1.214 | u_core_regs.image_seed\[18\]$_DFFE_PP_/D
           19 |     438 |    7994 |            0 |    +0.6% |  -1.214 |  -1.214 | u_core_regs.image_seed\[18\]$_DFFE_PP_/D
        final |     450 |    8019 |            0 |    +0.6% |  10.213 |   0.000 | u_mesh_receive0.in_msg\[74\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 8019 hold buffers.

Those 8,019 buffers went onto 2,650 ends. A global route of the clock tree
stage's database (``4_cts.odb``) in a separate session, with the flow's wire
values and layer reserve (``wire_rc.tcl``, ``route_layers.tcl``) and the final
SDC, puts 205 of the 2,650 under the 10 ps margin and none under zero. 1,811 of
them kept 10 to 20 ps, 609 kept 20 to 30 ps and 25 kept 30 to 40 ps. In that
session ``eng0_issue_msg[5]`` had 15.6 ps before the pass. The class is
therefore a product of the hold pass on global routes, which padded about 2,450
ends that met its own margin. It is to be mended there and not in the engine
ports' budgets.

Scan links
~~~~~~~~~~

Hold buffers on Q to SI links number 4,446 (3,607 across clock leaves, 459
across gated and ungated branches and 380 within one leaf), 3,798 of them from
global route and 648 from the clock tree stage. At sign-off 2,107 of the 2,109
padded links meet hold without them, and 1,976 keep the 10 ps margin. A link
across leaves in the mesh receiver shows why::

     39.7  356.9 v u_mesh_receive1.g_place[0].message[33]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     15.4  372.3 v hold23278/Y (BUFx2_ASAP7_75t_R)
     11.5  383.8 v hold26345/Y (BUFx2_ASAP7_75t_R)
    -47.4  334.8   clock reconvergence pessimism
           39.1   slack (MET)

Both of its buffers came at global route, where the session above gives the
link 17.4 ps without them. The two flops' clocks differ by 1.1 ps on average
across leaves, and their latency below the last shared clock cell, about 90
ps, costs some 4.5 ps of the 5% derates. The hold pass on global routes also
padded 193 links within one leaf, where that latency is 4 ps. Like the engine
outputs, the class comes from that pass, not from the order of the chains.

Mesh inputs
~~~~~~~~~~~

The 1,018 hold buffers on the mesh inputs, all but three from the clock tree
stage, are needed: none of the 192 ends meets hold without them. The inputs'
minimum delay of zero counts from the mean arrival of the top's registers,
taken at ``u_dispatcher.g_lane[0].lane_msg_q[3]``. At FF that reference is
timed at its early arrival, 320.1 ps, and ``u_mesh_receive0.in_msg[18]`` at
its late one, 374.7 ps, with no reconvergence credit between a port's
reference and its register::

      3.8  320.1 ^ u_dispatcher.g_lane[0].lane_msg_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.0  320.1 v input external delay
      1.2  374.7 ^ u_mesh_receive0.in_msg[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.0  382.7   clock reconvergence pessimism
           24.6   slack (MET)

About 35 ps of the 54.6 ps between the two are the 5% derates on some 350 ps
of shared latency. Each input carries 75.5 ps of padding on average (5.3
buffers), against about 200 ps planned in *Donnerel-AHS specification*,
section Timing budgets. The class shrinks only with a reference that shares
the registers' clock path, or with those registers clocked nearer it.

Spine repeaters
~~~~~~~~~~~~~~~

10,211 buffers repeat the long nets of the spine, 9,052 of them from
placement, mostly as ``rebuffer*``. Their nets span 173 to 479 um on average.
Their ends keep 291 to 414 ps of setup slack on average at sign-off, and 58.9
ps at worst. The ``rebuffer*`` cells of placement come from timing-driven
global placement: its database holds 11,440 of them against 59 before it, and
9,591 remain in the final layout. Its log shows the repair inside it at about
iteration 90, with the cells not yet spread::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 993.117 um^2 (+63.43%)
    [INFO GPL-0100] Timing-driven iteration at 181, virtual: false.

Whether fewer of them would hold setup was not tried here. The slack at their
ends leaves room for it, and the placement stage is where the class arises.

Other classes
~~~~~~~~~~~~~

The 840 ``output*`` cells on the engine outputs are the port buffers of
placement, one for each of the 105 bits of each engine. scan_en reaches its
4,021 loads through 300 buffers in 26 levels, 287 of them from placement. The
clock tree has 231 buffers, with 18 delay buffers ahead of the fabric clock
mux's two scan clock inputs and 9 ahead of the root of the top's register
tree.

Scan links of the top
~~~~~~~~~~~~~~~~~~~~~

The top's four chains join 3,969 flops in 3,965 Q to SI links. A leaf is the
last clock cell ahead of a flop, and latency apart is the two flops' clock
latency below the last clock cell that they share (FF, shift and functional
clocks, earliest edges):

=================================  =====  ==========  =====  =========  ===============  ==========  ===========  ============
Q to SI link                       links  with hold*  hold*  skew (ps)  worst skew (ps)  apart (ps)  length (um)  longest (um)
=================================  =====  ==========  =====  =========  ===============  ==========  ===========  ============
one clock leaf                     1625   193         380    0.2        2.3              4.1         2614         48.1
across leaves of one branch kind   2058   1705        3607   1.1        12.3             89.6        3746         87.9
across gated and ungated branches  282    214         468    2.9        15.4             114.3       918          199.0
across trees                       0      0           0      -          -                -           0            0.0
=================================  =====  ==========  =====  =========  ===============  ==========  ===========  ============

2,340 links (59%) join flops on different leaves, 282 of them across gated and
ungated branches, and none joins the core and fabric trees, since each chain
stays in its domain (*Donnerel-AHS specification*, section Scan). The stitched
wires, measured from QN pin to SI pin, come to 7,278 um, 1.8 um a link on
average. The longest, 199.0 um, runs from
``u_counters.g_count[19].high[14]`` to ``u_core_reset_sync.first``, and the
longest link across leaves is 87.9 um.

A reorder after the tree, within leaves, would bring most links to about 4 ps
of latency apart and save about 4.5 ps of derate on each. The top's padded
links meet hold without their buffers as they are, and the pass on global
routes padded links within one leaf as well, so a reorder would spare no more
than the 648 buffers of the clock tree stage until that pass is mended.

The partition
-------------

Of the 36,824 cells, 6,294 are added buffers, 5,750 of them outside the clock
tree (15.6%). 1,025 of them are inverters, 213 of which follow another added
inverter. 198 other cells were added (128 of them TIEHI cells on the SRAMs'
write masks), and 258 synthesized instances are gone.

Hold buffers:

===========================================================  =======  =================================  ==========  =========  ==================================
class                                                        buffers  added at                           area (um2)  share (%)  cell types
===========================================================  =======  =================================  ==========  =========  ==================================
scan, across leaves of one branch kind                       1991     clock_tree 1666, global_route 325  152.08      5.4        BUFx2_R 1753, BUFx4_R 238
SRAM inputs                                                  274      clock_tree 248, global_route 26    24.96       0.7        BUFx4_R 171, BUFx2_R 103
u_staging: spine port to u_staging register                  192      clock_tree 192                     16.01       0.5        BUFx2_R 123, BUFx4_R 69
u_staging: spine port to u_staging logic                     175      clock_tree 74, global_route 101    14.24       0.5        BUFx2_R 124, BUFx4_R 51
u_queue: spine port to u_queue register                      133      clock_tree 133                     12.06       0.4        BUFx4_R 81, BUFx2_R 51, BUFx2_SL 1
u_bank: u_bank logic to u_bank register                      104      clock_tree 52, global_route 52     8.22        0.3        BUFx2_R 82, BUFx4_R 22
scan, across gated and ungated branches                      101      clock_tree 83, global_route 18     8.27        0.3        BUFx2_R 70, BUFx4_R 31
u_bank: spine port to u_bank register                        89       clock_tree 87, global_route 2      8.30        0.2        BUFx4_R 62, BUFx2_R 26, BUFx2_SL 1
u_staging: u_staging logic to u_staging register             47       clock_tree 26, global_route 21     3.57        0.1        BUFx2_R 42, BUFx4_R 5
smaller classes                                              35       clock_tree 16, global_route 19     2.87        0.1        BUFx2_R 24, BUFx4_R 11
u_bank: u_bank register to u_bank register                   18       clock_tree 6, global_route 12      1.37        0.0        BUFx2_R 16, BUFx4_R 2
u_bank: spine port to u_bank logic                           17       clock_tree 1, global_route 16      1.24        0.0        BUFx2_R 17
u_bank: u_bank register to u_bank logic and u_bank register  10       clock_tree 2, global_route 8       0.76        0.0        BUFx2_R 9, BUFx4_R 1
===========================================================  =======  =================================  ==========  =========  ==================================

Setup, slew and port buffers:

======================================  =======  =============================================  ==========  =========  ==============================================
class                                   buffers  added at                                       area (um2)  share (%)  cell types
======================================  =======  =============================================  ==========  =========  ==============================================
spine inputs                            609      placement 599, clock_tree 10                   50.94       1.7        BUFx2_R 297, BUFx2_L 106, BUFx4_R 89, 12 more
local nets, u_queue                     456      placement 426, clock_tree 30                   29.89       1.2        INVx1_R 173, INVx1_L 47, BUFx3_SL 29, 33 more
local nets, u_staging                   280      placement 240, clock_tree 40                   20.24       0.8        INVx1_R 67, INVx2_R 34, BUFx2_R 16, 35 more
repeaters on nets over 60 um            241      placement 211, clock_tree 30                   27.66       0.7        BUFx3_SL 22, BUFx6f_SL 22, BUFx3_L 18, 44 more
local nets, u_bank                      220      placement 173, clock_tree 35, global_route 12  15.78       0.6        INVx2_SL 25, INVx1_R 21, INVx3_L 20, 28 more
spine outputs                           150      placement 150                                  10.92       0.4        BUFx2_L 84, BUFx2_SL 39, BUFx2_R 26, 1 more
engine outputs                          106      placement 106                                  7.71        0.3        BUFx2_R 105, INVx2_R 1
SRAM inputs                             80       placement 67, clock_tree 13                    6.79        0.2        BUFx2_L 14, INVx1_L 10, BUFx3_SL 7, 22 more
smaller classes                         36       placement 30, clock_tree 6                     2.39        0.1        BUFx2_R 17, INVx1_R 11, INVx5_R 3, 4 more
scan, across leaves of one branch kind  11       placement 8, clock_tree 3                      0.48        0.0        INVx1_R 11
======================================  =======  =============================================  ==========  =========  ==============================================

Control trees and clock tree:

==============  =======  ============================================  ==========  =========  ============================================
class           buffers  added at                                      area (um2)  share (%)  cell types
==============  =======  ============================================  ==========  =========  ============================================
scan_en tree    371      placement 350, clock_tree 19, global_route 2  48.27       1.0        BUFx6f_R 63, BUFx3_R 40, INVx8_R 35, 36 more
reset tree      3        placement 1, clock_tree 2                     0.25        0.0        BUFx3_SL 2, BUFx2_R 1
test_mode tree  1        placement 1                                   0.07        0.0        BUFx2_SL 1
==============  =======  ============================================  ==========  =========  ============================================

==================  =======  ==============  ==========  =========  =============================================
name pattern        buffers  added at        area (um2)  share (%)  cell types
==================  =======  ==============  ==========  =========  =============================================
clkbuf_leaf*        424      clock_tree 424  81.15       1.2        BUFx10_R 213, BUFx6f_R 64, BUFx8_R 50, 6 more
clkbuf*             118      clock_tree 118  19.93       0.3        BUFx8_R 31, BUFx12f_R 19, BUFx6f_R 19, 8 more
sram_clock_buffer*  2        clock_tree 2    0.41        0.0        BUFx10_R 2
==================  =======  ==============  ==========  =========  =============================================

The flow's name patterns:

==================  =======  =================================  =========
name pattern        buffers  added at                           share (%)
==================  =======  =================================  =========
hold*               3195     clock_tree 2593, global_route 602  8.7
rebuffer*           1690     placement 1519, clock_tree 171     4.6
input*              584      placement 584                      1.6
clkbuf_leaf*        424      clock_tree 424                     1.2
output*             258      placement 258                      0.7
clkbuf*             118      clock_tree 118                     0.3
remap*              10       clock_tree 10                      0.0
wire*               8        global_route 8                     0.0
load_slew*          5        placement 1, global_route 4        0.0
sram_clock_buffer*  2        clock_tree 2                       0.0
==================  =======  =================================  =========

Hold classes by the slack of their ends:

===========================================================  =======  ====  ============  ==========  ==========  ===========  ==============
hold class                                                   buffers  ends  padding (ps)  slack (ps)  worst (ps)  met without  margin without
===========================================================  =======  ====  ============  ==========  ==========  ===========  ==============
scan, across leaves of one branch kind                       1991     1862  16.8          26.7        16.6        1812         109
SRAM inputs                                                  274      113   42.2          31.0        18.5        36           3
u_staging: spine port to u_staging register                  192      96    27.0          22.0        16.5        2            0
u_staging: spine port to u_staging logic                     175      3616  15.0          33.3        20.6        3496         2755
u_queue: spine port to u_queue register                      133      107   18.7          19.6        16.0        69           0
u_bank: u_bank logic to u_bank register                      104      101   23.2          42.2        16.9        94           66
scan, across gated and ungated branches                      101      83    20.5          26.2        15.0        78           3
u_bank: spine port to u_bank register                        89       40    35.7          24.2        15.7        1            0
u_staging: u_staging logic to u_staging register             47       47    12.1          33.7        15.5        47           38
u_bank: u_bank register to u_bank register                   18       31    37.5          43.0        23.6        23           5
u_bank: spine port to u_bank logic                           17       170   15.4          45.5        22.7        170          135
u_bank: u_bank register to u_bank logic and u_bank register  10       110   29.9          82.7        31.8        109          75
===========================================================  =======  ====  ============  ==========  ==========  ===========  ==============

Setup, slew and port classes by net span and setup slack at their ends:

======================================  =======  ====  ====  =========  ===========  ================  ==========
setup, slew and port class              buffers  nets  ends  span (um)  widest (um)  setup slack (ps)  worst (ps)
======================================  =======  ====  ====  =========  ===========  ================  ==========
spine inputs                            609      568   5646  39         78           350.8             13.2
local nets, u_queue                     456      304   5717  22         100          358.0             95.4
local nets, u_staging                   280      151   4523  32         72           295.6             71.4
repeaters on nets over 60 um            241      76    8547  85         184          266.4             71.4
local nets, u_bank                      220      128   3222  27         66           391.1             61.6
spine outputs                           150      149   150   42         78           112.7             50.2
engine outputs                          106      105   110   21         52           413.6             279.0
SRAM inputs                             80       45    3268  58         167          345.5             107.1
scan, across leaves of one branch kind  11       9     9     33         52           840.2             781.1
======================================  =======  ====  ====  =========  ===========  ================  ==========

Scan links
~~~~~~~~~~

=================================  =====  ==========  =====  =========  ===============  ==========  ===========  ============
Q to SI link                       links  with hold*  hold*  skew (ps)  worst skew (ps)  apart (ps)  length (um)  longest (um)
=================================  =====  ==========  =====  =========  ===============  ==========  ===========  ============
one clock leaf                     3628   3           3      0.2        1.3              2.4         5353         28.5
across leaves of one branch kind   3868   1867        1998   2.4        29.2             127.9       9442         61.4
across gated and ungated branches  172    83          101    6.8        27.5             183.2       1689         68.3
across trees                       0      0           0      -          -                -           0            0.0
=================================  =====  ==========  =====  =========  ===============  ==========  ===========  ============

The partition's four chains join 7,672 flops in 7,668 links, 16,485 um in all
and 68.3 um at most. The 1,991 hold buffers on links across leaves (5.4% of
the cells) came mostly from the clock tree stage (1,666), whose hold pass found
2,621 ends under the 15 ps margin::

    [INFO RSZ-0046] Found 2621 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -23.042 | -2105.932 | reset_q$_DFF_P_/D
    [INFO RSZ-0032] Inserted 2575 hold buffers.

At sign-off 1,812 of the 1,862 padded ends meet hold without them, but only
109 keep the 15 ps margin. The class is set by that margin, which the
partition keeps because flat timing at the top reads its hold a few
picoseconds worse (``flow/ahs_part/config.mk``). Links across leaves have 128 ps of clock latency below their last shared
cell, whose derates cost them about 6.4 ps. Of the 3,628 links within one leaf
only 3 are padded, so a reorder of the chains after the tree, within leaves,
would spare most of this class.

Table bank, staging and wait queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine inputs of the staging slots (192 buffers to registers and 175 to
logic), the wait queue (133) and the table bank (89 and 17) carry hold buffers
for the same reason as the top's mesh inputs. Their minimum input delay of zero
counts from a reference register's early clock arrival, and their own
registers are timed at their late one with no reconvergence credit. At
``u_queue.in_tag[1]`` the two are 141.8 and 161.8 ps apart at FF::

      1.2  141.8 ^ u_queue.entry_tag[53][4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      0.0  141.8 v input external delay
     16.8  187.1 v hold4545/Y (BUFx2_ASAP7_75t_R)
     11.7  198.8 v hold4546/Y (BUFx2_ASAP7_75t_R)
      1.1  161.8 ^ u_queue.in_tag[1]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
           25.1   slack (MET)

Their register ends are needed: 2 of 96
staging registers, 69 of 107 queue registers and 1 of 40 bank registers would
meet hold without them, and none would keep the margin. The staging class to
logic counts 3,616 ends behind 175 buffers, most of which meet hold without
them, since one buffer on a port's net serves every end behind it. The 104
buffers inside the table bank, from its own logic to its registers, are set by
the margin (94 of 101 ends meet hold without them, 66
with the margin).

SRAM inputs
~~~~~~~~~~~

274 hold buffers serve the SRAMs' inputs, 213 of them from the wait queue's
registers through the gates ahead of the pins. They add 42.2 ps on average,
close to the SRAM pins' hold of about 50 ps (*Donnerel-AHS specification*,
section Inside a partition), and 36 of the 113 ends would meet hold without
them. These figures rest on the SRAM's typical-only model and are estimates.

Repeaters and port buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 609 buffers on the spine inputs are mostly the port buffers of placement
(568 ``input*``), and the 150 spine and 106 engine outputs likewise. 241
repeaters sit on nets over 60 um, of 85 um on average. The 956 buffers on the
units' short nets, in the queue (456), staging (280) and bank (220), come
mostly from the repair of placement, and their ends keep 61.6 ps of setup
slack at worst. scan_en reaches 7,724 loads through 371 buffers in
10 levels. The clock tree has 544 buffers.

Bad inputs
----------

``make repair-classes-fails`` runs the script on three bad inputs and passes
only when each stops it with its own finding::

    ahs_part.v against the top: rejected as expected
    FAIL repair classes top: only 2374 of 30590 synthesized instances are in the layout, so the two do not belong together
    ahs_top_missing.v: rejected as expected
    FAIL repair classes top: missing input build/checks/cases/ahs_top_missing.v
    ahs_top_no_netlist.def: rejected as expected
    FAIL repair classes top: the layout holds no netlist

The script also stops when it finds no added buffer, no scan link, or a
different count in its classes than in the layout, so an empty table is never
written.

Not checked
-----------

No layout was run with any class removed, so the hold figures without buffers
take the rest of each path as it stands, and the spine repeaters' need is
untested. The session that reproduced the start of the hold pass on global
routes left out the setup repair that precedes it in the flow, which resized
10,502 cells. The top's figures at partition pins rest on the partition's
timing views. The units of unnamed logic cells are those of the cells that
their outputs reach first.
