#!/usr/bin/env python3
"""Crosstalk glitch check of one level at one corner"""

import argparse
import glob
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import noise_liberty  # noqa: E402
import noise_spef  # noqa: E402

SUPPLY = {'slow': 1.08, 'typ': 1.20, 'fast': 1.32}
CAPACITANCE_UNIT = {'slow': 1.12, 'typ': 1.0, 'fast': 0.88}

# Full swing of a ramp whose 20% to 80% time is the Liberty slew
SLEW_SPAN = 0.6

CLASSES = ('clock', 'reset', 'scan_en', 'gate_enable', 'sram_control', 'sync_input', 'bank_edge')
CLASS_TITLES = {
    'clock': 'clock trees',
    'reset': 'asynchronous resets',
    'scan_en': 'scan enable',
    'gate_enable': 'clock-gate enables',
    'sram_control': 'SRAM controls',
    'sync_input': 'synchronizer inputs',
    'bank_edge': 'nets at the bank boundary',
}
# Holding resistance above which a victim's driver is sized up, in kOhm
WEAK_DRIVER = 2.0
STRONGEST_SIZE = 4

REGISTER_CLOCK_PINS = ('CLK', 'GATE', 'GATE_N')
RESET_PINS = ('RESET_B', 'SET_B')
CLOCK_GATE_ENABLES = ('GATE',)


class CheckError(Exception):
    pass


def log(text):
    print(f'noise: {text}', flush=True)


def read_threshold(path, corner):
    values = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            if len(fields) < 2:
                raise CheckError(f'{path}: cannot read {line.strip()!r}')
            values[fields[0]] = fields[1:]
    for key in ('threshold', f'tie_high_{corner}', f'tie_low_{corner}'):
        if key not in values:
            raise CheckError(f'{path} gives no {key}')
    return float(values['threshold'][0]), float(values[f'tie_high_{corner}'][0]), float(values[f'tie_low_{corner}'][0])


def read_slews(path):
    slews = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#'):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise CheckError(f'{path}:{number}: cannot read {line.strip()!r}')
            name = fields[0].replace('\\', '')
            if fields[1] == '-':
                slews[name] = (None, None, None, int(fields[4]))
                continue
            slews[name] = (fields[1].replace('\\', ''), float(fields[2]), float(fields[3]), int(fields[4]))
    if not slews:
        raise CheckError(f'{path} holds no slews')
    return slews


def read_windows(path):
    """Switching window of every driven net, and the period they repeat in"""
    windows = {}
    period = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#'):
                fields = line.split()
                if len(fields) == 3 and fields[1] == 'period':
                    period = float(fields[2])
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 4 or fields[1] not in ('window', 'clock', 'quiet', 'always'):
                raise CheckError(f'{path}:{number}: cannot read {line.strip()!r}')
            name = fields[0].replace('\\', '')
            if fields[1] in ('window', 'clock'):
                start, end = float(fields[2]), float(fields[3])
                if end < start:
                    raise CheckError(f'{path}:{number}: window ends before it starts')
                windows[name] = ('window', start, end)
            else:
                windows[name] = (fields[1], None, None)
    if period is None or period <= 0.0:
        raise CheckError(f'{path} gives no period')
    if not windows:
        raise CheckError(f'{path} holds no windows')
    return windows, period


def window_sum(values, spans, period):
    """Largest sum of the peaks whose windows hold one time

    values is an array of peaks and spans a list of (start, end) or None for
    an aggressor that may switch at any time. Windows are taken modulo the
    period, and the largest sum falls at the start of one of them. Returns
    the sum and a mask of the aggressors in it.
    """
    count = len(values)
    if not count:
        return 0.0, numpy.zeros(0, dtype=bool)
    always = numpy.array([span is None for span in spans])
    starts = numpy.array([0.0 if span is None else span[0] for span in spans]) % period
    lengths = numpy.array([0.0 if span is None else span[1] - span[0] for span in spans])
    always |= lengths >= period
    timed = numpy.flatnonzero(~always)
    if not len(timed):
        return float(values.sum()), always
    offsets = (starts[timed][:, None] - starts[timed][None, :]) % period
    inside = offsets <= lengths[timed][None, :] + 1e-9
    sums = inside.astype(float) @ values[timed]
    best = int(numpy.argmax(sums))
    mask = always.copy()
    mask[timed[inside[best]]] = True
    return float(values[always].sum() + sums[best]), mask


