Top and partition: repair buffers mended at their causes
========================================================

The signed-off top of commit 1ae0cad held 40,776 cells of its own, 22,603 of
them buffers that the flow added after synthesis, and the partition 36,824
(``runs/repair_buffers.rst``). Three causes stood out at the top: the hold
repair on global routes, which padded ends that already met hold; scan chains
stitched before the clock tree, so that 2,340 of 3,965 Q-to-SI links joined
flops on different clock leaves; and a scan_en net buffered by timing repair
into 300 buffers 26 levels deep. In the partition, 1,991 hold buffers sat on
scan links across leaves. This record gives the trials that found the fixes
and the figures before and after.

Fixes
-----

- Scan chains are stitched again after the tree by clock leaf
  (``flow/common/scan_restitch.tcl``, both levels). Each chain keeps its flops
  and ports and runs through them leaf by leaf, the leaves in order from the
  chain's input, each leaf from flop to nearest flop. Links across leaves fell
  from 2,279 to 165 at the top and from 4,202 to 565 in the partition. The
  stitched wire grew from 8,482 to 11,924 um at the top and from 16,837 to
  17,366 um in the partition, where two chains got shorter and two longer.
- scan_en gets a planned tree at the top (``flow/ahs_top/scan_enable_tree.tcl``)
  ahead of the repair of placement: 168 leaf buffers of 24 loads, 21 of 8 and 3
  of 8 below the port's buffer, 192 buffers in 4 levels in place of 300 in 26.
- The top's hold margin: 5 ps, the margin asked of sign-off, after the tree,
  and on the global routes only the misses (a margin just under zero). Any
  margin on the global routes made the repair pad ends that already met it.
- The AHB-Lite and scan inputs of the top count 20 ps earlier for hold in the
  layout's constraints, because flat timing counts them from a partition flop,
  which reaches its clock earlier at FF than the top's own registers.

Trials
------

Every trial is a whole layout of the top from synthesis to the final report,
on the partition's views of its signed-off layout (run 13) or of the partition
with the second grid (``runs/ir_hot_spots.rst``), judged at global route and,
where it routed, by flat timing and the top's sign-off slack.

