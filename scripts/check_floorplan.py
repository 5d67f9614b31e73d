#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE_PCT = 1.5
ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
CHANNEL_UM = 15.0
ABUT_UM = 0.05
TOP_SIGNAL_LAYER = "M7"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SEPARATOR = r"[./\\]+"


class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        print(("  ok    " if condition else "  FAIL  ") + message)
        if not condition:
            self.failures.append(message)


def read_facts(odb, build):
    """Dump the database's floorplan, pins and chains through OpenROAD into a JSON file."""
    build.mkdir(parents=True, exist_ok=True)
    with tempfile.NamedTemporaryFile(suffix=".json", dir=build, delete=False) as handle:
        facts_path = Path(handle.name)
    env = dict(os.environ, FACTS_ODB=str(odb), FACTS_JSON=str(facts_path),
               KIT_DIR=os.environ.get("KIT_DIR", "build/kit"), FLOW_BUILD=str(build))
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "flow/layout_facts.tcl"],
                                env=env, capture_output=True, text=True, timeout=1200)
        if result.returncode != 0:
            sys.exit(f"check_floorplan: reading {odb} failed\n{result.stdout[-2000:]}\n{result.stderr[-2000:]}")
        return json.loads(facts_path.read_text())
    finally:
        facts_path.unlink(missing_ok=True)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def check_outline(facts, report, floorplan):
    die = facts["die"]
    core = facts["core"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    print(f"die {width:.3f} x {height:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    report.check(abs(height / width - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 f"north-south side is {height / width:.3f} times the east-west side (target {ASPECT})")
    if floorplan is not None:
        core_area = (floorplan["core"][2] - floorplan["core"][0]) * (floorplan["core"][3] - floorplan["core"][1])
        utilization = 100.0 * (floorplan["cell_area"] + floorplan["macro_area"]) / core_area
        print(f"floorplan utilization {utilization:.1f}% ({floorplan['cell_area']:.0f} um2 of cells and taps, "
              f"{floorplan['macro_area']:.0f} um2 of macros, core {core_area:.0f} um2)")
        report.check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                     f"floorplan utilization {utilization:.1f}% within {UTILIZATION_TOLERANCE_PCT} points of "
                     f"{UTILIZATION_PCT}%")
    report.check(facts["unplaced"] == 0, f"every instance is placed ({facts['unplaced']} unplaced)")


def find_macros(facts, master, unit, slot):
    found = {}
    pattern = re.compile(rf"^{unit}{SEPARATOR}{slot}(\d){SEPARATOR}u_macro$")
    for macro in facts["macros"]:
        match = pattern.match(macro["name"])
        if macro["master"] == master and match:
            found[int(match.group(1))] = macro
    return found


def check_macros(facts, report):
    core = facts["core"]
    macros = facts["macros"]
    report.check(len(macros) == 14, f"14 macros ({len(macros)} found)")
    for macro in macros:
        box = macro["box"]
        report.check(macro["orient"] in ("R0", "MY"), f"{macro['name']} is {macro['orient']}, R0 or MY only")
        report.check(macro["status"] in ("FIRM", "LOCKED", "COVER"), f"{macro['name']} is fixed ({macro['status']})")
        inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3 \
            and box[3] <= core[3] + 1e-3
        report.check(inside, f"{macro['name']} lies inside the core")
        edges = [box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]]
        report.check(all(gap <= ABUT_UM or gap >= CHANNEL_UM for gap in edges),
                     f"{macro['name']} is flush with or {CHANNEL_UM} um from each core edge "
                     f"({', '.join(f'{gap:.2f}' for gap in edges)})")

    # keep-outs between macros
    for i, first in enumerate(macros):
        for second in macros[i + 1:]:
            a, b = first["box"], second["box"]
            x_overlap = overlap(a[0], a[2], b[0], b[2])
            y_overlap = overlap(a[1], a[3], b[1], b[3])
            if x_overlap > ABUT_UM and y_overlap > ABUT_UM:
                report.check(False, f"{first['name']} overlaps {second['name']}")
                continue
            gap = None
            if y_overlap > ABUT_UM:
                gap = -x_overlap
            elif x_overlap > ABUT_UM:
                gap = -y_overlap
            if gap is not None and not (gap <= ABUT_UM or gap >= CHANNEL_UM):
                report.check(False, f"{first['name']} and {second['name']} are {gap:.2f} um apart, neither "
                                    f"abutting nor {CHANNEL_UM} um")

    # SA table
    ways = find_macros(facts, "fakeram_256x128", "u_sa_table", "u_way")
    report.check(sorted(ways) == [0, 1, 2, 3], f"SA table ways 0 to 3 found ({sorted(ways)})")
    if sorted(ways) == [0, 1, 2, 3]:
        pattern = [ways[w]["orient"] for w in range(4)]
        report.check(pattern == ["MY", "R0", "MY", "R0"], f"SA ways are MY R0 MY R0 ({' '.join(pattern)})")
        report.check(all(abs(ways[w]["box"][3] - core[3]) <= ABUT_UM for w in range(4)),
                     "SA row is flush with the north core edge")
        channel_a = ways[1]["box"][0] - ways[0]["box"][2]
        channel_b = ways[3]["box"][0] - ways[2]["box"][2]
        report.check(channel_a >= CHANNEL_UM and channel_b >= CHANNEL_UM,
                     f"channels A and B are {channel_a:.2f} and {channel_b:.2f} um")
        report.check(abs(ways[2]["box"][0] - ways[1]["box"][2]) <= ABUT_UM, "ways 1 and 2 abut")
        center = (ways[0]["box"][0] + ways[3]["box"][2]) / 2
        report.check(abs(center - (core[0] + core[2]) / 2) <= 0.5, f"SA row is centered ({center:.2f} um)")

    # delay buffers
    width = core[2] - core[0]
    height = core[3] - core[1]
    for unit in ("u_outer_buffer", "u_inner_buffer"):
        banks = find_macros(facts, "fakeregfile_64x64", unit, "u_bank")
        report.check(sorted(banks) == [0, 1, 2, 3, 4], f"{unit} banks 0 to 4 found ({sorted(banks)})")
        if sorted(banks) != [0, 1, 2, 3, 4]:
            continue
        west = [banks[b] for b in (0, 1, 2)]
        east = [banks[b] for b in (3, 4)]
        report.check(all(m["orient"] == "MY" for m in west) and all(m["orient"] == "R0" for m in east),
                     f"{unit} stacks three MY banks west and two R0 banks east")
        report.check(len({m["box"][0] for m in west}) == 1 and len({m["box"][0] for m in east}) == 1,
                     f"{unit} stacks are aligned")
        channel = east[0]["box"][0] - west[0]["box"][2]
        report.check(channel >= CHANNEL_UM, f"{unit} channel is {channel:.2f} um")
        left = min(m["box"][0] for m in west)
        right = max(m["box"][2] for m in east)
        bottom = min(m["box"][1] for m in west + east)
        center_x = (left + right) / 2 - core[0]
        center_y = (bottom + max(m["box"][3] for m in west + east)) / 2 - core[1]
        if unit == "u_outer_buffer":
            report.check(width / 3 <= left - core[0] and right - core[0] <= 2 * width / 3,
                         f"{unit} lies in the middle third")
        else:
            report.check(center_x > width / 2 and center_y < height / 2, f"{unit} lies in the south-east")


