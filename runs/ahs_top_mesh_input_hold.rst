Top: hold buffers on the mesh inputs
====================================

The 192 mesh message inputs of release 1.0.1 carry 1,107 hold buffers, about
72 ps of padding each at FF. This record measures why they are needed and
gives three ways of clocking the input registers earlier. Two gave them a
branch of their own and took nothing away. The third, which the flow now
takes (commit 41b119b), moves their leaves up the top's tree and leaves 1,017
buffers. The runs are those of ``runs/ahs_top_spine_repeaters.rst`` (build
folder ``/var/cache/ahs/build-top``, 6 threads).

Cause
-----

An input's minimum delay of zero counts from the reference register that
``at_mean_arrival`` picks, timed at its early arrival, while the input
register is timed at its late one, and the two clock paths get no
reconvergence credit. In run 0 (the unchanged flow, identical to release
1.0.1) the input register also sat about 23 ps behind the mean at FF on the
west end of the tree. The path to ``u_mesh_receive0.in_msg[18]`` at FF, from
the routed database with the flow's parasitics::

    250.9 ^ u_mesh_receive0.g_place[5].message[31]$_DFF_P_/CLK   reference, early
    262.8 v input142/Y (BUFx2_ASAP7_75t_SL)                      port buffer
    341.0 v hold19687/Y (BUFx2_ASAP7_75t_R)                      after five hold buffers, 78 ps
    303.4 ^ u_mesh_receive0.in_msg[18]$_DFF_P_/CLK               register, late
    319.4   data required time (uncertainty 8.0, hold 8.1)
     24.1   slack (MET)

Without its buffers the end misses by 56.6 ps. About 27 ps of that are the 5%
derates on the two uncommon clock paths of some 270 ps, which no tree can
remove; the rest is the register's place behind the mean, the hold time and
the uncertainty, less the port buffer. The end keeps 24 ps over its need,
about one buffer, and in shift the same ends are timed from ``scan_clk``'s
reference alike.

Trials
------

