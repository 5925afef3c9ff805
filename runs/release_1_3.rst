Release 1.3
===========

Release 1.3 is the design of commit 3206280: the crossbar's turns of
``runs/crossbar_turns.rst``, with the partition's two new ports, the taller
spine and the top's hold settings for its core clock outputs and mesh inputs.

A clean clone of commit 3206280 with the locked limits beside it, a fresh
build folder and an empty ``HOME`` ran
``SIGNOFF_JOBS=8 SIGNOFF_RECORD="ahs_part ahs_top" make signoff`` from
01:48, beside a partition ``--release`` run that was stopped once the
partition's result was known::

    PASS part_layout (254 s)
    FAIL ahs_part_signoff (2232 s)
        FAIL  goals        4 of 5 items passed, 0 s
                fail setup_slack_ns: 0.004548 (at least 0.005)
        SIGNOFF FAIL ahs_part (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS part_virus_ir (3 s)
    PASS top_layout (480 s)

The partition passed every check but one goal of its limits: setup slack at
SS of +4.5 ps against the 5 ps that the goal asks, on the crossbar's
delivery ``mig_in_msg[83]`` into ``u_queue.in_msg[83]``. That input carries a
53.6 ps hold buffer (``HB2xp67``) and an ``HB1xp67`` ahead of an RVT input
register, so the input share of 870 ps (``runs/partition_port_shares.rst``)
is met by 4.5 ps on this layout, where the first layout of the turns, before
the staging's last change, met it by 7.4 ps. The partition is therefore not
signed off in release 1.3, and ``--release`` was not run to its end at either
level.

Figures that the partition's run recorded, against release 1.2:

=============================================  ===============  ===============
figure                                         release 1.2      release 1.3
=============================================  ===============  ===============
virus power (``power_mw``)                     20.27 mW         20.19 mW
setup, hold (sign-off)                         +8.5, +8.3 ps    +4.5, +8.6 ps
drop at 1.25 times the power                   0.169%           0.200%
cells at synthesis (sign-off's count)          30,914           31,090
cells in the layout                            35,357           35,325
=============================================  ===============  ===============

The partition's mutant survivors are 27, 30, 90 and 108, as in release 1.2.

The run went on to the top and the project's own checks, and ended at 03:40
(112 minutes)::

    PASS part_virus_ir (3 s)
    PASS top_layout (480 s)
    FAIL ahs_top_signoff (3453 s)
        FAIL  levels       0 of 1 items passed, 0 s
                fail ahs_part: build/signoff/ahs_part/report.json says FAIL
        PASS  goals        7 of 7 items passed, 0 s
        SIGNOFF FAIL ahs_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    PASS top_virus_ir (9 s)
    PASS virus_hot_spots (6 s)
    PASS handoff (85 s)
    PASS flat_timing (147 s)
    PASS layout_targets (2 s)
    PASS gate_checks (32 s)
    9 passed, 2 failed

The top failed only the check that reads the partition's own run. Its drc
drew 285 of its 1,425 windows and passed.

=============================================  ===============  ===============
figure                                         release 1.2      release 1.3
=============================================  ===============  ===============
virus power, top (``power_mw``)                180.4 mW         179.85 mW
top setup, hold (sign-off)                     +25.0, +13.6 ps  +7.3, +9.3 ps
flat setup SS func                             +8.0 ps          +1.7 ps
flat hold FF func, shift                       +10.1, +10.1 ps  +3.9, +3.9 ps
drop at 1.25 times the power, top              1.681%           1.648%
cells at synthesis, top (sign-off's count)     17,846           18,486
cells in the layout, top                       33,116           33,811
SLVT share, partition, top                     3.6, 1.6%        4.1, 4.6%
partition utilization, routed                  56.2%            56.0%
die area, top                                  134,779 um2      136,145 um2
rate, queue latency (bench)                    200, 8           200, 8
=============================================  ===============  ===============

Flat timing reported the turn paths at SS: 42.2 ps of setup from the turn
masks into the partitions and 32.7 ps through ``mig_out_wait``. The top's
mutant survivor is 102, the drain condition of release 1.2.

Since neither level was signed off, ``runs/signoff.csv`` keeps release 1.2's
rows, and the ``--release`` runs were not made. A partition ``--release`` run
on the same build was stopped once the partition's sign-off had failed. The
picture ``runs/ahs_top_layout.png`` is this run's routed top.
