Partition: clock tree, routing and GDS
======================================

``make part-final`` takes the placed partition through the clock tree, global
and detailed routing, fill, the final report and the GDS, and ``make
part-views`` then writes the abstract and the three timing views from
``6_final.odb``. Runs 8 to 12 below were made in that order, each from the
placement before it. All times are at SS with the flow's estimate of the wires
until routing. The whole flow from synthesis to the views took 4 min 45 s on
six threads in run 12.

Clock tree
----------

The tree has 7,672 register sinks, 52 clock gates and the four clock pins of
the two SRAMs. The SRAM pins leave the clock net before the tree is built, so
that the tree builder does not give them a macro tree of their own, and join
the register tree afterwards. Timing is then repaired against the constraints
read again with the tree built, since the port budgets count from its mean
arrival.

=====  ==========================================  ===============  ========  =============  ============  ============
run    change                                      latency (ps)     skew      slew at sinks  hold buffers  WNS after
=====  ==========================================  ===============  ========  =============  ============  ============
8      first tree, no limits                       228.7 to 315.8   87.2 ps   129.9 ps       2,655         -18.8 ps
9      skew aim 25 ps, sink slew 70 ps at SS       248.1 to 334.0   85.9 ps   46.3 ps        2,891         -31.9 ps
10     queue input register without a clock gate   272.1 to 354.6   82.5 ps   70.5 ps                      -13.1 ps
11     SRAM channel 16.272 um                      269.1 to 346.0   76.9 ps   47.5 ps                      -4.5 ps
12     a clock buffer of its own for each SRAM     269.1 to 346.0   76.9 ps   47.5 ps                      +0.2 ps
=====  ==========================================  ===============  ========  =============  ============  ============

In runs 8 and 9 the worst path was the wait queue's input clock gate::

    mig_in_valid (in)                   1109.7
    input684/Y (BUFx6f_ASAP7_75t_SL)    1135.6
    _32991_/Y (OR2x6_ASAP7_75t_SL)      1155.6
    u_queue.u_in_gate.u_icg/ENA         1155.9   required 1139.1   slack -16.8

``mig_in_valid`` arrives 820 ps into the cycle, the gate's clock pin is 137 ps
ahead of the registers, and the ICG's setup is 77.5 ps. Every use of the input
register is qualified by ``in_valid``, so the register now loads at every edge
without a gate (commit 1337ab5), and the path is gone.

The skew aim was not reached: the tree builder balances the gated branches
against the free ones coarsely, and eight bank entries' registers lie 60 to 70
ps behind the median. Those are inside the bank, not on port paths, and the
sign-off clock checks pass.

In the first sign-off run the SRAM clock pins hung on the nearest leaf net, and
their load slowed that leaf's edges to 82 ps at the typical corner on 56 clock
pins, against the kit's 60 ps::

    fail slew/func/TT: 82.274 ps (at most 60), u_bist.element[0]$_DFFE_PP_/CLK; 56 of 7672 pins over

Each SRAM now has a buffer of the leaf buffers' cell, fed from the net above
the nearest leaf, so that it is clocked at the registers' arrival without
loading them (commit 49d14e0). The clock checks then passed.

Routing
-------

The first detailed route (run 11's placement with the old channel) ended with
267 violations, all on M4 and V4 at the east SRAM's pin edge::

    [WARNING DRT-9910] 267 violations are left after 4 rounds; this layout does not close.
      16 at ( 74.05 7.20 ) - ( 74.12 8.52 ): pins or wires hemmed in by obstructions or supply wires

The SRAM's pins are 24 nm squares on M4 at its edge, between M4 supply bars
that start 48 nm inside. The west SRAM is mirrored, so the two pin edges are
16.2 um plus one SRAM width apart, which is not a whole number of M5 tracks:
the east edge sat half an M5 pitch off the west one, and the vias that reach
its pins collided with the supply bars. The channel is now 16.272 um, a whole
number of 0.144 um, the common pitch of M3 and M5, and both pin edges stand
alike. Detailed routing then ended with no violation, and the extraction no
longer stops on touching nets (RCX-0577 in the first final report).

Result
------

The final partition (run 12) holds 36,824 standard cells and two SRAMs, with
1,769 taps and 41,893 fill cells. Its area is 131.868 x 88.560 um, and the
cells, taps and SRAMs fill 57.0% of the core, against 54% at placement; the
clock tree and repair add the difference. SLVT cells are 6.9% of the cells.

The sign-off run of this layout is in ``runs/ahs_part_signoff.rst``.

Supply vias beside the SRAM's pins (run 13)
-------------------------------------------

The top's first whole sign-off run found 36 markers of M4.S.2, the kit's 40 nm
M4 spacing, at the same place in each partition of its drawn windows, at
57.77 um of the partition's width, every 2.3 um up the west SRAM::

    fail rule/M4.S.2: 36 of 'Min. horizontal spacing between M4 : 40nm' at (62.95, 230.02) in ahs_top,
         (62.98, 230.02) in ahs_top, (62.95, 232.32) in ahs_top and 33 more

The SRAM grid's M5 straps over each SRAM start 0.5 um from its west edge, every
1.08 um. The west SRAM is mirrored, so its pins face east, and its last VDD
strap stands 108 nm from the pin edge. Each of that strap's vias to an M4
supply bar has a pad that reaches 56 nm from the edge; the router reaches each
24 nm pin on M4 from outside, and where a pin shares the pad's height the two
shapes stood 32 nm apart. The partition's own run had drawn none of the 36 of
its 126 windows there.

``flow/common/macro_pin_clearance.tcl``, sourced on the routed database before
the final report, removes every supply via whose pad on the pins' layer lies
within 40 nm of a macro's signal pin, and stops the flow if a supply bar would
lose its last via. It removed 25 vias, all on that strap; each bar keeps its
vias to the other seven straps. The netlist, the parasitics and the
partition's abstract and timing views are byte for byte those of run 12, so
the top was merged again into a new GDS and not laid out again. Moving the
straps instead would have changed the routing over the SRAM, and with it the
views and the whole top.

``make signoff`` from a clean checkout of commit 1ae0cad rebuilt this layout
(synthesis to GDS in 376 s on six threads) and its sign-off run passed
(``runs/ahs_part_signoff.rst``).
