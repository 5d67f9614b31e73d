#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "formal")
TOP = "rtl/daqing_prs.sv"
MODELS = ["sim/fakeram_256x128.sv", "sim/fakeregfile_64x64.sv"]

# macro pins driven by the design, and the read data that the macro returns
MACRO_PINS = {
    "fakeram_256x128": ([("clk", 1), ("ce_in", 1), ("we_in", 1), ("addr_in", 8), ("wd_in", 128)],
                        ("rd_out", 128)),
    "fakeregfile_64x64": ([("wclk", 1), ("rclk", 1), ("wen_in", 1), ("waddr_in", 6), ("wdata_in", 64),
                           ("wmask_in", 64), ("ren_in", 1), ("raddr_in", 6)],
                          ("rdata_out", 64)),
}

# macro instances, renamed so that their pins become short ports of the design
MACROS = [(f"u_sa_table.u_way{w}.u_macro", f"sa_way{w}", "fakeram_256x128") for w in range(4)]
MACROS += [(f"u_outer_buffer.u_bank{b}.u_macro", f"outer_bank{b}", "fakeregfile_64x64") for b in range(5)]
MACROS += [(f"u_inner_buffer.u_bank{b}.u_macro", f"inner_bank{b}", "fakeregfile_64x64") for b in range(5)]
SA_WAYS = ["sa_way0", "sa_way1", "sa_way2", "sa_way3"]

# the AXI slave and the registers, which the transactions form copies
REGISTER_FILES = ["rtl/prs_axi_slave.sv", "rtl/prs_csr.sv"]

# nets of each chain of the tail form that its lemmas read
TAIL_PROBES = ["gen_step2.u_step2.state_out", "u_step3.decode_token", "u_step3.window", "u_step3.extracted", "u_step3.held_tag_fault",
               "u_step3.field", "u_step3.ethertype_position", "u_step3.ip_base", "u_step3.held_class",
               "u_step3.held_kind", "u_step3.state_out", "u_key_unit.lookup_key", "u_key_unit.descriptor",
               "u_key_unit.lookup_valid", "u_sa_table.lookup_access", "u_range_marker.first_staged",
               "u_range_marker.staged", "u_range_marker.frame_marks", "u_range_marker.frame_auth_low",
               "u_range_marker.frame_auth_high", "u_range_marker.frame_decrypt_low", "u_range_marker.frame_decrypt_high",
               "u_range_marker.frame_icv_low", "u_range_marker.frame_icv_high", "u_range_marker.frame_fault_end"]


class Mutant:
    def __init__(self, change, source, edits, draw=None):
        self.change = change
        self.source = source
        self.module = os.path.splitext(os.path.basename(source))[0]
        self.edits = edits
        # (draw, number, the start of its change in mutants.csv) for a mutant that signoff run made
        self.draw = draw


