#!/usr/bin/env python3
"""Setup and hold margins of each flow stage against the sign-off extraction."""

import argparse
import csv
import re
import sys
from pathlib import Path

from slack_correlation import read_endpoints


def figures(slacks):
    worst = min(slacks.values())
    total = sum(value for value in slacks.values() if value < 0)
    return worst, total


CLOCK_LINE = re.compile(r"^(\S+)\s+(\S+)\s+all\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s*$")


def read_insertion(path, clock):
    """Insertion (latest arrival) and skew of one clock from a check_clock.tcl report."""
    for line in Path(path).read_text().splitlines():
        match = CLOCK_LINE.match(line)
        if match and match.group(1) == clock:
            return float(match.group(5)), float(match.group(6))
    sys.exit(f"margin_table: {path} has no 'all' line for {clock}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", nargs="+", help="NAME=PARASITICS=TABLE for each stage, in flow order")
    parser.add_argument("--signoff", required=True, help="NAME=PARASITICS=TABLE of the reference")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--insertion", action="append", default=[],
                        help="NAME=SLOW_REPORT:FAST_REPORT, check_clock.tcl reports of a stage, in flow order;"
                             " the last is the reference")
    args = parser.parse_args()

    def load(argument):
        parts = argument.split("=", 2)
        if len(parts) != 3 or not all(parts):
            sys.exit(f"margin_table: {argument!r} is not NAME=PARASITICS=TABLE")
        name, parasitics, path = parts
        clock, period, setup = read_endpoints(Path(path), "setup")
        _, _, hold = read_endpoints(Path(path), "hold")
        return {"name": name, "parasitics": parasitics, "clock": clock, "period": period,
                "setup": setup, "hold": hold}

    reference = load(args.signoff)
    stages = [load(argument) for argument in args.stages]
    for stage in stages:
        if (stage["clock"], stage["period"]) != (reference["clock"], reference["period"]):
            sys.exit(f"margin_table: stage {stage['name']} times {stage['clock']} at {stage['period']} ns,"
                     f" sign-off {reference['clock']} at {reference['period']} ns")

    reference_setup = figures(reference["setup"])
    reference_hold = figures(reference["hold"])
    rows = []
    notes = []
    for stage in stages + [reference]:
        setup_wns, setup_tns = figures(stage["setup"])
        hold_wns, _ = figures(stage["hold"])
        row = {
            "stage": stage["name"], "parasitics": stage["parasitics"],
            "setup_endpoints": len(stage["setup"]),
            "setup_wns": setup_wns, "setup_tns": setup_tns, "hold_wns": hold_wns,
            "setup_wns_shift": reference_setup[0] - setup_wns,
            "setup_tns_shift": reference_setup[1] - setup_tns,
            "hold_wns_shift": reference_hold[0] - hold_wns,
        }
        for check in ("setup", "hold"):
            met = [endpoint for endpoint, slack in stage[check].items() if slack >= 0]
            absent = [endpoint for endpoint in met if endpoint not in reference[check]]
            row[f"{check}_lost"] = sum(1 for endpoint in met
                                       if endpoint in reference[check] and reference[check][endpoint] < 0)
            if absent and stage is not reference:
                notes.append(f"{stage['name']}: {len(absent)} {check} endpoints met here are not"
                             f" sign-off endpoints (first {absent[0]})")
        rows.append(row)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    columns = ["stage", "parasitics", "setup_endpoints", "setup_wns", "setup_tns", "hold_wns",
               "setup_wns_shift", "setup_tns_shift", "hold_wns_shift", "setup_lost", "hold_lost"]
    with args.out.with_suffix(".csv").open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow([name + ("_ns" if "wns" in name or "tns" in name else "") for name in columns])
        for row in rows:
            writer.writerow([f"{row[name]:.3f}" if isinstance(row[name], float) else row[name]
                             for name in columns])

    clock = reference["clock"]
    headers = ["Stage", "Parasitics", "Setup WNS (ns)", "Setup TNS (ns)", "Hold WNS (ns)",
               "Setup WNS shift (ns)", "Setup TNS shift (ns)", "Hold WNS shift (ns)",
               "Setup met, failing at sign-off", "Hold met, failing at sign-off"]
    lines = [
        f".. list-table:: {clock} margins by stage, setup at the slow corner and hold at the fast corner",
        "   :header-rows: 1",
        "",
    ]
    body = []
    for row in rows:
        cells = [row["stage"], row["parasitics"], f"{row['setup_wns']:.3f}", f"{row['setup_tns']:.3f}",
                 f"{row['hold_wns']:.3f}"]
        if row is rows[-1]:
            cells += ["reference", "", "", "", ""]
        else:
            cells += [f"{row['setup_wns_shift']:+.3f}", f"{row['setup_tns_shift']:+.3f}",
                      f"{row['hold_wns_shift']:+.3f}", str(row["setup_lost"]), str(row["hold_lost"])]
        body.append(cells)
    for cells in [headers] + body:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])
    args.out.with_suffix(".rst").write_text("\n".join(lines) + "\n")

    summary = [args.label] if args.label else []
    summary.append(f"{clock}, period {reference['period']:.3f} ns, shifts are sign-off minus stage")
    summary.append(f"{'stage':<8}{'setup WNS':>11}{'TNS':>10}{'hold WNS':>10}{'dWNS':>9}{'dTNS':>9}"
                   f"{'dhold':>9}{'setup lost':>12}{'hold lost':>11}")
    for row in rows:
        summary.append(
            f"{row['stage']:<8}{row['setup_wns']:>11.3f}{row['setup_tns']:>10.3f}{row['hold_wns']:>10.3f}"
            f"{row['setup_wns_shift']:>+9.3f}{row['setup_tns_shift']:>+9.3f}{row['hold_wns_shift']:>+9.3f}"
            f"{row['setup_lost']:>12d}{row['hold_lost']:>11d}"
        )
    summary.extend(notes)

    # Clock insertion and skew by stage, slow and fast, against the last report
    if args.insertion:
        clock_rows = []
        for argument in args.insertion:
            name, _, reports = argument.partition("=")
            slow, _, fast = reports.partition(":")
            if not name or not slow or not fast:
                sys.exit(f"margin_table: {argument!r} is not NAME=SLOW_REPORT:FAST_REPORT")
            clock_rows.append((name, *read_insertion(slow, clock), *read_insertion(fast, clock)))
        reference_clock = clock_rows[-1]
        summary.append(f"{clock} insertion and skew by stage (ns), shifts are the last row minus stage")
        summary.append(f"{'stage':<8}{'slow ins':>10}{'skew':>8}{'fast ins':>10}{'skew':>8}{'d slow':>9}{'d fast':>9}")
        clock_lines = [f".. list-table:: {clock} insertion and skew by stage",
                       "   :header-rows: 1", "",
                       "   * - Stage", "     - Slow insertion (ns)", "     - Slow skew (ns)",
                       "     - Fast insertion (ns)", "     - Fast skew (ns)",
                       f"     - Slow insertion shift to {reference_clock[0]} (ns)",
                       f"     - Fast insertion shift to {reference_clock[0]} (ns)"]
        for row in clock_rows:
            name, slow_insertion, slow_skew, fast_insertion, fast_skew = row
            slow_shift = reference_clock[1] - slow_insertion
            fast_shift = reference_clock[3] - fast_insertion
            summary.append(f"{name:<8}{slow_insertion:>10.3f}{slow_skew:>8.3f}{fast_insertion:>10.3f}{fast_skew:>8.3f}"
                           f"{slow_shift:>+9.3f}{fast_shift:>+9.3f}")
            clock_lines += [f"   * - {name}", f"     - {slow_insertion:.3f}", f"     - {slow_skew:.3f}",
                            f"     - {fast_insertion:.3f}", f"     - {fast_skew:.3f}",
                            f"     - {slow_shift:+.3f}", f"     - {fast_shift:+.3f}"]
        args.out.with_suffix(".rst").write_text(args.out.with_suffix(".rst").read_text() + "\n"
                                                + "\n".join(clock_lines) + "\n")

    text = "\n".join(summary) + "\n"
    args.out.with_suffix(".txt").write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
