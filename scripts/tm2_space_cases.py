"""Writes small layouts that the TM2.bR check (check_tm2_space.py) must pass or fail,
one GDS per case, and a list of the cases with the verdict each must get.

Run by the layout viewer in batch mode:
    -rd out=FOLDER
Each case is two TopMetal2 lines (GDS 134/0) side by side in a cell named case,
and a 30 um square of TopMetal2 well away from them. FOLDER/cases.tsv lists name, expected verdict (pass or fail) and markers.
"""

import os

import klayout.db as db

TOPMETAL2 = (134, 0)
IND = (27, 0)

# name: (width of line a, width of line b, space, run, expected markers, over an IND region)
CASES = {
    "ring_3um": (12.0, 12.0, 3.0, 2700.0, 1, False),
    "ring_5um": (12.0, 12.0, 5.0, 2700.0, 0, False),
    "wide_beside_narrow": (12.0, 4.0, 4.0, 200.0, 1, False),
    "narrow_pair": (4.0, 4.0, 3.0, 200.0, 0, False),
    "short_run": (12.0, 12.0, 3.0, 49.0, 0, False),
    "run_just_over": (12.0, 12.0, 3.0, 51.0, 1, False),
    "width_5um": (5.0, 5.0, 3.0, 200.0, 0, False),
    "under_ind": (12.0, 12.0, 3.0, 200.0, 0, True),
}


def write_case(folder, name, width_a, width_b, space, run, over_ind):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("case")
    metal = layout.layer(*TOPMETAL2)
    cell.shapes(metal).insert(db.DBox(0.0, 0.0, run, width_a))
    cell.shapes(metal).insert(db.DBox(0.0, width_a + space, run, width_a + space + width_b))
    # a square of metal far from the pair
    cell.shapes(metal).insert(db.DBox(run + 100.0, 0.0, run + 130.0, 30.0))
    if over_ind:
        cell.shapes(layout.layer(*IND)).insert(db.DBox(-10.0, -10.0, run + 10.0, width_a + space + width_b + 10.0))
    layout.write(os.path.join(folder, name + ".gds"))


def main(folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "cases.tsv"), "w") as listing:
        for name, (width_a, width_b, space, run, markers, over_ind) in CASES.items():
            write_case(folder, name, width_a, width_b, space, run, over_ind)
            listing.write(f"{name}\t{'fail' if markers else 'pass'}\t{markers}\n")
    print(f"tm2-space cases: {len(CASES)} written to {folder}")


main(globals().get("out") or "build/checks/tm2_space_cases")