# Each edit replaces text that must occur exactly once in the frozen file. A mutant of signoff run
# changes one cell of the RTL as Yosys reads it, so an edit touches only that cell's expression.
MUTANTS = {
    "18": Mutant(
        "u_inner_lane.in_err, '~pt_sop' stuck at 1", "rtl/prs_inner_lane.sv",
        [("in_err <= pt_err | (pt_eop & ~pt_sop & gap_seen);",
          "in_err <= pt_err | (pt_eop & 1'b1 & gap_seen);")],
        ("main", 18, "rtl/prs_inner_lane.sv:126: '~pt_sop' stuck at 1, in the logic of u_inner_lane.in_err")),
    "18-stuck-0": Mutant(
        "u_inner_lane.in_err, '~pt_sop' stuck at 0", "rtl/prs_inner_lane.sv",
        [("in_err <= pt_err | (pt_eop & ~pt_sop & gap_seen);",
          "in_err <= pt_err | (pt_eop & 1'b0 & gap_seen);")]),
    # the case match drives only lower_beat's selector, and upper_beat has a match of its own
    "24": Mutant(
        "gen_step[2].u_step.beat_pair, the case match for 3'd0 stuck at 1", "rtl/prs_parse_step.sv",
        [("      default: begin\n        lower_beat = 256'd0;\n",
          "      default: begin\n        lower_beat = window_low[255:0];\n")],
        ("main", 24, "rtl/prs_parse_step.sv:137: the case match for '3'd0: begin' stuck at 1, "
                     "in the logic of gen_step[2].u_step.beat_pair")),
    "24-beat-1": Mutant(
        "gen_step[2].u_step.beat_pair, the case match for 3'd1 stuck at 1", "rtl/prs_parse_step.sv",
        [("    case (field_position[7:5])\n      3'd0: begin\n",
          "    case (field_position[7:5] == 3'd2 ? 3'd2 : 3'd1)\n      3'd0: begin\n")]),
    # the stuck input feeds the limit of byte 28 alone
    "seed-7-8": Mutant(
        "u_rx_input.byte_limit[28], '!port_eop' stuck at 0", "rtl/prs_rx_input.sv",
        [("byte_limit[k] = !port_eop || (6'(k) < port_bytes);",
          "byte_limit[k] = (k == 28 ? 1'b0 : !port_eop) || (6'(k) < port_bytes);")],
        ("seed 7", 8, "rtl/prs_rx_input.sv:96: '!port_eop' stuck at 0 in '!port_eop || (6'(k) < port_bytes)', "
                      "in the logic of u_rx_input.byte_limit")),
    "102": Mutant(
        "u_sa_table.access_way, command_issue inverted as its load condition", "rtl/prs_sa_table.sv",
        [("    if (command_issue) begin\n      access_way <= sa_command_way;",
          "    if (!command_issue) begin\n      access_way <= sa_command_way;")],
        ("main", 102, "rtl/prs_sa_table.sv:99: u_sa_table.command_issue inverted as the condition of "
                      "'access_way <= sa_command_way;', in the logic of u_sa_table.access_way")),
    "102-never": Mutant(
        "u_sa_table.access_way, its load condition stuck at 0", "rtl/prs_sa_table.sv",
        [("    if (command_issue) begin\n      access_way <= sa_command_way;",
          "    if (1'b0) begin\n      access_way <= sa_command_way;")]),
    "107": Mutant(
        "u_csr.acknowledge_error, start inverted as its load condition", "rtl/prs_csr.sv",
        [("        if (start) begin\n            acknowledge_error <= ~mapped;\n",
          "        if (!start) begin\n            acknowledge_error <= ~mapped;\n        end\n"
          "        if (start) begin\n")],
        ("main", 107, "rtl/prs_csr.sv:191: u_csr.start inverted as the condition of 'if (start) begin', "
                      "in the logic of u_csr.acknowledge_error")),
    "107-never": Mutant(
        "u_csr.acknowledge_error, its load condition stuck at 0", "rtl/prs_csr.sv",
        [("        if (start) begin\n            acknowledge_error <= ~mapped;\n",
          "        if (1'b0) begin\n            acknowledge_error <= ~mapped;\n        end\n"
          "        if (start) begin\n")]),
    "97": Mutant(
        "u_csr.write_command, page_low inverted", "rtl/prs_csr.sv",
        [("assign write_command = start_write & page_low & (word == WORD_SA_COMMAND);",
          "assign write_command = start_write & ~page_low & (word == WORD_SA_COMMAND);")],
        ("main", 97, "rtl/prs_csr.sv:145: u_csr.page_low inverted in 'start_write & page_low', "
                     "in the logic of u_csr.write_command")),
    # the misaligned term feeds write_refused alone, read_refused having a term of its own
    "seed-7-90": Mutant(
        "u_axi_slave.write_refused, the misaligned address term stuck at 0", "rtl/prs_axi_slave.sv",
        [("assign write_refused = core_reset | (axi_wstrb != 4'hF) | (axi_awaddr[1:0] != 2'b00);",
          "assign write_refused = core_reset | (axi_wstrb != 4'hF) | 1'b0;")],
        ("seed 7", 90, "rtl/prs_axi_slave.sv:53: 'axi_awaddr[1:0] != 2'b00' stuck at 0 in "
                       "'core_reset | (axi_wstrb != 4'hF) | (axi_awaddr[1:0] != 2'b00)', "
                       "in the logic of u_axi_slave.write_refused")),
    "seed-7-90-strobe": Mutant(
        "u_axi_slave.write_refused, the partial strobe term stuck at 0", "rtl/prs_axi_slave.sv",
        [("assign write_refused = core_reset | (axi_wstrb != 4'hF) | (axi_awaddr[1:0] != 2'b00);",
          "assign write_refused = core_reset | 1'b0 | (axi_awaddr[1:0] != 2'b00);")]),
    "status-kept": Mutant(
        "u_csr.status, an accepted SA command leaves it set", "rtl/prs_csr.sv",
        [("                status <= ~command_issue;",
          "                status <= status | ~command_issue;")]),
    "frozen": Mutant("none, the frozen RTL", TOP, []),
}

