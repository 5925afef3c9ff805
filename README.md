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

![routed top](runs/ahs_top_layout.png)

The picture is the routed top (run 34 of the top,
[runs/ahs_top_signoff.rst](runs/ahs_top_signoff.rst)): eight partitions in two
rows along the spine, which holds the top's own cells and wires.

## Targets and results

Both levels are signed off. `make signoff` on a clean checkout of commit
1ae0cad rebuilt both levels from the RTL to GDS and ran the sign-off command
on each: the partition's whole run ended with SIGNOFF PASS (29 passed,
[runs/ahs_part_signoff.rst](runs/ahs_part_signoff.rst)), and then the top's,
whose levels check read that run on the same GDS, with SIGNOFF PASS (29
passed, [runs/ahs_top_signoff.rst](runs/ahs_top_signoff.rst)). Flat timing,
the virus drop maps and the project's own checks passed in the same run, 9
steps of 9. Figures come from that run of commit 1ae0cad unless a row names
another.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, lines spread over banks | 200 messages per 100 cycles or more | 200 | testbench virus run |
| acceptance to the owner's queue | 9 cycles or fewer | 8 | testbench latency run |
| setup at SS, flat across both levels | met in every mode | +14.6 ps functional, +4,495.9 ps shift | `make flat-timing`, [runs/ahs_top_signoff.rst](runs/ahs_top_signoff.rst) |
| hold at SS and FF, flat across both levels | met in every mode | +25.4 ps at SS, +5.1 ps functional and +0.2 ps shift at FF | `make flat-timing` |
| partition setup and hold, sign-off | met | +8.2 ps and +12.3 ps | [runs/ahs_part_signoff.rst](runs/ahs_part_signoff.rst) |
| top setup and hold, sign-off (partitions by their views) | met | +22.8 ps and +12.7 ps, slack items 36 of 36 | [runs/ahs_top_signoff.rst](runs/ahs_top_signoff.rst) |
| clock arrival at the top's port registers, flat | within 55.6 ps of the mean | 22.8 ps at SS | `make flat-timing` |
| static IR drop at the virus power, partition share | 0.3% per rail | 0.209% VDD, 0.220% VSS | [runs/ahs_part_signoff.rst](runs/ahs_part_signoff.rst) |
| static IR drop at the virus power, top share | 2.1% per rail | 1.66% VDD, 1.57% VSS at 217.9 mW | [runs/ahs_top_signoff.rst](runs/ahs_top_signoff.rst) |
| SLVT share | 35% of instances or less | 6.9% partition, 18.3% top, 8.3% whole block | `make layout-targets` |
| partition utilization | 54% | 54.0% placed, 57.0% routed with the tree and repair | `make layout-targets`, [runs/ahs_part_layout.rst](runs/ahs_part_layout.rst) |
| channels between partitions | 12 um or less | 8.1 um | `make layout-targets` |
| placed instances, partition | 22,000 planned | 36,824 cells and 2 SRAMs, with 1,769 taps | [runs/ahs_part_layout.rst](runs/ahs_part_layout.rst) |
| placed instances, top | 16,000 planned | 40,776 cells, 22,570 of them repair buffers, with 9,494 taps | [runs/ahs_top_signoff.rst](runs/ahs_top_signoff.rst) |
| die | about 460 x 200 um planned | 562.14 x 239.76 um | `make layout-targets` |
| DRC and LVS | clean | no violation and LVS clean at both levels, on the drawn windows (36 of 126 and 274 of 1,368) | sign-off runs |

Timing and drop rest on the SRAM's typical-only Liberty and on 2.0 mW per
SRAM, so the figures that touch the SRAMs are estimates. The top's own
sign-off times the partitions by their Liberty views; flat timing is the one
that counts for the top.

## What is closed and what is open

Closed: the specification, interface and review table (DR-1 to DR-21, D-1
to D-6); the protocol models; the RTL at full size (`ENTRIES` = 24), frozen;
the testbench with twelve runs, 100% of the partition's lines and over 97% of
its branches; both levels laid out to GDS on the designed floorplan, with
scan chains, clock trees, routing on M1 to M6 and M1 to M7, fill, and the
partition's abstract and one timing view for each corner; the whole sign-off
run of each level (SIGNOFF PASS at both); flat timing in both modes at both
corners; the project's own scan, reset and layout checks on the final
layouts; `make signoff` end to end from a clean checkout, which repeats both
levels' netlists, DEF and parasitics byte for byte.

Open, each with its cause in the named record:

- The second grid, with straps and vias over the virus run's hot spots, and the
  partition's clock tree built with the table bank's region off, are in the
  flow's scripts but not yet laid out; its drop maps and figures will come from the
  next sign-off run, and until then the figures above are the first grid's
  ([runs/ir_hot_spots.rst](runs/ir_hot_spots.rst)).
- The drc check draws 36 of a die's windows or a fifth, whichever is more
  (36 of 126 in the partition, 274 of 1,368 at the top). The partition's M4 spacing markers
  beside its SRAM's pins were found only by the top's draw; two more draws of
  the partition's windows (`--seed 2` and `3`) found none. Windows drawn by
  none of the runs are not checked.
- The top holds 40,776 placed cells of its own against 16,000 planned, and
  22,570 of them are repair buffers, most of them hold buffers on the short
  scan paths between the top's flops, since the chains are stitched before the
  clock tree ([runs/ahs_top_routing.rst](runs/ahs_top_routing.rst)). The
  partition holds 36,824 against 22,000 planned, the flops of the specified
  tables and queues. The sign-off size check, which holds the synthesized
  netlist to its limit, passes at both levels.
- Flat hold in the shift mode at FF is met by +0.2 ps, on a capture path that
  is timed since `scan_en` is free in the shift mode; the functional mode
  keeps +5.1 ps.
- The die is 562.14 x 239.76 um against about 460 x 200 um planned, from the
  larger partitions and a spine of 52.38 um that routing needed.
- The spine register stage (D-5) and the partitions' clock trunk changed the
  architecture after placement. Their review rows are the project's own.
- Mutant survivors: the partition's two of 30 and one of 20 in control
  logic and the top's one of 30 and one of 20 are listed in the sign-off
  report, each argued in [runs/landing_check.rst](runs/landing_check.rst)
  and [runs/bench_bist_fault_full_queue.rst](runs/bench_bist_fault_full_queue.rst),
  none proved.
- No grid change was needed, so the virus drop maps stand for the grid before
  and after a change. The hand-off takes the maps before the change from
  `runs/<level>_virus_ir_vdd_before.png` and `_vss_before.png`, which are not
  yet committed, so `make handoff` stops on them after writing every other
  view ([runs/handoff.rst](runs/handoff.rst)).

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
