#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 12
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
MACRO_MODELS = ["sim/fakeram_256x128.sv", "sim/fakeregfile_64x64.sv"]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[().,;={}\[\]:]")


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


def read_netlist(path):
    """Return ({instance: (cell, {pin: net})}, {alias: net}) for the top module's scalar connections."""
    instances = {}
    aliases = {}
    statement = []
    for token in tokens(path.read_text()):
        statement.append(token)
        if token != ";":
            continue
        words, statement = statement, []
        if not words or words[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        if words[0] == "assign":
            equal = words.index("=")
            aliases[" ".join(words[1:equal])] = " ".join(words[equal + 1:-1])
            continue
        if len(words) < 4 or words[2] != "(":
            continue
        pins = {}
        i = 3
        while i < len(words):
            if words[i] == "." and words[i + 2] == "(":
                depth = 0
                j = i + 2
                while True:
                    if words[j] == "(":
                        depth += 1
                    elif words[j] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    j += 1
                expression = words[i + 3:j]
                if len(expression) == 1:
                    pins[words[i + 1]] = expression[0]
                i = j + 1
            else:
                i += 1
        instances[words[1]] = (words[0], pins)
    return instances, aliases


def trace_chains(instances, aliases):
    """Follow each scan_in port through SI pins, buffers and inverters to its scan_out port."""
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, cell, pin))
    for alias, net in aliases.items():
        loads[net].append((alias, "assign", "A"))

    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
    chains = []
    seen = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        while True:
            # breadth-first through buffers and inverters to the next SI pin or the scan_out port
            pending = [(net, 0)]
            found = []
            visited = set()
            while pending:
                current, parity = pending.pop(0)
                if current in visited:
                    continue
                visited.add(current)
                for name, cell, pin in loads[current]:
                    if cell == "assign":
                        if name == port_out:
                            found.append(("port", None, parity))
                        else:
                            pending.append((name, parity))
                    elif cell.startswith("SDFH") and pin == "SI":
                        found.append(("flop", name, parity))
                    elif re.match(r"(BUF|HB)", cell) and pin == "A":
                        pending.append((instances[name][1].get("Y"), parity))
                    elif re.match(r"(INV|CKINV)", cell) and pin == "A":
                        pending.append((instances[name][1].get("Y"), parity + 1))
                if current == port_out:
                    found.append(("port", None, parity))
            if len(found) != 1:
                fail(f"chain {chain}: after {len(flops)} flops the chain reaches {len(found)} scan inputs "
                     f"or ports from net {net}")
            kind, name, parity = found[0]
            inversions += parity
            if kind == "port":
                break
            if name in seen:
                fail(f"chain {chain}: flop {name} is reached twice")
            seen.add(name)
            flops.append(name)
            inversions += 1
            net = instances[name][1].get("QN")
            if net is None:
                fail(f"chain {chain}: flop {name} has no QN net")
        chains.append((flops, inversions % 2))
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if inversions % 2 else 'not inverting'}")

    missing = scan_flops - seen
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[0]}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--break-chain", type=int,
                        help="tie the SI pin of the middle flop of this chain low, to show the check failing")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    models = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    for model in CELL_MODELS:
        if not (models / model).is_file():
            fail(f"no cell model {models / model}")
    if not arguments.netlist.is_file():
        fail(f"no netlist {arguments.netlist}")

    instances, aliases = read_netlist(arguments.netlist)
    chains = trace_chains(instances, aliases)

    # The kit ships models of its RVT cells only. LVT and SLVT cells have the same function, so the simulated
    # copy of the netlist names the RVT cell in their place.
    text = arguments.netlist.read_text()
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)
    # taps, fill and decap cells have no function and no model
    text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
    if arguments.break_chain is not None:
        flops = chains[arguments.break_chain][0]
        victim = flops[len(flops) // 2]
        pattern = r"(?<=[\s\\])(" + re.escape(victim) + r"\s*\([^;]*?\.SI\()([^)]*)\)"
        text, count = re.subn(pattern, r"\g<1>1'b0)", text, count=1)
        if count != 1:
            fail(f"could not break chain {arguments.break_chain} at {victim}")
        print(f"chain {arguments.break_chain} broken at {victim}")

    build = arguments.build
    build.mkdir(parents=True, exist_ok=True)
    netlist_copy = build / "netlist_rvt.v"
    netlist_copy.write_text(text)

    plusargs = []
    for chain, (flops, parity) in enumerate(chains):
        plusargs += [f"+length{chain}={len(flops)}", f"+inverts{chain}={parity}"]

    bench = Path(__file__).with_name("scan_shift_tb.sv")
    command = ["iverilog", "-g2012", "-o", str(build / "scan_shift.vvp"), "-s", "scan_shift_tb",
               str(bench), str(netlist_copy), *MACRO_MODELS, *[str(models / model) for model in CELL_MODELS]]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr[-3000:])
        fail("the netlist does not compile with the kit's cell models")

    simulated = subprocess.run(["vvp", "-n", str(build / "scan_shift.vvp"), *plusargs],
                               capture_output=True, text=True, timeout=3600)
    (build / "simulate.log").write_text(simulated.stdout + simulated.stderr)
    results = [line for line in simulated.stdout.splitlines() if line.startswith("SCAN")]
    for line in results:
        print(line)
    passed = [line for line in results if line.startswith("SCAN chain") and line.endswith("pass")]
    if simulated.returncode != 0 or len(passed) != CHAINS or not any(line.startswith("SCAN PASS") for line in results):
        fail(f"{CHAINS - len(passed)} of {CHAINS} chains do not shift")


if __name__ == "__main__":
    main()
