Top: final layout, flat timing and sign-off
===========================================

The run of release 1.0
----------------------

``SIGNOFF_JOBS=8 SIGNOFF_RECORD="ahs_part ahs_top" make signoff`` on a clean
checkout of commit 453b0ec, with an empty ``HOME``, laid out the top in 968 s
on the partition that the same run had signed off, and ran ``signoff run
signoff/ahs_top.toml -j 8 --record`` on it, which ended after 4,413 s::

    SIGNOFF PASS ahs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=18034 die_area_um2=1.3478e+05 ... power_mw=214.72 period_ns=1.111 setup_slack_ns=0.042659 hold_slack_ns=0.008754 ... ir_drop_at_125pct_power_pct=2.0234

The run wrote the top's row of ``runs/signoff.csv``.

=============  ==================================================================  ==========================
check          release 1.0 (453b0ec)                                               before (1ae0cad)
=============  ==================================================================  ==========================
slack          setup +42.7 ps at SS (``mesh1_msg[51]`` into its input register),   +22.8 ps, +12.7 ps
               hold +8.8 ps at FF in shift (``u_ahb_regs.chan_wdata[4]`` to
               ``u_core_regs.image_seed[4]``), +15.7 ps in the functional mode
crossings      10 of 10; the fabric chain ends on the fabric reset synchronizer    passed
ir             1.619% VDD (11.3 mV), 1.550% VSS (10.8 mV), at the partitions'      1.66%, 1.57%
               sink nodes
power          214.7 mW, each partition at its own run's 24.49 mW                  217.9 mW
goals          die 134,779 um2 (at most 137,600), drop at 1.25 times the power      --
               2.023% (at most 2.625), rate 200, latency 8
drc            0 violations on 274 of 1,368 windows                                0 on 274
lvs            0 opens of 35,434 nets, 0 shorts, every port labelled               passed
mutants        29 of 30 and 19 of 20 (survivors 8 and 99)                          29 of 30, 19 of 20
gatesim        24 of 24                                                            24 of 24
levels         the partition's run says PASS                                       passed
=============  ==================================================================  ==========================

The top's cells: 32,872 of its own (40,776 before), 1,314 of them hold buffers
(9,819), ``runs/repair_buffers.rst``. The mutant check noted that its own
equivalence attempt on the two survivors was not made, since its synthesis
was killed (exit -9); both are taken up in ``runs/mutant_survivors.rst``.

Flat timing and the own checks of the same run, on the final netlists and
parasitics of both levels:

=====  ======  ================  ==============
mode   corner  setup             hold
=====  ======  ================  ==============
func   SS      +26.4 ps          +40.3 ps
func   FF      +209.0 ps         +13.4 ps
shift  SS      +5,238.3 ps       +40.3 ps
shift  FF      +6,064.4 ps       +10.5 ps
=====  ======  ================  ==============

The core port registers lie within 20.2 ps of their mean arrival at SS and
16.5 ps at FF, against 55.6 ps. The run's own checks passed:
``layout-targets`` (SLVT 5.7% of the partition's cells, 21.0% of the top's and
7.3% of the block's; partition utilization 55.9%; channels 8.100 um; die and
partition sizes as planned), ``gate-checks`` (36 chains shifted: four of 1,918
flops in each partition, core chains of 1,272, 1,272 and 1,273 flops and the
fabric chain of 152, which ends on the fabric reset synchronizer; no listed
register unknown after reset) and ``handoff`` (every view of both levels, in
94 s).

Run 34 and the run of commit 1ae0cad
------------------------------------

Run 34 of the top is the layout of ``runs/ahs_top_routing.rst`` run again on
the routed partition's views (``ahs_part`` run 12), with the test ports'
budgets of both sign-off modes in the flow's constraints. From synthesis to
the GDS it took 4 min 14 s on eight threads. The GDS holds the eight
partitions' GDS, now that of partition run 13, whose views are run 12's, so
the top was only merged again.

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
annotated. The flat_timing step of ``make signoff`` (below) gave the same
figures.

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

