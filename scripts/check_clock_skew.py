#!/usr/bin/env python3
"""Clock skew and insertion delay"""

import argparse
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design_files import CheckError, read_tree  # noqa: E402

# The plan clocks every SRAM about 0.4 ns ahead of the registers that take its
# read data (Latchkey-FDE architecture, section Memories).
PLANNED_LEAD = 0.4


def figures(values):
    low, mean, high = min(values), statistics.fmean(values), max(values)
    return f"{low:.3f} / {mean:.3f} / {high:.3f} ns, spread {high - low:.3f} ns"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--trees', required=True, help='folder of LEVEL.MODE.CORNER.tsv tables')
    parser.add_argument('--levels', nargs='+', required=True)
    parser.add_argument('--modes', nargs='+', required=True)
    parser.add_argument('--corners', nargs='+', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()
    lines = []
    failures = []

    def say(text):
        print(f"clock-skew: {text}", flush=True)
        lines.append(text)

    def fail(text):
        say(f"FAIL {text}")
        failures.append(text)

    say("no document gives a skew or insertion delay limit, so those are figures only")
    banks = {}
    widest = None
    worst_lead = None
    for level in arguments.levels:
        for mode in arguments.modes:
            for corner in arguments.corners:
                where = f"{level} {mode} {corner}"
                path = os.path.join(arguments.trees, f"{level}.{mode}.{corner}.tsv")
                try:
                    tree = read_tree(path)
                except CheckError as error:
                    fail(str(error))
                    continue
                say(f"{where}: {tree['end'][0]} tree pins, {tree['end'][3]} register clock pins")

                # Check that every register hangs on a tree
                for name in tree['unclocked'][:10]:
                    fail(f"{where}: {name} is on no clock tree")
                if tree['unclocked']:
                    fail(f"{where}: {len(tree['unclocked'])} register clock pins on no clock tree")
                clocks = sorted({pin['clock'] for pin in tree['pins']})
                if not clocks:
                    fail(f"{where}: no clock in {path}")

                # Sum up the arrivals of each clock by kind of sink
                for clock in clocks:
                    sinks = [pin for pin in tree['pins'] if pin['clock'] == clock and pin['role'] == 'in']
                    for pin in sinks:
                        if pin['arrival'] is None and pin['kind'] != 'diode':
                            fail(f"{where} {clock}: no arrival at {pin['name']}")
                        if pin['kind'] == 'other':
                            fail(f"{where} {clock}: the tree drives {pin['name']} ({pin['cell']}), "
                                 "which is neither a tree cell nor a clock pin")
                    timed = [pin for pin in sinks if pin['arrival'] is not None]
                    registers = [pin['arrival'] for pin in timed if pin['kind'] in ('register', 'latch')]
                    macros = [pin['arrival'] for pin in timed if pin['kind'] == 'sram']
                    bank_pins = [pin['arrival'] for pin in timed if pin['kind'] == 'bank']
                    if not registers:
                        fail(f"{where} {clock}: no register clock pin with an arrival")
                        continue
                    say(f"{where} {clock}: {len(registers)} registers, insertion min/mean/max {figures(registers)}")
                    spread = max(registers) - min(registers)
                    if widest is None or spread > widest[0]:
                        widest = (spread, f"{where} {clock}")
                    if macros:
                        say(f"{where} {clock}: {len(macros)} SRAM clock pins, insertion min/mean/max {figures(macros)}")
                    if bank_pins:
                        say(f"{where} {clock}: {len(bank_pins)} bank clock pins, arrival min/mean/max "
                            f"{figures(bank_pins)}")
                        banks[(level, mode, corner, clock)] = (registers, bank_pins)
                    if level == 'fde_bank':
                        banks[('bank', mode, corner, clock)] = registers

                    # Give each branch its own figures where a clock feeds
                    # several trees, as scan_clk does behind the clock muxes
                    branches = sorted({pin['branch'] for pin in timed if pin['kind'] in ('register', 'latch')})
                    if len(branches) > 1:
                        for branch in branches:
                            values = [pin['arrival'] for pin in timed
                                      if pin['kind'] in ('register', 'latch') and pin['branch'] == branch]
                            say(f"{where} {clock} behind {branch}: {len(values)} registers, "
                                f"insertion min/mean/max {figures(values)}")

                # Measure each SRAM's clock lead over its read registers
                # A shift cycle carries no read data, so only the functional
                # mode is judged.
                for sram in tree['srams']:
                    read = sram['read']
                    if sram['arrival'] is None or not read['timed'] or read['timed'] != read['pins']:
                        fail(f"{where}: {sram['name']} has {read['pins']:.0f} read registers, "
                             f"{read['timed']:.0f} of them timed, and clock arrival {sram['arrival']}")
                        continue
                    lead_least = read['min'] - sram['arrival']
                    lead_mean = read['mean'] - sram['arrival']
                    text = (f"{where}: {sram['name']} clock at {sram['arrival']:.3f} ns, lead over its "
                            f"{read['pins']:.0f} read registers {lead_least:.3f} ns least, {lead_mean:.3f} ns mean")
                    if sram['input']['timed']:
                        text += (f", over its {sram['input']['timed']:.0f} input registers "
                                 f"{sram['input']['mean'] - sram['arrival']:.3f} ns mean")
                    if mode != 'func':
                        say(text)
                        continue
                    if worst_lead is None or lead_least < worst_lead[0]:
                        worst_lead = (lead_least, f"{level} {corner} {sram['name']}")
                    if lead_least <= 0.0:
                        fail(f"{text}, so it is not ahead of every register that takes its read data")
                    else:
                        say(text + (f", below the planned {PLANNED_LEAD} ns" if lead_mean < PLANNED_LEAD else ""))

    # Estimate the flat spread with the banks' own insertion delay
    for (level, mode, corner, clock), value in sorted(banks.items()):
        if level == 'bank':
            continue
        registers, bank_pins = value
        inside = banks.get(('bank', mode, corner, clock))
        if inside is None:
            say(f"{level} {mode} {corner} {clock}: no bank table for the flat estimate")
            continue
        flat = list(registers)
        for arrival in bank_pins:
            flat.extend([arrival + min(inside), arrival + max(inside)])
        say(f"{level} {mode} {corner} {clock}: flat estimate with the banks' registers, min/mean/max {figures(flat)}")

    summary = f"{len(failures)} misses"
    if worst_lead is not None:
        summary += f", least SRAM clock lead {worst_lead[0]:.3f} ns ({worst_lead[1]})"
    if widest is not None:
        summary += f", widest register spread {widest[0]:.3f} ns ({widest[1]})"
    say(f"{'FAIL' if failures else 'PASS'} {summary}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
