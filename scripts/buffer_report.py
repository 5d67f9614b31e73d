#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "always", "initial", "begin", "end", "generate", "endgenerate"}

# The flow's tools name every cell they add. A name is matched by the first rule that fits, in this order.
CAUSES = [
    ("tree", r"(clkbuf_|delaybuf_|clock_feed_|clock_relay_|clock_balance_|clock_split_|macro_clock_|axi_delay"
             r"|clk_\w+_port_buffer|clk_core_trunk|clknet_)"),
    ("hold", r"hold\d+$"),
    ("port", r"(input|output)\d+$"),
    ("scan enable", r"scan_enable_buffer_\d+$"),
    ("slew", r"load_(slew\d+|split_\d+)$"),
    ("capacitance", r"max_cap\d+$"),
    ("fanout", r"fanout\d+$"),
    ("long wire", r"(wire|max_length)\d+$"),
    ("setup", r"(split|rebuffer|clone|gate_clone|sizeup|buffer)\d+$"),
    ("placement repair", r"place\d+$"),
    ("tie", r"TIE"),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def instances(netlist):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", netlist.read_text(), flags=re.S)
    if not re.search(r"\bmodule\s", text):
        sys.exit(f"buffer_report: no module in {netlist}")
    found = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\\?[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(",
                         statement, flags=re.S)
        if match and match.group(1) not in KEYWORDS:
            found.append((match.group(1), match.group(2).lstrip("\\")))
    if not found:
        sys.exit(f"buffer_report: no instance in {netlist}")
    return found


def cause(master, name):
    for label, pattern in CAUSES:
        if label == "tie":
            if master.startswith("TIE"):
                return label
        elif re.match(pattern, name):
            return label
    if master.startswith(("SDFH", "ICG")):
        return "flops and clock gates"
    if master.startswith(("fakeram", "fakeregfile")):
        return "macros"
    return "logic from synthesis"


def main():
    parser = argparse.ArgumentParser(description="Count the placed cells of a netlist by the step that added them.")
    parser.add_argument("netlist", type=Path)
    args = parser.parse_args()
    counts = Counter()
    for master, name in instances(args.netlist):
        if not PHYSICAL.match(master):
            counts[cause(master, name)] += 1
    macros = counts.pop("macros", 0)
    print(f"placed standard cells of {args.netlist.name} by cause")
    for label, count in counts.most_common():
        print(f"{label:24s} {count:8,d}")
    print(f"{'total':24s} {sum(counts.values()):8,d}")
    print(f"{'macros':24s} {macros:8,d}")


if __name__ == "__main__":
    main()
