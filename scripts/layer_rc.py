#!/usr/bin/env python3
"""Compare the set_layer_rc estimate per routing layer with OpenRCX."""

import argparse
import csv
import sys
from pathlib import Path


def number(row, key, source):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        sys.exit(f"layer_rc: {source}: bad {key} for layer {row.get('layer')!r}")


def percent(value, style="{:+.1f}%", missing="n/a"):
    return missing if value is None else style.format(100 * value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("measured", type=Path)
    parser.add_argument("--vias", type=Path)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--tolerance", type=float, default=0.10)
    parser.add_argument("--cap-scale", type=float, default=1.0,
                        help="factor on the extracted capacitance, for an estimate of a scaled corner")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    with args.measured.open() as stream:
        rows = {row["layer"]: row for row in csv.DictReader(stream)}
    layers = args.layers.split()
    missing = [name for name in layers if name not in rows]
    if missing:
        sys.exit(f"layer_rc: {args.measured}: no figures for {' '.join(missing)}")

    table = []
    failures = []
    for name in layers:
        row = rows[name]
        length = number(row, "length_um", args.measured)
        extracted_res = number(row, "extracted_res_ohm", args.measured)
        extracted_cap = number(row, "extracted_cap_ff", args.measured) * args.cap_scale
        share_cap = number(row, "share_cap_ff", args.measured) * args.cap_scale
        estimate_res = length * number(row, "estimate_res_ohm_per_um", args.measured)
        estimate_cap = length * number(row, "estimate_cap_ff_per_um", args.measured)
        entry = {
            "layer": name,
            "length_um": length,
            "estimate_res_ohm": estimate_res,
            "extracted_res_ohm": extracted_res,
            "estimate_cap_ff": estimate_cap,
            "extracted_cap_ff": extracted_cap,
            "share_cap_ff": share_cap,
            "res_difference": None,
            "cap_difference": None,
            "result": "PASS",
        }
        if length <= 0 or extracted_cap <= 0 or extracted_res <= 0:
            entry["result"] = "FAIL"
            failures.append(f"FAIL {name}: no routed wires to compare")
            table.append(entry)
            continue
        for quantity, estimate, extracted in (
            ("res", estimate_res, extracted_res),
            ("cap", estimate_cap, extracted_cap),
        ):
            difference = (estimate - extracted) / extracted
            entry[f"{quantity}_difference"] = difference
            if abs(difference) > args.tolerance:
                entry["result"] = "FAIL"
                unit = "ohm" if quantity == "res" else "fF"
                label = "resistance" if quantity == "res" else "capacitance"
                failures.append(
                    f"FAIL {name} {label}: estimate {estimate:.1f} {unit}, extracted {extracted:.1f} {unit}"
                    f" over {length:.1f} um ({difference:+.1%}, limit {args.tolerance:.0%})"
                )
        table.append(entry)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.with_suffix(".csv").open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(
            ["layer", "length_um", "estimate_res_ohm", "extracted_res_ohm", "res_difference_pct",
             "estimate_cap_ff", "extracted_cap_ff", "share_cap_ff", "cap_difference_pct", "result"]
        )
        for entry in table:
            writer.writerow([
                entry["layer"], f"{entry['length_um']:.1f}",
                f"{entry['estimate_res_ohm']:.1f}", f"{entry['extracted_res_ohm']:.1f}",
                percent(entry["res_difference"], "{:.1f}", ""),
                f"{entry['estimate_cap_ff']:.2f}", f"{entry['extracted_cap_ff']:.2f}",
                f"{entry['share_cap_ff']:.2f}", percent(entry["cap_difference"], "{:.1f}", ""), entry["result"],
            ])

    lines = []
    if args.label:
        lines.append(args.label)
    lines.append(
        f"{'layer':<8}{'length um':>11}{'R est ohm':>11}{'R rcx ohm':>11}{'R diff':>9}"
        f"{'C est fF':>10}{'C rcx fF':>10}{'C share':>10}{'C diff':>9}"
    )
    for entry in table:
        lines.append(
            f"{entry['layer']:<8}{entry['length_um']:>11.1f}{entry['estimate_res_ohm']:>11.1f}"
            f"{entry['extracted_res_ohm']:>11.1f}{percent(entry['res_difference']):>9}"
            f"{entry['estimate_cap_ff']:>10.2f}{entry['extracted_cap_ff']:>10.2f}"
            f"{entry['share_cap_ff']:>10.2f}{percent(entry['cap_difference']):>9}"
        )
    others = [name for name in rows if name not in layers]
    if others:
        lines.append(f"not compared (outside the layer list): {' '.join(others)}")
    if args.vias and args.vias.exists():
        with args.vias.open() as stream:
            vias = list(csv.DictReader(stream))
        lines.append(
            "vias (extracted only): "
            + ", ".join(f"{row['bottom_layer']} {row['vias']} vias {float(row['extracted_res_ohm']):.0f} ohm"
                        for row in vias)
        )
    lines.extend(failures)
    lines.append(
        f"layer_rc: {'FAIL' if failures else 'PASS'}, {len(failures)} of {2 * len(table)} figures"
        f" outside {args.tolerance:.0%}"
    )
    text = "\n".join(lines) + "\n"
    args.out.with_suffix(".txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
