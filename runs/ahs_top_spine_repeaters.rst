Top: spine repeaters against their limits and layers
=====================================================

The top of release 1.0.1 holds 10,659 spine repeaters, 32% of its 32,872
cells, on nets whose ends keep 280 to 540 ps of setup slack
(``runs/repair_buffers.rst``). This record finds which limit they answer and
whether placement buffered for the layers that the router then used. The
count was not brought down: the three trials that took placement's buffering
apart each failed at global or detailed route, and the flow keeps its
placement as it was.

All runs lay out the top of commit 90118d8 on the partition views of the
release 1.0.1 build (``/var/cache/ahs/base101``, copied into the build folder
``/var/cache/ahs/build-top``) with ``make top-final top-bumps
PART_VIEWS_GIVEN=1``. Run 0 is the unchanged flow at 6 threads. It gave the
release's figures to the cell: 32,872 cells, 6,902 of them SLVT (21.0%,
``make layout-targets``), and +42.7 ps of setup and +8.8 ps of hold at the
top's sign-off slack check (``signoff run signoff/ahs_top.toml -D build=build
-j 4 --only slack,electrical --out build/signoff/top_slack0``).

Where the repeaters come from
-----------------------------

Placement is timing driven, and its two passes of repair inside global
placement keep their buffers. In run 0 they added 976 um2 to 1,561 um2 of
movable cells, and the repair that follows placement added 906 buffers more
(``place.log``)::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 975.869 um^2 (+62.52%)
    [INFO RSZ-0037] Found 566 long wires.
    [INFO RSZ-0038] Inserted 906 buffers in 525 nets.

A dispatch lane shows the shape: the spine stage's register drives a buffer
tree along the spine, with a branch and often a second small buffer beside
each partition's pin (run 0, ``6_final.odb``)::

    u_part3/disp_msg[5] <- BUFx5 (441.5, 104.0) 3 loads <- BUFx2 (440.9, 104.0) 1 load
                        <- BUFx10 (342.7, 104.8) <- BUFx5 (301.5, 107.5) <- BUFx2 (270.5, 107.5)
                        <- u_spine_stage.g_lane[0].msg[5]

Layers
------

The wire estimate of placement takes M4's values for every signal wire
(``flow/ahs_top/wire_rc.tcl``, 20.3 ohm and 0.189 fF per um). The routed wire of
run 0's nets that span 60 um or more (4,853 nets, mostly the segments between
repeaters) lies on these layers:

=====  =============  ========================  =================
layer  routed (um)    share of its direction    ohm per um
=====  =============  ========================  =================
M2     102,536        27%                       46.2
M4     124,030        33%                       20.3
M6     149,086        40%                       11.9
M3     19,362         24%                       36.3
M5     32,069         40%                       19.3
M7     28,364         36%                       12.5
=====  =============  ========================  =================

Weighted by length, the horizontal segments have 24.0 ohm and 0.183 fF per
um and the vertical ones 21.0 ohm and 0.159 fF, so M4's values were within
20% of what the router built. Only the 118 nets of 150 um and more, which
carry no repeater, go mostly to M6 (66%). The buffering therefore saw about
the layers that it got.

The limits
----------

The repair after placement was run alone on the database of global placement
without the kept buffers (trial 1 below, ``3_3_place_gp.odb``), with SLVT
barred, in sessions of its own. Its count hardly moved with the wire values,
the buffer cells or a length bound:

=========================================  ========  =========  ==========  ===========
repair_design on the same placement        buffers   nets       slew ends   long wires
=========================================  ========  =========  ==========  ===========
M4 values (as the flow)                    9,626     2,715      2,400       2,649
M6 and M7 values                           9,570     2,670      2,192       2,629
BUFx2 barred                               9,519     2,711      2,400       2,649
BUFx2 and BUFx3 barred                     9,442     2,709      2,400       2,649
``-max_wire_length 300``                   9,752     2,828      2,400       2,668
=========================================  ========  =========  ==========  ===========

The repeaters answer the slew (320 ps), capacitance and length limits of
the long broadcast nets, about 3.5 per net. They follow the number of
partition pins that each lane reaches, not the wire's resistance, and no
choice of drive or layer estimate takes many away. Their setup slack is
large because the limits, not setup, set them.

Trials
------

=====  ====================================================  =======================  ==================================================
Trial  Change from run 0                                     placed cells             outcome
=====  ====================================================  =======================  ==================================================
1      placement keeps no buffers, SLVT barred in placement  29,011 (31,275 run 0)    tree: 1,452 setup ends, 2,537 buffers added;
                                                                                      global route: overflow 1,152, setup -84.4 ps
2      SLVT barred in placement alone                        31,353                   global route: overflow 9, setup +26.5 ps;
                                                                                      detailed route: 4,034 violations, unrouted nets
3      as 1, with BUFx2 and BUFx3 barred in placement        29,248                   tree: 2,013 buffers added; global route:
                                                                                      overflow 49, setup -128.6 ps, total -4,642 ps
=====  ====================================================  =======================  ==================================================

Without the kept buffers (trials 1 and 3) the repair after placement puts
about 9,500 buffers into a finished placement, where the legalizer packs them
into the middle of the spine. The repair after the tree then found over 1,400
ends late and added 2,000 to 2,500 buffers more, and global routing
overflowed on M2 at the spine's middle (tightest at 256, 100 um, 143% of
capacity in trial 1). This repeats trial D of ``runs/ahs_top_repair.rst``.
Trial 2 kept the buffering and only took SLVT out of placement's cells, port
buffers included. Its placement grew by 78 cells and global routing by 8
tracks of overflow, and detailed routing did not close (``route.log``)::

    [WARNING DRT-9910] 4034 violations are left after 5 rounds; this call does not close the route.
    Error: detail_route.tcl, 79 Design has unrouted nets.

Trials 1 and 2 ran at 6 and 4 threads, trial 3 at 2 in a copy of the
checkout. All three also carried the first mesh input branch of
``runs/ahs_top_mesh_input_hold.rst`` at the tree, which moves no placed cell;
with that branch alone and run 0's placement (run 4 there) the top routed
clean, so trial 2's failure comes from its placement. Trials 1 and 3 were
judged at global route and stopped there.

Outcome and what is open
------------------------

The flow keeps placement as in release 1.0.1, and the SLVT share is taken
down after routing instead (``runs/ahs_top_threshold_recovery.rst``). The
cell count of the top stays at 32,872 against the target of 30,500. What
limits it is the buffering of the broadcast lanes at each partition pin,
which answers the slew and load limits. Not tried for lack of time: a
placement that reserves room for the repeaters along the spine before the
repair that follows it (so that trial 1's buffers are not packed into the
middle), and the 576 buffers that stand within 3 um of another buffer which
drives them, 193 of them next to a partition pin, which may be the pairs seen
above.
