Top: global and detailed routing
================================

These runs took the top through global routing (``make top-grt``) and detailed
routing (``make top-route``), 6 threads, on the partition views of the clock
tree record and its tree from run 19 on. Timing is the flow's at SS and FF, on
global route estimates after the repair that the flow runs there. Overflow
counts the tracks over the routing layers' capacity once their reserve is taken.

Walls at the regions
--------------------

Run 19 was the first global route of the top, and it failed with 32,756 tracks
of overflow (18,088 with a smaller reserve on M3 to M7)::

    711 nets must cross the edge of the area from (0.0, 0.0) to (5.7, 92.9) um,
    but at these settings the router counts 426 tracks across it

About 1,180 cells had spilled into the 5 um columns between the die edge and
the end partitions, where their wires could only run north and south. In the
spine, 2,854 nets crossed x = 60 um against about 1,460 at the middle: the
floorplan's west region held the mesh receivers' and dispatcher's registers
only, since synthesis keeps no names on logic, and the multiplexers between
them piled up against its edge, 2,390 short nets across it.

Run 20 blocked the end columns (soft blockages, since the rows' end caps stand
in them) and let the region take the whole dispatcher and every cell whose
inputs all come from the region, 6,663 cells in 80 um. That left a second wall:
the legalizer keeps cells outside a group from the group's region, so every
buffer that repair, the tree and hold repair added stood along the region's
edge. The tree reached the mesh input registers 170 ps after the mean at FF,
and the global route still overflowed by 7,590. From run 21 the regions go once
global placement has used them, and from run 22 before the repair of placement
(``regions_off.tcl``), which left 74 tracks, all at the crossbar west of the
middle.

The middle of the spine
-----------------------

The crossbar's multiplexers and the lanes share the spine's east-west tracks at
x = 240 um. A spacing of one site around every cell in global placement (run
24) made no difference there. Run 25 widened the spine from 49.14 to 52.38 um,
with 45% of its tracks counted usable instead of 48% (``plan.tcl``), which
takes the die to 562.14 by 239.76 um. M4 and M6 carry no pins and now keep no
reserve, M2 keeps 10% for pin access and M3, M5 and M7 10%. The routes that the
repairs change take three passes at most, so the design is routed again in
full afterwards (``route_again.tcl``).

With its reserve at 0.05 on M4 and M6 (run 22b), the repair on global routes
buffered 16,736 nets against their neighbours' coupling, 19,435 buffers, which
no limit of the block asks for; that repair is off since.

=====  ==============================================  ========  ========  =====  =================
Run    Change                                          WNS (ps)  TNS (ps)  Hold   Overflow (1)
=====  ==============================================  ========  ========  =====  =================
19     first global route                              --        --        --     32,756
20     west region with its logic, end columns free    --        --        --     7,590
21     regions removed before the tree                 -29.0     -149      10.1   2,340, 2,592
21b    M2 reserve 0.2, 100 passes                      -15.9     -123      10.1   1,129, 1,143
22     regions removed before the repair of placement  -24.0     -200      10.2   102, 74
22b    M4 and M6 reserve 0.05                          -84.6     -1,345    10.2   63, 114
23     coupling repair off, repair priced for area     -25.7     -140      10.8   120, about 70
24     one site of spacing in global placement         -53.8     -415      10.5   75, 95
25     spine 52.38 um                                  -46.8     -777      10.8   12, 40
26     routed again after the repairs                  -49.2     -941      11.9   12, 17
27     no reserve on M4 and M6                         -46.9     -778      6.9    1, 5
28     top registers lead the partitions by 30 ps      -1.0      -1.0      10.9   0, 3
29     M2 reserve 0.1                                  6.6       0         9.9    0, 1
31     pins one M5 track wide                          6.0       0         9.9    0, 0
=====  ==============================================  ========  ========  =====  =================

(1) Tracks over capacity after the first route and after the repairs on global
routes (from run 26, after the design is routed again). Hold is the FF
corner's, in ps. Runs 19 and 20 stopped at global route. The pricing of run 23
(``-area_per_period 20 -close_reachable 1``) took the tree's repair from 1 to 6
minutes and gained nothing, so it was left out again. The overflow of runs 28
and 29 was one track on a few M2 gcell edges.

Detailed routing
----------------

Run 29's detailed route took 57 s and left four markers, a width table rule on
M5 at the four pins on the south edge::

    Violations left: 4 Width Table on M5.
      3 at ( 280.93 0.00 ) - ( 281.36 0.19 ): more nets than tracks

