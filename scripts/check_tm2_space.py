"""Holds a chip GDS to the kit's recommended TopMetal2 rule TM2.bR: where at least
one of two TopMetal2 lines is wider than 5.0 um and they run side by side for more
than 50.0 um, they are at least 5.0 um apart. The rule is not checked within IND
(inductor) regions, as in the kit's rule table.

TopMetal2 drawing is GDS layer 134/0 and IND is 27/0 in the kit's layer table. A
pair counts when either of its edges lies along a part of the merged TopMetal2
that is wider than 5.0 um (the merged shapes shrunk by half that width and grown
back). The kit's deck writes the rule as a check between TopMetal2 and its wide
parts, which reports no marker on a layout that breaks it (two 12 um supply
ring lines 3 um apart over 2.7 mm), and the sign-off's DRC does not show the
rule, so this check stands beside the sign-off.

Run by the layout viewer in batch mode:
    -rd gds=GDS -rd cell=CELL -rd report=FILE
Writes each marker (rule, centre, spacing, run length) to the report and prints a
summary line. Exits 1 on any marker, and on a missing file, cell or layer.
"""

import sys

import klayout.db as db

RULE = "TM2.bR"
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
TOPMETAL2 = (134, 0)
IND = (27, 0)


def fail(message):
    print(f"tm2-space: {message}", file=sys.stderr)
    sys.exit(1)


def main(path, top_name, report_path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # the reader's own message names the fault
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    metal_index = layout.find_layer(*TOPMETAL2)
    if metal_index is None:
        fail(f"no TopMetal2 drawing layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in {path}")
    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(metal_index))
    if metal.is_empty():
        fail(f"no TopMetal2 drawing shapes under {top_name}")
    ind_index = layout.find_layer(*IND)
    if ind_index is not None:
        metal -= db.Region(top.begin_shapes_rec(ind_index))
    metal.merge()

    half = int(round(WIDE_UM / 2 / dbu))
    wide_edges = metal.sized(-half).sized(half).edges()
    pairs = metal.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Euclidian, None,
                              int(round(RUN_UM / dbu)) + 1, None)

    markers = []
    for pair in pairs.each():
        beside_wide = any(not (db.Edges([edge]) & wide_edges).is_empty()
                          for edge in (pair.first, pair.second))
        if not beside_wide:
            continue
        box = pair.bbox()
        centre = box.center()
        run = max(pair.first.length(), pair.second.length()) * dbu
        markers.append((centre.x * dbu, centre.y * dbu, pair.distance() * dbu, run))

    markers.sort()
    with open(report_path, "w") as report:
        report.write(f"# {RULE}: TopMetal2 space beside a line wider than {WIDE_UM} um, "
                     f"over a run of more than {RUN_UM} um, at least {SPACE_UM} um\n")
        report.write(f"# layout {path}, cell {top_name}\n")
        report.write("rule\tx_um\ty_um\tspace_um\trun_um\n")
        for x, y, space, run in markers:
            report.write(f"{RULE}\t{x:.2f}\t{y:.2f}\t{space:.2f}\t{run:.2f}\n")
    for x, y, space, run in markers[:20]:
        print(f"tm2-space: {RULE} at ({x:.2f}, {y:.2f}): {space:.2f} um apart over {run:.2f} um")
    if markers:
        print(f"tm2-space FAIL: {len(markers)} {RULE} marker(s), see {report_path}")
        sys.exit(1)
    print(f"tm2-space PASS: no {RULE} marker in {top_name} ({metal.count()} merged TopMetal2 shapes)")


main(globals().get("gds") or fail("no GDS (-rd gds=...)"),
     globals().get("cell") or fail("no top cell (-rd cell=...)"),
     globals().get("report") or fail("no report file (-rd report=...)"))
