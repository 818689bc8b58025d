#!/usr/bin/env python3
"""Crosstalk tables of both levels and the flat design."""

import argparse
import collections
import pathlib
import re
import sys

VIEWS = ("bank", "top", "flat")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
STATES = ("grounded", "windows", "aim", "miller")
CHECKED = STATES + ("identity",)
SHARE_BINS = (0.0, 0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 1.01)
SHARE_LIMIT = 0.30
VICTIM_COUNT = 20


def fail(text):
    print(f"crosstalk summary: FAIL {text}")
    sys.exit(1)


def read_spef(path):
    """Per net: total capacitance, coupled capacitance, driver and aggressors (fF)."""
    names = {}
    nets = {}
    pin_net = {}
    pending = []
    unit = None
    with open(path) as handle:
        section = None
        net = None
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = float(line.split()[1]) * 1000.0
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                nets[net] = {"total": float(fields[2]) * unit, "coupled": 0.0, "driver": "", "cell": "",
                             "aggressors": collections.Counter()}
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1].replace("\\", "")
            elif section == "conn":
                fields = line.split()
                if len(fields) >= 3 and fields[0] in ("*I", "*P"):
                    pin = fields[1]
                    pin_net[pin] = net
                    if fields[2] == "O" or (fields[0] == "*P" and fields[2] == "I"):
                        instance, _, port = pin.rpartition(":")
                        nets[net]["driver"] = f"{names.get(instance, instance)}/{port}" if instance else port
                        if "*D" in fields:
                            nets[net]["cell"] = fields[fields.index("*D") + 1]
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    value = float(fields[3]) * unit
                    nets[net]["coupled"] += value
                    pending.append((net, fields[2], value))
    if unit is None:
        fail(f"{path} has no capacitance unit")
    for net, node, value in pending:
        head = node.rsplit(":", 1)[0]
        other = pin_net.get(node) or names.get(head, head)
        nets[net]["aggressors"][other] += value
    return nets


def read_def(path):
    """Per net: use, rule and routed length (um); layers of the signal wires; instances of a master."""
    nets = {}
    banks = {}
    unit = 1000.0
    with open(path) as handle:
        in_nets = False
        net = None
        layer = None
        point = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif not in_nets:
                match = re.match(r"\s*- (\S+) fde_bank \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", line)
                if match:
                    banks[match.group(1)] = (int(match.group(2)) / unit, int(match.group(3)) / unit, match.group(4))
                continue
            else:
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                    nets[net] = {"use": "SIGNAL", "rule": "", "length": 0.0, "segments": []}
                    continue
                if net is None:
                    continue
                match = re.search(r"\+ USE (\S+)", stripped)
                if match:
                    nets[net]["use"] = match.group(1)
                match = re.search(r"\+ NONDEFAULTRULE (\S+)", stripped)
                if match:
                    nets[net]["rule"] = match.group(1)
                match = re.search(r"(?:ROUTED|NEW|FIXED) (\S+)", stripped)
                if match:
                    layer = match.group(1)
                    points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", stripped)
                    previous = None
                    for x, y in points:
                        if previous is None:
                            current = (float(x) / unit, float(y) / unit)
                        else:
                            current = (previous[0] if x == "*" else float(x) / unit,
                                       previous[1] if y == "*" else float(y) / unit)
                        if previous is not None:
                            nets[net]["length"] += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                            nets[net]["segments"].append((layer, previous, current))
                        previous = current
    return nets, banks


