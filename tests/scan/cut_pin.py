#!/usr/bin/env python3
"""Copy a netlist with one pin of one instance tied low, to show a check failing."""

import argparse
import pathlib
import re
import sys


def verilog_name(name):
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--instance", help="instance name, as in the database or the netlist")
    parser.add_argument("--chain", type=int, help="take the instance from a chain list instead")
    parser.add_argument("--order", type=int, help="position in that chain")
    parser.add_argument("--chains", type=pathlib.Path, help="chain list written by the stitching stage")
    parser.add_argument("--pin", required=True)
    args = parser.parse_args()

    instance = args.instance
    if instance is None:
        if args.chains is None or args.chain is None or args.order is None:
            sys.exit("cut_pin: give --instance, or --chains with --chain and --order")
        for line in args.chains.read_text().splitlines():
            fields = line.split()
            if line.startswith("#") or len(fields) != 3:
                continue
            if int(fields[0]) == args.chain and int(fields[1]) == args.order:
                instance = fields[2]
        if instance is None:
            sys.exit(f"cut_pin: no flop {args.order} in chain {args.chain} of {args.chains}")

    text = args.netlist.read_text()
    name = verilog_name(instance)
    start = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if start is None:
        sys.exit(f"cut_pin: instance {instance} not found in {args.netlist}")
    end = text.find(");", start.end())
    connection = re.compile(r"\.\s*" + re.escape(args.pin) + r"\s*\((?:[^()]|\([^()]*\))*\)")
    body, count = connection.subn(f".{args.pin}(1'b0)", text[start.end():end], count=1)
    if count != 1:
        sys.exit(f"cut_pin: {instance} has no connection on {args.pin}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[:start.end()] + body + text[end:])
    print(f"cut_pin: {instance}/{args.pin} tied low in {args.output}")


if __name__ == "__main__":
    main()