# rule groups of the port wrapper beyond clocks, resets and functional mode
RULES = {"pt_frames": "PT_FRAME_RULES", "mac_beats": "MAC_BEAT_RULES"}


class Proof:
    def __init__(self, mutant, expect, form, rules=(), real=(), shadow=None, macros=(), observe=(),
                 lemma_parameters=None, layer=7, depth=None, lemmas=True):
        self.mutant = mutant
        self.expect = expect
        self.form = form
        self.rules = list(rules)
        self.real = list(real)
        self.shadow = shadow
        self.macros = list(macros)
        self.observe = list(observe)
        self.lemma_parameters = lemma_parameters or {}
        self.layer = layer
        self.depth = depth
        self.lemmas = lemmas


# Forms of proof. "design" compares two whole copies of the design. "shadow" adds copies of the
# named instances, the mutated one among them, to one copy of the design and compares their outputs
# with those of the originals. "tail" compares the frozen and the mutated parse step 2 with everything
# after it up to the crypto engine port, on free inputs that keep the rules of walk_tail_check.sv, which
# the "inputs" proof shows the design to keep. Its lemmas are proved in order, each with those before
# it assumed, and the last layer compares the ports. "transactions" compares two copies of the AXI slave
# and the registers, one with the mutant, at the level of accesses: register_transactions.sv offers each
# access to both when both are quiet and checks that they give the same responses in the same order.
# A control passes when the engine finds a trace. The longest proof comes first, since three run at a time.
PROOFS = {
    "seed-7-90": Proof("seed-7-90", "equivalent", "transactions"),
    "107": Proof("107", "equivalent", "shadow", shadow="registers"),
    "18": Proof("18", "equivalent", "design", rules=["pt_frames"], real=["inner_bank4"]),
    "24-inputs": Proof("frozen", "holds", "shadow", shadow="walk_inputs",
                       observe=["gen_step[2].u_step.token_in", "gen_step[2].u_step.state_in"],
                       lemma_parameters={"TOKEN_SPACING": 2}),
    "24-lemma-1": Proof("24", "holds", "tail", layer=1),
    "24-lemma-2": Proof("24", "holds", "tail", layer=2),
    "24-lemma-3": Proof("24", "holds", "tail", layer=3, depth=2),
    "24-lemma-4": Proof("24", "holds", "tail", layer=4),
    "24-lemma-5": Proof("24", "holds", "tail", layer=5),
    "24-lemma-6": Proof("24", "holds", "tail", layer=6),
    "24": Proof("24", "equivalent", "tail", depth=3),
    "102": Proof("102", "equivalent", "shadow", shadow="sa_table", macros=SA_WAYS),
    "seed-7-8": Proof("seed-7-8", "equivalent", "shadow", rules=["mac_beats"], shadow="rx_input"),
    "18-without-frame-rule": Proof("18", "differs", "design", real=["inner_bank4"]),
    "18-stuck-0": Proof("18-stuck-0", "differs", "design", rules=["pt_frames"], real=["inner_bank4"]),
    "24-inputs-three-apart": Proof("frozen", "fails", "shadow", shadow="walk_inputs",
                                   observe=["gen_step[2].u_step.token_in", "gen_step[2].u_step.state_in"],
                                   lemma_parameters={"TOKEN_SPACING": 3}),
    "24-beat-1-lemma-1": Proof("24-beat-1", "fails", "tail", layer=1),
    "24-beat-1": Proof("24-beat-1", "differs", "tail", lemmas=False),
    "102-never": Proof("102-never", "differs", "shadow", shadow="sa_table", macros=SA_WAYS),
    "107-never": Proof("107-never", "differs", "shadow", shadow="registers"),
    "caught-97": Proof("97", "differs", "shadow", shadow="registers"),
    "seed-7-8-without-beat-rule": Proof("seed-7-8", "differs", "shadow", shadow="rx_input"),
    "seed-7-90-same-time": Proof("seed-7-90", "differs", "transactions", lemma_parameters={"LAG_LIMIT": 0}),
    "seed-7-90-strobe": Proof("seed-7-90-strobe", "differs", "transactions"),
    "seed-7-90-status-kept": Proof("status-kept", "differs", "transactions"),
}