def read_sessions(folder):
    states = {}
    paths = {}
    verdicts = {}
    failures = []
    for view in VIEWS:
        for corner in CORNERS:
            for mode in MODES:
                summary = folder / f"{view}_{corner}_{mode}" / "summary.txt"
                key = (view, corner, mode)
                if not summary.exists():
                    failures.append(f"{view} {corner} {mode}: no summary")
                    continue
                for line in summary.read_text().splitlines():
                    fields = line.split()
                    if fields[0] == "state":
                        states[key + (fields[4],)] = [float(value) for value in fields[5:9]] + [int(fields[9]), int(fields[10])]
                    elif fields[0] == "path":
                        paths[key + (fields[4], fields[5])] = " ".join(fields[6:])
                    elif fields[0] == "verdict":
                        verdicts[key] = fields[4]
                    elif fields[0] == "failure":
                        failures.append(" ".join(fields[1:]))
                for state in CHECKED:
                    if key + (state,) not in states:
                        failures.append(f"{view} {corner} {mode}: no {state} figures")
                if key not in verdicts:
                    failures.append(f"{view} {corner} {mode}: no verdict")
    return states, paths, verdicts, failures


def read_table(path):
    rows = []
    for line in path.read_text().splitlines():
        if not line.startswith("#"):
            rows.append(line.split("\t"))
    return rows


