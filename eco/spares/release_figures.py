#!/usr/bin/env python3
"""Figure-by-figure comparison of two builds' sign-off reports.

Reads report.json of each named sign-off run in a new build (the release
run's) and in an earlier build, and prints each figure of both, and the
verdicts and check states. Run times are printed apart and not compared.
A report that is missing or unreadable fails the script, as does any
figure that differs or is in one report only, and any check whose state
differs.

    release_figures.py NEW_BUILD OLD_BUILD NEW_RUN:OLD_RUN [...]

NEW_RUN and OLD_RUN are folder names under build/signoff (full, eco_full,
spares_full, ...).
"""
import json
import sys

TIMES = ("_s", "seconds")


def load(path):
    with open(path) as handle:
        return json.load(handle)


def is_time(name):
    return name.endswith(TIMES)


def compare(new_build, old_build, new_run, old_run):
    new = load(f"{new_build}/signoff/{new_run}/report.json")
    old = load(f"{old_build}/signoff/{old_run}/report.json")
    checks_differ = 0
    print(f"== {new_run} (new) against {old_run} (old)")
    print(f"verdict: new {new['verdict']}, old {old['verdict']}")
    if new["verdict"] != old["verdict"]:
        print("  verdicts differ")
    for name in sorted(set(new["checks"]) | set(old["checks"])):
        a = new["checks"].get(name, {}).get("status", "absent")
        b = old["checks"].get(name, {}).get("status", "absent")
        mark = "" if a == b else "   <- differs"
        if a != b:
            checks_differ += 1
        print(f"  check {name:14s} new {a:8s} old {b:8s}{mark}")
    figures_new = new.get("figures", {})
    figures_old = old.get("figures", {})
    equal = 0
    figures_differ = 0
    times = []
    for name in sorted(set(figures_new) | set(figures_old)):
        if is_time(name):
            times.append(name)
            continue
        a = figures_new.get(name)
        b = figures_old.get(name)
        if a == b:
            equal += 1
            continue
        figures_differ += 1
        print(f"  figure {name}: new {a}, old {b}")
    print(f"  {equal} figures equal, run times not compared: {', '.join(times) or 'none'}")
    print(f"  {figures_differ} figures differ, {checks_differ} check states differ")
    return figures_differ + checks_differ


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 2
    new_build, old_build = argv[1], argv[2]
    status = 0
    for pair in argv[3:]:
        new_run, _, old_run = pair.partition(":")
        try:
            differ = compare(new_build, old_build, new_run, old_run or new_run)
        except (OSError, ValueError, KeyError) as error:
            print(f"== {pair}: cannot compare: {error}")
            status = 1
            continue
        if differ:
            status = 1
    print("REPORTS EQUAL" if status == 0 else "REPORTS DIFFER")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
