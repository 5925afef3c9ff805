Partition: abstract and timing views for the top
================================================

``make part-views`` writes the views that the top reads, from the latest stage
of the partition's layout (placement, ``3_place.odb``, for now) into
``$(BUILD)/ahs_part/views``:

========================  ====================================================
File                      Contents
========================  ====================================================
``ahs_part.lef``          pins on M5, supply pins on the M6 straps, and every
                          layer from M1 to M6 blocked over the partition
``ahs_part_slow.lib``     SS, 0.63 V, 100 C
``ahs_part_fast.lib``     FF, 0.77 V, 0 C
``ahs_part_typical.lib``  TT, 0.70 V, 25 C
========================  ====================================================

Each corner is written by ``flow/common/block_timing.tcl`` in a session of its
own, and the abstract by ``flow/common/block_abstract.tcl``. The four sessions
run side by side and take 29 s together. The constraints are a copy of the
flow's (``constraints/ahs_part.sdc``) without its ``set_driving_cell`` lines,
since the model would otherwise count the clock port's BUFx8 into every arc.
The flow's file leaves ``scan_en`` and ``test_mode`` free, so the views also
carry the scan and test arcs that the top's shift mode needs. The top's targets
depend on these files, and ``make top-place`` from a clean build now lays out
the partition first.

The partition placed for these views (run 7 of the partition) holds 33,809
cells, 7,672 of them scan flops, and misses setup at SS by 11.9 ps on two
endpoints (TNS -20.5 ps), both the table bank's entry count, against +7.0 ps in
run 6 of the floorplan record::

    u_bank.entry_count[3][9]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1035.84 1047.75  -11.91 (VIOLATED)

Faults found on the way
-----------------------

The first typical view was written with the SRAM's Liberty read first. Its
units then ruled the session, the router warned that the platform's wire
capacitance on M2 to M7 was a thousand times too large, and the session took
three minutes instead of 25 s. The SRAM's view now comes last in every corner,
and no session warns.

A first model, of a database copied under another name, was written with
propagated clocks on a design without a tree. The unbuffered clock net added
about 235 ps to the clock to output of ``lkr_valid``, and the setup and hold at
``mig_out_grant`` read -178 and 2,098 ps instead of 220 and -60 ps. Clocks stay
ideal at placement, and propagate from the clock tree stage on.

The top's synthesis adds the partition's Liberty and LEF and ``SYNTH_BLACKBOXES``
as target variables. Make passes such variables on to prerequisites, so the
partition's own synthesis, reached through the views, tried to read the slow
view that it was about to make, and stopped. They are now private to the top's
netlist. The messages of both faults are kept with the tools.

Arcs of the views
-----------------

With one corner per session, the fast view has its own clock to output:

===================================  ==========  ==========  ==========
Arc (placed partition, ideal clock)  slow        typical     fast
===================================  ==========  ==========  ==========
``lkr_valid`` clock to output        157 ps      103 ps      72 ps
``mig_out_grant`` setup              220 ps      159 ps      128 ps
``mig_out_grant`` hold               -60 ps      -44 ps      -38 ps
===================================  ==========  ==========  ==========

The clock uncertainty of the constraints enters only the view's minimum period
(1,104 ps with it, 1,071 without), not its setup arcs, so the top does not count
it twice. The derates do enter the arcs, and the top derates the partition's
delay arcs again, which makes its clock to output about 5% pessimistic.

Not checked
-----------

The views rest on placement with estimated wires and ideal clocks, so they
leave out the partition's clock tree, and the SRAM's Liberty is a typical view
only. They are estimates until the partition is routed. No check compares the
abstract's pins with the placed DEF beyond the top's own floorplan run.