def sdc_facts(paths):
    """Driving cell of the inputs and the clock ports, from the level's constraints"""
    driver = None
    clock_ports = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r'set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]', text)
        if match:
            driver = (match.group(1), match.group(2))
        for match in re.finditer(r'create_clock\b[^\n]*\[get_ports\s+\{?([^\]\}]+)\}?\]', text):
            clock_ports.update(match.group(1).split())
    if driver is None:
        raise CheckError(f'no set_driving_cell on all inputs in {" ".join(paths)}')
    if not clock_ports:
        raise CheckError(f'no clock port in {" ".join(paths)}')
    return driver, clock_ports


def sync_instances(rtl):
    names = set()
    for path in sorted(glob.glob(os.path.join(rtl, '*.v'))):
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*(fde_sync|fde_reset_sync)\s+(?:#\s*\(.*\)\s*)?(\w+)\s*\(', line)
                if match:
                    names.add(match.group(2))
    if not names:
        raise CheckError(f'no fde_sync or fde_reset_sync instance in {rtl}')
    return names


def glitch(resistance, coupling, total, ramp, supply):
    """Peak of an RC node driven through a coupling by a full-swing ramp

    The node is held by resistance R to its rail and has total capacitance
    C. During the ramp the coupling injects Cc V / tr, so the node rises as
    R Cc V / tr (1 - exp(-t / RC)) and peaks at the end of the ramp.
    """
    tau = resistance * total
    if ramp <= 0.0:
        return supply * coupling / total
    return supply * resistance * coupling / ramp * (1.0 - math.exp(-ramp / tau))


def classify(nets, cells, pin_nets, clock_ports, syncs, level):
    """Nets whose glitch timing can't absorb, by class"""
    classes = {name: set() for name in CLASSES}
    loads = {}
    drivers = {}
    for net in nets.values():
        for instance, pin, direction, cell in net.pins:
            if (instance is None and direction == 'I') or (instance is not None and direction == 'O'):
                drivers[net.name] = (instance, pin, cell)
            else:
                loads.setdefault(net.name, []).append((instance, pin, cell))

    instance_outputs = {}
    instance_nets = {}
    for (instance, pin), name in pin_nets.items():
        if instance is None:
            continue
        instance_nets.setdefault(instance, []).append(name)
        driver = drivers.get(name)
        if driver and driver[0] == instance and driver[1] == pin:
            instance_outputs.setdefault(instance, []).append(name)

    # Walk each clock forward to the register, gate and SRAM clock pins
    # Combinational cells pass the clock (buffers, inverters, muxes), clock
    # gates pass it from CLK, and registers, SRAMs and banks end the walk.
    pending = [name for name in clock_ports if name in nets]
    missing = [name for name in clock_ports if name not in nets]
    if missing:
        raise CheckError(f'clock ports without parasitics: {" ".join(sorted(missing))}')
    while pending:
        name = pending.pop()
        if name in classes['clock']:
            continue
        classes['clock'].add(name)
        for instance, pin, cell in loads.get(name, []):
            if instance is None:
                continue
            library = cells[cell]
            if library.clock_gate and pin != 'CLK':
                continue
            if library.macro or (library.sequential and not library.clock_gate):
                continue
            pending.extend(instance_outputs.get(instance, []))

    # Resets at RESET_B pins, back through buffers and the bypass muxes
    pending = [name for name, pins in loads.items()
               if any(pin in RESET_PINS for instance, pin, cell in pins if instance is not None)]
    while pending:
        name = pending.pop()
        if name in classes['reset']:
            continue
        classes['reset'].add(name)
        driver = drivers.get(name)
        if driver is None or driver[0] is None:
            continue
        library = cells[driver[2]]
        if library.sequential or library.macro or not library.inputs:
            continue
        pending.extend(other for other in instance_nets[driver[0]] if other != name)

    # Scan enable through its buffer tree
    pending = ['scan_en'] if 'scan_en' in nets else []
    if not pending:
        raise CheckError('no scan_en net')
    while pending:
        name = pending.pop()
        if name in classes['scan_en']:
            continue
        classes['scan_en'].add(name)
        for instance, pin, cell in loads.get(name, []):
            if instance is None:
                continue
            library = cells[cell]
            if len(library.inputs) == 1 and not library.sequential and not library.macro:
                pending.extend(instance_outputs.get(instance, []))

    # Clock-gate enables, SRAM controls and synchronizer first stages
    sync_pattern = re.compile(r'(^|[./])(' + '|'.join(sorted(syncs)) + r')[./]stage1\b')
    found_syncs = set()
    for name, pins in loads.items():
        for instance, pin, cell in pins:
            if instance is None:
                if level == 'fde_bank':
                    classes['bank_edge'].add(name)
                continue
            library = cells[cell]
            if library.clock_gate and pin in CLOCK_GATE_ENABLES:
                classes['gate_enable'].add(name)
            if cell.startswith('RM_IHPSG13') and pin in library.inputs and pin not in library.buses:
                classes['sram_control'].add(name)
            if library.sequential and pin == 'D':
                match = sync_pattern.search(instance)
                if match:
                    classes['sync_input'].add(name)
                    found_syncs.add(match.group(2))
            if cell == 'fde_bank':
                classes['bank_edge'].add(name)
        driver = drivers.get(name)
        if driver and (driver[2] == 'fde_bank' or (driver[0] is None and level == 'fde_bank')):
            classes['bank_edge'].add(name)
    lost = syncs - found_syncs
    if lost:
        raise CheckError(f'no first synchronizer stage found for {" ".join(sorted(lost))}')
    if not classes['gate_enable']:
        raise CheckError('no clock-gate enable found')
    if not classes['sram_control']:
        raise CheckError('no SRAM control found')
    return classes, drivers, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True)
    parser.add_argument('--corner', required=True, choices=sorted(SUPPLY))
    parser.add_argument('--spef', required=True)
    parser.add_argument('--mode', nargs=3, action='append', required=True, metavar=('NAME', 'SLEWS', 'WINDOWS'),
                        help='a mode with its driver slews and switching windows')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--sdc', nargs='+', required=True)
    parser.add_argument('--rtl', required=True)
    parser.add_argument('--threshold', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--summary', required=True)
    parser.add_argument('--fix', required=True)
    parser.add_argument('--worst', type=int, default=25)
    args = parser.parse_args()

    try:
        status = check(args)
    except (CheckError, noise_spef.SpefError, noise_liberty.LibertyError, OSError, ValueError) as error:
        print(f'noise: ERROR {args.level} {args.corner}: {error}', flush=True)
        with open(args.summary, 'w') as handle:
            handle.write(f'{args.level} {args.corner} ERROR {error}\n')
        return 2
    return status


def stronger_variant(cells, cell, pin):
    """Holding resistances of the strongest size of the cell up to X4, or None"""
    match = re.match(r'(.+)_(\d+)$', cell)
    if not match:
        return None
    base, size = match.group(1), int(match.group(2))
    best = None
    for name, library in cells.items():
        other = re.match(re.escape(base) + r'_(\d+)$', name)
        if not other or not size < int(other.group(1)) <= STRONGEST_SIZE:
            continue
        if best is None or int(other.group(1)) > best[0]:
            best = (int(other.group(1)), name, library.holding(pin))
    if best is None or best[2] is None or None in best[2]:
        return None
    return best[1], best[2]


def victim_peak(victim, holding, ramps, windows, period, supply):
    """Windowed peak, the sum of every aggressor, and the largest alone, over both polarities"""
    worst = None
    for polarity, resistance, edge in (('low', holding[1], 0), ('high', holding[0], 1)):
        parts = {}
        for own, other, coupling in victim['couplings']:
            if windows[other][0] == 'quiet':
                continue
            effective = resistance + victim['wire'].get(own, 0.0)
            value = glitch(effective, coupling, victim['total'], ramps[other][edge], supply)
            entry = parts.setdefault(other, [0.0, 0.0])
            entry[0] += value
            entry[1] += coupling
        names = list(parts)
        values = numpy.array([parts[name][0] for name in names])
        spans = [windows[name][1:] if windows[name][0] == 'window' else None for name in names]
        peak, mask = window_sum(values, spans, period)
        together = float(values.sum()) if len(values) else 0.0
        single = float(values.max()) if len(values) else 0.0
        active = {name: parts[name] for name, used in zip(names, mask) if used}
        if worst is None or peak > worst['peak']:
            worst = {'peak': peak, 'polarity': polarity, 'resistance': resistance, 'parts': active,
                     'together': together, 'single': single}
    return worst


def check(args):
    supply = SUPPLY[args.corner]
    for path in [args.spef, args.threshold, *args.liberty, *args.sdc] + [path for mode in args.mode for path in mode[1:]]:
        if not os.path.isfile(path):
            raise CheckError(f'missing input {path}')
    threshold, tie_high, tie_low = read_threshold(args.threshold, args.corner)
    log(f'{args.level} {args.corner}: threshold {threshold * 1000:.1f} mV, supply {supply:.2f} V')

    cells = noise_liberty.read_cells(args.liberty)
    (port_cell, port_pin), clock_ports = sdc_facts(args.sdc)
    if port_cell not in cells or cells[port_cell].holding(port_pin) is None:
        raise CheckError(f'driving cell {port_cell}/{port_pin} has no view')
    syncs = sync_instances(args.rtl)
    modes = []
    for name, slews_path, windows_path in args.mode:
        windows, period = read_windows(windows_path)
        modes.append((name, read_slews(slews_path), windows, period))
        log(f'mode {name}: period {period:.3f} ns, {len(windows)} windows from {windows_path}')

    log(f'read {args.spef}')
    names, nets, ports, header = noise_spef.read(args.spef)
    if header['design'] != args.level:
        raise CheckError(f'{args.spef} is a SPEF of {header["design"]}, not {args.level}')
    if abs(header['c_unit'] - CAPACITANCE_UNIT[args.corner]) > 1e-6:
        raise CheckError(f'{args.spef} has capacitance unit {header["c_unit"]} PF, not that of the {args.corner} corner')
    log(f'{len(nets)} nets, {sum(len(net.couplings) for net in nets.values())} couplings')

    pin_nets = {}
    for net in nets.values():
        for instance, pin, direction, cell in net.pins:
            pin_nets[(instance, pin)] = net.name
            if cell is not None and cell not in cells:
                raise CheckError(f'net {net.name}: cell {cell} has no Liberty view')

    # Every driven and loaded net of the netlist must have parasitics
    for mode, slews, windows, period in modes:
        unparasitic = [name for name, entry in slews.items() if entry[0] is not None and entry[3] > 0 and name not in nets]
        if unparasitic:
            raise CheckError(f'{len(unparasitic)} loaded nets have no parasitics, first {unparasitic[0]}')
        undriven = [name for name, entry in slews.items() if entry[0] is None and entry[3] > 0]
        if undriven:
            raise CheckError(f'{len(undriven)} loaded nets have no driver, first {undriven[0]}')
    unloaded = sum(1 for name, entry in modes[0][1].items() if entry[3] == 0 and name not in nets)
    log(f'{unloaded} nets without loads have no parasitics and are left out')

    classes, drivers, loads = classify(nets, cells, pin_nets, clock_ports, syncs, args.level)

    # Aggressor ramps of each mode: the fastest edge of each switching net
    # Tie cells never switch, so their nets are no aggressor.
    tied = set()
    mode_ramps = []
    for mode, slews, windows, period in modes:
        ramps = {}
        for name, net in nets.items():
            driver = drivers.get(name)
            if driver is None:
                raise CheckError(f'net {name} has no driver entry')
            if driver[2] is not None and driver[2].startswith('sg13g2_tie'):
                tied.add(name)
                continue
            if name not in windows:
                raise CheckError(f'net {name} has no {mode} window')
            entry = slews.get(name)
            if entry is None or entry[0] is None:
                raise CheckError(f'net {name} has no driver slew')
            rise, fall = entry[1], entry[2]
            if rise <= 0.0 or fall <= 0.0:
                if windows[name][0] == 'quiet':
                    continue
                raise CheckError(f'net {name}: driver {entry[0]} has no slew')
            ramps[name] = (rise / SLEW_SPAN, fall / SLEW_SPAN)
        mode_ramps.append(ramps)

    # Victims with their couplings to every net that can switch
    victims = []
    for name, net in nets.items():
        instance, pin, cell = drivers[name]
        if instance is None:
            library_cell, library_pin = port_cell, port_pin
            driver_name = f'port {pin} ({port_cell})'
        else:
            library_cell, library_pin = cell, pin
            driver_name = f'{instance}/{pin} ({cell})'
        if library_cell == 'sg13g2_tiehi':
            holding = (tie_high, tie_high)
        elif library_cell == 'sg13g2_tielo':
            holding = (tie_low, tie_low)
        else:
            holding = cells[library_cell].holding(library_pin)
            if holding is None or None in holding:
                raise CheckError(f'net {name}: driver {driver_name} has no holding resistance')
        pin_load = 0.0
        for load_instance, load_pin, load_cell in loads.get(name, []):
            if load_instance is None:
                continue
            capacitance = cells[load_cell].input_capacitance(load_pin)
            if capacitance is None:
                raise CheckError(f'net {name}: load {load_instance}/{load_pin} ({load_cell}) has no capacitance')
            pin_load += capacitance
        total = net.total + pin_load
        if total <= 0.0:
            continue
        couplings = []
        for first, second, coupling in net.couplings:
            own_first = noise_spef.owner(first, names, pin_nets)
            own_second = noise_spef.owner(second, names, pin_nets)
            if own_first == name:
                own, other = first, own_second
            elif own_second == name:
                own, other = second, own_first
            else:
                raise CheckError(f'net {name}: coupling {first} {second} belongs to neither node')
            if other is None:
                raise CheckError(f'net {name}: coupling node {second} belongs to no net')
            if other not in tied:
                couplings.append((own, other, coupling))
        resizable = instance is not None and not library_cell.startswith('sg13g2_tie') \
            and not cells[library_cell].macro and library_cell != 'fde_bank'
        victims.append({
            'net': name, 'driver': driver_name, 'instance': instance if instance is not None else f'port:{pin}',
            'cell': library_cell, 'pin': library_pin, 'holding': holding, 'total': total,
            'couplings': couplings, 'wire': net.wire, 'resizable': resizable,
            'wire_max': max(net.wire.values()) if net.wire else 0.0,
        })

    # Glitch of each victim in each mode
    outcomes = {}
    fixes = {}
    status = 0
    summaries = []
    for (mode, slews, windows, period), ramps in zip(modes, mode_ramps):
        for victim in victims:
            for other in {other for own, other, coupling in victim['couplings']}:
                if other not in ramps and windows[other][0] != 'quiet':
                    raise CheckError(f'net {victim["net"]}: aggressor {other} switches in {mode} without a slew')
        results = []
        for victim in victims:
            worst = victim_peak(victim, victim['holding'], ramps, windows, period, supply)
            largest = sorted(worst['parts'].items(), key=lambda item: -item[1][0])[:3]
            results.append({
                'net': victim['net'], 'peak': min(worst['peak'], supply), 'polarity': worst['polarity'],
                'driver': victim['driver'], 'resistance': worst['resistance'], 'total': victim['total'],
                'coupled': sum(value[1] for value in worst['parts'].values()), 'largest': largest,
                'wire': victim['wire_max'], 'single': worst['single'], 'together': min(worst['together'], supply),
                'victim': victim,
            })
        log(f'{mode}: {len(results)} nets analysed')

        # Size each weak driver of a net over the threshold up to X4
        for result in results:
            if result['peak'] <= threshold:
                continue
            victim = result['victim']
            entry = fixes.setdefault(victim['net'], {'victim': victim, 'peak': 0.0, 'weak': True})
            entry['peak'] = max(entry['peak'], result['peak'])
            variant = None
            if victim['resizable'] and result['resistance'] > WEAK_DRIVER:
                variant = stronger_variant(cells, victim['cell'], victim['pin'])
            if variant is None:
                entry['weak'] = False
                result['sized'] = None
                continue
            sized = victim_peak(victim, variant[1], ramps, windows, period, supply)['peak']
            result['sized'] = (variant[0], sized)
            if sized > threshold:
                entry['weak'] = False

        verdict, summary = write_report(args, mode, period, results, classes, threshold, supply)
        summaries.append(summary)
        if verdict == 'FAIL':
            status = 1

    with open(args.report, 'w') as handle:
        handle.write(f'# Crosstalk glitch of {args.level} at the {args.corner} corner, written by scripts/noise.py\n')
        handle.write(f'# from {args.spef} and the windows of {", ".join(mode[0] for mode in modes)}\n')
        for mode in modes:
            with open(f'{args.report}.{mode[0]}') as part:
                handle.write('\n' + part.read())
            os.remove(f'{args.report}.{mode[0]}')
    with open(args.summary, 'w') as handle:
        handle.write(''.join(summaries))
    write_fixes(args, fixes)
    return status


def write_fixes(args, fixes):
    counts = {'weak': 0, 'spacing': 0}
    with open(args.fix, 'w') as handle:
        handle.write(f'# Nets of {args.level} over the glitch threshold at the {args.corner} corner in any mode, '
                     f'written by scripts/noise.py\n')
        for name, entry in sorted(fixes.items(), key=lambda item: -item[1]['peak']):
            victim = entry['victim']
            kind = 'weak' if entry['weak'] else 'spacing'
            counts[kind] += 1
            handle.write('\t'.join([name, victim['instance'], victim['cell'], f'{entry["peak"] * 1000:.1f}', kind]) + '\n')
    log(f'{args.level} {args.corner}: {counts["weak"]} weak drivers and {counts["spacing"]} nets to space, wrote {args.fix}')


def cause(result, threshold):
    reasons = []
    if result['resistance'] > WEAK_DRIVER:
        reasons.append(f'weak driver ({result["resistance"]:.1f} kOhm)')
    if result['largest']:
        name, (value, coupling) = result['largest'][0]
        if value > 0.5 * result['peak']:
            reasons.append(f'long parallel run with {name} ({coupling * 1000:.1f} fF)')
    if result['wire'] > result['resistance']:
        reasons.append(f'resistive route ({result["wire"]:.1f} kOhm)')
    if not reasons:
        reasons.append('many aggressors together')
    sized = result.get('sized')
    if sized:
        reasons.append(f'{sized[1] * 1000:.0f} mV with {sized[0]}')
    return ', '.join(reasons)


def describe(result, threshold):
    aggressors = '; '.join(f'{name} {value * 1000:.0f} mV {coupling * 1000:.2f} fF'
                           for name, (value, coupling) in result['largest'])
    return (f'{result["net"]} {result["peak"] * 1000:.1f} mV held {result["polarity"]} '
            f'(every aggressor at once {result["together"] * 1000:.0f} mV, largest alone {result["single"] * 1000:.0f} mV) '
            f'({result["peak"] / threshold * 100:.0f}% of threshold), driver {result["driver"]} '
            f'{result["resistance"]:.2f} kOhm, total {result["total"] * 1000:.1f} fF, coupled in the worst window '
            f'{result["coupled"] * 1000:.1f} fF, aggressors {aggressors or "none"}; cause {cause(result, threshold)}')


def write_report(args, mode, period, results, classes, threshold, supply):
    results.sort(key=lambda result: -result['peak'])
    over = [result for result in results if result['peak'] > threshold]
    together = [result for result in results if result['together'] > threshold]
    alone = [result for result in results if result['single'] > threshold]
    bins = [0.1, 0.25, 0.5, 0.75, 1.0]
    counts = [0] * (len(bins) + 1)
    for result in results:
        ratio = result['peak'] / threshold
        index = next((slot for slot, edge in enumerate(bins) if ratio <= edge), len(bins))
        counts[index] += 1
    lines = [
        f'==== mode {mode}, windows modulo {period:.3f} ns',
        '',
        f'threshold {threshold * 1000:.1f} mV, supply {supply:.2f} V, nets {len(results)}, over {len(over)}, '
        f'over with every aggressor at once {len(together)}, over with the largest aggressor alone {len(alone)}',
        '',
        '== distribution',
        'glitch as a share of the threshold, and the number of nets',
    ]
    edges = ['0'] + [f'{edge * 100:.0f}%' for edge in bins]
    for index, count in enumerate(counts):
        label = f'{edges[index]} to {edges[index + 1]}' if index < len(bins) else 'over 100%'
        lines.append(f'{label:<14} {count}')
    lines += ['', '== over the threshold']
    lines += [describe(result, threshold) for result in over] or ['none']
    lines += ['', f'== worst {args.worst} nets']
    lines += [describe(result, threshold) for result in results[:args.worst]]
    by_name = {result['net']: result for result in results}
    summary_classes = []
    for name in CLASSES:
        members = [by_name[net] for net in classes[name] if net in by_name]
        members.sort(key=lambda result: -result['peak'])
        count_over = sum(1 for result in members if result['peak'] > threshold)
        lines += ['', f'== {CLASS_TITLES[name]}: {len(members)} nets, {count_over} over the threshold']
        under = [result for result in members if result['peak'] <= threshold]
        if name == 'bank_edge' and under:
            margin, tightest = min(((threshold - result['peak']) * result['total'] / supply, result['net'])
                                   for result in under)
            lines.append(f'an unmodelled coupling of {margin * 1000:.2f} fF across the boundary takes {tightest}, '
                         f'the tightest net under the threshold, over it (charge sharing with a full-swing step)')
        lines += [describe(result, threshold) for result in members[:5]]
        worst = members[0]['peak'] if members else 0.0
        summary_classes.append(f'{name}={len(members)}/{worst * 1000:.1f}/{count_over}')
    with open(f'{args.report}.{mode}', 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    worst = results[0] if results else None
    verdict = 'FAIL' if over else 'PASS'
    summary = (f'{args.level} {args.corner} {mode} {verdict} threshold_mV={threshold * 1000:.1f} nets={len(results)} '
               f'over={len(over)} over_together={len(together)} over_alone={len(alone)} '
               f'worst_mV={worst["peak"] * 1000:.1f} worst_net={worst["net"]} '
               f'bins={"/".join(str(count) for count in counts)} {" ".join(summary_classes)}\n')
    log(f'{args.level} {args.corner} {mode} {verdict}: {len(over)} of {len(results)} nets over {threshold * 1000:.1f} mV, '
        f'worst {worst["peak"] * 1000:.1f} mV on {worst["net"]}')
    for result in over[:20]:
        log(f'FAIL {mode} {describe(result, threshold)}')
    return verdict, summary


if __name__ == '__main__':
    sys.exit(main())
