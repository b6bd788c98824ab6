#!/usr/bin/env python3
# Equivalence proofs of surviving mutants

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARAMETERS = {"SOURCE_SYMBOLS": 96}
TIMEOUT_SECONDS = 300
MAX_STEPS = 2
YOSYS = os.environ.get("YOSYS", "yosys")

# Black-box models of the kit cells that the RTL instantiates
STUBS = """\
(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
endmodule

(* blackbox *)
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0,
  input [31:0] din0, output [31:0] dout0,
  input clk1, input csb1, input [8:0] addr1, output [31:0] dout1);
endmodule

(* blackbox *)
module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input clk0, input csb0, input web0, input [0:0] wmask0, input [9:0] addr0,
  input [7:0] din0, output [7:0] dout0,
  input clk1, input csb1, input [9:0] addr1, output [7:0] dout1);
endmodule
"""

CLOCK_GATE = "sky130_fd_sc_hd__sdlclkp_4"
MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8")

ASSEMBLY_RESET = """\
  always_ff @(posedge assembly_clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly <= '0;
    end else begin"""
ASSEMBLY_HOLD = """\
  always_ff @(posedge assembly_clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin"""

# The assembly register is compared only over the bytes of the packet in
# progress, because the bytes above them are shifted out before a delivery.
ASSEMBLY_RELATION = """\
  logic [287:0] assembly_mask;
  always_comb begin
    assembly_mask = '0;
    for (int i = 0; i < 36; i++) begin
      if (gold.complete || (gold.collecting && gold.count > 6'(i))) begin
        assembly_mask[8*i +: 8] = 8'hFF;
      end
    end
  end
  assign relation = ((gold.assembly ^ gate.assembly) & assembly_mask) == '0;
"""

WORD_RELATION = """\
  assign relation = (gold.word == gate.word)
                  | ((gold.state == 3'd0) & ~gold.request_valid);
"""

WORD_COMPARE = {"sym_rd_word": "~gold_sym_rd_valid | (gold_sym_rd_word == gate_sym_rd_word)"}

# A buffer's resynchronize flag is compared only while the buffer is full,
# since it is loaded with the buffer's contents. pkt_resync is compared only
# while pkt_valid is high.
RESYNC_RELATION = """\
  assign relation = (~gold.buffer_full[1] | (gold.g_buffer[1].resync == gate.g_buffer[1].resync));
"""
RESYNC_BOTH_RELATION = """\
  assign relation = (~gold.buffer_full[0] | (gold.g_buffer[0].resync == gate.g_buffer[0].resync))
                  & (~gold.buffer_full[1] | (gold.g_buffer[1].resync == gate.g_buffer[1].resync));
"""
RESYNC_COMPARE = {"pkt_resync": "~gold_pkt_valid | (gold_pkt_resync == gate_pkt_resync)"}

# The copy's use count may run ahead of the module's only for a recovered
# source. Its edge list writes must match the module's, except for extra writes
# into the list of a recovered source at or past the module's count. The pick's
# one-hot must match its number, so that the written list is the counted one.
APPEND_RELATION = """\
  logic [4:0]   gold_count [128];
  logic [4:0]   gate_count [128];
  logic [127:0] count_agree;
  logic [1:0]   edge_agree;

  always_comb begin
    for (int j = 0; j < 128; j++) begin
      for (int b = 0; b < 5; b++) begin
        gold_count[j][b] = gold.use_plane[b][j];
        gate_count[j][b] = gate.use_plane[b][j];
      end
      count_agree[j] = (gate_count[j] == gold_count[j])
                     | (gold.recovered[j] & (gate_count[j] >= gold_count[j]));
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_edge_pins
    logic       gold_write;
    logic       gate_write;
    logic [6:0] source;

    assign gold_write = ~gold.g_edge[e].u_edge.select_0_n;
    assign gate_write = ~gate.g_edge[e].u_edge.select_0_n;
    assign source = {1'(e), gate.g_edge[e].u_edge.addr0[9:4]};
    assign edge_agree[e] = (gold_write == gate_write)
                         & (~gold_write | (gold.g_edge[e].u_edge.addr0 == gate.g_edge[e].u_edge.addr0)
                                        & (gold.g_edge[e].u_edge.din0 == gate.g_edge[e].u_edge.din0))
                         | ~gold_write & gate_write & gold.recovered[source]
                           & ({1'b0, gate.g_edge[e].u_edge.addr0[3:0]} >= gold_count[source]);
  end

  assign relation = (&count_agree) & (&edge_agree)
                  & (~gold.pick_valid | (gold.pick_onehot == (128'd1 << gold.pick_source)));
"""
EDGE_PORT0 = {f"g_edge[{e}].u_edge.macro": ["csb0", "addr0", "din0"] for e in range(2)}

