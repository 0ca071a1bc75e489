#!/usr/bin/env python3
"""Write the two test layouts of the metal rule check and the counts it must find.

    make_cases.py FOLDER
    make_cases.py --check EXPECTED REPORT


FOLDER/bad.gds holds one gap under each measured rule and two widths that
break W.3 (and legal gaps and widths beside them); FOLDER/good.gds holds
only the legal ones.
FOLDER/expected.txt lists, for the bad layout, each rule with the number of
judged gaps and of gaps inside one cell. Sizes are in nm on a 0.25 nm
database unit, as in the flow's GDS.
"""

import sys
from pathlib import Path

import klayout.db as kdb

DBU = 0.00025


def nm(value):
    return int(round(value / 1000 / DBU))


class Case:
    def __init__(self, bad):
        self.layout = kdb.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("cases")
        self.bad = bad
        self.expected = {}
        self.cell = self.layout.create_cell("CELL")
        self.layers = {}

    def layer(self, gds, datatype=0):
        key = (gds, datatype)
        if key not in self.layers:
            self.layers[key] = self.layout.layer(gds, datatype)
        return self.layers[key]

    def box(self, gds, x1, y1, x2, y2, datatype=0, cell=None):
        (cell or self.top).shapes(self.layer(gds, datatype)).insert(kdb.Box(nm(x1), nm(y1), nm(x2), nm(y2)))

    def expect(self, rule, count=1, kind="judged"):
        if self.bad:
            key = (rule, kind)
            self.expected[key] = self.expected.get(key, 0) + count


def build(bad):
    c = Case(bad)
    # Every metal must be present, so each gets a lone long wire far away.
    for gds in (19, 20, 30, 40, 50, 60, 70, 80, 90):
        c.box(gds, 90000, 90000 + gds * 100, 92000, 90000 + gds * 100 + 40)

    # M2 (20): tip to tip of two 18 nm wires, both edges under 24 nm: 31 nm (S.4)
    gap = 27 if bad else 31
    c.box(20, 0, 0, 1000, 18)
    c.box(20, 1000 + gap, 0, 2000, 18)
    c.expect("M2.S.4")
    # M2: tip to side, 25 nm (S.2): an 18 nm tip facing a long side
    gap = 20 if bad else 25
    c.box(20, 0, 1000, 1000, 1018)
    c.box(20, 1000 + gap, 900, 1000 + gap + 18, 2000)
    c.expect("M2.S.2")
    # M2: side to side of two long wires, 18 nm (S.1)
    gap = 16 if bad else 18
    c.box(20, 0, 3000, 1000, 3018)
    c.box(20, 0, 3018 + gap, 1000, 3036 + gap)
    c.expect("M2.S.1")
    # M2: corner to corner, 20 nm (S.6): 12 nm by 9 nm is 15 nm
    dx, dy = (12, 9) if bad else (16, 16)
    c.box(20, 0, 5000, 1000, 5018)
    c.box(20, 1000 + dx, 5018 + dy, 2000, 5036 + dy)
    c.expect("M2.S.6")
    # M3 (30): tip to tip of two 30 nm wide stubs, both edges 24 to 36 nm: 27 nm (S.3)
    gap = 26 if bad else 27
    c.box(30, 0, 0, 30, 1000)
    c.box(30, 0, 1000 + gap, 30, 2000)
    c.expect("M3.S.3")
    # M3: tip of 30 nm against a tip of 18 nm: 31 nm (S.5)
    gap = 29 if bad else 31
    c.box(30, 3000, 0, 3030, 1000)
    c.box(30, 3006, 1000 + gap, 3024, 2000)
    c.expect("M3.S.5")
    # M1 (19) inside one cell: counted apart, not judged
    c.box(19, 0, 0, 18, 500, cell=c.cell)
    c.box(19, 0, 500 + (20 if bad else 31), 18, 1000, cell=c.cell)
    c.top.insert(kdb.CellInstArray(c.cell.cell_index(), kdb.Trans(kdb.Point(nm(10000), nm(10000)))))
    c.box(19, -100, -100, 200, -50, cell=c.cell)  # gives the cell a box beyond its shapes
    c.expect("M1.S.4", kind="cell")

    # M5 (50), vertical, pitch 48: tip to tip on one track, 40 nm (S.2)
    gap = 30 if bad else 40
    c.box(50, 20000, 0, 20024, 1000)
    c.box(50, 20000, 1000 + gap, 20024, 2000)
    c.expect("M5.S.2")
    # M5: adjacent tracks, no parallel run, 40 nm along the track (S.3)
    gap = 20 if bad else 40
    c.box(50, 21000, 0, 21024, 1000)
    c.box(50, 21048, 1000 + gap, 21072, 2000)
    c.expect("M5.S.3")
    # M5: adjacent tracks with a parallel run, ends offset by 40 nm (S.4);
    # ends that line up exactly are legal in both layouts
    offset = 10 if bad else 40
    c.box(50, 22000, 3000, 22024, 4000)
    c.box(50, 22048, 3000 + offset, 22072, 4000 + 200)
    c.box(50, 22144, 3000, 22168, 4000)
    c.box(50, 22192, 3000, 22216, 4100)
    c.expect("M5.S.4")
    # M4 (40), horizontal: a drawing tip against a pin shape (datatype 251), 40 nm (S.2)
    gap = 30 if bad else 40
    c.box(40, 30000, 0, 31000, 24)
    c.box(40, 31000 + gap, 0, 31480 + gap, 24, datatype=251)
    c.expect("M4.S.2")
    # M6 (60), horizontal, pitch 64: adjacent tracks, no parallel run (S.3)
    gap = 0 if bad else 40
    c.box(60, 30000, 1000, 31000, 1032)
    c.box(60, 31000 + gap, 1064, 32000, 1096)
    c.expect("M6.S.3")
    # M8 (80): two 60 nm pads, both edges under 80 nm: 46 nm (S.3)
    gap = 44 if bad else 46
    c.box(80, 40000, 0, 40060, 60)
    c.box(80, 40060 + gap, 0, 40120 + gap, 60)
    c.expect("M8.S.3")
    # M5: a line of twice the minimum width (48 nm) breaks W.3; one of the
    # minimum width and one of five times it (120 nm) are legal
    c.box(50, 50000, 0, 50000 + (48 if bad else 24), 1000)
    c.box(50, 50200, 0, 50320, 1000)
    c.expect("M5.W.3")
    # M6: a pin of twice the minimum width (64 nm), 480 nm long, as drawn
    # on the pin datatype
    c.box(60, 51000, 0, 51480, 64 if bad else 32, datatype=251)
    c.expect("M6.W.3")
    # M9 (90): a 60 nm pad beside a long line: 43 nm (S.2)
    gap = 41 if bad else 43
    c.box(90, 41000, 0, 41060, 60)
    c.box(90, 41060 + gap, -500, 41100 + gap, 1000)
    c.expect("M9.S.2")
    return c


