Release 1.4
===========

Release 1.4 is the design of commit 47a78e9. It holds the crossbar's turns
with the turn going straight to the next home that has a message for the
owner (``runs/crossbar_turns.rst``, section The turn's walk), the
partition's step that mends the ends that its routed hold repair leaves
under the setup goal, and the top's hold cells and output buffers
(``runs/crossbar_turns.rst``, section Layout). Release 1.3 (commit 3206280)
was not signed off and is replaced by it.

The run
-------

A clean clone of commit 47a78e9 with the locked limits beside it, a fresh
build folder and an empty ``HOME`` ran
``SIGNOFF_JOBS=8 SIGNOFF_RECORD="ahs_part ahs_top" make signoff`` from
05:42 to 07:47 (125 minutes)::

    PASS part_layout (350 s)
    PASS ahs_part_signoff (2641 s)
    PASS part_virus_ir (4 s)
    PASS top_layout (461 s)
    PASS ahs_top_signoff (3692 s)
    PASS top_virus_ir (13 s)
    PASS virus_hot_spots (6 s)
    PASS handoff (87 s)
    PASS flat_timing (168 s)
    PASS layout_targets (3 s)
    PASS gate_checks (34 s)
    11 passed, 0 failed

    SIGNOFF PASS ahs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ahs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Goals of both levels passed, and both cell targets are reported open by the
layout check, as listed in ``tb/pending``. On the same build,
``signoff run signoff/ahs_part.toml -D build=build -j 4 --release --out
build/signoff/release_ahs_part`` ran from 06:33 to 07:42, its record check
comparing the figures with the rows that the run had just written::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ahs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``signoff run signoff/ahs_top.toml -D build=build -j 4 --release --out
build/signoff/release_ahs_top`` ran from 06:40, once the top's layout was
done, to 08:41, beside the rest of the run, its record check reading the
rows that the run's top sign-off had written by then::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ahs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``bash .ci/run`` on a clean clone of commit 47a78e9, with the locked limits
beside it and an empty ``HOME``, passed its 12 steps from 07:48 to 08:10.

Figures
-------

=============================================  ===============  ===============
figure                                         release 1.2      release 1.4
=============================================  ===============  ===============
virus power, partition, top (``power_mw``)     20.27, 180.4 mW  20.19, 179.16 mW
partition setup, hold (sign-off)               +8.5, +8.3 ps    +7.3, +8.6 ps
top setup, hold (sign-off)                     +25.0, +13.6 ps  +22.4, +12.6 ps
flat setup SS func                             +8.0 ps          +2.6 ps
flat hold FF func, shift                       +10.1, +10.1 ps  +4.9, +4.7 ps
core port registers from their mean, flat      33.3 ps at SS,   18.0 ps at SS,
(bound 55.6 ps)                                23.2 ps at FF    24.9 ps at FF
drop, partition VDD, VSS                       0.131%, 0.135%   0.160%, 0.135%
                                                                (1.12, 0.94 mV)
drop, top VDD, VSS                             1.345%, 1.286%   1.319%, 1.231%
                                                                (9.23, 8.62 mV)
drop at 1.25 times the power, part, top        0.169%, 1.681%   0.200%, 1.648%
cells at synthesis, partition, top             30,914, 17,846   31,090, 18,366
(sign-off's count)
cells in the layout, partition, top            35,357, 33,116   35,325, 32,617
SLVT share, partition, top, block              3.6, 1.6, 3.4%   4.1, 3.0, 4.0%
partition utilization, routed                  56.2%            56.0%
die area, top                                  134,779 um2      136,145 um2
rate, queue latency (bench)                    200, 8           200, 8
=============================================  ===============  ===============

The partition's flow reported 805 hold buffers and the top's 930, by name,
on the final layouts. The partition's mutant survivors are 27, 30, 90 and
108 and the top's 102, as in release 1.2. The top's drc drew 285 of its
1,425 windows and the partition's 36 of 126, all passing. Flat timing's
turn paths at SS: 40.4 ps of setup from the turn masks and 40.9 ps through
``mig_out_wait``.

Against release 1.2, the partition's setup slack, its VDD drop, the top's
slacks, flat timing's margins, the cells at synthesis and the top's die
(with the taller spine) are worse; every limit and goal is met, and the
layout cell counts of the listed misses are lower.

The picture ``runs/ahs_top_layout.png`` is this run's routed top, drawn by
``flow/ahs_top/routed_picture.tcl`` from its final DEF.