VERDICTS = {"PASS": {"equivalent": "equivalent", "holds": "holds"},
            "FAIL": {"equivalent": "differs", "holds": "fails"}}


def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)["files"]


def edited(mutant):
    with open(os.path.join(ROOT, mutant.source)) as handle:
        text = handle.read()
    for old, new in mutant.edits:
        if text.count(old) != 1:
            raise RuntimeError(f"{mutant.source}: the text to mutate occurs {text.count(old)} times")
        text = text.replace(old, new)
    return text


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def top_ports():
    with open(os.path.join(ROOT, TOP)) as handle:
        text = handle.read()
    return [(direction, width or "", name) for direction, width, name in
            re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", text, re.M)]


def read_design(files, top, name, renames, real, observed=()):
    lines = []
    for model in MODELS:
        module = os.path.splitext(os.path.basename(model))[0]
        lines += [f"read_slang --top {module} {os.path.join(ROOT, model)}", f"rename {module} real_{module}"]
    models = " ".join(os.path.join(ROOT, m) for m in MODELS)
    lines += [
        f"read_verilog -sv -lib {models}",
        f"read_slang --top {top} --ignore-assertions "
        + " ".join(files + [os.path.join(HERE, "clock_gate_cell.sv")]),
        f"cd {top}",
    ]
    lines += [f"rename {instance} {short}" for instance, short in renames]
    for short in real:
        lines.append(f"chtype -map fakeram_256x128 real_fakeram_256x128 -map fakeregfile_64x64 real_fakeregfile_64x64 {short}")
    lines += [
        "cd ..",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_expr -mux_undef",
        "check -assert",
        "memory_map",
        # reads beyond the end of a register array return zero in both copies
        "setundef -undriven -zero",
        "expose -evert -sep _ t:fakeram_256x128 t:fakeregfile_64x64",
    ]
    if observed:
        lines.append(f"cd {top}")
        lines += [f"rename {name} {port}" for name, port in observed]
        lines += ["cd ..", "expose " + " ".join(f"w:{port}" for _, port in observed)]
    lines += [f"rename -top {name}", f"design -stash {name}_design"]
    return lines


def port_name(prefix, name):
    return prefix + "_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


# registers of the tail that the lemmas relate, and so may differ between the chains
TAIL_DIFFER = ["gen_step2.u_step2.extracted", "gen_step2.u_step2.state_out", "u_step3.extracted",
               "u_step3.held_tag_fault", "u_step3.field", "u_step3.ethertype_position", "u_step3.ip_base",
               "u_step3.state_out", "u_key_unit.lookup_key", "u_key_unit.descriptor", "u_range_marker.first_staged",
               "u_range_marker.staged", "u_range_marker.frame_auth_low", "u_range_marker.frame_auth_high",
               "u_range_marker.frame_decrypt_low", "u_range_marker.frame_decrypt_high", "u_range_marker.frame_icv_low",
               "u_range_marker.frame_icv_high", "u_range_marker.frame_fault_end"]


def tail_pairs(files, renames, folder):
    # register outputs of the original chain with a twin in the mutated one
    lines = read_design(files, "walk_tail", "walk_tail", renames, [])[:-2]
    lines.append(f"write_json {os.path.join(folder, 'nets.json')}")
    write(os.path.join(folder, "nets.ys"), "\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", os.path.join(folder, "nets.ys")], cwd=folder,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("the listing of registers failed: " + result.stderr[-500:])
    with open(os.path.join(folder, "nets.json")) as handle:
        module = json.load(handle)["modules"]["walk_tail"]
    driven = set()
    for cell in module["cells"].values():
        if cell["type"].startswith(("$dff", "$sdff", "$adff")):
            driven.update(cell["connections"]["Q"])
    nets = module["netnames"]
    pairs = []
    for name in sorted(nets):
        if not name.startswith("u_original.") or name[len("u_original."):] in TAIL_DIFFER + TAIL_PROBES:
            continue
        twin = "u_mutant." + name[len("u_original."):]
        bits = nets[name]["bits"]
        if twin in nets and len(nets[twin]["bits"]) == len(bits) and all(b in driven for b in bits):
            pairs.append((name[len("u_original."):], len(bits)))
    return pairs


def pair_check(pairs):
    # the check module with every register pair compared beside the lemmas
    with open(os.path.join(HERE, "walk_tail_check.sv")) as handle:
        text = handle.read()
    marker = "    assign registers_agree = 1'b1;\n"
    anchor = "        .mutant_way3_rd_out   (way3_read)"
    if text.count(marker) != 1 or text.count(anchor) != 1:
        raise RuntimeError("walk_tail_check.sv: the register comparison is not where expected")
    declarations = "".join(f"    logic [{width - 1}:0] {copy}_pair{n};\n" for n, (_, width) in enumerate(pairs)
                           for copy in ("original", "mutant"))
    connections = "".join(f",\n        .{port_name(copy, name)} ({copy}_pair{n})" for n, (name, _) in enumerate(pairs)
                          for copy in ("original", "mutant"))
    compare = " && ".join(f"original_pair{n} == mutant_pair{n}" for n in range(len(pairs))) or "1'b1"
    text = text.replace(marker, declarations + f"    assign registers_agree = {compare};\n")
    return text.replace(anchor, anchor + connections)


def widths(proof, files, folder):
    # widths of the observed nets, from the design as the proof reads it
    lines = read_design(files, "daqing_prs", "daqing_prs", [(i, s) for i, s, _ in MACROS], proof.real)[:-2]
    lines.append(f"write_json {os.path.join(folder, 'nets.json')}")
    write(os.path.join(folder, "nets.ys"), "\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", os.path.join(folder, "nets.ys")], cwd=folder,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("the listing of nets failed: " + result.stderr[-500:])
    with open(os.path.join(folder, "nets.json")) as handle:
        nets = json.load(handle)["modules"]["daqing_prs"]["netnames"]
    missing = [name for name in proof.observe if name not in nets]
    if missing:
        raise RuntimeError("nets not found: " + ", ".join(missing))
    return [(name, len(nets[name]["bits"])) for name in proof.observe]


def adapter(proof, observed):
    # the shadow design behind the port list that 'miter -equiv' gives two copies
    ports = top_ports()
    inputs = [(width, name) for direction, width, name in ports if direction == "input"]
    macros = {short: model for _, short, model in MACROS}
    lines = ["module miter ("]
    lines += [f"    input  logic {width} in_{name}," for width, name in inputs]
    lines += [f"    input  logic [{MACRO_PINS[model][1][1] - 1}:0] in_{short}_{MACRO_PINS[model][1][0]},"
              for short, model in macros.items()]
    lines += ["    output logic trigger", ");", ""]
    mismatch = ["shadow_mismatch"]
    for short in proof.macros:
        pins, data = MACRO_PINS[macros[short]]
        for pin, width in pins:
            lines.append(f"    logic [{width - 1}:0] {short}_{pin};")
            lines.append(f"    logic [{width - 1}:0] shadow_{short}_{pin};")
            # clock pins are clk_core in both, and a clock that also feeds logic keeps its gates
            if not pin.endswith("clk"):
                mismatch.append(f"({short}_{pin} != shadow_{short}_{pin})")
    for name, width in observed:
        lines.append(f"    logic [{width - 1}:0] {port_name('gold', name)};")
    lines += [f"    localparam int {key} = {value};" for key, value in proof.lemma_parameters.items()]
    lemmas = os.path.join(HERE, "shadows", f"{proof.shadow}_lemmas.svh")
    if observed:
        with open(lemmas) as handle:
            lines.append(handle.read())
        mismatch.append("!lemmas_hold")
    lines += ["    logic shadow_mismatch;", "", "    daqing_prs u_design ("]
    connections = [f"        .{name} (in_{name})" for _, name in inputs]
    for short, model in macros.items():
        pins, data = MACRO_PINS[model]
        connections.append(f"        .{short}_{data[0]} (in_{short}_{data[0]})")
        if short in proof.macros:
            connections.append(f"        .shadow_{short}_{data[0]} (in_{short}_{data[0]})")
            connections += [f"        .{short}_{pin} ({short}_{pin})" for pin, _ in pins]
            connections += [f"        .shadow_{short}_{pin} (shadow_{short}_{pin})" for pin, _ in pins]
    for name, _ in observed:
        connections.append(f"        .{port_name('gold', name)} ({port_name('gold', name)})")
    connections.append("        .shadow_mismatch (shadow_mismatch)")
    lines += [",\n".join(connections), "    );", ""]
    lines += ["    assign trigger = " + "\n                   | ".join(mismatch) + ";", "", "endmodule", ""]
    return "\n".join(lines)


def shadow_top(proof):
    with open(os.path.join(ROOT, TOP)) as handle:
        text = handle.read()
    with open(os.path.join(HERE, "shadows", proof.shadow + ".svh")) as handle:
        snippet = handle.read()
    port = "  output logic [11:0]  scan_out\n);"
    if text.count(port) != 1 or not text.rstrip().endswith("endmodule"):
        raise RuntimeError(f"{TOP}: the port list or the module end is not where expected")
    text = text.replace(port, "  output logic [11:0]  scan_out,\n  output logic         shadow_mismatch\n);")
    return text.rstrip()[:-len("endmodule")] + snippet + "\nendmodule\n"


def mutated_copy(mutant, folder):
    text = re.sub(rf"\bmodule {mutant.module}\b", f"module {mutant.module}_mutant", edited(mutant), count=1)
    return write(os.path.join(folder, "rtl", f"{mutant.module}_mutant.sv"), text)


def mutant_copy(mutant, source, folder):
    # both copies of a module pair get the _mutant name, and only the mutant's source changes
    if source == mutant.source:
        return mutated_copy(mutant, folder)
    module = os.path.splitext(os.path.basename(source))[0]
    with open(os.path.join(ROOT, source)) as handle:
        text = re.sub(rf"\bmodule {module}\b", f"module {module}_mutant", handle.read(), count=1)
    return write(os.path.join(folder, "rtl", f"{module}_mutant.sv"), text)


def script(proof, folder):
    mutant = MUTANTS[proof.mutant]
    renames = [(instance, short) for instance, short, _ in MACROS]
    top = "mutant_ports"
    if proof.form == "design":
        originals = [os.path.join(ROOT, name) for name in design_files()]
        mutated = write(os.path.join(folder, "rtl", os.path.basename(mutant.source)), edited(mutant))
        gate = [mutated if name == mutant.source else os.path.join(ROOT, name) for name in design_files()]
        lines = read_design(originals, "daqing_prs", "gold", renames, proof.real)
        lines += read_design(gate, "daqing_prs", "gate", renames, proof.real)
        lines += [
            "design -copy-from gold_design -as gold gold",
            "design -copy-from gate_design -as gate gate",
            "miter -equiv -flatten gold gate miter",
        ]
    elif proof.form == "shadow":
        files = [os.path.join(ROOT, name) for name in design_files() if name != TOP]
        if mutant.edits:
            files.append(mutated_copy(mutant, folder))
        files.append(write(os.path.join(folder, "rtl", os.path.basename(TOP)), shadow_top(proof)))
        renames += [(f"{instance.split('.')[0]}_shadow.{instance.split('.', 1)[1]}", f"shadow_{short}")
                    for instance, short, _ in MACROS if short in proof.macros]
        observed = widths(proof, files, folder) if proof.observe else []
        ports = [(name, port_name("gold", name)) for name, _ in observed]
        lines = read_design(files, "daqing_prs", "daqing_prs", renames, proof.real, ports)
        lines += [
            "design -copy-from daqing_prs_design -as daqing_prs daqing_prs",
            f"read_verilog -sv {write(os.path.join(folder, 'miter.sv'), adapter(proof, observed))}",
        ]
    elif proof.form == "transactions":
        if mutant.source not in REGISTER_FILES:
            raise RuntimeError("the transactions form takes a mutant of the AXI slave or the registers")
        files = [os.path.join(ROOT, name) for name in ["rtl/prs_sync.sv", "rtl/prs_clock_gate.sv"] + REGISTER_FILES]
        files += [mutant_copy(mutant, name, folder) for name in REGISTER_FILES]
        files += [os.path.join(HERE, "clock_gate_cell.sv"), os.path.join(HERE, "register_transactions.sv")]
        overrides = "".join(f" -G {key}={value}" for key, value in proof.lemma_parameters.items())
        lines = [
            f"read_slang --top register_transactions{overrides} --ignore-assertions " + " ".join(files),
            "hierarchy -top register_transactions",
            "proc",
            "flatten",
            "opt_expr -mux_undef",
            # The reader ties a variable that nothing assigns to zero, which would leave the proof
            # without those inputs, so the five free nets are wires and their free values are counted.
            "setundef -undriven -anyseq w:free_*",
            "select -assert-count 5 t:$anyseq",
            "check -assert",
            "memory_map",
            "rename -top miter",
            "design -stash miter_design",
            "design -copy-from miter_design -as miter miter",
        ]
    else:
        if mutant.module != "prs_parse_step":
            raise RuntimeError("the tail form takes a mutant of the parse step")
        files = [os.path.join(ROOT, name) for name in design_files() if name != TOP]
        files += [mutated_copy(mutant, folder), os.path.join(HERE, "walk_tail.sv")]
        renames = [(f"u_{copy}.u_sa_table.u_way{w}.u_macro", f"{copy}_way{w}")
                   for copy in ("original", "mutant") for w in range(4)]
        paths = list(TAIL_PROBES)
        check = os.path.join(HERE, "walk_tail_check.sv")
        if proof.depth and proof.layer == 7 and proof.lemmas:
            pairs = tail_pairs(files, renames, folder)
            paths += [name for name, _ in pairs]
            check = write(os.path.join(folder, "walk_tail_check.sv"), pair_check(pairs))
        probes = [(f"u_{copy}.{path}", port_name(copy, path)) for copy in ("original", "mutant") for path in paths]
        lines = read_design(files, "walk_tail", "walk_tail", renames, [], probes)
        lines += [
            "design -copy-from walk_tail_design -as walk_tail walk_tail",
            f"read_verilog -sv -formal {check}",
            f"chparam -set LAYER {proof.layer} -set ASSUME_LEMMAS {int(proof.lemmas)} walk_tail_check",
        ]
        top = "walk_tail_check"
    if top == "mutant_ports":
        lines += [
            f"read_verilog -sv {os.path.join(HERE, 'clock_gate_cell.sv')}",
            f"read_verilog -sv -formal {os.path.join(HERE, 'mutant_ports.sv')}",
        ]
        lines += [f"chparam -set {RULES[rule]} 1 mutant_ports" for rule in proof.rules]
    lines += [
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_expr -mux_undef",
        "opt_clean",
    ]
    if top == "mutant_ports":
        # read data of the cut macros, shared by both copies
        lines.append("setundef -undriven -anyseq w:u_miter.in_*_rd_out w:u_miter.in_*_rdata_out")
    lines += [
        "check -assert",
        # every register must end up on clk_core once the clock gates are turned into enables
        "formalff -declockgate",
        "opt_clean",
        "select -assert-none t:$dlatch",
        "select -assert-none w:clk_core %co1 t:* %i t:$dff* t:$sdff* %u t:$adff* %u t:$aldff* %u t:$dffsr* %u %d",
        "select -assert-none t:$dff* t:$sdff* %u t:$adff* %u t:$aldff* %u t:$dffsr* %u %x:+[CLK] w:* %i w:clk_core %d",
        "setundef -zero -init",
    ]
    return lines


def sby_text(proof, folder, timeout):
    # k-induction where a lemma needs a frame's few cycles unrolled, else signal correspondence and PDR
    if proof.depth:
        options, engine = ["mode prove", f"depth {proof.depth}"], "smtbmc yices"
    else:
        options, engine = ["mode prove"], "abc &get; &scorr; &put; pdr"
    return "\n".join(["[options]"] + options + [f"timeout {timeout}", "", "[engines]", engine, "", "[script]"]
                     + script(proof, folder)) + "\n"


def run(name, proof, build, timeout):
    folder = os.path.join(build, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    started = time.time()
    try:
        sby_file = write(os.path.join(folder, "proof.sby"), sby_text(proof, folder, timeout))
        result = subprocess.run(["sby", "-f", sby_file], cwd=folder, capture_output=True, text=True)
    except (OSError, RuntimeError) as error:
        return "undecided", f"ERROR {error}", time.time() - started
    seconds = time.time() - started
    write(os.path.join(folder, "sby.log"), result.stdout + result.stderr)
    status = "ERROR"
    for line in result.stdout.splitlines():
        found = re.search(r"DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)", line)
        if found:
            status = found.group(1)
    claim = "holds" if proof.expect in ("holds", "fails") else "equivalent"
    verdict = VERDICTS.get(status, {}).get(claim, "undecided")
    # a trace must exist for a difference to count
    if verdict in ("differs", "fails") and not any(
            f.endswith(".vcd") for _, _, names in os.walk(os.path.join(folder, "proof")) for f in names):
        verdict = "undecided"
    return verdict, status, seconds


def check_draws(draws):
    # each survivor's change, as its draw's mutants.csv states it
    failed = 0
    for draw, path in draws:
        with open(path) as handle:
            rows = {int(row["number"]): row for row in csv.DictReader(handle)}
        for name, mutant in MUTANTS.items():
            if not mutant.draw or mutant.draw[0] != draw:
                continue
            row = rows.get(mutant.draw[1])
            good = row is not None and row["change"].startswith(mutant.draw[2]) and row["verdict"] in ("survived", "caught")
            failed += not good
            state = row["verdict"] if row else "missing"
            print(f"{'PASS' if good else 'FAIL'} mutant {name}: {draw} number {mutant.draw[1]}, {state}", flush=True)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "formal"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("-j", "--jobs", type=int, default=3)
    parser.add_argument("--draw", action="append", default=[], metavar="DRAW=CSV",
                        help="mutants.csv of a mutants run, as main=PATH or 'seed 7'=PATH")
    arguments = parser.parse_args()

    names = arguments.names or list(PROOFS)
    unknown = [name for name in names if name not in PROOFS]
    if unknown:
        parser.error("unknown proofs: " + ", ".join(unknown))
    failed = check_draws([tuple(item.split("=", 1)) for item in arguments.draw])
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = {name: pool.submit(run, name, PROOFS[name], arguments.build, arguments.timeout) for name in names}
        for name in names:
            proof = PROOFS[name]
            verdict, status, seconds = jobs[name].result()
            good = verdict == proof.expect
            failed += not good
            rules = ", ".join(proof.rules) or "base rules"
            print(f"{'PASS' if good else 'FAIL'} {name}: {proof.form}, mutant {MUTANTS[proof.mutant].change}; {rules}; "
                  f"expected {proof.expect}, got {verdict} (sby {status}) in {seconds:.0f} s", flush=True)
    print(f"{len(names)} proofs in {time.time() - started:.0f} s")
    print("MUTANT PROOFS PASS" if failed == 0 else f"MUTANT PROOFS FAIL {failed}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
