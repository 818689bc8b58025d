#!/usr/bin/env python3
"""CI gates on listed misses"""

import argparse
import re
import sys

LEVELS = ('fde_bank', 'fde_top')
NUMBER = r'-?\d+(?:\.\d+)?'

# Every gated row ends in a sentence that holds CI to its figures
BOUND = 'CI goes on past this miss only'


class GateError(Exception):
    pass


def row_bound(pending, name):
    """Sentence of the row that states the figures CI holds to"""
    try:
        lines = open(pending).read().splitlines()
    except OSError as error:
        raise GateError('cannot read %s: %s' % (pending, error))
    rows = [line for line in lines if line.split(None, 1)[:1] == [name]]
    if len(rows) != 1:
        raise GateError('%s holds %d rows %s' % (pending, len(rows), name))
    start = rows[0].find(BOUND)
    if start < 0:
        raise GateError('row %s states no figures for CI ("%s ...")' % (name, BOUND))
    return rows[0][start:]


def level_figures(sentence, name):
    """Level and percentage pairs of a row's bound"""
    figures = {level: float(value) for level, value in re.findall(r'\b(fde_bank|fde_top) (%s)%%' % NUMBER, sentence)}
    if not figures:
        raise GateError('row %s names no level with a figure' % name)
    return figures