def pin_centers(facts):
    centers = {}
    layers = {}
    for pin in facts["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            centers[pin["name"]] = None
            continue
        box = pin["shapes"][0]["box"]
        centers[pin["name"]] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        layers[pin["name"]] = [shape["layer"] for shape in pin["shapes"]]
    return centers, layers


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(facts, report):
    die = facts["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    centers, layers = pin_centers(facts)
    unplaced = [name for name, center in centers.items() if center is None]
    report.check(not unplaced, f"every pin is placed ({len(unplaced)} not)")
    high = [name for name, names in layers.items()
            if any(LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER) for layer in names if layer in LAYERS)]
    report.check(not high, f"no signal pin above {TOP_SIGNAL_LAYER} ({len(high)} found)")

    def third(value, length):
        return min(int(3 * value / length), 2)

    rules = [
        (r"mac_", "west", None),
        (r"cry_", "east", "north half"),
        (r"pt_", "east", "south half"),
        (r"axi_", "north", 0),
        (r"tr_in\[|clk_transit$", "north", 1),
        (r"clk_core$|clk_axi$|rst_", "north", 2),
        (r"scan_", "south", 0),
        (r"tr_out\[", "south", 1),
        (r"cls_", "south", 2),
    ]
    for pattern, side, part in rules:
        names = [name for name in centers if re.match(pattern, name) and centers[name] is not None]
        wrong = []
        for name in names:
            x, y = centers[name]
            if side_of((x, y), die) != side:
                wrong.append(name)
            elif part == "north half" and y < die[1] + height / 2:
                wrong.append(name)
            elif part == "south half" and y > die[1] + height / 2:
                wrong.append(name)
            elif isinstance(part, int) and third(x - die[0], width) != part:
                wrong.append(name)
        where = side + ("" if part is None else f", {part if isinstance(part, str) else ('west', 'middle', 'east')[part] + ' third'}")
        report.check(names and not wrong, f"{pattern} pins on the {where} ({len(names)} pins, {len(wrong)} misplaced"
                                          + (f", first {wrong[0]}" if wrong else "") + ")")

    # bit order along each bus
    buses = {}
    for name, center in centers.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match and center is not None:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), center))
    for bus, bits in sorted(buses.items()):
        bits.sort()
        side = side_of(bits[0][1], die)
        along = [center[0] if side in ("north", "south") else center[1] for _, center in bits]
        ascending = all(b > a for a, b in zip(along, along[1:]))
        descending = all(b < a for a, b in zip(along, along[1:]))
        if not (ascending or descending):
            report.check(False, f"{bus} pins are out of bit order")
    report.check(True, f"{len(buses)} buses checked for bit order")

    offsets = [abs(centers.get(f"tr_out[{i}]", (0, 0))[0] - centers.get(f"tr_in[{i}]", (1e9, 0))[0])
               for i in range(512)]
    report.check(max(offsets) <= 0.001, f"tr_out bit i lies under tr_in bit i (worst {max(offsets):.3f} um)")


