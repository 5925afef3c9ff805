Top: threshold recovery on the routed layout
============================================

The top of release 1.0.1 had 6,902 SLVT cells, 21.0% of its 32,872. Placement
leaves 5.3% of its cells SLVT, and the setup repair after the tree and on the
global routes takes the rest, while slack is read on estimated wires::

    cts.log  [INFO RSZ-0051] Resized 17706 instances: 6290 up, 0 up match, 4544 down, 6872 VT
    grt.log  [INFO RSZ-0051] Resized 10335 instances: 2017 up, 0 up match, 3453 down, 4865 VT

On the routed layout most of these cells sit on paths with slack to spare:
of the 6,635 SLVT cells outside the clock tree whose paths keep more than
40 ps of setup, 5,226 moved to LVT with no end losing its floor.

Fix
---

Before the final report, ``flow/ahs_top/threshold_recovery.tcl`` extracts the
routed layout's parasitics and swaps each cell's master for the next higher
threshold, SLVT to LVT and then LVT to RVT. The flavours share footprint and
pins in ASAP7, so no wire is touched and the final report extracts the same
wires again. Candidates are the cells that drive a signal outside the clock
tree, ordered by the setup slack through them, in batches of 400. After each
batch the design is timed again at both corners. A batch stays only if no end
falls under 40 ps of setup (``THRESHOLD_SETUP_FLOOR_PS``) or 10 ps of hold
(``THRESHOLD_HOLD_FLOOR_PS``) that met it before, and no end already under a
floor gets worse. A batch that fails is halved until its parts pass or hold
eight cells or fewer. The clock tree's cells, its muxes and the balance with the
partitions are left as built (``runs/ahs_top_clock_tree.rst``). In the run
below the stage took 117 s on 6 threads::

    [INFO FLW-0990] threshold recovery from setup 28.3 ps and hold 2.5 ps, 36 ends under 40 ps of setup, 69 under 10 ps of hold
    [INFO FLW-0991] 5226 of 6635 SL cells moved to L, setup 28.2 ps, hold 2.5 ps
    [INFO FLW-0991] 3236 of 10664 L cells moved to R, setup 28.2 ps, hold 2.5 ps

Run
---

Run 6 is commit c0556ae laid out from synthesis in the build folder
``/var/cache/ahs/build-top`` on the partition views of the release 1.0.1
build, with ``make top-final top-bumps PART_VIEWS_GIVEN=1
TOP_LAYOUT_CORES=6``. Up to detailed routing it is run 0 of
``runs/ahs_top_spine_repeaters.rst`` (the unchanged flow), which gave release
1.0.1's figures to the cell. The checks were ``make layout-targets``, ``make
-j 2 flat-timing CHECKS_THREADS=1``, ``make repair-classes`` on the sign-off
parasitics of run 6, and ``signoff run signoff/ahs_top.toml -D build=build -j
4 --only slack,electrical`` with ``--out build/signoff/top_slack0`` and
``top_slack6``.

=========================================  ==================  ==================
figure                                     run 0 (1.0.1)       run 6
=========================================  ==================  ==================
cells of the top                           32,872              32,872
SLVT cells of the top                      6,902 (21.0%)       1,676 (5.1%)
SLVT share of the block                    7.3%                5.6%
hold buffers (mesh inputs)                 1,314 (1,107)       1,314 (1,107)
spine repeaters                            10,659              10,659
sign-off setup, worst (ps)                 +42.7               +26.4
sign-off hold, worst (ps)                  +8.8                +8.8
flat setup, func SS (ps)                   +26.4 [#]_          +26.5
flat hold, func FF and shift FF (ps)       +13.4, +10.5 [#]_   +13.4, +10.5
port registers from their mean, SS / FF    --                  20.2 / 16.5 ps
global-route overflow (tracks)             1                   1
top's own power, estimate (mW)             23.4                22.7
=========================================  ==================  ==================

.. [#] release 1.0.1's flat timing (``runs/release_1_0_1.rst``) of the same
   layout; flat timing was not run again on run 0
.. [#] as above

Every check passed: the four flat timing sessions, both slack and electrical
at sign-off (36 of 36 and 13 of 13 items) and every layout target. The
sign-off's worst setup path moved from the mesh input ``mesh1_msg[51]`` to a
crossbar path from ``u_part0`` to ``u_part3`` through the top's repeaters,
which sign-off read at 42.7 ps or more before and at 26.4 ps after. The
recovery keeps any end that the flow's extraction reads at 40 ps or more
above 40 ps, so the two extractions differ by about 14 ps on that path. Flat timing, which counts
for the top, is unchanged.

The power figures are an estimate of the top's own cells only, with the
typical libraries, the routed parasitics and an input activity of 0.2
(``report_power`` in a session of its own), not the virus run's power of the
sign-off, which another run makes. Leakage fell from 0.159 to 0.075 mW,
internal power from 10.3 to 10.0 mW and switching from 12.9 to 12.6 mW.

With the mesh input leaves of ``runs/ahs_top_mesh_input_hold.rst`` (run 8,
commit 41b119b) the same stage moved 5,737 of 6,824 SLVT cells to LVT and
3,893 of 11,648 LVT cells to RVT. That layout holds 1,325 SLVT cells of
32,732 (4.0%), its sign-off reads +27.0 ps of setup and +8.2 ps of hold, and
its own power estimate is 22.6 mW.

Not checked
-----------

Only the slack and electrical checks of sign-off ran, so the virus power, the
IR drop and the other checks of the changed cells were not run. The 1,676
SLVT cells left include the clock tree's 243 buffers, the 142 port buffers of
the mesh inputs, and cells on paths under 40 ps or in batches that failed. No
cell was resized down, and the clock tree's SLVT buffers stay as the balance
with the partitions needs them.
