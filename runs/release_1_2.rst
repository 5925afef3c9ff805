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
build=build -j 4 --release`` on the same build passed with 29 checks. The
top's ``--release`` run was not made.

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