=====  =====================================================  ===========  ===========  ==============  =============
Trial  Change                                                 Hold bufs    Cells        Flat SS setup   Flat FF hold
=====  =====================================================  ===========  ===========  ==============  =============
1ae0c  signed off, margin 10 ps at tree and global route      9,829        40,776       +14.6           +0.2
A      re-stitch, scan_en tree, margin 5 ps on global routes  7,278 [#]_   --           --              --
B      margin 5 ps at tree, misses only on global routes      1,922        32,799       +15.2           -0.8
C      as B with 3 ps on global routes                        5,851 [#]_   --           --              --
D      B without placement's buffers                          --           --           overflow 315    --
F      setup and hold repaired apart, 5 ps on global routes   4,187 [#]_   --           --              --
G      B with 12 and 17 ps port offsets                       1,854        32,467       -16.1           +4.6
H      mesh inputs 8 ps, AHB-Lite and scan 20 ps              2,321        32,980       -5.2            +9.1
I1     mesh inputs 3 ps, second grid                          1,564        32,268       -3.4            +14.0
J      I1 with a tree of RVT buffers                          --           --           --              --
K      no offset on mesh and engine inputs (commit 341d669)   1,448        33,605       +9.3            +12.4 [#]_
final  K with the stitch mended (commit 453b0ec)              1,314        32,872       +26.4           +10.5
=====  =====================================================  ===========  ===========  ==============  =============

.. [#] added by one call of the repair on global routes
.. [#] added by one call of the repair on global routes
.. [#] added by one call of the repair on global routes, which stood on one end
   (``u_core_regs.image_seed[17]``) for 20 rounds while it added them
.. [#] this layout's netlists were wrong (section The first stitch by leaf), so
   its figures stand for the timing of the fix alone

Hold buffers are counted by the flow's name for them, and the slacks are in
ps; flat FF hold is the worst of both modes. The top's own sign-off slack
check (partitions by their views, ``signoff run --only slack,electrical``)
read +22.7 and +15.0 ps on B, +2.9 and +14.1 on G, +20.9 and +17.6 ps on I1,
+23.0 and +15.7 ps on K and +42.7 and +8.8 ps on the final layout, in the release 1.0
run (``runs/release_1_0.rst``). The partition of the final layout holds 35,340
cells, 1,662 of them hold buffers (36,824 and 3,186 before); its sign-off read
+22.3 and +13.8 ps (+8.2 and +12.3 ps before). Every flat slack and every
sign-off slack of both levels is now at least +5 ps; the classes of repair
buffers before and after are in ``runs/repair_buffers.rst``.

The worst flat hold, +10.5 ps in the shift mode at FF, is on paths from the
fabric registers to the core registers (``u_ahb_regs.chan_wenable[1]`` to
``u_core_regs.image_enable[1]``), which in shift share ``scan_clk`` over both
trees: the core register's leaf sits about 50 ps after the fabric register's.
The next are the mesh inputs into ``u_mesh_receive1`` (+12.4 ps) and the
partitions' scan links (+14.8 ps). In the functional mode at FF the worst is
+13.4 ps, and at SS setup +26.4 ps.

What the trials showed
----------------------

The repair on global routes pads every end that meets its margin narrowly. In
the signed-off layout it found 200 ends under 10 ps and added 8,019 buffers in
batches of about 1,560 while one end, held by setup, would not move. A margin
of 3 ps (C) or 5 ps (A, F) there did the same. With the misses only (B and
later), it added a few hundred.

Placement's own buffers (10,211 repeaters on spine nets whose ends keep 291 to
414 ps of setup slack on average) were left out in D: global routing then
overflowed by 315 tracks on 201 edges against 1 track with them, so they stay.

The mesh inputs set the top's window. Flat timing counts them from a partition
flop, and the input register sits about 65 ps later at FF on its own branch of
the tree, with the 5% derates on both. Each picosecond of hold bought with a
buffer at FF costs about 1.8 ps of setup at SS. Port offsets of 3 to 12 ps (G,
H, I1) overshot hold and broke setup by 3 to 16 ps, so the mesh and engine
inputs keep no offset. A tree of RVT buffers (J), like the partitions', would
track their flops over the corners, but it put the top's registers at 504 ps
instead of 336 ps at SS, and the derates on the longer tree left the mesh
inputs 60 ps short of hold at global route with no room in setup. It was
stopped there.

The first stitch by leaf
------------------------

The whole sign-off run of the partition on commit 341d669 failed its
equivalence, RTL and gate-level checks::

    FAIL  equiv        5 of 6 items passed, 464 s
            fail registers: 2064 of 7672 registers' next states differ from the synthesised netlist
    FAIL  gatesim      16 of 24 items passed, 1691 s
            fail final/test=hazard: ... id 783 issued at engine 3 while id 692 of the same line is still at engine 3

The stitch moved each chain's scan_out port to the new last flop together with
every repeater between the port and the old last flop. Where one of those
repeaters also drove logic, that logic took the new last flop's output. The
slack checks of the trials above could not see this. Since commit 4202bdf the
port moves with the repeaters that serve it alone, and a shared repeater stays
with the old flop. The project's equivalence proof (the rule of ``make
part-equivalence``, run on a netlist written from the database) read the partition's clock tree
database of commit 1ae0cad with the first stitch applied as not equal, and with
the mended stitch as equal.

The top's sign-off run of commit 4202bdf then failed its crossing check: the
fabric chain's new last flop, ``u_ahb_regs.state[1]``, drove ``scan_out[35]``,
which the functional mode times against ``core_clk``, whereas the listed
crossing names the fabric reset synchronizer's second stage. Since commit
3359bc6 the stitch by leaf keeps each chain's last flop, so no port moves at
all. The crossing check of commit 8aaeeda still failed, on
``u_ahb_regs.ahb_hrdata[10]``: the first stitch orders a chain by place, and the
new placement had put another flop last. Since commit aadfa41 (with the name's
suffix in 453b0ec) ``SCAN_CHAIN_ENDS`` names the flop that ends its chain, and
the stitch stops (FLW-0934) when no flop matches it; the crossing check on the
layout of 453b0ec passed, 10 of 10 items. The layouts of the release run come
from commit 453b0ec.