# Each proof compares the module (gold) with a changed copy (gate).
#   edits      text replacements in the copy, each matching exactly once
#   lost_reset register of the copy whose reset is removed in the netlist
#   apart      registers kept apart in the two copies, tied by the relation
#   compare    outputs compared by an expression instead of equality
#   gate_input inputs of the copy driven by an expression
#   extra      further free inputs of the harness
#   assume     inputs held at a constant in every cycle
#   loose      macro pins left to the relation instead of compared for equality
#   steps      induction length at which to give up, if not the default
PROOFS = {
    "5a": {
        "mutant": "5",
        "title": "packet_framer assembly loses its reset",
        "module": "packet_framer",
        "lost_reset": "assembly",
        "apart": ["assembly"],
        "relation": ASSEMBLY_RELATION,
        "assume": {"scan_en": 0},
    },
    "5b": {
        "mutant": "5",
        "title": "packet_framer assembly holds through reset",
        "module": "packet_framer",
        "edits": [(ASSEMBLY_RESET, ASSEMBLY_HOLD)],
        "apart": ["assembly"],
        "relation": ASSEMBLY_RELATION,
        "assume": {"scan_en": 0},
    },
    "18a": {
        "mutant": "18",
        "title": "peeling_engine intake_state[1] stuck at 0 in park_draw_wanted",
        "module": "peeling_engine",
        "edits": [("assign park_draw_wanted = park_pick_valid & (intake_state != INTAKE_PARK)",
                   "assign park_draw_wanted = park_pick_valid & ({intake_state[2], 1'b0, intake_state[0]} != INTAKE_PARK)")],
        "relation": "  assign relation = gold.intake_state != 3'd7;\n",
    },
    "101a": {
        "mutant": "101",
        "title": "packet_framer second buffer's resync loses its reset",
        "module": "packet_framer",
        "lost_reset": "g_buffer[1].resync",
        "apart": ["g_buffer[1].resync"],
        "relation": RESYNC_RELATION,
        "compare": RESYNC_COMPARE,
    },
    "101b": {
        "mutant": "101",
        "title": "packet_framer buffers' resync flags hold through reset",
        "module": "packet_framer",
        "edits": [("        contents <= '0;\n        resync <= 1'b0;\n", "        contents <= '0;\n")],
        "apart": ["g_buffer[0].resync", "g_buffer[1].resync"],
        "relation": RESYNC_BOTH_RELATION,
        "compare": RESYNC_COMPARE,
    },
    "101c": {
        "mutant": "101",
        "title": "peeling_engine ignores pkt_resync while pkt_valid is low",
        "module": "peeling_engine",
        "gate_input": {"pkt_resync": "pkt_valid ? pkt_resync : pkt_resync_idle"},
        "extra": {"pkt_resync_idle": 1},
        "timeout": 1800,
    },
    "29a": {
        "mutant": "29",
        "title": "output_unit word loses its reset",
        "module": "output_unit",
        "lost_reset": "word",
        "apart": ["word"],
        "relation": WORD_RELATION,
        "compare": WORD_COMPARE,
    },
    "29b": {
        "mutant": "29",
        "title": "output_unit word holds through reset",
        "module": "output_unit",
        "edits": [("      source <= 8'h00;\n      word <= 3'd0;\n      current_slot <= 8'h00;\n      table_source <= 7'h00;\n      wait_count",
                   "      source <= 8'h00;\n      current_slot <= 8'h00;\n      table_source <= 7'h00;\n      wait_count")],
        "apart": ["word"],
        "relation": WORD_RELATION,
        "compare": WORD_COMPARE,
    },
    "29c": {
        "mutant": "29",
        "title": "peeling_engine ignores sym_rd_word while sym_rd_valid is low",
        "module": "peeling_engine",
        "gate_input": {"sym_rd_word": "sym_rd_valid ? sym_rd_word : sym_rd_word_idle"},
        "extra": {"sym_rd_word_idle": 3},
    },
    "30a": {
        "mutant": "30",
        "title": "peeling_engine appends to lists of recovered sources too",
        "module": "peeling_engine",
        "edits": [("assign pick_append = decide & ~pick_recovered & ~pick_full;",
                   "assign pick_append = decide & ~pick_full;")],
        "apart": ["use_plane"],
        "relation": APPEND_RELATION,
        "loose": EDGE_PORT0,
        "timeout": 1800,
    },
}

