#!/usr/bin/env python3
# Bad inputs for the power table

import argparse
import json
import os
import re
import sys

FILES = {
    'instances': 'signoff/power/instances.tsv',
    'activity': 'signoff/activity/activity.tcl',
    'report': 'signoff/report.json',
    'netlist': '6_final.v',
    'registers': 'activity/registers.csv',
    'srams': 'activity/srams.csv',
}
MACRO = 'u_history.u_ram0.u_macro'
GROUP = 'u_median.u_sort.g_layer[2].g_stage.stage'
REGISTER = 'u_detect.flag$_DFF_PP0_'


def link_case(out, name, sources, changed):
    """A case folder that links every input except the changed ones"""
    folder = os.path.join(out, name)
    for key, relative in FILES.items():
        path = os.path.join(folder, relative)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        if key in changed:
            if changed[key] is not None:
                with open(path, 'w') as handle:
                    handle.write(changed[key])
        else:
            os.symlink(os.path.abspath(sources[key]), path)
    print(f"power-table-fault: case {name}: {', '.join(sorted(changed)) or 'no change'}", flush=True)


def rename(text, old, new):
    if old not in text:
        sys.exit(f"make_cases: {old} is not in the input")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--signoff', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--activity', required=True, help="cycle-level activity folder of the level")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    sources = {
        'instances': os.path.join(args.signoff, 'power/instances.tsv'),
        'activity': os.path.join(args.signoff, 'activity/activity.tcl'),
        'report': os.path.join(args.signoff, 'report.json'),
        'netlist': args.netlist,
        'registers': os.path.join(args.activity, 'registers.csv'),
        'srams': os.path.join(args.activity, 'srams.csv'),
    }
    text = {key: open(path).read() for key, path in sources.items()}
    os.makedirs(args.out, exist_ok=True)

    # Link the unchanged inputs, which must pass
    link_case(args.out, 'good', sources, {})

    # Remove one instance row from the table only
    rows = text['instances'].splitlines(keepends=True)
    kept = [row for row in rows if not row.startswith(MACRO + '\t')]
    if len(kept) != len(rows) - 1:
        sys.exit(f"make_cases: no single row of {MACRO}")
    link_case(args.out, 'row_removed', sources, {'instances': ''.join(kept)})

    # Remove the same SRAM from the netlist too, so that only the sum shows it
    statement = re.compile(r'^ RM_IHPSG13_2P_256x32_c2_bm_bist \\' + re.escape(MACRO) + r' .*?\);\n', re.S | re.M)
    netlist, count = statement.subn('', text['netlist'])
    if count != 1:
        sys.exit(f"make_cases: no single instance {MACRO} in the netlist")
    link_case(args.out, 'sum_short', sources, {'instances': ''.join(kept), 'netlist': netlist})

    # Raise sign-off's figure 5% above the cells
    report = json.loads(text['report'])
    report['figures']['power_mw'] *= 1.05
    link_case(args.out, 'figure_off', sources, {'report': json.dumps(report)})

    # Leave out the report
    link_case(args.out, 'report_missing', sources, {'report': None})

    # Cut the section that applies the activity
    activity = text['activity']
    block = activity.index('foreach {objects setter}')
    link_case(args.out, 'activity_unapplied', sources, {'activity': activity[:block]})

    # Cut one activity line short
    lines = activity.splitlines(keepends=True)
    middle = len(lines) // 2
    lines[middle] = lines[middle].split('{')[0] + '{0.5\n'
    link_case(args.out, 'activity_garbled', sources, {'activity': ''.join(lines)})

    # Put a word in place of a number in one instance row
    rows = text['instances'].splitlines(keepends=True)
    fields = rows[len(rows) // 2].split('\t')
    fields[2] = 'high'
    rows[len(rows) // 2] = '\t'.join(fields)
    link_case(args.out, 'instances_garbled', sources, {'instances': ''.join(rows)})

    # Move one register into a unit that the level does not have
    spare = REGISTER.replace('u_detect.', 'u_spare.')
    escaped = REGISTER.replace('$', '\\$')
    link_case(args.out, 'unknown_unit', sources, {
        'netlist': rename(text['netlist'], REGISTER, spare),
        'instances': rename(text['instances'], REGISTER, spare),
        'activity': rename(activity, escaped, spare.replace('$', '\\$'))})

    # Rename one register into a group that the simulation does not hold
    other = REGISTER.replace('.flag', '.flagged')
    link_case(args.out, 'unsimulated_group', sources, {
        'netlist': rename(text['netlist'], REGISTER, other),
        'instances': rename(text['instances'], REGISTER, other),
        'activity': rename(activity, escaped, other.replace('$', '\\$'))})

    # Let the simulation show one group changing in ten cycles only
    lines = text['registers'].splitlines(keepends=True)
    changed = [index for index, line in enumerate(lines) if line.startswith(GROUP + ',clk,')]
    if len(changed) != 1:
        sys.exit(f"make_cases: no single clk row of {GROUP} in the simulation")
    fields = lines[changed[0]].rstrip('\n').split(',')
    fields[3] = '10'
    lines[changed[0]] = ','.join(fields) + '\n'
    link_case(args.out, 'simulation_short', sources, {'registers': ''.join(lines)})
    return 0


if __name__ == '__main__':
    sys.exit(main())
