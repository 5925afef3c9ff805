Release 1.2
===========

Release 1.2 is the design of commit 158d4b7: the crossbar request choice and
the reset synchronizer of ``runs/full_owner_rotation.rst``, and the partition
closed to its spine shares (``runs/partition_port_shares.rst``).

A clean clone of commit 158d4b7 with the locked limits beside it, a fresh
build folder and an empty ``HOME`` ran
``SIGNOFF_JOBS=8 SIGNOFF_RECORD="ahs_part ahs_top" make signoff`` from
09:18 to 11:31 (133 minutes, beside other runs on the machine)::

    PASS part_layout (449 s)
    PASS ahs_part_signoff (3015 s)
    PASS part_virus_ir (3 s)
    PASS top_layout (571 s)
    PASS ahs_top_signoff (3601 s)
    PASS top_virus_ir (13 s)
    PASS virus_hot_spots (9 s)
    PASS handoff (119 s)
    PASS flat_timing (185 s)
    PASS layout_targets (3 s)
    PASS gate_checks (41 s)
    11 passed, 0 failed

    SIGNOFF PASS ahs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ahs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Goals of both levels passed. ``signoff run signoff/ahs_part.toml -D
build=build -j 4 --release`` on the same build passed with 29 checks. That
build was not kept, so the top's ``--release`` run was made on the second
run's build below.

=============================================  ===============  ===============
figure                                         release 1.1      release 1.2
=============================================  ===============  ===============
virus power, partition, top (``power_mw``)     19.98, 178.0 mW  20.27, 180.4 mW
partition setup, hold (sign-off)               +17.6, +7.5 ps   +8.5, +8.3 ps
top setup, hold (sign-off)                     +21.2, +15.1 ps  +25.0, +13.6 ps
flat setup SS func                             +6.9 ps          +8.0 ps
flat hold FF func, shift                       +10.1, +9.9 ps   +10.1, +10.1 ps
drop at 1.25 times the power, part, top        0.169%, 1.657%   0.169%, 1.681%
cells, partition, top                          34,646, 32,580   35,357, 33,116
SLVT share, partition, top, block              1.2, 5.1, 1.6%   3.6, 1.6, 3.4%
partition utilization, routed                  55.3%            56.2%
rate, queue latency (bench)                    200, 8           200, 8
=============================================  ===============  ===============

Both cell targets are reported open by ``make layout-targets``, as listed in
``tb/pending``. The partition's mutant survivors are 27, 30, 90 and 108,
the places of release 1.1's 23, 27 and 90 renumbered with the RTL. Each
level's drc drew its first seed's windows only on these layouts.

The second run
--------------

Commit 58e41e1 differs from 158d4b7 only in ``README.md``, ``doc/spec.rst``,
``runs/`` and the reasons of the two rows of ``tb/pending``; no file that a
flow step, the bench or a sign-off configuration reads changed. A clean clone
of it, with the locked limits beside it, a fresh build folder and an empty
``HOME``, ran ``SIGNOFF_JOBS=8 SIGNOFF_RECORD="ahs_part ahs_top" make
signoff`` from 15:08 to 17:22 (134 minutes, beside the partition's
``--release`` run and then the top's)::

    PASS part_layout (374 s)
    PASS ahs_part_signoff (2690 s)
    PASS part_virus_ir (4 s)
    PASS top_layout (526 s)
    PASS ahs_top_signoff (4062 s)
    PASS top_virus_ir (14 s)
    PASS virus_hot_spots (10 s)
    PASS handoff (113 s)
    PASS flat_timing (184 s)
    PASS layout_targets (3 s)
    PASS gate_checks (42 s)
    11 passed, 0 failed

    SIGNOFF PASS ahs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ahs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The rows that the run wrote to ``runs/signoff.csv`` are those of the first
run, figure for figure, so the table above holds for both. On the same build,
``signoff run signoff/ahs_part.toml -D build=build -j 4 --release`` passed
(15:16 to 16:23)::

    SIGNOFF PASS ahs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``signoff run signoff/ahs_top.toml -D build=build -j 4 --release``
passed (16:17 to 18:19, beside the rest of the run and the drc draws of
``runs/drc_coverage.rst``), its record check comparing 20 figures with the
committed rows::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ahs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Further figures of this build:

=============================================  =================================
figure                                         release 1.2
=============================================  =================================
drop, partition VDD, VSS                       0.131%, 0.135% (0.92, 0.94 mV)
drop, top VDD, VSS                             1.345%, 1.286% (9.41, 9.00 mV)
core port registers from their mean, flat      33.3 ps at SS, 23.2 ps at FF
cells at synthesis, partition and top          30,914 and 17,846
partition: hold, clock and other repair        915, 647 and 2,752
buffers
top: spine repeaters, hold buffers             9,965 and 2,386
=============================================  =================================

The buffer counts come from ``make repair-classes`` on the build. Of the
top's hold buffers, 1,016 pad the 192 mesh inputs and 984 the 780 ends
between the partitions' pins and the engine ports, where 735 of those ends
keep hold without them by the classes' count; in release 1.0.1 the repair
on global routes had stopped padding such ends (``runs/repair_buffers.rst``),
and the cause of their return was not traced. A candidate, not tested, is
the flow's timer, which reads an output's hold against the late arrival of
its reference register (``runs/partition_port_shares.rst``, section The
outputs' offset), now that the partitions' outputs leave SLVT flops without
a port buffer. The partition's mutant
survivors are 27, 30, 90 and 108 and the top's 102 (control draw), at the
drain condition of ``rtl/top/ahs_dispatcher.sv:386``, the place of top 99 in
``runs/mutant_survivors.rst``.