# Mutations that must fail, to show that the proofs can fail
BAD = {
    "bad5": {
        "title": "packet_framer buffer contents lose their reset (not equivalent)",
        "module": "packet_framer",
        "lost_reset": "g_buffer[0].contents",
        "apart": ["g_buffer[0].contents"],
        "assume": {"scan_en": 0},
    },
    "bad18": {
        "title": "peeling_engine intake_state[1] stuck at 1 in park_draw_wanted (not equivalent)",
        "module": "peeling_engine",
        "edits": [("assign park_draw_wanted = park_pick_valid & (intake_state != INTAKE_PARK)",
                   "assign park_draw_wanted = park_pick_valid & ({intake_state[2], 1'b1, intake_state[0]} != INTAKE_PARK)")],
        "relation": "  assign relation = gold.intake_state != 3'd7;\n",
    },
    "free18": {
        "title": "peeling_engine intake_state[1] stuck at 0 in park_draw_wanted, without the invariant",
        "module": "peeling_engine",
        "edits": PROOFS["18a"]["edits"],
    },
    "bad29": {
        "title": "output_unit word loses its reset, without the mask on sym_rd_word (not equivalent)",
        "module": "output_unit",
        "lost_reset": "word",
        "apart": ["word"],
        "relation": WORD_RELATION,
    },
    "bad30": {
        "title": "peeling_engine appends to lists of recovered sources, and the list-full rule sees their counts (not equivalent)",
        "module": "peeling_engine",
        "edits": PROOFS["30a"]["edits"] + [
            ("assign rules_list_full = |(rules_open & list_full) & several_sources(rules_open);",
             "assign rules_list_full = |(intake_remaining & list_full) & several_sources(rules_open);")],
        "apart": ["use_plane"],
        "relation": APPEND_RELATION,
        "loose": EDGE_PORT0,
        "steps": 1,
    },
    "low30": {
        "title": "peeling_engine appends to lists of recovered sources one entry low (not equivalent)",
        "module": "peeling_engine",
        "edits": PROOFS["30a"]["edits"] + [
            ("edge_addr0 = {pick_source[5:0], pick_count};",
             "edge_addr0 = {pick_source[5:0], pick_count - {3'd0, pick_recovered}};")],
        "apart": ["use_plane"],
        "relation": APPEND_RELATION,
        "loose": EDGE_PORT0,
        "steps": 1,
    },
    "bad101": {
        "title": "packet_framer second buffer's resync loses its reset, without the mask on pkt_resync (not equivalent)",
        "module": "packet_framer",
        "lost_reset": "g_buffer[1].resync",
        "apart": ["g_buffer[1].resync"],
        "relation": RESYNC_RELATION,
    },
    "scan5": {
        "title": "packet_framer assembly loses its reset, with scan_en free",
        "module": "packet_framer",
        "lost_reset": "assembly",
        "apart": ["assembly"],
        "relation": ASSEMBLY_RELATION,
    },
}


class ProofError(Exception):
    pass


def say(name, text):
    print(f"[{name}] {text}", flush=True)


def run_yosys(script_path, log_path, timeout):
    command = [YOSYS, "-q", "-l", log_path, "-s", script_path]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ProofError(f"yosys timed out after {timeout} s, see {log_path}")
    return result.returncode, result.stdout


def rtl_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    return [os.path.join(ROOT, path) for path in design["files"] if not path.endswith("fec_decoder.sv")]


