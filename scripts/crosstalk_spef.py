#!/usr/bin/env python3
"""Ground the couplings of a SPEF with factors from switching windows."""

import argparse
import array
import re
import sys

NAME_MAP_LINE = re.compile(r"^\*\d+\s+\S+$")
PORT_LINE = re.compile(r"^\S+\s+[IOB](\s.*)?$")


class SpefError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def read_windows(path):
    windows = {}
    period = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                match = re.match(r"^# period (\S+)$", line)
                if match:
                    period = float(match.group(1))
                continue
            fields = line.split("\t")
            if len(fields) != 4 or fields[1] not in ("window", "clock", "quiet", "always"):
                raise SpefError(f"{path}:{number}: unparsed line '{line}'")
            name, kind, start, end = fields
            if kind in ("window", "clock"):
                start, end = float(start), float(end)
                if end < start:
                    raise SpefError(f"{path}:{number}: window ends before it starts")
                windows[clean(name)] = (kind, start, end)
            else:
                windows[clean(name)] = (kind, 0.0, 0.0)
    if not windows:
        raise SpefError(f"{path} holds no nets")
    return windows, period


def overlap(victim, aggressor, period):
    if victim[0] == "quiet" or aggressor[0] == "quiet":
        return False
    if victim[0] == "always" or aggressor[0] == "always":
        return True
    # Nets of one clock tree switch in the same direction together, so
    # their coupling neither slows nor speeds either of them
    if victim[0] == "clock" and aggressor[0] == "clock":
        return False
    victim_width = victim[2] - victim[1]
    aggressor_width = aggressor[2] - aggressor[1]
    offset = (aggressor[1] - victim[1]) % period
    return offset <= victim_width or offset + aggressor_width >= period


def parse_header(line, state, number):
    """Check one line before the first net and return the new section."""
    if line.startswith("*NAME_MAP"):
        return "map"
    if line.startswith("*PORTS"):
        return "ports"
    if not line.strip():
        return state
    if state == "map" and line.startswith("*") and NAME_MAP_LINE.match(line):
        return state
    if state == "ports" and PORT_LINE.match(line):
        return state
    if line.startswith("*") and state == "header":
        return state
    raise SpefError(f"line {number}: unparsed header line '{line.strip()}'")


def first_pass(path):
    """Read the name map, the nets, their pins and every coupling."""
    names = {}
    unit = None
    design = None
    net_names = []
    net_index = {}
    drivers = []
    pin_net = {}
    coupled_net = array.array("i")
    coupled_node = []
    coupled_value = array.array("d")
    state = "header"
    section = None
    current = -1
    own_nodes = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if state != "nets" and not line.startswith("*D_NET"):
                if line.startswith("*C_UNIT"):
                    fields = line.split()
                    if len(fields) != 3 or fields[2].upper() != "PF":
                        raise SpefError(f"line {number}: capacitance unit '{line.strip()}' is not in PF")
                    unit = float(fields[1])
                elif line.startswith("*DESIGN "):
                    design = line.split(None, 1)[1].strip().strip('"')
                state = parse_header(line, state, number)
                if state == "map" and NAME_MAP_LINE.match(line):
                    key, value = line.split()
                    names[key] = value
                continue
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*D_NET":
                if section not in (None, "end") or len(fields) != 3:
                    raise SpefError(f"line {number}: unexpected '{line.strip()}'")
                state = "nets"
                name = fields[1]
                current = len(net_names)
                net_names.append(name)
                net_index[name] = current
                drivers.append(False)
                own_nodes = set()
                section = "net"
            elif keyword == "*CONN" and section == "net":
                section = "conn"
            elif keyword == "*CAP" and section == "conn":
                section = "cap"
            elif keyword == "*RES" and section in ("conn", "cap"):
                section = "res"
            elif keyword == "*INDUC" and section in ("conn", "cap", "res"):
                section = "induc"
            elif keyword == "*END" and section in ("conn", "cap", "res", "induc"):
                section = "end"
            elif section == "conn" and keyword in ("*I", "*P") and len(fields) >= 3:
                node, direction = fields[1], fields[2]
                if direction not in ("I", "O", "B"):
                    raise SpefError(f"line {number}: unparsed connection '{line.strip()}'")
                pin_net[node] = current
                own_nodes.add(node)
                if (keyword == "*I" and direction in ("O", "B")) or (keyword == "*P" and direction in ("I", "B")):
                    drivers[current] = True
            elif section == "cap" and len(fields) == 3 and fields[0].isdigit():
                float(fields[2])
            elif section == "cap" and len(fields) == 4 and fields[0].isdigit():
                first, second, value = fields[1], fields[2], float(fields[3])
                if belongs(first, current, own_nodes, net_names):
                    other = second
                elif belongs(second, current, own_nodes, net_names):
                    other = first
                else:
                    raise SpefError(f"line {number}: coupling with neither node on net {net_names[current]}")
                coupled_net.append(current)
                coupled_node.append(other)
                coupled_value.append(value)
            elif section in ("res", "induc") and len(fields) == 4 and fields[0].isdigit():
                float(fields[3])
            else:
                raise SpefError(f"line {number}: unparsed line '{line.strip()}'")
    if section != "end":
        raise SpefError("the file ends inside a net" if net_names else "the file holds no nets")
    if unit is None:
        raise SpefError("no *C_UNIT line")
    return {
        "names": names, "unit": unit, "design": design, "net_names": net_names,
        "net_index": net_index, "drivers": drivers, "pin_net": pin_net,
        "coupled_net": coupled_net, "coupled_node": coupled_node, "coupled_value": coupled_value,
    }


