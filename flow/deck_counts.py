#!/usr/bin/env python3
"""Count the flow deck's markers on a whole die's routing layers and judge them against a stock block.

    deck_counts.py DESIGN.lyrdb REFERENCE.lyrdb REPORT

Markers are counted by place (one written twice at one place counts once).
A rule with markers on the design and none on the reference (the stock gcd
block, built by the same flow) fails; a rule that both break is listed with
both counts and not judged. Exit status: 0 when no rule fails, 1 when one
does, 2 when a report cannot be read.
"""

import sys
from pathlib import Path

import klayout.db  # noqa: F401  (binds the shape types that rdb values return)
import klayout.rdb as rdb


def counts(path):
    if not path.is_file():
        raise SystemExit(f"deck_counts: no report {path}")
    database = rdb.ReportDatabase()
    database.load(str(path))
    found = {}
    for category in database.each_category():
        name = category.name().strip()
        if not name:
            # The deck writes one rule (the M1 tip-to-side spacing) under a
            # blank name: it is named by the first word of its description.
            name = category.description.split(":")[0].strip() or "(blank)"
        # A marker that the deck writes twice at one place counts once.
        places = found.setdefault(name, set())
        for item in database.each_item_per_category(category.rdb_id()):
            boxes = [place(value) for value in item.each_value()]
            boxes = [b for b in boxes if b is not None]
            if not boxes:
                raise SystemExit(f"deck_counts: a marker of {name} in {path} has no shape")
            places.add(boxes[0])
    if not found:
        raise SystemExit(f"deck_counts: {path} holds no rule")
    return {name: len(places) for name, places in found.items()}


def place(value):
    """The bounding box of a marker's shape, rounded to 0.1 nm, or None."""
    for test, get in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"),
                      ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            box = getattr(value, get)().bbox()
            return tuple(round(v, 4) for v in (box.left, box.bottom, box.right, box.top))
    return None


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    design_path, reference_path, report = (Path(a) for a in sys.argv[1:])
    try:
        design, reference = counts(design_path), counts(reference_path)
    except SystemExit as error:
        print(error)
        return 2
    lines = [f"Flow deck on the whole die, routing layers M1 to M9 and V1 to V9: {design_path}",
             f"reference (stock gcd block): {reference_path}",
             f"{len(design)} rules run",
             "",
             "rule             design  reference  verdict"]
    failed = 0
    for rule in sorted(design):
        mine, stock = design[rule], reference.get(rule, 0)
        if not mine:
            continue
        verdict = "not judged (stock)" if stock else "FAIL"
        failed += not stock
        lines.append(f"{rule:<16} {mine:>6}  {stock:>9}  {verdict}")
    if len(lines) == 5:
        lines.append("(no marker)")
    lines += ["", f"drc_full_failed_rules {failed}"]
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
