Top: final layout, flat timing and sign-off
===========================================

Run 34 of the top is the layout of ``runs/ahs_top_routing.rst`` run again on
the routed partition's views (``ahs_part`` run 12), with the test ports'
budgets of both sign-off modes in the flow's constraints. From synthesis to
the GDS it took 4 min 14 s on eight threads. The GDS holds the eight
partitions' GDS.

=============  ============  ============  ==========  ========  ===========
stage          setup at SS   hold at SS    hold at FF  overflow  violations
=============  ============  ============  ==========  ========  ===========
clock tree     +2.8 ps       +22.1 ps      +10.0 ps
global route   +0.1 ps       +18.8 ps      +9.2 ps     0
detailed                                                          0
=============  ============  ============  ==========  ========  ===========

The routed top holds 40,776 cells of its own (3,969 flops, 22,570 repair
buffers, most of them hold buffers on the scan paths of the top's chains,
230 clock buffers), 9,494 taps and the eight partitions, on a die of 562.14 x
239.76 um. The flow's own drop analysis, fed at the bumps with an estimated
38.6 mW for each partition, read 7.3 mV on VDD and 9.4 mV on VSS.

Flat timing
-----------

``make flat-timing`` reads the top's ``6_final.v`` and ``6_final.spef`` and the
partition's, once for each of the eight copies, and times each mode at each
corner in a session of its own (about 1.5 minutes each). Every loaded net was
annotated.

=====  ======  ================  ==============
mode   corner  setup             hold
=====  ======  ================  ==============
func   SS      +14.6 ps          +25.4 ps
func   FF      +206.6 ps         +5.1 ps
shift  SS      +4,495.9 ps       +25.4 ps
shift  FF      +5,673.5 ps       +0.2 ps
=====  ======  ================  ==============

The registers on the top's port paths, through the partitions, lie within
22.8 ps of their mean arrival of 535.8 ps at SS (25.4 ps of 322.1 ps at FF),
against the 55.6 ps that the kit's sign-off allows a single level. The
partitions' registers behind their pins spread over 52.9 ps at SS. The worst
shift hold, +0.2 ps at FF, is on a capture path now that ``scan_en`` is free
in the shift mode: it is met, with no margin.

Own checks
----------

On the final netlists and layouts of both levels:

* ``layout-targets``: SLVT 6.9% of the partition's cells, 18.3% of the top's
  and 8.3% of the whole block's; partition utilization 57.0% (54.0% placed);
  channels 8.100 um; die and partition sizes as planned. PASS.
* ``gate-checks``: 36 chains shifted, four of 1,918 flops in each partition,
  core chains of 1,272, 1,272 and 1,273 and a fabric chain of 152 flops; no
  control output or listed state register unknown after reset. PASS.

Sign-off
--------

``signoff run signoff/ahs_top.toml -j 8 --record`` on run 34, with the
partition's signed-off views and GDS, was started from the configuration of
commit cd712b3. When this record was written it had passed every check it had
finished, and drc, levels, goals and record were still running::

    PASS  size, placement, structure, design, equiv, grid, lvs, crossings (10 of 10),
          macros, parasitics, electrical, slack (36 of 36), corners, rtl, coverage,
          bench, exceptions, clocks (13 of 13), constrained, sdc (22 of 22),
          routing, power, gatesim (24 of 24), ir, mutants

Its power and drop counted the partitions by their Liberty views, which have
no power: 19.3 mW and 0.36% on VDD, the top's own cells alone. Left to its
default, the command did not take the partitions' power from their own run,
and naming that run's report under ``[[macro]]`` changed nothing. The
configuration now gives each partition the 24.82 mW of its own run (commit
ceae186), and a run of the power and drop checks alone then gave::

    drop/VDD 1.6554 % (at most 2.1), 11.6 mV at u_part1 (211.086, 48.957)
    drop/VSS 1.5734 % (at most 2.1), 11 mV at u_part1 (211.086, 48.573)
    figures: power_mw=217.87

``ahs_top_virus_ir_vdd.png`` and ``ahs_top_virus_ir_vss.png`` are that run's
maps, from blue to red at the 2.1% share. The worst spot of each rail is the
point where the analysis sinks a partition's whole current, in its middle.
Over the spine the drop is highest at the west end and the middle, over the
dispatcher and the crossbar, at about half the share. No spot reaches the
share, so the first grid stays, and these maps stand for the grid before and
after.

Earlier whole runs of the top were stopped or failed on the configuration:
the first on three unread AHB-Lite inputs and on the clock crossings, which
are now listed, and the early check on ``scan_en``'s shift budget.
