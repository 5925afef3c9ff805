Partition: hold and threshold voltage on the routed wires
=========================================================

Release 1.0.1 repaired the partition's hold after the clock tree and on the
global routes, both with a margin of 15 ps over the flow's estimates of the
wires, and kept 1,662 hold buffers. Most of the ends that they serve meet hold
at sign-off without them (``runs/repair_buffers.rst``). The repair now takes
its last and deciding pass on the extracted wires of the routed layout, and
spare setup slack there is given back as higher threshold voltages. Both are
a scripted stage after detailed routing (``flow/ahs_part/hold_after_route.tcl``
and ``flow/common/vt_swap.tcl``), which routes again only the nets of the
cells that it adds.

The margin
----------

The routed layout of release 1.0.1 (the clean ``make signoff`` of 90118d8),
extracted in the flow with the platform's rules and timed with the flow's
SDC at both corners, read hold +14.76 ps at FF and setup +22.51 ps at SS.
Sign-off read +13.77 ps and +22.25 ps on the same layout, so the flow's
extraction reads hold 1.0 ps better. On the first layout of the new stage the
difference was 2.0 ps (flow +7.2 ps, sign-off +5.16 ps), and the new cells'
own routes took back 1.0 ps of the 8 ps that the repair aimed at. Flat timing
at the top read hold inside a partition 1.2 ps worse than the partition alone
(``flow/ahs_part/config.mk`` of release 1.0.1). The margin is therefore
5 + 2.0 + 1.2 + 1.0 = 9.2 ps, rounded up to 10 ps. The tree and global route
mend only ends that miss by more than 25 ps, since the 15 ps on their
estimates padded ends that meet hold once routed.

The threshold swap moves SLVT cells to LVT and LVT cells to RVT in batches
of 2,000 from the most setup slack down, keeping 10 ps of setup at SS on the
extracted wires. A batch that breaks it is taken back and tried in halves,
down to 16 cells. Clock tree cells and clock gates keep their flavour. Higher
thresholds lengthen the flops' hold times: with the swap after the hold
repair, hold fell from +7.0 to +7.2 ps in the flow and read +5.16 ps at
sign-off, so the swap now comes first.

Runs
----

Each run is a whole partition layout with the wait queue's clock gates
(``runs/queue_clock_gates.rst``), judged by ``signoff run
signoff/ahs_part.toml --only power,slack,clocks,electrical`` (routing too
from run B on).

===  ===========================================  ======  ======  =====  =====  ======  ======
run  change                                       hold    cells   SLVT   power  setup   hold
                                                  bufs                   (mW)   (ps)    (ps)
===  ===========================================  ======  ======  =====  =====  ======  ======
-    release 1.0.1 (90118d8)                      1,662   35,340  1,999  24.49  +22.3   +13.8
A    queue clock gates, margins as before         1,611   35,520  716    20.23  +24.3   +14.1
B    margins 0 and 8 ps routed (not judged)       1,575   -       -      -      -       -
C    -10 ps before routing, 8 ps routed           622     34,551  2,122  20.03  +18.2   +7.0
D    C, then the threshold swap                   622     -       394    19.96  +17.0   +5.2
E    swap, then 10 ps routed                      721     34,650  427    19.97  +16.4   +7.3
F    E with -25 ps before routing                 567     34,499  399    19.94  +16.2   +7.3
===  ===========================================  ======  ======  =====  =====  ======  ======

Run B kept a margin of 0 ps before routing, and the router's repair still
padded ends past it: on the global routes, three ends that missed by 3.2 ps
took 419 buffers, since the repair keeps slack in hand at every end that it
passes. The router's option to pad only the ends that miss
(``tools/tools.mk``) and a margin of -10 ps before routing took that away.
At -10 ps the tree's repair still added 375 buffers on its estimates; at
-25 ps (run F) it added 8, and the routed repair 559, 154 fewer in all. The
final stage of run F::

    routed: setup 16.8 ps, hold -22.5 ps, 8 hold buffers, 2035 SLVT cells of 35711
    threshold swap 1: 4543 of 6125 cells, setup 12.7 ps, hold -18.5 ps
    threshold swap 2: 885 of 3111 cells, setup 12.2 ps, hold -16.3 ps
    hold: 559 cells added, 0 removed, moved or resized, 1260 nets to route again
    hold: setup 12.8 ps, hold 8.6 ps, 567 hold buffers, 399 SLVT cells of 36270

The detailed router ended the added cells' nets with no violation, and the
sign-off routing check passed. Leakage at TT fell from 35.2 uW to 12.8 uW
in run F (the sign-off run's ``leakage_power_mw`` less the SRAMs' 257.8 uW).
The sign-off setup slack (+16.2 ps) is above the flow's (+12.2 ps), since the
swap's margin is held on the flow's own timing.

Open
----

The partition holds 34,499 cells against the target of 34,300. The 32 clock
gates of the queue and their enables added about 200 cells, and the remaining
added cells are the port buffers of the spine and engine ports (842), which
sign-off's electrical check asks for, the setup repair of placement (1,665)
and the clock tree (601). The flat timing of these layouts and the whole
sign-off run are in the release record.
