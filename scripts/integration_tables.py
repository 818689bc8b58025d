#!/usr/bin/env python3
"""Generated tables of the integration notes"""

import argparse
import hashlib
import re
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
GROUPS = ("fwd", "mask", "flag", "bwd", "ring_in", "ring_out", "scan_in", "scan_out",
          "scan_en", "test_mode", "rst_n", "ring_rst_n")
GROUP_PINS = {
    "fwd": "``fwd_*``",
    "mask": "``mask*``",
    "flag": "``flag*``",
    "bwd": "``bwd_*``",
    "ring_in": "``ring_shift``, ``ring_update``, ``ring_in``",
    "ring_out": "``ring_out``",
    "scan_in": "``scan_in``",
    "scan_out": "``scan_out``",
    "scan_en": "``scan_en``",
    "test_mode": "``test_mode``",
    "rst_n": "``rst_n``",
    "ring_rst_n": "``ring_rst_n``",
}
CLOCK_MODES = {"clk": "func", "ring_clk": "func", "scan_clk": "shift"}


def fail(text):
    print(f"integration: FAIL {text}", flush=True)
    sys.exit(1)


def say(text):
    print(f"integration: {text}", flush=True)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(caption, header, rows, widths):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


# Read the flat summary

def read_flat(path, netlists):
    text = read(path)
    if not re.search(r"^verdict (PASS|FAIL)$", text, re.M):
        fail(f"{path} has no verdict, so the flat run did not finish")
    sources = dict((name, digest) for digest, name in re.findall(r"^# ([0-9a-f]{64})  (\S+)$", text, re.M))
    for level, netlist in netlists.items():
        recorded = [digest for name, digest in sources.items() if name.endswith(f"{level}/6_final.v")]
        if recorded != [sha256(netlist)]:
            fail(f"{path} was not timed on {netlist}")

    runs, groups, clocks = {}, {}, {}
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "run":
            runs[tuple(fields[1:4])] = fields[4]
        elif fields[0] == "group" and fields[3] == "flat":
            corner, mode, _, group, direction, count, setup, hold, setup_untimed, hold_untimed = fields[1:11]
            groups[(group, mode, corner)] = (direction, int(count), setup, hold, int(setup_untimed), int(hold_untimed))
        elif fields[0] == "clock" and fields[3] == "flat":
            corner, mode, _, clock = fields[1:5]
            rest = fields[5:]
            values = {"top": rest[1:4], "bank": rest[5:8], "pins": rest[9:12], "latency": rest[13]}
            clocks[(clock, corner)] = values
    for corner in CORNERS:
        for mode in MODES:
            for view in ("abstract", "flat"):
                if (corner, mode, view) not in runs:
                    fail(f"{path} has no {corner} {mode} {view} run")
            for group in GROUPS:
                if (group, mode, corner) not in groups:
                    fail(f"{path} has no {group} row for {corner} {mode}")
        for clock in CLOCK_MODES:
            if (clock, corner) not in clocks:
                fail(f"{path} has no {clock} arrival at the {corner} corner")
    return runs, groups, clocks


def clock_block(clocks, run):
    rows = []
    for clock in CLOCK_MODES:
        for corner in CORNERS:
            values = clocks[(clock, corner)]
            top, bank, pins = values["top"], values["bank"], values["pins"]
            rows.append([f"``{clock}``", CLOCK_MODES[clock], corner,
                         f"{top[1]} ({top[0]} to {top[2]})", f"{bank[1]} ({bank[0]} to {bank[2]})",
                         pins[1], values["latency"]])
    return table(f"Clock arrival in the flat timing of run {run}, in ns",
                 ["Clock", "Mode", "Corner", "Top registers, mean (range)", "Bank registers, mean (range)",
                  "Bank clock pins", "Bank latency"], rows, [12, 8, 8, 22, 22, 14, 14])


def slack_block(runs, groups, run):
    rows = []
    for group in GROUPS:
        for mode in MODES:
            direction = groups[(group, mode, CORNERS[0])][0]
            row = [GROUP_PINS[group], direction, mode]
            for corner in CORNERS:
                _, count, setup, hold, setup_untimed, hold_untimed = groups[(group, mode, corner)]
                for value, untimed in ((setup, setup_untimed), (hold, hold_untimed)):
                    cell = "none" if value == "none" else value
                    if untimed and value != "none":
                        cell += f" ({count - untimed} of {count})"
                    row.append(cell)
            rows.append(row)
    verdicts = sorted({verdict for verdict in runs.values()})
    caption = f"Worst slack of each bank port group in the flat timing of run {run}, in ns"
    text = table(caption, ["Group", "Dir", "Mode", "Slow setup", "Slow hold", "Typ setup", "Typ hold",
                           "Fast setup", "Fast hold"], rows, [22, 8, 7, 9, 9, 9, 9, 9, 9])
    note = ("A figure in brackets counts the pins of the group that have a path in that check, where "
            "some have none. \"none\" means that no pin of the group has one. The flat runs of this "
            f"table ended with {' and '.join(verdicts)}.")
    return text + "\n\n" + wrap(note)