def figure(value):
    return "-" if value is None else f"{value:8.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="crosstalk run folder")
    parser.add_argument("--bank-spef", type=pathlib.Path, required=True)
    parser.add_argument("--top-spef", type=pathlib.Path, required=True)
    parser.add_argument("--bank-def", type=pathlib.Path, required=True)
    parser.add_argument("--top-def", type=pathlib.Path, required=True)
    parser.add_argument("--bank-lef", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    folder = arguments.folder
    tables = []

    def table(title, header, rows):
        tables.append(f"== {title}\n" + "\n".join([header] + rows) + "\n")

    states, paths, verdicts, failures = read_sessions(folder)

    # Worst slack of every session
    rows = []
    for view in VIEWS:
        for corner in CORNERS:
            for mode in MODES:
                key = (view, corner, mode)
                columns = []
                for check in (0, 1):
                    for state in STATES:
                        values = states.get(key + (state,))
                        columns.append(figure(values[check] if values else None))
                rows.append(f"{view:5} {corner:5} {mode:6} " + " ".join(columns) + f"  {verdicts.get(key, 'none')}")
    header = f"{'view':5} {'corner':5} {'mode':6} " + " ".join(f"{'S ' + state[:6]:>8}" for state in STATES) \
        + " " + " ".join(f"{'H ' + state[:6]:>8}" for state in STATES) + "  verdict"
    table("worst slack (ns): S setup, H hold; grounded, windows (judged), aim (forecast, -coupling 2), miller (bound)",
          header, rows)

    # Worst paths with and without crosstalk
    rows = []
    for view in VIEWS:
        for corner in CORNERS:
            for mode in MODES:
                for check in ("setup", "hold"):
                    for state in ("grounded", "windows"):
                        text = paths.get((view, corner, mode, state, check))
                        if text:
                            rows.append(f"{view:5} {corner:5} {mode:6} {check:5} {state:9} {text}")
    table("worst paths (slack ns, start -> end)", "view  corner mode   check state     path", rows)

    # Coupling of each level
    print("crosstalk summary: read the extractions and layouts")
    levels = {"bank": read_spef(arguments.bank_spef), "top": read_spef(arguments.top_spef)}
    layouts = {}
    bank_sites = {}
    for level, path in (("bank", arguments.bank_def), ("top", arguments.top_def)):
        layouts[level], sites = read_def(path)
        if level == "top":
            bank_sites = sites
    if len(bank_sites) != 4:
        fail(f"the top's layout places {len(bank_sites)} banks, not 4")

    def length_of(level, net):
        layout = layouts[level].get(net)
        return layout["length"] if layout else None

    for level, nets in levels.items():
        wired = {name: net for name, net in nets.items() if net["total"] > 0}
        shares = {name: net["coupled"] / net["total"] for name, net in wired.items()}
        counts = [0] * (len(SHARE_BINS) - 1)
        caps = [0.0] * (len(SHARE_BINS) - 1)
        for name, share in shares.items():
            for index in range(len(SHARE_BINS) - 1):
                if SHARE_BINS[index] <= share < SHARE_BINS[index + 1]:
                    counts[index] += 1
                    caps[index] += wired[name]["total"]
        total = sum(net["total"] for net in wired.values())
        coupled = sum(net["coupled"] for net in wired.values())
        rows = [f"{SHARE_BINS[index]:4.1f}-{min(SHARE_BINS[index + 1], 1.0):4.1f} {counts[index]:7d} {caps[index]:12.1f}"
                for index in range(len(counts))]
        rows.append(f"all       {len(wired):7d} {total:12.1f}  coupled {coupled:.1f} fF ({100 * coupled / total:.1f}%)")
        table(f"{level}: coupling share of net capacitance (slow extraction)", "share        nets   wire cap fF", rows)

        rows = []
        above = sorted((name for name, share in shares.items() if share > SHARE_LIMIT),
                       key=lambda name: -wired[name]["coupled"])
        for name in above:
            net = wired[name]
            aggressor, value = net["aggressors"].most_common(1)[0] if net["aggressors"] else ("-", 0.0)
            length = length_of(level, name)
            rows.append(f"{name:50} {net['cell']:18} {net['total']:8.1f} {100 * shares[name]:5.1f} "
                        f"{'-' if length is None else f'{length:8.1f}'} {aggressor} ({value:.1f})")
        table(f"{level}: {len(above)} nets over {SHARE_LIMIT:.0%} coupled, by coupled capacitance",
              f"{'net':50} {'driver cell':18} {'cap fF':>8} {'share':>5} {'length':>8} largest aggressor (fF)", rows)

    # Largest delay changes
    def level_net(view, name):
        if view == "flat" and name.startswith("u_bank") and "/" in name:
            return "bank", name.split("/", 1)[1]
        return ("bank" if view == "bank" else "top"), name

    for view in VIEWS:
        for corner, mode, side in (("slow", "func", "late"), ("fast", "func", "early")):
            path = folder / f"{view}_{corner}_{mode}" / "nets.tsv"
            if not path.exists():
                failures.append(f"{view} {corner} {mode}: no nets.tsv")
                continue
            changes = []
            for fields in read_table(path):
                net, driver, cell, late_grounded, late_crossed, early_grounded, early_crossed = fields
                before, after = (late_grounded, late_crossed) if side == "late" else (early_grounded, early_crossed)
                if before == "-" or after == "-":
                    continue
                change = float(after) - float(before)
                changes.append((change if side == "late" else -change, net, driver, cell, float(before), float(after)))
            changes.sort(reverse=True)
            rows = []
            for change, net, driver, cell, before, after in changes[:VICTIM_COUNT]:
                level, name = level_net(view, net)
                record = levels[level].get(name)
                share = f"{100 * record['coupled'] / record['total']:5.1f}" if record and record["total"] else "    -"
                aggressors = ", ".join(f"{other} {value:.1f}" for other, value in record["aggressors"].most_common(3)) \
                    if record else "-"
                length = length_of(level, name)
                use = layouts[level].get(name, {}).get("use", "-")
                rows.append(f"{net:52} {cell:18} {use:6} {'-' if length is None else f'{length:7.0f}'} {share} "
                            f"{change:7.3f}  {aggressors}")
            word = "pushed out" if side == "late" else "pulled in"
            table(f"{view}: {VICTIM_COUNT} victims most {word} ({side} stage delay, {corner} {mode}), "
                  "with their three largest aggressors (fF)",
                  f"{'net':52} {'driver cell':18} {'use':6} {'um':>7} {'share':>5} {'change':>7}  aggressors", rows)

    # Clock trees
    for level in ("bank", "top"):
        clock_nets = [name for name, layout in layouts[level].items() if layout["use"] == "CLOCK"]
        rows = []
        ruled = 0
        for name in sorted(clock_nets, key=lambda name: -levels[level].get(name, {"coupled": 0})["coupled"]):
            record = levels[level].get(name)
            layout = layouts[level][name]
            if layout["rule"]:
                ruled += 1
            if not record or not record["total"]:
                continue
            aggressors = ", ".join(f"{other} {value:.1f}" for other, value in record["aggressors"].most_common(2))
            rows.append(f"{name:40} {record['cell']:14} {layout['rule'] or '-':10} {layout['length']:8.0f} "
                        f"{record['total']:7.1f} {100 * record['coupled'] / record['total']:5.1f}  {aggressors}")
        total = sum(levels[level][name]["total"] for name in clock_nets if name in levels[level])
        coupled = sum(levels[level][name]["coupled"] for name in clock_nets if name in levels[level])
        rows.append(f"{len(clock_nets)} clock nets, {ruled} with a rule, {total:.1f} fF, "
                    f"coupled {coupled:.1f} fF ({100 * coupled / max(total, 1e-9):.1f}%)")
        table(f"{level}: clock nets by coupled capacitance", f"{'net':40} {'driver':14} {'rule':10} "
              f"{'um':>8} {'cap fF':>7} {'share':>5}  largest aggressors (fF)", rows)

    rows = []
    for view in VIEWS:
        for corner in CORNERS:
            for mode in MODES:
                path = folder / f"{view}_{corner}_{mode}" / "clocks.tsv"
                if not path.exists():
                    failures.append(f"{view} {corner} {mode}: no clocks.tsv")
                    continue
                by_clock = collections.defaultdict(list)
                for fields in read_table(path):
                    if fields[2].startswith("RM_IHPSG13"):
                        continue
                    by_clock[fields[1]].append([float(value) for value in fields[3:7]])
                for clock, values in sorted(by_clock.items()):
                    spread = [max(row[index] for row in values) - min(row[index] for row in values) for index in range(4)]
                    late_shift = max(row[3] - row[1] for row in values)
                    early_shift = min(row[2] - row[0] for row in values)
                    rows.append(f"{view:5} {corner:5} {mode:6} {clock:10} {len(values):6d} "
                                f"{spread[1]:7.3f} {spread[3]:7.3f} {spread[0]:7.3f} {spread[2]:7.3f} "
                                f"{late_shift:7.3f} {early_shift:7.3f}")
    table("clock arrival spread at register clock pins (ns): late and early, grounded and windows, "
          "and the largest late push and early pull at one pin",
          f"{'view':5} {'corner':5} {'mode':6} {'clock':10} {'pins':>6} {'late g':>7} {'late x':>7} "
          f"{'early g':>7} {'early x':>7} {'push':>7} {'pull':>7}", rows)

    # Top-level wires over the banks
    width, height = None, None
    match = re.search(r"SIZE (\S+) BY (\S+) ;", arguments.bank_lef.read_text())
    if not match:
        fail(f"{arguments.bank_lef} gives no size")
    width, height = float(match.group(1)), float(match.group(2))
    over = collections.Counter()
    for name, layout in layouts["top"].items():
        for layer, start, end in layout["segments"]:
            for bank, (x, y, orient) in bank_sites.items():
                if all(x < point[0] < x + width and y < point[1] < y + height for point in (start, end)):
                    over[(layer, layout["use"])] += 1
    rows = [f"{layer:10} {use:8} {count:8d}" for (layer, use), count in sorted(over.items())]
    if not rows:
        rows.append("none: no routed segment of a top-level net lies inside a bank outline")
    table("top-level net segments inside a bank outline", "layer      use      segments", rows)

    text = "\n".join(tables)
    (folder / "tables.txt").write_text(text)
    print(f"crosstalk summary: wrote {folder / 'tables.txt'}")
    if failures:
        (folder / "failures").write_text("\n".join(failures) + "\n")
        for line in failures:
            print(f"crosstalk summary: FAIL {line}")
        sys.exit(1)
    print("crosstalk summary: PASS at every view, corner and mode")


if __name__ == "__main__":
    main()