def belongs(node, current, own_nodes, net_names):
    if node in own_nodes:
        return True
    return node.rsplit(":", 1)[0] == net_names[current] and ":" in node


def resolve(node, spef):
    net = spef["pin_net"].get(node)
    if net is not None:
        return net
    if ":" in node:
        net = spef["net_index"].get(node.rsplit(":", 1)[0])
        if net is not None:
            return net
    raise SpefError(f"coupling node {node} is on no net of the file")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--windows", required=True)
    parser.add_argument("--prefix", default="")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--late-factor", type=float, default=2.0)
    parser.add_argument("--early-factor", type=float, default=0.0)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    try:
        summary = rewrite(arguments)
    except (SpefError, OSError, ValueError) as error:
        print(f"crosstalk_spef: FAIL {arguments.spef}: {error}", file=sys.stderr)
        return 1
    print(f"crosstalk_spef: {summary}")
    return 0


def rewrite(arguments):
    windows, period = read_windows(arguments.windows)
    if period is not None and abs(period - arguments.period) > 1e-3:
        raise SpefError(f"the windows are for a {period} ns period, not {arguments.period} ns")
    print(f"crosstalk_spef: read {len(windows)} windows from {arguments.windows}", flush=True)

    spef = first_pass(arguments.spef)
    net_names = spef["net_names"]
    count = len(net_names)
    print(f"crosstalk_spef: read {count} nets and {len(spef['coupled_value'])} couplings "
          f"from {arguments.spef}", flush=True)

    # Look up the window of every net
    net_windows = []
    missing = []
    for index, name in enumerate(net_names):
        full = arguments.prefix + clean(spef["names"].get(name, name))
        window = windows.get(full)
        if window is None:
            if spef["drivers"][index]:
                missing.append(full)
            window = ("always", 0.0, 0.0)
        net_windows.append(window)
    if missing:
        raise SpefError(f"{len(missing)} driven nets have no window, first {missing[0]}")

    # Find the aggressor of every coupling and whether its own net lists it
    coupled_net = spef["coupled_net"]
    coupled_node = spef["coupled_node"]
    coupled_value = spef["coupled_value"]
    aggressors = array.array("i", (resolve(node, spef) for node in coupled_node))
    pairs = set(victim * count + aggressor for victim, aggressor in zip(coupled_net, aggressors))

    # Factors of every victim side
    late_side = array.array("d")
    early_side = array.array("d")
    extras = {}
    coupling = [0.0] * count
    overlapping = [0.0] * count
    late_change = [0.0] * count
    early_change = [0.0] * count

    def side(victim, aggressor, value):
        crossing = overlap(net_windows[victim], net_windows[aggressor], arguments.period)
        late = arguments.late_factor if crossing else 1.0
        early = arguments.early_factor if crossing else 1.0
        coupling[victim] += value
        if crossing:
            overlapping[victim] += value
        late_change[victim] += (late - 1.0) * value
        early_change[victim] += (early - 1.0) * value
        return late, early

    for victim, aggressor, node, value in zip(coupled_net, aggressors, coupled_node, coupled_value):
        late, early = side(victim, aggressor, value)
        late_side.append(late)
        early_side.append(early)
        if aggressor * count + victim not in pairs:
            late, early = side(aggressor, victim, value)
            extras.setdefault(aggressor, []).append((node, value * late, value * early))
    one_sided = sum(len(items) for items in extras.values())
    print(f"crosstalk_spef: {one_sided} couplings are listed on one net only", flush=True)

    # Write both files
    written = write(arguments, spef, late_side, early_side, extras, late_change, early_change)
    if not written:
        raise SpefError("no net was written")

    unit = spef["unit"] * 1000.0
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("# net\tkind\tcoupling fF\toverlapping share\tlate change fF\tearly change fF\n")
            for index, name in enumerate(net_names):
                if coupling[index] <= 0.0:
                    continue
                full = arguments.prefix + clean(spef["names"].get(name, name))
                report.write(f"{full}\t{net_windows[index][0]}\t{coupling[index] * unit:.4f}\t"
                             f"{overlapping[index] / coupling[index]:.4f}\t{late_change[index] * unit:.4f}\t"
                             f"{early_change[index] * unit:.4f}\n")
    total = sum(coupling) * unit
    share = sum(overlapping) * unit / total if total else 0.0
    return (f"wrote {written} nets to {arguments.late} and {arguments.early}, coupling {total:.1f} fF "
            f"counted per victim, {share:.1%} of it between overlapping windows, late "
            f"{sum(late_change) * unit:+.1f} fF, early {sum(early_change) * unit:+.1f} fF")


