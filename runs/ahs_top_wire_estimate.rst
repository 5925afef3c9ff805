Top: wire estimate and the remap table
======================================

Runs 8 to 11 placed the top (``make top-place``, 8 threads) on the partition
of run 7 of the spine stage record, with the dispatcher's remap table computed
in two registered steps (commit d6fcd42). Timing is at SS with 5% derates, on
placement estimates with ideal clocks, and counts the partitions by their slow
views.

Run 8 kept the platform's wire estimate. The remap table no longer missed, and
the crossbar was left at the top of the list::

    u_part4/mig_out_valid -> u_part3/mig_in_msg[36]   slack -195.2

The platform estimates every signal wire with one resistance and capacitance
per micron (0.0323 and 0.173), close to M2 and M3. The top's long nets cross
the spine on M4 and M6, whose resistance is 0.0203 and 0.0119 per micron, and
the partitions' port budgets assumed such wires. Run 9 estimated the top's
signal wires with M4's values (``flow/ahs_top/wire_rc.tcl``) and moved the
worst path to the crossbar's grant::

    u_part3/mig_out_grant (ahs_part)      792.14  892.61 -100.47 (VIOLATED)
    u_part5/mig_out_grant (ahs_part)      797.47  894.19  -96.72 (VIOLATED)
    u_part4/disp_msg[57] (ahs_part)       752.68  826.04  -73.36 (VIOLATED)
    u_part0/mig_out_space[6] (ahs_part)   316.03  383.69  -67.66 (VIOLATED)
    u_part3/mig_in_entry[0] (ahs_part)    991.10 1046.87  -55.77 (VIOLATED)

Run 10 synthesized the top for speed instead of balance, with the same
estimate, and came out worse (-136.3 ps), so synthesis stays balanced. Run 11
repeated run 9 with the report sourcing the design's estimate again after
detailed placement, which sources the platform's file, and gave the same
figures to the picosecond, because the wires were not estimated again: runs 9
and 11 report the platform's estimate on a placement made under M4's. Run 14
estimates the wires again before the report (commit after d986a64) and reports
the same placement with M4's values.

=====  =========================================  ========  ========  =========  ======
Run    Change                                     WNS (ps)  TNS (ps)  Hold (ps)  Cells
=====  =========================================  ========  ========  =========  ======
7      spine stage record, last run               -197.7    -44,880   4.8        29,951
8      remap table in two steps                   -195.2    -32,459   3.3        29,963
9      M4 wire estimate                           -100.5    -5,402    3.0        31,629
10     as 9, synthesis for speed                  -136.3    -8,540    6.7        31,678
11     as 9, estimate sourced for the report      -100.5    -5,402    3.0        31,629
14     as 9, wires estimated for the report       -88.6     -2,042    3.1        31,629
=====  =========================================  ========  ========  =========  ======

Hold is the fast corner's. The SLVT share of runs 9 to 14 is 9.8%. Run 14's
worst endpoints are a dispatch lane from the spine stage to the far end of
``u_part4`` and the crossbar's grant, and its worst slack agrees with the
sign-off constraints' timing of the same layout in the mode record::

    u_part4/disp_msg[57] (ahs_part)       752.13  840.78  -88.65 (VIOLATED)
    u_part5/mig_out_grant (ahs_part)      798.35  875.10  -76.76 (VIOLATED)
    u_part3/mig_out_grant (ahs_part)      794.11  864.36  -70.25 (VIOLATED)

The crossbar's grant still returns to the home in the cycle of its request:
from the home's request register to the arbiter in the middle of the spine and
back into the home's choice of its next request. That round trip, and not the
arbiter's logic, is what is left. It stays open: the remaining spare pipeline
cycle could take a register at the crossbar, which changes how a home holds
its request and has to go through the design review and the protocol models
first.

Not checked: the M4 estimate rests on the long nets being routed on M4 and M6,
which only global routing will show. Each figure is one placement draw.
