#!/usr/bin/env python3
"""Figures of the integration notes from one hand-off root and one flat-check folder."""

import argparse
import json
import os
import re
import shlex
import sys
from pathlib import Path

LEVELS = ("fcl_shard", "fcl_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "scan_shift", "scan_capture", "mbist")
PORT_GROUPS = ("ing0_", "ing1_", "lrn_", "rpt_", "res0_", "res1_", "s_axil_", "tap_", "test_", "clk", "rst_n")
EDGES = ("west", "north", "east", "south")
TOP_CLOCK_PORTS = ("clk", "s_axil_aclk", "tap_tck")


class InputError(Exception):
    def __init__(self, path, text):
        super().__init__(f"{path}: {text}")


# Reading


def read_text(path):
    if not path.is_file():
        raise InputError(path, "missing")
    return path.read_text()


def read_table(path, columns):
    lines = read_text(path).splitlines()
    if not lines:
        raise InputError(path, "empty")
    header = lines[0].split("\t")
    absent = [name for name in columns if name not in header]
    if absent:
        raise InputError(path, f"no column {', '.join(absent)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(path, f"line {number} has {len(fields)} fields, the header {len(header)}")
        rows.append(dict(zip(header, fields)))
    if not rows:
        raise InputError(path, "no rows")
    return rows


def number(path, text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(path, f"{where}: '{text}' is not a number") from None


def need(mapping, key, path, where):
    if not isinstance(mapping, dict) or key not in mapping:
        raise InputError(path, f"no key '{key}' in {where}")
    return mapping[key]


def fmt(value, decimals=1):
    return f"{value:,.{decimals}f}"


def literal(name):
    return f"``{name}``"


def escape(text):
    return re.sub(r"([\\`*|_])", r"\\\1", text)


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    return lines + [""]


def trees(text):
    return " into ".join(literal(name) for name in text.split(">"))


def heading(text, mark):
    return [text, mark * len(text), ""]


# LEF


def read_lef(path, level):
    text = read_text(path)
    macro = re.search(rf"^MACRO {level}\s*$(.*?)^END {level}\s*$", text, re.M | re.S)
    if not macro:
        raise InputError(path, f"no MACRO {level}")
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", macro.group(1), re.M)
    if not size:
        raise InputError(path, f"no SIZE in MACRO {level}")
    lef = {"width": float(size.group(1)), "height": float(size.group(2)), "supplies": {}}
    for net in ("VDD", "VSS"):
        pin = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", macro.group(1), re.M | re.S)
        if not pin:
            raise InputError(path, f"no PIN {net}")
        shapes = {}
        layer = None
        for name, rect in re.findall(r"LAYER (\S+) ;|RECT ([-0-9. ]+) ;", pin.group(1)):
            if name:
                layer = name
            else:
                shapes.setdefault(layer, []).append([float(value) for value in rect.split()])
        lef["supplies"][net] = shapes
    return lef


def straps(path, lef, net, layer):
    # Full-height rectangles only; the edge stubs that end a mesh are left out.
    shapes = lef["supplies"][net].get(layer, [])
    columns = sorted({(x0, x1) for x0, y0, x1, y1 in shapes if y0 <= 0.001 and y1 >= lef["height"] - 0.001})
    if not columns:
        raise InputError(path, f"no full-height {layer} strap of {net}")
    widths = {round(x1 - x0, 3) for x0, x1 in columns}
    pitches = {round(b[0] - a[0], 3) for a, b in zip(columns, columns[1:])}
    if len(widths) != 1 or len(pitches) > 1:
        raise InputError(path, f"the {layer} straps of {net} have no single width and pitch")
    return {
        "count": len(columns),
        "first": columns[0][0],
        "last": columns[-1][0],
        "width": widths.pop(),
        "pitch": pitches.pop() if pitches else None,
    }


# Hand-off tables


def pin_groups(path, rows):
    groups = {}
    for row in rows:
        name = row["pin"]
        group = next((prefix for prefix in PORT_GROUPS if name == prefix or (prefix.endswith("_") and name.startswith(prefix))), None)
        if group is None:
            raise InputError(path, f"pin {name} is in no port group")
        if row["edge"] not in EDGES:
            raise InputError(path, f"pin {name} has the edge '{row['edge']}'")
        along = row["y_um"] if row["edge"] in ("west", "east") else row["x_um"]
        entry = groups.setdefault((group, row["edge"]), {"positions": [], "layers": set()})
        entry["positions"].append(number(path, along, f"pin {name}"))
        entry["layers"].add(row["layer"])
    absent = [prefix for prefix in PORT_GROUPS if not any(key[0] == prefix for key in groups)]
    if absent:
        raise InputError(path, f"no pin of the group {', '.join(absent)}")
    return groups


def insertion(path, rows, ports):
    found = {}
    for row in rows:
        if row["from"] == "rise" and row["to"] == "rise":
            key = (row["port"], row["corner"])
            where = f"{row['port']} at {row['corner']}"
            found[key] = {
                "clock": row["clock"],
                "min": number(path, row["min_ps"], where),
                "max": number(path, row["max_ps"], where),
                "mean": number(path, row["mean_ps"], where + ", mean"),
            }
    for port in ports:
        for corner in CORNERS:
            if (port, corner) not in found:
                raise InputError(path, f"no rise to rise insertion of {port} at {corner}")
    return found


def tree_paths(path, rows, ports):
    found = {}
    for row in rows:
        where = f"{row['pin']} {row['group']} {row['edges']} at {row['corner']}"
        key = (row["pin"], row["corner"], row["group"], row["edges"])
        found[key] = (number(path, row["view_ps"], where), number(path, row["measured_ps"], where), row["action"])
    for port in ports:
        for corner in CORNERS:
            for group, edges in (("min_clock_tree_path", "rise->rise"), ("max_clock_tree_path", "rise->rise"), ("max_clock_tree_path", "fall->fall")):
                if (port, corner, group, edges) not in found:
                    raise InputError(path, f"no {group} {edges} of {port} at {corner}")
    return found


def scan_chains(path, rows):
    chains = []
    for row in rows:
        where = f"chain {row['chain']}"
        chains.append({
            "chain": int(number(path, row["chain"], where)),
            "flops": int(number(path, row["flops"], where)),
            "lockups": int(number(path, row["lockups"], where)),
            "trees": row["clock_trees"],
            "inverted": row["inverted"],
            "through": row["through"],
        })
    return chains


def slack_table(path, rows):
    found = {}
    for row in rows:
        where = f"{row['mode']} at {row['corner']}"
        found[(row["mode"], row["corner"])] = {
            name: number(path, row[name], where) for name in ("setup_ps", "signoff_setup_ps", "hold_ps", "signoff_hold_ps")
        }
    for mode in MODES:
        for corner in ("SS", "FF"):
            if (mode, corner) not in found:
                raise InputError(path, f"no slack of {mode} at {corner}")
    return found


def source_commit(path):
    rows = read_table(path, ("file", "sha256", "source", "how"))
    commits = {row["source"] for row in rows if row["file"] == "commit"}
    return commits.pop() if len(commits) == 1 else None


# Sign-off report


def read_report(path, level):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(path, f"not JSON ({error})") from None
    if need(report, "name", path, "the report") != level:
        raise InputError(path, f"the report is of {report['name']}, not {level}")
    checks = need(report, "checks", path, "the report")
    figures = need(report, "figures", path, "the report")
    for name, check in checks.items():
        need(check, "status", path, f"check {name}")
        for item in check.get("items", []):
            need(item, "name", path, f"an item of check {name}")
            need(item, "status", path, f"an item of check {name}")
            need(item, "text", path, f"an item of check {name}")
    need(report, "verdict", path, "the report")
    need(report, "not_run", path, "the report")
    return report, checks, figures


def item(path, checks, check, name):
    items = need(checks, check, path, "checks").get("items", [])
    for entry in items:
        if entry["name"] == name:
            return entry
    raise InputError(path, f"no item '{name}' in check {check}")


def ir_drop(path, checks):
    drops = {}
    notes = " ".join(need(checks, "ir", path, "checks").get("notes", []))
    for net in ("VDD", "VSS"):
        text = item(path, checks, "ir", f"drop/{net}")["text"]
        match = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$", text)
        if not match:
            raise InputError(path, f"the item drop/{net} does not read as a drop: '{text}'")
        supply = re.search(rf"{net} over its (\d+) pin shapes on (\S+?)(?:;|$)", notes)
        if not supply:
            raise InputError(path, f"the ir check's notes name no ideal supply of {net}")
        drops[net] = {
            "percent": float(match.group(1)),
            "limit": float(match.group(2)),
            "millivolts": float(match.group(3)),
            "node": match.group(4),
            "supply": f"{supply.group(1)} pin shapes on {supply.group(2)}",
        }
    return drops


def power(path, checks, figures):
    text = item(path, checks, "power", "total")["text"]
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", text)
    if not match:
        raise InputError(path, f"the power item 'total' names no run, mode and corner: '{text}'")
    return {
        "total": float(need(figures, "power_mw", path, "figures")),
        "macros": float(need(figures, "macro_power_mw", path, "figures")),
        "run": match.group(1),
        "mode": match.group(2),
        "corner": match.group(3),
    }


def wire_lengths(path, figures):
    layers = {}
    for key, value in figures.items():
        match = re.fullmatch(r"wire_length_(\w+)_um", key)
        if match:
            layers[match.group(1)] = float(value)
    if not layers:
        raise InputError(path, "no wire_length_LAYER_um figure")
    layers["total"] = float(need(figures, "wire_length_um", path, "figures"))
    layers["vias"] = int(need(figures, "vias", path, "figures"))
    return layers


# Flat-check reports


def clock_report(path):
    lines = read_text(path).splitlines()
    title = re.match(r"Clock trees of the flat block at (\S+), mode (\S+),", lines[0] if lines else "")
    if not title:
        raise InputError(path, "no title line")
    rows = []
    verdict = None
    failures = []
    for line_number, line in enumerate(lines[1:], start=2):
        if not line.strip() or line.startswith("result "):
            continue
        if line.startswith("CLOCK TREE CHECK "):
            verdict = line[len("CLOCK TREE CHECK "):]
            continue
        if line.startswith("FAIL ") and not re.match(r"FAIL\s{2,}", line):
            failures.append(line[5:])
            continue
        # Columns of 11 and 28 characters; the figure can run past its own.
        result = line[:11].strip()
        split = re.match(r"(.*?)\s+((?:limit|budget) .*|\d+ (?:flops|pins)\b.*)$", line[41:])
        if result not in ("PASS", "FAIL", "OVER", "WITHIN", "INFO") or line[40:41] != " " or not split:
            raise InputError(path, f"line {line_number} does not parse: '{line}'")
        rows.append({"result": result, "item": line[12:40].strip(), "figure": split.group(1), "limit": split.group(2)})
    if verdict is None:
        raise InputError(path, "no verdict line")
    for needed in ("clk insertion", "clk skew", "s_axil_aclk insertion"):
        if not any(row["item"] == needed for row in rows):
            raise InputError(path, f"no row '{needed}'")
    return {"corner": title.group(1), "mode": title.group(2), "rows": rows, "verdict": verdict, "failures": failures}


def timing_report(path, check):
    text = read_text(path)
    title = re.match(rf"Flat {check} at (\S+), mode (\S+), (\d+) shard copies, (\d+) leaf cells$", text.split("\n", 1)[0])
    worst = re.search(r"^WNS (-?[0-9.]+) ps$", text, re.M)
    total = re.search(r"^TNS (-?[0-9.]+) ps$", text, re.M)
    annotation = re.search(r"^unannotated drivers (\d+) with loads, (\d+) partly annotated", text, re.M)
    verdicts = re.findall(r"^FLAT TIMING (PASS|FAIL)$", text, re.M)
    for found, what in ((title, "title line"), (worst, "WNS line"), (total, "TNS line"), (annotation, "annotation line")):
        if not found:
            raise InputError(path, f"no {what}")
    if len(verdicts) != 1:
        raise InputError(path, "no single FLAT TIMING verdict line")

    # Worst listed path, the first one on a tie
    paths = []
    for block in re.split(r"^Startpoint: ", text, flags=re.M)[1:]:
        endpoint = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not (endpoint and group and slack):
            raise InputError(path, f"the path from {block.split()[0]} does not parse")
        paths.append((float(slack.group(1)), block.split()[0], endpoint.group(1), group.group(1)))
    if not paths:
        raise InputError(path, "no path listed")
    best = min(paths, key=lambda entry: entry[0])
    if abs(best[0] - float(worst.group(1))) > 0.05:
        raise InputError(path, f"WNS {worst.group(1)} ps is not the slack of any listed path")
    return {
        "corner": title.group(1),
        "mode": title.group(2),
        "copies": int(title.group(3)),
        "cells": int(title.group(4)),
        "worst": float(worst.group(1)),
        "total": float(total.group(1)),
        "unannotated": int(annotation.group(1)) + int(annotation.group(2)),
        "verdict": verdicts[0],
        "path": best,
    }


# Document sections


def pins_section(data, runs):
    top = data["fcl_top"]
    lines = heading("Pins", "-")
    lines += [
        "The die sizes come from each level's LEF. Pin spans run along the edge,",
        "with ``y`` from the south edge of the die on the west and east edges and",
        "``x`` from the west edge on the north and south edges.",
        "",
    ]
    lines += list_table(f"Die size in um ({runs})", ["level", "width", "height"], [
        [literal(level), fmt(data[level]["lef"]["width"], 3), fmt(data[level]["lef"]["height"], 3)] for level in LEVELS
    ])
    rows = []
    order = sorted(top["pins"], key=lambda key: (EDGES.index(key[1]), min(top["pins"][key]["positions"])))
    for group, edge in order:
        entry = top["pins"][(group, edge)]
        low, high = min(entry["positions"]), max(entry["positions"])
        axis = "y" if edge in ("west", "east") else "x"
        span = f"{axis} {fmt(low, 2)}" if low == high else f"{axis} {fmt(low, 2)} to {fmt(high, 2)}"
        layers = ", ".join(sorted(entry["layers"], key=lambda layer: int(re.sub(r"\D", "", layer) or 0)))
        rows.append([edge, span, literal(group), f"{len(entry['positions']):,}", layers])
    lines += list_table(f"Top pin groups by edge (top {data['fcl_top']['run']})", ["edge", "span (um)", "group", "pins", "layers"], rows)
    empty = [edge for edge in EDGES if not any(key[1] == edge for key in top["pins"])]
    if empty:
        lines += [f"The {' and '.join(empty)} {'edge has' if len(empty) == 1 else 'edges have'} no signal pins.", ""]
    return lines


def clock_section(data):
    top = data["fcl_top"]
    shard = data["fcl_shard"]
    lines = heading("Clock insertion", "-")
    lines += [
        "Nominal delays from a sharp edge at the clock pin, rising edges, read flat",
        "at the top so that the flops inside the shard copies count. The mean is",
        "over the rising-edge registers of the level's own logic. Sign-off's mean",
        "is the one that its port skew check reports, read under the SDC.",
        "",
    ]
    for level, ports in (("fcl_top", TOP_CLOCK_PORTS), ("fcl_shard", ("clk",))):
        entry = data[level]
        rows = []
        for port in ports:
            for corner in CORNERS:
                value = entry["insertion"][(port, corner)]
                key = f"clock_arrival_{value['clock']}_func_{corner}_ns"
                signoff = entry["figures"].get(key)
                rows.append([
                    literal(port), corner, fmt(value["min"]), fmt(value["mean"]), fmt(value["max"]),
                    fmt(float(signoff) * 1000) if signoff is not None else "not in the report",
                ])
        caption = f"Insertion of {literal(level)} in ps ({'top' if level == 'fcl_top' else 'shard'} {entry['run']})"
        lines += list_table(caption, ["pin", "corner", "earliest register", "mean of own registers", "latest register", "sign-off mean"], rows)

    lines += heading("Liberty clock tree paths", "-")
    lines += [
        "The top's hand-off Liberty views carry these clock tree paths. The middle",
        "is that of the latest rising and falling paths, and the last column is",
        "how far it lies after the mean of the top's own registers.",
        "",
    ]
    rows = []
    for port in TOP_CLOCK_PORTS:
        for corner in CORNERS:
            paths = top["tree_paths"]
            earliest = paths[(port, corner, "min_clock_tree_path", "rise->rise")]
            rise = paths[(port, corner, "max_clock_tree_path", "rise->rise")]
            fall = paths[(port, corner, "max_clock_tree_path", "fall->fall")]
            middle = (rise[1] + fall[1]) / 2
            changed = any(value[2] == "rewritten" for key, value in paths.items() if key[0] == port and key[1] == corner)
            rows.append([
                literal(port), corner, fmt(earliest[1]), fmt(rise[1]), fmt(fall[1]), fmt(middle),
                fmt(middle - top["insertion"][(port, corner)]["mean"]),
                "measured" if changed else "as written",
            ])
    lines += list_table(f"Clock tree paths of the top's views in ps (top {top['run']})",
                        ["pin", "corner", "min, rise", "max, rise", "max, fall", "middle of max", "middle less mean", "value"], rows)
    return lines


def flat_section(flat, label):
    clock = flat["clock"]
    lines = heading("Flat clock check", "-")
    lines += [
        f"The flat block at {clock['corner']}, mode {clock['mode']}, with the derates and",
        "drivers of the SDC, over every core flop of the top and the shard copies.",
        "",
    ]
    rows = [[escape(row["item"]), escape(row["figure"]), escape(row["limit"]), row["result"]] for row in clock["rows"]]
    lines += list_table(f"Flat clock trees ({label})", ["item", "figure", "limit or count", "result"], rows)
    verdict = f"The check's verdict is {clock['verdict']}."
    if clock["failures"]:
        verdict += " It names these errors: " + escape("; ".join(clock["failures"])) + "."
    lines += [verdict, ""]

    lines += heading("Flat timing", "-")
    lines += [
        "Both netlists with every shard copy's own parasitics, in the mode and at",
        "the corner that each row names.",
        "",
    ]
    rows = []
    for name in ("setup", "hold"):
        report = flat[name]
        slack, start, end, group = report["path"]
        rows.append([
            f"{name} at {report['corner']}, {report['mode']}", fmt(report["worst"]), fmt(report["total"]),
            f"{literal(start)} to {literal(end)} ({group})", f"{report['unannotated']:,}", report["verdict"],
        ])
    lines += list_table(f"Flat timing in ps ({label})", ["check", "WNS", "TNS", "worst path", "drivers not fully annotated", "result"], rows)
    return lines


def power_section(data):
    lines = heading("Power and IR drop", "-")
    lines += [
        "Power is sign-off's figure on its workload run. The top's figure holds the",
        "eight shards, each at its own run's power, among its macros. The static",
        "drop is sign-off's, with the supply held ideal at the pins that the table",
        "names, and the limit is the share of the budget that the report gives.",
        "",
    ]
    rows = []
    for level in LEVELS:
        entry = data[level]
        supply = entry["power"]
        for net in ("VDD", "VSS"):
            drop = entry["ir"][net]
            rows.append([
                f"{literal(level)} ({entry['run']})", net,
                f"{fmt(supply['total'], 2)} ({supply['run']}, {supply['mode']}, {supply['corner']})",
                fmt(supply["macros"], 2), f"{drop['percent']:.3f}% ({drop['millivolts']:.2f} mV)",
                f"{fmt(drop['limit'], 1)}%", escape(drop["node"]), drop["supply"],
            ])
    lines += list_table(f"Power in mW and static IR drop (shard {data['fcl_shard']['run']}, top {data['fcl_top']['run']})",
                        ["level", "rail", "power", "of it in macros", "drop", "limit", "worst node", "ideal supply"], rows)
    rows = []
    for net in ("VDD", "VSS"):
        total = sum(data[level]["ir"][net]["percent"] for level in LEVELS)
        limit = sum(data[level]["ir"][net]["limit"] for level in LEVELS)
        rows.append([net, f"{total:.3f}%", f"{limit:.1f}%", f"{total * 1.25:.3f}%", f"{limit * 1.25:.1f}%"])
    lines += list_table(f"Both levels' drops added (shard {data['fcl_shard']['run']}, top {data['fcl_top']['run']})",
                        ["rail", "sum", "sum of the limits", "sum at 1.25 times the power", "limits at 1.25 times"], rows)

    lines += heading("Supply pins", "-")
    lines += ["The top's supply pins in its LEF, full-height straps only.", ""]
    rows = []
    for net in ("VDD", "VSS"):
        strap = data["fcl_top"]["straps"][net]
        rows.append([
            net, "M9", f"{strap['count']:,}", f"{fmt(strap['first'], 2)} to {fmt(strap['last'], 2)}",
            fmt(strap["width"], 2), fmt(strap["pitch"], 2) if strap["pitch"] is not None else "one strap",
        ])
    lines += list_table(f"Top supply straps in um (top {data['fcl_top']['run']})",
                        ["net", "layer", "straps", "left edges, x", "width", "pitch"], rows)
    return lines


def scan_section(data):
    shard = data["fcl_shard"]
    top = data["fcl_top"]
    lines = heading("Scan chains", "-")
    lines += [
        "Chains 0 to 31 run through the shards, shard ``n`` carrying chains ``4n``",
        "to ``4n + 3``, and the top's own chains follow them. The spread is the",
        "difference between the longest and the shortest chain of a level over",
        "the shortest.",
        "",
    ]
    rows = []
    for chain in shard["chains"]:
        rows.append([f"shard chain {chain['chain']}", literal("fcl_shard"), f"{chain['flops']:,}", str(chain["lockups"]), trees(chain["trees"]), chain["inverted"]])
    own = [chain for chain in top["chains"] if chain["through"] == "-"]
    for chain in own:
        rows.append([str(chain["chain"]), literal("fcl_top"), f"{chain['flops']:,}", str(chain["lockups"]), trees(chain["trees"]), chain["inverted"]])
    lines += list_table(f"Chains (shard {shard['run']}, top {top['run']})",
                        ["chain", "level", "flops", "lockup latches", "clock trees", "inverted"], rows)
    rows = []
    for level, chains in (("fcl_shard", shard["chains"]), ("fcl_top", own)):
        lengths = [chain["flops"] for chain in chains]
        spread = (max(lengths) - min(lengths)) / min(lengths) * 100
        rows.append([literal(level), str(len(chains)), f"{min(lengths):,} to {max(lengths):,}", f"{spread:.2f}%", str(sum(chain["lockups"] for chain in chains))])
    longest = max(chain["flops"] for chain in top["chains"])
    lines += list_table(f"Chains by level (shard {shard['run']}, top {top['run']})",
                        ["level", "chains", "flops", "spread", "lockup latches"], rows)
    lines += [f"The block has {len(top['chains'])} chains, so a shift takes {longest:,} clocks.", ""]
    return lines


def slack_section(data):
    lines = heading("Slack", "-")
    lines += [
        "Worst setup at SS and worst hold at FF in each mode, from sign-off and",
        "from the hand-off's written SDCs on the same netlist and parasitics.",
        "",
    ]
    for level in LEVELS:
        entry = data[level]
        rows = []
        for mode in MODES:
            setup = entry["slack"][(mode, "SS")]
            hold = entry["slack"][(mode, "FF")]
            rows.append([literal(mode), fmt(setup["signoff_setup_ps"], 2), fmt(setup["setup_ps"], 2), fmt(hold["signoff_hold_ps"], 2), fmt(hold["hold_ps"], 2)])
        caption = f"Slack of {literal(level)} in ps ({'top' if level == 'fcl_top' else 'shard'} {entry['run']})"
        lines += list_table(caption, ["mode", "setup at SS, sign-off", "setup at SS, written SDC", "hold at FF, sign-off", "hold at FF, written SDC"], rows)
    return lines


def signoff_section(data):
    lines = heading("Sign-off", "-")
    rows = []
    for level in LEVELS:
        entry = data[level]
        statuses = [check["status"] for check in entry["checks"].values()]
        others = sorted({status for status in statuses if status not in ("pass", "n/a")})
        rows.append([
            f"{literal(level)} ({entry['run']})", f"SIGNOFF {entry['report']['verdict']}", str(statuses.count("pass")),
            ", ".join(f"{statuses.count(status)} {status}" for status in others) or "none",
            str(statuses.count("n/a")), ", ".join(entry["report"]["not_run"]) or "none",
        ])
    lines += list_table(f"Sign-off verdicts (shard {data['fcl_shard']['run']}, top {data['fcl_top']['run']})",
                        ["level", "verdict", "checks passed", "checks not passed", "not applicable", "not run"], rows)
    for level in LEVELS:
        entry = data[level]
        rows = []
        for name, check in entry["checks"].items():
            if check["status"] in ("pass", "n/a"):
                continue
            failed = [failure for failure in check.get("items", []) if failure["status"] != "pass"]
            if not failed:
                rows.append([escape(name), check["status"], "no item named", "no"])
            for failure in failed:
                rows.append([escape(name), f"{check['status']}, item {failure['status']}", f"{literal(failure['name'])}: {escape(failure['text'])}", "yes" if "pending" in failure else "no"])
        if rows:
            caption = f"Checks of {literal(level)} that did not pass ({'top' if level == 'fcl_top' else 'shard'} {entry['run']})"
            lines += list_table(caption, ["check", "status", "item", "listed as pending"], rows)
        else:
            lines += [f"Every check of {literal(level)} in run {entry['run']} passed or did not apply.", ""]
    return lines


def layers_section(data):
    lines = heading("Routing layers", "-")
    lines += ["Routed signal wire by layer, from sign-off's routing check.", ""]
    shard = data["fcl_shard"]["wires"]
    top = data["fcl_top"]["wires"]
    layers = [name for name in top if name not in ("total", "vias")]
    layers += [name for name in shard if name not in layers and name not in ("total", "vias")]
    rows = []
    for name in layers:
        rows.append([name] + [fmt(data[level]["wires"][name], 0) if name in data[level]["wires"] else "not in the report" for level in LEVELS])
    rows.append(["all layers", fmt(shard["total"], 0), fmt(top["total"], 0)])
    rows.append(["vias", f"{shard['vias']:,}", f"{top['vias']:,}"])
    lines += list_table(f"Wire length in um (shard {data['fcl_shard']['run']}, top {data['fcl_top']['run']})",
                        ["layer", literal("fcl_shard"), literal("fcl_top")], rows)
    return lines


# Main


def gather(arguments):
    root = Path(arguments.handoff)
    flat_dir = Path(arguments.flat)
    if not root.is_dir():
        raise InputError(root, "not a folder")
    if not flat_dir.is_dir():
        raise InputError(flat_dir, "not a folder")
    data = {}
    commits = set()
    for level, run in (("fcl_shard", arguments.shard_run), ("fcl_top", arguments.top_run)):
        folder = root / level
        if not folder.is_dir():
            raise InputError(folder, "missing")
        entry = {"run": run}
        entry["lef"] = read_lef(folder / f"{level}.lef", level)
        ports = TOP_CLOCK_PORTS if level == "fcl_top" else ("clk",)
        path = folder / "clock_insertion.tsv"
        entry["insertion"] = insertion(path, read_table(path, ("clock", "port", "corner", "from", "to", "min_ps", "max_ps", "mean_ps")), ports)
        path = folder / "clock_tree_paths.tsv"
        entry["tree_paths"] = tree_paths(path, read_table(path, ("corner", "pin", "group", "edges", "view_ps", "measured_ps", "action")), ports)
        path = folder / "scan_summary.tsv"
        entry["chains"] = scan_chains(path, read_table(path, ("chain", "flops", "lockups", "clock_trees", "inverted", "through")))
        path = folder / "slack.tsv"
        entry["slack"] = slack_table(path, read_table(path, ("mode", "corner", "setup_ps", "signoff_setup_ps", "hold_ps", "signoff_hold_ps")))
        path = folder / "signoff_report.json"
        entry["report"], entry["checks"], entry["figures"] = read_report(path, level)
        entry["ir"] = ir_drop(path, entry["checks"])
        entry["power"] = power(path, entry["checks"], entry["figures"])
        entry["wires"] = wire_lengths(path, entry["figures"])
        commit = source_commit(folder / "SOURCES.tsv")
        if commit:
            commits.add((commit, folder / "SOURCES.tsv"))
        if level == "fcl_top":
            path = folder / "pins.tsv"
            entry["pins"] = pin_groups(path, read_table(path, ("pin", "direction", "layer", "edge", "x_um", "y_um")))
            entry["straps"] = {net: straps(folder / f"{level}.lef", entry["lef"], net, "M9") for net in ("VDD", "VSS")}
        data[level] = entry

    # Shard chains as the top's table carries them
    shard_lengths = {chain["chain"]: chain["flops"] for chain in data["fcl_shard"]["chains"]}
    summary = root / "fcl_top" / "scan_summary.tsv"
    for chain in data["fcl_top"]["chains"]:
        if chain["through"] != "-":
            match = re.fullmatch(r"u_shard\d+ chain (\d+)", chain["through"])
            if not match or shard_lengths.get(int(match.group(1))) != chain["flops"]:
                raise InputError(summary, f"chain {chain['chain']} does not match the shard's table ({chain['through']})")

    # Commit of the runs' flow
    commit = arguments.commit
    for found, path in commits:
        if commit and found != commit:
            raise InputError(path, f"names commit {found}, not {commit}")
        commit = found
    if not commit:
        raise InputError(root, "no --commit given and no SOURCES.tsv names one")

    flat = {
        "clock": clock_report(flat_dir / "clock_tree_SS_func.rpt"),
        "setup": timing_report(flat_dir / "flat_setup_SS.rpt", "setup"),
        "hold": timing_report(flat_dir / "flat_hold_FF.rpt", "hold"),
    }
    return data, flat, commit


def document(data, flat, commit, arguments, command):
    shard_run = data["fcl_shard"]["run"]
    top_run = data["fcl_top"]["run"]
    lines = [
        ".. Generated by scripts/integration_figures.py, so edit the generator and run it again:",
        f"   {command}",
        "",
    ]
    lines += heading("Ermine-FCL integration figures", "=")
    lines += [
        f"These are the run-dependent figures of Ermine-FCL integration notes. The",
        f"hand-off views are those of shard run {shard_run} and top run {top_run}, made by",
        f"the flow of commit ``{commit}``, and the flat checks are those of {arguments.flat_run}.",
        "Every table names the runs that it comes from. Times are in ps and lengths",
        "in um.",
        "",
    ]
    runs = f"shard {shard_run}, top {top_run}"
    lines += pins_section(data, runs)
    lines += clock_section(data)
    lines += flat_section(flat, arguments.flat_run)
    lines += power_section(data)
    lines += scan_section(data)
    lines += slack_section(data)
    lines += signoff_section(data)
    lines += layers_section(data)
    while lines and not lines[-1]:
        lines.pop()
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off root with fcl_shard/ and fcl_top/")
    parser.add_argument("--flat", required=True, help="folder of make clock-check and make flat-sta")
    parser.add_argument("--shard-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--flat-run", required=True, help='label of the flat checks, e.g. "t27 with s28"')
    parser.add_argument("--commit", help="commit of the runs' flow, if SOURCES.tsv names none")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    command = "python3 scripts/integration_figures.py " + shlex.join(sys.argv[1:])

    try:
        data, flat, commit = gather(arguments)
        text = document(data, flat, commit, arguments, command)
    except InputError as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        return 1

    # Written whole or not at all
    out = Path(arguments.out)
    partial = out.with_name(out.name + ".partial")
    partial.write_text(text)
    os.replace(partial, out)
    print(f"integration_figures: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
