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