def check_regions(facts, report):
    regions = {region["name"]: region for region in facts["regions"]}
    for name in ("transit_stage1", "transit_stage2"):
        region = regions.get(name)
        report.check(region is not None and region["members"] == 512,
                     f"region {name} holds 512 flops ({region['members'] if region else 'no region'})")
        if region is not None:
            report.check(region["outside"] == 0, f"region {name}: {region['outside']} flops outside")


def check_chains(facts, report):
    if facts["open_scan_inputs"] == facts["scan_flops"]:
        print(f"scan chains not stitched yet ({facts['scan_flops']} scan flops)")
        return
    report.check(facts["open_scan_inputs"] == 0, f"every scan input is stitched ({facts['open_scan_inputs']} open)")
    chains = facts["chains"]
    total = 0
    expected = {10: "clk_transit", 11: "clk_axi"}
    for chain in chains:
        number = chain["chain"]
        total += chain["length"]
        clock = expected.get(number, "clk_core")
        print(f"  chain {number:2d}: {chain['length']:6d} flops, clocks {' '.join(chain['clocks'])}, "
              f"ends at {chain['end'] or 'nothing'}")
        report.check(chain["end"] == f"scan_out[{number}]", f"chain {number} ends at scan_out[{number}]")
        report.check(chain["clocks"] == [clock], f"chain {number} holds only {clock} flops")
        report.check(not chain["ends_on_sync"], f"chain {number} does not end on a synchronizer's first stage")
    report.check(len(chains) == 12, f"12 chains ({len(chains)} traced)")
    report.check(total == facts["scan_flops"], f"chains cover every scan flop ({total} of {facts['scan_flops']})")
    core = [chain["length"] for chain in chains if chain["chain"] < 10]
    if core and min(core) > 0:
        report.check(max(core) / min(core) <= 1.1, f"clk_core chains are of similar length ({min(core)} to {max(core)})")


def check_settings(report):
    layers = []
    for script in sorted(Path("flow").glob("*.tcl")):
        for match in re.finditer(r"set_routing_layers\s+(.*)", script.read_text()):
            for kind, low, high in re.findall(r"-(signal|clock)\s+(M\d)-(M\d)", match.group(1)):
                layers.append((script.name, kind, low, high))
    report.check(bool(layers), "the flow sets its routing layers")
    for script, kind, low, high in layers:
        report.check(LAYERS.index(high) <= LAYERS.index(TOP_SIGNAL_LAYER),
                     f"{script}: {kind} routing on {low} to {high}, within M1 to {TOP_SIGNAL_LAYER}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("odb", type=Path, help="placed database")
    parser.add_argument("--floorplan", type=Path, help="floorplan database, for the starting utilization")
    parser.add_argument("--build", type=Path, default=Path("build/flow"))
    args = parser.parse_args()
    for path in (args.odb, args.floorplan):
        if path is not None and not path.is_file():
            sys.exit(f"check_floorplan: missing {path}")

    facts = read_facts(args.odb, args.build)
    floorplan = read_facts(args.floorplan, args.build) if args.floorplan else None
    report = Report()
    print(f"layout {args.odb}")
    check_outline(facts, report, floorplan)
    check_macros(facts, report)
    check_pins(facts, report)
    check_regions(facts, report)
    check_chains(facts, report)
    check_settings(report)
    if report.failures:
        print(f"FLOORPLAN FAIL: {len(report.failures)} failed, first: {report.failures[0]}")
        sys.exit(1)
    print("FLOORPLAN PASS")


if __name__ == "__main__":
    main()
