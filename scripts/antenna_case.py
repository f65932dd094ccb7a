#!/usr/bin/env python3
"""Writes the antenna check's test layouts (generated, not committed).

One transistor gate (GatPoly over Activ, 0.2 um2) joined through a contact
to a Metal1 plate and to nothing else. With --ratio R the plate's area is R
times the gate's, so that the kit's limit of 200 is broken at R = 300 and at
R = 210, which may stand under the check's deck, and met at R = 50.
"""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ratio", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))

    activ, gatpoly, cont, metal1 = (1, 0), (5, 0), (6, 0), (8, 0)
    box(activ, 0.0, 0.0, 2.0, 1.0)          # gate 0.2 um wide, 1.0 um long
    box(gatpoly, 0.9, -0.5, 1.1, 2.5)
    box(gatpoly, 0.7, 2.3, 1.3, 2.9)        # poly landing for the contact
    box(cont, 0.92, 2.52, 1.08, 2.68)
    gate_area = 0.2 * 1.0
    plate = args.ratio * gate_area           # Metal1, 1 um high
    box(metal1, 0.6, 2.2, 0.6 + plate, 3.2)
    layout.write(args.out)
    print(f"antenna_case: {args.out}: Metal1 {plate:.1f} um2 on a gate of {gate_area:.1f} um2")


if __name__ == "__main__":
    main()
