"""Drawn cases for signoff/rules/tm2_wide_space.drc (rule TM2.bR).

Writes one GDS with a top cell for each case and prints each cell's name
with the number of markers that the rule must give it. Run by
scripts/drc_own_cases.sh, which runs the deck on every cell.

    $PYTHON_EXE tests/cases/tm2_wide_space_cases.py OUT.gds > expected.txt
"""
import sys

import klayout.db as db

TM2, IND = (134, 0), (27, 0)


def lines(cell, layout, boxes, layer=TM2):
    """Draw boxes (x0, y0, x1, y1 in um) on a layer of the cell."""
    index = layout.layer(*layer)
    for box in boxes:
        cell.shapes(index).insert(db.DBox(*box))


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    cases = []

    def case(name, expected, boxes, ind=None):
        cell = layout.create_cell(name)
        lines(cell, layout, boxes)
        if ind:
            lines(cell, layout, [ind], IND)
        cases.append((name, expected))

    # The core ring's south side as run r48 drew it: 10 um VDD and VSS
    # lines 3 um apart along the whole core
    case("ring_3um", 1, [(329.0, 333.88, 2205.88, 343.88), (344.0, 346.88, 2190.88, 356.88)])
    # The same, with the inner line's 2.2 um mesh straps joined to it
    straps = [(344.0, 376.48 + 75.6 * k - 1.1, 2190.88, 376.48 + 75.6 * k + 1.1) for k in range(3)]
    uprights = [(357.6 + 75.6 * k - 1.1, 346.88, 357.6 + 75.6 * k + 1.1, 600.0) for k in range(3)]
    case("ring_3um_straps", 1, [(329.0, 333.88, 2205.88, 343.88), (344.0, 346.88, 2190.88, 356.88)] + uprights)
    case("ring_5um_straps", 0, [(329.0, 331.88, 2205.88, 341.88), (344.0, 346.88, 2190.88, 356.88)] + uprights + straps)
    # The same side with the nets 5 um apart, as the flow draws it now
    case("ring_5um", 0, [(329.0, 331.88, 2205.88, 341.88), (344.0, 346.88, 2190.88, 356.88)])
    # One wide line is enough
    case("wide_narrow_3um", 1, [(0.0, 0.0, 100.0, 10.0), (0.0, 13.0, 100.0, 15.2)])
    # Two mesh straps of 2.2 um fall under TM2.b alone
    case("narrow_pair_3um", 0, [(0.0, 0.0, 100.0, 2.2), (0.0, 5.2, 100.0, 7.4)])
    # A common run of 40 um, and one of 50.1 um
    case("run_40um", 0, [(0.0, 0.0, 40.0, 10.0), (0.0, 13.0, 40.0, 23.0)])
    case("run_50p1um", 1, [(0.0, 0.0, 50.1, 10.0), (0.0, 13.0, 50.1, 23.0)])
    # Lines offset along their length share only the overlap: 30 um here
    case("offset_run_30um", 0, [(0.0, 0.0, 100.0, 10.0), (70.0, 13.0, 170.0, 23.0)])
    # Lines of exactly 5.0 um are not wider than 5.0 um
    case("width_5um", 0, [(0.0, 0.0, 100.0, 5.0), (0.0, 8.0, 100.0, 13.0)])
    case("width_5p1um", 1, [(0.0, 0.0, 100.0, 5.1), (0.0, 8.1, 100.0, 13.2)])
    # 4.99 um apart breaks the rule, 5.0 um keeps it
    case("space_4p99um", 1, [(0.0, 0.0, 100.0, 10.0), (0.0, 14.99, 100.0, 24.99)])
    case("space_5um", 0, [(0.0, 0.0, 100.0, 10.0), (0.0, 15.0, 100.0, 25.0)])
    # Upright lines as well as flat ones
    case("upright_3um", 1, [(0.0, 0.0, 10.0, 100.0), (13.0, 0.0, 23.0, 100.0)])
    # Inside an inductor region the rule is not checked
    case("inductor_3um", 0, [(0.0, 0.0, 100.0, 10.0), (0.0, 13.0, 100.0, 23.0)], ind=(-5.0, -5.0, 105.0, 28.0))

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(path, options)
    for name, expected in cases:
        print(name, expected)


if __name__ == "__main__":
    main(sys.argv[1])
