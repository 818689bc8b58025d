#!/usr/bin/env python3
# Cycle-level register and SRAM activity of the workload

import argparse
import bisect
import csv
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import CheckError, read_netlist  # noqa: E402
from power_table import PowerError, group_name, read_cells  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The bench's own main has no way to limit the trace, so the model runs
# under this one, which traces only the listed signals.
MAIN = r"""#include <fstream>
#include <memory>
#include <string>
#include "Vfde_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string found = context->commandArgsPlusMatch(name.c_str());
    return found.empty() ? found : found.substr(name.size() + 1);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vfde_tb> top{new Vfde_tb{context.get(), "TOP"}};
    VerilatedVcdC trace;
    std::ifstream list(plusarg(context.get(), "power_signals="));
    if (!list) return 2;
    for (std::string name; std::getline(list, name);) trace.dumpvars(1, name);
    top->trace(&trace, 99);
    trace.open(plusarg(context.get(), "power_vcd=").c_str());
    while (!context->gotFinish()) {
        top->eval();
        trace.dump(context->time());
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();
    trace.close();
    return context->gotFinish() ? 0 : 3;
}
"""

SRAM_PINS = ("CLK", "MEN", "REN", "WEN")


def say(text):
    print(f"register-activity: {text}", flush=True)


def design_sources(design):
    files = json.load(open(os.path.join(ROOT, design)))
    return files["files"], files["bench"]["files"], files["bench"]["top"]


def level_signals(netlist, cells, scope, clocks, inserted):
    """Register groups, SRAM ports and clocks of one level, with their RTL names"""
    _, instances, _ = read_netlist(netlist)
    groups = {}
    srams = {}
    for name, (cell, pins) in instances.items():
        if cell not in cells:
            raise PowerError(f"{netlist}: cell {cell} of {name} is in no Liberty file")
        library = cells[cell]
        if library['macro'] and 'A_MEN' in library['pins']:
            ports = [port for port in "AB" if f"{port}_MEN" in library['pins']]
            srams[name] = {port: {pin: f"TOP.{scope}.{name}.{port}_{pin}" for pin in SRAM_PINS} for port in ports}
        elif library['sequential'] and not inserted.search(name):
            group = group_name(name)
            groups[group] = f"TOP.{scope}.{group}"
    return {'groups': groups, 'srams': srams, 'clocks': {clock: f"TOP.{scope}.{clock}" for clock in clocks}}


def build(args, out):
    """Verilate the bench with the limited trace, unless the model is newer than its sources"""
    rtl, bench, top = design_sources(args.design)
    sources = [os.path.join(ROOT, path) for path in args.models + rtl + bench]
    sources += [os.path.join(ROOT, path, name) for path in args.include
                for name in os.listdir(os.path.join(ROOT, path)) if name.endswith('.vh')]
    for path in sources:
        if not os.path.isfile(path):
            raise PowerError(f"missing source {path}")
    main = os.path.join(out, 'main.cpp')
    if not os.path.isfile(main) or open(main).read() != MAIN:
        with open(main, 'w') as handle:
            handle.write(MAIN)
    binary = os.path.join(out, 'obj', f'V{top}')
    newest = max(os.path.getmtime(path) for path in sources + [main, os.path.abspath(__file__)])
    if os.path.isfile(binary) and os.path.getmtime(binary) > newest:
        say(f"model {binary} is newer than its sources")
        return binary
    say(f"verilating the bench into {out}/obj with {args.threads} threads")
    command = ['verilator', '--cc', '--exe', '--build', '--timing', '--trace', '-Wno-fatal', '-Wno-lint',
               '-Wno-style', '-Wno-ZERODLY', '-Wno-SPECIFYIGN', '--top-module', top, '--timescale', '1ns/1ps',
               '-Mdir', os.path.join(out, 'obj'), '-j', str(args.threads),
               '-MAKEFLAGS', 'OPT_FAST=-O1 OPT_GLOBAL=-O1']
    command += [f'-I{os.path.join(ROOT, path)}' for path in args.include]
    command += sources + [main]
    with open(os.path.join(out, 'verilate.log'), 'w') as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(binary):
        errors = [line for line in open(os.path.join(out, 'verilate.log')) if '%Error' in line or 'error' in line]
        raise PowerError(f"the bench did not build (see {out}/verilate.log): {''.join(errors[:3]).strip()}")
    return binary


