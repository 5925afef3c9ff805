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
[doc/interface.rst](doc/interface.rst), and chip integration is described in
[doc/integration.rst](doc/integration.rst).

![routed top](runs/ahs_top_layout.png)

The picture is the routed top of release 1.0
([runs/ahs_top_signoff.rst](runs/ahs_top_signoff.rst)): eight partitions in two
rows along the spine, which holds the top's own cells and wires.

## Release 1.0

Release 1.0 is the design of commit 4202bdf. `make signoff` on a clean checkout
of that commit rebuilt both levels from the RTL to GDS, ran the sign-off
command on the partition and then on the top, and ended with SIGNOFF PASS at
both levels and every one of the project's own checks passing, «STEPS»
([runs/release_1_0.rst](runs/release_1_0.rst)). The figures below come from that
run unless a row names another. Later commits change only records, documents,
test inputs and the mutant proof rules in `tools/`.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, lines spread over banks | 200 messages per 100 cycles or more | 200 | testbench virus run |
| acceptance to the owner's queue | 9 cycles or fewer | 8 | testbench latency run |
| setup at SS, flat across both levels | met in every mode | «FLAT_SETUP» | `make flat-timing` |
| hold at SS and FF, flat across both levels | met in every mode | «FLAT_HOLD» | `make flat-timing` |
| partition setup and hold, sign-off | met | +21.9 ps and +13.8 ps | [runs/ahs_part_signoff.rst](runs/ahs_part_signoff.rst) |
| top setup and hold, sign-off (partitions by their views) | met | «TOP_SLACK» | [runs/ahs_top_signoff.rst](runs/ahs_top_signoff.rst) |
| clock arrival at the top's port registers, flat | within 55.6 ps of the mean | «PORT_SKEW» | `make flat-timing` |
| static IR drop at the virus power, partition share | 0.3% per rail | 0.160% VDD, 0.140% VSS at 24.53 mW | [runs/ahs_part_signoff.rst](runs/ahs_part_signoff.rst) |
| static IR drop at the virus power, top share | 2.1% per rail | «TOP_IR» | [runs/ahs_top_signoff.rst](runs/ahs_top_signoff.rst) |
| static IR drop at 1.25 times the virus power | 3% per rail, both levels together | «IR_125» | sign-off runs |
| SLVT share | 35% of instances or less | «SLVT» | `make layout-targets` |
| partition utilization | 54% | «UTIL» | `make layout-targets` |
| channels between partitions | 12 um or less | «CHANNELS» | `make layout-targets` |
| die area | 11,700 um2 partition, 137,600 um2 top | 11,678 um2 (131.868 x 88.560 um), «TOP_DIE» | sign-off goals |
| placed instances, partition | 22,000 planned | 35,510 cells and 2 SRAMs, 1,685 of them hold buffers | [runs/ahs_top_repair.rst](runs/ahs_top_repair.rst) |
| placed instances, top | 16,000 planned | «TOP_CELLS» | [runs/ahs_top_repair.rst](runs/ahs_top_repair.rst) |
| DRC and LVS | clean | «DRC» | sign-off runs, [runs/drc_coverage.rst](runs/drc_coverage.rst) |
| BIST | passes on the final netlists | every SRAM passes in the gate-level runs, and the faulty SRAM fails in every partition | sign-off gate-level runs |

Timing and drop rest on the SRAM's typical-only Liberty and on 2.0 mW per
SRAM, so the figures that touch the SRAMs are estimates. The top's own
sign-off times the partitions by their Liberty views; flat timing is the one
that counts for the top.

## What is closed and what is open

