Top: early sign-off of the placed design
========================================

``signoff run signoff/ahs_top.toml --early`` was run on the placed DEF of the
floorplan record's run 2, with the partition's abstract named as a macro and no
Liberty for it yet. It judges the two mode SDCs against the limits, and the taps.

The first run read no LEF for ``ahs_part`` and could not load the layout::

    ERROR placement    error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced (ahs_part)

With the abstract named under the configuration's macros, the SDCs failed in
both modes::

    fail input_delay/func: 33 inputs have no set_input_delay: scan_clk, scan_in[0], ...
    fail input_delay/shift: 2 inputs have no set_input_delay: core_clk, fabric_clk
    fail driver/func: ... driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail input_delay/shift: ... no [[timing.port]] gives input_ns (the SDC has [0, 3] ns as written at SS)

Every input needs a delay in every mode, the clock that a mode leaves unused
included, and every delay, driver and load needs an entry that states it. The
functional SDC now gives the test ports 200 ps against the core clock, the shift
SDC times every port against scan_clk with 3 ns outside, and the configuration
states the drivers, loads and the test and shift budgets.

=====  ============================================  ===========  ===========
Run    Change                                        sdc          constrained
=====  ============================================  ===========  ===========
1      none                                          error        error
2      abstract named                                16 of 22     10 of 12
3      test and shift delays, port entries           21 of 22     12 of 12
4      clock and reset drivers stated                22 of 22     12 of 12
=====  ============================================  ===========  ===========

Run 4 ends in SIGNOFF PARTIAL with lock, placement, exceptions, constrained and
sdc passed, in 2.5 minutes. The paths into and out of the partitions, their
unconstrained endpoints and whether exceptions match them were not judged,
since the partition has no Liberty yet.