def run(args, binary, names, out):
    listing = os.path.join(out, 'signals.txt')
    with open(listing, 'w') as handle:
        handle.write("\n".join(sorted(names)) + "\n")
    vcd = os.path.join(out, 'workload.vcd')
    if os.path.exists(vcd):
        os.remove(vcd)
    log_path = os.path.join(out, 'run.log')
    say(f"running {os.path.basename(binary)} {' '.join(args.plusargs)}")
    command = [binary, f'+power_signals={listing}', f'+power_vcd={vcd}'] + args.plusargs
    with open(log_path, 'w') as log:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise PowerError(f"the bench ran past {args.timeout} s")
    lines = [line.strip() for line in open(log_path) if not line.startswith('- ')]
    if status != 0 or not lines or lines[-1] != 'BENCH PASS' or any('BENCH FAIL' in line for line in lines):
        raise PowerError(f"the bench did not pass (exit {status}, see {log_path})")
    say(f"bench passed, trace {os.path.getsize(vcd) / 1e6:.1f} MB")
    return vcd


def read_vcd(path, clocks, groups, enables):
    """Rising edges of the clocks, change times of the groups and enables sampled at SRAM clock edges

    clocks maps a clock signal to its key, groups a register signal to its
    key, and enables a tuple of (clock signal, MEN, REN, WEN) to its key."""
    codes = {}
    scope = []
    handle = open(path)
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == '$scope':
            scope.append(words[2])
        elif words[0] == '$upscope':
            scope.pop()
        elif words[0] == '$var':
            full = ".".join(scope + [words[4]])
            codes.setdefault(words[3], []).append(full)
        elif words[0] == '$enddefinitions':
            break
    else:
        raise PowerError(f"{path} ends in its header")

    # Map codes to what they serve
    clock_codes = {}
    group_codes = {}
    pin_codes = {}
    wanted_pins = {pin for entry in enables for pin in entry}
    found_groups = set()
    found_pins = set()
    for code, names in codes.items():
        for full in names:
            if full in clocks:
                clock_codes.setdefault(code, set()).add(full)
            if full in wanted_pins:
                pin_codes.setdefault(code, set()).add(full)
                found_pins.add(full)
            base = re.sub(r'(\[\d+\])+$', '', full)
            if base in groups:
                group_codes.setdefault(code, set()).add(groups[base])
                found_groups.add(base)
    missing_clocks = [name for name in clocks if not any(name in names for names in clock_codes.values())]
    if missing_clocks:
        raise PowerError(f"{path} holds no clock {missing_clocks}")
    missing_pins = sorted(wanted_pins - found_pins)
    if missing_pins:
        raise PowerError(f"{path} holds no SRAM pin {missing_pins[:4]}")

    edges = {key: [] for key in clocks.values()}
    changes = {key: set() for key in groups.values()}
    values = {}
    sampled = {key: [0, 0, 0] for key in enables.values()}
    by_clock = {}
    for entry, key in enables.items():
        by_clock.setdefault(entry[0], []).append((entry, key))
    time = None
    pending = []

    def settle():
        risen = []
        for code, value in pending:
            if code in edge_codes and value == '1' and values.get(code) == '0':
                risen.append(code)
        for code in risen:
            for name in edge_codes[code]:
                if name in clocks:
                    edges[clocks[name]].append(time)
                for (_, men, ren, wen), key in by_clock.get(name, []):
                    enabled = [values.get(pin_code_of[pin]) == '1' for pin in (men, ren, wen)]
                    sampled[key][0] += 1
                    sampled[key][1] += enabled[0] and enabled[1]
                    sampled[key][2] += enabled[0] and enabled[2]
        for code, value in pending:
            if code in group_codes and code in values and values[code] != value:
                for key in group_codes[code]:
                    changes[key].add(time)
            values[code] = value
        pending.clear()

    edge_codes = {code: set(names) for code, names in clock_codes.items()}
    for entry in enables:
        for code, names in pin_codes.items():
            if entry[0] in names:
                edge_codes.setdefault(code, set()).add(entry[0])
    pin_code_of = {}
    for code, names in pin_codes.items():
        for name in names:
            pin_code_of[name] = code
    for name in clocks:
        for code, names in clock_codes.items():
            if name in names:
                pin_code_of.setdefault(name, code)
    for line in handle:
        if not line or line[0] == '$':
            continue
        head = line[0]
        if head == '#':
            if time is not None:
                settle()
            time = int(line[1:])
        elif head == 'b':
            value, code = line[1:].split()
            pending.append((code, value))
        elif head in '01':
            pending.append((line[1:].strip(), head))
        elif line.strip():
            raise PowerError(f"{path}: value line not understood: {line.strip()[:60]}")
    if time is not None:
        settle()
    handle.close()
    return edges, changes, sampled, found_groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', action='append', required=True, metavar='LEVEL=PATH')
    parser.add_argument('--scope', action='append', required=True, metavar='LEVEL=HIERARCHY')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--clocks', nargs='+', required=True)
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--models', nargs='*', default=[])
    parser.add_argument('--include', nargs='*', default=['rtl/bank'])
    parser.add_argument('--plusargs', nargs='*', default=['+test=workload', '+period_ns=6.516', '+verilator+seed+1'])
    parser.add_argument('--inserted', default=r'^scan_lockup_\d+$')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--timeout', type=int, default=900)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    try:
        netlists = dict(entry.split('=', 1) for entry in args.netlist)
        scopes = dict(entry.split('=', 1) for entry in args.scope)
        if set(netlists) != set(scopes):
            raise PowerError("every level needs one netlist and one scope")
        for path in list(netlists.values()) + args.liberty:
            if not os.path.isfile(path):
                raise PowerError(f"missing file {path}")
        os.makedirs(args.out, exist_ok=True)
        cells = read_cells(args.liberty)
        inserted = re.compile(args.inserted)
        levels = {}
        for level, path in netlists.items():
            say(f"{level}: reading {path}")
            levels[level] = level_signals(path, cells, scopes[level], args.clocks, inserted)
            say(f"{level}: {len(levels[level]['groups'])} register groups and {len(levels[level]['srams'])} SRAMs "
                f"below {scopes[level]}")

        # Build and run the bench
        names = set()
        clocks = {}
        groups = {}
        enables = {}
        for level, entry in levels.items():
            for clock, name in entry['clocks'].items():
                clocks[name] = (level, clock)
                names.add(name)
            for group, name in entry['groups'].items():
                groups[name] = (level, group)
                names.add(name)
            for sram, ports in entry['srams'].items():
                for port, pins in ports.items():
                    enables[(pins['CLK'], pins['MEN'], pins['REN'], pins['WEN'])] = (level, sram, port)
                    names.update(pins.values())
        binary = build(args, args.out)
        vcd = run(args, binary, names, args.out)

        # Count cycles
        say(f"reading {vcd}")
        edges, changes, sampled, found = read_vcd(vcd, clocks, groups, enables)
        os.remove(vcd)
        status = 0
        for level, entry in levels.items():
            missing = sorted(group for group, name in entry['groups'].items() if name not in found)
            if missing:
                say(f"{level}: FAIL {len(missing)} register groups are not in the simulation, first {missing[:4]}")
                status = 1
            rows = []
            for group, name in sorted(entry['groups'].items()):
                if name not in found:
                    continue
                times = sorted(changes[(level, group)])
                for clock in args.clocks:
                    edge_times = edges[(level, clock)]
                    cycles = set()
                    for time in times:
                        index = bisect.bisect_right(edge_times, time) - 1
                        if index >= 0:
                            cycles.add(index)
                    rows.append([group, clock, len(edge_times), len(cycles)])
            level_out = os.path.join(args.out, level)
            os.makedirs(level_out, exist_ok=True)
            with open(os.path.join(level_out, 'registers.csv'), 'w', newline='') as handle:
                writer = csv.writer(handle)
                writer.writerow(['group', 'clock', 'cycles', 'changed_cycles'])
                writer.writerows(rows)
            core = args.clocks[0]
            sram_rows = []
            for (clock, men, ren, wen), key in enables.items():
                if key[0] != level:
                    continue
                _, sram, port = key
                edges_seen, reads, writes = sampled[key]
                sram_rows.append([sram, port, len(edges[(level, core)]), edges_seen, reads, writes])
            with open(os.path.join(level_out, 'srams.csv'), 'w', newline='') as handle:
                writer = csv.writer(handle)
                writer.writerow(['instance', 'port', 'cycles', 'clock_edges', 'reads', 'writes'])
                writer.writerows(sorted(sram_rows))
            say(f"{level}: {len(rows) // len(args.clocks)} groups over "
                + ", ".join(f"{len(edges[(level, clock)])} {clock} cycles" for clock in args.clocks)
                + f", {len(sram_rows)} SRAM ports, written to {level_out}")
        if status == 0:
            say("PASS")
        return status
    except (PowerError, CheckError, OSError, ValueError, KeyError) as error:
        say(f"FAIL {error}")
        return 1


if __name__ == '__main__':
    sys.exit(main())