``SIGNOFF_JOBS=8 SIGNOFF_RECORD=ahs_top make signoff`` on a clean checkout of
commit 1ae0cad laid out both levels again, each byte for byte as before in
its netlist, DEF and parasitics (the top's GDS holds the partition of run 13),
and ran ``signoff run signoff/ahs_top.toml -j 8 --record`` after the
partition's run had passed. It ended after 4,579 s::

    SIGNOFF PASS ahs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote the top's row of ``runs/signoff.csv``, so its record check had
nothing to compare. Every step of ``make signoff`` passed::

    PASS part_layout (376 s)
    PASS ahs_part_signoff (2800 s)
    PASS part_virus_ir (2 s)
    PASS top_layout (303 s)
    PASS ahs_top_signoff (4579 s)
    PASS top_virus_ir (15 s)
    PASS flat_timing (145 s)
    PASS layout_targets (3 s)
    PASS gate_checks (42 s)
    9 passed, 0 failed

=============  =========================================================================
check          result
=============  =========================================================================
slack          setup +22.8 ps at SS (``mesh1_msg[79]`` to its input register), hold
               +12.7 ps at FF (spine stage's valid to a lane's scan input), in both
               modes, with the partitions timed by their views
clocks         3,977 clock pins; slew 32.4 ps at TT (limit 60); port registers within
               6.5 ps of their mean at SS (limit 55.6)
power          217.9 mW over the virus run's window (158 to 726 ns), TT, with each
               partition at 24.82 mW, its own run's
ir             1.66% on VDD (11.6 mV) and 1.57% on VSS (11.0 mV), limit 2.1%; 2.07% at
               1.25 times the virus power (goal 2.625%)
drc            no violation; 289,737 markers in 14 rules that stock blocks break too, not
               judged; the deck ran on 274 of 1,368 windows
lvs            no open (43,331 nets), no short, every port labelled; the partitions
               traced to their pins
levels         the partition's run (``build/signoff/ahs_part/report.json``) says PASS on
               this GDS and RTL
coverage       lines 99.8%, branches 96.6%
mutants        29 of 30 and 19 of 20 in control logic
gatesim        all twelve runs on both netlists, from three random starts and all ones
=============  =========================================================================

The first whole run on this configuration, on the partition of run 12, failed
one check::

    FAIL  drc          3 of 4 items passed, 4707 s
            fail rule/M4.S.2: 36 of 'Min. horizontal spacing between M4 : 40nm' at (62.95, 230.02) in ahs_top,
                 (62.98, 230.02) in ahs_top, (62.95, 232.32) in ahs_top and 33 more; stock blocks have none
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF FAIL ahs_top (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The markers lay inside the partitions, beside the west SRAM's pins; the cause
and the step on the routed partition that mended them are in
``runs/ahs_part_layout.rst`` (run 13). The levels check had nothing to judge,
since the configuration named no GDS for the partition; it now does (commit
1ae0cad), and the check read the partition's passing run.

Earlier runs
------------

The whole run of commit cd712b3 had passed every check it had finished when
it was stopped, with drc, levels, goals and record still running.
Its power and drop counted the partitions by their Liberty views, which have
no power: 19.3 mW and 0.36% on VDD, the top's own cells alone. Left to its
default, the command did not take the partitions' power from their own run,
and naming that run's report under ``[[macro]]`` changed nothing. The
configuration then named no GDS for the partition, so the command did not take
it for a hardened block, whose default power is its own run's; with the GDS
named, the explicit figure below was kept and that default was not tried. The
configuration gives each partition the 24.82 mW of its own run (commit
ceae186), and a run of the power and drop checks alone then gave::

    drop/VDD 1.6554 % (at most 2.1), 11.6 mV at u_part1 (211.086, 48.957)
    drop/VSS 1.5734 % (at most 2.1), 11 mV at u_part1 (211.086, 48.573)
    figures: power_mw=217.87

``ahs_top_virus_ir_vdd.png`` and ``ahs_top_virus_ir_vss.png`` are that run's
maps, and the run of ``make signoff`` above drew the same files, from blue to
red at the 2.1% share. The worst spot of each rail is the
point where the analysis sinks a partition's whole current, in its middle.
Over the spine the drop is highest at the west end and the middle, over the
dispatcher and the crossbar, at about half the share. No spot reaches the
share, so the first grid stays, and these maps stand for the grid before and
after.

Earlier whole runs of the top were stopped or failed on the configuration:
the first on three unread AHB-Lite inputs and on the clock crossings, which
are now listed, and the early check on ``scan_en``'s shift budget.