The first two trials take the mesh input registers off the core clock net before the
tree (found from the ports through buffers to the registers' D pins: 192) and
give them a tree of their own once the top's tree is balanced.

=====  ===================================================  ===================================  ===========  ==========================
Run    Branch of their own                                  lead over the top's mean             hold bufs    outcome
=====  ===================================================  ===================================  ===========  ==========================
0      none (release 1.0.1)                                 about -23 ps at FF (behind)          1,315 [#]_   signed off
4      SLVT tree tapped above a register near them,         38.5 ps at SS at the tree; routed:   1,297        sign-off +15.4 / +14.4 ps,
       balanced to lead by 30 ps at SS                      35 ps at SS, 16.6 ps at FF                        flat func SS setup -2.0 ps
5      RVT tree tapped from the root, balanced to lead      101.9 ps at SS, 61.8 ps at FF        1,780 at     stopped in detailed route
       by 30 ps at FF                                       at the tree                          the tree
=====  ===================================================  ===================================  ===========  ==========================

.. [#] every ``hold*`` buffer of the top, 1,107 of them on the mesh inputs

Run 4 moved the registers about 40 ps earlier at FF, and the need of
``in_msg[18]`` fell from 56.6 to 36.6 ps. The hold buffers did not follow:
the repair after the tree, on placement estimates, still put three on the
end, and the repair on global routes two more, which left 31.9 ps over the
need at the flow's extraction. The lead also doubled from FF to SS, because
the top's SLVT tree between the tap and its leaves, which the branch left
out, grows less from FF to SS than the partitions' RVT trees that set the
mean in flat timing. In flat timing the port registers came to 47.0 ps from
their mean at SS against the bound of 55.6 ps, and the early capture at SS,
with the five buffers still on the path (173 ps at SS), broke setup::

    FAIL flat timing func slow: setup slack -2.0 ps, total -2.0 ps
    FLAT func slow port registers core_clk: 3044 registers, mean 450.7 ps, farthest 47.0 ps from it, bound 55.6 ps
    u_mesh_receive0.in_msg[85]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1429.81 1431.82   -2.01 (VIOLATED)

Run 5 built the branch of RVT buffers so that it would scale with the
partitions, and balanced it at FF. Climbing the top's tree for a tap went in
steps of a whole buffer and ended in the register delay chain at the root,
from which the branch led by 61.8 ps at FF and 101.9 ps at SS, past the port
registers' bound at both corners. The tree's repair put 1,780 hold buffers
in, more than before; they were not classed. It was stopped in detailed
route.

Run 4 also carried the threshold recovery of
``runs/ahs_top_threshold_recovery.rst``, which holds every end's setup, so its
slacks are those of the branch.

Leaves moved up
---------------

Since commit 41b119b (``cts_after.tcl``, after the balance with the
partitions) the leaves that clock the mesh input registers take their input
one level higher up the top's tree at a time, while the registers lead the
top's other registers by less than 25 ps at FF on estimated wires
(``TOP_MESH_INPUT_LEAD_PS``), and a level that takes the lead at SS past
40 ps (``TOP_MESH_INPUT_LEAD_LIMIT_PS``) is taken back. The leaves, their
loads and the tree above stay as built, so the paths into the receivers'
buffer entries keep most of their common clock path. In run 8 all eight
leaves went up one level and the loop stopped at the second, either because
the lead at SS passed 40 ps or because no leaf could climb further; the log
does not say which::

    [INFO FLW-0965] 8 mesh input leaves moved up by 1 levels; lead of the mesh input registers 0.1 and -4.0 ps before, 7.2 and 1.5 ps after (slow and fast)
    [INFO RSZ-0032] Inserted 1222 hold buffers.

Run 7 moved the leaves by one level with the same code before the level loop
was added, and its final layout is the same as run 8's (``6_final.def``
equal). Its sign-off slack and flat timing therefore stand for run 8. Both
runs carry the threshold recovery of ``runs/ahs_top_threshold_recovery.rst``.

=========================================  ==================  ==================
figure                                     run 6                run 8
=========================================  ==================  ==================
hold buffers on the mesh inputs            1,107               1,017
mean padding of a mesh input end at FF     72.4 ps             65.9 ps
hold buffers of the top                    1,314               1,221
cells of the top                           32,872              32,732
SLVT share of the top                      5.1%                4.0%
sign-off setup and hold, worst             +26.4, +8.8 ps      +27.0, +8.2 ps
flat setup, func SS                        +26.5 ps            +26.8 ps
flat hold, func FF and shift FF            +13.4, +10.5 ps     +10.9, +10.0 ps
port registers from their mean, SS / FF    20.2 / 16.5 ps      28.6 / 16.9 ps
=========================================  ==================  ==================

Counts come from ``make repair-classes`` on each run's sign-off parasitics,
shares from ``make layout-targets``, slacks from ``signoff run
signoff/ahs_top.toml -D build=build -j 4 --only slack,electrical`` and ``make
-j 2 flat-timing``; every check passed. The need of ``in_msg[18]`` fell from
56.6 to 49.9 ps, and it still carries six buffers with 24.5 ps left over.

What is open
------------

The mesh input hold buffers stand at 1,017 on 192 ends, against a target that
would remove most of them. One level up the tree gives the registers about
7 ps at the tree and 5 to 7 ps when routed, and the flow's loop went no
higher. Run 4's branch, tapped higher up the same tree, led by 35 ps at SS when
routed and came within 8.6 ps of the port registers' bound of 55.6 ps in
flat timing. A fix needs a
branch whose lead is the same at both corners, and a hold repair that pads
these ends to their need at extraction rather than to the estimate of the
tree stage, which left 24 ps over the need in run 0, 32 ps in run 4 and
24.5 ps in run 8. With the register at the mean, about 30 ps of padding at FF
would still be needed for the derates and the hold time, so about two
buffers an end is the floor of this approach while the port reference is
kept.
