Top: a registered crossbar grant, tried and left out
====================================================

The top's worst placed paths ended at the homes' ``mig_out_grant`` inputs
(-100.5 ps in run 11 of the wire estimate record): the grant returns from the
arbiter in the middle of the spine to the home within the cycle of its request.
A change to the crossbar was tried on a separate copy of the tree and placed
twice (runs 12 and 13); it was not merged.

The change registered the arbiter's grants and the queue credit they take. In
the next cycle the registered grant selects the message into the owner and
returns to the home, and a home granted in one cycle is left out of the next,
since it still shows the same request. The home's rules stay as they are: a
request that loses is held, only a full owner queue makes a home move to
another owner, and the home gives up a held request only while the space bit
that also gates the grant is low. The pipeline model was updated to it and
passed (2,652,978 states, 159 s); removing the one-cycle mask made it fail.

=====  ====================================  ========  ========  ===============
Run    Change                                WNS (ps)  TNS (ps)  WNS, sign-off
=====  ====================================  ========  ========  ===============
11     before (wire estimate record)         -100.5    -5,402    -88.6
12     grant registered                      -102.2    -2,710    -130.3
13     as 12, credit counter reworked        -294.7    --        --
=====  ====================================  ========  ========  ===============

The grant's endpoints went from -100.5 ps to +326 ps, and the partition met
setup at +19.9 ps once its grant budget fell from 770 to 270 ps. The worst
path moved to the dispatcher at the west end, which the change does not touch::

    u_mesh_receive0.read_select[4] -> u_dispatcher.g_lane[0].lane_msg_q[80]   -102.2

Run 13 cleared the crossbar's own paths, and the bank results from ``u_part7``
to ``u_part0`` then missed by 294.7 ps: wire-only paths along the spine move by
100 to 200 ps between placement draws.

The change costs the last spare pipeline cycle (queue latency 9, the limit) and
halves what one home can send (one message every two cycles; the virus run
still reached 200 per 100 cycles and the random runs 197). With no gain in the
worst slack, it was left out, and the crossbar stays as specified. The miss is
kept open in ``signoff/pending``.

The testbench's core reset run failed on the changed RTL at 4 of 12 seeds, and
on the unchanged RTL at seed 10 of an earlier bench. Both were false alarms of
the bench's order check, which took a channel's dispatch order from credit
pulses that lag after a core reset. The check is fixed at that cause (commit
900fc19); with the fix, the change passes the core reset run at seeds 1 to 400
in both simulators, and the old check still fails it at seeds 1, 4, 7 and 8
(runs/core_reset_order_check.rst, with the change kept as
``tests/cases/core_reset_registered_grant.patch``). The change is left out for
the timing reasons above, not for the bench.

Not checked: mutants, equivalence and the partition bench on the changed RTL.
Each figure is one placement draw.