def write(arguments, spef, late_side, early_side, extras, late_change, early_change):
    """Copy the file twice with every coupling turned into a ground capacitance."""
    net_index = spef["net_index"]
    written = 0
    coupling = 0
    current = -1
    section = None
    cap_lines = []
    with open(arguments.spef) as source, open(arguments.late, "w") as late, open(arguments.early, "w") as early:

        def flush():
            for number, (node, late_value, early_value) in enumerate(cap_lines, 1):
                late.write(f"{number} {node} {late_value:.6g}\n")
                early.write(f"{number} {node} {early_value:.6g}\n")

        for line in source:
            fields = line.split()
            keyword = fields[0] if fields else ""
            if keyword == "*D_NET":
                current = net_index[fields[1]]
                total = float(fields[2])
                late.write(f"*D_NET {fields[1]} {total + late_change[current]:.6g}\n")
                early.write(f"*D_NET {fields[1]} {max(total + early_change[current], 0.0):.6g}\n")
                written += 1
                section = "net"
                continue
            if section == "cap" and keyword.isdigit():
                value = float(fields[-1])
                if len(fields) == 3:
                    cap_lines.append((fields[1], value, value))
                else:
                    node = own_node(fields, current, spef)
                    cap_lines.append((node, value * late_side[coupling], value * early_side[coupling]))
                    coupling += 1
                continue

            # Close the ground capacitances with the couplings that only the other net lists
            if section == "cap" and keyword:
                cap_lines.extend(extras.get(current, ()))
                flush()
                section = "done"
            elif section == "net" and keyword in ("*RES", "*INDUC", "*END") and current in extras:
                cap_lines = list(extras[current])
                late.write("*CAP\n")
                early.write("*CAP\n")
                flush()
                section = "done"
            elif section == "net" and keyword == "*CAP":
                cap_lines = []
                section = "cap"
            if keyword == "*END":
                section = None
            late.write(line)
            early.write(line)
    if coupling != len(late_side):
        raise SpefError(f"the second reading found {coupling} couplings, the first {len(late_side)}")
    return written


def own_node(fields, current, spef):
    first, second = fields[1], fields[2]
    if spef["pin_net"].get(first) == current:
        return first
    if spef["pin_net"].get(second) == current:
        return second
    if ":" in first and spef["net_index"].get(first.rsplit(":", 1)[0]) == current:
        return first
    return second


if __name__ == "__main__":
    sys.exit(main())
