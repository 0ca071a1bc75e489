#!/usr/bin/env python3
"""Print the specification's limits on one port and its clocks in one mode.

    port_limits.py LIMITS_TOML --mode MODE --port PORT --clocks CLOCK...

Each line is a key and a value. For every key the first [[timing.clock]] or
[[timing.port]] entry that names the object, suits the mode and holds the key
binds, as sign-off reads the file. A key that no entry gives is an error.
"""

import argparse
import fnmatch
import sys
import tomllib


def binding(entries, name, mode, keys):
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in entry.get("name", [])):
            continue
        for key in keys:
            if key in entry:
                return key, entry[key]
    raise LookupError(f"no entry gives {name} {' or '.join(keys)} in mode {mode}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("limits")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    args = parser.parse_args()

    with open(args.limits, "rb") as stream:
        timing = tomllib.load(stream).get("timing", {})
    clocks = timing.get("clock", [])
    ports = timing.get("port", [])

    lines = []
    try:
        for clock in args.clocks:
            _, period = binding(clocks, clock, args.mode, ["period_ns"])
            _, uncertainty = binding(clocks, clock, args.mode, ["uncertainty_ns"])
            lines.append(f"period_ns/{clock} {float(period)}")
            lines.append(f"setup_uncertainty_ns/{clock} {float(uncertainty[1])}")
            lines.append(f"hold_uncertainty_ns/{clock} {float(uncertainty[0])}")

        # A budget is given in ns or as a share of the clock's period, as a
        # minimum and a maximum.
        key, budget = binding(ports, args.port, args.mode, ["input_ns", "input_pct"])
        lines.append(f"{key.replace('input', 'input_min')} {float(budget[0])}")
        lines.append(f"{key.replace('input', 'input_max')} {float(budget[1])}")
        _, driver = binding(ports, args.port, args.mode, ["driver"])
        _, load = binding(ports, args.port, args.mode, ["load_ff"])
        lines.append(f"driver {driver}")
        lines.append(f"load_ff {float(load)}")
    except (LookupError, TypeError, ValueError, IndexError) as error:
        sys.exit(f"{args.limits}: {error}")

    print("\n".join(lines))


if __name__ == "__main__":
    main()
