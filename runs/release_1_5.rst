Release 1.5
===========

Release 1.5 is the design of commit 03b28cf. Its partition RTL holds the
owed entries of the crossbar, which give a message alone at a full engine
its 7-cycle offer whatever turns its home's other messages hold
(``runs/crossbar_owed_entries.rst``). Its testbench counts the busy engine
of ``turned_refill`` over all trials, and its top counts the mesh inputs
18 ps earlier for hold once the tree is built (same record, sections The
busy engine under sign-off's simulator and Flat hold on the mesh inputs).

The run
-------

A clean clone of commit 03b28cf with the locked limits beside it, a fresh
build folder and an empty ``HOME`` ran
``SIGNOFF_JOBS=8 SIGNOFF_RECORD="ahs_part ahs_top" make signoff`` from
12:26 to 13:38 (72 minutes)::

    PASS part_layout (190 s)
    PASS ahs_part_signoff (1417 s)
    PASS part_virus_ir (1 s)
    PASS top_layout (251 s)
    PASS ahs_top_signoff (2244 s)
    PASS top_virus_ir (5 s)
    PASS virus_hot_spots (5 s)
    PASS handoff (54 s)
    PASS flat_timing (112 s)
    PASS layout_targets (1 s)
    PASS gate_checks (28 s)
    11 passed, 0 failed

    SIGNOFF PASS ahs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ahs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Goals of both levels passed, and both cell targets are reported open by the
layout check, as listed in ``tb/pending``::

    OPEN cells (part): 35485 cells, target 34300, listed as targets:ahs_part:cells
    OPEN cells (top): 33176 cells, target 30500, listed as targets:ahs_top:cells

On the same build, ``signoff run signoff/ahs_part.toml -D build=build -j 4
--release --out build/signoff/release_ahs_part`` ran from 12:55, once the
partition's sign-off had written its rows, to 13:37, its record check
comparing the figures with those rows::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ahs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``signoff run signoff/ahs_top.toml -D build=build -j 4 --release --out
build/signoff/release_ahs_top`` ran from 13:37, once the top's sign-off had
written its rows, to 14:41, its record check comparing the figures with
those rows::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ahs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``bash .ci/run`` on a clean clone of commit 03b28cf, with the locked limits
beside it and an empty ``HOME``, passed its 12 steps from 13:23 to 13:43
(1,201 s).

The first run
-------------

The same command on a clean clone of commit 66d7e1a, the repaired RTL with
the earlier testbench and top constraints, ended with 8 of 11 steps passing
on the same partition layout. Both levels' bench, coverage, mutant and gate
runs failed on ``turned_refill``'s check of the busy engine, and flat
timing failed hold at FF on the mesh registers (-8.5 ps func, -10.6 ps
shift). Commits 73ffeb4 and 03b28cf mend the two; the partition's layout
and its sign-off figures repeated exactly.

Figures
-------

=============================================  ===============  ===============
figure                                         release 1.4      release 1.5
=============================================  ===============  ===============
virus power, partition, top (``power_mw``)     20.19, 179.16    20.29, 180.22
                                               mW               mW
partition setup, hold (sign-off)               +7.3, +8.6 ps    +5.2, +8.0 ps
top setup, hold (sign-off)                     +22.4, +12.6 ps  +31.6, +16.2 ps
flat setup SS func                             +2.6 ps          +9.4 ps
flat hold FF func, shift                       +4.9, +4.7 ps    +3.2, +1.6 ps
core port registers from their mean, flat      18.0 ps at SS,   42.0 ps at SS,
(bound 55.6 ps)                                24.9 ps at FF    30.9 ps at FF
drop, partition VDD, VSS                       0.160%, 0.135%   0.131%, 0.135%
                                                                (0.92, 0.94 mV)
drop, top VDD, VSS                             1.319%, 1.231%   1.324%, 1.238%
                                                                (9.27, 8.66 mV)
drop at 1.25 times the power, part, top        0.200%, 1.648%   0.169%, 1.655%
cells at synthesis, partition, top             31,090, 18,366   31,156, 18,393
(sign-off's count)
cells in the layout, partition, top            35,325, 32,617   35,485, 33,176
hold buffers, partition, top (by name)         805, 930         842, 1,597
SLVT share, partition, top, block              4.1, 3.0, 4.0%   5.6, 5.4, 5.6%
partition utilization, routed                  56.0%            56.3%
die area, partition, top                       11,678, 136,145  the same
                                               um2
rate, queue latency (bench)                    200, 8           200, 8
=============================================  ===============  ===============

The partition's sign-off is worst on the crossbar's deliveries into the
owner, setup at SS from ``mig_in_msg[52]`` and hold at FF from
``mig_in_msg[73]`` into the queue's input register; the top's setup is worst from
``eng5_issue_ready`` into ``u_part5`` and its hold in the spine stage's scan
path. Flat timing's worst hold ends are the mesh registers
(``u_mesh_receive0.in_msg[10]``), and its worst setup at SS is
``u_part*/u_staging.mig_out_msg[38]`` at +9.4 ps. Its turn paths at SS keep
42.6 ps of setup from the turn masks and 40.9 ps through ``mig_out_wait``.

``make repair-classes`` on the build counts 840 hold buffers in the
partition, 345 of them on the staging unit's spine inputs, and 1,595 at the
top, 952 of them on the mesh inputs (598 in release 1.4) and 264 between
the partitions' pins and the engine ports. Of the top's mesh hold buffers,
562 came from the repair after global routing, where the list of barred
cells leaves only buffers, not the kit's hold cells; that stage found 222
ends short by up to 30.4 ps with the mesh inputs 18 ps earlier, against 19
ends in release 1.4. The top's spine repeaters are 10,288.

The partition's mutant survivors are 28, 31, 90 and 107: the places of 27,
30, 90 and 108 of release 1.4 (``rtl/part/ahs_bank.sv:88``,
``rtl/part/ahs_queue.sv:269`` and ``:170``), numbered again with the RTL.
The top's survivor is 102, as before. The top's drc drew 285 of its 1,425
windows and the partition's 36 of 126, all passing.

Against release 1.4, the partition's setup slack, the virus power and the
top's drop at 1.25 times the power, flat timing's hold, the port registers'
spread, the SLVT shares, the cells at synthesis and the cells in the layout
at both levels are worse, each within its limit or goal but the listed cell
targets. The cell counts of the listed misses are worse than release 1.4's
35,325 and 32,617, which the repair was to keep.

The picture ``runs/ahs_top_layout.png`` is this run's routed top, drawn by
``flow/ahs_top/routed_picture.tcl`` from its final DEF.
