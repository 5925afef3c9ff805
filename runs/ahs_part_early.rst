Partition: early sign-off of the constraints
============================================

``signoff run signoff/ahs_part.toml --early`` on the placed DEF judges the lock,
the taps and, in both modes at both corners, the constraints as written. The
first run failed only on the port limits, since the configuration named no
``[[timing.port]]``::

    fail input_delay/func: bist_start, disp_msg[0], disp_msg[100] and 296 more: no [[timing.port]] gives input_ns
    fail driver/func: bist_start, core_rst_n, cpl_tag[0] and 579 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail load/func: bist_busy, bist_done, bist_fail and 255 more: no [[timing.port]] gives load_ff

With one port entry for each budget of the constraints (the driver, the load,
and the delays of ``constraints/ahs_part_common.sdc``) the run ends in
``SIGNOFF PARTIAL`` with lock, placement, exceptions, constrained and sdc
passed, 20 of 20 items of sdc and 19 of 19 of constrained, in 190 to 230 s.

====================  ======  ==============  =========
Run                   lock    taps            sdc
====================  ======  ==============  =========
no port entries       pass    pass            12 of 20
with port entries     pass    pass            20 of 20
====================  ======  ==============  =========

Not judged early: slack, clock latencies, the reference pins of the port
delays and what a port delay counts from; those need the clock tree.