def wrap(text, width=78):
    words, lines, line = text.split(), [], ""
    for word in words:
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return "\n".join(lines)


# Read the DEF sections that the tables need

def read_def(path):
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    scale = float(units.group(1))
    parts = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            fail(f"{path} has no {name} section")
        parts[name] = match.group(1)
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", parts["COMPONENTS"], re.M))
    pins = {}
    for entry in parts["NETS"].split(";\n"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            continue
        connections = entry.split("+", 1)[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
            pins[(inst, pin)] = head.group(1)
    nets = {}
    for key, net in pins.items():
        nets.setdefault(net, []).append(key)
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    return {"path": path, "scale": scale, "width": width, "height": height, "masters": masters,
            "pins": pins, "nets": nets, "pin_section": parts["PINS"]}


def chain_load(design, inst, pin):
    """The flop whose scan or data input an output pin feeds, past buffers"""
    net = design["pins"].get((inst, pin))
    for _ in range(64):
        if net is None:
            break
        loads = [(name, port) for name, port in design["nets"][net] if (name, port) != (inst, pin) and name != "PIN"]
        flops = [name for name, port in loads if port in ("SCD", "D")
                 and re.match(r"sg13g2_(sdf|df|dllrq)", design["masters"].get(name, ""))]
        if len(flops) == 1:
            return flops[0].replace("\\", "")
        buffers = [name for name, port in loads if port == "A"
                   and re.match(r"sg13g2_(buf|dlygate)", design["masters"].get(name, ""))]
        if len(buffers) != 1:
            break
        inst, pin = buffers[0], "X"
        net = design["pins"].get((inst, pin))
    fail(f"no chain flop behind {inst}/{pin} in {design['path']}")


def read_chains(path):
    chains = {}
    for line in read(path).splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            values = dict(zip(fields[2::2], fields[3::2]))
            if "length" not in values or "latches" not in values:
                fail(f"{path}: chain line without length or latches: {line}")
            chains[int(fields[1])] = {key: int(value) for key, value in values.items()}
    order = {}
    for line in read(path + ".order").splitlines():
        fields = line.split()
        if len(fields) >= 2:
            order.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    if not chains or set(order) != set(chains):
        fail(f"{path} and its order file list different chains")
    return chains, order


def chain_block(top, bank, top_chains, top_order, bank_chains, bank_order, run):
    latch_names = {name.replace("\\", "") for design in (top, bank)
                   for name, master in design["masters"].items() if master.startswith("sg13g2_dllrq")}
    rows = []
    bank_rows = []
    for index in sorted(bank_chains):
        links = bank_order[index]
        latch_places = [position for position, name in enumerate(links) if name in latch_names]
        if len(latch_places) != bank_chains[index].get("own_latches"):
            fail(f"bank chain {index}: the order file holds {len(latch_places)} lockup latches, "
                 f"the chain table {bank_chains[index].get('own_latches')}")
        flops = bank_chains[index]["length"]
        where = ", ".join(f"after flop {position - number:,}" for number, position in enumerate(latch_places))
        bank_rows.append([f"{index}", f"``scan_in[{index}]``, ``scan_out[{index}]``", f"{flops:,}",
                          f"{len(latch_places)}", where or "none"])

    # Find where each bank chain joins a top chain
    # The tracer lists the top's own links, so a bank chain sits before the
    # top flop that its scan output feeds.
    places = {}
    for index, links in top_order.items():
        for position, name in enumerate(links):
            places[name] = (index, position)
    joins = {}
    for bank_name in sorted(name for name, master in top["masters"].items() if master == "fde_bank"):
        for bank_chain in sorted(bank_chains):
            flop = chain_load(top, bank_name, f"scan_out[{bank_chain}]")
            if flop not in places:
                fail(f"{bank_name} chain {bank_chain} feeds {flop}, which is on no chain of the top")
            index, position = places[flop]
            if index in joins:
                fail(f"top chain {index} passes through two bank chains")
            joins[index] = (bank_name, bank_chain, position)
    for index in sorted(top_chains):
        if index not in joins:
            fail(f"top chain {index} passes through no bank")
        bank_name, bank_chain, position = joins[index]
        links = top_order[index]
        own_latches = [name for name in links if name in latch_names]
        before = len([name for name in links[:position] if name not in latch_names])
        after = len(links) - len(own_latches) - before
        inner = bank_chains[bank_chain]["length"]
        total = top_chains[index]["length"]
        if before + inner + after != total:
            fail(f"top chain {index}: {before} + {after} top flops and {inner} in {bank_name} chain {bank_chain} "
                 f"do not make its length {total}")
        rows.append([f"``scan_in[{index}]``, ``scan_out[{index}]``", f"{before:,}",
                     f"``{bank_name}`` chain {bank_chain}, {inner:,}", f"{after:,}", f"{total:,}",
                     f"{len(own_latches)} at the top, {top_chains[index]['latches'] - len(own_latches)} in the bank"])
    longest = max(chain["length"] for chain in top_chains.values())
    text = table(f"Scan chains of fde_top in the final layout of run {run}",
                 ["Ports", "Top flops first", "Then the bank chain, flops", "Then top flops", "Length",
                  "Lockup latches"], rows, [24, 12, 22, 12, 10, 20])
    text += "\n\n" + table(f"Scan chains of fde_bank in the final layout of run {run}",
                           ["Chain", "Bank ports", "Flops", "Lockup latches", "Latch position"],
                           bank_rows, [10, 36, 14, 16, 24])
    note = (f"The longest chain holds {longest:,} flops, so a full load or unload takes {longest:,} "
            f"shift cycles, {longest * 20 / 1000:,.2f} us at 50 MHz.")
    return text + "\n\n" + wrap(note)


def supply_block(top, run):
    rows = []
    for net in ("VDD", "VSS"):
        entry = re.search(rf"^\s*- {net} \+ NET {net} .*?;", top["pin_section"], re.S | re.M)
        if not entry:
            fail(f"{top['path']} has no supply pin {net}")
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry.group(0))
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", entry.group(0))
        if not shapes or not place:
            fail(f"{net} in {top['path']} has no shapes or no placement in N")
        scale = top["scale"]
        straps = {}
        for layer, x0, y0, x1, y1 in shapes:
            length = (int(x1) - int(x0)) / scale
            if abs(length - top["width"]) < 1.0:
                centre = (int(place.group(2)) + (int(y0) + int(y1)) / 2) / scale
                straps[round(centre, 3)] = (layer, (int(y1) - int(y0)) / scale)
        if not straps:
            fail(f"{net} in {top['path']} has no strap across the die")
        layers = {value[0] for value in straps.values()}
        widths = {value[1] for value in straps.values()}
        centres = sorted(straps)
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(layers) != 1 or len(widths) != 1 or len(pitches) > 1:
            fail(f"{net} straps differ in layer, width or pitch: {layers} {widths} {pitches}")
        rows.append([f"``{net}``", layers.pop(), f"{len(centres)}", f"{widths.pop():.2f}",
                     f"{pitches.pop():.2f}" if pitches else "-", f"{centres[0]:.2f} to {centres[-1]:.2f}"])
    return table(f"Supply straps of fde_top in the final layout of run {run}",
                 ["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres above the south edge (um)"],
                 rows, [10, 14, 10, 12, 12, 42])


def replace(document, name, body, source):
    begin = f".. begin generated: {name}"
    end = f".. end generated: {name}"
    pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}$", re.S | re.M)
    if len(pattern.findall(document)) != 1:
        fail(f"the document has no single pair of markers for {name}")
    block = f"{begin}\n.. Written by make integration-tables from {source}.\n\n{body}\n\n{end}"
    return pattern.sub(lambda match: block, document)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--flat", required=True, help="summary of make flat-timing")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--top-chains", required=True, help="chain table of the scan tracer, with its .order file")
    parser.add_argument("--bank-chains", required=True)
    parser.add_argument("--doc", required=True)
    arguments = parser.parse_args()

    runs, groups, clocks = read_flat(arguments.flat, {"fde_top": arguments.top_netlist,
                                                      "fde_bank": arguments.bank_netlist})
    say(f"read {len(runs)} flat runs from {arguments.flat}")
    top = read_def(arguments.top_def)
    bank = read_def(arguments.bank_def)
    say(f"read {arguments.top_def} and {arguments.bank_def}")
    top_chains, top_order = read_chains(arguments.top_chains)
    bank_chains, bank_order = read_chains(arguments.bank_chains)

    document = read(arguments.doc)
    flat_source = f"the flat timing summary of run {arguments.run}"
    layout_source = f"the final layouts of run {arguments.run}"
    document = replace(document, "clocks", clock_block(clocks, arguments.run), flat_source)
    document = replace(document, "port slack", slack_block(runs, groups, arguments.run), flat_source)
    document = replace(document, "chains", chain_block(top, bank, top_chains, top_order, bank_chains,
                                                       bank_order, arguments.run), layout_source)
    document = replace(document, "supply", supply_block(top, arguments.run), layout_source)
    with open(arguments.doc, "w") as handle:
        handle.write(document)
    say(f"wrote the clock, port slack, chain and supply tables of {arguments.doc}")


if __name__ == "__main__":
    main()
