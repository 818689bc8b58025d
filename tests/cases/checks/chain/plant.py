#!/usr/bin/env python3
"""Plain flop faults in a copy of a placed layout"""

import argparse
import re
import sys

PIN = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
REPEATER = re.compile(r'sg13g2_(buf_|inv_|dlygate4sd)')


def say(text):
    print(f"chain-fault: {text}", flush=True)


class FaultError(Exception):
    pass


def read_layout(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r'^NETS\s+\d+\s*;', text, re.M)
    end = re.search(r'^END NETS', text, re.M)
    components = re.search(r'^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not start or not end or not components:
        raise FaultError(f"{path}: no COMPONENTS or NETS section")
    masters = dict(re.findall(r'^\s*-\s+(\S+)\s+(\S+)', components.group(1), re.M))
    return text, start.end(), end.start(), masters


def net_of(statements, instance, pin):
    """Index of the net statement that holds one pin"""
    for index, statement in enumerate(statements):
        if f"( {instance} {pin} )" in statement:
            return index
    raise FaultError(f"no net holds ( {instance} {pin} )")


def move_pin(statements, instance, pin, target):
    source = net_of(statements, instance, pin)
    statements[source] = statements[source].replace(f" ( {instance} {pin} )", "", 1)
    name = re.match(r'\s*-\s+(\S+)', statements[target])
    statements[target] = statements[target].replace(name.group(0), f"{name.group(0)} ( {instance} {pin} )", 1)
    return name.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='layout', required=True, help='placed layout with plain flops')
    parser.add_argument('--fault', choices=['data', 'clock'], required=True,
                        help='data: move a plain flop\'s D onto the Q net of a flop that is not its leader; '
                             'clock: move its CLK onto another clock net')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    try:
        text, start, end, masters = read_layout(arguments.layout)
        statements = text[start:end].split(';')
        plain = sorted(name for name, master in masters.items() if master.startswith('sg13g2_df'))
        scan = sorted(name for name, master in masters.items() if master.startswith('sg13g2_sdf'))
        if not plain or not scan:
            raise FaultError(f"{arguments.layout}: {len(plain)} plain and {len(scan)} scan flops")

        # Take the first plain flop and find its leader behind any repeaters
        victim = plain[0]
        leaders = []
        net = net_of(statements, victim, 'D')
        for _ in range(64):
            drivers = [(instance, pin) for instance, pin in PIN.findall(statements[net])
                       if pin == 'Q' or (pin in ('X', 'Y') and REPEATER.match(masters.get(instance, '')))]
            if len(drivers) != 1:
                break
            instance, pin = drivers[0]
            if pin == 'Q':
                leaders.append(instance)
                break
            net = net_of(statements, instance, 'A')
        if not leaders:
            raise FaultError(f"no leader found for {victim}")
        say(f"plain flop {victim}, leader {leaders[0]}")

        if arguments.fault == 'data':
            other = next(name for name in scan if name not in leaders)
            net = move_pin(statements, victim, 'D', net_of(statements, other, 'Q'))
            say(f"{victim}/D moved onto {net}, the Q net of {other}")
        else:
            clock = net_of(statements, victim, 'CLK')
            other = next((name for name in scan if net_of(statements, name, 'CLK') != clock), None)
            if other is None:
                raise FaultError("every scan flop shares the plain flop's clock net")
            net = move_pin(statements, victim, 'CLK', net_of(statements, other, 'CLK'))
            say(f"{victim}/CLK moved onto {net}, the clock net of {other}")
    except (FaultError, StopIteration) as error:
        say(f"cannot plant the fault: {error or 'no other scan flop'}")
        return 1

    with open(arguments.out, 'w') as handle:
        handle.write(text[:start] + ';'.join(statements) + text[end:])
    return 0


if __name__ == '__main__':
    sys.exit(main())
