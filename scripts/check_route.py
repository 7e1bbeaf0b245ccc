#!/usr/bin/env python3
# ==========================================================================
# check_route.py
# Routed slack and router violations against the open list
# ==========================================================================
"""Fail on negative routed slack or a router violation not listed as open.

Reads build/LEVEL/reports/STAGE.summary for each level given, by default
that of the finish stage, the last routed database of the flow, and the
slack of STAGE_MODE.summary for each test mode given. A figure may stand
open only under a row of signoff/pending whose key is route.LEVEL.FIGURE
(for example route.vte_top.setup_wns_slow_ps) or, for a test mode,
route.LEVEL.MODE.FIGURE (route.vte_top.shift.hold_wns_fast_ps).
"""

import argparse
import pathlib
import sys

CHECKED = [
    "setup_wns_slow_ps", "hold_wns_slow_ps", "setup_wns_fast_ps", "hold_wns_fast_ps",
]


def open_rows(path):
    rows = set()
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            rows.add(words[0])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", default="finish")
    parser.add_argument("--modes", nargs="*", default=[])
    args = parser.parse_args()

    listed = open_rows(pathlib.Path(args.pending))
    failures = []
    runs = [(level, None) for level in args.levels]
    runs += [(level, mode) for level in args.levels for mode in args.modes]
    for level, mode in runs:
        name = args.stage if mode is None else "%s_%s" % (args.stage, mode)
        prefix = "route.%s." % level if mode is None else "route.%s.%s." % (level, mode)
        summary = pathlib.Path(args.build) / level / "reports" / (name + ".summary")
        if not summary.exists():
            failures.append("%s: no summary (%s)" % (level, summary))
            continue
        figures = {}
        for line in summary.read_text().splitlines():
            words = line.split()
            if len(words) != 2:
                failures.append("%s: unparsed line %r" % (level, line))
                continue
            figures[words[0]] = words[1]

        def number(name):
            if name not in figures:
                failures.append("%s: no figure %s" % (level, name))
                return None
            try:
                return float(figures[name])
            except ValueError:
                failures.append("%s: figure %s is %r" % (level, name, figures[name]))
                return None

        checks = [(figure, number(figure), lambda v: v < 0) for figure in CHECKED]
        if mode is None:
            checks.append(("router_violations", number("router_violations"), lambda v: v > 0))
        for figure, value, bad in checks:
            if value is None:
                continue
            key = prefix + figure
            state = "ok"
            if bad(value):
                state = "open" if key in listed else "FAIL"
                if state == "FAIL":
                    failures.append("%s = %g" % (key, value))
            print("%-40s %10g  %s" % (key, value, state))

    for text in failures:
        print("check_route: FAIL " + text)
    if failures:
        sys.exit(1)
    print("check_route: pass")


if __name__ == "__main__":
    main()
