#!/usr/bin/env python3
"""Writes the antenna check's test layouts (generated, not committed).

With --ratio R: one transistor gate (GatPoly over Activ, 0.2 um2) joined
through a contact to a Metal1 plate and to nothing else. The plate's area is
R times the gate's, so that the kit's limit of 200 is broken at R = 300 and at
R = 210, which may stand under the check's deck, and met at R = 50.

With --sram: the kit's RM_IHPSG13_2P_256x32_c2_bm_bist at the origin and an
undriven wire to its B_ADDR[5] pin: a Metal2 stub from the pin (its LEF
rectangle), stacked Via2 and Via3, and a 0.2 um wide Metal4 run of --length
um. The net's only gates are the SRAM's own (0.2 um2 in its LEF), so the
default 400 um puts it far over 220 on Metal4. With --diode an
sg13g2_antennanp is placed below the pin and joined to the stub by a Via1.
The kit's GDS and LEF are read from $PDK_ROOT when the layout is written.
"""

import argparse
import os
import re

import klayout.db as db

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_PIN = "B_ADDR[5]"
DIODE = "sg13g2_antennanp"
DIODE_PIN = "A"

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)
VIA1, METAL2, VIA2, METAL3, VIA3, METAL4 = (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)


def lef_pin(path, macro, pin):
    """The pin's first rectangle and its layer, from the macro's LEF"""
    with open(path) as handle:
        text = handle.read()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if body is None:
        raise SystemExit(f"antenna_case: {path} has no macro {macro}")
    block = re.search(rf"^\s*PIN {re.escape(pin)}\s*$(.*?)^\s*END {re.escape(pin)}\s*$", body.group(1),
                      re.M | re.S)
    if block is None:
        raise SystemExit(f"antenna_case: {macro} has no pin {pin} in {path}")
    port = re.search(r"LAYER (\S+) ;\s*RECT ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", block.group(1))
    if port is None:
        raise SystemExit(f"antenna_case: pin {pin} of {macro} has no rectangle in {path}")
    return port.group(1), db.DBox(*(float(port.group(i)) for i in range(2, 6)))


def copy_cell(layout, path, name):
    source = db.Layout()
    source.read(path)
    if not source.has_cell(name):
        raise SystemExit(f"antenna_case: {path} has no cell {name}")
    cell = layout.create_cell(name)
    cell.copy_tree(source.cell(name))
    return cell


def snap(value, grid=0.005):
    return round(value / grid) * grid


def box(cell, layer, x0, y0, x1, y1):
    cell.shapes(cell.layout().layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def via(cell, layer, x, y, half=0.095):
    box(cell, layer, x - half, y - half, x + half, y + half)


def plate_case(top, ratio):
    box(top, ACTIV, 0.0, 0.0, 2.0, 1.0)         # gate 0.2 um wide, 1.0 um long
    box(top, GATPOLY, 0.9, -0.5, 1.1, 2.5)
    box(top, GATPOLY, 0.7, 2.3, 1.3, 2.9)       # poly landing for the contact
    box(top, CONT, 0.92, 2.52, 1.08, 2.68)
    gate_area = 0.2 * 1.0
    plate = ratio * gate_area                   # Metal1, 1 um high
    box(top, METAL1, 0.6, 2.2, 0.6 + plate, 3.2)
    return f"Metal1 {plate:.1f} um2 on a gate of {gate_area:.1f} um2"


def sram_case(top, length, diode):
    layout = top.layout()
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
    sram_dir = os.path.join(kit, "sg13g2_sram")
    cell_dir = os.path.join(kit, "sg13g2_stdcell")

    # SRAM at the origin
    sram = copy_cell(layout, os.path.join(sram_dir, "gds", SRAM + ".gds"), SRAM)
    top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans()))
    layer, pin = lef_pin(os.path.join(sram_dir, "lef", SRAM + ".lef"), SRAM, SRAM_PIN)
    if layer != "Metal2" or pin.bottom != 0.0:
        raise SystemExit(f"antenna_case: {SRAM_PIN} is expected on Metal2 at the SRAM's bottom edge,"
                         f" found {layer} {pin}")
    x = pin.center().x

    # Metal2 stub down from the pin
    # The stub reaches the diode's place in both cases, so that the two
    # layouts differ only in the diode cell and its Via1.
    via_y = -2.0
    stub_bottom = -7.3
    box(top, METAL2, pin.left, stub_bottom, pin.right, pin.top)

    # Via2 and Via3 stacked, then the Metal4 run westward
    box(top, METAL3, x - 0.145, via_y - 0.145, x + 0.145, via_y + 0.145)
    via(top, VIA2, x, via_y)
    via(top, VIA3, x, via_y)
    box(top, METAL4, x - length, via_y - 0.1, x + 0.145, via_y + 0.1)
    wire = pin.width() * (pin.top - stub_bottom) + 0.29 * 0.29 + 0.2 * (length + 0.145)
    summary = f"{SRAM} {SRAM_PIN}: {wire:.1f} um2 of Metal2 to Metal4, no driver"

    # Diode below the stub, with pin A's first rectangle under the stub's foot
    if diode:
        cell = copy_cell(layout, os.path.join(cell_dir, "gds", "sg13g2_stdcell.gds"), DIODE)
        _, target = lef_pin(os.path.join(cell_dir, "lef", "sg13g2_stdcell.lef"), DIODE, DIODE_PIN)
        origin = db.DPoint(snap(x - target.center().x), snap(stub_bottom + 0.3 - target.center().y))
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(origin.x, origin.y)))
        via(top, VIA1, x, snap(stub_bottom + 0.3))
        summary += f", {DIODE} at ({origin.x:.3f}, {origin.y:.3f}) on Via1"
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--ratio", type=float)
    mode.add_argument("--sram", action="store_true")
    parser.add_argument("--length", type=float, default=400.0, help="Metal4 run in um (--sram)")
    parser.add_argument("--diode", action="store_true", help="antenna diode at the pin (--sram)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.diode and not args.sram:
        parser.error("--diode needs --sram")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    if args.sram:
        summary = sram_case(top, args.length, args.diode)
    else:
        summary = plate_case(top, args.ratio)
    layout.write(args.out)
    print(f"antenna_case: {args.out}: {summary}")


if __name__ == "__main__":
    main()
