#!/usr/bin/env python3
"""Source copy of release 1.2 or of its metal trial: the frozen sources with the patch folders applied in order."""

import argparse
import importlib.util
import sys
from pathlib import Path

# The copy of release 1.1 is built the same way, and its script stays as it
# was signed off, so its functions are loaded from there under another name.
RELEASE_COPY = Path(__file__).resolve().parent.parent / "make_copy.py"
specification = importlib.util.spec_from_file_location("release_copy", RELEASE_COPY)
release_copy = importlib.util.module_from_spec(specification)
specification.loader.exec_module(release_copy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=Path("."), help="checkout of the frozen sources")
    parser.add_argument("--out", type=Path, required=True, help="folder of the copy, cleared first")
    parser.add_argument("--prefix", required=True, help="the copy's folder as seen from the project's root")
    parser.add_argument("folders", nargs="+", type=Path, help="patch folders, applied in this order")
    args = parser.parse_args()

    patches = []
    for folder in args.folders:
        found = sorted((args.root / folder).glob("*.patch"))
        if not found:
            sys.exit(f"make_copy: no patch in {folder}")
        patches += found

    release_copy.copy_sources(args.root, args.out)
    release_copy.apply_patches(patches, args.out)
    release_copy.write_cases(args.out)
    release_copy.write_design(args.out, args.prefix)
    print(f"copy in {args.out}: {len(patches)} patches from {', '.join(str(folder) for folder in args.folders)}")


if __name__ == "__main__":
    main()
