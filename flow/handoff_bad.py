#!/usr/bin/env python3
"""Copy the hand-off folder of timewarp with one planted fault in each kind of view."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def plant(path, pattern, replacement, flags=0):
    text = path.read_text()
    text, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"error: nothing to plant in {path}")
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--lib", required=True, help="timing view that loses m_warp_tvalid")
    parser.add_argument("--sdc", required=True, help="constraints that get a sourced script and an unknown port")
    args = parser.parse_args()

    # Large views are linked, and only the planted ones copied.
    planted = {"timewarp.lef", "timewarp_physical.v", args.lib, args.sdc}
    shutil.rmtree(args.copy, ignore_errors=True)
    args.copy.mkdir(parents=True)
    for path in sorted(args.source.iterdir()):
        if path.name in planted:
            shutil.copy(path, args.copy / path.name)
        elif path.is_file():
            (args.copy / path.name).symlink_to(path.resolve())
    missing = [name for name in planted if not (args.copy / name).is_file()]
    if missing:
        sys.exit(f"error: no {', '.join(missing)} in {args.source}")

    # Timing view without one output port
    plant(args.copy / args.lib, r"\n\s*pin\(\"m_warp_tvalid\"\) \{.*?\n    \}\n", "\n", re.S)

    # M7 obstruction over the first reserved track, and the first strip of
    # the block's own tracks taken out
    plant(args.copy / "timewarp.lef", r"(\n\s*LAYER M7 ;\n)(\s*RECT [^\n]*\n)", r"\1      RECT  0 0 0.04 156.6 ;\n")

    # Physical netlist without its first filler, which the GDS still holds
    plant(args.copy / "timewarp_physical.v", r"\n FILLER\w* [^;]*;\n", "\n")

    # Constraints that source the sign-off tool's SDC script and name a port
    # that does not exist
    plant(args.copy / args.sdc, r"\ncurrent_design timewarp\n", "\nsource /opt/signoff/sdc.tcl\ncurrent_design timewarp\n")
    plant(args.copy / args.sdc, r"\n*\Z", "\nset_input_delay 100 -clock [get_clocks {clk_core}] [get_ports {s_pix_tdata_spare}]\n")
    print(f"planted: {args.lib} without m_warp_tvalid, timewarp.lef with M7 over x = 0.016 and without "
          f"its first M7 strip, timewarp_physical.v without one filler, {args.sdc} with a sourced script and an unknown port")


if __name__ == "__main__":
    main()
