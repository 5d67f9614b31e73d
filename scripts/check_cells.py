#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 28.0
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "always", "initial", "begin", "end", "generate", "endgenerate"}


def read_list(path):
    if not path.is_file():
        sys.exit(f"check_cells: missing {path}; run scripts/approved_cells.py first")
    names = [line.split("\t")[0].strip() for line in path.read_text().splitlines() if line.strip()]
    if not names:
        sys.exit(f"check_cells: {path} is empty")
    return set(names)


def instances(netlist):
    """Count instances by master in a flat structural Verilog netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", netlist.read_text(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\\?\S+?)\s*[(;#]", text)
    if not modules:
        sys.exit(f"check_cells: no module in {netlist}")
    counts = Counter()
    for statement in text.split(";"):
        match = re.match(r"\s*(\\?[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(",
                         statement, flags=re.S)
        if match and match.group(1) not in KEYWORDS:
            counts[match.group(1)] += 1
    return modules, counts


def main():
    parser = argparse.ArgumentParser(description="Count withheld and SLVT instances in a netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--kit", type=Path, default=Path("build/kit"))
    args = parser.parse_args()

    approved = read_list(args.kit / "approved.txt")
    withheld = read_list(args.kit / "withheld.txt")
    macros = read_list(args.kit / "macros.txt")
    if not args.netlist.is_file():
        sys.exit(f"check_cells: missing netlist {args.netlist}")
    modules, counts = instances(args.netlist)

    unknown = {cell: n for cell, n in counts.items()
               if cell not in approved and cell not in withheld and cell not in macros and cell not in modules}
    cells = sum(n for cell, n in counts.items() if cell in approved or cell in withheld)
    if cells == 0:
        sys.exit(f"check_cells: no kit cell found in {args.netlist}")
    withheld_found = {cell: n for cell, n in counts.items() if cell in withheld}
    slvt = sum(n for cell, n in counts.items() if cell.endswith("_ASAP7_75t_SL"))
    slvt_pct = 100.0 * slvt / cells

    failures = []
    print(f"netlist            {args.netlist}")
    print(f"cell instances     {cells}")
    print(f"macro instances    {sum(n for cell, n in counts.items() if cell in macros)}")
    print(f"withheld instances {sum(withheld_found.values())}")
    for cell, n in sorted(withheld_found.items()):
        print(f"  {cell} {n}")
    print(f"slvt share         {slvt_pct:.1f}% ({slvt} of {cells}, limit {SLVT_LIMIT_PCT:.0f}%)")
    if withheld_found:
        failures.append(f"{sum(withheld_found.values())} withheld instances")
    if slvt_pct > SLVT_LIMIT_PCT:
        failures.append(f"slvt share {slvt_pct:.1f}% over {SLVT_LIMIT_PCT:.0f}%")
    if unknown:
        failures.append("masters outside the kit's lists: " + " ".join(sorted(unknown)))
    if failures:
        print("CELLS FAIL: " + "; ".join(failures))
        sys.exit(1)
    print("CELLS PASS")


if __name__ == "__main__":
    main()
