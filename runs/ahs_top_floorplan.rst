Top floorplan and first placement
=================================

These runs took the top from synthesis (``make top-synth``) through the
floorplan, the power grid, scan and placement (``make top-floorplan top-place``).
The partitions are black boxes in synthesis and fixed blocks in layout. Their
abstract was written with ``write_abstract_lef`` from the partition's placed DEF,
since the partition flow writes no abstract yet, and it has no timing view, so
paths into and out of the partitions are not timed in these runs. Timing is at
SS with 5% derates, on placement estimates with ideal clocks.

Sizes
-----

``flow/ahs_top/plan.tcl`` derives every size from the abstract. The partition is
131.868 x 88.56 um, not the plan's 104 x 69 um (the partition floorplan record
gives the reason), so the die grows from about 460 x 200 um to 562.14 x 236.52 um.

==================  =========  ==================================================
Dimension           um         Derivation
==================  =========  ==================================================
channel             8.100      8 um, rounded up so that the partition pitch
                               (139.968 um) is a multiple of 1.728 um
end margin          5.184      5 um on the same grid
strip               5.130      5 um in whole rows (19)
spine               49.140     1,470 wires at 30 tracks per um, in whole rows
die width           562.140    2 x 5.184 + 4 x 131.868 + 3 x 8.100
die height          236.520    2 x 5.130 + 2 x 88.560 + 49.140
==================  =========  ==================================================

The spine carries every east-west wire of the top on M2, M4 and M6, which give
62.5 tracks per um; 48% of them are taken as usable once the spine's cells, the
straps and detours have theirs. The wires across its middle are counted from the
abstract's pins:

=================================================================  =====
Class                                                              Wires
=================================================================  =====
dispatch and lookup lanes, shared by all partitions                  298
bank results and releases, broadcast (8 x 26)                        208
migration crossbar, four far homes and owners (4 x 108 + 4 x 108)    864
credits, grants, space bits, BIST and events (4 x 25)                100
total                                                              1,470
=================================================================  =====

Port registers
--------------

The first placement put both mesh credit registers 180 um east of their pins,
next to the dispatcher logic that sets them::

    mesh0_credit (output)                 358.00  452.45  -94.45 (VIOLATED)

The mesh receivers and the AHB-Lite registers now form groups in inclusive
regions across the spine at its west end (60 um) and east end (40 um).

=====  ========================  ========  ========  =========  ============================
Run    Change                    WNS (ps)  TNS (ps)  Hold (ps)  Worst endpoint
=====  ========================  ========  ========  =========  ============================
1      first placement           -94.4     -142.0    9.2        ``mesh0_credit``
2      port regions              -8.7      -17.6     7.0        ``u_dispatcher.home_table[4]``
=====  ========================  ========  ========  =========  ============================

Hold is the fast corner's. The worst paths of run 2 end in the dispatcher's
remap table, and the miss is within the 55 ps that placement may leave.

Run 2 leaves every path into and out of a partition untimed. Run 3 repeats it
with provisional timing views, written from the partition's placed netlist with
ideal clocks (one session for each corner, from its functional SDC without the
driving cells), in place of views from the partition flow:

=====  ========================  ========  ==========  =========  ============================
Run    Change                    WNS (ps)  TNS (ps)    Hold (ps)  Worst endpoint
=====  ========================  ========  ==========  =========  ============================
3      provisional views         -360.5    -178,739    6.2        ``u_part3/mig_in_valid``
=====  ========================  ========  ==========  =========  ============================

Three kinds of path miss by 300 ps or more::

    u_part3/mig_in_valid (ahs_part)       943.42 1303.93 -360.51 (VIOLATED)
    u_part7/lkq_line[58] (ahs_part)       704.60 1041.21 -336.61 (VIOLATED)
    u_mesh_receive1.write_pointer[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1046.53 1384.24 -337.71 (VIOLATED)

The migration crossbar's round robin is built as a chain of ten OA222 and AO222
gates (about 730 ps) between a home's request, which leaves its partition 206 ps
after the clock, and the owner's input, which needs 135 ps of setup. The
constraints of the partition allow the top 180 ps for the arbiter and the
multiplexer. The lookup lanes reach the far partitions through 13 repeaters in
890 ps against the 280 ps that the partition's input budget assumes, although
placement has not yet resized them for timing. The dispatcher's cycle, from the
mesh input registers through the hashes, the credit checks and the channel
arbitration back to the mesh buffers, takes 1,380 ps, of which about 450 ps are
repeaters between the port region and the dispatcher's logic. In run 2 the same
path met. These runs are before the clock tree and timing repair, but the
arbiter's depth and the length of the spine leave no room that repair alone can
recover. A faster round robin, and the spine registers for which the pipeline
keeps two spare cycles, are the candidates. Run 3's repairs raised the top to
29,780 cells, 13.8% of them SLVT.

Cells and scan
--------------

Synthesis gives 17,923 cells and 3,619 registers, 2,572 um2 at SS, in 17 s of
CPU. Placed, the top holds 21,935 cells (4.2% SLVT) and 9,338 taps and end caps,
about 3,100 um2. The chains are balanced within their domain:

=========  ==========  =====
Port       Domain      Flops
=========  ==========  =====
32         core_clk    1,155
33         core_clk    1,156
34         core_clk    1,156
35         fabric_clk    152
=========  ==========  =====

No chain ends on a synchronizer's first stage. The floorplan takes 17 s and the
placement 70 s on 8 threads.

.. image:: ahs_top_placed.png

The picture shows the partitions and the density of the top's own cells, which
gather at the two port regions and along the spine.

Not yet checked: timing through the partitions, the clock tree, routing, and
whether the spine's 49 um suffice once the crossbars are routed.
