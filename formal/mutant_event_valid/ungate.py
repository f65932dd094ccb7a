#!/usr/bin/env python3
"""Proof copy of rx_timing with every clock_gate instance turned into a clock enable."""
import re
import sys

source, target, expected = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()

gate = re.compile(
    r"clock_gate\s+\w+\s*\(\s*"
    r"\.clk\s*\(\s*clk\s*\)\s*,\s*"
    r"\.enable\s*\((?P<enable>[^;]*?)\)\s*,\s*"
    r"\.test_enable\s*\(\s*(?P<test>\w+)\s*\)\s*,\s*"
    r"\.gated_clk\s*\(\s*(?P<gated>\w+)\s*\)\s*\)\s*;")

gated = []


def replace_gate(match):
    gated.append(match.group("gated"))
    return f"assign {match.group('gated')}_enable = ({match.group('enable').strip()}) | {match.group('test')};"


text = gate.sub(replace_gate, text)
if len(gated) != expected:
    sys.exit(f"{source}: {len(gated)} clock_gate instances, expected {expected}")

# sg13g2_slgcp_1 latches its enable while clk is low, so a flop on the gated
# clock loads at a rising edge of clk exactly when the enable was high before
# it. The flop moves to clk and holds while the enable is low, ahead of
# whatever its own branches do.
for name in gated:
    flop = re.compile(
        r"always_ff @\(posedge " + name + r" or negedge rst_n\) begin(?P<head>\s*if \(!rst_n\) begin[^;]*;"
        r"(?:[^;]*;)*?\s*)end else ", re.S)
    text, count = flop.subn(
        lambda m: ("always_ff @(posedge clk or negedge rst_n) begin" + m.group("head") +
                   f"end else if (!{name}_enable) begin\n    end else "),
        text)
    if count != 1:
        sys.exit(f"{source}: {count} flop blocks on {name}, expected 1")

    text, count = re.subn(r"^([ \t]*)logic\s+" + name + r";", r"\1logic " + name + "_enable;", text, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: {count} declarations of {name}, expected 1")

    if re.search(r"\b" + name + r"\b", text):
        sys.exit(f"{source}: {name} still used after the rewrite")

open(target, "w").write(text)
print(f"{source}: {len(gated)} gates turned into enables: {', '.join(gated)}")