def read_log(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        raise GateError('cannot read %s: %s' % (path, error))


# Flat timing: only slow func sessions fail, on setup alone, within the row
def gate_flat(pending, log):
    sentence = row_bound(pending, 'flat-timing')
    match = re.search(r'slow func setup is at least (%s) ns less a tolerance of (%s) ns' % (NUMBER, NUMBER), sentence)
    if not match:
        raise GateError('row flat-timing gives no slow func setup and tolerance')
    listed, tolerance = float(match.group(1)), float(match.group(2))
    least = listed - tolerance
    print('ci-gate: flat-timing lists slow func setup %.3f ns, tolerance %.3f ns' % (listed, tolerance))

    lines = read_log(log)
    if not any(line.startswith('flat: wrote ') for line in lines):
        raise GateError('the flat timing did not write its summary')
    failures = [line[len('flat: FAIL '):] for line in lines if line.startswith('flat: FAIL ')]
    if not failures:
        raise GateError('the flat timing failed with no failure listed')

    # A session that fails its verdict also exits with an error, so an exit
    # passes only beside its own verdict line
    judged = set()
    exits = []
    problems = []
    for failure in failures:
        fields = failure.split()
        match = re.match(r'(\w+)_(\w+)/(\w+): the session failed$', failure)
        if match:
            exits.append(match.groups())
            continue
        if fields[:2] != ['failed:', 'run'] or len(fields) < 11:
            problems.append('not a failed session: %s' % failure)
            continue
        judged.add(tuple(fields[2:5]))
        corner, mode, view, verdict = fields[2:6]
        if (corner, mode) != ('slow', 'func'):
            problems.append('%s %s %s failed, which the row does not list' % (corner, mode, view))
            continue
        try:
            setup = float(fields[6])
        except ValueError:
            problems.append('%s %s %s: no setup figure' % (corner, mode, view))
            continue
        print('ci-gate: %s %s %s setup %.3f hold %s recovery %s removal %s' % (corner, mode, view, setup, *fields[7:10]))
        if setup < least - 1e-9:
            problems.append('%s %s %s setup %.3f ns, below %.3f ns' % (corner, mode, view, setup, least))
        for check, value in zip(('hold', 'recovery', 'removal'), fields[7:10]):
            if value == 'none':
                continue
            try:
                negative = float(value) < 0
            except ValueError:
                problems.append('%s %s %s: %s reads %s' % (corner, mode, view, check, value))
                continue
            if negative:
                problems.append('%s %s %s %s %s ns, negative' % (corner, mode, view, check, value))
    for corner, mode, view in exits:
        if (corner, mode, view) not in judged:
            problems.append('%s %s %s failed without a verdict' % (corner, mode, view))
    if problems:
        raise GateError('; '.join(problems))
    return 'flat setup at slow func within the figure that signoff/pending lists'


# Floorplan check of the placed levels: utilization alone fails, within the row
def gate_placed(pending, log):
    listed = level_figures(row_bound(pending, 'flow-check-placed'), 'flow-check-placed')
    print('ci-gate: flow-check-placed lists %s' % ', '.join('%s %.1f%%' % item for item in sorted(listed.items())))

    level = None
    ended = {}
    failed = {}
    problems = []
    for line in read_log(log):
        match = re.match(r'check: (fde_bank|fde_top) from ', line)
        if match:
            level = match.group(1)
            failed[level] = 0
            continue
        match = re.match(r'check: (fde_bank|fde_top): (?:(\d+) failed|all passed)$', line)
        if match:
            ended[match.group(1)] = int(match.group(2) or 0)
            continue
        match = re.match(r'check: ([a-z_]+): FAIL, (.*)', line)
        if not match:
            continue
        if level is None:
            raise GateError('a failure before any level: %s' % line)
        failed[level] += 1
        name, text = match.groups()
        if name != 'utilization':
            problems.append('%s fails %s' % (level, name))
            continue
        figure = re.match(r'(%s)%% of ' % NUMBER, text)
        if not figure:
            problems.append('%s utilization unread: %s' % (level, text))
            continue
        percent = float(figure.group(1))
        print('ci-gate: %s placed at %.1f%%' % (level, percent))
        if level not in listed:
            problems.append('%s placed at %.1f%%, which the row does not list' % (level, percent))
        elif percent > listed[level] + 1e-9:
            problems.append('%s placed at %.1f%%, over the listed %.1f%%' % (level, percent, listed[level]))
    for name in LEVELS:
        if name not in ended:
            problems.append('the check of %s did not finish' % name)
        elif ended[name] != failed.get(name):
            problems.append('%s counts %d failures, %d read' % (name, ended[name], failed.get(name, 0)))
    if problems:
        raise GateError('; '.join(problems))
    return 'placed utilization within the figures that signoff/pending lists'


# Utilization of the floorplans: both levels measured, each in the band or
# no farther from the target than the row
def gate_floorplan(pending, log):
    listed = level_figures(row_bound(pending, 'utilization'), 'utilization')
    print('ci-gate: utilization lists %s' % ', '.join('%s %.1f%%' % item for item in sorted(listed.items())))

    figures = {}
    verdicts = {}
    level = None
    for line in read_log(log):
        match = re.match(r'utilization: (fde_bank|fde_top): \d+ cells, .* (%s)%% against (%s)%%$' % (NUMBER, NUMBER), line)
        if match:
            level = match.group(1)
            figures[level] = (float(match.group(2)), float(match.group(3)))
            continue
        match = re.match(r'utilization: (PASS|FAIL)', line)
        if match:
            if level is None or level in verdicts:
                raise GateError('a verdict without its figure: %s' % line)
            verdicts[level] = match.group(1)
    problems = []
    for name in LEVELS:
        if name not in figures or name not in verdicts:
            problems.append('%s was not measured' % name)
            continue
        percent, target = figures[name]
        print('ci-gate: %s at %.1f%% against %.1f%%, %s' % (name, percent, target, verdicts[name]))
        if verdicts[name] == 'PASS':
            continue
        if name not in listed:
            problems.append('%s at %.1f%%, which the row does not list' % (name, percent))
            continue
        bound = listed[name]
        if (percent - target) * (bound - target) <= 0:
            problems.append('%s at %.1f%%, on the other side of %.1f%% from the listed %.1f%%' % (name, percent, target, bound))
        elif abs(percent - target) > abs(bound - target) + 1e-9:
            problems.append('%s at %.1f%%, farther from %.1f%% than the listed %.1f%%' % (name, percent, target, bound))
    if problems:
        raise GateError('; '.join(problems))
    return 'floorplan utilization within the figures that signoff/pending lists'


# Crosstalk timing: only setup with crosstalk windows at slow func fails,
# in the views that the row lists, each no worse than its figure
CROSSTALK_VIEWS = ('bank', 'top', 'flat')


def gate_crosstalk(pending, log):
    sentence = row_bound(pending, 'crosstalk')
    listed = {view: float(value) for view, value in re.findall(r'\b(bank|top|flat) (%s) ns' % NUMBER, sentence)}
    if not listed:
        raise GateError('row crosstalk names no view with a figure')
    print('ci-gate: crosstalk lists slow func setup %s' % ', '.join('%s %.3f ns' % (view, listed[view])
                                                                    for view in CROSSTALK_VIEWS if view in listed))
    lines = read_log(log)
    if not any(line.startswith('crosstalk: wrote ') for line in lines):
        raise GateError('the crosstalk timing did not write its tables')
    failures = [line[len('crosstalk: FAIL '):] for line in lines if line.startswith('crosstalk: FAIL ')]
    if not failures:
        raise GateError('the crosstalk timing failed with no failure listed')
    problems = []
    for failure in failures:
        match = re.match(r'(bank|top|flat) slow func negative setup slack with crosstalk windows (%s)$' % NUMBER, failure)
        if not match:
            problems.append('a failure that the row does not list: %s' % failure)
            continue
        view, slack = match.group(1), float(match.group(2))
        print('ci-gate: %s slow func setup with crosstalk windows %.4f ns' % (view, slack))
        if view not in listed:
            problems.append('%s slow func setup %.4f ns, which the row does not list' % (view, slack))
        elif round(slack, 3) < listed[view] - 1e-9:
            problems.append('%s slow func setup %.4f ns, below the listed %.3f ns' % (view, slack, listed[view]))
    if problems:
        raise GateError('; '.join(problems))
    return 'setup with crosstalk windows at slow func within the figures that signoff/pending lists'


# Crosstalk noise: no more nets over the margin, and none higher, than the
# row lists for each level, corner and mode; every other one passes
NOISE_KEYS = [(level, corner, mode) for level in LEVELS for corner in ('slow', 'typ', 'fast') for mode in ('func', 'shift')]


def gate_noise(pending, log):
    sentence = row_bound(pending, 'noise')
    listed = {}
    for level, corner, mode, count, worst in re.findall(
            r'\b(fde_bank|fde_top) (slow|typ|fast) (func|shift) (\d+) nets? to (%s) mV' % NUMBER, sentence):
        listed[(level, corner, mode)] = (int(count), float(worst))
    if not listed:
        raise GateError('row noise names no level, corner and mode with a figure')
    print('ci-gate: noise lists %s' % ', '.join('%s %s %s %d to %.1f mV' % (key + listed[key]) for key in NOISE_KEYS if key in listed))
    lines = read_log(log)
    wrote = [line[len('noise: wrote '):] for line in lines if line.startswith('noise: wrote ')]
    if len(wrote) != 1:
        raise GateError('the glitch check did not write its summary')
    problems = []
    for line in lines:
        if not line.startswith('noise: FAIL '):
            continue
        failure = line[len('noise: FAIL '):]
        if not re.match(r'(fde_bank|fde_top) (slow|typ|fast): exit 1$', failure):
            problems.append('a failure other than nets over the margin: %s' % failure)
    summary = read_log(wrote[0].strip())
    seen = set()
    for line in summary:
        if line.startswith('#') or not line.strip():
            continue
        fields = line.split()
        if len(fields) < 4 or tuple(fields[:3]) not in NOISE_KEYS or fields[3] not in ('PASS', 'FAIL'):
            raise GateError('unparsed summary line: %s' % line)
        key = tuple(fields[:3])
        if key in seen:
            raise GateError('two summary lines for %s %s %s' % key)
        seen.add(key)
        values = dict(field.split('=', 1) for field in fields[4:] if '=' in field)
        try:
            over, worst = int(values['over']), float(values['worst_mV'])
        except (KeyError, ValueError):
            raise GateError('summary line without its count or worst glitch: %s' % line)
        if fields[3] == 'PASS':
            if over:
                problems.append('%s %s %s passes with %d nets over' % (key + (over,)))
            continue
        print('ci-gate: %s %s %s %d nets over, worst %.1f mV' % (key + (over, worst)))
        if key not in listed:
            problems.append('%s %s %s has %d nets over, which the row does not list' % (key + (over,)))
            continue
        count, bound = listed[key]
        if over > count:
            problems.append('%s %s %s has %d nets over, more than the listed %d' % (key + (over, count)))
        if worst > bound + 1e-9:
            problems.append('%s %s %s reaches %.1f mV, over the listed %.1f mV' % (key + (worst, bound)))
    for key in NOISE_KEYS:
        if key not in seen:
            problems.append('no summary line for %s %s %s' % key)
    if problems:
        raise GateError('; '.join(problems))
    return 'glitches within the figures that signoff/pending lists'


GATES = {'flat': gate_flat, 'placed': gate_placed, 'floorplan': gate_floorplan,
         'crosstalk': gate_crosstalk, 'noise': gate_noise}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('gate', choices=sorted(GATES))
    parser.add_argument('pending')
    parser.add_argument('log')
    args = parser.parse_args()
    try:
        verdict = GATES[args.gate](args.pending, args.log)
    except GateError as error:
        print('ci-gate: FAIL %s: %s' % (args.gate, error))
        return 1
    except Exception as error:  # noqa: BLE001
        print('ci-gate: FAIL %s: the gate crashed: %r' % (args.gate, error))
        return 1
    print('ci-gate: PASS %s: %s' % (args.gate, verdict))
    return 0


if __name__ == '__main__':
    sys.exit(main())
