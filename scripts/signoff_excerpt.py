#!/usr/bin/env python3
"""Short excerpt of sign-off runs for runs/: each check's status, items passed and time, and the
main figures, from the report.json that the sign-off command writes.

usage: scripts/signoff_excerpt.py TITLE REPORT.json [TITLE REPORT.json ...]
"""
import json
import sys

FIGURES = ['setup_slack_ns', 'hold_slack_ns', 'ir_drop_pct', 'power_mw', 'clock_slew_ps',
           'port_skew_ns', 'placed_cells', 'cell_area_um2', 'drc_violations', 'router_violations',
           'lines_percent', 'branches_percent', 'mutants_percent', 'control_mutants_percent']


def excerpt(title, path):
    with open(path) as handle:
        report = json.load(handle)
    print(f"== {title} ==")
    print(f"verdict {report['verdict']}, release {report['release']}")
    for name, check in report['checks'].items():
        items = check['items']
        passed = sum(1 for item in items if item['status'] == 'pass')
        note = ''
        if check['status'] == 'n/a' and check.get('notes'):
            note = '; ' + check['notes'][0]
        print(f"  {check['status']:5} {name:12} {passed} of {len(items)} items passed, "
              f"{check['seconds']:.0f} s{note}")
    figures = report['figures']
    print("  figures: " + ", ".join(f"{key}={figures[key]:.6g}" for key in FIGURES if key in figures))
    print()


def main(arguments):
    if len(arguments) == 0 or len(arguments) % 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    for index in range(0, len(arguments), 2):
        excerpt(arguments[index], arguments[index + 1])
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
