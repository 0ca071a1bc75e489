#!/usr/bin/env python3
"""Source copy of release 1.1: the frozen sources with the patches of eco/patches applied."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ["rtl", "sim", "tb", "tests", "model", "design.json"]


def copy_sources(root, out):
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in SOURCES:
        source = root / name
        if source.is_dir():
            shutil.copytree(source, out / name, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        else:
            shutil.copy2(source, out / name)


def apply_patches(patches, out):
    if not patches:
        sys.exit("make_copy: no patch in eco/patches")
    for patch in patches:
        # No fuzz and no offset guessing beyond what patch reports, so a
        # patch that no longer fits the frozen sources stops the copy.
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "--reject-file=-", "-d", str(out), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        print(f"patch {patch.name}")
        print(result.stdout.rstrip())
        if result.returncode != 0:
            print(result.stderr.rstrip())
            sys.exit(f"make_copy: {patch.name} does not apply")


def write_cases(out):
    # The cases follow the patched reference model, so they are written
    # again in the copy rather than kept as patches.
    result = subprocess.run([sys.executable, str((out / "model" / "gen_cases.py").resolve())], cwd=out,
                            capture_output=True, text=True)
    print(result.stdout.rstrip())
    if result.returncode != 0:
        print(result.stderr.rstrip())
        sys.exit("make_copy: the case generator failed in the copy")


def write_design(out, prefix):
    # The bench and sign-off run from the project's root, so every path of
    # the copy's design.json is given from there, and each run reads the
    # copy's cases.
    design = json.loads((out / "design.json").read_text())
    design["files"] = [f"{prefix}/{name}" for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{prefix}/{name}" for name in bench["files"]]
    bench["data"] = [f"{prefix}/{name}" for name in bench["data"]]
    bench["plusargs"] = [f"{plusargs} +cases={prefix}/tests/cases" for plusargs in bench["plusargs"]]
    design["model"] = f"{prefix}/{design['model']}"
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=Path("."), help="checkout of the frozen sources")
    parser.add_argument("--out", type=Path, required=True, help="folder of the copy, cleared first")
    parser.add_argument("--prefix", required=True, help="the copy's folder as seen from the project's root")
    args = parser.parse_args()
    patches = sorted((args.root / "eco" / "patches").glob("*.patch"))
    copy_sources(args.root, args.out)
    apply_patches(patches, args.out)
    write_cases(args.out)
    write_design(args.out, args.prefix)
    print(f"copy of release 1.1 in {args.out}: {len(patches)} patches")


if __name__ == "__main__":
    main()