def check(expected_file, report_file):
    """The report's table must list exactly the expected counts."""
    expected = {}
    for line in expected_file.read_text().splitlines():
        rule, kind, count = line.split()
        expected[(rule, kind)] = int(count)
    found = {}
    in_table = False
    for line in report_file.read_text().splitlines():
        if line.startswith("rule "):
            in_table = True
            continue
        if in_table:
            if not line.strip():
                break
            fields = line.split()
            if len(fields) != 5 or not fields[1].isdigit() or not fields[4].isdigit():
                print(f"make_cases: unparsed table row: {line!r}")
                return 1
            if int(fields[1]):
                found[(fields[0], "judged")] = int(fields[1])
            if int(fields[4]):
                found[(fields[0], "cell")] = int(fields[4])
    if not in_table:
        print(f"make_cases: no table in {report_file}")
        return 1
    status = 0
    for key in sorted(set(expected) | set(found)):
        want, got = expected.get(key, 0), found.get(key, 0)
        mark = "ok" if want == got else "MISMATCH"
        print(f"{key[0]} {key[1]}: expected {want}, found {got} {mark}")
        status |= want != got
    return status


def main():
    if sys.argv[1] == "--check":
        sys.exit(check(Path(sys.argv[2]), Path(sys.argv[3])))
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    bad = build(True)
    bad.layout.write(str(folder / "bad.gds"))
    build(False).layout.write(str(folder / "good.gds"))
    lines = [f"{rule} {kind} {count}" for (rule, kind), count in sorted(bad.expected.items())]
    (folder / "expected.txt").write_text("\n".join(lines) + "\n")
    print(f"make_cases: {len(lines)} expected rows in {folder}")


if __name__ == "__main__":
    main()
