Release 1.1
===========

Release 1.1 is the design of commit 21fe365. It keeps the RTL of release
1.0.1 except the wait queue's new clock gates (``runs/queue_clock_gates.rst``),
and its outline, pins and partition LEF. Its layouts come from the recovery
stages of ``runs/partition_hold.rst``,
``runs/ahs_top_threshold_recovery.rst`` and
``runs/ahs_top_mesh_input_hold.rst``. The power breakdown that chose them is
``runs/power_breakdown.rst``.

The run
-------

A clean clone of commit 21fe365 with the locked limits and testbench beside
it, a fresh build folder (a link to a new folder under ``/var/cache``) and an
empty ``HOME`` ran::

    SIGNOFF_JOBS=8 SIGNOFF_RECORD="ahs_part ahs_top" make signoff

from 20:30:51 to 21:29:49 (59 minutes)::

    PASS part_layout (177 s)
    PASS ahs_part_signoff (1272 s)
    PASS part_virus_ir (1 s)
    PASS top_layout (255 s)
    PASS ahs_top_signoff (1691 s)
    PASS top_virus_ir (6 s)
    PASS virus_hot_spots (3 s)
    PASS handoff (42 s)
    PASS flat_timing (70 s)
    PASS layout_targets (1 s)
    PASS gate_checks (19 s)
    11 passed, 0 failed

The verdicts::

    SIGNOFF PASS ahs_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ahs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels' goals passed, the new ones among them: ``power_mw`` at most
23.26 and 203.9 mW, and setup and hold slack of at least 5 ps. The record of
each level was written to ``runs/signoff.csv``.

Figures
-------

=============================================  ===============  ===============
figure                                         release 1.0.1    release 1.1
=============================================  ===============  ===============
virus power, partition (``power_mw``)          24.49 mW         19.98 mW
virus power, top (``power_mw``)                214.7 mW         178.0 mW
the top's own cells (top less 8 partitions)    18.8 mW          18.2 mW
leakage at TT, partition cells (SRAMs aside)   35.2 uW          12.8 uW
leakage at TT, the top's own cells             122.0 uW         48.7 uW
partition setup, hold (sign-off)               +22.3, +13.8 ps  +17.6, +7.5 ps
top setup, hold (sign-off)                     +42.7, +8.8 ps   +21.2, +15.1 ps
flat setup SS func                             +26.4 ps         +6.9 ps
flat hold FF func, shift                       +13.4, +10.5 ps  +10.1, +9.9 ps
core port registers from their mean, flat SS   20.2 ps          49.6 ps
drop, partition VDD, VSS                       0.160%, 0.143%   0.131%, 0.135%
drop, top VDD, VSS                             1.619%, 1.550%   1.325%, 1.267%
both levels at 1.25 times the power            2.22%            1.83%
cells, partition (hold buffers)                35,340 (1,662)   34,646 (714)
cells, top (hold buffers, spine repeaters)     32,872 (1,314,   32,580 (1,152,
                                               10,659)          10,689)
SLVT share, partition, top, block              5.7, 21.0, 7.3%  1.2, 5.1, 1.6%
partition utilization, routed                  55.9%            55.3%
die, partition and top                         11,678 and       the same
                                               134,779 um2
=============================================  ===============  ===============

Power counts each SRAM as ``power_mw`` does, at its Liberty power and again at
2.0 mW (``runs/power_breakdown.rst``). Leakage is the sign-off runs'
``leakage_power_mw``, less the SRAMs' 257.8 uW at the partition. The cells
and SLVT shares are those of ``make layout-targets`` in the run, which
reports both cell targets as open, since both stand in ``tb/pending``::

    OPEN cells (part): 34646 cells, target 34300, listed as targets:ahs_part:cells
    OPEN cells (top): 32580 cells, target 30500, listed as targets:ahs_top:cells

Hold buffers and spine repeaters are ``make repair-classes`` on the run's
build. BIST passed on the final netlists in the gate-level runs of both
levels, and the four-state reset run passed every register of the list. The
GDS check found 209 and 254 kit cells with the kit's shapes at the partition
and the top. Each level's drc drew its first seed's windows (36 of 126 and 274
of 1,368) and found nothing to judge.

``make power-breakdown POWER_FROM=<the run's build>`` splits the
partition's power of the run as ``runs/power_breakdown.rst`` splits release
1.0.1's, with 2.0 mW for each SRAM:

===========================  ==============  ============
partition group (mW)         release 1.0.1   release 1.1
===========================  ==============  ============
clock network                6.989           2.669
of it, register clock pins   4.722           1.501
registers                    0.771           0.755
combinational logic          1.340           1.311
hold buffers                 0.320           0.218
port and other repair cells  1.090           1.045
SRAMs                        4.000           4.000
total                        14.511          9.999
===========================  ==============  ============

What the figures show
---------------------

The partition's power fell by 4.5 mW, of which the queue's clock gates took
4.26 mW, and the top's by 36.7 mW, eight times the partition's saving and
0.6 mW of the top's own. The partition's sign-off hold fell from +13.8 to
+7.5 ps, as the routed repair now pads to a margin of 10 ps on the flow's
extraction, which reads about 2 ps better than sign-off. Flat setup fell to
+6.9 ps on the mesh inputs into ``u_mesh_receive0``::

    u_mesh_receive0.in_msg[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1447.78 1440.88    6.90 (MET)

Their registers' leaves now hang one level higher in the top's tree, and
their input delay counts from a partition flop, whose arrival moved with the
partition's new views. The top's own trials on the release 1.0.1 views read
+26.8 ps there (``runs/ahs_top_mesh_input_hold.rst``).

Not checked or open
-------------------

- The partition's routed hold repair added 706 hold buffers of the kit's HB
  delay cells (HB1xp67 to HB4xp67), which the flow's list of cells kept out
  (``*xp*_ASAP7*``) bars elsewhere: the list is not applied in the routing
  session. The sign-off routing, LVS, electrical and slack checks passed with
  them, and the drc windows drawn found nothing.
- Both cell targets are missed (``tb/pending``).
- Drc windows: 417 of the top's 1,368 and 36 of the partition's 126 are
  drawn on these layouts (``runs/drc_coverage.rst``).

Release runs
------------

On the same build, ``signoff run signoff/ahs_part.toml -D build=build -j 4
--release`` and ``signoff run signoff/ahs_top.toml -D build=build -j 6
--release``, each with its own ``--out``, ran side by side from 21:35 with an
empty ``HOME``::

    SIGNOFF PASS ahs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ahs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's ended at 22:08:54 and the top's at 22:15:51. Beside them the
top's drc drew seed 2 (``runs/drc_coverage.rst``). ``bash .ci/run`` on a clean
clone of commit 21fe365 passed its 12 steps from 20:31 to 20:49.
