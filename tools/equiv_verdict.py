#!/usr/bin/env python3
"""Read the verdict of one eqcheck run of a final netlist and print its summary line."""
import argparse
import json
import re
import sys

LOG_LINE = re.compile(r'^\[[-0-9 :.]+\] \[(\w+)\] \[eqcheck\] (.*)$')
VERDICT = re.compile(r'^Verdict: ([A-Z-]+) \(exit (\d+)\)(?:: (.*))?$')
DIFFERENCE = re.compile(r'^Found difference for PO: (.+) \(index \d+\)$')
VERDICTS = ('EQUIVALENT', 'NOT-EQUIVALENT', 'INCONCLUSIVE', 'UNCHECKABLE-SETUP', 'ERROR')
PROOF = 'the Lean checker accepted the certificate'
PHYSICAL = re.compile(r'^\s*(?:TAPCELL|FILLER|DECAP)\w*\s', re.M)

# Every assumption of a pass must be one that the final job makes
ASSUMPTIONS = (
    re.compile(r'inputs held at constants: scan_en=0$'),
    re.compile(r'the golden powers up in whatever state serves$'),
    re.compile(r'coarse_cells: true \(.*\)$'),
    re.compile(r'control_rule: off \(.*\)$'),
    re.compile(r'cells ignored: DECAP\*, FILLER\*, TAPCELL\*$'),
    re.compile(r'boxes, compared at their pins alone: (\d+)$'),
    re.compile(r'instances dropped: (\d+) in the golden, (\d+) in the candidate$'),
)


class Unreadable(Exception):
    pass


def read_log(path):
    verdicts = []
    differences = []
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip('\n')
            match = LOG_LINE.match(line)
            if not match:
                raise Unreadable(f'{path}:{number}: not a line of the checker: {line[:120]}')
            message = match.group(2)
            if VERDICT.match(message):
                verdicts.append(VERDICT.match(message).groups())
            elif DIFFERENCE.match(message):
                differences.append(DIFFERENCE.match(message).group(1))
    if len(verdicts) != 1:
        raise Unreadable(f'{path}: {len(verdicts)} verdict lines')
    verdict, status, claim = verdicts[0]
    if verdict not in VERDICTS:
        raise Unreadable(f'{path}: unknown verdict {verdict}')
    return verdict, int(status), claim or '', differences


def box_instances(folder):
    with open(f'{folder}/in/ref.v.boxes') as boxes:
        names = re.findall(r'^\s*module\s+(\w+)', boxes.read(), re.M)
    with open(f'{folder}/in/netlist.v') as netlist:
        text = netlist.read()
    count = sum(len(re.findall(r'^\s*' + name + r'\s+\S+\s*\(', text, re.M)) for name in names)
    return count, len(PHYSICAL.findall(text))


def point_counts(report):
    """Compare points of the golden, and those left uncompared, open or skipped on either side."""
    golden, candidate = report['designs']
    if (golden['role'], candidate['role']) != ('golden', 'candidate'):
        raise Unreadable('report: designs are not golden and candidate')
    points = golden['compare_points']
    left = points['collected'] - report['comparison']['compare_points_compared']
    for design in (golden, candidate):
        counts = design['compare_points']
        left += counts['one_sided'] + counts['open'] + counts['agreed_open'] + counts['broken']
        left += sum(counts['skipped'].values())
        left += design['free_variables']['one_sided']
    return points, left


def judge(folder, design, expect_difference):
    with open(f'{folder}/exit_status') as status_file:
        status = int(status_file.read().strip())
    verdict, logged_status, claim, logged_differences = read_log(f'{folder}/equiv.log')
    with open(f'{folder}/report.json') as report_file:
        report = json.load(report_file)
    if (report['verdict'], report['exit_code']) != (verdict, status) or logged_status != status:
        raise Unreadable(f'exit status {status}, log {verdict} {logged_status}, '
                         f'report {report["verdict"]} {report["exit_code"]}')
    points, left = point_counts(report)
    comparison = report['comparison']
    total = points['collected']
    failed = comparison['differences_found']
    named = [difference['golden'] for difference in comparison['differences']]
    boxes, physical = box_instances(folder)
    counted = report['counted']
    label = f'equiv final {design}:'
    parts = (f'{points["top_outputs"]} outputs, {points["sequential_inputs"]} register inputs, '
             f'{counted["box_pins_compared"]} tile pins')

    if expect_difference:
        caught = (verdict == 'NOT-EQUIVALENT' and status == 1 and failed > 0 and named
                  and logged_differences and comparison['difference_kind'])
        if not caught:
            print(f'{label} the changed netlist was not caught: {verdict} (exit {status}), '
                  f'{failed} differences')
            return 1
        print(f'{label} caught the changed netlist, {total} points, {failed} failed '
              f'({comparison["difference_kind"]} at {", ".join(named)})')
        return 0

    problems = []
    if verdict != 'EQUIVALENT' or status != 0 or report['end'] != 'pass':
        problems.append(f'{verdict} (exit {status}) {report["why"]}'.strip())
    if not claim.startswith(PROOF) or report['claim'] != claim:
        problems.append('no proof certificate')
    if comparison['sat_result'] != 'UNSAT':
        problems.append(f'solver {comparison["sat_result"]}')
    if total == 0 or not total == points['common'] == comparison['compare_points_comparable']:
        problems.append(f'{comparison["compare_points_comparable"]} of {total} points comparable')
    for assumption in report['assumes']:
        match = next((pattern.match(assumption) for pattern in ASSUMPTIONS if pattern.match(assumption)), None)
        if not match:
            problems.append(f'assumes {assumption}')
        elif assumption.startswith('boxes') and int(match.group(1)) != boxes:
            problems.append(f'{match.group(1)} boxes, {boxes} in the netlist')
    if counted['instances_dropped'] != [0, physical]:
        problems.append(f'instances dropped {counted["instances_dropped"]}, {physical} physical cells')

    if problems:
        undecided = max(total - failed, 0)
        print(f'{label} {total} points, 0 proved, {failed} failed, {undecided} undecided ({parts}); '
              + '; '.join(problems + [f'differs at {name}' for name in named]))
        return 1
    if left or failed:
        print(f'{label} {total} points, {total - left - failed} proved, {failed} failed, {left} undecided ({parts})')
        return 1
    print(f'{label} {total} points, {total} proved ({parts}; {counted["stores"][1]} registers, '
          f'{physical} physical cells left out)')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder', help='work folder of the run')
    parser.add_argument('--design', required=True, help='name for the summary line')
    parser.add_argument('--expect-difference', action='store_true',
                        help='pass only if the run reports a point that differs')
    args = parser.parse_args()
    try:
        return judge(args.folder, args.design, args.expect_difference)
    except (OSError, ValueError, KeyError, TypeError, Unreadable) as error:
        print(f'equiv final {args.design}: the run cannot be read: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
