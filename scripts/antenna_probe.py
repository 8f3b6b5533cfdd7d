"""Write the small layouts on which the layout antenna check is seen to fail and to pass.

Each layout holds one or more gates of 0.2 um2 (a GatPoly strip across Activ) with a contact on the poly:
- metal1: the gate's Metal1 is 50 um2, a ratio of 250 against the limit of 200, with no diode.
- late: the gate's Metal2 is 50 um2 (ratio 250), and a diode of 1 um2 joins the net only on Metal3. The kit's
  antenna deck counts that diode for the whole net and passes the gate; the check must not.
- diode: as metal1, with the diode joined on Metal1, which protects the gate on every layer.
bad.gds holds metal1 and late, good.gds holds diode. Layer numbers are the kit's (Activ 1, GatPoly 5, Cont 6,
Metal1 8, Metal2 10, Via1 19, Via2 29, Metal3 30).

Usage: python3 scripts/antenna_probe.py OUTPUT_DIR
"""

import sys
from pathlib import Path

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1, VIA2, METAL3 = (1, 5, 6, 8, 10, 19, 29, 30)


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))


def gate(cell, layout, x):
    """A 0.2 um by 1 um gate at x, with its contact and a Metal1 pad at (x, 2), returns the pad's centre."""
    box(cell, layout, ACTIV, x - 1.0, 0.0, x + 1.0, 1.0)
    box(cell, layout, GATPOLY, x - 0.1, -0.3, x + 0.1, 1.5)
    box(cell, layout, GATPOLY, x - 0.2, 1.5, x + 0.2, 2.2)
    box(cell, layout, CONT, x - 0.08, 1.77, x + 0.08, 1.93)
    box(cell, layout, METAL1, x - 0.2, 1.6, x + 0.2, 2.1)
    return x, 1.85


def diode(cell, layout, x, y):
    """A 1 um2 n diffusion at (x, y) with its contact and a Metal1 pad."""
    box(cell, layout, ACTIV, x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    box(cell, layout, CONT, x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    box(cell, layout, METAL1, x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def via_stack(cell, layout, x, y, top):
    """Via1 (and Via2 with top 3) at (x, y) with Metal2 (and Metal3) pads."""
    box(cell, layout, VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(cell, layout, METAL2, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    if top == 3:
        box(cell, layout, VIA2, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box(cell, layout, METAL3, x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def metal1_case(cell, layout, x, with_diode):
    px, py = gate(cell, layout, x)
    # 50 um2 of Metal1: a 0.5 um line 100 um long from the pad
    box(cell, layout, METAL1, px - 0.25, py, px + 0.25, py + 100.0)
    if with_diode:
        diode(cell, layout, px + 2.0, py + 50.0)
        box(cell, layout, METAL1, px, py + 49.8, px + 2.0, py + 50.2)


def late_case(cell, layout, x):
    px, py = gate(cell, layout, x)
    via_stack(cell, layout, px, py, 2)
    # 50 um2 of Metal2 from the gate's via, ending in a via up to Metal3
    box(cell, layout, METAL2, px - 0.25, py, px + 0.25, py + 100.0)
    via_stack(cell, layout, px, py + 100.0, 3)
    # the diode, joined on Metal3 only
    dx, dy = px + 4.0, py + 100.0
    diode(cell, layout, dx, dy)
    via_stack(cell, layout, dx, dy, 3)
    box(cell, layout, METAL3, px, py + 99.8, dx, py + 100.2)


def write(path, cases):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_probe")
    for x, case in cases:
        case(top, layout, x)
    layout.write(str(path))


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    write(out / "bad.gds", [(0.0, lambda c, l, x: metal1_case(c, l, x, False)), (20.0, late_case)])
    write(out / "good.gds", [(0.0, lambda c, l, x: metal1_case(c, l, x, True))])
    print(f"antenna probe: wrote {out / 'bad.gds'} (metal1 at x 0, late at x 20) and {out / 'good.gds'} (diode)")


if __name__ == "__main__":
    main()