The clock nets' doubled width near the pins was suspected first, and run 30
took the non-default rule off the nets at the clock ports: the same four
markers came back, so that change was dropped. The pins themselves were
0.048 um wide, a width that M5's width table does not allow (0.024, then 0.12
and up). Run 31 placed them one track wide (``pins.tcl``); placement, tree and
global route came out as in run 29, and the detailed route ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

The routed top
--------------

Sign-off's slack and electrical checks (``signoff run signoff/ahs_top.toml
--only slack,electrical``) on run 31 failed a port check, since fabric_clk
entered its mux with no buffer, and hold in shift at TT and FF by up to 7.8 ps,
from ``ahb_hwdata`` into ``u_ahb_regs``: the flow's constraints time the
AHB-Lite inputs against fabric_clk alone, and the scan clock balance had left
the fabric tree 8 ps behind the core tree. Run 32 puts a buffer at every clock
port that meets logic directly and stops the scan clock balance short of the
core tree (``cts_after.tcl``). It routed clean, and sign-off passed the
electrical check and every hold check::

    PASS  electrical   13 of 13 items passed, 232 s
    FAIL  slack        34 of 36 items passed, 232 s
      fail setup/func/SS: -0.32463 ns (at least 0), scan_in[32] to
        u_mesh_receive0.in_msg[63]$_DFF_P_/SI; 7 of 12641 endpoints miss
      fail output_setup/func/SS: -0.057275 ns (at least 0), u_part0/scan_out[3]
        to scan_out[3]; 5 of 912 endpoints miss
    figures: period_ns=1.111 setup_slack_ns=-0.32463 hold_slack_ns=0.004036

All twelve misses are test ports in the functional mode. Its constraints keep
200 ps of the core clock on them, while the flow's constraints give them 3 ns
of scan_clk, so the flow never repaired them: ``scan_in[32]`` on the east edge
reaches the head of its chain at the west end over 17 BUFx2 stages, 1.1 ns. The
other setup ends of the functional mode pass at SS, the worst of them the
crossbar's space bits into the partitions.

Run 33 was a trial of a change to the flow's constraints, on a copy of the
build from run 32's placement, with the constraints file outside the project:
the test ports also keep the functional mode's 200 ps against core_clk, and the
functional inputs also count from scan_clk as in shift (both with
``-add_delay``). The flow then repaired those paths, and sign-off passed both
checks::

    PASS  electrical   13 of 13 items passed, 220 s
    PASS  slack        36 of 36 items passed, 220 s
    figures: period_ns=1.111 setup_slack_ns=0.015895 hold_slack_ns=0.016136

The worst setup end is then ``mesh1_msg[53]`` into its input register at SS,
the worst hold one a scan path in ``u_ahb_regs`` at FF. The change to the
constraints stays to be made by their owner; run 32 is the flow as it stands.

=====  ============================================  ========  ========  ======  ========  ===  ========  ========
Run    Stage                                         WNS (ps)  TNS (ps)  Hold    Overflow  DRC  Area      Time
=====  ============================================  ========  ========  ======  ========  ===  ========  ========
32     tree (flow)                                   -0.2      -0.2      10.1    --        --   --        1:19
32     global route (flow)                           -2.5      -5.3      7.8     0         --   --        1:19
32     detailed route and final (flow)               --        --        --      --        0    5,042     1:25
32     sign-off, func SS, all ends                   -324.6    -645      4.0     --        0    --        3:54
33     sign-off, trial constraints                   15.9      0         16.1    0         0    --        3:42
=====  ============================================  ========  ========  ======  ========  ===  ========  ========

Area is the top's own cells in um2, without taps and fill: 41,879 cells, of them
3,969 flops, 235 clock buffers and 10,842 hold buffers; SLVT takes 19.4% of the
cells. Run 31 had 5,390 hold buffers: in run 32 the repair on global routes ran
its hold pass twice (3,705 and 5,146 buffers). Hold is the worst over modes and
corners, 4.0 ps in shift at FF. Times are minutes and seconds of wall time on 6
threads. scan_en reaches its 4,021 loads through a tree of 339 buffers, 24
levels deep, built by the repair of placement.

The final report's drop analysis, with M8 and M9 given their resistance and
each partition counted at 38.6 mW, reads 7.31 mV on VDD and 9.37 mV on VSS,
1.04% and 1.34% of 0.7 V, within the top grid's 2.1%.

.. image:: ahs_top_routed.png

Not checked
-----------

The GDS of this run was merged with the partitions left empty, since the
partition's routed GDS did not exist yet (``TOP_GDS_WITHOUT_PARTITIONS = 1``);
it is no hand-off. The partition views are those of its clock tree stage, and
the top is to be run once more on the routed views. Flat timing, the IR check of
sign-off and its DRC and LVS were not run here. The drop figures rest on the
partitions' estimated power. Each figure is one placement draw.
