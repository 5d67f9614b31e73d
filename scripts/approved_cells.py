#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
LIBRARY_RELEASES = {"AO": "211120", "OA": "211120", "SIMPLE": "211120", "INVBUF": "220122", "SEQ": "220123"}
MACROS = ["fakeram_256x128", "fakeregfile_64x64"]

FRACTIONAL_DRIVE = re.compile(r"x\d*p\d+")
COMPOUND = re.compile(r"^(AOI|OAI|AO|OA)\d+x|^(A\d+O\d+|O\d+A\d+)")
ONE_SITE_FILLER = "FILLERxp5"


def kit_paths():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("approved_cells: FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms" / "asap7"
    if not platform.is_dir():
        sys.exit(f"approved_cells: no asap7 platform under {flow_home}")
    return platform


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def liberty_file(platform, group, flavor, corner):
    stem = f"asap7sc7p5t_{group}_{FLAVORS[flavor]}_{CORNERS[corner]}_nldm_{LIBRARY_RELEASES[group]}.lib"
    for name in (stem, stem + ".gz"):
        path = platform / "lib" / "NLDM" / name
        if path.is_file():
            return path
    sys.exit(f"approved_cells: missing Liberty file {stem}")


def read_liberty(path):
    """Return {cell: {"inputs": n, "sequential": kind or None}} from one Liberty file."""
    with open_text(path) as text:
        chunks = re.split(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text.read(), flags=re.M)
    cells = {}
    for name, body in zip(chunks[1::2], chunks[2::2]):
        sequential = None
        if re.search(r"^\s*ff\s*\(", body, flags=re.M):
            sequential = "flop"
        elif re.search(r"^\s*latch\s*\(", body, flags=re.M):
            sequential = "latch"
        if "clock_gating_integrated_cell" in body:
            sequential = "clock gate"
        inputs = len(re.findall(r"^\s*direction\s*:\s*\"?input", body, flags=re.M))
        cells[name] = {"inputs": inputs, "sequential": sequential}
    if not cells:
        sys.exit(f"approved_cells: no cells read from {path}")
    return cells


def read_lef_macros(path):
    names = re.findall(r"^MACRO\s+(\S+)", path.read_text(), flags=re.M)
    if not names:
        sys.exit(f"approved_cells: no MACRO in {path}")
    return names


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def flavor_of(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return match.group(1) if match else None


def withhold_reason(cell, info):
    name = base_name(cell)
    if FRACTIONAL_DRIVE.search(name) and name != ONE_SITE_FILLER:
        return "fractional drive"
    if COMPOUND.match(name) and info is not None and info["inputs"] > 4:
        return f"compound gate of {info['inputs']} inputs"
    if flavor_of(cell) == "SL" and info is not None and info["sequential"]:
        return f"SLVT {info['sequential']}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Build the approved cell list from the installed kit.")
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    platform = kit_paths()

    tech_lef = platform / "lef" / "asap7_tech_1x_201209.lef"
    cell_lefs = [platform / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in FLAVORS]
    macro_lefs = [platform / "lef" / f"{macro}.lef" for macro in MACROS]
    for path in [tech_lef, *cell_lefs, *macro_lefs]:
        if not path.is_file():
            sys.exit(f"approved_cells: missing LEF {path}")

    lef_cells = [cell for path in cell_lefs for cell in read_lef_macros(path)]

    # liberty by corner
    libraries = {corner: [] for corner in CORNERS}
    liberty_cells = {corner: {} for corner in CORNERS}
    for corner in CORNERS:
        for flavor in FLAVORS:
            for group in LIBRARY_RELEASES:
                path = liberty_file(platform, group, flavor, corner)
                libraries[corner].append(path)
                liberty_cells[corner].update(read_liberty(path))
        for macro in MACROS:
            path = platform / "lib" / "NLDM" / f"{macro}.lib"
            if not path.is_file():
                sys.exit(f"approved_cells: missing macro Liberty {path}")
            libraries[corner].append(path)

    # physical-only cells have a LEF but no timing view
    physical = {"TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx2b",
                "DECAPx4", "DECAPx6", "DECAPx10"}
    approved, withheld, problems = [], [], []
    for cell in lef_cells:
        info = liberty_cells["slow"].get(cell)
        if info is None and base_name(cell) not in physical:
            problems.append(f"{cell} has a LEF view but no slow Liberty view")
            continue
        for corner in ("typical", "fast"):
            if info is not None and cell not in liberty_cells[corner]:
                problems.append(f"{cell} has no {corner} Liberty view")
        reason = withhold_reason(cell, info)
        if reason:
            withheld.append((cell, reason))
        else:
            approved.append(cell)
    for corner, cells in liberty_cells.items():
        for cell in cells:
            if cell not in lef_cells:
                problems.append(f"{cell} in the {corner} Liberty has no LEF view")
    if problems:
        sys.exit("approved_cells: kit views disagree\n  " + "\n  ".join(problems))

    (out / "approved.txt").write_text("".join(f"{cell}\n" for cell in sorted(approved)))
    (out / "withheld.txt").write_text("".join(f"{cell}\t{reason}\n" for cell, reason in sorted(withheld)))
    (out / "dont_use.txt").write_text("".join(f"{cell}\n" for cell, _ in sorted(withheld)))
    (out / "macros.txt").write_text("".join(f"{macro}\n" for macro in MACROS))
    (out / "lef.txt").write_text("".join(f"{path}\n" for path in [tech_lef, *cell_lefs, *macro_lefs]))
    for corner, paths in libraries.items():
        (out / f"liberty_{corner}.txt").write_text("".join(f"{path}\n" for path in paths))

    counts = {}
    for _, reason in withheld:
        key = reason.split(" of ")[0]
        counts[key] = counts.get(key, 0) + 1
    print(f"approved {len(approved)} cells, withheld {len(withheld)} from {len(lef_cells)} in flavors "
          + " ".join(FLAVORS.values()))
    for key, count in sorted(counts.items()):
        print(f"  withheld for {key}: {count}")


if __name__ == "__main__":
    main()
