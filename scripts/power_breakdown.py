#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path


class InputError(Exception):
    pass


def fail(level, reason):
    print(f"FAIL power breakdown {level}: {reason}")
    sys.exit(1)


def read_table(path, columns, numeric):
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"missing input {path}")
    rows = []
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[: len(columns)] != columns:
            raise InputError(f"{path} does not start with the columns {' '.join(columns)}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"line {number} of {path} can't be parsed: {line.strip()[:80]}")
            row = dict(zip(header, fields))
            for name in numeric:
                if row[name] == "-":
                    row[name] = None
                    continue
                try:
                    row[name] = float(row[name])
                except ValueError:
                    raise InputError(f"line {number} of {path} can't be parsed: {name} is '{row[name]}'")
                if not math.isfinite(row[name]) or row[name] < 0:
                    raise InputError(f"line {number} of {path} can't be parsed: {name} is '{row[name]}'")
            rows.append(row)
    if not rows:
        raise InputError(f"{path} lists nothing")
    return rows


def read_json(path):
    if not path.is_file():
        raise InputError(f"missing input {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path} can't be parsed: {error}")


def figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise InputError(f"{path} has no figure {name}")
    return float(value)


def rst_table(header, rows):
    text = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(header[i]), *(len(row[i]) for row in text)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header[i].ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in text:
        cells = [row[0].ljust(widths[0])] + [row[i].rjust(widths[i]) for i in range(1, len(row))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.1f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def threshold(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else None


def family(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["part", "top"])
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--instances", type=Path)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--cells", required=True, type=Path)
    parser.add_argument("--nets", required=True, type=Path)
    parser.add_argument("--gates", required=True, type=Path)
    parser.add_argument("--members", required=True, type=Path)
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--partition-report", type=Path)
    parser.add_argument("--tolerance-pct", type=float, default=3.0)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    level = arguments.level
    try:
        run(arguments)
    except InputError as error:
        fail(level, error)


def run(arguments):
    level = arguments.level
    instances_path = arguments.instances or arguments.signoff / "power" / "instances.tsv"
    report_path = arguments.report or arguments.signoff / "report.json"

    # inputs
    power_columns = ["internal_w", "switching_w", "leakage_w"]
    signoff_rows = read_table(instances_path, ["instance", "cell"] + power_columns + ["total_w"],
                              power_columns + ["total_w"])
    cells = read_table(arguments.cells, ["instance", "cell", "kind"] + power_columns,
                       power_columns + ["clock_density", "ungated_internal_w", "ungated_switching_w"])
    nets = read_table(arguments.nets, ["net", "driver", "wire_f", "pins_f"], ["wire_f", "pins_f"])
    gates = read_table(arguments.gates, ["gate", "clock_density", "gated_density"],
                       ["clock_density", "gated_density", "gated_duty", "enable_density", "enable_duty"])
    members = read_table(arguments.members, ["instance", "cell", "group", "class", "unit"], [])
    report = read_json(report_path)
    power_mw = figure(report, report_path, "power_mw")
    from_ns = figure(report, report_path, "bench_virus_from_ns")
    to_ns = figure(report, report_path, "bench_virus_to_ns")
    if not arguments.limits.is_file():
        raise InputError(f"missing input {arguments.limits}")
    try:
        limits = tomllib.loads(arguments.limits.read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{arguments.limits} can't be parsed: {error}")
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    partition_mw = None
    if level == "top":
        if arguments.partition_report is None:
            raise InputError("the partition's report is not named")
        partition_mw = figure(read_json(arguments.partition_report), arguments.partition_report, "power_mw")

    signoff = {row["instance"]: row for row in signoff_rows}
    by_name = {row["instance"]: row for row in cells}
    member = {row["instance"]: row for row in members}
    for row in signoff_rows:
        total = sum(row[name] for name in power_columns)
        if abs(total - row["total_w"]) > 1e-9 + 1e-6 * total:
            raise InputError(f"{instances_path}: {row['instance']} totals {row['total_w']} against {total}")

    # the re-run against the sign-off run, cell by cell
    unmatched = [row["instance"] for row in cells if row["instance"] not in signoff]
    if unmatched:
        raise InputError(f"{len(unmatched)} cells of the re-run are not in {instances_path}, such as {unmatched[0]}")
    powered = [name for name, row in signoff.items() if row["total_w"] > 0]
    names = {row["instance"] for row in cells}
    left_out = [name for name in powered if name not in names]
    if left_out:
        raise InputError(f"{len(left_out)} cells with power in {instances_path} are not in the re-run, such as {left_out[0]}")
    deviations = sorted(((abs(sum(row[name] for name in power_columns) - signoff[row["instance"]]["total_w"]),
                          row["instance"]) for row in cells if row["kind"] != "block" or row["cell"] in macro_mw),
                        reverse=True)
    rerun_total = sum(sum(row[name] for name in power_columns) for row in cells)
    signoff_total = sum(row["total_w"] for row in signoff_rows if row["cell"] not in {cell["cell"] for cell in cells if cell["kind"] == "block"} or row["cell"] in macro_mw)

    # macros
    # The sign-off figure charges each macro its Liberty power and then adds [power.macro_mw] for it,
    # so an SRAM counts twice there. The tables take each SRAM at its [power.macro_mw] figure alone.
    srams = [row for row in cells if row["kind"] == "block" and row["cell"] in macro_mw]
    partitions = [row for row in cells if row["kind"] == "block" and row["cell"] not in macro_mw]
    if level == "part" and partitions:
        raise InputError(f"{partitions[0]['cell']} is a block without a figure in [power.macro_mw]")
    if level == "top" and not partitions:
        raise InputError("the top holds no partition")
    sram_liberty = sum(sum(row[name] for name in power_columns) for row in srams)
    sram_added = sum(macro_mw[row["cell"]] for row in srams) * 1e-3
    partition_rerun = sum(sum(row[name] for name in power_columns) for row in partitions)
    partition_added = len(partitions) * partition_mw * 1e-3 if level == "top" else 0.0
    # A partition's own Liberty view may carry some power, which sign-off replaces by the partition's run.
    counted_total = rerun_total - partition_rerun + sram_added + partition_added
    difference_pct = 100.0 * (counted_total * 1e3 - power_mw) / power_mw

    # clock wires against the pins they drive
    wire_share = {}
    for row in nets:
        total = row["wire_f"] + row["pins_f"]
        if row["driver"] != "-" and total > 0:
            wire_share[row["driver"]] = row["wire_f"] / total

    # clock gates
    gate_running = {}
    for row in gates:
        gate_running[row["gate"]] = row["clock_density"]

    # groups
    groups = collections.OrderedDict()
    for name in ["clock buffers and inverters", "clock gates", "clock wires", "clock pin loads",
                 "register clock pins", "registers", "combinational logic", "hold buffers",
                 "spine repeaters", "port buffers", "other repair buffers", "control trees", "SRAMs",
                 "partitions"]:
        groups[name] = {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "fixed": 0.0}

    def add(group, internal=0.0, switching=0.0, leakage=0.0, fixed=0.0, count=1):
        entry = groups[group]
        entry["cells"] += count
        entry["internal"] += internal
        entry["switching"] += switching
        entry["leakage"] += leakage
        entry["fixed"] += fixed

    units = collections.defaultdict(lambda: {"cells": 0, "registers": 0.0, "clock_pins": 0.0, "logic": 0.0})
    vt = collections.defaultdict(lambda: {"cells": 0, "leakage": 0.0, "total": 0.0})
    below = collections.defaultdict(lambda: {"registers": 0, "actual": 0.0, "ungated": 0.0})
    chain = re.compile(r"u_queue\.(entry_tag|is_tail|has_next|next_index)\[")
    repair_classes = collections.defaultdict(lambda: {"cells": 0, "total": 0.0})
    clock_types = collections.defaultdict(lambda: {"cells": 0, "internal": 0.0, "wire": 0.0, "pins": 0.0})
    clock_places = collections.defaultdict(lambda: {"cells": 0, "types": collections.Counter(), "internal": 0.0,
                                                    "wire": 0.0, "pins": 0.0})
    ungated = collections.defaultdict(lambda: {"registers": 0, "clock_pins": 0.0, "changes": 0.0, "bound": 0.0})
    clock_classes = 0
    for row in cells:
        name, kind = row["instance"], row["kind"]
        internal, switching, leakage = (row[column] for column in power_columns)
        info = member.get(name)
        if info is None:
            raise InputError(f"{name} is not in {arguments.members}")
        if kind == "block":
            if row["cell"] in macro_mw:
                add("SRAMs", fixed=macro_mw[row["cell"]] * 1e-3)
            else:
                add("partitions", fixed=partition_mw * 1e-3)
            continue
        total = internal + switching + leakage
        threshold_name = threshold(row["cell"])
        if threshold_name is None:
            raise InputError(f"{name}: the cell {row['cell']} has no threshold suffix")
        vt[threshold_name]["cells"] += 1
        vt[threshold_name]["leakage"] += leakage
        vt[threshold_name]["total"] += total
        if info["group"] == "clock" and kind not in ("clock", "clock gate"):
            raise InputError(f"{name} is in the repair classes' clock tree but not on the clock network")

        if kind in ("clock", "clock gate"):
            clock_classes += info["group"] == "clock"
            share_of_wire = wire_share.get(name, 0.0)
            add("clock gates" if kind == "clock gate" else "clock buffers and inverters", internal, 0.0, leakage)
            place = "below a gate" if row["gate"] != "-" else f"{row['output']}, ungated"
            if kind == "clock gate":
                place = "clock gates"
            entry = clock_places[place]
            entry["cells"] += 1
            entry["types"][re.sub(r"_ASAP7_75t", "", row["cell"])] += 1
            entry["internal"] += internal + leakage
            entry["wire"] += switching * share_of_wire
            entry["pins"] += switching * (1.0 - share_of_wire)
            cell_type = re.sub(r"_ASAP7_75t", "", row["cell"])
            clock_types[cell_type]["cells"] += 1
            clock_types[cell_type]["internal"] += internal + leakage
            clock_types[cell_type]["wire"] += switching * share_of_wire
            clock_types[cell_type]["pins"] += switching * (1.0 - share_of_wire)
            add("clock wires", switching=switching * share_of_wire, count=0)
            add("clock pin loads", switching=switching * (1.0 - share_of_wire), count=0)
            gate_name = name if kind == "clock gate" else row["gate"]
            if gate_name != "-":
                entry = below[gate_name]
                if kind == "clock gate":
                    entry["actual"] += switching
                    entry["ungated"] += row["ungated_switching_w"]
                else:
                    entry["actual"] += internal + switching
                    entry["ungated"] += row["ungated_internal_w"] + row["ungated_switching_w"]
            continue

        if kind == "register":
            running = gate_running.get(row["gate"], row["clock_density"]) if row["gate"] != "-" else row["clock_density"]
            clock_pin = row["ungated_internal_w"] * (row["clock_density"] / running if running else 0.0)
            clock_pin = min(clock_pin, internal)
            add("register clock pins", internal=clock_pin, count=0)
            add("registers", internal - clock_pin, switching, leakage)
            unit = info["unit"] if info["unit"] != "-" else "other"
            if chain.match(name):
                unit = "u_queue chains"
            units[unit]["cells"] += 1
            units[unit]["registers"] += internal - clock_pin + switching + leakage
            units[unit]["clock_pins"] += clock_pin
            if row["gate"] != "-":
                entry = below[row["gate"]]
                entry["registers"] += 1
                entry["actual"] += clock_pin
                entry["ungated"] += row["ungated_internal_w"]
            elif row["clock_density"]:
                changes = min(1.0, float(row["output"]) / (row["clock_density"] / 2))
                entry = ungated[unit]
                entry["registers"] += 1
                entry["clock_pins"] += clock_pin
                entry["changes"] += changes
                entry["bound"] += clock_pin * (1.0 - changes)
            continue

        group = info["group"]
        label = info["class"]
        if group != "-":
            repair_classes[f"{group}: {label}"]["cells"] += 1
            repair_classes[f"{group}: {label}"]["total"] += total
        if group == "hold":
            add("hold buffers", internal, switching, leakage)
        elif group == "design" and label.startswith("spine repeaters"):
            add("spine repeaters", internal, switching, leakage)
        elif group == "design" and re.fullmatch(r".+ (inputs|outputs)", label) and label != "SRAM inputs":
            add("port buffers", internal, switching, leakage)
        elif group == "design":
            add("other repair buffers", internal, switching, leakage)
        elif group == "tree":
            add("control trees", internal, switching, leakage)
        else:
            add("combinational logic", internal, switching, leakage)
            unit = info["unit"] if info["unit"] != "-" else "other"
            units[unit]["cells"] += 1
            units[unit]["logic"] += total

    group_total = sum(entry["internal"] + entry["switching"] + entry["leakage"] + entry["fixed"]
                      for entry in groups.values())
    expected_total = rerun_total - sram_liberty - partition_rerun + sram_added + partition_added
    if abs(group_total - expected_total) > 1e-9 + 1e-6 * expected_total:
        raise InputError(f"the groups add up to {mw(group_total)} mW against {mw(expected_total)} mW")

    # tables
    lines = [f"Power of {level}, TT, virus run's window {from_ns:.0f} to {to_ns:.0f} ns, from {arguments.signoff}", ""]
    clock_names = ["clock buffers and inverters", "clock gates", "clock wires", "clock pin loads", "register clock pins"]
    clock_total = sum(groups[name]["internal"] + groups[name]["switching"] + groups[name]["leakage"] for name in clock_names)
    rows = []
    for name, entry in groups.items():
        total = entry["internal"] + entry["switching"] + entry["leakage"] + entry["fixed"]
        if name in ("SRAMs", "partitions", "spine repeaters") and not total and not entry["cells"]:
            continue
        if entry["fixed"]:
            rows.append([name, entry["cells"], "-", "-", "-", mw(total), share(total, group_total)])
        else:
            rows.append([name, entry["cells"] if entry["cells"] else "-", mw(entry["internal"]), mw(entry["switching"]),
                         mw(entry["leakage"]), mw(total), share(total, group_total)])
        if name == "register clock pins":
            rows.append(["clock network", "-", "-", "-", "-", mw(clock_total), share(clock_total, group_total)])
    totals = [sum(groups[name][column] for name in groups) for column in ("internal", "switching", "leakage")]
    rows.append(["total", sum(entry["cells"] for entry in groups.values()), *(mw(value) for value in totals),
                 mw(group_total), "100.0"])
    lines += ["Groups (mW)", "", rst_table(["group", "cells", "internal", "switching", "leakage", "total", "share (%)"], rows), ""]
    if srams:
        lines.append(f"SRAMs at {', '.join(f'{cell} {value} mW' for cell, value in macro_mw.items())} each; their Liberty "
                     f"gives {mw(sram_liberty)} mW for {len(srams)}, which the table leaves out.")
    if level == "top":
        lines.append(f"Each of the {len(partitions)} partitions at {partition_mw:.3f} mW, the power_mw of its own sign-off run.")
    lines.append(f"Clock cells found from the clock ports: {groups['clock buffers and inverters']['cells'] + groups['clock gates']['cells']}, "
                 f"of which {clock_classes} are the repair classes' clock tree.")
    lines.append("")

    # thresholds
    rows = []
    leak_total = sum(entry["leakage"] for entry in vt.values())
    cell_total = sum(entry["cells"] for entry in vt.values())
    for name in ("SLVT", "LVT", "RVT"):
        entry = vt[name]
        rows.append([name, entry["cells"], share(entry["cells"], cell_total), f"{entry['leakage'] * 1e6:.2f}",
                     share(entry["leakage"], leak_total), mw(entry["total"])])
    rows.append(["total", cell_total, "100.0", f"{leak_total * 1e6:.2f}", "100.0", mw(sum(entry["total"] for entry in vt.values()))])
    lines += ["Leakage by threshold (standard cells)", "",
              rst_table(["threshold", "cells", "cells (%)", "leakage (uW)", "leakage (%)", "total (mW)"], rows), ""]

    # units
    rows = []
    unit_total = 0.0
    for name, entry in sorted(units.items(), key=lambda item: -(item[1]["registers"] + item[1]["clock_pins"] + item[1]["logic"])):
        total = entry["registers"] + entry["clock_pins"] + entry["logic"]
        unit_total += total
        label = {"SRAM": "SRAM inputs", "g_sram": "SRAM wrappers", "u_part": "partition inputs",
                 "other": "other (unnamed, no unit reached)"}.get(name, name)
        rows.append([label, entry["cells"], mw(entry["registers"]), mw(entry["clock_pins"]), mw(entry["logic"]), mw(total)])
    shared = [("clock tree (buffers, gates, wires)", clock_total - groups["register clock pins"]["internal"]),
              ("spine repeaters", sum(groups["spine repeaters"][column] for column in ("internal", "switching", "leakage"))),
              ("other repair buffers" if groups["spine repeaters"]["cells"] else "repair buffers", sum(groups[name]["internal"] + groups[name]["switching"] + groups[name]["leakage"]
                                           for name in ("hold buffers", "port buffers", "other repair buffers", "control trees"))),
              ("SRAMs", groups["SRAMs"]["fixed"]), ("partitions", groups["partitions"]["fixed"])]
    for name, value in shared:
        if value:
            rows.append([name, "-", "-", "-", "-", mw(value)])
            unit_total += value
    rows.append(["total", "-", "-", "-", "-", mw(unit_total)])
    lines += ["Units (mW)", "", rst_table(["unit", "cells", "registers", "clock pins", "logic", "total"], rows), ""]

    # clock tree by place
    rows = []
    for name in ("upper, ungated", "leaf, ungated", "clock gates", "below a gate"):
        entry = clock_places.get(name)
        if entry is None:
            continue
        types = ", ".join(f"{cell} {count}" for cell, count in entry["types"].most_common(3))
        rows.append([name, entry["cells"], types, mw(entry["internal"]), mw(entry["wire"]), mw(entry["pins"]),
                     mw(entry["internal"] + entry["wire"] + entry["pins"])])
    lines += ["Clock cells by place (mW)", "",
              rst_table(["place", "count", "commonest cells", "own", "wires driven", "pins driven", "total"], rows), ""]
    lines.append("a leaf drives register or block clock pins, an upper cell only other clock cells")
    lines.append("")

    # clock tree by cell
    rows = []
    for name, entry in sorted(clock_types.items(), key=lambda item: -sum(value for key, value in item[1].items() if key != "cells")):
        rows.append([name, entry["cells"], mw(entry["internal"]), mw(entry["wire"]), mw(entry["pins"]),
                     mw(entry["internal"] + entry["wire"] + entry["pins"])])
    lines += ["Clock cells by type (mW)", "",
              rst_table(["cell", "count", "internal and leakage", "wires driven", "pins driven", "total"], rows), ""]

    # repair classes
    rows = []
    for name, entry in sorted(repair_classes.items(), key=lambda item: -item[1]["total"]):
        rows.append([name, entry["cells"], uw(entry["total"])])
    lines += ["Repair classes without the clock tree (uW)", "", rst_table(["class", "buffers", "total"], rows), ""]

    # ungated registers
    rows = []
    for name, entry in sorted(ungated.items(), key=lambda item: -item[1]["clock_pins"]):
        rows.append([name, entry["registers"], mw(entry["clock_pins"]),
                     f"{100 * entry['changes'] / entry['registers']:.2f}", mw(entry["bound"])])
    rows.append(["total", sum(entry["registers"] for entry in ungated.values()),
                 mw(sum(entry["clock_pins"] for entry in ungated.values())), "-",
                 mw(sum(entry["bound"] for entry in ungated.values()))])
    lines += ["Registers on the ungated clock (mW)", "",
              rst_table(["unit", "registers", "clock pins", "cycles with a change (%)", "idle clock pins"], rows), ""]
    lines.append("cycles with a change is the mean share of cycles in which a register's output changes, and idle "
                 "clock pins the clock pin power of the cycles without one, the most that gating could save.")
    lines.append("")

    # clock gates
    gate_rows = []
    families = collections.OrderedDict()
    for row in sorted(gates, key=lambda row: row["gate"]):
        name = row["gate"]
        off = 1.0 - row["gated_density"] / row["clock_density"] if row["clock_density"] else 0.0
        entry = below[name]
        own = by_name[name]
        cost = own["internal_w"] + own["leakage_w"]
        gate_rows.append([name, entry["registers"], f"{100 * off:.1f}", uw(entry["actual"]), uw(entry["ungated"]),
                          uw(entry["ungated"] - entry["actual"]), uw(cost)])
        group = families.setdefault(family(name), {"gates": 0, "registers": 0, "off": [], "actual": 0.0,
                                                   "ungated": 0.0, "cost": 0.0})
        group["gates"] += 1
        group["registers"] += entry["registers"]
        group["off"].append(off)
        group["actual"] += entry["actual"]
        group["ungated"] += entry["ungated"]
        group["cost"] += cost
    rows = []
    for name, group in families.items():
        mean = sum(group["off"]) / len(group["off"])
        rows.append([name, group["gates"], group["registers"], f"{100 * mean:.1f}",
                     f"{100 * min(group['off']):.1f}-{100 * max(group['off']):.1f}", uw(group["actual"]),
                     uw(group["ungated"]), uw(group["ungated"] - group["actual"]), uw(group["cost"])])
    saved = sum(group["ungated"] - group["actual"] for group in families.values())
    cost = sum(group["cost"] for group in families.values())
    rows.append(["total", sum(group["gates"] for group in families.values()),
                 sum(group["registers"] for group in families.values()), "-", "-",
                 uw(sum(group["actual"] for group in families.values())),
                 uw(sum(group["ungated"] for group in families.values())), uw(saved), uw(cost)])
    lines += ["Clock gates (uW)", "",
              rst_table(["gates", "count", "registers", "off (%)", "off range (%)", "below", "ungated", "saved", "gate"], rows), ""]
    lines.append("off is the share of clock cycles in which the gated clock does not rise, below the clock power of "
                 "the gated wires, buffers and register clock pins as run, ungated the same with the clock left "
                 "running, and gate the gate's own internal and leakage power.")
    lines.append("")

    # agreement
    worst = deviations[0]
    lines += ["Agreement", "",
              rst_table(["figure", "mW"], [
                  ["re-run, every cell at its Liberty" + (", partitions left out" if level == "top" else ""),
                   mw(rerun_total - partition_rerun)],
                  ["sign-off instances.tsv", mw(signoff_total)],
                  ["re-run plus [power.macro_mw]" + (" and the partitions' runs" if level == "top" else ""), mw(counted_total)],
                  ["sign-off power_mw", f"{power_mw:.3f}"],
                  ["tables, each partition at its run's power_mw" if level == "top" else
                   "tables, each SRAM at [power.macro_mw] alone", mw(group_total)],
              ]), "",
              f"difference from power_mw: {difference_pct:+.2f}% (tolerance {arguments.tolerance_pct}%), "
              f"largest difference of one cell {uw(worst[0])} uW ({worst[1]})", ""]

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / f"{level}.rst").write_text("\n".join(lines))
    with (arguments.out / f"{level}_gates.tsv").open("w") as stream:
        stream.write("gate\tregisters\toff_pct\tbelow_uw\tungated_uw\tsaved_uw\tgate_uw\n")
        for row in gate_rows:
            stream.write("\t".join(str(cell) for cell in row) + "\n")
    print("\n".join(lines))
    if abs(difference_pct) > arguments.tolerance_pct:
        fail(level, f"the total {mw(counted_total)} mW differs from power_mw {power_mw:.3f} mW by "
                    f"{difference_pct:+.2f}%, beyond {arguments.tolerance_pct}%")
    basis = "each partition at its run's power_mw" if level == "top" else "each SRAM at [power.macro_mw] alone"
    print(f"power breakdown {level}: {mw(group_total)} mW with {basis}, "
          f"{mw(counted_total)} mW as sign-off counts, {difference_pct:+.2f}% from power_mw")


if __name__ == "__main__":
    main()