def parameter_flags(module):
    text = open(os.path.join(ROOT, "rtl", module + ".sv")).read()
    return {key: value for key, value in PARAMETERS.items() if re.search(r"parameter\s+int\s+" + key + r"\b", text)}


# Build the changed copy of the module
def write_gate(proof, folder):
    module = proof["module"]
    text = open(os.path.join(ROOT, "rtl", module + ".sv")).read()
    for old, new in proof.get("edits", []):
        count = text.count(old)
        if count != 1:
            raise ProofError(f"edit text found {count} times in rtl/{module}.sv, expected once: {old.splitlines()[0]!r}")
        text = text.replace(old, new)
    text, count = re.subn(r"^module\s+" + module + r"\b", "module " + module + "_mutant", text, flags=re.M)
    if count != 1:
        raise ProofError(f"module header of {module} not found")
    path = os.path.join(folder, module + "_mutant.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


# Read the module's ports
def module_ports(module, folder, stub_path):
    script = os.path.join(folder, "ports.ys")
    ports_json = os.path.join(folder, "ports.json")
    flags = " ".join(f"-G {key}={value}" for key, value in parameter_flags(module).items())
    with open(script, "w") as handle:
        handle.write(f"read_slang {stub_path} {' '.join(rtl_files())} --top {module} {flags}\n")
        handle.write(f"hierarchy -top {module}\n")
        handle.write(f"write_json {ports_json}\n")
    code, output = run_yosys(script, os.path.join(folder, "ports.log"), 120)
    if code != 0:
        raise ProofError(f"yosys could not read {module}:\n{output}")
    design = json.load(open(ports_json))
    ports = design["modules"][module]["ports"]
    return [(port, info["direction"], len(info["bits"])) for port, info in ports.items()]


# Write the harness that drives both copies
def write_harness(proof, ports, folder):
    module = proof["module"]
    parameters = parameter_flags(module)
    override = ""
    if parameters:
        override = " #(" + ", ".join(f".{key}({value})" for key, value in parameters.items()) + ")"
    gate_input = proof.get("gate_input", {})
    compare = proof.get("compare", {})
    lines = ["module proof_harness ("]
    declarations = []
    for port, direction, width in ports:
        if direction == "input":
            declarations.append(f"  input  logic [{width - 1}:0] {port}")
    for port, width in proof.get("extra", {}).items():
        declarations.append(f"  input  logic [{width - 1}:0] {port}")
    declarations.append("  output logic agree")
    declarations.append("  output logic relation")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    for port, direction, width in ports:
        if direction == "output":
            lines.append(f"  logic [{width - 1}:0] gold_{port};")
            lines.append(f"  logic [{width - 1}:0] gate_{port};")
        elif direction != "input":
            raise ProofError(f"port {port} of {module} is {direction}")
    gold_connections = []
    gate_connections = []
    for port, direction, width in ports:
        if direction == "input":
            gold_connections.append(f"    .{port}({port})")
            gate_connections.append(f"    .{port}({gate_input.get(port, port)})")
        else:
            gold_connections.append(f"    .{port}(gold_{port})")
            gate_connections.append(f"    .{port}(gate_{port})")
    lines.append("")
    lines.append(f"  {module}{override} gold (")
    lines.append(",\n".join(gold_connections))
    lines.append("  );")
    lines.append("")
    lines.append(f"  {module}_mutant{override} gate (")
    lines.append(",\n".join(gate_connections))
    lines.append("  );")
    lines.append("")
    terms = []
    for port, direction, width in ports:
        if direction == "output":
            terms.append("(" + compare.get(port, f"gold_{port} == gate_{port}") + ")")
    lines.append("  assign agree = " + "\n               & ".join(terms) + ";")
    lines.append("")
    lines.append(proof.get("relation", "  assign relation = 1'b1;\n"))
    lines.append("endmodule")
    path = os.path.join(folder, "harness.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.next_bit = 2 + max([bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)] + [0])
        self.count = 0

    def bits(self, width):
        result = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return result

    def add(self, kind, parameters, connections, directions):
        self.count += 1
        name = f"$proof${kind[1:]}${self.count}"
        self.cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": {key: format(value, "032b") for key, value in parameters.items()},
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }

    def gate2(self, kind, a, b):
        y = self.bits(len(a))
        self.add(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": len(a)},
                 {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y

    def invert(self, a):
        y = self.bits(len(a))
        self.add("$not", {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": len(a)},
                 {"A": a, "Y": y}, {"A": "input", "Y": "output"})
        return y

    def mux(self, select, low, high, y=None):
        if y is None:
            y = self.bits(len(low))
        self.add("$mux", {"WIDTH": len(low)}, {"A": low, "B": high, "S": select, "Y": y},
                 {"A": "input", "B": "input", "S": "input", "Y": "output"})
        return y

    def register(self, d, q):
        self.add("$ff", {"WIDTH": len(d)}, {"D": d, "Q": q}, {"D": "input", "Q": "output"})

    def equal(self, a, b):
        y = self.bits(1)
        self.add("$eq", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": 1},
                 {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y

    def active(self, bit, polarity):
        return [bit] if polarity else self.invert([bit])


def parameter(cell, name):
    return int(cell["parameters"][name], 2)


# Turn the flattened harness into a one-clock model with merged state
def build_model(proof, source_path, model_path, name):
    design = json.load(open(source_path))
    module = design["modules"]["proof_harness"]
    netlist = Netlist(module)
    cells = module["cells"]

    # index names and drivers
    names = {}
    for net, info in module["netnames"].items():
        if info["hide_name"]:
            continue
        for offset, bit in enumerate(info["bits"]):
            names.setdefault(bit, []).append((net, offset))
    drivers = {}
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for index, bit in enumerate(bits):
                    drivers[bit] = (cell_name, port, index)
    inputs = {}
    for port, info in module["ports"].items():
        if info["direction"] == "input":
            for offset, bit in enumerate(info["bits"]):
                inputs[bit] = port

    # find the root clock and the gate enable of each clock pin
    ticks = {}

    def tick(port):
        if port not in ticks:
            bit = netlist.bits(1)
            module["ports"]["tick_" + port] = {"direction": "input", "bits": bit}
            module["netnames"]["tick_" + port] = {"hide_name": 0, "bits": bit, "attributes": {}}
            ticks[port] = bit[0]
        return ticks[port]

    def clock_of(bit):
        enables = []
        while bit not in inputs:
            driver = drivers.get(bit)
            if driver is None or cells[driver[0]]["type"] != CLOCK_GATE or driver[1] != "GCLK":
                raise ProofError(f"clock net {names.get(bit, bit)} is neither an input nor a clock gate output")
            gate = cells[driver[0]]["connections"]
            enables.append(netlist.gate2("$or", gate["GATE"], gate["SCE"])[0])
            bit = gate["CLK"][0]
        enable = tick(inputs[bit])
        for gate_enable in enables:
            enable = netlist.gate2("$and", [enable], [gate_enable])[0]
        return inputs[bit], enable

    def register_names(bit):
        found = []
        for net, offset in names.get(bit, []):
            for copy in ("gold.", "gate."):
                if net.startswith(copy):
                    found.append((copy[:-1], net[len(copy):], offset))
        if not found or len({copy for copy, register, offset in found}) != 1:
            raise ProofError(f"register bit {bit} has no name in exactly one copy")
        return min(found, key=lambda item: (item[1].count("."), item[1], item[2])), {register for copy, register, offset in found}

    # cut the SRAM macros: one set of read data feeds both copies
    substitute = {}
    compared = []
    loose = []
    for cell_name in sorted(cells):
        cell = cells[cell_name]
        if cell["type"] not in MACROS or not cell_name.startswith("gold."):
            continue
        twin_name = "gate." + cell_name[5:]
        twin = cells.get(twin_name)
        if twin is None:
            raise ProofError(f"macro {cell_name} has no twin")
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                port_name = "cut." + cell_name[5:] + "." + port
                module["ports"][port_name] = {"direction": "input", "bits": bits}
                for bit, twin_bit in zip(bits, twin["connections"][port]):
                    substitute[twin_bit] = bit
            elif port in proof.get("loose", {}).get(cell_name[5:], ()):
                loose.append(cell_name[5:] + "." + port)
            elif not port.startswith("clk"):
                compared.append((bits, twin["connections"][port]))
        del cells[cell_name]
        del cells[twin_name]
    for cell_name, cell in cells.items():
        if cell["type"] in MACROS:
            raise ProofError(f"macro {cell_name} has no twin")
    wanted = sum(len(ports) for ports in proof.get("loose", {}).values())
    if len(loose) != wanted:
        raise ProofError(f"found {len(loose)} of {wanted} loose macro pins")

    # model each flip-flop as a register that loads on its clock's tick
    supported = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe"}
    flops = [(cell_name, cells[cell_name]) for cell_name in sorted(cells) if cells[cell_name]["type"].startswith("$") and ("CLK" in cells[cell_name]["connections"])]
    registers = {}
    clocks = set()
    lost_reset_found = False
    for cell_name, cell in flops:
        kind = cell["type"]
        if kind not in supported:
            raise ProofError(f"flip-flop {cell_name} of type {kind} is not modelled")
        if not parameter(cell, "CLK_POLARITY"):
            raise ProofError(f"flip-flop {cell_name} is clocked on the falling edge")
        connections = cell["connections"]
        q = connections["Q"]
        d = connections["D"]
        width = len(q)
        clock, enable = clock_of(connections["CLK"][0])
        clocks.add(clock)
        if "EN" in connections:
            own = netlist.active(connections["EN"][0], parameter(cell, "EN_POLARITY"))
            enable = netlist.gate2("$and", [enable], own)[0]
        (copy, register, offset), aliases = register_names(q[0])
        lost = copy == "gate" and proof.get("lost_reset") in aliases
        lost_reset_found |= lost
        state = netlist.bits(width)
        module["netnames"][f"{copy}.{register}$state"] = {"hide_name": 0, "bits": state, "attributes": {}}
        load = netlist.mux([enable], state, d)
        reset = None
        if not lost and "ARST" in connections:
            reset = netlist.active(connections["ARST"][0], parameter(cell, "ARST_POLARITY"))[0]
            value = [("1" if char == "1" else "0") for char in reversed(cell["parameters"]["ARST_VALUE"][-width:])]
        if not lost and "ALOAD" in connections:
            reset = netlist.active(connections["ALOAD"][0], parameter(cell, "ALOAD_POLARITY"))[0]
            value = [state[q.index(bit)] if bit in q else bit for bit in connections["AD"]]
        if reset is None:
            following = load
            netlist.add("$pos", {"A_SIGNED": 0, "A_WIDTH": width, "Y_WIDTH": width},
                        {"A": state, "Y": q}, {"A": "input", "Y": "output"})
        else:
            following = netlist.mux([reset], load, value)
            netlist.mux([reset], state, value, y=q)
        del cells[cell_name]
        for index in range(width):
            key, aliases = register_names(q[index])
            registers[key] = (state[index], following[index], aliases)
    if proof.get("lost_reset") and not lost_reset_found:
        raise ProofError(f"register {proof['lost_reset']} not found in the copy")

    # merge the state of paired registers, keep the named ones apart
    apart = set(proof.get("apart", []))
    for register in apart:
        if not any(copy == "gold" and register in aliases for (copy, name, offset), (state, following, aliases) in registers.items()):
            raise ProofError(f"register {register} not found")
    gold_next = []
    gate_next = []
    kept = 0
    merged = 0
    stored = []
    for (copy, register, offset), (state, following, aliases) in sorted(registers.items()):
        twin = registers.get(("gold" if copy == "gate" else "gate", register, offset))
        if twin is None:
            raise ProofError(f"register {copy}.{register}[{offset}] has no twin")
        if copy == "gold" or aliases & apart or proof.get("bmc"):
            stored.append((state, following))
            kept += copy == "gate"
            continue
        merged += 1
        substitute[state] = twin[0]
        gold_next.append(twin[1])
        gate_next.append(following)
    netlist.register([following for state, following in stored], [state for state, following in stored])
    for bits, twin_bits in compared:
        gold_next.extend(bits)
        gate_next.extend(twin_bits)

    # compare the next state of merged registers and the macro pins
    if gold_next:
        same = netlist.equal(gold_next, gate_next)
    else:
        same = ["1"]
    module["ports"]["state_agree"] = {"direction": "output", "bits": same}
    module["netnames"]["state_agree"] = {"hide_name": 0, "bits": same, "attributes": {}}

    # apply the substitutions everywhere
    def replace(bits):
        return [substitute.get(bit, bit) for bit in bits]

    for cell in cells.values():
        for port in list(cell["connections"]):
            if cell.get("port_directions", {}).get(port) != "output":
                cell["connections"][port] = replace(cell["connections"][port])
    for cell_name in [cell_name for cell_name, cell in cells.items() if cell["type"] == CLOCK_GATE]:
        del cells[cell_name]
    for cell_name, cell in cells.items():
        if not cell["type"].startswith("$"):
            raise ProofError(f"instance {cell_name} of {cell['type']} is left in the model")
    design["modules"] = {"proof_harness": module}
    with open(model_path, "w") as handle:
        json.dump(design, handle)
    say(name, f"model: {merged} register bits merged, {kept} kept apart, {len(compared)} macro ports compared, {len(loose)} left to the relation, clocks {', '.join(sorted(clocks))}")


# Print the inputs, the properties and the outputs that differ, step by step
def print_trace(name, text):
    steps = {}
    for line in text.splitlines():
        match = re.match(r"^\s+(\d+)\s+\\(\S+)\s+\S+\s+\S+\s+([01xz]+)\s*$", line)
        if match:
            binary = match.group(3)
            value = format(int(binary, 2), "x") if set(binary) <= set("01") else binary
            steps.setdefault(int(match.group(1)), {})[match.group(2)] = value
    for step in sorted(steps):
        values = steps[step]
        fields = []
        for signal, value in sorted(values.items()):
            if signal.startswith("gold_"):
                twin = values.get("gate_" + signal[5:])
                if twin is not None and twin != value:
                    fields.append(f"{signal[5:]} {value}/{twin}")
            elif not signal.startswith("gate_") and signal not in ("clk", "core_clk", "host_clk"):
                fields.append(f"{signal}={value}")
        say(name, f"  step {step}: " + " ".join(fields))


def prove(name, proof, build):
    folder = os.path.join(build, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    started = time.time()
    say(name, proof["title"])
    say(name, f"undefined values read as {'a free value in each copy' if proof.get('undefined') == 'free' else 'zero'}")

    # elaborate both copies
    stub_path = os.path.join(folder, "stubs.sv")
    with open(stub_path, "w") as handle:
        handle.write(STUBS)
    gate_path = write_gate(proof, folder)
    ports = module_ports(proof["module"], folder, stub_path)
    harness_path = write_harness(proof, ports, folder)
    flat_path = os.path.join(folder, "flat.json")
    script = os.path.join(folder, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang {stub_path} {' '.join(rtl_files())} {gate_path} {harness_path} --top proof_harness\n")
        handle.write("hierarchy -top proof_harness\n")
        handle.write("proc\n")
        handle.write("memory\n")
        handle.write("flatten\n")
        handle.write("delete t:$check t:$assert t:$assume t:$cover t:$print\n")
        handle.write("opt_clean\n")
        handle.write("select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$sr t:$dffsr t:$dffsre t:$mem* t:$anyconst t:$anyseq\n")
        handle.write(f"setundef {'-anyseq' if proof.get('undefined') == 'free' else '-zero'}\n")
        handle.write(f"write_json {flat_path}\n")
    say(name, "elaborating both copies")
    code, output = run_yosys(script, os.path.join(folder, "elaborate.log"), 300)
    if code != 0:
        raise ProofError(f"elaboration failed, see {folder}/elaborate.log\n{output[-2000:]}")

    # model clocks, resets and the merged state
    model_path = os.path.join(folder, "model.json")
    build_model(proof, flat_path, model_path, name)

    # prove by temporal induction from a start of zeros
    most_steps = proof.get("steps", MAX_STEPS)
    settings = " ".join(f"-set {port} {value}" for port, value in proof.get("assume", {}).items())
    shown = " ".join(f"-show gold_{port} -show gate_{port}" for port, direction, width in ports if direction == "output")
    script = os.path.join(folder, "prove.ys")
    with open(script, "w") as handle:
        handle.write(f"read_json {model_path}\n")
        handle.write("hierarchy -top proof_harness\n")
        handle.write("opt_clean\n")
        handle.write("opt_expr\n")
        handle.write("opt_merge\n")
        handle.write("opt_clean\n")
        handle.write("stat\n")
        if proof.get("bmc"):
            # check the outputs alone over a fixed number of cycles, with no state merged
            handle.write(f"sat -seq {proof['bmc']} -set-init-zero {settings} -prove agree 1 "
                         f"-show-inputs -show-outputs {shown} -dump_vcd {folder}/counterexample.vcd -verify\n")
        else:
            handle.write(f"sat -tempinduct -maxsteps {most_steps} -set-init-zero {settings} "
                     f"-prove agree 1 -prove relation 1 -prove state_agree 1 "
                     f"-show-inputs -show-outputs {shown} -dump_vcd {folder}/counterexample.vcd -verify\n")
    assumed = ", ".join(f"{port} = {value}" for port, value in proof.get("assume", {}).items()) or "none"
    if proof.get("bmc"):
        say(name, f"outputs over {proof['bmc']} cycles from all registers at zero, inputs held: {assumed}")
    else:
        say(name, f"temporal induction from all registers at zero, at most {most_steps} steps, inputs held: {assumed}")
    log_path = os.path.join(folder, "prove.log")
    code, output = run_yosys(script, log_path, proof.get("timeout", TIMEOUT_SECONDS))
    log = open(log_path).read()
    elapsed = time.time() - started
    if code == 0 and "Induction step proven: SUCCESS!" in log:
        steps = re.findall(r"Trying induction with length (\d+)", log)
        say(name, f"PROVED by induction of length {steps[-1]} in {elapsed:.0f} s")
        return "proved", elapsed
    if proof.get("bmc") and "SAT proof finished - no model found: SUCCESS!" in log and code == 0:
        say(name, f"outputs agree over {proof['bmc']} cycles, which proves nothing beyond them ({elapsed:.0f} s)")
        return "bounded only", elapsed
    if proof.get("bmc") and "SAT proof finished - model found: FAIL!" in log:
        say(name, f"COUNTEREXAMPLE after {elapsed:.0f} s, trace in {log_path} and {folder}/counterexample.vcd")
        print_trace(name, log.split("model found: FAIL!", 1)[1])
        return "counterexample", elapsed
    if "model found for base case: FAIL!" in log:
        say(name, f"COUNTEREXAMPLE after {elapsed:.0f} s, trace in {log_path} and {folder}/counterexample.vcd")
        print_trace(name, log.split("model found for base case: FAIL!", 1)[1])
        return "counterexample", elapsed
    say(name, f"NOT PROVED after {elapsed:.0f} s, see {log_path}")
    return "not proved", elapsed


def main():
    parser = argparse.ArgumentParser(description="Prove surviving mutants equivalent to the RTL")
    parser.add_argument("proofs", nargs="*", help="proof names (default: all mutants); bad5, bad18, bad29, bad30, bad101, free18, low30 and scan5 must fail")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "prove_mutants"))
    parser.add_argument("--undefined", choices=["zero", "free"], default="zero",
                        help="undefined values of the RTL read as zero (default), or as a free value in each copy and cycle")
    parser.add_argument("--bmc", type=int, metavar="CYCLES", help="search for output differences over CYCLES cycles instead of proving")
    arguments = parser.parse_args()
    names = arguments.proofs or list(PROOFS)
    results = []
    for name in names:
        proof = PROOFS.get(name, BAD.get(name))
        if proof is None:
            print(f"unknown proof {name}", file=sys.stderr)
            return 2
        proof = dict(proof, undefined=arguments.undefined)
        if arguments.bmc:
            proof = dict(proof, bmc=arguments.bmc)
        started = time.time()
        try:
            verdict, elapsed = prove(name, proof, arguments.build)
        except ProofError as error:
            say(name, f"ERROR: {error}")
            verdict, elapsed = "error", time.time() - started
        results.append((name, proof.get("mutant", "-"), verdict, elapsed))
    print()
    print(f"{'proof':8} {'mutant':7} {'result':15} time")
    for name, mutant, verdict, elapsed in results:
        print(f"{name:8} {mutant:7} {verdict:15} {elapsed:.0f} s")
    failed = [name for name, mutant, verdict, elapsed in results if verdict != "proved"]
    if failed:
        print(f"PROOF FAIL: {', '.join(failed)}")
        return 1
    print("PROOF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
