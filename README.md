# Donnerel-AHS

Donnerel-AHS is the address hazard scoreboard of one DDR5 channel's coherence
controller. It takes two credit-based 96-bit message streams from the mesh
stop, finds for each message the protocol engine that owns its line, and holds
the message in that engine's wait queue until the line's previous message has
completed, so that at most one message of a line is at its engine. It is built
in ASAP7 at 900 MHz as a top level with eight identical hardened partitions,
one per engine, each with a 24-entry table bank, 16 staging slots and a
128-message wait queue in two 128x64 SRAMs. The specification is
[doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![placed top](runs/ahs_top_layout.png)

The picture is the placed top (run 11 of
[runs/ahs_top_wire_estimate.rst](runs/ahs_top_wire_estimate.rst)): eight
partitions in two rows along the spine, and the density of the top's own cells
in the spine.

## Targets and results

The design is not signed off. It has been taken through placement at both
levels; clock trees, routing and the whole sign-off run are not done yet.
Figures come from commit 904fc6d and the runs named beside them.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, lines spread over banks | 200 messages per 100 cycles or more | 200 | testbench virus run, `make bench` |
| acceptance to the owner's queue | 9 cycles or fewer | 8 | testbench latency run |
| partition setup at SS after placement | about -55 ps or better | -11.9 ps (TNS -20.5 ps) | partition run 7, [runs/ahs_part_views.rst](runs/ahs_part_views.rst) |
| top setup at SS after placement | about -55 ps or better | -88.6 ps (TNS -2,175 ps) with the sign-off constraints, -88.6 ps (TNS -2,042 ps) with the flow's; open | top run 14, [runs/placed_modes.rst](runs/placed_modes.rst), [runs/ahs_top_wire_estimate.rst](runs/ahs_top_wire_estimate.rst) |
| hold at SS and FF after placement, both modes | met | met at both levels (3.1 ps worst, FF, top) | [runs/placed_modes.rst](runs/placed_modes.rst) |
| shift mode setup after placement | met | met at both levels | [runs/placed_modes.rst](runs/placed_modes.rst) |
| partition utilization | 54% | 54.0% | partition run 6, [runs/ahs_part_floorplan.rst](runs/ahs_part_floorplan.rst) |
| channels between partitions | 12 um or less | 8.1 um | [runs/ahs_top_floorplan.rst](runs/ahs_top_floorplan.rst) |
| SLVT share | 35% or less | 4.4% partition, 9.8% top | partition run 6, top run 14 |
| static IR drop, partition share | 0.3% | 0.17% (estimate, floorplan map) | [runs/ahs_part_ir.rst](runs/ahs_part_ir.rst) |
| static IR drop, top share | 2.1% | 1.09% VDD, 1.29% VSS (estimate, placed) | [runs/ahs_top_ir.rst](runs/ahs_top_ir.rst) |
| placed instances, partition | 22,000 planned, 44,000 limit | 33,809 and 1,769 taps | partition run 7 |
| placed instances, top | 16,000 planned, 32,000 limit | 31,629 and 9,338 taps | top run 14 |
| die | about 460 x 200 um planned | 562.1 x 236.5 um | [runs/ahs_top_floorplan.rst](runs/ahs_top_floorplan.rst) |

Placed timing rests on placement estimates with ideal clocks, the IR figures
on estimated activity, and all figures on the SRAM's typical-only Liberty, so
they are estimates.

## What is closed and what is open

Closed: the specification, interface and review table; the protocol models;
the RTL at full size (`ENTRIES` = 24); the testbench with twelve runs; the
constraints of both levels and modes; both levels placed on the designed
floorplan with scan chains stitched; the first power grids and IR maps; the
equivalence proof of the placed partition.

Open, each with its cause in the named record and in
[signoff/pending](signoff/pending):

- The top misses placed setup by 88.6 ps on a dispatch lane from the spine
  stage to the far end of `u_part4` and on the migration crossbar's grant,
  which returns to the home in the cycle of its request. A registered grant
  was tried and cleared the grant but not the worst slack
  ([runs/ahs_top_registered_grant.rst](runs/ahs_top_registered_grant.rst)).
- Both levels hold more cells than planned (the flops of the specified tables
  and queues), within the limits.
- Clock trees, routing, GDS, the partition's final abstract and the whole
  sign-off run at both levels.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks at both levels, the partition's
flow through global placement, the equivalence proof of its placed netlist,
the early sign-off of both levels, the floorplan check with its bad-input
cases, and the testbench's runs in the four-state simulator. Other targets:

| target | does |
|---|---|
| `make bench` | the testbench's twelve runs through the sign-off command |
| `make bench-four-state` | the same runs in the four-state simulator |
| `make part-place`, `make top-place` | synthesis, floorplan, power grid, scan and placement |
| `make part-views` | the partition's abstract and per-corner timing views |
| `make part-ir`, `make top-ir` | the first static IR maps |
| `make model` | the two protocol models (needs the rumur package; outside CI) |

Needed: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD,
Verilator, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `part/` the partition, `top/` the top level |
| `models/` | simulation models of the SRAM macro and the clock gate cell |
| `tb/` | the testbench and its reference model |
| `model/` | the protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement and picture scripts |
| `mk/`, `tools/` | make rules; everything that names the tools is under `tools/` |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `scripts/` | the floorplan check and the landing check |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, review table, models |