Closed: the specification, interface and review table (DR-1 to DR-21, D-1
to D-6); the protocol models; the RTL at full size (`ENTRIES` = 24), frozen;
the testbench with twelve runs, among them a run that fills one queue to 128
messages and one in which BIST must fail on a faulty SRAM in every partition
([runs/bench_bist_fault_full_queue.rst](runs/bench_bist_fault_full_queue.rst));
both levels laid out to GDS on the designed floorplan, with the scan chains
stitched again by clock leaf after the tree, a planned scan_en tree at the top
and hold mended where it fails ([runs/ahs_top_repair.rst](runs/ahs_top_repair.rst)),
the second grid over the virus run's hot spots
([runs/ir_hot_spots.rst](runs/ir_hot_spots.rst)), routing on M1 to M6 and M1
to M7, fill, and the partition's abstract and one timing view for each corner;
the partition's whole sign-off run (SIGNOFF PASS); the hand-off views
(`make handoff`, [runs/handoff.rst](runs/handoff.rst)).

The design is not signed off. «OPEN_INTRO»

Open, each with its cause in the named record:

«OPEN_LIST»

## RTL freeze

The RTL is frozen at commit b233ca0. A later change to `rtl/` needs a
reason from a report, a review or a failing test, written in its commit and in
`runs/`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels, the
partition's flow through global placement, the equivalence proof of its placed
netlist, the early sign-off of both levels, the floorplan check, the layout
and flat-timing checks on their bad inputs, the scan shift and reset runs of
the placed netlists and of their broken copies, and the testbench's runs in the
four-state simulator. `make signoff` rebuilds both levels from the checkout to
GDS, runs the sign-off command on the partition and then on the top, draws the
virus IR maps, writes the hand-off views and runs the project's own checks; the
design is signed off only when it ends with SIGNOFF PASS at both levels and
every check passed (`SIGNOFF_JOBS` sets the sign-off command's parallel jobs, 4 by default, and
`SIGNOFF_RECORD` names the levels whose figures go to `runs/signoff.csv`;
the other levels' figures are compared with the rows there).

Results go to `$(BUILD)`, by default `build/`, made by hand as a link to a
folder outside the checkout. Each stage of the flow depends on a stamp in
`$(BUILD)/stamps` that holds the checksums of its inputs and its settings
([mk/stamps.mk](mk/stamps.mk)); the stamp is written again only when one of
them changes, so a stage is redone when an input's content changes, not when
only its date does, and each stage starts from the database that the stage
before it saved. Other targets:

| target | does |
|---|---|
| `make bench` | the testbench's twelve runs through the sign-off command |
| `make bench-four-state` | the same runs in the four-state simulator |
| `make part-final`, `make top-final` | each level from synthesis through the tree, routing and fill to the final report and GDS |
| `make part-views` | the partition's abstract and a timing view for each corner |
| `make flat-timing` | timing of both levels' final netlists and parasitics together, every mode and corner |
| `make layout-targets` | SLVT share, utilization, sizes and channels from the final layouts |
| `make repair-classes` | every buffer added after synthesis at both levels, classed by the path it serves, from the final layouts of `REPAIR_FROM` (by default `$(BUILD)`), and `make repair-classes-fails` runs it on bad inputs ([runs/repair_buffers.rst](runs/repair_buffers.rst)) |
| `make gate-checks` | scan shift through every chain and the four-state reset run, on the final netlists |
| `make top-bumps` | the bump feed points of the top's drop analysis, from its routed layout |
| `make handoff` | the hand-off views of both levels in `$(BUILD)/handoff` (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode and corner, virus IR maps), from the signed-off results alone ([doc/integration.rst](doc/integration.rst)) |
| `make model` | the two protocol models (needs the rumur package; outside CI) |

Needed: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD,
KLayout, Verilator, and the synthesis, layout, simulation and equivalence
tools that [tools/README.rst](tools/README.rst) names with their versions.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `part/` the partition, `top/` the top level |
| `models/` | simulation models of the SRAM macro and the clock gate cell |
| `tb/` | the testbench and its reference model; `tb/gates/` the scan and reset harnesses |
| `model/` | the protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and picture scripts |
| `mk/`, `tools/` | make rules; everything that names the tools is under `tools/` |
| `signoff/` | sign-off configurations, the locked limits, the bump feed points and the open items |
| `scripts/` | the project's own checks, `make ci` and `make signoff` |
| `tests/cases/` | bad inputs of the project's checks, all written here |
| `runs/` | the table of runs, the sign-off record and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, review table, models |
